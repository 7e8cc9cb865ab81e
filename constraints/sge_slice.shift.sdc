# ============================================================================
# sge_slice.shift.sdc: slice constraints in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================
# ps and fF throughout, as in the libraries
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
# Ports
# ============================================================================
# Every port takes 40% of the shift period. The minimum delays keep the
# residual skew of 10 ps between the top's and the slice's registers.
set core_edge [at_mean_arrival clk]

set slice_in [get_ports {rst_n scan_in
                         mem_tdata mem_tvalid mem_tlast res_tready
                         sel_data sel_keep sel_last sel_valid
                         job_valid job_format job_block job_rows}]
set slice_out [get_ports {scan_out mem_tready res_tdata res_tkeep res_tlast res_tvalid
                          sel_ready job_ready job_done stat_values stat_errors}]
set_input_delay  {*}$core_edge -max 4000 $slice_in
set_input_delay  {*}$core_edge -min -10  $slice_in
set_output_delay {*}$core_edge -max 4000 $slice_out
set_output_delay {*}$core_edge -min -10  $slice_out
