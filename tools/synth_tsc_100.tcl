# SPEED GRADE tsc_100
# Adder and product forms follow the timing, so the 10 ns clock alone gives faster ones; high
# effort also searches longer on the sized cells of the late paths.
set synthesize_options {-effort high}

# At high effort the synchronous resets were folded into deeper gates, and only 7 clk flops
# kept the reset at the gate before their data pin, against 19 in the base: too few for the
# scan stitch to end each of the 15 clk chains on a flop that is known after reset. A gate for
# each reset as the RTL writes it restores that.
set reset_gates {-as_written}

source [file join [file dirname [info script]] synth.tcl]
