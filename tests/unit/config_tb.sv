module config_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] THREAD_EN = 12'h004;
  localparam logic [11:0] THREAD_ASID = 12'h008;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [11:0] RETIRE = 12'h010;
  localparam logic [11:0] FLUSH = 12'h014;
  localparam logic [11:0] COMMAND_DONE = 12'h018;
  localparam logic [11:0] FAULT_INFO = 12'h020;
  localparam logic [11:0] FAULT_ADDR = 12'h024;
  localparam logic [11:0] FAULT_POP = 12'h028;
  localparam logic [11:0] FAULT_OVERFLOW = 12'h02c;
  localparam logic [11:0] COUNTERS = 12'h030;
  localparam logic [11:0] ECC_INJECT = 12'h040;
  localparam logic [11:0] BIST_START = 12'h050;
  localparam logic [11:0] BIST_STATUS = 12'h054;
  localparam logic [11:0] BIST_ADDR0 = 12'h060;

  localparam realtime CLK_HALF = 0.588;
  localparam realtime PCLK_HALF = 5.0;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic rst_sync_n;
  logic prst_sync_n;
  realtime clk_offset;

  initial begin
    if (!$value$plusargs("clk_offset=%f", clk_offset))
      clk_offset = real'($urandom_range(1175)) / 1000.0;
    clk = 1'b0;
    $display("clk offset %0.3f ns", clk_offset);
    #(CLK_HALF + clk_offset);
    forever begin
      clk = !clk;
      #(CLK_HALF);
    end
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF) pclk = !pclk;
  end

  dcu_reset_sync u_rst_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (rst_sync_n)
  );

  dcu_reset_sync u_prst_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (1'b0),
    .reset_out_n (prst_sync_n)
  );

  // apb
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // core side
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

  dcu_config dut (
    .pclk               (pclk),
    .prst_sync_n        (prst_sync_n),
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .test_mode          (1'b0),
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

  // results
  int passed;
  int failed;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // core stand-in: runs each command for done_delay cycles
  int          done_delay;
  int          delivered;
  int          countdown;
  bit          running;
  logic [1:0]  running_op;
  logic [1:0]  last_op;
  logic [7:0]  last_asid;
  logic [6:0]  last_mask;
  logic [11:0] planned_fail;
  logic [95:0] planned_address;
  logic        standin_done;
  logic        extra_done;
  int          overlap_errors;

  assign cmd_done = standin_done | extra_done;

  always @(posedge clk) begin
    standin_done <= 1'b0;
    if (!rst_sync_n) begin
      running <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_fail_address <= '0;
    end else if (cmd_valid) begin
      if (running)
        overlap_errors <= overlap_errors + 1;
      delivered <= delivered + 1;
      last_op <= cmd_op;
      last_asid <= cmd_asid;
      last_mask <= cmd_mask;
      running <= 1'b1;
      running_op <= cmd_op;
      countdown <= done_delay;
      if (cmd_op == 2'd2) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_fail <= '0;
        bist_fail_address <= '0;
      end
    end else if (running) begin
      if (countdown == 0) begin
        running <= 1'b0;
        standin_done <= 1'b1;
        if (running_op == 2'd2) begin
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          bist_fail <= planned_fail;
          bist_fail_address <= planned_address;
        end
      end else begin
        countdown <= countdown - 1;
      end
    end
  end

  // core-side monitors
  logic [3:0]  seen_enable;
  logic [31:0] seen_asid;
  logic        seen_synced;
  logic        seen_reset;
  int          update_count;
  int          synced_rises;
  int          config_errors;
  realtime     synced_rise_time;

  always @(posedge clk) begin
    if (seen_reset & !cfg_update & ((cfg_thread_enable != seen_enable) | (cfg_thread_asid != seen_asid)))
      config_errors <= config_errors + 1;
    if (!seen_synced & cfg_synced & !cfg_update)
      config_errors <= config_errors + 1;
    if (!seen_synced & cfg_synced) begin
      synced_rises <= synced_rises + 1;
      synced_rise_time = $realtime;
      update_count <= 1;
    end else if (cfg_update) begin
      update_count <= update_count + 1;
    end
    seen_enable <= cfg_thread_enable;
    seen_asid <= cfg_thread_asid;
    seen_synced <= cfg_synced;
    seen_reset <= rst_sync_n;
  end

  // both views of the handshake
  int synced_falls;
  int pclk_holds;
  int clk_holds;
  logic previous_synced;
  logic previous_pclk_hold;
  logic previous_clk_hold;

  always @(posedge pclk) begin
    previous_synced <= dut.synced;
    previous_pclk_hold <= dut.pclk_hold;
    if (previous_synced & !dut.synced)
      synced_falls <= synced_falls + 1;
    if (!previous_pclk_hold & dut.pclk_hold)
      pclk_holds <= pclk_holds + 1;
  end

  always @(posedge clk) begin
    previous_clk_hold <= dut.clk_hold;
    if (!previous_clk_hold & dut.clk_hold)
      clk_holds <= clk_holds + 1;
  end

  // apb master
  task automatic pclk_align();
    @(posedge pclk);
    #1;
  endtask

  // starts at 1 ns after a pclk edge and ends there
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    #8.5;
    read_data = apb_prdata;
    error = apb_pslverr;
    check(apb_pready === 1'b1, "pready is 1");
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
    check(unused == '0, $sformatf("prdata 0 on write to %03h", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic error);
    logic response;
    apb_write(address, data, response);
    check(response === error, $sformatf("write %03h=%08h pslverr %0d (got %0d)", address, data, error, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    check(!error && data === value, $sformatf("read %03h = %08h (got %08h, pslverr %0d)", address, value, data, error));
  endtask

  // register model
  logic [3:0]  model_enable;
  logic [31:0] model_asid;
  int          accepted;
  logic [55:0] expected_log [$];
  int          expected_overflow;
  int          expected_counters [4];

  task automatic set_config(input logic [3:0] enable, input logic [31:0] asid);
    write_expect(THREAD_ASID, asid, 1'b0);
    write_expect(THREAD_EN, {28'b0, enable}, 1'b0);
    model_enable = enable;
    model_asid = asid;
  endtask

  task automatic wait_synced(input string what);
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS, data, error);
      polls++;
    end while (!data[0] && polls < 40);
    check(data[0] === 1'b1, {what, ": STATUS.synced rises"});
  endtask

  // after a clk reset, pclk learns of it a few cycles later
  task automatic wait_resynced(input string what);
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS, data, error);
      polls++;
    end while (data[0] && polls < 20);
    check(data[0] === 1'b0, {what, ": STATUS.synced falls"});
    wait_synced(what);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS, data, error);
      polls++;
    end while (data[1] && polls < 400);
    check(data[1] === 1'b0, {what, ": command completes"});
  endtask

  task automatic command(input logic [11:0] address, input logic [31:0] data, input logic error);
    write_expect(address, data, error);
    if (!error)
      accepted++;
  endtask

  // checks that the clk side applies what pclk holds
  task automatic check_applied(input string what);
    check(cfg_synced === 1'b1, {what, ": cfg_synced"});
    check(cfg_thread_enable === model_enable, $sformatf("%s: cfg_thread_enable %h (got %h)", what, model_enable, cfg_thread_enable));
    check(cfg_thread_asid === model_asid, $sformatf("%s: cfg_thread_asid %h (got %h)", what, model_asid, cfg_thread_asid));
    read_expect(THREAD_EN, {28'b0, model_enable});
    read_expect(THREAD_ASID, model_asid);
  endtask

  // core-side pulses, driven just after a clk edge
  task automatic clk_align();
    @(posedge clk);
    #0.1;
  endtask

  function automatic logic [55:0] make_entry(input int n);
    logic [47:0] address;
    address = 48'h8000_0000_0000 ^ (48'(n) * 48'h0123_4567_89ab);
    return {2'(n), 2'(n + 1), 4'(1 + n % 9), address};
  endfunction

  task automatic push_entry(input logic [55:0] entry, input bit expect_kept);
    clk_align();
    log_valid = 1'b1;
    {log_thread, log_op, log_code, log_address} = entry;
    clk_align();
    log_valid = 1'b0;
    if (expect_kept && expected_log.size() < 4)
      expected_log.push_back(entry);
    else if (expect_kept)
      expected_overflow++;
  endtask

  task automatic pulse_events(input logic [3:0] which, input int count);
    for (int i = 0; i < count; i++) begin
      clk_align();
      {event_fill_error, event_fill_dropped, event_ecc_double, event_ecc_single} = which;
      clk_align();
      {event_fill_error, event_fill_dropped, event_ecc_double, event_ecc_single} = '0;
      for (int n = 0; n < 4; n++) begin
        if (which[n])
          expected_counters[n] = (expected_counters[n] + 1) % 256;
      end
    end
  endtask

  task automatic settle();
    repeat (5)
      pclk_align();
  endtask

  task automatic check_log(input string what);
    logic [31:0] info;
    logic [31:0] low;
    logic error;
    logic [55:0] entry;
    settle();
    read_expect(FAULT_OVERFLOW, 32'(expected_overflow % 256));
    while (expected_log.size() > 0) begin
      entry = expected_log.pop_front();
      apb_read(FAULT_INFO, info, error);
      apb_read(FAULT_ADDR, low, error);
      check(info === {1'b1, 1'b0, entry[55:54], entry[53:52], entry[51:48], 6'b0, entry[47:32]},
            $sformatf("%s: FAULT_INFO %08h", what, info));
      check(low === entry[31:0], $sformatf("%s: FAULT_ADDR %08h (expected %08h)", what, low, entry[31:0]));
      write_expect(FAULT_POP, 32'h1, 1'b0);
    end
    read_expect(FAULT_INFO, 32'h0);
    read_expect(FAULT_ADDR, 32'h0);
  endtask

  task automatic check_counters(input string what);
    settle();
    read_expect(COUNTERS, {8'(expected_counters[3]), 8'(expected_counters[2]), 8'(expected_counters[1]), 8'(expected_counters[0])});
  endtask

  task automatic clear_model();
    model_enable = '0;
    model_asid = '0;
    expected_log.delete();
    expected_overflow = 0;
    for (int n = 0; n < 4; n++)
      expected_counters[n] = 0;
  endtask

  // register reset values and access errors
  task automatic test_registers();
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped [12] = '{12'h01c, 12'h034, 12'h038, 12'h03c, 12'h044, 12'h048,
                                   12'h04c, 12'h058, 12'h05c, 12'h090, 12'h100, 12'hffc};
    $display("registers");
    read_expect(ID, 32'h44435531);
    read_expect(THREAD_EN, 32'h0);
    read_expect(THREAD_ASID, 32'h0);
    read_expect(STATUS, 32'h1);
    read_expect(COMMAND_DONE, 32'h0);
    read_expect(FAULT_INFO, 32'h0);
    read_expect(FAULT_ADDR, 32'h0);
    read_expect(FAULT_OVERFLOW, 32'h0);
    read_expect(COUNTERS, 32'h0);
    read_expect(BIST_STATUS, 32'h0);
    for (int m = 0; m < 12; m++)
      read_expect(BIST_ADDR0 + 12'(4 * m), 32'h0);

    // write-only registers read as 0
    read_expect(RETIRE, 32'h0);
    read_expect(FLUSH, 32'h0);
    read_expect(FAULT_POP, 32'h0);
    read_expect(ECC_INJECT, 32'h0);
    read_expect(BIST_START, 32'h0);

    // writes to read-only registers are ignored
    write_expect(ID, 32'hffff_ffff, 1'b0);
    write_expect(STATUS, 32'hffff_ffff, 1'b0);
    write_expect(COMMAND_DONE, 32'hffff_ffff, 1'b0);
    write_expect(COUNTERS, 32'hffff_ffff, 1'b0);
    write_expect(BIST_STATUS, 32'hffff_ffff, 1'b0);
    read_expect(ID, 32'h44435531);
    read_expect(STATUS, 32'h1);
    read_expect(COUNTERS, 32'h0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      check(error === 1'b1 && data === '0, $sformatf("read of unmapped %03h errs", unmapped[i]));
      write_expect(unmapped[i], 32'h0000_000f, 1'b1);
    end
    read_expect(THREAD_EN, 32'h0);

    // address bits 1:0 are ignored
    write_expect(12'h00b, 32'h0403_0201, 1'b0);
    model_asid = 32'h0403_0201;
    read_expect(12'h00a, 32'h0403_0201);
    wait_synced("low address bits");
  endtask

  // configuration updates
  int update_clk_cycles;
  int update_pclk_cycles;

  task automatic test_configuration();
    int cycles;
    int updates_before;
    $display("configuration");
    updates_before = update_count;
    set_config(4'b0101, 32'h4433_2211);
    wait_synced("update");
    check_applied("update");
    check(update_count == updates_before + 2, "one cfg_update for each write");

    // cost of one update
    write_expect(THREAD_EN, 32'h0000_000f, 1'b0);
    model_enable = 4'hf;
    fork
      begin
        cycles = 0;
        do begin
          @(posedge clk);
          cycles++;
        end while (!cfg_update);
        update_clk_cycles = cycles;
      end
      begin
        update_pclk_cycles = 0;
        while (!dut.synced) begin
          @(posedge pclk);
          update_pclk_cycles++;
        end
      end
    join
    $display("  update: cfg_update %0d clk cycles and STATUS.synced %0d pclk cycles after the write",
             update_clk_cycles, update_pclk_cycles);
    check_applied("timed update");

    // synced is low right after a write, so a command is refused
    write_expect(THREAD_ASID, 32'h0807_0605, 1'b0);
    model_asid = 32'h0807_0605;
    command(FLUSH, 32'h0, 1'b1);
    wait_synced("refusal while unsynced");
    check_applied("back to back writes");
  endtask

  // commands and their refusal
  int command_clk_cycles;
  int done_pclk_cycles;

  task automatic test_commands();
    logic [31:0] data;
    logic error;
    int cycles;
    $display("commands");
    done_delay = 100;
    set_config(4'b0011, 32'h0000_0706);
    wait_synced("command setup");

    // retire of an address space in use
    command(RETIRE, 32'h0000_0006, 1'b1);
    command(RETIRE, 32'h0000_0007, 1'b1);

    // retire of a free space, timed
    command(RETIRE, 32'h0000_0005, 1'b0);
    fork
      begin
        cycles = 0;
        do begin
          @(posedge clk);
          cycles++;
        end while (!cmd_valid);
        command_clk_cycles = cycles;
      end
    join
    read_expect(COMMAND_DONE, 32'h0);
    apb_read(STATUS, data, error);
    check(data[1] === 1'b1, "STATUS.busy during retire");

    // one command at a time
    command(FLUSH, 32'h0, 1'b1);
    command(ECC_INJECT, 32'h3, 1'b1);
    while (!standin_done)
      @(posedge clk);
    done_pclk_cycles = 0;
    while (!dut.u_registers.command_done) begin
      @(posedge pclk);
      done_pclk_cycles++;
    end
    $display("  command: cmd_valid %0d clk cycles after the write, COMMAND_DONE %0d pclk cycles after cmd_done",
             command_clk_cycles, done_pclk_cycles);
    pclk_align();
    read_expect(COMMAND_DONE, 32'h1);
    check(last_op == 2'd0 && last_asid == 8'h05, "retire delivered with its address space");

    // injection is armed until the mask is applied
    command(ECC_INJECT, 32'h0000_0003, 1'b0);
    apb_read(STATUS, data, error);
    check(data[3:1] === 3'b101, $sformatf("STATUS armed and busy (got %08h)", data));
    wait_idle("inject");
    check(last_op == 2'd3 && last_mask == 7'h03, "inject delivered with its mask");
    apb_read(STATUS, data, error);
    check(data[3] === 1'b0, "STATUS.armed clears");

    // BIST needs every thread disabled and a completed flush
    command(BIST_START, 32'h1, 1'b1);
    command(FLUSH, 32'h0, 1'b0);
    wait_idle("flush with threads enabled");
    apb_read(STATUS, data, error);
    check(data[4] === 1'b0, "flushed stays low with threads enabled");
    set_config(4'b0000, model_asid);
    wait_synced("disable");
    command(BIST_START, 32'h1, 1'b1);
    command(FLUSH, 32'h0, 1'b0);
    wait_idle("flush");
    apb_read(STATUS, data, error);
    check(data[4] === 1'b1, "flushed after a flush with every thread disabled");
    check(last_op == 2'd1, "flush delivered");

    // failing run
    planned_fail = 12'b1000_0010_0001;
    planned_address = '0;
    planned_address[7:0] = 8'h11;
    planned_address[47:40] = 8'h5a;
    planned_address[95:88] = 8'h7f;
    done_delay = 300;
    command(BIST_START, 32'h1, 1'b0);
    apb_read(STATUS, data, error);
    check(data[4] === 1'b0, "flushed falls when BIST starts");
    repeat (4)
      pclk_align();
    read_expect(BIST_STATUS, 32'h0000_0001);
    wait_idle("bist");
    read_expect(COMMAND_DONE, 32'h1);
    read_expect(BIST_STATUS, {4'b0, 12'b1000_0010_0001, 13'b0, 3'b010});
    read_expect(BIST_ADDR0, 32'h0000_0111);
    read_expect(BIST_ADDR0 + 12'd4, 32'h0);
    read_expect(BIST_ADDR0 + 12'd20, 32'h0000_015a);
    read_expect(BIST_ADDR0 + 12'd44, 32'h0000_017f);

    // passing run after another flush
    command(BIST_START, 32'h1, 1'b1);
    command(FLUSH, 32'h0, 1'b0);
    wait_idle("second flush");
    planned_fail = '0;
    planned_address = '0;
    command(BIST_START, 32'h1, 1'b0);
    wait_idle("second bist");
    read_expect(BIST_STATUS, 32'h0000_0006);
    read_expect(BIST_ADDR0, 32'h0);
    done_delay = 40;
    check(delivered == accepted, $sformatf("commands delivered once each (%0d of %0d)", delivered, accepted));
  endtask

  // fault log order, overflow and pop
  task automatic test_fault_log();
    $display("fault log");
    write_expect(FAULT_POP, 32'h1, 1'b0);
    for (int n = 0; n < 3; n++)
      push_entry(make_entry(n), 1'b1);
    check_log("three entries");
    for (int n = 3; n < 10; n++)
      push_entry(make_entry(n), 1'b1);
    check(expected_overflow == 3, "tb expects three overflows");
    check_log("full log");
    for (int n = 10; n < 12; n++)
      push_entry(make_entry(n), 1'b1);
    check_log("after overflow");
  endtask

  // counters
  task automatic test_counters();
    $display("counters");
    pulse_events(4'b0001, 3);
    pulse_events(4'b0010, 5);
    pulse_events(4'b0100, 7);
    pulse_events(4'b1111, 2);
    check_counters("separate pulses");
    pulse_events(4'b1000, 260);
    check_counters("wrap at 256");
  endtask

  // DR-9: one reset alone in mid-traffic
  bit traffic_on;
  bit traffic_busy;

  task automatic core_traffic();
    int n;
    n = 100;
    while (traffic_on) begin
      push_entry(make_entry(n), 1'b0);
      pulse_events(4'b0101, 1);
      n++;
    end
    traffic_busy = 1'b0;
  endtask

  task automatic reach_parity(input bit odd);
    while ((update_count % 2) != int'(odd) || update_count < 2) begin
      model_asid = model_asid + 32'h0101_0101;
      write_expect(THREAD_ASID, model_asid, 1'b0);
      wait_synced("parity");
    end
    check((update_count % 2) == int'(odd), $sformatf("update count %0d has parity %0d", update_count, odd));
  endtask

  // toggle levels when the reset starts
  bit config_parities [2];
  bit command_parities [2];

  task automatic note_parity(input string what, input int condition);
    $display("  config toggle %0d, command toggle %0d", dut.u_config_sender.request, dut.u_command_channel.request);
    if (condition < 2) begin
      check(dut.u_config_sender.request == 1'(condition), $sformatf("%s: config toggle is %0d", what, condition));
    end
    config_parities[dut.u_config_sender.request] = 1'b1;
    command_parities[dut.u_command_channel.request] = 1'b1;
  endtask

  task automatic reset_case(input bit pclk_reset, input int condition);
    string what;
    logic [31:0] data;
    logic error;
    realtime reset_end;
    int delivered_before;
    int rises_before;
    int pclk_holds_before;
    int clk_holds_before;
    if (condition == 0)
      what = "even updates";
    else if (condition == 1)
      what = "odd updates";
    else
      what = "full log";
    what = {pclk_reset ? "pclk" : "clk", " reset after ", what};
    $display("%s", what);

    // state before the reset
    done_delay = 40;
    set_config(4'b1001, 32'h2a00_0b0c);
    wait_synced(what);
    reach_parity(condition != 1);
    command(FLUSH, 32'h0, 1'b0);
    wait_idle(what);
    if (condition == 1) begin
      command(ECC_INJECT, 32'h0, 1'b0);
      wait_idle(what);
    end
    if (condition == 2) begin
      for (int n = 20; n < 26; n++)
        push_entry(make_entry(n), 1'b1);
      settle();
      read_expect(FAULT_OVERFLOW, 32'h2);
    end
    pulse_events(4'b1111, 3);

    // a command in flight, an update in flight and core traffic
    done_delay = 800;
    command(RETIRE, 32'h0000_0033, 1'b0);
    while (!running)
      @(posedge clk);
    write_expect(THREAD_EN, 32'h0000_000e, 1'b0);
    model_enable = 4'he;
    traffic_on = 1'b1;
    traffic_busy = 1'b1;
    delivered_before = delivered;
    rises_before = synced_rises;
    pclk_holds_before = pclk_holds;
    clk_holds_before = clk_holds;
    fork
      core_traffic();
    join_none

    if (!pclk_reset) begin
      // clk reset: the core stand-in resets with it and drops its command
      pclk_align();
      repeat (7)
        clk_align();
      note_parity(what, condition);
      rst_n = 1'b0;
      repeat (4)
        clk_align();
      traffic_on = 1'b0;
      while (traffic_busy)
        @(posedge clk);
      rst_n = 1'b1;
      @(posedge rst_sync_n);
      reset_end = $realtime;
      #0.1;
      log_valid = 1'b1;
      {log_thread, log_op, log_code, log_address} = make_entry(77);
      event_ecc_double = 1'b1;
      extra_done = 1'b1;
      check(cfg_synced === 1'b0, {what, ": cfg_synced low in the first cycle"});
      clk_align();
      log_valid = 1'b0;
      event_ecc_double = 1'b0;
      extra_done = 1'b0;
      expected_log.delete();
      expected_overflow = 0;
      for (int n = 0; n < 4; n++)
        expected_counters[n] = 0;
      pclk_align();
      wait_resynced(what);
      check(!running, {what, ": command dropped by the core reset"});
      read_expect(COMMAND_DONE, 32'h0);
      read_expect(STATUS, 32'h1);
    end else begin
      // pclk reset: the stand-in keeps running the old command
      repeat (2)
        pclk_align();
      traffic_on = 1'b0;
      while (traffic_busy)
        @(posedge clk);
      note_parity(what, condition);
      presetn = 1'b0;
      repeat (2)
        pclk_align();
      apb_read(ID, data, error);
      check(error === 1'b1 && data === '0, {what, ": access during reset errs"});
      pclk_align();
      presetn = 1'b1;
      @(posedge prst_sync_n);
      reset_end = $realtime;
      #1;
      clear_model();
      write_expect(THREAD_ASID, 32'h0000_0033, 1'b0);
      model_asid = 32'h0000_0033;
      read_expect(THREAD_EN, 32'h0);
      read_expect(COMMAND_DONE, 32'h0);
      wait_synced(what);
      check(running, {what, ": the core still runs the old command"});

      // a new command waits for the old one, whose end is not reported
      command(ECC_INJECT, 32'h0000_0011, 1'b0);
      while (running)
        @(posedge clk);
      #20;
      read_expect(COMMAND_DONE, 32'h0);
      wait_idle(what);
      read_expect(COMMAND_DONE, 32'h1);
      check(last_op == 2'd3 && last_mask == 7'h11, {what, ": new command delivered after the old one"});
    end

    // both ends agree
    $display("  cfg_synced rose %0.1f ns after the reset ended", synced_rise_time - reset_end);
    check(synced_rises == rises_before + 1, $sformatf("%s: cfg_synced rose once (%0d)", what, synced_rises - rises_before));
    check(pclk_holds == pclk_holds_before + 1, $sformatf("%s: pclk end held once (%0d)", what, pclk_holds - pclk_holds_before));
    check(clk_holds == clk_holds_before + 1, $sformatf("%s: clk end held once (%0d)", what, clk_holds - clk_holds_before));
    check_applied(what);
    check(delivered == delivered_before + int'(pclk_reset), $sformatf("%s: no stale command (%0d delivered)", what, delivered - delivered_before));
    read_expect(FAULT_INFO, 32'h0);
    read_expect(FAULT_OVERFLOW, 32'h0);
    read_expect(COUNTERS, 32'h0);

    // everything works again
    done_delay = 40;
    for (int n = 30; n < 33; n++)
      push_entry(make_entry(n), 1'b1);
    check_log(what);
    pulse_events(4'b0110, 2);
    check_counters(what);
    command(FLUSH, 32'h0, 1'b0);
    wait_idle(what);
    read_expect(COMMAND_DONE, 32'h1);
    check(delivered == accepted, $sformatf("%s: commands delivered once each", what));
  endtask

  // a clk reset too short for pclk to sample
  int unsampled_rounds;

  task automatic short_reset(input int round);
    string what;
    int rises_before;
    int falls_before;
    int delivered_before;
    what = $sformatf("short clk reset %0d", round);
    $display("%s", what);
    set_config(4'b0110, 32'h0102_0304 + 32'(round));
    wait_synced(what);
    for (int n = 40; n < 42; n++)
      push_entry(make_entry(n), 1'b1);
    settle();
    rises_before = synced_rises;
    falls_before = synced_falls;
    delivered_before = delivered;

    @(posedge pclk);
    #(1.0 + 0.13 * round);
    rst_n = 1'b0;
    #(7.0 - 0.13 * round);
    rst_n = 1'b1;
    @(posedge pclk);
    if (rst_sync_n)
      unsampled_rounds++;
    if (rst_sync_n)
      $display("  reset over before the next pclk edge");
    else
      $display("  reset still seen at the next pclk edge");
    expected_log.delete();
    pclk_align();
    wait_resynced(what);
    check(synced_rises == rises_before + 1, {what, ": cfg_synced rose once after the update"});
    check(synced_falls == falls_before + 1, {what, ": pclk saw the reset"});
    check_applied(what);
    read_expect(FAULT_INFO, 32'h0);
    for (int n = 50; n < 52; n++)
      push_entry(make_entry(n), 1'b1);
    check_log(what);
    check(delivered == delivered_before, {what, ": no stale command"});
  endtask

  // watchdog
  initial begin
    #2ms;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

  initial begin
    passed = 0;
    failed = 0;
    delivered = 0;
    accepted = 0;
    overlap_errors = 0;
    config_errors = 0;
    synced_rises = 0;
    synced_falls = 0;
    pclk_holds = 0;
    clk_holds = 0;
    unsampled_rounds = 0;
    update_count = 0;
    done_delay = 40;
    planned_fail = '0;
    planned_address = '0;
    extra_done = 1'b0;
    traffic_on = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    log_valid = 1'b0;
    log_thread = '0;
    log_op = '0;
    log_code = '0;
    log_address = '0;
    event_ecc_single = 1'b0;
    event_ecc_double = 1'b0;
    event_fill_dropped = 1'b0;
    event_fill_error = 1'b0;
    clear_model();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4)
      pclk_align();
    rst_n = 1'b1;
    presetn = 1'b1;
    @(posedge prst_sync_n);
    #1;
    wait_synced("power-up");
    check_applied("power-up");

    // flops start random, so counts begin once both resets have acted
    delivered = 0;
    accepted = 0;
    overlap_errors = 0;
    config_errors = 0;

    test_registers();
    test_configuration();
    test_commands();
    test_fault_log();
    test_counters();
    for (int condition = 0; condition < 3; condition++) begin
      reset_case(1'b0, condition);
      reset_case(1'b1, condition);
    end
    for (int round = 0; round < 6; round++)
      short_reset(round);

    check(config_parities[0] && config_parities[1], "resets at both config toggle levels");
    check(command_parities[0] && command_parities[1], "resets at both command toggle levels");
    check(unsampled_rounds > 0, "a short reset that pclk never sampled");
    check(config_errors == 0, $sformatf("configuration changes only with cfg_update (%0d errors)", config_errors));
    check(overlap_errors == 0, "no command while the core runs one");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "config_tb failed");
    $finish;
  end

endmodule

`ifdef SYNC_JITTER
// Stands in for the synchronizer in the jitter runs. A bit that changed since
// the last edge is taken now or one cycle late at random, as a metastable
// first stage would resolve.
module dcu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  always @(posedge clk) begin
    last <= d;
    if (!reset_n) begin
      first <= '0;
      second <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++)
        first[i] <= (d[i] != last[i] && $urandom_range(1) == 1) ? last[i] : d[i];
      second <= first;
    end
  end

  assign q = second;

endmodule
`endif
