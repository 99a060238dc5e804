sve_port, sixth build routed again from its global routes
=========================================================

The sixth build's global-route database (its placement, tree and repairs,
flow files of 9352796) was taken through the new repair stage on the global
routes (``flow/scripts/grt_repair_stage.tcl``, run record "sve_port, seventh
build: placement density and repairs on the global routes") and routed
again, in a build folder of its own, at 8 threads. The aim: the VDD drop
(0.444%, worst under a pair of LVT leaf buffers on one rail, which one pass
of spreading had left) and setup (-34.2 ps at sign-off), with the slew class
(three attempts recorded) measured again.

This database is not what ``make port-route`` now builds from synthesis: the
sixth build's tree was spread in one pass and its global-route stage had no
repair stage after it. The stage itself ran as committed, with one round.

Repair stage on the global routes
---------------------------------

The probe of the global routes (``estimate_parasitics -global_routing``,
the flow's derates) and the stage's own lines:

.. list-table::
   :header-rows: 1

   * - Global routes
     - Setup at WC
     - Hold at BC
     - Slew and capacitance violations
   * - the sixth build's own
     - -181.1 ps
     - -6.3 ps
     - 181
   * - routed again in the stage's session
     - -114.7 ps
     - -1.6 ps
     - 109
   * - clock buffers moved apart (42 pairs on one rail to 4, 36 buffers)
     - -131.5 ps
     - -33.3 ps
     - 168
   * - after one round of repairs (slew, then setup and hold)
     - -114.0 ps
     - -17.6 ps
     - 278

A second round's incremental routing ran for over 16 minutes without ending
and was stopped; the stage now runs one round. The round's repairs each read
clean in their own view (setup repaired to +2 ps before the legalization),
and the incremental routing of the changed nets then took the figures
above: on these routes, as in the seventh build, a repair that adds cells
in the context array lengthens other nets' routes.

Detailed routing and after
--------------------------

Detailed routing from the round's database, 8 threads: 47,344 violations
after the first pass, 0 after the last, 627.5 mm, 100 minutes beside the
top's routing. The repair after routing (``post_route_eco.tcl``, in the
flow's own extraction, which matched sign-off's figures on the sixth build):

.. list-table::
   :header-rows: 1

   * - After routing, the flow's extraction
     - Sixth build
     - Sixth build routed again
   * - setup at SS before the flavour swaps
     - -208.4 ps
     - -146.3 ps
   * - setup at SS after them
     - -34.2 ps (1,033 cells to SLVT)
     - -14.6 ps (997 cells to SLVT)
   * - hold
     - -4.7 ps
     - -16.4 ps
   * - slew violations
     - 184
     - 350

Setup gained about 20 ps and slew lost: the repairs on the global routes
added buffers in the context array, and detailed routing detoured more nets
there. Hold lost 12 ps, from the clock buffers moved apart after the tree's
hold repair.

The static drop, which the spreading was for, passes on the finished
database (``signoff run --only power,ir`` on this build's files, not the
flow's partition folder, 38 minutes)::

    PASS  power        3 of 3 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 1391 s
    drop/VDD pass 0.39857 % (at most 0.4), 2.79 mV at clkbuf_leaf_64_core_clk_root (40.446, 112.59)
    drop/VSS pass 0.37914 % (at most 0.4), 2.65 mV at clkbuf_5_1__f_core_clk_root (56.16, 63.18)
    figures: power_mw=75.758

against 0.444% and 0.40% in the sixth build, with the worst points no
longer under a pair of buffers on one rail; the margin on VDD is 0.0014
points. The flavour swaps against sign-off's parasitics then read setup
-14.6 ps and hold -19.6 ps on entry, swapped one cell, and reported
-1,024.0 ps after it, a figure that no path explains yet (a swap on the
previous top had shown the same kind of jump); it is not taken as a result.

The build is not taken into the flow's partition folder: it closes the
drop but doubles the slew misses and fails hold. Not run: the rest of
sign-off and the project's layout checks.
