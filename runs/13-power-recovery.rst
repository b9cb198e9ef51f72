==============
Power recovery
==============

The measures planned in *Power of release 1.0 and its recovery* were tried in
the order below. Tree changes were judged on the placed design with the tree
built (``make cts``) and timed on global routes at ss, before balancing, by a
scratch script that lists every leaf driver's earliest and latest sink. Its
figure of merit is the delay that the balance must add: the sum, over the
drivers that start before the window, of how far they start below its bottom,
with the window 0.5 ns wide and ending 0.2 ns after the latest sink. At about
10 to 13 uW for each ns of delay (the measured power of the balance cells
divided by their nominal delay), 100 ns of it is worth about 1.1 mW. Whole
runs were judged with ``signoff run signoff/tsc.toml --only power`` on their
routed result. Trials and runs are named by letter here; the routed ones are
in the table of runs as runs 32 (a), 33 (d), 34 (f), 35 (h), 36 (l), 37 (m),
38 (n), 39 (o), 40 (p), 41 (q) and 42 (w), and the late change on run 42 as
run 43.

SRAM clock gates
================

Commit b5cabd8 puts a clock gate of the library into each SRAM wrapper,
enabled by ``!csb`` with ``scan_en`` as its test enable. The first routed
run with it (run a below, port 1 then held low) gave::

    figures: power_mw=82.498

The nine SRAM views fell from 27.26 mW to 0.125 mW. Holding port 1 low was
then dropped: static timing lists the nine ``clk1`` pins as unclocked
registers, which the constrained check fails, as it did once before (row P-1
of the design review), and neither ``set_case_analysis`` nor
``set_disable_timing`` on the pins takes them off that list. Port 1 is on the
same gated clock instead (row PW-1).

Balance cells
=============

The balance picks, for each driver, the chain of least power whose delay
lands the driver's sinks 80 ps inside the window, and without ``clkbuf_8`` and
``clkbuf_16``, which cost two to four times the power for the same steps. Run a
with the old tree still needed 2,494 cells (9.24 mW), because the tree left
its sinks 1.6 ns apart: the new placement put the east drivers' loads north
and south of the history SRAM, and one driver net spanned both.

Tree trials
===========

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest sink (ns)
     - Delay to add (ns)
   * - run 30
     - release 1.0 tree
     - 3.002
     - 376
   * - a
     - SRAM gates; release 1.0 tree settings
     - 3.466
     - 909
   * - b
     - driver groups in two dimensions within 700 um, drivers at their
       groups' centres; spine groups within 350 um
     - 3.158
     - 349
   * - c
     - b, and a trunk buffer for every three drivers
     - 3.402
     - 679
   * - d
     - b, and clkbuf_8 for spine buffers of three loads or more
     - 3.108
     - 317
   * - e
     - d, and drivers of six spine buffers
     - 3.181
     - 399
   * - i
     - d with port 1 on the gate copies, their feeds on the drivers, a trunk
       buffer for every five drivers
     - 3.324
     - 577
   * - j
     - i with three drivers for each trunk buffer
     - 3.323
     - 645
   * - k
     - i with no limit on the trunk buffers' drivers
     - 3.307
     - 480
   * - l
     - k, drivers of six spine buffers and feeds, clkbuf_16 for spine
       buffers of six loads or more
     - 3.017
     - 234

Splitting the trunk nets (c, i, j) made things worse: each far trunk net is a
wire of over a millimetre to its drivers whatever their number, and more
trunk buffers on the pin slowed the pin's own net. Lighter drivers helped only
once the spine buffers that they drive were strong enough (e against l).

Run d, routed, with port 1 held low, gave 78.02 mW with 1,079 balance cells
(4.06 mW), but the own clock check read 0.607 ns of skew at ss (earliest
``u_tap_fetch.read_table_issued[1]``), and the post-route repair found no
chain for 18 gates whose window was narrower than the smallest cell (0.17 ns).

Port 1 behind the gate
======================

With port 1 on the wrapper's gate, the tree copies the gate to the ``clk1``
pin, which faces the core edge. Run g left the copies where the legalizer put
them, 34 um into the north-east region for T3 and at the band's corners for
the others, because the tap step removes every row between the tables and
the core edge, openings included (the floorplan keeps 56 um openings at the
``clk1`` pins). Run h made the opening rows again with taps, and the copies
stood beside their pins, but their feed buffers hung on spine buffers put
``clk1`` of T3 at 3.81 ns; the feeds now hang on the drivers. Runs l and m
stopped at the final report::

    [ERROR PSM-0069] Check connectivity failed on VDD.
    [WARNING PSM-9098] Cut off from the main part of net VSS: 4 part(s) with 376 cell and 0 block pins.

The openings' rails reached no strap of one net: above the north tables only
the met5 VDD strap at y = 1694.48 um passes, and a channel holds only 51.8 um
of strap positions against a pitch of 55.2 um. The openings were then given
up: the strips between the tables and the core edge became soft blockages,
and their rows are made again over their whole length with taps, so that the
rails reach the straps in the channels (run n).

Trunk slew
==========

Run n passed every sign-off check but one, with 77.18 mW for ``tsc`` and
77.86 mW for ``tsc_eco``::

    fail slew/func/ss_100C_1v60: 22 pins over; worst clk_spine_driver_21/A 0.8065 ns (at most 0.75), clk_spine_driver_20/A 0.8057 ns (at most 0.75)

With the drivers at their groups' centres, each trunk net reaches drivers
spread north and south, and eight drivers on one clkbuf_16 is too much load
at ss. Four changes were tried, each through routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk
     - Balance cells
     - Worst driver input slew at ss (ns)
     - Power of ``tsc`` (mW)
   * - n
     - near and far nets of up to eight drivers, double width and spacing
     - 847
     - 0.807 (sign-off)
     - 77.18
   * - o
     - every trunk net of at most three drivers
     - 1,420
     - under 0.75 (sign-off electrical passes)
     - 79.99
   * - p
     - as n, double spacing only
     - 864
     - 0.775 (sign-off)
     - not measured
   * - q
     - at most four drivers, double spacing only
     - 1,437
     - not measured
     - not measured
   * - w
     - near nets of at most six drivers, far nets of at most two, double
       spacing only
     - 958
     - under 0.75 (sign-off electrical passes)
     - 77.55

Splitting every trunk net (o, q) made the near branches early against the far
ones, which set the latest sink, and the balance then needed 570 more cells
(2.8 mW). The far drivers do set the latest sink, so lighter far trunks lower
the window as well as their slew. A repeater halfway to the far drivers (a
placed trial) made them 0.45 ns later and was not kept. Trunk buffers at the
band's centre line instead of its south edge (a placed trial) gave no better
slew and a later trunk. On the placed trials, timed on global routes, the
trunk settings of w gave a worst trunk slew of 0.669 ns and 251 ns of delay to
add, against 0.735 ns and 204 ns with no limit on the near nets.

Result
======

Run w is the base of Release 1.1 (run 42), and the late change made on it by
the unchanged ``eco/`` scripts is run 43. Their whole sign-off runs
(``--record``)::

    SIGNOFF PASS tsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tsc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Power by group, sign-off's figures, and by kind of cell from the instance
report of ``tsc``:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.0 (run 30)
     - ``tsc`` (run 42)
     - ``tsc_eco`` (run 43)
   * - Power on the workload at tt
     - 109.82
     - 77.55
     - 78.23
   * - Macros (27.0 of it the limits' 3 mW an SRAM)
     - 54.26
     - 27.16
     - 27.16
   * - Clock network
     - 21.43
     - 16.33
     - 16.33
   * - Sequential
     - 14.70
     - 14.62
     - 14.62
   * - Combinational
     - 19.43
     - 19.45
     - 20.13

The SRAM views now take 0.16 mW. The balance and repair delay cells fell from
1,816 (10.54 mW) to 1,081; the tree's buffers and gates are:

.. list-table::
   :header-rows: 1

   * - Cells of the clk tree
     - Release 1.0
     - Release 1.1
   * - Trunk buffers
     - 3
     - 8
   * - Spine drivers
     - 10
     - 22
   * - Spine buffers
     - 78
     - 97
   * - Leaf buffers
     - 418
     - 433
   * - SRAM clock buffers and feeds
     - 18
     - 8
   * - Clock gates (with copies)
     - 657
     - 672
   * - Balance delay cells
     - 1,538
     - 958
   * - Post-route repair delay cells
     - 278
     - 123

Clock insertion and skew over every clk sink (own clock check, extracted,
late arrivals), identical in both revisions:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
   * - ss
     - 2.724 to 3.314
     - 0.590
   * - tt
     - 1.469 to 1.806
     - 0.337
   * - ff
     - 0.956 to 1.180
     - 0.224

Setup slack at ss is +0.937 ns in func (+1.263 at release 1.0) and +3.488 ns
in shift, hold at ff +0.084 ns, the IR drop 0.146% on VDD and 0.151% on VSS
(2.63 and 2.71 mV), DRC, LVS and antennas clean, coverage 100% of lines and
branches and mutants 93.3% and 100%, with the same two survivors as at
release 1.0. Global routing ended with 13 tracks of overflow on 11 gcell
edges, the tightest at (1697, 1283) um, 103% of what detailed routing can
fill; detailed routing ended with no violation.

The late change counts 141 changed cells (10 added, 111 resized, 20 of those
moved) of a limit of 1,146, the same as sign-off's count. The moves were
traced stage by stage: the 20 resized cells stood away from their places
right after the repair that resized them, and detailed placement, detailed
routing, the antenna rounds and fill moved none::

    moves after repair: 0 unchanged and 20 resized base cells away from their places
    moves after detailed placement: 0 unchanged and 20 resized base cells away from their places
    changed cells: 10 added, 111 resized, 20 moved of 38226 base standard cells; limit 1146
    moves after detailed route: 0 cells of the edit stage away from their places

Not done
========

- The FIFO storage registers were not put behind clock gates: the two
  measures above met the goal, and the storage words are the qualified
  crossing that the crossing check reads.
- The tree variants were judged on the delay that the balance must add, timed
  on global routes, and not on a power figure; power was measured only on
  routed runs, by sign-off's power check.
