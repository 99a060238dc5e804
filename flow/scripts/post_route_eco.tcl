# After detailed routing: repair slew and timing against extracted parasitics

# The first routed partition met timing by the global-route estimate (+0.1 ps
# at SS) but missed by 70 ps at sign-off, and 1,145 pins were over the 90 ps
# slew limit: on the worst slew net the placement estimate gave 25.6 fF of
# wire and 112 ps, extraction 34.2 fF and 171 ps. This stage extracts the
# routed wires and swaps cells to faster threshold-voltage flavours against
# them, which changes no footprint, pin or wire, so nothing is routed again.
# It runs in the detailed-route stage (POST_DETAIL_ROUTE_TCL), or alone from
# the routed database that the stage keeps (eco_stage.tcl).
#
# At the partition, buffers are inserted after the final stage by a stage of
# its own that routes the changed nets again (eco_route_stage.tcl).

set eco_dir $::env(RESULTS_DIR)
set eco_reports $::env(REPORTS_DIR)

# Keep the routed database before any change, so that the stage can be run
# again without routing the block again
if {![info exists ::sve_eco_standalone]} {
  write_db $eco_dir/5_2_route_pre_eco.odb
  set ::sve_eco_route_args $::all_args
}

# Constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(SVE_SDC)
source $::env(PLATFORM_DIR)/derate.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires in a session of its own and time against them at
# every corner. Extraction drops the detailed router's patches from the
# wires, and a database written after it failed sign-off's routing check
# (14,762 minimum-area misses on M2), so this session never extracts.
proc sve_eco_extract {tag} {
  set odb $::env(RESULTS_DIR)/eco_$tag.odb
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  write_db $odb
  set script $::env(RESULTS_DIR)/eco_$tag.tcl
  set out [open $script w]
  puts $out "read_db $odb"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  file delete $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    utl::error FLW 962 "post_route_eco: the extraction wrote no $spef"
  }
  file delete $odb
  read_spef $spef
}

proc sve_eco_report {tag} {
  set file $::env(REPORTS_DIR)/eco_$tag.rpt
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  report_check_types -max_slew -violators > $file.slew
  set slew 0
  set in [open $file.slew]
  while {[gets $in line] >= 0} {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr slew
    }
  }
  close $in
  set out [open $file w]
  puts $out "setup_slack_ps [format %.1f $setup]"
  puts $out "hold_slack_ps [format %.1f $hold]"
  puts $out "setup_tns_ps [format %.1f [total_negative_slack -max]]"
  puts $out "slew_violations $slew"
  close $out
  utl::info FLW 950 "post_route_eco $tag: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, slew violations $slew"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $file.setup
}

# Time against the flow's own extraction, or against sign-off's parasitics of
# each corner where SVE_ECO_SPEF_DIR names them (SS.spef for the slow corner,
# FF.spef for the fast): sign-off's extraction gives the vias their
# resistance, and read a clone enable 34 ps slower than the flow's. The
# parasitics must come from this same database: names are not checked, and
# a run on a database whose enable buffers had been renamed since left 607
# nets without parasitics (STA-1652, pin not found), which
# report_parasitic_annotation did not show either.
if {[info exists ::env(SVE_ECO_SPEF_DIR)] && $::env(SVE_ECO_SPEF_DIR) ne ""} {
  foreach {corner spef} {WC SS BC FF} {
    set file $::env(SVE_ECO_SPEF_DIR)/$spef.spef
    if {![file exists $file]} {
      utl::error FLW 958 "post_route_eco: $file is missing"
    }
    read_spef -corner $corner $file
  }
} else {
  sve_eco_extract in
}
sve_eco_report in

# The router's database callbacks need its grid, even though no net is routed
# again: a swap without it crashed in GlobalRouter::addDirtyNet.
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -start_incremental

proc sve_eco_flavour {master flavour} {
  if {![regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$flavour" name]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster $name]
}

# Setup: give the cells of each failing path the SLVT flavour, then give back
# their flavour to swapped cells on paths that now miss hold. The swaps are
# made in the database directly: the resizer's own flavour swap
# (repair_timing -sequence vt_swap) left 20 nets between the partition's
# modules unrouted (ODB-0232).
set ::sve_eco_original [dict create]
# A path's points begin at the clock source when clocks are propagated: only
# the points from the startpoint on are data path. Clock buffers swapped as
# if they were data took the top's setup from -164.8 to -1479.0 ps.
proc sve_eco_data_pins {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set pins {}
  set data 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {!$data} {
      set data [expr {[get_full_name $pin] eq $start}]
    }
    if {$data && ![get_property $pin is_port]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc sve_eco_path_cells {path_end} {
  set names {}
  foreach pin [sve_eco_data_pins $path_end] {
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  return [lsort -unique $names]
}
set swapped 0
set passes [expr {$::env(SVE_ECO_SETUP_SWAPS) ? 10 : 0}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -slack_max $::env(SVE_ECO_SETUP_MARGIN) \
    -group_path_count 2000 -endpoint_path_count 1]
  set changed 0
  foreach path_end $ends {
    foreach name [sve_eco_path_cells $path_end] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [dict exists $::sve_eco_original $name]} {
        continue
      }
      set faster [sve_eco_flavour [$inst getMaster] SL]
      if {$faster ne "NULL" && $faster ne [$inst getMaster]} {
        dict set ::sve_eco_original $name [$inst getMaster]
        $inst swapMaster $faster
        incr changed
      }
    }
  }
  incr swapped $changed
  utl::info FLW 956 "post_route_eco: setup pass $pass, [llength $ends] endpoints under the margin, $changed cells given the SLVT flavour"
  if {!$changed} {
    break
  }
}
# The hold slack under which a path is mended (SVE_ECO_HOLD_FLOOR, 0 unless
# set). The session ages the fast corner as well when the slow one is loaded
# (the derates are one set for the session), so that on the tenth top its
# hold at FF read 7.7 ps short of sign-off's on the worst path (-37.4 ps
# against -29.7 ps); the top sets the floor to take that back.
set ::sve_eco_hold_floor [expr {[info exists ::env(SVE_ECO_HOLD_FLOOR)] && $::env(SVE_ECO_HOLD_FLOOR) ne "" ? $::env(SVE_ECO_HOLD_FLOOR) : 0}]
set restored 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $::sve_eco_hold_floor -group_path_count 2000 -endpoint_path_count 1] {
    foreach name [sve_eco_path_cells $path_end] {
      if {![dict exists $::sve_eco_original $name]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      set original [dict get $::sve_eco_original $name]
      if {$original ne [$inst getMaster]} {
        $inst swapMaster $original
        incr changed
      }
    }
  }
  incr restored $changed
  if {!$changed} {
    break
  }
}
utl::info FLW 957 "post_route_eco: $swapped cells given the SLVT flavour for setup, $restored given back for hold"

# Hold: slow one cell of each path that misses hold by one flavour (SLVT to
# LVT, LVT to RVT), where the setup slack through that cell stays over the
# margin. The top's south inputs are timed across the whole insertion of the
# trunk and the partition's tree, and routing took about 30 ps off both sides
# of their window; a flavour changes no footprint and no wire.
proc sve_eco_slower {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return [[ord::get_db] findMaster $slower]
  }
  return "NULL"
}
set slowed 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set changed 0
  set chosen [dict create]
  set ends [find_timing_paths -path_delay min -slack_max $::sve_eco_hold_floor -group_path_count 5000 -endpoint_path_count 1]
  # Every path's output pins are read first: a timing query or a swap
  # between two reads of paths frees the paths still to be read (a crash in
  # PathExpanded on the top)
  set paths {}
  foreach path_end $ends {
    set pins {}
    foreach pin [sve_eco_data_pins $path_end] {
      if {[get_property $pin direction] eq "output"} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend paths $pins
  }
  foreach pins $paths {
    set best ""
    set best_slack 0
    foreach name $pins {
      set pin [get_pins $name]
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      # Registers, latches and clock gates keep their flavour
      if {$inst eq "NULL" || [string match {*DFF*} [[$inst getMaster] getName]] || [regexp {^(SDF|ICG|DLL|DHL)} [[$inst getMaster] getName]]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack < $::env(SVE_ECO_HOLD_SWAP_SETUP_MARGIN) || $slack <= $best_slack} {
        continue
      }
      if {[sve_eco_slower [$inst getMaster]] eq "NULL"} {
        continue
      }
      set best $inst
      set best_slack $slack
    }
    if {$best ne ""} {
      dict set chosen [$best getName] $best
    }
  }
  foreach best [dict values $chosen] {
    $best swapMaster [sve_eco_slower [$best getMaster]]
    incr changed
  }
  incr slowed $changed
  utl::info FLW 963 "post_route_eco: hold pass $pass, [llength $ends] endpoints under 0, $changed cells given a slower flavour"
  if {!$changed} {
    break
  }
}
utl::info FLW 964 "post_route_eco: $slowed cells given a slower flavour for hold"

# Slew: give the driver of each net over the limit the fastest flavour of its
# own size
proc sve_eco_slew_pins {} {
  set file $::env(REPORTS_DIR)/eco_slew_pass.rpt
  report_check_types -max_slew -violators > $file
  set pins {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $in
  return $pins
}
set swapped 0
foreach pass {1 2} {
  set drivers {}
  foreach name [sve_eco_slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # A port's driver is outside the block, or a cell whose own pin is
      # listed too
      if {[get_ports -quiet $name] ne ""} {
        continue
      }
      utl::error FLW 955 "post_route_eco: cannot read the slew report's pin $name"
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  foreach name [lsort -unique $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set faster [sve_eco_flavour [$inst getMaster] SL]
    if {$faster ne "NULL" && $faster ne [$inst getMaster]} {
      $inst swapMaster $faster
      incr swapped
    }
  }
}
utl::info FLW 954 "post_route_eco: $swapped slew drivers given the SLVT flavour"

sve_eco_report out
