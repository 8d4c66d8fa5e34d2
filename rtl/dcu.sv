module dcu #(
  parameter int MISS_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         core_req_valid,
  output logic         core_req_ready,
  input  logic [1:0]   core_req_thread,
  input  logic [1:0]   core_req_op,
  input  logic [1:0]   core_req_size,
  input  logic [63:0]  core_req_cursor,
  input  logic [63:0]  core_req_base,
  input  logic [63:0]  core_req_top,
  input  logic [15:0]  core_req_perms,
  input  logic [63:0]  core_req_offset,
  input  logic [63:0]  core_req_wdata,
  input  logic         core_req_wtag,

  output logic         core_resp_valid,
  input  logic         core_resp_ready,
  output logic [1:0]   core_resp_thread,
  output logic [63:0]  core_resp_data,
  output logic         core_resp_tag,
  output logic         core_resp_fault,
  output logic [3:0]   core_resp_code,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [1:0]   l2_req_op,
  output logic [41:0]  l2_req_line,
  output logic [7:0]   l2_req_asid,
  output logic [2:0]   l2_req_id,

  output logic         l2_wb_valid,
  input  logic         l2_wb_ready,
  output logic [127:0] l2_wb_data,
  output logic [1:0]   l2_wb_tags,
  output logic         l2_wb_last,

  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [2:0]   l2_fill_id,
  input  logic [127:0] l2_fill_data,
  input  logic [1:0]   l2_fill_tags,
  input  logic         l2_fill_last,
  input  logic [1:0]   l2_fill_state,
  input  logic         l2_fill_error,

  input  logic         l2_snp_valid,
  output logic         l2_snp_ready,
  input  logic [41:0]  l2_snp_line,
  input  logic [7:0]   l2_snp_asid,
  output logic         l2_snpresp_valid,
  input  logic         l2_snpresp_ready,
  output logic         l2_snpresp_hit,
  output logic         l2_snpresp_dirty,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic        rst_sync_n;
  logic        prst_sync_n;

  logic        cfg_synced;
  logic [3:0]  cfg_thread_enable;
  logic [31:0] cfg_thread_asid;
  logic        cfg_update;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [7:0]  cmd_asid;
  logic [6:0]  cmd_mask;
  logic        cmd_done;

  logic        log_valid;
  logic [1:0]  log_thread;
  logic [1:0]  log_op;
  logic [3:0]  log_code;
  logic [47:0] log_address;

  logic        event_ecc_single;
  logic        event_ecc_double;
  logic        event_fill_dropped;
  logic        event_fill_error;

  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_fail;
  logic [95:0] bist_fail_address;

  // reset synchronizers
  dcu_reset_sync u_rst_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_sync_n)
  );

  dcu_reset_sync u_prst_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (prst_sync_n)
  );

  // apb registers and crossings
  dcu_config u_config (
    .pclk               (pclk),
    .prst_sync_n        (prst_sync_n),
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .test_mode          (test_mode),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .cfg_synced         (cfg_synced),
    .cfg_thread_enable  (cfg_thread_enable),
    .cfg_thread_asid    (cfg_thread_asid),
    .cfg_update         (cfg_update),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_asid           (cmd_asid),
    .cmd_mask           (cmd_mask),
    .cmd_done           (cmd_done),
    .log_valid          (log_valid),
    .log_thread         (log_thread),
    .log_op             (log_op),
    .log_code           (log_code),
    .log_address        (log_address),
    .event_ecc_single   (event_ecc_single),
    .event_ecc_double   (event_ecc_double),
    .event_fill_dropped (event_fill_dropped),
    .event_fill_error   (event_fill_error),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_address  (bist_fail_address)
  );

  // cache core
  dcu_core #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_core (
    .clk                (clk),
    .reset_n            (rst_sync_n),
    .scan_en            (scan_en),
    .core_req_valid     (core_req_valid),
    .core_req_ready     (core_req_ready),
    .core_req_thread    (core_req_thread),
    .core_req_op        (core_req_op),
    .core_req_size      (core_req_size),
    .core_req_cursor    (core_req_cursor),
    .core_req_base      (core_req_base),
    .core_req_top       (core_req_top),
    .core_req_perms     (core_req_perms),
    .core_req_offset    (core_req_offset),
    .core_req_wdata     (core_req_wdata),
    .core_req_wtag      (core_req_wtag),
    .core_resp_valid    (core_resp_valid),
    .core_resp_ready    (core_resp_ready),
    .core_resp_thread   (core_resp_thread),
    .core_resp_data     (core_resp_data),
    .core_resp_tag      (core_resp_tag),
    .core_resp_fault    (core_resp_fault),
    .core_resp_code     (core_resp_code),
    .l2_req_valid       (l2_req_valid),
    .l2_req_ready       (l2_req_ready),
    .l2_req_op          (l2_req_op),
    .l2_req_line        (l2_req_line),
    .l2_req_asid        (l2_req_asid),
    .l2_req_id          (l2_req_id),
    .l2_wb_valid        (l2_wb_valid),
    .l2_wb_ready        (l2_wb_ready),
    .l2_wb_data         (l2_wb_data),
    .l2_wb_tags         (l2_wb_tags),
    .l2_wb_last         (l2_wb_last),
    .l2_fill_valid      (l2_fill_valid),
    .l2_fill_ready      (l2_fill_ready),
    .l2_fill_id         (l2_fill_id),
    .l2_fill_data       (l2_fill_data),
    .l2_fill_tags       (l2_fill_tags),
    .l2_fill_last       (l2_fill_last),
    .l2_fill_state      (l2_fill_state),
    .l2_fill_error      (l2_fill_error),
    .l2_snp_valid       (l2_snp_valid),
    .l2_snp_ready       (l2_snp_ready),
    .l2_snp_line        (l2_snp_line),
    .l2_snp_asid        (l2_snp_asid),
    .l2_snpresp_valid   (l2_snpresp_valid),
    .l2_snpresp_ready   (l2_snpresp_ready),
    .l2_snpresp_hit     (l2_snpresp_hit),
    .l2_snpresp_dirty   (l2_snpresp_dirty),
    .cfg_synced         (cfg_synced),
    .cfg_thread_enable  (cfg_thread_enable),
    .cfg_thread_asid    (cfg_thread_asid),
    .cfg_update         (cfg_update),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_asid           (cmd_asid),
    .cmd_mask           (cmd_mask),
    .cmd_done           (cmd_done),
    .log_valid          (log_valid),
    .log_thread         (log_thread),
    .log_op             (log_op),
    .log_code           (log_code),
    .log_address        (log_address),
    .event_ecc_single   (event_ecc_single),
    .event_ecc_double   (event_ecc_double),
    .event_fill_dropped (event_fill_dropped),
    .event_fill_error   (event_fill_error),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_address  (bist_fail_address)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
