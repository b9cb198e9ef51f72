=====================================
The bandwidth rule and power-up reset
=====================================

The fault
=========

With the bandwidth error 8 E(k) - T, one tone at 0.30 of the sample rate and
channel 1 two rows up, the estimates fell into a two-block cycle from block 8
on (``8000 9C00 7C00 7400 ...`` and ``8000 A000 8000 7000 ...``): channel 1 two
rows short at every even block, the matched channels one row low. E(k) grows
with the residual gain of channels k-1 and k+1 as well as its own, and T holds
the mismatched channel, so a channel that is still short moves its matched
neighbours away from their rows; an offset shared by channels 1 to 7 shows only
through channel 0's eighth of T. A block-level model of the loop (Python, the
specification's arithmetic: taps, rounding, top 8 bits, E and T, the update,
the halving; no skew loop, no gaps, outside the project) gave exactly the
cycle above, which let us try rules before touching the RTL.

Three rules
===========

The first mend (commit d0626fe) compared each channel with channel 0 alone,
E(k) - E(0). A design review of it, on the requirements and the
specification only, showed with its own model that E(0) carries the residual
gain of channels 1 and 7 into every error: at a tone of 0.10 with both two
rows down, channels 3 to 5 fell to row 2 every other block (design review
LR-2). We then ran the review's model (random phases, 1 LSB of noise) over
single tones from 0.06 to 0.39 of the sample rate, ten mismatch patterns (one
channel, channels 1 and 7, every channel at once, alternating, mixed) and
three phases each, 990 runs a rule, amplitude 1,400 LSB, bound block 14:

================================  ======  ===============================
error of channel k                misses  where
================================  ======  ===============================
8 E(k) - T                        114     0.06 to 0.15 and 0.28 to 0.39
E(k) - E(0)                       42      0.06 to 0.12 and 0.37 to 0.39
10 E(k) - T - 2 E(0)              26      0.36 to 0.39 (own model)
12 E(k) - T - 4 E(0)              18      0.06, 0.07, 0.38, 0.39
16 E(k) - T - 8 E(0)              16      0.07, 0.08, 0.39 and above
================================  ======  ===============================

The 10 E(k) and 16 E(k) rows come from the project's own model over 0.06 to
0.44 with 13 patterns and one phase (26 and 16 misses of 416); there 12 E(k)
missed only at 0.39 and above. 12 E(k) - T - 4 E(0) keeps every case from
0.08 to 0.37, and it is the error now (commit f45a6b3): channel 0 weighs a third
of the reference and the mean two thirds. With the same model it settled at
800 to 1,600 LSB with and without noise, missed 1 of 72 runs at 400 LSB and
6 to 12 at 100 and 200, and missed at 2,000 LSB where the mismatched samples
clip; hence the amplitudes of the specification's input class. A mismatch
that appears in block 10 or later was in its band 6 to 8 blocks after its
block, hence the bound of block b + 10.

The logic of the rule
=====================

Written as an adder in front of each comparison, the rule took 8,100 um2 more
cells and 2.85 mW more on the workload (80.64 mW, over the 80 mW goal, on a
trial layout of tsc, sign-off ``--only power``), since the sums change every
cycle and the new adders switched with them. Three changes to the LMS unit
followed:

- The comparisons see the sums only in the block-end cycle and 0 otherwise
  (operand isolation), so they switch once a block. This also stops the skew
  comparisons and the ``E_MIN`` compare from switching.
- Each channel's error and its negation are each one sum of four terms, whose
  signs are the rise and fall conditions, so each takes one carry network.
- The rise and fall conditions are kept as nets. On the first layouts
  synthesis folded them into the estimate's select logic, and the search of
  the metal-only patch for a net to cut found none for channels 3 to 7 (40
  candidates a channel, and none for channels 1 and 2 with 120, after 20
  minutes).

The die was computed from each synthesized netlist; it is now the outline of
release 1.3 (flow/outline.mk), since the outline is part of the limits (die
area goal). The cells grew to 45.2% of the core at the floorplan.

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
  been counted. ``+case_step_channel``, ``+case_step_rows``,
  ``+case_step_frame`` and ``+case_step_block`` move the step.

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
of the rule against the mean (commit 2ff6e7d), of the rule against channel 0
(commit d0626fe) and of the rule now (the RTL of this record's last commit,
13.33 ns). The first two are the same at 10.0 and 13.33 ns.

============  =====  =======================================  =======================================  =======================================
case          block  against the mean                         against channel 0                        12 E(k) - T - 4 E(0)
============  =====  =======================================  =======================================  =======================================
single_tone   14     8000 9C00 7C00 7400 7400 7400 7400 6400  8000 BC00 9C00 7C00 9C00 8400 8400 8400  8000 BC00 7C00 8400 8400 8400 8400 8400
single_tone   15     8000 A000 8000 7000 7000 7000 7000 6000  8000 C000 A000 8000 A000 8000 8000 8000  8000 C000 8000 8000 8000 8000 8000 8000
twelve_tones  14     8000 9C00 7C00 7400 7400 7400 7400 7400  8000 BC00 8C00 8400 8400 8400 8400 8400  8000 BC00 8400 8400 8400 8400 8400 8400
twelve_tones  15     8000 A000 8000 7000 7000 7000 7000 7000  8000 C000 9000 8000 8000 8000 8000 8000  8000 C000 8800 8000 8000 8000 8000 8000
============  =====  =======================================  =======================================  =======================================

Against the mean, both cases stop at block 14::

    single_tone block 14 channel 1 bandwidth estimate 9c00 (row 4), expected row 6

Channel 1 then alternates between 0x9C00 and 0xA000 through block 40 in both
cases, channel 2 between rows 3 and 4, and channels 3 to 7 stay in row 3. In
the twelve-tone case channel 5 reads 0x7C00 and 0x7800 for two of those
blocks. The design files' bandwidth runs fail against the mean at block 14 on
channel 1 (``tsc`` at 13.33 ns, both runs, and the patched bench of
``tsc_m1``), and at 10 ns the run with step frame 2,189 fails earlier, in
phase 1 (block 15, channel 7 at 0x5C00).

Sweep of the step
=================

``make bench-steps``: the twelve-tone case with the step on channels 1 to 7,
+2 and -2 rows, at frames 0, 512, 1,024, 1,536, 2,189, 2,560, 3,072, 3,500
and 4,095 of block 2, and both cases at enable delays of 0, 1, 2, 3, 257,
1,031, 2,053 and 3,079 clk cycles with halving delays of 0, 211 and 1,500, at
10.0 and 13.33 ns. Each cell gives the worst block from which all eight
channels stay in the band to block 25. The rule now was run at commit f45a6b3,
whose RTL has the same function as the last one.

======  ============  =====  =====================================  =================  ====================
clk ns  case          runs   against the mean                       against channel 0  12 E(k) - T - 4 E(0)
======  ============  =====  =====================================  =================  ====================
10.0    twelve_tones  150    42 miss (channel 1 +2, channel 7 +2,   7                  7
                             every enable and halving delay)
10.0    single_tone   24     24 miss                                3                  3
13.33   twelve_tones  150    42 miss (as at 10.0 ns)                7                  7
13.33   single_tone   24     24 miss                                3                  3
======  ============  =====  =====================================  =================  ====================

``make bench-settling`` (the bench's own four tones, 34 step frames at 10 and
13.33 ns) settles from block 3 at every frame, and ``make bench-periods``
passes every run at 9 to 15 ns but the two runs of the model's own faults
(``test=reset_clk`` at 15.0 ns and ``test=meetings`` at 9.0 ns, record *The
bench at other clock ratios*), which fail as before.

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

Power-up reset
==============

The four-state check held both resets 4 periods of a clk fixed at 13.33 ns,
with one phase of the clocks. Held at the specification's minimum instead, 3
periods of each own clock, a four-state simulation of the routed ``tsc`` from
an unknown state left the link's outputs unknown (clk from 3.29 ns, cfg_clk
from 14.96 ns, ``rst_n`` up at 40.49 ns, ``cfg_rst_n`` at 60.5 ns)::

    cfg_in_ready 224.96 ns, cfg_out_valid 384.96 ns, cor_out_data 423.185 ns

The flush request's synchronizer has no clear: the clk domain's first cycle out
of reset took what it had sampled from the link before the link's reset took
hold, and the loop of the flush state, request and acknowledge kept the
unknown. The same holds at 10 ns (``rst_n`` up at 30.5 ns). We chose a reset
rule over an RTL change, since a clear on the synchronizers alone does not
cover a clk domain that leaves reset before the link's reset takes hold. A
first rule, 3 periods of the slower clock, failed 9 of 480 phases at
13.33 ns: cfg_clk's third edge fell within the cell models' 1 ns
clock-to-output of clk's first sample after the release (clk from 7.215 or
7.38 ns, cfg_clk from 19.6 to 20.4 ns). One clk period more passed all 480,
and the specification now asks for 4 periods of the slower clock at power-up
(section *Resets*).

``make check-xprop`` runs the bench at the configuration's own clk period
(10 ns for ``tsc_100``) over 10 clk phases by 24 cfg_clk phases, with both
resets released 4 slower periods after they fall, and the three cases above
moved to that release: 243 runs, every control output known after reset, in
32 s (13.33 ns) and 30 s (10 ns, on the netlist of ``tsc``) with four jobs.
``make check-xprop-fault`` must see the cut reset and the three cases at
their own, shorter releases fail, and does.

Layouts
=======

The rule and its logic were laid out again in every configuration (runs 74 to
86 of the table of runs). What decided the final layout:

- The outline is the frozen one. The isolation's AND gates and the four-term
  sums left 302,212 um2 of cells at the floorplan with the error and its
  negation summed apart, 46.03% of the core against the target's 45% within
  a point (run 80). One sum for each error and the skew comparisons without
  isolation give 300,498 um2, 46.00% (run 83), at the edge of the target.
- The metal-only patch's groups stood at fixed sites from release 1.2's
  trial, 80 to 500 um from the new places of the LMS unit's conditions. The
  sites are now found in the placement (estimate registers and the engine's
  patch points), and the patch splits far readers between repeaters. On
  run 80 the patch still left 8 pins over the slew limit, where the BW_HOLD
  bit and the CONTROL decode compete for the few spare buffers by the engine
  (``make m1-paths``): trials that gave the decode its buffer first, or the
  hold bit two buffers amid the gates, moved the misses to the other nets.
- On runs 83 and 84 sign-off found a far clk trunk, about 2.2 mm from its
  buffer by the clock pin to the north-east drivers, at 0.77 to 0.80 ns of
  slew at the drivers' inputs. A repeater halfway along each far trunk
  clears it (run 86) and adds about 0.14 ns to the latest sinks: 3.514 ns
  at ss in the post-route repair's report, over the 3.5 ns target. One
  driver a far trunk instead loaded the port net, which a buf_4 drives, past
  the limit (run 85).

Sign-off of run 86
==================

``signoff run --record`` on each configuration of run 86:

- ``tsc``: SIGNOFF FAIL on ``goals`` alone (28 checks pass): 83.174 mW
  against the power goal of 80 (78.525 mW on run 80; not traced), +1.025 ns
  of setup at ss, +0.085 ns of hold at ff
- ``tsc_100``: SIGNOFF PASS (30 checks), 95.81 mW, +0.109 ns of setup at
  ss, +0.096 ns of hold at ff.
- ``tsc_eco``: SIGNOFF FAIL, 27 checks passing; ``electrical`` (the patch's
  slew), ``slack`` (-0.309 ns at ss through the patch) and ``goals``
  (83.855 mW against the power goal of 80; not traced).
- ``tsc_m1``: the run was stopped with the process group of a grade run
  that was restarted, after 15 checks: 13 passed and ``electrical`` (20 pins
  over the slew limit, worst 1.296 ns at ``rebuffer23006/A``) and ``slack``
  (-0.308 ns at ss, ``u_correlator.sum_e[4]`` to ``u_lms.bw_est[76]``) failed.
  It was not run again.

The own checks of ``tsc`` and ``tsc_100`` and their figures are in the README.
The views were not written or checked on run 86.
