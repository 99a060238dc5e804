# Scan chain reordering by clock leaf

set block [ord::get_db_block]
set ::sve_link_buffers {}

# Return the scan flops that a net feeds, one after another
# Buffers that placement repair put on the links are collected apart, since
# the links change.
proc chain_flops {net} {
  set flops {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      set link_buffer [link_buffer $net]
      if {$link_buffer eq ""} {
        return $flops
      }
      lappend ::sve_link_buffers $link_buffer
      set net [[$link_buffer findITerm Y] getNet]
      continue
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Return the repair buffer on a link: one whose output net feeds a scan input
# or another such buffer
# At the top, links between the north strip and the west column carry up to
# a dozen repeaters, and one from the west column's window broadcast to a
# south row carried 35 after placement on the sixth partition's views, so the
# search follows up to 64.
proc link_buffer {net {depth 0}} {
  if {$depth > 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]] && [link_buffer $output [expr {$depth + 1}]] ne ""} {
        return $inst
      }
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order items nearest first from a point; each item is {x y payload}
proc nearest_order {x y items} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item x y
  }
  return $order
}

# Find each chain's start net and the sink that its last flop drives
set chains {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> number]} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[string match *scan_in_*_buffer [[$iterm getInst] getName]]} {
      lappend chains [list [[[$iterm getInst] findITerm Y] getNet] $number [[$iterm getInst] getLocation]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sve_port"} {
    set number [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    set pin [$inst findITerm "scan_out\[3\]"]
    set box [$pin getBBox]
    lappend chains [list [$pin getNet] $number [list [$box xMin] [$box yMin]]]
  }
}

foreach chain $chains {
  lassign $chain start number origin
  set flops [chain_flops $start]
  if {![llength $flops]} {
    continue
  }

  # Find the scan-out sink before the links change
  set port [$block findBTerm "scan_out\[$number\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    lassign [center [$driver getInst]] sx sy
  } else {
    set sink $port
    set box [$port getBBox]
    set sx [expr {([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set last_net [[[lindex $flops end] findITerm QN] getNet]
  set net [$sink getNet]
  while {$net ne $last_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 930 "scan_reorder: chain $number does not end on scan_out\[$number\]"
    }
    lappend ::sve_link_buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }

  # Group the flops by the clock net that feeds them, groups nearest first
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set group_items {}
  dict for {name members} $groups {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [center $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lappend group_items [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $members]
  }
  # The chain ends on the clock group nearest its scan-out sink, walked
  # backwards from the sink, so that the link to the scan-out port is short.
  # With the groups walked nearest first from the start alone, the top's
  # chain 1 ended on a south-row register and its link to scan_out[1] on the
  # north edge ran through about 30 repeaters (-173.1 ps of output setup).
  # The longer link is now one between two flops, which has the whole cycle.
  set last_group [lindex [nearest_order $sx $sy $group_items] 0]
  set rest [lsearch -all -inline -not -exact $group_items $last_group]
  lassign $origin x y
  set order {}
  foreach group [nearest_order $x $y $rest] {
    set items [lmap inst [lindex $group 2] {concat [center $inst] $inst}]
    foreach item [nearest_order $x $y $items] {
      lappend order [lindex $item 2]
      lassign $item x y
    }
  }
  set items [lmap inst [lindex $last_group 2] {concat [center $inst] $inst}]
  foreach item [lreverse [nearest_order $sx $sy $items]] {
    lappend order [lindex $item 2]
  }

  # Never end a chain on a synchronizer's first stage
  if {[llength $order] > 1 && [string match *stage1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  # Link the flops again and move the scan-out sink to the new last flop
  set net $start
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $sink disconnect
  $sink connect $net

  set check [chain_flops $start]
  if {[llength $check] != [llength $flops]} {
    utl::error FLW 931 "scan_reorder: chain $number holds [llength $check] flops after reordering, [llength $flops] before"
  }
  utl::info FLW 932 "scan_reorder: chain $number holds [llength $order] flops in [dict size $groups] clock groups"
}

# Find the link buffers that drive nothing now
# A buffer that also serves functional loads stays.
set links [lsort -unique $::sve_link_buffers]
set dead [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach inst $links {
    if {[dict exists $dead $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $dead [$iterm getInst]]} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      dict set dead $inst 1
      set changed 1
    }
  }
}

# Let the resizer remove them
# The resizer keeps its own list of drivers from earlier in the stage.
# Buffers destroyed in the database alone stayed on that list, and
# repair_design then crashed on their freed pins (signal 11 at the top). The
# wires are estimated again first, because the resizer stops on parasitics
# that the new links have left out of date (EST-0104).
estimate_parasitics -placement
set ::sve_removed [lmap inst [dict keys $dead] {$inst getName}]
if {[llength $::sve_removed]} {
  # An empty or unmatched argument would strip every buffer, clock tree too
  set found [lmap name $::sve_removed {sta::find_instance $name}]
  if {[lsearch -exact $found ""] >= 0 || [lsearch -exact $found NULL] >= 0} {
    utl::error FLW 936 "scan_reorder: a link buffer to remove is not in the timer's netlist"
  }
  remove_buffers {*}$found
}
set left [llength [lmap name $::sve_removed {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]]
if {$left} {
  utl::error FLW 935 "scan_reorder: $left of [llength $::sve_removed] link buffers not removed"
}
utl::info FLW 934 "scan_reorder: [llength $::sve_removed] link buffers removed, [expr {[llength $links] - [llength $::sve_removed]}] kept for their other loads"
