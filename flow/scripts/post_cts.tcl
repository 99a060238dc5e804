# After the clock tree

# Put the partition's root buffer back at its clock pin
# The tree builder moves the driver of its net to the root of its H-tree,
# which left the port's net crossing half of the block.
if {[info exists ::sve_root]} {
  $::sve_root setLocation {*}$::sve_root_location
  $::sve_root setPlacementStatus PLACED
  utl::info FLW 974 "post_cts: [$::sve_root getName] back at its clock pin"

  # Take out the buffer that only separates the register tree from the root
  # The builder gives the registers a tree of their own below one more
  # buffer, which put them 30 ps behind the gated registers at the same
  # depth of tree.
  set root_net [[$::sve_root findITerm Y] getNet]
  foreach iterm [lmap item [$root_net getITerms] {set item}] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    set loads [lmap load [$below getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    $load disconnect
    $load connect $root_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    utl::info FLW 975 "post_cts: single buffer $name between the root and [[$load getInst] getName] taken out"
  }

  # Repeat the root's long net from the pin to the tree
  # At the builder's limit of 144 um the net from the pin was left whole,
  # 95 um with 77 ps of slew at SS.
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(SVE_ROOT_WIRE)
}

if {[info exists ::env(SVE_CLOCK_BUFFER_PITCH)]} {
  source [file join [file dirname [info script]] spread_clock_buffers.tcl]
}

# Keep the bare tree, so that the steps below can be tried again from it
write_db $::env(RESULTS_DIR)/4_0_tree.odb
if {[info exists ::env(SVE_TREE_ONLY)] && $::env(SVE_TREE_ONLY)} {
  utl::info FLW 973 "post_cts: stopped after the tree (SVE_TREE_ONLY)"
  return
}

# Registers far from their leaf buffer (flow/scripts/leaf_reach.tcl)
if {[info exists ::env(SVE_LEAF_REACH)]} {
  source [file join [file dirname [info script]] leaf_reach.tcl]
}

# The context array's address and write-enable registers on the gates' tree
# (flow/scripts/early_launch.tcl), where SVE_EARLY_LAUNCH names them
if {[info exists ::env(SVE_EARLY_LAUNCH)] && $::env(SVE_EARLY_LAUNCH) ne ""} {
  source [file join [file dirname [info script]] early_launch.tcl]
}

# Hang the macros on the register tree and chain the scan flops leaf by leaf
# Only the partition takes its macros off the tree. The top's tree balances
# the partitions by the insertion delay of their views.
if {[info exists ::sve_macro_clocks]} {
  source [file join [file dirname [info script]] hang_macros.tcl]
}
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement
repair_design_helper
detailed_placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SVE_SDC)
source $::env(PLATFORM_DIR)/derate.tcl
set_propagated_clock [all_clocks]

# Delay the top's taps and partition pins to one clock arrival
if {[info exists ::env(SVE_TRUNK)] && $::env(SVE_TRUNK)} {
  source [file join [file dirname [info script]] trunk_balance.tcl]
}

# Repair setup and hold against the propagated clocks
estimate_parasitics -placement
report_clock_skew
if {$::env(SVE_CTS_REPAIR_HOLD)} {
  repair_timing_helper
} else {
  # Setup alone: the top's first tree leaves hold misses of up to 450 ps
  # between its gated and free branches, which buffers cannot mend
  repair_timing -setup -repair_tns 100 -verbose
}

# Delay the south inputs that the repair left short of hold
if {[info exists ::env(SVE_SOUTH_HOLD)] && $::env(SVE_SOUTH_HOLD)} {
  source [file join [file dirname [info script]] south_hold.tcl]
}
detailed_placement
check_placement -verbose
global_connect
