==============
Table of runs
==============

Every run of the flow that decided something, with the figures of its own
reports or of the sign-off run named. Slack is at the slow corner for setup
and the fast corner for hold; overflow is the global router's count after its
last iteration; DRC is the detailed router's count; area is the placed
standard-cell area without fill.

.. list-table::
   :header-rows: 1
   :widths: 6 26 12 10 8 9 10 7 12

   * - Run
     - What changed
     - Stage
     - WNS (ns)
     - TNS
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - first flow, stock tree builder
     - GDS
     - +0.846
     - 0
     - +0.099
     - 0.1% of the die over 100%
     - 0
     - not recorded
   * - 2
     - scripted clk tree, first route
     - GDS
     - +1.088
     - 0
     - +0.114
     - 30
     - 0
     - not recorded
   * - 3
     - placement padding of 3 sites, trunk split
     - GDS
     - +1.256
     - 0
     - +0.127
     - 9
     - 0
     - not recorded
   * - 4
     - buffer sizes by estimated load (build of 07:08)
     - GDS, whole sign-off
     - +1.252
     - 0
     - +0.128
     - not recorded
     - 0
     - 371,148
   * - 5
     - buffers sized by load count again
     - GDS
     - +1.166
     - 0
     - +0.122
     - 28
     - 0
     - 368,646
   * - 17 to 24
     - clock balancing with delay cells, first after the tree, then at global route; gates of 2; chain ends
     - GDS
     - +1.026 to +1.196
     - 0
     - +0.084 to +0.102
     - 28 to 93
     - 0
     - not recorded
   * - 25
     - spine drivers of 8 loads (final build)
     - GDS, whole sign-off
     - +1.208
     - 0
     - +0.067
     - 46
     - 0
     - 395,484
   * - 26
     - padding of 4 sites and the placer's congestion target of 0.8; ECO stage
     - GDS
     - +1.167
     - 0
     - +0.060
     - 0
     - 0
     - not recorded
   * - 27
     - second trunk buffer for spine drivers beyond 600 um
     - GDS
     - +1.085
     - 0
     - +0.076
     - 0
     - 0
     - not recorded
   * - 28
     - trunk split at 900 um; skew rounds in the ECO stage
     - GDS
     - +1.070
     - 0
     - +0.045
     - 1
     - 0
     - not recorded
   * - 29
     - met1 keeps 75% of its tracks in global routing (build of commit 5161148)
     - GDS, whole sign-off
     - +1.263
     - 0
     - +0.081
     - 0
     - 0
     - 401,630
   * - 30
     - none: run 29's flow built again in an empty build folder
     - GDS, whole sign-off
     - +1.263
     - 0
     - +0.081
     - 0
     - 0
     - 401,630
   * - 31
     - revision ``tsc_eco`` by the late change on run 30
     - GDS, whole sign-off
     - +1.263
     - 0
     - +0.081
     - not reported
     - 0
     - 402,236
   * - 32
     - SRAM clock gates (port 1 held low), balance chains of least power; tree of run 30
     - GDS, power check
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - 33
     - drivers grouped in two dimensions, spine groups within 350 um, clkbuf_8 spine buffers from three loads
     - GDS, power check
     - +1.062 (repair stage)
     - 0
     - +0.040 (repair stage)
     - not recorded
     - not recorded
     - not recorded
   * - 34
     - balance chains 80 ps inside the window
     - GDS
     - +1.100 (repair stage)
     - 0
     - +0.016 (repair stage)
     - not recorded
     - not recorded
     - not recorded
   * - 35
     - port 1 on the gate, copies in 40 um openings of the core-edge strip, feeds on spine nets
     - global route, stopped
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - 36
     - feeds on the drivers, drivers of six loads, clkbuf_16 spine buffers from six loads
     - final report, stopped (VDD rails of two openings cut off)
     - +1.125 (repair stage)
     - 0
     - +0.063 (repair stage)
     - not recorded
     - not recorded
     - not recorded
   * - 37
     - openings 56 um wide
     - final report, stopped (VSS rails of four openings cut off)
     - +0.938 (repair stage)
     - 0
     - +0.059 (repair stage)
     - not recorded
     - not recorded
     - not recorded
   * - 38
     - soft core-edge strips with rows and taps again
     - GDS, whole sign-off (electrical fails)
     - +1.114
     - 0
     - +0.087
     - 8
     - 0
     - 400,684
   * - 39
     - every trunk net of at most three drivers
     - GDS, electrical and power checks
     - +0.881 (repair stage)
     - 0
     - +0.076 (repair stage)
     - not recorded
     - not recorded
     - not recorded
   * - 40
     - as run 38, trunk rule of double spacing only
     - GDS, electrical check (fails)
     - +0.519 (repair stage)
     - 0
     - +0.045 (repair stage)
     - not recorded
     - not recorded
     - not recorded
   * - 41
     - as run 40, trunk nets of at most four drivers
     - GDS
     - +0.839 (repair stage)
     - 0
     - +0.076 (repair stage)
     - not recorded
     - not recorded
     - not recorded
   * - 42
     - near trunk nets of at most six drivers, far ones of at most two, trunk rule of double spacing only
     - GDS, whole sign-off
     - +0.937
     - 0
     - +0.084
     - 13 tracks on 11 gcell edges
     - 0
     - 401,830
   * - 43
     - revision ``tsc_eco`` by the late change on run 42
     - GDS, whole sign-off
     - +0.937
     - 0
     - +0.084
     - not reported
     - 0
     - 402,340
   * - 44
     - spare stage, 43 groups of 726 cells on a 280 um grid and at the control units
     - GDS, whole sign-off
     - +1.128
     - 0
     - +0.044
     - not read
     - 0
     - 406,327
   * - 45
     - LMS unit's own grid of groups (120 um squares of 60 LMS cells), 1,044 spare cells
     - GDS, repair report; power
     - +1.056 (repair)
     - not read
     - +0.066 (repair)
     - 14 tracks, 14 edges
     - not read
     - not read
   * - 46
     - LMS grid of squares of 100 cells, 931 spare cells
     - GDS, repair report
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 47
     - groups at the trial's sites, 791 spare cells; repair pulls in late branches
     - GDS, repair report; power
     - +0.884 (repair)
     - not read
     - +0.078 (repair)
     - 8 tracks, 8 edges
     - not read
     - not read
   * - 48
     - balance window 0.1 ns above the latest sink (48a), and trunk loads 4 (48b)
     - GDS, repair report; power
     - +0.805, +0.541 (repair)
     - not read
     - +0.086, +0.095 (repair)
     - 8 tracks, 8 edges
     - not read
     - not read
   * - 49
     - spare flops behind a tied-off clock gate of their group
     - clock balance failed
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 50
     - balance window 0.15 ns above the latest sink, 818 spare cells
     - GDS, repair report; power
     - +1.069 (repair)
     - not read
     - +0.073 (repair)
     - 6 tracks, 6 edges
     - not read
     - not read
   * - 51
     - first spare base (commit 8649d56), 49 groups of 847 cells; ``tsc``
     - GDS, whole sign-off (``--record``)
     - +0.597
     - 0
     - +0.092
     - not read
     - 0
     - 406,004
   * - 52
     - ``tsc_m1`` of run 51: 40 spares, 71 nets routed again
     - whole sign-off (``--record``)
     - +0.597
     - 0
     - +0.093
     - not read
     - 0
     - 406,004
   * - 53
     - ``tsc_eco`` on ``tsc_m1`` of run 52
     - whole sign-off (``--record``)
     - +0.597
     - 0
     - +0.093
     - not read
     - 0
     - not read
   * - 54
     - cover pass on the final global placement, soft strips closed; 74 groups of 1,229 cells
     - GDS, repair report; spare check
     - +1.021 (repair)
     - not read
     - +0.100 (repair)
     - 6 tracks, 6 edges
     - not read
     - not read
   * - 55
     - cover pass with every soft blockage open
     - GDS, whole sign-off of ``tsc``
     - +1.015
     - 0
     - +0.090
     - 6 tracks, 6 edges
     - 0
     - 401,565
   * - 56
     - cover pass with only the edge strips open; patch with a NOR2 read gate and split buffers by their gate
     - GDS, whole sign-off of the three revisions (``--record``)
     - +1.182 (``tsc``), +0.665 (``tsc_m1``), +0.663 (``tsc_eco``)
     - 0
     - +0.104
     - 10 tracks, 10 edges
     - 0
     - 401,676
   * - 57
     - clean checkout of commit 7bec09d beside the lock, ``make signoff SIGNOFF_FLAGS=--release``
     - GDS, whole sign-off of the three revisions (``--release``), own checks
     - +1.182 (``tsc``), +0.665 (``tsc_m1``), +0.663 (``tsc_eco``)
     - 0
     - +0.104
     - 10 tracks, 10 edges
     - 0
     - 401,676

Runs 1 to 3 and 5 use the flow's final report or sign-off timing runs on their
own builds. Run 4 is the build read by the first whole sign-off run (record *First
whole sign-off run*), and run 25 the final build (record *Sign-off of the
final build*). Runs 6 to 16 were clock-tree experiments whose figures are in
the record *Clock tree of clk*. The records *Clock tree of clk*, *Global-route
congestion* and *First synthesis and the choice of TAPS* give the causes and
fixes. Runs 26 to 28 give the slack that the ECO stage's report
(``build/tsc/eco.txt``) reads after its changes on extracted wires, and the
overflow at the end of the global-route stage; run 29 is the build read by
the record *Sign-off after the ECO stage*, whose figures come from that
sign-off run. The own clock check read 0.686 ns of skew at ss on run 27, over
the limit, and 0.543 ns on run 29. Run 30 is the build read by the record
*Closure of the base under the new limits*, and run 31 the revision of the
record *Late change: revision tsc_eco*; both figures come from their sign-off
runs. The incremental global route of run 31 reports no overflow figure and
stored no congestion markers; its detailed routing ended with 0 violations. The clean-checkout runs of ``make signoff`` named in those records
rebuilt runs 30 and 31 and gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 6 26 12 10 8 9 10 7 12

   * - Run
     - What changed
     - Stage
     - WNS (ns)
     - TNS
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 58
     - ``tsc_100``: synthesis at the 10 ns clk with high effort
     - placement (ideal clocks)
     - -1.081
     - -8.888
     - +0.057
     - not read
     - not read
     - not read
   * - 59
     - synthesis with 1.0 ns of clk setup uncertainty
     - placement: stopped in the scan stitch (7 flops known after reset)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 60
     - a gate for each synchronous reset as the RTL writes it
     - GDS; sign-off slack, power, clocks, electrical, frozen
     - +0.179
     - 0
     - +0.094
     - not read
     - not read
     - not read
   * - 61
     - the same uncertainty given as a Tcl command after the SDC (another netlist of the same cells)
     - GDS; sign-off slack, power, clocks, electrical, frozen
     - +0.152
     - 0
     - +0.085
     - not read
     - not read
     - not read
   * - 62
     - balance window 0.10 ns above the latest sink
     - GDS, repair report
     - +0.366 (repair)
     - not read
     - +0.097 (repair)
     - not read
     - not read
     - not read
   * - 63
     - spine-driver pre-balance ahead of the leaf balance; the grade of release 1.3
     - GDS, whole sign-off (``--record``)
     - +0.368
     - 0
     - +0.081
     - 60 tracks, 60 edges
     - 0
     - not read
   * - 64
     - spare patch sites at the grade's own patch points
     - GDS, repair report; patch trial
     - +0.110 (repair)
     - not read
     - +0.050 (repair)
     - not read
     - not read
     - not read
   * - 66
     - useful skew: the response FIFO's five leaf drivers delayed by 0.17 ns (trial)
     - GDS, repair report; patch-point check
     - +0.363 (repair)
     - not read
     - +0.062 (repair)
     - not read
     - not read
     - not read
   * - 67
     - margin repair on the response bit; cover pass measures cells over macros at their edge, groups allowed in channels
     - GDS, sign-off to the electrical check (trunk slew 0.815 ns)
     - +0.356
     - not read
     - +0.050 (repair)
     - not read
     - 0
     - not read
   * - 68
     - one spine driver for each far trunk buffer (trial)
     - GDS, repair report (clk port slew 0.741 ns)
     - +0.369 (repair)
     - not read
     - +0.067 (repair)
     - not read
     - not read
     - not read
   * - 69
     - far trunks by side of the history SRAM (trial)
     - GDS, whole sign-off; own floorplan check fails (logic spares in a channel)
     - +0.468
     - 0
     - +0.074
     - 155 tracks, 155 edges
     - 0
     - not read
   * - 70
     - a spare group in a channel holds buffers and inverters only; the grade of this record
     - GDS, whole sign-off (``--record``)
     - +0.208
     - 0
     - +0.084
     - 238 tracks, 235 edges
     - 0
     - not read
   * - 71
     - clean-checkout ``make signoff SIGNOFF_FLAGS=--release`` of commit ed5666f; three sign-off runs ended by the out-of-memory killer and run again
     - GDS of all four, whole sign-off (``--release``)
     - +0.208 (``tsc_100``)
     - 0
     - +0.084 (``tsc_100``)
     - as run 70
     - 0
     - not read
   * - 72
     - on a copy of run 70, the post-route pull takes out the fastest balance cell in front of a late driver (trial, not kept)
     - GDS, repair report (31 clock pins over 0.14 ns at tt, spread 0.601 ns)
     - +0.182 (repair)
     - not read
     - +0.056 (repair)
     - as run 70
     - not read
     - not read
   * - 73
     - clean-checkout ``make signoff SIGNOFF_FLAGS=--release`` of commit 6c4fcd0 (the mended bench), two sign-off runs at a time, 196 minutes
     - GDS of all four, whole sign-off (``--release``)
     - +0.208 (``tsc_100``)
     - 0
     - +0.084 (``tsc_100``)
     - as run 70
     - 0
     - not read
   * - 74
     - bandwidth error E(k) - E(0) (first mend), ``tsc``
     - GDS, repair report
     - +0.389 (repair)
     - 0
     - +0.081 (repair)
     - not read
     - 0
     - not read
   * - 75
     - error 12 E(k) - T - 4 E(0) as an adder before each comparison, outline still computed from the netlist
     - detailed placement stopped (the die grew past the frozen outline's rows)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 76
     - as run 75 with the outline of release 1.3 frozen
     - GDS, sign-off ``--only slack,electrical,power,clocks`` (80.64 mW, over the goal)
     - +1.209
     - 0
     - +0.107
     - not read
     - 0
     - not read
   * - 77
     - the comparisons isolated outside block end, each bandwidth condition one sum; ``tsc`` and ``tsc_100``
     - GDS, sign-off ``--only slack,electrical,power,clocks`` (78.46 mW; the patch found no cut on channels 3 to 7)
     - +1.036
     - 0
     - +0.059
     - not read
     - 0
     - not read
   * - 78
     - the rise and fall conditions as the error's and its negation's signs; ``tsc`` and ``tsc_100``
     - GDS, sign-off ``--only slack,electrical,power,clocks`` (``tsc`` 78.01 mW; ``tsc_100`` 96.66 mW, one clock pin at 0.7526 ns of slew)
     - +1.248; +0.551 (``tsc_100``)
     - 0
     - +0.097; +0.072
     - not read
     - 0
     - not read
   * - 79
     - the rise and fall conditions kept as nets
     - GDS of ``tsc``, ``tsc_m1`` paths (-0.413 ns through the patch, 16 slew pins)
     - +1.038 (repair)
     - 0
     - +0.053 (repair)
     - not read
     - 0
     - not read
   * - 80
     - spare patch sites by query at the estimate registers and the engine (three LMS sites), the patch's repeaters split where needed, chain of 200 um
     - GDS of all four; ``tsc`` whole sign-off (``--record``, SIGNOFF PASS), ``tsc_m1`` failing on 8 slew pins; then the floorplan check: 46.03% of the core
     - +0.833
     - 0
     - +0.072
     - not read
     - 0
     - 420,147
   * - 81
     - seven LMS patch sites (trial, not kept)
     - GDS, ``tsc_m1`` paths (-0.217 ns through the patch, 14 slew pins)
     - +1.070 (repair)
     - 0
     - +0.028 (repair)
     - not read
     - 0
     - not read
   * - 82
     - one four-term sum for each bandwidth error (trial)
     - placement, floorplan check: 46.01% of the core
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 83
     - the skew comparisons read the sums without isolation
     - GDS; floorplan check 46.00%; sign-off: two spine driver inputs at 0.770 and 0.765 ns of slew
     - +1.006 (repair)
     - 0
     - +0.039 (repair)
     - not read
     - 0
     - not read
   * - 84
     - spine drivers take their trunks by bearing
     - GDS, sign-off ``--only electrical`` (0.800 and 0.791 ns of slew on one far trunk)
     - +1.117 (repair)
     - 0
     - +0.010 (repair)
     - not read
     - 0
     - not read
   * - 85
     - one driver a far trunk (trial, not kept)
     - GDS, repair report (15 trunk inputs over 0.72 ns on the port net)
     - +1.098 (repair)
     - 0
     - +0.056 (repair)
     - not read
     - 0
     - not read
   * - 86
     - a repeater halfway along each far trunk; the layouts of the README
     - GDS of all four, whole sign-off (``--record``)
     - see the README
     - 0
     - see the README
     - not read
     - 0
     - see the README
   * - 87
     - the bandwidth error weighs the neighbours by the band (first form: 12 F, band from the previous block, errors in the block-end cycle)
     - GDS; floorplan check 46.72% of the core; 1,499 delay cells
     - +0.815 (repair)
     - 0
     - +0.065 (repair)
     - not read
     - 0
     - not read
   * - 88
     - the update reads the snapshot two cycles after block end (two-cycle constraint), 16/8 weights, low band alone
     - GDS; own clock check 3.707 ns of insertion at ss; sign-off ``--only slack,electrical,power,clocks`` (power did not run: the bench's model was not yet changed)
     - +1.246
     - 0
     - +0.081
     - not read
     - 0
     - not read
   * - 89
     - trial: a root buffer beside the clk pin, far trunks of one driver, far spine drivers of three spine buffers and far spine buffers of eight loads (not kept as a build)
     - GDS; own clock check 3.424 / 0.533 ns at ss; 1,372 delay cells
     - +0.887 (repair)
     - 0
     - +0.050 (repair)
     - not read
     - 0
     - not read
   * - 90
     - the correlator's X3 stage gone, the tree of run 89, the spine-driver pre-balance in the base
     - GDS; own clock check 3.507 / 0.569 ns; floorplan check 45.91%; 889 delay cells
     - +0.891 (repair)
     - 0
     - +0.077 (repair)
     - not read
     - 0
     - not read
   * - 91
     - trial: the tool's own option that sizes cells of failing paths alone in the CTS and global-route repairs (not kept)
     - GDS
     - +0.172 (repair)
     - 0
     - +0.081 (repair)
     - not read
     - 0
     - not read
   * - 92
     - the first carry-save row of the FIR lanes before M1
     - GDS; floorplan check 45.69%; own clock check 3.441 / 0.528 ns; spare reach 390.5 um
     - +1.118 (repair)
     - 0
     - +0.080 (repair)
     - not read
     - 0
     - not read
   * - 93
     - the spare cover pass covers the macro channels
     - GDS; spare reach 229.9 um; floorplan check fails on two a22oi_4 in the strip under the history SRAM
     - not read
     - 0
     - not read
     - not read
     - 0
     - not read
   * - 94
     - the high band again; cells moved out of the strip before the first legalization
     - GDS; own clock check 3.532 / 0.663 ns (fails)
     - +0.970 (repair)
     - 0
     - +0.078 (repair)
     - not read
     - 0
     - not read
   * - 95
     - the balance window 0.4 ns wide and 50 ps above the latest sink, on the placement of run 94
     - GDS; own clock check 3.455 / 0.541 ns
     - +0.692 (repair)
     - 0
     - +0.052 (repair)
     - not read
     - 0
     - not read
   * - 96
     - the strip under the history SRAM closed for the first legalization; the bands only with MU_BW below 0x800
     - GDS; own clock check 3.262 / 0.700 ns (a gate's pin 0.447 ns before its registers)
     - +1.107 (repair)
     - 0
     - +0.034 (repair)
     - not read
     - 0
     - not read
   * - 97
     - wide gates balanced with their registers up to 0.12 ns past the window's top
     - GDS; own clock check 3.331 / 0.534 ns
     - +0.986 (repair)
     - 0
     - +0.050 (repair)
     - not read
     - 0
     - not read
   * - 98
     - MU_BW taken at block end for the bands; the layouts of the README (all four, ``tsc_m1`` and ``tsc_eco`` on this ``tsc``)
     - GDS; own clock checks 3.429 / 0.564 ns (``tsc``) and 3.402 / 0.564 ns (``tsc_100``); floorplan checks 45.77% and 45.88%; spare reach 334.9 um (fails); ``tsc_m1`` patch paths +0.155 ns, 6 pins over the slew limit
     - +1.085 (repair); +0.037 (``tsc_100``, repair)
     - 0
     - +0.020 (repair)
     - not read
     - 0
     - not read
   * - 98b
     - each macro channel covered at points 100 um apart, and a group within 30 um of a channel's soft strip a channel group (commit 576759d); the layouts of commit c556f97, rebuilt by its clean checkout
     - GDS; own clock checks 3.283 / 0.536 ns (``tsc``) and 3.497 / 0.562 ns (``tsc_100``); spare cells within 238.4 um, a group's flops 147.2 um from a clk register (fails); ``tsc_m1`` patch paths +0.365 ns, 8 pins over the slew limit; routed equivalence INCONCLUSIVE (8 dead M1 registers of the FIR lanes); sign-off of ``tsc``, stopped after 27 checks: 4 pins over the slew limit (``input390/X`` 0.798 ns)
     - +0.989 (repair)
     - 0
     - +0.089 (repair)
     - not read
     - 0
     - not read
   * - 99a
     - patch groups by the gates of the bandwidth conditions; flops only with four clk registers within 102 um; a far repeater judged again
     - GDS; own clock check 3.329 / 0.547 ns; a read-data inverter 333.8 um from every group (fails); spare flops within 83.3 um; ``tsc_m1`` patch paths +0.330 ns, 4 pins over the slew limit (a repeater 1,020 um from its buffer, and channel 1's fall condition 0.84 ns)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 99b
     - the cover pass adds patch groups within 40 um of the conditions' gates; a repeater within three quarters of the way from either end
     - GDS; ``tsc_m1`` patch paths +0.237 ns, no pin over the slew limit
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 99
     - a group centred on a channel's hard part a channel group; the FIR lanes' dead M1 bit taken out of the RTL (the netlist is unchanged); the layouts of the README, all four
     - GDS; own clock checks 3.471 / 0.541 ns (``tsc``) and 3.323 / 0.542 ns (``tsc_100``); floorplan checks 45.77% and 45.88%; spare cells within 249.3 um and 257.7 um, spare flops within 82.5 and 81.1 um; ``tsc_m1`` patch paths +0.485 ns, hold +0.209 ns, no pin over the slew limit; late change 137 cells of 1,261; routed equivalence of ``tsc`` EQUIVALENT
     - +1.023 (repair); +0.140 (``tsc_100``, repair)
     - 0
     - +0.059 (repair); +0.013 (``tsc_100``, repair)
     - 28 tracks (first route)
     - 0
     - not read
   * - 100
     - the band from the correlation of adjacent slope differences (the new sum P); output ports on drive 2 or more after routing; a spine driver over 0.35 ns of slew sized up; the metal-only patch passes over a spare at a tie-net short; the layouts of the README, all four, in the main build
     - GDS; own clock checks 3.434 / 0.541 ns (``tsc``) and 3.333 / 0.529 ns (``tsc_100``); floorplan checks 45.85% and 45.94%; spare cells within 232.1 um and 269.2 um, spare flops within 63.1 and 91.4 um; ``tsc_m1`` patch paths +0.976 ns, hold +0.250 ns, no pin over the slew limit; late change 141 cells of 1,236; views check fails at ss (``scan_out[1]``, 10.3 ps); sign-off passes every check but ``record`` on all four
     - +0.733 (repair); +0.139 (``tsc_100``, repair)
     - 0
     - +0.018 (repair); +0.092 (``tsc_100``, repair)
     - 22 tracks (first route)
     - 0
     - not read
   * - 101
     - the clean-checkout ``make signoff SIGNOFF_FLAGS=--release`` of commit 3e95569; layouts equal to run 100's
     - GDS; SIGNOFF PASS on all four with the release bars; own checks as run 100, the views check failing at ss
     - +0.912 (sign-off); +0.180 (``tsc_100``, sign-off)
     - 0
     - +0.067 (sign-off); +0.099 (``tsc_100``, sign-off)
     - 22 tracks (first route)
     - 0
     - not read

Runs 32 to 43 belong to the power work of the records *Power of release 1.0
and its recovery* and *Power recovery*, which name them by letter. Their WNS
and hold figures come from the post-route repair stage's report where so
marked, and from the sign-off runs for runs 38, 42 and 43; runs 32 to 37 and
39 to 41 were read for power, slew or clock figures only, and their other
reports were overwritten by the next run. Run 42 is the build of Release 1.1
and run 43 its late change; the clean-checkout run of ``make signoff`` named
in the README rebuilt them.

Runs 44 to 56 belong to the record *Spare cells and the metal-only
revision*. Figures marked "repair" come from the post-route repair stage's
report; the others from the sign-off runs named there. Run 56 is the build of
release 1.2; run 57, the clean-checkout run of ``make signoff`` named in the
README, rebuilt it with the same DEF files and figures.

Runs 58 to 64 belong to the record *The 100 MHz speed grade* and build
``tsc_100`` (``make CONFIG=tsc_100``). Run 58's figures are those of the
placement check at ideal clocks; figures marked "repair" come from the
post-route repair stage's report; the others from the sign-off runs named
there. Run 63 is the build of the grade in the first release 1.3 run; run 65
is that clean-checkout run of ``make signoff``, and run 66 a trial after it
that was not kept. Runs 67 to 70 belong to the section *Margins closed after
the release run* of the same record; runs 68 and 69 were built in a folder of
their own (``make CONFIG=tsc_100 BUILD=build/tsc_100_t1``). Run 70 is the
grade of release 1.3, and run 71 an earlier clean-checkout run of release 1.3,
which rebuilt its DEF. Run 72 belongs to the section *Clock delay cells of the
grade* of the same record. Run 73 is the clean-checkout run of release 1.3
named in the README, on the bench of the record *The bench at other clock
ratios*; it rebuilt the DEF of run 70 and the released layouts of release
1.2.

Runs 74 to 86 belong to the record *The bandwidth rule and power-up reset*.
Figures marked "repair" come from the post-route repair stage's report, the
others from the sign-off runs named. Run 86 is the build that the README's
figures come from.

Runs 87 to 98 belong to the record *The bandwidth loop on low tones, and the
new layout*. Figures marked "repair" come from the post-route repair stage's
report, the others from the sign-off runs and own checks named. Runs 89 and 91
were built in folders of their own and not kept. Run 98 is the build that the
README's figures come from, and the clean-checkout run of ``make signoff``
named there rebuilt it.

Runs 98b to 99 belong to the record *Spare cells by the bandwidth conditions,
and the layout signed off*. Figures marked "repair" come from the post-route
repair stage's report, the others from the sign-off runs and own checks named.
Runs 99a and 99b were built in the main build folder and overwritten. Run 99
is the build that the README's figures come from.
