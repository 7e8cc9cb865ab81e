# ============================================================================
# tiny.sdc: constraints of the stand-in top
# ============================================================================

create_clock -name clk -period 714 [get_ports clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_input_delay  -clock clk 100 [get_ports d_in]
set_output_delay -clock clk 100 [get_ports q_out*]
