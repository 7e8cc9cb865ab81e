// ============================================================================
// sge_reset_x_tb.f: source list of the four-state reset check
// ============================================================================
rtl/sge_pkg.sv
rtl/sge_apb_regs.sv
rtl/sge_axis_slice.sv
rtl/sge_cdc.sv
rtl/sge_clock_gate.sv
rtl/sge_gather_queue.sv
rtl/sge_ingest.sv
rtl/sge_job_dist.sv
rtl/sge_lane.sv
rtl/sge_link_pipe.sv
rtl/sge_link_port.sv
rtl/sge_link_slice.sv
rtl/sge_mapper.sv
rtl/sge_packer.sv
rtl/sge_read_xbar.sv
rtl/sge_reset_sync.sv
rtl/sge_scheduler.sv
rtl/sge_slice.sv
rtl/sge_slice_ctrl.sv
rtl/sge_sram_128x64.sv
rtl/sge_sync.sv
rtl/sge_top.sv
macros/fakeregfile_128x64.sv
tb/sge_reset_x_tb.sv
