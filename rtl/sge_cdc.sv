// ============================================================================
// sge_cdc.sv: register access and status crossings
// ============================================================================

module sge_cdc (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_start,
  input  logic        apb_write,
  input  logic [4:0]  apb_address,
  input  logic [4:0]  apb_wdata,
  output logic        apb_done,
  output logic        apb_error,
  output logic [31:0] apb_rdata,
  output logic        apb_core_ready,
  output logic [7:0]  apb_busy,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  core_busy,
  output logic        command_valid,
  output logic        command_write,
  output logic [4:0]  command_address,
  output logic [4:0]  command_wdata,
  input  logic        command_done,
  input  logic [31:0] command_rdata
);

  logic        pending_q;
  logic        request_q;
  logic        request_write_q;
  logic [4:0]  request_address_q;
  logic [4:0]  request_wdata_q;
  logic        done_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        response_taken;
  logic        request_raise;
  logic        request_cancel;

  logic        request_sync;
  logic        request_seen_q;
  logic        request_rise;
  logic        command_valid_q;
  logic        command_write_q;
  logic [4:0]  command_address_q;
  logic [4:0]  command_wdata_q;
  logic        acknowledge_q;
  logic [31:0] response_data_q;
  logic        core_ready_q;

  // ==========================================================================
  // APB side
  // ==========================================================================

  // held request
  always_ff @(posedge apb_clk) begin
    if (apb_start) begin
      request_write_q   <= apb_write;
      request_address_q <= apb_address;
      request_wdata_q   <= apb_wdata;
    end
  end

  // The request is raised one cycle after its data is held, and only once the
  // previous acknowledge has fallen. After an APB reset alone that wait lets
  // the core finish the handshake that the reset cut short.
  assign response_taken = request_q & acknowledge_sync;
  assign request_raise  = pending_q & ~request_q & ~acknowledge_sync & core_ready_sync;
  assign request_cancel = pending_q & ~response_taken & ~core_ready_sync;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
      done_q    <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      pending_q <= apb_start | (pending_q & ~response_taken & ~request_cancel);
      request_q <= request_raise | (request_q & ~response_taken & ~request_cancel);
      done_q    <= response_taken | request_cancel;
      error_q   <= request_cancel;
    end
  end

  // held response, stable while the acknowledge is high
  always_ff @(posedge apb_clk) begin
    if (response_taken) begin
      rdata_q <= response_data_q;
    end
  end

  sge_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_sync)
  );

  sge_sync u_ready_sync (
    .clk      (apb_clk),
    .data_in  (core_ready_q),
    .data_out (core_ready_sync)
  );

  sge_sync #(
    .WIDTH (8)
  ) u_busy_sync (
    .clk      (apb_clk),
    .data_in  (core_busy),
    .data_out (apb_busy)
  );

  assign apb_done       = done_q;
  assign apb_error      = error_q;
  assign apb_rdata      = rdata_q;
  assign apb_core_ready = core_ready_sync;

  // ==========================================================================
  // core side
  // ==========================================================================

  sge_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  // The edge detector resets to 1, so a request that is still high when the
  // core leaves reset is not taken as a new one.
  assign request_rise = request_sync & ~request_seen_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen_q  <= 1'b1;
      command_valid_q <= 1'b0;
      acknowledge_q   <= 1'b0;
      core_ready_q    <= 1'b0;
    end else begin
      request_seen_q  <= request_sync;
      command_valid_q <= request_rise;
      acknowledge_q   <= command_done | (acknowledge_q & request_sync);
      core_ready_q    <= 1'b1;
    end
  end

  // held command
  always_ff @(posedge core_clk) begin
    if (request_rise) begin
      command_write_q   <= request_write_q;
      command_address_q <= request_address_q;
      command_wdata_q   <= request_wdata_q;
    end
  end

  // The command travels along the slice row and its answer comes back some
  // cycles later. The answer is held here and the acknowledge raised with it.
  always_ff @(posedge core_clk) begin
    if (command_done) begin
      response_data_q <= command_rdata;
    end
  end

  assign command_valid   = command_valid_q;
  assign command_write   = command_write_q;
  assign command_address = command_address_q;
  assign command_wdata   = command_wdata_q;

endmodule
