Nabeul-SVE interface
====================

This document gives everything that is seen at the ports of ``sve_top`` and
``sve_port``: the signals, the descriptor, record and ring frame formats, and
the registers and tables that you reach over the management ring. The
behaviour behind them is in the plan. Bit fields are given
as ``[msb:lsb]``, and every multi-byte value on the ring is sent most
significant byte first.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 900 MHz (1.111 ns) in functional mode, 100 MHz in scan shift.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to everything. Minimum length 16 ``core_clk`` cycles.
   * - ``ring_clk``
     - in
     - Management ring clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous. Minimum length 4 ``ring_clk`` cycles.

Both resets are synchronized inside the block. Every register that a reset
clears is cleared synchronously, because the scan flops of the library have
no asynchronous reset, so the clocks must run while a reset is asserted.

``sve_top`` ports
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Description
   * - south
     - ``desc_valid``
     - in
     - 8
     - core
     - Bit p qualifies the descriptor of port p in this cycle.
   * - south
     - ``desc_data``
     - in
     - 1024
     - core
     - Port p's descriptor on bits ``[128p+127:128p]``.
   * - south
     - ``desc_credit``
     - out
     - 8
     - core
     - Bit p pulses once for each free input entry of port p.
   * - north
     - ``rpt_valid``
     - out
     - 1
     - core
     - A verdict record is on ``rpt_data``.
   * - north
     - ``rpt_data``
     - out
     - 128
     - core
     - Verdict record with the port number in ``[127:125]``.
   * - north
     - ``rpt_ready``
     - in
     - 1
     - core
     - The host takes the record in every cycle where ``rpt_valid`` and ``rpt_ready`` are both high.
   * - west
     - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring
     - Management ring input from the upstream station.
   * - west
     - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring
     - Management ring output to the downstream station.
   * - east
     - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - Scan shift enable and test mode. Both are 0 in functional mode.
   * - east
     - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - shift
     - Scan chains 0 to 8.

``sve_port`` ports
------------------

Every port of the partition but ``core_clk``, ``scan_en`` and ``test_mode``
is registered at the partition edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 128
     - Descriptor from the south register row.
   * - ``desc_credit``
     - out
     - 1
     - One pulse for each freed input FIFO entry.
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 1, 125
     - Verdict record to the merge.
   * - ``rpt_credit``
     - in
     - 1
     - One pulse for each record that the merge has freed room for. The
       merge's input buffer has 4 entries, so 4 pulses follow each reset.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_table``, ``cfg_index``, ``cfg_wdata``
     - in
     - 1, 1, 3, 8, 64
     - Configuration or read-back request, one cycle long.
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 64
     - One-cycle response to each request. ``cfg_rdata`` is 0 while ``cfg_ack`` is 0
       and on the acknowledgement of a write.
   * - ``win_start``, ``win_number``
     - in
     - 1, 16
     - Window boundary and the number of the window that it opens.
   * - ``win_done``
     - out
     - 1
     - High while no sweep is running or pending. Low from the second cycle
       after ``win_start``.
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - Clock, and the reset already synchronized by the top.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Four scan chains.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[7:0]``
     - service
     - Service index. Indices of ``SERVICES`` or more are rejected.
   * - ``[9:8]``
     - color
     - Input color: 0 green, 1 yellow, 2 and 3 red. Used in color-aware mode only.
   * - ``[23:10]``
     - length
     - Frame length in bytes, 1 to 16,383.
   * - ``[31:24]``
     - reserved
     - Must be 0. A descriptor with any of these bits set is rejected.
   * - ``[63:32]``
     - sequence
     - Sequence number that the generator wrote into the frame.
   * - ``[95:64]``
     - tx_time
     - Transmit timestamp in ns, modulo 2^32.
   * - ``[127:96]``
     - rx_time
     - Receive timestamp in ns, modulo 2^32.

A rejected descriptor (index out of range, reserved bits set, service not
provisioned, or profile not enabled) changes no service state and increments
the port's rejected-descriptor counter. Receive timestamps must not decrease
from one descriptor of a port to the next, modulo 2^32.

Descriptor flow control
^^^^^^^^^^^^^^^^^^^^^^^

The sender holds no credits while ``core_rst_n`` is asserted. After the
reset ends, each port returns 8 credit pulses on ``desc_credit``, one for each
input FIFO entry, and then one pulse for each entry that the partition frees.
The sender may assert ``desc_valid[p]`` only while it holds a credit for port
p, and spends one credit per descriptor. A descriptor sent without a credit
is lost. ``desc_valid`` is ignored while the block is in reset.

Verdict record
--------------

A partition sends a 125-bit record for every service in ``0`` to
``SERVICES-1`` at every window boundary, in service order. The top adds the
port number in bits ``[127:125]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[7:0]``
     - service
     - Service index.
   * - ``[23:8]``
     - window
     - Number of the window that this record closes (the ``win_number`` of the boundary that opened it).
   * - ``[55:24]``
     - length
     - Actual window length of this service, in ``core_clk`` cycles, modulo 2^32.
   * - ``[84:56]``
     - green_frames
     - Green frames in the window, saturating at 2^29-1.
   * - ``[106:85]``
     - lost
     - Lost frames, saturating at 2^22-1.
   * - ``[116:107]``
     - reordered
     - Out-of-order frames, saturating at 2^10-1.
   * - ``[117]``
     - flr_pass
     - Frame loss ratio within its threshold.
   * - ``[118]``
     - ftd_pass
     - Mean green frame transfer delay within its threshold.
   * - ``[119]``
     - fdv_pass
     - Largest green frame delay variation within its threshold.
   * - ``[120]``
     - ir_pass
     - Green information rate at or above its threshold.
   * - ``[121]``
     - active
     - The service is provisioned and its profile is enabled.
   * - ``[122]``
     - counts_saturated
     - A green or yellow frame or byte counter holds its largest value at the sweep.
   * - ``[123]``
     - loss_saturated
     - ``lost`` or ``reordered`` holds its largest value at the sweep.
   * - ``[124]``
     - fresh
     - No frame of the service has been metered since the core reset.
   * - ``[127:125]``
     - port
     - Port number, added by the top (``rpt_data`` only).

The four pass bits are 0 when ``active`` is 0.

Report stream
^^^^^^^^^^^^^

``rpt_valid`` and ``rpt_data`` come straight from the north output register,
which loads a new record in any cycle where ``rpt_ready`` is high or
``rpt_valid`` is low. A record that is valid stays unchanged until it is
taken. Records of one port leave in service order and window order. Records
of different ports interleave in round-robin order of the merge tree.
``rpt_valid`` is low while the core is in reset.

Management ring
---------------

The ring carries bytes on ``ring_*_data`` with ``ring_*_frame`` high for
every byte of a frame. Frames are separated by at least one cycle with
``ring_in_frame`` low. The first byte of every frame is its destination
station address. The block's station address is ``0x5E``. Frames for any
other address are passed on unchanged.

Request frames
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
     - Description
   * - 0
     - destination
     - ``0x5E``.
   * - 1
     - source
     - Station address of the requester. The response is sent to it.
   * - 2
     - command
     - Bit 7: write. Bit 6: all ports (writes only). Bits ``[5:3]``: port. Bits ``[2:0]``: table.
   * - 3
     - index
     - Entry of the table.
   * - 4 to 11
     - data
     - Write data, 64 bits. Present in writes only.

A read request (bit 7 of the command 0) is 4 bytes long and a write request
(bit 7 set) 12 bytes. A request frame whose length does not match its bit 7
is ignored and gets no response.

Response frames
^^^^^^^^^^^^^^^

Every request that is not ignored gets exactly one 12-byte response.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
     - Description
   * - 0
     - destination
     - The request's source address.
   * - 1
     - source
     - ``0x5E``.
   * - 2
     - status
     - 0 done, 1 bad index or table, 2 core not ready.
   * - 3
     - index
     - The request's index.
   * - 4 to 11
     - data
     - Read data, or 0 for writes and errors.

Status 1 is given to a request whose table is a service table and whose index
is ``SERVICES`` or more, to a write to tables 3 to 7, and to a read with the
all-ports bit set. A request with status 1 changes nothing. Status 2 is given
when the core was in reset at any time while the request was being served.
A read with status 2 returns 0. A write with status 2 may have taken effect
before the reset, so repeat it once the core is out of reset.

The station serves one request at a time. A request whose first byte arrives
after the last byte of an earlier request and more than one cycle before the
last byte of the earlier request's response leaves is ignored, so keep at
most one request outstanding.

After a ring reset, a frame is received if its first byte arrives in the
first cycle after ``ring_rst_n`` is sampled high or later. A frame that is
already under way when the reset ends is dropped up to its end. After a core
reset, the core side waits 64 ``core_clk`` cycles before it serves a request,
so a request issued then is delayed, not refused. Only a request whose last
byte is sampled no later than 3 ``core_clk`` cycles (3.3 ns) after
``core_rst_n`` rises can still get status 2.

Ring timing
^^^^^^^^^^^

A frame that is passed on leaves 2 ``ring_clk`` cycles after it arrives when
the output is idle. While a response leaves, frames that arrive are held in a
32-byte buffer and follow the response. A response starts only when no frame
is leaving and the buffer is empty. Frames leave the buffer with one idle
cycle between them, so the buffer drains only in gaps of more than one idle
cycle between arriving frames. While frames arrive one idle cycle apart and
the buffer is not empty, a response waits. The pass-through latency is 2
cycles plus at most the length of one response frame and one idle cycle.

Configuration tables
--------------------

.. list-table::
   :header-rows: 1

   * - Table
     - Name
     - Access
     - Index
     - Contents
   * - 0
     - profiles
     - read, write
     - service
     - Bandwidth profile (below). A write sets the service's provisioned bit.
   * - 1
     - thresholds
     - read, write
     - service
     - Verdict thresholds (below).
   * - 2
     - port registers
     - see below
     - register
     - Counters and settings of the port.
   * - 3
     - green counters
     - read
     - service
     - Green frames ``[28:0]`` and green bytes ``[63:29]`` of the open window.
   * - 4
     - yellow counters
     - read
     - service
     - Yellow frames ``[28:0]`` and yellow bytes ``[63:29]`` of the open window.
   * - 5
     - delay extremes
     - read
     - service
     - Green FTD minimum ``[31:0]`` and maximum ``[63:32]`` of the open window, in ns.
   * - 6
     - delay sum
     - read
     - service
     - Sum of green FTDs of the open window, in ns, modulo 2^64.
   * - 7
     - sequence and loss
     - read
     - service
     - Expected sequence number ``[31:0]``, lost ``[53:32]``, out-of-order ``[63:54]``.

A read of tables 3 to 7 returns the value that includes every descriptor
accepted before the read and none after it. A read of a fresh service returns
the start values, in which the expected sequence number is 0. The bucket
state is not readable.

Profile word
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Unit
   * - ``[15:0]``
     - CIR
     - 2^-11 bytes per ns (3.906 Mb/s), up to 256 Gb/s
   * - ``[31:16]``
     - EIR
     - 2^-11 bytes per ns
   * - ``[45:32]``
     - CBS
     - 64 bytes
   * - ``[59:46]``
     - EBS
     - 64 bytes
   * - ``[60]``
     - color_aware
     - 1: honor the descriptor's input color
   * - ``[61]``
     - coupling
     - 1: committed overflow refills the excess bucket
   * - ``[62]``
     - enable
     - 1: meter this service
   * - ``[63]``
     - reserved
     - Stored and read back, no effect

Threshold word
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Unit
   * - ``[15:0]``
     - FLR
     - 2^-24 (loss ratio)
   * - ``[31:16]``
     - FTD
     - 256 ns
   * - ``[47:32]``
     - FDV
     - 256 ns
   * - ``[63:48]``
     - IR
     - bytes per 1,024 ``core_clk`` cycles

Port registers
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - red_frames
     - read
     - 0
     - Red frames of the port, 32 bits, wrapping.
   * - 1
     - rejected
     - read
     - 0
     - Rejected descriptors of the port, 32 bits, wrapping. Registers 0 and 1 are read at once, so descriptors still in the pipeline are not yet counted.
   * - 2
     - age_period
     - read, write
     - 2^30
     - Aging period in ``core_clk`` cycles, bits ``[31:0]``; a write of 0 is taken as 1.
   * - 3
     - window_length
     - read, write
     - 2^20
     - Window length in ``core_clk`` cycles, bits ``[31:0]``; 0 stops the boundaries. Held by the window sequencer in the top, so the port index is ignored.

Any other index reads as 0, and a write to it or to registers 0 and 1 is
ignored with status 0. Port register 3 lives in the top, so writes to it with
any port number, and with the all-ports bit, reach the same register. A write
to it restarts the window count, so the next boundary falls due that many
cycles after the write. A boundary that is already due when it is written
still starts its sweep. The upper 32 bits of port registers read as 0.

Where requests meet
-------------------

Several requests can meet on one service, one macro or one output. The
outcome of each such meeting is fixed as follows, and every other order is
free.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - A sweep step and a descriptor of the same service
     - Operations execute in issue order. A descriptor issued before the
       step counts in the closing window, one issued after it in the new
       window, and one that rides with it in the new window. Nothing is
       counted twice or lost.
   * - A profile write and traffic on the same service
     - The write takes effect for descriptors issued after it. A descriptor
       already past its profile read is metered with the old profile. The
       bucket state is kept, so lower sizes apply at the next refill.
   * - A threshold write and a sweep of the same service
     - A step that reads the thresholds after the write uses the new values.
       Which of the two comes first is free.
   * - A read-back (tables 3 to 7) and live updates of the same service
     - The read returns the value after every descriptor that reached the
       partition before the request or in the same cycle, and before any
       later one.
   * - A read of port registers 0 and 1 and live traffic
     - The counters are read as they stand, so descriptors still in the
       pipeline may be missing from the value.
   * - A boundary that falls due during a sweep
     - The next sweep starts as soon as the running one ends. Further
       boundaries that fall due meanwhile merge into the pending one.
   * - Host stall during a sweep
     - The sweep waits for the record FIFO, the live path does not. Services
       not yet swept keep counting into their open window, and their records
       carry the longer window length.
   * - A ring request while another is served
     - The second request is ignored and gets no response.
   * - A response and a passing frame on the ring output
     - A frame that is already leaving finishes first. A response starts
       only between frames with the pass buffer empty, and frames that arrive
       meanwhile wait in the buffer and follow the response. So does a frame
       whose first byte arrives 2 cycles before the response's first byte
       leaves, which would otherwise leave with it.
