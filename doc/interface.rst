============================
TSC calibrator: interface
============================

This note gives what is seen at the ports and registers of ``tsc``, fully
enough to verify from. Cycle numbers and the reset timing follow the
specification (*TSC calibrator: specification*, sections Frames and channels,
and Resets).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - reset of the clk domain, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - configuration clock, 50 MHz, asynchronous to clk
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - reset of the cfg_clk domain, active low
   * - ``smp_in_valid``
     - in
     - 1
     - clk
     - west
     - a frame is presented
   * - ``smp_in_data``
     - in
     - 96
     - clk
     - west
     - eight 12-bit samples, channel k in bits [12k+11:12k]
   * - ``cor_out_valid``
     - out
     - 1
     - clk
     - east
     - a corrected frame is on ``cor_out_data``
   * - ``cor_out_data``
     - out
     - 96
     - clk
     - east
     - corrected frame, zero while ``cor_out_valid`` is low
   * - ``pt_in_data``
     - in
     - 128
     - clk
     - west
     - trigger event and timestamp bus
   * - ``pt_out_data``
     - out
     - 128
     - clk
     - east
     - ``pt_in_data`` delayed by exactly two cycles
   * - ``cfg_in_valid``
     - in
     - 1
     - cfg_clk
     - south
     - request byte offered
   * - ``cfg_in_ready``
     - out
     - 1
     - cfg_clk
     - south
     - request byte accepted when valid and ready are both high
   * - ``cfg_in_data``
     - in
     - 8
     - cfg_clk
     - south
     - request byte
   * - ``cfg_out_valid``
     - out
     - 1
     - cfg_clk
     - south
     - response byte offered
   * - ``cfg_out_ready``
     - in
     - 1
     - cfg_clk
     - south
     - response byte taken when valid and ready are both high
   * - ``cfg_out_data``
     - out
     - 8
     - cfg_clk
     - south
     - response byte
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - clk, cfg_clk
     - west
     - scan chain inputs, chain 15 on cfg_clk
   * - ``scan_out``
     - out
     - 16
     - clk, cfg_clk
     - east
     - scan chain outputs; 0 in the RTL, driven once the chains are stitched

Port timing in functional mode: samples in and corrected samples out 5.3 ns,
pass-through 6.0 ns in and out, configuration 8 ns each way, scan ports
5.3 ns. In scan shift every port has 10 ns. Inputs are driven by
sky130_fd_sc_hd__buf_4 and outputs loaded with 20 fF.

Sample stream
=============

A frame presented in cycle c appears on the outputs in cycle c+6 (see
*TSC calibrator: specification*, section Correction path, for the arithmetic
and the gap rule). ``cor_out_valid`` follows ``smp_in_valid`` six cycles late
outside reset, and ``cor_out_data`` is zero whenever ``cor_out_valid`` is low.
``pt_out_data`` in cycle c+2 equals ``pt_in_data`` sampled at the end of cycle
c, in and out of reset.

Configuration link
==================

Bytes
-----

A byte moves on ``cfg_in_*`` or ``cfg_out_*`` at a rising edge of ``cfg_clk``
where valid and ready are both high. The sender keeps valid and the byte steady
until the byte is taken. The block may lower ``cfg_in_ready`` at any time, and
it never withdraws a response byte that it offers. Once the first byte of a
response is offered, ``cfg_out_valid`` stays high until its last byte is
taken, so with ``cfg_out_ready`` high the bytes of one response go in
consecutive cycles. The chip controller may hold ``cfg_out_ready`` low for as
long as it likes. The block then stalls requests once its queues are full,
and loses nothing.

Requests
--------

The first byte of a request is the command. Its value fixes the request's
length. Addresses and data go most significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - Command
     - Name
     - Bytes
     - Fields after the command
   * - 0x01
     - ``REG_WRITE``
     - 6
     - register address (1), data (4)
   * - 0x02
     - ``REG_READ``
     - 2
     - register address (1)
   * - 0x03
     - ``TABLE_WRITE``
     - 7
     - table address (2), data (4)
   * - 0x04
     - ``TABLE_READ``
     - 3
     - table address (2)
   * - 0x05
     - ``HISTORY_READ``
     - 3
     - history address (2)
   * - other
     - unknown
     - 1
     - none

Responses
---------

Every request gets exactly one response, in the order of the requests. The first
byte is the status, which fixes the response's length.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Status
     - Bytes
     - Meaning
   * - 0x81
     - 1
     - ``REG_WRITE`` done
   * - 0x82
     - 5
     - ``REG_READ`` done, data (4) follows
   * - 0x83
     - 1
     - ``TABLE_WRITE`` done
   * - 0x84
     - 5
     - ``TABLE_READ`` done, data (4) follows
   * - 0x85
     - 5
     - ``HISTORY_READ`` done, data (4) follows
   * - 0xE0
     - 1
     - unknown command; the request was one byte long
   * - 0xE1
     - 1
     - bad address: a register address that is not in the map, a write to a
       read-only register, a table address above 0x07FF, or a history address
       above 0x01FF; nothing is changed
   * - 0xEA
     - 1
     - abort: the response was lost to a reset of the clk domain; the request
       may or may not have been executed, and a write then changed the whole
       word or nothing

Table address bits [10:8] select the table (channel) and bits [7:0] the word.
The history address is {slot[4:0], r[3:0]}.

The link holds up to four requests in its command FIFO and four responses in
its response FIFO, plus one request being received and one response being
sent. A response byte is offered only when the whole response is held on the
cfg_clk side, so a response is never cut.

With ``cfg_out_ready`` high, no reset or flush under way, and no request or
response ahead of it, the first byte of a response is offered at most
5 cfg_clk periods plus the clk periods below after the cfg_clk edge that takes
the request's last byte:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Request
     - clk periods
     - clk periods, meeting a tap fetch or the history burst
   * - ``REG_WRITE``, ``REG_READ``, unknown command, bad address
     - 5
     - 5
   * - ``TABLE_WRITE``
     - 5
     - 6
   * - ``TABLE_READ``
     - 7
     - 8
   * - ``HISTORY_READ``
     - 7
     - 23

A table request waits one cycle when a tap fetch starts in its access cycle,
and a history read waits up to 16 cycles for the history burst (section
*Meetings on one resource*). The bounds allow every synchronizer one edge more
than usual for a first stage that resolves late.

Registers
=========

Registers are 32 bits wide. Bits that a register does not implement read as 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - ro
     - 0x54534301
     - block identifier
   * - 0x01
     - ``CONTROL``
     - rw
     - 0
     - bit 0 ``LOOP_ENABLE``, bit 1 ``BW_HOLD`` (``tsc_m1`` and ``tsc_eco``
       only)
   * - 0x02
     - ``MU_SKEW``
     - rw
     - 0
     - [15:0] skew step size
   * - 0x03
     - ``MU_BW``
     - rw
     - 0
     - [15:0] bandwidth step size
   * - 0x04
     - ``E_MIN``
     - rw
     - 0
     - [31:0] estimates hold when T[32:1] is below this value
   * - 0x05
     - ``FETCH``
     - wo
     - 0
     - writing 1 to bit 0 starts a tap fetch; reads as 0
   * - 0x06
     - ``STATUS``
     - ro
     - 0
     - [15:0] block ends since reset, wrapping
   * - 0x10 + k
     - ``SKEW_EST[k]``
     - rw
     - 0x8000
     - [15:0] skew estimate of channel k
   * - 0x18 + k
     - ``BW_EST[k]``
     - rw
     - 0x8000
     - [15:0] bandwidth estimate of channel k
   * - 0x20 + k
     - ``C_SNAP[k]``
     - ro
     - 0
     - C(k) of the last block, sign-extended
   * - 0x28 + k
     - ``E_SNAP[k]``
     - ro
     - 0
     - E(k) of the last block
   * - 0x30
     - ``T_SNAP``
     - ro
     - 0
     - T[32:1] of the last block

In ``tsc`` bit 1 of ``CONTROL`` is not implemented. In ``tsc_m1`` and
``tsc_eco`` it is ``BW_HOLD``, read-write, reset to 0 by the clk-domain reset.
While ``BW_HOLD`` is 1, no bandwidth estimate steps in the update after block end, and a
configuration write to ``BW_EST[k]`` still takes effect. The skew estimates
step as before (with ``LOOP_ENABLE`` at 1 and T[32:1] not below ``E_MIN``), and
the snapshots, the history burst of the 16 snapshots, the tap fetch and the swap
go on as before. With ``BW_HOLD`` at 0 the revisions behave exactly as ``tsc``.
Bits 31:2 of ``CONTROL`` read as 0 and ignore writes in every revision.

Writing 0 to ``FETCH`` bit 0 does nothing and is answered 0x81. The reference
estimates ``SKEW_EST[0]`` and ``BW_EST[0]`` can be written; the loop never
steps them.

Meetings on one resource
========================

Each SRAM has one user per cycle, chosen by a fixed priority. The waiting
request is held and never dropped. The table below gives the outcome wherever
two requests can meet. "Order free" means that the clock crossing decides which
comes first, so a testbench accepts either outcome, and never a third.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - Table write against a tap fetch of the same table
     - The fetch takes the SRAM in its start cycle and the write waits one
       cycle. The fetch reads the whole old word if the write had not taken the
       SRAM before the fetch's start cycle, and the whole new word otherwise.
       Order free.
   * - Table read against a tap fetch
     - The read waits one cycle and returns the table word.
   * - History read against the history burst
     - The burst takes the SRAM in the 16 cycles after block end, and the read
       waits. A read of the slot being written returns the whole old word if it
       took the SRAM before block end and the whole new word otherwise. Order
       free.
   * - Estimate write against the update two cycles after block end
     - In the update cycle a configuration write of an estimate wins over the
       LMS step of that estimate, and the other estimates step as usual. The
       fetch that follows uses the written value. Order free against the
       update.
   * - Estimate or snapshot read across block end or the update
     - Returns the whole old value or the whole new value. Order free.
   * - ``FETCH`` write while a fetch runs
     - The request is held and its fetch starts right after the running one,
       with the estimates of that cycle. Two requests held together make one
       fetch.
   * - Write of ``CONTROL.LOOP_ENABLE`` across block end
     - The value in the block-end cycle decides whether that block end steps
       the estimates and fetches. Order free.
   * - Write of ``CONTROL.BW_HOLD`` across the update (``tsc_m1``,
       ``tsc_eco``)
     - The value in the update cycle decides whether that update steps the
       bandwidth estimates. Order free.
   * - Write of ``MU_BW`` across block end
     - The value in the block-end cycle decides whether the update of that
       block end uses the bands (below 0x800) and, with the value in the
       update cycle, by how much the bandwidth estimates step. Order free.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - ``smp_in_*``
     - frames from cycle e-3 to r+1 dropped
     - no effect
   * - ``cor_out_*``
     - valid low, data 0, from cycle e+3
     - no effect
   * - ``pt_*``
     - no effect
     - no effect
   * - ``cfg_in_ready``
     - low at every packet boundary from the time the link sees the clk
       reset (at most 4 clk and 4 cfg_clk periods after ``rst_n`` falls) until
       the flush ends; every packet completed in that window is aborted
     - low from cfg_clk cycle e+3 until the flush ends
   * - ``cfg_out_*``
     - the response being sent is finished, then one 0xEA for each request
       that had no response
     - valid low from cfg_clk cycle e+3; nothing queued is sent

The specification bounds the end of the flush after each reset (section
*Flush handshake*). A request whose last byte is taken in the first cycle
after the flush ends is executed normally. The link accepts a new packet only
while it owes fewer than nine responses, counting aborts, so with
``cfg_out_ready`` held low ``cfg_in_ready`` can stay low after the flush has
ended. A response stops being owed once its first byte is offered.
