`timescale 1ns/1ps

module reset_x_tb;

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
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  int           errors = 0;
  bit           with_reset = 1'b1;

  always #0.588 clk = !clk;
  always #5.0 pclk = !pclk;

  // every input is held quiet and known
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
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR %0t: %s is unknown after reset", $time, name);
      end
    end
  endfunction

  // control outputs only; data outputs may stay unknown while their valid is low
  task automatic check_controls();
    check("core_req_ready", core_req_ready);
    check("core_resp_valid", core_resp_valid);
    check("l2_req_valid", l2_req_valid);
    check("l2_wb_valid", l2_wb_valid);
    check("l2_fill_ready", l2_fill_ready);
    check("l2_snp_ready", l2_snp_ready);
    check("l2_snpresp_valid", l2_snpresp_valid);
    check("apb_pready", apb_pready);
    check("apb_pslverr", apb_pslverr);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      check($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index]);
    end
  endtask

  initial begin
    if ($test$plusargs("no_reset")) begin
      with_reset = 1'b0;
    end

    // both resets for four pclk cycles, then release
    if (with_reset) begin
      #40.0;
      rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      rst_n = 1'bx;
      presetn = 1'bx;
      #40.0;
    end

    // four clk cycles for the synchronizers, then check for 2000 cycles
    repeat (4) @(posedge clk);
    repeat (2000) begin
      @(negedge clk);
      check_controls();
    end

    if (errors == 0) begin
      $display("no control output unknown in 2000 cycles after reset");
      $display("1 passed, 0 failed");
    end else begin
      $display("%0d unknown control outputs", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
