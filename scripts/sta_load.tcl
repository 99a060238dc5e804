# Load one corner and mode

proc load_fail {text} {
  puts stderr "$::script_name: error: $text"
  exit 1
}

proc load_say {text} {
  puts "$::script_name: $text"
  flush stdout
}

# Read the arguments
set load_keys {-corner -mode -design -netlists -liberty -spef -block -block_spef -sdc -out}
if {[llength $argv] % 2} {
  load_fail "arguments come in pairs: [join $load_keys {, }]"
}
array set load $argv
foreach key [array names load] {
  if {$key ni $load_keys} {
    load_fail "unknown argument $key"
  }
}
foreach key {-corner -mode -design -netlists -liberty -spef -sdc -out} {
  if {![info exists load($key)] || $load($key) eq ""} {
    load_fail "missing argument $key"
  }
}
if {[info exists load(-block)] != [info exists load(-block_spef)]} {
  load_fail "-block and -block_spef go together"
}
set corner $load(-corner)
set roles {SS slow TT typical FF fast}
if {![dict exists $roles $corner]} {
  load_fail "corner $corner is none of SS, TT and FF"
}
set mode $load(-mode)
set inputs [concat $load(-netlists) $load(-liberty) $load(-spef) $load(-sdc)]
if {[info exists load(-block_spef)]} {
  lappend inputs $load(-block_spef)
}
foreach path $inputs {
  if {![file readable $path]} {
    load_fail "missing input $path"
  }
}
file mkdir $load(-out)
set run "$corner $mode"

# Drop the unconditional checks of the scan input
# The kit gives each setup and hold check on a scan flop's SI under the
# conditions D * SE and !D * SE, and once more with no condition. Case
# analysis of scan_en disables only the conditioned checks, so in functional
# mode SI would still be checked, although the flop ignores it while SE is 0
# (its next state is then !D). Without the unconditional check, SI is checked
# wherever SE is not proven 0. A pin with a condition that does not need SE
# keeps every check.
proc drop_scan_input_checks {text} {
  set dropped 0
  set pins [lsort -unique [regexp -all -inline {\n    pin \(SI\) \{(?:\n {6}[^\n]*)*\n    \}} $text]]
  foreach pin $pins {
    set conditioned 0
    set plain {}
    foreach check [regexp -all -inline {\n      timing \(\) \{(?:\n {8}[^\n]*)*\n      \}} $pin] {
      if {![regexp {\n\s*timing_type : (setup|hold)_(rising|falling);} $check]} {
        continue
      }
      if {![regexp {\n\s*when : "([^"]*)";} $check -> condition]} {
        lappend plain $check
      } elseif {[string first + $condition] < 0 && [regexp {(^|[^!\w])SE(\W|$)} $condition]} {
        incr conditioned
      } else {
        set conditioned -1
        break
      }
    }
    if {$conditioned <= 0 || ![llength $plain]} {
      continue
    }
    set mended $pin
    foreach check $plain {
      set mended [string map [list $check ""] $mended]
    }
    set at 0
    while {[set at [string first $pin $text $at]] >= 0} {
      incr dropped [llength $plain]
      incr at [string length $pin]
    }
    set text [string map [list $pin $mended] $text]
  }
  return [list $dropped $text]
}

# Read the cells
# An ICG held open by scan_en passes no rising edge in OpenSTA, because the
# condition on its falling arc disables the default arc. Read a copy of each
# sequential library without that condition.
set load_started [clock seconds]
suppress_msg 1212
load_say "$run: reading [llength $load(-liberty)] Liberty files"
foreach path $load(-liberty) {
  if {[string match *_SEQ_* [file tail $path]] && [file extension $path] eq ".lib"} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    lassign [drop_scan_input_checks $text] dropped text
    load_say "$run: [file tail $path]: $mended ICG arcs mended, $dropped unconditional SI checks dropped"
    if {$mended || $dropped} {
      file mkdir $load(-out)/liberty
      set path $load(-out)/liberty/[file tail $path]
      set stream [open $path w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  read_liberty $path
}

# Link the netlists
foreach path $load(-netlists) {
  load_say "$run: reading $path"
  read_verilog $path
}
link_design $load(-design)
load_say "$run: linked $load(-design), [sta::network_leaf_instance_count] cells"

# Read the parasitics
# Both levels are flat netlists, so a slash in a name is part of the name:
# the Verilog reader keeps it escaped (u_context\/g_service\[3\].x), while
# OpenROAD's SPEF writes it bare, under DIVIDER | or /. Each file is read
# through a copy under DIVIDER / with every slash escaped, so that each name
# stays one name and matches the netlist's. A divider | inside a name would
# be a hierarchy that a flat netlist does not have: such a file is refused.
proc read_parasitics {path args} {
  if {[dict exists $::parasitic_copies $path]} {
    read_spef {*}$args [dict get $::parasitic_copies $path]
    return
  }
  set stream [open $path]
  set head ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)\s*$} $line -> divider]} {
      append head "*DIVIDER /\n"
      break
    }
    append head $line \n
  }
  if {![info exists divider]} {
    close $stream
    load_fail "$path has no *DIVIDER line"
  }
  if {$divider ni {/ |}} {
    close $stream
    load_fail "$path has the divider $divider, neither / nor |"
  }
  set body [read $stream]
  close $stream
  if {[string first | $body] >= 0} {
    load_fail "$path has a | after its header, which a flat netlist cannot match"
  }
  set count [regsub -all {\\?/} $body {\\/} body]
  file mkdir $::load(-out)/parasitics
  set copy $::load(-out)/parasitics/[dict size $::parasitic_copies]_[file tail $path]
  dict set ::parasitic_copies $path $copy
  set out [open $copy w]
  puts -nonewline $out $head
  puts -nonewline $out $body
  close $out
  unset body
  load_say "$::run: $count slashes in names of $path escaped in $copy"
  read_spef {*}$args $copy
}
set parasitic_copies {}
load_say "$run: reading $load(-spef)"
read_parasitics $load(-spef)
if {[info exists load(-block)]} {
  set copies [get_cells -quiet -filter "ref_name == $load(-block)" *]
  if {![llength $copies]} {
    load_fail "no instance of $load(-block) in $load(-design)"
  }
  foreach copy $copies {
    set path [get_full_name $copy]
    load_say "$run: reading $load(-block_spef) into $path"
    read_parasitics $load(-block_spef) -path $path
  }
}

# Check that every driver with loads has parasitics
# A driver whose output is left open after repair has no net in the SPEF,
# so it is left out.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set section ""
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set section found
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$section eq "" || $pin eq "NULL"} {
    load_fail "unparsed line in the parasitic annotation report: $line"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      lappend missing $name
      break
    }
  }
  $pins finish
}
if {$section eq ""} {
  load_fail "cannot read the parasitic annotation report: $annotation"
}
if {[llength $missing]} {
  load_fail "[llength $missing] loaded drivers without full parasitics, so the SPEF does not match the netlist, for example [join [lrange $missing 0 4] {, }]"
}
load_say "$run: every driver has parasitics"

# Constrain the mode at the corner
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get $roles $corner]
set ::clock_tree_built 1
load_say "$run: reading $load(-sdc)"
source $load(-sdc)

# Derate the partitions' macros
# The top's SDC derates cells by Vt only, because the top holds no SRAM. In
# the flat design the partitions' macros take the derates of the partition's
# SDC: 10% for a typical-only view, and 4% more for aging at SS.
if {[info exists load(-block)]} {
  set macros [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_128x64}]
  if {![llength $macros]} {
    load_fail "no Liberty of the partition's macros was read"
  }
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay [expr {$corner eq "SS" ? 1.14 : 1.10}] $macros
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
load_say "$run: loaded in [expr {[clock seconds] - $load_started}] s"
