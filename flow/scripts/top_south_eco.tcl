# South window ECO on the routed top, against sign-off's parasitics
#
# On the tenth top the tree stage had balanced the south taps on the
# placement estimate of the trunk, and the routed trunk differs from it by
# up to 12 ps a stage: at sign-off the south registers of port 0 are clocked
# 30.5 ps earlier than the estimate and the partition pins of port 5 34.4 ps
# later (run record "sve_top, south window ECO"). Setup of the south inputs
# then missed by up to 33.9 ps at SS while their hold at SS kept 29 to 41 ps
# on seven of the eight taps, and hold from the south registers into the
# partitions missed by up to 29.7 ps at FF. This edit, sourced by
# eco_route_stage.tcl (SVE_ECO_EDIT_TCL) with sign-off's parasitics read:
#
# 1. delays each south tap by buffers in series after its feed buffer, which
#    moves every register of the tap alike. SVE_TAP_SHIFT is either a list
#    ("tap flavour ...; tap flavour ...", BUFx2 of each listed flavour) or
#    "auto": each tap whose south inputs miss setup at SS gets one BUFx2 a
#    round, timed again after each round, up to SVE_TAP_SHIFT_ROUNDS rounds,
#    of the flavour whose delay comes nearest to what the inputs miss from
#    the margin SVE_SOUTH_ECO_SETUP_MARGIN: RVT over 16 ps, LVT over 12.5 ps,
#    SLVT below (on the tenth top's tap feeds at SS, an RVT stage moved the
#    inputs' setup by 17 to 19 ps and an LVT one by 14 ps). A tap stops once
#    its inputs' setup is positive: a stage added for the last few ps of the
#    margin took so much of the inputs' hold on that top that 750 endpoints
#    were left without room for a hold buffer. No stage is added where the
#    tap's registers' own setup into the partitions would keep less than the
#    margin and 20 ps;
# 2. puts hold buffers (SVE_SOUTH_ECO_BUFFER) ahead of each endpoint of a
#    south register or a south input that misses hold at FF or SS by the
#    margin SVE_SOUTH_ECO_HOLD_MARGIN (SVE_SOUTH_ECO_HOLD_MARGIN_WIDE where
#    setup at SS has 100 ps to spare over its margin, since the ECO's own
#    routing moves the clock of a tap by a few ps: on the tenth top, 16
#    paths from port 6's south registers into its partition, with 650 ps of
#    setup and no hold buffer, missed hold at FF by up to 3.3 ps after the
#    ECO was routed), one stage a round, where setup at SS
#    keeps SVE_SOUTH_ECO_SETUP_MARGIN after it (an SLVT stage,
#    SVE_SOUTH_ECO_FAST_BUFFER, where an RVT one would take too much); then,
#    at a south input that misses setup and has hold to spare, the hold
#    buffer nearest its register is given the next faster flavour;
# 3. puts two buffers (SVE_PORT_ECO_BUFFER) on each output port over the
#    slew limit at SS: one at the port and one halfway to its driver, since
#    the port's last buffer stood about 100 um away (one buffer at the port
#    alone left its own input at 112.5 ps on the longest).
#
# Timing is read with sign-off's constraints of each role (the slow role at
# WC with its aged derates, the fast role at BC unaged), not with the flow's
# derates, which age both corners. New nets have no parasitics until the next
# extraction: their wires count as zero here.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {SVE_TAP_SHIFT SVE_SOUTH_ECO_BUFFER SVE_SOUTH_ECO_FAST_BUFFER SVE_SOUTH_ECO_HOLD_MARGIN SVE_SOUTH_ECO_SETUP_MARGIN SVE_PORT_ECO_BUFFER} {
  if {![info exists ::env($name)]} {
    utl::error FLW 1100 "top_south_eco: $name is not set"
  }
}

proc ::sve_eco_role {role} {
  set ::SIGNOFF_ROLE $role
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $::env(SVE_SDC)
  set_propagated_clock [all_clocks]
}

# With SVE_SOUTH_ECO_SWAPS_ONLY=1 (top_south_swaps.tcl, after the ECO is
# routed and extracted again) no cell is added: only the flavours of the
# hold buffers move, which needs no routing.
set swaps_only [expr {[info exists ::env(SVE_SOUTH_ECO_SWAPS_ONLY)] && $::env(SVE_SOUTH_ECO_SWAPS_ONLY) eq "1"}]

# A name that no instance has yet: NAME followed by the next free number
proc ::sve_eco_free_name {block prefix counter} {
  upvar $counter n
  while {[$block findInst "$prefix[incr n]"] ne "NULL"} {}
  return "$prefix$n"
}

# Insert one BUFx2 of FLAVOUR after the feed buffer of TAP
proc ::sve_eco_tap_stage {block tap flavour} {
  set feed [$block findInst "clktap_${tap}_feed"]
  if {$feed eq "NULL"} {
    utl::error FLW 1101 "top_south_eco: no feed buffer clktap_${tap}_feed"
  }
  set master [[ord::get_db] findMaster "BUFx2_ASAP7_75t_$flavour"]
  if {$master eq "NULL"} {
    utl::error FLW 1102 "top_south_eco: no BUFx2 of flavour $flavour"
  }
  # The newest stage drives the tap's registers
  set n 0
  set driver $feed
  while {[$block findInst "clktap_${tap}_shift[expr {$n + 1}]"] ne "NULL"} {
    set driver [$block findInst "clktap_${tap}_shift[incr n]"]
  }
  set out [$driver findITerm Y]
  set net [$out getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $out} {
      lappend loads $iterm
    }
  }
  set box [$feed getBBox]
  set name "clktap_${tap}_shift[incr n]"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set new [odb::dbNet_create $block "${name}_net"]
  $new setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new
}

# Worst slack of a search, or 1e9 where no path is found
proc ::sve_eco_worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# 1. Tap shifts
set shifted 0
if {$swaps_only} {
  set ::env(SVE_TAP_SHIFT) ""
}
if {[string trim $::env(SVE_TAP_SHIFT)] eq "auto"} {
  set rounds [expr {[info exists ::env(SVE_TAP_SHIFT_ROUNDS)] ? $::env(SVE_TAP_SHIFT_ROUNDS) : 3}]
  set margin [expr {double($::env(SVE_SOUTH_ECO_SETUP_MARGIN))}]
  set inputs [get_ports {desc_valid[*] desc_data[*]}]
  for {set round 1} {$round <= $rounds} {incr round} {
    ::sve_eco_role slow
    set added 0
    for {set k 0} {[$block findInst "clktap_south${k}_regs_feed"] ne "NULL"} {incr k} {
      set regs {}
      foreach cell [all_registers -cells] {
        if {[string match "gen_port?${k}?.u_south.*" [get_full_name $cell]]} {
          lappend regs $cell
        }
      }
      if {![llength $regs]} {
        utl::error FLW 1116 "top_south_eco: tap south${k}_regs has no south register of port $k"
      }
      set in_setup [::sve_eco_worst -from $inputs -to $regs -corner WC -path_delay max]
      set out_setup [::sve_eco_worst -from $regs -corner WC -path_delay max]
      set need [expr {$margin - $in_setup}]
      if {$in_setup >= 0.0} {
        continue
      }
      if {$out_setup < $margin + 20.0} {
        utl::warn FLW 1117 [format "top_south_eco: tap south%d_regs misses %.1f ps of input setup, but its registers' own setup (%.1f ps) leaves no room" $k $need $out_setup]
        continue
      }
      set flavour [expr {$need > 16.0 ? "R" : ($need > 12.5 ? "L" : "SL")}]
      ::sve_eco_tap_stage $block south${k}_regs $flavour
      utl::info FLW 1118 [format "top_south_eco: round %d, tap south%d_regs input setup %.1f ps, one %s stage added" $round $k $in_setup $flavour]
      incr added
      incr shifted
    }
    if {!$added} {
      break
    }
  }
} else {
  foreach item [split $::env(SVE_TAP_SHIFT) ";"] {
    set item [string trim $item]
    if {$item eq ""} {
      continue
    }
    foreach flavour [lrange $item 1 end] {
      ::sve_eco_tap_stage $block [lindex $item 0] $flavour
      incr shifted
    }
  }
}
utl::info FLW 1103 "top_south_eco: $shifted buffers in the south taps' feeds"

# 2. Hold buffers at the south registers' and south inputs' endpoints
set south_registers {}
foreach cell [all_registers -cells] {
  if {[string match {gen_port?[0-9]?.u_south.*} [get_full_name $cell]]} {
    lappend south_registers $cell
  }
}
set south_inputs [get_ports {desc_valid[*] desc_data[*]}]
set hold_margin [expr {double($::env(SVE_SOUTH_ECO_HOLD_MARGIN))}]
set wide_margin $hold_margin
if {[info exists ::env(SVE_SOUTH_ECO_HOLD_MARGIN_WIDE)] && $::env(SVE_SOUTH_ECO_HOLD_MARGIN_WIDE) ne ""} {
  set wide_margin [expr {double($::env(SVE_SOUTH_ECO_HOLD_MARGIN_WIDE))}]
}
set setup_margin [expr {double($::env(SVE_SOUTH_ECO_SETUP_MARGIN))}]
set hold_master $::env(SVE_SOUTH_ECO_BUFFER)
set fast_master $::env(SVE_SOUTH_ECO_FAST_BUFFER)
foreach master [list $hold_master $fast_master] {
  if {[get_lib_cells -quiet */$master] eq ""} {
    utl::error FLW 1104 "top_south_eco: no cell $master"
  }
}

# Each endpoint's worst slack, by pin name, over the south paths
proc ::sve_eco_slacks {corner side from to} {
  set result [dict create]
  set ends {}
  if {[llength $to]} {
    set ends [list -to $to]
  }
  foreach path [find_timing_paths -from $from {*}$ends -corner $corner -path_delay $side \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    dict set result $name [get_property $path slack]
    set ::sve_eco_pins($name) $pin
  }
  return $result
}
proc ::sve_eco_measure {} {
  upvar south_registers regs south_inputs ins
  set hold {}
  ::sve_eco_role fast
  lappend hold [::sve_eco_slacks BC min $regs {}] [::sve_eco_slacks BC min $ins $regs]
  ::sve_eco_role slow
  lappend hold [::sve_eco_slacks WC min $regs {}] [::sve_eco_slacks WC min $ins $regs]
  set setup [dict merge [::sve_eco_slacks WC max $regs {}] [::sve_eco_slacks WC max $ins $regs]]
  set worst [dict create]
  foreach table $hold {
    dict for {pin slack} $table {
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  return [list $worst $setup]
}

set made 0
set inserted 0
for {set round 1} {$round <= ($swaps_only ? 0 : 4)} {incr round} {
  lassign [::sve_eco_measure] hold setup
  set fixes {}
  set short 0
  dict for {pin slack} $hold {
    set target $hold_margin
    if {[dict exists $setup $pin] && [dict get $setup $pin] >= $setup_margin + 100.0} {
      set target $wide_margin
    }
    if {$slack >= $target} {
      continue
    }
    incr short
    if {[string first "/" $pin] < 0} {
      utl::warn FLW 1111 [format "top_south_eco: port %s keeps hold %.1f ps; a port gets no hold buffer here" $pin $slack]
      continue
    }
    set room [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 1e9}]
    # An RVT stage costs up to about 25 ps of setup at SS, an SLVT one about 14
    if {$room >= $setup_margin + 30.0} {
      lappend fixes $pin $hold_master
    } elseif {$room >= $setup_margin + 16.0} {
      lappend fixes $pin $fast_master
    } else {
      utl::warn FLW 1105 [format "top_south_eco: %s keeps hold %.1f ps, setup %.1f ps leaves no room" $pin $slack $room]
    }
  }
  utl::info FLW 1106 "top_south_eco: round $round, [expr {[llength $fixes] / 2}] of $short endpoints under the hold margin get a buffer"
  if {![llength $fixes]} {
    break
  }
  foreach {pin master} $fixes {
    set iterm [sta::sta_to_db_pin $::sve_eco_pins($pin)]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 1107 "top_south_eco: no pin $pin in the database"
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    insert_buffer -buffer_cell $master -load_pins $::sve_eco_pins($pin) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [::sve_eco_free_name $block south_eco made] -net_name "south_eco${made}_net"
    incr inserted
  }
}

# Flavour steps: the hold buffer nearest the register gets the next faster
# flavour where setup misses and hold has room, or the next slower one
# where hold misses and setup has room. A chain's input buffer counts as one
# of its hold buffers: on the routed ECO's one endpoint left short of hold at
# SS (-1.5 ps, 15.2 ps of setup), every hold buffer was RVT already and only
# the input buffer was LVT.
proc ::sve_eco_flavour {iterm steps} {
  set load $iterm
  while {1} {
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      return 0
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name]} {
      return 0
    }
    # Hold buffers, and the input buffers that stand on the same chains
    if {[regexp {^((south_)?(hold|eco)|input)[0-9]+$} [$inst getName]]} {
      # The nearest buffer that has a next flavour takes the step
      foreach {from to} $steps {
        if {[string match *75t$from $name]} {
          set other [[ord::get_db] findMaster [regsub "75t${from}\$" $name "75t$to"]]
          if {$other ne "NULL"} {
            $inst swapMaster $other
            return 1
          }
        }
      }
    }
    set load [$inst findITerm A]
  }
}
set hastened 0
set slowed 0
for {set round 1} {$round <= 3} {incr round} {
  lassign [::sve_eco_measure] hold setup
  set faster 0
  set slower 0
  dict for {pin slack} $setup {
    if {[string first "/" $pin] < 0 || ![dict exists $hold $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $::sve_eco_pins($pin)]
    set hold_slack [dict get $hold $pin]
    if {$slack < 0.5 && $hold_slack >= $hold_margin + 4.0} {
      incr faster [::sve_eco_flavour $iterm {_R _L _L _SL}]
    } elseif {$hold_slack < 0.0 && $slack >= $setup_margin + 6.0} {
      incr slower [::sve_eco_flavour $iterm {_SL _L _L _R}]
    }
  }
  incr hastened $faster
  incr slowed $slower
  utl::info FLW 1112 "top_south_eco: flavour round $round, $faster hold buffers made faster, $slower slower"
  if {!($faster + $slower)} {
    break
  }
}
lassign [::sve_eco_measure] hold setup
set worst_hold 1e9
dict for {pin slack} $hold { set worst_hold [expr {min($worst_hold, $slack)}] }
set worst_setup 1e9
dict for {pin slack} $setup { set worst_setup [expr {min($worst_setup, $slack)}] }
utl::info FLW 1108 [format "top_south_eco: %d hold buffers; south paths now hold %.1f ps, setup %.1f ps in this view" $inserted $worst_hold $worst_setup]

# 3. Buffers at the output ports over the slew limit
::sve_eco_role slow
set ports 0
set port_id 0
set text ""
if {!$swaps_only} {
  set text [sta::redirect_string_begin; report_check_types -max_slew -violators -corner WC; sta::redirect_string_end]
}
set port_master [[ord::get_db] findMaster $::env(SVE_PORT_ECO_BUFFER)]
if {$port_master eq "NULL"} {
  utl::error FLW 1109 "top_south_eco: no master $::env(SVE_PORT_ECO_BUFFER)"
}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  # The port keeps its net, whose name the netlist gives the port; the
  # driver and any other load move to a new net. Two buffers go in: one
  # at the port, and one halfway to the driver, which splits the long wire.
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 1115 "top_south_eco: port $name has no driving cell"
  }
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set dbox [[$driver getInst] getBBox]
  set mx [expr {([$dbox xMin] + $px) / 2}]
  set my [expr {([$dbox yMin] + $py) / 2}]
  incr ports
  set id [::sve_eco_free_name $block port_eco port_id]
  set feed [odb::dbNet_create $block "${id}_feed"]
  set mid_net [odb::dbNet_create $block "${id}_mid"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  set mid [odb::dbInst_create $block $port_master "${id}_half"]
  $mid setLocation $mx $my
  $mid setPlacementStatus PLACED
  [$mid findITerm A] connect $feed
  [$mid findITerm Y] connect $mid_net
  set last [odb::dbInst_create $block $port_master $id]
  $last setLocation $px $py
  $last setPlacementStatus PLACED
  [$last findITerm A] connect $mid_net
  [$last findITerm Y] connect $net
}
utl::info FLW 1110 "top_south_eco: $ports output ports buffered at their pins and halfway"

# Back to the flow's own constraints for the rest of the stage
unset -nocomplain ::SIGNOFF_ROLE ::SIGNOFF_MODE
read_sdc $::env(SVE_SDC)
source $::env(PLATFORM_DIR)/derate.tcl
set_propagated_clock [all_clocks]
