module dcu_config (
  input  logic        pclk,
  input  logic        prst_sync_n,
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_synced,
  output logic [3:0]  cfg_thread_enable,
  output logic [31:0] cfg_thread_asid,
  output logic        cfg_update,
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [7:0]  cmd_asid,
  output logic [6:0]  cmd_mask,
  input  logic        cmd_done,

  input  logic        log_valid,
  input  logic [1:0]  log_thread,
  input  logic [1:0]  log_op,
  input  logic [3:0]  log_code,
  input  logic [47:0] log_address,

  input  logic        event_ecc_single,
  input  logic        event_ecc_double,
  input  logic        event_fill_dropped,
  input  logic        event_fill_error,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic [95:0] bist_fail_address
);

  logic        clk_hold;
  logic        clk_clear;
  logic        pclk_hold;
  logic        pclk_clear;

  logic [3:0]  thread_enable;
  logic [31:0] thread_asid;
  logic        config_written;
  logic        synced;

  logic        command_write;
  logic [1:0]  command_op;
  logic [7:0]  command_asid;
  logic [6:0]  command_mask;
  logic        command_busy;
  logic        command_complete;
  logic [1:0]  command_op_sent;

  logic        fault_pop;
  logic        head_valid;
  logic [1:0]  head_thread;
  logic [1:0]  head_op;
  logic [3:0]  head_code;
  logic [47:0] head_address;
  logic [7:0]  overflow;
  logic [31:0] counters;

  logic        bist_start;
  logic        bist_finished;
  logic        bist_pending;
  logic        bist_capture;
  logic        bist_busy_seen;
  logic        bist_result_done;
  logic [11:0] bist_result_fail;
  logic [95:0] bist_result_address;

  // reset handshake
  dcu_reset_bridge u_reset_bridge (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .pclk        (pclk),
    .prst_sync_n (prst_sync_n),
    .test_mode   (test_mode),
    .clk_hold    (clk_hold),
    .clk_clear   (clk_clear),
    .pclk_hold   (pclk_hold),
    .pclk_clear  (pclk_clear)
  );

  // apb registers
  dcu_apb_registers u_registers (
    .pclk              (pclk),
    .prst_sync_n       (prst_sync_n),
    .pclk_hold         (pclk_hold),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .thread_enable     (thread_enable),
    .thread_asid       (thread_asid),
    .config_written    (config_written),
    .synced            (synced),
    .command_write     (command_write),
    .command_op        (command_op),
    .command_asid      (command_asid),
    .command_mask      (command_mask),
    .command_busy      (command_busy),
    .command_complete  (command_complete),
    .command_op_sent   (command_op_sent),
    .fault_pop         (fault_pop),
    .head_valid        (head_valid),
    .head_thread       (head_thread),
    .head_op           (head_op),
    .head_code         (head_code),
    .head_address      (head_address),
    .overflow          (overflow),
    .counters          (counters),
    .bist_start        (bist_start),
    .bist_finished     (bist_finished),
    .bist_pending      (bist_pending),
    .bist_capture      (bist_capture),
    .bist_busy         (bist_busy_seen),
    .bist_done         (bist_result_done),
    .bist_fail         (bist_result_fail),
    .bist_fail_address (bist_result_address)
  );

  // configuration
  dcu_config_sender u_config_sender (
    .pclk              (pclk),
    .pclk_hold         (pclk_hold),
    .pclk_clear        (pclk_clear),
    .thread_enable     (thread_enable),
    .thread_asid       (thread_asid),
    .config_written    (config_written),
    .synced            (synced),
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .clk_hold          (clk_hold),
    .clk_clear         (clk_clear),
    .cfg_synced        (cfg_synced),
    .cfg_thread_enable (cfg_thread_enable),
    .cfg_thread_asid   (cfg_thread_asid),
    .cfg_update        (cfg_update)
  );

  // commands
  dcu_command_channel u_command_channel (
    .pclk             (pclk),
    .pclk_hold        (pclk_hold),
    .pclk_clear       (pclk_clear),
    .command_write    (command_write),
    .command_op       (command_op),
    .command_asid     (command_asid),
    .command_mask     (command_mask),
    .command_busy     (command_busy),
    .command_complete (command_complete),
    .command_op_sent  (command_op_sent),
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .clk_hold         (clk_hold),
    .clk_clear        (clk_clear),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_asid         (cmd_asid),
    .cmd_mask         (cmd_mask),
    .cmd_done         (cmd_done)
  );

  // fault log
  dcu_fault_fifo u_fault_fifo (
    .clk          (clk),
    .clk_hold     (clk_hold),
    .clk_clear    (clk_clear),
    .log_valid    (log_valid),
    .log_thread   (log_thread),
    .log_op       (log_op),
    .log_code     (log_code),
    .log_address  (log_address),
    .pclk         (pclk),
    .pclk_hold    (pclk_hold),
    .pclk_clear   (pclk_clear),
    .pop          (fault_pop),
    .head_valid   (head_valid),
    .head_thread  (head_thread),
    .head_op      (head_op),
    .head_code    (head_code),
    .head_address (head_address),
    .overflow     (overflow)
  );

  // error counters
  dcu_event_counters u_event_counters (
    .clk                (clk),
    .clk_hold           (clk_hold),
    .clk_clear          (clk_clear),
    .event_ecc_single   (event_ecc_single),
    .event_ecc_double   (event_ecc_double),
    .event_fill_dropped (event_fill_dropped),
    .event_fill_error   (event_fill_error),
    .pclk               (pclk),
    .pclk_hold          (pclk_hold),
    .counters           (counters)
  );

  // memory bist results
  dcu_bist_capture u_bist_capture (
    .pclk              (pclk),
    .pclk_hold         (pclk_hold),
    .start             (bist_start),
    .finished          (bist_finished),
    .pending           (bist_pending),
    .capture           (bist_capture),
    .busy              (bist_busy_seen),
    .done              (bist_result_done),
    .fail              (bist_result_fail),
    .fail_address      (bist_result_address),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_address (bist_fail_address)
  );

endmodule
