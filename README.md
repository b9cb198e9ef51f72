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
  1,420 spare cells for metal-only changes, and has no
  `CONTROL.BW_HOLD`.
- `tsc_m1`, the metal-only revision: `CONTROL` bit 1, `BW_HOLD`, holds the
  bandwidth estimates while the skew estimates converge. The scripts in
  `eco/` build it on the routed database of `tsc` from 45 of its
  spares and 81 nets routed again; no cell is added, removed, moved or
  resized, and only the masks of met1 to met4 and of mcon, via, via2 and via3
  change.
- `tsc_eco`, the late change for the top level's next floorplan, made by the
  scripts in `eco/` on the routed database of `tsc_m1`: `cor_out_*` due
  6.9 ns, and the 128 `pt_out_data` pins moved to the north edge above the
  north-east region, due 6.7 ns, with the clock tree frozen (18 buffers
  added, 103 drivers resized and 20 of them moved: 141 cells of the 1,236
  that the 3% limit allows).
- `tsc_100`, the 100 MHz speed grade for the 800 MS/s model: the RTL of `tsc`
  built again for clk at 10.0 ns at ss (`make CONFIG=tsc_100`, settings in
  `tsc_100/`), in the die of `tsc` with the same pins, port budgets and SRAMs,
  so that it replaces `tsc` in the top level's present floorplan. It has no
  `BW_HOLD`, and holds 1,479 spare cells.

`doc/integration.rst` says which one to integrate when.

![Placed and routed tsc: table SRAMs in the north and south rows, history SRAM in the middle band](doc/tsc_layout.png)

The picture (`make picture`, macros and cells without pins or wires) is of
`tsc` on run 100; `tsc_m1` has the same cells and places, and `tsc_eco`
differs in 128 pins on the north edge and the late change's buffers.
`runs/tsc_100_layout.png` (`make CONFIG=tsc_100 picture`) is the speed grade
on run 100, with the same SRAMs in the same places. `runs/spare_map.png`
(`make spare-map`) maps the spare groups and the spares that `tsc_m1` joins.

## State of main

The RTL changed after release 1.3 in the LMS unit, the correlator and the FIR
lanes, and every configuration was laid out again (specification, sections
*Pipeline*, *Derivative and correlator sums*, *Frame mask, blocks and block
end*, *Estimates and update* and *Settling*; records *The bandwidth loop on
low tones, and the new layout* and *The band of the bandwidth update, and the
new layout*):

- The bandwidth error is 16 F(k) - (F(0)+...+F(7)) - 8 F(0), with
  F(j) = 4 E(j) + s (E(j-1) + E(j+1)): a quarter of the neighbours' energy is
  added in the low band and taken away in the high band, while `MU_BW` at
  block end is below 0x800. The band follows the lag-one correlation of the
  slope differences, from a new block sum P = e(0)[9:2] e(1)[9:2]: low when
  512 P > T, high when 512 P + T < 0. A band taken from T and C(0) read a
  strong low tone with a weaker tone near 0.36, which carries most of the
  slope energy, as a low-band input, and a channel locked two rows off (the
  bench's cases `two_tones_a`, `two_tones_b` and `two_tones_c` fail on commit
  d721dee and are in their bands 0 to 7 blocks after their change on the new
  RTL). Near 0.08 of the sample rate the earlier error locked a channel too
  (`low_tone_a` and `low_tone_b`, in their bands from block 7).
- The update reads the snapshot two cycles after block end, a two-cycle path
  in the constraints; the tap update latency is 7 cycles (limit 8). The
  correlator's X3 stage is gone (the sums take a frame's terms from c+8), and
  the first carry-save row of each FIR lane stands before M1 (which holds no
  copy of the row's dead bit 0). With the 72 flops of P the cells fill 45.85%
  of the core at the floorplan (`tsc_100` 45.94%).
- The specification states the settling bound from block 16 after the enable
  and from block b + 16 after a change of one or several channels in block b,
  the figures that the mended loop meets in the block-level model over the
  input class (9,000 runs; low tones near 0.08 set both), with the class as
  before.

The flow changed in the clock tree (a root buffer beside the pin, light far
branches, the spine-driver pre-balance in the base, a balance window of 0.4 ns
ending 50 ps above the latest sink, and a spine driver over 0.35 ns of slew at
ss sized up), in the first legalization (the strip under the history SRAM),
in the post-route repair (every output port driven by a cell of drive 2 or
more) and in the spares: the `BW_HOLD` patch groups stand by the gates of the
bandwidth conditions, spare flops only among several clk registers, and a
group in each macro channel. The metal-only patch passes over a spare at a
short with its group's tie net (records *Spare cells by the bandwidth
conditions, and the layout signed off* and *The band of the bandwidth update,
and the new layout*).

The figures below come from run 101, the clean-checkout `make signoff
SIGNOFF_FLAGS=--release` of commit 3e95569 (a clone of main with an empty
build folder). It rebuilt the four layouts with the digests of
`runs/layouts.txt` (the grade's DEF equals the main build's too), and every
sign-off figure equals that of run 100, `make signoff` in the main build of
commit 6fa1ab0, but the simulators' run times. Run 100 passed every check but
`record`, whose figures came from run 99; those were renewed from it
(`--record --only` of the checks that moved them: exceptions on all four,
slack on `tsc_m1` and `tsc_eco`, the late change's cell count on `tsc_eco` and
the wire length on `tsc_100`) before run 101 compared against them. Later
commits change documents and the run record only.

| Figure | `tsc` | `tsc_m1` | `tsc_eco` | `tsc_100` | Limit |
|---|---|---|---|---|---|
| clk period at ss | 13.33 ns | 13.33 ns | 13.33 ns | 10.0 ns | |
| Verdict with `--release` | SIGNOFF PASS (30) | SIGNOFF PASS (31) | SIGNOFF PASS (31) | SIGNOFF PASS (31) | |
| Power, workload at tt | 76.82 mW | 76.82 mW | 77.56 mW | 94.55 mW | 80 mW; 97.7 mW for `tsc_100` |
| Setup slack at ss, func | +0.912 ns | +0.910 ns | +0.910 ns | +0.180 ns | 0 |
| Hold slack at ff | +0.067 ns | +0.067 ns | +0.067 ns | +0.099 ns | 0 |
| Pins over the slew limit | 0 | 0 | 0 | 0 | 0 |
| IR drop | 0.169% | 0.169% | 0.169% | 0.206% | 3% |
| clk insertion / skew at ss (own check) | 3.434 / 0.541 ns | same tree | same tree | 3.333 / 0.529 ns | 3.5 / 0.6 ns |
| Cells changed (sign-off's count) | | 0 (81 nets routed again) | 141 of 1,236 | new layout; pins and outline of `tsc` | 0; 3% |
| Coverage (lines, branches); mutants (all / control) | 100%, 100%; 90% / 100% | 100%, 100%; 90% / 100% | 100%, 100%; 90% / 100% | 100%, 100%; 90% / 100% | 90%; 85% / 70% |
| Utilization at the floorplan (own check) | 45.85% | same cells | same cells | 45.94% | 45% within 1 point |
| Farthest cell / spare flop from a spare group or clk register (own check) | 232.1 / 63.1 um | same spares | same spares | 269.2 / 91.4 um | 300 / 120 um |
| Setup at ss through the `BW_HOLD` patch (own check) | | +0.976 ns, hold +0.250 ns | | 0.625 ns at the patch points | 0; 0.6 ns |

Own checks of run 101 (`make checks check-floorplan-fault check-spares
check-spares-fault checks-m1 checks-eco check-views check-views-fault
check-released check-released-fault`, and on `CONFIG=tsc_100` `checks
check-floorplan-fault check-spares check-spares-fault check-patch-points
check-patch-points-fault`), every fault case failing as it must:

| Check | `tsc` | `tsc_m1` | `tsc_eco` | `tsc_100` |
|---|---|---|---|---|
| clk insertion and skew, three corners | pass | pass | pass | pass |
| Scan shift through every chain | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass |
| Four-state reset at the power-up minimum | pass at 13.33 ns | pass | pass | pass at 10 ns |
| Equivalence of the routed netlist | EQUIVALENT | EQUIVALENT | EQUIVALENT | EQUIVALENT |
| Random two-state start, 1,026-block run | pass | | | pass |
| Floorplan and scan targets | pass | | pass (pins on the north edge) | pass |
| Spares at their sites, reaches | pass | pass | pass | pass |
| Masks changed against `tsc` | | mcon, met1, via, met2, via2, met3, via3, met4 | | |
| Hand-off views against flat timing | **fails at ss**: `scan_out[1]` setup 10.3 ps | **fails at ss**, same port, 10.4 ps | **fails at ss**, same port, 10.3 ps | pass (9.8 ps) |
| Layouts equal to `runs/layouts.txt` | pass | pass | pass | |

The design is not signed off by the project's own bar: every sign-off run of
run 101 gives SIGNOFF PASS under the release bars, but the views check fails
by 0.3 to 0.4 ps at one port, so no release was cut from this state and
release 1.3 (below) stays the last one. The miss stands in `signoff/pending`.
The scripts and patches in `eco/` all run on these layouts; none of an
earlier layout was left out of the build.

Open on main:

- **The hand-off views of `tsc`, `tsc_m1` and `tsc_eco` miss the 10 ps
  agreement with flat timing at ss on one port**, by 0.3 to 0.4 ps: the setup
  slack of `scan_out[1]` reads 10.3 ps less in the model than in flat timing
  (1.7800 against 1.7903 ns in `tsc`). The models hold for most outputs a
  second clk arc, up to 10.3 ps above the one that equals flat timing, and the
  top's timer takes the larger; most of the excess comes with the clock
  path's wires, and why the model writer adds it was not found (record *The
  band of the bandwidth update, and the new layout*, section *The views
  check*). Drive-2 port drivers took run 99's miss, `cor_out_data[51]`, from
  10.9 to 7.6 ps. The miss stands in `signoff/pending`.
- clk insertion of `tsc` at ss is 3.434 ns, 66 ps under the 3.5 ns target.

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
  model was changed this round for the sum P and the band only.
- The settling bound is held by the bench on its own inputs: one tone at
  0.30, twelve tones from 0.12 to 0.345, the two low tones at 0.0828 and
  0.0836 of the sample rate and the three pairs of a low tone and a weaker
  one near 0.36, checked from block 14 and from 10 blocks after a change. The
  rest of the input class, and the bound of 16 blocks itself, rest on a
  block-level model of the loop outside the project (9,000 runs), not on bench
  runs (record *The band of the bandwidth update, and the new layout*).
- The band limits of 512 P against T are tested at one tone and one phase on
  each side of each limit, with P taken from the reference model; a shift of
  a limit by less than about 3% would pass `test=limits`.
- The assertion that the snapshot is stable in the cycle before each update,
  which the two-cycle constraint needs, runs in the simulator runs of the
  bench sweeps, `check-two-state` and `check-blocks` (`tb/tsc_snapshot_check.sv`,
  with `make bench-snapshot-fault`), not in sign-off's bench, which refuses a
  bench that names the design's inner signals.
- The bench does not pin the order of a configuration write (an estimate,
  `MU_BW`, `E_MIN`, `BW_HOLD`) against the update in the same cycle: the link
  makes those writes order-free, and two variants of the model passed every
  run but `test=workload`.
- Three mutants survive the sign-off draw (27 of 30): the M3 epoch copy's
  reset value, bit 10 of the block counter (caught by `make check-blocks`
  outside sign-off) and the correlator's `waiting` never set; the first and
  last are judged unobservable by reading the RTL, not by a proof.
- The four-state reset check runs with the cell models' unit delay; its
  failing window is that delay, not a real clock-to-output time.
- From a random start the design writes the SRAMs in the cycles before its
  reset takes hold; this was seen in the two-state run and not checked
  against the power-up rules.
- SRAM timing is typical-only; sign-off notes the paths through them as
  estimates.
- The post-route repair's own slew reading can miss sign-off's: on run 98b it
  left no data pin over its 0.72 ns target, and sign-off read 0.798 ns at a
  port buffer (`input390/X`, 537 um of wire to its register). Run 99 has no
  pin over the limit in sign-off; the difference was not traced.
- The spare groups by the bandwidth conditions serve the `BW_HOLD` patch as
  it stands. A patch elsewhere in the LMS unit, the tap fetch or the
  configuration engine finds the groups of the 150 um and 300 um reaches,
  whose drive-1 gates may again need a spare buffer by their drivers.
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
