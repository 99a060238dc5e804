Both levels built again from the checkout
=========================================

The build folder was empty at the start of this run (a new machine), so
the partition was built from RTL with the committed flow, ``make
port-views`` at 29485f7 (the RTL of 6a4ce9c, the settings of ab76e05 with
the context array's address registers launched early), at the flow's 8
threads, 22:25 to 02:42. The chain that followed ran the committed
commands only: the partition's whole sign-off run beside ``make
top-bumps``, then ``make handoff`` and the top's whole sign-off run.

Partition: the flow
-------------------

Figures are the flow's own log lines and stage reports.

.. list-table::
   :header-rows: 1

   * - Step
     - This build
     - Trial C (run record "sve_port, the outline fixed at RTL freeze")
   * - synthesis
     - 51,194 cells, 14,051 flops, SLVT 21.8%
     - the same
   * - placement
     - 58,518 cells, utilization 56.8%, WNS +30 ps at WC, hold -3 ps at BC
     - the same (build A's placement)
   * - clock tree
     - 67,572 cells, utilization 65.8%, WNS +3 ps, hold +9 ps
     - WNS +3 ps, hold +9 ps
   * - global-route stage (1 h 18 min)
     - 0 overflow at each of its four full routes, 751,627 to 771,180 um,
       42.7% of the resources used at the end; slew repair 742
       violations, 1,329 buffers; setup repair on 232 endpoints; hold
       stopped with ``RSZ-0064`` (5 hold buffers); a last slew round left
       87 of 284
     - setup 232 endpoints from -174.1 ps; hold stopped at +1.7 ps
       (``RSZ-0064``)
   * - detailed routing (1 h 46 min, 13.7 GB peak)
     - 37,920 violations after the first pass, 0 after 14 passes;
       631.8 mm, 873,219 vias
     - 0 after 15 passes, 633.9 mm, 873,915 vias
   * - repair after routing (flow's extraction)
     - in: setup -128.5 ps, hold -57.3 ps, 244 slew; 780 cells to SLVT for
       setup (24 given back), 1,070 slowed for hold, 53 slew drivers to
       SLVT; out: setup +11.1 ps, hold -54.9 ps, 175 slew
     - out: setup +6.7 ps, hold -43.1 ps, 226 slew
   * - ``report_5_route``
     - 69,946 cells, utilization 66.9%, SLVT 13.5%, WNS +9 ps at WC, hold
       +9 ps at BC
     -
   * - flavour swaps against sign-off's parasitics (``eco_signoff``)
     - in: setup +11.1 ps, hold -52.4 ps, 182 slew; 44 cells slowed for
       hold; out: the same figures
     - setup +7.0 ps, hold -41.9 ps, 226 slew
   * - views
     - WC, BC and TC views, one session each, 02:42
     -

The build does not repeat trial C to the bit: its placement and tree are
the same, and its detailed routing differs (631.8 against 633.9 mm).
Trial C was routed from build A's placed database in a scratch copy of
the tree, and its cause of the difference was not looked for. The views
differ from trial C's, so the top below is a new build, not a repeat of
the top on trial C's views.

Partition: whole sign-off run
-----------------------------

``signoff run signoff/sve_port.toml -j 6 --record``, 02:42 to 03:37,
beside the top's flow: ``SIGNOFF OPEN sve_port (not signed off): 24
passed; open: ir, slack, clocks, electrical``. ``runs/signoff.csv`` was
written by this run. Excerpt: ``runs/excerpts/sve_port_rebuild_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - This build
     - Trial C
   * - setup at SS
     - +11.1 ps, every mode and corner met (``u_pipe/ctx_p1_select[20]``
       to ``p2_elapsed[26]``)
     - +7.0 ps
   * - hold
     - -32.8 ps at FF on 192 of 30,121 endpoints
       (``u_context/g_service[45].prev_ftd_q[25]`` into the scan input of
       ``u_pipe/a_cbs[12]``); -15.3 ps at TT on 47 (``desc_data[32]`` into
       ``desc_data_q[32]``)
     - -22.9 ps at FF on 110, -2.4 ps at TT on 1
   * - slew pins over at SS / TT / FF
     - 175 / 43 / 35, worst 193.2 ps at ``u_pipe/_09459_/A``
     - 226 / 68 / 54, worst 276.1 ps
   * - register clock pins over 60 ps at TT
     - 3 of 14,051, worst 81.8 ps at
       ``u_context/g_service[13].fdv_max_q[7]/CLK``
     - 4, worst 89.5 ps
   * - drop VDD / VSS
     - 0.495% / 0.493%, at ``clkbuf_leaf_29`` and ``clkbuf_leaf_326``
       (29.592 um), as before
     - 0.501% / 0.484%
   * - power (workload, TT)
     - 76.2 mW
     - 76.2 mW
   * - passed
     - lock, placement, size, grid, structure, design, crossings, macros,
       equiv, lvs, parasitics, corners, bench (15), coverage, exceptions,
       constrained, sdc, routing, rtl, power, drc (3 of 3), gatesim (24),
       mutants, goals
     - the same 24

The bench's and the gate-level bench's items include ``test=metering``
and ``test=reset_write``, the tests of the two defects mended at 6a4ce9c;
gatesim ran the twelve tests on this build's synthesized and on its
final netlist (24 items). Figures: cell area 11,690 um2, wire 631.9 mm, core
area 21,186 um2. Layout picture: ``runs/pictures/sve_port_rebuild_6_final.png``.

Partition: hand-off views
-------------------------

``make handoff HANDOFF_LEVELS=sve_port``, 02:48 to 03:14: parasitics of
SS, TT and FF from sign-off's extraction, the SS, TT and FF views (one
session each), the abstract (equal to the flow's), the two modes'
constraints and the clock trunk report, summed in ``build/handoff/SUMS.rst``.
It notes that some of the partition's trunks leave their layers, as the
pending row clock-trunks says. The views are not committed: no level is
signed off.

Top
---

``make top-bumps`` at 29485f7, 8 threads, from 02:42 on these views:
synthesis 20,761 cells (02:46); placement 44,832 cells, utilization
82.3%, WNS -55 ps at WC, hold -22 ps at BC (03:07); clock tree 49,229
cells, WNS -19 ps (TNS -72 ps), hold -20 ps (03:20). Picture of the
placement: ``runs/pictures/sve_top_rebuild_3_place.png``. Global routing:
0 overflow, 635,381 um, 12.3% of the resources used (03:38). Detailed
routing (10,107 violations at 70% of its first pass at 03:57), the final
stage, the ECO stage with its three marker
rounds and the flavour pass were still to run when this record was
written; the top's hand-off and its whole sign-off run follow them.
