sve_top, south window ECO made by the flow
==========================================

Runs of this session, each on a copy of the routed tenth top with the sixth
partition, timed and checked by ``signoff run ... --only`` (no drc, benches
or record). Scripts and settings: commit c3c4e5c.

Automatic tap shifts (``SVE_TAP_SHIFT = auto``, the steps of ``make top-eco``)
------------------------------------------------------------------------------

On the tenth top's own sign-off parasitics the ECO added one BUFx2 a round
to each south tap while its inputs missed setup at SS. A first rule, which
also added a stage for the last few ps of the 5 ps margin, put three stages
on six taps and left 750 endpoints short of hold with no setup room for a
buffer; it was stopped. With taps stopping at positive setup it chose
R R, R L, R SL, R SL, R R, R R, R L, R R for taps 0 to 7 (an RVT stage moved
the inputs' setup by 17 to 19 ps, an LVT one by 14 ps), 206 hold buffers,
and the seven ``rpt_data`` port buffer pairs.

Sign-off's checks (``build/signoff/top24``): slack passes at every corner
and mode (30 of 30 items), slew, IR, LVS, grid and clocks pass; 20 checks
pass. Routing fails on 6 corner-spacing markers on M3 between ECO nets and
held wires (the held router does not see them). One marker round (the
markers' nets and the released nets routed again held,
``flow/scripts/eco_marker_seeds.py``) left 3 markers (``top24b``; slack and
slew still pass). The second round was cut by a session end after its held
routing, and its remaining steps were run on the same database
(``build/exp/s18/top_auto4.sh`` in the build folder: final files, sign-off's
routing check, a new extraction, the flavour pass, the final files again).

Second marker round (``top24c``)
--------------------------------

The second round released 159 nets (the markers' nets and those the
earlier rounds had released; 156 in the first round), routed them held and
spliced them back. Sign-off's routing check on the result: 6 of 6 items
pass, 0 violations, 0 shorts, 0 of 48,727 nets open. After the flavour
pass, sign-off's checks grid, parasitics, electrical, slack, corners,
power, routing, lvs, ir and clocks all pass (10 of 10 run; drc, benches,
levels and the rest not run):

- setup at SS +4.15 ps (``desc_valid[7]`` to port 7's south row), +126.1 ps
  at TT, +168.1 ps at FF;
- hold +3.66 ps at SS, +13.9 ps at TT, +0.34 ps at FF (port 6's south
  register into the partition's descriptor pin), the same in shift mode;
- slew 0 pins over at every corner (worst 89.0 ps at SS), IR drop 0.949%
  (VDD) and 0.997% (VSS), clock port skew 26.4 ps at SS, clock pin slew
  35.8 ps at TT.

Excerpts: ``runs/excerpts/sve_top_flow_eco_setup_SS.txt`` and
``runs/excerpts/sve_top_flow_eco_hold_FF.txt``. So the steps of ``make
top-eco``, with the second of its two marker rounds, ended clean on the
tenth top: shifts chosen from the measured setup, 6 markers, then 3, then
none. The round count is the stage's limit (``TOP_ECO_MARKER_ROUNDS`` = 2),
and this run needed both; a top that needs a third fails the stage. The
hold margins at FF (+0.34 ps) and SS (+3.66 ps) are thin.

The tenth top's ECO, fourth and fifth passes (now the top's build)
------------------------------------------------------------------

On the ECO'd tenth top of run record "sve_top, south window ECO" (hold
-3.27 ps at FF on 16 endpoints into partition 6: south register, one
inverter, partition pin, 650 ps of setup and no hold buffer):

- hold buffers to the wide margin of 8 ps where setup has 100 ps to spare:
  123 buffers, routed held; signoff (``top23``) passed slack (30 of 30)
  and slew, but the new buffers and every filler were on no supply net
  (the database read back from DEF had lost the grid's global connection
  rules; grid and ir failed) and routing showed 3 corner-spacing markers;
- the markers' nets routed again held (three of them had no guide in the
  stage's guides and were guided by their old wires), supplies joined,
  flavour pass: sign-off (``top23b``) passes 21 checks, among them
  routing, slack, electrical, grid, ir, lvs, power and clocks; it fails
  only levels (the partition has no passing run of its own) and goals
  (the bench was not run). Its figures: setup +0.51 ps at SS
  (``desc_data[782]`` into port 6's south row), hold +0.011 ps at SS and
  +2.88 ps at FF, slew 0 pins over (worst 89.0 ps at SS), static drop
  0.949% (VDD) and 0.997% (VSS), clock port skew 27.1 ps at SS with the
  port registers' mean arrival 724.4 ps after ``core_clk`` at SS, 540.8 ps
  at TT and 444.8 ps at FF, clock pin slew 35.8 ps at TT, 19,871 cells
  (buffers and ties aside).

This database is now the top's build in ``build/flow``. It was made by the
ECO scripts with the hand list of tap shifts of the earlier record and two
further passes, not by one ``make top-eco``, which now chooses the shifts
itself; its whole sign-off run (with drc, benches and record) was started
and had not ended when this was written. Layout picture:
``runs/pictures/sve_top_flow_eco_6_final.png``.

Partition: global routes against the slew misses
------------------------------------------------

From the sixth build's tree with the partition's settings, stopped after
global routing. The guides of the sign-off slew violators are themselves
detoured (``u_cfg/net26916``: 40.9 um half-perimeter, 419 um of guides, 323
um routed), so the detours start in global routing. Slew and capacitance
violations by the flow's estimate after the stage's own repairs, then after
one repair round of ``post_global_route.tcl``:

.. list-table::
   :header-rows: 1

   * - Global routing
     - After the stage's repairs
     - After the round
   * - committed settings (layer adjustments)
     - 414
     - 119
   * - every net routed again after the round (``SVE_GRT_REPAIR_FULL``)
     - 414
     - 167
   * - resistance-aware (``ENABLE_RESISTANCE_AWARE``)
     - 102
     - 273 (151 nets with guides over four times their span)
   * - CUGR (``-use_cugr``)
     - stopped: RSZ-0074 on a net its routes did not join; 844,759 um
     - -

The resistance-aware routes without the round were being routed when the
session ended; no figure. This is the sixth attempt at the partition's
slew; the class stays open.
