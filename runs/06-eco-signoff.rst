==================================
Sign-off after the ECO stage
==================================

The build of commit 5161148 (run 29 in the table of runs) adds, against the
final build of the record *Sign-off of the final build*:

- placement for routability: four sites of padding and the placer's
  congestion target of 0.8, and met1 keeping 75% of its tracks in global
  routing (record *Global-route congestion*);
- a second trunk buffer on each side for the spine drivers more than 900 um
  from the clock pin;
- the ECO stage on the routed database (``make eco``, ``flow/eco.tcl``):
  clock-pin slew at tt, clk skew at ss and data slew at ss, each on wires
  extracted with the kit's calibre-derived rules of its corner.

``signoff run signoff/tsc.toml --record`` ran on that build, every check in
both modes at the three default corners, and the own checks on the same build
with ``make checks``. The sign-off run took 35 minutes, of which DRC took 23.

Global route
============

The first route leaves one gcell edge one track over the adjusted capacity on
met1, at (1352, 1007) to (1380, 1035) um; the log of the stage reports no edge
over capacity after its last route, the one that detailed routing starts from.
Detailed routing ended with 0 violations, and so did the ECO stage's.

ECO stage
=========

From ``build/tsc/eco.txt`` of the build (timing in the layout tool on extracted wires)::

    before: slow setup 1.052 hold 0.277; typical setup 3.750 hold 0.120; fast setup 4.612 hold 0.044
    clock round 0: 13 clock pins over 0.14 ns at the typical corner
    clock round 1: 0 clock pins over 0.14 ns at the typical corner
    skew round 0: clk sinks from 2.606 to 3.303 ns at the slow corner, window from 2.803
    skew round 1: clk sinks from 2.775 to 3.306 ns at the slow corner, window from 2.806
    data round 0: 0 pins over 0.72 ns at the slow corner
    after: clk sinks from 2.775 to 3.306 ns at the slow corner, 0.531 ns apart
    after: slow setup 1.117 hold 0.277; typical setup 3.750 hold 0.120; fast setup 4.612 hold 0.044

The clock rounds resize the SRAM clk1 buffers from clkbuf_8 to clkbuf_16 and
two leaves from clkbuf_2 to clkbuf_4. The skew rounds put 278 delay cells in
front of 260 drivers (256 in the first round, 4 in the second): 114 leaf
buffers, most of them on the far east branch, two SRAM clock buffers, 115
copies of the correlator's snapshot gate and 29 tap-fetch gate copies. Ten
tap-fetch gate copies had no chain that fits their room and stay up to 31 ps
under the window; the own check below still reads 0.543 ns of skew.

The spine drivers' input slew at the slow corner on the same wires is 0.40 ns
west, 0.50 ns on the near east trunk and 0.55 ns on the far east one; with one
east trunk buffer the same drivers read 0.70 to 0.71 ns, and sign-off 0.7501 ns.

Verdict
=======

Verdict lines of the sign-off run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  bench        14 of 14 items passed, 112 s
    PASS  crossings    7 of 7 items passed, 124 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  antenna      1 of 1 items passed, 172 s
    PASS  placement    4 of 4 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  parasitics   3 of 3 items passed, 204 s
    PASS  electrical   19 of 19 items passed, 206 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  corners      12 of 12 items passed, 211 s
    PASS  macros       11 of 11 items passed, 230 s
    PASS  constrained  19 of 19 items passed, 354 s
    PASS  clocks       16 of 16 items passed, 354 s
    PASS  exceptions   3 of 3 items passed, 355 s
    PASS  sdc          23 of 23 items passed, 357 s
    PASS  power        4 of 4 items passed, 361 s
    PASS  gatesim      20 of 20 items passed, 396 s
    PASS  routing      6 of 6 items passed, 471 s
    PASS  mutants      2 of 2 items passed, 501 s
    PASS  ir           2 of 2 items passed, 510 s
    PASS  rtl          7 of 7 items passed, 656 s
    PASS  lvs          11 of 11 items passed, 1165 s
    PASS  drc          3 of 3 items passed, 2054 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Items that the open rows of the last record were about::

    clocks      slew/func/tt_025C_1v80: 129.9 ps (at most 150), u_correlator.sum_e[107]$_DFFE_PP_/CLK; 0 of 5002 pins over
    electrical  slew/func/ss_100C_1v60: 0 pins over; worst u_table2.u_macro/addr0[7] 0.4231 ns (at most 0.75)
    clocks      port_skew/func/ss_100C_1v60/clk: 0.25504 ns (at most 0.5); 0 of 467 port registers over
    ir          drop/VDD: 0.19861 % (at most 3), 3.58 mV at u_table2.u_macro

Notes of the run that bear on the result: SRAM paths are estimates on the
kit's typical-only views; nets with a non-default rule (the clock trunk and
spine drivers) were held to the LEF's spacing, not to the rule's; in the rtl
check 64 of 15,756 compare points rest on 20,000 random cycles and are not
proved; two mutants survive (``rtl/tsc_correction.sv`` line 68 and
``rtl/tsc_lms.sv`` line 161).

Own checks (``make checks``, late arrival over every clk sink, extracted
parasitics, one corner per session)::

    ss_100C_1v60   clk      all      2.775    3.317    0.543
    tt_025C_1v80   clk      all      1.543    1.828    0.285
    ff_n40C_1v95   clk      all      1.011    1.199    0.187

Insertion at ss is 3.317 ns, under the 3.5 ns limit and 17 ps over the 3.3 ns
aim. Scan shift: 16 passed, 0 failed (chains of 298 to 345 flops). Four-state
reset: 21 passed, 0 failed. Floorplan check: pass. Every fault case of the own
checks failed as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25 (last record)
     - Run 29 (this run)
   * - setup slack, func, ss
     - +1.208 ns
     - +1.263 ns
   * - hold slack, ff
     - +0.067 ns
     - +0.081 ns
   * - own clock skew at ss
     - 0.593 ns
     - 0.543 ns
   * - insertion delay at ss
     - 3.178 ns
     - 3.317 ns
   * - port-register skew at ss
     - 0.318 ns
     - 0.255 ns
   * - clock-pin slew at tt
     - 173.9 ps
     - 129.9 ps
   * - power
     - 105.79 mW
     - 109.82 mW
   * - IR drop
     - 0.197%
     - 0.199%
   * - cell area
     - 395,484 um2
     - 401,630 um2
   * - global-route overflow at the end of the stage
     - 46
     - 0

The commit message of 6ad30cd gives spine-driver slews of 0.49 and 0.54 ns
from a build that also held the placement settings committed later in
e1fe20f; commit 6ad30cd alone was not built.

Clean checkout
==============

``make signoff`` on a clean clone of commit e745566 (which adds only
``runs/signoff.csv`` and the layout picture to 5161148), with an empty build
folder, rebuilt the block from the RTL to GDS and the views, ran the whole
sign-off and the own checks, and exited 0 after 38 minutes. The databases of
the 16 flow steps had the same hashes as those of the build above, and the ECO
report and the final DEF were byte for byte the same; the two GDS files differ
in 3,294 bytes, which was not looked into further. The figures were the same::

    PASS  lvs          11 of 11 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1784 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=1.2626 hold_slack_ns=0.081174 ... power_mw=109.82 ...
    SIGNOFF PASS tsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    ss_100C_1v60   clk      all      2.775    3.317    0.543
    tt_025C_1v80   clk      all      1.543    1.828    0.285
    ff_n40C_1v95   clk      all      1.011    1.199    0.187
    scan shift 16 passed, 0 failed; four-state reset 21 passed, 0 failed
    FLOORPLAN PASS; the floorplan check fails on every fault case
