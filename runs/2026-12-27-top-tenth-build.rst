sve_top, tenth build: the fixes of L15 to L18 routed and signed off without drc
================================================================================

The top built from synthesis on b97997e (the core reset copies, run record
"sve_top, core reset copies") with the scan chain ends (L15), the leaf reach
(L16), the kept broadcast registers (L17) and the slew repair on the global
routes, on the sixth partition's views, was routed and taken through
sign-off's checks without drc. Flow: ``build/flow10``, 8 threads to the
tree, 6 for global and detailed routing; then promoted to the flow's top
folder for sign-off. Layout picture: ``runs/pictures/sve_top_tenth_6_final.png``.

Routing
-------

Global routing: 0 overflow (11.9% of the resources used), 20 minutes with
the slew round. Detailed routing: 0 violations after 23 passes (17,663
after the first, 59 from the eleventh to the twelfth, 0 in the last),
548.5 mm of wire, 501,074 vias, 1 h 53 min with the flavour swaps, 28.3 GB
at its peak. The flavour swaps after routing, on the flow's extraction: in
setup -69.1 ps, hold -42.8 ps, 8 slew violations; out setup -28.3 ps, hold
-42.8 ps, 7 (7,254 cells to SLVT for setup, 7,155 given back for hold, 371
slowed for hold).

Sign-off
--------

``signoff run signoff/sve_top.toml -j 6 --only
lock,design,size,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,equiv,rtl,goals``
(drc, the benches, coverage, mutants, gatesim and the record not run), on
the partition's own run of power, lvs and routing on the sixth build
(``signoff run signoff/sve_port.toml --only power,lvs,routing``, all pass,
75.65 mW).

.. list-table::
   :header-rows: 1

   * - Check
     - Previous top (sixth partition's views, new grid)
     - This top
   * - setup, functional, SS
     - -22.2 ps, 395 endpoints (south inputs)
     - -33.7 ps, 1,017 of 22,291 endpoints, 21.55 ns in all: every one a
       south input (``desc_data[17]`` to
       ``gen_port[0].u_south.port_desc_data[17]``)
   * - output setup
     - -173.1 ps on ``scan_out[1]`` (L15)
     - passes
   * - hold, SS
     - -5.5 ps, 202 endpoints
     - passes
   * - hold, FF, both modes
     - -24.6 ps, 427 endpoints
     - -29.7 ps, 334 of 22,207 endpoints, 3.82 ns in all: the south
       registers into the partitions' descriptor pins
       (``gen_port[5].u_south.port_desc_data[35]`` to ``gen_port[5].u_port``)
   * - slew over 90 ps, SS / TT / FF
     - 76 / 35 / 33 pins, worst 345 ps
     - 7 / 6 / 5 pins, worst 174.2 ps at the output port ``rpt_data[113]``
   * - clock-pin slew at TT
     - 96.3 ps on 2 of 9,954 pins (L16)
     - passes (the run's clock slew figure 35.8 ps); the clocks check's
       other items pass as before
   * - IR drop
     - 1.01% (VDD), 0.99% (VSS)
     - passes, 1.01% (7.05 mV); each partition at 75.65 mW, 618.28 mW in all
   * - levels
     - open: the partition's run partial
     - open: the partition's run partial (power, lvs, routing)
   * - goals
     - not run
     - error on ``bench_port_rate_mdps``: the bench was left out of this
       run, so the figure was not measured; the die-area goal passes
   * - equiv, rtl, crossings, structure, design, size, placement, grid,
       macros, parasitics, corners, power, routing, lvs, sdc, constrained,
       exceptions
     - pass
     - pass

The run ended ``SIGNOFF FAIL sve_top (not signed off): 19 passed; failed:
slack, clocks, goals; open: electrical, levels``. slack and clocks failed on
the setup and hold misses above and because two pending rows had nothing
left under them (output setup and clock-pin slew); both rows are removed.

The south window. The worst setup path starts at ``desc_data[17]``, whose
input delay counts from a register of the merge in the north strip
(0.786 ns of clock insertion, then 0.722 ns of external delay), and passes
six hold buffers (about 0.17 ns) that the south hold step put there for the
fast corner. The same paths at FF and the south registers' paths into the
partitions need those buffers. This is the insertion budget of design review
finding 1, and no change of this session touches it: setup lost 11 ps and
hold at SS now passes, so the window moved rather than opened; which change
moved it was not isolated. The scan chain ends (L15) and the slew repair on the global
routes show at sign-off: output setup passes and slew fell from 76 to 7
pins, all now on ``rpt_data`` output ports. Each of those ports' last
buffer stands about 100 um from its pin along the north edge
(``place20099``, a BUFx6f, 99.5 um west of ``rpt_data[113]``; ``place20080``
114.8 um from ``rpt_data[117]``; read from the final database), so the port
drives a long wire besides the SDC's 10 fF; not yet mended. The worst paths are in
``runs/excerpts/sve_top_tenth_setup_SS.txt`` and
``runs/excerpts/sve_top_tenth_hold_FF.txt``.

Not run: drc (it is most of a top run's time and was last clean in the
windows that it ran, on the previous top), the benches, coverage and
mutants of this netlist's RTL at sign-off (run alone on b97997e: bench 16
of 16, coverage 7 of 7, mutants 2 of 2), gatesim, the record, and the
project's layout checks (flat timing, clock-path slew, clock trunks) on
this top.
