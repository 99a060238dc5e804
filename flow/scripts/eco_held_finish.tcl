# Read the spliced DEF of an ECO routed with the other wires held back into
# the stage's database (see eco_route_stage.tcl, SVE_ECO_UNROUTE=held)
#
# The DEF carries cells, fill, every wire and the supplies' connections (the
# special nets join every cell's supply pins by name); the stage's database
# is written from it alone.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RESULTS_DIR)/eco_held_spliced.def

# Every signal net with two pins or more has wires
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr open
    if {$open <= 10} {
      puts "eco_held_finish: [$net getName] has no wires"
    }
  }
}
if {$open > 0} {
  puts "eco_held_finish: $open nets without wires"
  exit 1
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_held_finish: $::env(RESULTS_DIR)/6_1_fill.odb written"
