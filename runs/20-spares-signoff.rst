==================================================================
Spare cells by the bandwidth conditions, and the layout signed off
==================================================================

Runs 98b to 99 of the table of runs. Run 98b is the layout of commit c556f97
as its clean checkout rebuilt it; runs 99a and 99b were trials in the main
build folder; run 99 is the layout of the README.

What run 98b missed
===================

The clean-checkout ``make signoff`` of commit c556f97 was stopped once its own
checks had ended and the sign-off run of ``tsc`` had passed 27 checks; the
sign-off runs of ``tsc_m1``, ``tsc_eco`` and ``tsc_100`` had not started. It
showed four misses:

- ``tsc_m1``: 8 pins over the 0.75 ns slew limit at ss on the patch's new
  wires (``make m1-paths``). Three drive-1 gates of the bandwidth conditions
  drove their spare gates alone: ``u_lms._09003_`` (xnor2_1) 1.10 ns,
  ``remap17257`` (nor2_1) 0.88 ns and ``u_lms._10423_`` (nor2b_1) 0.87 ns,
  with 107 to 142 um of new wire. The conditions' gates stand in a column
  60 to 200 um east of the channels' estimate registers, and the patch groups
  stood by those registers: the nearest spare of any kind was 104 um from
  each of them. The fourth was a buf_4 that drove 776 um to a repeater that
  the patch had taken by the far readers, 0.78 ns.
- ``make check-spares``: a group's flops stood 147.2 um from the nearest clk
  register (reach 120 um). The group got its flops in the first pass, before
  the pins are placed, from two port registers 52 and 83 um away, which then
  moved to their pins.
- ``make checks`` (``equivalence-routed``) and the routed equivalence of
  ``tsc_m1`` and ``tsc_eco``: INCONCLUSIVE, 656 registers without a partner.
  Eight were golden registers that nothing reads: bit 0 of each FIR lane's
  M1 copy of the sums' carry-save sum reaches only bit 0 of the total, which
  the rounding drops. Synthesis removed them, and the claim pairs registers
  one to one; the clock gate copies then had no partner either.
- Sign-off of ``tsc``, electrical: 4 pins over the slew limit at ss in both
  modes, the worst ``input390/X`` and ``u_input.in_data[89]$_DFF_P_/D``
  at 0.798 ns, a buf_2 by the pin that drove 537 um to its register. The
  post-route repair had read no data pin over its 0.72 ns target on that
  build.

The changes
===========

- Spares (``flow/spares.tcl``, ``flow/place.mk``): the patch groups stand by
  the gates that drive ``u_lms.bw_rise[k]`` and ``bw_fall[k]``, and the cover
  pass on the final global placement adds a patch group where one of those
  gates stands more than 40 um from every group (they moved up to 100 um
  between the passes on run 99a). A group holds flops only where four clk
  registers stand within 102 um.
- Metal-only patch (``eco/m1_patch.tcl``): a repeater must lie within three
  quarters of the span from both ends, and a net whose repeater stands
  farther than the chain length from its driver is judged again.
- Spares, after run 99a: a group centred on a hard blockage that borders a
  macro channel is a channel group and stands in the channel's buffer rows.
  On run 99a a cover group centred 42 um above the buffer rows under the
  history SRAM was placed as a logic group 450 um away, beyond the SRAM, and a
  table's read-data inverter (``rebuffer6024``) stood 333.8 um from every
  group.
- RTL (``rtl/tsc_fir_lane.sv``): M1 no longer holds the dead bit. The
  synthesized netlist of ``tsc`` is the same file as before, so the layouts of
  run 99 did not change; the routed equivalence of ``tsc`` is EQUIVALENT.

Figures before and after
========================

================================================  ===============  ===============
Figure                                            Run 98b          Run 99
================================================  ===============  ===============
``tsc_m1`` pins over the slew limit at ss         8                0
``tsc_m1`` setup / hold through the patch (ns)    +0.365 / +0.173  +0.485 / +0.209
``tsc_m1`` spares joined, nets routed again       51, 88           48, 88
Farthest spare flop from a clk register (um)      147.2            82.5
Farthest cell from a spare group (um)             238.4            249.3
clk insertion at ss, ``tsc`` (own check, ns)      3.283            3.471
clk insertion at ss, ``tsc_100`` (own check, ns)  3.497            3.323
``tsc_eco`` cells changed (limit)                 139 (1,233)      137 (1,261)
Routed equivalence of ``tsc``                     INCONCLUSIVE     EQUIVALENT
================================================  ===============  ===============

The insertion of ``tsc`` rose by 188 ps with the new placement of the spare
groups; the latest sink, ``u_correlator.snap_c[192]``, is 29 ps under the
3.5 ns target.

The clean-checkout run
======================

``make signoff SIGNOFF_FLAGS=--record`` at commit ccf3d75 in a clone of main
made at commit 95245a3 with an empty build folder, where the layouts were
built first; commits 0e41fda (the goal of at most 1,261 changed cells of
``tsc_eco``), 9c6ce4f (layout digests) and ccf3d75 (pictures) were pulled in
before ``make signoff`` started, and none changes a build input. The layouts have the digests of ``runs/layouts.txt``, as the
main build's and those of a second clean clone of commit 41169e5 do; the
grade's DEF and GDS digests agree too. The last lines of the four runs::

    SIGNOFF PASS tsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tsc_m1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tsc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tsc_100: 30 passed; not applicable: rebuilt, levels, faults, record

Excerpts of the reports of ``tsc``::

    power   76.09 mW on the run test=workload, mode func, corner tt_025C_1v80
    slack   1.1322 ns (at least 0), u_correlator.x2_c[0][1]$_DFF_P_/Q to u_correlator.sum_c[26]$_DFFE_PP_/D
    electrical  0 pins over; worst u_table2.u_macro/addr0[7] 0.4754 ns (at most 0.75)
    ir      0.14844 % (at most 3), 2.67 mV at clk_trunk_east_far_1 (1095.72, 429.76)
    mutants 90 % (at least 85), 27 of 30 caught; control 100 % (at least 70), 20 of 20

``tsc_m1`` reads +0.564 ns of setup (``u_table0.u_macro/dout0[1]`` to
``u_resp_fifo.storage[1][1]``, through the patch's response gate), 76.11 mW,
0 changed cells and 88 nets routed again (goal at most 89). ``tsc_eco`` reads
76.95 mW, 137 changed cells (at most 1,261) and 4,408 registers. ``tsc_100``
reads +0.203 ns of setup, +0.061 ns of hold and 93.18 mW.

Every own check passed but one. The views check fails at ss in ``tsc``,
``tsc_m1`` and ``tsc_eco``::

    FAIL tsc ss_100C_1v60 func cor_out_data[51] setup: model 2.2005 ns, flat 2.2114 ns, difference -10.9 ps over 10 ps

The model is pessimistic at that port, which an inv_1 drives from 20 um
inside the pin; over the 251 outputs at ss the setup figures read 2.1 ps
pessimistic on average, 34 of them by more than 5 ps, with no relation to
the drivers' strength (14 outputs on inv_4 read 4.3 ps on average, 27 on
buf_1 1.2 ps, 25 on inv_1 3.7 ps). The model's Liberty
(``tsc_ss_100C_1v60.lib``) holds two ``rising_edge`` arcs from clk for 240 of
the 251 outputs, one with ``sdf_cond : "1'b1"`` and one without, up to 9.9 ps
apart; ``cor_out_data[51]`` has the widest spread (5.0857 against 5.0956 ns
at 14 fF), then ``cor_out_data[27]`` and ``cor_out_data[14]``, the order of
the check's misses. The model's top takes the larger arc (5.4295 ns with the
1.05 derate), and flat timing's path (5.4186 ns) equals the smaller. The
library's sdfxtp_1 has a single CLK to Q arc, so the second arc does not come
from the cell. Why the writer emits it was not found. ``tsc_100`` passes
(largest 9.9 ps). The check stands in ``signoff/pending``, and no
``--release`` run was made.
