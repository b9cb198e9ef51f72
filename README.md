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

TSC is delivered in two revisions of the same module, both signed off:

- `tsc`, the base, with the corrected samples (`cor_out_*`) due 5.3 ns and the
  pass-through output (`pt_out_data`) due 6.0 ns on the east edge;
- `tsc_eco`, the late change for the top level's next floorplan, made by the
  scripts in `eco/` on the routed database of `tsc`: `cor_out_*` due 6.9 ns,
  and the 128 `pt_out_data` pins moved to the north edge above the north-east
  region, due 6.7 ns. Its RTL is that of `tsc`; 23 buffers were added and 106
  drivers resized on the moved nets, with the clock tree frozen.

![Placed and routed tsc: table SRAMs in the north and south rows, history SRAM in the middle band](doc/tsc_layout.png)

No separate picture of `tsc_eco` is committed. The same picture script
(`make picture`, macros and cells without pins or wires) run on
`build/tsc_eco/final.def` drew a picture that reads the same as this one:
the revision differs only in 128 pins on a 117 um stretch of the north edge
and 23 buffers. A picture that marks the moved nets was tried and not made,
since the picture step could not select nets in an offscreen session.

## Release 1.0

**Release 1.0 is commit e10a23d.** `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of that commit rebuilt both revisions from the RTL to
GDS and their views, ran `signoff run --release` on both configurations and
the own checks of both, in 28 minutes:

    SIGNOFF PASS tsc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tsc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

(`lock` is not applicable in a checkout that has no locked limits beside it;
the project's copy of the limits matches the lock, in the `--record` runs on
the same flow inputs.) Later commits change only documents. The figures below
are those of that run, which equal those of runs 30 and 31 in the table of runs
(`runs/runs.rst`), recorded with `--record` in `runs/signoff.csv`. SRAM timing
and power rest on the kit's typical-only views and are estimates.

## Targets and results

| Target | Limit | `tsc` | `tsc_eco` | |
|---|---|---|---|---|
| Main clock at ss 1.60 V 100 C, func | 13.33 ns | setup slack +1.263 ns | +1.263 ns | met |
| Scan shift at 25 MHz, ss | 40 ns | setup slack +3.137 ns | +3.137 ns | met |
| Hold at ff, both modes | 0 ns slack, 50 ps uncertainty | +0.081 ns | +0.081 ns | met |
| Configuration clock, asynchronous | 20 ns, crossings bounded at 10 ns | constrained and crossings pass | the same | met |
| `cor_out_*` output budget, func | 5.3 ns (`tsc`), 6.9 ns (`tsc_eco`) | sdc check passes | sdc check passes; worst output +3.206 ns at `cor_out_data[3]` | met |
| `pt_out_data` output budget and edge, func | 6.0 ns east (`tsc`), 6.7 ns north (`tsc_eco`) | sdc and floorplan checks pass | sdc and floorplan checks pass; +2.864 ns by the paths script | met |
| Other port budgets (5.3, 6.0, 8.0 ns; shift 10 ns) | SDC no easier than the limits | sdc check passes | the same | met |
| Clock insertion delay, every clk sink, every corner | at most 3.5 ns (aim 3.3 at ss) | 3.317 ns at ss, 1.828 tt, 1.199 ff | the same | met; 17 ps over the aim at ss |
| Clock skew, registers, gates and SRAM pins | at most 0.6 ns | 0.543 ns at ss, 0.285 tt, 0.187 ff | 0.543, 0.285, 0.188 | met |
| Port-register skew (sign-off) | 0.5 ns at ss | 0.255 ns | 0.255 ns | met |
| Clock-pin slew at tt (sign-off) | 150 ps | 129.9 ps | 129.9 ps | met |
| Frozen clock tree, outline, pins, logic | no change but the 128 `pt_out_data` pins | (start of the change) | 0 changes | met |
| Changed cells of the late change | at most 3% of 37,270 standard cells (1,118) | | 150 (23 added, 106 resized, 21 of them moved) | met |
| Flops added by the late change | none | | 5,002 registers, as the base | met |
| Outline | rectangle 1.6:1, long side west-east, frozen at RTL freeze (die 4,677,000 to 4,686,500 um2) | 2736.94 by 1710.59 um, 4,681,782 um2 | the same | met |
| Starting utilization | 45% | 45.73% at the floorplan | | met |
| Pin edges per interface | as specified | floorplan check passes | floorplan check with `pt_out_data` north passes | met |
| Signal layers, grid layer | met1 to met4, met5 | routing and floorplan checks pass | the same | met |
| Static IR drop per rail, 3 mW per SRAM | 3% | 0.199% (3.58 mV) VDD, 0.184% VSS | 0.199% (3.59 mV) VDD, 0.185% VSS | met |
| Latency, sample in to corrected out | at most 6 cycles | 6 | 6 | met |
| Block end to new taps | at most 8 cycles | 5 | 5 | met |
| Throughput | 1 frame per cycle | 1.0 | 1.0 | met |
| Macro area (nine SRAMs) | 1,810,000 to 1,810,500 um2 | 1,810,239 um2 | the same | met |
| Cells | planned 25,000 (24,690 at RTL freeze, from the first-synthesis record), limit 50,000 | 24,690 synthesized (24,663 by sign-off's count, buffers and ties aside); 401,630 um2 placed | 402,236 um2 placed | met |
| Equivalence with the RTL | proved | sign-off equiv and rtl pass; routed netlist proved register by register | the same | met |
| DRC, LVS, antennas, router | no violation | 0, pass, 0, 0 | 0, pass, 0, 0 | met |
| Coverage | 90% lines and branches | 100% (459 of 459) and 100% (203 of 203) | the same RTL | met |
| Mutants | 85% of all, 70% in control | 93.3% (28 of 30) and 100% (20 of 20) | the same RTL | met |
| Power, workload at tt | reported | 109.8 mW | 110.5 mW | |

## Status

Both revisions are **signed off**: `signoff run --release` gave `SIGNOFF
PASS` on `signoff/tsc.toml` and on `signoff/tsc_eco.toml`, with nothing
pending, in the func and shift modes at the slow, typical and fast corners,
and the own checks pass on both, each with a fault case that fails as it
must.

Closed: the specification and review, the reference model and testbench,
coverage and mutants, the RTL at full size, equivalence and RTL matching of
the routed netlists, crossings and structure, slack in both modes at every
corner, constraints, placement, the grid, global routing without overflow,
detailed routing, antennas, power, IR drop, DRC and LVS, clock-pin and data
slew after the post-route repair stage, the goals including the frozen die
area, the late change `tsc_eco` with its frozen-tree and cell-count limits,
the hand-off views of both revisions, and the own checks.

Open: nothing is pending. The items below are known weaknesses, not misses.

- SRAM paths, power and IR drop are estimates on the kit's typical-only
  views (notes of the slack and power checks in the sign-off runs of runs 30
  and 31).
- Nets with a non-default rule (the clock trunk and spine drivers) were held
  to the LEF's spacing, not to the rule's (note of the routing check, runs 30
  and 31).
- In sign-off's RTL match, 64 of 15,756 compare points rest on 20,000 random
  cycles and are not proved (note of the rtl check, runs 30 and 31); the
  routed netlists are proved equal to the RTL by the project's own equivalence
  check, under its stated assumptions (scan enable held at 0, clock gate
  copies taken to power up alike, no glitch check).
- Nine tap-fetch clock-gate copies stay 0 to 31 ps under the post-route
  repair stage's skew window (its report, run 30); the skew limit is met.
  Clock insertion at ss is 17 ps over the 3.3 ns aim (own clock check, runs
  30 and 31).
- The hand-off views were compared with flat timing of the block only at ss
  and ff and only on the data ports that the record *Hand-off views of both
  revisions* lists; the tt models, the `cfg_*` and `scan_*` ports, the effect
  of the clock-crossing bounds that the timing model leaves out, and the
  shift SDC were not checked, and those comparisons ran from scratch scripts,
  not make targets (that record, on the views of commit 059f053's rules).
- Two mutants of sign-off's draw survive (runs 30 and 31, and the bench run
  on commit 3eeaa11):
  - `rtl/tsc_correction.sv` line 68, the M3 copy of the tap epoch inverted.
    No input sequence at the ports tells it from the design: the correlator
    only compares the epochs of consecutive cycles, so an inverted copy
    changes one comparison, between its reset value in cycle r+2 of a clk
    reset and its first value in r+3; the clear that this causes meets sums,
    a frame count and a waiting flag that the reset has already cleared, and
    the first frame accepted after the reset reaches M3 in r+7. This argument
    stands in the bench's list of cases; it is not proved by a tool, and the
    mutant stands.
  - `rtl/tsc_lms.sv` line 161, bit 10 of the block counter stuck at 0. Only
    `STATUS` bits 10 to 15 show it, after 1,024 block ends. The bench's
    `test=blocks` case catches it, but takes about 50 s in the sign-off's
    simulator, over the 40 s that the bench's runs may take together, so it
    runs as `make check-blocks` (in `make ci` and `make checks`), whose fault
    case applies this mutant and fails at block 1024. Sign-off still counts
    the mutant as a survivor.

The branch that no test reached before, the wait in CLEAR while the clk-side
reset is still pending (`rtl/tsc_cfg_link.sv` line 92), is now reached by
`test=reset_both`, which holds a clk reset past the flush acknowledgement and
checks a write in the first cycle after that reset ends.

The base flow ends in a post-route repair stage on the routed database
(`make repair`, `flow/post_route_repair.tcl`): it upsizes the drivers of clock
pins over 0.14 ns at tt, puts delay cells in front of clk leaf drivers whose
sinks start more than 0.5 ns under the latest one at ss on extracted wires,
and repairs data nets over 0.72 ns at ss, then routes the changes
incrementally; its report is `build/tsc/repair.txt`. ECO names only the late
change, whose stages are `make eco-edit`, `eco-route` and `eco-gds`, with
reports in `build/tsc_eco/`; the records *Late change: the paths and the
plan* and *Late change: revision tsc_eco* in `runs/` give its paths, cells,
routing and sign-off.

**RTL freeze** is at commit dc32167, the last change to `rtl/`. The
synthesized standard cells take 256,709 um2 (24,690 cells), which with the
1,810,239 um2 of macros at 45% and 1.6:1 gives a die of 2736.94 by 1710.59 um
(4.682 mm2) and a core of 2716.76 by 1689.12 um (4.589 mm2). From here on an
RTL change needs a reason from a report, a review or a failing test, recorded
in `runs/`. No RTL change was made after the freeze, and the late change needed
none. The design is one flat level, so flat timing across a hierarchy does not
apply.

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
  RTL, the early sign-off run on the placed DEF, the floorplan and scan
  target check with its fault cases, and the bench's random two-state start
  and 1,026-block run with their fault cases. `.ci/run` installs what it
  needs and calls it.
- `make gds` runs the whole flow of `tsc` to the routed database and GDS,
  through the post-route repair stage (`make repair` stops after it).
  `make eco-gds` makes `tsc_eco` from that database, and `make eco-paths` and
  `make eco-paths-after` time its two changed interfaces before and after.
- `make views` writes the hand-off views of both revisions (GDS, LEF, Liberty
  and SPEF at ss, tt and ff, netlist, SDC of both modes) to
  `build/tsc/views_out` and `build/tsc_eco/views_out`; `doc/integration.rst`
  tells the top level how to use them.
- `make checks` runs the own checks on the routed base: clock insertion delay
  and skew at every corner, scan shift through every chain, the four-state
  reset simulation, the equivalence of the routed netlist, the random
  two-state start and the 1,026-block run, each with a fault case that must
  fail. `make checks-eco` runs the floorplan check with the pass-through pins
  on the north edge, the equivalence of the routed netlist, clock, scan and
  four-state checks on `tsc_eco`.
- `make signoff` rebuilds both revisions from a clean checkout to GDS and
  their views, runs `signoff` on `signoff/tsc.toml` and
  `signoff/tsc_eco.toml` side by side, and the own checks of both
  (`SIGNOFF_FLAGS=--release` for the release bars).

`build/` holds every result and is never committed.
