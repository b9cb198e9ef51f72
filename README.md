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

TSC is delivered in two revisions of the same module:

- `tsc`, the base, with the corrected samples (`cor_out_*`) due 5.3 ns and the
  pass-through output (`pt_out_data`) due 6.0 ns on the east edge;
- `tsc_eco`, the late change for the top level's next floorplan, made by the
  scripts in `eco/` on the routed database of `tsc`: `cor_out_*` due 6.9 ns,
  and the 128 `pt_out_data` pins moved to the north edge above the north-east
  region, due 6.7 ns. Its RTL is that of `tsc`; 10 buffers were added
  and 111 drivers resized on the moved nets, with the clock tree
  frozen.

![Placed and routed tsc: table SRAMs in the north and south rows, history SRAM in the middle band](doc/tsc_layout.png)

No separate picture of `tsc_eco` is committed: the same picture script
(`make picture`, macros and cells without pins or wires) draws the revision
the same, since it differs only in 128 pins on a 117 um stretch of the north
edge and 10 buffers.

## Releases

**Release 1.1** recovers power on the workload from
109.8 mW to 77.55 mW in `tsc` and from 110.5 mW to 78.23 mW in
`tsc_eco`, against a goal of 80 mW, with every other target held. Each SRAM
is now clocked through a clock gate in its wrapper only in the cycles that
sample an access, and the clk tree and its balance were rebuilt for power;
the records *Power of release 1.0 and its recovery* and *Power recovery* in
`runs/` give the figures.

**Release 1.1 is commit e8dd321.** `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of that commit rebuilt both revisions from the RTL to
GDS and their views, ran `signoff run --release` on both configurations and
the own checks of both, and exited 0 after 76 minutes:

    SIGNOFF PASS tsc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tsc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS the models of both revisions are within 10 ps of flat timing
    PASS the views check fails on each damaged model and names its port

Every sign-off figure of that run equals those of runs 42 and 43 (the record
check passed against `runs/signoff.csv`), and every own check passed with its
fault case. (`lock` is not applicable in a checkout that has no locked limits
beside it; the project's copy of the limits matches the lock in the
`--record` runs.) Later commits change only documents. CI (`.ci/run` with an
empty HOME, on a clean checkout) passed on commit e8dd321 in 9.7 minutes.

An earlier build, commit d794788, gave the same sign-off figures and `SIGNOFF
PASS` on both revisions with `--release`, but `make check-views` failed on the
hold of `cfg_in_valid`, up to 54.4 ps pessimistic in the models. Commits
594fcf0 and cab827e corrected the writing of the timing models (record
*Hand-off views against flat timing*, section *Cause and fix*); they change
no layout stage.

**Release 1.0 is commit e10a23d**, the previous release, at 109.8 and
110.5 mW; `make gds eco-gds` from a checkout of that commit still builds both
of its revisions (run in this work, 11 minutes).

SRAM timing and power rest on the kit's typical-only views and are estimates.

## Targets and results

Figures from the sign-off runs of runs 42 and 43 in the table of runs
(`runs/runs.rst`), recorded with `--record` in `runs/signoff.csv`, and from the
own checks on the same build; those runs read the same flow inputs as commit
e8dd321, and the clean-checkout run above gave the same figures.

| Target | Limit | `tsc` | `tsc_eco` | |
|---|---|---|---|---|
| Power, workload at tt, 3 mW per SRAM included | at most 80 mW | 77.55 mW | 78.23 mW | met |
| Main clock at ss 1.60 V 100 C, func | 13.33 ns | setup slack +0.937 ns | +0.937 ns | met |
| Scan shift at 25 MHz, ss | 40 ns | setup slack +3.488 ns | +3.488 ns | met |
| Hold at ff, both modes | 0 ns slack, 50 ps uncertainty | +0.084 ns | +0.084 ns | met |
| Configuration clock, asynchronous | 20 ns, crossings bounded at 10 ns | constrained and crossings pass | the same | met |
| `cor_out_*` output budget, func | 5.3 ns (`tsc`), 6.9 ns (`tsc_eco`) | sdc check passes | sdc check passes | met |
| `pt_out_data` output budget and edge, func | 6.0 ns east (`tsc`), 6.7 ns north (`tsc_eco`) | sdc and floorplan checks pass | sdc and floorplan checks pass | met |
| Other port budgets (5.3, 6.0, 8.0 ns; shift 10 ns) | SDC no easier than the limits | sdc check passes | the same | met |
| Clock insertion delay, every clk sink, every corner | at most 3.5 ns | 3.314 ns at ss, 1.806 tt, 1.180 ff | the same | met |
| Clock skew, registers, gates and SRAM pins | at most 0.6 ns | 0.590 ns at ss, 0.337 tt, 0.224 ff | the same | met |
| SRAM clock pins behind their gates | every pin | 18 of 18 (own clock check) | 18 of 18 | met |
| Port-register skew (sign-off) | 0.5 ns at ss | 0.245 ns | 0.245 ns | met |
| Clock-pin slew at tt (sign-off) | 150 ps | 129.1 ps | 129.1 ps | met |
| Data and clock slew at ss (sign-off) | 0.75 ns | electrical check passes | the same | met |
| Frozen clock tree, outline, pins, logic | no change but the 128 `pt_out_data` pins | (start of the change) | frozen check passes | met |
| Changed cells of the late change | at most 3% of 38,226 standard cells (1,146) | | 141 (10 added, 111 resized, 20 of them moved) | met |
| Flops added by the late change | none | | 5,002 registers, as the base | met |
| Outline | rectangle 1.6:1, long side west-east, frozen at RTL freeze (die 4,677,000 to 4,686,500 um2) | 2736.94 by 1710.59 um, 4,682,060 um2 | the same | met |
| Pin edges per interface | as specified | floorplan check passes | floorplan check with `pt_out_data` north passes | met |
| Signal layers, grid layer | met1 to met4, met5 | routing and floorplan checks pass | the same | met |
| Static IR drop per rail, 3 mW per SRAM | 3% | 0.146% (2.63 mV) VDD, 0.151% (2.71 mV) VSS | 0.146% VDD, 0.151% VSS | met |
| Latency, sample in to corrected out | at most 6 cycles | 6 | 6 | met |
| Block end to new taps | at most 8 cycles | 5 | 5 | met |
| Throughput | 1 frame per cycle | 1.0 | 1.0 | met |
| Cells | planned 25,000, limit 50,000 | 24,583 by sign-off's count (buffers and ties aside); 401,830 um2 placed | 402,340 um2 placed | met |
| Equivalence with the RTL | proved | sign-off equiv and rtl pass; routed netlist proved register by register | the same | met |
| DRC, LVS, antennas, router | no violation | 0, pass, 0, 0 | 0, pass, 0, 0 | met |
| Coverage | 90% lines and branches | 100% (459 of 459) and 100% (203 of 203) | the same RTL | met |
| Mutants | 85% of all, 70% in control | 93.3% (28 of 30) and 100% (20 of 20) | the same RTL | met |
| Hand-off models against flat timing | within 10 ps, every port group, ss, tt, ff, both modes | every figure within 10 ps, largest 6.3 ps (ss); fault cases pass | largest 7.0 ps (ss) | met |

## Status

Both revisions meet every target of the specification, the power goal
included, in the sign-off runs of runs 42 and 43 (`signoff run --record`):
`SIGNOFF PASS` on `signoff/tsc.toml` and on `signoff/tsc_eco.toml`, in the
func and shift modes at the slow, typical and fast corners, and with
`--release` in the clean-checkout run of Release 1.1.

Closed: the power goal of 80 mW on both revisions; the SRAM clock gates, with
every SRAM clock pin behind its gate and the clock check's fault case for it;
the clk tree rebuilt for power with insertion and skew within the limits at
every corner; the late change made again on the new base, its cell moves
traced and its count of 141 against 1,146; the equivalence of both routed
netlists with the RTL; the hand-off views of both revisions, with shift-mode
models, and their models within 10 ps of flat timing of the routed blocks at
every corner in both modes (`make check-views`, with its fault cases);
everything closed at release 1.0 (specification and review, model
and testbench, coverage and mutants, crossings and structure, slack,
constraints, placement, grid, routing, antennas, IR drop, DRC and LVS).

Open: nothing.

Known weaknesses, not misses:

- SRAM paths, power and IR drop are estimates on the kit's typical-only
  views (notes of the slack and power checks, runs 42 and 43).
- The clock skew at ss, 0.590 ns by the own check, leaves 10 ps
  of the 0.6 ns limit; the post-route repair stage's window of 0.5 ns was not
  reached (its report reads 0.524 ns on its own extraction).
- Nets with a non-default rule (the clock trunk and spine drivers, now with
  double spacing and no extra width) are held to the LEF's spacing, not to
  the rule's (note of the routing check).
- In sign-off's RTL match, some of 15,801 compare points rest on 20,000
  random cycles and are not proved (note of the rtl check: 186 for `tsc` and
  72 for `tsc_eco` in the clean-checkout run of Release 1.1); the routed netlists are
  proved equal to the RTL by the project's own equivalence check, under its
  stated assumptions (scan enable held at 0, clock gate copies taken to power
  up alike, no glitch check).
- The tree variants of the power work were judged on the delay that the
  balance must add, timed on global routes, and not on a power figure at
  placement; power was measured on routed runs only.
- Registers that load only at block end or on a configuration write were not
  put behind further clock gates (the FIFO storage words, about 1.2 mW at
  most): the goal was met without them.
- Two mutants of sign-off's draw survive, as at release 1.0: the inverted M3
  copy of the tap epoch (`rtl/tsc_correction.sv` line 68), which no port
  sequence can show (argued in the bench's case list, not proved by a tool),
  and bit 10 of the block counter stuck at 0 (`rtl/tsc_lms.sv` line 161),
  which `make check-blocks` catches in its 1,026-block run but the bench's
  40 s budget cannot hold.

The base flow ends in a post-route repair stage on the routed database
(`make repair`, `flow/post_route_repair.tcl`): it upsizes the drivers of
clock pins over 0.14 ns at tt, puts the cheapest delay chain that fits in
front of clk leaf drivers whose sinks start more than 0.5 ns under the latest
one at ss on extracted wires, and repairs data nets over 0.72 ns at ss. ECO
names only the late change, whose stages are `make eco-edit`, `eco-route` and
`eco-gds`, with reports in `build/tsc_eco/`.

**RTL freeze** is at commit dc32167. One RTL change was made after it, with
its reason from the power report of release 1.0 (records *Power of release
1.0 and its recovery* and *Power recovery*): commit b5cabd8 puts a clock gate
in each SRAM wrapper. The outline stays frozen: die 2736.94 by 1710.59 um. The
design is one flat level, so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `tsc` |
| `tb/` | reference model and self-checking testbench |
| `tests/` | fault cases of the own checks, scan shift and four-state benches |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts, flow settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks (floorplan and scan targets, clock latency and skew, views against flat timing) |
| `eco/` | the late change's scripts |
| `signoff/` | sign-off configuration, locked limits, open items (`signoff/pending`, absent when nothing is open) |
| `doc/` | the specification, the interface note, the integration notes and the review table |
| `runs/` | table of runs and the records of the runs that decided something |

## Building and testing

The tools that the project needs are on the build machine: the sign-off
command `signoff`, the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD and OpenROAD-flow-scripts, OpenSTA,
Yosys, Verilator, KLayout, Magic and Netgen, and the sky130A PDK with its SRAM
macros.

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
  of the functional and the scan-shift mode and SPEF at ss, tt and ff,
  netlist, SDC of both modes) to `build/tsc/views_out` and
  `build/tsc_eco/views_out`; `doc/integration.rst` tells the top level how to
  use them. `make check-views` compares every model with flat timing of its
  routed block, and `make check-views-fault` damages a copy of one model and
  must see the check fail.
- `make checks` runs the own checks on the routed base: clock insertion delay
  and skew at every corner with the SRAM pins behind their gates, scan shift
  through every chain, the four-state reset simulation, the equivalence of
  the routed netlist, the random two-state start and the 1,026-block run,
  each with a fault case that must fail. `make checks-eco` runs the floorplan
  check with the pass-through pins on the north edge, the equivalence of the
  routed netlist, clock, scan and four-state checks on `tsc_eco`.
- `make signoff` rebuilds both revisions from a clean checkout to GDS and
  their views, runs `signoff` on `signoff/tsc.toml` and
  `signoff/tsc_eco.toml` side by side, and the own checks of both, the views
  check among them (`SIGNOFF_FLAGS=--release` for the release bars).

`build/` holds every result and is never committed.
