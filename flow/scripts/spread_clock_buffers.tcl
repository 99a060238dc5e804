# Clock buffer spreading

# Move apart clock buffers that share a rail between two straps
# Static drop on the partition peaked on the M1 rail under pairs of LVT
# clock buffers placed one above the other at a tree node (VSS 0.42% at
# clkbuf_5_19__f_core_clk_root, the average being 0.04%). A buffer that
# shares a rail with another within one strap pitch is moved along its row
# by the rest of the pitch, and the legalizer then finds it a site.
#
# The legalizer can put a moved buffer back beside its pair when the site
# that it was given is taken (the sixth build's worst VDD point, 0.444%, was
# such a pair, clkbuf_leaf_15 and clkbuf_leaf_16), so the pairs are counted
# again after each legalization, for up to six rounds, moving the later
# buffer of a pair on along its row and back past the earlier one in turn,
# and the pairs left are reported. The step runs after the tree (flow/scripts/post_cts.tcl) and
# in the ECO stages after routing (eco_route_stage.tcl, grt_repair_stage.tcl).
namespace eval sve_spread {}

proc sve_spread::pairs {block pitch} {
  set rails [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$master getWidth] < 1000} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach rail [list [$box yMin] [$box yMax]] {
      dict lappend rails $rail [list $center $inst]
    }
  }
  # Each pair once: the later buffer along the rail is the one to move,
  # either on by the rest of the pitch or back past the earlier one by a
  # whole pitch
  set pairs {}
  dict for {rail buffers} $rails {
    set last ""
    foreach item [lsort -integer -index 0 $buffers] {
      lassign $item center inst
      if {$last ne "" && $center - $last < $pitch} {
        lappend pairs [list $inst [expr {$pitch - ($center - $last)}] [expr {-$pitch - ($center - $last)}]]
      }
      set last $center
    }
  }
  return $pairs
}

# Run in a procedure of its own, since it is sourced into other scripts'
# loops
proc sve_spread::run {} {
set block [ord::get_db_block]
set pitch [expr {int($::env(SVE_CLOCK_BUFFER_PITCH) * [$block getDbUnitsPerMicron])}]
set ::sve_spread::moved [dict create]
set pairs [sve_spread::pairs $block $pitch]
set first [llength $pairs]
for {set round 1} {$round <= 6 && [llength $pairs] > 0} {incr round} {
  set shifted [dict create]
  foreach pair $pairs {
    lassign $pair inst on back
    # A buffer that the legalizer put back is moved the other way
    set shift [expr {$round % 2 ? $on : $back}]
    if {[dict exists $shifted [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    dict set shifted [$inst getName] 1
    dict set ::sve_spread::moved [$inst getName] 1
  }
  detailed_placement
  set pairs [sve_spread::pairs $block $pitch]
  utl::info FLW 981 "spread_clock_buffers: round $round, [dict size $shifted] buffers moved, [llength $pairs] pairs left"
}
utl::info FLW 980 "spread_clock_buffers: [dict size $::sve_spread::moved] clock buffers moved off a shared rail; pairs within a strap pitch $first before, [llength $pairs] after"
}
sve_spread::run
