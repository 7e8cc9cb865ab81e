{
  "top": "sge_slice",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_ingest.sv",
    "rtl/sge_slice_ctrl.sv",
    "rtl/sge_mapper.sv",
    "rtl/sge_gather_queue.sv",
    "rtl/sge_scheduler.sv",
    "rtl/sge_sram_128x64.sv",
    "rtl/sge_read_xbar.sv",
    "rtl/sge_lane.sv",
    "rtl/sge_packer.sv",
    "rtl/sge_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sge_tb",
    "files": [
      "rtl/sge_sync.sv",
      "rtl/sge_reset_sync.sv",
      "rtl/sge_clock_gate.sv",
      "rtl/sge_cdc.sv",
      "rtl/sge_apb_regs.sv",
      "rtl/sge_job_dist.sv",
      "rtl/sge_axis_slice.sv",
      "rtl/sge_link_port.sv",
      "rtl/sge_link_slice.sv",
      "rtl/sge_link_pipe.sv",
      "rtl/sge_top.sv",
      "model/sge_model.sv",
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=line_rate,sparse_tail",
      "+test=latency,word_edge,due_arrival,bss_recovery,bss_short_delay",
      "+test=bss,lane_clash",
      "+test=header_stall,held_results,held_tlast",
      "+test=grant_rule,slow_lines",
      "+test=window_edge,job_chain,last_block,last_block_sweep",
      "+test=core_reset,reset_access",
      "+test=apb_reset",
      "+test=backpressure,spill",
      "+test=errors",
      "+test=registers,register_writes,job_handover"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sge_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.tcl",
    "sdc": [
      "constraints/sge_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gather_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
