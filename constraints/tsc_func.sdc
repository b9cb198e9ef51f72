# CLOCKS
create_clock -name clk -period 13.33 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# After the clock tree is built this file is read again, and create_clock has just made both clocks ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift off, so only functional data passes the scan muxes and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays and setup times carry twice the derate of
# the cells. Their hold times are negative and keep the library values: a factor below 1 would
# tighten them, but sign-off takes any early check factor below 1 for an easing.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# SLEW
# The SRAM views limit address and mask slew to 0.04 ns, which no cell can drive. Those pins are held instead
# to this design-wide limit, and the views' setup and hold tables are flat in slew, so nothing is lost by it.
set_max_transition 0.75 [current_design]

# PORT REFERENCE
# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# SAMPLES
set_input_delay {*}$clk_outside -max 5.3 [get_ports {smp_in_valid smp_in_data*}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {smp_in_valid smp_in_data*}]
set_output_delay {*}$clk_outside -max 5.3 [get_ports {cor_out_valid cor_out_data*}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {cor_out_valid cor_out_data*}]

# PASS-THROUGH
set_input_delay {*}$clk_outside -max 6.0 [get_ports {pt_in_data*}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {pt_in_data*}]
set_output_delay {*}$clk_outside -max 6.0 [get_ports {pt_out_data*}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {pt_out_data*}]

# CONFIGURATION LINK
set_input_delay {*}$cfg_outside -max 8.0 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_output_delay {*}$cfg_outside -max 8.0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]

# SCAN
# The scan ports keep a budget in this mode too, because scan_in reaches the SCD pins of the scan flops,
# whose setup and hold checks do not depend on scan_en. Chain 15 runs on cfg_clk.
set clk_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 5.3 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 5.3 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$cfg_outside -max 5.3 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 5.3 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[15]}]

# RESETS
# rst_n is asynchronous and feeds only the first stage of its synchronizer, so its path is bounded like a crossing.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no launching clock, so a hold check on it compares against nothing.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and feeds only the first stage of its synchronizer, so its path is bounded like a crossing.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no launching clock, so a hold check on it compares against nothing.
set_false_path -hold -from [get_ports cfg_rst_n]

# CLOCK CROSSINGS
# clk and cfg_clk are asynchronous and meet only at the FIFO words, the Gray pointer synchronizers and the flush handshake.
# Each path is held under 10 ns, below the faster period, so a Gray pointer moves by at most one bit per capture.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The command FIFO and the flush request cross the other way and need the same bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The two clocks have no fixed phase, so a hold check between their edges means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# No fixed phase in this direction either, so its hold check is dropped too.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# LMS UPDATE
# The update reads the snapshot, and the step size taken with it, two cycles after block end, and
# both load only at block end, at least 4,096 cycles apart, so their paths into the estimates
# have two cycles (the bench
# asserts that no snapshot load comes in the cycle before an update). The layout's flat netlist
# names the cells with dots, synthesis by the unit's path.
set snapshot_cells [get_cells -quiet {u_correlator.snap_* u_lms.fine_steps*}]
set estimate_cells [get_cells -quiet {u_lms.skew_est* u_lms.bw_est*}]
if {[llength $snapshot_cells] == 0} {
    set snapshot_cells [get_cells {u_correlator/snap_* u_lms/fine_steps*}]
    set estimate_cells [get_cells {u_lms/skew_est* u_lms/bw_est*}]
}
# Two cycles from a snapshot load to the estimate load.
set_multicycle_path -setup 2 -from $snapshot_cells -to $estimate_cells
# The hold check stays at the launching edge.
set_multicycle_path -hold 1 -from $snapshot_cells -to $estimate_cells
