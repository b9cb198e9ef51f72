===============================
The bench at other clock ratios
===============================

``cfg_clk`` is asynchronous to ``clk`` in the chip, so every phase of one
clock against the other can occur at 13.33 ns as at 10 ns. We ran the bench
on the RTL at clk periods from 9.0 to 15.0 ns with ``cfg_clk`` at 20 ns,
removed the waits that assumed a phase, made the gain steps of
``test=bandwidth`` land at a stated frame, and measured the bandwidth loop's
settling against the step's frame. The sweeps are ``make bench-resets``,
``make bench-periods`` and ``make bench-settling`` (``tools/bench_sweep.mk``),
in the simulator with seed 1, every register and SRAM word starting at 0 as in
sign-off's two-state simulation. They are not part of ``make ci``.

Changes to the bench
====================

- ``reset_at_byte`` (``test=reset_clk``, ``test=reset_both``). The bench
  offers a byte at a ``cfg_clk`` fall. The task looked for the byte 1.5
  ``cfg_clk`` periods after the last rise, one fall too late for a request
  queued in the high phase of ``cfg_clk``, so byte 0 had been taken before the
  first look ("packet never reached the byte"). It now looks 1 ns after each
  fall from the first fall after the request is queued (new task
  ``wait_cfg_offer``). A copy of the bench printed each cut packet of
  ``test=reset_clk`` at 9.0, 10.0 and 13.33 ns and of ``test=reset_both`` at
  9.0, 10.0, 13.33 and 15.0 ns. In all 154 the reset fell 11.0 to 11.7 ns
  after the rise with the byte offered, so it is still asserted in the
  ``cfg_clk`` cycle in which the byte is offered.
- ``test_bandwidth``, ``bandwidth_phase`` and the stream driver. The gains
  changed at a time in ns, where the phase's setup happened to end. The step
  is now armed when a phase begins (``arm_gain_step``) and made by the stream
  driver (``track_gain_step``, ``drive_stream``): the first frame with the new
  gains is presented in the cycle after the one in which the reference model
  counts frame N (from 0) of the phase's block 2, with N from
  ``+step_frame=N`` (default 616). Block 1 of a phase is the block in progress
  when it begins: phase 1 at power-up, phase 2 at its clk reset, phase 3 when
  the estimates have been written back. ``bandwidth_phase`` waits for the
  step (``wait_gain_step``) and then writes the step sizes and the enable as
  before.
- ``bandwidth_phase`` reads the estimates after every block end, checks them
  from block ``+settle_from=N`` (default 14, as before; a bound that checks no
  block fails), and with ``+settle_report=1`` records reads out of the band
  instead of stopping, then prints one ``SETTLE`` line per channel and phase.
  The extra reads move no estimate. At 13.33 ns a measuring run and a checking
  run print the same rows in all three phases.
- ``test_limits``. The test loaded identity words only on the skew rows that
  the estimates pass while they step by 0x3000 towards the rails. At 12.0 ns
  the skew estimate of channel 2 stepped back from 0x0000 to 0x3000 (row 6) at
  the fifth block end, and the model stopped the run ("a fetch read a table
  word that the test has not loaded", 295,902.1 ns). Rows 6, 12, 19 and 25 are
  now written while the loop runs, so the loop starts in the same cycle as
  before (73,666 clk cycles at 13.33 ns, as before).

Every check stays with its figures: 22 aborts and 11 packets in the first
cycle after the flush in ``test=reset_clk``, every byte of every packet type in
``test=reset_clk`` and ``test=reset_both``, one row of tolerance in
``test=bandwidth``.

We read every other delay of the bench, and none of them assumes where one
clock's edge falls in the other's period:

- the reset sweeps (``reset_sweep``, ``reset_during_clear`` and the cut table
  writes of ``test=reset_memory``) step their offset in ns on purpose;
- ``wait_blocks`` and ``wait_near_block_end`` count clk periods;
- ``wait_done``, ``wait_idle``, ``wait_flush_seen`` and ``direct_read`` poll
  once a ``cfg_clk`` period;
- the controller side leaves its reset a whole number of ``cfg_clk`` periods
  after ``cfg_rst_n`` fell.

Resets against the clk period
=============================

Runs of ``make bench-resets``. Each cell gives the released bench, then the
mended one.

======  =============  =============  =============
clk ns  reset_clk      reset_cfg      reset_both
======  =============  =============  =============
9.00    pass / pass    pass / pass    pass / pass
9.25    FAIL / pass    pass / pass    pass / pass
9.50    FAIL / pass    pass / pass    pass / pass
9.75    FAIL / pass    pass / pass    pass / pass
10.00   FAIL / pass    pass / pass    pass / pass
10.25   FAIL / pass    pass / pass    pass / pass
10.50   FAIL / pass    pass / pass    pass / pass
10.75   FAIL / pass    pass / pass    FAIL / pass
11.00   FAIL / pass    pass / pass    FAIL / pass
11.25   FAIL / pass    pass / pass    FAIL / pass
11.50   FAIL / pass    pass / pass    FAIL / pass
11.75   FAIL / pass    pass / pass    FAIL / pass
12.00   FAIL / pass    pass / pass    FAIL / pass
12.25   FAIL / pass    pass / pass    FAIL / pass
12.50   FAIL / pass    pass / pass    FAIL / pass
12.75   FAIL / pass    pass / pass    FAIL / pass
13.00   FAIL / pass    pass / pass    FAIL / pass
13.25   FAIL / pass    pass / pass    pass / pass
13.33   pass / pass    pass / pass    pass / pass
13.50   pass / pass    pass / pass    pass / pass
13.75   pass / pass    pass / pass    pass / pass
14.00   FAIL / pass    pass / pass    pass / pass
14.25   pass / pass    pass / pass    pass / pass
14.50   pass / pass    pass / pass    pass / pass
14.75   FAIL / pass    pass / pass    pass / pass
15.00   FAIL / FAIL    pass / pass    pass / pass
======  =============  =============  =============

Every failure of the released bench but one was "packet never reached the
byte". The one left, ``test=reset_clk`` at 15.0 ns, fails in both benches at
46,883.1 ns::

    request 338 (command 04 address 628): read 338 returned 016daead, allowed: 121e830f

It is a fault of the reference model, not of the RTL. Requests 330 to 335 are
cut by ``rst_n`` and aborted. The probe read of ``ID`` (request 336) is taken
at 45,883.1 ns, after the flush and while the aborts of 331 to 335 are still
being sent, which the interface note allows (section *Resets at the ports*).
When the abort of read 332 arrives, the model forks the outcome in which 332
did not run and removes every later access from it, 336 included, and the read
of 336 then drops that outcome. The outcome left has write 334 run, while the
RTL ran 330 and not 334, which the specification allows (section *What a reset
of the clk domain alone does*). Matching it needs a change of the model, so
the run stays failing.

Gain step and settling
======================

The released bench stepped the gains of phase 1 when the reference model's
frame count of block 2 read 617 at 13.33 ns and 2,190 at 10.0 ns (frames 616
and 2,189 counted from 0), with the first new frame presented in the next
cycle. ``+step_frame=616`` at 13.33 ns reproduces phase 1 of the released
bench row for row. Its phases 2 and 3 stepped in their block 1 (frames 7 and
321 at 13.33 ns, 14 and 426 at 10.0 ns) and now step in block 2, so their rows
differ from the released bench's. ``+step_frame=2189``
at 10.0 ns fails as the released bench did, at the same time (block 15,
channel 7 at 0x5C00, row 2, against row 4).

``make bench-settling`` ran phases 1 and 2 (the two gain patterns) at 10.0
and 13.33 ns for 34 step frames. Each cell gives the block of the phase from
which all eight channels stay within one row of their expected row to the
end of the phase (block 21), or none when a channel is out in block 21, and
the channels that left the band after entering it, with the first block out
(channel:block). No channel failed to enter the band.
Phase 3 (zero gains, checked from block 0) stays in the band from block 0 at
every step frame.

=====  ==================================  =========  ==========  ==========
step   10.0 ns pattern 1                   10.0 ns    13.33 ns    13.33 ns
frame                                      pattern 2  pattern 1   pattern 2
=====  ==================================  =========  ==========  ==========
0      3                                   3          3           3
128    3                                   3          3           3
256    3                                   3          3           3
384    3                                   3          3           3
512    3                                   3          3           3
616    3                                   3          3           3
640    3                                   3          3           3
768    3                                   3          3           3
896    3                                   3          3           3
1024   3                                   3          3           3
1152   3                                   3          3           3
1280   none (2:6 3:4 4:8 5:6 6:11 7:15)    3          3           3
1408   none (2:6 3:4 4:8 5:6 6:11 7:15)    3          3           3
1536   none (2:6 3:4 4:8 5:6 6:11 7:15)    3          3           3
1664   none (2:6 3:4 4:8 5:6 6:11 7:15)    3          3           3
1792   none (2:6 3:4 4:8 5:6 6:11 7:15)    3          3           3
1920   none (2:6 3:4 4:8 5:6 6:11 7:15)    3          3           3
2048   none (2:6 3:4 4:8 5:6 6:11 7:15)    3          3           3
2176   none (2:6 3:4 4:8 5:6 6:11 7:15)    3          3           3
2189   none (2:6 3:4 4:8 5:6 6:11 7:15)    3          3           3
2304   none (2:6 3:4 4:8 5:6 6:11 7:15)    3          3           3
2432   3                                   3          3           3
2560   3                                   3          3           3
2688   3                                   3          3           3
2816   3                                   3          3           3
2944   3                                   3          3           3
3072   3                                   3          3           3
3200   3                                   3          3           3
3328   3                                   3          3           3
3456   3                                   3          3           3
3584   3                                   3          3           3
3712   3                                   3          3           3
3840   3                                   3          3           3
3968   3                                   3          3           3
=====  ==================================  =========  ==========  ==========

The same sweep with step frames every 32 frames (130 a period) gives the same
picture: at 10.0 ns pattern 1 fails to settle for every step frame from 1,248
to 2,304 and settles from block 3 at 1,216 and 2,336; at 13.33 ns every step
frame settles from block 3. The step frame acts only through the first update,
whose block mixes both gain patterns, so the bad step frames give identical
estimates. Near the end of block 2 the first update also depends on whether
the enable, sent through the link after the step, lands before the block ends.
At 10.0 ns and step frame 4,000 it landed 3 frames after the end of block 2 in
phase 1 and 4 frames before it in phase 2, where pattern 2 then settles from
block 2 (the phase's blocks are counted from the block in which the loop is
enabled).

The worst step frame is any from 1,248 to 2,304 at 10.0 ns with pattern 1.
There channel 7 leaves the band at block 15 and is out again at block 21, the
last block read, and channels 2 to 6 leave and come back before block 13. A
copy of the bench that printed the estimates showed channels 2 to 7 between
0x5800 and 0x8400. Channel 7 moved between 0x6000 and 0x6400 from block 9 on
and reached 0x5C00 at blocks 15 and 21, one step of 0x400 below the lower edge
of the band (row 3 starts at 0x6000). A copy with
phase 1 lengthened to 64 blocks showed channel 7 in the band from block 22 to
block 63. For pattern 2 every step frame settles from block 3 at both periods.

The bench's bound, checks from block 14, does not hold at every step frame:
at 10.0 ns it is missed at every step frame from 1,248 to 2,304 (channel 7,
block 15). At 13.33 ns it holds at every step frame taken. We ran the 34-frame
sweep at other periods too. At 11.0, 12.0 and 14.0 ns both patterns settle
from block 3 at every step frame. At 15.0 ns pattern 1 settles from block 14
at 7 step frames from 1,280 to 2,189 (not at 1,664 and 1,792), with channels
2, 3 and 7 leaving at blocks 6, 4 and 8. At 9.0 ns pattern 2 settles from
block 18 at 13 step frames from 1,664 to 3,328 (not at 2,816 and 2,944), with
channel 6 leaving at block 15. The settling is also set by where the
blocks fall in the tones, which the clk period moves, since the stream starts
at a time in ns after power-up. The bound is left at 14 and is given by
``+settle_from``. The settling that holds at every phase is for the
specification to state.

``design.json`` runs ``test=bandwidth`` at step frames 616 and 2,189. The
run at 2,189 is also the run at the worst step frame found, so the bench
stays at its twelve runs.

Whole bench against the clk period
==================================

Runs of ``make bench-periods``, every run of ``design.json`` and
``test=blocks`` once.

===========================  ====  ====  ====  ====  =====  ====  ====
run                          9.0   10.0  11.0  12.0  13.33  14.0  15.0
===========================  ====  ====  ====  ====  =====  ====  ====
workload                     pass  pass  pass  pass  pass   pass  pass
config                       pass  pass  pass  pass  pass   pass  pass
gaps                         pass  pass  pass  pass  pass   pass  pass
reset_clk                    pass  pass  pass  pass  pass   pass  FAIL
reset_cfg                    pass  pass  pass  pass  pass   pass  pass
reset_both                   pass  pass  pass  pass  pass   pass  pass
reset_memory                 pass  pass  pass  pass  pass   pass  pass
bandwidth, step_frame=616    pass  pass  pass  pass  pass   pass  pass
bandwidth, step_frame=2189   FAIL  FAIL  pass  pass  pass   pass  pass
meetings                     FAIL  pass  pass  pass  pass   pass  pass
limits                       pass  pass  pass  pass  pass   pass  pass
epoch                        pass  pass  pass  pass  pass   pass  pass
blocks                                               pass
===========================  ====  ====  ====  ====  =====  ====  ====

The released bench, on the same periods and start, failed ``reset_clk`` at
10.0, 11.0, 12.0, 14.0 and 15.0 ns, ``reset_both`` at 11.0 and 12.0 ns,
``bandwidth`` at 10.0 ns, ``limits`` at 12.0 ns and ``meetings`` at 9.0 ns.

The four failures left:

- ``bandwidth, step_frame=2189`` at 10.0 ns (block 15, channel 7 at 0x5C00,
  row 2, against row 4) and at 9.0 ns (1,483,033.2 ns, block 15, channel 6 at
  0x1C00, row 0, against row 2): the loop's settling, above.
- ``reset_clk`` at 15.0 ns: the reference model, above.
- ``meetings`` at 9.0 ns, 812,925.1 ns::

      cor_out valid 1 data 12317b0fef7dde4c99c6acd0, expected valid 1 data 12317b0fef8cde4c99c6acd0

  The link takes the last byte of a write of ``SKEW_EST[4]`` (0x7C00) in clk
  cycle 90,316, and block end is in cycle 90,317. The RTL steps the estimate
  (0x8400 to 0x8800), the fetch starts in 90,318 with 0x8800, and the write
  lands in 90,322. The interface note leaves an estimate write free against
  block end (section *Meetings on one resource*), so this is allowed. The
  reference model applies a write from the cycle in which the link takes it,
  and forks its outcomes against a block end only for a write applied in an
  earlier cycle, so when block end is the next cycle it keeps only the
  outcome in which the write wins over the update. Matching it needs a change
  of the model, so the run stays failing. The same case fails at 9.75 ns
  (880,649.3 ns, write taken in cycle 90,314, block end in 90,315).

A run of the whole bench at every 0.25 ns from 9.0 to 15.0 ns found no other
failure than these, ``meetings`` at 9.75 ns and ``bandwidth, step_frame=2189``
at 9.75 ns (683,045.7 ns, block 15, channel 7 at 0x5C00, row 2).

With every register and SRAM word starting unknown (``SWEEP_START=unknown``)
``reset_memory`` also fails at every period and ``config`` at 13.33, 14.0 and
15.0 ns, on reads of words that no write or burst has set: the model takes an
unknown read as the word's value, which no later read can match. The released
bench fails both at 13.33 ns the same way.

Sign-off's function checks
==========================

The specification now states the bound that the bench checks: every
channel's bandwidth estimate within one row of its row from block 14 after
the enable, whatever the frame of the step (section *Settling*). The sweep
above shows that the loop misses it at 10.0 ns for step frames 1,248 to
2,304, where channel 7 starts in its band and leaves it at block 15. That is
a fault of the loop, and the RTL of every configuration has it. It shows in
sign-off only on ``tsc_100``, whose bench runs at 10.0 ns. The run stays in
the bench as a failing run, and ``tb/pending`` lists it for ``tsc_100`` with
its figure, with the same run in ``gatesim`` on both netlists and with
``coverage`` and ``mutants``, which need every run to pass.

``design.json`` and ``tsc_100/design.json`` run ``test=bandwidth`` at step
frames 616 and 2,189, twelve runs each. The bench of ``tsc_m1`` and
``tsc_eco`` already has twelve runs with ``test=bw_hold``, the most that
sign-off allows, so it runs ``test=bandwidth`` at 616 only, and the step at
2,189 is not run on those two.

``signoff run --only lock,design,bench,gatesim,coverage,mutants`` on the
layouts of release 1.2 and of run 70, with the mended bench:

=============  ===========================================================  ========
config         result                                                       time
=============  ===========================================================  ========
``tsc``        PASS: 12 runs, gatesim 24 of 24, lines and branches 100%,    6.6 min
               mutants 93.3% of all and 100% in control
``tsc_m1``     PASS: 12 runs of the patched bench, gatesim 24 of 24, lines  7 min
               and branches 100%, mutants 93.3% of all and 100% in control
``tsc_eco``    PASS: as ``tsc_m1``                                          7 min
``tsc_100``    OPEN: 11 of 12 runs pass; ``test=bandwidth,step_frame=2189``  5.3 min
               fails at 700,510.2 ns (block 15, channel 7 at 0x5C00, row
               2, against row 4), on the RTL and both netlists; coverage
               and mutants not judged; all open on ``tb/pending``
=============  ===========================================================  ========

The bench figures that sign-off records (frames per cycle 1, latency 6
cycles, tap update 5 cycles) come from ``test=workload``, which the mended
bench does not change, so no recorded figure moved.

Reading against release 1.2
===========================

Every line of ``tb/tsc_tb.sv`` that differs from the bench of release 1.2
(commit 7bec09d) was read: the waits and the gain step above, the settling
report, and the identity rows of ``test_limits``. No check of the released
bench was removed or loosened, and the reference model is unchanged.

Fault case of the sweeps
========================

``make bench-sweep-fault`` runs ``bench-periods`` on ``test=epoch`` and
``test=bandwidth +step_frame=4096`` at 13.33 ns, which must fail with the
second run failed in the bench ("gain step frame 4096 outside a block") and
the first passed, and ``bench-settling`` at step frame 616 without
``+settle_report=1``, which must fail with "no result (PASS, 0 SETTLE lines)".
Both failed as required.

What failed or was not checked
==============================

- ``bandwidth, step_frame=2189`` at 9.0, 9.75 and 10.0 ns, ``meetings`` at
  9.0 and 9.75 ns and ``reset_clk`` at 15.0 ns fail, as above.
- Only seed 1 was run. Gatesim, coverage and mutants were not run.
- The sweeps of ``reset_sweep`` keep their extent in ns. In a probe at 9.0,
  13.33 and 15.0 ns no point of the read sweeps under ``cfg_rst_n`` (alone or
  with ``rst_n``) came after the response was complete; the table-write
  sweeps reached that point at every period.
- The settling depends on where the blocks fall in the tones, which still
  depends on the clk period; only 10.0 and 13.33 ns were swept over every
  128th and every 32nd step frame, and 9.0, 11.0, 12.0, 14.0 and 15.0 ns over
  every 128th.
