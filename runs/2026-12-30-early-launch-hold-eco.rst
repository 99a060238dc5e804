sve_port and sve_top, the enables launched early and the hold ECO
=================================================================

The partition's settings now clock the pipe's context write address,
enable and read address registers from the gates' tree
(``SVE_EARLY_LAUNCH``, commit ab76e05), as trial C did (run record
"sve_port, the outline fixed at RTL freeze"). Trial C had been built with
exactly those settings (its worktree differed from ab76e05 in comments
only, checked by diff), so its database was taken into the build folder
as this build instead of building it again. Its dates were moved past the
fresh checkout's, in their own order, since the content of every input
was unchanged (the RTL and the flow's technology files have no change
since the build).

Partition: hold ECO
-------------------

``make port-views PORT_ECO_HOLD=1`` at ab76e05, 6 threads, 14:37 to 16:01.
The edit (flow/scripts/port_hold_eco.tcl) read -41.9 ps of hold in its
session, 627 endpoints under its 5 ps margin, and put in 235 hold
buffers; with 83 clock buffers moved off shared rails, 646 cells were
new, resized or moved. The routing, which keeps every other wire, routes
every net again in its first pass: 102,360 violations after pass 0 and
76,515 after pass 1 (build A's own routing: 41,775 after pass 0). It
stopped four times on a pin without an access point (``DRT-1231``):
``g_service[59].fdv_max_q[21]/D``, ``g_service[7].fdv_max_q[25]/D``,
``g_service[42].prev_ftd_q[6]/D`` (each retried, ``FLW-0979``, with the
wires of 96 to 116 nets around the cell taken off) and
``u_desc_fifo/g_entry[2].entry_q[99]/SE`` in pass 2, after the three
retries that the stage allows, so the stage failed (``FLW-0976``) and
the database stayed as trial C's. The first two pins are those of build
A's hold ECO runs.

The same ECO in a scratch copy with ``SVE_ECO_ACCESS_RETRIES=12``
(started 16:26) had passed the same four pins and stopped on a fifth,
``u_desc_fifo/g_entry[5].entry_q[74]/SE``, by 19:10, and was routing
again at landing. Its result has not been read.

Partition: whole sign-off run
-----------------------------

``signoff run signoff/sve_port.toml -j 4 --record`` on trial C's database:

- 16:25 to 17:10: ``SIGNOFF FAIL``, 24 passed; failed: slack, only
  because the setup pending row no longer failed ("remove the row").
  The row was removed and the other partition rows given this build's
  figures.
- 17:19 to 18:00, again: ``SIGNOFF OPEN sve_port (not signed off): 24
  passed; open: ir, slack, clocks, electrical``. ``runs/signoff.csv`` was
  written by this run. Excerpt:
  ``runs/excerpts/sve_port_early_launch_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup at SS
     - +7.0 ps, every mode and corner met (``u_pipe/ctx_a_service[1]`` to
       ``b_fdv_max_read[7]``)
   * - hold
     - -22.9 ps at FF on 110 of 30,121 endpoints, -2.4 ps at TT on 1
       (``u_pipe/b_prev_valid_read`` to ``c_prev_valid``); +24.1 ps at SS
   * - slew pins over at SS / TT / FF
     - 226 / 68 / 54, worst 276.1 ps at ``wire31674/A``
   * - register clock pins over 60 ps at TT
     - 4 of 14,051, worst 89.5 ps at ``u_context/g_service[9].fdv_max_q[1]/CLK``
   * - drop VDD / VSS
     - 0.501% (3.50 mV at ``clkbuf_leaf_29_core_clk_root``) / 0.484%
   * - power (workload, TT)
     - 76.2 mW
   * - passed
     - lock, design, bench (15), coverage, mutants, gatesim, size, equiv,
       rtl, structure, crossings, placement, macros, grid, routing, lvs,
       drc, parasitics, corners, power, exceptions, constrained, sdc,
       goals

Layout picture: ``runs/pictures/sve_port_early_launch_6_final.png``.

Top on the partition's views
----------------------------

``make top-final TOP_VIEWS=`` from 14:50 at ab76e05, 8 threads, on this
partition's views (trial C's, the same files that the partition's run
read; the hold ECO above did not change them):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's report)
   * - synthesis
     - 20,761 cells
   * - placement
     - 45,408 cells, WNS -56 ps at WC, hold -33 ps at BC
   * - clock tree
     - 47,593 cells, WNS +1 ps, hold -23 ps
   * - global routing
     - 0 overflow, 633,039 um, 12.3% of the resources used
   * - detailed routing
     - 0 violations after 22 passes (18,452 after the first), 549.4 mm,
       509,015 vias, 37 min, 31.4 GB peak
   * - ``report_5_route``
     - 48,621 cells, WNS -14 ps (TNS -26 ps) at WC, hold -38 ps at BC

While the partition's ECO routing (13.6 GB) ran beside the top's detailed
routing (32 GB resident), the top's process was given the highest
out-of-memory score, so that the kernel would stop it first; neither was
stopped.

``make top-bumps TOP_VIEWS=`` (the ECO stage) ran twice:

- 16:24 to 16:45 at 4d6b69e: the south window ECO against sign-off's
  parasitics (setup -22.0 ps, hold -39.2 ps, 16 slew violations in; 2,289
  hold buffers, 12 output ports buffered; setup +0.9 ps, hold -11.3 ps, 5
  slew violations in its own view), 2,319 cells changed, 1,406 of 3,725
  nets to route. The held routing left 78, 73 and 73 violations after
  passes 3 to 5 (on the top built on build A, the 65 left were 57 shorts,
  5 spacing and 3 end-of-line markers, on M2 in the south row against
  held wires; this run's report was not read), and its pass 6 (stubborn tiles) was killed out of memory at
  24.6 GB resident (kernel log), with the partition's whole run and the
  scratch hold ECO beside it. The same had happened on the top built on
  build A (44.7 GB). Commits 4d6b69e and f946e56 end the held routing at
  pass 5 (the router runs the pass that ``-droute_end_iter`` names), so
  that the stage's release round takes the shorts' nets.
- 17:05 to 18:30 at f946e56: the same edit; round 0 ended with
  violations, the 1,361 nets in and around them were released, and round
  1 ended with none. Sign-off's routing check then found 32 corner spacing
  markers (19 on M2, 13 on M3), which the held router does not check; the
  first marker round left 1 (M3, ``_00458_`` at 804.7, 3.9 um) and the
  second 1 (M3, ``_00458_`` and ``_09254_`` at 802.6, 3.7 um), and the
  stage failed ("routing markers left after 2 rounds"). The flavour pass
  and the bumps did not run. ``make top-bumps`` needs the ECO stage again
  from its start.

``signoff run signoff/sve_top.toml --only
slack,electrical,clocks,ir,routing,lvs,grid,power,levels,parasitics -j 8``
on that database (19:17 to 19:30, a separate folder; not a whole run, no
drc; the bumps' feed file written by ``bump_sources.py`` from it was
unchanged): ``SIGNOFF FAIL``, 5 passed (parasitics, grid, power, lvs,
ir); failed: routing (the one marker), slack (setup -12.9 ps at SS on 331
of 22,289 endpoints, ``desc_data[871]`` into port 6's south row; hold
-6.9 ps at FF on 115, port 6's south row into the partition's
``desc_data[13]``), clocks (port skew 60.7 ps against 55.6 ps at SS, 130
of 1,181 port registers), electrical (5 pins at SS, worst 98.1 ps at
``clkbuf_0_ring_clk/A``); open: levels (the partition's run is OPEN).
Layout picture of that database:
``runs/pictures/sve_top_early_launch_6_final.png``.

A third marker round was then run on that database with the commands of
``make top-eco``'s recipe from round 2 on (a scratch script, 19:39): it
released the marker's 2 nets, routed them with the other wires held, and
sign-off's routing check passed, 6 of 6 items (19:59). The flow's marker
rounds are now three (``TOP_ECO_MARKER_ROUNDS``). The script then made
the flavour pass (132 south hold buffers made faster over three rounds;
"south paths now hold -6.9 ps, setup 0.5 ps in this view") and the final
files (20:09); the stage's done file was then touched and the bumps'
feed file written again (unchanged), as ``make top-bumps`` would. The
same checks on that database (20:15 to 20:27, ``--out``
``build/signoff/top_eco_check2``; not a whole run, no drc): ``SIGNOFF
FAIL``, 6 passed (parasitics, grid, power, routing, lvs, ir); setup met
in every mode and corner; failed: hold -6.9 ps at FF on 115 of 22,205
endpoints (port 6's south row into the partition's ``desc_data[13]``),
port skew 60.7 ps against 55.6 ps at SS (130 of 1,181 port registers),
5 slew pins at SS (worst 98.1 ps at ``clkbuf_0_ring_clk/A``); open:
levels.

Open
----

- Partition: hold, slew, register clock pin slew and the drops, as the
  pending list gives them.
- Top: hold at FF into the partition's descriptor inputs, port skew and
  5 slew pins, then ``make handoff`` and a whole sign-off run.
