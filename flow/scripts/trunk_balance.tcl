# Balance the top's taps against the partitions' insertion delay

# After the tree, each tap's registers are clocked by the trunk, the tap and
# the tree below it, while a partition's registers are clocked through its
# pin and the partition's own tree, whose insertion delay its timing view
# gives (min_clock_tree_path and max_clock_tree_path of the clock pin). Every
# tap, and any partition pin that comes early, is delayed by a chain of
# buffers, made on the net above it, until the mean clock arrival of its
# registers meets the partitions' mean. Arrivals are read at the slow corner
# with the propagated clocks and placement parasitics.

namespace eval ::sve_trunk {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster $::env(SVE_TRUNK_DELAY_BUFFER)]
if {$delay_master eq "NULL"} {
  utl::error FLW 950 "trunk_balance: no master $::env(SVE_TRUNK_DELAY_BUFFER)"
}
if {![info exists ::sve_trunk::taps]} {
  utl::error FLW 951 "trunk_balance: no taps from top_trunk.tcl in this session"
}

# The partition's insertion delay at the slow corner, from its view
set view [open $::env(SVE_TRUNK_VIEW)]
set text [read $view]
close $view
set values {}
set pattern {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    utl::error FLW 952 "trunk_balance: no $kind rise value in $::env(SVE_TRUNK_VIEW)"
  }
  lappend values $value
}
set insertion [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
utl::info FLW 953 "trunk_balance: partition insertion [format %.1f $insertion] ps (min [lindex $values 0], max [lindex $values 1])"

# Take the insertion from SVE_TRUNK_INSERTION_PS when it is given
# This serves trials of the top against a partition tree whose views are not
# yet written. A built top must balance against its partition's own views.
if {[info exists ::env(SVE_TRUNK_INSERTION_PS)] && $::env(SVE_TRUNK_INSERTION_PS) ne ""} {
  set insertion [expr {double($::env(SVE_TRUNK_INSERTION_PS))}]
  utl::warn FLW 949 "trunk_balance: partition insertion [format %.1f $insertion] ps from SVE_TRUNK_INSERTION_PS, not from the view"
}

# The register clock pins that a net reaches through buffers, inverters and gates
proc ::sve_trunk::registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $pins
}

proc ::sve_trunk::arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc ::sve_trunk::mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Each item to balance: a tap buffer's input pin with the registers below it,
# or a partition's clock pin
set items {}
foreach name $::sve_trunk::taps {
  set net [$block findNet $name]
  set regs [::sve_trunk::registers $net]
  if {![llength $regs]} {
    utl::error FLW 954 "trunk_balance: tap $name reaches no register"
  }
  set tap [[$net getFirstOutput] getInst]
  lappend items [list tap $name [$tap findITerm A] $regs]
}
foreach iterm $::sve_trunk::partitions {
  lappend items [list partition [[$iterm getInst] getName] $iterm $iterm]
}

proc ::sve_trunk::item_arrival {item insertion} {
  lassign $item kind name pin regs
  if {$kind eq "tap"} {
    return [mean_arrival $regs]
  }
  return [expr {[arrival $regs] + $insertion}]
}

# Put a chain of buffers ahead of a tap's buffer, by that buffer, so that
# the chain drives no long wire; ahead of a partition's pin, by the drop
set ::sve_trunk::chained 0
proc ::sve_trunk::delay {pin stages master} {
  set block [ord::get_db_block]
  set inst [$pin getInst]
  set net [$pin getNet]
  if {[[$inst getMaster] isBlock]} {
    set box [[[$net getFirstOutput] getInst] getBBox]
  } else {
    set box [$inst getBBox]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "[$inst getName]_delay[incr ::sve_trunk::chained]"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set net $out
  }
  $pin disconnect
  $pin connect $net
}

# The target is the partitions' mean, pin arrival plus insertion. Each round
# adds the stages that fit below it at the item's own measured delay a stage
# (at first the configured estimate, which is kept above the real one so that
# no item passes the target), so the items end within one stage below it.
# Nothing is added above the mean: a partition later than the others is
# evened out inside the partition, not by delaying every other item.
set estimate $::env(SVE_TRUNK_STAGE_PS)
set tolerance $::env(SVE_TRUNK_TOLERANCE_PS)
estimate_parasitics -placement
set arrivals [lmap item $items {::sve_trunk::item_arrival $item $insertion}]
set pin_items [lmap item $items arrival $arrivals {expr {[lindex $item 0] eq "partition" ? $arrival : [continue]}}]
set target [expr {[tcl::mathop::+ {*}$pin_items] / [llength $pin_items]}]
set stage_delays [lmap item $items {set estimate}]
for {set round 1} {$round <= 5} {incr round} {
  set spread [expr {$target - [tcl::mathfunc::min {*}$arrivals]}]
  utl::info FLW 955 "trunk_balance: round $round, target [format %.1f $target] ps (partitions [format %.1f [tcl::mathfunc::min {*}$pin_items]] to [format %.1f [tcl::mathfunc::max {*}$pin_items]] ps), spread [format %.1f $spread] ps over [llength $items] taps and partitions"
  set added {}
  foreach item $items arrival $arrivals stage $stage_delays {
    set stages 0
    if {$target - $arrival > $tolerance} {
      set stages [expr {int(($target - $arrival) / $stage)}]
    }
    if {$stages > 0} {
      ::sve_trunk::delay [lindex $item 2] $stages $delay_master
    }
    lappend added $stages
  }
  if {[tcl::mathfunc::max {*}$added] == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set before $arrivals
  set arrivals [lmap item $items {::sve_trunk::item_arrival $item $insertion}]
  set stage_delays [lmap stage $stage_delays stages $added old $before new $arrivals {
    expr {$stages > 0 && $new > $old ? ($new - $old) / $stages : $stage}
  }]

  # Count a stage of an item that has none yet at the measured mean
  # At the estimate, an item that starts within one estimated stage of the
  # target never gets a stage: three gate taps of the LVT trunk stayed 33 to
  # 46 ps early.
  set measured [lmap stage $stage_delays {expr {$stage < $estimate ? $stage : [continue]}}]
  if {[llength $measured]} {
    set mean [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}]
    set stage_delays [lmap stage $stage_delays {expr {$stage < $estimate ? $stage : $mean}}]
  }
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
foreach item $items arrival $arrivals {
  utl::info FLW 956 "trunk_balance: [lindex $item 0] [lindex $item 1] at [format %.1f $arrival] ps"
}
utl::info FLW 957 "trunk_balance: $::sve_trunk::chained delay buffers, final spread [format %.1f $spread] ps"
