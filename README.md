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
  1,297 spare cells for metal-only changes, and has no
  `CONTROL.BW_HOLD`.
- `tsc_m1`, the metal-only revision: `CONTROL` bit 1, `BW_HOLD`, holds the
  bandwidth estimates while the skew estimates converge. The scripts in
  `eco/` build it on the routed database of `tsc` from 51 of its
  spares and 88 nets routed again; no cell is added, removed, moved or
  resized, and only the masks of met1 to met4 and of mcon, via, via2 and via3
  change.
- `tsc_eco`, the late change for the top level's next floorplan, made by the
  scripts in `eco/` on the routed database of `tsc_m1`: `cor_out_*` due
  6.9 ns, and the 128 `pt_out_data` pins moved to the north edge above the
  north-east region, due 6.7 ns, with the clock tree frozen (16 buffers added, 107 drivers resized and 16 of them moved: 139 cells of the 1,233 that the 3% limit allows).
- `tsc_100`, the 100 MHz speed grade for the 800 MS/s model: the RTL of `tsc`
  built again for clk at 10.0 ns at ss (`make CONFIG=tsc_100`, settings in
  `tsc_100/`), in the die of `tsc` with the same pins, port budgets and SRAMs,
  so that it replaces `tsc` in the top level's present floorplan. It has no
  `BW_HOLD`, and holds 1,359 spare cells.

`doc/integration.rst` says which one to integrate when.

![Placed and routed tsc: table SRAMs in the north and south rows, history SRAM in the middle band](doc/tsc_layout.png)

The picture (`make picture`, macros and cells without pins or wires) is of
`tsc` on run 98; `tsc_m1` has the same cells and places, and `tsc_eco`
differs in 128 pins on the north edge and the late change's buffers.
`runs/tsc_100_layout.png` (`make CONFIG=tsc_100 picture`) is the speed grade
on run 98, with the same SRAMs in the same places. `runs/spare_map.png`
(`make spare-map`) maps the spare groups and the spares that `tsc_m1` joins.

## State of main

The RTL changed after release 1.3 in one place, the bandwidth error of the
LMS unit, and every configuration was laid out again (specification, section
*Estimates and update*; record *The bandwidth rule and power-up reset*):

- The error of channel k is now 12 E(k) - T - 4 E(0), in place of
  8 E(k) - T. Against the mean alone, one tone at 0.30 of the sample rate or
  twelve tones with a two-row step on channel 1 left the estimates in a
  two-block cycle two rows short of the settling bound at 10 and 13.33 ns.
  The bench now runs both cases in every configuration, fails them on the
  old rule and passes them on the new one. The specification states the
  bound from block 14 and from 10 blocks after the block of a mismatch, and
  the class of inputs for which it holds (section *Settling*).
- At power-up both resets are held 4 periods of the slower clock (section
  *Resets*); 3 periods of each own clock left the link's outputs unknown in
  four-state simulation. The four-state check now runs at each
  configuration's clk period over 240 phases of the two clocks.
- The documents close the gaps that a reader of the interface had to guess
  (flush and response bounds, byte timing, clock freedom, table bits 31:30,
  the frames around a reset).

The figures below come from run 86: the layouts of the flow of commit cc6008f (sign-off configurations of commit 92a8b39)
(`runs/layouts.txt`), built in the working tree from an empty build folder
and signed off with `signoff run --record` on each configuration, up to three
runs side by side. The first runs of `tsc` and `tsc_m1` were stopped with the
process group of a grade run that was restarted; `tsc` was run again, and
`tsc_m1` was not. No clean-checkout `make signoff SIGNOFF_FLAGS=--release`
run was made this round.

| Figure | `tsc` | `tsc_m1` | `tsc_eco` | `tsc_100` | Limit |
|---|---|---|---|---|---|
| clk period at ss | 13.33 ns | 13.33 ns | 13.33 ns | 10.0 ns | |
| Verdict (`--record`) | SIGNOFF FAIL: 28 pass; goals fail | FAIL: electrical (20 pins over the slew limit) and slack (-0.308 ns); 13 checks passed before the run was stopped with its process group, and the layout checks did not run | SIGNOFF FAIL: 27 pass; slack, electrical, goals fail | SIGNOFF PASS (30) | |
| Power, workload at tt | 83.17 mW | not read | 83.85 mW | 95.81 mW | 80 mW; 97.7 mW for `tsc_100` |
| Setup slack at ss, func | +1.025 ns | not read | -0.309 ns | +0.109 ns | 0 |
| Hold slack at ff | +0.085 ns | not read | +0.085 ns | +0.096 ns | 0 |
| IR drop | 0.185% | not read | 0.185% | 0.216% | 3% |
| clk insertion / skew at ss (own check) | 3.577 / 0.548 ns (fails) | same tree | same tree | 3.736 / 0.545 ns (fails) | 3.5 / 0.6 ns |
| Cells changed (sign-off's count) | | 0 (89 nets routed again) | 136 of 1,300 | new layout; pins and outline of `tsc` | 0; 3% |
| Coverage (lines, branches); mutants (all / control) | 100%, 100%; 96.7% / 100% | not read | 100%, 100%; 96.7% / 100% | 100%, 100%; 96.7% / 100% | 90%; 85% / 70% |
| Utilization at the floorplan (own check) | 46.00% | same cells | same cells | 46.24% (fails) | 45% within 1 point |
| Setup at ss through the `BW_HOLD` patch points (own check) | | | | 0.700 ns | 0.6 ns |

Own checks on run 86 (`make checks check-floorplan-fault check-spares` on
`tsc`, and the same with `check-spares-fault`, `check-patch-points` and its
fault case on `CONFIG=tsc_100`), every fault case failing as it must:

| Check | `tsc` | `tsc_100` |
|---|---|---|
| Scan shift through every chain | 16 chains pass | 16 chains pass |
| Four-state reset at the power-up minimum, 243 phase runs | pass at 13.33 ns | pass at 10 ns |
| Equivalence of the routed netlist | EQUIVALENT | EQUIVALENT |
| Random two-state start, 1,026-block run | pass | pass |
| Floorplan and scan targets | pass (utilization 46.00%) | fails: utilization 46.24% |
| clk insertion / skew at ss | fails: 3.577 / 0.548 ns | fails: 3.736 / 0.545 ns |
| Spare reach (control registers; any cell) | 122.8 um; fails: 313.8 um | 124.2 um; 285.2 um |
| Setup at ss through the `BW_HOLD` patch points | | 0.700 ns |

`make check-masks` finds mcon, met1, via, met2, via2, met3, via3 and met4
changed between `tsc` and `tsc_m1`, and no other layer. Not run this round:
the rest of `checks-m1`, `checks-eco`, `make views` with `check-views`, and
`check-spares-fault` on `tsc` (make stopped at the failing spare check). `check-released` passes against `runs/layouts.txt`, which was
written from this same build.

Open on main:

- **Power of `tsc` is 83.17 mW on the workload at tt, over the 80 mW goal**,
  and sign-off fails `tsc` on that goal alone (28 checks pass). Run 80's
  layout, with the skew comparisons isolated and without the far trunk
  repeaters, read 78.53 mW; which of the two changes (or the new placement)
  took the 4.6 mW was not traced. `tsc_eco` reads 83.85 mW.
- **`tsc_m1` and `tsc_eco` do not close.** On the layout of run 86 the
  metal-only patch of `BW_HOLD` leaves 20 pins over the slew limit and
  -0.308 ns of setup at ss (from `u_correlator.sum_e[4]` through a gated
  condition to `u_lms.bw_est[76]`), and sign-off fails both revisions on
  `electrical` and `slack`; `tsc_eco` inherits them, and its sign-off also
  fails the power goal at 83.85 mW against 80. The LMS unit's
  conditions now lie over 400 um, and the BW_HOLD bit, the `CONTROL` decode
  and the cut conditions compete for the few spare buffers by the engine and
  the estimate registers: trials that served one of them first moved the
  misses to the others (record *The bandwidth rule and power-up reset*).
  Closing them needs more spare buffers in the patch groups, so a new layout
  of `tsc`, or a buffer tree for the hold bit in the patch script.
- **clk insertion at ss is 3.577 ns on `tsc`** (own clock check), over the
  3.5 ns target. Without the repeaters of the far trunks the latest sink was
  3.375 ns in the post-route repair's report, but the far trunk's drivers read 0.80 ns of slew against 0.75 ns in
  sign-off (runs 83 and 84); one driver a far trunk broke the port net's slew
  (run 85). The grade, which takes the base's tree script, reads 3.736 ns.
- **A cell of `tsc` stands 313.8 um from the nearest spare group**
  (`rebuffer6118`, placed by repair after the cover pass), over the 300 um
  reach (`make check-spares`).
- **The floorplan's utilization is 46.00% on `tsc`**, at the edge of the
  target's 45% within one point, and **46.24% on `tsc_100`**, over it: the
  outline is frozen, and the bandwidth error's logic and isolation grew the
  cells by about 3% (the grade's synthesis for 10 ns adds more).
- **No clean-checkout release run** of this state was made; release 1.3 stays
  the last one, and its layouts no longer rebuild from main.


## Release 1.3

Release 1.3 is commit 6c4fcd0: `SIGNOFF PASS` on `tsc`, `tsc_m1` and
`tsc_eco` and `tsc_100` open on the settling fault of the bandwidth loop at
10 ns, from its clean-checkout run (run 73, record *The bench at other clock
ratios*). Its layouts carry the old bandwidth error; a checkout of that
commit rebuilds them. Release 1.2 is commit 7bec09d (run 57), release 1.1
commit e8dd321 and release 1.0 commit e10a23d.

## Known weaknesses

- The bench's own four-state runs (`SWEEP_START=unknown`) fail
  `test=reset_memory` and `test=config` at some periods on the bench's
  handling of SRAM words that nothing has written (the model takes the first
  unknown read as the word's value); sign-off runs the bench in two states.
  `make check-two-state` runs `test=reset_memory` from a random start of the
  registers and of every SRAM word and counts the SRAM reads that return an
  unknown bit.
- The reference model rejects two outcomes that the specification allows, in
  sweeps outside sign-off's periods: `test=reset_clk` at 15.0 ns and
  `test=meetings` at 9.0 ns (record *The bench at other clock ratios*). The
  model was changed this round for the bandwidth error only.
- The settling bound is held by the bench on its own four tones, one tone at
  0.30 and twelve tones from 0.12 to 0.345 of the sample rate. The edges of the
  input class (0.08 and 0.37 of the sample rate, 800 and 1,600 LSB, the
  distances from multiples of 1/8) rest on a block-level model of the loop,
  not on bench runs (design review LR-2, LR-3).
- The four-state reset check runs with the cell models' unit delay; its
  failing window is that delay, not a real clock-to-output time.
- From a random start the design writes the SRAMs in the cycles before its
  reset takes hold; this was seen in the two-state run and not checked
  against the power-up rules.
- SRAM timing is typical-only; sign-off notes the paths through them as
  estimates.
- The equivalence of the routed `tsc_m1` and `tsc_eco` against the patched
  RTL is proved register by register, but a changed gate of the candidate
  ends INCONCLUSIVE there; the second fault case, a changed gate of the
  patch, is judged from reset and ends NOT-EQUIVALENT.
- The spare flops are ungated (record *Spare cells and the metal-only
  revision*, run 49).
- Synthesis of the grade is not stable under a change of its script's form
  (run 61).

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
  for `tsc_100` the same sign-off checks at 10 ns, its synthesis and
  placement with the placement checks, and its early sign-off run. `.ci/run`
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
  through every chain, the four-state reset simulation (both resets at the
  power-up minimum, over 240 phases of the two clocks), the equivalence of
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
  and `make CONFIG=tsc_100 m1-gds m1-paths` makes a trial of the patch on the
  grade in `build/tsc_100_m1` (not made on the present layout).
- `make bench-resets`, `make bench-periods`, `make bench-settling` and
  `make bench-steps` run the testbench on the RTL at other clk periods (the
  three reset tests from 9.0 to 15.0 ns, every run at seven periods, the
  bandwidth loop's settling over 34 step frames, and the two settling cases
  with the step on every channel, up and down, at several frames and blocks,
  at 10.0 and 13.33 ns) and write their tables under `build/bench_sweep`.
  `bench-settling` reports the settling block and the misses of the bound
  and fails only on a run that it cannot read; the others fail on any miss.
  `make bench-sweep-fault` must see each kind fail. They are not part of
  `make ci`; `bench-steps` took about 4 minutes with four runs at a time.
- `make check-released` compares the DEF and GDS of `tsc`, `tsc_m1` and
  `tsc_eco` with the layouts whose figures this README gives
  (`runs/layouts.txt`; `check-released-fault` changes a byte of each and must
  see it fail).
- `make signoff` rebuilds the three revisions and the speed grade from a
  clean checkout to GDS and their views, runs `signoff` on `signoff/tsc.toml`,
  `signoff/tsc_m1.toml`, `signoff/tsc_eco.toml` and `signoff/tsc_100.toml`
  two at a time (`SIGNOFF_PARALLEL`), and beside them the own checks of all
  four, the views check and the layout check among them
  (`SIGNOFF_FLAGS=--release` for the release bars).

`build/` holds every result and is never committed.
