==================================
Hand-off views against flat timing
==================================

The record *Hand-off views of both revisions* compared the timing models with
flat timing at ss and ff only, on a few data ports, from scratch scripts.
``make check-views`` now does it for every port of both revisions, at ss, tt
and ff, in the functional and the shift mode. The shift mode gets models of
its own (``NAME_shift_CORNER.lib``), which ``make views`` writes one session a
corner from the routed shift SDC on the corner's SPEF.

Flat timing reads the routed DEF, the corner's cell library and the SRAMs'
typical view, and the corner's SPEF and the mode's SDC from the views. The
model is timed as the only instance of a top with the same SDC, its cell
delays derated 0.95 and 1.05 on the instance. For each port the check takes the worst
setup and hold slack of the paths from an input or to an output, and for
``clk`` and ``cfg_clk`` the earliest and latest insertion at both edges (the
model's times 0.95 and 1.05). Port delays count from the clock port in both
timings, because the model has no register pin to refer to. A difference over
10 ps fails, as does a missing figure, file or group.

Commands
========

The standard folders were read with make told to take the routed DEFs as
they were, so that no layout stage ran::

    make -j 12 -o build/tsc/final.def -o build/tsc_eco/final.def check-views
    make -o build/tsc/final.def -o build/tsc_eco/final.def check-views-fault

The copies were read by the same targets with ``VIEWS_SOURCE.*``,
``VIEWS_OUT.*``, ``SRAM_LEFS``, ``SRAM_LIBS`` and ``VIEWS_CHECK`` set to
folders under ``build/views_check/dev``. One flat session (a revision, corner
and mode) takes about 55 s at four threads, and the twelve took 108 s side by
side; a model session takes about a second. With the views of both revisions
written first, the whole target took 158 s, and 96 s with those of the base
alone. The fault case takes 4 s once the slow flat table of the base exists.

Two builds were read. The first is the routed result of both revisions in
the build folder when this work started, copied to ``build/views_check/dev``;
the working tree then differed from commit 3e2d3cc only in the sign-off
limits, but which commit built the DEFs was not checked. The second is a
later build of the base from the concurrent power work (commit b5cabd8, clock
gates on the SRAMs, with further uncommitted clock and floorplan changes),
read in the standard folders together with the unchanged ``tsc_eco``.

Results
=======

Largest difference of each port group, model minus flat in ps, over setup,
hold and insertion. The two modes gave the same figures within 0.7 ps, and
within 3 ps on the later base at ss.

.. list-table::
   :header-rows: 1

   * - Build, corner
     - ``smp_in_*``
     - ``cor_out_*``
     - ``pt_in_*``
     - ``pt_out_*``
     - ``cfg_*``
     - ``scan_*``
     - ``clk``
     - ``rst_n``
   * - ``tsc`` first, ss
     - -1.2
     - -4.2
     - -0.9
     - -4.1
     - -3.1
     - -6.3
     - +1.2
     - +0.5
   * - ``tsc`` first, tt
     - -0.8
     - -4.5
     - -0.2
     - -1.8
     - -2.9
     - -1.2
     - +0.4
     - +0.2
   * - ``tsc`` first, ff
     - +0.3
     - -2.5
     - +0.1
     - -1.8
     - +1.9
     - -1.5
     - +0.6
     - -0.1
   * - ``tsc`` later, ss
     - -0.8
     - -8.0
     - +0.4
     - -6.4
     - **-50.3**
     - -6.7
     - +1.7
     - 0.0
   * - ``tsc`` later, tt
     - +0.8
     - -3.6
     - +0.5
     - -2.0
     - **-51.2**
     - -1.9
     - +1.1
     - +0.5
   * - ``tsc`` later, ff
     - -0.4
     - -2.2
     - +0.2
     - -1.8
     - **-20.0**
     - -1.6
     - +0.4
     - +0.1
   * - ``tsc_eco``, ss
     - -1.2
     - -4.3
     - -0.9
     - -7.4
     - -3.1
     - -6.3
     - +1.2
     - +0.5
   * - ``tsc_eco``, tt
     - -0.8
     - -4.5
     - -0.2
     - -3.6
     - -2.9
     - -1.2
     - +0.4
     - +0.2
   * - ``tsc_eco``, ff
     - +0.3
     - -2.5
     - +0.1
     - -6.0
     - +1.9
     - -1.5
     - +0.6
     - -0.1

On the first build all twelve comparisons pass, the worst figure being
``pt_out_data[56]`` setup of ``tsc_eco`` at ss (-7.4 ps). Most of the
difference is at outputs, and the model is mostly on the pessimistic side:
the largest optimistic figure is +4.9 ps (``pt_out_data[11]`` setup of
``tsc_eco`` at ss). The tolerance of 10 ps covers that and is a fifth of the
50 ps hold uncertainty. The insertion delays agree within 1.7 ps once the
model's clock tree paths are taken 0.95 and 1.05 times, as the integration
notes ask.

The later base fails at every corner and in both modes, on two hold figures
only::

    FAIL tsc ss_100C_1v60 func cfg_in_valid hold: model -0.1054 ns, flat -0.0551 ns, difference -50.3 ps over 10 ps
    FAIL tsc ss_100C_1v60 func cfg_out_ready hold: model 0.2412 ns, flat 0.2842 ns, difference -43.0 ps over 10 ps
    FAIL tsc tt_025C_1v80 func cfg_out_ready hold: model 0.0278 ns, flat 0.0790 ns, difference -51.2 ps over 10 ps
    FAIL tsc ff_n40C_1v95 func cfg_out_ready hold: model -0.0341 ns, flat -0.0141 ns, difference -20.0 ps over 10 ps

On the first build the same two figures agreed within 0.1 ps. On a copy of
an intermediate build with the same failure, the router's own timer gave the
same flat hold slack for ``cfg_in_valid`` as the check (-22.9 ps against
-22.8 ps, to ``u_cfg_link.rx_position[2]``, through a new pair of repair
inverters), and no path from the port to another endpoint or clock came near
the model's figure. The model's hold arc is therefore 47 to 54 ps too high at
zero slew. Hold uncertainty is not in it (the arc did not move with it set to
0), and the cause inside the model writer was not found. The model is
pessimistic here, so a top level would fix hold that is not missing. The
other cfg figures of the later base stay within 2.4 ps.

The resets are timed with their bound counting clock latency, because the
models fold the latency into the setup arcs of ``rst_n`` and ``cfg_rst_n``.
With the bound as the SDC writes it (``-ignore_clock_latency``) the first
base at ss read ``rst_n`` 9.040 ns flat and 11.319 ns on the model (+2279 ps)
and ``cfg_rst_n`` 9.543 and 10.245 ns (+702 ps). The integration notes tell
the top level not to apply that bound to the model.

Release 1.1 build
=================

On the build of runs 42 and 43 the check first failed on two figures. The
flat figure of ``rst_n`` setup read 9.996 ns against 11.315 ns on the model at
ss: under the SDC's ``set_max_delay`` from the port, the timer took the pin of
an antenna diode on the ``rst_n`` net (``ANTENNA_93``) for an endpoint, with
0.005 ns of path, and the model has no such pin. Paths that end on a diode are
now left out of both timings. The other figure stands, in both revisions, in
both modes, at every corner::

    FAIL tsc ss_100C_1v60 func cfg_in_valid hold: model -0.0801 ns, flat -0.0257 ns, difference -54.4 ps over 10 ps
    FAIL tsc tt_025C_1v80 func cfg_in_valid hold: model -0.1444 ns, flat -0.0935 ns, difference -50.9 ps over 10 ps
    FAIL tsc ff_n40C_1v95 func cfg_in_valid hold: model -0.1477 ns, flat -0.1277 ns, difference -20.0 ps over 10 ps

The check fails on no other figure; the largest other difference is 7.0 ps
(``pt_out_data[80]`` hold of ``tsc_eco`` at ss). The flat path runs from the
port through a pair of repair inverters (``rebuffer1164``, ``rebuffer1165``,
the first driving 0.069 pF) and two gates to ``u_cfg_link.rx_position[1]``,
and no endpoint of ``cfg_in_valid`` comes near the model's figure. Sessions of
the model writer on the same inputs showed that its hold arc (0.030 ns at
zero slews, ss) does not move with the hold uncertainty set to 0 or with an
input transition of 0, and moves by 80 ps with the derates taken off, as the
flat figure does. The open writer of the same timer gave a scalar arc of
-0.102 ns, 69 ps the other way. The cause was
not found in that work; the check kept its 10 ps and ``signoff/pending``
listed the miss until the fix in *Cause and fix* below. The model written so
was pessimistic there, so a top level that read it would fix hold that is
not missing on that pin.

The fault cases on this build::

    PASS slow_output: FAIL tsc ss_100C_1v60 func pt_out_data[64] setup: model 3.0196 ns, flat 3.3761 ns, difference -356.5 ps over 10 ps
    PASS dropped_hold: FAIL tsc ss_100C_1v60 func smp_in_data[7] hold: no path in the model
    PASS the views check fails on each damaged model and names its port

Cause and fix
=============

The router's timer has a setting of its own for the inputs of a gate that
carry one signal: by default it times them as switching together, which makes
their early edge sooner. The model writer launches one input port at a time.
``cfg_in_valid`` reaches the ``o22ai_1`` gates in front of the receive
position registers of the configuration link on two inputs, directly from
``u_cfg_link._0416_`` (``nand2_4``) and through one further ``nand2_1``
(``u_cfg_link._0758_`` for ``rx_position[1]``). Scratch sessions of the model
writer on the routed base at ss, each on the same inputs with one change,
gave the arc at zero slews (rise and fall, ns) against the margin that flat
timing of the same session gives to the worst endpoint:

.. list-table::
   :header-rows: 1

   * - Session
     - Model, rise
     - Flat, rise
     - Model, fall
     - Flat, fall
   * - As written by the views rules until this change
     - 0.0301
     - -0.0246
     - -0.0289
     - -0.0763
   * - Derates taken off
     - -0.0501
     - -0.1073
     - -0.1094
     - -0.1590
   * - The three ``o22ai_1`` gates disabled
     - -0.5168
     - -0.5168
     - -0.4621
     - -0.4621
   * - Joint inputs set to 1 (the default)
     - 0.0301
     - -0.0246
     - -0.0289
     - -0.0763
   * - Joint inputs set to 0
     - -0.0246
     - -0.0246
     - -0.0763
     - -0.0763

The difference stayed at 54.7 ps (rise) and 47.4 ps (fall) over the whole
table of clock and data slews, and vanished once the two-input gates were out
of the paths or the setting was 0. Flat timing gives the same margin with
either setting. The views rules now have both model sessions source
``tools/views_model.tcl``, which sets the writer's gate inputs to be timed
one by one, before each model is written.

With that, ``make check-views`` on the routed DEFs of runs 42 and 43 (views
rewritten, layout stages not run) passes for both revisions at every corner
and in both modes::

    PASS tsc ss_100C_1v60 func: 507 ports within 10 ps of flat timing, largest -6.3 ps (scan_out[0] setup)
    PASS tsc tt_025C_1v80 func: 507 ports within 10 ps of flat timing, largest +4.8 ps (cfg_out_data[7] setup)
    PASS tsc ff_n40C_1v95 func: 507 ports within 10 ps of flat timing, largest -2.3 ps (cor_out_data[57] setup)
    PASS tsc_eco ss_100C_1v60 func: 507 ports within 10 ps of flat timing, largest -7.0 ps (pt_out_data[80] hold)
    PASS tsc_eco tt_025C_1v80 func: 507 ports within 10 ps of flat timing, largest +4.8 ps (cfg_out_data[7] setup)
    PASS tsc_eco ff_n40C_1v95 func: 507 ports within 10 ps of flat timing, largest -5.3 ps (pt_out_data[95] hold)
    PASS the models of both revisions are within 10 ps of flat timing

The shift mode gave the same lines. The hold of ``cfg_in_valid`` now reads
-0.0254, -0.0934 and -0.1276 ns on the model against -0.0257, -0.0935 and
-0.1277 ns flat at ss, tt and ff. The rewrite of the views and the check took
1 minute 49 seconds at ``-j 12``. The fault cases still fail as they must
(same lines as below). The clean-checkout run of ``make signoff
SIGNOFF_FLAGS=--release`` at commit e8dd321, which rebuilt both revisions and
their views from the RTL, gave the same twelve lines and the same fault-case
lines. The second figure of the later base above
(``cfg_out_ready`` hold) was not read again, since that build is gone; it
may have had the same cause.

Fault cases
===========

``make check-views-fault`` damages a copy of the base's slow functional model
with ``tests/cases/views_fault.tcl`` and compares it with the same flat table.
Each case must add exactly its own line to those of the undamaged model. On
the later base::

    PASS slow_output: FAIL tsc ss_100C_1v60 func pt_out_data[64] setup: model 1.6068 ns, flat 2.0936 ns, difference -486.8 ps over 10 ps
    PASS dropped_hold: FAIL tsc ss_100C_1v60 func smp_in_data[7] hold: no path in the model
    PASS the views check fails on each damaged model and names its port

The first build gave the same two lines (-415.5 ps for ``pt_out_data[64]``).
By hand, the check also failed on a missing model, an empty or unparsed flat
table, a flat table without the ``pt_out_*`` group, and the fast model
compared with slow flat timing.

Not checked
===========

- The check compares slacks and insertion delays at the ports, not the
  models' slew, capacitance or pulse-width limits, their power pins, or the
  LEF, GDS and netlist.
- At the ports the two modes time the same paths in this design: the
  functional model compared with shift flat timing passes too (0.7 ps from
  the shift model). The check cannot tell the models of the two modes apart.
- Crossings between ``clk`` and ``cfg_clk`` stay inside the block and reach
  no port, so their bounds, which the model leaves out, were not exercised.
- Every figure rests on the SRAMs' typical-only view, which no port path
  passes through.
- Whether the top level's own timer times joint gate inputs of the model's
  ports; the model itself has only port-to-clock arcs.
