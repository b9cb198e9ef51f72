===========================
TSC calibrator: integration
===========================

``tsc`` is delivered as one flat hard block for the chip's top level, in three
revisions of the same module:

- ``tsc``, the base, signed off with ``cor_out_*`` at 5.3 ns and
  ``pt_out_data`` on the east edge at 6.0 ns, without ``CONTROL.BW_HOLD``;
- ``tsc_m1``, the first metal-only revision of ``tsc``, with
  ``CONTROL.BW_HOLD`` and the pins and budgets of ``tsc``;
- ``tsc_eco``, the late change for the top level's next floorplan, made by
  script on the routed ``tsc_m1``: ``cor_out_*`` at 6.9 ns, and ``pt_out_data``
  on the north edge above the north-east region at 6.7 ns, with
  ``CONTROL.BW_HOLD``.

These notes give what the top level must provide and what it can rely on.
Ports, packets and registers are in *TSC calibrator: interface*, and the
function in *TSC calibrator: specification*.

Which revision to integrate
===========================

- ``tsc`` where the chip controller's start-up sequence does not use
  ``BW_HOLD`` and the top level keeps its present floorplan. A chip whose base
  layers are already made from ``tsc`` takes ``tsc_m1`` on new metal masks
  alone.
- ``tsc_m1`` where the start-up sequence holds the bandwidth estimates while
  the skew estimates converge, with the present floorplan.
- ``tsc_eco`` once the move of the acquisition memory controller is approved:
  the pass-through output on the north edge and the longer output budgets,
  with ``BW_HOLD``.
- ``tsc_100`` in the 800 MS/s model, whose clk runs at 100 MHz, in place of
  ``tsc`` and with the top level's present floorplan (section *The 100 MHz
  speed grade*). It has no ``BW_HOLD``.

``BW_HOLD`` is bit 1 of ``CONTROL`` (0x01), read-write and reset to 0 by the
clk-domain reset. While it is 1 no bandwidth estimate steps in the update
after block end; a configuration write to ``BW_EST[k]`` still takes effect, and the skew
estimates, snapshots, history burst, tap fetch and swap go on as before. In
``tsc`` the bit reads 0 and ignores writes, so software that leaves it at 0
sees the same block in every revision.

The bandwidth loop after a step
===============================

With the start-up step sizes of the specification (section *Settling*),
every revision and the speed grade bring each bandwidth estimate within one
row of its mismatch row from block 16 after the enable, and from 16 blocks
after the block in which the mismatches of one or several channels change by
up to two rows, on inputs of the class that the section states. On the
bench's inputs the estimates were in their bands from block 3 (one tone at
0.30, and four tones with a step in block 2), from block 7 (one tone at
0.0828 or 0.0836 with rows such as 4 3 4 6 5 4 2 3 from the start), from
block 7 at the latest with twelve tones and a step of any channel by two rows
in block 2, and from 0 to 7 blocks after a change of several channels under a
low tone with a weaker tone near 0.36. A controller that acts on the
estimates should wait for block 16 after the enable, and for 16 blocks after
a change of the mismatch, whether one channel changes or several.

The bandwidth error weighs each channel's neighbours into its energy when the
input is in the low or high band, and only while ``MU_BW`` is below 0x800
(specification, section *Estimates and update*). The band follows the
correlation of adjacent slope differences, so it is set by the tones that
carry the second-difference energy rather than by the strongest tone. A
controller that keeps the start-up step of 0x800 for good keeps the error of
the middle band, which locks on low tones. Inputs with strong tones below 0.08
of the sample rate (a spectrum that falls off in frequency, as the bench's
workload does) are read as low-band inputs; the bound is not stated for them
unless they belong to the class.

What differs between the revisions
==================================

``tsc_m1`` has the cells, places, pins, outline and clock tree of ``tsc``. It
joins 45 of the base's spare cells with new wires and routes 81 nets again,
and changes only the masks of met1 to met4 and of the vias from li1 up to via3
(mcon, via, via2, via3); via4, met5 and every base layer are those of ``tsc``
(``make check-masks`` reads them from the two GDS streams). The paths through
the patch keep 0.976 ns of setup at ss and 0.250 ns of hold at ff, and no pin
on its new wires is over its slew or capacitance limit at ss (run 100,
``make m1-paths``).

``tsc_eco`` differs from ``tsc_m1`` in the pass-through output pins and two
output budgets. Every other pin, every SRAM, the outline (2737.02 by
1710.64 um), the supply pins and the clock tree (its cells, places and sinks)
are the same. In ``tsc_eco`` the 128 ``pt_out_data`` pins stand on met2 along
the north edge, two tracks (0.92 um) apart, in bit order from bit 0 at
x = 2132.79 um to bit 127 at x = 2249.63 um. To drive the new wires the change
added 18 buffers and resized 103 drivers on those nets, 20 of which the repair
moved: 141 added, resized and moved cells, of a limit of 1,236 (3% of the
base's 41,232 standard cells, run 100). No register was added, and the
netlist is proved equal to the patched RTL of ``tsc_m1``.

Spare cells
===========

``tsc`` holds 1,420 spare cells in 86 groups (``spare_gNN_*``), 10,810 um2,
placed on fixed sites where the logic is: every group has a mux2, NAND2, NOR2,
AND2, OR2, two inverters, an AOI21, an OAI21, an XOR2, a buffer of drive 4, a
delay cell (dlygate4sd3_1), an antenna diode and a tie cell whose low output
ties every input, and groups with four clk registers within 102 um have two
scan flops (sdfxtp_1) on the clk tree and in the scan chains (116 in all). The
groups by the gates of the bandwidth conditions and by the configuration
engine hold more AND2, OR2 and buffers, and each macro channel has a group of
buffers and inverters. On run 100 every register of the LMS unit and the
configuration engine is within 122 um of a group's centre and every register
of the tap fetch within 129 um, every other cell within 233 um, and every
spare flop within 64 um of a clk register (``make check-spares``).
``runs/spare_map.png`` maps them. ``tsc_m1`` joins 45 of them; ``tsc_eco``
takes none.

A spare is usable when the router can reach every pin of it on the routed
layout; ``make check-spares`` probes this and lists the pins that it cannot
reach: three on run 100 (``spare_g03_4_and2_1/X``,
``spare_g29_12_dlygate4sd3_1/X`` and ``spare_g43_5_or2_1/X``). ``tsc_100``
holds 1,479 spare cells in 90 groups, four of whose pins the router cannot
reach (``spare_g02_15_and2_1/X``, ``spare_g25_6_inv_1/Y``,
``spare_g47_12_dlygate4sd3_1/X`` and ``spare_g47_13_diode_2/DIODE``). Usable
spare gates and flops by cell, the tie cells left out:

.. list-table::
   :header-rows: 1

   * - Cell
     - In ``tsc``
     - Usable in ``tsc``
     - Usable in ``tsc_100``
   * - a21oi_1
     - 81
     - 81
     - 86
   * - and2_1
     - 131
     - 130
     - 131
   * - buf_4
     - 129
     - 129
     - 129
   * - diode_2
     - 81
     - 81
     - 85
   * - dlygate4sd3_1
     - 86
     - 85
     - 89
   * - inv_1
     - 172
     - 172
     - 179
   * - mux2_1
     - 95
     - 95
     - 99
   * - nand2_1
     - 81
     - 81
     - 86
   * - nor2_1
     - 81
     - 81
     - 86
   * - o21ai_1
     - 81
     - 81
     - 86
   * - or2_1
     - 119
     - 118
     - 121
   * - sdfxtp_1
     - 116
     - 116
     - 122
   * - xor2_1
     - 81
     - 81
     - 86
   * - All
     - 1,334
     - 1,331
     - 1,385

Views
=====

``make views`` writes the hand-off views of the three revisions and of the
speed grade from their routed results: ``make views-base`` those of ``tsc`` to
``build/tsc/views_out``, ``make views-m1`` those of ``tsc_m1`` to
``build/tsc_m1/views_out``, ``make views-eco`` those of the late change to
``build/tsc_eco/views_out`` and ``make views-100`` those of ``tsc_100`` to
``build/tsc_100/views_out``. File names begin with the configuration (NAME
below is ``tsc``, ``tsc_m1``, ``tsc_eco`` or ``tsc_100``). The LEF macro, the
netlist's module and the Liberty cell are ``tsc`` in all four. The shift SDC of
``tsc_100`` is written from its own shift constraints.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``NAME.gds``, with the pin shapes also on datatype 20
   * - Abstract
     - ``NAME.lef``
   * - Routed netlist
     - ``NAME.v``, without fill, tap and decap cells
   * - Timing models
     - ``NAME_ss_100C_1v60.lib``, ``NAME_tt_025C_1v80.lib``, ``NAME_ff_n40C_1v95.lib``
   * - Timing models, scan shift
     - ``NAME_shift_ss_100C_1v60.lib``, ``NAME_shift_tt_025C_1v80.lib``, ``NAME_shift_ff_n40C_1v95.lib``
   * - Parasitics
     - ``NAME_ss_100C_1v60.spef``, ``NAME_tt_025C_1v80.spef``, ``NAME_ff_n40C_1v95.spef``
   * - Constraints
     - ``NAME_func.sdc``, ``NAME_shift.sdc``

Each corner's model and SPEF are written in a session with that corner alone,
so that the fast model never carries the slow corner's clock-to-output. The
models without a mode in their name are of the functional mode, and the
``NAME_shift_*`` models of scan shift. Both SDCs are written back from the routed
design, so their port delays name a register clock pin at the mean clock
arrival. Their set_driving_cell lines are taken out, because the model would
count that driver into every arc.

The block is timed with 0.95 early and 1.05 late on cell and wire delays. The
models' setup and hold arcs already carry these derates, but their
clock-to-output arcs and clock tree paths do not. The models stay as
written, and the top level derates the cell delays of the block's instance,
and not its checks (``u_tsc`` stands for the instance)::

    set_timing_derate -cell_delay -early 0.95 [get_cells u_tsc]
    set_timing_derate -cell_delay -late 1.05 [get_cells u_tsc]

A design-wide derate without ``-cell_check`` has the same effect. With it the
models' port arcs agreed with flat timing of the block within 6.2 ps at ss and
ff in both revisions. A ``-cell_check`` derate on the instance counts the
derate twice, and made a hold check 93 ps optimistic at ss. These figures come
from the run record *Hand-off views of both revisions*, which also lists what
was not compared (the tt models, the configuration and scan ports).

No port path of the base passes through an SRAM (checked at ss). The SRAM
timing inside the block rests on the kit's typical-only Liberty, derated by
10%, so every figure that passes through an SRAM is an estimate.

Models against flat timing
==========================

Each mode has its own models. The shift models are written by ``make views``
like the functional ones, one session for each corner, from the routed shift
SDC (``NAME_shift.sdc``) on the SPEF of the same corner. The top level reads
the functional model in its functional mode and the shift model in scan
shift, where ``scan_en`` is held at 1.

``make -j 12 check-views`` compares every model of the three revisions and of
the speed grade with flat timing of its routed block, at ss, tt and ff and in
both modes:

- Flat timing reads the routed DEF, the corner's cell library with the SRAMs'
  typical view, the corner's SPEF and the mode's SDC from the views.
- The model is the only instance of a small top, with each pin on a port of
  its name, the same SDC, and the cell-delay derates on the instance given
  above.
- For each port it takes the worst setup and the worst hold slack of the paths
  from an input or to an output. For ``clk`` and ``cfg_clk`` it takes the
  earliest and latest insertion delay at both edges, the model's times 0.95
  and 1.05 as above.
- Port delays count from the clock port in both timings, because the model has
  no register pin to refer to. The slacks are therefore not sign-off's; only
  their difference is judged.

A figure that differs by more than 10 ps either way fails, and so does a port
with no path where one is expected, a port group that matches no port, or an
input that is missing. ``scan_en`` has no path in either mode, since both
SDCs hold it by case analysis, and the resets have no hold check. ``make
check-views-fault`` damages a copy of one model and must see the check fail on
the damaged pin.

On run 100 (``make signoff`` in the main build of commit 6fa1ab0) every
figure of ``tsc_100`` agrees within 10 ps at every corner and in both modes
(largest 9.8 ps, ``cor_out_data[1]`` setup at ss), and so does every figure
of ``tsc``, ``tsc_m1`` and ``tsc_eco`` at tt and ff (largest 4.3 ps). At ss
one figure of each of the three misses: the setup of ``scan_out[1]`` reads
10.3 ps less slack in the model than in flat timing (1.7800 against
1.7903 ns in ``tsc``; 10.4 ps in ``tsc_m1``). The model is pessimistic
there; 10 of the 504 setup figures at ss read 7 ps or more pessimistic, and
the mean is 0.6 ps. The model holds two clk arcs for most outputs, one of
them equal to flat timing and the other up to 10.3 ps above it, and the top's
timer takes the larger. Why the model writer emits the second arc was not
found, and the check fails (README, open items). On the build of
release 1.2 (run 57, the clean-checkout ``make signoff`` of
commit 7bec09d), every figure of ``tsc``, ``tsc_m1`` and ``tsc_eco`` agrees
within 10 ps at every corner and in both modes; the largest difference is
6.1 ps (``pt_out_data[22]`` hold of ``tsc_eco`` at ss), and the check fails on
each damaged model.

On the routed build of Release 1.1 (runs 42 and 43), with the models written
by the views rules of this commit, every figure of both revisions agrees
within 10 ps at every corner and in both modes; the largest difference is
7.0 ps (``pt_out_data[80]`` hold of ``tsc_eco`` at ss), and the hold of
``cfg_in_valid`` agrees within 0.3 ps (flat ``-0.026``, ``-0.094`` and
``-0.128`` ns of hold slack at ss, tt and ff, with port delays counted from
the clock port). Models written with the model writer's default setting read
that hold 54.4 ps (ss), 50.9 ps (tt) and 20.0 ps (ff) pessimistic: the writer
launched the port alone and timed the gates that it reaches on two inputs as
switching together, which flat timing of the block does not. The views rules
now write the models with gate inputs timed one by one. The record *Hand-off
views against flat timing* gives the figures of each corner and port group.

Each reset feeds the first stage of its synchronizer, and the models fold the
capture clock's latency into the setup arcs of ``rst_n`` and ``cfg_rst_n``.
The block's 10 ns bound on those paths ignores clock latency, which no model
can express. Applied to the model at the top, that bound reads 2.28 ns
optimistic for ``rst_n`` and 0.70 ns for ``cfg_rst_n`` at ss. The check
therefore times the bound with the latency in both timings. The bound itself
is met inside the block, whose reset paths take 0.69 ns (``rst_n``) and
0.19 ns (``cfg_rst_n``) at ss, so the top level must treat both pins as
asynchronous inputs and must not apply the block's bound to the model.

Pins by edge
============

.. list-table::
   :header-rows: 1

   * - Interface
     - ``tsc``
     - ``tsc_eco``
   * - ``smp_in_*``, ``pt_in_data``, ``scan_in``
     - west, middle band
     - west, middle band
   * - ``cor_out_*``, ``scan_out``
     - east, middle band
     - east, middle band
   * - ``pt_out_data``
     - east edge of the north-east region, met3
     - north edge above the north-east region, met2, bit order west to east
   * - ``cfg_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_en``
     - south, channel between T5 and T6
     - south, channel between T5 and T6
   * - ``VDD``, ``VSS``
     - met5 strap ends on the west and east edges
     - the same

Port budgets
============

Budgets count from the mean clock arrival at the block's registers. Inputs are
assumed driven by sky130_fd_sc_hd__buf_4 and outputs loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - ``tsc``, func
     - ``tsc_eco``, func
     - Both, shift
   * - ``smp_in_*``
     - input 5.3 ns
     - input 5.3 ns
     - 10 ns
   * - ``cor_out_*``
     - output 5.3 ns
     - output 6.9 ns
     - 10 ns
   * - ``pt_in_data``
     - input 6.0 ns
     - input 6.0 ns
     - 10 ns
   * - ``pt_out_data``
     - output 6.0 ns
     - output 6.7 ns
     - 10 ns
   * - ``cfg_in_*``, ``cfg_out_*``
     - 8.0 ns each way
     - 8.0 ns each way
     - 10 ns
   * - ``scan_*``
     - 5.3 ns
     - 5.3 ns
     - 10 ns

``pt_out_data`` is ``pt_in_data`` delayed by exactly two cycles of ``clk`` in
both revisions. It has no reset and is not affected by either reset.

Clocks
======

- ``clk`` and ``cfg_clk`` enter on the south edge in the channel between T5
  and T6. The two clocks are asynchronous. The block bounds every path between
  them at 10 ns and needs no constraint from the top level beyond its own SDC.
- The top level must not add skew between the block's clock pin and the
  registers that drive its inputs.
- Every SRAM is clocked through a clock gate of the library in its wrapper,
  open only in the cycles that sample an access and in every cycle of scan
  shift (``scan_en`` is its test enable). Port 1 is disabled and on the same
  gated clock. The SRAM clock pins are sinks of the register tree, and the
  figures below include them.

The insertion delay and skew of clk are those of the own clock check on the
routed ``tsc`` of run 100, late arrivals with the SDC's derates and parasitics
extracted at each corner, over every register, clock gate and SRAM clock pin.
``tsc_m1`` and ``tsc_eco`` share its tree.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - Limit
   * - ss 1.60 V 100 C
     - 2.893 to 3.434
     - 0.541
     - 3.5 ns, skew 0.6 ns
   * - tt 1.80 V 25 C
     - 1.601 to 1.918
     - 0.316
     - 3.5 ns, skew 0.6 ns
   * - ff 1.95 V -40 C
     - 1.069 to 1.267
     - 0.198
     - 3.5 ns, skew 0.6 ns

The SRAM clock pins arrive at 3.255 to 3.396 ns (port 0) and 3.268 to
3.409 ns (port 1) at ss. cfg_clk reaches its registers in 1.100 to 1.117 ns
at ss.

Resets
======

- ``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. At power-up
  both are asserted together. The specification gives the minimum length of
  each, alone and at power-up (section *Resets*). Clocks must run during
  reset.
- The tester holds both resets released during scan shift.

Power
=====

Signals use met1 to met4. The block's grid has met5 straps running west to
east over the whole die, and its supply pins are the strap ends on the west and
east edges, where the chip's grid must join them. The specification allows 3%
of static IR drop per rail inside the block with 3 mW taken for each SRAM, and
the grid is fed at both ends of every strap. The top level's own drop adds to
the block's, so the chip's budget must leave the block its share.

The power goal on the sign-off workload at tt is 80 mW for ``tsc``,
``tsc_m1`` and ``tsc_eco``. Sign-off counts 3 mW for each of the nine SRAMs
(27 mW) in that figure, beside the little that the SRAM views add, since each
SRAM is clocked only in the cycles of an access. The views are typical-only,
so SRAM power and the drop it causes are estimates. During scan shift every
SRAM gate is open, so the SRAMs are clocked every cycle, and a shift pattern
can write them.

Sign-off
========

Each revision and the speed grade has its own sign-off configuration in
``signoff/`` (``tsc.toml``, ``tsc_m1.toml``, ``tsc_eco.toml`` and
``tsc_100.toml``), checked with ``signoff run --record`` in the func and shift
modes at ss, tt and ff. The configurations of ``tsc_m1``, ``tsc_eco`` and
``tsc_100`` add a frozen check against the layout they start from (``tsc``
for ``tsc_m1`` and ``tsc_100``, ``tsc_m1`` for ``tsc_eco``). The recorded
figures go to ``runs/signoff.csv``. The README's table of targets and
measured results gives the verdict, power, setup and hold slack, IR drop and
clock figures of every revision and of the grade, with the runs that made
them, and the README names the release run.

The 100 MHz speed grade
=======================

``tsc_100`` is the function of ``tsc`` (the same RTL and the same
testbench) built again for clk at 10.0 ns at ss. The die (2737.02 by
1710.64 um) and every pin shape are those of the routed ``tsc``, as sign-off's
freeze of pins and outline against it confirms, so it drops into the top
level's present floorplan. The nine SRAMs stand where they stand in ``tsc``.

What differs from ``tsc``:

- clk is 10.0 ns with the same uncertainties (0.4 ns setup, 50 ps hold);
  cfg_clk stays 20 ns and scan shift 40 ns.
- The port budgets are those of ``tsc``: 5.3 ns for ``smp_in_*``,
  ``cor_out_*`` and the other clk ports, 6.0 ns for the pass-through's two
  edges, 8.0 ns for ``cfg_*`` on cfg_clk and 10 ns in shift. The top level's
  side of each path is unchanged; the block takes the shorter period.
- Every path between clk and cfg_clk, and from each reset pin to its
  synchronizer, is bounded at 8.0 ns in both modes (10 ns in ``tsc``).
- There is no ``BW_HOLD``. The grade holds spare cells as the base does,
  1,479 in 90 groups. The control units' registers are within 130.6 um of a
  group and every other cell within 269.2 um. Through the nets that the
  metal-only ``BW_HOLD`` patch would cut or extend, the grade keeps 0.625 ns
  of setup slack at ss (``make CONFIG=tsc_100 check-patch-points``). No trial
  of the patch was made on this layout.

The insertion delay and skew of clk on ``tsc_100`` (own clock check on run
100, over every register, clock gate, spare flop and SRAM clock pin):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - Limit
   * - ss 1.60 V 100 C
     - 2.804 to 3.333
     - 0.529
     - 3.5 ns, skew 0.6 ns
   * - tt 1.80 V 25 C
     - 1.577 to 1.863
     - 0.285
     - 3.5 ns, skew 0.6 ns
   * - ff 1.95 V -40 C
     - 1.048 to 1.236
     - 0.188
     - 3.5 ns, skew 0.6 ns

The SRAM clock pins arrive at 3.175 to 3.333 ns at ss, and cfg_clk reaches
its registers in 1.115 to 1.129 ns.

The grade's power goal on the workload at tt is 97.7 mW (the SRAMs' 27 mW
and the base's other 53 mW at the same energy per frame), and the README's
table gives its measured power. Software and the chip controller see the
same block as in ``tsc``.

