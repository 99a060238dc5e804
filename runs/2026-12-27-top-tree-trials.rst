sve_top tree and global-route trials: scan chain ends, leaf reach, the window broadcast
=======================================================================================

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
-------------------------------------------------------------------------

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
------------------------------------------------------------------------------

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

A top build from synthesis with these fixes
-------------------------------------------

The top was then built from synthesis with all of the above (flow files of
b57cdc1, the sixth partition's views, LEF and GDS, 6 threads, in a build
folder of its own). Its stage figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 20,742 cells, 9,982 flops
   * - Placement
     - WNS -53 ps, TNS -105 ps at WC by the placement estimate
   * - Tree
     - 36 registers moved to a nearer leaf (9 left over 40 um, worst
       41.6 um); every chain reordered; trunk spread 35.2 ps over the taps
       and partitions; after the south ECO, hold +3.5 ps at FF and +8.9 ps
       at SS, setup +3.8 ps at SS on the 1,032 south endpoints
   * - Global routing
     - 0 overflow, 11.8%, 626.2 mm; slew and capacitance violations on the
       routes 212 before the repair round and 23 after
   * - The probe of the global routes
     - setup -126.9 ps at WC (TNS -19.7 ns), hold -8.4 ps at BC, 23 slew
       violations (the sixth top's global routes: -297.8 ps, 192)
   * - Detailed routing
     - 17,758 violations after the first pass, 64 from the fifth pass on,
       27 during the thirteenth; then the process was killed by the
       kernel's out-of-memory handler at 35.7 GB, beside the partition's
       detailed routing (12 GB). No routed result

The broadcast's start registers now stand along the row: each partition's
delay stages within 10 um of one another above their partition
(``gen_start[0]`` at x 108 to 114 um, ``gen_start[5]`` at 694 um,
``start_chain[7]`` at 885 um), and ``win_start`` is off the list of worst
paths; so are the scan-out ports. The worst setup on the global routes is
now ``core_reset_n`` into each south row's ``desc_credit`` register at the
far ends of the row (-126.9 ps at port 7, -118.2 ps at port 0): the core
reset is one register for the whole row by design (``sve_top``, "Register
the core reset once more for the partitions"), a synchronous reset that
crosses up to 450 um in one cycle. The repair after routing swaps
flavours on such paths; whether that closes them is not yet known.

The top's detailed routing needs the machine's memory to itself: its
stubborn-tile passes grew from 10 to 36 GB at 6 threads.
