module dcu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk) begin
    first_n <= reset_in_n;
    second_n <= first_n;
  end

  // scan controls the reset pin directly
  assign reset_out_n = test_mode ? reset_in_n : second_n;

endmodule
