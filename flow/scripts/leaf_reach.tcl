# Registers far from their leaf buffer move to a nearer leaf of the same clock
#
# The tree builder's sink clustering left a register 89 um from the leaf
# buffer that drives it at the top (u_window_broadcast.win_number[103] on
# clknet_leaf_13_clktap_north5_regs_net, 24 sinks), and sign-off read 96.3 ps
# of clock-pin slew there at TT against 60 ps. A register clock pin farther
# than SVE_LEAF_REACH um from its leaf buffer is moved to the nearest leaf
# buffer that drives registers of the same clock below the same gate (or
# none), if that one is nearer. The taps are balanced after this step
# (trunk_balance.tcl), and the timing repair follows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SVE_LEAF_REACH) * $dbu}]

proc sve_leaf_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock domain of a net: the first driver up the tree that is not a
# buffer or inverter (a gate), or the clock port
proc sve_leaf_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Leaf buffers: clock buffers that drive register clock pins
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {[llength $registers]} {
    lappend leaves [list [$driver getInst] $net [sve_leaf_domain $net] $registers]
  }
}

set moved 0
set left 0
set worst 0
foreach leaf $leaves {
  lassign $leaf buffer net domain registers
  lassign [sve_leaf_center $buffer] bx by
  foreach iterm $registers {
    lassign [sve_leaf_center [$iterm getInst]] x y
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$distance <= $reach} {
      continue
    }
    set best ""
    set best_distance $distance
    foreach other $leaves {
      lassign $other other_buffer other_net other_domain
      if {$other_net eq $net || $other_domain ne $domain || $domain eq ""} {
        continue
      }
      lassign [sve_leaf_center $other_buffer] ox oy
      set d [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$d < $best_distance} {
        set best $other_net
        set best_distance $d
      }
    }
    if {$best eq ""} {
      incr left
      set worst [expr {max($worst, $distance)}]
      continue
    }
    utl::info FLW 985 [format "leaf_reach: %s moved from %s (%.1f um) to %s (%.1f um)" \
      [[$iterm getInst] getName] [$net getName] [expr {$distance / double($dbu)}] \
      [$best getName] [expr {$best_distance / double($dbu)}]]
    $iterm disconnect
    $iterm connect $best
    incr moved
    if {$best_distance > $reach} {
      incr left
      set worst [expr {max($worst, $best_distance)}]
    }
  }
}
utl::info FLW 986 [format "leaf_reach: %d of the registers on %d leaves moved to a nearer leaf; %d left over %s um (worst %.1f um)" \
  $moved [llength $leaves] $left $::env(SVE_LEAF_REACH) [expr {$worst / double($dbu)}]]
