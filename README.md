# TSC: timing-skew and bandwidth-mismatch calibrator

TSC is the only calibrator in the digital back end of a 12-bit, 600 MS/s
eight-way time-interleaved digitizer. Each cycle of its 75 MHz clock it takes
one frame of eight sub-ADC samples, corrects every channel with a three-tap
fractional-delay FIR whose taps come from a table SRAM of that channel, and
returns the corrected frame six cycles later. A background sign-LMS loop
measures adjacent-channel correlations and slope-difference energies of the
corrected stream over blocks of 4,096 frames, steps one skew and one bandwidth
estimate per channel, and fetches new taps. A chip controller loads the tables
and reads back estimates and a 32-block history over an 8-bit link on its own
clock. The block is built on sky130hd as one flat hard block with nine SRAMs.

![Placed and routed tsc: table SRAMs in the north and south rows, history SRAM in the middle band](doc/tsc_layout.png)

## Targets and results

Figures from the whole sign-off run on the routed build of commit 5161148 (run
29 in the table of runs, record *Sign-off after the ECO stage*; verdict
`SIGNOFF PASS`, 29 checks passed), and from the own checks on the same build.
`make signoff` from a clean checkout of commit e745566 rebuilt the block to
GDS in 38 minutes and gave the same figures: `SIGNOFF PASS`, 30 checks passed
(the record check too, against `runs/signoff.csv`), and every own check and
fault case as listed below. SRAM timing and power rest on the kit's
typical-only views and are estimates.

| Target | Limit | Measured | |
|---|---|---|---|
| Main clock at ss 1.60 V 100 C, func | 13.33 ns | setup slack +1.263 ns | met |
| Scan shift at 25 MHz, ss | 40 ns | setup slack +3.137 ns | met |
| Hold at ff, both modes | 0 ns slack, 50 ps uncertainty | +0.081 ns | met |
| Configuration clock, asynchronous | 20 ns, crossings bounded at 10 ns | constrained and crossings pass | met |
| Port budgets (5.3, 6.0, 8.0 ns, scan 5.3 and 10 ns) | SDC no easier than the limits | sdc check passes | met |
| Clock insertion delay, every clk sink, every corner | at most 3.5 ns (aim 3.3 at ss) | 3.317 ns at ss, 1.828 tt, 1.199 ff | met; 17 ps over the aim at ss |
| Clock skew, registers, gates and SRAM pins | at most 0.6 ns | 0.543 ns at ss, 0.285 tt, 0.187 ff | met |
| Port-register skew (sign-off) | 0.5 ns at ss | 0.255 ns | met |
| Clock-pin slew at tt (sign-off) | 150 ps | 129.9 ps | met |
| Data slew (SDC design limit) | 0.75 ns | 0 pins over at any corner | met |
| Global-route overflow before detailed routing | none | 0 (1 edge one track over after the first route, cleared by the stage's later routes) | met |
| Outline | rectangle 1.6:1, long side west-east, frozen at RTL freeze (die 4,677,000 to 4,686,500 um2) | 2736.94 by 1710.59 um, 1.600:1, 4,681,782 um2 | met |
| Starting utilization | 45% | 45.73% at the floorplan | met |
| Pin edges per interface | as specified | floorplan check passes | met |
| Signal layers, grid layer | met1 to met4, met5 | routing and floorplan checks pass | met |
| Static IR drop per rail, 3 mW per SRAM | 3% | 0.199% (3.58 mV) on VDD, 0.184% on VSS | met |
| Latency, sample in to corrected out | at most 6 cycles | 6 | met |
| Block end to new taps | at most 8 cycles | 5 | met |
| Throughput | 1 frame per cycle | 1.0 | met |
| Macro area (nine SRAMs) | 1,810,000 to 1,810,500 um2 | 1,810,239 um2 | met |
| Cells | planned 25,000 (24,690 at RTL freeze, from the first-synthesis record), limit 50,000 | 24,690 synthesized (24,681 by sign-off's count); 401,630 um2 of placed cells with taps, tree, delay cells and repair | met |
| DRC, LVS, antennas, router | no violation | 0, pass, 0, 0 | met |
| Coverage | 90% lines and branches | 100% and 99.5% | met |
| Mutants | 85% of all, 70% in control | 93.3% and 100% | met |
| Power, workload at tt | reported | 109.8 mW | |
| ECO revision (6.9 ns and north-edge 6.7 ns outputs) | both revisions meet every target | not started | open |

## Status

The block `tsc` is **signed off**: `signoff run signoff/tsc.toml` on the build
of commit 5161148 gave `SIGNOFF PASS` with nothing pending, in the func and
shift modes at the slow, typical and fast corners, and the own checks (clock
insertion and skew at every corner, scan shift through all 16 chains,
four-state reset, floorplan and scan targets) pass on the same build, each
with a fault case that fails as it must. Closed: the specification and review,
the reference model and testbench, coverage and mutants, the RTL at full size,
equivalence and RTL matching of the routed netlist, crossings and structure,
slack in both modes at every corner, constraints, placement, the grid, global
routing without overflow, detailed routing, antennas, power, IR drop, DRC and
LVS, clock-pin and data slew after the post-route repair stage, the goals, and the own checks.

Open:

- the ECO revision `tsc_eco` is not started;

Known weaknesses, from the sign-off run's notes: SRAM paths and power are
estimates on typical-only views; nets with a non-default rule (the clock trunk
and spine drivers) were checked against the LEF's spacing, not the rule's; in
the RTL match 64 of 15,756 compare points rest on 20,000 random cycles and are
not proved; two mutants survive (`rtl/tsc_correction.sv` line 68,
`rtl/tsc_lms.sv` line 161). Ten tap-fetch clock-gate copies stay up to 31 ps
under the post-route repair stage's skew window.

Coverage leaves one branch uncovered, written down here in place of a test:
the implicit else of `CLEAR: if (!clk_reset_pending)` in `rtl/tsc_cfg_link.sv`
line 92, where the flush handshake waits in CLEAR because the clk-side reset
is still pending after the flush was acknowledged. The bench never holds the
clk-side reset that long; no test for it was written, and whether any input
sequence at the ports reaches it was not analysed.

The flow ends in a post-route repair stage on the routed database (`make repair`,
`flow/post_route_repair.tcl`): it upsizes the drivers of clock pins over 0.14 ns at tt,
puts delay cells in front of clk leaf drivers whose sinks start more than
0.5 ns under the latest one at ss on extracted wires, and repairs data nets
over 0.72 ns at ss, then routes the changes incrementally; its report is
`build/tsc/repair.txt`.

**RTL freeze** is at commit dc32167, the last change to `rtl/`. The
synthesized standard cells take 256,709 um2 (24,690 cells), which with the
1,810,239 um2 of macros at 45% and 1.6:1 gives a die of 2736.94 by 1710.59 um
(4.682 mm2) and a core of 2716.76 by 1689.12 um (4.589 mm2). From here on an
RTL change needs a reason from a report, a review or a failing test, recorded
in `runs/`. No RTL change was made after the freeze. The design is one flat
level, so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `tsc` |
| `tb/` | reference model and self-checking testbench |
| `tests/` | fault cases of the own checks, scan shift and four-state benches |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts, flow settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks (floorplan and scan targets, clock latency and skew) |
| `signoff/` | sign-off configuration, locked limits, open items (`signoff/pending`) |
| `doc/` | the specification, the interface note, the integration notes and the review table |
| `runs/` | table of runs and the records of the runs that decided something |

## Building and testing

The tools that the project needs are on the build machine: the sign-off
command `signoff`, the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD and OpenROAD-flow-scripts, Yosys,
Verilator, KLayout, Magic and Netgen, and the sky130A PDK with its SRAM macros.

- `make ci` is the test command. It runs the sign-off's lock, design, bench,
  mutant and coverage checks, the flow through global placement with its
  checks (unconstrained endpoints, unmatched constraints, macro legality,
  supply connections), the equivalence check of the placed netlist against the
  RTL, the early sign-off run on the placed DEF, and the floorplan and scan
  target check. `.ci/run` installs what it needs and calls it.
- `make gds` runs the whole flow to the routed database and GDS, through
  the post-route repair stage on the routed database (`make repair` stops after it), and
  `make views` writes the hand-off views (LEF, Liberty and SPEF per corner,
  netlist, SDC, GDS) to `build/tsc/views_out`.
- `make checks` runs the own checks on the routed design: clock insertion
  delay and skew at every corner, scan shift through every chain, the
  four-state reset simulation, and the floorplan check, each with a fault case
  that must fail.
- `make signoff` rebuilds from a clean checkout to GDS and runs `signoff` on
  `signoff/tsc.toml` and the own checks.

`build/` holds every result and is never committed.
