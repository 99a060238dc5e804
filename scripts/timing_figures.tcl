# Clock and derate figures at one corner

set script_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] sta_load.tcl]
set report $load(-out)/timing_figures_${corner}_${mode}.rpt
set stream [open $report w]

proc figure {text} {
  puts "$::script_name: $::run: $text"
  puts $::stream $text
}

# Run a report and hand back its lines
proc report_lines {command} {
  set text [sta::redirect_string_begin; {*}$command; sta::redirect_string_end]
  set lines {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^Warning \d+:} $line]} {
      puts $line
      continue
    }
    lappend lines $line
  }
  if {![llength $lines]} {
    load_fail "$::run: $command reported nothing"
  }
  return $lines
}

proc unparsed {command line} {
  load_fail "$::run: unparsed line from $command: $line"
}

# Read the insertion delay of each clock
set number {(-?[0-9.]+)}
foreach line [report_lines {report_clock_latency -digits 1}] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    set pins {}
  } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
  } elseif {[regexp {^\s*min\s+max$} $line]} {
  } elseif {[regexp "^\\s*$number\\s+$number source latency$" $line]} {
  } elseif {[regexp "^\\s*$number\\s+network latency (\\S+)$" $line -> value pin]} {
    lappend pins $pin
  } elseif {[regexp "^\\s*$number\\s+$number latency$" $line -> earliest latest]} {
    set latency($clock,$edge) [list $earliest $latest {*}$pins]
  } elseif {[regexp "^\\s*$number skew$" $line -> skew]} {
    set spread($clock,$edge) $skew
  } else {
    unparsed report_clock_latency $line
  }
}
if {![array size latency] || [array size latency] != [array size spread]} {
  load_fail "$run: report_clock_latency gave no complete figure"
}
foreach key [lsort [array names latency]] {
  lassign [split $key ,] clock edge
  lassign $latency($key) earliest latest earliest_pin latest_pin
  figure [format "insertion delay %s %s: %.1f to %.1f ps, spread %.1f ps (earliest %s, latest %s)" \
    $clock $edge $earliest $latest $spread($key) $earliest_pin $latest_pin]
}

# Insertion budgets in ps (plan, Clock insertion budget)
# The plan holds the mean arrival X of the top's registers at SS only.
set insertion_budgets {
  SS {partition 330 trunk 490 top 750}
  FF {partition 200 trunk 300}
}

# Read the late arrival of core_clk's rising edge at a pin
proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) >= 1e6} {
    load_fail "$::run: no arrival of core_clk can be read at [get_full_name $pin] ($value)"
  }
  return $value
}

# Report one insertion figure against its budget
proc insertion_figure {part label value extra} {
  set budget [dict get $::insertion_budgets $::corner $part]
  set over [expr {$value > $budget}]
  figure [format "insertion %s: %.1f ps%s (budget %d ps)%s" $label $value $extra $budget [expr {$over ? ", OVER" : ""}]]
  incr ::insertion_misses $over
}

# Average the arrivals at a list of pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set insertion_misses 0
if {[dict exists $insertion_budgets $corner]} {

  # Collect the clock pins of core_clk's flops and macros
  set sinks [all_registers -edge_triggered -clock_pins]
  foreach instance [sta::network_leaf_instances] {
    if {[get_property [$instance liberty_cell] is_memory]} {
      lappend sinks {*}[get_pins -of_objects $instance -filter "is_clock == 1"]
    }
  }
  set core_sinks {}
  foreach pin $sinks {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "core_clk"} {
        lappend core_sinks $pin
        break
      }
    }
  }
  if {![llength $core_sinks]} {
    load_fail "$run: core_clk reaches no register"
  }
  set clock_port [sta::find_pin core_clk]
  if {$clock_port eq "NULL"} {
    load_fail "$run: no clock port core_clk"
  }
  set source [late_arrival $clock_port]
  load_say "$run: [llength $core_sinks] clock pins of core_clk's registers"

  if {![info exists load(-block)]} {

    # Measure the partition alone from its clock port
    set latest_pin [lindex $core_sinks 0]
    foreach pin $core_sinks {
      if {[late_arrival $pin] > [late_arrival $latest_pin]} {
        set latest_pin $pin
      }
    }
    insertion_figure partition "partition mean core_clk" [expr {[mean_arrival $core_sinks] - $source}] \
      " over [llength $core_sinks] register clock pins"
    # The budget holds the mean, and the latest is reported beside it
    figure [format "insertion partition latest core_clk: %.1f ps at %s" \
      [expr {[late_arrival $latest_pin] - $source}] [get_full_name $latest_pin]]
  } else {

    # Sort the register clock pins by partition
    set partitions [get_cells -filter "ref_name == $load(-block)" *]
    set top_sinks {}
    foreach pin $core_sinks {
      set name [get_full_name $pin]
      set owner ""
      foreach partition $partitions {
        if {[string first [get_full_name $partition]/ $name] == 0} {
          set owner [get_full_name $partition]
          break
        }
      }
      if {$owner eq ""} {
        lappend top_sinks $pin
      } else {
        lappend partition_sinks($owner) $pin
      }
    }

    # Measure the trunk to each partition and the insertion inside it
    # A hierarchical pin has no arrival of its own (the timer gives -INF), so
    # a partition's pin is read at the earliest of the partition's loads on
    # its net. The wire from the pin to the partition's first buffers is
    # therefore counted in the trunk.
    foreach partition $partitions {
      set name [get_full_name $partition]
      set clock_pin [get_pins -quiet $name/core_clk]
      if {![llength $clock_pin] || [$clock_pin net] eq "NULL"} {
        load_fail "$run: $name has no connected clock pin core_clk"
      }
      set loads {}
      set connected [[$clock_pin net] connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_leaf] && [$pin is_load] && [string first $name/ [get_full_name $pin]] == 0} {
          lappend loads $pin
        }
      }
      $connected finish
      if {![llength $loads] || ![info exists partition_sinks($name)]} {
        load_fail "$run: core_clk reaches no load or register through $name/core_clk"
      }
      set pin_arrival [late_arrival [lindex $loads 0]]
      foreach pin $loads {
        set pin_arrival [expr {min($pin_arrival, [late_arrival $pin])}]
      }
      insertion_figure trunk "trunk core_clk to $name/core_clk" [expr {$pin_arrival - $source}] ""
      insertion_figure partition "partition mean core_clk in $name" \
        [expr {[mean_arrival $partition_sinks($name)] - $pin_arrival}] \
        " over [llength $partition_sinks($name)] register clock pins"
    }

    # Measure the mean arrival X of the top's own registers
    if {[dict exists $insertion_budgets $corner top]} {
      if {![llength $top_sinks]} {
        load_fail "$run: core_clk reaches no register of the top"
      }
      insertion_figure top "top mean core_clk" [expr {[mean_arrival $top_sinks] - $source}] \
        " over [llength $top_sinks] register clock pins"
    }
  }
}

# Read the skew of the worst launch and capture pair
foreach check {setup hold} {
  set found 0
  foreach line [report_lines [list report_clock_skew -$check -digits 1]] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      array unset ends
      array unset terms
    } elseif {[regexp "^\\s*$number (source|target) latency (\\S+) (\\^|v)$" $line -> value end pin]} {
      set ends($end) $pin
    } elseif {[regexp "^\\s*$number (clock uncertainty|CRPR)$" $line -> value term]} {
      set terms($term) $value
    } elseif {[regexp "^\\s*$number $check skew$" $line -> skew]} {
      figure [format "%s skew %s: %.1f ps with %.1f ps uncertainty and %.1f ps CRPR, from %s to %s" \
        $check $clock $skew $terms(clock\ uncertainty) $terms(CRPR) $ends(source) $ends(target)]
      incr found
    } else {
      unparsed report_clock_skew $line
    }
  }
  if {!$found} {
    load_fail "$run: report_clock_skew -$check gave no skew"
  }
}

# Sort a cell into its derate class
proc derate_class {cell} {
  if {[get_property $cell is_memory]} {
    return macro
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$cell name] -> vt]} {
    return [dict get {R RVT L LVT SL SLVT} $vt]
  }
  return ""
}

# Give the timer's own delay of the arc between two path points
proc graph_delay {from_pin from_edge to_pin to_edge side} {
  set names {^ rise v fall}
  set edges [[lindex [$from_pin vertices] 0] out_edge_iterator]
  set delay ""
  while {[$edges has_next] && $delay eq ""} {
    set edge [$edges next]
    if {[$edge to_pin] ne $to_pin} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      if {[$arc from_edge_name] eq [dict get $names $from_edge] && [$arc to_edge_name] eq [dict get $names $to_edge]} {
        set delay [$edge arc_delay $arc [sta::cmd_scene] $side]
        break
      }
    }
  }
  $edges finish
  return $delay
}

# Measure the derates that timing applies
# A cell's derate is its delay on a timed path over the timer's own delay of
# that arc. A macro's arc starts at its clock pin, which is not a point of
# the data path, so its clock arrival is read from the pin.
set derates {}
foreach instance [sta::network_leaf_instances] {
  set class [derate_class [$instance liberty_cell]]
  if {$class eq "" || [dict exists $derates $class,late] && [dict exists $derates $class,early]} {
    continue
  }
  set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
  if {![llength $outputs]} {
    continue
  }
  set output [lindex $outputs 0]
  foreach side {max min} {
    set key $class,[expr {$side eq "max" ? "late" : "early"}]
    if {[dict exists $derates $key]} {
      continue
    }
    set path_end [lindex [find_timing_paths -through $output -path_delay $side] 0]
    if {$path_end eq ""} {
      continue
    }
    set points [get_property $path_end points]
    for {set i 0} {$i < [llength $points]} {incr i} {
      if {[[lindex $points $i] pin] eq $output} {
        break
      }
    }
    if {$i == [llength $points]} {
      continue
    }
    set point [lindex $points $i]
    if {$class eq "macro"} {
      set raw ""
      foreach clock_pin [get_pins -of_objects $instance -filter "is_clock == 1"] {
        set raw [graph_delay $clock_pin ^ $output [$point edge] $side]
        if {$raw ne ""} {
          break
        }
      }
      if {$raw eq ""} {
        continue
      }
      set applied [expr {[sta::time_sta_ui [$point arrival]] - [get_property $clock_pin arrival_${side}_rise]}]
    } elseif {$i > 0} {
      set before [lindex $points [expr {$i - 1}]]
      if {[[$before pin] instance] ne $instance} {
        continue
      }
      set applied [expr {[sta::time_sta_ui [$point arrival]] - [sta::time_sta_ui [$before arrival]]}]
      set raw [graph_delay [$before pin] [$before edge] $output [$point edge] $side]
    } else {
      continue
    }
    if {$raw eq "" || $raw <= 0} {
      continue
    }
    dict set derates $key [list [expr {$applied / [sta::time_sta_ui $raw]}] [get_full_name $instance] [[$instance liberty_cell] name]]

    # Read the net derate on the wire after the cell
    set net_key net,[lindex [split $key ,] 1]
    if {![dict exists $derates $net_key] && $i + 1 < [llength $points]} {
      set after [lindex $points [expr {$i + 1}]]
      set raw [graph_delay $output [$point edge] [$after pin] [$after edge] $side]
      if {$raw ne "" && [sta::time_sta_ui $raw] > 0.1} {
        set applied [expr {[sta::time_sta_ui [$after arrival]] - [sta::time_sta_ui [$point arrival]]}]
        dict set derates $net_key [list [expr {$applied / [sta::time_sta_ui $raw]}] [get_full_name [$after pin]] wire]
      }
    }
  }
}

# Hold the derates to the specification
# A wire across a partition pin reads back within 0.1% of its derate, so the
# comparison allows that much.
set targets {late {RVT 1.05 LVT 1.05 SLVT 1.05 macro 1.10 net 1.05} early {RVT 0.95 LVT 0.95 SLVT 0.95 macro 0.90 net 0.95}}
if {$corner eq "SS"} {
  dict set targets late {RVT 1.09 LVT 1.10 SLVT 1.12 macro 1.14 net 1.05}
}
set misses 0
foreach side {late early} {
  foreach class {RVT LVT SLVT macro net} {
    if {![dict exists $derates $class,$side]} {
      load_fail "$run: no timed arc of class $class was found for the $side derate"
    }
    lassign [dict get $derates $class,$side] factor where cell
    set target [dict get $targets $side $class]
    set ok [expr {$side eq "late" ? $factor >= $target - 0.001 : $factor <= $target + 0.001}]
    figure [format "derate %s %s: %.4f (target %.2f) on %s (%s)%s" \
      $side $class $factor $target $where $cell [expr {$ok ? "" : ", MISS"}]]
    if {!$ok} {
      incr misses
    }
  }
}
close $stream
load_say "$run: figures in $report"

# Fail on a looser derate or an insertion over its budget
if {$misses} {
  puts stderr "$script_name: FAIL $run: $misses derates looser than the specification's"
}
if {$insertion_misses} {
  puts stderr "$script_name: FAIL $run: $insertion_misses insertion figures over the plan's budget"
}
if {$misses || $insertion_misses} {
  exit 1
}
load_say "$run: pass"
