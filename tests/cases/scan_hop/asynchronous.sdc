# ============================================================================
# asynchronous.sdc: shift clocks unrelated, crossings bounded without hold
# ============================================================================

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# scan shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# chain 0 starts on apb_pclk
set_input_delay  -clock apb_pclk 4000 [get_ports {scan_in[0] apb_pwdata}]
set_output_delay -clock clk      4000 [get_ports {scan_out[0]}]

# Every crossing bounded to one period, with no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
