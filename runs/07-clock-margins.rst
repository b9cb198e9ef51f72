===============================
Clock margins of the final base
===============================

The late change freezes the clk tree of ``tsc``, so the tree of the base is
final. It was read on the build of commit 751d6eb, the database that the late
change starts from, with the own clock check (``make check-clock-tree``): one
session a corner, the kit's calibre-derived extraction rules of that corner,
late arrivals of the rising edge with the SDC's derates. The post-route repair
report of this build reads the same figures as that of the build read in
*Sign-off after the ECO stage*, and the clock check the same skew and
insertion.

Insertion delay and skew
========================

Skew counts every register, clock-gate and SRAM clock pin of clk.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - Skew limit
     - Insertion limit
   * - ss 1.60 V 100 C
     - 2.775
     - 3.317
     - 0.543
     - 0.6
     - 3.5 (aim 3.3)
   * - tt 1.80 V 25 C
     - 1.543
     - 1.828
     - 0.285
     - 0.6
     - 3.5
   * - ff 1.95 V -40 C
     - 1.011
     - 1.199
     - 0.187
     - 0.6
     - 3.5

cfg_clk reads 1.186 to 1.209 ns at ss (0.023 ns of skew), 0.672 to 0.691 at
tt and 0.456 to 0.473 at ff.

Where the skew margin goes
==========================

At ss the tree leaves 57 ps of the 0.6 ns skew limit. Both ends of the spread
are small groups, so the margin is set by a few leaf branches and not by the
spine:

- Early end: the sinks within 57 ps of the earliest are 46 clock-gate copies in
  the tap fetch (led by ``u_tap_fetch.g_lane[4].u_shadow_gate.u_cell_copy9``
  at 2.775 ns, then copies 11 and 13 at 2.782), 25 input registers
  (``u_input.in_data`` and ``la_data``, from 2.784 ns), four correlator gates and
  one tap-fetch register. These are the leaf drivers for which the post-route
  repair's skew round found no delay chain that fits (its report lists ten
  tap-fetch gate copies up to 31 ps under its window).
- Late end: the sinks within 57 ps of the latest are 66 correlator registers
  (``snap_e``, ``snap_c`` and ``snap_t``; ``snap_e[150]`` and ``snap_e[185]``
  at 3.317 ns), 57 tap-fetch shadow and active registers in lanes 0, 1, 2, 4,
  5 and 7, 28 LMS registers and 11 engine registers.

At tt and ff the same two groups set the ends (tap-fetch gate copy 9 is the
earliest sink at every corner, and ``snap_e[150]`` the latest at ss and ff),
with more sinks near each end because the spread is smaller.

Insertion at ss is 17 ps over the 3.3 ns aim and 183 ps under the 3.5 ns
limit. Skew at ss has moved with placement before (0.686 ns on run 27 of the
table of runs, 0.543 ns on run 29). The late change leaves the tree's cells
and places as they are, so only the rerouting of nearby data wires can move
these figures, and the revision is measured again by the same check.
