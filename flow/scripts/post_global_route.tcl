# After global routing

# Repair slew and capacitance again on the repaired routes
# One round of repair after global routing left nets over the limits: the
# buffers that it adds, and the timing repair after it, are routed again
# incrementally, and some of those routes detour to three or four times
# their span (a clone enable of 40 um ran 156 um over M3 to M6 and ended at
# 262 ps of slew). Each round times the new routes and repairs them, until
# no net is left or a round mends none.
proc sve_grt_violations {} {
  set count 0
  foreach kind {-max_slew -max_capacitance} {
    set text [sta::redirect_string_begin; report_check_types $kind -violators; sta::redirect_string_end]
    incr count [regexp -all {\(VIOLATED\)} $text]
  }
  return $count
}

# The stage's repairs with full routing (SVE_GRT_FULL_REPAIR = 1)
# The flow's own repairs on the global routes (skipped with
# SKIP_INCREMENTAL_REPAIR = 1) route the changed nets again incrementally.
# On the partition built from the mended RTL that step took 3,301 s after
# the slew repair, where routing every net had taken 298 s, and after the
# timing repair it was still running three hours later on one thread (run
# record "sve_port, rebuilt on the mended RTL"). Here the same repairs, in
# the same order and with the same settings, are each followed by legal
# placement and a full global route.
proc sve_grt_full_route {tag} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_$tag.rpt
  estimate_parasitics -global_routing
}
set sve_grt_full [expr {[info exists ::env(SVE_GRT_FULL_REPAIR)] && $::env(SVE_GRT_FULL_REPAIR) eq "1"}]
if {$sve_grt_full} {
  if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
    utl::error FLW 1123 "post_global_route: SVE_GRT_FULL_REPAIR = 1 wants SKIP_INCREMENTAL_REPAIR = 1, or the repairs run twice"
  }
  repair_design_helper
  detailed_placement
  sve_grt_full_route post_repair_design
  utl::info FLW 1124 "post_global_route: slew and capacitance repaired, every net routed again"
  repair_timing_helper
  detailed_placement
  sve_grt_full_route post_repair_timing
  utl::info FLW 1125 "post_global_route: setup and hold repaired, every net routed again"
}

estimate_parasitics -global_routing
set before [sve_grt_violations]
utl::info FLW 990 "post_global_route: $before slew and capacitance violations on the routes"
for {set round 1} {$round <= $::env(SVE_GRT_REPAIR_ROUNDS) && $before > 0} {incr round} {
  if {$sve_grt_full} {
    repair_design_helper
    detailed_placement
    sve_grt_full_route post_repair_round$round
  } else {
    global_route -start_incremental
    repair_design_helper
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_round$round.rpt
  }
  # With SVE_GRT_REPAIR_FULL = 1 every net is routed again together after
  # the round, since the incremental routing routes the round's new and
  # moved nets last, around tracks that the other nets already hold. Off:
  # from the sixth build's tree it left 167 violations after the round,
  # against 119 incrementally (run record "sve_port, global routes against
  # the slew misses")
  if {[info exists ::env(SVE_GRT_REPAIR_FULL)] && $::env(SVE_GRT_REPAIR_FULL) eq "1"} {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_full$round.rpt
  }
  estimate_parasitics -global_routing
  set after [sve_grt_violations]
  utl::info FLW 991 "post_global_route: round $round, $after violations left (were $before)"
  if {$after >= $before} {
    break
  }
  set before $after
}

