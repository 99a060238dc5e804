Whole sign-off runs of the current builds
=========================================

``signoff run signoff/sve_port.toml -j 4 --record`` and ``signoff run
signoff/sve_top.toml -j 3 --record``, every check, on the builds of both
levels in the build folder at commit df9ef26 (the flow's files as at
1e31b28): the partition's sixth build, and the top's current build, the
tenth top after its south window ECO and two further passes (run record
"sve_top, south window ECO made by the flow"). Both ran beside the release
run's flow at 8 threads. ``runs/signoff.csv`` was written by these runs.

sve_port, sixth build
---------------------

``SIGNOFF FAIL sve_port (not signed off): 24 passed; failed: drc; open: ir,
slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
faults, record``

- Open, as the pending list has them: setup -34.2 ps at SS on 4 of 30,078
  endpoints (``u_pipe/ctx_wr_service[3]`` to the clone enable
  ``u_context/g_service[22].u_gate/u_icg_clone18/ENA``); slew 184 pins over
  at SS, 91 at TT, 80 at FF (worst 476 ps at ``wire31770/A``); VDD drop
  0.444% (3.11 mV at ``clkbuf_leaf_16_core_clk_root``), VSS passes.
- Failed, not on the pending list: drc, one marker of rule V1.S.2 (corner
  to corner spacing of two V1 cuts with M2 end caps, 23 nm) at (67.67,
  111.95) um, in the 48 of the die's 240 windows that the deck ran on. The
  V1 cut there is the router's access via to the CLK pin of the clock gate
  clone ``u_context/g_service[23].u_gate/u_icg_clone14``
  (ICGx8DC_ASAP7_75t_L placed at (65.340, 111.780) um) on net
  ``clknet_leaf_208_core_clk_root``, at (67.653, 111.969) um; the marker
  lies between that cut and the cell's own V1 cut of its CLK pin (LEF
  rectangle 2.332, 0.144 to 2.350, 0.162 um in the cell, (67.672, 111.924)
  to (67.690, 111.942) um placed): 10 nm apart in x and 18 nm in y, 20.6 nm
  corner to corner against 23 nm. The CLK pin of ICGx8DC has M1, V1 and M2
  shapes of its own, and the router dropped a V1 of its own onto the pin's
  M1 beside the cell's cut. The detailed router has no such rule and
  did not report the marker. The sixth build routed again from its global
  routes showed one V1.S.2 marker as well (run record "sve_port, sixth build
  routed again from its global routes"); the fifth build's run showed none.
- A probe script run from the build folder (not committed) paired every
  routed V1 cut of the final DEF with the V1 cuts of the placed cells'
  abstracts and counted pairs under 23 nm corner to corner (pairs offset in
  both x and y only, overlapping cuts taken as one): 2 in the sixth
  build (the marker's, and ``clknet_leaf_258_core_clk_root`` at
  ``u_context/g_service[55].u_gate/u_icg_clone4``, which the deck did not
  report), 5 in the build with the layer adjustments, 1 in the top's own
  wiring (an ICGx1 clone's CLK pin in the north strip), every one at a
  clock gate's CLK pin. The class is the router's pin access on the clock
  gates, a few cuts in each build; the deck's sample of windows finds one
  now and then. The kit's technology LEF gives V1 a spacing of 18 nm and no
  corner rule, so the detailed router holds the pair legal (20.6 nm); the
  deck's V1.S.2 asks 23 nm corner to corner where both cuts carry M2 end
  caps. Not yet tried: a V1 corner rule in the flow's copy of the
  technology, or access to those pins on their own M2 shapes.
- Passed: lock, design, bench (15 runs), coverage (lines 617 of 617,
  branches 233 of 233), mutants (29 of 30, 20 of 20), gatesim (24 of 24),
  size, equiv and rtl (14,051 registers), structure, crossings, placement,
  macros, grid, routing (0 violations, 0 of 70,489 nets open), power
  (75.65 mW at TT on the workload), lvs, corners, parasitics, clocks (port
  skew 38.4 ps at SS, clock pin slew 55.3 ps at TT), sdc, constrained,
  exceptions, goals.

sve_top, current build
----------------------

``SIGNOFF FAIL sve_top (not signed off): 27 passed; failed: drc; open:
levels; not applicable: frozen, antenna, rebuilt, faults, record``

- Failed, not on the pending list: drc, one V1.S.2 marker at (689.32,
  122.21) um, in partition 5 (``gen_port[5].u_port``, placed at x = 621.648,
  y = 10.26 um): at (67.67, 111.95) um in the partition's own frame, the
  partition's marker above, seen through one of its eight copies in the 465
  of the die's 2,323 windows that the deck ran on. No marker of the top's
  own wiring was found in those windows. The drc check took 15,987 s at 3
  threads.
- Open: levels. The top's run began before the partition's whole run had
  ended, and the partition's run was written to its own folder, so the top
  found no run of the partition on this GDS; that run ended FAIL in any
  case.
- Passed: lock, design, bench (12 runs, the port rate goal at 450 M/s),
  coverage (lines 1,003 of 1,005, branches 413 of 414), mutants (30 of 30,
  19 of 20), gatesim (24 of 24), size (19,871 cells), equiv, rtl,
  structure, crossings, placement, macros, grid, routing (0 violations, 0
  of 48,788 nets open), power (13.08 mW of the top's own cells at TT), ir
  (0.949% VDD, 0.997% VSS), lvs, corners, parasitics, slack (30 of 30:
  setup +0.51 ps at SS, hold +0.011 ps at SS and +2.88 ps at FF), clocks,
  electrical (0 slew pins over), sdc, constrained, exceptions, goals (port
  rate, die area).

So both levels fail, beyond their pending rows, on the same single V1.S.2
marker inside the partition (design review L22); with it fixed, and the
partition's run in the folder that the top reads, the top's verdict would
rest on the pending rows alone. The hold slack at SS (+0.011 ps) and FF
(+2.88 ps) is thin.

Project checks on these builds
------------------------------

``make layout-checks PORT_SIGNOFF=build/signoff/sve_port_whole
TOP_SIGNOFF=build/signoff/sve_top_whole`` was started on the two runs'
netlists and parasitics. Read before this record was written, flat timing
only:

- SS, functional mode: setup -38.1 ps at
  ``gen_port[6].u_south.port_desc_data[14]`` (a south input; +0.51 ps at the
  top's sign-off on the partition's views; -76.5 ps flat on the tenth top
  before its ECO), hold +23.5 ps; shift mode: setup +230.8 ps, hold
  +23.5 ps.
- FF, functional mode: setup +100.5 ps, hold -13.1 ps at the output
  ``rpt_data[39]`` (-47.8 ps flat on the tenth top, from the south registers
  into the partitions).

The flat figures count each input's delay from the block's mean clock
arrival with the partitions' registers in it, which the top's sign-off on
the partition's views does not (run record "Routing of an ECO with the
other wires held"). FF in shift mode, clock-path slew, the clock trunks and
the design figures had not been read when this was written.
