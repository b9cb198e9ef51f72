============================
The 100 MHz speed grade
============================

``tsc_100`` is the base's RTL built again for clk at 10.0 ns at ss, in the
base's die with the base's pins, so that it replaces ``tsc`` in the top level
without a change to the top's floorplan. Its settings are its own
(``tsc_100/grade.mk``, ``tsc_100/flow/``, ``tools/synth_tsc_100.tcl``,
``constraints/tsc_100_*.sdc``) and ``make CONFIG=tsc_100`` builds it into
``build/tsc_100``. The runs are numbered 58 on in the table of runs. Run 63
was the grade of the first release 1.3 run, and run 70, after the work of the
section *Margins closed after the release run*, is the grade now.

Where the time went
===================

The base's synthesis at 13.33 ns chose the smallest adders, and the LMS step,
the correlator's squares and sums and the FIR lanes' totals were ripple chains
of full adders and majority gates. The same placed base timed at 10 ns (ideal
clocks, placement estimates, ``scripts/unit_timing.tcl``) against the grade's
first synthesis at 10 ns with high effort (run 58):

.. list-table::
   :header-rows: 1

   * - Unit
     - Base netlist at 10 ns: worst, failing ends
     - Run 58: worst, failing ends
     - Run 63 placed
     - Run 63 routed (sign-off's ss parasitics)
   * - ``u_lms``
     - -2.650 ns, 224
     - +0.335 ns, 0
     - +0.140 ns
     - +0.761 ns
   * - ``u_correlator``
     - -2.815 ns, 329
     - +0.086 ns, 0
     - +0.205 ns
     - +0.642 ns
   * - ``u_correction``
     - -2.510 ns, 65
     - +0.055 ns, 0
     - +0.347 ns
     - +0.574 ns
   * - ``u_derivative``
     - -2.016 ns, 26
     - -0.453 ns, 7
     - +0.102 ns
     - +0.394 ns
   * - ``u_resp_fifo``
     - -1.438 ns, 84
     - -1.081 ns, 14
     - -0.054 ns, 8
     - +0.368 ns
   * - ports
     - +0.735 ns
     - +0.384 ns
     - +1.083 ns
     - +0.796 ns

Synthesis for the faster clock built wider carry networks by itself
(26,196 cells against 24,610 for the base, area within 0.2%), so no unit's
architecture was the limit and no RTL was changed: ``tsc_100`` builds from
the released ``rtl/``. Two paths still failed at placement on run 58. The
slope differences of ``u_derivative`` kept a ripple of eight full adders
(0.95 ns each), which synthesis had met by its estimate, and the history
SRAM's read, launched on the falling edge, reached the response FIFO through
750 um of buffered wire with half a period. Synthesis therefore sees 1.0 ns
of setup uncertainty on clk in place of the layout's 0.4 ns (run 59), and the
FIFO path closed after the tree and repair.

Run 59 stopped in the scan stitch: at high effort synthesis folded the
synchronous resets into deeper gates. The stitch found the reset at the gate
before the data pin of 295 clk flops (837 in the base), and only 7 of them
known after reset (19 in the base), too few to end each of the 15 clk chains
on such a flop. The grade's synthesis script puts a gate for each
reset as the RTL writes it (run 60 on).

Synthesis of one text under one set of constraints is not stable under a
change of its script's form: run 61 gave the uncertainty as a Tcl command
after reading the SDC, in place of a line of the SDC, and gave a netlist of
the same cells and area with other names and order. Its tree came out 0.14 ns
later, and its power 1.3 mW higher (below). The SDC form stays.

Clock tree and power
====================

The power goal of the grade is 97.7 mW, 27 mW for the SRAMs and the base's
other 53 mW at the same energy per frame. Power by group, from sign-off's
power report on the workload at tt:

.. list-table::
   :header-rows: 1

   * - Group
     - Base, run 56 (75 MHz)
     - Run 60
     - Run 61
     - Run 63
   * - Clock buffers (trunk, spine, leaf, SRAM)
     - 10.19 mW
     - 13.84 mW
     - 13.97 mW
     - 13.93 mW
   * - Clock delay cells (count)
     - 4.20 mW (1,021)
     - 6.28 mW (1,083)
     - 7.41 mW (1,287)
     - 4.54 mW (870)
   * - Clock gates
     - 1.39 mW
     - 1.88 mW
     - 1.90 mW
     - 1.90 mW
   * - Flops
     - 14.96 mW
     - 19.60 mW
     - 19.47 mW
     - 19.46 mW
   * - Other logic
     - 19.64 mW
     - 27.79 mW
     - 27.84 mW
     - 27.76 mW
   * - Total with the SRAMs
     - 77.79 mW
     - 96.87 mW
     - 98.15 mW
     - 95.03 mW

At 4/3 of the base's rate the delay cells alone would take 5.6 mW. They lift
every leaf driver into the 0.5 ns window under the latest sink, and on run 61
the leaf balance delayed 983 of 1,166 leaf drivers: the branches of the near
trunks arrived 0.3 ns before the far east ones (the LMS and engine gate
copies at x = 1,900 to 2,200 um) and the west edge, so each of their leaves got
a chain of its own. Run 62 moved the window's top from 0.15 to 0.10 ns above
the latest sink and saved 113 cells, but the clock gate copies, whose own
clock pin stands 0.45 ns before their registers, then had less than the
shortest chain (0.17 ns) of room and were left out: the skew reached 0.659 ns.
The window stays at 0.15 ns.

Run 63 adds a pre-balance ahead of the leaf balance
(``tsc_100/flow/clock_prebalance.tcl``): each spine driver whose branch is
early as a whole gets one delay chain in front of it, as long as its latest
sink stays 0.1 ns under the window's top and its median early sink reaches
0.08 ns into the window. 18 drivers took 24 cells, and the leaf balance then
placed 846 cells (870 with the repair's), 4.54 mW, and the grade met its goal
by 2.7 mW. Insertion rose from 3.18 to 3.39 ns at ss, inside the 3.5 ns target.

The own clock check on run 63, over every register, clock gate, spare flop
and SRAM clock pin of clk:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - SRAM clock pins
   * - ss
     - 2.888 to 3.420 ns
     - 0.532 ns
     - 3.256 to 3.386 ns
   * - tt
     - 1.555 to 1.873 ns
     - 0.318 ns
     - 1.758 to 1.843 ns
   * - ff
     - 1.019 to 1.226 ns
     - 0.208 ns
     - 1.138 to 1.199 ns

Sign-off read a clock skew of 0.521 ns and a latency of 3.020 ns at ss.

Run 64 put the spare stage's patch sites at the grade's own patch points
(below). The tree came out 0.15 ns later (3.538 ns at ss, over the 3.5 ns
target) with a hold slack of 0.050 ns at ff, and the run was not kept.

Margin for the metal-only BW_HOLD change
=========================================

``make CONFIG=tsc_100 check-patch-points`` finds the patch points on the
routed grade (``eco/patch_points.py``) and times every path through them at
ss on extracted wires: the rise and fall conditions of the seven channels and
the response bit that carries the ``CONTROL`` read value. The search with the
base's 40 candidate nets found no cut for channel 3 on run 61; the grade
searches 120.

On run 63 the conditions of every channel keep 0.760 ns or more, but the
``CONTROL`` read value into the response FIFO (``storage[2][1]``) keeps
0.421 ns, under the 0.6 ns asked for, and the check fails; on run 60, the same
netlist in other names, that path kept 0.662 ns. Its fault case, the same
points at a clk period of 9.0 ns, fails as it must (-0.314 ns).

The spare check on run 63 finds every control register within 124.5 um of a
group (LMS 115.1, tap fetch 124.5, engine 98.4 um) and 120 spare flops within
52 um of a clk register, but one repair inverter south of the history SRAM,
``rebuffer3110``, 416.4 um from the nearest group, over the 300 um reach, and
it fails. Five spare pins have no access point (1,272 of 1,277 spare gates
and flops usable).

The trial of the patch itself on the routed grade (``make CONFIG=tsc_100
m1-gds m1-paths``, into ``build/tsc_100_m1``; not released):

.. list-table::
   :header-rows: 1

   * - Run
     - Spares
     - Setup through the patch at ss
     - Hold at ff
     - Pins over the slew limit
   * - 63, the base's patch sites
     - 39
     - -0.505 ns
     - +0.233 ns
     - 19
   * - 64, the grade's patch sites
     - 43
     - -0.397 ns
     - +0.314 ns
     - 15

Both trials routed without a violation and fail setup. In the grade the
``CONTROL`` read decode stands at (2151, 1156) um, 700 to 900 um from the LMS
comparisons and the response FIFO, where in the base the engine's points lay
within 400 um of each other. The patch buffers a long net with at most one
spare buffer, so the ``BW_HOLD`` buffer drove 840 um and the response bit's
merge gate 1,213 um of new wire, at 1.1 to 1.2 ns of slew. A patch that chains
spare buffers on such nets, or a region that keeps the decode by the response
FIFO, is the next step; neither was tried.

Margins closed after the release run
====================================

The release run (run 65) left the grade short of two of its own targets,
0.421 ns on the ``CONTROL`` read value and one repair inverter 416 um from a
spare group, and its patch trial 0.505 ns short of setup. Runs 67 to 70 took
them on. Run 70 is the grade as this record leaves it; the clean-checkout run
of commit ed5666f (run 71) built the same DEF and the same sign-off figures.

Response bit. On run 63 the worst path through the response bit was a read
of table 5, launched on the falling edge, into the FIFO's word 2:

.. code-block:: text

   u_table5.u_macro/dout0[1]                     0.407    8.304 v
   u_resp_fifo._1178_/X   a22o_1                 0.421    9.050 v
   u_resp_fifo._1179_/X   a221o_1                0.536    9.926 v
   u_resp_fifo._1181_/Y   nand4b_1, fanout 4     0.594   10.928 v   slew 0.356
   library setup time     sedfxtp_1             -0.986
   slack                                                   0.421

The NAND4 of the smallest drive feeds the data pins of four enable flops, and
at its 0.36 ns slew each flop's setup takes almost 1 ns. Repair had no reason
to touch it, since the path met the clock. The post-route repair stage now
sources a hook of the configuration (``REPAIR_MARGIN_TCL``). The grade's
hook, ``tsc_100/flow/margin_repair.tcl``, gives the clock pins of bit 1 of
the four words 0.7 ns more setup uncertainty for the repair alone, and runs
setup repair with sizing, buffering and pin swaps only (no cell moves, no
downsizing, no change of the tree). On a copy of run 63's routed database it
resized two cells and raised the read value from 0.422 to 0.741 ns, with the
worst setup (0.325 ns) and hold unchanged. A first form put the margin on the
clock pins of all 160 words: its second round resized 1,172 cells and added
390 buffers, left the words at 0.468 ns and cut the worst setup elsewhere to
0.066 ns, and was dropped.

Spare reach. ``rebuffer3110`` stood at (2026, 432) um, in the 11 um soft
strip between table 7 and the history SRAM. At the final global placement,
which the cover pass reads, it stood at (2031, 622) um over the history SRAM,
and 125 other cells stood over macros. Moved to the macro's nearest edge, 31
of them, all over the history SRAM or table 7, were farther than 255 um from a
group. The cover pass took
them where global placement left them, and a group that it aimed there landed
in the nearest free rows, north of the SRAM. The grade's cover pass
(``SPARE_COVER_CHANNELS``) measures a cell over a macro at the macro's nearest
edge and may place a group in a macro channel. On run 69 that group held the
usual logic cells, and the own floorplan check failed it:

.. code-block:: text

   FAIL channels: logic cells in 7 macro channels: spare_g64_10_xor2_1 in T7-history, ...

From run 70 a group whose centre lies in a channel holds two buffers, two
inverters, a delay cell and its tie cell, the kinds that the floorplan allows
there.

A far trunk round the history SRAM. Run 67 (the margin hook and the new cover
pass) failed sign-off's electrical check:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 4 pins over; worst antload92/A 0.8154 ns (at most 0.75),
     clk_spine_driver_16/A 0.8154 ns (at most 0.75)

The far-east trunk buffer ``clk_trunk_east_far_0`` fed spine driver 16 north
of the history SRAM and the delay chain of spine driver 14 south of it. Its
global route went round the SRAM and up to y = 1,283 um, past the congestion
at the SRAM's north edge, 2,786 um of wire in all (2,315 um on the trunk of
run 63 that served the same corner). The repair read 0.752 ns there and
leaves clock nets alone. Run 68 gave each far trunk buffer one driver, which
put 11 trunk buffers on the clk port, and the port's net read 0.741 ns at the
repair; it was not signed off. From run 69 the far trunks take the drivers of
one side of the history SRAM only (``CLOCK_FAR_TRUNK_SIDES``), and the repair
leaves no pin over 0.72 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 63
     - Run 67
     - Run 69
     - Run 70
   * - Setup at ss, sign-off
     - +0.368 ns
     - +0.356 ns (run stopped in DRC)
     - +0.468 ns
     - +0.208 ns
   * - Hold at ff, sign-off
     - +0.081 ns
     - not read
     - +0.074 ns
     - +0.084 ns
   * - Power, workload at tt
     - 95.03 mW
     - not read
     - 96.62 mW
     - 97.41 mW
   * - Electrical check
     - pass
     - fail (trunk slew 0.815 ns)
     - pass
     - pass
   * - ``CONTROL`` read value
     - 0.421 ns
     - 0.841 ns
     - 0.704 ns
     - 0.742 ns
   * - Farthest cell from a group
     - 416.4 um
     - 246.1 um
     - 246.1 um
     - 248.1 um
   * - Floorplan check
     - pass
     - not run
     - fail (logic in a channel)
     - pass
   * - clk at ss (own check)
     - 2.888 to 3.420 ns
     - 2.928 to 3.455 ns
     - 2.760 to 3.296 ns
     - 2.929 to 3.434 ns

Run 70's own checks all pass with their fault cases failing as they must
(``make -k CONFIG=tsc_100 checks check-floorplan-fault check-spares
check-spares-fault check-patch-points check-patch-points-fault``). The
channels' rise and fall conditions keep 0.863 ns or more at the patch points.
The own clock check reads 1.611 to 1.882 ns (0.271 ns of skew) at tt and
1.052 to 1.232 ns (0.180 ns) at ff. The grade holds 1,311 spare cells in 78
groups; 1,228 of its 1,233 spare gates and flops are usable, and 5 pins have
no access point. The released three were built again with every changed
script (the new settings are off for them) and ``make check-released`` found
their DEF and GDS equal to release 1.2's.

Patch trial. The patch buffers a long net with one spare buffer, and in the
grade the ``BW_HOLD`` flop and the ``CONTROL`` decode stand 400 to 1,000 um
from the LMS comparisons and the response FIFO. With ``M1_CHAIN_LENGTH`` (450
um for the grade), a changed net whose new readers stand farther than that
from its driver gets a spare buffer nearest the middle of the way, until every
stretch is shorter. A length of 300 um on run 67 was worse (-0.189 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Repeaters
     - Spares
     - Setup through the patch at ss
     - Hold at ff
     - Pins over the slew limit
   * - 67
     - none
     - 35
     - -0.049 ns
     - +0.196 ns
     - 24
   * - 67
     - 8
     - 43
     - -0.054 ns
     - +0.196 ns
     - 12
   * - 69
     - none
     - 35
     - -0.443 ns
     - +0.227 ns
     - 21
   * - 69
     - 6
     - 41
     - -0.270 ns
     - +0.227 ns
     - 11
   * - 70
     - 5 and none
     - 40 and 35
     - not routed
     - not routed
     - not routed
   * - 70, ``spare_g03_6_inv_1`` passed over
     - 8
     - 43
     - -0.323 ns
     - +0.308 ns
     - 13
   * - 70, ``spare_g03_5_or2_1`` passed over by the make rule
     - 8
     - 43
     - -0.300 ns
     - +0.308 ns
     - 11

On run 70 the patch does not route, with or without repeaters: after the
router's 64 iterations one short stays on met1 at (1517.9, 1040.2) um between
two of the patch's nets (``m1_hold_n`` and ``m1_hold_rep``, and ``net16592``
and ``m1_hold`` without repeaters), where the pins of the spare inverter
``spare_g03_6_inv_1`` meet those of the OR2 beside it, both taken by the
patch. A second call of the router from its own wires left one short at the
same place. With that inverter passed over by hand (the patch script run with
``M1_PASS_OVER=spare_g03_6_inv_1``, then the finish and the path report), the
patch routed clean and gave the last row. The make rule passes over a spare
only when the router names a pin without an access point, so ``make
CONFIG=tsc_100 m1-gds`` still stops on this layout. On every routed trial the
worst path runs through ``spare_g04_14_and2_1``, the AND gate of channel 4's
fall condition, 128 to 130 um from the condition's small driver (a nand3_1,
at 0.7 ns of slew on run 67), since no spare buffer stands within the 50 um
beside that driver that the patch allows.

The patch points on two searches of the same routed grade differed in the cuts
of channels 6 and 7: the candidate nets that agreed equally often with a fall
condition came in the order of a Python set, which changes from run to run.
Ties are now broken by name; two searches with other hash seeds gave the same
file, and the base's search gave its released points.

Function at 10 ns
=================

Sign-off runs the locked bench at ``+period_ns=10.0``. Two of its 15 runs fail
on the released RTL, in the simulator as in sign-off, and pass at 13.33 ns:

- ``test=reset_clk``: the bench releases ``rst_n`` three clk periods after
  asserting it 11 ns after a ``cfg_clk`` rise, and queues the next request
  then. At 13.33 ns the release falls just after a ``cfg_clk`` fall; at 10 ns
  it falls 1 ns after the rise, the link takes byte 0 at the next rise
  (request 351 at 49,203.1 ns, ``cfg_in_ready`` high, link running), and the
  bench, which looks first after the next fall, never sees byte 0. Of the
  periods tried from 9.0 to 15.0 ns only 9.0, 13.33 and 13.5 ns pass.
- ``test=bandwidth``: the bench times its first valid frame and a gain step
  on channel 1 in ns. At 10 ns the step lands 2,189 frames into block 2 (616
  at 13.33 ns), the block-2 energies of channels 0 to 2 differ, and the
  sign-LMS loop takes another path: channel 7 dips once to row 2 at block 15
  against the expected row 4 plus or minus 1, while the model matched every
  frame and every estimate read. It fails from 9.8 to 10.0 ns only.

The bench was locked, so these two runs, the same runs in ``gatesim`` on both
netlists, and ``coverage`` and ``mutants`` (which need every run to pass)
stood as open rows in ``tb/pending`` for ``tsc_100`` alone. The record *The
bench at other clock ratios* mends both waits. What remains open on the grade
is a fault of the bandwidth loop at 10 ns that the mended bench finds.

The patch trial from make
=========================

The make rule of the patch passed over a spare only when the router named a pin
without an access point. The patch script now also reads the route's own
violation report when the route is not clean. At each short it takes the
spares of the patch whose outline touches the short, names the one that the
patch took last, and stops. The rule in ``tools/`` then makes the patch again
from the routed grade without that spare, as it does for a pin without an
access point. On run 70, ``make CONFIG=tsc_100 m1-gds m1-paths`` gave:

.. code-block:: text

   m1 patch: spare_g03_5_or2_1 has a pin that shorts with an abutting spare's, patching again without it
   routing violations after the patch: 0
   worst setup slack through the patch: -0.300 ns
   worst hold slack through the patch: 0.308 ns
   pins over their slew or capacitance limit: 11

The rule passed over the OR2 of the pair, where the trial of run 70 by hand
had passed over the inverter beside it. The patch took 43 spares, eight of
them as repeaters. The worst path still runs through ``spare_g04_14_and2_1``,
the AND gate of channel 4's fall condition. So ``tsc_100`` cannot take
``BW_HOLD`` by metal as placed. It would take a spare buffer within about
50 um of each small driver of the LMS comparisons (a spare group placed for
them, or larger drivers there in the grade's own layout), and a new layout of
the grade to hold it.

Clock delay cells of the grade
==============================

Run 70 has 1,090 clock delay cells against 900 on run 63. By name in the
routed DEF files:

.. list-table::
   :header-rows: 1

   * - Cells
     - Run 63
     - Run 69
     - Run 70
   * - Balance at global route (``clk_delay``)
     - 846
     - 863
     - 860
   * - Branch chains ahead of the balance (``clk_branch_delay``)
     - 24
     - 8
     - 17
   * - Post-route skew repair (``clk_repair_delay``)
     - 30
     - 73
     - 213
   * - Top of the balance window at global route
     - 3.322 ns
     - 3.163 ns
     - 3.306 ns
   * - Sinks at ss when the skew repair starts, after the pull
     - 2.809 to 3.385 ns
     - 2.598 to 3.234 ns
     - 2.689 to 3.414 ns
   * - Drivers that the pull round could speed up
     - 58
     - 54, then 29
     - 1

The rise is in the post-route skew repair, not in the balance. The repair reads
the extracted wires, keeps the latest sink, and lifts every leaf driver that
starts more than 0.5 ns under it. On run 70 the latest sinks (the tap fetch's
lane gate copies, 3.37 to 3.41 ns) already stood behind the fastest balance
cells, ``clkbuf_2`` and ``clkbuf_4``, so the pull round could lower the top by
one driver only. At the bottom, the leaves of spine drivers 15 and 20 on the far
north-east trunk came out at 2.689 ns on the extracted wires, where the
balance had read 2.837 ns as the earliest sink at global route. A probe of
the two databases at ss put the input of ``clk_leaf_336`` at 2.489 ns on the
global-route estimate and 2.327 ns on the extracted wires, while the far trunk
agreed within 13 ps (1.353 and 1.340 ns at ``clk_trunk_east_far_north_0``).
The error lies on the spine of ``clk_spine_61``, a ``clkbuf_8``, not on the
far trunk. The lane gates at the top read 3.020 ns on the estimate and 3.062
ns extracted. The window
then reached up to 3.414 ns, and 213 drivers were lifted into it. Run 69 had
the same far-trunk rule and the cover pass, and its repair added 73 cells. Of
the three grade settings of runs 67 to 70, none adds the cells by itself. The
balance's fit on each placement decides where the top lands.

A trial on a copy of run 70 (run 72) let the pull round take the fastest
balance cell out in front of a late driver, where its earliest pin stayed
inside the window under the new top. The top fell from 3.414 to 3.340 ns, and
the grade had 860 clock delay cells (806, 17 and 37). But each gate that lost
its balance cell hung on its spine net, and the repair's report ended with 31
clock pins over the 0.14 ns target at tt and a spread of 0.601 ns at ss. It
was not kept, and the code was taken out again. A recovery would need the
balance at global route to see the extracted latencies of the far trunks and of
the lane gates. That changes the grade's tree, and needs a new layout and
sign-off, so it was not done for release 1.3. Run 70 holds the power goal by
0.29 mW, and its own clock check leaves 66 ps of insertion and 95 ps of skew.

What was not done
=================

- No unit's RTL changed, so no per-unit equivalence of a changed unit was
  written or run.
- The patch trial does not pass on any grade. On run 70 it routes from make
  with one spare passed over by the rule, and then misses setup by 0.300 ns;
  on runs 67 and 69 it missed setup by 0.054 and 0.270 ns. No form of the
  patch that places buffers by the small drivers of the LMS comparisons, and
  no spare group placed for that, was tried.
- Run 66 (a trial on the commit of the first release 1.3 run, not kept)
  delayed the five leaf drivers of the FIFO's words by 0.17 ns each and gained
  only 27 ps on the read value (0.448 ns); the margin repair replaced it.
- Run 70 meets the power goal by 0.29 mW (97.41 mW against 97.7). Its 1,090
  clock delay cells (5.87 mW, run 63 900 and 4.65 mW) come from the
  post-route skew repair (section *Clock delay cells of the grade*), and the
  one trial to recover them (run 72) broke the clock slew target and the skew
  limit.
- Runs 58 to 62, 64, 66 and 68 were judged at placement, after the tree or
  on the post-route repair's report and sign-off's slack, power, clocks,
  electrical and frozen checks; runs 63, 69 and 70 had every check, and run
  67 sign-off up to its electrical check.
