sve_port, buffer ECO after routing
==================================

The sixth build's open classes are wire-bound: its 184 slew pins at SS sit
on about 90 nets that routing detoured to three to five times their span in
the context array (``u_context/g_service[17].u_gate/u_icg_clone7_ena``: 52.5 um
of half-perimeter, 172.9 um routed with 77 vias, 249 ps), and its setup
misses (-34.2 ps) are clone enables on such nets. The flavour swaps after
routing change no wire. A stage that inserts and sizes buffers on the
routed database and routes the changed nets again was written
(``flow/scripts/eco_route_stage.tcl``, files of 7f50d56) and run on a copy
of the sixth build's final database, with sign-off's own SS and FF
parasitics of that database, at 6 threads. Net figures above are from
``openroad -python`` on the final database and sign-off's slew report.

Repair
------

In the stage's own view, timed against sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - in
     - setup -34.2 ps, hold -4.0 ps, 184 slew pins (sign-off: 184)
   * - ``repair_design``, 10% slew and capacitance margins
     - 202 slew violations found, 148 buffers in 202 nets, 37 cells resized
   * - ``repair_timing -setup``, 5 ps margin
     - 6 endpoints, 22 cells resized (12 up, 10 flavours), 1 pin swap
   * - ``repair_timing -hold``, 5 ps margin
     - 9 endpoints, 7 hold buffers
   * - after the repairs
     - setup +6.7 ps, hold +5.1 ps; 85 slew pins still read, on nets whose
       sign-off parasitics predate the repair (new nets carry none until they
       are extracted), so this figure is no measurement
   * - clock buffers stacked on one rail
     - 36 moved apart by the strap pitch, among them
       ``clkbuf_leaf_16_core_clk_root``, which sat on the rail of
       ``clkbuf_leaf_15_core_clk_root`` at the VDD drop's worst point
       (3.11 mV); the legalizer had put them together again after the
       spreading at the tree stage
   * - legalization, all other cells locked
     - 244 cells new, resized or moved; largest move 16.6 um
   * - incremental global routing
     - 269 of 424 changed nets had wires, taken off; routed in 1 min 37 s
       (the incremental mode prints no congestion figures)

Routing
-------

A first run kept every untouched wire. Detailed routing repeated pin access
for the whole block (21 min 37 s), routed every net again in its first pass
(12,803 violations at 30%, as the build's own routing had 10,559) and
stopped 11 minutes in::

    [ERROR DRT-1231] Pin u_pipe/b_k_e1\[33\]$_DFF_P_/SE does not have access point

a pin of the scan enable, which no repair had touched. Since the first pass
routes every net in any case, the stage now takes every signal wire off and
routes all nets from the guides, those of the untouched nets unchanged. That
run got past pin access (19 min 26 s), but its passes converge far slower than the
build's own routing from the same guides:

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Sixth build, 8 threads
     - 45,282
     - 13,359
     - 12,517
     - 1,540
     - 452
     - 257
     - 193
   * - ECO stage, 6 threads
     - 63,436
     - 25,613
     - 24,043
     - 12,898
     - 10,762
     - 10,131
     - 9,689

Passes 7 and 8 read 9,597 and 8,996. Each pass took about 15 minutes. The router writes its violation report only
at its end, so where the 10,000 violations lie was not read. Candidate
causes, none tested: the new and moved cells were legalized without the
flow's detailed-placement padding, so some abut cells whose pins are hard to
reach; 36 clock buffers and 148 buffers went into the most crowded area; the
first pass's cost settings differ when a routed block is loaded. The run was
left going when this record was written; its result is not part of any
sign-off figure.

Outcome
-------

The stage is in the flow but off by default (``PORT_ECO_ROUTE=1`` runs it
in ``port-eco-signoff``), since a stage that does not converge cannot be part
of ``make signoff``. The repair side works and is repeatable; the routing
side is the open item. Next attempts, in order: read the router's violation
report at an intermediate pass (``-drc_report_iter_step``); legalize with the
flow's padding; and route only the changed nets in a scratch session from
the DEF with every other net held as special wiring (the method that
sign-off's closing notes give for a held ECO), which avoids the full
reroute.

Not run: sign-off on any result of this stage, and the project's layout
checks.

Third attempt: untouched wires kept, on the build routed again
--------------------------------------------------------------

The stage was changed to take off only the wires of nets whose cells were
added, resized or moved, and to take off a net's wires and route again
where the router stops on a pin without an access point (DRT-1231), at most
three times (``SVE_ECO_UNROUTE=changed``, now the default; ``all`` is the
run above). It ran on a copy of the sixth build routed again (run record
"sve_port, sixth build routed again"), against sign-off's SS and FF
parasitics of that database from its whole sign-off run, at 6 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - in
     - setup -14.6 ps, hold -19.6 ps, 350 slew pins (sign-off: -14.6 ps,
       -15.2 ps at FF, 350)
   * - ``repair_design``
     - 287 slew violations found, 240 buffers in 283 nets, 44 resized
   * - ``repair_timing -setup``
     - 5 endpoints, 8 cells resized (4 up, 4 flavours)
   * - ``repair_timing -hold``
     - 94 endpoints, 104 hold buffers
   * - after the repairs, the stage's own view
     - setup +5.5 ps, hold +5.0 ps, 140 slew pins on nets whose parasitics
       predate the repair (no measurement)
   * - legalization, wires taken off
     - 396 cells new, resized or moved; 389 of 733 nets to route again
   * - pin access
     - about 20 minutes, no pin without an access point

Detailed routing still routed the whole block in its first pass, now
against the kept wires: 75,668 violations after pass 0 (the build's own
routing had 47,344 there), mostly shorts (7,574 on M2, 12,723 on M3, 4,405
on M4), end-of-line keep-outs (6,195, 8,301 and 10,432 on M2 to M4) and
cut spacing on V3 and V4 (4,054 and 2,025). Pass 1 stood at 63,714 at 40%
after 7 minutes. The run was stopped there, since it was converging no
faster than the run that took every wire off.

Outcome: three stages that add cells after routing have now been tried on
the partition (every wire taken off; the wires of untouched nets kept, first
on the sixth build, where it stopped on DRT-1231, and now with that
handled). None gave a routed database: the router, once it is given a
routed block with any change, routes every net again and does so far
worse than from a clean start. The partition's slew therefore stays open
(signoff/pending), with the sixth build's 184 pins at SS as its best
figure. What limits it is wire-bound nets in the context array, which only
a change before routing (placement of the array's gates and enables) or a
router that keeps untouched wires would mend. The stage stays off by
default (``PORT_ECO_ROUTE=0``).

