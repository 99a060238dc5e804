Runs
====

Each row is one run that decided something. Figures are at SS (WC) with the
derates and 35 ps of uncertainty for setup, and at FF (BC) for hold, from
placement parasitics, or from global routing where the stage says so.
Overflow and DRC counts come from global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - First placement, flat synthesis
     - sve_port
     - 2e22bea
     - placed
     - -234 ps
     - -69.7 ns
     - -3 ps
     - not run
     - not run
     - 9,043 um2
     - 2026-12-25-port-first-placement
   * - Placement timing repair
     - sve_port
     - 2e22bea
     - placed
     - -151 ps
     - -8.6 ns
     - 0 ps
     - not run
     - not run
     - 9,043 um2
     - 2026-12-25-port-first-placement
   * - Hierarchical synthesis
     - sve_port
     - 2e22bea
     - placed
     - -303 ps
     - -13.9 ns
     - -2 ps
     - not run
     - not run
     - 9,161 um2
     - 2026-12-25-port-timing-closure
   * - Restructured RTL
     - sve_port
     - a5762e8
     - placed
     - +60 ps
     - 0
     - -5 ps
     - not run
     - not run
     - 9,258 um2
     - 2026-12-25-port-timing-closure
   * - First placement with the partition's abstract
     - sve_top
     - e884cee
     - placed
     - -2,538 ps (scan ports), +28.8 ps (functional)
     - -9.7 ns
     - +2 ps
     - not run
     - not run
     - 6,052 um2
     - 2026-12-25-top-placement
   * - CI dry run, partition through placement
     - sve_port
     - 16db726
     - placed
     - +48 ps
     - 0
     - -6 ps
     - not run
     - not run
     - 9,331 um2
     - 2026-12-25-ci-dry-run
   * - Clock tree trial
     - sve_port
     - 16db726
     - clock tree
     - not judged
     - not judged
     - -46 ps after 12,295 hold buffers
     - not run
     - not run
     - +6.9%
     - 2026-12-25-port-cts-trial
   * - Clock tree, macros hung, chains by leaf
     - sve_port
     - 16db726 database, flow aaeea75
     - clock tree
     - +3.2 ps
     - 0
     - +8.5 ps after 6,074 hold buffers
     - up to 204 tracks demanded where 18 free
     - not run
     - 10,983 um2
     - 2026-12-25-port-route
   * - Clock gates cloned
     - sve_port
     - 16db726 database, flow a727724
     - clock tree
     - -14.0 ps
     - -69 ps
     - +8.9 ps after 5,202 hold buffers
     - up to 800 tracks demanded where 21 free
     - not run
     - 11,111 um2
     - 2026-12-25-port-route
   * - Tree without non-default rules
     - sve_port
     - 16db726 database, flow eee61c8
     - global route
     - +0.1 ps after repair
     - 0
     - +10 ps after 452 more hold buffers
     - 0
     - not run
     - see record
     - 2026-12-25-port-route
   * - Chain ends above the partitions
     - sve_top
     - e884cee RTL, flow 618a926
     - placed
     - +75.3 ps
     - 0
     - +1.8 ps
     - not run
     - not run
     - 6,051 um2
     - 2026-12-25-top-scan-ends
   * - Partition sign-off, first whole run
     - sve_port
     - 16db726 database, flow eee61c8, files of 7015a3c
     - sign-off
     - -70.2 ps
     - see record
     - pass
     - 0 opens, 0 shorts
     - 0 (258 rules)
     - 11,164 um2
     - 2026-12-25-port-signoff
   * - Enable branches, trial
     - sve_port
     - placed database of 281b043, flow 40103d2
     - clock tree
     - +0.4 ps (was -15.1 ps)
     - see record
     - see record
     - not run
     - not run
     - see record
     - 2026-12-25-port-rebuild
   * - Rebuild after the first sign-off
     - sve_port
     - RTL ffba233, flow 40103d2 to b5c90e1
     - global route
     - -4.4 ps
     - see record
     - +10.0 ps after 5,284 and 1,387 hold buffers
     - 0, 37.7% used
     - 0 after 13 passes
     - 11,290 um2
     - 2026-12-25-port-rebuild
   * - Rebuild, second whole sign-off run
     - sve_port
     - database of the row above, flavour swaps of 0448aec
     - sign-off
     - -9.3 ps, 3 endpoints
     - -18.7 ps
     - +3.8 ps
     - 14,762 minimum-area misses (patches lost)
     - 14,698 enclosure misses (the same cause)
     - 11,290 um2
     - 2026-12-25-port-rebuild
   * - Top, first tree
     - sve_top
     - e884cee RTL, flow b5c90e1
     - clock tree
     - -685 ps
     - -1,460 ps
     - -416 ps (not repaired)
     - not run
     - not run
     - 6,774 um2
     - 2026-12-25-top-first-pass
   * - Rebuild, third whole sign-off run
     - sve_port
     - kept routed database, swaps of 1c13ec8
     - sign-off
     - -46.3 ps, 12 endpoints
     - -213.9 ps
     - +3.8 ps
     - 0 opens, 0 shorts, 0 violations
     - 0
     - 11,290 um2
     - 2026-12-25-port-rebuild
   * - Top, first whole sign-off run
     - sve_top
     - routed first pass, files of 2e9b63c
     - sign-off
     - -810 ps
     - -22.2 ns
     - -587 ps
     - 0 routing violations
     - see record
     - see record
     - 2026-12-25-top-first-pass
   * - Project checks on the final files
     - both
     - partition of 1c13ec8, top of 2e9b63c
     - final
     - not measured (flat timing)
     - not measured
     - not measured
     - not run
     - not run
     - not run
     - 2026-12-26-layout-checks
   * - Fourth whole sign-off run
     - sve_port
     - third run's database with the swap pass against its own parasitics,
       files of b7cbe8e
     - sign-off
     - +6.7 ps
     - 0
     - +3.0 ps
     - 0 routing violations
     - 0
     - 11,290 um2
     - 2026-12-26-port-fourth-run
   * - Flat timing, parasitics attached
     - both
     - first top (2e9b63c) and third partition run, 630b339
     - final
     - -692.5 ps (SS, func)
     - see record
     - -664.6 ps (SS)
     - not run
     - not run
     - not run
     - 2026-12-26-layout-checks
   * - Top, own trunk, tree stage
     - sve_top
     - 3a53b72
     - clock tree
     - -48.0 ps (one gate enable)
     - -70.4 ps
     - -30.7 ps after 5,019 hold buffers
     - not run
     - not run
     - 7,267 um2
     - 2026-12-26-top-trunk
   * - Top, own trunk, global route
     - sve_top
     - 3a53b72
     - global route
     - -115.9 ps
     - -21.7 ns
     - -20.9 ps
     - 0, 11.62% used
     - not run
     - 7,267 um2
     - 2026-12-26-top-trunk
   * - Top, own trunk, second whole sign-off run
     - sve_top
     - 3a53b72
     - sign-off
     - -2.8 ps, 7 endpoints
     - -7.0 ps
     - -29.4 ps (SS), -25.6 ps (FF)
     - 0 after 17 passes
     - see record
     - 7,267 um2
     - 2026-12-26-top-trunk
   * - Buffer ECO after routing, trial
     - sve_port
     - b7cbe8e
     - routed copy, stopped in detailed routing
     - +2.4 ps (estimate)
     - not read
     - +5.2 ps (estimate)
     - not run
     - 45,918 at 90% of a pass
     - +1.4%
     - 2026-12-26-port-route-eco-trial
   * - Fifth build, tree trial and sign-off run
     - sve_port
     - a432624 and the enable root after it
     - sign-off
     - +15.3 ps
     - 0
     - +4.8 ps
     - 0, 39.7% used
     - 0 after 10 passes; DRC 0
     - 11,259 um2
     - 2026-12-26-port-fifth-build
   * - Top trunk in LVT, tree trial (partition insertion given as 305 ps)
     - sve_top
     - af2f242
     - tree
     - +4.5 ps (south inputs)
     - not read
     - +10.4 ps (SS), +6.4 ps (FF), south inputs
     - not run
     - not run
     - not read
     - 2026-12-26-top-trunk-lvt
   * - West column fenced, tree trial
     - sve_top
     - 74eb39b
     - tree
     - -10.5 ps
     - -21.9 ps
     - -15.1 ps
     - not run
     - not run
     - not read
     - 2026-12-26-top-west-column
   * - Top on the fifth partition's views, sign-off checks without drc
     - sve_top
     - 90a143c
     - sign-off checks (no sign-off)
     - -14.4 ps
     - -20.4 ps
     - -14.2 ps (SS), -17.9 ps (FF)
     - 0
     - 0 after 12 passes; DRC not run
     - 7,451 um2
     - 2026-12-26-top-fifth-views
   * - Sixth build, sign-off checks without drc
     - sve_port
     - 9352796
     - sign-off checks (no sign-off)
     - -34.2 ps
     - -90.7 ps
     - +0.05 ps
     - 0, 725.5 mm
     - 0 after 16 passes; DRC not run
     - 11,633 um2
     - 2026-12-26-port-sixth-build
   * - Top grid at the partitions' current, trial
     - sve_top
     - 6edeab6
     - floorplan, grid analysis
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - 2026-12-26-top-grid-trial
   * - Buffer ECO after routing, trial
     - sve_port
     - 7f50d56
     - ECO on the routed database, detailed routing not converged
     - +6.7 ps (repair's own view)
     - not read
     - +5.1 ps (repair's own view)
     - not run
     - 9,689 after 7 passes, not converged
     - not read
     - 2026-12-27-port-route-eco
   * - Top on the sixth partition's views and the new grid, sign-off checks without drc
     - sve_top
     - 94525f6
     - sign-off checks (no sign-off)
     - -22.2 ps (inputs), -173.1 ps (``scan_out[1]``)
     - -4.9 ns
     - -5.5 ps (SS), -24.6 ps (FF)
     - 0
     - 0 after 22 passes; DRC not run
     - 7,464 um2
     - 2026-12-27-top-new-grid
   * - Top tree and global-route trials (scan chain ends, leaf reach, slew on the routes)
     - sve_top
     - e72daaf
     - tree; global routes for the slew round
     - -5.9 ps (tree, placement estimate); -154.6 ps (global routes, after the slew round)
     - -25.2 ns (global routes)
     - -19.8 ps (tree, before the south ECO)
     - not read
     - not run
     - not read
     - 2026-12-27-top-tree-trials
   * - Seventh build, placement density 0.55
     - sve_port
     - 744074c
     - global routes
     - -313.7 ps
     - -141.5 ns
     - +8.3 ps
     - 0, 738.4 mm
     - not run
     - 11,551 um2 (tree)
     - 2026-12-27-port-seventh-build
   * - Sixth build routed again from its global routes, after the repair stage
     - sve_port
     - 744074c
     - routed, the flow's repair after routing
     - -14.6 ps (flow's extraction)
     - not read
     - -16.4 ps (flow's extraction)
     - 0, 42.1% (stage's own global routing)
     - 0 after the last pass, 627.5 mm; DRC not run
     - not read
     - 2026-12-27-port-sixth-regrt
   * - Top from synthesis with the tree-stage fixes
     - sve_top
     - b57cdc1
     - global routes; detailed routing killed for memory
     - -126.9 ps (global routes)
     - -19.7 ns (global routes)
     - -8.4 ps (global routes)
     - 0, 626.2 mm
     - 27 in the thirteenth pass, not finished
     - 7,493 um2 (tree)
     - 2026-12-27-top-tree-trials
   * - Sixth build routed again, whole sign-off run
     - sve_port
     - 6fa6016
     - sign-off
     - -14.6 ps
     - -29.2 ps
     - -15.2 ps (FF, 11 scan links)
     - not read
     - 1 marker (V1.S.2)
     - not read
     - 2026-12-27-port-sixth-regrt
   * - Route ECO keeping untouched wires, on the sixth build routed again
     - sve_port
     - 02d1b1d
     - detailed routing, stopped in pass 1
     - +5.5 ps (stage's own view before routing)
     - not read
     - +5.0 ps (stage's own view)
     - not read
     - 75,668 after pass 0
     - not read
     - 2026-12-27-port-route-eco
   * - Top with one core reset register per partition
     - sve_top
     - not committed (first change)
     - global routes
     - -77.4 ps
     - -29.0 ns
     - -10.7 ps
     - 0
     - not run
     - not read
     - 2026-12-27-top-reset-copies
   * - Top with the core reset copies of b97997e
     - sve_top
     - b97997e
     - global routes
     - -148.5 ps (a scan link); -25.9 ps on functional paths
     - -14.5 ns
     - -6.9 ps
     - 0
     - 0 after 23 passes, 548.5 mm
     - 7,541 um2 (tree)
     - 2026-12-27-top-reset-copies
   * - Top, tenth build (L15 to L18 fixes), sign-off without drc
     - sve_top
     - b97997e
     - sign-off
     - -33.7 ps (south inputs)
     - -21.55 ns
     - -29.7 ps (FF); SS passes
     - 0
     - 0 routing violations; drc not run
     - 7,633 um2
     - 2026-12-27-top-tenth-build
   * - Partition, buffer ECO routed with the other wires held
     - sve_port
     - sixth build's files (9352796)
     - ECO, detailed routing of 545 nets
     - +6.7 ps (the stage's own view)
     - not read
     - +5.1 ps (the stage's own view)
     - not read
     - 6,570 violations after two passes, stopped
     - not read
     - 2026-12-27-eco-held-routing
   * - Top, buffer ECO routed with the other wires held
     - sve_top
     - tenth build's files (b97997e)
     - ECO, detailed routing in rounds
     - -5.8 ps (the stage's own view)
     - not read
     - -2.1 ps (the stage's own view, FF aged)
     - not read
     - 4 to 6 violations left per round; fourth round stopped at 27 (memory)
     - not read
     - 2026-12-27-eco-held-routing
   * - Flat timing, tenth top with the sixth partition
     - flat
     - b97997e, 9352796
     - sign-off netlists and parasitics
     - -76.5 ps (south inputs)
     - -66.2 ns
     - -47.8 ps (FF); SS +23.5 ps
     - not run
     - not run
     - not read
     - 2026-12-27-eco-held-routing
   * - Top, flavour swaps against sign-off's parasitics, hold floor -5 ps
     - sve_top
     - tenth build's files (b97997e)
     - sign-off without drc, stopped after slack
     - -30.0 ps (804 endpoints)
     - -15.9 ns
     - -29.7 ps (FF); -4.3 ps (SS)
     - not run
     - routing check passes
     - not read
     - 2026-12-27-eco-held-routing
   * - Partition, global router's layer adjustments 0.45 / 0.35 / 0.25 / 0.15 / 0.10
     - sve_port
     - cc54465, settings on the command line
     - sign-off checks without drc
     - -2.38 ps (2 endpoints)
     - -3.7 ps
     - -0.42 ps (FF, one scan link)
     - 0
     - 0 after 10 passes
     - not read
     - 2026-12-28-port-layer-adjustments
   * - Partition, layer adjustments 0.55 / 0.45 / 0.30 / 0.15 / 0.10
     - sve_port
     - cc54465, settings on the command line
     - global routing
     - not read
     - not read
     - not read
     - 192 after 30 extra iterations, failed
     - not run
     - not read
     - 2026-12-28-port-layer-adjustments
   * - Top, south window ECO, second attempt
     - sve_top
     - tenth build's files (b97997e), 31c7270
     - ECO, held routing, sign-off checks without drc
     - passes
     - 0
     - -1.47 ps (SS, one endpoint); FF passes
     - not run
     - routing check: 5 corner-spacing markers
     - not read
     - 2026-12-28-top-south-eco
   * - Top, south window ECO, markers' nets routed again and flavour pass
     - sve_top
     - tenth build's files (b97997e), 31c7270 and this record's commit
     - ECO, held routing, sign-off checks without drc
     - passes
     - 0
     - -3.27 ps (FF, 16 endpoints); SS passes
     - not run
     - routing check passes; drc not run
     - not read
     - 2026-12-28-top-south-eco
   * - South window ECO, fourth and fifth passes (the top's build)
     - sve_top
     - c3c4e5c
     - routed, sign-off checks without drc
     - pass
     - 0
     - pass
     - 0
     - 0 markers
     - see record
     - 2026-12-28-top-flow-eco
   * - make top-eco's steps on the tenth top, two marker rounds (``top24c``)
     - sve_top
     - c3c4e5c
     - ECO, held routing, sign-off's layout checks without drc
     - +4.15 ps
     - 0
     - +0.34 ps (FF)
     - not run
     - routing check: 6, 3, then 0 markers
     - not read
     - 2026-12-28-top-flow-eco
   * - Whole sign-off run, partition's sixth build
     - sve_port
     - df9ef26
     - routed, signoff run (whole)
     - -34.2 ps
     - 90.7 ps on 4 endpoints
     - +0.05 ps
     - 0
     - drc: 1 V1.S.2 marker; routing 0
     - 11,633 um2
     - 2026-12-28-whole-runs
   * - Whole sign-off run, top's current build
     - sve_top
     - df9ef26
     - routed, signoff run (whole)
     - +0.51 ps
     - 0
     - +0.011 ps (SS)
     - 0
     - drc: the partition's marker in partition 5; routing 0
     - see record
     - 2026-12-28-whole-runs
   * - Partition on the mended RTL, full global routes after the repairs
     - sve_port
     - e9de6be
     - routed, ECO stage against sign-off's parasitics
     - -55.5 ps
     - 673.1 ps
     - -18.0 ps
     - 0
     - router 0 after 23 passes
     - 11,797 um2
     - 2026-12-29-port-mended-rtl
   * - Partition with the outline fixed at RTL freeze, whole sign-off run
     - sve_port
     - 0216d1e
     - routed, signoff run (whole)
     - -18.9 ps
     - 18.9 ps
     - -24.3 ps (FF)
     - 0
     - drc 3 of 3; router 0 after 17 passes
     - 11,689 um2
     - 2026-12-30-port-fixed-outline
   * - Trial B: setup margin 50 ps, clock groups split above 30 um
     - sve_port
     - scratch settings on 0216d1e
     - global route
     - +27 ps after the tree
     - 0 after the tree
     - +9 ps after the tree
     - 163
     - not run
     - 12,039 um2 after the tree
     - 2026-12-30-port-fixed-outline
   * - Trial C: write address and enable registers on the gates' tree
     - sve_port
     - scratch settings on 0216d1e
     - routed, signoff run --only slack,electrical,clocks,ir
     - +7.0 ps
     - 0
     - -22.9 ps (FF)
     - 0
     - router 0 after 15 passes
     - 11,687 um2
     - 2026-12-30-port-fixed-outline
   * - Top on the partition with the fixed outline
     - sve_top
     - 0216d1e
     - routed (flow's report); ECO stage stopped
     - -39 ps
     - 55 ps
     - -41 ps
     - 0
     - router 0 after 41 passes
     - 7,916 um2
     - 2026-12-30-port-fixed-outline
   * - Partition with the enables launched early, whole sign-off run
     - sve_port
     - ab76e05
     - routed, signoff run (whole), SIGNOFF OPEN
     - +7.0 ps
     - 0
     - -22.9 ps (FF)
     - 0
     - drc passes; router 0 after 15 passes
     - 11,687 um2
     - 2026-12-30-early-launch-hold-eco
   * - Partition hold ECO on that build
     - sve_port
     - ab76e05
     - ECO routing, stopped (DRT-1231 after three retries)
     - not read
     - not read
     - -41.9 ps in the edit's session, 235 buffers
     - not run
     - 76,515 after pass 1
     - not read
     - 2026-12-30-early-launch-hold-eco
   * - Top on the partition with the enables launched early
     - sve_top
     - ab76e05
     - routed (flow's report)
     - -14 ps
     - 26 ps
     - -38 ps
     - 0
     - router 0 after 22 passes
     - 7,786 um2
     - 2026-12-30-early-launch-hold-eco
   * - That top after its ECO stage (two marker rounds, no flavour pass)
     - sve_top
     - f946e56
     - routed, signoff run --only (no drc)
     - -12.9 ps
     - 1.62 ns
     - -6.9 ps (FF)
     - 0
     - sign-off routing: 1 corner spacing marker
     - not read
     - 2026-12-30-early-launch-hold-eco
   * - Partition built from the checkout, whole run
     - sve_port
     - 29485f7
     - routed, signoff run
     - +11.1 ps
     - 0
     - -32.8 ps (FF)
     - 0
     - router 0 after 14 passes; sign-off drc and routing pass
     - 11,690 um2
     - 2026-12-31-rebuild-from-checkout
   * - Top on that partition's views, clock tree
     - sve_top
     - 29485f7
     - clock tree (flow's report)
     - -19 ps
     - 72 ps
     - -20 ps
     - not run
     - not run
     - 7,802 um2
     - 2026-12-31-rebuild-from-checkout
   * - Top from a clean checkout, ``make signoff`` on two other machines
     - sve_top
     - 2514376
     - routed, whole run (only the items failing outside the pending list read)
     - not read
     - not read
     - not read
     - not read
     - not read
     - 8,095 um2
     - 2026-12-31-top-ring-clock-record
   * - Top on the placed partition's views, the ring clock's port net
     - sve_top
     - 2514376
     - clock tree (flow's report)
     - -89 ps
     - -2.21 ns
     - -493 ps
     - not run
     - not run
     - 8,743 um2
     - 2026-12-31-top-ring-clock-record
