module dcu_bist_capture (
  input  logic        pclk,
  input  logic        pclk_hold,
  input  logic        start,
  input  logic        finished,
  output logic        pending,
  output logic        capture,
  output logic        busy,
  output logic        done,
  output logic [11:0] fail,
  output logic [95:0] fail_address,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic [95:0] bist_fail_address
);

  logic done_seen;
  logic done_previous;

  dcu_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk     (pclk),
    .reset_n (!pclk_hold),
    .d       ({bist_busy, bist_done}),
    .q       ({busy, done_seen})
  );

  always_ff @(posedge pclk) begin
    if (pclk_hold)
      done_previous <= 1'b0;
    else
      done_previous <= done_seen;
  end

  // results are sampled once done has been seen in two pclk cycles after the
  // command completed, so the clk flops are stable by then.
  assign capture = pending & done_seen & done_previous & !pclk_hold;

  always_ff @(posedge pclk) begin
    if (pclk_hold)
      pending <= 1'b0;
    else if (finished)
      pending <= 1'b1;
    else if (capture)
      pending <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (pclk_hold | start) begin
      done <= 1'b0;
      fail <= '0;
      fail_address <= '0;
    end else if (capture) begin
      done <= 1'b1;
      fail <= bist_fail;
      fail_address <= bist_fail_address;
    end
  end

endmodule
