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

The -1,024.0 ps comes from ``worst_slack -max`` in the stage's own report
after the swap. In the same session ``report_checks`` on the same database
lists the worst path at -14.60 ps (``eco_out.rpt.setup``; the TNS figure
also jumped, from -29.2 ps to -9,274.5 ps). One swap cannot move 9 ns of
TNS, so the jump is taken as the timer's incremental update after a master
swap on a net annotated from a SPEF file, not as a path. The cause was not
isolated. The whole sign-off run below reads -14.6 ps on the same database.

Whole sign-off run
------------------

``signoff run`` on this build's files (a copy of the partition's
configuration with its [files] on this build, not committed; 6 jobs,
44 minutes)::

    FAIL  electrical   7 of 13 items passed, 547 s
            fail slew/func/SS: 350 pins over; worst wire31836/A 0.4066 ns (at most 0.09), wire31878/A 0.3995 ns (at most 0.09)
    FAIL  slack        33 of 36 items passed, 553 s
            fail setup/func/SS: -0.014601 ns (at least 0), u_pipe/ctx_wr_service[3]$_DFF_P_/QN to u_context/g_service[55].u_gate/u_icg_clone19/ENA; 2 of 30078 endpoints miss, by 0.02919 ns in all
            fail hold/func/FF: -0.015217 ns (at least 0), u_context/g_service[61].last_refill_q[1]$_DFF_P_/QN to u_context/g_service[17].last_refill_q[1]$_DFF_P_/SI; 11 of 30078 endpoints miss, by 0.06536 ns in all
    PASS  ir           2 of 2 items passed, 2199 s
    FAIL  drc          3 of 4 items passed, 2652 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (67.67, 111.95) in sve_port; stock blocks have none

The other checks pass as in the sixth build (clocks, power, routing, lvs,
equiv, gatesim, mutants among them). The hold misses are scan links,
register to register with no cell between (``QN`` to ``SI``), so no flavour
swap can mend them; they need a delay cell, that is, routing again.

The build is not taken into the flow's partition folder: it closes the
drop but doubles the slew misses, fails hold on 11 scan links and has a
V1 spacing marker that the sixth build does not have. Not run: the
project's layout checks.
