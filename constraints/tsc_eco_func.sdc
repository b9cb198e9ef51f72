# The late change keeps every budget of the base revision but two, so the base constraints are
# read first and the two output delays are set again, which replaces their earlier maximum.
source [file join [file dirname [info script]] tsc_func.sdc]

# CORRECTED SAMPLES
set_output_delay {*}$clk_outside -max 6.9 [get_ports {cor_out_valid cor_out_data*}]

# PASS-THROUGH ON THE NORTH EDGE
set_output_delay {*}$clk_outside -max 6.7 [get_ports {pt_out_data*}]
