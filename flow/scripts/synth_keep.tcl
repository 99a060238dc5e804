# Yosys, after the design is read (SYNTH_CANONICALIZE_TCL)

# Keep the window broadcast's pipeline registers apart
# Every win_start is the sequencer's start delayed by the same eight cycles:
# start_chain carries it east one partition a cycle and each partition's
# delay stages pad it to that depth. The registers at one depth are
# therefore equivalent, and the optimizer merged them, so that one register
# in the west column drove win_start of all eight partitions across the row
# (u_window_broadcast.gen_start[4].gen_delay.delay[2], -154.6 ps of setup at
# gen_port[7].u_port/win_start by the global routes of a tree trial, and
# slew misses on the same nets). The registers are kept, so that placement
# can stand each stage along the row as the design has it.
# The front end names each instance's module after its path
# (sve_window_broadcast$sve_top.u_window_broadcast).
yosys proc
yosys setattr -set keep 1 {sve_window_broadcast*/t:$dff} {sve_window_broadcast*/t:$sdff} {sve_window_broadcast*/t:$adff}
