`timescale 1ns/1ps

module reset_start_tb;

  localparam bit [11:0] THREAD_EN      = 12'h004;
  localparam bit [11:0] THREAD_ASID    = 12'h008;
  localparam bit [11:0] STATUS         = 12'h00c;
  localparam bit [11:0] COMMAND_DONE   = 12'h018;
  localparam bit [11:0] FAULT_INFO     = 12'h020;
  localparam bit [11:0] FAULT_OVERFLOW = 12'h02c;
  localparam bit [11:0] COUNTERS       = 12'h030;
  localparam bit [11:0] BIST_STATUS    = 12'h054;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [7:0]   scan_out;

  logic         core_req_ready;
  logic         core_resp_valid;
  logic [1:0]   core_resp_thread;
  logic [63:0]  core_resp_data;
  logic         core_resp_tag;
  logic         core_resp_fault;
  logic [3:0]   core_resp_code;
  logic         l2_req_valid;
  logic [1:0]   l2_req_op;
  logic [41:0]  l2_req_line;
  logic [7:0]   l2_req_asid;
  logic [2:0]   l2_req_id;
  logic         l2_wb_valid;
  logic [127:0] l2_wb_data;
  logic [1:0]   l2_wb_tags;
  logic         l2_wb_last;
  logic         l2_fill_ready;
  logic         l2_snp_ready;
  logic         l2_snpresp_valid;
  logic         l2_snpresp_hit;
  logic         l2_snpresp_dirty;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  real          period_ns = 1.176;
  real          pclk_offset_ns;
  int           seed = 1;
  int           errors = 0;
  int           clk_edges = 0;

  // no traffic on either port
  dcu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .core_req_valid   (1'b0),
    .core_req_ready   (core_req_ready),
    .core_req_thread  (2'd0),
    .core_req_op      (2'd0),
    .core_req_size    (2'd0),
    .core_req_cursor  (64'd0),
    .core_req_base    (64'd0),
    .core_req_top     (64'd0),
    .core_req_perms   (16'd0),
    .core_req_offset  (64'd0),
    .core_req_wdata   (64'd0),
    .core_req_wtag    (1'b0),
    .core_resp_valid  (core_resp_valid),
    .core_resp_ready  (1'b1),
    .core_resp_thread (core_resp_thread),
    .core_resp_data   (core_resp_data),
    .core_resp_tag    (core_resp_tag),
    .core_resp_fault  (core_resp_fault),
    .core_resp_code   (core_resp_code),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (1'b1),
    .l2_req_op        (l2_req_op),
    .l2_req_line      (l2_req_line),
    .l2_req_asid      (l2_req_asid),
    .l2_req_id        (l2_req_id),
    .l2_wb_valid      (l2_wb_valid),
    .l2_wb_ready      (1'b1),
    .l2_wb_data       (l2_wb_data),
    .l2_wb_tags       (l2_wb_tags),
    .l2_wb_last       (l2_wb_last),
    .l2_fill_valid    (1'b0),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_id       (3'd0),
    .l2_fill_data     (128'd0),
    .l2_fill_tags     (2'd0),
    .l2_fill_last     (1'b0),
    .l2_fill_state    (2'd0),
    .l2_fill_error    (1'b0),
    .l2_snp_valid     (1'b0),
    .l2_snp_ready     (l2_snp_ready),
    .l2_snp_line      (42'd0),
    .l2_snp_asid      (8'd0),
    .l2_snpresp_valid (l2_snpresp_valid),
    .l2_snpresp_ready (1'b1),
    .l2_snpresp_hit   (l2_snpresp_hit),
    .l2_snpresp_dirty (l2_snpresp_dirty),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  function automatic void error(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // clocks, with the phase of pclk drawn from the seed
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    pclk_offset_ns = 0.05 + ($urandom(seed) % 1000) * period_ns / 1000.0;
    fork
      forever #(period_ns / 2.0) clk = !clk;
      begin
        #(pclk_offset_ns);
        forever #5.0 pclk = !pclk;
      end
    join
  end

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data_in,
                            output bit [31:0] data_out, output bit refused);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data_in;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    data_out = apb_prdata;
    refused = apb_pslverr;
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic expect_register(string name, bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    bit        refused;
    apb_access(1'b0, address, '0, data, refused);
    if (refused || data !== value)
      error($sformatf("%s reads 0x%08h%s after reset, expected 0x%08h", name, data,
                      refused ? " with apb_pslverr" : "", value));
  endtask

  task automatic wait_synced(string when, int limit = 100);
    bit [31:0] data;
    bit        refused;
    for (int read = 0; read < limit; read++) begin
      apb_access(1'b0, STATUS, '0, data, refused);
      if (!refused && data[0] === 1'b1) begin
        $display("STATUS.synced read 1 at %0.3f ns (%s)", $realtime, when);
        return;
      end
    end
    error($sformatf("STATUS.synced still 0 after %0d reads (%s)", limit, when));
  endtask

  // l2_fill_ready answers l2_fill_valid, which stays 0 here
  task automatic wait_ready(string when, int limit = 10000);
    for (int edge_count = 0; edge_count < limit; edge_count++) begin
      @(posedge clk);
      if (core_req_ready === 1'b1 && l2_snp_ready === 1'b1) begin
        $display("core_req_ready and l2_snp_ready at 1 from %0.3f ns (%s)", $realtime, when);
        return;
      end
    end
    error($sformatf("core_req_ready %b l2_snp_ready %b after %0d clk cycles (%s)",
                    core_req_ready, l2_snp_ready, limit, when));
  endtask

  // Outputs are quiet from the fourth clk edge after rst_n falls, and no valid output
  // rises without traffic. They are sampled at the falling edge, clear of the flops.
  always @(negedge clk) begin
    if (clk_edges == 4 && {core_req_ready, l2_fill_ready, l2_snp_ready} !== 3'b0)
      error($sformatf("ready output at the fourth clk edge of reset: core_req_ready %b l2_fill_ready %b l2_snp_ready %b",
                      core_req_ready, l2_fill_ready, l2_snp_ready));
    if (clk_edges >= 4 && {core_resp_valid, l2_req_valid, l2_wb_valid, l2_snpresp_valid} !== 4'b0)
      error($sformatf("valid output without traffic: core_resp_valid %b l2_req_valid %b l2_wb_valid %b l2_snpresp_valid %b",
                      core_resp_valid, l2_req_valid, l2_wb_valid, l2_snpresp_valid));
  end

  // Each reset is held for the shortest time that the interface chapter allows, so
  // rst_n ends long before pclk has sampled presetn twice.
  initial begin
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk)
    clk_edges++;

  initial begin
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  initial begin
    bit [31:0] data;
    bit        refused;

    wait (rst_n && presetn);
    $display("presetn released at %0.3f ns, pclk offset %0.3f ns", $realtime, pclk_offset_ns);

    wait_synced("after reset");
    wait_ready("after reset");
    expect_register("THREAD_EN", THREAD_EN, 32'h0);
    expect_register("THREAD_ASID", THREAD_ASID, 32'h0);
    expect_register("STATUS", STATUS, 32'h1);
    expect_register("COMMAND_DONE", COMMAND_DONE, 32'h0);
    expect_register("FAULT_INFO", FAULT_INFO, 32'h0);
    expect_register("FAULT_OVERFLOW", FAULT_OVERFLOW, 32'h0);
    expect_register("COUNTERS", COUNTERS, 32'h0);
    expect_register("BIST_STATUS", BIST_STATUS, 32'h0);

    // a configuration update still crosses afterwards
    apb_access(1'b1, THREAD_ASID, 32'h0403_0201, data, refused);
    apb_access(1'b1, THREAD_EN, 32'hf, data, refused);
    wait_synced("after a configuration write");
    wait_ready("after a configuration write");
    expect_register("THREAD_EN", THREAD_EN, 32'hf);

    repeat (20) @(posedge clk);
    if (errors == 0)
      $display("RESET START PASS");
    else
      $display("RESET START FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    error("still running at 20 us");
    $display("RESET START FAIL: %0d errors", errors);
    $finish;
  end

endmodule
