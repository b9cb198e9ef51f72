===========================
Sign-off of the final build
===========================

The flow at commit 0462811 adds clock balancing at global route, clock-gate
copies of two registers each and scan chains that end on flops with a known
reset value (run 25 in the table of runs). ``signoff run
signoff/tsc.toml --record`` ran on its routed build, every check in both modes at
the three default corners, and the own checks on the same build with
``make checks``. The sign-off run took 33 minutes, of which DRC took 22.

Verdict lines of the sign-off run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  bench        14 of 14 items passed, 89 s
    PASS  crossings    7 of 7 items passed, 111 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  grid         7 of 7 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 185 s
    OPEN  electrical   17 of 19 items passed, 187 s
    PASS  placement    4 of 4 items passed, 188 s
    PASS  slack        36 of 36 items passed, 194 s
    PASS  corners      12 of 12 items passed, 197 s
    PASS  macros       11 of 11 items passed, 355 s
    PASS  constrained  19 of 19 items passed, 390 s
    OPEN  clocks       14 of 16 items passed, 390 s
    PASS  exceptions   3 of 3 items passed, 391 s
    PASS  sdc          23 of 23 items passed, 396 s
    PASS  gatesim      20 of 20 items passed, 405 s
    PASS  routing      6 of 6 items passed, 443 s
    PASS  power        4 of 4 items passed, 488 s
    PASS  mutants      2 of 2 items passed, 552 s
    PASS  rtl          7 of 7 items passed, 618 s
    PASS  ir           2 of 2 items passed, 626 s
    PASS  lvs          11 of 11 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 1979 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tsc (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The two open checks, as the report gives them::

    fail slew/func/ss_100C_1v60: 2 pins over; worst u_correlator._09152_/CIN 0.7632 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 173.89 ps (at most 150), u_correlator.sum_e[53]$_DFFE_PP_/CLK; 3 of 5002 pins over

The same items fail in the shift mode. Own clock check (late arrival over every
clk sink, extracted parasitics, one corner per session)::

    ss_100C_1v60   clk      all      2.585    3.178    0.593
    tt_025C_1v80   clk      all      1.428    1.744    0.316
    ff_n40C_1v95   clk      all      0.937    1.141    0.204

Scan shift: 16 passed, 0 failed (chains of 298 to 345 flops). Four-state
reset: 21 passed, 0 failed. Every fault case of the own checks failed as it
must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (first whole run)
     - Run 25 (this run)
   * - setup slack, func, ss
     - +1.252 ns
     - +1.208 ns
   * - hold slack, ff
     - +0.128 ns
     - +0.067 ns
   * - own clock skew at ss
     - 1.204 ns (run 5)
     - 0.593 ns
   * - insertion delay at ss
     - 2.963 ns (run 5)
     - 3.178 ns
   * - port-register skew at ss
     - 0.828 ns
     - 0.318 ns
   * - clock-pin slew at tt
     - 133.3 ps
     - 173.9 ps
   * - power
     - 99.17 mW
     - 105.79 mW
   * - IR drop
     - 0.19%
     - 0.197%
   * - placed cells, cell area
     - 36,201, 371,148 um2
     - 37,035, 395,484 um2
   * - gatesim
     - failed, a bench fault
     - 20 of 20

The 1,303 delay cells of the balancing add the cell area and power, and their
loads raise the clock-pin slew on three correlator registers above the limit
at tt. Upsizing the leaf that drives them, and the driver of the one slow data
net, is the next step, as an ECO stage on this routed database. Comment-only
edits to three flow files followed this build; they change no command, and
the build was not made again after them.
