==============================
Late change: revision tsc_eco
==============================

The revision ``tsc_eco`` is made by the scripts in ``eco/`` on the routed
database of the base (run 30 of the table of runs), as planned in the record
*Late change: the paths and the plan*. This record gives what the scripts
changed, the paths before and after, the routing and the sign-off of the
revision (run 31). Everything here comes from one build in one build folder,
whose flow inputs are those of commit e10a23d (Release 1.0), unless a line
names another run.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Script
     - Database
   * - Pins, repair, placement, global route
     - ``make eco-edit``
     - ``eco/edit.tcl`` (``eco/pins.tcl``)
     - ``1_eco_edit.odb``, ``2_eco_grt.odb``
   * - Detailed route, antennas, fill
     - ``make eco-route``
     - ``eco/route.tcl``
     - ``3_eco_drt.odb``, ``4_eco_antenna.odb``, ``5_route.odb``
   * - Final report and GDS
     - ``make eco-gds``
     - the flow's own final stages in a flow variant of their own
     - ``6_final.odb``, ``build/tsc_eco/final.def``, ``final.gds``

The revision's SDC is ``constraints/tsc_eco_func.sdc``, which reads the
base's and sets ``cor_out_*`` to 6.9 ns and ``pt_out_data*`` to 6.7 ns; the
shift mode keeps ``constraints/tsc_shift.sdc``. No RTL patch was needed.

Edits
=====

From ``build/tsc_eco/edit.txt``::

    clock tree: 3029 clock nets and their drivers held
    moved nets: 128, drivers that may be resized: 128
    after repair_design: worst setup slack at pt_out_data 3.126 ns (slow corner, placement estimate)
    changed cells: 23 added, 106 resized, 0 moved of 37270 base standard cells; limit 1118
    nets on new and resized cells: 247, 106 of them with wires taken off
    after global route: worst setup slack at pt_out_data 2.598 ns, cor_out 2.682 ns (slow corner)

- The 128 ``pt_out_data`` pins moved to met2 on the north edge, 0.92 um
  apart, in bit order from x = 2132.79 um (bit 0) to 2249.63 um (bit 127).
  Every other pin and every SRAM stayed, as the sign-off's frozen check reads
  below.
- Every clock net and its driver, and every net other than the 128 moved ones,
  was marked do-not-touch before the repair, so the repair of slew, load and
  fanout could only buffer the moved nets and resize their drivers. It added
  23 buffers and resized 106 cells. No setup repair ran, since no path missed.
- Unchanged cells were locked around detailed placement. A comparison of the
  two final DEFs, fill, decap and tap cells left out, reads 37,279 cells in the
  base (37,270 standard cells and nine SRAMs), 23 added, none removed, 106
  resized, of which 21 stand up to 2.72 um from their old places, and no
  unchanged cell moved. Detailed placement itself reported a displacement of
  0.0 um, so those 21 were moved before it, in the repair; where in the repair
  was not traced.
- Redundancy addition and removal was not used: no late path remained.

Limits of the change: the sign-off counts ``cells_added`` 23,
``cells_resized`` 106 and ``cells_moved`` 21, so ``cells_changed`` is 150 of
a limit of 1,118 (3% of the base's 37,270 standard cells other than fill,
decap and tap cells; the 21 moved cells are resized ones and count twice in
that sum). The script's own count reads 0 moved, as it counts a move only
for a cell that kept its master, and it stops the change if its sum passes
the limit. ``registers`` is 5,002, the base's count, against a maximum of
5,002: no flop was added.

Paths before and after
======================

The paths script (``eco/paths.tcl``) timed both interfaces at ss with the
kit's maximum extraction rules, before the change on the base with trial pins
(``make eco-paths``) and after it on the changed database (``make
eco-paths-after``):

.. list-table::
   :header-rows: 1

   * - Interface, func
     - Budget
     - Before (ns)
     - After (ns)
   * - ``cor_out_*``
     - 6.9 ns
     - +2.848
     - +2.848
   * - ``pt_out_data``, north pins
     - 6.7 ns
     - +3.104 (trial pins, estimated wires)
     - +2.864 (routed)

In shift, ``cor_out_*`` reads +26.418 ns before and after, and
``pt_out_data`` +26.474 ns on the trial pins and +26.234 ns after. The worst
``pt_out_data`` path after the change starts at
``u_passthrough.pt_out_data[17]`` and reaches the north pin through two
inverters, a ``buf_2`` and a new ``buf_4`` (``load_slew17075``); the slew at
the pin is 0.499 ns, where before the change the worst driver read 1.53 ns.
The sign-off run times the outputs against its own reference (the clock
arrival at the registers), and reads +3.206 ns for the worst output of the
func mode at ss, at ``cor_out_data[3]``.

Routing
=======

The changed nets were routed globally and in detail on the routed base
(``build/tsc_eco/edit.log`` and ``route.log``). The incremental global route
reports no overflow figure and stored no congestion markers of its own. The
global router inserted 9 jumpers for 9 antenna findings, detailed routing ended with 0 violations, the antenna
check found 0 net and 0 pin violations, and no repair round was needed. Wire
length is 2,990,077 um against the base's 2,916,550 um; sign-off reads 261
nets rerouted.

Sign-off
========

``signoff run signoff/tsc_eco.toml --record`` on this build, every check in
both modes at the three default corners, took 19 minutes beside the base's
run::

    PASS  frozen       5 of 5 items passed, 266 s
            note: pins: frozen.except allows 128 changes
    PASS  slack        36 of 36 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  rtl          7 of 7 items passed, 446 s
    PASS  lvs          11 of 11 items passed, 678 s
    PASS  drc          3 of 3 items passed, 1148 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... setup_slack_ns=1.2626 hold_slack_ns=0.081178 ... power_mw=110.54 ... cells_changed=150
    SIGNOFF PASS tsc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check reads 0 changes to the clock tree, the outline, the pins
(with the 128 ``pt_out_data`` pins excepted) and the logic. IR drop is
0.199% on VDD (3.59 mV) and 0.185% on VSS, power 110.5 mW at tt on the
workload, against 109.8 mW for the base.

The clean-checkout run of ``make signoff SIGNOFF_FLAGS=--release`` at commit
e10a23d (record *Closure of the base under the new limits*) gave ``SIGNOFF
PASS tsc_eco: 30 passed`` with the same figures, ``cells_changed`` 150
included, and its record check passed against ``runs/signoff.csv``.

Own checks of the revision (``make checks-eco``, in both runs): the floorplan check with
the pass-through pins on the north edge passes, and fails on the base's pin
places; clock insertion and skew read the base's figures at every corner
(ss 2.775 to 3.317 ns, skew 0.543; tt 1.543 to 1.828, 0.285; ff 1.011 to
1.199, 0.188); scan shift passes through all 16 chains and the four-state
reset check passes 21 of 21 outputs.

Equivalence
===========

``make equivalence-eco`` proves the revision's routed netlist (fill, tap and
decap cells and the scan outputs left out) equal to the unchanged RTL, with
the synthesis stages as hints. With the claim of the base's placed netlist
(one power-up of the RTL after its reset, registers free) the proof ended
``INCONCLUSIVE (exit 2)``: the tree stage's 256 clock gate copies had no
partner, and naming ``mode: settled`` or ``clock_gates: as_enables`` did not
change that. Compared register by register, with the copies of a gate taken
to power up alike, it passes::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming inputs held at constants: scan_en=0; control_rule: off
    (glitches on clocks and resets are not looked for); cloned_gates: allow (copies of a
    clock gate are taken to power up alike); boxes, compared at their pins alone: 9; cells
    of the candidate that only load a net let off: 86

The same claim passes on the base's routed netlist (``make
equivalence-routed``). ``make equivalence-eco-fault`` changes the first
``nand2_1`` of the revision's netlist into a ``nor2_1``: the proof then names
96 points that differ, ``cfg_out_data[0]`` first, and stops with no answer
(exit 2), so the check fails as it must. No redundancy edit was made, so the
sign-off's frozen logic check holds the revision to the base's logic, and
reads 0 changes.
