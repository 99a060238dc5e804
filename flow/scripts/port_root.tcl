# The partition's clock root

# Put one strong buffer at the clock pin and build the tree from its output
# The builder's first buffers stood near the middle of the block, so the
# port's net crossed half of it with two large inputs on it: 27.5 fF, and
# 164.6 ps of slew at SS at the first buffer. At the pin, the port drives one
# input over a short wire.
set block [ord::get_db_block]
set port [$block findBTerm $::env(SVE_CLOCK_PORT)]
if {$port eq "NULL"} {
  utl::error FLW 970 "port_root: no port $::env(SVE_CLOCK_PORT)"
}
set port_net [$port getNet]
set master [[ord::get_db] findMaster $::env(SVE_ROOT_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 971 "port_root: no master $::env(SVE_ROOT_BUFFER)"
}

# Move every load of the port's net to the root buffer's output
set root [odb::dbInst_create $block $master clkroot_$::env(SVE_CLOCK_PORT)]
set root_net [odb::dbNet_create $block $::env(SVE_CLOCK_PORT)_root]
$root_net setSigType CLOCK
set moved 0
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
  incr moved
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net

# Place it inside the core, level with the pin
set pin [$port getBBox]
set core [$block getCoreArea]
set width [$master getWidth]
set height [$master getHeight]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
$root setLocation $x $y
$root setPlacementStatus PLACED
set ::sve_root $root
set ::sve_root_location [list $x $y]

# Hand the builder the root's net alone
# The gates' own nets are left out, so each gate drives its registers
# directly (flow/scripts/split_gates.tcl).
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [$root_net getName]]]
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 972 "port_root: [$root getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um drives $moved loads"
