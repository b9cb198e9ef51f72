=========================
First whole sign-off run
=========================

``signoff run`` ran with every check on a copy of the routed build of 07:08
(run 4 in the table of runs), in both modes and at the three default corners.
It took 37 minutes, of which DRC took 25. The verdict was
``SIGNOFF FAIL tsc (not signed off): 26 passed; failed: gatesim, clocks,
electrical, record``. DRC, LVS, routing, antennas, the grid, IR drop,
equivalence with the synthesized netlist and with the RTL, crossings,
structure, coverage, mutants, slack and the goals all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss
     - +1.252 ns
   * - setup slack, shift, ss
     - +3.230 ns
   * - hold slack, ff
     - +0.128 ns
   * - clock latency at ss (mean)
     - 2.512 ns
   * - clock skew (sign-off, registers)
     - 1.209 ns
   * - port-register skew at ss
     - 0.828 ns
   * - clock-pin slew at tt
     - 133.3 ps
   * - power (workload)
     - 99.17 mW, of which 54.26 mW SRAMs at 3 mW each plus Liberty
   * - static IR drop
     - 0.19% (3.48 mV)
   * - utilization
     - 48.4%
   * - coverage
     - 100% of lines, 99.5% of branches
   * - mutants caught
     - 93.3% of all, 100% in control logic
   * - DRC and router violations
     - 0 and 0

The failing items:

::

    fail synth/test=reset_clk: fails from seed3: BENCH FAIL, after: 37263.1 ns, cycle 2795:
         request 268 (command 02) aborted without a reset
    fail port_skew/func/ss_100C_1v60/clk: 0.8277 ns (at most 0.5), u_input.in_data[16]$_DFF_P_/CLK
         at 1.685, mean 2.512; 32 of 461 port registers over
    fail slew/func/ss_100C_1v60: 13 pins over; worst clk_spine_driver_18/A 0.9121 ns (at most 0.75)
    error run: runs/signoff.csv has no row for tsc: run once with --record, and commit it

- gatesim: the same run failed on the RTL from the same seed. The bench took a
  short stall of ``cfg_in_ready`` from full queues, before the synchronized
  clk reset flag reached the link, for the flush. The specification now bounds
  when the link sees the flag, and the bench follows it; a sweep of every run
  over seeds 1 to 20 and all ones then passed 210 of 210.
- electrical: two spine drivers of this intermediate build carried too much
  wire. The next build of the flow met the slew limit (sign-off timing run on
  it: electrical PASS).
- clocks: the first pass-through stage and the IN registers are clocked early
  by lightly loaded spine and leaf buffers. This is open, with the clock skew
  of the own check (record *Clock tree of clk*).
- record: the file of main figures is written by a run with ``--record``.

The IR-drop figure uses feed points at both ends of every met5 strap on the
west and east edges. SRAM power and every timing figure through an SRAM rest
on the kit's typical-only views and are estimates.
