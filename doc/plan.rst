===============================
TSC calibrator: specification
===============================

TSC corrects timing skew and bandwidth mismatch between the eight sub-ADCs of a
12-bit, 600 MS/s time-interleaved digitizer. It runs on one main clock of
75 MHz and takes one frame of eight samples per cycle. Each channel passes a
fractional-delay FIR whose taps come from a table SRAM of that channel. A
background loop measures the corrected stream over blocks of 4,096 frames,
steps one skew and one bandwidth estimate per channel with a sign-LMS rule, and
uses the estimates to fetch new taps. The loop is closed, because what it
measures depends on the taps it chose.

The block is built on sky130hd as one flat hard block, ``tsc``. Ports,
registers and the configuration packets are in the interface note
(*TSC calibrator: interface*). This document fixes the function, the
pipeline, the clocks and resets, the floorplan and the budgets.

Revisions
=========

The same module is delivered in three revisions.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Revision
     - Contents
   * - ``tsc``
     - The base, built from ``rtl/`` and signed off with ``tb/``. It holds
       spare cells (section Floorplan) and has no ``CONTROL.BW_HOLD``.
   * - ``tsc_m1``
     - The first metal-only revision of ``tsc``. ``CONTROL`` gains bit 1,
       ``BW_HOLD`` (section Estimates and update). The change is made on
       spare cells of the routed base, and only met1 to met4 and the vias
       from li1 up to via3 differ from ``tsc``.
   * - ``tsc_eco``
     - The late change for the top level's next floorplan, made on the routed
       ``tsc_m1``: ``cor_out_*`` due 6.9 ns, ``pt_out_data`` on the north edge
       due 6.7 ns. It has ``BW_HOLD``.

The RTL and bench of ``tsc_m1`` and ``tsc_eco`` are those of ``tsc`` with the
patches in ``eco/`` applied to a copy.

Frames and channels
===================

Channel k of frame n is sample 8n+k in time, so channel 0 of a frame follows
channel 7 of the frame before. Every unit that uses neighbours treats the
eight lanes as a ring that continues into the previous and the next frame.
Channel k of a frame is ``smp_in_data[12k+11:12k]``, two's complement.

Cycles are counted by rising edges of ``clk``: cycle c begins at edge c. A
frame is presented in cycle c when ``smp_in_valid`` is high at the edge that
ends the cycle. A cycle with ``smp_in_valid`` low is a *gap*. The link has no
backpressure, and the block accepts one frame every cycle.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Function
   * - Input and lookahead
     - ``tsc_input``
     - Port registers (IN), the frame being corrected (LA), the previous
       frame's channel 7 and the gap flags
   * - Correction array
     - ``tsc_correction``, ``tsc_fir_lane``
     - One FIR per channel with TAPS taps, carry-save products, rounding,
       saturation, and the output registers (OUT)
   * - Derivative stage
     - ``tsc_derivative``
     - Top 8 bits of the corrected frame, slopes and their differences across
       the ring
   * - Correlator bank
     - ``tsc_correlator``
     - Products, squares, the 17 block sums, the frame mask, block end and the
       snapshot
   * - Sign-LMS unit
     - ``tsc_lms``
     - Estimates, their update, the block counter, the history burst and the
       history SRAM arbitration
   * - Tap fetch
     - ``tsc_tap_fetch``
     - Table addresses, table SRAM arbitration, shadow and active taps, the
       common swap and the tap epoch
   * - Pass-through
     - ``tsc_passthrough``
     - The trigger bus, exactly two register stages
   * - Configuration link
     - ``tsc_cfg_link``
     - cfg_clk side: byte framing, aborts, the flush handshake
   * - Configuration engine
     - ``tsc_cfg_engine``
     - clk side: command decode, registers, table, history and estimate access,
       responses
   * - Wrappers
     - ``tsc_sram_256x32``, ``tsc_sram_512x32``, ``tsc_clock_gate``,
       ``tsc_sync``, ``tsc_reset_sync``, ``tsc_async_fifo``
     - Kit macros and cells, and the crossing structures

Correction path
===============

FIR arithmetic
--------------

TAPS is the number of taps per channel, 3 by default and allowed to be 2. Tap i
of channel k multiplies x(k-1+i), where x(-1) is channel 7 of the previous
frame and x(8) is channel 0 of the next frame. With TAPS = 3 the taps multiply
x(k-1), x(k) and x(k+1); with TAPS = 2 they multiply x(k-1) and x(k).

A tap is 10 bits, signed, with 8 fraction bits (1.0 is 256). The identity is
tap 1 = 256 and the other taps 0. The lane output is

    y(k) = sat12( (sum over i of t(i) * x(k-1+i) + 128) >>> 8 )

with the sum in 24 bits, an arithmetic shift (rounding half up at bit 8) and
saturation to the range -2048 to 2047.

Gaps
----

A neighbour taken from a gap is replaced by the channel's own sample: if the
previous frame was a gap, lane 0 uses x(0) for x(-1); if the next frame is a
gap, lane 7 uses x(7) for x(8). "Previous" and "next" mean the cycles before
and after, so a frame after a gap or before a gap is still corrected, and a
gap produces no output frame.

Pipeline
--------

The correction path has exactly six register stages. A frame presented in
cycle c appears on ``cor_out_data``, with ``cor_out_valid`` high, in cycle c+6
(latency 6 cycles).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Stage
     - Holds
     - Logic into the next stage
   * - IN
     - frame n+1 as it arrives, its valid flag
     - none
   * - LA
     - frame n, channel 7 of frame n-1, gap flags of n-1, n, n+1, tap epoch
     - neighbour selection, partial products, reduction to carry-save form,
       one carry-save row over the three products' sums and over their carries
   * - M1
     - four vectors: that row's sums and carries
     - compression of the four vectors, one carry-propagate add
   * - M2
     - the 24-bit sum of products
     - rounding and saturation
   * - M3
     - the corrected frame
     - transport east; the loop taps off here
   * - OUT
     - ``cor_out_valid`` and ``cor_out_data``
     - none

``cor_out_data`` is zero in every cycle in which ``cor_out_valid`` is low.
Lane 7 reads frame n+1's channel 0 from IN and lane 0 reads frame n-1's
channel 7 from LA, so the ring's wrap costs a register transfer and not a wire
in the multiply cycle. The taps used for a frame are the active taps in the
cycle in which the frame is in LA.

Calibration loop
================

Measured values
---------------

The loop works on the top 8 bits of the corrected samples,
a(k) = M3 channel k bits [11:4], signed. With a(-1) the previous corrected
frame's channel 7:

- slope d(k) = a(k) - a(k-1), so d(0) = a(0) - a(-1);
- slope difference e(k) = d(k) - d(k+1) = 2a(k) - a(k-1) - a(k+1). For
  k = 7 the term is formed one frame late: e(7) of frame n-1 is computed when
  frame n arrives, from a(6) and a(7) of frame n-1 and a(0) of frame n, and it
  is counted with frame n.

For each counted frame n the correlator adds:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Sum
     - Term
     - Width
   * - C(k), k = 0..6
     - a(k) a(k+1), both of frame n
     - 28 bits, signed
   * - C(7)
     - a(7) of frame n-1 times a(0) of frame n
     - 28 bits, signed
   * - E(k), k = 0..6
     - e(k)^2 of frame n
     - 30 bits, unsigned
   * - E(7)
     - e(7)^2 of frame n-1 (formed with a(0) of frame n)
     - 30 bits, unsigned
   * - T
     - sum over k of the eight E terms of the frame
     - 33 bits, unsigned
   * - P
     - e(0)[9:2] e(1)[9:2], both of frame n (the slope differences without
       their two low bits, signed)
     - 28 bits, signed

Every term of frame n uses frames n-1 and n only. The sums cannot overflow in
a block of 4,096 frames.

Frame mask, blocks and block end
--------------------------------

Each frame carries the *tap epoch*, a bit that toggles at every tap swap, from
LA to the correlator. Frame n is *counted* when frame n and frame n-1 are both
valid, both carry the same epoch, and the correlator is not waiting (below).
All 18 sums therefore cover the same frames, and the pair across channel 7 and
channel 0 is always present.

A block is 4,096 counted frames. *Block end* is the cycle in which the sums
include the block's 4,096th counted frame. The terms of a frame presented in
cycle c are in the sums from cycle c+8 (M3 in c+5, then the derivative, the
products and squares, and the add; T adds the squares' carry-save sum in the
same cycle). In the block-end cycle:

- the 18 sums C(0..7), E(0..7), T and P are copied into the snapshot, which holds
  them until the next block end;
- the sums and the frame counter clear, so the next counted frame starts a new
  block;
- if the loop is enabled, the LMS unit updates the estimates from the
  snapshot two cycles later (next section);
- if the loop is enabled, the correlator starts *waiting*: it counts no frame
  until a frame with a new tap epoch arrives, so the next block counts only
  frames corrected with the new taps.

Whenever two consecutive cycles at the correlator carry different epochs, valid
or not, the sums and the counter clear and waiting ends. A tap swap outside a
block end (a fetch command) therefore restarts the current block.

Estimates and update
--------------------

The LMS unit keeps eight skew estimates and eight bandwidth estimates, 16-bit
unsigned, each reset to 0x8000. If the loop is enabled at block end, the unit
updates them at the end of the second cycle after block end, from the sums in
the snapshot:

- skew error of channel k = C(k) - C(k-1), k = 1..7;
- while ``MU_BW``, as it stood at block end, is below 0x800, the input is in
  the *low band* when 512 P > T and in the *high band* when 512 P + T < 0;
  s = 1 in the low band, -1 in the high band, and 0 between and whenever
  ``MU_BW`` was 0x800 or more;
- bandwidth error of channel k = 16 F(k) - (F(0) + ... + F(7)) - 8 F(0),
  k = 1..7, with F(j) = 4 E(j) + s (E(j-1) + E(j+1)) and the channels counted
  round the frame (E(-1) is E(7) and E(8) is E(0));
- channel 0 is the reference for both and is never stepped;
- each other estimate moves by its step size (``MU_SKEW`` or ``MU_BW``) up if
  its error is positive and down if it is negative, saturating at 0 and 0xFFFF,
  and holds if its error is zero;
- every estimate holds when T[32:1] is below ``E_MIN``;
- in ``tsc_m1`` and ``tsc_eco``, every bandwidth estimate holds while
  ``CONTROL.BW_HOLD`` is 1, and the skew estimates step as above.

``BW_HOLD`` resets to 0 with the clk domain. The chip controller's start-up
sequence sets it while the skew estimates converge and clears it afterwards.
While it is 1 a configuration write to ``BW_EST[k]`` still takes effect, and the
snapshots, the history burst of the 16 snapshots, the fetch after block end and the
swap go on as before. With ``BW_HOLD`` at 0 the revisions behave exactly as
``tsc``.

A channel that samples late has C(k) > C(k-1), so its skew estimate rises. A
channel with more high-frequency gain than the others has a positive bandwidth
error, so its bandwidth estimate rises. The tables must therefore map a higher
skew index to a correction for a later channel, and a higher bandwidth index to
less high-frequency gain. The snapshot holds from the cycle after block end to
the next block end, at least 4,096 cycles later, so the update's arithmetic has
two cycles and switches once a block. The new estimates hold from the third
cycle after block end.

The skew error of channel 1 compares C(1) with C(0), so every skew estimate is
tied, pair by pair, to channel 0. The bandwidth error compares each channel with
half of channel 0 and half of the mean. Against the mean alone, an offset shared
by channels 1 to 7 shows only through channel 0's eighth; against channel 0
alone, the residual gain of channels 1 and 7 enters every channel's error.

E(k) grows with the residual high-frequency gain of channels k-1 and k+1 as well
as with channel k's own, because e(k) takes in a(k-1) and a(k+1). A neighbour's
residual enters E(k) with the weight r, against 2 for the channel's own, where
r is the correlation of adjacent slope differences, e(k) e(k+1) over e(k)^2:
cos 2 pi f for one tone at f, and for a sum of tones the mean of their
cos 2 pi f weighted by their second-difference energies. Where r is near 1 or
-1 the neighbours weigh almost as much as the channel, and the sign steps can
balance with a channel a row or two off while its neighbours sit off the other
way. In F(j), a channel's error weighs its own residual with 8 - 2 s r, each
neighbour's with 2 s - 4 r and each second neighbour's with -s r, so adding a
quarter of the neighbours' energy (s = 1) removes most of their share where r
is high and taking it away (s = -1) where r is low. 128 P / T estimates r
(P is one pair of the eight, on a quarter of each slope difference), so the
low band is r above 1/4 and the high band r below -1/4: for one tone, f below
0.210 and f above 0.290 of the sample rate. The band follows the tones that
carry the slope energy: a strong low tone with a weaker tone near 0.36, whose
second difference is most of E, is in the high band, although its C(0) comes
mostly from the low tone. The locks that the bands break come with the halved
step sizes. With the start-up step of a quarter row, the neighbours' share
also carries the skew loop's first transients into the bandwidth errors: on
the bench's workload, whose low tones (0.031 and 0.067) put it in the low band,
the bandwidth estimate of a channel between two late-settling neighbours fell
two rows and took a neighbour's skew estimate out of its band.

Settling
--------

The chip controller's start-up sequence sets ``MU_SKEW`` to 0x400, ``MU_BW`` to
0x800 and ``E_MIN`` to 1000, enables the loop, and halves both step sizes after
the eighth block end after the enable, before the ninth. A channel's mismatch
row is the bandwidth row whose table word cancels the channel's bandwidth
mismatch, with channel 0 matched (row 4). With mismatches of up to two rows on
any or all of channels 1 to 7 at once, every channel's bandwidth estimate must
lie within one row of its mismatch row from block 16 after the enable (the
17th block end, counted from 0), and from block b + 16 when the mismatches of
one or several channels change by up to two rows in block b, whichever is
later. The frame in which a mismatch changes does not matter.

Most inputs settle far sooner. The bound is set by low tones near 0.08 of the
sample rate. At the start-up step, which uses no band, channels inside a run
of adjacent channels two rows off can move two rows the wrong way by block 7,
and after the halving they come back by an eighth of a row a block.

The bound holds for an input that is a sum of tones with:

- at least four fifths of the energy of the second difference
  2x(k) - x(k-1) - x(k+1) in tones between 0.08 and 0.37 of the sample rate;
- amplitudes of the tones between 0.08 and 0.37 that add up to at least
  800 LSB, and of all tones to at most 1,600 LSB, so that the second
  difference spans several steps of the top 8 bits, the corrected samples keep
  their top bits and the mismatched samples do not clip;
- twice each tone's frequency, and the sum and difference of each pair, at
  least 0.001 of the sample rate from every multiple of 1/8. Otherwise a
  channel sees a constant or an alternating sample over much of a block, and
  its E sum depends on the tone's phase rather than on its gain.

Against this bound the loop measures as follows on the RTL (the sign-off
bench, at clk 13.33 ns in ``tsc`` and 10 ns in ``tsc_100``, with the same
estimates):

.. list-table::
   :header-rows: 1

   * - Input and mismatch
     - First block from which every channel stays in its band
   * - One tone at 0.30, channel 1 two rows up from the start
     - 3
   * - One tone at 0.0828 with rows 4 3 4 6 5 4 2 3, or at 0.0836 with rows
       4 4 2 4 6 4 6 3, from the start
     - 7
   * - Twelve tones from 0.12 to 0.345, channel 1 two rows up at 1,024
       frames of block 2
     - 5
   * - A tone at 0.0895 (730 LSB) and one at 0.3644 (171 LSB), rows
       4 4 6 6 6 5 4 2, changing to 4 5 4 6 4 5 5 3 at frame 132 of block 21
     - 21
   * - A tone at 0.0903 (681 LSB) and one at 0.3539 (160 LSB), rows
       4 6 5 6 4 3 4 3, changing to 4 6 4 6 4 5 4 5 at frame 4 of block 16
     - 23
   * - A tone at 0.0971 (568 LSB) and one at 0.3695 (346 LSB), rows
       4 2 3 3 2 3 4 5, channels 1 and 6 changing to rows 4 and 2 at frame
       2,033 of block 16
     - 23

Loop enable and fetch
---------------------

``CONTROL.LOOP_ENABLE`` resets to 0. While it is 0 the correlator, the
snapshot, the history burst and the block counter run as usual, but the
estimates are not stepped and block end starts no fetch, so the active taps
stay as they are (the identity after reset). The host loads the tables and
step sizes and then sets the enable.

Writing 1 to ``FETCH`` starts a fetch for the present estimates, whatever the
enable. A fetch request that arrives while a fetch is running is held and runs
right after it.

Tap fetch and swap
------------------

The table address of channel k is {skew(k)[15:11], bandwidth(k)[15:13]}. A
table word holds tap i in bits [10i+9:10i]. Bits [31:30] are unused by the
taps, and ``TABLE_WRITE`` and ``TABLE_READ`` store and return them like the
other bits. With block end in cycle b and the loop enabled:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - b
     - block end; the snapshot loads at the end of the cycle
   * - b+2
     - LMS update; estimates load at the end of the cycle
   * - b+3
     - the fetch starts: the SRAM input registers of all eight tables load the
       read of the new addresses at the end of the cycle
   * - b+4
     - the SRAMs capture the reads at the end of the cycle
   * - b+5
     - read data after the falling edge; the shadow taps load at the end of
       the cycle
   * - b+6
     - the active taps of all eight lanes load from the shadow taps at the end
       of the cycle, and the tap epoch toggles
   * - b+7
     - the new taps are in effect for the frame in LA

The tap update latency, from block end to the first cycle with the new taps in
effect, is therefore 7 cycles, inside the limit of 8. A fetch command runs the
same sequence from the cycle in which the engine issues it, and a request that
meets a running fetch waits for its end.

History
-------

The LMS unit counts block ends from reset (the first block is number 0). In the
16 cycles after block end it writes the snapshot to the history SRAM at address
{slot[4:0], r[3:0]}, with slot the block number modulo 32: r = 0..7 holds C(r)
sign-extended to 32 bits and r = 8..15 holds E(r-8) zero-extended. The SRAM
therefore keeps the last 32 blocks.

Configuration
=============

The chip controller reaches the block over two 8-bit valid/ready links on
``cfg_clk``: requests in on ``cfg_in_*`` and responses out on ``cfg_out_*``.
The link unit frames the packets on the cfg_clk side and passes each whole
request through a 4-entry asynchronous FIFO to the engine on the clk side. The
engine executes requests one at a time, in order, and returns one response word
through a second 4-entry FIFO. The link offers a response only once all its
bytes are held on the cfg_clk side. Every request gets exactly one response.
The packet formats and register map are in the interface note.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - ``clk``
     - 13.33 ns (75 MHz)
     - everything but the cfg_clk side of the link and FIFOs
   * - cfg_clk
     - ``cfg_clk``
     - 20.0 ns (50 MHz)
     - configuration link, asynchronous to clk

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - clk 13.33 ns, cfg_clk 20 ns
     - ``scan_en`` = 0
   * - shift
     - both at 40 ns (25 MHz)
     - ``scan_en`` = 1

Clock uncertainty is 0.4 ns for setup and 0.05 ns for hold in both modes. The
two clocks are not declared as groups. Each path between them is bounded by
``set_max_delay -ignore_clock_latency`` of 10 ns, below the fastest period, so a
Gray pointer changes at most one bit per capture, and has its hold check
removed.

Each clock may run at or below its rated frequency, in any ratio and phase to
the other. ``cfg_clk`` may stop while the link holds no request or response
and no reset or flush is under way. The clk domain then goes on without it,
and the link takes the next request once ``cfg_clk`` runs again.

Resets
------

``rst_n`` resets the clk domain and ``cfg_rst_n`` the cfg_clk domain. Both are
asynchronous, active low, and enter their domain through a two-flop
synchronizer without a reset of its own. Every other register of a domain takes
its reset synchronously from the synchronizer output, and the clock gates are
open during reset. A reset assertion near an edge therefore never gives an SRAM
or a port a mix of cleared and old bits, and static timing covers the reset
like any other data path. Clocks run during reset.

For a domain whose reset is first sampled low at the edge that ends cycle e,
and first sampled high again at the edge that ends cycle r:

- every register of the domain holds its reset value in cycles e+3 to r+2;
- the first input that the domain accepts is one presented in cycle r+2, the
  first cycle after the reset ends;
- frames presented in cycles e-3 to r+1 are dropped, and ``cor_out_valid`` is
  low from cycle e+3 until the frame presented in cycle r+2 reaches OUT in
  cycle r+8;
- frame e-4, the last frame out, takes channel 0 of frame e-3 as its next
  neighbour, and frame r+2 is corrected as after a gap.

Because the reset is asynchronous to the clock, the sampling edge can be one
cycle later than the edge the reset falls or rises before; a testbench allows
for that.

A reset of one domain alone must last at least 3 periods of its own clock
(40 ns for ``rst_n``, 60 ns for ``cfg_rst_n``), which lets the synchronizer
see it at two edges. At power-up both resets are asserted together and held
for at least 4 periods of the slower clock (80 ns at the rated clocks, for
``rst_n`` too). The synchronizers of the flush handshake have no reset, and
this lets each domain's reset take hold a whole period before the other
domain's synchronizers first pass the handshake on to it. With 3 periods the
slower domain's third edge can fall within a clock-to-output time of the other
domain's first sample, which then takes the state from before the reset.
Longer work, the flush handshake below, completes on its own after a reset of
minimum length. A reset of both domains once both run keeps each one's own
minimum.

The pass-through has no reset and runs through both.

What a reset of the clk domain alone does
-----------------------------------------

- The correction path, loop, estimates (to 0x8000), active taps (to the
  identity), block counter, snapshot and engine registers take their reset
  values. The table and history SRAMs keep their contents. An SRAM access
  whose input registers were loaded before cycle e+3 completes, and no other
  access is made.
- The engine abandons the request it holds and every request in the command
  FIFO. The link answers each request that it accepted and that has no
  response yet with one abort response, after finishing any response it has
  started. A packet in flight in the link is received to its end, is not
  executed, and gets an abort. Its abort follows its last byte.
- The link sees the clk reset pending flag at most 4 clk periods and 4 cfg_clk
  periods after ``rst_n`` falls, because the flag holds its reset value from
  cycle e+3 and passes a two-flop synchronizer. Until then it may accept a new
  packet at a boundary. Every packet whose last byte is taken between the fall
  of ``rst_n`` and the end of the flush gets an abort. From the time the link
  sees the flag, ``cfg_in_ready`` is low at every packet boundary until the
  flush ends.

What a reset of the cfg_clk domain alone does
---------------------------------------------

- The link, its counters and the cfg_clk halves of both FIFOs reset, together
  with the chip controller's side of the link. ``cfg_in_ready`` and
  ``cfg_out_valid`` are low from cfg_clk cycle e+3, counted as for any reset.
- The engine abandons its request and the command FIFO's contents; nothing that
  was in a FIFO is executed or returned afterwards. A request already executed
  stays executed. No abort is sent.
- The clk domain's other state (stream, loop, estimates, taps) is not
  affected.

Flush handshake
---------------

Each FIFO has a half in each domain, and a half cleared alone would leave its
pointers inconsistent with the other's. Both halves of both FIFOs are therefore
cleared only by a four-phase handshake that the link leads:

1. The clk domain keeps a *clk reset pending* flag, set while its reset is
   active and cleared when it sees the link's flush request. The link sees this
   flag through a synchronizer. While the flag or the request is set, the
   engine pushes and pops nothing.
2. The link raises *flush request* when its own reset is active or it sees the
   clk flag. From then on it pushes and pops nothing. If the clk flag caused
   the flush, the link counts one abort for every request that it pushed and
   whose response it has not popped, and one for the packet it is receiving or
   has not yet pushed.
3. The engine sees the request through a synchronizer, drops the request it
   holds, holds its FIFO halves (pointers and pointer synchronizers) cleared
   for as long as it sees the request, and raises *flush acknowledge*.
4. The link sees the acknowledgement and holds its own halves cleared. Once its
   own reset has ended and the clk flag is low, it drops the request, waits for
   the acknowledgement to fall, releases its halves and resumes.

At each step the side that clears its pointers knows that the other side has
stopped, so no stale word is executed or returned.

The flush ends at the cfg_clk edge at which the link resumes. Counted from the
rising edge of the later reset pin, for resets asserted while the link runs
and held at least their minimum length, it ends within the cfg_clk periods
plus the clk periods below:

.. list-table::
   :header-rows: 1

   * - Reset
     - cfg_clk periods
     - clk periods
   * - ``rst_n`` alone
     - 13
     - 9
   * - ``cfg_rst_n`` alone
     - 10
     - 8
   * - both, asserted together
     - 16
     - 9

Each bound allows every synchronizer one edge more than usual for a first
stage that resolves late. A ``rst_n`` of minimum length can rise before the
link has seen the clk reset, so that row also holds the time to see it. When
both resets are asserted together and clk is the slower clock, the engine can
acknowledge the link's request just before its own reset takes hold. The link
can then finish that handshake and run a second one for the clk reset, and
the last row allows for both.

Floorplan
=========

Size
----

TAPS is 3, the largest value allowed. The first synthesis at full size gave
24,988 cells and 5,038 flops at TAPS = 3 and 21,144 cells at TAPS = 2, so the
early estimate of about 40,000 cells was high: the correction array came to
about 9,400 cells and the correlator to about 6,600, and buffers, clock gates
and repair cells come only with the layout. The planned size is therefore
25,000 cells (24,690 at RTL freeze), with nothing padded and no function cut,
and the size limit is 50,000 cells. The figures come from the run record
*First synthesis and the choice of TAPS*.

Outline
-------

The outline is a rectangle of 1.6 to 1, long side west to east, whose core
holds the synthesized cells and the macros at 45% utilization, counted as
(standard-cell area + macro area) over core area. The macros take 1.8102 mm2
(eight tables of 479.78 by 397.5 um and the history SRAM of 683.1 by
416.54 um). With 0.35 to 0.40 mm2 of cells the core is 4.8 to 4.9 mm2, about
2.78 by 1.74 mm. The outline is frozen from the measured area of release
1.3's netlist: 256,836 um2 of synthesized cells and 1,810,239 um2 of macros
give a die of 2737.02 by 1710.64 um (4.682 mm2), held by a goal on die area of
4,677,000 to 4,686,500 um2. Every revision and the speed grade keep this
outline, so a later change of the RTL fills the die a little more: 45.2% of
the core with the synthesized cells of the RTL now, and 45.9% at the
floorplan with the scan flops (the floorplan check).

Macros
------

Every SRAM has pins on all four sides, so every macro has a channel on both
sides and at least 10 um to the core edge. No macro is flipped east to west or
rotated, so port 0's side pins face west.

- North row: T0 to T3 from the west, orientation N so port 0 faces south, with
  channels of about 60 um.
- South row: T4 to T7 from the west, orientation FS so port 0 faces north, with
  channels of about 60 um and one of about 80 um between T5 and T6 for the
  south pins and the clock entry.
- History SRAM: in the middle band above the east end of the south row,
  orientation FS, with a channel of at least 80 um below it and at least
  300 um to the east edge.
- North-east region, about 580 by 400 um, is left to the second pass-through
  stage, which sits at its south-west corner.

Each SRAM wrapper holds a clock gate of the library, enabled by ``!csb`` with
``scan_en`` as its test enable, so the macro is clocked only in the cycles in
which it samples an access (and in every cycle of scan shift). The views charge
their internal power on each clock edge whatever ``csb`` is, and on the
workload the tables are accessed in about 0.2% of the cycles and the history in
about 0.4%. Port 1 of every SRAM is disabled (``csb1`` high, address 0) and is
on the same gated clock, so its clock pin is a timed sink like the others and
stops with port 0.

The port-1 clock pin of a table faces the core edge. The strip between the
tables and the core edge is a soft blockage with rows and taps, so a copy of
the wrapper's gate stands beside the pin, fed by a clock buffer of its own in
the middle band, and the strip's rails reach the supply straps in the
channels. The history SRAM's port-1 pin faces the strip below it, where its
gate copy stands.

The middle band, about 930 um high, holds from west to east the first
pass-through stage, IN and LA, the correction array (lanes 0 to 3 north,
4 to 7 south), then the derivative stage, correlator, LMS unit and
configuration engine, and OUT at the east edge. Each shadow tap register sits
within about 0.5 mm of its SRAM, because read data arrives after the falling
edge. Halos and soft blockages keep the placer out of the channels between
macros.

Pins
----

Samples, pass-through input and scan input stand within the middle band of the
west edge. Corrected samples and scan output stand within the middle band of
the east edge, and the pass-through output on the east edge of the north-east
region, next to the second pass-through stage. Configuration, clocks, resets
and ``scan_en`` stand in the channel between T5 and T6 on the south edge.

Power grid
----------

met1 rails, met4 straps north to south over the standard-cell area, and met5
straps west to east over the whole die, SRAMs included, joined to each SRAM's
met4 ring. Signals use met1 to met4. The chip's grid joins the met5 straps at
the west and east edges, so the supply feed points are those strap ends and
the drop is computed from the edges inward. The limit is 3% per rail at the
workload's power with 3 mW taken for each SRAM.

Clock structure
---------------

The ``clk`` pin is in the channel between T5 and T6. A trunk runs north to the
middle band, and a west-to-east spine of large clock buffers runs through the
band, with the clock gates hung on it. Every SRAM clock pin is behind its
wrapper's gate, whose copies are sinks of the register tree like the other
gates, so the SRAMs are not balanced on a separate, shallower macro tree.
Delay cells at global route bring every leaf buffer and gate into one window,
each with the chain of least power that reaches it. Insertion delay must stay at or
below 3.5 ns and skew at or below 0.6 ns at every corner, over every register,
clock gate and SRAM clock pin of clk. ``cfg_clk`` has its own small tree from
the same channel.

Spare cells
-----------

A late functional change is taken by a metal-only revision, so the base holds
spare cells. A flow stage places them in groups on fixed sites where the logic
is, in two passes. The first runs after the first global placement, ahead of
the scan stitch:

- groups by the points that the ``BW_HOLD`` patch reaches, found in the
  placement: the gates that drive the bandwidth rise and fall conditions of
  channels 1 and 2, 3 to 5 and 6 and 7, and the configuration engine's write
  enable gate, request address and data and the response FIFO's bit 1;
- one group in each 280 um square of the die that holds 40 cells or more, at
  the centroid of those cells, and further groups until every register of the
  LMS unit, the tap fetch and the configuration engine is within 150 um of a
  group's centre and every other cell within 300 um.

The final global placement, with the pins placed and the timing weighed, pulls
logic away from the first one: east of the history SRAM, and into the soft
strips along the core edge under the table rows, where each table's clock
gate, its delay cells, the tables' tie cells and the south port buffers stand.
The cover pass runs after it and adds groups wherever a gate of a bandwidth
condition is farther than 40 um, a control register farther than 128 um (85%
of 150) or another cell farther than 255 um (85% of 300) from every group,
each at the cell nearest the mean of the cells that it serves; it may use the
soft strips, never a hard blockage, and a group centred on the hard part of a
macro channel stands in the channel's buffer rows as a channel group. The margin is for
the cells that legalization, the tree and repair add or move later. Its flops
are spliced into the chains, each ahead of the nearest clk scan flop, so that
no chain's last flop changes. The groups hold:

- each, a mux2, NAND2, NOR2, AND2, OR2, two inverters, an AOI21, an
  OAI21, an XOR2, a buffer of drive 4, a hold delay cell (dlygate4sd3) and an
  antenna diode, with one tie cell whose low output ties every input;
- at the patch's points, three AND2, two OR2 and two buffers more, and
  within 100 um of a configuration engine register, a mux2, AND2, OR2 and
  buffer more, sized from the trial of the ``BW_HOLD`` patch on the placed
  base (record *Spare cells and the metal-only revision*);
- two scan flops of the design's type (sdfxtp_1) only in groups with four clk
  registers within 102 um (85% of a leaf's span of 120 um), so that the flops
  stay within 120 um of a clk register when the port registers move to their
  pins after the first pass. They are clk sinks on the register tree
  and sit in the scan chains, so a used one is clocked and testable without a
  change to the tree or the chains. Groups farther out, near the port
  buffers at the die's edges, hold no flop, so that no spare flop becomes the
  earliest or latest clk sink.

The spares are named ``spare_gNN_...``, fixed, and their logic cells and tie
nets are dont_touch, so detailed placement, the tree script, repair and the late
change leave them where they stand. Outputs are left open. The layout of
run 100 has 86 groups (50 of the first pass, 36 of the cover pass) and 1,420
spare cells, 116 of them flops: 3.4% of the 41,232 standard cells, above the
2% first planned, since the cover pass serves the edge strips, the east side
and the moved condition gates with groups of their own.

Scan
----

All flops but the synchronizer stages become scan flops after the floorplan and
are stitched by location after the first global placement into 16 chains of at
most 600 flops, each in one clock domain, chain 15 for cfg_clk. The spare flops
of the cover pass are spliced in after the final global placement. No chain
ends on a synchronizer. The tester holds both resets released during shift.

Budgets
=======

Multiply cycle
--------------

At the slow corner the cycle of 13.33 ns loses 0.4 ns of uncertainty, about
0.6 ns of clock-to-output, 0.3 ns of setup, up to 0.6 ns of skew and 5% derate
on the rest, leaving about 10.9 ns for the LA to M1 logic. The products are
reduced to carry-save form in that cycle and added in the next.

Port paths
----------

An input with 5.3 ns of delay leaves about 7 ns inside the block, so IN may
sit up to about 1.2 mm from the west edge, and OUT about 0.6 mm from the east
edge for the 5.3 ns output budget.

Insertion delay
---------------

The far corner of the north-east region is about 3.1 mm of clock path from the
south pin. The aim is 3.3 ns at the slow corner, measured at the first
tree.
