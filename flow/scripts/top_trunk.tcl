# The top's clock trunk (plan, Floorplan)

# The stock tree builder spread the top's clock over the 1 mm row with 1.0 to
# 1.46 ns of insertion and left its gated and free branches up to 450 ps
# apart. Here the trunk is drawn by hand: an H-tree of equal branches along
# the north strip from the clock pin to one drop above each partition's clock
# pin, repeated every SVE_TRUNK_SEGMENT um. Each drop drives its
# partition's clock pin and a feed buffer for each of its taps: the top's
# free registers and the clock gates of the north strip above the partition,
# and at the west end the core registers and gates of the west column. The
# root stands in the middle channel between the strips, with equal branches
# up to the north tree and down to a copy of it along the south strip, whose
# drops feed the south registers beneath each partition. The tree builder
# then builds only the trees below the taps and the gates
# (clock_tree_synthesis -clk_nets), and flow/scripts/trunk_balance.tcl
# delays each tap after the tree until its registers meet the partitions'
# mean arrival, each partition's counted with its own insertion delay.

# The top's clock nets run on M6 and M7 (MIN_CLK_ROUTING_LAYER), so the
# tree builder and the balance estimate them with M6's resistance and
# capacitance rather than the platform's M5
set_wire_rc -clock -layer $::env(SVE_CLOCK_WIRE_LAYER)

# Hook scripts are sourced inside a procedure: what the procedures below
# share lives in ::sve_trunk.
namespace eval ::sve_trunk {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sve_trunk::block $block
set ::sve_trunk::master [[ord::get_db] findMaster $::env(SVE_TRUNK_BUFFER)]
if {$::sve_trunk::master eq "NULL"} {
  utl::error FLW 940 "top_trunk: no master $::env(SVE_TRUNK_BUFFER)"
}
set ::sve_trunk::drop_master [[ord::get_db] findMaster $::env(SVE_TRUNK_DROP_BUFFER)]
if {$::sve_trunk::drop_master eq "NULL"} {
  utl::error FLW 948 "top_trunk: no master $::env(SVE_TRUNK_DROP_BUFFER)"
}
set ::sve_trunk::segment [expr {int($::env(SVE_TRUNK_SEGMENT) * $dbu)}]
set ::sve_trunk::node_segment [expr {int($::env(SVE_TRUNK_NODE_SEGMENT) * $dbu)}]
set ::sve_trunk::made 0
set port [$block findBTerm $::env(SVE_CLOCK_PORT)]
if {$port eq "NULL"} {
  utl::error FLW 941 "top_trunk: no port $::env(SVE_CLOCK_PORT)"
}
set clock_net [$port getNet]

# Sort the clock's loads
# Every load must be a partition's clock pin, a register or a clock gate: a
# buffer here would be a tree that this script does not know.
set partitions {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend partitions [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] $iterm $inst]
  } elseif {[$master isSequential]} {
    lappend sinks $iterm
  } else {
    utl::error FLW 942 "top_trunk: [$inst getName] ([$master getName]) on $::env(SVE_CLOCK_PORT) is no partition, register or clock gate"
  }
}
set partitions [lsort -integer -index 0 $partitions]
set count [llength $partitions]
if {$count < 2 || ($count & ($count - 1))} {
  utl::error FLW 943 "top_trunk: $count partitions on $::env(SVE_CLOCK_PORT); the H-tree needs a power of two"
}

# The strips, from the partitions' outlines
set south_top [tcl::mathfunc::min {*}[lmap p $partitions {[[lindex $p 2] getBBox] yMin}]]
set north_bottom [tcl::mathfunc::max {*}[lmap p $partitions {[[lindex $p 2] getBBox] yMax}]]
set west_edge [[[lindex $partitions 0 2] getBBox] xMin]
set core [$block getCoreArea]
set trunk_y [expr {int(($north_bottom + [$core yMax]) / 2)}]
set south_y [expr {int(([$core yMin] + $south_top) / 2)}]

# Make a buffer at a place, driven by a net, and return its output net
proc ::sve_trunk::buffer {name x y input {kind master}} {
  variable block
  variable $kind
  variable made
  set inst [odb::dbInst_create $block [set $kind] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  incr made
  return $net
}

# Run a branch from one point to another, ending in a buffer at the far
# point, and return that buffer's net. No buffer drives more than one segment
# of wire, and the first repeater stands within first of the start.
proc ::sve_trunk::branch {name x0 y0 x1 y1 input first {last master}} {
  variable segment
  set length [expr {max(1, abs($x1 - $x0) + abs($y1 - $y0))}]
  set steps [expr {1 + max(0, int(ceil(($length - $first) / double($segment))))}]
  set scale [expr {$length / ($first + ($steps - 1) * double($segment))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$step == $steps ? $length : ($first + ($step - 1) * $segment) * $scale}]
    set x [expr {$x0 + int(($x1 - $x0) * $along / $length)}]
    set y [expr {$y0 + int(($y1 - $y0) * $along / $length)}]
    set net [buffer [expr {$step == $steps ? $name : "${name}_rep$step"}] $x $y $net [expr {$step == $steps ? $last : "master"}]]
  }
  return $net
}

# The H-tree: each node stands at the middle of its partitions' clock pins
proc ::sve_trunk::tree {name xs x y input} {
  if {[llength $xs] == 1} {
    return [list $input]
  }
  set half [expr {[llength $xs] / 2}]
  set drops {}
  foreach part [list [lrange $xs 0 [expr {$half - 1}]] [lrange $xs $half end]] side {w e} {
    set cx [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    set net [branch "${name}$side" $x $y $cx $y $input $::sve_trunk::node_segment [expr {[llength $part] == 1 ? "drop_master" : "master"}]]
    lappend drops {*}[tree "${name}$side" $part $cx $y $net]
  }
  return $drops
}

set xs [lmap p $partitions {lindex $p 0}]
foreach item $sinks {
  $item disconnect
}
foreach p $partitions {
  [lindex $p 1] disconnect
}
# The root stands in the middle channel halfway between the strips, fed
# from the clock pin down the channel, and feeds equal branches up to the
# north strip's H-tree and down to a copy of it along the south strip. A
# drop over a partition to the south strip would be a single M7 wire of
# about 190 um, whose own resistance and capacitance put the transition at
# its far end over the 60 ps clock limit at SS; M7 has no legal width
# between 1x and 5x for a wider rule. The channel takes repeaters. With the
# root by the pin and the south tree behind a longer branch, the south
# registers, balanced at SS, came 70 ps late at FF against the north ones
# (the channel's repeaters drive long wires, whose delay shrinks less at FF
# than the balancing chains'); with equal branches every path to a tap is
# made of the same buffers and segments.
set middle [expr {$count / 2}]
set channel_x [expr {([[[lindex $partitions [expr {$middle - 1}] 2] getBBox] xMax] + [[[lindex $partitions $middle 2] getBBox] xMin]) / 2}]
set middle_y [expr {($trunk_y + $south_y) / 2}]

# Put the port buffer one segment above the root, down the channel
# The root branch is then one stage, and the clock pin's own wire to the
# buffer grows to about 40 um.
set port_y [expr {min($trunk_y, $middle_y + $::sve_trunk::segment)}]
set port_net [::sve_trunk::buffer clktrunk_port $channel_x $port_y $clock_net]
set root_net [::sve_trunk::branch clktrunk_root $channel_x $port_y $channel_x $middle_y $port_net $::sve_trunk::segment]
set up_net [::sve_trunk::branch clktrunk_up $channel_x $middle_y $channel_x $trunk_y $root_net $::sve_trunk::node_segment]
set down_net [::sve_trunk::branch clktrunk_down $channel_x $middle_y $channel_x $south_y $root_net $::sve_trunk::node_segment]

# The last buffer of each north branch is the drop above its partition's
# pin, and drives the pin directly, since the partition's own tree comes
# after the pin. The drops are a stronger master, because the pin carries the
# partition's root net (27.6 fF in its view), and the south tree's drops
# match them.
set branch_nets [::sve_trunk::tree clktrunk_n $xs $channel_x $trunk_y $up_net]
set drops {}
foreach drop $branch_nets p $partitions {
  [lindex $p 1] connect $drop
  lappend drops [list [lindex $p 0] $drop]
}
set south_nets [::sve_trunk::tree clktrunk_s $xs $channel_x $south_y $down_net]
set south_drops {}
foreach drop $south_nets x $xs {
  lappend south_drops [list $x $drop]
}
utl::info FLW 947 "top_trunk: root in the middle channel at x [expr {$channel_x / double($dbu)}] um, y [expr {$middle_y / double($dbu)}] um; port buffer at y [expr {$port_y / double($dbu)}] um; trees at y [expr {$trunk_y / double($dbu)}] and [expr {$south_y / double($dbu)}] um"

# Give each register or gate to the drop of its column
set bounds {}
for {set i 0} {$i < $count - 1} {incr i} {
  lappend bounds [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
}
array set taps {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column 0
  while {$column < $count - 1 && $x > [lindex $bounds $column]} {
    incr column
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "regs"}]
  if {$x < $west_edge} {
    set where west
    set column 0
  } elseif {$y < $south_top} {
    set where south
  } else {
    set where north
  }
  lappend taps($column,$where,$kind) $iterm
}

# Make each tap: a buffer by its loads, fed from the drop of its column in
# the north or the south tree
set tap_nets {}
foreach key [lsort -dictionary [array names taps]] {
  lassign [split $key ,] column where kind
  set loads $taps($key)
  set sx 0
  set sy 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
  }
  set cx [expr {int($sx / [llength $loads])}]
  set cy [expr {int($sy / [llength $loads])}]
  if {$where eq "south"} {
    lassign [lindex $south_drops $column] drop_x feed
    set drop_y $south_y
  } else {
    lassign [lindex $drops $column] drop_x feed
    set drop_y $trunk_y
  }
  # Feed the tap through a buffer at its drop
  # The drop then drives its partition's pin and a few buffers beside it,
  # so no tap's wire adds to the pin's transition.
  set feed [::sve_trunk::buffer "clktap_${where}${column}_${kind}_feed" $drop_x $drop_y $feed]
  set net [::sve_trunk::branch "clktap_${where}${column}_$kind" $drop_x $drop_y $cx $cy $feed $::sve_trunk::segment]
  foreach iterm $loads {
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  utl::info FLW 944 "top_trunk: tap [$net getName], [llength $loads] loads, at ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}])"
}

# The gates' own nets, in both clocks, and the ring clock from its port
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
set other_roots {}
foreach name $::env(SVE_OTHER_CLOCK_PORTS) {
  set other [$block findBTerm $name]
  if {$other eq "NULL"} {
    utl::error FLW 945 "top_trunk: no port $name"
  }
  lappend other_roots [[$other getNet] getName]
}
set ::sve_trunk::taps $tap_nets
set ::sve_trunk::partitions [lmap p $partitions {lindex $p 1}]
# The builder splits its -clk_nets on spaces, so the names go as one string
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join [concat $tap_nets $gated_nets $other_roots] " "]]]
utl::info FLW 946 "top_trunk: $::sve_trunk::made trunk and tap buffers, [llength $drops] drops at y [expr {$trunk_y / double($dbu)}] um, [llength $tap_nets] taps, [llength $gated_nets] gated nets and [llength $other_roots] other clock roots for the tree builder"
