# Nabeul-SVE

Nabeul-SVE is the Y.1564 service verdict engine of an 8-port carrier Ethernet
analyzer. For every received test frame, each port's MAC sends a 128-bit
descriptor. The engine meters the frame again against its service's two-rate,
color-aware bandwidth profile, keeps per-window statistics for each service
(frames and bytes per color, loss, reordering, frame transfer delay and delay
variation), and at each window boundary checks every service against its
thresholds and sends one verdict record per service to the host.

The block is built on ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) with
aging derates, as eight copies of one hardened partition, `sve_port`, and a
top, `sve_top`, with 64 SRAM macros in all.

![sve_top after routing: the eight partitions in one row, the south register row beneath them, the record merge in the north strip and the ring master and window sequencer in the west column](runs/pictures/sve_top_flow_eco_6_final.png)

The routed top of the last top build, on the RTL before the mend of
6a4ce9c (run record "sve_top, south window ECO made by the flow"); the
routed partition of that time is in
[runs/pictures/sve_port_6_final.png](runs/pictures/sve_port_6_final.png).

## Status

No sign-off run has ended `SIGNOFF PASS` at either level.

- The RTL was mended at 6a4ce9c: a colour-aware frame marked green that
  overflows `Tc` but fits `Te` is now yellow, and a request answered with
  status 2 after a core reset is never carried out after it (run record
  "Two RTL defects: the colour rule and a core reset at the ring
  crossing"). The bench, coverage and mutant checks pass at both levels on
  the mended RTL, 30 of 30 and 20 of 20 mutants caught at each.
- The partition's last finished layout carries the mended RTL: `make
  port-views` from RTL at 29485f7 (the RTL of 6a4ce9c), in an empty build
  folder. Its whole sign-off run ends `SIGNOFF OPEN` with 24 checks
  passing (run record "Both levels built again from the checkout"): setup
  is met at +11.1 ps, and drc, routing, lvs, equiv, rtl, bench, coverage,
  mutants, gatesim (on the final netlist) and goals pass. Open on the
  pending list: hold -32.8 ps at FF on 192 endpoints (-15.3 ps at TT on
  47), 175 slew pins, 3 register clock pins at up to 81.8 ps, and the VDD
  and VSS drops (0.495% and 0.493%). Its hand-off views are made (`make
  handoff`). A hold ECO against sign-off's parasitics (`PORT_ECO_HOLD=1`,
  off by default) has not yet routed to the end: its routing stops on
  pins left without access.
- The top's last whole sign-off run recorded here, and the one that wrote
  the top's rows of `runs/signoff.csv`, is that of the ECO'd tenth top with
  the sixth partition, at df9ef26, on the RTL before the mend (run record
  "Whole sign-off runs of the current builds"). A top on
  an earlier build of the mended partition went through its ECO stage,
  where sign-off's checks without drc read setup met, hold -6.9 ps at FF,
  port skew 60.7 ps and 5 slew pins (run record "sve_port and sve_top,
  the enables launched early and the hold ECO").
- `make signoff` from a clean checkout of 2514376, run on two other
  machines whose build folders and reports are not in this repository,
  fails on four items that are now on the pending list (run record
  "sve_top from a clean checkout: the ring clock pin and the record"):
  one slew pin at SS in both modes, `clkbuf_0_ring_clk/A` at 92.42 ps
  against sign-off's 90 ps bar, and the top's record of cell area (8,095
  um2 against 7,655.8 um2) and power (623.06 mW against 13.082 mW). The
  recorded power counts the top's own cells alone, since the run that
  wrote it found no run of the partition; the new figure counts the
  eight partitions too. Only a whole run with `--record` on a top built
  from the checkout renews the record. The slew pin is the input of the
  ring clock tree's root buffer and a load of the `ring_clk` port's net,
  a clock-net pin, so it also misses the 60 ps limit of clock paths, by
  32.4 ps. In a trial top at 2514376 the tree builder put that buffer
  132.3 um from the `ring_clk` pin, with no buffer between, and the step
  that puts a root buffer back at its pin runs at the partition only.
  The other figures of those runs were not read here.
- The partition's layout figures in the table below come from the build
  above; the top's still come from the tenth top on the RTL before the
  mend, each with the run and commit that it names, a build that is not
  in the build folder any more.
- Release 1.0 is not made.

The figures come from the runs recorded in [runs/](runs/index.rst), each on
the commit that the run names; the closure of each class, with its
diagnosis and the figures before and after, is in those records and in the
design review (Findings from layout).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Descriptor rate per port, one service, without read-backs of that service | at least 450 M/s | 450 M/s | bench `test=workload`, 71b3728; sign-off bench on the rebuilt partition, 59e0442 |
| Partition setup at SS, routed, derated | 0 | +11.1 ps, met in every mode and corner (+7.0 ps on trial C; -18.9 ps on 1 endpoint with the outline fixed at RTL freeze, without the early launch) | partition built from the checkout, whole run, 29485f7 (run record "Both levels built again from the checkout") |
| Partition hold, every mode and corner | 0 | -32.8 ps at FF on 192 endpoints, -15.3 ps at TT on 47 (-22.9 ps at FF on trial C; +0.05 ps in the sixth build before the mend) | the same run |
| Partition slew at SS | at most 90 ps | 175 pins over, worst 193.2 ps (226 on trial C; 152 with the layer adjustments before the mend) | the same run |
| Partition IR drop | at most 0.4% | 0.495% (VDD), 0.493% (VSS) (0.399% and 0.379% at best, on the sixth build routed again before the mend) | the same run |
| Partition clock pin slew at TT | at most 60 ps | 81.8 ps, 3 pins over (89.5 ps, 4 pins, on trial C; pass in the sixth build before the mend) | the same run |
| Partition equivalence and RTL comparison | every register equal | pass (equiv 6 of 6, rtl 6 of 6) | the same run |
| Partition gate-level bench | every run passes | 24 of 24 | the same run |
| Partition power (workload) | reported | 76.2 mW | the same run |
| Partition global routing overflow | none | 0 at every full route of the global-route stage | the same build |
| Partition detailed routing and DRC | no violation | 0 after 14 passes, 631.8 mm; sign-off: routing 0, drc passes, LVS clean | the same build and run |
| Top setup, routed, derated, every corner and mode | 0 | +0.51 ps at SS (`desc_data[782]` into port 6's south row); -33.7 ps on 1,017 endpoints in the tenth build before the south window ECO | top's current build, sign-off checks without drc (`top23b`), 1e31b28; tenth build, b97997e |
| Top hold, every mode and corner | 0 | +0.011 ps at SS, +2.88 ps at FF (south inputs); -29.7 ps at FF on 334 endpoints before the ECO | the same runs |
| Top clock port skew and clock pin slew | at most 55.6 ps, 60 ps | 27.1 ps at SS, 35.8 ps at TT | top's current build (`top23b`), 1e31b28 |
| Top IR drop | at most 1.6% | 0.949% (VDD), 0.997% (VSS), with each partition drawing 75.65 mW | the same run |
| Top slew at SS | at most 90 ps | 1 pin over in both modes, `clkbuf_0_ring_clk/A` at 92.42 ps (98.1 ps and 5 pins on the top on an earlier build of the mended partition; 0 pins over, worst 89.0 ps, on the ECO'd tenth top before the mend) | `make signoff` from a clean checkout of 2514376, on two other machines (run record "sve_top from a clean checkout: the ring clock pin and the record"); tenth top, `top23b`, 1e31b28 |
| Top record (`runs/signoff.csv`) | main figures within 2% of the record | cell area 8,095 um2 against 7,655.8 um2 recorded, power 623.06 mW against 13.082 mW recorded (the recorded run counted the top's own cells alone) | the same `make signoff` |
| Top global and detailed routing | no overflow, no violation | 0 overflow; 0 violations after 23 passes, 548.5 mm; after the ECO's held routing, 0 routing violations at sign-off | tenth build, b97997e; current build (`top23b`), 1e31b28 |
| Partition starting utilization | 53% | 53.0% in the fixed outline, 21,842 um2 (65.8% after the tree, hold buffers and repair) | `port-floorplan`, the same build |
| SLVT share of cells | at most 28% | 13.6% partition, 7.5% top, 13.2% of the whole block (routed) | layout figures on the final files of both levels |
| Partition cells (estimate) | 102,000 planned, at most 153,000 (sign-off's count, buffers and ties aside) | 47,408 at 64 services (51,186 cells out of synthesis) | sign-off's size check, partition's runs; rebuild, ffba233 |
| Top cells (estimate) | 42,000 planned, at most 63,000 | 19,871 (20,870 out of synthesis) | sign-off's size check (`top23b`); `top-synth`, b97997e |
| Mutants caught, partition | 85% of 30, 70% of 20 | 100% (30 of 30), 100% (20 of 20), one more in each draw proved equivalent by sign-off | `signoff run --only lock,design,bench,coverage,mutants` on the mended RTL, 175ef77 |
| Mutants caught, top | 85% of 30, 70% of 20 | 100% (30 of 30), 100% (20 of 20) | the same run at the top, 175ef77 |
| Line and branch coverage of the RTL | at least 90% of each | partition 100% of lines (617) and branches (233); top 99.2% of lines (994 of 1,002) and 99.3% of branches (409 of 412) | the same runs, 175ef77 |
| Sign-off of the partition | SIGNOFF PASS | OPEN with 24 checks passing; open: slack (hold), electrical, clocks, ir | partition built from the checkout, whole run, 29485f7 (run record "Both levels built again from the checkout") |
| Scan shift through every chain | every `scan_out` repeats its `scan_in` | partition: 4 chains, 14,051 flops; top: 9 chains, 122,362 flops | `make scan-shift-port`, `make scan-shift-top` on the final databases |
| Clock trunks on their layers | M5 and M6 (partition), M6 and M7 (top) | 43 partition trunks leave them in the sixth build (23 of 350 in the fifth); 160 of 1,323 top trunks on the tenth top | `make clock-trunks`, sixth build and tenth top (b97997e) |
| Clock-path slew at every clock-tree pin, partition | at most 60 ps | 15 of 18,488 pins over at SS, worst 135.1 ps on the root's first branches; register pins 63.1 ps at worst (289 pins and 112.4 ps in the fifth build) | `make clock-slew STA_LEVEL=sve_port`, sixth build |
| Clock-path slew at every clock-tree pin, flat | at most 60 ps | top built from 2514376: `clkbuf_0_ring_clk/A`, the ring clock's root buffer input, at 92.42 ps at SS as sign-off's slew check reads it (the other clock-tree pins not read); tenth top: 124 of 164,056 pins over at SS, 57 at TT, 48 at FF, worst 135.1 ps on each partition's first register branch (2,484 pins on the previous top) | `make signoff` from a clean checkout of 2514376, on two other machines (run record "sve_top from a clean checkout: the ring clock pin and the record"); `make clock-slew`, tenth top (b97997e) with the sixth partition (9352796) |
| Flat timing of the top with its partitions | 0 slack | setup -38.1 ps at SS (south inputs), +100.5 ps at FF; hold +23.5 ps at SS, -13.1 ps at FF (output `rpt_data[39]`), functional mode; -76.5 and -47.8 ps on the tenth top before its ECO | `make flat-timing` on the whole runs of the top's current build and the sixth partition, df9ef26 (run record "Whole sign-off runs of the current builds") |
| Sign-off of the top | SIGNOFF PASS | top built from a clean checkout of 2514376: FAIL on one slew pin and the record's cell area and power beyond the pending list (its other items not read here); ECO'd tenth top's whole run: FAIL with 27 checks passing, drc failed on one marker, the partition's V1.S.2 marker seen in partition 5 (design review L22), levels open | `make signoff` from a clean checkout of 2514376, on two other machines (run record "sve_top from a clean checkout: the ring clock pin and the record"); `signoff run signoff/sve_top.toml`, tenth top, df9ef26 (run record "Whole sign-off runs of the current builds") |

Closed: the bench, coverage and the mutants at both levels (the survivors
caught by new tests or proved equivalent, `make mutant-proofs`), the
partition's setup, equivalence, RTL comparison, gate-level bench, power,
routing, drc and die area on the build from the checkout; the floorplan and
scan check at both levels; `signoff --early` at both levels; the scan shift
simulation and the four-state reset simulation. The top's setup, hold,
slew, IR drop, routing and clocks were closed on its build before the
mend, which is no longer current.

Open, each in [signoff/pending](signoff/pending) with its figure and what
limits it: the partition's hold, slew, clock pin slew and VDD and VSS
drops; the top's level check (the partition must pass first), its slew
pin at the ring clock's root buffer (92.42 ps at SS against sign-off's 90
ps bar) and its record of cell area and power, which a whole run with
`--record` on a top built from the checkout renews; and among the
project's own checks the clock-path slew at that same pin (32.4 ps over
the 60 ps limit of clock paths) and on the partition's first branches of
the root, the partition's clock insertion against the plan's budget, the
clock trunks that leave their layers, and flat timing (last measured on
the builds before the mend: setup -38.1 ps at SS, hold -13.1 ps at FF).
The hand-off views are built by `make handoff` and are not yet committed,
since no level is signed off.

Known weaknesses: the configuration master's stale answer after a core
reset is no longer reached at the rated clocks, so the top's coverage
misses its lines and a mutant drawn there would survive (run record "Two
RTL defects: the colour rule and a core reset at the ring crossing"); the
held router of the ECO stages does not see corner spacing against the
held wires, so such markers are found only by sign-off's routing check
(the marker rounds of `make top-eco` route their nets again), and at the
top its session needed more than the machine's 47 GB while other runs
were going; the flow's estimates of the clock tree before routing do not
show the skew that routing gives between the register tree and the gates'
tree (about 83 ps at FF between gated and free registers on the first
build from the mended RTL), so the global-route stage's hold and setup
repairs work against arrivals that routing then moves (run record
"sve_port, the outline fixed at RTL freeze"); the plan's clocking section
says that free and gated registers are clocked together, which the
routed builds do not bear out.

## RTL freeze

The RTL is frozen at commit ffba233 (first frozen at cca99ee; ffba233 keeps
each service's age in its own block, because synthesis had flattened the age
array so that the RTL comparison could pair none of its registers). 6a4ce9c
mends two defects that failing tests showed (the colour-aware rule and
status 2 after a core reset). Any later
change to `rtl/` needs a
reason from a report, a review finding or a failing test, and its commit
names that reason.

## Tools

The project needs the tools of this machine's image, on the path:

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` verdict
  at every level signs the design off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
  Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout.
- Python 3.11 with pytest for the reference model.

## Use

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (CI's test command): the model's tests, signoff's lock, design, bench, coverage and mutant checks at both levels, the partition through placement with the floorplan check, and `signoff --early` at both levels |
| `make signoff` | Both levels from RTL to GDS, then the hand-off views (`make handoff`), then `signoff run` at each level (8 threads each), the scan shift at both levels, the four-state simulation and the layout checks. Every step after the views runs, and the target fails if any step did |
| `make model-test` | The reference model's unit tests, and a check that `tests/cases/` matches its generator |
| `make function-port`, `make function-top` | signoff's lock, design, bench, coverage and mutants at one level |
| `make port-place`, `make top-place` | A level from RTL through detailed placement, in `build/flow/` |
| `make port-cts`, `make port-route`, `make port-final`, `make port-views` | The partition's clock tree, routing, GDS, and its views written one corner a session |
| `make port-eco-signoff` | The routed partition's flavours swapped once more against sign-off's own parasitics of its final database, then its report, netlist, parasitics and GDS written again. With `PORT_ECO_ROUTE=1`, a buffer and size ECO against those parasitics comes first, with the changed nets routed again; its routing did not converge on the sixth build, so it is off by default |
| `make top-cts`, `make top-route`, `make top-final`, `make top-bumps` | The same for the top, and the bumps' feed points for sign-off |
| `make top-eco` | The south window ECO on the routed top against sign-off's own parasitics of its final database (`flow/scripts/top_south_eco.tcl`: each south tap delayed by BUFx2 stages chosen from its inputs' setup at SS, hold buffers at the south endpoints, buffers on output ports over the slew limit), its nets routed with every other wire held, then sign-off's routing check with up to two rounds that route the nets of its markers again, then a flavour pass on a new extraction and the final files again. On by default (`TOP_ECO=1` puts it ahead of `make top-bumps`) |
| `make port-check` | The floorplan and scan check on the placed partition |
| `make early-port`, `make early-top` | `signoff run --early` on the placed partition and the synthesized top |
| `make scan-shift-port`, `make scan-shift-top` | A pseudo-random sequence shifted through every scan chain of the final netlist in Verilator, with each chain's length. `SCAN_PORT_DB=` and `SCAN_TOP_DB=` take another database, such as a placed one |
| `make four-state` | The RTL of `sve_top` reset from an unknown state in Icarus Verilog, with both resets at their minimum lengths, and every control output checked for X and Z |
| `make mutant-proofs`, `make mutant-proofs-fails` | The proofs that the two surviving mutants are equivalent (Yosys, SBY), and the same proofs on a changed design, which must fail |
| `make scan-shift-port-fails`, `make scan-shift-top-fails`, `make four-state-fails` | The same checks on a planted fault (a cut chain link, an unreset register), which must fail |
| `make handoff` | The views that chip integration takes, from the final databases of both levels into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF (each written in a session of its own from the SDC without input drivers), the routed netlists, sign-off's SPEF at each corner, the SDC of each mode and the clock trunk reports, with `SUMS.rst` (size and SHA-256 of the large files). `make handoff-views` copies the text views into `views/` |
| `make layout-checks` | The checks of the final layout that signoff does not make: `flat-timing` (setup and hold of the top with its eight partitions at SS and FF in both modes, the partitions' SRAM derates applied), `clock-slew` (every clock-tree pin at SS, TT and FF against 60 ps), `clock-trunks` (the hand-off report of the trunk layers, in `build/handoff/`) and `design-figures` (SLVT share, utilization, channels, the two levels' IR drop, clock skew, insertion delay and derates, in `build/figures/`). They read the final databases and netlists with signoff's parasitics and IR reports |
| `make flat-timing-fails`, `make clock-slew-fails`, `make clock-trunks-fails`, `make timing-figures-fails`, `make design-figures-fails` | Each layout check on a planted fault (a net dropped from the parasitics, a clock net loaded a hundredfold, a clock input routed on M3, a looser derate, IR drops that add past 2%), which must fail |

`build/` is best a link to a folder outside the checkout, for example
`ln -s /var/cache/nabeul-sve/build build`; every result can be rebuilt from
the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (constants, memory, clock-gate and synchronizer wrappers), `port/` (the partition), `top/` (the top), `macros/` (behavioural models of the two SRAM macros, for simulation) |
| `tb/` | The self-checking top-level testbench, and a partition-level bench of the configuration interface |
| `tests/` | The bench's case files (generated by `model/gen_cases.py`) and the proofs of the equivalent mutants |
| `model/` | The Python reference model, its tests, and the generator of `tests/cases/` |
| `constraints/` | The SDC of each level, for both modes (`func`, `shift`) |
| `flow/` | Technology set-up, ORFS settings and hooks, floorplan generator, scan scripts |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations |
| `doc/` | The plan (specification), the interface, and the design review |
| `runs/` | The table of runs, their records and layout pictures |

## Scripts kept for earlier builds

These scripts change a built database and are not run by the build or by
CI. They are kept for the builds that needed them, and run with the flow's
files of the commit named:

| Script | What it changes | Commit |
|---|---|---|
| `flow/scripts/rename_enable_buffers.tcl` | Renames the clock gates' enable buffers of a database built before they were named apart from their nets, so that its Verilog netlist can be read again; no cell, pin or wire changes | 59e0442, on databases built before it |

The two RTL defects mended at 6a4ce9c were carried into both levels by new
builds from the RTL, not by an ECO, so no ECO patch of that change exists.
