# ============================================================================
# sge_top.func.sdc: top constraints in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================
# ps and fF throughout, as in the libraries
create_clock -name clk      -period 714   [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so each reset goes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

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
# The budgets count from the mean arrival at the top's own registers. In
# flat timing the slices' registers would join that mean, so the flat
# timing script gives the reference from the top's registers alone.
if {[info exists ::flat_timing] && $::flat_timing} {
    set core_edge [top_mean_arrival clk]
} else {
    set core_edge [at_mean_arrival clk]
}

# memory streams, south edge
set mem_in  [get_ports {mem*_tdata mem*_tvalid mem*_tlast}]
set mem_out [get_ports {mem*_tready}]
set_input_delay  {*}$core_edge -max 321 $mem_in
set_input_delay  {*}$core_edge -min 0   $mem_in
set_output_delay {*}$core_edge -max 321 $mem_out
set_output_delay {*}$core_edge -min 0   $mem_out

# result streams, north edge
set res_in  [get_ports {res*_tready}]
set res_out [get_ports {res*_tdata res*_tkeep res*_tlast res*_tvalid}]
set_input_delay  {*}$core_edge -max 286 $res_in
set_input_delay  {*}$core_edge -min 0   $res_in
set_output_delay {*}$core_edge -max 286 $res_out
set_output_delay {*}$core_edge -min 0   $res_out

# selection links, west edge
set sel_in  [get_ports {sel*_data sel*_keep sel*_last sel*_valid}]
set sel_out [get_ports {sel*_ready}]
set_input_delay  {*}$core_edge -max 357 $sel_in
set_input_delay  {*}$core_edge -min 0   $sel_in
set_output_delay {*}$core_edge -max 357 $sel_out
set_output_delay {*}$core_edge -min 0   $sel_out

# job interface, west edge
set job_in  [get_ports {job_valid job_slice job_format job_block job_rows}]
set job_out [get_ports {job_ready job_busy job_done}]
set_input_delay  {*}$core_edge -max 357 $job_in
set_input_delay  {*}$core_edge -min 0   $job_in
set_output_delay {*}$core_edge -max 357 $job_out
set_output_delay {*}$core_edge -min 0   $job_out

# scan chain ends, west edge. Chain 0 starts on the APB flops, so its input
# is timed against apb_pclk and does not cross clocks.
set scan_in_apb    [get_ports {scan_in[0]}]
set scan_in_core   {}
for {set chain 1} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    lappend scan_in_core [get_ports "scan_in\[$chain\]"]
}
set scan_out_ports [get_ports {scan_out}]
set_input_delay  {*}$core_edge -max 357 $scan_in_core
set_input_delay  {*}$core_edge -min 0   $scan_in_core
set_output_delay {*}$core_edge -max 357 $scan_out_ports
set_output_delay {*}$core_edge -min 0   $scan_out_ports

# ============================================================================
# APB clock ports
# ============================================================================
set apb_edge [at_mean_arrival apb_pclk]

set apb_in  [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 4000 $apb_in
set_input_delay  {*}$apb_edge -min 0    $apb_in
set_input_delay  {*}$apb_edge -max 357  $scan_in_apb
set_input_delay  {*}$apb_edge -min 0    $scan_in_apb
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0    $apb_out

# ============================================================================
# Asynchronous resets
# ============================================================================
# rst_n is asserted asynchronously and reaches only the clear pins of the
# core reset synchronizer. It is bounded to one core period from the pin,
# and its removal is left to the synchronizer.
set_max_delay  714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_presetn is asserted asynchronously and reaches only the clear pins of
# the APB reset synchronizer. It is bounded to one APB period from the pin,
# and its removal is left to the synchronizer.
set_max_delay  10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# ============================================================================
# Core reset release at the gated ports
# ============================================================================
# Synthesis names the synchronizer's output flop by its hierarchy, and the
# flat netlist after it by its full name.
set reset_gate_flop  [get_cells -quiet {u_core_reset_sync/stage_2*}]
if {[llength $reset_gate_flop] == 0} {
    set reset_gate_flop [get_cells {u_core_reset_sync.stage_2*}]
}
set reset_gate_ports [get_ports {mem*_tready sel*_ready res*_tvalid job_ready job_busy job_done}]

# The assertion of rst_n reaches every gated port through the synchronizer's
# clear and crosses the whole row. The interface gives it two core cycles,
# which this bound holds from the pin, the port budget included.
set_max_delay 1428 -ignore_clock_latency -from [get_ports rst_n] -to $reset_gate_ports

# Every core ready and valid output, job_busy and job_done is a flop ANDed
# with that flop's output, so the port falls at once with rst_n. On release
# the reset tree holds every gated flop at 0 for three cycles after the
# synchronizer's output rises, so that rise reaches no port before the third
# edge, and the path gets three cycles for setup. An assertion in sge_top
# fails if a gated flop is set in those cycles.
set_multicycle_path 3 -setup -from $reset_gate_flop -to $reset_gate_ports
# Hold of the same paths stays on the launch edge.
set_multicycle_path 2 -hold  -from $reset_gate_flop -to $reset_gate_ports

# ============================================================================
# Crossings between clk and apb_pclk
# ============================================================================
# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or in data held stable until a synchronized handshake takes
# it, so each direction is bounded to one core period, which keeps the
# held bits within one synchronizer cycle of each other.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]

# Hold has no meaning between unrelated edges, and the synchronizers and
# the handshake already absorb any early change.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
