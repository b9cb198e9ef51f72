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

TSC is delivered as three revisions of the same module and a speed grade:

- `tsc`, the base, with the corrected samples (`cor_out_*`) due 5.3 ns and the
  pass-through output (`pt_out_data`) due 6.0 ns on the east edge. It holds
  1,229 spare cells in 74 groups for metal-only changes, and has no
  `CONTROL.BW_HOLD`.
- `tsc_m1`, the metal-only revision: `CONTROL` bit 1, `BW_HOLD`, holds the
  bandwidth estimates while the skew estimates converge. The scripts in
  `eco/` build it on the routed database of `tsc` from 41 of its spares and
  73 nets routed again; no cell is added, removed, moved or resized, and only
  the masks of met1 to met4 and of mcon, via, via2 and via3 change.
- `tsc_eco`, the late change for the top level's next floorplan, made by the
  scripts in `eco/` on the routed database of `tsc_m1`: `cor_out_*` due
  6.9 ns, and the 128 `pt_out_data` pins moved to the north edge above the
  north-east region, due 6.7 ns. It has `BW_HOLD`; 14 buffers were added and
  105 drivers resized on the moved nets (11 of them moved), with the clock
  tree frozen.
- `tsc_100`, the 100 MHz speed grade for the 800 MS/s model: the RTL of `tsc`
  built again for clk at 10.0 ns at ss (`make CONFIG=tsc_100`, settings in
  `tsc_100/`), in the die of `tsc` with the same pins, port budgets and SRAMs,
  so that it replaces `tsc` in the top level's present floorplan. It has no
  `BW_HOLD`, and holds 1,311 spare cells in 78 groups.

`doc/integration.rst` says which one to integrate when.

![Placed and routed tsc: table SRAMs in the north and south rows, history SRAM in the middle band](doc/tsc_layout.png)

The picture (`make picture`, macros and cells without pins or wires) is of
`tsc` on run 56; `tsc_m1` has the same cells and places, and `tsc_eco`
differs in 128 pins on a 117 um stretch of the north edge and 14 buffers.
`runs/tsc_100_layout.png` (`make CONFIG=tsc_100 picture`) is the speed grade
on run 70, with the same SRAMs in the same places. `runs/spare_map.png`
(`make spare-map`) maps the spare groups and the spares that `tsc_m1` joins.

## Release 1.3

Release 1.3 is commit 6c4fcd0. It adds the speed grade `tsc_100`, mends the
testbench's waits and gain steps that assumed a phase of one clock against
the other (record *The bench at other clock ratios*), and leaves the three
released revisions as they were. Its clean-checkout run (run 73), beside
the lock, ran `make signoff SIGNOFF_FLAGS=--release` with two sign-off runs at
a time and took 196 minutes: 17 for the four builds and their views, 56 and
then 55 for the two pairs of sign-off runs, and 70 for the own checks. The
most memory in use, sampled every 20 s with `free`, was 29,949 MiB. The
results:

- `SIGNOFF PASS tsc` (30 checks, lock and record included), `SIGNOFF PASS
  tsc_m1` (31) and `SIGNOFF PASS tsc_eco` (31), on the mended bench.
- `SIGNOFF FAIL tsc_100` with 27 checks passing (record, goals and the freeze
  of pins and outline against `tsc` among them). Only bench, gatesim,
  coverage and mutants fail, all on the fault of the bandwidth loop at 10 ns
  (`test=bandwidth,step_frame=2189`, below), whose rows in `tb/pending`
  `--release` does not allow. Every figure of `tsc_100` equals run 70's, and
  its DEF equals that of run 70.
- Every own check passed and every fault case failed as it must, among them
  the views check over the four configurations (largest difference 4.0 ps on
  `tsc`), the grade's patch-point (0.742 ns) and spare checks (farthest cell
  248.1 um), and `make check-released`, which found the DEF and GDS of `tsc`,
  `tsc_m1` and `tsc_eco` equal to release 1.2's. The make exited 2, for the
  sign-off run of `tsc_100`.

So release 1.3 is signed off on `tsc`, `tsc_m1` and `tsc_eco`, and `tsc_100`
stays open on the fault of the bandwidth loop alone. Later commits change only
the README and the records.

The earlier clean-checkout runs of release 1.3, run 65 (commit d0cdb33, the
grade of run 63) and run 71 (commit ed5666f, the grade of run 70 on the
locked bench, three sign-off runs ended by the out-of-memory killer when four
ran side by side), are in the record *The 100 MHz speed grade*.

`.ci/run` with an empty HOME passed on commit e7d9a1c in 15.1 minutes; it
includes the grade's function checks with the mended bench (which report the
open runs of the loop and exit 0), its synthesis and placement with their
checks, and its early sign-off run.

Figures of the four configurations (`signoff run --record` on each,
runs/signoff.csv): `tsc`, `tsc_m1` and `tsc_eco` from run 56 (the flow of
commit 1b84016, rebuilt unchanged since), `tsc_100` from run 70 (the flow of
commit d91aded):

| Figure | `tsc` | `tsc_m1` | `tsc_eco` | `tsc_100` | Limit |
|---|---|---|---|---|---|
| clk period at ss | 13.33 ns | 13.33 ns | 13.33 ns | 10.0 ns | |
| Verdict, `--record` run | SIGNOFF PASS (28) | SIGNOFF PASS (29) | SIGNOFF PASS (29) | 26 checks pass; bench, coverage, mutants and gatesim open (rows in `tb/pending`) | |
| Verdict, release run 73 (`--release`) | SIGNOFF PASS (30) | SIGNOFF PASS (31) | SIGNOFF PASS (31) | 27 checks pass; bench, coverage, mutants and gatesim fail on the loop's fault | |
| Power, workload at tt | 77.79 mW | 77.80 mW | 78.46 mW | 97.41 mW | 80 mW; 97.7 mW for `tsc_100` |
| Setup slack at ss, func | +1.182 ns | +0.665 ns | +0.663 ns | +0.208 ns | 0 |
| Hold slack at ff | +0.104 ns | +0.104 ns | +0.104 ns | +0.084 ns | 0 |
| IR drop | 0.149% | 0.149% | 0.149% | 0.211% | 3% |
| clk insertion / skew at ss (own check) | 3.232 / 0.487 ns | same tree, check passes | same tree, check passes | 3.434 / 0.505 ns | 3.5 / 0.6 ns |
| Cells changed (sign-off's count) | | 0 (73 nets routed again) | 130 of 1,151 | new layout; pins and outline of `tsc` | 0; 3% |
| Coverage (lines, branches); mutants (all / control) | 100%, 100%; 93.3% / 100% | 100%, 100%; 93.3% / 100% | 100%, 100%; 93.3% / 100% | not measured (open, below) | 90%; 85% / 70% |
| Spare reach: LMS / tap fetch / engine registers; any cell | 115.7 / 124.6 / 117.9 um; 273.0 um | same spares | same spares | 127.6 / 124.9 / 98.4 um; 248.1 um | about 150; about 300 um |
| Setup at ss through the `BW_HOLD` patch points (own check) | | | | 0.742 ns | 0.6 ns |

The coverage and mutant figures of `tsc`, `tsc_m1` and `tsc_eco` are the
same on the mended bench (run 73). The own clock check of `tsc_100` read 1.882 / 0.271 ns at tt and 1.232 /
0.180 ns at ff. Through the `BW_HOLD` patch points the routed grade keeps
0.742 ns at ss on the `CONTROL` read value and 0.863 ns or more on the
channels' rise and fall conditions (`make CONFIG=tsc_100 check-patch-points`).
The record *The 100 MHz speed grade* gives the work and `runs/runs.rst` the
runs.

Open in release 1.3:

- The bandwidth loop misses the settling that the specification states
  (section *Settling*: within one row from block 14 after the enable) at a
  10 ns clk when a step of channel 1 by two rows appears 1,248 to 2,304
  frames into its block: channel 7 starts in its band and dips one step
  under it at blocks 15 and 21 (0x5C00, row 2, against row 4), and stays in
  it from block 22 in a run of 64 blocks. The RTL of all four configurations
  has this fault. Sign-off shows it only on `tsc_100`, whose bench runs at
  10 ns: `test=bandwidth,step_frame=2189` fails there on the RTL and both
  netlists, and `coverage` and `mutants`, which need every run to pass, are
  not judged. These are the open rows of `tsc_100` in `tb/pending`, so
  `tsc_100` cannot pass `--release`. At 13.33 ns every step frame settles
  from block 3. At 9.0 ns the second gain pattern settles only from block 18
  at 13 of the 34 step frames swept, and `test=bandwidth,step_frame=2189`
  fails there too (channel 6, row 0 against row 2, at block 15).
- The reference model, which is locked, rejects two outcomes that the
  specification allows, in runs outside sign-off's periods:
  `test=reset_clk` at 15.0 ns (a probe read taken after the flush while the
  aborts of cut requests are still going out) and `test=meetings` at 9.0 and
  9.75 ns (an estimate write taken one cycle before block end). These runs
  stay failing in the sweeps (record *The bench at other clock ratios*).
- The bench of `tsc_m1` and `tsc_eco` has twelve runs with `test=bw_hold`,
  the most that sign-off takes, so it runs `test=bandwidth` at step frame
  616 only, and not at 2,189.
- `tsc_100` cannot take `BW_HOLD` by metal as placed. The trial of the patch
  (`make CONFIG=tsc_100 m1-gds m1-paths` on run 70) passes over one spare
  whose pin shorts with an abutting spare's, routes clean, and misses setup
  at ss by 0.300 ns through the AND gate of channel 4's fall condition (hold
  +0.308 ns at ff, 11 pins over the slew limit). It would take spare buffers
  by the small drivers of the LMS comparisons and a new layout of the grade.
- The grade meets its power goal by 0.29 mW only (97.41 mW of 97.7). Its
  1,090 clock delay cells (900 on run 63) come from the post-route skew
  repair (213 cells against 30), which lifts the leaves that the global-route
  estimate of one spine put 0.16 ns too late. A trial that took balance cells
  out in front of the latest gates (run 72) broke the clock slew target and
  the skew limit and was not kept.

## Release 1.2

Release 1.2 is commit 7bec09d. A clean checkout of it, beside the lock, ran
`make signoff SIGNOFF_FLAGS=--release` (run 57): `SIGNOFF PASS tsc` (30 checks,
lock and record included), `SIGNOFF PASS tsc_m1` (31) and `SIGNOFF PASS tsc_eco`
(31), with every own check passing and its fault cases failing as they must;
the run took 106 minutes. Releases 1.1 (commit e8dd321) and 1.0 (commit
e10a23d) stay named by their commits and build from checkouts of them.
`make check-released` compares the three revisions as built now with the
DEF and GDS of release 1.2 (`runs/release_1.2_layouts.txt`).

Known weaknesses, not failures of any check:

- The spares are 3.2% of the standard cells of `tsc`, not the 2% first
  planned: the cover pass adds 25 groups for cells that the final global
  placement moved east of the history SRAM and into the edge strips beside
  the tables.
- The spare flops are ungated. A trial with a tied-off clock gate for each
  group's flops failed the clock balance stage (record, run 49), so no
  re-tying of such a gate was shown to keep the `clock_tree` freeze.
- The base's wiring can leave a spare's pin without an access point; the
  patch is then made again without that spare (once on run 55, none on run
  56). `make check-spares` lists such pins ahead of a change: on run 56 the
  outputs of `spare_g27_12_dlygate4sd3_1` and `spare_g35_14_mux2_1` and the pin
  of `spare_g27_13_diode_2`, on all three revisions, so 1,152 of the 1,155
  spare gates and flops of `tsc` are usable, and 1,111 of `tsc_m1` and
  `tsc_eco`.
- `test=reset_memory` fails in the simulator's four-state mode on the released
  bench and RTL alike (sign-off runs the bench in two states, where it
  passes). History words that no burst has written read as unknown, the model
  takes the first unknown read as the word's value, and when the clk reset
  cuts the next burst into that slot the model keeps only the burst's new
  value, so a later read of a word that the cut burst left unwritten (history
  word 2, slot 0, address 0x802 of the model's word space, request 791 at
  206,583 ns) cannot match. The fault is in the bench's handling of unknown
  words, not in the RTL. `make check-two-state` now also runs
  `test=reset_memory` from a random start of the registers and of every SRAM
  word, and counts the SRAM reads that return an unknown bit (none).
- From a random start the design writes the SRAMs in the cycles before its
  reset takes hold (history and tables 2, 4 and 6 at 8 ns); this was seen in
  the two-state run and not checked against the power-up rules.
- The equivalence of the routed `tsc_m1` and `tsc_eco` against the patched
  RTL is proved register by register, but a changed gate of the candidate
  ends INCONCLUSIVE there (its registers lose their partners); the second
  fault case, a changed gate of the patch, is judged from reset and ends
  NOT-EQUIVALENT.
- SRAM timing is typical-only; sign-off notes the paths through them as
  estimates.
- In the simulator's four-state mode `test=config` also fails at 13.33, 14.0
  and 15.0 ns, on the released bench as on the mended one, for the same cause
  as `test=reset_memory`: a read of a word that nothing has written is taken
  as its value.
- Synthesis of the grade is not stable under a change of its script's form
  (run 61): the same constraints given as a Tcl command in place of an SDC
  line gave another netlist, whose tree came out 0.14 ns later and 1.3 mW
  higher.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `tsc` |
| `tb/` | reference model and self-checking testbench |
| `tests/` | fault cases of the own checks, scan shift and four-state benches |
| `constraints/` | SDC of the functional and scan-shift modes, the base's and the speed grade's |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts, flow settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks (floorplan and scan targets, clock latency and skew, views against flat timing) |
| `eco/` | the metal-only revision's and the late change's scripts |
| `tsc_100/` | the speed grade's settings, design file and flow hooks |
| `signoff/` | sign-off configurations and locked limits (open items of the bench in `tb/pending`) |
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
  and 1,026-block run with their fault cases; the lock, design, bench,
  mutant and coverage checks of `tsc_m1` on its patched RTL and bench; and
  for `tsc_100` the same sign-off checks at 10 ns (which report the open
  bench runs and exit 0), its synthesis and placement with the placement
  checks, and its early sign-off run. `.ci/run` installs what it needs and
  calls it.
- `make gds` runs the whole flow of `tsc` to the routed database and GDS,
  through the post-route repair stage (`make repair` stops after it).
  `make m1-gds` makes `tsc_m1` from that database (`make m1-synth`
  synthesizes its patched RTL, `make m1-paths` times the paths through the
  patch), and `make eco-gds` makes `tsc_eco` from `tsc_m1`; `make eco-paths`
  and `make eco-paths-after` time its two changed interfaces before and after.
- `make views` writes the hand-off views of the three revisions and of the
  speed grade `tsc_100` (GDS, LEF, Liberty of the functional and the
  scan-shift mode and SPEF at ss, tt and ff, netlist, SDC of both modes) to
  `build/tsc/views_out`, `build/tsc_m1/views_out`, `build/tsc_eco/views_out`
  and `build/tsc_100/views_out`;
  `doc/integration.rst` tells the top level how to use them. `make check-views` compares every model with flat timing of its
  routed block, and `make check-views-fault` damages a copy of one model and
  must see the check fail.
- `make checks` runs the own checks on the routed base: clock insertion delay
  and skew at every corner with the SRAM pins behind their gates, scan shift
  through every chain, the four-state reset simulation, the equivalence of
  the routed netlist, the random two-state start and the 1,026-block run,
  each with a fault case that must fail. `make check-spares` checks every
  spare at its site and the reaches, and lists the spare pins that the router
  cannot reach and the usable spares by cell (`make check-spares-fault` moves
  one spare and covers the output pin of the same spare).
  `make checks-m1` runs the equivalence of the routed `tsc_m1` against the
  patched RTL with its two fault cases (a changed `nand2_1`, and a gate of the
  patch that must be proved not equivalent), the paths through the patch, the
  clock, scan, four-state and spare checks, and the mask check with its five
  fault cases (`make check-masks` lists the layers that differ between the GDS of `tsc` and
  `tsc_m1`). `make checks-eco` runs the floorplan check with the pass-through
  pins on the north edge, the equivalence of the routed netlist with the same
  two fault cases, clock, scan, four-state and spare checks on `tsc_eco`.
- `make CONFIG=tsc_100 gds` (or `make grade-gds`) builds the speed grade into
  `build/tsc_100`; it takes the outline and the pin shapes of the placed
  `tsc`, which it builds first. Every target above that acts on one
  configuration takes `CONFIG=tsc_100`: `make CONFIG=tsc_100 checks` runs the
  own checks at 10 ns, `make CONFIG=tsc_100 check-patch-points` times the
  paths through the `BW_HOLD` patch points (with `check-patch-points-fault`),
  and `make CONFIG=tsc_100 m1-gds m1-paths` makes the trial of the patch
  on the grade in `build/tsc_100_m1` (on the layout of run 70 it misses
  setup, record *The 100 MHz speed grade*).
- `make bench-resets`, `make bench-periods` and `make bench-settling` run the
  testbench on the RTL at other clk periods (the three reset tests from 9.0 to
  15.0 ns, every run at seven periods, and the bandwidth loop's settling over
  34 step frames at 10.0 and 13.33 ns) and write their tables under
  `build/bench_sweep`. The first two fail on any failing run;
  `bench-settling` reports the settling block and the misses of the bound,
  and fails only on a run that it cannot read. `make bench-sweep-fault` must
  see both kinds fail. They took 22, 45 and 66 s with four runs at a time
  (commit e60112d) and are not part of `make ci`.
- `make check-released` compares the DEF and GDS of `tsc`, `tsc_m1` and
  `tsc_eco` with release 1.2's (`check-released-fault` changes a byte of
  each and must see it fail).
- `make signoff` rebuilds the three revisions and the speed grade from a
  clean checkout to GDS and their views, runs `signoff` on `signoff/tsc.toml`,
  `signoff/tsc_m1.toml`, `signoff/tsc_eco.toml` and `signoff/tsc_100.toml`
  two at a time (`SIGNOFF_PARALLEL`), and the own checks of all four, the views check and the
  released-layout check among them (`SIGNOFF_FLAGS=--release` for the release
  bars).

`build/` holds every result and is never committed.
