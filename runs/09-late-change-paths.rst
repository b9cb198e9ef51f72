===================================
Late change: the paths and the plan
===================================

The top level's next floorplan raises the output delay of the corrected
samples (``cor_out_*``) from 5.3 to 6.9 ns and takes the pass-through output
(``pt_out_data``) from the east edge to the north edge at 6.7 ns in place of
6.0. Before the change was written, both interfaces were timed on the routed
database of ``tsc`` (build of commit 751d6eb) at ss with the kit's maximum
extraction rules, in the functional and the shift mode (``make eco-paths``,
``eco/paths.tcl``, reports ``build/tsc_eco/paths_func.txt`` and
``paths_shift.txt``). The pass-through pins were put at trial places on the
north edge, at the places the change then uses: met2, two tracks (0.92 um)
apart, in bit order from x = 2132.79 um eastward, from the west side of the
north-east region. Their nets have no route to the new pins yet, so they were
estimated from the placement, while every other net kept its extracted wires.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Pins
     - Worst slack, func (ns)
     - Worst slack, shift (ns)
   * - ``cor_out_*``
     - 6.9 ns
     - east, as routed
     - +2.848
     - +26.418
   * - ``pt_out_data``
     - 6.7 ns
     - east, as routed
     - +3.705
     - +27.075
   * - ``pt_out_data``
     - 6.7 ns
     - north, trial
     - +3.104
     - +26.474

No path misses either budget. The worst ``cor_out`` path runs from
``u_correction.cor_out_data[3]`` through six buffers and inverters that the
base's repair put on its way to the east pins, and arrives at 5.93 ns
against a required time of 8.77 ns. The base met its own 5.3 ns budget with
more than 4 ns to spare, so the 1.6 ns that the top level takes leaves 2.8 ns.

The pin move is what needs work. With the trial pins, the last driver of each
``pt_out_data`` net stays near the old east pins (for bits 0, 10, 50, 100, 106
and 127, at x = 2550 to 2695 um and y = 1300 to 1393 um) and now drives 400 to
600 um of wire back to the north edge. The
worst path, from ``u_passthrough.pt_out_data[106]``, ends in an ``inv_1``
that drives 0.127 pF with a slew of 1.53 ns, twice the 0.75 ns limit, though
its slack is still +3.1 ns.

Plan
====

- Move the 128 pins as above; every other pin and every SRAM stays.
- Take the old wires off the moved nets, and let the repair of slew and load
  buffer those nets and size their drivers only. Every other net and cell is
  held from the repair, and so is every clock net and clock cell, so the
  tree stays frozen.
- No setup repair is planned, since no path misses; the script repairs setup
  on these nets only if the repair leaves a miss.
- Hold the unchanged cells in place around detailed placement, route the
  changed nets globally and in detail, repair antennas, fill, and write the
  GDS, each stage with its own database.
- Redundancy addition and removal is not needed: no late path remains.
