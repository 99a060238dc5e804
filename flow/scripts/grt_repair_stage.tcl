# Repair on the global routes, a stage of its own after global routing
#
# The partition's seventh build, placed at a lower density, left 55 slew and
# capacitance violations on its global routes after the global-route stage's
# repairs, and setup -313.7 ps at SS on the clone enables, where the decode of
# u_pipe/ctx_wr_service drove 56.8 fF at 198.5 ps of slew into an OR4 that
# then took 485.8 ps. This stage repeats what the global-route stage does
# after its routes are known, round by round on the routes of the round
# before: slew and capacitance, then setup and hold, the changed cells
# legalized and their nets routed again incrementally. The database is
# written back as the global-route stage's result, so that detailed routing
# starts from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_layers.tcl]
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc sve_grt_count {} {
  set count 0
  foreach kind {-max_slew -max_capacitance} {
    set text [sta::redirect_string_begin; report_check_types $kind -violators; sta::redirect_string_end]
    incr count [regexp -all {\(VIOLATED\)} $text]
  }
  return $count
}
proc sve_grt_state {tag} {
  set violations [sve_grt_count]
  utl::info FLW 993 [format "grt_repair_stage %s: setup %.1f ps at WC, hold %.1f ps at BC, %d slew and capacitance violations" \
    $tag [worst_slack -max -corner WC] [worst_slack -min -corner BC] $violations]
  return [list [worst_slack -max -corner WC] $violations]
}

# The routes are made again in this session: restoring them from the stored
# guides for an incremental round failed once repairs had changed a net
# (GRT-0304 on net38678, then GRT-0228 on an edge usage of 65535)
set args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && $::env(GLOBAL_ROUTE_ARGS) ne ""} {
  set args $::env(GLOBAL_ROUTE_ARGS)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_stage.rpt {*}$args
estimate_parasitics -global_routing
sve_grt_state in

# Clock buffers that the repairs' legalizations put back on a shared rail
# are moved apart first (flow/scripts/spread_clock_buffers.tcl), so that the
# repairs time the tree as it will be routed: moved after the repairs, on the
# seventh build, they left setup at -351.9 ps
if {[info exists ::env(SVE_CLOCK_BUFFER_PITCH)]} {
  global_route -start_incremental
  source [file join [file dirname [info script]] spread_clock_buffers.tcl]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_stage_spread.rpt
  estimate_parasitics -global_routing
  sve_grt_state spread
}

# Each round: repairs, the changed cells legalized and their nets routed
# again. A round's routes can read worse than the round before (on the
# seventh build, setup -174.7 ps after the first round and -253.2 ps after
# the second), so each round's database is kept and the best one, by setup
# at WC and then by violations, is the stage's result.
set best ""
for {set round 1} {$round <= $::env(SVE_GRT_STAGE_ROUNDS)} {incr round} {
  # In the order of the flow's own global-route stage: each repair on the
  # routes as they are, then the legalization, whose moves alone the router
  # follows incrementally. With the timing repair inside the incremental
  # window, the router failed to restore a net that the repair had changed
  # and undone (GRT-0304, then GRT-0228 on an edge usage of 65,533).
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_stage_design$round.rpt
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_stage_round$round.rpt
  estimate_parasitics -global_routing
  lassign [sve_grt_state "round $round"] setup violations
  set file $::env(RESULTS_DIR)/5_1_grt_round$round.odb
  orfs_write_db $file
  if {$best eq "" || $setup > [lindex $best 0] || ($setup == [lindex $best 0] && $violations < [lindex $best 1])} {
    set best [list $setup $violations $file $round]
  }
}
utl::info FLW 994 [format "grt_repair_stage: round %d kept, setup %.1f ps at WC, %d slew and capacitance violations" \
  [lindex $best 3] [lindex $best 0] [lindex $best 1]]
file copy -force [lindex $best 2] $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
