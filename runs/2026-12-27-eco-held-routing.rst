Routing of an ECO with the other wires held
===========================================

The detailed router, given a routed block with any change, routes every net
again in its first pass (run record "sve_port, buffer ECO after routing").
The ECO stage (``flow/scripts/eco_route_stage.tcl``) got a fourth mode,
``SVE_ECO_UNROUTE=held``, which routes the changed nets alone:

- the stage's repairs, legalization and clock-buffer spreading as before;
  the patched design, filled and joined to its supplies, is written as DEF
  before the incremental global routing ends, since ending it takes the
  wires off every net that it routes again (4,627 nets on the partition's
  sixth build against 545 changed; counted by a probe session that read
  the wired nets after each step);
- the global routes of that incremental routing are written as guides;
- a scratch session (``flow/scripts/eco_held_route.py``) reads the DEF,
  turns the wires of every routed signal net into special wires of a special
  net (odb's path shapes and vias, and the router's patches, which odb's
  path iterator leaves out and which are read from the DEF's NETS section),
  and routes the nets left without wires in detail from those guides, each
  widened by ``SVE_ECO_GUIDE_GROW`` gcells and repeated on the routing layers
  next to its own;
- where a round ends with violations, the signal nets in them, and the held
  nets with wires within ``SVE_ECO_RELEASE_REACH`` (1 um) of them, are
  released and routed again in the next round, up to
  ``SVE_ECO_RELEASE_ROUNDS`` (3) more rounds
  (``flow/scripts/eco_held_stage.tcl``, which can also be started alone
  from a stopped stage's files, with ``SVE_ECO_RELEASE_SEED`` naming nets to
  release from its first round);
- the new nets' wiring is spliced into the patched DEF
  (``flow/scripts/eco_splice_def.py``, which fails on a listed net that is
  missing, unwired in the scratch design or already wired in the patched
  one), and a fresh session reads the spliced DEF into the stage's database
  (``flow/scripts/eco_held_finish.tcl``, which fails on any signal net left
  without wires).

The global router in the scratch session counts none of the held wires
against its capacity: its resources equalled the empty block's (M2
431,162, against 431,164 in the build's own global routing), and its
guides led the detailed router through full tracks. The guides therefore
come from the stage's own incremental global routing.

All runs at 6 threads (4 for the probe on random nets), on copies of the
builds in ``build/flow16`` (partition) and ``build/flow17`` (top).

Probe: 60 random nets of the partition's sixth build
----------------------------------------------------

The wires of 60 randomly chosen signal nets of the sixth build's final
database were taken off, and the rest held.

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Guides
     - 0
     - 1
     - 2
     - 3
     - 4
     - end
   * - scratch global routing, no patches held
     - 223
     - 92
     - 74
     - 59
     - 54
     - 54 at pass 5, stopped in the stubborn-tile passes (12.8 GB)
   * - scratch global routing, patches held
     - 235
     - 96
     - 56
     - 50
     - 46
     - 45, stopped
   * - the build's own global routes
     - 94
     - 29
     - 23
     - 14
     - 14
     - stopped

The 14 left were shorts of five nets, one of them (``net31854``, a long
net) against wires of 20 held nets along its guide.

Partition: the sixth build's ECO
--------------------------------

The stage's repairs, against sign-off's SS and FF parasitics of the sixth
build (``signoff run signoff/sve_port.toml --only parasitics``): 148 slew
buffers in 202 nets and 37 cells resized, 22 cells resized for setup (10
flavours) and one pin swap, 7 hold buffers; its own view then read setup
+6.7 ps and hold +5.1 ps (new nets on the placement estimate). The clock
buffers on shared rails were moved apart in six rounds: 67 moved, pairs
within a strap pitch 42 before and 14 after.

- With the DEF written after the incremental global routing ended, 3,915
  nets were left without wires, and the scratch session's own global routes
  gave 31,641 violations at 60% of the first pass; stopped.
- With the DEF written before it, 545 nets were left to route (390 of them
  wired before), on the stage's guides: 11,253 violations after the first
  pass and 6,570 after the second, 2,748 of them shorts and 495 against the
  supplies, spread over the new buffers' nets in the context array
  (``u_context/net41096`` 90, a clone enable 84); stopped.

The partition's context array has no free tracks for the new buffers'
nets once every other wire stays, and the earlier attempts showed that it
does not route again from guides either. This is the fourth attempt at the
partition's slew after routing, and the fourth to give no routed database;
the slew, setup and VDD drop classes stay open on the sixth build, and
what limits them is the array's routing, which needs a change before
routing.

Top: the tenth build's ECO
--------------------------

The stage's repairs on a copy of the tenth top, against sign-off's SS and
FF parasitics of that database (``signoff run signoff/sve_top.toml --only
parasitics``), on the sixth partition's views:

.. list-table::
   :header-rows: 1

   * - Step
     - Result, the stage's own view
   * - in
     - setup -28.3 ps, hold -37.4 ps, 7 slew pins (sign-off: -33.7 ps at
       SS, -29.7 ps at FF, 7)
   * - ``repair_design``
     - 45 slew violations, 33 buffers in 45 nets
   * - ``repair_timing -setup``, 5 ps margin
     - 1,017 endpoints, 2,262 cells given a faster flavour and 8 sized up;
       not all repaired
   * - ``repair_timing -hold``, 5 ps margin
     - 996 endpoints, 1,567 hold buffers; not all within the margin
   * - after the repairs
     - setup -5.8 ps, hold -2.1 ps
   * - legalization, wires taken off
     - 3,862 cells new, resized or moved; 6,556 nets to route, 4,956 of
       them wired before

The stage's session reads both corners with the slow corner's aged
derates, so its hold at FF reads 7.7 ps short of sign-off's on the worst
path (-37.4 against -29.7 ps) and its setup at SS 5.4 ps long (-28.3
against -33.7 ps); its margins were not corrected for that in this run.

Held routing was run in rounds; the first by the stage itself, the later
ones by ``eco_held_stage.tcl`` alone with a seed of nets to release, since
the stage's round logic was written while the first round ran:

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Round
     - Nets to route
     - Guides
     - Violations by pass
   * - A
     - 6,556
     - the stage's
     - 586, 155, 126, 53, 45, 45; stopped
   * - B: 58 nets of A's violations released
     - 6,582
     - the stage's
     - 34, 30, ... 4 after 20 passes (2 nets, shorts against VDD and VSS
       on M3 at the supplies' via stacks)
   * - C: B's and 474 nets with wires within 1.5 um of B's violations
       released
     - 7,054
     - the stage's
     - 2,083, 519, 406, 84, 59, 58, 53, 53, 12, 11, 11, 6, 6 (12 passes)
   * - D: C's and 332 more released
     - 7,380
     - the stage's, widened by 2 gcells onto the neighbouring layers
     - 1,782, 460, 450, 138, 62, 45, 40, 40, then 27 within the first
       stubborn-tile pass, whose memory reached 32.8 GB of the machine's
       47 GB; stopped

Rounds C and D each took about 50 minutes, 12 of them in pin access. The
violations left after each round lie in two spots along the merge
stage, near (383 to 393, 215 to 220) um and (642 to 664, 213 to 216) um,
mostly shorts on M3 against the supplies' via stacks and against held
wires. The figures in the README and the pending list stay those of the
tenth build: this ECO has no routed database, and ``make`` runs it only
with ``TOP_ECO=1``. The router's stubborn-tile passes grow its memory with
the held wiring (12.8 GB on the partition's probe of 60 nets, 32.8 GB at
the top), which bounds the rounds that the machine can take. Its rounds as run here (A and B by hand, C seeded from
a script over the DEF) differ from those that the committed stage runs by
itself.

Project checks on the tenth top
-------------------------------

``make flat-timing`` on the tenth top's and the sixth partition's sign-off
netlists and parasitics (the partition's SS and FF parasitics extracted
again for this ECO):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup
     - Hold
   * - SS, functional
     - -76.5 ps, south inputs (``gen_port[0].u_south.port_desc_data[17]``)
     - +23.5 ps
   * - SS, shift
     - +230.8 ps
     - +23.5 ps
   * - FF, functional
     - +94.1 ps
     - -47.8 ps, south registers into the partition
       (``gen_port[5].u_port/desc_data_q[35]``)
   * - FF, shift
     - +595.0 ps
     - -47.8 ps

Flat setup counts the input budget from the mean arrival over every
register, the partitions' among them, and reads 42.8 ps worse than the
top's sign-off on the partition's views. Flat hold at FF on the worst path
reads 18.1 ps worse than the top's sign-off on the views (-29.7 ps); the
cause was not isolated. A top closed on the views alone would therefore
still miss flat hold.

Checks of the scripts
---------------------

``eco_splice_def.py`` was run on bad inputs: a listed net that already had
wiring in the patched DEF (``sw_green\[48\]``), and listed nets without
wiring in the scratch DEF; it stopped with exit status 1 and the message
naming the net each time.

Further project checks on the tenth top
---------------------------------------

``make clock-slew`` (flat, the same netlists and parasitics): 124 of
164,056 clock-tree pins over 60 ps at SS, 57 at TT and 48 at FF (both
modes alike), worst 135.1 ps at SS on each partition's
``clkbuf_1_0_0_core_clk_root_regs/A``; register clock pins 63.1 ps at
worst, clock gates 58.2 ps, macro clock pins 37.6 ps, the ports 75.4 ps
(``ring_clk``). ``make clock-trunks TRUNK_LEVELS=sve_top``: 1,323 trunks
above the last buffer level, 160 of them off M6 and M7 (M4 and M5 pieces of
up to a few um next to the north taps' first buffers).

Top: flavour swaps against sign-off's parasitics, hold floor -5 ps
------------------------------------------------------------------

The flavour-swap stage (``flow/scripts/eco_signoff_stage.tcl``, which
changes no footprint, pin or wire) was run on another copy of the tenth top
(``build/flow19``) against the same sign-off parasitics, with the hold slack
under which it gives flavours back set to -5 ps (``SVE_ECO_HOLD_FLOOR``, new,
0 unless set) to take back the stage's pessimism at FF. Its own view: 7,155
cells to SLVT for setup, 5,662 given back for hold, none slowed; setup
-28.3 ps in, and -1,698.8 ps out by ``worst_slack``, a figure that neither
its own report of the worst paths (-24.6 ps on the south inputs) nor
sign-off shows; not isolated. Sign-off on it (``--only``, all but drc, the
benches and the record; stopped after slack, electrical, power, corners,
routing and lvs had run, all but the first two passing):

.. list-table::
   :header-rows: 1

   * - Check
     - Tenth build
     - After the swaps
   * - setup, SS
     - -33.7 ps, 1,017 endpoints
     - -30.0 ps, 804 endpoints (``desc_data[1]``)
   * - hold, SS
     - passes
     - -4.3 ps, 204 endpoints (south inputs)
   * - hold, FF
     - -29.7 ps, 334 endpoints
     - unchanged
   * - slew, SS
     - 7 pins
     - unchanged

The floor let the swaps eat hold at SS, which the stage does not read
apart from FF, and gained 3.7 ps of setup: the window on the south inputs
is too narrow for flavours alone. Not promoted; the tenth build stays the
top's build.
