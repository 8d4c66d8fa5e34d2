`timescale 1ns/1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  always #0.5 clk = ~clk;

  dcu_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Enable and data come from clk flops that change in the same edge that
  // the gated flop samples, so a race in the gate shows as a mismatch.
  logic [7:0]  count = 8'd0;
  logic [15:0] lfsr = 16'h1d2b;
  logic [7:0]  reference = 8'd0;
  logic [7:0]  gated = 8'd0;
  int          gated_edges = 0;
  int          enabled_edges = 0;

  always_ff @(posedge clk) begin
    count <= count + 8'd1;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    enable <= lfsr[0];
    if (enable || test_enable) begin
      reference <= count;
      enabled_edges <= enabled_edges + 1;
    end
  end

  always_ff @(posedge gated_clk) begin
    gated <= count;
    gated_edges <= gated_edges + 1;
  end

  int passed = 0;
  int failed = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (gated !== reference) begin
      errors++;
      if (errors <= 4) begin
        $display("      at %0t gated flop holds %0d, clk flop %0d", $time, gated, reference);
      end
    end
  end

  task automatic finish_test(input string name);
    if (errors == 0 && gated_edges == enabled_edges) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s (%0d mismatches, %0d gated edges for %0d enabled)", name, errors,
               gated_edges, enabled_edges);
    end
    errors = 0;
  endtask

  initial begin
    repeat (1000) @(negedge clk);
    finish_test("gated flops sample with clk flops under a random enable");

    test_enable = 1'b1;
    repeat (100) @(negedge clk);
    finish_test("test enable opens the gate");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
