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

![sve_port after routing](runs/pictures/sve_port_6_final.png)

## Status

The RTL, its reference model and testbench, the constraints and the flow
are in place at both levels, and both levels have been taken to a routed
GDS. Nothing is signed off yet.

Latest: the top's build is now the tenth top with its south window ECO
taken two passes further (hold buffers to an 8 ps margin where setup has
room, the held router's corner-spacing markers routed again, supplies
joined). Its sign-off checks without drc pass 21 checks, slack at every
corner and mode, slew, IR, routing and LVS among them, and fail only levels
(the partition has no passing run) and goals (bench not run); its whole run
had not ended when this was written. `make top-eco` now chooses the tap
shifts itself and runs by default; on the tenth top it passed slack and slew
but left 3 corner-spacing markers after one marker round. The partition's
slew stays open after a sixth attempt at its global routes (run record
"sve_top, south window ECO made by the flow"). The table below still gives
the earlier figures for the top's setup, hold and slew rows.

The partition was built a fifth time with the layout review's fixes: a macro
grid for the IR-drop limit, a clock root at the pin, clock gates that drive
their registers directly, LVT clock buffers, a buffered enable tree for the
gates, and the flow's wire capacitance scaled to sign-off's extraction with
a 20% repair margin. Its whole sign-off run ended SIGNOFF FAIL with 25
checks passing, setup (+15.3 ps) and hold (+4.8 ps) among them, and slew
(228 pins), the VSS drop (0.42%) and the clock-pin slew at TT (103 ps on the
gates' own nets) open. A sixth build split the widest gate groups and moved
clock buffers off shared rails: the clock-pin slew and the VSS drop now pass,
but routing detours in the context array cost it setup (-34.2 ps), the VDD
drop (0.444%) and 17 ps of insertion, so neither build is signed off (run
record "sve_port, sixth build").

A third attempt at the partition's slew, a buffer ECO on the routed
database against sign-off's own parasitics (`PORT_ECO_ROUTE=1`), repairs
slew, setup and hold in its own view, but its detailed routing had not
converged after seven passes (9,689 violations), so it is off by default and
has no routed result (run record "sve_port, buffer ECO after routing").
Two further attempts are not signed off either. Placed at a density of
0.55, the context array spread to the macro columns and the slew
violations on the global routes fell from 181 to 55, but setup on them went
from -181.1 to -313.7 ps, so the density stays at 0.62 (run record
"sve_port, seventh build"). The sixth build routed again after a new repair
stage on its global routes, with the clock buffers moved off shared rails in
rounds for the VDD drop, reads setup -14.6 ps, hold -16.4 ps and 350 slew
pins in the flow's extraction, against -34.2 ps, -4.7 ps and 184, and its
static drop passes at sign-off (VDD 0.399%, VSS 0.379%; run record
"sve_port, sixth build routed again from its global routes"). Its whole
sign-off run fails setup (-14.6 ps), hold (-15.2 ps at FF on 11 scan links,
register to register), slew (350 pins) and DRC (one V1.S.2 marker). The
buffer ECO after routing was tried a third time on it, now keeping the wires
of untouched nets: its router again routed the whole block, 75,668
violations after the first pass against 47,344 in the build's own routing,
and it was stopped (run record "sve_port, buffer ECO after routing"). The
sixth build stays the partition's build, and the table's figures are its
own.

The top has its own clock trunk. It was built again on the sixth
partition's views with a grid sized for the partitions' current (M7 straps
every 5.4 um over the partitions, an M8 and M9 mesh) and routed with 0
overflow and 0 violations. Its sign-off checks without drc fail setup on
the south inputs (-22.2 ps) and on `scan_out[1]` (-173.1 ps, a scan chain
that now ends far from its port), hold (-5.5 ps at SS, -24.6 ps at FF),
slew (76 pins) and two clock pins in the north strip (96.3 ps at TT). With each
partition drawing its own run's 75.65 mW (618.4 mW in all), the new grid
reads 1.01% (VDD) and 0.99% (VSS) against 1.6%, and the drop is no longer
on the pending list (run record "sve_top on the sixth
partition's views and the new grid").

The top's tree stage was run again on a copy of that placement for three of
its open classes (run record "sve_top tree and global-route trials"). Each
scan chain now ends on the clock group nearest its scan-out port
(`scan_out[1]` at +316.1 ps by the placement estimate, -173.1 ps at
sign-off before); a register far from its leaf buffer moves to a nearer leaf
of the same clock (the register behind the 96.3 ps clock pin was 89 um from
its leaf); and synthesis keeps the window broadcast's start registers, which
it had merged so that one register drove `win_start` of all eight
partitions across the row. The top also repairs slew on its global routes
(205 violations on the routes to 15 in the trial). A top built from
synthesis with these fixes showed on its global routes that the core reset
was one register for the whole row (-126.9 ps into the south stages at both
ends, design review L18). The core reset is now registered once per
partition, once for the west column and once for the rest, all loading the
synchronized reset in the same cycle (b97997e; the top's bench, coverage and
mutants pass on it). On the global routes of the top rebuilt so, one reset
path is left among the violations (-12.1 ps), the south inputs read
-25.9 ps and hold -6.9 ps at BC (run record "sve_top, core reset copies").
That top, the tenth build, was routed (0 violations after 23 passes) and
taken through sign-off's checks without drc (run record "sve_top, tenth
build"): output setup, the clock checks and hold at SS now pass, slew fell
from 76 to 7 pins (all on `rpt_data` output ports), and the drop reads
1.01%. Setup (-33.7 ps, 1,017 endpoints) and hold at FF (-29.7 ps, 334
endpoints) still fail, every one on the south inputs and the south
registers' paths into the partitions: the window that the clock insertion
leaves (design review, layout finding 1) is not yet widened. The run ended
SIGNOFF FAIL with 19 checks passing; drc, the benches and the record were
not run on it.

A buffer ECO routed with every other wire held was added to the flow's ECO
stage (`SVE_ECO_UNROUTE=held`: the changed nets routed in a scratch session
in which all other wires are special wiring, then spliced back; run record
"Routing of an ECO with the other wires held"). On the partition, its 545
changed nets could not be routed in the full context array (6,570
violations after two passes), the fourth attempt at the partition's slew
after routing to give no routed database. On the tenth top, its repairs
read setup -5.8 ps and hold -2.1 ps in the stage's own view (2,262 flavour
swaps, 1,567 hold buffers, 33 slew buffers), and its held routing came down
to 4 to 6 violations per round in two spots along the merge stage, but no
round ended clean, and the fourth was stopped at 27 violations when the
router's memory reached 32.8 GB; it is off by default (`TOP_ECO=1`).
Flavour swaps alone on the tenth top against sign-off's parasitics, with
the stage's hold floor lowered by 5 ps to take back its aged fast corner,
took setup to -30.0 ps on 804 endpoints but broke hold at SS (-4.3 ps), so
they were not kept.
Flat timing of the tenth top with the sixth partition reads setup -76.5 ps
at SS and hold -47.8 ps at FF, both on the south paths, worse than the
top's sign-off on the partition's views (-33.7 and -29.7 ps).

The tenth top's south window was traced to the tree stage's estimate of the
routed trunk: stage by stage the routed trunk differs from it by -6 to
+12 ps, so that sign-off clocks port 0's south registers 30.5 ps earlier and
port 5's partition pins 34.4 ps later than the stage that balanced them
(design review L21). A south window ECO on the routed tenth top
(`flow/scripts/top_south_eco.tcl`, in the ECO stage with its nets routed
with every other wire held) delays each south tap by the BUFx2 stages that
its window, measured on sign-off's parasitics, allows, adds hold buffers
where south endpoints still miss, and buffers the seven `rpt_data` ports at
the pin and halfway to their drivers. At sign-off (checks without drc) it
passes setup at every corner and mode, hold at FF and slew, for the first
time at the top; hold at SS missed by 1.47 ps on one endpoint, and its held
routing left five corner-spacing markers. Routing those markers' nets again
and a flavour pass then passed hold at SS and routing but missed hold at FF
by 3.27 ps on 16 endpoints into partition 6; that run ended SIGNOFF FAIL
with 20 checks passing (lvs, ir, power and clocks among them) and slack,
levels and goals failing (run record "sve_top, south window ECO").
The ECO stays off by default (`TOP_ECO=1`) until it ends clean, and the
tenth build's own figures stay in the table.

The partition's slew misses are nets that detailed routing detoured in the
context array to three to six times their span (up to 220 vias), after
global routing had loaded M3 to 58% and M6 to 21% (design review L20). With
the global router's adjustments set layer by layer (0.45, 0.35, 0.25, 0.15,
0.10 on M2 to M6, now the partition's setting, with the repair stage on the
global routes off), detailed routing of the sixth build's tree converged in
10 passes instead of 17, and sign-off's checks read setup -2.38 ps on 2
endpoints, hold -0.42 ps on one scan link and 152 slew pins at SS, against
-34.2 ps, +0.05 ps and 184 (run record "sve_port, global routes moved up:
the layer adjustments"). That build is not the top's partition, since the
top's views and sign-off stand on the sixth build. The figures come from the
runs recorded in [runs/](runs/index.rst), each on the commit that the run
names.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Descriptor rate per port, one service | at least 450 M/s | 450 M/s | bench `test=workload`, 71b3728; sign-off bench on the rebuilt partition, 59e0442 |
| Partition setup at SS, routed, derated | 0 | -34.2 ps on 4 endpoints in the sixth build; +15.3 ps in the fifth; -2.38 ps on 2 endpoints with the layer adjustments | partition's sixth build, sign-off checks without drc, 9352796; fifth build's sign-off run; build with the layer adjustments, sign-off checks without drc, cc54465 |
| Partition hold, every mode and corner | 0 | +0.05 ps (+4.8 ps in the fifth build; -0.42 ps on one scan link with the layer adjustments) | the same runs |
| Partition slew at SS | at most 90 ps | 184 pins over, worst 476 ps (228 in the fifth build, 1,071 in the fourth; 152 with the layer adjustments) | the same runs |
| Partition IR drop | at most 0.4% | 0.444% (VDD), 0.40% (VSS) (0.39% and 0.42% in the fifth build) | the same runs |
| Partition clock pin slew at TT | at most 60 ps | pass (103.0 ps on 63 pins in the fifth build) | the same runs |
| Partition equivalence and RTL comparison | every register equal | 14,051 of 14,051 registers, all macro inputs | the same run |
| Partition gate-level bench | every run passes | 24 of 24 | the same run |
| Partition power (workload) | reported | 75.65 mW (73.21 mW in the fifth build) | the same runs |
| Partition global routing overflow | none | 0, at 39.7% use | fifth build |
| Partition detailed routing and DRC | no violation | 0 after 10 passes; sign-off: 0 routing violations, 0 DRC markers, LVS clean | fifth build and its sign-off run |
| Top setup at SS, routed, derated | 0 | -33.7 ps on 1,017 of 22,291 endpoints, all south inputs; output setup passes (-173.1 ps on `scan_out[1]` before); passes after the south window ECO | top, tenth build, sign-off checks without drc, b97997e; the ECO on it, 31c7270 (record "sve_top, south window ECO") |
| Top hold, every mode and corner | 0 | -29.7 ps at FF (334 endpoints, the south registers into the partitions' descriptor pins); SS passes (-5.5 ps before); after the south window ECO -1.47 ps at SS on one endpoint, FF passing, or after a further pass -3.27 ps at FF on 16, SS passing | the same runs |
| Top clock port skew and clock pin slew | at most 55.6 ps, 60 ps | both pass (pin slew 96.3 ps on 2 pins before) | the same run |
| Top IR drop | at most 1.6% | 1.01% (7.05 mV) with each partition drawing 75.65 mW, 618.28 mW in all | the same run |
| Top slew at SS | at most 90 ps | 7 pins over, all `rpt_data` output ports, worst 174.2 ps (76 pins, worst 345 ps before); passes after the south window ECO | the same runs |
| Top global and detailed routing | no overflow, no violation | 0 overflow; 0 violations after 23 passes, 548.5 mm | top, tenth build, b97997e |
| Partition starting utilization | 53% | 52.8% (65.0% after the tree, hold buffers and repair) | `port-floorplan`; rebuild |
| SLVT share of cells | at most 28% | 13.6% partition, 7.5% top, 13.2% of the whole block (routed) | layout figures on the final files of both levels |
| Partition cells (estimate) | about 24,000 at 128 services | 51,186 at 64 services (synthesis) | rebuild, ffba233 |
| Top cells (estimate) | about 14,000 | 20,870 (20,672 before the reset copies and kept broadcast registers) | `top-synth`, b97997e |
| Mutants caught, partition | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% (20 of 20); the survivor proved equivalent | `signoff run --only bench,coverage,mutants`, 6edf784 |
| Mutants caught, top | 85% of 30, 70% of 20 | 100% (30 of 30), 95% (19 of 20); the survivor proved equivalent | top's second whole sign-off run; `make mutant-proofs` |
| Line and branch coverage of the RTL | at least 90% of each | partition 100% of lines (617) and branches (233); top 99.8% of lines (989 of 991) and 99.8% of branches (409 of 410) | partition's second whole run; `function-top`, a1a374e |
| Sign-off of the partition | SIGNOFF PASS | FAIL with 25 checks passing (fifth build's whole run): the clock-pin slew failed, slew and the VSS drop open; the sixth build's checks without drc fail setup and leave slew and the VDD drop open | `signoff run signoff/sve_port.toml`, fifth build; sixth build, 9352796 |
| Scan shift through every chain | every `scan_out` repeats its `scan_in` | partition: 4 chains, 14,051 flops; top: 9 chains, 122,362 flops | `make scan-shift-port`, `make scan-shift-top` on the final databases |
| Clock trunks on their layers | M5 and M6 (partition), M6 and M7 (top) | 43 partition trunks leave them in the sixth build (23 of 350 in the fifth); 160 of 1,323 top trunks on the tenth top | `make clock-trunks`, sixth build and tenth top (b97997e) |
| Clock-path slew at every clock-tree pin, partition | at most 60 ps | 15 of 18,488 pins over at SS, worst 135.1 ps on the root's first branches; register pins 63.1 ps at worst (289 pins and 112.4 ps in the fifth build) | `make clock-slew STA_LEVEL=sve_port`, sixth build |
| Clock-path slew at every clock-tree pin, flat | at most 60 ps | 124 of 164,056 pins over at SS, 57 at TT, 48 at FF, worst 135.1 ps on each partition's first register branch (2,484 pins on the previous top) | `make clock-slew`, tenth top (b97997e) with the sixth partition (9352796) |
| Flat timing of the top with its partitions | 0 slack | setup -76.5 ps at SS (south inputs), +94.1 ps at FF; hold +23.5 ps at SS, -47.8 ps at FF (south registers into the partitions); -67.0, +109.7, -17.7 and -46.1 ps on the previous top | `make flat-timing`, tenth top (b97997e) with the sixth partition (9352796) |
| Sign-off of the top | SIGNOFF PASS | tenth build, checks without drc: FAIL with 19 passing; setup and hold at FF on the south inputs, slew on 7 output ports and levels open; drc last run on the previous tops (no V6 marker left, 50,966 in the first run) | `signoff run signoff/sve_top.toml --only ...` (all but drc, benches, record), b97997e |

Closed: the bench, coverage and the mutants at both levels (the survivors
caught by new tests or proved equivalent, `make mutant-proofs`), the
partition's equivalence, RTL comparison, gate-level bench, power and clock
pin slew, the top's clocks, the floorplan and scan check at both levels (the top's pin rule now follows the plan's scan pins, design review L19), `signoff --early`
at both levels, the scan shift simulation and the four-state reset
simulation. Open, each in [signoff/pending](signoff/pending) with its figure:
the partition's setup (-34.2 ps in the sixth build), slew (184 pins at SS)
and VDD drop (0.444%); the top's south inputs (setup and hold at FF), slew on seven output ports
and level check. Open among the project's own checks: the partition's clock-path slew
on the root's first branches, its clock insertion against the plan's budget,
the clock trunks that leave their layers, and flat timing, last measured on
an older top. The hand-off views are built by `make handoff` but not yet
committed, since no level is signed off. The partition is about twice the
planned size at the lowest accepted `SERVICES`, so the plan's sizes are
corrected in the plan (Sizes).

## RTL freeze

The RTL is frozen at commit ffba233 (first frozen at cca99ee; ffba233 keeps
each service's age in its own block, because synthesis had flattened the age
array so that the RTL comparison could pair none of its registers). Any later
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
| `make top-eco` | The south window ECO on the routed top against sign-off's own parasitics of its final database (`flow/scripts/top_south_eco.tcl`: the south taps delayed by the stages in the top's settings, hold buffers at the south endpoints, buffers on output ports over the slew limit), its nets routed with every other wire held, then a flavour pass on the new extraction and the final files again. `TOP_ECO=1` puts it ahead of `make top-bumps`; off by default, since no run of it has yet ended clean |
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
