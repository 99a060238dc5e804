# Hold ECO of the south inputs

# A south input's hold and setup windows are narrow, because launch and
# capture are derated apart on the whole insertion delay. The repair after
# the tree inserts no buffer on a path whose setup slack is below its whole
# hold miss, and it judges hold at FF with the aged derates of SS. Here each
# south input path that misses hold gets a chain of BUFx2 at its register's
# D pin, as many stages as its hold miss at FF and SS asks for and as its
# setup slack at SS allows. A path that misses setup, or keeps less than its
# margin, loses hold buffers or has them swapped to LVT as far as its hold
# allows. Hold is read at FF unaged, and setup and hold at SS aged, as
# sign-off reads them. The flow still reads 5 to 10 ps more setup slack at SS
# than sign-off, because its clock ports are undriven and its input delays
# count from a register picked over both corners at once, so the setup
# margin is the larger.

# Hook scripts are sourced inside a procedure: what the procedures below
# share lives in ::sve_south_hold.
namespace eval ::sve_south_hold {}
set ::sve_south_hold::block [ord::get_db_block]
set ::sve_south_hold::master [[ord::get_db] findMaster $::env(SVE_SOUTH_HOLD_BUFFER)]
if {$::sve_south_hold::master eq "NULL"} {
  utl::error FLW 985 "south_hold: no master $::env(SVE_SOUTH_HOLD_BUFFER)"
}
set hold_margin $::env(SVE_SOUTH_HOLD_MARGIN)
set setup_margin $::env(SVE_SOUTH_HOLD_SETUP_MARGIN)

# Find the south registers and the inputs that they capture
set south_registers {}
foreach cell [all_registers -cells] {
  if {[string match {gen_port?[0-9]?.u_south.*} [get_full_name $cell]]} {
    lappend south_registers $cell
  }
}
set south_inputs [get_ports -quiet {desc_valid[*] desc_data[*]}]
if {![llength $south_registers] || ![llength $south_inputs]} {
  utl::error FLW 986 "south_hold: [llength $south_registers] south registers and [llength $south_inputs] south inputs"
}
set ::sve_south_hold::south_registers $south_registers
set ::sve_south_hold::south_inputs $south_inputs
set ::sve_south_hold::iterms [dict create]

# Refresh the parasitics after a change
# After routing, the caller defines ::sve_south_hold::parasitics to read its
# own extraction instead of the placement estimate.
if {[info commands ::sve_south_hold::parasitics] eq ""} {
  proc ::sve_south_hold::parasitics {} {
    estimate_parasitics -placement
  }
}

# Read the constraints of one sign-off role (slow or fast) or of the flow
proc ::sve_south_hold::constraints {role} {
  if {$role eq "flow"} {
    unset -nocomplain ::SIGNOFF_ROLE
  } else {
    set ::SIGNOFF_ROLE $role
  }
  set ::clock_tree_built 1
  read_sdc $::env(SVE_SDC)
  if {$role eq "flow"} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  set_propagated_clock [all_clocks]
}

# Each south input endpoint's slack at one corner, by pin name
proc ::sve_south_hold::slacks {corner side} {
  variable south_inputs
  variable south_registers
  variable iterms
  set result [dict create]
  set paths [find_timing_paths -from $south_inputs -to $south_registers -corner $corner \
    -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    dict set result $name [get_property $path slack]
    if {![dict exists $iterms $name]} {
      dict set iterms $name [sta::sta_to_db_pin $pin]
    }
  }
  return $result
}

# Hold at FF and SS and setup at SS of every south input endpoint
proc ::sve_south_hold::measure {} {
  constraints fast
  set hold_fast [slacks BC min]
  constraints slow
  set hold_slow [slacks WC min]
  set setup_slow [slacks WC max]
  set result [dict create]
  dict for {pin slack} $hold_fast {
    dict set result $pin [list $slack [dict get $hold_slow $pin] [dict get $setup_slow $pin]]
  }
  return $result
}

# Report the worst slacks and the failing endpoints
proc ::sve_south_hold::summary {label figures} {
  set worst {1e9 1e9 1e9}
  set failing {0 0 0}
  dict for {pin values} $figures {
    foreach index {0 1 2} value $values {
      lset worst $index [expr {min([lindex $worst $index], $value)}]
      if {$value < 0} {
        lset failing $index [expr {[lindex $failing $index] + 1}]
      }
    }
  }
  utl::info FLW 987 [format "south_hold %s: %d endpoints, hold at FF %.1f ps (%d failing), hold at SS %.1f ps (%d failing), setup at SS %.1f ps (%d failing)" \
    $label [dict size $figures] [lindex $worst 0] [lindex $failing 0] [lindex $worst 1] [lindex $failing 1] [lindex $worst 2] [lindex $failing 2]]
}

# Put a chain of buffers ahead of a register's D pin, by the register
set ::sve_south_hold::made 0
set ::sve_south_hold::added 0
proc ::sve_south_hold::delay {name stages} {
  variable block
  variable master
  variable made
  variable added
  variable iterms
  set iterm [dict get $iterms $name]
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  for {set stage 0} {$stage < $stages} {incr stage} {
    while {[$block findInst "south_hold[incr made]"] ne "NULL"} {}
    set buffer [odb::dbInst_create $block $master "south_hold$made"]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "south_hold${made}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set net $out
  }
  $iterm disconnect
  $iterm connect $net
  incr added $stages
  return $stages
}

# List the hold buffers ahead of a register's D pin, nearest first
# Only buffers of a hold repair (hold*, south_hold*) on a chain of nets of
# one load count, so that no other path's timing moves.
proc ::sve_south_hold::chain {name} {
  variable iterms
  set found {}
  set load [dict get $iterms $name]
  while {1} {
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      return $found
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $found
    }
    if {[regexp {^(south_)?hold[0-9]+$} [$inst getName]]} {
      lappend found [list $inst $load]
    }
    set load [$inst findITerm A]
  }
}

# Take out the hold buffer nearest a register's D pin
set ::sve_south_hold::removed 0
proc ::sve_south_hold::undelay {name} {
  variable removed
  set found [chain $name]
  if {![llength $found]} {
    return 0
  }
  lassign [lindex $found 0] inst load
  set net [$load getNet]
  set input [[$inst findITerm A] getNet]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $load connect $input
  incr removed
  return 1
}

# Give the nearest RVT hold buffer ahead of a register's D pin the LVT flavour
# A BUFx2 stage is about 29 ps of setup at SS, coarser than the window that
# some paths have left, and the flavour swap moves a path by about a fifth
# of that.
set ::sve_south_hold::fast_master [[ord::get_db] findMaster $::env(SVE_SOUTH_HOLD_FAST_BUFFER)]
if {$::sve_south_hold::fast_master eq "NULL"} {
  utl::error FLW 985 "south_hold: no master $::env(SVE_SOUTH_HOLD_FAST_BUFFER)"
}
set ::sve_south_hold::swapped 0
proc ::sve_south_hold::hasten {name} {
  variable master
  variable fast_master
  variable swapped
  foreach item [chain $name] {
    set inst [lindex $item 0]
    if {[$inst getMaster] eq $master} {
      $inst swapMaster $fast_master
      incr swapped
      return 1
    }
  }
  return 0
}

# The stages to add (or, below zero, to take out) at an endpoint
# Stages are added while hold is short and setup allows, and taken out while
# setup is short and hold allows, each counted at the given gains.
proc ::sve_south_hold::stages {values gains hold_margin setup_margin} {
  lassign $values hold_fast hold_slow setup_slow
  lassign $gains gain_fast gain_slow cost_slow
  set hold_room [expr {min(($hold_fast - $hold_margin) / $gain_fast, ($hold_slow - $hold_margin) / $gain_slow)}]
  set setup_room [expr {($setup_slow - $setup_margin) / $cost_slow}]
  if {$hold_room < 0} {
    return [expr {max(0, min(int(ceil(-$hold_room)), int(floor($setup_room))))}]
  }
  if {$setup_room < 0} {
    return [expr {-max(0, min(int(ceil(-$setup_room)), int(floor($hold_room))))}]
  }
  return 0
}

# Move the endpoints in rounds
# The first round counts a stage at the configured estimate, which is above
# what a stage gives, so that no endpoint passes its mark. Later rounds count
# an endpoint's stages at what its own stages gave so far. A flavour swap is
# always counted at its estimate, also above what it gives. Where the margins
# leave no room, the endpoint is moved into its window without them.
set estimate [lmap value $::env(SVE_SOUTH_HOLD_STAGE_PS) {expr {double($value)}}]
set swap_estimate [lmap value $::env(SVE_SOUTH_HOLD_SWAP_PS) {expr {double($value)}}]
::sve_south_hold::parasitics
set figures [::sve_south_hold::measure]
::sve_south_hold::summary before $figures
set start $figures
set moved [dict create]
set closed [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  dict for {pin values} $figures {
    set failing [expr {min([lindex $values 0], [lindex $values 1], [lindex $values 2]) < 0}]
    set count [expr {[dict exists $moved $pin] ? [dict get $moved $pin] : 0}]

    # Take back a stage that closed a window, and leave the endpoint
    # A path whose setup and hold windows do not overlap keeps its setup:
    # its hold miss is reported below.
    if {$count > 0 && [lindex $values 2] < 0 && min([lindex $values 0], [lindex $values 1]) < 0} {
      if {[::sve_south_hold::undelay $pin]} {
        dict incr moved $pin -1
        incr changed
      }
      dict set closed $pin 1
      continue
    }
    if {[dict exists $closed $pin]} {
      continue
    }

    set gains $estimate
    if {$count != 0} {
      set gains [lmap now $values then [dict get $start $pin] sign {1 1 -1} {
        expr {max(1.0, $sign * ($now - $then) / $count)}
      }]
    }
    set stages [::sve_south_hold::stages $values $gains $hold_margin $setup_margin]
    if {$stages == 0 && $failing} {
      set stages [::sve_south_hold::stages $values $gains 0 0]
    }
    set done 0
    if {$stages > 0} {
      set done [::sve_south_hold::delay $pin $stages]
    }
    while {$done > $stages && [::sve_south_hold::undelay $pin]} {
      incr done -1
    }
    if {$done != 0} {
      dict incr moved $pin $done
      incr changed [expr {abs($done)}]
      continue
    }

    # Swap flavours where a whole stage is too much
    set swaps [::sve_south_hold::stages $values $swap_estimate $hold_margin $setup_margin]
    if {$swaps == 0 && $failing} {
      set swaps [::sve_south_hold::stages $values $swap_estimate 0 0]
    }
    while {$swaps < 0 && [::sve_south_hold::hasten $pin]} {
      incr swaps
      incr changed
    }
  }
  utl::info FLW 988 "south_hold: round $round, $changed changes; so far $::sve_south_hold::added buffers added, $::sve_south_hold::removed taken out and $::sve_south_hold::swapped swapped"
  if {$changed == 0} {
    break
  }
  ::sve_south_hold::parasitics
  set figures [::sve_south_hold::measure]
  ::sve_south_hold::summary "round $round" $figures
}

# Report what is left, and go back to the flow's constraints
set short 0
dict for {pin values} $figures {
  if {min([lindex $values 0], [lindex $values 1], [lindex $values 2]) < 0} {
    incr short
    if {$short <= 10} {
      utl::info FLW 989 [format "south_hold: %s left at hold %.1f ps (FF) and %.1f ps (SS), setup %.1f ps (SS)" $pin {*}$values]
    }
  }
}
::sve_south_hold::summary after $figures
utl::info FLW 989 "south_hold: $::sve_south_hold::added buffers added, $::sve_south_hold::removed taken out and $::sve_south_hold::swapped swapped, $short endpoints still failing"
::sve_south_hold::constraints flow
::sve_south_hold::parasitics
