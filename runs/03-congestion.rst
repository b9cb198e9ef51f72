==========================
Global-route congestion
==========================

The first routes with the scripted clock tree overflowed in global routing, at
the mouths of the macro channels and along the north face of the history SRAM,
where its port-0 bus turns west. Detailed routing cleared the overflow every
time, with 0 router violations, but detailed routing starts only with none.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
   * - first route with the scripted tree
     - 461
   * - placement density 0.45
     - 554 (dropped)
   * - layer adjustment 0.1 on met3 and met4
     - 339
   * - layer adjustment 0.3 on met1 and met2
     - 56
   * - cells kept off a 50 um square at the history SRAM's north-west corner
     - 30
   * - global-placement padding of 2 sites
     - 34
   * - padding of 3 sites
     - 9
   * - keep-out of 100 um and slew margin 30
     - 38 (dropped)
   * - build of 07:08 (buffers sized by load count)
     - 28

The overflow then left was one track over on met1 and met3 beside the history
SRAM's north face, and moved between 9 and 52 with small changes to the clock
buffering. The channels between macros are hard placement blockages, so the
placer no longer fills them with logic.

Placement for routability
=========================

Each row below is one build of the whole flow to global route, with one change
against the row named as its base, judged at global route: the overflow of the
first route and at the end of the stage (after the repairs, the clock balance
and the antenna diodes, the route that detailed routing starts from), the clk
sink arrivals of the balance at the slow corner, and setup slack at the slow
corner on global-route wires. The first ten rows are builds of commit 6e31bd9;
the rest are builds of the commits that follow it, on a faster machine, with
the same thread count of 8.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 18 10 12

   * - Change
     - First route
     - End of stage
     - clk sinks (ns)
     - Setup (ns)
     - Kept
   * - base: commit 6e31bd9 (padding of 3 sites)
     - 46
     - 38
     - 2.785 to 3.287
     - +0.047
     - 
   * - soft blockage at 40% density over the mouth of the history SRAM's corner
     - not recorded
     - not recorded
     - up to 4.08
     - -0.708
     - no: the placer left the box empty and the clock sinks moved out
   * - leaf buffers sized by load with 15 um of wire a load
     - 50
     - 23
     - 2.886 to 3.397
     - -0.087
     - no: the ECO stage now mends clock-pin slew
   * - history channel of 56 um
     - 24
     - 20
     - not recorded
     - not recorded
     - no: the plan wants at least 80 um for the south tables' port-0 buses
   * - padding of 4 sites
     - 33
     - 11
     - up to 3.428
     - -0.095
     - yes, with the row below
   * - no keep-out at the history SRAM's north-west corner
     - 74
     - 41
     - not recorded
     - not recorded
     - no: the keep-out stays
   * - keep-out run east to the first port-0 pin
     - 34
     - 12
     - up to 3.496
     - not recorded
     - no
   * - placer's congestion target (routability_target_rc_metric) 0.9
     - 22
     - 8
     - 2.823 to 3.353
     - +0.004
     - 
   * - global route again from the stage's database, 100 rounds
     - 7
     - 
     - 
     - 
     - no: the router stalls
   * - padding of 4 sites and congestion target 0.8
     - 1
     - 0
     - 2.885 to 3.370
     - -0.020
     - yes
   * - same, on commit 4fb2853 and the faster machine
     - 1
     - 0
     - 2.885 to 3.370
     - -0.020
     - yes
   * - congestion target 0.75
     - 3
     - not recorded
     - 3.076 to 3.630
     - -0.438
     - no
   * - congestion target 0.85
     - 11
     - not recorded
     - 2.968 to 3.456
     - -0.078
     - no
   * - trunk split for far spine drivers at 600 um (commit 6ad30cd at 600)
     - 2
     - 0
     - 2.882 to 3.429
     - +0.023
     - no: own check read 0.686 ns of skew at ss
   * - trunk split at 900 um (commit 6ad30cd)
     - 1
     - 1
     - 2.778 to 3.290
     - +0.050
     - yes
   * - 100 rounds for the first route
     - 1
     - 1
     - 2.778 to 3.290
     - +0.050
     - no: no change
   * - placement density 0.50
     - 4
     - 8
     - 3.097 to 3.648
     - -0.158
     - no
   * - met1 keeps 75% of its tracks (adjustment 0.25 for 0.3)
     - 1
     - 0
     - 2.775 to 3.278
     - +0.049
     - yes

The placer's congestion target makes its routability mode inflate cells until
its own estimate of the worst few percent of routing edges falls to that
ratio; at 0.8 with four sites of padding the cells spread from the history
SRAM's corner and the overflow there went. Lower targets spread the logic
further and lengthened the clock tree and the data paths. With the trunk split
the one edge left at the end of the stage was on met1, one track over the
adjusted capacity, with real tracks free and met1 at 21% use over the die; the
met1 adjustment of 0.25 leaves it none. The first route of that build still has
one gcell edge one track over on met1 at (1352, 1007) to (1380, 1035) um, in the
middle band, where cells are sparse and the demand is wires passing through;
the repairs' incremental routes clear it, and the log of the stage reports no
edge over capacity after its last route. Detailed routing then ends with 0
violations.
