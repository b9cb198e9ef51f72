======================================
First synthesis and the choice of TAPS
======================================

The whole RTL was synthesized at full size at 13.33 ns against the slow-corner
library, with registers kept by name, carry-save products in the LA cycle and
the SRAMs as macros. It ran once with the default TAPS = 3 and once with
TAPS = 2 (``make synth`` and ``make synth TAPS=2 SYNTH=build/tsc/synth_taps2``).

.. list-table::
   :header-rows: 1

   * - TAPS
     - RTL
     - Cells
     - Registers
     - Area with macros (um2)
   * - 3
     - first complete RTL
     - 24,988
     - 5,038
     - 2,068,658
   * - 2
     - first complete RTL
     - 21,144
     - 4,574
     - 2,032,845
   * - 3
     - commit dc32167
     - 24,690
     - 5,002
     - 2,066,948

Both values lie well below the estimate of about 40,000 cells, and 3 is the
largest value allowed, so TAPS stays at 3. The estimate of the plan counted
buffers, ties and clock gates that only the layout adds. Standard cells take
256,709 um2 of the last run, against the 0.35 to 0.40 mm2 that the plan
assumed, so the core at 45% utilization comes out at 4.59 mm2.

Cells by unit at commit dc32167 (TAPS = 3, ``build/tsc/synth/unit_counts.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - u_correction
     - 9,397
     - 1,230
   * - u_correlator
     - 6,640
     - 1,560
   * - u_lms
     - 3,837
     - 323
   * - u_resp_fifo
     - 1,147
     - 178
   * - u_tap_fetch
     - 983
     - 605
   * - top level
     - 809
     - 0
   * - u_cfg_link
     - 510
     - 115
   * - u_derivative
     - 311
     - 156
   * - u_cfg_engine
     - 289
     - 120
   * - u_cmd_fifo
     - 280
     - 242
   * - u_passthrough
     - 256
     - 256
   * - u_input
     - 210
     - 207
   * - synchronizers and macros
     - 21
     - 10
   * - total
     - 24,690
     - 5,002

The response FIFO counts some of the engine's response logic, because
synthesis optimizes across unit borders while keeping their names. The
correction array and the correlator hold two thirds of the cells, as planned.
