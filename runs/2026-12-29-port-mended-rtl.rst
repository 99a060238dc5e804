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

Global routing's incremental step after the timing repair runs on one
thread and took most of the stage's time, as in earlier builds.
The stage started at 15:27. Its incremental step after the timing repair
(``global_route -end_incremental``) began at about 15:58 and was still
running at 19:55, on about one thread, so detailed routing, the final
stage, the ECO stage and the views are still to come. Nothing of this
build has been through sign-off yet. A session that stops the run restarts
the stage from the clock tree's database.
