sve_top tree and global-route trials: scan chain ends, leaf reach, the window broadcast
======================================================================================

Three of the top's open classes were taken to their causes on a copy of the
top's placement (the top routed on the sixth partition's views, run record
"sve_top on the sixth partition's views and the new grid"), with the tree
stage run again (``do-4_1_cts``, 4 threads) and, for the last one, the
global-route stage (``do-5_1_grt``). No routing was done; every figure here
is the flow's own, at the stage named, and none is a sign-off figure.

Scan chains ending far from their ports (design review L15)
-----------------------------------------------------------

Cause: the reordering walked each chain's clock groups nearest first from
the chain's start, so a chain ended wherever the walk did. Chain 1 ended on
``gen_port[1].u_south.port_desc_data[36]`` in the south row, and its link to
``scan_out[1]`` on the north edge ran through about 30 repeaters: -173.1 ps
of output setup at sign-off.

Fix (f47e02e): the chain ends on the clock group nearest its scan-out sink,
walked back from the sink; the other groups are walked as before from the
start. The longer link is now between two flops, which has the whole cycle.

Tree stage, setup to each scan-out port at SS in functional mode by the
placement estimate (``build/exp`` probe ``top_scanout.tcl``, not committed):
every chain of the top now ends on a north-strip register, and
``scan_out[1]`` reads +316.1 ps, from ``u_cfg_pipeline.cfg_wdata[131]``.
On the partition's tree the four chains end 2.7 to 30.3 um from their ports.

Clock-pin slew in the north strip (pending row ``sve_top:clocks:slew/*``)
------------------------------------------------------------------------

Cause: sign-off read 96.3 ps at TT on
``u_window_broadcast.win_number[103]$_DFF_P_/CLK``. The register sits
89 um from the leaf buffer that drives it
(``clkbuf_leaf_13_clktap_north5_regs_net``, 24 sinks): the tree builder's
sink clustering put it in a cluster of the neighbouring tap's area. A scan
of every clock net of the tree (driver to farthest sink) found no other leaf
net of the top over 45 um, and none in the partition.

Fix (c9531c2): ``flow/scripts/leaf_reach.tcl`` moves a register farther
than ``SVE_LEAF_REACH`` (40 um) from its leaf buffer to the nearest leaf
buffer of the same clock below the same gate, before the taps are balanced.
In the tree trial 28 registers moved, the one above to a leaf 7.7 um away,
and no register is left over 42.1 um from its leaf. The south window after
the south hold ECO is as without the step (hold +3.2 ps at FF and +9.6 ps
at SS, setup +2.0 ps at SS, 1,032 endpoints).

The window broadcast driven from one register (pending rows on setup and slew)
-----------------------------------------------------------------------------

Slew repair on the global routes (``post_global_route.tcl``, one round, on
the tree trial above) took the top's slew and capacitance violations on the
routes from 205 to 15 (897 buffers). The worst setup at SS by the global
routes then read -154.6 ps at ``gen_port[7].u_port/win_start``, against
-45.9 ps on the same path of the sixth top's global routes, where the net
into the partition carried 242 ps of slew.

Cause: the path starts at ``u_window_broadcast.gen_start[4].gen_delay.delay[2]``,
in the north strip above port 0, and crosses the whole row. Every
``win_start`` is the sequencer's start delayed by the same eight cycles
(``start_chain`` carries it one partition a cycle and each partition's delay
stages pad it to that depth), so the registers at each depth are equivalent,
and synthesis had merged them: the top's netlist held 8 of the 36 start
registers, and one of them drove ``win_start`` of all eight partitions.

Fix (e72daaf): ``flow/scripts/synth_keep.tcl``, run after the design is read
(``SYNTH_CANONICALIZE_TCL``), keeps the broadcast's registers. Synthesis of
the top alone: 35 delay-register names in the netlist, 20,750 cells against
20,680. The top now also repairs slew on its global routes (one round).
Neither is judged yet on a placed top: that needs the top built again from
synthesis, which waits for the partition's next views.

Not run: routing and sign-off of any of these trials.
