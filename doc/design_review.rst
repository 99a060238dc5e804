Nabeul-SVE design review
========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below gives
the failing case, its severity, the fix that the plan now holds (or the reason
for none), and the bench run or flow run that covers it. Bench runs are named
by their ``+test=`` plusarg. A second reading of the plan added the cases
S1 to S6, all of which were fixed in the specification before the RTL was
written. Findings from the layout runs are listed last.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - R1
     - With all eight ports at full rate over 128 services, handing the old
       words of every unswept service to the sweep made 128 hand-offs per
       partition in 256 cycles, while the north stream drained only 32
       records per partition in that time. The live path had to stall or
       records were lost.
     - A window closes when the sweep's own operation reads the service.
       The sweep shares the pipeline, only the sweep waits for the record
       FIFO, and each record carries its actual window length.
     - ``services`` (many services across several boundaries, with random
       ``rpt_ready``) and ``workload`` (full rate on all ports across four
       windows)
   * - R2
     - The window clear set the expected sequence number and the FTD
       minimum to 0, so a loss-free stream counted a million lost frames and
       every later minimum read 0.
     - Masked clear to each field's start value (minimum all ones, expected
       sequence number kept, buckets never cleared), forwarded with the same
       mask.
     - ``metering`` (three loss-free windows with FTD above 0, minimum read
       back in each)
   * - R3
     - A descriptor between the sweep's read and its clear was counted in
       neither window, or twice.
     - The sweep's read and clear are one operation, its clear is
       forwarded, and a sweep step rides with a descriptor of the same
       service.
     - ``workload`` (the sweep meets a service that gets a descriptor every
       two cycles, every field of both records checked)
   * - R4
     - At full rate on one service, FDV was taken against the frame two
       back, so FTDs of 1 to 5 us gave 2 us.
     - The previous green FTD is forwarded from stage D into stage B like
       every context field.
     - ``metering`` (back-to-back green frames of rising FTD)
   * - R5
     - A core reset in mid-traffic cleared the FIFO without returning
       credits, so the port never got another descriptor.
     - The sender holds no credits in reset, and the partition returns one
       credit per FIFO entry after reset.
     - ``core_reset`` and ``reset_min`` (rate and credits after a reset in
       mid-traffic)
   * - R6
     - A random expected sequence number after power-up counted a billion
       lost frames, and a reset in mid-window carried old counts on.
     - A fresh bit per service, set by core reset, makes the first
       operations take start values. A provisioned bit keeps an unconfigured
       service from being metered.
     - ``core_reset`` and ``reset_min`` (first records after a reset in
       mid-window, ``reset_min`` from a random start state)
   * - R7
     - A service idle for 4.296 s saw 1 ms of elapsed time and colored good
       frames yellow and red.
     - An aging counter per service, advanced by a timer, takes the buckets
       as full before the 32-bit elapsed time can wrap (S2).
     - ``aging`` (timestamps jumping by more than 2^32 ns with a short
       aging period)
   * - R8
     - A host stall stretched a 1 ms window to 1.2 ms and a service at 90%
       of CIR passed its rate check.
     - Records carry their service's actual window length, and the rate
       check scales its threshold by it.
     - ``backpressure`` and ``aging`` (stalls longer than a window)
   * - R9
     - A core reset cleared the response register while the ring was
       taking it, so all zeros came back as valid data.
     - Four-phase handshakes with held, unreset data, so a reset can only
       end a handshake.
     - ``reset_read``, ``reset_write`` (each reset started in every cycle of
       a ring read and write), ``reset_min``
   * - R10
     - A partition saw the merge's ready one cycle late and sent a record
       that the merge had dropped.
     - Credit-based link from each partition.
     - ``backpressure`` and ``services`` (random ``rpt_ready``, every record
       once)
   * - R11
     - With two stages ahead of the loop, the 32 by 15 bit refill product
       had no room after the profile read.
     - Three stages ahead of the loop, with a register inside the
       multiplier.
     - Placed timing at SS (runs/)
   * - R12
     - A 125-bit partition record plus 3 port bits did not fit the 128-bit
       port, as first planned (131 bits).
     - 125-bit partition record, port number in bits 127 to 125.
     - Every run checks the port field of every record
   * - R13
     - One feed point per 40 um bump left the top no IR-drop share.
     - Feed points under each pad footprint, and a split of 0.4% in the
       partition and 1.6% at the top.
     - Signoff's ir at both levels (first full pass)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - R14
     - A registered ``scan_en`` made the partition shift one cycle late.
     - ``core_clk``, ``scan_en`` and ``test_mode`` are exempt from the edge
       registers.
     - Scan shift simulation through every chain (first full pass)
   * - R15
     - Service 200 with 128 services aliased onto service 72.
     - Such descriptors are rejected and counted, and such requests get
       status 1.
     - ``metering`` and ``ring`` (out-of-range indices)
   * - R16
     - M8 straps missed the partitions' horizontal M6 pins.
     - M7 straps cross each partition and join M6 to M8.
     - Signoff's grid and ir at the top (first full pass)
   * - R17
     - Budgets left out uncertainty, port-register skew and OCV on the
       unshared clock path.
     - Every budget derived with those terms, and the macros' clock pins on
       the register tree.
     - Placed timing at SS and ``signoff run --early`` at both levels. The
       routed top (run record "sve_top with its own clock trunk") shows the
       south budget's OCV term taken on a 450 ps latency where the top's
       registers sit about 0.9 ns behind the clock pin, balanced to the
       partitions' own insertion: its south inputs miss hold by up to
       29.4 ps, open

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - S1
     - A 64-bit word holding both the FTD sum and the FDV maximum left 32
       bits for the sum, which saturated after 859 frames of 5 ms, so a
       slow service passed its delay check.
     - The FDV maximum moved to the service context, and the sum has all 64
       bits (62 are needed for the longest window).
     - ``metering`` (sum of many 5 ms FTDs read back and checked)
   * - S2
     - Counting sweeps does not measure time: a stalled sweep filled an empty
       bucket after 1 us, and a 4.3 s stall wrapped the elapsed time.
     - Aging by a timer of its own (port register 2), independent of the
       sweep and of the report stream.
     - ``aging`` (wrap and a stall that must not fill buckets)
   * - S3
     - For descriptors X, Y, X two cycles apart, the second X read the last
       refill time before the first X wrote it and was credited 1005 ns
       instead of 5 ns.
     - Every context field, the last refill time included, is taken from the
       youngest older operation of the same service still in flight.
     - ``metering`` (X, Y, X and X, X with exact colors)
   * - S4
     - A registered ``rpt_ready`` could not control the north output, so a
       record was taken twice or replaced before it was taken.
     - ``rpt_ready`` enables the output register directly, and the skid
       buffer stands ahead of it.
     - ``backpressure`` (``rpt_ready`` dropping right after a transfer,
       output held while not taken)
   * - S5
     - A sweep before a service's first frame used up the fresh state, so
       the first frame was compared with a stale sequence number. A yellow
       first frame left the previous green FTD unset.
     - Only a metered frame clears the fresh bit, and a valid bit guards
       the previous green FTD.
     - ``metering`` (boundary before the first frame, yellow first frame)
   * - S6
     - A ring response and a frame for another station needed the ring
       output at the same time, and one of them was cut.
     - A 32-byte pass buffer holds frames while a response leaves, and a
       response starts only between frames with the buffer empty.
     - ``ring`` (pass-through frames during responses)

Findings from layout
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - L1
     - With all nine chain ends on the east edge of the top, chain 0 ran
       across the die. In functional mode ``scan_out[0]`` missed its budget
       of half a period by 2.54 ns after placement, and ``scan_in[0]`` by
       0.79 ns.
     - The ends of chain p moved to the north edge above partition p, and
       those of chain 8 to the west edge beside the ring ports.
     - The top's placement and sign-off timing runs, both modes
   * - L2
     - Serious. The top's registers sat about 0.9 ns behind ``core_clk``
       (partition 397 to 567 ps after its pin, the trunk about 490 ps before
       it), where the south budget was planned on about 0.45 ns. The
       derates' spread on that unshared path closed the south inputs'
       window: setup -2.8 ps, hold -29.4 ps (SS) and -25.6 ps (FF) at the
       top, and flat hold -46.1 ps at FF into the partitions' descriptor
       registers.
     - Insertion cut at its sources (L3 to L5) and LVT clock buffers at
       both levels, under a budget in the plan (Clock insertion budget) that
       the layout checks report per level. A scripted hold ECO closes what
       the window leaves on the south inputs.
     - Tree trial "Top clock trunk in LVT" (window open by 38.8 ps at a mean
       arrival of 708.5 ps); ``make timing-figures``; the top's next
       sign-off run. Tenth build's sign-off: setup -33.7 ps at SS, hold
       -29.7 ps at FF on the south paths; flat timing -76.5 ps and
       -47.8 ps. The hold ECO on the routed top (run record "Routing of an
       ECO with the other wires held") reads -5.8 ps and -2.1 ps in its own
       view; its held routing ended no round clean. Flavour swaps alone
       against sign-off's parasitics: setup -30.0 ps, but hold at SS then
       failed by 4.3 ps. The south window ECO of L21, which delays the south
       taps on the routed trunk, passes setup and slew at sign-off and leaves
       hold a few picoseconds short on 1 to 16 endpoints (run record
       "sve_top, south window ECO"). The insertion itself is not cut. Open
   * - L3
     - Serious. The partition's port net carried 27.5 fF and the root
       buffer's input read 164.6 ps of slew at SS, against the 60 ps
       clock-path limit.
     - One BUFx24 at the clock pin drives the tree, its net repeated every
       60 um.
     - Fifth build, ``make clock-slew``: the port reads 19.6 ps at SS
   * - L4
     - Serious. ``delaybuf_0_core_clk`` and ``clkbuf_regs_0_core_clk`` put
       about 120 ps ahead of every free register, to balance the gated
       registers, which hung two buffer levels below their gates.
     - Gates and clones (ICGx8DC, LVT, at most 16 registers within 30 um)
       drive their registers directly, and the builder's extra buffer on the
       free registers' branch is taken out. Tree trial: 308 and 302 ps for
       gated and free registers by the estimate at SS, against about 416.
     - Partition rebuild, tree stage
   * - L5
     - Moderate. The top trunk's 130 um BUFx16f segments ended at 104 to
       107 ps of clock slew, and the taps were padded to the latest
       partition.
     - Segments of 85 um (63 um at nodes) in LVT, derived from the
       buffer's transition at SS, and taps balanced to the partitions' mean.
     - Tree trial "Top clock trunk in LVT" (worst trunk pin 52.2 ps)
   * - L6
     - Serious. Clone enables carried the partition's critical path
       (+6.7 ps after 96 flavour swaps): a clone's clock arrived 230 ps
       before the launching register's, and the enable ran through four
       BUFx2 repeaters.
     - Gates at the registers' depth (L4), and one BUFx12f at the decoder
       driving each gate's branch buffers, where the resizer had chained
       nine BUFx2 (360 ps).
     - Partition rebuild, tree stage: worst enable slack -15.5 to +67.5 ps,
       median 146.6 to 238.1 ps
   * - L7
     - Serious. Data slew at SS: 1,071 partition pins and 349 top pins over
       90 ps, with no repair after routing that could add a buffer.
     - The flow's wire capacitance scaled to sign-off's extraction (M3, M5,
       M6 and the placement estimate, 10 to 16% low), and repair to a 20%
       margin. A buffer-inserting ECO after routing was tried and did not
       finish (incremental global routing, pin access).
     - Run record "Wire RC of the flow against sign-off's extraction"; fifth
       build's sign-off run: 228 partition pins over at SS; sixth build: 184.
       A buffer ECO against sign-off's parasitics (run record "sve_port,
       buffer ECO after routing") repairs them in its own view, but its
       detailed routing had not converged after seven passes (9,689
       violations). Seventh build, placed at a density of 0.55: 55
       violations on the global routes against 181, but setup -313.7 ps
       against -181.1 ps, not routed (run record "sve_port, seventh build:
       placement density and repairs on the global routes"). The sixth
       build routed again after a repair stage on its global routes: 350
       pins in the flow's extraction against 184 (run record "sve_port,
       sixth build routed again from its global routes"). An ECO routed
       with every other wire held could not place the partition's 545
       changed nets in the context array (6,570 violations after the
       second pass, stopped; run record "Routing of an ECO with the other
       wires held"). The global router's layer adjustments (L20): 152
       partition pins over at SS. At the top, the south window ECO's port
       buffers take the last seven pins under the limit (run record
       "sve_top, south window ECO"). Open
   * - L8
     - Moderate. Clock-path slew at SS over 60 ps at 309 partition pins
       (root 164.6 ps, clone-gate outputs 82.3 ps) and 2,484 flat pins.
     - Trees built to 60 ps at SS (L3 to L5).
     - ``make clock-slew`` at both levels. Fifth build: 289 partition pins
       over at SS, most on the gates' own nets, which were routed on M3 and
       M4. Sixth build, with the widest groups split again: 15 pins, the
       root's first branches at 135.1 ps and register pins at 63.1 ps at
       worst; sign-off's clock-pin slew passes. Top built from 2514376:
       ``clkbuf_0_ring_clk/A``, the ring clock's root buffer input on the
       port's own net, at 92.42 ps at SS by sign-off's slew check (run
       record "sve_top from a clean checkout: the ring clock pin and the
       record"). Open
   * - L9
     - Serious. Partition IR drop 0.86% and 0.82% against 0.4%.
     - The macro grid of the grid trial, with its own M5 straps over the
       macros' M4 bars.
     - Fifth build's sign-off run: 0.39% (VDD) and 0.42% (VSS). Sixth
       build, clock buffers moved off shared rails: 0.444% and 0.40%, open
       on VDD; its worst point is again a pair of leaf buffers on one rail,
       which the legalizer put back together after the spreading. Pairs are
       now moved in rounds, on and back in turn (42 to 4 on the sixth build's
       global routes), once more after global routing; the sixth build was
       routed again that way (run record "sve_port, sixth build routed again
       from its global routes"): VDD 0.399% and VSS 0.379% at sign-off, but
       that build loses slew and hold. Open
   * - L10
     - Moderate. Clock trunks left their layers: 290 of 1,445 in the
       partition, 109 of 1,358 at the top.
     - The pin connection that a trunk may make on other layers is stated
       in the plan (Clocking). The partition's gate subtrees, where most
       misses were, are gone (L4).
     - ``make clock-trunks``: 23 of 350 partition trunks still leave their
       layers in the fifth build, open
   * - L11
     - Moderate. Flat setup missed by 67.0 ps at SS in functional mode on a
       scan input, ``gen_port[6].u_port/cfg_wdata_q[41]/SI``, with
       ``scan_en`` held at 0.
     - The kit's scan flop has an unconditional SI check beside the two
       that need SE. The flat timing drops the unconditional one where both
       others need SE, so shift mode keeps timing SI.
     - ``make flat-timing``, shift and functional modes
   * - L12
     - Minor. The top's west column was nearly empty after placement.
     - An exclusive fence sized from the column's registers and logic,
       with its edges on the site grid, kept through detailed placement, and
       the column narrowed from 30 to 10 um. The tree stage first crashed in
       the resizer on scan-link buffers destroyed behind its back; they are
       now removed through the resizer.
     - Top tree trial on the fenced placement: 2,137 of 2,137 fenced cells
       inside, the south inputs within 1 ps of the trial without the fence
   * - L13
     - Moderate. The layout-figures script skipped a sign-off item that had
       no figure.
     - Each rail's IR drop is read from the run's own IR reports, and a run
       without them fails the check.
     - ``make design-figures-fails``
   * - L14
     - Serious. The top's grid had passed its IR check with the partitions
       drawing nothing in the analysis (12.6 mW). With each partition
       counted at the 73.21 mW of its own run, the routed top read 3.90%
       (VDD) and 4.14% (VSS) against 1.6%.
     - M7 straps every 5.4 um over each partition with 21 V6 cuts a
       crossing, M8 straps of 1.6 um at the partitions' pin pitch and M9
       straps of 2.0 um at 6.667 um.
     - Run record "sve_top power grid at the partitions' current, a trial":
       0.783% and 0.861% on the floorplan by the same solver, which matched
       sign-off within 0.2 mV on the routed top. Routed on the sixth
       partition's views, with each partition at 75.65 mW: 1.01% and 0.99%
       at sign-off (run record "sve_top on the sixth partition's views and
       the new grid")
   * - L15
     - Moderate. After the tree stage's scan reordering, chain 1 of the top
       ended on a south-row register, and its link to ``scan_out[1]`` on
       the north edge ran through about 30 repeaters: -164.8 ps of setup in
       functional mode against the half-period output budget, in the flow's
       own extraction of the top routed on the sixth partition's views.
     - The reordering ends each chain on the clock group nearest its
       scan-out sink, walked back from the sink; the longer link is now
       between two flops. The same run had stopped on a link of 35
       repeaters, which the link search now follows (up to 64).
     - Run record "sve_top tree and global-route trials": at the tree stage
       every top chain ends on a north-strip register and ``scan_out[1]``
       reads +316.1 ps by the placement estimate. Run record "sve_top, tenth
       build": routed, output setup passes at sign-off (it was -173.1 ps).
       Closed at the top's sign-off checks without drc
   * - L16
     - Minor. Sign-off read 96.3 ps of clock-pin slew at TT on
       ``u_window_broadcast.win_number[103]``, 89 um from the leaf buffer
       that the tree builder's clustering gave it.
     - A register farther than 40 um from its leaf buffer moves to the
       nearest leaf of the same clock below the same gate, before the taps
       are balanced (``flow/scripts/leaf_reach.tcl``).
     - Run record "sve_top tree and global-route trials": 28 registers moved,
       none left over 42.1 um from its leaf, the south window unchanged. Run
       record "sve_top, tenth build": the clocks check passes at sign-off.
       Closed at the top's sign-off checks without drc
   * - L17
     - Moderate. Synthesis merged the window broadcast's equivalent start
       registers, 8 kept of 36, so one register above port 0 drove
       ``win_start`` of all eight partitions: -154.6 ps at
       ``gen_port[7].u_port/win_start`` by the global routes once slew was
       repaired on them.
     - The broadcast's registers are kept through synthesis
       (``flow/scripts/synth_keep.tcl``), so that placement can stand each
       stage along the row as the design has it.
     - Run record "sve_top tree and global-route trials": in a top built
       from synthesis with the fix, each partition's delay stages stand
       above their partition, and ``win_start`` is off the list of worst
       paths on the global routes. Run record "sve_top, tenth build": no
       ``win_start`` path among the misses at sign-off, and slew 7 pins at SS
       (76 before), none on the broadcast. Closed at the top's sign-off
       checks without drc
   * - L18
     - Moderate. On the same global routes the worst setup is the core
       reset into the south rows' ``desc_credit`` registers at both ends of
       the row (-126.9 ps at port 7, -118.2 ps at port 0 at WC): the core
       reset is one register for the whole row, a synchronous reset that
       crosses up to 450 um in one cycle.
     - The core reset is registered once per partition
       (``gen_port[p].port_reset_q``: the partition, its south stage and the
       configuration pipeline's registers at it, the pipeline taking one
       reset per partition), once for the west column's configuration
       master and window sequencer (``cfg_reset_q``), and once for the ring
       station, the broadcast and the merge (``core_reset_n``). All load the
       synchronized reset in the same cycle; synthesis keeps them apart
       (``flow/scripts/synth_keep.tcl``, which asserts their count).
     - The top's bench passes 16 of 16 on the changed RTL, coverage 7 of 7
       and mutants 2 of 2 (``signoff run --only``). Run record "sve_top,
       core reset copies": on the global routes of a top with the
       per-partition copies only, no reset path was left into the south
       stages and the worst was the mid-row register into the west column
       (-77.4 ps); with all copies one reset path was left on the global
       routes (-12.1 ps into the merge). Run record "sve_top, tenth build":
       no reset path among the misses at sign-off, whose setup misses are all
       south inputs. Closed at the top's sign-off checks without drc
   * - L19
     - Minor. The top's floorplan check (``make top-check``) still wanted
       every scan port on the east edge, the pin plan before L1, and
       failed on the placed top (``scan_in[0]`` to ``scan_in[5]`` and more
       on the north edge); CI runs the partition's check, not the top's, so
       the miss went unseen.
     - The rule follows the plan (Scan): the ends of chain p on the north
       edge, those of chain 8 on the west edge, ``scan_en`` and
       ``test_mode`` on the east edge.
     - ``make top-check`` passes on the top placed with this session's
       fixes; ``make top-check-fails`` moves ``scan_in[0]`` to the east
       edge and sees the check fail
   * - L20
     - Serious. The partition's 185 slew misses at SS on the sixth build
       are nets that detailed routing detoured to three to six times their
       span in the context array (a clone enable's repeater of 42 um
       half-perimeter routed over 241 um with 152 vias, 476 ps; a read
       select over 294 um with 220 vias), after global routing had put 58%
       of M3's tracks and 21% of M6's to use.
     - The global router's adjustment set layer by layer (0.45, 0.35, 0.25,
       0.15 and 0.10 on M2 to M6), so that the long nets' global routes
       start on M4 to M6 (``flow/scripts/grt_layers.tcl``).
     - Run record "sve_port, global routes moved up: the layer
       adjustments": detailed routing from 35,358 violations to 0 in 10
       passes (45,282 and 17 before); the flow's extraction after the swaps
       reads setup -2.4 ps and 152 slew pins against -34.2 ps and 184.
       Stronger adjustments (M2 0.55, M3 0.45) overflowed. Run record
       "sve_top, south window ECO made by the flow" (partition's global
       routes): the sign-off violators' guides are detoured already (419 um
       of guides for a net of 40.9 um half-perimeter); after the stage's
       repairs and one round, 414 and 119 violations by the flow's estimate
       with these settings, 414 and 167 with every net routed again after
       the round, 102 and 273 resistance-aware; CUGR stopped (RSZ-0074).
       Open
   * - L21
     - Serious. The top's tree stage balanced the south taps and sized the
       south inputs' hold buffers on its estimate of the trunk, which the
       routed trunk missed by -6 to +12 ps a stage: at sign-off the south
       registers of port 0 were clocked 30.5 ps earlier than estimated and
       the partition pins of port 5 34.4 ps later, which is the tenth top's
       south setup miss (-33.7 ps) and its fast-corner hold miss into the
       partitions (-29.7 ps).
     - An ECO on the routed top against sign-off's parasitics
       (``flow/scripts/top_south_eco.tcl``): each south tap delayed by the
       BUFx2 stages that its measured window allows, hold buffers where the
       south endpoints still miss, two buffers on each output port over the
       slew limit, routed with every other wire held; then hold-buffer
       flavour steps on the new extraction (``top_south_swaps.tcl``).
     - Run record "sve_top, south window ECO": setup passes at every corner
       and mode, hold at FF passes and slew passes at sign-off; hold at SS
       read -1.47 ps on one endpoint, and routing five corner-spacing
       markers that the held routing had not reported. With those markers'
       nets routed again and a flavour pass: routing and hold at SS pass,
       hold at FF -3.27 ps on 16 endpoints into partition 6. Run record
       "sve_top, south window ECO made by the flow": hold buffers to an 8 ps
       margin where setup has 100 ps to spare, the markers' nets routed
       again and the supplies joined; sign-off without drc (``top23b``)
       passes slack at every corner and mode (setup +0.51 ps at SS, hold
       +0.011 ps at SS and +2.88 ps at FF), slew, routing, grid and IR.
       ``make top-eco`` (shifts chosen from the measured setup) passed slack
       and slew on a copy and left 3 markers after one marker round.
       Run record "Whole sign-off runs of the current builds": the top's
       whole run passes slack, slew, routing, IR and 23 other checks, and
       fails drc only on the partition's marker of L22. Closed on the
       current build
   * - L22
     - Serious. The partition's sixth build fails sign-off's drc on one
       V1.S.2 marker (corner spacing of two V1 cuts with M2 end caps), which
       the detailed router does not check: the router's access via to the
       CLK pin of an ICGx8DC clock gate clone, 20.6 nm from the cell's own
       V1 cut in that pin. A probe of the DEF against the cells' abstracts
       found 2 such pairs in the sixth build, 5 in the build with the layer
       adjustments and 1 in the top's own wiring, all at clock gates' CLK
       pins; the deck runs on a sample of windows.
     - The flow's copy of the platform moves the M1 shapes of every clock
       gate's CLK pin to OBS, so the router reaches the pin on its own M2
       shape (3d9c6d3). On a 32-gate test block, the kit's abstracts gave
       5 router V1 cuts on clock nets inside the gates and the copy's none.
       In the partition built on the mended RTL with the copy, a probe of
       the final database counted 0 router V1 cuts of clock nets inside its
       1,349 clock gates.
     - Run records "Whole sign-off runs of the current builds" and
       "sve_port, rebuilt on the mended RTL": the whole sign-off run of the
       partition built with the copy passes drc (3 of 3). Closed for the
       partition; the top on this partition has not been through drc yet
       (run record "sve_port, the outline fixed at RTL freeze": the build
       with the fixed outline passes drc, 3 of 3, as well)
   * - L23
     - The floorplan generator sized the partition's core from the
       synthesized area at 53% and snapped its height up a row pair: the
       build from the mended RTL came out 113.616 x 192.780 um, 21,903 um2
       against the die-area goal of 21,842, and the top grew to
       225.720 um with it.
     - The generator lays out the outlines fixed at RTL freeze (113.616 x
       192.240 um and 1,005.264 x 225.180 um) and fails if the synthesized
       area would start above 55% or the partition row leaves less than the
       20 um north strip; on the top synthesized on the old partition it
       fails (0216d1e).
     - Run record "sve_port, the outline fixed at RTL freeze": the
       partition's whole run reads die_area_um2 21,842 and its goal holds.
       Closed for the partition; the top's die on the new generator has not
       been through sign-off yet
   * - L24
     - The flow's estimate of the clock tree before routing puts the gates'
       tree and the register tree together; after routing the register
       tree is slower: on the first build from the mended RTL the gates were
       clocked about 135 ps at SS before the pipe's registers and the gated
       registers about 83 ps at FF before the free ones, and on the build
       with the fixed outline hold at the descriptor inputs missed by
       24.3 ps at FF after the global-route stage had met its 10 ps margin.
     - Setup closed, hold open. The partition's settings put the write
       address, enable and read address registers on the gates' tree
       (flow/scripts/early_launch.tcl); its whole run on the build from
       the checkout met setup (+11.1 ps) with hold at FF -32.8 ps on 192
       endpoints (-22.9 ps on 110 on trial C). The hold ECO against
       sign-off's parasitics (``PORT_ECO_HOLD=1``) has not routed to the
       end: its routing stops on pins left without access.
     - Run records "sve_port, the outline fixed at RTL freeze" and
       "sve_port and sve_top, the enables launched early and the hold
       ECO" and "Both levels built again from the checkout"; pending
       row sve_port:slack:hold
