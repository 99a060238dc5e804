# Route an ECO's changed nets with every other wire held, and write the
# stage's database (see eco_route_stage.tcl, SVE_ECO_UNROUTE=held)
#
# Reads RESULTS_DIR/eco_held_patched.def (the patched design, the changed
# nets without wires) and RESULTS_DIR/eco_held.guide (the stage's global
# routes), and writes RESULTS_DIR/6_1_fill.odb. It needs no database of its
# own, so it can also be run alone on the files of a stage that stopped in
# detailed routing:
#   openroad -exit -no_init flow/scripts/eco_held_stage.tcl (in the flow's environment)
set stem $::env(RESULTS_DIR)/eco_held
set scripts [file dirname [info script]]
# Held wires can stand in the way of a changed net, and the router cannot
# move them: a round that ends with violations releases the signal nets in
# them, which the next round routes again as well, up to
# SVE_ECO_RELEASE_ROUNDS more rounds
# SVE_ECO_RELEASE_SEED may name a file of nets to release from the first
# round on (those of a run that stopped with violations).
set released $::env(REPORTS_DIR)/eco_held_released.txt
if {[info exists ::env(SVE_ECO_RELEASE_SEED)] && $::env(SVE_ECO_RELEASE_SEED) ne ""} {
  file copy -force $::env(SVE_ECO_RELEASE_SEED) $released
} else {
  close [open $released w]
}
set rounds [expr {[info exists ::env(SVE_ECO_RELEASE_ROUNDS)] ? $::env(SVE_ECO_RELEASE_ROUNDS) : 3}]
for {set round 0} {1} {incr round} {
  set log $::env(LOG_DIR)/eco_held_route_$round.log
  if {![catch {exec openroad -python -exit $scripts/eco_held_route.py ${stem}_patched.def ${stem}_routed.def \
      ${stem}.guide $released > $log 2>@1} message]} {
    break
  }
  set involved $::env(REPORTS_DIR)/eco_held_involved.txt
  if {$round >= $rounds || ![file exists $involved]} {
    utl::error FLW 981 "eco_route_stage: routing with the other wires held failed in round $round (see $log)"
  }
  set handle [open $involved]
  set nets [split [string trim [read $handle]] \n]
  close $handle
  file delete $involved
  set handle [open $released a]
  foreach net $nets {
    puts $handle $net
  }
  close $handle
  utl::info FLW 986 "eco_route_stage: round $round left violations; [llength $nets] nets in them released for round [expr {$round + 1}]"
}
if {[catch {exec python3 $scripts/eco_splice_def.py ${stem}_patched.def ${stem}_routed.def \
    $::env(REPORTS_DIR)/eco_held_nets.txt ${stem}_spliced.def $released} message]} {
  utl::error FLW 982 "eco_route_stage: splice failed: $message"
}
utl::info FLW 983 "eco_route_stage: $message"
set log $::env(LOG_DIR)/eco_held_finish.log
if {[catch {exec openroad -no_init -exit $scripts/eco_held_finish.tcl > $log 2>@1} message]} {
  utl::error FLW 984 "eco_route_stage: reading the spliced DEF failed (see $log): [lindex [split $message \n] end]"
}
utl::info FLW 985 "eco_route_stage: $::env(RESULTS_DIR)/6_1_fill.odb written from ${stem}_spliced.def"
