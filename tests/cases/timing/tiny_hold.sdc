# ============================================================================
# tiny_hold.sdc: stand-in top constraints that miss hold
# ============================================================================

create_clock -name clk -period 714 [get_ports clk]
set_propagated_clock [all_clocks]

# Far more than any path here, so that every hold check fails.
set_clock_uncertainty -setup 20  [all_clocks]
set_clock_uncertainty -hold  500 [all_clocks]

set_input_delay  -clock clk 100 [get_ports d_in]
set_output_delay -clock clk 100 [get_ports q_out*]
