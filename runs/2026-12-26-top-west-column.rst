Top west column fenced
======================

After placement the top's west column, which the plan gives to the ring
master and the window sequencer beside the west ring pins, was nearly empty
(5.5% of its fence used). Its fence was an inclusive region that guided
global placement only, released afterwards because the detailed placer's
improvement passes moved 67 fenced cells out of it and failed (DPL-0008,
DPL-0033). The cause was the fence's edge, 518.5 sites from the core edge:
the legalizer rounded it inward and the improvement passes counted the cut
site as inside. With both edges on the site grid the same steps passed. The
old fence also held only the column's 857 registers, since synthesis
flattens the top. By connectivity the column's modules hold 2,293 cells and
445.6 um2.

The fence (``flow/scripts/top_fence.tcl``) now takes the registers and their
logic, is sized from their area at 53% utilization plus a quarter for
resizing, stands on the site grid and is exclusive, and it stays through
detailed placement. The column narrows from 30.24 to 10.37 um, the partition
row moves 19.87 um west, channels stay 8.21 um, and the east strip grows to
23.98 um. ``core_clk`` stays at the middle of the north edge.

Every tree stage on a fenced placement then crashed with signal 11 in
``repair_design``, right after the scan reorder removed its 7,833 link
buffers, and the same floorplan placed without the fence crashed the same
way. The reorder destroyed those buffers in the database directly, while the
resizer still held their pins in its own list of drivers from an earlier
call in the stage. The reorder now removes them through the resizer
(``remove_buffers``), after estimating the wires again. The partition's tree
stage gave identical lines with the old and the new script.

.. list-table:: Tree stage, placement parasitics (run on the fourth run's partition views, partition insertion given as 305 ps)
   :header-rows: 1

   * - Figure
     - Without the fence
     - Fenced
   * - Fenced cells inside and outside the fence
     - (released)
     - 2,137 and 0
   * - Column use
     - 6.5% after placement
     - 28.3%
   * - Whole top, setup at WC
     - -20.6 ps
     - -10.5 ps
   * - South inputs, setup at SS and FF
     - +4.5 and +191.5 ps
     - +3.7 and +192.1 ps
   * - South inputs, hold at SS and FF
     - +10.4 and +6.4 ps
     - +10.9 and +6.7 ps

The row's shift lengthened the core reset's buffered route from one
``core_reset_n`` register to the south strip's far end (632 to about 850
um), and placement read -65.3 ps there. The tree stage's setup repair took
it to +20.8 ps, but the one-cycle reset paths keep almost no margin (port 7
at -1.0 ps fenced, +1.1 ps without the fence). Not run: routing and sign-off
of the fenced top.
