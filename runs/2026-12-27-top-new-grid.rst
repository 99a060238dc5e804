sve_top on the sixth partition's views and the new grid
=======================================================

The top was built again from synthesis on the sixth partition build's
views, LEF and GDS, with the grid sized for the partitions' current (M7
straps every 5.4 um over the partitions, M8 1.6 um at 5.4 um, M9 2.0 um at
6.667 um; run record "sve_top power grid at the partitions' current, a
trial"), flow files of 7f50d56 and 94525f6, 8 threads.

Tree stage
----------

The tree stage first stopped in the scan reordering::

    [ERROR FLW-0930] scan_reorder: chain 6 does not end on scan_out[6]

The chain from partition 6 ran from the west column's window broadcast
(``u_window_broadcast.done_chain[7]``) to port 6's south row through 35
repeaters that placement repair had put on the link, one more than the link
search followed (32). The search now follows 64 (7f50d56), and the stage
ran through. The south ECO then read, in the flow's sessions at the tree
stage:

.. list-table::
   :header-rows: 1

   * - South paths (1,032 endpoints)
     - Before the ECO
     - After it (455 hold buffers taken out, 184 swapped)
   * - hold at FF
     - +7.6 ps
     - +3.2 ps
   * - hold at SS
     - +15.0 ps
     - +9.6 ps
   * - setup at SS
     - -14.1 ps (455 failing)
     - +2.0 ps

The window left for routing is about 5 ps on the setup side and 3 ps on the
hold side, narrower than the 30 ps that routing took from it on the fifth
partition's views.

Routing
-------

Global routing: 0 overflow, 11.9% of the resources, 628.2 mm, 2 min 13 s.
Detailed routing: 0 violations after 22 passes, 546.6 mm, 88 minutes.

The repair after routing first crashed in OpenSTA (``sta::PathExpanded``)
in its new hold pass, which swapped a cell between two reads of paths; it now
reads every path of a pass before any swap (94525f6), and was run again
alone from the routed database that the stage keeps. In the flow's own
extraction it read, before its swaps, setup -164.8 ps, hold -38.0 ps and
179 slew violations. The worst setup path runs from port 1's south-row
register ``gen_port[1].u_south.port_desc_data[36]`` through about 30
repeaters to ``scan_out[1]`` on the north edge, in functional mode against
the half-period output budget: the reordered chain 1 ends on a south
register (design review L15). After 7,057 cells were given the SLVT flavour
(2,770 given back for hold), 473 slowed for hold and 77 slew drivers
swapped, the stage's report read hold -36.9 ps and 75 slew violations; its
worst setup figure, -1479.0 ps from ``worst_slack``, is not on any path of
its own ``report_checks`` listing (worst -164.7 ps) and was not explained.

Sign-off checks
---------------

``signoff run signoff/sve_top.toml -j 6 --only
lock,design,size,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels``
on these files, after ``signoff run signoff/sve_port.toml --only power`` on
the sixth partition (no sign-off at either level; drc, equiv, rtl, the
benches and the record were not run). It ended ``SIGNOFF FAIL sve_top (not
signed off): 16 passed; failed: ir, slack, clocks; open: electrical,
levels``.

.. list-table::
   :header-rows: 1

   * - Check
     - Top on the fifth partition's views
     - This top
   * - setup, worst (func, SS)
     - -14.4 ps, 5 endpoints
     - -22.2 ps on the south inputs, 395 endpoints (``desc_data[655]`` to
       port 5's south row); outputs -173.1 ps on 3 endpoints
       (``scan_out[1]``, L15)
   * - hold, worst (SS / FF)
     - -14.2 / -17.9 ps
     - -5.5 ps, 202 endpoints / -24.6 ps, 427 endpoints (port 5's south
       row into the partition's descriptor pins)
   * - slew over 90 ps, SS / TT / FF
     - 88 / 30 / 28 pins
     - 76 / 35 / 33 pins, worst 345 ps at ``wire63464/A``
   * - clock-pin slew at TT
     - pass
     - 96.3 ps at ``u_window_broadcast.win_number[103]/CLK``, 2 of 9,954
       pins
   * - power (TT, workload)
     - 598.9 mW, each partition at its own run's 73.21 mW
     - 13.17 mW: the partitions counted at zero, since no run of the
       partition's own had judged this GDS (``levels``: "no run of its own
       has judged this GDS"); a run with ``--only power`` does not count
   * - IR drop
     - 3.90% / 4.14%
     - passes, but with the partitions at zero the figure says nothing of
       the grid at their current; see below
   * - grid, routing, lvs, crossings, placement, macros, sdc, constrained,
       exceptions, corners, parasitics, structure, design, size, lock
     - pass
     - pass

The worst paths are in ``runs/excerpts/sve_top_setup_SS.txt``,
``sve_top_hold_SS.txt`` and ``sve_top_hold_FF.txt``. The south window that
the tree left (about 5 ps of setup and 3 ps of hold) was again taken by
routing. Hold at SS is nearer (-5.5 ps against -14.2) and at FF further
(-24.6 ps against -17.9) than on the fifth partition's views; the new
flavour swaps for hold (473 cells) ran on the flow's own extraction, which
read -36.9 ps after them. The clock-pin slew is new: two registers of the west column's
window broadcast. The scan-out path is L15.

The grid at the partitions' current
-----------------------------------

``signoff run signoff/sve_port.toml --only power,lvs,routing`` on the sixth
partition (all three pass; the run says PARTIAL), then ``signoff run
signoff/sve_top.toml --only power,ir,levels`` on this top. Sign-off now counted
each partition with its run's 75.65 mW (618.4 mW in all), and read::

    VDD  Worstcase IR drop: 7.05e-03 V   (1.01%)
    VSS  Worstcase IR drop: 6.90e-03 V   (0.99%)

against the top's 1.6%. The ir check failed only because the pending row for
the drop was no longer needed, and the row was removed. With the partition's
own 0.444% (VDD, sixth build) the summed drop is 1.45%, under 2%. ``levels``
stays open: the partition's run on this GDS is partial.

Not run: drc, flat timing, the top's clock and trunk checks, and sign-off of
the partition on whose views this top was built.
