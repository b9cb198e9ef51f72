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
have missed 80 mW. Two measures were tried:

- Run 49 put the spare flops of each group behind a clock gate of their own
  (sdlclkp_1), its enable tied low and its test enable on ``scan_en``, so that
  the patch would tie the used flop's gate open from the group's tie cell.
  The clock balance stage failed on that build: behind a gate whose enable is
  tied low the flops had no clock arrival for it to balance. The flops stay
  ungated, on clk leaves like any register; no trial of re-tying an enable
  against the ``clock_tree`` keep of ``[frozen]`` was made.
- The balance's window ends 0.15 ns above the latest sink, in place of
  0.2 ns (``CLOCK_BALANCE_ABOVE``): run 50 placed 1,090 delay cells in place
  of 1,466 and measured 78.33 mW in place of 79.64. At 0.1 ns (run 48a) it
  placed 1,199 cells, but the skew after the repair read 0.623 ns.

Sign-off of the first spare base (runs 51 to 53)
================================================

The build of commit 8649d56 (49 groups, 847 spare cells, 80 flops; 40 spares
joined by the patch, 71 nets routed again) was signed off with ``--record``:
``tsc`` SIGNOFF PASS (29 checks), ``tsc_eco`` SIGNOFF PASS (30), and
``tsc_m1`` failing only the goal of 50 routed nets that was written before the
final patch (71); a later run with the goal at 71 passed. Power was 77.34,
77.35 and 78.00 mW, setup slack +0.597 ns at ss, hold slack +0.092 ns at ff,
and the own clock check read 3.270 ns of insertion and 0.528 ns of skew at ss.
Two own checks missed:

- ``make check-spares``: a register of the LMS unit stood 254.5 um and one
  of the tap fetch 365.7 um from the nearest group (150 um asked), and a tie
  cell on the south edge 491.0 um (300 um asked). The groups had been placed
  on the first global placement; the final global placement, with the pins
  placed and timing weighed, moved logic away from them: about 1,500 cells
  east of the history SRAM (x from 2,400 to 2,730 um), the port buffers and
  each table's clock gate, delay cells and tie cells in the strips along the
  north and south core edges, and registers of the LMS unit and the tap fetch
  by 130 to 190 um.
- The own equivalence check of ``tsc_m1`` and ``tsc_eco`` against the patched
  RTL ended INCONCLUSIVE: the patched RTL clocked ``BW_HOLD`` through the
  ``CONTROL`` clock gate, and the layout holds it on a spare flop of clk with
  a load mux, which the check could not pair.

Cover pass (runs 54 to 56)
==========================

A second pass of the spare stage runs on the final global placement
(``flow/global_place_post.tcl``) and adds groups wherever a control register
is more than 128 um, or another cell more than 255 um, from every group
already placed (85% of the asked reaches, for what legalization, the tree and
repair move or add later). Each new group stands at the cell nearest the mean
of the cells that it serves, and its two flops, where it is within 120 um of
a clk register, are spliced into the scan chains ahead of the nearest clk scan
flop (``flow/scan_splice.tcl``), which then writes the chain listing again by
walking each chain through the buffers and inverter pairs that the
timing-driven placement had put on the scan nets. The first pass, and so the
global placements, stay as they were.

- Run 54: 25 groups added (1,229 spare cells). Every control register came
  within 123.1 um, but cells in the edge strips stayed 411 to 417 um from a
  group: those strips are soft blockages, which the spare stage treated as
  closed, so the nine groups aimed at them landed in the middle band.
- Run 55: the cover pass opened soft blockages. ``make check-spares`` passed
  (farthest cell 247.9 um), but one group stood in the soft strip between
  table 7 and the history SRAM, a macro channel where the floorplan check
  allows only taps, repair buffers and tie cells, and ``make check-floorplan``
  failed. Sign-off of the base passed every check but the record (setup
  +1.015 ns against the recorded +0.597). The patch on this base failed
  sign-off's slew limit at ss twice: the ``CONTROL`` decode's nor3_1 reached
  0.87 ns with the read gate's 38 um of new wire.
- Run 56: only the strips along the core's north and south edges are open to
  the cover pass. ``make check-spares`` and ``make check-floorplan`` pass.

The patch script changed with the new base:

- The read gate of ``CONTROL`` takes the polarity whose drivers are stronger:
  a spare NOR2 of the inverted decode (an inv_2) and the inverted read select
  (the driver of drive 2 or more nearest the decode), in place of an AND2 of
  the true nets, where the decode's driver is a nor3_1.
- The two buffers that split more than six readers of a spare gate stand by
  the gate, leaning toward their readers: on run 56 the inverted bit's inv_1
  had reached 0.91 ns of slew at ss with both buffers by their readers, 146
  and 162 um away.
- A spare whose pin the base's wiring has left without an access point stops
  the router; the patch is then made again without it. On run 55 the router
  passed over ``spare_g03_1_mux2_1``; on run 56 no spare was passed over.
- The patched RTL holds ``BW_HOLD`` on clk with a load enable, as the spare
  flop does, and the own equivalence check of ``tsc_m1`` proves the routed
  netlist EQUIVALENT to it.

Final base and revisions (run 56)
=================================

The build of run 56 (the flow of commit 1b84016) was signed off with
``--record``, each revision on its own: ``tsc`` SIGNOFF PASS (28 checks),
``tsc_m1`` SIGNOFF PASS (29) and ``tsc_eco`` SIGNOFF PASS (29), without the
lock, which that build did not sit beside. Against release 1.1 and the first
spare base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 51 (``tsc``)
     - Run 56 ``tsc``
     - Run 56 ``tsc_m1``
     - Run 56 ``tsc_eco``
   * - Power at tt, workload
     - 77.55 mW
     - 77.34 mW
     - 77.79 mW
     - 77.80 mW
     - 78.46 mW
   * - Clock network power
     - 16.33 mW
     - not read
     - 16.19 mW
     - 16.19 mW
     - 16.19 mW
   * - Setup slack at ss, func
     - +0.937 ns
     - +0.597 ns
     - +1.182 ns
     - +0.665 ns
     - +0.663 ns
   * - Hold slack at ff
     - +0.084 ns
     - +0.092 ns
     - +0.104 ns
     - +0.104 ns
     - +0.104 ns
   * - Insertion / skew at ss (own clock check)
     - 3.314 / 0.590 ns
     - 3.270 / 0.528 ns
     - 3.232 / 0.487 ns
     - (checks-m1 below)
     - not run on this build
   * - Standard cells (sign-off's count), cell area
     - not read
     - 38,422; 406,004 um2
     - 38,385; 401,676 um2
     - 38,385; 401,676 um2
     - 38,399; 402,197 um2

The own clock check of run 56 read 1.773 / 0.281 ns at tt and 1.160 / 0.190 ns
at ff. Global routing ended with 10 tracks of overflow on 10 gcell edges
(release 1.1: 13 on 11), and detailed routing with none. The setup slack of
``tsc_m1`` and ``tsc_eco`` is that of the path from a table SRAM's read
data through the patch's OR2 on response bit 1 (``spare_g35_16_or2_1``,
404 um from the bit's driver) into the response FIFO.

Spare cells of run 56 (``make check-spares``, on ``tsc`` and on ``tsc_m1``):

- 74 groups, 1,229 cells, 9,388 um2: a21oi_1 74, and2_1 105, buf_4 98,
  conb_1 74, diode_2 74, dlygate4sd3_1 74, inv_1 148, mux2_1 84, nand2_1 74,
  nor2_1 74, o21ai_1 74, or2_1 98, sdfxtp_1 104, xor2_1 74;
- farthest register of the LMS unit 115.7 um, of the tap fetch 124.6 um, of
  the configuration engine 117.9 um from a group's centre (150 um asked);
  farthest other cell 273.0 um (``rebuffer5745``; 300 um asked);
- spare flops 104, the farthest 110.8 um from its nearest clk register (120 um
  asked); every spare at the site where the stage fixed it.

``runs/spare_map.png`` (``make spare-map``) maps the groups of run 56 on the
routed ``tsc_m1``: red with flops, blue without, green the spares that the
patch joined.

``tsc_m1`` of run 56 joins 41 spares (``build/tsc_m1/patch.txt``): the BW_HOLD
flop ``spare_g03_flop0`` with its next-state mux ``spare_g03_1_mux2_1``, the
reset mask ``spare_g05_22_and2_1``, a buffer and an inverter of the bit, seven
AND2 and seven OR2 gates on the 14 condition nets (54 to 270 um from the
farthest driver of their inputs), the read gates ``spare_g04_3_nor2_1``, ``spare_g04_4_and2_1``
and ``spare_g35_16_or2_1``, and 19 buffers on long or wide new nets. It
changes 73 nets, sign-off's ``nets_rerouted``; no cell is added, removed, moved
or resized. Through the patch the worst setup slack is +0.679 ns at ss and
the worst hold slack +0.242 ns at ff (``make m1-paths``, on extracted wires),
with no pin over its slew or capacitance limit. The mask check reads mcon,
met1, via, met2, via2, met3, via3 and met4 as changed, and no other layer
(``make check-masks``, with its five fault cases). The own equivalence check
of the routed ``tsc_m1`` against the patched RTL is EQUIVALENT, and the own
clock, scan-shift, four-state and spare checks pass on it.

``tsc_eco`` of run 56 adds 14 buffers, resizes 105 drivers and moves 11 of
them (130 of the limit of 1,151, 3% of ``tsc_m1``'s 38,385 cells), with no
register added (5,003). The late change's scripts are those of release 1.1;
only their start is ``tsc_m1``.

Release run (run 57)
====================

A clean checkout of commit 7bec09d beside the lock ran ``make signoff
SIGNOFF_FLAGS=--release`` in 106 minutes: ``SIGNOFF PASS tsc`` (30 checks,
lock and record included), ``SIGNOFF PASS tsc_m1`` (31) and ``SIGNOFF PASS
tsc_eco`` (31). The DEF files of the three revisions equal those of run 56 and
every sign-off figure above is the same. Every own check passed and every
fault case failed as it must; the views of the three revisions agree with
flat timing within 10 ps (largest 6.1 ps).

Usable spares (release 1.3)
===========================

A spare whose pin the base's wiring leaves without an access point is found
by ``make check-spares`` ahead of a change: ``scripts/spare_access.tcl`` joins
each spare's open pins to its group's tie net, holds every other net as the
patch does and routes, and the router names each pin that it cannot reach.
On the layouts of run 56, rebuilt with equal DEF files, three pins have no
access point on ``tsc``, ``tsc_m1`` and ``tsc_eco`` alike:
``spare_g27_12_dlygate4sd3_1/X``, ``spare_g27_13_diode_2/DIODE`` and
``spare_g35_14_mux2_1/X``. Usable spare gates and flops, the tie cells left out:

.. list-table::
   :header-rows: 1

   * - Revision
     - Spares
     - Joined by the patch
     - Without access
     - Usable
   * - ``tsc``
     - 1,155
     - 0
     - 3
     - 1,152
   * - ``tsc_m1``, ``tsc_eco``
     - 1,155
     - 41
     - 3
     - 1,111

The integration notes give them by cell. The fault cases move one spare by a
site (the check fails) and cover the output pin of the same spare with a met1
shape of VSS (the check lists that pin, and one mux2_1 fewer is usable).
