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

# A database read from DEF has no global connection rules, and a later ECO
# on it joined none of its new cells to the supplies (123 hold buffers and
# every filler on a second ECO of the tenth top): the rules of the levels'
# grid scripts are declared again, and no supply pin may stay on no net
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  puts "eco_held_finish: $loose supply pins on no supply net"
  exit 1
}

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
