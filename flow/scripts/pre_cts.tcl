# Before the clock tree

# Take the partition's macros' clock pins off the clock net
# The tree builder would give them a macro tree of their own, balanced
# against the registers only coarsely. They go back on the register tree
# once it is built. The top keeps its partitions on the clock, so that the
# tree balances them by the insertion delay of their views.
if {$::env(SVE_DETACH_MACROS)} {
  set ::sve_macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [regexp {clk$} [[$iterm getMTerm] getName]]} {
        lappend ::sve_macro_clocks $iterm
        $iterm disconnect
      }
    }
  }
  utl::info FLW 920 "pre_cts: [llength $::sve_macro_clocks] macro clock pins taken off the clock net"
}

# Clone the clock gates by location
source [file join [file dirname [info script]] split_gates.tcl]

# Root the partition's tree at its clock pin
if {[info exists ::env(SVE_ROOT_BUFFER)] && $::env(SVE_ROOT_BUFFER) ne ""} {
  source [file join [file dirname [info script]] port_root.tcl]
}

# The top draws its own trunk and hands the tree builder the nets below it
if {[info exists ::env(SVE_TRUNK)] && $::env(SVE_TRUNK)} {
  source [file join [file dirname [info script]] top_trunk.tcl]
}
detailed_placement
