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

TSC is delivered in three revisions of the same module:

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

`doc/integration.rst` says which revision to integrate when.

![Placed and routed tsc: table SRAMs in the north and south rows, history SRAM in the middle band](doc/tsc_layout.png)

The picture (`make picture`, macros and cells without pins or wires) is of
`tsc` on run 56; `tsc_m1` has the same cells and places, and `tsc_eco`
differs in 128 pins on a 117 um stretch of the north edge and 14 buffers.
`runs/spare_map.png` (`make spare-map`) maps the spare groups and the spares
that `tsc_m1` joins.

## Release 1.2

Release 1.2 is commit 7bec09d. A clean checkout of it, beside the lock, ran
`make signoff SIGNOFF_FLAGS=--release` (run 57): `SIGNOFF PASS tsc` (30 checks,
lock and record included), `SIGNOFF PASS tsc_m1` (31) and `SIGNOFF PASS tsc_eco`
(31), with the layouts of run 56 rebuilt byte for byte (the DEF files of the
three revisions equal) and every figure below equal. The same run's own checks all
passed with their fault cases failing as they must: the two-state, blocks and
floorplan checks of `tsc`, the clock, scan-shift, four-state, spare and
equivalence checks of each revision (EQUIVALENT on each), the floorplan check
of `tsc_eco`, the mask check of `tsc_m1`, and the views check within 10 ps
of flat timing on the three revisions at ss, tt and ff in both modes (largest
6.1 ps, `pt_out_data[22]` hold of `tsc_eco` at ss); the run took 106 minutes.
`.ci/run` with an empty HOME passed on the same commit in 19.5 minutes,
beside the release run.

Releases 1.1 (commit e8dd321) and 1.0 (commit e10a23d) stay named by their
commits and build from checkouts of them.

Figures of run 56 (the flow of commit 1b84016; `signoff run --record`
on each revision, runs/signoff.csv), which the clean-checkout run above
rebuilt:

| Figure | `tsc` | `tsc_m1` | `tsc_eco` | Limit |
|---|---|---|---|---|
| Verdict, `--record` run | SIGNOFF PASS (28) | SIGNOFF PASS (29) | SIGNOFF PASS (29) | |
| Verdict, clean-checkout `--release` run | SIGNOFF PASS (30) | SIGNOFF PASS (31) | SIGNOFF PASS (31) | |
| Power, workload at tt | 77.79 mW | 77.80 mW | 78.46 mW | 80 mW |
| Setup slack at ss, func | +1.182 ns | +0.665 ns | +0.663 ns | 0 |
| Hold slack at ff | +0.104 ns | +0.104 ns | +0.104 ns | 0 |
| IR drop | 0.149% | 0.149% | 0.149% | |
| clk insertion / skew at ss (own check) | 3.232 / 0.487 ns | same tree, check passes | same tree, check passes | 3.5 / 0.6 ns |
| Cells changed (sign-off's count) | | 0 (73 nets routed again) | 130 of 1,151 | 0; 3% |
| Coverage (lines, branches); mutants (all / control) | 100%, 100%; 93.3% / 100% | 100%, 100%; 93.3% / 100% | 100%, 100%; 93.3% / 100% | 90%; 85% / 70% |
| Spare reach: LMS / tap fetch / engine registers; any cell | 115.7 / 124.6 / 117.9 um; 273.0 um | same spares | same spares | about 150; about 300 um |

The own clock check of run 56 read 1.773 / 0.281 ns at tt and 1.160 / 0.190 ns
at ff. Through the patch of `tsc_m1` the worst setup slack is +0.679 ns at ss
and the worst hold slack +0.242 ns at ff (`make m1-paths`). The record *Spare
cells and the metal-only revision* gives the work, and `runs/runs.rst` the
runs.

Closed in release 1.2: spare cells in the base, kept within their reaches
by a second pass on the final global placement; `BW_HOLD` as the metal-only
revision `tsc_m1`, with its patched RTL, model and bench (`eco/*.patch`);
`tsc_eco` made again on `tsc_m1`; the mask check; views of the three
revisions.

Known weaknesses, not failures of any check:

- The spares are 3.2% of the standard cells, not the 2% first planned: the
  cover pass adds 25 groups for cells that the final global placement moved
  east of the history SRAM and into the edge strips beside the tables.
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
  bench and RTL alike; sign-off runs the bench in two states, where it passes.
- SRAM timing is typical-only; sign-off notes the paths through them as
  estimates.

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
  and 1,026-block run with their fault cases; and the lock, design, bench,
  mutant and coverage checks of `tsc_m1` on its patched RTL and bench. `.ci/run`
  installs what it needs and calls it.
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
- `make signoff` rebuilds the three revisions from a clean checkout to GDS and
  their views, runs `signoff` on `signoff/tsc.toml`, `signoff/tsc_m1.toml` and
  `signoff/tsc_eco.toml` side by side, and the own checks of all three, the
  views check among them (`SIGNOFF_FLAGS=--release` for the release bars).

`build/` holds every result and is never committed.
