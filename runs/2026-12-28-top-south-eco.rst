sve_top, south window ECO
=========================

The tenth top missed setup at SS on the south inputs (-33.7 ps, 1,017
endpoints) and hold at FF from the south registers into the partitions
(-29.7 ps, 334 endpoints), with slew over the limit on seven ``rpt_data``
ports (run record "sve_top, tenth build"). This record traces the window to
the tree stage's estimate of the routed trunk, and closes it by an ECO on the
routed tenth build. All runs on copies of the tenth build's files (b97997e)
on the sixth partition's views, in ``build/flow22``; timing probes at one
thread, the ECO at 6.

Diagnosis: the trunk as estimated and as routed
-----------------------------------------------

The same two paths were timed on the tenth build's tree-stage database with
the flow's placement estimate (``setRC.tcl``, clock wires on M6) and on its
final database with sign-off's SS and FF parasitics, both with sign-off's
constraints of each role (probe scripts of this session, not committed):

.. list-table::
   :header-rows: 1

   * - Clock arrival
     - Tree stage, estimate
     - Routed, sign-off's parasitics
   * - input delay's reference register (north merge), SS
     - 758.5 ps
     - 763.0 ps
   * - ``gen_port[0].u_south.port_desc_data[17]``, capture, SS
     - 648.8 ps
     - 618.3 ps
   * - setup of ``desc_data[17]``, SS
     - +1.4 ps
     - -29.9 ps
   * - ``gen_port[5].u_south.port_desc_data[35]``, launch, FF
     - 391.9 ps
     - 381.7 ps
   * - ``gen_port[5].u_port/core_clk``, FF
     - 270.8 ps
     - 305.2 ps
   * - hold into ``gen_port[5].u_port/desc_data[35]``, FF
     - +18.0 ps
     - -29.7 ps

Stage by stage, the routed trunk differs from the estimate by -6 to +12 ps
a stage (``clktrunk_ne_rep3`` 24.0 to 35.6 ps, ``clktrunk_new`` 27.5 to
39.4 ps, ``clktrunk_down`` 34.1 to 27.7 ps at FF and SS), while the taps'
BUFx2 delay chains agree within 0.5 ps. The south branch came out faster and
the branch to port 5 slower than estimated. The tree stage balanced the taps,
and the south hold step sized each input's hold buffers, on the estimate; the
sign-off setup and hold misses are that difference. Flat timing's own
figures on the same paths follow the same parasitics.

Each south tap's window on sign-off's parasitics
------------------------------------------------

Worst slack of each tap's registers (probe on the final database and
sign-off's SPEF, both roles):

.. list-table::
   :header-rows: 1

   * - Tap
     - input setup SS
     - input hold SS
     - input hold FF
     - from the tap's registers, hold FF
   * - south0
     - -33.9
     - 39.6
     - 24.0
     - 3.4
   * - south1
     - -27.8
     - 38.3
     - 22.1
     - 1.2
   * - south2
     - -18.9
     - 30.4
     - 17.0
     - 3.3
   * - south3
     - -23.0
     - 29.2
     - 20.5
     - -7.3
   * - south4
     - -33.6
     - 39.5
     - 26.8
     - -23.3
   * - south5
     - -32.0
     - 38.0
     - 25.6
     - -29.7
   * - south6
     - -27.5
     - 40.6
     - 23.2
     - -14.0
   * - south7
     - -31.7
     - 0.7
     - 17.8
     - -8.9

A later clock at a tap moves its inputs' setup up and their hold down, and
its registers' hold into the partitions up: seven of the eight taps have
room for the setup they miss. In a probe that delayed every tap by an RVT and
an SLVT BUFx2 (about 33 ps at SS, 19 ps at FF), the input setup of tap 0 went
from -33.9 to -1.3 ps and its hold at SS from 39.6 to 4.5 ps; the fast
corner's hold into the partitions of taps 4 and 5 stayed short (-4.7 and
-11.0 ps) and tap 7's one tight input went to -34.4 ps at SS.

The ECO
-------

``flow/scripts/top_south_eco.tcl``, sourced by the ECO stage in place of its
generic repairs (``SVE_ECO_EDIT_TCL``), with sign-off's SS and FF parasitics
of the routed database and sign-off's constraints of each role:

1. each south tap delayed by BUFx2 stages after its feed buffer, the
   flavours per tap chosen from the windows above (``SVE_TAP_SHIFT`` in the
   top's settings);
2. hold buffers (RVT, or SLVT where setup has less room) ahead of each south
   endpoint that misses hold by 3 ps, in rounds; then the hold buffer
   nearest a register that misses setup with hold to spare, or hold with
   setup to spare, moved one flavour;
3. buffers on each output port over the slew limit.

The changed nets are routed with every other wire held (``SVE_ECO_UNROUTE=held``,
run record "Routing of an ECO with the other wires held"), and after the final
report a flavour pass (``flow/scripts/top_south_swaps.tcl``) repeats step 2's
flavour moves on sign-off's parasitics of the routed ECO, with no routing.

First attempt
~~~~~~~~~~~~~

15 tap buffers, 145 hold buffers (61 moved to a faster flavour), and one
buffer at each of the seven ports; 228 cells new or changed, 426 nets, 259
of them wired before. In the edit's own view: south paths hold -0.2 ps,
setup +0.5 ps; whole top at SS setup +0.5 ps, hold -0.2 ps on one endpoint,
FF clean, no slew violation. Held routing: round 0 left one short (M2, a new
hold buffer's net against ``_09064_``), round 1 one spacing marker (M3,
against VSS near the south edge), round 2 none; 479 nets routed. The flavour
pass on the new extraction found no move (south paths hold -1.3 ps, setup
+1.0 ps).

Sign-off's checks on these files (``signoff run --only`` without drc, the
benches and the record, stopped after the results below):

- slack: setup passes at every corner and mode; hold at FF passes; hold at
  SS -1.25 ps on one endpoint (``desc_data[128]`` to
  ``gen_port[1].u_south.port_desc_data[0]``), both modes;
- electrical: 1 pin over at every corner, the port buffer ``port_eco2/A``
  at 112.5 ps at SS: one buffer at the port leaves the long wire from the
  old driver, about 100 um away, on its input;
- structure and equiv failed: seven combinational loops and seven nets with
  fighting drivers on ``rpt_data``. The edit had moved the port to a new
  net, and the netlist names a port's net after the port, so the old net,
  which kept the port's name, became the port as well. The workload bench
  on the final netlist failed with it (power and ir could not run);
- design, size, placement, grid, crossings, macros, parasitics, corners:
  pass.

The edit now leaves the port on its own net, moves the driver to a new one,
and puts a second buffer halfway to the driver.

Second attempt
~~~~~~~~~~~~~~

The same edit with the ports mended: 15 tap buffers, 145 hold buffers (61
made faster), 14 port buffers; 235 cells new or changed, 433 nets, 259 of
them wired before. Held routing as in the first attempt (one violation
after round 0, one after round 1, none after round 2); 486 nets spliced.
The flavour pass on the new extraction again moved nothing (south paths
hold -1.0 ps, setup +1.3 ps in its view).

Sign-off's checks on these files (``signoff run --only`` without drc, the
benches and the record):

- slack: setup passes at every corner and mode, hold at FF passes, hold at
  SS -1.47 ps on the same single endpoint, both modes;
- electrical: 13 of 13 pass, no pin over the slew limit at any corner
  (seven ``rpt_data`` ports before);
- structure, equiv, design, size, placement, grid, crossings, macros,
  parasitics, corners, power, lvs: pass.

- routing failed on five corner-spacing markers (M2 one, M3 four), each
  between a net of the ECO or one next to it and a held wire (for example
  ``_00903_`` and ``south_eco138_net72402`` at (955.968, 4.419) um), which
  the scratch session's router had not reported; the likely cause, not
  isolated, is that it does not check that rule against held (special)
  wiring.

The endpoint's chain (``desc_data[128]``) holds seven RVT hold buffers and
the LVT input buffer ``input58``; setup there reads +15.2 ps. The flavour
step counted only buffers named as hold buffers, all RVT already, so it had
nothing to slow. It now counts a chain's input buffer as well.

Third pass: the corner-spacing markers and the input buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held routing was run again alone (``eco_held_stage.tcl``) from the
second attempt's patched design, with the nets of the earlier rounds and
both nets of each of the five markers released from the first round
(``SVE_ECO_RELEASE_SEED``; among them the trunk net ``clktrunk_see_net``):
one violation after round 0, none after round 1, 486 nets. On the new
extraction the flavour pass, now counting input buffers, made 281 hold
buffers faster (250, then 31) and one slower (``input58``); in its view the
south paths read hold -3.3 ps and setup +0.5 ps.

Sign-off's checks on these files (same list):

- slack: setup passes; hold at SS passes; hold at FF -3.27 ps on 16
  endpoints (25.3 ps in all), from the south registers of port 6 into the
  partition (``gen_port[6].u_south.port_desc_data[60]`` to
  ``gen_port[6].u_port/desc_data[60]``), both modes;
- electrical: 13 of 13 pass;
- routing passes: the five corner-spacing markers are gone;
- lock, size, placement, structure, design, grid, equiv, crossings,
  parasitics, corners, macros, power, lvs, ir, exceptions, clocks,
  constrained, sdc: pass;
- levels fails (no run of the partition's own has judged the sixth
  partition's GDS whole) and goals stops on the bench figure, which this
  run did not measure.

The run ended ``SIGNOFF FAIL sve_top_flow22 (not signed off): 20 passed;
failed: slack, levels, goals; not applicable: antenna; not run: bench,
coverage, mutants, gatesim, rtl, frozen, drc, rebuilt, faults, record``
(figures: setup_slack_ns=0.000525, hold_slack_ns=-0.003274, power 13.079 mW
at the top's own cells). drc was not run on the ECO's files. The worst
path is in ``runs/excerpts/sve_top_south_eco_hold_FF.txt``, and the second
attempt's in ``runs/excerpts/sve_top_south_eco_hold_SS.txt``. Layout
picture: ``runs/pictures/sve_top_south_eco_6_final.png``.

Why 281 endpoints read setup under 0.5 ps after the second held routing,
where the first read +1.3 ps at worst, was not isolated; the rerouted trunk
net is the likely cause, since every tap below it moved. The fast-corner
misses into partition 6 are paths whose hold buffers were sized on the
earlier routing.

Result
------

The south window is the trunk's estimate: measured on the routed trunk, the
taps' shifts open it, and the top passes setup at every corner, hold at FF
(second attempt) or at SS (third pass), and slew, for the first time. Each
pass leaves a few picoseconds on a few endpoints: -1.47 ps on one (SS) or
-3.27 ps on 16 (FF). Both need one more hold buffer or flavour round on the
final routing with sign-off's parasitics, and the second attempt's five
corner-spacing markers need the held routing to see the rule against held
wires, or those neighbours released from the start. The ECO is a
``make top-eco`` stage (``TOP_ECO=1``), off by default until it ends clean;
the tap shifts are this build's, read off its own parasitics, and a rebuilt
top needs them read again.
