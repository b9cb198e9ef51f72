==========================================
Spare cells and the metal-only revision
==========================================

Release 1.2 adds spare cells to ``tsc`` and takes ``CONTROL.BW_HOLD`` into a
metal-only revision, ``tsc_m1``, on those spares. ``tsc_eco`` is made again on
``tsc_m1``. The runs below are numbered 44 on in the table of runs; the figures
of the final runs are in the README and in section *Final runs*.

First spare stage (run 44)
==========================

The spare stage (``flow/spares.tcl``) runs after the first global placement,
ahead of the scan stitch. Its first form put 43 groups of 726 cells on a grid of
280 um squares and at the control units' registers. Sign-off on that base
passed every check but the record, with these figures against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 44
   * - Power at tt, workload
     - 77.55 mW
     - 79.30 mW
   * - Clock network power
     - 16.33 mW
     - 17.95 mW
   * - Insertion delay at ss (own clock check)
     - 3.314 ns
     - 3.494 ns
   * - Skew at ss (own clock check)
     - 0.590 ns
     - 0.600 ns
   * - Setup slack at ss
     - +0.937 ns
     - +1.128 ns
   * - Hold slack at ff
     - +0.084 ns
     - +0.044 ns

The clock window had moved 170 ps later and kept no margin at all. The
post-route repair had put a clkbuf_2 in front of the history SRAM's gate and a
snapshot gate copy, and both then became the latest sinks (3.476 and 3.494 ns):
its room reached up to the latest sink, and the extracted delays came out
57 ps over its own reading. The balance at global route also placed 1,466
delay cells against 958 in release 1.1, because the latest unbalanced branch,
on the east trunk, stood 150 ps later than before, and every other branch was
padded up to it.

Trial of the patch on the placed base (run 44)
==============================================

``eco/patch_points.py`` was run on the netlist of run 44 and found two nets
for each channel's bandwidth rise and fall conditions. All 14 drivers lay in an
80 by 130 um patch of the LMS unit's comparisons, near (1620, 1170) um, and the
engine's write enable, read decode, request data bit and response bit near
(1480, 1030), (1280, 944) and (1150, 760) um. The nearest groups of the grid
were 80 to 200 um away. The first patch built on run 44 (21 spares) failed
sign-off's electrical and slack checks on ``tsc_m1``: the BW_HOLD flop drove
nine gates over 780 um (4.66 ns of slew at ss, setup -1.14 ns), and the small
drivers of the conditions and of the read decode took the detours to the
spares (up to 2.56 ns of slew).

Fixes, each tried on a scratch build:

- Groups stand first at the trial's sites, two in the LMS patch and four by the
  engine's points, each with two more AND2 and OR2 gates and two more buffers.
  A finer grid of groups over the whole LMS unit (runs 45 and 46) came to
  931 to 1,044 cells, 2.4 to 2.7% of the standard cells, and was dropped.
- The patch script chooses each gate by the condition's driver, adds a spare
  buffer in front of the readers of a spare gate that are many, far or large,
  and one by a small driver of the base that must reach a spare more than
  40 um away, where there is one.
- The post-route repair keeps a delayed branch 60 ps under the latest sink,
  pulls in the branches within 60 ps of the latest sink by a faster variant
  of the balance cell in front of them, and raises a branch that needs less
  than the smallest chain by a slower variant.

The pull-in took the latest sink of one scratch build from 3.431 to 3.365 ns on
the repair's reading, and the own clock check read 3.436 ns of insertion and
0.527 ns of skew at ss, against 3.492 and 0.553 before.

Power
=====

The spare flops took 0.27 mW of sequential power (14.88 mW against 14.62), and
the extra balance cells most of the rest. Two scratch builds measured 78.67 and
79.64 mW, and the late change adds 0.68 mW to its base, so ``tsc_eco`` would
have missed 80 mW. Two measures followed:

- The spare flops of a group sit behind a clock gate of their own
  (sdlclkp_1), its enable tied low and its test enable on ``scan_en``. The
  patch ties the enable of the used flop's gate high from the group's tie
  cell, a metal-only change that sign-off's frozen check on ``tsc_m1``
  accepts (``clock_tree`` compares cells, places and sinks).
- The balance's window ends 0.15 ns above the latest sink, in place of
  0.2 ns (``CLOCK_BALANCE_ABOVE``). At 0.1 ns it placed 1,199 cells, but the
  skew after the repair read 0.623 ns.
