Nabeul-SVE integration notes
============================

``sve_top`` is a hard block of 1,005.264 by 225.180 um on ASAP7, which you
place on the die as one piece. It holds the eight ``sve_port`` partitions in
one row, port 0 at the west end, and the top's own logic around them: the
south register row beneath the partitions, the record merge and the
configuration broadcast in the north strip, and the ring master, the
crossings and the window sequencer in the west column. Descriptors enter on
the south edge, verdict records leave on the north edge, the management ring
attaches on the west edge, and the supplies come from bumps above the block.
The block is not signed off yet (Open items).

Outline and pins
----------------

The outline is fixed at 226,365 um2, and each partition at 113.616 by
192.240 um (the plan, Sizes). The partitions stand above a south strip of
about 8 um and below a north strip of about 20 um (the plan, Floorplan), with
channels of 8.21 um between them (run record "Project checks on the final
layouts"). The west column was narrowed to 10.37 um of core and the east
strip is 23.98 um (run record "Top west column fenced"). In the top's current
build (the tenth, after its south window ECO) the partitions stand from
x = 12.528 um (partition 0's west edge) to x = 978.912 um (partition 7's east
edge) and from y = 10.26 to 202.50 um, in die coordinates read from its
database.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Ports
     - Pins
     - Layer
   * - south
     - descriptor buses
     - ``desc_valid[7:0]``, ``desc_data[1023:0]``, ``desc_credit[7:0]``
     - 1,040
     - M5
   * - north
     - report stream
     - ``rpt_valid``, ``rpt_data[127:0]``, ``rpt_ready``
     - 130
     - M5
   * - north
     - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - 2
     - M5
   * - north
     - scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - M5
   * - west
     - management ring
     - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``,
       ``ring_out_frame``
     - 18
     - M6
   * - west
     - ring clock and reset
     - ``ring_clk``, ``ring_rst_n``
     - 2
     - M6
   * - west
     - scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - 2
     - M6
   * - east
     - test controls
     - ``scan_en``, ``test_mode``
     - 2
     - M6

The 1,212 signal pins are placed by the floorplan generator. Port p's
descriptor pins (``desc_valid[p]``, ``desc_data[128p+127:128p]`` and
``desc_credit[p]``) lie beneath partition p, within its width. The report
stream is spread along the north edge in two halves, with ``rpt_valid``,
``rpt_ready``, ``core_clk`` and ``core_rst_n`` between them at the middle of
the edge. The ends of chain p stand on the north edge above partition p, and
those of chain 8 on the west edge beside the ring ports. The LEF gives every
pin's shape and position. The signals, formats and registers behind the pins
are in the interface document.

Sign-off times every input driven by a BUFx4_ASAP7_75t_R and every output
loaded with 10 fF. Drive each input at least as strongly and keep each
output's load at or below 10 fF, or time the difference in your own analysis.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``core_clk``
     - north, middle of the edge
     - 1.111 ns (900 MHz at SS, 0.63 V, 100 C)
     - 10 ns
     - the partitions, the south row, the north strip and the core side of
       the crossing
   * - ``ring_clk``
     - west
     - 10 ns
     - 10 ns
     - the ring station and the ring side of the crossing, in the west column

The two clocks are asynchronous to each other. At SS the block allows 60 ps
of transition on clock paths and 90 ps on data, from the clock pin on, so
drive ``core_clk`` and ``ring_clk`` at least as strongly as the
BUFx4_ASAP7_75t_R that sign-off puts at each clock pin. With that
driver, the top built from 2514376 has 92.42 ps at SS at
``clkbuf_0_ring_clk/A``, the input of the ring clock tree's root buffer.
That pin is a load of the ``ring_clk`` port's own net, so it is held to
the 60 ps limit of clock paths and misses it by 32.4 ps. The miss is on
the pending list (README, Status).

The top's ``core_clk`` trunk is an H-tree of buffers on M6 along the north
strip, with an M7 drop to each partition's clock pin and a copy along the
south strip fed down the middle channel, all from one root in the middle
channel (run record "sve_top with its own clock trunk"). The taps of the
top's own registers are delayed until their mean arrival meets the
partitions' insertion, so that the top's registers and the partitions' are
clocked together. Inside a partition the tree hangs from one BUFx24 at its
clock pin.

Insertion delay
^^^^^^^^^^^^^^^

The plan holds ``core_clk`` to an insertion budget, because the south inputs
are timed across the whole insertion and the derates' spread on it closes
their window at a mean arrival of about 810 ps at SS (the plan, Clock
insertion budget). Each figure is the late arrival of the rising edge with the
derates applied.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget at SS
     - Budget at FF
     - Latest figure
     - Measured on
   * - partition, clock pin to the mean of its registers
     - 330 ps
     - 200 ps
     - 359.0 ps at SS, 234.3 ps at FF, latest 416.2 ps at SS
     - fifth build, ``make timing-figures`` (run record "sve_port, fifth
       build")
   * - top trunk, ``core_clk`` pin to a partition's clock pin
     - 490 ps
     - 300 ps
     - 438 to 505 ps at SS
     - routed top of run record "sve_top with its own clock trunk", ``make
       timing-figures``
   * - mean arrival X of the top's registers
     - 750 ps
     - about 420 ps
     - 858.8 ps at SS
     - the same top

Sign-off reads the mean arrival at each level's port registers at every
corner:

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Port registers
     - SS
     - TT
     - FF
     - Run
   * - ``sve_port``, ``core_clk``
     - 422
     - 328.1 ps
     - 255.8 ps
     - 218.3 ps
     - sign-off run of run record "sve_port, fifth build"
   * - ``sve_top``, ``core_clk``
     - 1,174
     - 796.1 ps
     - 584.1 ps
     - 468.8 ps
     - second whole sign-off run (run record "sve_top with its own clock
       trunk")
   * - ``sve_top``, ``ring_clk``
     - 20
     - 288.1 ps
     - 207.2 ps
     - 164.9 ps
     - the same run

The fifth build's timing views give the partition's insertion as 278.2 to
372.3 ps at SS, 221.0 to 302.9 ps at TT and 186.2 to 263.2 ps at FF (run
record "sve_port, fifth build"). Over the whole block, from the ``core_clk``
pin to every register and macro clock pin, the insertion was 693.7 to
1,004.9 ps at SS on the top of the second whole run with the fourth build
(run record "Project checks on the final layouts").

A tree trial with LVT trunk buffers in 85 um segments, and the partition's
insertion given by hand as 305 ps, gave a trunk of 481 to 486 ps and X of
708.5 ps at SS and 421.7 ps at FF, which opened the south inputs' window by
38.8 ps (run record "Top clock trunk in LVT"). On the top's current build,
sign-off's clock check reads the mean arrival at the top's port registers
as 724.4 ps after the ``core_clk`` pin at SS, 540.8 ps at TT and 444.8 ps
at FF (run record "sve_top, south window ECO made by the flow"); its trunk
and X were not measured apart on that build. The budget's parts were not measured at TT, and on the routed top the
trunk and X were measured at SS only.

Balance your clock to ``core_clk`` against the insertion that the Liberty
view gives for the ``core_clk`` pin, because the port budgets below count
from the block's own mean arrival.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. Sign-off holds every port register within
55.6 ps of that mean and read 36.0 ps at SS (run record "sve_top with its own
clock trunk"). The delay in the table is your side of the path. An input
delay of 722 ps means that your data must reach the pin no later than 722 ps
after the mean arrival, and the block keeps the rest of the period. The
minimum delays are 0, so your data must not change before the mean arrival
either. If your launching or capturing register is clocked earlier or later
than that mean, the difference comes out of your side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Your side
   * - ``desc_valid``, ``desc_data`` (in)
     - ``core_clk``
     - ``func``
     - 722 ps input delay
   * - ``desc_credit`` (out)
     - ``core_clk``
     - ``func``
     - 722 ps output delay
   * - ``rpt_valid``, ``rpt_data`` (out)
     - ``core_clk``
     - ``func``
     - 500 ps output delay
   * - ``rpt_ready`` (in)
     - ``core_clk``
     - ``func``
     - 444 ps input delay
   * - ``ring_in_data``, ``ring_in_frame`` (in)
     - ``ring_clk``
     - ``func``
     - 5.0 ns input delay
   * - ``ring_out_data``, ``ring_out_frame`` (out)
     - ``ring_clk``
     - ``func``
     - 5.0 ns output delay
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - ``func``
     - half the period, 555.5 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - ``func``
     - half the period, 5 ns
   * - every port but the test controls and resets
     - its own
     - ``shift``
     - half of the 10 ns period, 5 ns
   * - ``scan_en``, ``test_mode``
     - none
     - both
     - held static within a mode (Test modes and scan chains)
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - both
     - asynchronous (Resets)

In the routed top of the latest sign-off checks every output met its
budget, and the south inputs missed by 14.4 ps of setup and by 14.2 ps (SS)
and 17.9 ps (FF) of hold (run record "sve_top on the fifth partition's
views"). The same endpoints had read +9.9 ps of setup at SS and +19.9 ps
(SS) and +5.4 ps (FF) of hold at the tree stage in the flow's own timing, so
routing took about 30 ps off each side of their window.

Derates and uncertainty
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT and FF
   * - late cell derate
     - RVT 1.09, LVT 1.10, SLVT 1.12, SRAM 1.14
     - 1.05, SRAM 1.10
   * - early cell derate
     - 0.95, SRAM 0.90
     - 0.95, SRAM 0.90
   * - net derate
     - 1.05 late, 0.95 early
     - 1.05 late, 0.95 early
   * - setup uncertainty
     - 35 ps on ``core_clk``, 300 ps on ``ring_clk``
     - the same
   * - hold uncertainty
     - 10 ps
     - 10 ps

The late derates at SS include aging, and hold at FF is unaged. The SRAM
derates cover the kit's typical-only SRAM views with 10% and aging with 4%,
so every timing figure through an SRAM is an estimate. The block's
constraints apply all of these at the corner that a session loads, by the
threshold voltage in each cell's name, and sign-off and the layout checks
time the block with them.

It has not been checked whether the Liberty views carry the derates, and a
timing model holds no clock uncertainty. Your chip constraints must therefore
apply the following.

* The uncertainties above on ``core_clk`` and ``ring_clk``, or your clocks'
  own where they are larger.
* The same derates on your own cells and wires at each port, so that both
  sides of a port are timed alike.
* OCV on the part of your clock tree that your registers and the block do not
  share.

Where you time the block flat from its netlists and parasitics, read its SDC
of each mode, which applies the derates itself.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - ``core_clk``
     - 16 ``core_clk`` cycles
     - every core register of the top and the partitions that has a reset
       value
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles
     - the ring station, its buffer and the ring side of the crossing

Both resets are active low and asynchronous. Each enters a two-stage
synchronizer of its own domain, and every register is reset synchronously,
because the kit's scan flip-flops have no asynchronous reset. Keep both
clocks running while a reset is asserted. The constraints bound each reset
port to one period of its clock before its synchronizer, counted from the
clock's edge, with no hold check.

No order is required. A reset of one domain alone clears that domain only,
and both may be asserted together. During a core reset no credit is
returned, ``rpt_valid`` is low, ``desc_valid`` is ignored and ring requests
get status 2. After it, each port returns 8 credits on ``desc_credit``, and
the core side waits 64 ``core_clk`` cycles before it serves a ring request.
During a ring reset ``ring_out_frame`` is low and the ring passes nothing.
The first cycle after either reset ends is a normal cycle.

A reset acts only once it has passed its synchronizer and edge registers.
Counted from the first rising edge that samples the reset low, the outputs
can go on acting for 3 ``core_clk`` cycles at ``core_rst_n`` and 2
``ring_clk`` cycles at ``ring_rst_n`` (1 cycle at a partition's own
``core_rst_n``). A credit pulse or a record taken in those cycles is valid.

Reset the descriptor sender with ``core_rst_n``. It must hold no credits while
the block is in reset and take its credits only from the pulses on
``desc_credit`` (the interface document, Descriptor flow control).

Test modes and scan chains
--------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``core_clk``
     - ``ring_clk``
   * - ``func``
     - 0
     - 0
     - 1.111 ns
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

Every flip-flop is a scan flip-flop. The clock gates take their test enable
from ``scan_en``, so every gated register shifts. No logic reads
``test_mode`` at present, and the constraints take both test controls as
constants of the mode. Change ``scan_en`` only between shift and capture, and
give it one 10 ns period to settle across the die.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ends
     - Clock
     - Contents
     - Length
   * - p = 0 to 7
     - ``scan_in[p]``, ``scan_out[p]``, north edge above partition p
     - ``core_clk``
     - partition p's four chains (3,513, 3,513, 3,513 and 3,512 flip-flops),
       then the top's core flip-flops of column p
     - 14,290 to 16,193 flip-flops
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``, west edge
     - ``ring_clk``
     - the ring-domain flip-flops
     - 559 flip-flops

The lengths were measured by ``make scan-shift-top`` on the top's first pass
to GDS, 122,362 scan flip-flops in all, where every ``scan_out`` repeated its
``scan_in`` (run record "Project checks on the final layouts"). The chains
are reordered after each clock tree, so the top's share of chains 0 to 7
moves with every build. Read each chain's length from the scan shift of the
database that you receive.

To shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks at
10 ns. Each ``scan_in`` and ``scan_out`` then has half of the period on each
side of the pin (Port budgets). Chain 8 shifts on ``ring_clk``, so time its
ends against that clock.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of the top's grid. Below them lie an M8 mesh, M7 straps that cross
each partition and join its M6 supply pins, and M1 and M2 rails in the
strips. The routed top of the latest records has M9 straps of 1.6 um with
one strap of each rail every 20 um, M8 straps 21.6 um apart and M7 straps
10.8 um apart. The flow now builds a grid sized for the partitions' current
(run record "sve_top power grid at the partitions' current, a trial"): M7
straps every 5.4 um over each partition with 21 V6 cuts at each crossing,
M8 straps of 1.6 um every 5.4 um and M9 straps of 2.0 um every 6.667 um.
The tenth top was routed on that grid; on its current build sign-off
reads a static drop of 0.949% (VDD) and 0.997% (VSS) against 1.6% (run
record "sve_top, south window ECO made by the flow").

The supply bumps stand on a 40 um grid for each rail, the VSS grid offset
from the VDD grid. Sign-off feeds each rail at five points 4 um apart on
every M9 strap of the rail under each pad. ``make top-bumps`` writes the
points again from each routed top, and ``make signoff`` runs it, so the map
is always that of the build signed off. The table gives the map that the
top's IR check read on its current build.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Columns of pads, centre x
     - Rows of pads, centre y
     - M9 straps under each pad, x
     - Feed points
   * - ``VDD``
     - 125 (25 columns by 5 rows)
     - 16.83 um, then every 40 um to 976.83 um
     - 20, 60, 100, 140 and 180 um
     - three, at 10.16, 16.83 and 23.49 um, then every 40.002 um
     - 1,875
   * - ``VSS``
     - 125 (25 columns by 5 rows)
     - 36.83 um, then every 40 um to 996.83 um
     - 40, 80, 120, 160 and 200 um
     - two, at 33.83 and 40.50 um, then every 40.002 um
     - 1,250

Place the package's supply bumps at these positions, or give sign-off the
chip's own bump map and run the top's IR check again.

IR drop
^^^^^^^

The static drop is shared between the levels, because their drops add. A
partition may drop 0.4% of the supply and the top's grid 1.6%, 2% per rail in
all. Sign-off's IR check runs at the power of the TT corner on a 0.7 V
supply.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Power in the analysis
     - Run
   * - ``sve_port``
     - 0.4%
     - 0.39% (2.7 mV)
     - 0.42% (2.97 mV)
     - 73.2 mW under the workload
     - sign-off run of run record "sve_port, fifth build"
   * - ``sve_top``
     - 1.6%
     - 3.90% (27.3 mV)
     - 4.14% (29.0 mV)
     - 598.9 mW, each partition at the 73.21 mW of its own run
     - run record "sve_top on the fifth partition's views", on the grid of
       the routed top

The plan allows each SRAM macro 2 mW. Sign-off adds 2 mW to each macro's own
Liberty power under the workload, as the partition's sign-off limits state, so
its IR check feeds a register file 6.99 mW and a single-port SRAM 4.56 mW (run
record "sve_port grid trial for the IR-drop limit"). The partition's grid is
held to that larger figure. At 2 mW a macro the fourth build's grid would have
read 0.30% (the same record). Of the partition's 73.2 mW the eight macros draw
51.0 mW in the fifth build's sign-off run. These powers, and the drops that
follow from them, are estimates, because the SRAMs' power is only what their
Liberty views and the added 2 mW state.

Earlier top runs gave the partitions no current (12.6 mW in all), and their
1.01% and 1.04% did not show what the grid carries. Once the partition's own
run on the same GDS was in place, sign-off counted each partition with its
power. The analysis draws a partition's current from the middle of each of
its M6 pin straps, so about half of the top's figure is the run along those
straps to the nearest M7 strap. On the floorplan, the grid now in the flow
read 0.783% (VDD) and 0.861% (VSS) by the same solver, which matched
sign-off within 0.2 mV on the routed top. Added to the partition's own share,
that would leave the block under 2%, but neither the top on that grid nor the
sum has been measured by sign-off.

Metal layers
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clock trunks
     - Supply
   * - ``sve_port``
     - M2 to M6
     - M5 and M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - ``sve_top``
     - M2 to M7
     - M6 and M7
     - M1 and M2 rails in the strips, M7 straps, M8 and M9 mesh, supply pins
       on M9

A clock trunk is every clock net above the last buffer level. Its wire may
leave the trunk layers only within 2.0 um of one of its pins (the plan,
Clocking). ``make clock-trunks`` writes the trunk report of each level and
fails on a miss. In the fifth build 23 of the partition's 350 trunks left M5
and M6, and on the routed top of the second whole run 109 of 1,358 trunks left
M6 and M7 (Open items).

The block uses every metal layer of the kit over its whole outline, M1 to M7
for its signals and clocks and M8 and M9 for its grid. Route chip signals
around the block and reach its pins at the edges. No track on M8 or M9 is
reserved for chip routing, and the obstructions of the LEF decide what a chip
router may use there.

Hand-off views
--------------

``make handoff`` writes the views of the top and of the partition into
``build/handoff/``, one file a level and, where it applies, a corner or a
mode, with the size and checksum of each large file beside them. ``make
handoff-views`` copies the small text views (LEF, Liberty, SDC and the trunk
reports) into ``views/``, where they are committed. The GDS, the netlists and
the parasitics stay in the build folder, because the repository holds no
layout, netlist or parasitics.

.. list-table::
   :header-rows: 1

   * - View
     - What it is
     - How you use it
   * - GDS
     - the routed top with the eight partitions' layouts merged in. The 64
       SRAM macros are empty cells, since the kit has no layout for them.
     - Merge it into the chip's GDS. Take the SRAM cells as black boxes in
       DRC and LVS, as sign-off does with their LEF pins.
   * - LEF
     - the abstract: outline, pins with their layers and shapes, supply pins
       and obstructions
     - Place the block and route the chip to its pins.
   * - Liberty at SS, TT and FF
     - the timing model of each corner, with the clock insertion on the clock
       pins and the arcs of every port
     - Time the chip at each corner with the uncertainty and derates above,
       and balance your clock tree to the insertion of ``core_clk``.
   * - netlists
     - the routed Verilog of the top and of the partition
     - Run chip LVS and gate-level simulation, and time the block flat.
   * - SPEF at SS, TT and FF
     - the parasitics of the top and of the partition, extracted by sign-off.
       The three corners' files are identical, since one set of RC rules
       serves every corner (run record "Wire RC of the flow against
       sign-off's extraction").
     - Time the block flat with its netlists.
   * - SDC of ``func`` and ``shift``
     - the block's constraints of each mode as sign-off reads them at SS, with
       the budgets, derates and uncertainties above
     - Read the block's side of every port, and time the block flat.
   * - clock trunk report
     - every clock trunk of each level, its wire by layer and whether it
       stays on its trunk layers
     - Check that the trunks use their assigned layers.

Open items
----------

The block is not signed off, because neither level has had a sign-off run
that ends SIGNOFF PASS. The sign-off configuration's pending list held these
rows when this was written (commit 1e31b28); the list itself gives each
row's full text, with its attempts.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Row
     - Figure and what limits it
     - Run record
   * - ``sve_port:slack:setup/*``
     - -34.2 ps at SS in functional mode on 4 of 30,078 endpoints in the
       partition's current (sixth) build; best -2.38 ps on 2 endpoints with
       the global router's layer adjustments, the partition's settings now.
       The clone enables and the context read multiplexer after routing,
       which flavour swaps no longer reach
     - "sve_port, sixth build"; "sve_port, global routes moved up: the layer
       adjustments"
   * - ``sve_port:electrical:slew/*``
     - 184 pins over 90 ps at SS, worst 476 ps; best 152 pins. Nets that
       detailed routing detoured to three to six times their span in the
       context array and the configuration block; their global guides are
       detoured already, and no repair after routing reaches them without
       routing again
     - the same, and "sve_top, south window ECO made by the flow"
   * - ``sve_port:ir:drop/*``
     - VDD 0.444% against 0.4% at SS, under the LVT clock buffers (0.447%
       and VSS 0.406% with the layer adjustments)
     - "sve_port, sixth build"
   * - ``sve_top:levels:sve_port``
     - no run of the partition has passed on the GDS that the top places;
       the partition must pass first
     - "sve_top, south window ECO made by the flow"
   * - ``clock-slew``
     - partition: 15 of 18,488 clock-tree pins over 60 ps at SS, worst
       135.1 ps on the root's first branches; flat: 124 of 164,056
     - "Routing of an ECO with the other wires held"
   * - ``timing-figures``
     - the partition's mean clock insertion 375.8 ps at SS and 252.0 ps at
       FF against the plan's 330 and 200 ps
     - "sve_port, sixth build"
   * - ``clock-trunks``
     - 43 partition trunk nets leave M5 and M6, mostly by short M4 pieces;
       160 of 1,323 on the tenth top leave M6 and M7
     - "Routing of an ECO with the other wires held"
   * - ``flat-timing``
     - on the tenth top before its south window ECO: setup -76.5 ps at SS
       on the south inputs, hold -47.8 ps at FF from the south registers
       into the partitions; not measured on the top's current build
     - "Routing of an ECO with the other wires held"

Besides these rows, both levels' whole runs fail drc on one V1.S.2 marker
inside the partition, the router's cut beside a clock gate's own V1 in its
CLK pin, seen at the top in partition 5 (run record "Whole sign-off runs of
the current builds"); no pending row covers it.

The top's setup, hold and slew rows left the list with its current build,
whose sign-off checks without drc, benches and record pass 21 checks and
fail only levels and goals (run record "sve_top, south window ECO made by
the flow"); its whole run passes 27 checks (run record "Whole sign-off runs
of the current builds"). Not measured on that build when this was written:
flat timing, clock-path slew and the clock trunks.

The hand-off views are built by ``make handoff``, which ``make signoff``
now runs before its sign-off runs. They have been built from the
partition's sixth build and from the top's ECO'd tenth build before its last
two passes, and are not committed, because neither level is signed off; the
views of release 1.0 will come from its ``make signoff``.
