# ============================================================================
# sge_slice.func.sdc: slice constraints in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================
# ps and fF throughout, as in the libraries
create_clock -name clk -period 714 [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drive, load and derates
# ============================================================================
# The timing views leave the driver out, because the model would otherwise
# count its delay into every arc and the top already drives these pins.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has a typical view only, so it is derated twice as far.
set regfile [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfile]} {
    set_timing_derate -early -cell_delay 0.90 $regfile
    set_timing_derate -late  -cell_delay 1.10 $regfile
}

# ============================================================================
# Ports against the top's register stages
# ============================================================================
# The top's stream register slices sit against these pins. A residual skew
# of 10 ps either way between the top's and the slice's registers is taken
# as the minimum delay.
set core_edge [at_mean_arrival clk]

set stream_in  [get_ports {mem_tdata mem_tvalid mem_tlast res_tready}]
set stream_out [get_ports {mem_tready res_tdata res_tkeep res_tlast res_tvalid}]
set_input_delay  {*}$core_edge -max 200 $stream_in
set_input_delay  {*}$core_edge -min -10 $stream_in
set_output_delay {*}$core_edge -max 200 $stream_out
set_output_delay {*}$core_edge -min -10 $stream_out

# ============================================================================
# Ports across the west channel
# ============================================================================
# Selection, job, status, reset and scan wires run from the west strip
# across the slice row, so they keep a larger share of the cycle.
set west_in  [get_ports {rst_n scan_in
                         sel_data sel_keep sel_last sel_valid
                         job_valid job_format job_block job_rows}]
set west_out [get_ports {scan_out sel_ready job_ready job_done stat_values stat_errors}]
set_input_delay  {*}$core_edge -max 300 $west_in
set_input_delay  {*}$core_edge -min -10 $west_in
set_output_delay {*}$core_edge -max 300 $west_out
set_output_delay {*}$core_edge -min -10 $west_out
