=====================================
Bandwidth error against channel 0
=====================================

The bench
=========

We added two settling cases to the bench, so that the rule of the
bandwidth error is held to the specification's settling bound (section
*Settling*) on inputs where the rule against the mean misses it. Both use
tables whose row b takes away (b-4)/32 of the second difference
2x(k) - x(k-1) - x(k+1) in every skew row, samples with a second-difference
mismatch of (r(k)-4)/32 on channel k and no noise, a frame in every cycle, the
start-up sequence with both step sizes halved once ``STATUS`` shows eight
block ends since the enable, and ``BW_EST[0..7]`` read after every block end
and checked from block 14 (blocks counted from 0, block 0 being the one in
progress at the enable).

- ``single_tone``: one tone at 0.30 of the sample rate, amplitude 1,500,
  phase 0.3 rad. Channel 1 is at row 6 from the start.
- ``twelve_tones``: twelve tones. Every channel starts at row 4, and channel
  1 steps to row 6 with the frame presented once 1,024 frames of block 2 have
  been counted. ``+case_step_channel``, ``+case_step_rows`` and
  ``+case_step_frame`` move the step.

The cases run at the end of ``test=bandwidth`` (``+settling_case``), after
both resets held as at power-up: ``single_tone`` in the run with step frame
616, ``twelve_tones`` in the run with step frame 2,189, and both in the single
bandwidth run of ``tsc_m1`` and ``tsc_eco``. ``test=settling`` runs them alone
for the sweeps. The enable is sent at frame 40,960 of the stream, after the
tables are loaded, so the loop sees the same samples at every clk period.
With the enable sent right after the load instead, it landed two blocks later
at 10 ns than at 13.33 ns, and at 10 ns the rule against the mean settled the
twelve-tone case (channel 1 at 0xA400 and 0xA000, row 5).

Before and after
================

Runs of ``test=settling`` in the simulator, checking, with the RTL and model
of the rule against the mean (commit 2ff6e7d) and of the rule against channel
0 (commit d0626fe). The rows are the same at 10.0 and 13.33 ns.

============  =====  ========================================  ========================================
case          block  against the mean                          against channel 0
============  =====  ========================================  ========================================
single_tone   14     8000 9C00 7C00 7400 7400 7400 7400 6400   8000 BC00 9C00 7C00 9C00 8400 8400 8400
single_tone   15     8000 A000 8000 7000 7000 7000 7000 6000   8000 C000 A000 8000 A000 8000 8000 8000
twelve_tones  14     8000 9C00 7C00 7400 7400 7400 7400 7400   8000 BC00 8C00 8400 8400 8400 8400 8400
twelve_tones  15     8000 A000 8000 7000 7000 7000 7000 7000   8000 C000 9000 8000 8000 8000 8000 8000
============  =====  ========================================  ========================================

Against the mean, both cases stop at block 14::

    single_tone block 14 channel 1 bandwidth estimate 9c00 (row 4), expected row 6

Channel 1 then alternates between 0x9C00 and 0xA000 through block 40 in both
cases, channel 2 between rows 3 and 4, and channels 3 to 7 stay in row 3. In
the twelve-tone case channel 5 reads 0x7C00 and 0x7800 for two of those
blocks. Against channel 0, all channels
are in the band from block 3 (``single_tone``) and block 5 (``twelve_tones``).
The design files' bandwidth runs fail against the mean at block 14 on
channel 1 (``tsc`` at 13.33 ns, both runs, and the patched bench of
``tsc_m1``), and at 10 ns the run with step frame 2,189 fails earlier, in
phase 1 (block 15, channel 7 at 0x5C00).

Sweep of the step
=================

``make bench-steps``: the twelve-tone case with the step on channels 1 to 7,
+2 and -2 rows, at frames 0, 512, 1,024, 1,536, 2,189, 2,560, 3,072, 3,500
and 4,095 of block 2, and both cases at enable delays of 0, 1, 2, 3, 257,
1,031, 2,053 and 3,079 clk cycles with halving delays of 0, 211 and 1,500, at
10.0 and 13.33 ns (348 runs, 2 min 45 s with four jobs). Each cell gives the
worst block from which all eight channels stay in the band to block 25.

======  ============  =====  =====================================  =================
clk ns  case          runs   against the mean                       against channel 0
======  ============  =====  =====================================  =================
10.0    twelve_tones  150    42 miss (channel 1 +2, channel 7 +2,   7
                             every enable and halving delay)
10.0    single_tone   24     24 miss                                3
13.33   twelve_tones  150    42 miss (as at 10.0 ns)                7
13.33   single_tone   24     24 miss                                3
======  ============  =====  =====================================  =================

Whole bench
===========

Every run of the three design files passes on the rule against channel 0,
in the simulator with every register and SRAM word starting at 0. The
bandwidth runs took 2.8 to 4.0 s and the others 0.7 to 1.9 s.

=================================================  ==========  ==========  ==========
run                                                tsc         tsc_100     tsc_m1
                                                   13.33 ns    10.0 ns     13.33 ns
=================================================  ==========  ==========  ==========
test=bandwidth, step 616, single_tone              pass 2.8 s  pass 3.1 s  \-
test=bandwidth, step 2189, twelve_tones            pass 3.3 s  pass 3.5 s  \-
test=bandwidth, step 616, both                     \-          \-          pass 4.0 s
the other ten (eleven for tsc_m1)                  pass        pass        pass
=================================================  ==========  ==========  ==========

Sign-off's bench check (``--only bench``, Verilator) passed all twelve runs
of ``tsc`` (15.3 s of simulation, 16 of 16 items) and of ``tsc_100`` (16.9 s).
The check of ``tsc_100`` still fails, on its pending row for the run with
step frame 2,189, under which nothing fails now::

    fail pending/run/test=bandwidth,step_frame=2189: nothing fails under the pending row tsc_100:bench:run/test=bandwidth,step_frame=2189: remove the row

Open points
===========

- The RTL patch of ``BW_HOLD`` no longer applies to the RTL of the rule
  against channel 0 (hunk 2, at the bandwidth rise and fall conditions), so
  ``make m1-sources`` fails. The ``tsc_m1`` bench above ran on a copy in
  which that hunk was made by hand on the new lines. Sign-off's bench of
  ``tsc_m1`` and ``tsc_eco`` was not run.
- The five pending rows of ``tsc_100`` for the fault of the bandwidth loop at
  10 ns (bench, both gatesim runs, coverage and mutants) name the run by its
  old plusargs and must be removed.
- Appended to ``test=bandwidth``, the cases do not reproduce the rows of
  ``test=settling`` exactly, because the enable lands a few clk cycles off.
  At 13.33 ns channel 4 of ``single_tone`` reads 0x9400 at block 14 instead
  of 0x9C00 (both row 4), in the simulator and in Verilator alike. The cases
  were not run on the rule against the mean in Verilator.
- The sweep covers steps of two rows only, and one tone phase and amplitude
  set per case.

Step in a later block
=====================

The twelve-tone case now takes its step in any block after the enable
(``+case_step_block``, default 2), at frame ``+case_step_frame`` of that
block. For a step in block b we check the stepped rows from block b + 10, or
from block 14 if that is later, and row 4 on every channel from block 14 up to
block b - 1. Blocks b to b + 9 are not checked, and the case reads at least to
block b + 14. With the step in block 2 nothing changes: the logs of the twelve
runs of ``tsc`` at 13.33 ns and of ``tsc_100`` at 10 ns are byte for byte those
of the bench before the change.

``make bench-steps`` now also steps channels 1, 4 and 7 by +2 and -2 rows in
blocks 6, 10, 16 and 24, at frames 0 and 2,189, at 10.0 and 13.33 ns (96
runs). All 444 runs of the target met their bound, in 3 min 33 s and
4 min 3 s with four jobs. The worst settling block, counted from the step's
block, was the same at both periods:

==========  ===============  ==================  ===========
step block  runs per period  worst settling      bound
==========  ===============  ==================  ===========
2           150              5 (block 7)         block 14
6           12               5 (block 11)        block 16
10          12               7 (block 17)        block 20
16          12               7 (block 23)        block 26
24          12               7 (block 31)        block 34
==========  ===============  ==================  ===========

The worst run is a +2 step at every step block. In blocks 6 to 24 channel
and frame made no difference. In block 2 the steps at frame 4,095 on
channels 5 to 7 took 5 blocks and the other +2 steps 3. After the halving
the estimate moves 0x400, an eighth of a row, per block, so a +2 step needs
about eight block ends to reach row 5. A -2 step was in the band from its
own block in 166 of 174 runs, and 2 blocks later in the other eight (frame
4,095 of block 2), because the row is the top three bits of ``BW_EST`` and
the dither of a channel at row 4 (0x7C00 to 0x8400) already touches row 3.

A probe outside the target moved the step to blocks 0, 1, 7, 8, 15, 17 and
25 on channels 1 and 7, at frames 0, 2,189 and 4,095::

    make bench-steps STEP_CHANNELS= STEP_ENABLE_DELAYS= STEP_HALVING_DELAYS= \
      STEP_LATE_BLOCKS="0 1 7 8 15 17 25" STEP_LATE_CHANNELS="1 7" STEP_LATE_FRAMES="0 2189 4095"

Every run with a result met its bound. The worst was the step in block 8 at
frame 4,095, in the band from block 17 against the bound of block 18, so the
margin there is one block. Steps in blocks 7, 15, 17 and 25 took 8 blocks at
worst. The
eight runs at frame 0 of block 0 fail as they must, since the enable lands
after frame 11 or 16 of block 0::

    546535.6 ns, cycle 41000: step frame 0 of block 0 passed before the enable

``make bench-sweep-fault`` passes. Its new cases fail as they should: a step
in block 16 at frame 2,189 held to a bound of 2 blocks after it (in the band
from block 23, against block 18), and the bench's own check of the same step
with ``+case_settle_after=2``::

    twelve_tones block 18 channel 1 bandwidth estimate 8c00 (row 4), expected row 6

Sign-off's bench check (``--only bench``, Verilator) passed 16 of 16 items for
``tsc`` (15.5 s of simulation) and ``tsc_100`` (16.4 s). A step in block 16
(channel 1, +2, frame 2,189, 13.33 ns) and one in block 24 (channel 7, -2,
frame 0, 10 ns) gave the same estimates and settle lines in Verilator as in the
simulator. All twelve runs of ``tsc_m1``'s bench passed in the simulator on a
copy with both ``BW_HOLD`` patches applied.

Open points of this part:

- The check of row 4 before the step has never failed on the design. It was
  seen to fail, in the case and in ``bench-steps``, only on a copy of the bench
  that expected row 6 on channel 1 before the step. No fault case covers it.
- A -2 step says little about the loop, as shown above.
- Frame 4,095 and odd step blocks, where the margin is smallest, are in the
  probe only.
- The sweep covers steps of two rows on one channel, and one tone set.
- Sign-off's bench of ``tsc_m1`` and ``tsc_eco`` was not run.
