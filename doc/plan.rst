Nabeul-SVE plan
===============

Nabeul-SVE is the Y.1564 service verdict engine of an 8-port carrier Ethernet
analyzer. For every received test frame the port's MAC sends a 128-bit
descriptor. The engine meters the frame again against the two-rate,
color-aware bandwidth profile of its service, keeps statistics for each
service over a window, and at each window boundary checks every service
against its thresholds and sends one verdict record per service to the host.

The block is built on ASAP7 with OpenROAD-flow-scripts as one hardened
partition, ``sve_port``, placed eight times, and a top, ``sve_top``. A
partition holds everything that belongs to one port and runs on
``core_clk`` alone. The top holds the ring master, the window sequencer,
descriptor distribution, the record merge and every clock-domain crossing.
The signals, formats and registers are in the interface document;
this document is the specification of the behaviour
behind them.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock
     - 900 MHz (1.111 ns) at SS, 0.63 V, 100 C
   * - Ring clock
     - 100 MHz, asynchronous to the core clock
   * - Descriptor rate
     - one per port every two core cycles, 450 million per second
   * - Services per port
     - ``SERVICES``, set in ``rtl/common/sve_pkg.sv`` (range 64 to 128)
   * - Macros per partition
     - six fakeregfile_128x64 (1R1W) and two fakeram7_128x64 (single port)
   * - Record rate
     - one record per core cycle on the north stream

Partition pipeline
------------------

Descriptors enter an 8-entry input FIFO. The FIFO depth covers the credit
round trip, which is 6 core cycles through the partition's edge registers,
the top's south and credit registers and the sender, so a sender that
always has a descriptor keeps the port at one descriptor every two cycles.

An issue stage starts one operation per cycle at most. An operation is a
descriptor, a sweep step, a read-back, or a descriptor and a sweep step on
the same service riding together. Descriptors are issued at most once every
two cycles. Two operations on the same service are never issued in adjacent
cycles. Descriptors have priority, and the sweep and read-back use the cycles
that descriptors leave. A sweep step whose service is also the next
descriptor's waits for that descriptor and rides with it, so the sweep never
costs the live path a cycle. Sweep steps are at least four cycles apart,
because the verdict pipeline shares one multiplier between its three checks,
so a sweep takes at least ``4 * SERVICES`` cycles. Eight partitions then
offer two records per cycle, twice what the north stream takes.

A read-back of tables 3 to 7 waits until every descriptor that had reached
the partition when the request arrived has issued, and holds newer
descriptors until it issues itself. Each read-back can therefore delay the
port's next descriptor by up to two cycles. A read-back of the service that
the next descriptor carries takes that descriptor's slot, and no FIFO makes
up a slot while descriptors arrive at the issue rate. With one such
read-back every 300 cycles, about the most that the ring carries, the port
takes 447 million descriptors per second (9,933 in 20,000 cycles).
Read-backs of other services cost nothing.

Each operation passes these stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P1
     - Presents the service to the profile macro. Forms the elapsed time from
       the service's last refill time, taken from the youngest older operation
       in flight that meters a frame of the same service, else from the
       service context.
   * - P2
     - Takes the profile (249 ps into the cycle with the macro derate), decides
       whether the descriptor is accepted, and starts the product of elapsed
       time and CIR.
   * - P3
     - Completes the CIR product and starts the EIR product in the same
       multiplier, which descriptors two cycles apart leave free.
   * - A
     - Presents the service to the read port of each 1R1W macro, reads the
       service context registers, completes the EIR product, and forms the
       caps and the forwarding selects for stage B.
   * - B
     - Takes the macro words, replaces every word and context field that an
       older operation in stage D or one cycle past D has written, and
       refills the buckets.
   * - C
     - Decides the color, debits the bucket, updates the statistics, the
       sequence state and the context.
   * - D
     - Holds the new words in the registers that drive the macros' write
       ports, the context write and the forwarding paths.

A sweep step continues from stage C into the verdict pipeline, which forms
the checks over four stages and writes the record into the record FIFO.

Every read of a word or a context field sees every earlier write to it.
Because two operations on one service are at least two cycles apart, the
only older operation on the same service that stage B can meet is in stage
D or has just left it, so one forwarding source per word suffices. The
fakeregfile's behaviour on a read and a write of one entry in the same cycle
is never relied on. The result is exactly that of executing the operations
one at a time in issue order.

Service context
^^^^^^^^^^^^^^^

Per-service state that does not fit the macros stays in flip-flops, each
service's group behind its own clock gate.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Core reset
     - Use
   * - last refill time
     - 32
     - unchanged
     - receive timestamp of the last metered frame
   * - previous green FTD
     - 32
     - unchanged
     - FTD of the last green frame, for FDV
   * - previous FTD valid
     - 1
     - 0
     - the previous green FTD holds a value
   * - FDV maximum
     - 32
     - unchanged
     - largest FDV of the open window
   * - window start
     - 32
     - 0
     - cycle count at which the service's window opened
   * - fresh
     - 1
     - 1
     - no frame metered since reset
   * - provisioned
     - 1
     - 0
     - a profile has been written
   * - age
     - 2
     - 0
     - aging periods since the last refill, saturating at 3

Fresh services
^^^^^^^^^^^^^^

Core reset sets every fresh bit and touches no macro. While a service is
fresh, every operation on it takes the statistics words, the FDV maximum and
the sequence state at their start values, and ignores what the macros hold.
Only a metered frame clears the fresh bit. That frame takes its buckets as
full, takes its own sequence number as expected (so it counts no loss), and
writes every word, so that the macros hold valid state from then on. A sweep
step on a fresh service closes a window of start values and leaves the
service fresh.

Provisioning
^^^^^^^^^^^^

A profile write sets the provisioned bit and takes effect for descriptors
issued after the write. A descriptor is rejected, and counted in the port's
rejected counter, when its service index is ``SERVICES`` or more, its
reserved bits are not 0, its service is not provisioned, or its profile's
enable bit is 0. A rejected descriptor is still issued, to keep the order of
the counters simple, but changes no service state.

Metering
--------

Tokens are counted in units of 2^-12 byte (Q20.12), in 32 bits. A bucket
size of ``CBS`` in the profile is ``CBS * 2^18`` tokens. A rate of ``CIR`` in
the profile earns ``2 * CIR`` tokens per ns. A frame of ``L`` bytes costs
``L * 2^12`` tokens.

Refill
^^^^^^

For a metered frame with receive time ``t`` on a service whose last refill
time is ``r``, the elapsed time is ``e = (t - r) mod 2^32`` ns. The buckets
``Tc`` and ``Te`` are refilled as follows (all values exact, with no
rounding).

* If the service is fresh, or its age is 3, then ``Tc = CBS * 2^18`` and
  ``Te = EBS * 2^18``.
* Otherwise ``Tc' = min(Tc + 2 e CIR, CBS * 2^18)``. The committed overflow
  is ``Oc = Tc + 2 e CIR - Tc'``. Then ``Te' = min(Te + 2 e EIR + k Oc,
  EBS * 2^18)``, where ``k`` is the coupling flag.

The last refill time becomes ``t`` and the age becomes 0 for every metered
frame, whatever its color. A refill amount is saturated at 2^33 tokens
before it is added, which changes no result because every cap is below
2^32.

Color decision
^^^^^^^^^^^^^^

With ``ca`` the color-aware flag and ``c`` the input color:

1. If (``ca = 0`` or ``c = green``) and ``L * 2^12 <= Tc'``, the frame is
   green and ``Tc' -= L * 2^12``.
2. Else if (``ca = 0`` or ``c`` is not red) and ``L * 2^12 <= Te'``, the frame
   is yellow and ``Te' -= L * 2^12``.
3. Else the frame is red and neither bucket is debited.

Aging
^^^^^

The elapsed time is 32 bits wide, so a service that is idle for 2^32 ns
(4.29 s) or longer would see a wrapped elapsed time. To avoid this, a
counter in each partition counts ``age_period`` core cycles (port register
2), and at each end of the period every service's age is incremented,
saturating at 3. A metered frame sets its service's age to 0 in stage D,
through the context write, and wins over an increment in the same cycle. A
frame takes the age as it stands when the frame reaches stage B, so an older
frame of the same service still in flight counts as having cleared it. A
frame whose service has age 3 takes both buckets as full. The period counter
compares with ``age_period`` by ``>=``, so a lower value takes effect at
once and a write does not restart the count.

Because a frame reads the age in stage B and clears it two cycles later, the
increments in between are lost. Counted between the stage B of two frames of
one service, the refill is therefore exact for an idle time of up to
``2 * age_period + 3`` cycles, and both buckets are full beyond
``3 * age_period + 2`` cycles. In between, the phase of the period counter
decides. For example, with ``age_period`` 1, CIR 0, CBS 1 and EBS 0, a
64-byte frame empties ``Tc``, and a second 64-byte frame of the service is
red if it reaches stage B 4 or 5 cycles later, and green from 6 cycles on (9
at ``age_period`` 2, 12 at 3). For the refill to be correct,
``2 * age_period`` cycles must be at least the longest fill time of any
profile (``CBS * 64 / (CIR * 2^-11)`` ns, likewise for EBS), and
``3 * age_period + 3`` cycles must be less than 2^32 ns. The reset value of
2^30 cycles (1.19 s) accepts fill times up to 2.38 s and keeps 3.58 s below
4.29 s. The aging runs on the core clock alone and is independent of windows
and of the report stream.

Statistics
----------

Every metered frame updates the statistics of its color. The widths and
start values of the words are in the interface document.

.. list-table::
   :header-rows: 1

   * - Statistic
     - Update
   * - green frames, green bytes
     - +1 and +L for a green frame, saturating; saturation sets the window's counts_saturated flag
   * - yellow frames, yellow bytes
     - +1 and +L for a yellow frame, saturating, with the same flag
   * - red frames
     - +1 in the port's red counter for a red frame
   * - FTD minimum, maximum
     - ``min`` and ``max`` with the green frame's FTD; start values all ones and 0
   * - FTD sum
     - + FTD for a green frame, modulo 2^64
   * - FDV maximum
     - for a green frame with a valid previous green FTD ``p``, ``max`` with ``|FTD - p|``, the difference of the two as unsigned numbers (not modulo 2^32)
   * - previous green FTD
     - set to the FTD of every green frame, and marked valid
   * - expected sequence, lost, reordered
     - as below, for every metered frame

The FTD of a frame is ``(rx_time - tx_time) mod 2^32`` ns. The previous
green FTD and its valid bit carry across windows, so the FDV of the first
green frame of a window compares it with the last green frame of the window
before.

Sequence numbers are checked for every metered frame, whatever its color,
because the generator numbers frames across colors. With ``s`` the frame's
number and ``x`` the expected one, ``d = (s - x) mod 2^32``:

* ``d = 0``: in order, ``x = s + 1``.
* ``0 < d < 2^31``: ``d`` frames were lost, ``lost += d`` (saturating), ``x = s + 1``.
* ``d >= 2^31``: the frame is late, ``reordered += 1`` (saturating), ``lost``
  is decremented if it is not 0, and ``x`` stays.

The expected sequence number carries across windows. ``lost`` and
``reordered`` start each window at 0.

A saturating counter stops at its largest value, so a counter that holds its
largest value at the sweep has saturated. The record's counts_saturated flag
is set when any green or yellow frame or byte counter holds its largest
value, and loss_saturated when ``lost`` or ``reordered`` does.

Window sweep
------------

The window sequencer in the top counts ``window_length`` core cycles. When
the count ends, a boundary is due. The sequencer raises ``win_start`` with
the next window number in the same cycle at all eight partitions once every
partition's ``win_done`` is high, so a boundary that falls due during a sweep
starts the next sweep as soon as that one ends. Further boundaries that fall
due while one is pending are merged into it. The window number increments by
one for each ``win_start``, from 0 after reset, and the first window of each
service after a core reset has number 0.

On ``win_start`` a partition drops ``win_done`` and walks its services from 0
to ``SERVICES-1`` with one sweep step each. A sweep step on service ``s``:

* reads the five statistics words and the FDV maximum (start values if
  fresh), the thresholds and the window start ``w``, at the cycle count
  ``n`` of its stage C;
* sends the record of the closing window, of length ``(n - w) mod 2^32``,
  numbered with the window number that the partition held before this
  boundary;
* writes the start values of the statistics (a masked write that keeps the
  expected sequence number and never touches the bucket state), sets the FDV
  maximum to 0 and the window start to ``n``.

When the step's service is also the next descriptor's, the two ride as one
operation: the words read close the old window and the frame is counted in
the new one. If that frame is the service's first, the record still shows
the service as fresh, because the closing window held no metered frame. A descriptor issued after the sweep step of its service counts
in the new window, and one issued before counts in the old one.

The sweep only issues a step when the record FIFO has room for it, counting
the steps still in the verdict pipeline. Only the sweep ever waits for the
report stream, never the live path. Host back-pressure therefore stretches
the windows of the services that are not yet swept, and their records show by
how much. ``win_done`` rises in the cycle after the last record enters the
record FIFO.

Verdicts
^^^^^^^^

With ``G`` green frames, ``Y`` yellow frames, ``N`` lost, ``S`` the FTD
sum, ``V`` the FDV maximum, ``B`` green bytes and ``W`` the window length in
cycles:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - FLR
     - ``N * 2^24 <= FLR * (G + Y + N)``
   * - FTD
     - ``S <= FTD * 256 * G``
   * - FDV
     - ``V <= FDV * 256``
   * - IR
     - ``B * 1024 >= IR * W``

All products are exact. The checks of an inactive service are reported as 0.

Window length
^^^^^^^^^^^^^

Window lengths are counted in core cycles by a free-running 32-bit counter
in each partition, cleared by core reset, so every service's first window
starts at the reset. A record's length is correct while the window is
shorter than 2^32 cycles (4.77 s), so keep ``window_length`` at 2^31 cycles
or less and the host's stalls short of the rest.

Floorplan
---------

The partition's outline is fixed at RTL freeze: 113.616 by 192.240 um
(21,842 um2), whose core of 111.456 by 190.080 um the synthesized cells
(about 8,800 um2 at ``SERVICES`` = 64) and the eight macros (2,408 um2)
filled to 53%, with the planned aspect of about 145 to 85 (height to
width). The floorplan generator (flow/floorplan.py) lays out that outline
and fails if the synthesized netlist would start above 55% in it. The top's
outline, 1,005.264 by 225.180 um, is fixed the same way.

The macros stand in two columns along the west and east edges with their pins
facing the logic, so the west column is mirrored. From south to north they
follow the data flow: the profiles and bucket state low, where descriptors
enter, then the counters and the delay words, and the sequence word and the
thresholds high, next to the sweep and the north edge. A strip of 5 um at
each macro's pin edge is kept at half density for the hold buffers that the
macros' pins need. Descriptor pins are on the south edge and every other pin
on the north edge, with ``core_clk`` at the middle of the north edge. The
partition routes on M1 to M6. Its grid has M1 and M2 rails and M5 and M6
straps, and the M6 straps are its supply pins.

The top is one row of the eight partitions, port 0 at the west end, with
channels of 8 um between them. A south strip of 8 um holds the south register
row beneath each partition, a north strip of 20 um holds the merge tree, the
configuration pipeline, the window broadcast and the north output registers,
and a west column of 30 um holds the ring master, the crossing and the window
sequencer. With the partitions above, the die is about 1,005 by 225 um. The top
routes signals on M1 to M7 and carries power on M8 and M9. Over each
partition, M7 straps every 5.4 um join its M6 supply pins, with 21 V6 cuts
at each crossing, to M8 straps of 1.6 um at the same pitch, each pair of
which lies over a row of the partition's pins. M9 straps are 2.0 um wide
every 6.667 um. The eight partitions draw about 73 mW each, and the grid
is sized for that current, not for the top's own 13 mW.

Supply bumps stand on a 40 um grid for each rail, the VSS grid offset from
the VDD grid by half a pitch in both directions, so that a 16 um VDD pad
covers three M9 straps and a VSS pad two.
Sign-off feeds each rail at points 4 um apart on every M9 strap of the rail
under each of its pads (flow/scripts/bump_sources.py writes them from the routed
top). Static IR drop is shared between the levels: 0.4% of the supply inside
a partition and 1.6% on the top's grid.

Clocking
--------

``core_clk`` enters at the middle of the north edge of the top. Its trunk is
an H-tree on M6 along the north strip, with a drop above each partition's
clock pin, and a copy of it along the south strip for the south registers.
Both hang from a root in the middle channel, halfway between the strips, by
equal branches. A single M7 drop across a partition to the south strip would
be about 190 um of unrepeated wire, whose transition at the far end exceeds
the 60 ps clock limit at SS, and M7 has no legal width between 1x and 5x;
the channel can take repeaters. The taps below the drops (the top's free
registers and clock gates of each column, and the south registers) are
delayed by short buffer chains until their registers meet the partition's
own insertion delay, which its timing view gives, so that the top's
registers and the partitions' registers are clocked together. Inside a
partition the trunk runs on M5 and M6 from the pin at the middle of the
north edge. Every flop is RVT, because it ages least. Clock buffers and
clock gates are LVT, because the insertion delay sets the south inputs'
window (Clock insertion budget below), and LVT takes about a fifth off each
stage for one point more of aging derate. The macros' clock pins hang on the
register tree, so that the stage-B budget carries no skew between a separate
macro tree and the registers. Clock gates sit at the leaves: one for each
service's context group, one for each FIFO entry and for the captured request
and response registers.

Inside a partition a BUFx24 beside the clock pin drives the tree, so the pin
sees one input over a short wire, and its net to the tree is repeated every
60 um. A service's context registers lie wherever their data paths place
them, across the whole context area, so a single gate for all of them would
need a tree across the partition. Before the tree is built, each gate is
therefore cloned once for every group of at most 16 registers within 30 um,
all clones sharing the gate's enable. A group wider than 40 um of
half-perimeter is split once more, and its parts share one enable branch. Each gate and clone is an ICGx8DC in
LVT and drives its group directly, with no buffer below it, because a
buffered group put the gate's clock 230 ps ahead of its registers' and left
the enable path that much short of a period. A gate's clock now arrives one
gate delay, about 40 ps at SS, ahead of its registers'. ICGx8DC drives 30 fF
with 48 ps of transition at SS, which sets the group's size. The span is set
by the wire: a net that clocks registers is routed on the signal layers, and
on M2 to M4 its resistance dominates. In the fifth build every group wider
than 45 um of half-perimeter was routed over 90 to 140 um of wire and read 66
to 112 ps at its registers at SS, while none under 40 um read over 60 ps. Each
gate and clone takes its enable through a buffer of its own at the enable's
driver, rather than from one net through all the clones. The tree builder
gives the free registers a tree of their own below one extra buffer at the
root. That buffer is taken out, so that free and gated registers are clocked
together at the same depth. The registers that launch the gates' enables and
the context array's read addresses (the pipe's context write address and
enable, sweep and read address registers, 26 in all) hang instead from the
nearest leaf of the gates' tree: after routing, the gates' tree clocks the
gates about 135 ps at SS before the register tree clocks the pipe, and an
enable decoded across the whole array needs that part of the cycle. The tree is built without non-default rules,
because the double-spacing rules kept global routing from converging. The
global router gives M5 and M6 to every clock net that clocks no register,
and the signal layers to the nets that do (the gates' own nets and the
tree's leaves). Clock buffers that would share a supply rail within one M5
strap pitch are moved apart along their rows, because a pair of LVT buffers
stacked on one rail set the partition's worst static drop.

``ring_clk`` enters on the west edge and clocks only the ring station and the
ring side of the crossing in the west column.

A clock trunk is every clock net above the last buffer level, that is, a
clock net that drives no register or macro clock pin directly. The nets into
clock gates are trunks. A trunk's wires run on M5 and M6 in a partition and
on M6 and M7 at the top, with one exception, its pin connections. A pin
connection is the via stack and access wire at one of the net's pins, and it
may lie on any layer if the wire stays within 2.0 um of that pin's shape.
The router climbs from a pin to the trunk layers within one or two routing
tiles of 0.57 um, and 2.0 um leaves room for the access point that it picks
beside the pin. Every other wire of a trunk on another layer is a miss, a
detour included. ``make clock-trunks`` writes the report of the routed
levels and fails on a miss.

Clock insertion budget
----------------------

The south inputs are timed from the mean clock arrival X of the top's
registers to a south register, and the derates (late 1.09 to 1.12 and early
0.95 on cells at SS, 1.05 and 0.95 on wires) apply to the whole insertion on
both sides, because launch and capture share no clock path in that budget.
The spread between launch and capture therefore grows with X. At SS, with
the late arrival of the reference register M and the early arrival of the
south register L, and the data path D from the pin to the register:

* setup needs D at most 1,111 - 722 - 35 - t_su - (M_late - L_early), about
  354 - 25 - 0.17 X ps
* hold needs D at least 10 + t_h + (L_late - M_early), about 14 + 0.19 X ps
  early, and a buffered path is 1.15 times slower late than early at SS and
  2.1 times slower at SS than at FF, where hold is read unaged.

Both hold at once while X is under about 810 ps at SS. The tree stage of the
top with its own trunk and the partition's rebuilt tree gave these shares and
X = 708.5 ps, with the window open by 39 ps (run record "Top clock trunk in
LVT"). The budget is therefore:

.. list-table::
   :header-rows: 1

   * - Part
     - At SS
     - At FF
   * - Partition, clock pin to its registers (mean)
     - at most 330 ps
     - at most 200 ps
   * - Top trunk, clock port to a partition's clock pin
     - at most 490 ps
     - at most 300 ps
   * - Mean arrival X of the top's registers
     - at most 750 ps (the window closes at about 810)
     - about 420 ps

Each figure is the late arrival of the clock's rising edge with the derates
applied, as the timer reads it. ``make timing-figures`` reports the three
parts at each corner, the partition's both alone and inside the flat design,
and fails where one is over. The top balances its taps to the partitions'
mean insertion, so X follows
the sum of the two parts (X was 0.90 of it). What the window leaves after
the tree is closed by a hold ECO on the south inputs
(``flow/scripts/south_hold.tcl``), which adds BUFx2 stages at a register's D
pin by the hold miss at FF and the setup room at SS.

Budgets
-------

Each budget is the period less uncertainty, setup, the allowed skew of a port
register and OCV on the clock path that launch and capture do not share.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Left for logic and wire
   * - Stage B (bucket loop)
     - 1,111 ps less 35 uncertainty, about 40 setup, 249 macro read at the
       derated SS view and about 35 OCV on the unshared clock path
     - about 750 ps for the forward select, two adds and two caps
   * - South input to the south register
     - 1,111 ps less the 722 ps input delay, 35 uncertainty, 30 port-register
       skew and about 60 OCV on a 450 ps clock latency
     - about 230 ps for the pin buffer, about 10 um of wire and setup
   * - ``rpt_ready`` to the north output register
     - 1,111 ps less the 444 ps input delay, 35 uncertainty, 30 skew and
       about 60 OCV
     - about 540 ps to enable 129 flops and the skid buffer's pop
   * - Partition ports
     - every partition port is registered on both sides of the boundary, so
       each top-to-partition path is one flop-to-flop cycle, and the period
       is split in half at the pin
     - 555 ps on each side, of which the wire across a channel takes well
       under 100 ps

The late derates at SS are 1.09 for RVT, 1.10 for LVT, 1.12 for SLVT and 1.14
for the macros (10% for a typical-only view and 4% for aging), the early
derates 0.95 and 0.90, and the nets are derated by 5% both ways. At TT and FF
the late derates are 1.05, and 1.10 for the macros. At most 28% of the cells
may be SLVT.

Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^

Every partition port but ``core_clk``, ``scan_en`` and ``test_mode`` is
registered at the partition edge, and the top registers the other end, so
each path across the boundary is one cycle from flip-flop to flip-flop. The
partition's SDC gives each of these ports half of the period, 556 ps (5 ns in
scan shift), as its input or output delay, counted from the mean clock
arrival at the registers. The table gives what each side needs at SS with the
aged derates.

.. list-table::
   :header-rows: 1

   * - Term
     - Top to partition (ps)
     - Partition to top (ps)
   * - Clock to QN of the launching flip-flop (SDFHx1)
     - 73
     - 73
   * - Buffers and wire in the top, up to 100 um
     - 90
     - 90
   * - Pin buffer in the partition
     - 40
     - 40
   * - Setup of the capturing flip-flop
     - 42
     - 42
   * - Skew of the port registers to the mean, 30 at each end
     - 60
     - 60
   * - OCV on the unshared clock path, about 360 ps at a spread of 0.14
     - 50
     - 50
   * - Setup uncertainty
     - 35
     - 35
   * - Total
     - 390
     - 390

With the split at the pin, the top's side of an input (clock to QN, wire and
its half of skew and OCV, 218 ps) keeps 338 ps of its 556 ps, and the
partition's side (pin buffer, setup, its half of skew and OCV, and the
uncertainty, 172 ps) keeps 383 ps. For an output, the partition's side
(203 ps) keeps 352 ps and the top's side (187 ps) keeps 369 ps. Each level
keeps over 300 ps of its half, so a level that misses its half has a fault of
its own. Minimum delays are 0, so hold at the pins is checked against a
launch at the mean clock arrival.

Sizes
-----

The plan estimated 24,000 cells for the partition at 128 services and
14,000 for the top. The first synthesis gave 44,535 cells for the partition
at 64 services, the low end of the accepted range, and 20,672 for the top's
own logic. About 20,000 of the partition's cells are fixed (pipeline, the
two refill multipliers, the verdict pipeline, FIFOs and configuration), and
each service adds about 210, most of them the 130 context flip-flops and
their read multiplexers. ``SERVICES`` is therefore set to 64, and the
planned sizes are corrected to about 50,000 cells for the partition (50,483
after the timing changes, with the hierarchy that the flow keeps, and 51,186
with each service's age in its own block) and about
21,000 for the top, about 425,000 for the whole block. The size check of
sign-off holds each level to twice its corrected size, 102,000 cells for the
partition and 42,000 for the top, and each die to its outline at the freeze
(21,842 um2 and 226,366 um2).

The RTL was frozen at commit cca99ee. The first sign-off run of the routed
partition then called for one change (commit ffba233): synthesis had
flattened the unpacked age array into one vector named by bit index, so that
the RTL comparison paired none of its registers and failed the refill's
bucket registers that read it; the age is now a register of each service's
block, with the same behaviour. Any later change needs its reason from a
report, a review finding or a failing test, named in its commit.

At 53% starting utilization the partition's die is 113.616 by 192.240 um
(21,841 um2, with a core of 21,185 um2), and the top's die is 1,005.264 by
225.180 um (226,365 um2).

Top
---

Descriptor distribution
^^^^^^^^^^^^^^^^^^^^^^^

The south register row holds one 129-bit register (valid and descriptor) for
each port directly beneath its partition, and one credit register per port.
Each adds one cycle to the credit round trip.

Record merge
^^^^^^^^^^^^

Each partition has a 4-entry record FIFO. It holds one credit for each entry
of its input buffer in the top, which has 4 entries, so a partition receives
4 credit pulses after reset. It sends a record only while it holds a
credit. The top merges the eight streams in a tree of two-way round-robin
merges, with a registered stage and credit-based flow at each level. The root
feeds a two-entry skid buffer whose ready is registered, and the skid buffer
feeds the north output register, which is enabled directly by ``rpt_ready``.
The merge adds the port number in bits ``[127:125]``.

Configuration bus
^^^^^^^^^^^^^^^^^

The core side of the ring crossing masters a configuration bus. It checks
each request: a service table with an index of ``SERVICES`` or more, a write
to a read-only table, or a read with the all-ports bit gets status 1 without
reaching a partition. Port register 3 is served by the window sequencer.
Every other request is broadcast along the north strip in a register
pipeline, with a ``cfg_valid`` for the addressed partition. Each partition
answers with a one-cycle ``cfg_ack`` and ``cfg_rdata``, which are ORed along
a daisy chain back to the master. The master serves an all-ports write as
eight single writes in port order, so that two acknowledgements never meet in
the chain, and answers it when the eighth is done.

In a partition, profile and threshold accesses use a cycle in which no
operation reads that macro, and a read of tables 3 to 7 is issued as an
operation of the pipeline, so it sees every earlier descriptor.

Ring master
^^^^^^^^^^^

The station receives frames into a byte buffer, passes frames for other
stations on, and decodes requests for its own address. A request crosses
into the core domain through a four-phase handshake with held data: the ring
side holds the request and raises ``req``; the core side synchronizes it,
serves the request, holds the response and raises ``ack``; the ring side
synchronizes ``ack``, takes the response and lowers ``req``; the core side
lowers ``ack``. The data registers of the crossing are not reset. A reset
can end a handshake but never start one:

* While the core is in reset, as seen through a synchronizer in the ring
  domain, the ring side answers requests with status 2 without a handshake.
* Once the ring side sees a core reset, it abandons a handshake whose
  ``ack`` it has not yet seen. It lowers ``req`` (or never raises it) and
  answers status 2. The core side waits 64 cycles after its reset, so it
  finds ``req`` low and serves nothing, and a request answered with status 2
  is never carried out after the reset.
* After a core reset, the core side answers a ``req`` that has stayed high
  from its reset to the end of that wait with status 2, without serving it.
* After a ring reset, the ring side starts no request until it sees ``ack``
  low.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - every core register of the top and the partitions that has a reset
       value: FIFOs, credits, pipelines, sweep, merge, window sequencer, the
       core side of the crossing, the context fields listed above and the
       port registers
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring station, its buffer and the ring side of the crossing

Each reset is synchronized in its own domain by a two-stage synchronizer and
reaches the partitions through one more register in the top and one at the
partition edge. For the core reset that register in the top is one per
partition, beside the partition and its south stage, and one for the top's
own logic; all of them load the synchronizer's output in the same cycle. The minimum core reset covers the synchronizer, both edge
registers and the longest pipeline that the reset clears with margin, and
the ring reset covers its synchronizer and the station's registers.

While a reset passes its synchronizer and edge registers, the outputs go on
acting. Counted from the first rising edge that samples the reset low, they
can act for 3 ``core_clk`` cycles at the top's ``core_rst_n``, 1 cycle at a
partition's own ``core_rst_n`` and 2 ``ring_clk`` cycles at ``ring_rst_n``.
A credit pulse or a record taken in those cycles is valid.

A reset of one domain alone clears that domain only. During a core reset no
credit is returned, ``rpt_valid`` is low, ``desc_valid`` is ignored and ring
requests get status 2. During a ring reset ``ring_out_frame`` is low, the
ring passes nothing, and the core finishes any access that it has started.
The first cycle after either reset ends is a normal cycle: a descriptor sent
with a credit returned after the reset, and a ring frame arriving in that
cycle, are served.

Clocks and test
---------------

``core_clk`` runs at 1.111 ns and ``ring_clk`` at 10 ns, asynchronous to
each other. Clock gates are ICG cells behind the wrapper ``sve_clock_gate``,
with their test enable on ``scan_en``. Every flip-flop is a scan flip-flop,
so every reset is synchronous. In scan shift both clocks run at 10 ns.

Each partition has four scan chains. At the top, ``scan_in[p]`` runs through
partition p's four chains and then the top's own core flip-flops of that
column to ``scan_out[p]``, for p from 0 to 7. Chain 8 holds the ring-domain
flip-flops, so no chain mixes clocks.

The ends of chain p are on the north edge of the top, above partition p's own
chain pins, and the ends of chain 8 are on the west edge beside the ring
ports. ``scan_en`` and ``test_mode`` enter on the east edge. Inside a
partition the chains are stitched by location after placement and
reordered after the clock tree so that each chain passes the flip-flops of
one clock leaf in a row. A link between two leaves can then see their skew,
and it gets a hold buffer where it needs one.
