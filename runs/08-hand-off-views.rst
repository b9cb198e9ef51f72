================================
Hand-off views of both revisions
================================

``make views`` now writes the hand-off views of the base and of the late
change by the same rules, each from its own routed result: ``views-base``
writes ``build/tsc/views_out/tsc.*`` and ``views-eco`` writes
``build/tsc_eco/views_out/tsc_eco.*``. Each set has the GDS, the LEF abstract,
the routed netlist, the SDC of the functional and the shift mode, and Liberty
and SPEF at ss, tt and ff. The LEF macro, the netlist's module and the Liberty
cell are ``tsc`` in both.

The rules of commit 059f053 ran on the routed results then in
``build/tsc`` and ``build/tsc_eco``, with make told to take both DEFs as they
were, so that no layout stage ran::

    make -o build/tsc/final.def -o build/tsc_eco/final.def views

The run of ten sessions (abstract, three corners and shift, for each
revision) took 48 s at four threads each. Which commit built the two routed
results was not checked.

Shift constraints
=================

The shift SDC sets its port delays against the mean clock arrival of the
built tree. A session of its own reads it on the slow corner's extracted wires
and writes it back with the reference pins resolved, the form in which the
routed functional SDC comes from the flow. Its first run stopped at the check
that no ``set_driving_cell`` is left::

    FAIL build/tsc/views_out/tsc_shift.sdc: set_driving_cell left

The filter matched only ``-library sky130_fd_sc_hd__ss_100C_1v60``, which
write_sdc adds only where a session has read several libraries. The shift SDC
had 256 lines without it, and so has the revision's routed SDC. The filter now
takes both forms, and the check still fails on a driver of another cell (a
``buf_8`` line in a test file). The shift SDC's reference pin is chosen on the
slow corner alone, so it can differ from the one in the functional SDC.

What the written views read:

- LEF: a short script compared every signal pin's rectangles with the macro's
  size. Every pin lies on an edge, ``pt_out_data`` on the east edge (128) in
  ``tsc.lef`` and on the north edge (128) in ``tsc_eco.lef``, and the other
  interfaces on the edges the specification gives.
- GDS: pin shapes copied to the drawing datatype, met2 25, met3 482 and met5
  244 in ``tsc.gds``; met2 153, met3 354 and met5 244 in ``tsc_eco.gds``.
- Netlist: per cell type the same counts as the flow's ``final.v``, plus 86
  antenna diodes in each revision, which the views keep because the SPEF names
  their pins.

Derates in the timing model
===========================

The SDC derates cell and wire delays by 0.95 early and 1.05 late, and the
SRAMs' delays by 0.90 and 1.10. The written Liberty was compared with flat
timing of the block at ss and ff, in both revisions. Flat timing read the
routed DEF, the corner's library, the written SPEF and the written functional
SDC. The model was timed as the only instance of a top netlist. Both had a
clk transition of 0 at the port, 20 fF on each output, input and output delay
0 against clk at the port and the SDC's uncertainty. Delay arcs are compared
by the arrival at the output, check arcs by the slack at the input (setup
slack includes the 13.33 ns period).

The setup and hold arcs carry the SDC's derates, and their slacks equal flat
timing's. The clock-to-output arcs and the clock tree paths carry none, so
flat timing reads the late arcs 5.0% longer and the early ones 5.0% shorter.
On the base at ss (ns):

.. list-table::
   :header-rows: 1

   * - Arc
     - Flat
     - Liberty as written
     - Liberty, instance derated
   * - clk to ``cor_out_data[0]``, late (rise)
     - 4.973
     - 4.735
     - 4.972
   * - clk to ``cor_out_data[0]``, early (fall)
     - 4.414
     - 4.647
     - 4.414
   * - clk to ``pt_out_data[0]``, late
     - 4.539
     - 4.323
     - 4.540
   * - ``smp_in_data[0]`` setup, slack
     - 14.270
     - 14.270
     - 14.270
   * - ``smp_in_data[0]`` hold, slack
     - -1.918
     - -1.918
     - -1.918
   * - clk insertion, latest register
     - 2.865
     - 2.729
     - 2.729
   * - clk insertion, earliest register
     - 2.133
     - 2.245
     - 2.245

Over all the arcs compared (late and early to ``cor_out_data[0]``,
``cor_out_data[95]``, ``cor_out_valid``, ``pt_out_data[0]`` and
``pt_out_data[127]``, and setup and hold from ``smp_in_data[0]``,
``smp_in_data[95]``, ``smp_in_valid`` and ``pt_in_data[0]``), the largest
difference from flat timing (model minus flat, arrival for delay arcs and
slack for checks) was:

.. list-table::
   :header-rows: 1

   * - Revision and corner
     - Delay arcs as written
     - Delay arcs, instance derated
     - Check arcs
   * - ``tsc`` at ss
     - -237.5 ps
     - -2.1 ps
     - +0.1 ps
   * - ``tsc`` at ff
     - -83.1 ps
     - +1.3 ps
     - 0.0 ps
   * - ``tsc_eco`` at ss
     - -247.0 ps
     - +4.4 ps
     - +0.1 ps
   * - ``tsc_eco`` at ff
     - -86.1 ps
     - -6.2 ps
     - 0.0 ps

The few ps left come from the model's load tables: with no load on the
outputs, the revision's arcs at ff agreed within 1.7 ps.

The model stays as the layout tool writes it, and the top level derates
the instance's cell delays::

    set_timing_derate -cell_delay -early 0.95 [get_cells u_tsc]
    set_timing_derate -cell_delay -late 1.05 [get_cells u_tsc]

A design-wide derate at the top without ``-cell_check``, as in the block's own
SDC, gave the same figures. Scaling the model's delay tables instead would have
matched as closely, but a top that derates design-wide would then count the
derate twice. The checks must not be derated again: ``-cell_check`` on the
instance moved the ``smp_in_data[0]`` setup slack by -67 ps and its hold slack
by +93 ps at ss (+34.5 ps at ff), so hold read optimistic. The model's clock
tree paths are not derated by either command, and a latency report that adds
them reads 2.729 and 2.245 ns at ss. The top must take 1.05 times the latest
and 0.95 times the earliest.

No port path passes through an SRAM: on the base at ss, report_checks found no
path from an SRAM to an output or from an input to an SRAM. None of the
figures above rests on the SRAMs' typical-only view. The SRAM clock pins
arrive at 2.40 to 2.66 ns (late, ss), inside the registers' range.

Not checked
===========

- The tt models were not compared with flat timing.
- Only the ports listed above were compared. The ``cfg_*`` and ``scan_*``
  ports and the arcs of ``cfg_clk`` were not.
- The layout tool warns that the timing model leaves out exceptions with
  ``-through`` or ``-to`` (LPN-0006). The SDC's bounds between clk and cfg_clk
  are such exceptions. Their effect on the model was not examined.
- The models are of the functional mode only. The shift SDC was written but
  not timed.
- The base's routed SDC also names the fast corner's SRAM library copy, which
  the views sessions do not read (six STA-0353 warnings in each corner's log
  of the base). The derates of the SRAM library that they read are applied.
- The LEF script and the comparisons ran from scratch scripts in
  ``build/viewswork``, not from make targets.
