module dcu_config_sender (
  input  logic        pclk,
  input  logic        pclk_hold,
  input  logic        pclk_clear,
  input  logic [3:0]  thread_enable,
  input  logic [31:0] thread_asid,
  input  logic        config_written,
  output logic        synced,

  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        clk_hold,
  input  logic        clk_clear,
  output logic        cfg_synced,
  output logic [3:0]  cfg_thread_enable,
  output logic [31:0] cfg_thread_asid,
  output logic        cfg_update
);

  logic        update_needed;
  logic        request;
  logic [35:0] update_data;
  logic        acknowledge_seen;
  logic        busy;
  logic        launch;

  logic        request_seen;
  logic        request_taken;
  logic        acknowledge;
  logic        arrived;

  // pclk side
  assign busy = request != acknowledge_seen;
  assign launch = update_needed & !busy & !pclk_hold;
  assign synced = !update_needed & !busy & !pclk_hold;

  // a write landing on the launch edge is not in the data sent, so it keeps
  // the update pending for the next launch.
  always_ff @(posedge pclk) begin
    if (pclk_hold)
      update_needed <= 1'b1;
    else if (config_written)
      update_needed <= 1'b1;
    else if (launch)
      update_needed <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (pclk_clear) begin
      request <= 1'b0;
      update_data <= '0;
    end else if (launch) begin
      request <= !request;
      update_data <= {thread_enable, thread_asid};
    end
  end

  dcu_sync u_acknowledge_sync (
    .clk     (pclk),
    .reset_n (!pclk_hold),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

  // clk side
  dcu_sync u_request_sync (
    .clk     (clk),
    .reset_n (!clk_hold),
    .d       (request),
    .q       (request_seen)
  );

  assign arrived = request_seen != request_taken;

  always_ff @(posedge clk) begin
    if (clk_hold)
      request_taken <= 1'b0;
    else
      request_taken <= request_seen;
  end

  always_ff @(posedge clk) begin
    if (clk_clear)
      acknowledge <= 1'b0;
    else if (!clk_hold)
      acknowledge <= request_taken;
  end

  always_ff @(posedge clk) begin
    if (clk_hold)
      cfg_synced <= 1'b0;
    else if (arrived)
      cfg_synced <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (clk_hold)
      cfg_update <= 1'b0;
    else
      cfg_update <= arrived;
  end

  // only a clk reset clears the applied configuration. A pclk reset reaches
  // the core as the update that follows it.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cfg_thread_enable <= '0;
      cfg_thread_asid <= '0;
    end else if (arrived & !clk_hold) begin
      cfg_thread_enable <= update_data[35:32];
      cfg_thread_asid <= update_data[31:0];
    end
  end

endmodule
