# Buffer and size ECO on the routed, filled database, against sign-off's
# parasitics, routed again incrementally
#
# The partition's sixth build left 184 pins over the 90 ps slew limit at SS,
# on nets that routing had detoured to three to five times their span in the
# context array (a clone enable of 52 um half-perimeter routed over 173 um
# with 77 vias, 249 ps), and setup -34.2 ps on four clone enables. The flavour
# swaps after routing (post_route_eco.tcl) change no wire and cannot mend a
# wire-bound slew. This stage times the database against sign-off's own SS
# and FF parasitics of the same database (SVE_ECO_SPEF_DIR), repairs slew,
# setup and hold with buffers and sizes, moves apart clock buffers stacked on
# one rail (the static drop peaked under such pairs), legalizes only the new,
# resized and moved cells with every other cell locked, takes the wires off
# every net of those cells, and routes those nets again: global routing
# incrementally, then detailed routing of every net from the guides. Cells
# are then filled and joined to the supplies again.
#
# Sign-off's parasitics must come from this same database: OpenSTA matches
# them by name and does not say when a net is left without them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(SVE_SDC)
source $::env(PLATFORM_DIR)/derate.tcl
set_propagated_clock [all_clocks]

if {![info exists ::env(SVE_ECO_SPEF_DIR)] || $::env(SVE_ECO_SPEF_DIR) eq ""} {
  utl::error FLW 970 "eco_route_stage: SVE_ECO_SPEF_DIR names no folder of sign-off's parasitics"
}
foreach {corner spef} {WC SS BC FF} {
  set file $::env(SVE_ECO_SPEF_DIR)/$spef.spef
  if {![file exists $file]} {
    utl::error FLW 971 "eco_route_stage: $file is missing"
  }
  read_spef -corner $corner $file
}

proc sve_eco_slew_count {} {
  set text [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}
proc sve_eco_state {tag} {
  utl::info FLW 972 [format "eco_route_stage %s: setup %.1f ps, hold %.1f ps, slew violations %d" \
    $tag [worst_slack -max] [worst_slack -min] [sve_eco_slew_count]]
}
sve_eco_state in
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco_route_slew_in.rpt

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The router's incremental mode follows every change from here on
remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -start_incremental -congestion_iterations 30

# Repairs. Nets that the repairs create have no parasitics until the next
# extraction, so the figures after them are the repair's own view.
# SVE_ECO_EDIT_TCL names an edit of the level's own to make instead of them
# (top_south_eco.tcl on the top).
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(SVE_ECO_EDIT_TCL)] && $::env(SVE_ECO_EDIT_TCL) ne ""} {
  source $::env(SVE_ECO_EDIT_TCL)
} else {
  repair_design -slew_margin $::env(SVE_ECO_SLEW_MARGIN) -cap_margin $::env(SVE_ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SVE_ECO_ROUTE_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(SVE_ECO_HOLD_MARGIN)
}
sve_eco_state repaired

# Legalize the new and resized cells, and move apart clock buffers that
# share a rail within a strap pitch (flow/scripts/spread_clock_buffers.tcl,
# in its rounds, since the legalizer can put a moved buffer back beside its
# pair; the static drop peaked under such pairs). Every other cell is locked
# meanwhile, so that only new, resized and spread cells move; without
# SVE_CLOCK_BUFFER_PITCH the clock buffers stay locked too.
proc sve_eco_clock_buffer {inst} {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$master getWidth] < 1000} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED" && !([info exists ::env(SVE_CLOCK_BUFFER_PITCH)] && [sve_eco_clock_buffer $inst])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
if {[info exists ::env(SVE_CLOCK_BUFFER_PITCH)]} {
  source [file join [file dirname [info script]] spread_clock_buffers.tcl]
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Join every cell to the supplies, and fail on a cell that stays without
# them. A database read back from DEF (the held routing's finish) keeps no
# global connection rules, so a second ECO on it left its 123 new hold
# buffers on no supply net (signoff's ir could not count their current), and
# the rules of the level's grid script are declared again here.
proc sve_eco_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 5} {
          utl::warn FLW 983 "eco_route_stage: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
      }
    }
  }
  if {$loose} {
    utl::error FLW 984 "eco_route_stage: $loose supply pins are on no supply net"
  }
}

# Take the wires off every net of a new, resized or moved cell
proc sve_eco_unroute {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set unrouted [sve_eco_unroute [dict values $nets]]
utl::info FLW 974 "eco_route_stage: $changed cells new, resized or moved; $unrouted of [dict size $nets] nets to route again"

set unroute_mode [expr {[info exists ::env(SVE_ECO_UNROUTE)] ? $::env(SVE_ECO_UNROUTE) : "changed"}]
if {$unroute_mode eq "held"} {
  # The patched design goes out before the incremental global routing ends,
  # since ending it takes the wires off every net that it routes again
  # (4,627 nets on the partition's sixth build, against 545 changed)
  filler_placement $::env(FILL_CELLS)
  sve_eco_supplies
  write_def $::env(RESULTS_DIR)/eco_held_patched.def
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt

# Detailed routing
# SVE_ECO_UNROUTE says which wires come off before detailed routing:
# - changed: only those of the nets above; every other wire stays. Where
#   detailed routing stops on a pin without an access point (DRT-1231), the
#   wires of that pin's net come off as well and routing starts again, up to
#   SVE_ECO_ACCESS_RETRIES times. On the sixth build a first run that kept
#   every untouched wire stopped so on a scan flop's SE.
# - all: every signal net's wires come off and the guides lead the router.
#   On the sixth build that run had not converged after eight passes (9,689
#   violations after pass 6 against 193 in the build's own routing; run
#   record "sve_port, buffer ECO after routing").
# - held: only the changed nets are routed, in a scratch session in which
#   every other wire is held as special wiring (eco_held_stage.tcl). On the
#   sixth partition its 545 nets left 6,570 violations after two passes in
#   the full context array, and on the tenth top it needed rounds that
#   release the nets around the violations (run record "Routing of an ECO
#   with the other wires held").
# The router's own arguments are the flow's (detail_route.tcl passes none on
# this platform), with its report every five passes, so that where the
# violations lie can be read while it runs.
set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter 64 -verbose 1]
if {$unroute_mode eq "all"} {
  set all_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend all_nets $net
    }
  }
  utl::info FLW 975 "eco_route_stage: wires taken off [sve_eco_unroute $all_nets] more nets"
  detailed_route {*}$drt_args
} elseif {$unroute_mode eq "changed"} {
  # The router's error carries only its code (DRT-1231), so the pin is read
  # from the stage's own log: on the build with the outline fixed at RTL
  # freeze the hold ECO's routing stopped on a context register's D pin with
  # "detailed routing stopped: DRT-1231", and no retry was made. Kept wires
  # of the neighbouring cells' nets can block a pin as well as its own, so
  # the wires of every net of each cell within SVE_ECO_ACCESS_CLEARANCE um
  # of the pin's cell come off before routing again.
  set retries [expr {[info exists ::env(SVE_ECO_ACCESS_RETRIES)] ? $::env(SVE_ECO_ACCESS_RETRIES) : 3}]
  set clearance [expr {int(([info exists ::env(SVE_ECO_ACCESS_CLEARANCE)] ? $::env(SVE_ECO_ACCESS_CLEARANCE) : 1.0) * [$block getDbUnitsPerMicron])}]
  set log ""
  if {[info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
    set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  }
  set attempt 0
  while {[catch {detailed_route {*}$drt_args} message]} {
    set pin ""
    if {![regexp {Pin (\S+) does not have access point} $message -> pin] && $log ne "" && [file exists $log]} {
      set handle [open $log]
      foreach line [split [read $handle] \n] {
        regexp {Pin (\S+) does not have access point} $line -> pin
      }
      close $handle
    }
    if {$pin eq "" || $attempt >= $retries} {
      utl::error FLW 976 "eco_route_stage: detailed routing stopped: $message"
    }
    incr attempt
    # The database keeps the router's backslashes before brackets in some
    # names and not in others
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 977 "eco_route_stage: no net found on $pin, where routing stopped: $message"
    }
    set box [[$iterm getInst] getBBox]
    set x1 [expr {[$box xMin] - $clearance}]
    set y1 [expr {[$box yMin] - $clearance}]
    set x2 [expr {[$box xMax] + $clearance}]
    set y2 [expr {[$box yMax] + $clearance}]
    set around [dict create]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < $x1 || [$other xMin] > $x2 || [$other yMax] < $y1 || [$other yMin] > $y2} {
        continue
      }
      foreach other_iterm [$inst getITerms] {
        set net [$other_iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set around [$net getName] $net
        }
      }
    }
    utl::info FLW 979 "eco_route_stage: $pin has no access point; wires of [sve_eco_unroute [dict values $around]] of the [dict size $around] nets around its cell taken off, routing again (attempt $attempt)"
  }
} elseif {$unroute_mode eq "held"} {
  # Route the changed nets alone, every other wire held (run record
  # "Routing of an ECO with the other wires held"): the patched
  # design, filled and joined to its supplies, went out as DEF above, and
  # the global routes now go out as guides; a scratch
  # session reads it, makes every routed net special and routes the rest
  # (eco_held_route.py); their wiring is spliced into the patched DEF
  # (eco_splice_def.py); and a fresh session reads the spliced DEF back into
  # the stage's database (eco_held_finish.tcl).
  write_guides $::env(RESULTS_DIR)/eco_held.guide
  source [file join [file dirname [info script]] eco_held_stage.tcl]
  exit
} else {
  utl::error FLW 980 "eco_route_stage: SVE_ECO_UNROUTE is '$unroute_mode', not changed, all or held"
}

if {![design_is_routed]} {
  utl::error FLW 978 "eco_route_stage: nets are left unrouted"
}
filler_placement $::env(FILL_CELLS)
sve_eco_supplies
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
