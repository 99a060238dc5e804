# The top's west column

# The ring master, the crossing and the window sequencer stand in a fence
# along the west edge, beside the ring pins (plan, Floorplan). Without one,
# placement drew them into the north strip.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set pattern {^(u_ring_station|u_cfg_master|u_window_sequencer|u_ring_reset_sync)[./]}

# Classify one end of the walk
proc fence_tag {inst pattern} {
  return [expr {[regexp $pattern [$inst getName]] ? "member" : "other"}]
}

proc fence_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![regexp {^(TAPCELL|TIE)} [$master getName]]}]
}

# Walk from a net through the logic, backward to its drivers or forward to
# its loads, and mark every logic cell passed with the tag
# Each net is crossed once for each tag and direction: scan_en alone reaches
# every register.
proc fence_walk {net tag direction marks_name} {
  upvar $marks_name marks
  upvar crossed crossed
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    set key [$net getId],$tag,$direction
    if {[info exists crossed($key)]} {
      continue
    }
    set crossed($key) 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![fence_logic $inst]} {
        continue
      }
      if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set key [$inst getId],$tag
      if {[info exists marks($key)]} {
        continue
      }
      set marks($key) 1
      foreach other [$inst getITerms] {
        if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} {
          continue
        }
        if {$direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
}

# Mark the logic by the registers that it feeds and is fed from
# Synthesis flattens the top, so only the registers keep their module's
# name. A logic cell belongs to the column when every register and port
# that it feeds is in the column, or, feeding none there, when it is fed
# from the column's registers alone.
array set fanout {}
array set fanin {}
array set crossed {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} {
    continue
  }
  set tag [fence_tag $inst $pattern]
  if {$tag eq "member"} {
    lappend flops $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      fence_walk [$iterm getNet] $tag back fanout
    } elseif {[$iterm isOutputSignal]} {
      fence_walk [$iterm getNet] $tag forward fanin
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && [$port getNet] ne "NULL"} {
    fence_walk [$port getNet] other back fanout
  }
}
if {![llength $flops]} {
  utl::error FLW 930 "top_fence: no register of the west column's modules found"
}

set members $flops
foreach inst [$block getInsts] {
  if {![fence_logic $inst]} {
    continue
  }
  set id [$inst getId]
  set feeds_member [info exists fanout($id,member)]
  set feeds_other [info exists fanout($id,other)]
  if {($feeds_member && !$feeds_other) ||
      (!$feeds_member && [info exists fanin($id,member)] && ![info exists fanin($id,other)])} {
    lappend members $inst
  }
}
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Size the fence from the members' area
# Its edges are snapped to the site grid: with an edge inside a site, the
# detailed placer's improvement passes put 67 members across it and then
# failed their own check (DPL-0008, DPL-0033).
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set width [expr {$area / $::env(SVE_WEST_UTILIZATION) * $::env(SVE_WEST_ROOM) / $height}]
set strip_sites [expr {int(ceil($::env(SVE_WEST_STRIP) * $dbu / $site_width))}]
set width_sites [expr {int(ceil($width * $dbu / $site_width))}]
set x0 [expr {[$core xMin] + $strip_sites * $site_width}]
set x1 [expr {$x0 + $width_sites * $site_width}]

# Keep the fence west of partition 0
set row_x [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_x [expr {min($row_x, [[$inst getBBox] xMin])}]
  }
}
if {$x1 > $row_x} {
  utl::error FLW 933 "top_fence: the fence needs [expr {($x1 - [$core xMin]) / double($dbu)}] um of the column, which is [expr {($row_x - [$core xMin]) / double($dbu)}] um wide"
}

# Fence the members
# The ring pins' port buffers, made after this fence and outside its group,
# take the strip along the edge, and the tree's and the repair's buffers
# the room between the fence and partition 0.
set region [odb::dbRegion_create $block west_column]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
set group [odb::dbGroup_create $region west_column]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 931 [format "top_fence: %d cells (%d registers), %.1f um2, fenced from x %.3f to %.3f um; %.3f um left before partition 0" \
  [llength $members] [llength $flops] $area [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {($row_x - $x1) / double($dbu)}]]
