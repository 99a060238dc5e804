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
     - not finished at 19:55
     - 0 overflow, 43.7% of the resources used (M3 61.9%, M6 24.4%),
       761,427 um; repairs on the global routes: 942 slew violations
       repaired with 1,717 buffers, setup WNS +0.6 ps after repairing 690
       endpoints, hold +10.0 ps after 526 buffers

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
