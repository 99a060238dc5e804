sve_top, core reset copies
==========================

Design review L18: on the global routes of the top built with the scan,
leaf-reach and broadcast fixes (run record "sve_top tree and global-route
trials"), the worst setup at WC was the core reset into the south stages'
``desc_credit`` at both ends of the row (-126.9 ps at port 7, -118.2 ps at
port 0): one register, ``core_reset_n``, reset the whole row. Two tops were
built from synthesis to the global routes with changes to it, on the sixth
partition's views (8 threads to the tree, 6 for global routing). Every
figure here is the flow's own, by the global-route estimate at WC and BC
(a probe script that runs OpenSTA on the stage's database, not committed),
and none is a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Top
     - Reset registers
     - Setup at WC
     - TNS at WC
     - Hold at BC
     - Slew and capacitance violations
   * - built with the fixes before (L15 to L17)
     - ``core_reset_n`` alone
     - -126.9 ps (reset into ``desc_credit``)
     - -19,693.9 ps
     - -8.4 ps
     - 23
   * - first change (not committed)
     - one per partition for the partition and its south stage
     - -77.4 ps (``core_reset_n`` into ``u_cfg_master.state[2]``)
     - -29,040.1 ps
     - -10.7 ps
     - 25
   * - b97997e
     - one per partition, also for the configuration pipeline's registers
       at it; one for the west column; ``core_reset_n`` for the rest
     - -148.5 ps (a scan link, see below); functional paths -25.9 ps
     - -14,536.5 ps
     - -6.9 ps
     - 14

First change. Each partition and its south stage took its own copy, and no
reset path was left into the south stages. The remaining
``core_reset_n`` stood in mid-row (x = 528 um), pulled there by its loads
along the row, and its paths into the west column missed: 17 repeaters to
``u_cfg_master.state[2]`` (-77.4 ps), and into ``u_cfg_pipeline.cfg_valid[0]``
(-50.6 ps) and ``stage_valid[0]`` (-26.0 ps). Nine violating paths started
at it.

Second change (b97997e). The configuration pipeline takes one reset per
partition, so that the registers at partition p take p's copy; the master
and the window sequencer take ``cfg_reset_q``, which placement put in the
west column (x = 9.2 um); ``core_reset_n`` serves the ring station, the
broadcast and the merge. One reset path is left among the violations,
``core_reset_n`` into ``u_merge.gen_buffer[0].u_buffer.rpt_credit``
(-12.1 ps). The violating endpoints by start:

.. list-table::
   :header-rows: 1

   * - Start
     - Endpoints
     - Worst
   * - ``desc_data[*]`` (south inputs)
     - 1,014
     - -25.9 ps (-37.4 ps in the first change)
   * - ``desc_valid[*]``
     - 7
     - -21.7 ps
   * - scan links into the south stages and the merge's output
     - 5
     - -148.5 ps
   * - ``core_reset_n``
     - 1
     - -12.1 ps
   * - ``u_cfg_pipeline.stage_write[*]``
     - 1
     - -6.1 ps

Scan links at the functional period. The flow leaves ``scan_en`` free so
that shift paths get hold repair, and so times each scan link at the
functional period; sign-off times them in shift mode at 10 ns. The worst,
``u_cfg_pipeline.chain_rdata[308]`` to ``gen_port[4].u_south.port_desc_data[71]/SI``,
runs through 34 repeaters (986 ps) from the north strip to the south row.
Their places show the cause: placement repair set them along a straight
route across partition 4, and legalization put each in the nearest free
site, some in the channel west of the partition (x = 498 um, going down to
y = 141 um and back up to 190 um) and the rest in the channel east of it
(x = 615 um), with clusters of five BUFx2 within 3 um. Any net from the
north strip to the south row can be built so. These scan links have the
10 ns shift period at sign-off, but the detour is a weakness of the top's
repair that is not mended: repeaters of a net across a partition should
stand in one channel.

Not run on these tops: detailed routing of the first change; sign-off. The
second change is routed in its own build; its results follow.
