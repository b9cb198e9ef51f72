=====================================================
The band of the bandwidth update, and the new layout
=====================================================

Run 100 is the layout of this change and its sign-off in the main build
folder; run 101 is the clean-checkout run of the README.

The fault
=========

Under a strong tone near 0.09 of the sample rate and a weaker one near 0.36,
the bandwidth loop held a channel out of its band for good, or for 25 blocks
after a change. Three inputs of the specification's class, with the tables,
samples and start-up sequence of the bench's settling cases, on the RTL of
commit d721dee (13.33 ns; ``two_tones_a`` also at 10 ns, with the same
estimates):

- ``two_tones_a`` (0.0895 at 730 LSB, 0.3644 at 171 LSB; rows 4 4 6 6 6 5 4 2,
  changing to 4 5 4 6 4 5 5 3 at frame 132 of block 21): from block 28 the
  estimates alternate between ``8000 8400 9C00 9C00 9C00 9C00 9C00 5C00`` and
  ``8000 8000 A000 A000 A000 A000 A000 6000``, so channel 3 is in row 4
  against its row 6 at every even block end.
- ``two_tones_b`` (0.0903 and 0.3539): channels 5 and 7, at row 5, read row 3
  at even blocks from block 24.
- ``two_tones_c`` (0.0971 and 0.3695): channel 5, whose row stays 3, reads
  0x3C00 at even blocks 24 to 30.

The band came from the snapshot's T and C(0). C(0) comes mostly from the low
tone, so T / 8 C(0) stayed between 0.82 and 0.98 in ``two_tones_a`` (blocks 8
to 59 of the block-level model below) and the input was read as low-band,
while about 86% of the second-difference energy came from the tone near 0.36
(from the two amplitudes), where a neighbour's residual enters E(k) with the weight
cos 2 pi f (about -0.65). The quarter of the neighbours' energy that the low
band adds then raised their share instead of removing it, and the sign steps
balanced with channel 3 between rows 4 and 5.

The rule
========

A neighbour's residual enters E(k) with the weight r, the lag-one correlation
of the slope differences, which for a sum of tones is the mean of their
cos 2 pi f weighted by their second-difference energies. The correlator now
also sums P = e(0)[9:2] e(1)[9:2] over the block (28 bits, in the snapshot with
the other sums), so 128 P / T estimates r, and the band is low when
512 P > T (r above 1/4) and high when 512 P + T < 0 (r below -1/4). With
s = 1, -1 or 0, a channel's error weighs its own residual with 8 - 2 s r,
each neighbour's with 2 s - 4 r and each second neighbour's with -s r;
s = 1 gives the smaller neighbours' share than s = 0 from r of about 0.3, and
s = -1 below -0.3. Dropping the two low bits of each slope difference moved
128 P / T by at most 0.053 on 400 inputs of 800 to 1,000 LSB (three bits:
0.25). For one tone the bands are f below 0.210 and above 0.290 (0.150 and
0.277 before).

The block-level model of the loop (Python, outside the project; it matched
the RTL's estimates in every block of ``two_tones_b``, in 45 of 46 blocks of
``two_tones_a`` and 38 of 41 of ``two_tones_c``, where one channel's
estimate was two steps apart) gave, with mismatches of up to two rows from the start and a change
of one, some or all channels by up to two rows in a block from 14 to 25:

=============================================  =====================  =====================
Inputs (runs)                                  T and C(0)             512 P against T
=============================================  =====================  =====================
low tone 0.08-0.15 (50-90%) and one at         7 of 2,400 changes     none late; latest
0.34-0.37, 800-1,600 LSB                       late, latest b + 17    b + 9 (3,000 runs)
one to four tones in 0.08-0.37, half with a    1 of 2,400 late,       1 of 3,000 late,
tone outside the range                         b + 17                 b + 16
one or two tones at 0.08-0.11, runs of         22 of 2,000 from the   32 of 3,000 from the
adjacent channels two rows off                 start, latest 16;      start, latest 16;
                                               2 changes, b + 16      4 changes, b + 16
=============================================  =====================  =====================

The thresholds were chosen on the first 2,000 to 2,400 runs of each kind
(r of 0.25, 0.3 and 0.4 gave the same counts); the figures in
the last column come from 3,000 further runs of each kind. No run of either
rule held a channel out of its band to the end. The low tones near 0.08 set
the bound: at the start-up step, which uses no band, channels inside a run two
rows off move up to two rows the wrong way by block 7 and come back at an
eighth of a row a block after the halving. The specification now states the
bound from block 16 and from block b + 16, as measured.

The bench
=========

The three cases are in the sign-off bench (``+settling_case``), checked from
block 14 and from 10 blocks after the change, as the other cases are:

============  =========================================  ===================================
case          commit d721dee                             this change
============  =========================================  ===================================
two_tones_a   FAIL, block 32: channel 3 9C00, row 4      in band from block 21 (change in 21)
              against 6; the same at 10 ns
two_tones_b   FAIL, block 26: channel 5 7C00, row 3      in band from block 23 (change in 16)
two_tones_c   FAIL, block 26: channel 5 3C00, row 1      in band from block 23 (change in 16)
============  =========================================  ===================================

Each old-RTL failure is the bench's band check, not the comparison with the
reference model; the new RTL with the old model fails that comparison in all
three. ``test=limits`` checks the band from T and the reference model's P with
tones on both sides of each limit (128 P / T of +0.257 and +0.245 at 0.2085
and 0.2105, -0.243 and -0.254 at 0.2895 and 0.2915) and with 0.0905 and 0.3605
together, whose C(0) is 1.53 T / 8 and whose band is high. It fails with the
model's thresholds moved to 480 or 544 P, and with the old rule.

The layout
==========

The new sums take 72 flops and a multiplier: 45.85% of the core at the
floorplan on ``tsc`` and 45.94% on ``tsc_100`` (45.77% and 45.88% before).
Three flow changes came with the new placement:

- ``tsc_100``'s tree: a spine driver (clkbuf_8) grouped with a feed buffer
  500 um away read 0.60 ns of slew and 0.74 ns of delay at ss, its SRAM clock
  pin was the latest sink, and the balance took the insertion to 3.579 ns
  (target 3.5). A spine driver whose net reads more than 0.35 ns at ss after
  the tree now gets the next larger clock buffer (two on ``tsc_100``, none on
  ``tsc``): 3.333 ns.
- Output ports are driven by cells of at least drive 2 after routing (27 on
  ``tsc``, 39 on ``tsc_100``). On run 99's ``tsc``, ``cor_out_data[51]``
  behind an inv_1 read 10.9 ps pessimistic in the hand-off model; behind an
  inv_2, 6.6 ps.
- The metal-only patch shorted with the tie net of spare group g03 over
  spares that it had left on that net, and named no spare to pass over. It
  now names the spare that it took last on the shorted net; ``tsc_m1`` passed
  over four spares of g03 before it routed clean.

The views check
===============

On run 99 the check failed at ``cor_out_data[51]`` (10.9 ps, an inv_1 at the
port). With drive-2 port drivers that port reads 7.6 ps, but on run 100 the
check fails at ss in ``tsc``, ``tsc_m1`` and ``tsc_eco`` on another port::

    FAIL tsc ss_100C_1v60 func scan_out[1] setup: model 1.7800 ns, flat 1.7903 ns, difference -10.3 ps over 10 ps
    FAIL tsc_m1 ss_100C_1v60 func scan_out[1] setup: model 1.7742 ns, flat 1.7846 ns, difference -10.4 ps over 10 ps
    PASS tsc_100 ss_100C_1v60 func: 507 ports within 10 ps of flat timing, largest -9.8 ps (cor_out_data[1] setup)

Every other corner and mode passes (largest 4.3 ps at tt and ff). At ss, 10
of the 504 setup figures of ``tsc`` read 7 ps or more pessimistic, and the
mean is 0.6 ps. Trials on the model writer, each writing the ss model of
run 100's ``tsc`` in a session of its own:

- Each output has two ``rising_edge`` arcs from clk, one with ``sdf_cond``
  1'b1 and one without. Over each table the second is the first plus a
  constant, 0.6 to 10.3 ps on the clk outputs (``scan_out[1]`` 9.3 ps on
  rise, ``cor_out_data[36]`` 10.3 ps); the first equals flat timing within
  1 ps at the ports tried, and the top's timer takes the larger.
- The constant stayed with only the clocks in the SDC, without the writer's
  gate-input setting and with the coupling capacitance grounded. With an
  ideal clock it fell to 1.9 and 1.4 ps, and with no parasitics to 2.7 and
  3.6 ps. A clkbuf_4 in place of the dlygate4sd1_1 in the clock path of
  ``cor_out_data[36]`` took it from 10.3 to 6.4 ps, but ``cor_out_data[0]``
  and ``[12]``, on one branch delay, read 0.6 and 9.7 ps. The leaf buffer, its
  load and the registers' clock slews showed no relation to it.
- Dropping the unconditional arcs brought every clk output within 4.6 ps, but
  on the configuration outputs the conditional arc lies up to 1.9 ns below
  flat timing, so the arcs are not interchangeable; that edit was not kept.
- OpenROAD's writer gives one arc with seven load points: within 3.9 ps at
  the outputs, but about 200 ps off at the inputs and up to 1.4 ns at the
  configuration ports.

Why the writer adds the constant was not found, and the miss stands in
``signoff/pending``.

Sign-off
========

Run 100 (``make signoff`` in the main build of commit 6fa1ab0) passed every
sign-off check of the four configurations but ``record``, whose figures came
from run 99::

    fail excepted_endpoints: 880, recorded as 888 (within 0.02)
    fail setup_slack_ns: 0.91011, recorded as 0.56406 (within 0.267)      (tsc_m1)
    fail cells_changed: 141, recorded as 137 (within 2.74)                (tsc_eco)
    fail wire_length_um: 3.5263e+06, recorded as 3.4379e+06 (within 6.88e+04)  (tsc_100)

Those figures were renewed with ``signoff run --record --only`` of the checks
that measure them (exceptions on all four, slack on ``tsc_m1`` and
``tsc_eco``, frozen and goals on ``tsc_eco``, routing on ``tsc_100``), and the
clean-checkout run below compares against them.

================================================  ===============  ===============
Figure                                            Run 99           Run 100
================================================  ===============  ===============
Power, workload at tt (mW)                        76.09            76.82
``tsc_eco`` / ``tsc_100`` power (mW)              76.95 / 93.18    77.56 / 94.55
Setup at ss, ``tsc`` / ``tsc_m1`` (ns)            +1.132 / +0.564  +0.912 / +0.910
Setup at ss, ``tsc_100`` (ns)                     +0.203           +0.180
Hold at ff, ``tsc`` / ``tsc_100`` (ns)            +0.083 / +0.061  +0.067 / +0.099
IR drop, ``tsc`` / ``tsc_100``                    0.148% / 0.191%  0.169% / 0.206%
clk insertion at ss, ``tsc`` / ``tsc_100`` (ns)   3.471 / 3.323    3.434 / 3.333
Utilization at the floorplan, ``tsc`` / grade     45.77% / 45.88%  45.85% / 45.94%
Farthest cell from a spare group (um)             249.3 / 257.7    232.1 / 269.2
``tsc_m1`` patch setup / hold (ns)                +0.485 / +0.209  +0.976 / +0.250
``tsc_m1`` spares joined, nets routed again       48, 88           45, 81
``tsc_eco`` cells changed (limit)                 137 (1,261)      141 (1,236)
Views check, worst at ss (ps)                     -10.9            -10.3
================================================  ===============  ===============

Every own check passed but the views check. Mutants: 27 of 30 caught on each
configuration, the same three survivors as before.

The clean-checkout run
======================

Run 101 is ``make signoff SIGNOFF_FLAGS=--release`` at commit 3e95569 in a
clone of main with an empty build folder (1 hour 43 minutes). It rebuilt the
layouts with the digests of ``runs/layouts.txt`` (the grade's DEF equals the
main build's), and every sign-off figure equals run 100's but the simulators'
run times. The last lines of the four runs::

    SIGNOFF PASS tsc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tsc_m1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tsc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tsc_100: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed but the views check, with the figures of run 100, so
``make signoff`` ended with ``FAIL the own checks`` and no release was cut.
