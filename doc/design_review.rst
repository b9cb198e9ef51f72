=====================
Design review of TSC
=====================

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and a second time later on the same terms. Each
DR and R2 row below is a fault that the review showed with a concrete case,
each P row one that the project found in its own runs, each PW row a fault
that the review of the power plan showed, each SP row a fault that the
review of the spare-cell and metal-only plan showed, each SG row a fault
that the review of the 100 MHz speed grade plan showed, each BR row one that
the project found in its bench at other clock ratios, and each LR row a fault
that the review of the new bandwidth error and power-up reset rule showed,
on the requirements and the specification alone. The DR and R2
fixes were made in the specification before the RTL was written, and no requirement was
eased. The last column names the test or run that covers the row; the state of
each test is in the README.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the correlator on the uncorrected input, a channel that samples
       1 ps late gives the same error sign in every block whatever the taps,
       so its estimate walks to a rail in about 512 blocks.
     - high
     - The loop measures the corrected frame (M3). The next block counts only
       frames corrected with the new taps (tap epoch).
     - bench run ``test=workload`` (skew settling on several channels) and its tap update figure
   * - DR-2
     - The first block end comes 54.6 us after reset, long before eight tables
       can be loaded over the link, so the first fetches read unwritten words.
     - medium
     - ``LOOP_ENABLE`` resets to 0 and holds the estimates, fetch and swap;
       the active taps stay at the identity until the host enables the loop.
     - bench run ``test=workload`` (stream from reset, tables loaded late)
   * - DR-3
     - An equal bandwidth shift of every odd channel changed every slope energy
       alike, so with channel 0 alone held it random-walked to a rail.
     - medium
     - Superseded by R2-1: the slope-difference energy separates odd from even
       channels, so channel 0 alone is held.
     - bench run ``test=bandwidth``
   * - DR-4
     - ``rst_n`` alone in the middle of a table write flushed the FIFOs, so the
       engine took the next data byte as a command and a response on offer was
       withdrawn.
     - high
     - Packet framing on the cfg_clk side, whole requests cross the clocks, the
       flush handshake, and an abort response for every lost request.
     - bench run ``test=reset_clk`` (rst_n at every byte of every packet type)
   * - DR-5
     - One gap per block left C(7) and E(0) with fewer terms than the other
       sums, biasing channel 7 and the bandwidth loop.
     - high
     - One frame mask for all 17 sums: a frame counts only if it and the frame
       before are valid. A block is 4,096 counted frames.
     - bench run ``test=gaps``
   * - DR-6
     - Asynchronous clock groups between clk and cfg_clk override
       ``set_max_delay``, leaving every Gray pointer path unbounded.
     - medium
     - No clock groups. ``set_max_delay -ignore_clock_latency`` of 10 ns and
       ``set_false_path -hold`` between the clocks, each with its reason.
     - sign-off early run and the constrained and crossings checks
   * - DR-7
     - ``rst_n`` falling just before an edge could clear the address of a
       table write while the write strobe stayed active.
     - medium
     - Superseded by R2-4: every register resets synchronously from the
       synchronizer output.
     - bench run ``test=reset_memory``
   * - DR-8
     - After stitching, 32 scan ports had no functional constraint.
     - medium
     - Scan ports carry 5.3 ns in func and 10 ns in shift.
     - sdc and constrained checks in both modes
   * - DR-9
     - Five macros in one row left about 170 um for six channels and the south
       pins, and mirroring cut off port 0's side pins.
     - high
     - Two rows of four tables with channels on both sides, the history SRAM in
       the middle band, no east-west flip or rotation, port 1 tied in the
       wrapper.
     - floorplan check in CI; global route overflow
   * - DR-10
     - The far corner is about 3.1 mm of clock path from the pin, and a
       separate macro tree would clock the SRAMs about 1 ns early.
     - medium
     - Trunk and spine through the middle band, second pass-through stage at
       the south-west corner of the north-east region, SRAM clock pins joined
       to the register tree.
     - clock latency and skew script at every corner
   * - DR-11
     - Mean of E, compare and saturating add in series took 10.5 to 13 ns.
     - medium
     - T accumulated as a ninth sum, both stepped values formed ahead, and the
       update cycle only compares and selects.
     - placed timing at ss, LMS paths in the run record
   * - DR-12
     - The multiply cycle has about 10.9 ns and the product path 8.4 to
       10.4 ns, while the plan split the product only after placement.
     - medium
     - Carry-save products from the first synthesis, ring-wrap registers
       beside the lanes that read them.
     - placed timing at ss; first synthesis cell count
   * - R2-1
     - A bandwidth error on channel 1 alone, with E(k) + E(k+1) compared to a
       quarter of the total and channels 0 and 1 held, moved channels 3, 5
       and 7 to channel 1's gain and left an image at fs/2 - f.
     - high
     - E(k) is the energy of the slope difference d(k) - d(k+1), compared with
       an eighth of the total. Only channel 0 is held.
     - bench run ``test=bandwidth`` (channel 1 alone)
   * - R2-2
     - With a quiet input every error is zero, and a two-way sign step walked
       every estimate to a rail in about 512 blocks.
     - medium
     - A zero error holds the estimate, and every estimate holds while
       T[32:1] is below ``E_MIN``.
     - bench run ``test=limits`` (quiet input, ``E_MIN``)
   * - R2-3
     - ``cfg_rst_n`` alone cleared the write pointer of the command FIFO but
       not the read pointer, so the engine executed 27 stale entries.
     - high
     - Both halves of both FIFOs are cleared only by the flush handshake,
       after the other side has stopped.
     - bench run ``test=reset_cfg`` (cfg_rst_n with requests queued)
   * - R2-4
     - Decoder registers cleared asynchronously at different times, so the
       SRAM input registers could capture a write with half a new address.
     - high
     - The reset synchronizers have no asynchronous clear, and every other
       register resets synchronously from their output, with clock gates open
       during reset.
     - bench run ``test=reset_memory``; the crossings check on the resets
   * - R2-5
     - ``rst_n`` while a five-byte response was half sent lost its last bytes,
       so the controller read the abort as data.
     - high
     - A response is offered only when all its bytes are on the cfg_clk side
       and is always finished; each other accepted request gets one abort.
     - bench run ``test=reset_clk`` (rst_n while a response is half sent)
   * - P-1
     - Port 1 of each SRAM had its clock tied low, which left nine clock pins
       unclocked in static timing.
     - low
     - Port 1 stays disabled and is clocked by clk, behind the wrapper's clock
       gate since the power work (PW-1).
     - the constrained check; the clock check counts the clk1 pins
   * - P-2
     - The specification did not say how soon the link sees a reset of the clk
       domain, so a stall of ``cfg_in_ready`` from full queues could be taken
       for the flush.
     - low
     - The link sees it within 4 clk and 4 cfg_clk periods, and every packet
       completed from the fall of ``rst_n`` to the end of the flush is
       aborted.
     - bench run ``test=reset_clk``, all seeds
   * - P-3
     - A clock gate's own delay of about 0.65 ns at ss with 8 registers lies
       between its clock pin and its registers, close to the 0.6 ns skew
       limit that counts gate pins.
     - medium
     - Gate copies drive two registers each, and the tree is balanced with
       delay cells at global route.
     - clock latency and skew script at every corner
   * - P-4
     - A scan chain ending on a register without a reset left its scan output
       unknown after reset.
     - low
     - Every chain ends on a flop whose value after reset is known.
     - four-state reset simulation of the routed netlist
   * - PW-1
     - A gate in the middle band driving a table's port-1 clock pin, which
       faces the core edge behind the halo, sees about 0.07 pF: sdlclkp_4 adds
       about 0.21 ns at ss and slews about 0.21 ns at tt, and with its own
       clock pin and clk1 both sinks that branch spreads about 0.68 ns. A
       clkbuf_16 behind the gate lands clk1 near 3.54 ns at ss.
     - high
     - The strips between the tables and the core edge become soft
       blockages, whose rows and taps the floorplan makes again over their
       whole length. The tree script copies the wrapper's gate to the clk1
       pin, where it is legalized beside the pin, and feeds the copy from a
       clkbuf_16 of its own in the middle band, hung on a spine driver.
       Holding clk1 low was not taken, since it leaves nine unclocked pins
       (P-1) that the constrained check fails.
     - own clock check over every clk sink at every corner; sign-off's clock
       pin slew
   * - PW-2
     - The SRAM gates alone give about 82.4 mW in ``tsc`` and 83.1 mW in
       ``tsc_eco``, so the other 3.1 mW must come from the clock tree.
     - high
     - The balance picks the chain of least power that reaches its window and
       no longer uses clkbuf_8 or clkbuf_16 as delay cells; driver groups no
       longer span the history SRAM, spine groups are smaller, and spine
       buffers of three or more loads get clkbuf_8. Each measure has its
       saving in the record *Power of release 1.0 and its recovery*.
     - sign-off's power figure on both revisions; record *Power recovery*
   * - PW-3
     - The pre-tree step took clk0 and clk1 of every SRAM off clk whatever
       drove them, so with a gate in the wrapper the gate's output would be
       left without load and the join step would put all 18 pins back on the
       spine ungated.
     - medium
     - The pre-tree step takes off only SRAM clock pins that hang on clk
       itself, and the join step joins only those.
     - own clock check, which fails on an SRAM clock pin that is not behind a
       gate (fault case ``ungated``)
   * - PW-4
     - The release's ``cells_changed`` limit of 1,118 is 3% of the 1.0 base,
       and the ECO script counted a resized cell that moved once, where
       sign-off counts it twice.
     - low
     - The limit is set from the new base's count in the late change's
       configuration, and the ECO script counts a resized cell that moved
       twice, so its stop and sign-off agree.
     - the ECO stage's report and sign-off's goals on ``tsc_eco``
   * - SP-1
     - Gate and net names differ between the base netlist and a new
       synthesis, so a netlist difference is the whole next-state cone of
       every changed register: the 112 bandwidth-estimate bits of channels 1
       to 7, the new bit and bit 1 of the read value, over a thousand cells
       against a spare pool of about 765.
     - high
     - The patch is written on the base netlist at the points of change:
       ``eco/patch_points.py`` finds by simulation against the RTL's functions
       the two nets of each channel that carry its rise and fall conditions
       (14 in all), the register read select, the ``CONTROL`` address
       decode and the synchronized reset, and the patch takes 41 spares: a
       flop with its next-state mux and reset mask, a buffer and an inverter
       of the bit, 14 gates on the conditions, three for the read value and
       19 buffers on long or wide nets. The trial on
       the placed base sized the groups near the LMS unit and the engine.
     - record *Spare cells and the metal-only revision* (trial and patch);
       sign-off's equiv of the routed ``tsc_m1`` against the synthesis of the
       patched RTL; ``make equivalence-m1``
   * - SP-2
     - The bench's configuration case writes 0xFFFF_FFFE to ``CONTROL`` and
       expects 0, so with ``BW_HOLD`` it fails on ``tsc_m1`` and ``tsc_eco``;
       a model that knows the bit without a switch fails the base instead.
     - high
     - The base's bench stays as released. The patch
       ``eco/bw_hold_bench.patch`` gives the revisions a model that tracks
       bit 1, a configuration case that reads it back, and the case
       ``test=bw_hold``.
     - sign-off's bench on ``tsc`` with ``tb/`` unchanged, and on ``tsc_m1``
       and ``tsc_eco`` with the patched bench and its case ``bw_hold``
   * - SP-3
     - The router's incremental mode may route neighbouring nets again, the
       clock nets included, and skew at ss had 10 ps of margin in release
       1.1; rerouted neighbours can also break antenna ratios.
     - medium
     - Only the patch's 73 nets are routed. Every other signal net is made
       special for the session, with its wires near the changed nets copied
       into special wires, and the patch script stops unless their wires are
       unchanged afterwards and the route is clean; antennas are cured by
       metal bridges alone. The own clock check and the antenna check run on
       ``tsc_m1`` before the late change.
     - sign-off's ``nets_rerouted`` (73) and frozen, antenna and timing
       checks on ``tsc_m1``; ``make checks-m1``
   * - SP-4
     - A rule of any cell within 300 um of a group reaches the port buffers
       at the die's edges, about 500 um from the nearest register, where a
       spare flop would become the latest clk sink.
     - medium
     - Spare flops stand only in groups within 120 um of a clk register;
       the groups at the edges hold logic cells, a buffer and a diode only.
     - own clock check over every clk sink at every corner, spare flops
       included; ``make check-spares`` (spare flop reach)
   * - SP-5
     - The plan put the change into the RTL of record under a define and the
       case into the bench of record.
     - medium
     - ``rtl/`` and ``tb/`` stay as released. The RTL, model and bench
       changes are patches in ``eco/``, applied by make to a copy under
       ``build/``, which the design files of ``tsc_m1`` and ``tsc_eco`` name.
     - sign-off's lock check (the bench is locked); make building ``tsc``
       from ``rtl/``
   * - SP-6
     - The plan said that the history burst writes the held bandwidth
       estimates, but it writes the 16 snapshots with no free word.
     - low
     - The specification says that the burst writes the 16 snapshots as
       before.
     - the bench's history checks, unchanged, and ``test=bw_hold``, which
       reads the 16 history words of each held block
   * - SP-7
     - The tree script moves every clock gate on clk to the centre of its
       registers, so a spare gate would lose its fixed place.
     - low
     - The tree script leaves a fixed gate where it stands.
     - ``make check-spares``: every spare at the site where the spare stage
       put it, on every revision (fault case: a spare moved by one site)
   * - SG-1
     - The plan cut the external delays to 4.0 ns (samples, corrected
       samples) and 4.5 ns (pass-through) in proportion to the period. The
       top level's side of each path is its own wiring and registers, which
       its unchanged floorplan keeps, so a top path that uses its 5.3 ns to
       reach ``smp_in_data`` would fail by 1.3 ns while the block signed off.
     - high
     - ``tsc_100`` keeps the base's budgets (5.3, 6.0 and 8.0 ns) and the
       block absorbs the shorter period; the grade's limits and its SDC files
       say so.
     - sign-off's port budgets and ``sdc`` check on ``tsc_100``
   * - SG-2
     - Synthesis for delay and retuned tree and repair scripts, if shared,
       make release 1.3 rebuild ``tsc`` with another netlist and tree, so
       the ``tsc_m1`` patch, written on base instance names and spare sites,
       lands elsewhere and the mask check compares against a new base.
     - high
     - The grade's settings are its own (``tsc_100/grade.mk``, its flow
       configuration and hooks, its synthesis script ``tools/synth_tsc_100.tcl``),
       chosen by ``CONFIG=tsc_100``. Shared scripts changed only where the
       base takes the old path, and the base rebuilds to the DEF and GDS of
       release 1.2.
     - ``make check-released`` (digests of release 1.2's DEF and GDS, with
       a fault case that changes one byte of each) in the clean-checkout run
   * - SG-3
     - ``bw_est`` was the grade's worst endpoint group. On ``tsc_m1`` the
       worst path through the patch has +0.679 ns against +1.182 ns for the
       base's worst path, so a grade closed to a small positive slack would
       take the metal-only patch at about -0.4 ns with no resizing allowed.
     - medium
     - The grade keeps at least 0.6 ns of setup slack at ss through every
       net that the patch cuts or extends (0.742 ns on run 70, after a
       margin repair of the response bit's paths), and a trial of the patch
       on the routed grade is recorded. The trial does not pass: on run 70
       it does not route, and on runs 67 and 69 it missed setup by 0.054 and
       0.270 ns.
     - ``make CONFIG=tsc_100 check-patch-points`` (fault case: the same
       points at a clk period 1 ns shorter) and the trial in the record
       *The 100 MHz speed grade*
   * - SG-4
     - A retimed LMS step keeps a ``MU_BW`` write that lands in the last
       cycle before block end out of the step, and the locked testbench does
       not aim every configuration write there, so a wrong bypass would pass.
     - medium
     - A changed unit keeps the base's registers and next-state functions.
       No unit's RTL changed in this grade: synthesis for delay met the
       clock, so ``tsc_100`` builds from the released ``rtl/``.
     - sign-off's ``rtl`` and ``equiv`` checks and the own equivalence of the
       routed netlist on ``tsc_100``, and the testbench at 10 ns
   * - SG-5
     - 80 x 4/3 = 106.7 mW scales the 27 mW taken for the nine SRAMs, a fixed
       figure at sign-off, as if it were energy per frame; a grade at 105 mW
       would pass while spending about 11% more energy per frame in logic.
     - medium
     - The power goal of ``tsc_100`` is 27 + 53 x 4/3 = 97.7 mW, with its
       derivation in the limits.
     - sign-off's power goal on ``tsc_100``
   * - SG-6
     - The base's scan-shift constraints carry 10 ns ``set_max_delay``
       bounds, and the grade's limit is 8.0 ns.
     - low
     - The grade has its own SDC files in both modes
       (``constraints/tsc_100_func.sdc``, ``constraints/tsc_100_shift.sdc``)
       with 8.0 ns bounds.
     - sign-off's ``sdc`` and ``exceptions`` checks on ``tsc_100`` in both
       modes
   * - BR-1
     - ``cfg_clk`` is asynchronous to clk, but the testbench's
       ``reset_at_byte`` looked for a packet's byte at one fixed time after a
       ``cfg_clk`` rise, so a request queued in the high phase lost byte 0
       and the run failed at most clk periods other than 13.33 ns.
     - high
     - The task looks 1 ns after every ``cfg_clk`` fall, from the first fall
       after the request is queued, and every other wait of the bench was
       read for an assumed phase.
     - ``make bench-resets`` (the three reset tests from 9.0 to 15.0 ns) and
       ``make bench-periods``, with ``make bench-sweep-fault``
   * - BR-2
     - ``test=bandwidth`` stepped the gains at a time in ns, so the step's
       frame in its block, and with it the loop's path, followed the clk
       period, and no settling bound was stated for every frame.
     - high
     - The step lands at a stated frame of block 2 of each phase
       (``+step_frame``), the runs take 616 and 2,189, and the
       specification states the bound (section *Settling*). The sweep found
       the loop missing it at 10 ns for frames 1,248 to 2,304, a fault of
       the loop that LR-1 mends.
     - the bench's ``test=bandwidth`` runs in sign-off and ``make
       bench-settling`` over 34 step frames at 10.0 and 13.33 ns
   * - LR-1
     - With the bandwidth error 8 E(k) - T, one tone at 0.30 of the sample
       rate and channel 1 two rows up, the estimates alternate from block 8
       on between rows (4, 4, 3, 3, 3, 3, 3, 3) and (4, 5, 4, 3, 3, 3, 3, 3):
       channel 1 stays two rows short at every even block and the matched
       channels sit a row low. Twelve tones with the step in block 2 give
       the same cycle at 10 and 13.33 ns.
     - high
     - The error is 12 E(k) - T - 4 E(0), so that an offset shared by
       channels 1 to 7 weighs on every error.
     - the bench's settling cases (``test=bandwidth`` with
       ``settling_case``) in sign-off, and ``make bench-steps``
   * - LR-2
     - With the first mend, E(k) - E(0), channel 0's energy carries the
       residual gain of channels 1 and 7 into every error: at a tone of
       0.10 with both two rows down, channels 3 to 5 fall to row 2 every
       other block, and with alternating mismatches at 0.385 channels 3 and
       5 sit two rows low every other block.
     - high
     - The reference weighs E(0) by a third and the mean of the eight sums
       by two thirds, and the specification states the band of tones
       (0.08 to 0.37 of the sample rate) for which the bound holds.
     - a block-level model of the loop over single tones and ten mismatch
       patterns (record *The bandwidth rule*); not a bench run
   * - LR-3
     - Tones at 3/16 or 5/16 of the sample rate, or two tones whose sum or
       difference is a multiple of 1/8, drive the estimates to rows 0, 1
       and 7 with no mismatch. Tones at -48 dBFS without noise follow the
       8-bit truncation, and a tone that clips its channel leaves it two
       rows low every other block.
     - high
     - The specification's input class excludes such frequencies and bounds
       the amplitudes (800 to 1,600 LSB in all).
     - none in the bench; the class is stated, not tested at its edges
   * - LR-4
     - A mismatch that appears at block 16 or later cannot meet a bound
       fixed at block 16, since estimates change only at block ends.
     - medium
     - The bound counts from block 16 and from 16 blocks after the block in
       which the mismatch appears.
     - ``make bench-steps`` with steps at later blocks
   * - LR-5
     - The row of channel 0's mismatch is undefined, since channel 0 is
       never stepped.
     - low
     - Channel 0 is matched, and every row counts from it.
     - specification, section *Settling*
   * - LR-6
     - With each reset held for 3 periods of its own clock at power-up
       (clk 13.33 ns from 3.29 ns, cfg_clk 20 ns from 14.96 ns, ``rst_n`` up
       at 40.49 ns, ``cfg_rst_n`` at 60.5 ns), the flush request's
       synchronizer passes the link's unknown state into the clk domain,
       and the flush loop keeps ``cfg_in_ready``, ``cfg_out_valid`` and
       ``cor_out_data`` unknown in four-state simulation. Holding both for
       3 periods of the slower clock still failed when that clock's third
       edge fell within about 1 ns of the other's first edge after release.
     - medium
     - At power-up both resets are held for at least 4 periods of the slower
       clock.
     - ``make check-xprop`` over 240 phases of the two clocks at each
       configuration's period, and ``make check-xprop-fault`` on the cases
       of the shorter rules
