# ============================================================================
# sge_top.shift.sdc: top constraints in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================
# ps and fF throughout, as in the libraries. While scan_en is 1 both clocks
# come from one tester clock and are in phase at the ports, so they are
# declared alike and timed together.
create_clock -name clk      -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name apb_pclk -period 10000 -waveform {0 5000} [get_ports apb_pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode passes both resets around their synchronizers to the tester.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drive, load and derates
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load         5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Core clock ports
# ============================================================================
# rst_n bypasses its synchronizer here, so it is timed as a plain input.
# The budgets count from the mean arrival at the top's own registers. In
# flat timing the slices' registers would join that mean, so the flat
# timing script gives the reference from the top's registers alone.
if {[info exists ::flat_timing] && $::flat_timing} {
    set core_edge [top_mean_arrival clk]
} else {
    set core_edge [at_mean_arrival clk]
}

set core_in [get_ports {rst_n
                        mem*_tdata mem*_tvalid mem*_tlast res*_tready
                        sel*_data sel*_keep sel*_last sel*_valid
                        job_valid job_slice job_format job_block job_rows}]
set core_out [get_ports {scan_out mem*_tready
                         res*_tdata res*_tkeep res*_tlast res*_tvalid
                         sel*_ready job_ready job_busy job_done}]
set_input_delay  {*}$core_edge -max 4000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in

# Chain 0 starts on the APB flops and the others on core flops.
set scan_in_apb  [get_ports {scan_in[0]}]
set scan_in_core {}
for {set chain 1} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    lappend scan_in_core [get_ports "scan_in\[$chain\]"]
}
set_input_delay  {*}$core_edge -max 4000 $scan_in_core
set_input_delay  {*}$core_edge -min 0    $scan_in_core
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out

# ============================================================================
# APB clock ports
# ============================================================================
set apb_edge [at_mean_arrival apb_pclk]

set apb_in  [get_ports {apb_presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 4000 $apb_in
set_input_delay  {*}$apb_edge -min 0    $apb_in
set_input_delay  {*}$apb_edge -max 4000 $scan_in_apb
set_input_delay  {*}$apb_edge -min 0    $scan_in_apb
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0    $apb_out

# ============================================================================
# Crossings between clk and apb_pclk
# ============================================================================
# Chain 0 passes from the APB flops to the core flops through a lockup latch
# that opens as apb_pclk falls. With the clocks in phase that hop has half a
# shift period for setup, and its hold is checked at the rising edge of clk,
# so it takes no exception. No other shift path crosses between the clocks.
set apb_flops [all_registers -clock apb_pclk -edge_triggered]

# The functional crossings end at synchronizer stages and at the data inputs
# of scan flops, and nothing captured there is used while the chains shift.
# They are bounded to one shift period. The APB side is named by its
# edge-triggered registers, so that the lockup latch stays out of the bound.
set_max_delay 10000 -ignore_clock_latency -from $apb_flops              -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]        -to [get_clocks apb_pclk]

# For the same reason the hold of the functional crossings is not checked.
set_false_path -hold -from $apb_flops       -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
