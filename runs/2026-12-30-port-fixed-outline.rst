sve_port, the outline fixed at RTL freeze
=========================================

The build from the mended RTL (run record "sve_port, rebuilt on the mended
RTL") failed the die-area goal: 21,903 um2 against at most 21,842. The
floorplan generator sized the core from the synthesized area at 53% and
snapped its height up one row pair, to 192.780 um. It now lays out the
outline fixed at RTL freeze, 113.616 by 192.240 um, and the top's,
1,005.264 by 225.180 um, and fails if the synthesized area would start
above 55% or the partition row leaves less than the 20 um north strip
(commit "Floorplan generator: lay out the outlines fixed at RTL freeze").
Run on the top synthesized on the 192.780 um partition, it fails as it
must ("the row ends 0.020 um too far north").

Every build below is ``make port-views`` at 8 threads from the RTL of
6a4ce9c. The earlier partition build was moved out of the build folder
first, so the partition was built again from synthesis (the same 51,194
cells). Figures are the flow's own log lines unless a line says otherwise.

Build A: the committed settings
-------------------------------

``make port-views`` at 0216d1e, 02:52 to 05:04.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - floorplan
     - die 113.616 x 192.240 um, core 111.456 x 190.080 um, starting
       utilization 53.0%
   * - placement
     - 58,518 cells, utilization 56.8%, WNS +30 ps at WC, hold -3 ps at BC
   * - clock tree
     - 76 clock gates, 1,285 clones, 1,019 enable branches; 67,544 cells,
       utilization 65.8%, WNS -4 ps (TNS -11 ps) at WC, hold +9 ps at BC
   * - global route
     - 0 overflow, 750,835 um, 41.4% of the resources used
   * - slew repair, full route
     - 723 violations, 1,281 buffers in 698 nets, 225 resizes; 0 overflow,
       756,559 um
   * - timing repair, full route
     - setup: 167 endpoints, WNS -101.6 ps to +0.44 ps (18 buffers
       inserted, 15 removed, 49 resizes, 1 pin swap); hold: 913 endpoints,
       595 hold buffers, +10.0 ps (the margin met); 0 overflow, 764,539 um
   * - one more slew round, full route
     - 216 violations on the routes, 148 left after the round; 0 overflow,
       776,672 um; the stage took 2,411 s
   * - detailed routing
     - 38,183 violations after the first pass, 0 after 17 passes; 634.1 mm
       of wire, 881,679 vias; 51 min 55 s, 13.4 GB at its peak
   * - repair after routing (flow's extraction)
     - in: setup -167.1 ps, hold -25.3 ps, 331 slew violations; 1,133 cells
       to SLVT for setup (7 given back for hold), 168 slowed for hold, 61
       slew drivers to SLVT; out: setup -18.9 ps, hold -28.0 ps, 258 slew
       violations
   * - after the final stage (``report_5_route``)
     - 69,953 cells, utilization 66.9%, SLVT 14.4%, WNS +44 ps at WC, hold
       +8 ps at BC
   * - flavour swaps against sign-off's parasitics (``eco_signoff``)
     - in: setup -18.9 ps, hold -24.9 ps, 258 slew violations; 9 cells
       slowed for hold, none to SLVT; out: the same
   * - views
     - LEF and the WC, BC and TC views, one session each, 05:04

Against the build from the mended RTL, the global-route stage's timing
repair began with half the setup endpoints (167 against 378) and this time
met the hold margin (it had stopped at -18.6 ps with ``RSZ-0064``), and
detailed routing ended in 17 passes (23).

Whole sign-off run on build A
-----------------------------

``signoff run signoff/sve_port.toml -j 6 --record``, 05:05 to 05:35:

``SIGNOFF FAIL sve_port (not signed off): 23 passed; failed: goals; open:
ir, slack, clocks, electrical``

- goals: die_area_um2 is 21,842 um2 and meets its goal; the check failed
  only because the pending row for it was still there ("nothing fails
  under the pending row ... remove the row"). The row is removed.
- slack, setup: -18.9 ps at SS on 1 of 30,121 endpoints,
  ``u_pipe/ctx_wr_service[0]`` to
  ``u_context/g_service[35].u_gate/u_icg_clone21/ENA`` (-55.5 ps on 46
  endpoints on the build from the mended RTL).
- slack, hold: -24.3 ps at FF on 190 endpoints and -10.5 ps at TT on 35,
  in both modes, the descriptor inputs into their registers (worst
  ``desc_valid`` to ``desc_valid_q``). The inputs' budget counts from the
  mean clock arrival of the registers, 226.3 ps at FF, and
  ``desc_valid_q`` is clocked at 293.4 ps, through the register tree's
  branch ``clkbuf_1_0_0_core_clk_root_regs`` (83.6 ps for that one stage
  at FF, against 54.9 ps for its twin ``clkbuf_1_1_0``). The global-route
  stage had met hold with its 10 ps margin on its own estimate of the
  tree; routing moved the arrivals apart.
- electrical: 258 slew pins over at SS (82 at TT, 69 at FF), worst
  315.8 ps at ``wire31260/A`` (431, 179 and 159 on the build from the
  mended RTL).
- clocks: 3 register clock pins over 60 ps at TT, worst 61.7 ps at
  ``u_context/g_service[33].last_refill_q[8]/CLK`` (4 pins, 87.6 ps).
- ir: VDD 0.488% (3.42 mV at ``clkbuf_leaf_29_core_clk_root``, at 29.592,
  67.77 um) and VSS 0.530% (3.71 mV at ``clkbuf_leaf_326_core_clk_root``,
  at 29.592, 68.04 um): two LVT leaf buffers of the gates' tree in
  neighbouring rows, one above the other, so that they share the rail
  between the rows; the spreading of clock buffers moves pairs apart along
  a row only. Worse than on the build from the mended RTL (0.473% and
  0.424%).
- Passed besides: lock, placement, size, grid, structure, design, lvs,
  equiv, crossings, parasitics, corners, macros, coverage, bench (15),
  exceptions, constrained, sdc, routing, power (76.2 mW), rtl, drc (3 of
  3), gatesim (24), mutants. ``runs/signoff.csv`` was written by the run.
- Figures: cell area 11,689 um2, wire 634.1 mm, core area 21,186 um2.

Trial B: a setup margin and smaller clock groups
------------------------------------------------

In a scratch copy of the tree (not committed), build A's settings with
``SETUP_SLACK_MARGIN = 50`` (the gap between the global-route estimate,
+0.24 ps, and sign-off, -55.5 ps, on the build from the mended RTL) and
``SVE_GATE_HALF_PERIMETER = 30`` (a group of 38.8 um had been routed over
109.6 um), from synthesis at 02:57. The tree stage made 1,914 clones
(629 more) and utilization rose to 68.6% (65.8%), WNS +27 ps. The first
global route then overflowed: 163 after 30 extra iterations (M6 112, M5
37), 842,795 um against build A's 750,835, and the stage stopped with
``GRT-0116`` after 32 min. The extra clones' nets and the margin's larger
cells cost more routing than the context array has; the trial is dropped.

Trial C: the context array's address registers launched early
-------------------------------------------------------------

A scratch timing session on sign-off's SS parasitics of the build from
the mended RTL (not committed) sorted the paths within 150 ps of setup
and hold by where their start and end are clocked: by the register tree
(free), by a gate (gated), or at a gate's enable:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup at SS
     - Worst hold at SS
   * - free to a gate's enable
     - -55.5 ps (599 endpoints within 150 ps)
     - not within 150 ps
   * - free to free
     - -26.0 ps (721)
     - 28.3 ps
   * - free to gated
     - not within 150 ps
     - 24.2 ps
   * - gated to free
     - not within 150 ps
     - 65.4 ps

The gates' tree clocked the gates at about 275 ps at SS and the register
tree the pipe's registers at about 410 ps, so a gate's enable, launched by
the pipe's write address and enable registers and decoded across the
array, had about 135 ps less of the cycle. The plan's clocking section
says that free and gated registers are clocked together; on that build
the gated registers came about 83 ps ahead of the free ones (hold report
at FF: 229.8 ps at ``g_service[30].prev_ftd_q[5]``, 312.5 ps at
``u_pipe/c_ftd[28]``). The paths into the write address and enable
registers had 670 to 900 ps of setup, and their paths to other registers
151 ps of setup and 65 ps of hold at SS.

Trial C (flow/scripts/early_launch.tcl, ``SVE_EARLY_LAUNCH`` in a scratch
copy of the settings) moves the clock pins of 26 registers
(``u_pipe/ctx_wr_service*``, ``ctx_wr_metered``, ``d_sweep``,
``ctx_a_service*``, ``ctx_b_service*``) after the tree to the nearest
leaf of the gates' tree, 1.6 to 6.3 um away. It ran from build A's placed
database at 04:02.

.. list-table::
   :header-rows: 1

   * - Step
     - Build A
     - Trial C
   * - clock tree
     - WNS -4 ps, hold +9 ps
     - WNS +3 ps, hold +9 ps, 28 more cells
   * - timing repair on the global routes
     - setup 167 endpoints from -101.6 ps; hold +10.0 ps
     - setup 232 endpoints from -174.1 ps to -0.001 ps; hold stopped at
       +1.7 ps (``RSZ-0064``)
   * - detailed routing
     - 0 after 17 passes, 634.1 mm
     - 0 after 15 passes, 633.9 mm, 873,915 vias
   * - after the repair after routing (flow's extraction)
     - setup -18.9 ps, hold -28.0 ps, 258 slew
     - setup +6.7 ps, hold -43.1 ps, 226 slew
   * - against sign-off's parasitics (``eco_signoff``)
     - setup -18.9 ps, hold -24.9 ps, 258 slew
     - setup +7.0 ps, hold -41.9 ps, 226 slew

On the placement estimate of the tree (a scratch session on trial C's
tree), the moved registers were not early at all: ``ctx_a_service[0]`` was
clocked at 289.9 ps at SS and ``b_fdv_max_read[7]`` at 254.4 ps, and the
hold repair after the tree put two RVT buffers (80 ps) on
``ctx_a_service[0]``'s output, in its path into the read multiplexers. The
register tree's routed delay is what sets the skew between the trees, and
the flow's estimates before routing do not show it.

Sign-off's own checks of trial C's swapped database (``signoff run
signoff/sve_port.toml --only slack,electrical,clocks,ir -j 3`` in its
scratch copy, 07:20 to about 08:00; not a whole run):

.. list-table::
   :header-rows: 1

   * - Check
     - Build A (whole run)
     - Trial C
   * - setup at SS, worst
     - -18.9 ps, 1 endpoint (a clone enable)
     - +7.0 ps, every mode and corner met (``ctx_a_service[1]`` to
       ``b_fdv_max_read[7]``); the pending setup row then fails as stale
   * - hold at FF
     - -24.3 ps, 190 endpoints (the descriptor inputs)
     - -22.9 ps, 110 endpoints (worst ``b_prev_valid_read`` to
       ``c_prev_valid``; descriptor inputs among them)
   * - hold at TT
     - -10.5 ps, 35 endpoints
     - -2.4 ps, 1 endpoint
   * - slew pins over at SS / TT / FF
     - 258 / 82 / 69
     - 226 / 68 / 54
   * - drop VDD / VSS
     - 0.488% / 0.530%
     - 0.501% / 0.484%, at the same two leaf buffers
   * - register clock pins over 60 ps at TT
     - 3, worst 61.7 ps
     - 4, worst 89.5 ps at ``u_context/g_service[9].fdv_max_q[1]/CLK``

Against sign-off, the flow's session read trial C's hold 19 ps too low
(-41.9 against -22.9 ps); it reads both corners with one set of derates.
Trial C is the better partition on setup, hold and slew, and worse on
register clock pin slew and the VDD drop,
and its settings are not committed only because its whole run is not made
and the top was already being built on build A's views; the next build
takes ``SVE_EARLY_LAUNCH`` with the patterns above, written in the
partition's settings as a comment. early_launch.tcl stays in the tree,
sourced by the tree stage's hook only where ``SVE_EARLY_LAUNCH`` is set.

Hold ECO
--------

``make port-views PORT_ECO_HOLD=1`` on build A (new in flow/flow.mk:
hold buffers alone against sign-off's parasitics of the swapped database,
flow/scripts/port_hold_eco.tcl through eco_route_stage.tcl, the changed
nets routed again with every other wire kept). The edit read -24.9 ps of
hold in its session, 202 endpoints under the 5 ps margin, and put in 189
hold buffers (setup -18.9 ps, 258 slew violations unchanged on its own
view); with the clock buffers spread apart again, 301 cells were new,
resized or moved and 176 of 736 nets were routed again.

- First run (05:36 to 06:06): detailed routing stopped on
  ``u_context/g_service[7].fdv_max_q[25]/D``, a pin without an access
  point (``DRT-1231``). The stage's retry never ran, because the router's
  error carries only its code; eco_route_stage.tcl now reads the pin from
  the stage's log and takes off the wires of every net of the cells within
  1 um of the pin's cell before routing again.
- Second run (06:17 to 06:45): the pin was read from the log, but looked up
  without the backslashes that the database keeps in the name
  (``FLW-0977``); the lookup now tries the name as the router gives it
  first (a probe of the database found the pin under that spelling only).
- Third run, started 07:39: the router stopped on the same pin at 08:04,
  the stage read it from its log, took the wires off 108 of the 144 nets
  of the cells around it and routed again (``FLW-0979``, attempt 1); that
  routing had not ended when this was written, and its result has not been
  through sign-off.

Before these, the same edit was tried on the build from the mended RTL
with the nets routed with every other wire held (``SVE_ECO_UNROUTE=held``,
a scratch copy of that build): 262 endpoints under the margin, 145 hold
buffers, 127 nets to route; the held routing read 1,308, 774, 803, 582,
494, 465, 450, 433, 415, 408 and 365 violations after its first 11
passes, about nine minutes each, and was stopped. The partition's hold ECO
therefore routes with the other wires kept.

The same hold edit on trial C's swapped database (``PORT_ECO_HOLD=1`` in
its scratch copy, with the earlier eco_route_stage.tcl) read -41.9 ps, 627
endpoints under the margin, and changed 646 cells; its routing stopped on
``u_context/g_service[59].fdv_max_q[21]/D`` (``DRT-1231``) as build A's
first run did, and it was not run again.

The top on build A's views
--------------------------

``make top-bumps TOP_VIEWS=`` from 05:24, 8 threads, on build A's views
(written at 05:04, before any hold ECO), with flow/flow.mk of this
record's commit. Synthesis 20,761 cells; the floorplan generator laid out
1,005.264 x 225.180 um; placement 45,000 cells, WNS -57 ps, hold -29 ps;
tree 49,386 cells, WNS -2 ps (TNS -8 ps), hold -25 ps; global routing 0
overflow, 634,390 um; detailed routing 0 violations after 41 passes;
``report_5_route`` 50,373 cells, WNS -39 ps (TNS -55 ps) at WC, hold
-41 ps at BC. Layout picture: ``runs/pictures/sve_top_outline_6_final.png``.

``make top-eco`` then ran the south window ECO against sign-off's
parasitics (15 output ports buffered, setup +1.2 ps, hold -6.5 ps and 0
slew violations on its own view; 2,332 cells new, resized or moved, 1,758
of 4,090 nets to route again). Its held routing's scratch session reached
65 violations after 6 passes, and its log ends in the seventh at 33.5 GB;
the kernel's log has one OpenROAD process of 44.7 GB resident killed out of
memory, while the partition's hold ECO and a sign-off check ran beside it,
and the stage stopped (``FLW-0981``) at 07:24. That the killed process was
the held routing's is read from the two logs, not from a process id. The top has therefore no ECO'd database, no bumps and no sign-off
run on the mended RTL. Its held routing needs the machine to itself.
