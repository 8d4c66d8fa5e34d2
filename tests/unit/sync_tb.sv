`timescale 1ns/1ps

module sync_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic       reset_n = 1'b0;
  logic [2:0] d = 3'b000;
  logic [2:0] q;
  logic       reset_in_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       reset_out_n;

  dcu_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .reset_n(reset_n),
    .d(d),
    .q(q)
  );

  dcu_reset_sync u_reset_sync (
    .clk(clk),
    .reset_in_n(reset_in_n),
    .test_mode(test_mode),
    .reset_out_n(reset_out_n)
  );

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic expect_value(input string what, input logic [2:0] actual, input logic [2:0] expected);
    if (actual !== expected) begin
      errors++;
      $display("      %s is %b, expected %b", what, actual, expected);
    end
  endtask

  task automatic finish_test(input string name);
    if (errors == 0) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  initial begin
    // data synchronizer
    d = 3'b101;
    repeat (3) @(negedge clk);
    expect_value("q in reset", q, 3'b000);
    reset_n = 1'b1;
    @(negedge clk);
    expect_value("q one edge after release", q, 3'b000);
    @(negedge clk);
    expect_value("q two edges after release", q, 3'b101);
    d = 3'b010;
    @(negedge clk);
    expect_value("q one edge after change", q, 3'b101);
    @(negedge clk);
    expect_value("q two edges after change", q, 3'b010);
    reset_n = 1'b0;
    @(negedge clk);
    expect_value("q after synchronous reset", q, 3'b000);
    finish_test("data passes in two edges and resets synchronously");

    // reset synchronizer
    repeat (3) @(negedge clk);
    expect_value("reset held", {2'b00, reset_out_n}, 3'b000);
    reset_in_n = 1'b1;
    @(negedge clk);
    expect_value("reset one edge after release", {2'b00, reset_out_n}, 3'b000);
    @(negedge clk);
    expect_value("reset two edges after release", {2'b00, reset_out_n}, 3'b001);
    reset_in_n = 1'b0;
    @(negedge clk);
    expect_value("reset one edge after assertion", {2'b00, reset_out_n}, 3'b001);
    @(negedge clk);
    expect_value("reset two edges after assertion", {2'b00, reset_out_n}, 3'b000);
    finish_test("reset asserts and releases two edges after its input");

    test_mode = 1'b1;
    #0.1;
    expect_value("bypassed reset low", {2'b00, reset_out_n}, 3'b000);
    reset_in_n = 1'b1;
    #0.1;
    expect_value("bypassed reset high", {2'b00, reset_out_n}, 3'b001);
    finish_test("test mode passes the reset pin straight through");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
