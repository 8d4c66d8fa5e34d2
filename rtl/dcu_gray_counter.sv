module dcu_gray_counter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             clk_hold,
  input  logic             clk_clear,
  input  logic             increment,

  input  logic             pclk,
  input  logic             pclk_hold,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] next_binary;
  logic [WIDTH-1:0] gray_seen;

  // clk side
  for (genvar i = 0; i < WIDTH; i++) begin : g_binary
    assign binary[i] = ^gray[WIDTH-1:i];
  end

  assign next_binary = binary + 1'b1;

  always_ff @(posedge clk) begin
    if (clk_clear)
      gray <= '0;
    else if (increment & !clk_hold)
      gray <= next_binary ^ (next_binary >> 1);
  end

  // pclk side
  dcu_sync #(
    .WIDTH (WIDTH)
  ) u_gray_sync (
    .clk     (pclk),
    .reset_n (!pclk_hold),
    .d       (gray),
    .q       (gray_seen)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_count
    assign count[i] = ^gray_seen[WIDTH-1:i];
  end

endmodule
