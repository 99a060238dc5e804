sve_port, rebuilt on the mended RTL
===================================

``make port-views`` from RTL at 3d9c6d3 (the RTL of 6a4ce9c, the committed
partition settings, which are those of the build with the layer
adjustments, at 8 threads), in an empty build folder. The earlier builds
were no longer in it, so the mend is carried into the layout by a new run
from RTL, not by an ECO.

The run carries one change of the flow beside the RTL. The flow's copy of
the platform now moves the M1 shapes of every clock gate's CLK pin to OBS
in the cell abstracts, so the detailed router reaches the pin on its own M2
shape (design review L22). A 32-gate test block (one ICGx1 and eight flops
per gate, routed at 4 threads through the kit's flow) shows the effect:

.. list-table::
   :header-rows: 1

   * - Abstracts
     - Router V1 cuts of clock nets inside a gate
     - Router V2 cuts inside a gate
     - Routing violations
   * - the kit's
     - 5
     - 35
     - 0
   * - the flow's copy
     - 0
     - 31
     - 0

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figures
   * - synthesis
     - 15:12
     - 51,194 cells (47,441 logic), 14,051 flops, SLVT 21.8%
   * - placement
     - 15:22
     - 58,569 cells, utilization 56.6%, WNS +57 ps at WC, hold -8 ps at BC
   * - clock tree
     - 15:26
     - 67,340 cells, utilization 65.5%, WNS +1 ps at WC, hold +10 ps at BC
   * - global routing
     - first run stopped by the session's end; fourth run 23:37
     - see below

The stage started at 15:27. Its incremental step after the timing repair
(``global_route -end_incremental``) began at about 15:58 and was still
running at 19:55, on about one thread, so detailed routing, the final
stage, the ECO stage and the views are still to come. Nothing of this
build has been through sign-off yet. A session that stops the run restarts
the stage from the clock tree's database.

Global routing without the incremental steps
--------------------------------------------

The first run's log (``5_1_grt.log``) gives the stage's steps: pin access
571 s, the global route 298 s, the slew repair 704 s, then the incremental
global route of the changed nets 3,301 s, the timing repair 1,408 s, and
the second incremental global route, which began at 17:11 and was still
running, on about one thread, when the session stopped the run three hours
later. The flow's incremental routing was thus eleven times slower than a
full route of every net after the slew repair, and it did not end after the
timing repair.

The flow now skips its own repairs on the global routes
(``SKIP_INCREMENTAL_REPAIR = 1``) and runs the same repairs, with the same
settings, in the post-global-route hook (``SVE_GRT_FULL_REPAIR = 1``), each
followed by legal placement and a full global route (commit "Partition
flow: full global routes after the global-route stage's repairs").

Second run, from the clock tree's database (20:36): pin access 544 s, the
global route 281 s (0 overflow, 761,427 um, as in the first run), the slew
repair 341 s with the same result (942 violations, 1,717 buffers, 335
resizes). The full route after it ended with 179 overflow after 30 extra
iterations (M6 145, M5 25, M4 8, M2 1; 800,979 um, 46.2% of the resources
used), in 12 gcells of the context array between x = 32 and 38 um and
y = 58 and 81 um; the congestion reports of iterations 25 and 30 were the
same size, so more iterations would not have removed it. The stage failed
(``GRT-0116``).

Third run, from the clock tree's database (21:34), with the global router's
adjustments on M5 and M6 lowered from 0.15 and 0.10 to 0.10 and 0.05. The
resources of M6 did not change (458,108 tracks, 12.26% below the layer's
own in both runs: its straps take more than either adjustment), M5 gained
0.8%, and the full route after the slew repair ended again with overflow
after 30 extra iterations: 172 (M6 142, M5 28, M4 2). Each failing route's
2D congestion report names only 2 to 12 gcells, each over by one or two
tracks, so the routes fit in two dimensions and the overflow comes from the
layer assignment on the horizontal layers.

Trials of a full global route on the slew-repaired database of the third
run's settings (written by a scratch script of this session, not
committed, that repeats the stage's steps up to the slew repair's legal
placement), each on 4 threads:

.. list-table::
   :header-rows: 1

   * - Adjustment M2 / M3 / M4 / M5 / M6
     - Extra iterations
     - Overflow
     - Use M4 / M5 / M6
   * - 0.45 / 0.35 / 0.25 / 0.10 / 0.05 (third run)
     - 30
     - 172
     - 44.8% / 44.1% / 27.0%
   * - 0.45 / 0.35 / 0.15 / 0.10 / 0.10
     - 17
     - 0
     - 39.1% / 43.0% / 23.7%
   * - 0.45 / 0.35 / 0.10 / 0.05 / 0.10
     - 12
     - 0
     - 38.7% / 40.6% / 20.1%

M2 and M3 keep 0.45 and 0.35 in both trials, so the long nets still start
above the array's pins. The last setting is the partition's: it leaves the
most room for the timing repair's buffers, which are routed in a second
full route. Fourth run from the clock tree's database at 22:46.

Fourth run: global routing, detailed routing and the ECO stages
---------------------------------------------------------------

``make port-views`` from the clock tree's database at e9de6be, 8 threads.
Figures are the flow's own lines (``5_1_grt.log``, ``5_2_route.log``,
``eco_signoff.log``, ``report_5_route``) unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - global route
     - 0 overflow after 1 extra iteration, 40.9% of the resources used,
       746,020 um, 108 s
   * - slew repair, full route
     - 749 violations, 1,342 buffers in 710 nets, 239 resizes; 0 overflow,
       759,103 um
   * - timing repair, full route
     - setup: 378 endpoints, WNS -242.3 ps to +0.24 ps (32 buffers
       inserted, 54 removed, 141 resizes, 8 pin swaps); hold: 797
       endpoints, ended at -18.6 ps on the scan input of
       ``u_pipe/c_ftd[28]`` with ``RSZ-0064`` (unable to repair all hold
       checks within margin); 0 overflow, 771,750 um
   * - one more slew round, full route
     - 377 violations on the routes before, 423 found by the repair, 779
       buffers, 263 left after it; 0 overflow, 789,479 um; the stage took
       3,026 s in all
   * - detailed routing
     - 41,775 violations after the first pass, 0 after 23 passes; 643.8 mm
       of wire, 902,182 vias; 1 h 16 min, 14.4 GB at its peak
   * - repair after routing (flow's extraction)
     - in: setup -217.3 ps, hold -25.7 ps, 553 slew violations; 1,605
       cells to SLVT for setup (35 given back for hold), 87 slowed for hold,
       62 slew drivers to SLVT; out: 431 slew violations, hold -21.2 ps
   * - after the final stage (``report_5_route``)
     - 71,689 cells, utilization 67.2%, SLVT 14.8%, WNS -24 ps, TNS -57 ps
       at WC, hold +9 ps at BC
   * - flavour swaps against sign-off's parasitics (``eco_signoff``)
     - in: setup -55.5 ps (TNS -673.1 ps), hold -18.0 ps, 431 slew
       violations; 13 cells to SLVT (6 given back for hold), 15 slowed for
       hold, then no endpoint under the margin took a swap; out: hold
       -18.0 ps, 431 slew violations
   * - views
     - LEF and the WC, BC and TC liberty views, one session each, 01:13

The first pass of detailed routing left more violations than the build
with the layer adjustments (41,775 against 35,358) but the router ended
at 0 as that build did. The worst paths at sign-off's parasitics are again
the clone enables of the context array's clock gates
(``u_pipe/ctx_wr_service[0]`` to ``u_context/g_service[51].u_gate/u_icg_clone16``,
-55.45 ps; excerpt ``runs/excerpts/sve_port_mended_eco_signoff.txt``).

A weakness of the flow's ECO report, seen and not yet explained: after the
swaps, both the repair after routing and the ECO stage read a worst setup
slack (``worst_slack -max``) far below any path that ``report_checks``
prints in the same session: -1,334.0 ps against the final stage's -24 ps,
and -994.8 ps (TNS -12,370.1 ps) where the five worst paths of the same
report run from -55.45 to -26.02 ps. The figures of this record that come
from those two "out" lines are left out for setup; the whole sign-off run
below gives the design's setup slack.

Clock gate pins: a probe script of this session (not committed) read the
final database and counted the routed V1 cuts of clock nets inside the
1,349 clock gates: 0 (1,479 V2 cuts), where the sixth build's router had
put V1 cuts on the CLK pins' M1 (design review L22).

Layout picture: ``runs/pictures/sve_port_mended_6_final.png``.

The partition's whole sign-off run (``signoff run signoff/sve_port.toml -j
6 --record``) began at 01:16 and the top's build from RTL on these views
(``make top-bumps TOP_VIEWS=``, 8 threads, the partition's chain left out so
that it cannot rewrite the partition's files under the sign-off run) at
01:18 (the sign-off run's result is below; the top's build had not ended
when this record was written). A first start of
``make top-bumps`` with the partition's chain in it (01:17) had the flow
merge the partition's GDS again (``6_final.gds`` rewritten at 01:17:45, the
same size, 121,470,840 bytes) because the ECO stage leaves the database
newer than the GDS; it was stopped within a minute. The sign-off run was
then in its first checks; whether any of them read the GDS in that minute
was not checked.

Whole sign-off run
------------------

``signoff run signoff/sve_port.toml -j 6 --record``, every check, on this
build, 01:16 to 01:47 (``runs/signoff.csv`` written by it):

``SIGNOFF FAIL sve_port (not signed off): 23 passed; failed: slack, clocks,
goals; open: ir, electrical; not applicable: frozen, antenna, rebuilt,
levels, faults, record``

- drc passes (3 of 3), with routing (0 violations) and lvs: the first whole
  run of a partition build with the flow's clock gate abstracts, and the
  first without a V1.S.2 marker since the fifth build (design review L22).
- Failed, now on the pending list: setup -55.5 ps at SS on 46 of 30,109
  endpoints (the clone enables, ``u_pipe/ctx_wr_service[0]`` to
  ``u_context/g_service[51].u_gate/u_icg_clone16/ENA``); hold -10.3 ps at
  FF on 13 scan links (``u_context/g_service[30].prev_ftd_q[5]`` to
  ``u_pipe/c_ftd[28]/SI``); register clock pin slew 87.6 ps at TT on 4 of
  14,051 pins (a gate's group net of 8 registers, 38.8 um of
  half-perimeter, routed over 109.6 um); die area 21,903 um2 against
  21,842 (the floorplan generator's core height snapped one row pair above
  what the goal allows).
- Open, as the pending list has them: 431 slew pins over at SS (179 at TT,
  159 at FF; worst 382.6 ps at a clone enable); VDD drop 0.473% and VSS
  0.424%.
- Passed besides: lock, design, bench (15), coverage, mutants, gatesim
  (24), size, equiv, rtl, structure, crossings, placement, macros, grid,
  power (76.1 mW), corners, parasitics, sdc, constrained, exceptions.
- Figures: 51,194 cells out of synthesis, cell area 11,797 um2, wire
  643.8 mm.

Against the build with the layer adjustments before the mend, this build
is worse in setup (-55.5 against -2.4 ps), slew (431 against 152 pins) and
the drops, and it adds the clock pin and die area misses; it is the first
to pass drc. The full global routes after each repair, with lower
adjustments on M4 and M5, are the main difference in the routes; the
clone enables' nets, which the slew and setup misses share, are where the
next build must start.
