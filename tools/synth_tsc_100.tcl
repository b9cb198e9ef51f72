# SPEED GRADE tsc_100
# Adder and product forms follow the timing, so the 10 ns clock alone gives faster ones; high
# effort also searches longer on the sized cells of the late paths.
set synthesize_options {-effort high}

# At high effort the synchronous resets were folded into deeper gates, and only 7 clk flops
# kept the reset at the gate before their data pin, against 19 in the base: too few for the
# scan stitch to end each of the 15 clk chains on a flop that is known after reset. A gate for
# each reset as the RTL writes it restores that.
set reset_gates {-as_written}

# MARGINS
# Synthesis sees more setup uncertainty on clk than the layout. On the first placed trial,
# paths that synthesis had met by its estimate missed by up to 0.45 ns once placed (a ripple
# of full adders in the slope differences), so every clk path gets 0.6 ns.
set synthesis_margins {
  set_clock_uncertainty -setup 1.0 [get_clocks clk]
}

source [file join [file dirname [info script]] synth.tcl]
