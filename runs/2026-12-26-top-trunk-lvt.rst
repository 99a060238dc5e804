Top clock trunk in LVT
======================

The routed top of the second whole run (3a53b72) missed the south inputs'
hold by 29.4 ps at SS and 25.6 ps at FF, and its trunk's 130 um segments ended
at up to 107 ps of clock slew. The cause of the first is the insertion delay:
the top's registers sat about 0.9 ns behind ``core_clk``, and the derates'
spread on that path, which launch and capture do not share in the port
budget, grew past the window that the 722 ps input delay leaves (plan, Clock
insertion budget). Three trunks were built on the placed top of that run,
each only to the tree stage with placement parasitics, and measured one
corner a session with the sign-off SDC in functional mode.

1. BUFx16f RVT every 90 um (68 um at a node), drops in BUFx24, taps balanced
   to the partitions' mean. The segment length holds the far end to 45 ps,
   three quarters of the limit, from the buffer's transition at SS (about
   5 ps plus 0.2 ps a um of wire) and M6's RC. Every trunk pin came under
   60 ps, but the trunk grew by 37 ps and the window closed further.
2. The same in LVT every 85 um (63 um at a node), with the tree builder's
   buffers below the taps in LVT too, and the partition's insertion given as
   305 ps, the figure of the partition's rebuilt tree by the estimate (its
   views were not yet written). This opened the window.
3. Hold ECO on the south inputs after the tree (``flow/scripts/south_hold.tcl``):
   the tree's own repair left 16 south inputs 2.1 ps short of setup at SS,
   because it judges hold at FF with the aged derates of SS. The ECO reads FF
   unaged and SS aged, removes or swaps hold buffers on paths short of
   setup and adds BUFx2 stages at the D pin of paths short of hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run's trunk
     - 1 (RVT, 90 um)
     - 2 and 3 (LVT, 85 um, ECO)
   * - Trunk delay to the partitions' pins, SS
     - 543 to 550 ps
     - 580 to 586 ps
     - 481 to 486 ps
   * - Mean clock arrival X of the top's registers, SS / FF
     - 880.9 / 489.1 ps
     - 908.4 / 500.0 ps
     - 708.5 / 421.7 ps
   * - Worst clock slew on the trunk, SS
     - 93.3 ps (24 of 72 pins over)
     - 48.9 ps
     - 52.2 ps (41.5 ps on the segments)
   * - South inputs, setup at SS / FF
     - -9.3 / +186.6 ps
     - +76.0 / +225.3 ps
     - +4.5 / +191.5 ps
   * - South inputs, hold at SS / FF
     - -33.0 / -17.9 ps
     - -137.7 / -64.3 ps
     - +10.4 / +6.4 ps
   * - Window, tighter condition
     - -16.3 ps
     - -38.6 ps
     - +38.8 ps

With the shares of the third tree, the window closes again at X of about
810 ps at SS. The tree stage's hold repair appeared to give up with about
2,000 buffers: its counter restarts at zero whenever it undoes one rejected
buffer, and the databases hold 3,778 hold cells where the log reported
2,070. It buffers no endpoint whose setup slack is below its whole hold
miss.

Not run: routing, sign-off, the project's clock-slew and flat-timing checks
and the TT corner on these trees. The partition's figure of 305 ps was given
to the balance by hand (``SVE_TRUNK_INSERTION_PS``), so the figures of the
third column must be measured again on the partition's rebuilt views. The
derivation is in the plan (Clock insertion budget).

The top was then placed again with its west column fenced and built to the
tree on the fifth partition's views (insertion 278.2 to 372.3 ps in the slow
view). The balance ended with 116 delay buffers and a spread of 31.2 ps, and
the south hold ECO read, at the tree stage in the flow's own sessions, hold
+5.4 ps at FF and +19.9 ps at SS and setup +9.9 ps at SS on the 1,032 south
input endpoints after swapping 1,264 hold buffers to LVT. Global routing
had no overflow. Its detailed routing and sign-off had not ended when this
record was written.

