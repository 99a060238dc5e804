sve_port, seventh build: placement density and repairs on the global routes
===========================================================================

The sixth build's record traced its setup, slew and VDD misses to routing in
the context array, where the cells sat at the placement target and then grew
past it. This build placed the partition again from the sixth build's
floorplan (flow files of this session, 8 threads, in a build folder of its
own) with two changes, and was judged at global routing:

* the placement target density from 0.62 to 0.55, just above the placed
  utilization of 51.2%: the cells grow by about 29% after placement (9,053
  um2 placed, 11,633 um2 routed in the sixth build), and the sixth build's
  congestion and placement pictures showed the array dense and the strips
  along the macro columns nearly empty;
* clock buffers that share a rail are moved apart in rounds until no pair
  is left or six rounds have run, each move followed by the legalizer
  (``flow/scripts/spread_clock_buffers.tcl``): on the sixth build's
  global-route database one pass left 19 of 42 pairs, six rounds 4.

Placement and tree
------------------

Placement: WNS +49 ps at WC by the placement estimate (sixth: +52 ps), cell
area 9,540 um2. The picture (``runs/pictures/sve_port_seventh_3_place.png``,
written by ``flow/scripts/save_picture.py``) shows the array reaching the
macro columns on the east side. The tree stage: 1,347 gates and clones and 1,081 enable
branches (sixth: 1,318 and 996), WNS +8 ps and hold +10 ps by the placement
estimate (sixth: -8 ps and +9 ps), 68,157 cells.

Global routing
--------------

0 overflow after 19 extra iterations, 41.3% of the resources, 738.4 mm
(sixth: 0 overflow after 7, 725.5 mm). The same probe of the global routes
(``estimate_parasitics -global_routing``, the flow's derates, worst slack by
corner) on both builds' global-route databases:

.. list-table::
   :header-rows: 1

   * - Global routes
     - Sixth build
     - Seventh build
   * - slew and capacitance violations
     - 181
     - 55
   * - setup at WC (TNS)
     - -181.1 ps (-7.2 ns)
     - -313.7 ps (-141.5 ns)
   * - hold at BC
     - -6.3 ps
     - +8.3 ps

The worst setup path of the seventh build runs from ``u_pipe/ctx_wr_service[1]``
through the decode to ``u_context/g_service[50].u_gate/u_icg_clone23/ENA``:
an INVx3 of the decode drives 56.8 fF at 198.5 ps of slew into an OR4 that
takes 485.8 ps. The array spread as intended and the routes' slew fell to a
third, but the decode and the enable distribution ran longer, and TNS grew
twentyfold.

Repair rounds on the global routes
----------------------------------

A stage of its own after global routing (``flow/scripts/grt_repair_stage.tcl``,
``make port-route``) repeats the repairs on the routes: slew and capacitance,
then setup and hold, the changed cells legalized and their nets routed again
incrementally.

* Restoring the routes from the stored guides for an incremental round in a
  fresh session failed (``GRT-0304`` on a net that a repair had changed,
  then ``GRT-0228``, an edge usage of 65,535); the stage now routes the
  design again in its own session first (0 overflow, 42.1%, 9 minutes).
* On the seventh build: -310.8 ps and 97 violations on the new routes, then
  -174.7 ps and 47 after the first round and -253.2 ps and 81 after the
  second. The rounds do not converge on a placement this spread; the stage
  now keeps each round's database and returns the best.
* Clock buffers moved apart after the timing repair left -351.9 ps: the
  moves change the clock arrivals that the repair had timed. The stage now
  moves them first and repairs after.

Result
------

The lower density is not kept: it trades the routes' slew for setup, and
the setup lost is more than the flow's repairs after routing have recovered
on any build (about 170 ps in the sixth). The target stays at 0.62. This
build was not routed. The repair stage and the iterative spreading were
taken on to the sixth build's global-route database (run record
"sve_port, sixth build routed again from its global routes").
