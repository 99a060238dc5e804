# Clock the context array's address and write-enable registers early
#
# After routing, the clock gates' tree clocked the gates about 135 ps at SS
# before the register tree clocked the pipe's registers (0.275 against
# 0.41 ns on the first build from the mended RTL). A gate's enable is
# launched by the pipe's write address and enable registers on the
# register tree and decoded across the whole context array, so it had that
# much less of the cycle: those paths missed setup by up to 55.5 ps at
# sign-off, and the read address registers' paths through the read
# multiplexers by up to 16.7 ps. On that build's sign-off parasitics at SS,
# the paths into these registers had 670 to 900 ps of setup slack, and
# their paths to other registers kept 151 ps of setup and 65 ps of hold
# (scratch timing session, run record "sve_port, the outline fixed at RTL
# freeze").
#
# Each register whose instance name matches one of the glob patterns in
# SVE_EARLY_LAUNCH is moved to the net of the nearest leaf of the gates'
# tree: a buffer that hangs from the clock port through buffers alone and
# drives a clock gate's CLK. The timing repair after the tree then mends
# hold on the moved registers' paths against the propagated clocks.
set block [ord::get_db_block]

proc early_origin {net} {
  for {set hop 0} {$hop < 32} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "none"}]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      return $master
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return none
    }
  }
  return none
}

# The gates' tree's leaves
set gate_leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set drives_gate 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set drives_gate 1
      break
    }
  }
  set input [[$inst findITerm A] getNet]
  if {$drives_gate && $input ne "NULL" && [early_origin $input] eq "port $::env(SVE_CLOCK_PORT)"} {
    lappend gate_leaves [list $inst $output]
  }
}
if {![llength $gate_leaves]} {
  utl::error FLW 1140 "early_launch: no leaf of the clock gates' tree found"
}

set moved 0
foreach pattern $::env(SVE_EARLY_LAUNCH) {
  set matched 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set clk [$inst findITerm CLK]
    if {![$master isSequential] || [string match ICG* [$master getName]] || $clk eq "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] px py
    set best ""
    set best_distance 1e18
    foreach leaf $gate_leaves {
      lassign [[lindex $leaf 0] getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf
      }
    }
    set old [[$clk getNet] getName]
    $clk disconnect
    $clk connect [lindex $best 1]
    incr matched
    incr moved
    utl::info FLW 1141 "early_launch: [$inst getName] from $old to [[lindex $best 1] getName], [format %.1f [expr {$best_distance / 1000.0}]] um from [[lindex $best 0] getName]"
  }
  if {$matched == 0} {
    utl::error FLW 1142 "early_launch: no register matches $pattern"
  }
}
utl::info FLW 1143 "early_launch: $moved registers moved to the clock gates' tree"
