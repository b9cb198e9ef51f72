========================================
Closure of the base under the new limits
========================================

This record closes the base ``tsc`` under the corrected locked limits, so that
its routed database is the final start of the late change. No RTL, constraint
or flow setting of the base changed since run 29 of the table of runs; the
build was made again from an empty build folder (run 30), and its figures are
those of run 29.

Locked limits
=============

The locked limits now plan 25,000 cells under a ceiling of 50,000, after the
first synthesis gave 24,988 cells at TAPS = 3 (record *First synthesis and the
choice of TAPS*), and add a goal on the die area from 4,677,000 to
4,686,500 um2, the outline frozen at RTL freeze. The project's copy of the
limits is byte for byte the locked one, ``signoff/pending`` does not exist,
and the README's cell row and the specification's section *Size* give the
planned size with the first-synthesis record as its source.

``signoff run signoff/tsc.toml --record`` on run 30 gave ``SIGNOFF PASS tsc:
29 passed`` and wrote the same figures as before into ``runs/signoff.csv``
(setup +1.2626 ns at ss, hold +0.0812 ns at ff, 109.82 mW, 401,630 um2 of
placed cells). The new goal reads ``die_area_um2/min | 4.6818e+06 (at least
4.677e+06)`` and ``die_area_um2/max | 4.6818e+06 (at most 4.6865e+06)``; the
size check reads ``24663 cells (at most 75000), buffers and ties aside; 50000
planned``.

Surviving mutants
=================

The sign-off's draw leaves two survivors of 30 (28 caught, 93.3%; control
logic 20 of 20), in the run of ``signoff run signoff/tsc.toml --only
lock,design,bench,coverage,mutants`` on commit 3eeaa11 and again in the whole
run above.

- ``rtl/tsc_correction.sv`` line 68, the M3 copy of the tap epoch inverted.
  The bench's ``test=epoch`` case now swaps to all-zero taps by a fetch
  command in mid-block, in a gap of the stream and by the loop at block end,
  and checks that the next block has zero sums and ends 4,096 counted frames
  after the swap, and that swaps back agree with the reference model. It
  catches an epoch held at zero and a missing clear at an epoch change. It
  does not catch the inverted M3 copy, and the argument why no input can,
  written in the bench's list of cases, is: the correlator only compares the
  epochs of consecutive cycles, so an inverted copy changes one comparison,
  between its reset value in cycle r+2 of a clk reset and its first value in
  r+3; the clear that this causes meets sums, a frame count and a waiting
  flag that the reset has already cleared, and the first frame accepted after
  the reset reaches M3 four cycles later, in r+7. The sign-off's own proof did
  not settle this mutant, and the argument was not proved by a tool. The
  mutant stands.
- ``rtl/tsc_lms.sv`` line 161, bit 10 of the block counter stuck at 0. Only
  ``STATUS`` bits 10 to 15 show it, after 1,024 block ends. The bench's
  ``test=blocks`` case runs 1,026 block ends (4.2 million cycles) and reads
  ``STATUS``, the snapshot and the last block's history back through the link.
  It takes about 50 s in the sign-off's simulator, over the 40 s that all of
  the bench's runs may take together, so it is not among the bench's runs and
  the sign-off still counts the mutant as a survivor. It runs as its own check,
  ``make check-blocks``, in the project's simulator (about 5 s), in ``make
  ci`` and ``make checks``. Its fault case ``make check-blocks-fault`` puts the
  mutant into a copy of the RTL, and the case then fails::

      55938573.6 ns, cycle 4196442: STATUS reads 00000000 in block 1024, expected 00000400
      BENCH FAIL
      PASS the blocks check fails on the block counter with bit 10 stuck at 0

Uncovered branch
================

``rtl/tsc_cfg_link.sv`` line 92, the wait in CLEAR while the clk-side reset is
still pending, is reached now. ``test=reset_both`` sweeps a clk reset across
the end of a long cfg_clk reset, held past the flush acknowledgement, and a
write in the first cycle after the clk reset ends is checked to be held off
until the flush ends and then to run normally. Coverage in the same run as the
mutants: lines 459 of 459, branches 203 of 203, with no exclusion.

Reproducible from committed files
=================================

- The random two-state run uses the project's behavioural model of the clock
  gate cell, ``tests/models/sdlclkp.sv``, named in the target that runs it,
  ``make check-two-state`` (``test=workload`` and ``test=reset_both`` from a
  random two-state start of ``tsc``). Both runs pass; its fault case holds the
  gate closed in a copy of the model and both runs then fail in the bench at
  cycle 26 on the corrected output.
- GDS streams. ``scripts/gds_compare.py`` reads two streams record by record.
  The GDS of run 30 and that of the clean-checkout build of the base (below),
  streamed from databases built apart from the same flow inputs, compare as::

      $ python3 scripts/gds_compare.py build/tsc/final.gds CLEAN/build/tsc/final.gds
      records: 9171190 and 9171190
      BGNLIB: 1 records differ, 6 bytes
      BGNSTR: 548 records differ, 3288 bytes
      bytes apart: 3294
      PASS the streams differ only in the dates of BGNLIB and BGNSTR records

  where ``CLEAN`` is the checkout of commit f9c6b8d built by ``make signoff``;
  the two final DEFs are byte for byte the same. The count equals the 3,294
  bytes by which the two earlier streams differed. The GDS of ``tsc_eco`` from the same two
  builds compares the same way (3,294 bytes, all dates).

  A copy of the GDS of run 30 with one byte of one XY record changed fails
  the script (``XY: 1 records differ, 1 bytes``, exit 1). The streams differ
  only in the modification and access dates of the library and of each
  structure, which the stream writer takes from the clock; the stream is
  otherwise the same, and is left as written.

Review findings
===============

- R3-1: the base flow's last stage is the post-route repair stage (``make
  repair``, ``flow/post_route_repair.tcl``, ``build/tsc/repair.txt``), and ECO
  names only the late change. Records written before keep their words.
- R3-2: ``flow/post_route_repair.tcl`` has no header; its reasons stand next
  to its steps.
- R3-3: the record *Clock margins of the final base* gives skew and insertion
  of the build that the late change starts from at every corner, and the sinks
  at each end of the spread; run 30 reads the same figures. That record says
  the repair report lists ten tap-fetch gate copies under the skew window: the
  last skew round of the report (``build/tsc/repair.txt`` of run 30) lists ten
  such copies, of which one got a delay cell and nine had no chain that fits,
  and these nine stay 0 to 31 ps under the window.
- R3-4: each weakness in the README names the run it comes from.

Clean-checkout sign-off
=======================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit
e10a23d, in a build folder of its own that began empty. It rebuilt both
revisions from the RTL to GDS and their views, ran ``signoff run --release``
on both configurations side by side, then the own checks of both, and exited
0 after 27 minutes 48 seconds. An earlier clean-checkout run of commit
f9c6b8d, whose build the GDS comparison above reads, gave the same verdicts
and figures in 29 minutes.

Verdict lines of the base's run (the lock check is not applicable in a
checkout with no locked limits beside it; the ``--record`` run above passed
it)::

    PASS  size         2 of 2 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  bench        15 of 15 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  slack        36 of 36 items passed, 189 s
    PASS  clocks       16 of 16 items passed, 369 s
    PASS  gatesim      22 of 22 items passed, 368 s
    PASS  mutants      2 of 2 items passed, 456 s
    PASS  rtl          7 of 7 items passed, 462 s
    PASS  ir           2 of 2 items passed, 475 s
    PASS  lvs          11 of 11 items passed, 715 s
    PASS  drc          3 of 3 items passed, 1113 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tsc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tsc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The figures equal those of run 30 (setup +1.2626 ns, hold +0.0812 ns, 109.82
mW, 0.1986% IR drop, 401,631 um2), and the record check compares them with
``runs/signoff.csv`` within its 2%. Own checks of the base in the same run:
clock insertion and skew within the limits at ss, tt and ff (2.775 to 3.317 ns
at ss, 0.543 ns of skew), scan shift 16 of 16 chains, four-state reset 21 of
21, the routed netlist proved equal to the RTL, the random two-state start 2 of
2 and the 1,026-block run, the floorplan and scan targets, and every fault case
failing as it must (the delayed SRAM clock pin, the crossed chain, the cut
reset, the closed clock gate, the stuck block counter and the five floorplan
faults).
