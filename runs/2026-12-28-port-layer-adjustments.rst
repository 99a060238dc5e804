sve_port, global routes moved up: the layer adjustments
=======================================================

Diagnosis
---------

The nets behind the sixth build's 185 slew violations at SS (sign-off's
``max_slew.rpt``, functional mode) were read from its final database
(a probe script of this session, not committed: driver, fanout, the pins'
half-perimeter and the routed length and vias of each net). Nearly all are
nets that detailed routing detoured far beyond their span in the context
array, whatever their fanout:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Fanout
     - Half-perimeter
     - Routed
     - Vias
     - Slew at SS
   * - a clone enable's repeater (``wire31770``, BUFx5)
     - 1
     - 42.2 um
     - 240.9 um
     - 152
     - 476.0 ps
   * - a read select (``u_context/place22176``, BUFx5)
     - 6
     - 63.6 um
     - 293.7 um
     - 220
     - 463.0 ps
   * - a clone enable's repeater (``wire32554``)
     - 1
     - 41.6 um
     - 231.0 um
     - 114
     - 384.9 ps
   * - a read select (``u_context/place24403``)
     - 10
     - 42.4 um
     - 142.5 um
     - 107
     - 199.7 ps
   * - an OR3 of the read multiplexer (``u_context/_24615_``)
     - 9
     - 39.3 um
     - 90.9 um
     - 128
     - 126.0 ps

The global routes of the worst net (``u_context/net22175``, 293.7 um routed)
run about 100 um in the guide file, so the detour is detailed routing's,
not global routing's. The sixth build's global routing had used 41.9% of
M2's tracks, 58.0% of M3's, 34.1% of M4's, 37.0% of M5's and 20.8% of
M6's, after the platform's flat adjustment of 0.25 on M2 to M6: the long
nets' global routes lay on the layers where the array's pins are reached,
and the detailed router moved them off in its passes.

Change
------

``flow/scripts/grt_layers.tcl`` sets the global router's adjustment layer
by layer (``SVE_GRT_LAYER_ADJUST``), in the global-route stage
(``PRE_GLOBAL_ROUTE_TCL``) and in every later stage that routes again (the
repair stage on the global routes, the ECO stages). Two settings were tried
from the sixth build's tree-stage database, each in a build folder of its
own, 7 and 6 threads:

.. list-table::
   :header-rows: 1

   * - Adjustment M2 / M3 / M4 / M5 / M6
     - Global routing
   * - 0.25 on each (the sixth build)
     - 0 overflow; M2 41.9%, M3 58.0%, M4 34.1%, M5 37.0%, M6 20.8%;
       725.5 mm
   * - 0.45 / 0.35 / 0.25 / 0.15 / 0.10
     - 0 overflow; M2 46.5%, M3 60.7%, M4 37.9%, M5 41.8%, M6 23.7% of the
       smaller resources, that is demand M2 141,945 and M3 338,811 tracks
       against 180,583 and 388,075; 735.5 mm
   * - 0.55 / 0.45 / 0.30 / 0.15 / 0.10
     - 192 overflow after 30 extra iterations (55 minutes), global routing
       failed (``GRT-0116``); not taken on

The first setting was taken on. Its global-route stage repaired 773 slew
violations on the routes (1,323 buffers; the sixth build 665 and 1,119),
and the post-global-route round took the estimate from 414 to 119
violations (sixth: 303 to 181). The repair stage on the global routes
(``grt_repair_stage.tcl``) routed the design again in its session (setup
-165.5 ps at WC, hold -54.5 ps at BC, 167 violations), moved the clock
buffers apart (-182.3 ps, -58.1 ps, 212), repaired, and then its incremental
global routing wrote nothing for 36 minutes; it was stopped, as a second
round had been on the sixth build's routes. Detailed routing therefore
started from the global-route stage's own database, as the sixth build's
did, so that the two builds differ by the layer adjustments alone (at 14
threads here, 8 there).

Detailed routing and the repair after it
----------------------------------------

.. list-table::
   :header-rows: 1

   * - 
     - Sixth build
     - Layer adjustments
   * - violations after the first pass
     - 45,282
     - 35,358
   * - passes to 0 violations
     - 17
     - 10
   * - wire, vias
     - 613.3 mm, 892,163
     - 623.4 mm, 872,673
   * - setup at SS before and after the flavour swaps (flow's extraction)
     - -208.4 ps, -34.2 ps
     - -183.4 ps, -2.4 ps
   * - hold (flow's extraction)
     - -4.7 ps
     - +1.1 ps
   * - slew violations before and after the swaps
     - 237, 184
     - 192, 152

On the sixth build the flow's extraction after the swaps read what sign-off
then read (setup -34.2 ps, 184 slew pins).

Sign-off's checks
-----------------

The flavour swaps against sign-off's own parasitics (``eco_signoff_stage.tcl``)
moved 7 cells and read setup -2.4 ps, hold -2.3 ps, 153 slew pins. Then
``signoff run --only`` on this build's files (a copy of the partition's
configuration with its [files] on this build folder, not committed; 8
jobs; drc, the benches, coverage, mutants, gatesim and the record not run):

.. list-table::
   :header-rows: 1

   * - Check
     - Sixth build
     - Layer adjustments
   * - setup, SS, functional
     - -34.2 ps, 4 endpoints
     - -2.38 ps, 2 of 30,078 endpoints (3.7 ps in all),
       ``u_pipe/ctx_a_service[3]`` to ``u_pipe/b_fdv_max_read[26]``
   * - hold, FF, both modes
     - +0.05 ps
     - -0.42 ps on one scan link, ``u_context/g_service[6].fdv_max_q[8]``
       QN to ``u_context/g_service[9].fdv_max_q[8]`` SI
   * - slew over 90 ps, SS / TT / FF
     - 184 / 91 / 80 pins, worst 476 ps
     - 152 / 77 / 75 pins, worst 644.3 ps at ``u_cfg/place26916/A``
   * - lock, placement, size, grid, structure, design, macros, equiv, lvs,
       parasitics, corners
     - pass
     - pass

The run's other checks: power (75.70 mW), routing, clocks, sdc,
constrained and exceptions pass; ir fails, VDD 0.447% (3.13 mV at
``clkbuf_leaf_16_core_clk_root``) and VSS 0.406% against 0.4%, as on the
sixth build (0.444% and 0.40%), since this build, like the sixth, did not
move its clock buffers apart in rounds. It ended ``SIGNOFF FAIL
sve_port_flow20 (not signed off): 17 passed; failed: ir, slack, electrical;
not applicable: antenna; not run: bench, coverage, mutants, gatesim, rtl,
crossings, frozen, drc, rebuilt, levels, goals, faults, record``. The worst
setup path is in ``runs/excerpts/sve_port_layers_setup_SS.txt``.

Result
------

The layer adjustments take the partition's setup from -34.2 to -2.4 ps and
its slew misses from 184 to 152 pins at SS, with detailed routing converging
in 10 passes; they are now the partition's setting, with the repair stage
on the routes off. They do not close the slew class: the worst nets now sit
in the configuration block (``u_cfg``), and the hold miss is a scan link
with no cell between its flops, which only a delay cell, that is routing
again, mends. This is the fifth attempt at the partition's slew; the build
is not taken into the flow's partition folder, since the top's views and
sign-off stand on the sixth build.
