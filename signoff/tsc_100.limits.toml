kind = "block"
kit = "sky130hd"
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw."sky130_sram_1kbyte_1rw1r_32x256_8" = 3.0
macro_mw."sky130_sram_2kbyte_1rw1r_32x512_8" = 3.0

[timing]
# Crossing and reset bounds stay below the 10 ns clk period of this grade.
max_delay_ns = 8.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# PORT BUDGETS IN FUNCTIONAL MODE
# The top level's side of each path is its own wiring and registers, which its unchanged floorplan
# keeps, so the 100 MHz grade keeps the base's budgets and absorbs the shorter period.
[[timing.port]]
name = ["smp_in_*"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["cor_out_*"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["cfg_in_*", "cfg_out_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# PORT BUDGETS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_frames_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_tap_update_cycles"
max = 8

[[goal]]
figure = "macro_area_um2"
min = 1810000
max = 1810500

# Outline at RTL freeze: 45% starting utilization of the synthesized cells and
# the nine SRAMs, 1.6:1, giving a die of 2736.94 by 1710.59 um.
[[goal]]
figure = "die_area_um2"
min = 4677000
max = 4686500

# Power on the workload at tt, the 3 mW taken for each SRAM included: the nine SRAMs' 27 mW
# and the base goal's other 53 mW at the same energy per frame, 27 + 53 x 100/75.
[[goal]]
figure = "power_mw"
max = 97.7
