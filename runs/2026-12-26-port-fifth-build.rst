sve_port, fifth build
=====================

The partition was built again from synthesis with the review's fixes at
their causes, all in one build (flow files of 7608a18 to a432624 and the
enable root of the commit after them; the scan-reorder change of 74eb39b
came after this build's tree stage and gave the same lines on the partition
when tried):

* the macro grid of the grid trial (own M5 straps over the macros, core M5
  straps moved to 4.5 um), for the IR-drop limit;
* a BUFx24 at the clock pin rooting the tree, its net repeated every 60 um;
* each clock gate and clone an ICGx8DC in LVT driving its registers
  directly (16 registers within 30 um), and the builder's extra buffer on
  the free registers' branch taken out;
* LVT clock buffers, for the top's insertion budget;
* one BUFx12f at the decoder driving each gate's enable branches;
* the flow's wire capacitance scaled to sign-off's extraction and a 20%
  slew and capacitance margin in every repair.

Tree and routing
----------------

.. list-table:: Stage figures (flow's view at WC and BC)
   :header-rows: 1

   * - Stage
     - Fourth build
     - Fifth build
   * - Placement
     - 55,907 cells, WNS +87 ps
     - 58,740 cells, WNS +52 ps
   * - Tree, after repair
     - 66,458 cells, WNS -0 ps, hold +9 ps
     - 66,585 cells, WNS -7 ps, hold +10 ps
   * - Gate enables' setup slack (996 gates)
     - worst -15.5 ps, median 146.6 ps
     - worst +67.5 ps, median 238.1 ps
   * - Global routing
     - 0 overflow
     - 0 overflow, 39.7% used
   * - Detailed routing
     - 0 violations after 13 passes
     - 0 after 10 passes, 57 min at 8 threads
   * - Slew violations after routing (flow's extraction, before and after the swaps)
     - 1,306 and 982
     - 283 and 228
   * - Insertion in the view at SS (min to max)
     - 364.2 to 467.5 ps
     - 278.2 to 372.3 ps

The first tree of this build still had the gates' enables as its worst
paths (-19 ps): hung on the decoder's own one-wide gate, a dozen branch
buffers had been buffered for slew as a chain of nine BUFx2, 360 ps at SS.
One BUFx12f at the decoder ahead of the branches removed them from the
worst paths, and the tree was built again.

Sign-off
--------

``signoff run signoff/sve_port.toml -j 7`` on the files of this build ended
``SIGNOFF FAIL sve_port (not signed off): 25 passed; failed: clocks, record;
open: ir, electrical``. The clock-pin slew was not on the pending list, and
the record failed on power (73.2 against 68.7 mW) and wire length (588 against
559 mm), which the rebuild moved; both figures were recorded again with
``--only power,routing --record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth build
     - Fifth build
   * - setup, worst (func, SS)
     - +6.7 ps
     - +15.3 ps
   * - hold, worst (FF)
     - +3.0 ps
     - +4.8 ps
   * - slew over 90 ps, SS / TT / FF
     - 1,071 / 65 / 43 pins
     - 228 / 111 / 92 pins
   * - IR drop, VDD / VSS
     - 0.86% / 0.82%
     - 0.39% / 0.42%
   * - clock-pin slew at TT
     - 51.7 ps
     - 103.0 ps, 63 of 14,051 pins over 60 ps
   * - DRC, routing, LVS, equivalence, RTL, gate-level bench
     - pass
     - pass

The slew violations left are mostly nets that routing detoured to three or
four times their span, some of them repair buffers that the repair after
global routing added and that were routed again only incrementally. A clone
enable whose driver stands 40 um away ran 156 um over M3 to M6 and ended at
262 ps. A hook after global routing that times the routes again and repairs
them (``flow/scripts/post_global_route.tcl``) took the global-route count
from 198 to 89 in its first round on this build's tree, in a trial run that
did not go on to detailed routing.

The clock-pin slew at TT regressed: the gates now drive their registers
directly, and their nets were routed on M3 and M4 where the estimate took
M5. One group 28 by 25 um across ran 118 um of wire with 94 vias and read
103 ps. Smaller groups, or one buffer level below each gate, must bring it
back under 60 ps.

The VSS drop is worst at a cluster of LVT clock buffers, not at the macros
any more.
