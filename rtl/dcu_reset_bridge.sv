module dcu_reset_bridge (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic pclk,
  input  logic prst_sync_n,
  input  logic test_mode,
  output logic clk_hold,
  output logic clk_clear,
  output logic pclk_hold,
  output logic pclk_clear
);

  logic clk_request;
  logic clk_request_seen;
  logic clk_acknowledge;
  logic clk_acknowledge_seen;
  logic pclk_request;
  logic pclk_request_seen;
  logic pclk_acknowledge;
  logic pclk_acknowledge_seen;
  logic clk_follow;
  logic pclk_follow;

  // the handshake flops have no reset of their own. Resetting an acknowledge
  // with its own domain would end the other domain's handshake early.

  // clk reset latch
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      clk_request <= 1'b1;
    else if (pclk_acknowledge_seen)
      clk_request <= 1'b0;
  end

  dcu_sync u_clk_request_sync (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (clk_request),
    .q       (clk_request_seen)
  );

  always_ff @(posedge pclk) begin
    pclk_acknowledge <= clk_request_seen;
  end

  dcu_sync u_pclk_acknowledge_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (pclk_acknowledge),
    .q       (pclk_acknowledge_seen)
  );

  // pclk reset latch
  always_ff @(posedge pclk) begin
    if (!prst_sync_n)
      pclk_request <= 1'b1;
    else if (clk_acknowledge_seen)
      pclk_request <= 1'b0;
  end

  dcu_sync u_pclk_request_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (pclk_request),
    .q       (pclk_request_seen)
  );

  always_ff @(posedge clk) begin
    clk_acknowledge <= pclk_request_seen;
  end

  dcu_sync u_clk_acknowledge_sync (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (clk_acknowledge),
    .q       (clk_acknowledge_seen)
  );

  // other domain in reset
  assign clk_follow = pclk_request_seen | clk_acknowledge;
  assign pclk_follow = clk_request_seen | pclk_acknowledge;

  // hold covers receiving flops from the start of either reset to the end of
  // its handshake. Clear resets sending flops only once the other end is known
  // to be held, so that it never sees them change while it is still running.
  always_comb begin
    if (test_mode) begin
      clk_hold = !rst_sync_n;
      clk_clear = !rst_sync_n;
      pclk_hold = !prst_sync_n;
      pclk_clear = !prst_sync_n;
    end else begin
      clk_hold = !rst_sync_n | clk_request | pclk_acknowledge_seen | clk_follow;
      clk_clear = pclk_acknowledge_seen | clk_follow;
      pclk_hold = !prst_sync_n | pclk_request | clk_acknowledge_seen | pclk_follow;
      pclk_clear = clk_acknowledge_seen | pclk_follow;
    end
  end

endmodule
