=====================================
Power of release 1.0 and its recovery
=====================================

Release 1.0 gives 109.82 mW on the workload at tt, against the goal of 80 mW.
The figures below come from ``signoff run signoff/tsc.toml --only power`` on
run 30 (the release 1.0 base, rebuilt from commit 3e2d3cc, with the same
figures as the release run), read from its ``power/instances.tsv``.

Where the power goes
====================

Sign-off's own groups::

    figures: power_mw=109.82 internal_power_mw=57.41 switching_power_mw=25.31
      leakage_power_mw=0.094 clock_power_mw=21.43 sequential_power_mw=14.70
      combinational_power_mw=19.43 macro_power_mw=54.26

The macro group holds the 27.0 mW that the limits add (3 mW for each SRAM) and
27.26 mW from the SRAM views. By kind of cell, from the instance report:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - SRAM views (eight tables at 2.89, history 4.16)
     - 9
     - 27.26
   * - Logic and data buffers
     - 29,014
     - 19.67
   * - Flops
     - 5,002
     - 14.70
   * - Delay cells of the clock balance (1,538) and of the post-route repair (278)
     - 1,816
     - 10.54
   * - Leaf, spine, driver, trunk and SRAM clock buffers
     - 527
     - 9.04
   * - Clock gates
     - 657
     - 1.36
   * - Hold delay cells
     - 168
     - 0.26

By unit, the flops of the correction array take 4.99 mW, the correlator 4.24,
the pass-through 1.26, the input stage 1.14, the derivative 0.81, the response
FIFO 0.64 and the command FIFO 0.60. Combinational cells carry no unit in the
flat netlist and are not split.

The SRAM views charge 9.59 pJ for each clock edge on a table's clock pin and
13.81 pJ on the history's, whatever ``csb`` is. Both clock pins of every SRAM
toggle every cycle, while a table is accessed only for a configuration access
or a tap fetch, and the history only in the block-end burst and for a
configuration read: on the workload, the eight tables' ``csb`` is low in about
0.2% of the 143,757 cycles and the history's in about 0.4%.

The balance delay cells are the second largest item. As delay cells, 168
``clkbuf_16`` took 13.8 uW each and 149 ``clkbuf_8`` 7.4 uW, for 0.21 and 0.19 ns,
where a ``clkbuf_2`` gives 0.17 ns for 3.1 uW and a ``dlygate4sd2_1`` 0.45 ns for
4.0 uW. The balance chose the chain nearest the window's centre and counted no
power. The tree itself left the sinks 1.0 ns apart before balancing (2.04 to
3.00 ns at ss on global routes), so 962 of 1,093 leaf drivers needed delay,
376 ns in all.

Measures and the saving each should give
========================================

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving (mW)
     - Left (mW)
   * - Release 1.0
     -
     - 109.8
   * - A clock gate in each SRAM wrapper, enabled by ``!csb``, port 1 held low
     - 27.4 (the views' 27.26 and the 18 SRAM clock buffers' 0.30, less about
       0.15 for the views in access cycles and the nine gates)
     - 82.4
   * - Balance chains chosen for least power, without ``clkbuf_8`` and
       ``clkbuf_16``
     - about 3.5 (the same 376 ns of delay at about 10 uW/ns, against
       10.54 mW for 1,816 cells)
     - 78.9
   * - Driver groups that do not span the history SRAM, smaller spine groups,
       ``clkbuf_8`` for spine buffers of three or more loads, so that less
       delay is needed
     - about 0.5 for each 50 ns of delay less, less the added spine buffers
     - 78 to 79
   * - Gates on the FIFO storage registers, which load only on a push
     - at most 1.2 (their flops' 1.24 mW is mostly clock power)
     - not needed if the lines above are met

The late change adds about 0.7 mW in release 1.0 (110.54 mW), so the base must
stay near 79 mW for both revisions to close at 80.

The FIFO storage gates were left out of this round. They change the structure
that the crossing check reads (the storage words are the qualified crossing),
and the first three lines were expected to close the goal.
