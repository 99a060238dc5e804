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

# Keep the core reset's registers apart
# The top registers the synchronized core reset once for the ring station,
# the window broadcast and the record merge (core_reset_n), once for the
# west column's configuration master and window sequencer (cfg_reset_q), and
# once per partition (gen_port[p].port_reset_q; design review, layout
# finding L18). The registers load the same value, and the optimizer would
# merge them back into one register whose paths to the row's ends and to the
# west column missed setup.
# Each selection is the registers' wire, the cells on it, and of those the
# flip-flops.
yosys setattr -set keep 1 sve_top/w:*reset_q %ci1 {sve_top/t:$dff} %i
yosys setattr -set keep 1 sve_top/w:core_reset_n %ci1 {sve_top/t:$dff} %i
yosys select -assert-count 10 {sve_top/a:keep} {sve_top/t:$dff} %i
