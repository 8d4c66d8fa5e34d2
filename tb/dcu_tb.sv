module dcu_tb;
  import dcu_tb_pkg::*;
  import dcu_reference_pkg::*;

  // clocks and resets
  real  period_ns = 1.176;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  logic         core_req_valid;
  logic         core_req_ready;
  logic [1:0]   core_req_thread;
  logic [1:0]   core_req_op;
  logic [1:0]   core_req_size;
  logic [63:0]  core_req_cursor;
  logic [63:0]  core_req_base;
  logic [63:0]  core_req_top;
  logic [15:0]  core_req_perms;
  logic [63:0]  core_req_offset;
  logic [63:0]  core_req_wdata;
  logic         core_req_wtag;
  logic         core_resp_valid;
  logic         core_resp_ready;
  logic [1:0]   core_resp_thread;
  logic [63:0]  core_resp_data;
  logic         core_resp_tag;
  logic         core_resp_fault;
  logic [3:0]   core_resp_code;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [1:0]   l2_req_op;
  logic [41:0]  l2_req_line;
  logic [7:0]   l2_req_asid;
  logic [2:0]   l2_req_id;
  logic         l2_wb_valid;
  logic         l2_wb_ready;
  logic [127:0] l2_wb_data;
  logic [1:0]   l2_wb_tags;
  logic         l2_wb_last;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [2:0]   l2_fill_id;
  logic [127:0] l2_fill_data;
  logic [1:0]   l2_fill_tags;
  logic         l2_fill_last;
  logic [1:0]   l2_fill_state;
  logic         l2_fill_error;
  logic         l2_snp_valid;
  logic         l2_snp_ready;
  logic [41:0]  l2_snp_line;
  logic [7:0]   l2_snp_asid;
  logic         l2_snpresp_valid;
  logic         l2_snpresp_ready;
  logic         l2_snpresp_hit;
  logic         l2_snpresp_dirty;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  dcu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .core_req_valid   (core_req_valid),
    .core_req_ready   (core_req_ready),
    .core_req_thread  (core_req_thread),
    .core_req_op      (core_req_op),
    .core_req_size    (core_req_size),
    .core_req_cursor  (core_req_cursor),
    .core_req_base    (core_req_base),
    .core_req_top     (core_req_top),
    .core_req_perms   (core_req_perms),
    .core_req_offset  (core_req_offset),
    .core_req_wdata   (core_req_wdata),
    .core_req_wtag    (core_req_wtag),
    .core_resp_valid  (core_resp_valid),
    .core_resp_ready  (core_resp_ready),
    .core_resp_thread (core_resp_thread),
    .core_resp_data   (core_resp_data),
    .core_resp_tag    (core_resp_tag),
    .core_resp_fault  (core_resp_fault),
    .core_resp_code   (core_resp_code),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_op        (l2_req_op),
    .l2_req_line      (l2_req_line),
    .l2_req_asid      (l2_req_asid),
    .l2_req_id        (l2_req_id),
    .l2_wb_valid      (l2_wb_valid),
    .l2_wb_ready      (l2_wb_ready),
    .l2_wb_data       (l2_wb_data),
    .l2_wb_tags       (l2_wb_tags),
    .l2_wb_last       (l2_wb_last),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_data     (l2_fill_data),
    .l2_fill_tags     (l2_fill_tags),
    .l2_fill_last     (l2_fill_last),
    .l2_fill_state    (l2_fill_state),
    .l2_fill_error    (l2_fill_error),
    .l2_snp_valid     (l2_snp_valid),
    .l2_snp_ready     (l2_snp_ready),
    .l2_snp_line      (l2_snp_line),
    .l2_snp_asid      (l2_snp_asid),
    .l2_snpresp_valid (l2_snpresp_valid),
    .l2_snpresp_ready (l2_snpresp_ready),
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

  // the core and the L2 reset their side of the ports with rst_n, entering reset on the same
  // edge as the cache behind its two-flop synchronizer so that no transfer is cut on one side only
  logic [1:0] reset_sync = 2'b00;
  logic       model_rst_n;

  always @(posedge clk)
    reset_sync <= {reset_sync[0], rst_n};

  assign model_rst_n = rst_n | reset_sync[1];

  dcu_core_driver core (
    .clk              (clk),
    .rst_n            (model_rst_n),
    .core_req_valid   (core_req_valid),
    .core_req_ready   (core_req_ready),
    .core_req_thread  (core_req_thread),
    .core_req_op      (core_req_op),
    .core_req_size    (core_req_size),
    .core_req_cursor  (core_req_cursor),
    .core_req_base    (core_req_base),
    .core_req_top     (core_req_top),
    .core_req_perms   (core_req_perms),
    .core_req_offset  (core_req_offset),
    .core_req_wdata   (core_req_wdata),
    .core_req_wtag    (core_req_wtag),
    .core_resp_valid  (core_resp_valid),
    .core_resp_ready  (core_resp_ready),
    .core_resp_thread (core_resp_thread),
    .core_resp_data   (core_resp_data),
    .core_resp_tag    (core_resp_tag),
    .core_resp_fault  (core_resp_fault),
    .core_resp_code   (core_resp_code)
  );

  dcu_l2_model l2 (
    .clk              (clk),
    .rst_n            (model_rst_n),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_op        (l2_req_op),
    .l2_req_line      (l2_req_line),
    .l2_req_asid      (l2_req_asid),
    .l2_req_id        (l2_req_id),
    .l2_wb_valid      (l2_wb_valid),
    .l2_wb_ready      (l2_wb_ready),
    .l2_wb_data       (l2_wb_data),
    .l2_wb_tags       (l2_wb_tags),
    .l2_wb_last       (l2_wb_last),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_data     (l2_fill_data),
    .l2_fill_tags     (l2_fill_tags),
    .l2_fill_last     (l2_fill_last),
    .l2_fill_state    (l2_fill_state),
    .l2_fill_error    (l2_fill_error),
    .l2_snp_valid     (l2_snp_valid),
    .l2_snp_ready     (l2_snp_ready),
    .l2_snp_line      (l2_snp_line),
    .l2_snp_asid      (l2_snp_asid),
    .l2_snpresp_valid (l2_snpresp_valid),
    .l2_snpresp_ready (l2_snpresp_ready),
    .l2_snpresp_hit   (l2_snpresp_hit),
    .l2_snpresp_dirty (l2_snpresp_dirty)
  );

  dcu_apb_master apb (
    .pclk        (pclk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      clock_period_ns = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is offset so that its edges never meet those of clk
  initial begin
    #0.37;
    forever #5.0 pclk = ~pclk;
  end

  // run control
  string  test_name = "smoke";
  int     seed = 1;
  longint watchdog_cycles = 40000;
  bit     finished = 0;
  longint run_start_cycle = 0;

  bit verbose = 0;

  function automatic void note(string text);
    if (verbose)
      $display("cycle %0d: %s", current_cycle(), text);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("run %s seed %0d: %0d cycles, %0d requests, %0d loads checked, %0d stores, %0d faults, %0d fills, %0d writebacks, %0d snoops",
             test_name, seed, current_cycle(), core.accepted_count, core.reference.loads_checked,
             core.reference.stores_committed, core.reference.faults.size(), l2.fills_done + l2.fill_errors,
             l2.bursts_done, l2.snoops_sent);
    if (error_count > 0)
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (current_cycle() > watchdog_cycles) begin
        report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
      if (error_count >= error_limit)
        finish_run();
    end
  end

  // every valid and ready output stays low while the clk domain is in reset
  int reset_low_edges = 0;
  bit dut_started = 0;

  always @(posedge clk) begin
    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    if (reset_low_edges >= 4) begin
      if (core_req_ready !== 1'b0 || l2_fill_ready !== 1'b0 || l2_snp_ready !== 1'b0)
        report_error($sformatf("ready high in clk-domain reset: core_req_ready %b l2_fill_ready %b l2_snp_ready %b",
                               core_req_ready, l2_fill_ready, l2_snp_ready));
      if (core_resp_valid !== 1'b0 || l2_req_valid !== 1'b0 || l2_wb_valid !== 1'b0 || l2_snpresp_valid !== 1'b0)
        report_error($sformatf("valid high in clk-domain reset: core_resp_valid %b l2_req_valid %b l2_wb_valid %b l2_snpresp_valid %b",
                               core_resp_valid, l2_req_valid, l2_wb_valid, l2_snpresp_valid));
    end
    if (rst_n && core_req_ready === 1'b1)
      dut_started = 1;
    if (dut_started && $isunknown({core_req_ready, core_resp_valid, l2_req_valid, l2_wb_valid, l2_fill_ready,
                                   l2_snp_ready, l2_snpresp_valid}))
      report_error("a valid or ready output of the cache is unknown");
  end

  // after a clk reset, STATUS.synced shows an update that the clk domain has applied, and that
  // update is what lets core_req_ready rise. A read of synced at 1 is judged on its own pclk edge.
  bit synced_watch = 0;
  bit ready_since_reset = 0;

  always @(posedge clk)
    if (!rst_n)
      ready_since_reset = 0;
    else if (core_req_ready === 1'b1)
      ready_since_reset = 1;

  always @(posedge pclk)
    if (synced_watch && apb_psel && apb_penable && !apb_pwrite && apb_paddr == REG_STATUS
        && apb_prdata[STATUS_SYNCED] && !ready_since_reset)
      report_error("STATUS.synced read 1 after a clk reset while core_req_ready had not yet risen");

  // the core and the L2 forget everything in flight at a clk-domain reset, so the reference falls back to the L2 memory
  always @(posedge model_rst_n)
    resync_reference();

  function automatic void resync_reference();
    core.reference.memory_data.delete();
    core.reference.memory_tag.delete();
    foreach (l2.memory_data[key])
      core.reference.write_word(key, l2.memory_data[key], l2.memory_tag[key]);
  endfunction

  // addresses
  function automatic bit [63:0] line_address(bit [34:0] tag, int set);
    return canonical({tag, 7'(set), 6'b0});
  endfunction

  function automatic bit [49:0] line_of(int thread, bit [63:0] address);
    return line_key(core.reference.thread_asid[thread], address[47:6]);
  endfunction

  function automatic bit [49:0] asid_line(bit [7:0] asid, bit [63:0] address);
    return line_key(asid, address[47:6]);
  endfunction

  function automatic bit [63:0] address_of_line(bit [49:0] line);
    return canonical({line[41:0], 6'b0});
  endfunction

  // requests
  function automatic request_t make_request(int thread, bit [1:0] op, bit [1:0] size, bit [63:0] address,
                                            bit [63:0] wdata = 0, bit wtag = 0, bit [15:0] perms = PERMS_ALL);
    request_t r;
    bit [63:0] offset;
    int bytes = access_bytes(op, size);
    r.thread = 2'(thread);
    r.op = op;
    r.size = size;
    r.perms = perms;
    r.wdata = wdata;
    r.wtag = wtag;
    r.base = address - 64'(random_below(600));
    if (r.base > address)
      r.base = 0;
    r.top = address + 64'(bytes) + 64'(random_below(600));
    if (r.top < address)
      r.top = '1;
    case (random_below(4))
      0: offset = 0;
      1: offset = 64'(random_below(4096));
      2: offset = -64'(random_below(4096));
      default: offset = random64();
    endcase
    r.offset = offset;
    r.cursor = address - offset;
    return r;
  endfunction

  fault_entry_t expected_log[$];

  function automatic void issue(request_t r);
    bit [63:0] address = r.cursor + r.offset;
    int code = core.reference.fault_code(r, address, 0);
    if (code != FAULT_NONE)
      expected_log.push_back('{thread: r.thread, op: r.op, code: 4'(code), address: address[47:0]});
    core.push(r);
  endfunction

  function automatic void load(int thread, bit [63:0] address, bit [1:0] size = 3);
    issue(make_request(thread, OP_LOAD, size, address));
  endfunction

  function automatic void store(int thread, bit [63:0] address, bit [63:0] data, bit [1:0] size = 3);
    issue(make_request(thread, OP_STORE, size, address, data));
  endfunction

  function automatic void cap_load(int thread, bit [63:0] address, bit [15:0] perms = PERMS_ALL);
    issue(make_request(thread, OP_CAP_LOAD, 3, address, 0, 0, perms));
  endfunction

  function automatic void cap_store(int thread, bit [63:0] address, bit [63:0] data, bit tag, bit [15:0] perms = PERMS_ALL);
    issue(make_request(thread, OP_CAP_STORE, 3, address, data, tag, perms));
  endfunction

  function automatic void load_line(int thread, bit [63:0] address);
    for (int w = 0; w < 8; w++)
      issue(make_request(thread, (w % 2 == 1) ? OP_CAP_LOAD : OP_LOAD, 3, {address[63:6], 6'b0} + 64'(8 * w)));
  endfunction

  function automatic void poison(bit [49:0] line, bit on);
    if (on) begin
      l2.poisoned[line] = 1;
      core.reference.poisoned[line] = 1;
    end else begin
      l2.poisoned.delete(line);
      core.reference.poisoned.delete(line);
    end
  endfunction

  // new contents for a line, as if another agent had written it
  function automatic void rewrite_line(bit [49:0] line);
    for (int w = 0; w < 8; w++) begin
      bit [52:0] key = line_word_key(line, w);
      bit [63:0] data = random64();
      bit tag = chance(50);
      l2.write_word(key, data, tag);
      core.reference.write_word(key, data, tag);
    end
  endfunction

  // waiting
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_core_idle(int limit = 30000);
    longint start = current_cycle();
    while (!core.idle()) begin
      @(posedge clk);
      if (current_cycle() - start > limit) begin
        report_error($sformatf("core port not idle after %0d cycles: %0d queued, %0d outstanding",
                               limit, core.queued(), core.reference.outstanding_total()));
        return;
      end
    end
  endtask

  task automatic quiesce(int limit = 30000);
    longint start = current_cycle();
    wait_core_idle(limit);
    while (!l2.idle() || l2_wb_valid || l2_req_valid || l2_snpresp_valid) begin
      @(posedge clk);
      if (current_cycle() - start > limit) begin
        report_error($sformatf("L2 port not idle after %0d cycles: %0d reads outstanding, %0d bursts pending, %0d snoops pending",
                               limit, l2.reads_outstanding(), l2.burst_lines.size(), l2.snoop_sent.size()));
        return;
      end
    end
    cycles(4);
  endtask

  // APB
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data, output bit error);
    longint ticket = apb.submit(write, address, data);
    wait (apb.completed > ticket);
    read_data = apb.result_data[ticket];
    error = apb.result_error[ticket];
    apb.result_data.delete(ticket);
    apb.result_error.delete(ticket);
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
    if (error)
      report_error($sformatf("APB write of 0x%08h to 0x%03h answered apb_pslverr", data, address));
  endtask

  task automatic apb_write_refused(bit [11:0] address, bit [31:0] data, string reason);
    bit [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
    if (!error)
      report_error($sformatf("APB write of 0x%08h to 0x%03h accepted (expected apb_pslverr: %s)", data, address, reason));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error)
      report_error($sformatf("APB read of 0x%03h answered apb_pslverr", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask))
      report_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                             what, address, data, value, mask));
  endtask

  task automatic wait_synced(int limit = 60);
    bit [31:0] status;
    for (int i = 0; i < limit; i++) begin
      apb_read(REG_STATUS, status);
      if (status[STATUS_SYNCED])
        return;
    end
    report_error($sformatf("STATUS.synced still 0 after %0d reads", limit));
  endtask

  task automatic configure(bit [3:0] enable, bit [31:0] asids);
    apb_write(REG_THREAD_ASID, asids);
    apb_write(REG_THREAD_EN, {28'b0, enable});
    wait_synced();
    for (int t = 0; t < 4; t++)
      core.reference.set_thread(t, enable[t], asids[8 * t +: 8]);
  endtask

  task automatic wait_command_done(int limit_reads = 400);
    bit [31:0] done;
    for (int i = 0; i < limit_reads; i++) begin
      apb_read(REG_COMMAND_DONE, done);
      if (done[0])
        return;
    end
    report_error($sformatf("COMMAND_DONE still 0 after %0d reads", limit_reads));
  endtask

  task automatic command(bit [11:0] address, bit [31:0] data);
    apb_write(address, data);
    wait_command_done();
  endtask

  task automatic apb_settle();
    repeat (8) @(posedge pclk);
  endtask

  // memory image of the L2 against the reference, after a flush
  function automatic int compare_memory(string label);
    int mismatches = 0;
    foreach (core.reference.memory_data[key])
      if (l2.read_word(key) != core.reference.word_data(key) || l2.read_tag(key) != core.reference.word_tag(key)) begin
        mismatches++;
        if (mismatches <= 4)
          report_error($sformatf("%s: L2 holds 0x%016h tag %0d for word 0x%012h of ASID 0x%02h, reference 0x%016h tag %0d",
                                 label, l2.read_word(key), l2.read_tag(key), {key[44:0], 3'b0}, key[52:45],
                                 core.reference.word_data(key), core.reference.word_tag(key)));
      end
    foreach (l2.memory_data[key])
      if (!core.reference.memory_data.exists(key)
          && (l2.memory_data[key] != core.reference.word_data(key) || l2.memory_tag[key] != core.reference.word_tag(key))) begin
        mismatches++;
        if (mismatches <= 4)
          report_error($sformatf("%s: L2 word 0x%012h of ASID 0x%02h changed to 0x%016h though no store wrote it",
                                 label, {key[44:0], 3'b0}, key[52:45], l2.memory_data[key]));
      end
    return mismatches;
  endfunction

  function automatic void compare_line(bit [49:0] line, string label);
    for (int w = 0; w < 8; w++) begin
      bit [52:0] key = line_word_key(line, w);
      if (l2.read_word(key) != core.reference.word_data(key) || l2.read_tag(key) != core.reference.word_tag(key))
        report_error($sformatf("%s: L2 word %0d of %s is 0x%016h tag %0d, reference 0x%016h tag %0d", label, w,
                               l2.line_text(line), l2.read_word(key), l2.read_tag(key),
                               core.reference.word_data(key), core.reference.word_tag(key)));
    end
  endfunction

  task automatic flush_and_compare(string label);
    quiesce();
    command(REG_FLUSH, 1);
    quiesce();
    void'(compare_memory(label));
  endtask

  // fault log
  task automatic read_fault(output bit valid, output fault_entry_t entry);
    bit [31:0] info;
    bit [31:0] address;
    apb_read(REG_FAULT_INFO, info);
    apb_read(REG_FAULT_ADDR, address);
    valid = info[31];
    entry.thread = info[29:28];
    entry.op = info[27:26];
    entry.code = info[25:22];
    entry.address = {info[15:0], address};
  endtask

  task automatic drain_faults(output fault_entry_t entries[$], input int limit = 8);
    bit valid;
    fault_entry_t entry;
    entries.delete();
    for (int i = 0; i < limit; i++) begin
      read_fault(valid, entry);
      if (!valid)
        return;
      entries.push_back(entry);
      apb_write(REG_FAULT_POP, 0);
    end
  endtask

  function automatic bit entry_in(fault_entry_t entry, fault_entry_t entries[$]);
    foreach (entries[i])
      if (entries[i] == entry)
        return 1;
    return 0;
  endfunction

  function automatic string fault_text(fault_entry_t entry);
    return $sformatf("thread %0d %s code %0d address 0x%012h", entry.thread, op_name(entry.op), entry.code, entry.address);
  endfunction

  // the log must hold exactly the faults issued since the last check, in order within each thread
  task automatic check_fault_log(string label);
    fault_entry_t seen[$];
    wait_core_idle();
    apb_settle();
    drain_faults(seen);
    if (seen.size() != expected_log.size())
      report_error($sformatf("%s: fault log holds %0d entries, expected %0d", label, seen.size(), expected_log.size()));
    for (int t = 0; t < 4; t++) begin
      fault_entry_t seen_thread[$];
      fault_entry_t expected_thread[$];
      foreach (seen[i])
        if (seen[i].thread == t && seen[i].code < FAULT_ECC)
          seen_thread.push_back(seen[i]);
      foreach (expected_log[i])
        if (expected_log[i].thread == t)
          expected_thread.push_back(expected_log[i]);
      foreach (seen_thread[i])
        if (i >= expected_thread.size())
          report_error($sformatf("%s: unexpected fault log entry %s", label, fault_text(seen_thread[i])));
        else if (seen_thread[i] != expected_thread[i])
          report_error($sformatf("%s: fault log entry %0d of thread %0d is %s, expected %s", label, i, t,
                                 fault_text(seen_thread[i]), fault_text(expected_thread[i])));
    end
    expected_log.delete();
  endtask

  // random traffic
  bit [63:0] pool[4][$];
  bit        traffic_on = 0;
  bit [3:0]  traffic_threads = 4'hf;
  int        traffic_depth = 2;
  int        traffic_store_percent = 40;
  int        traffic_cap_percent = 25;
  int        traffic_fault_percent = 0;
  int        traffic_partial_perm_percent = 10;

  function automatic request_t random_request(int thread);
    bit [63:0] line = pool[thread][random_below(pool[thread].size())];
    bit [1:0]  op;
    bit [1:0]  size = 2'(random_below(4));
    bit [15:0] perms = PERMS_ALL;
    bit [63:0] address;
    int        bytes;
    request_t  r;
    op[0] = chance(traffic_store_percent);
    op[1] = chance(traffic_cap_percent);
    bytes = access_bytes(op, size);
    address = line + 64'(8 * random_below(8)) + 64'(bytes * random_below(8 / bytes));
    if (chance(traffic_partial_perm_percent))
      perms[PERM_LOAD_CAP + random_below(2)] = 0;
    r = make_request(thread, op, size, address, random64(), chance(60), perms);
    if (chance(traffic_fault_percent)) begin
      case (random_below(5))
        0: r.perms[PERM_VALID] = 0;
        1: r.perms[op[0] ? PERM_STORE : PERM_LOAD] = 0;
        2: begin
          r.op[1] = 1;
          r.cursor = r.cursor + 64'(random_range(1, 7));
          r.top = r.top + 8;
        end
        3: r.cursor = r.cursor ^ (64'd1 << random_range(48, 63));
        default: if (chance(50)) r.top = address + 64'(bytes) - 1; else r.base = address + 1;
      endcase
    end
    return r;
  endfunction

  always @(negedge clk)
    if (traffic_on && rst_n)
      for (int t = 0; t < 4; t++)
        if (traffic_threads[t] && core.queue[t].size() < traffic_depth)
          core.push(random_request(t));

  function automatic void add_lines(int thread, bit [34:0] first_tag, int tags, int sets[$]);
    foreach (sets[i])
      for (int k = 0; k < tags; k++)
        pool[thread].push_back(line_address(first_tag + 35'(k * 7), sets[i]));
  endfunction

  // common start and end of every run
  task automatic start_run(bit [3:0] enable = 4'hf, bit [31:0] asids = 32'h0403_0201);
    rst_n = 0;
    presetn = 0;
    cycles(12);
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    run_start_cycle = current_cycle();
    wait_synced();
    configure(enable, asids);
  endtask

  task automatic finish_test(bit flush = 1);
    traffic_on = 0;
    l2.snoop_permille = 0;
    quiesce();
    if (flush)
      flush_and_compare("final memory image");
    if (core.reference.outstanding_total() != 0)
      report_error($sformatf("%0d requests never answered", core.reference.outstanding_total()));
  endtask

  task automatic set_stalls(int percent);
    l2.req_ready_percent = percent;
    l2.wb_ready_percent = percent;
    l2.snpresp_ready_percent = percent;
    core.resp_ready_percent = percent;
  endtask

  task automatic no_stalls();
    set_stalls(100);
    core.idle_percent = 0;
    l2.fill_gap_percent = 0;
    l2.fill_latency_min = 4;
    l2.fill_latency_max = 4;
  endtask

  // helpers shared by the tests

  function automatic void revert_line(bit [49:0] line);
    for (int w = 0; w < 8; w++) begin
      bit [52:0] key = line_word_key(line, w);
      core.reference.write_word(key, l2.read_word(key), l2.read_tag(key));
    end
  endfunction

  task automatic expect_reads(bit [49:0] line, int expected, string label);
    if (l2.reads_of(line) != expected)
      report_error($sformatf("%s: %0d reads of %s seen by the L2, expected %0d", label, l2.reads_of(line),
                             l2.line_text(line), expected));
  endtask

  task automatic expect_last_snoop(bit hit, bit dirty, string label);
    if (l2.snoop_log.size() == 0)
      report_error($sformatf("%s: no snoop response", label));
    else if (l2.snoop_log[$].hit != hit || l2.snoop_log[$].dirty != dirty)
      report_error($sformatf("%s: snoop of %s answered hit %0d dirty %0d, expected hit %0d dirty %0d", label,
                             l2.line_text(l2.snoop_log[$].line), l2.snoop_log[$].hit, l2.snoop_log[$].dirty, hit, dirty));
  endtask

  task automatic snoop_and_wait(bit [49:0] line);
    l2.snoop(line);
    quiesce();
  endtask

  task automatic read_counters(output bit [31:0] value);
    apb_settle();
    apb_read(REG_COUNTERS, value);
  endtask

  task automatic expect_counters(bit [31:0] baseline, int corrected, int uncorrectable, int dropped, int errored, string label);
    bit [31:0] current;
    read_counters(current);
    if (current[7:0] != 8'(baseline[7:0] + corrected) || current[15:8] != 8'(baseline[15:8] + uncorrectable)
        || current[23:16] != 8'(baseline[23:16] + dropped) || current[31:24] != 8'(baseline[31:24] + errored))
      report_error($sformatf("%s: COUNTERS went from 0x%08h to 0x%08h, expected +%0d corrected, +%0d uncorrectable, +%0d dropped fills, +%0d fills with error",
                             label, baseline, current, corrected, uncorrectable, dropped, errored));
  endtask

  // the order of faults between threads is free, so match as a set
  task automatic check_fault_log_unordered(string label);
    fault_entry_t seen[$];
    wait_core_idle();
    apb_settle();
    drain_faults(seen);
    if (seen.size() != expected_log.size())
      report_error($sformatf("%s: fault log holds %0d entries, expected %0d", label, seen.size(), expected_log.size()));
    foreach (seen[i]) begin
      int found = -1;
      foreach (expected_log[j])
        if (found < 0 && expected_log[j] == seen[i])
          found = j;
      if (found < 0)
        report_error($sformatf("%s: unexpected fault log entry %s", label, fault_text(seen[i])));
      else
        expected_log.delete(found);
    end
    expected_log.delete();
  endtask

  function automatic bit writeback_presented();
    return l2_req_valid && l2_req_op == L2_WRITEBACK;
  endfunction

  // smoke

  task automatic test_smoke();
    bit [31:0] data;
    bit        error;
    bit [63:0] a;
    bit [11:0] write_only[5] = '{REG_RETIRE, REG_FLUSH, REG_FAULT_POP, REG_ECC_INJECT, REG_BIST_START};
    watchdog_cycles = 20000;
    start_run(4'hf, 32'h0403_0201);

    // register map
    expect_register(REG_ID, '1, ID_VALUE, "ID");
    apb_write(REG_ID, 0);
    expect_register(REG_ID, '1, ID_VALUE, "ID after a write");
    expect_register(REG_THREAD_EN, '1, 32'hf, "THREAD_EN");
    expect_register(REG_THREAD_ASID, '1, 32'h0403_0201, "THREAD_ASID");
    foreach (write_only[i])
      expect_register(write_only[i], '1, 0, "write-only register");
    apb_access(0, 12'h100, 0, data, error);
    if (!error)
      report_error("read of unmapped address 0x100 accepted");
    apb_access(1, 12'hffc, 32'h1234, data, error);
    if (!error)
      report_error("write to unmapped address 0xffc accepted");

    // one line per thread: word, sub-word and capability accesses
    for (int t = 0; t < 4; t++) begin
      a = line_address(35'h100 + 35'(t), 3 + t);
      store(t, a, 64'h0123_4567_89ab_cdef);
      load(t, a);
      load(t, a + 8);
      cap_store(t, a + 16, random64(), 1);
      cap_load(t, a + 16);
      store(t, a + 26, 64'hbeef, 1);
      load(t, a + 24);
      load(t, a + 26, 1);
      load(t, a + 28, 2);
      load(t, a + 25, 0);
    end
    wait_core_idle();

    // a dirty line comes back on a snoop and misses afterwards
    a = line_address(35'h100, 3);
    snoop_and_wait(line_of(0, a));
    expect_last_snoop(1, 1, "snoop of a stored line");
    compare_line(line_of(0, a), "snooped line");
    begin
      int reads = l2.reads_of(line_of(0, a));
      load(0, a);
      wait_core_idle();
      expect_reads(line_of(0, a), reads + 1, "load after snoop");
    end
    finish_test();
  endtask

  // fault codes, their priority and the capability tag bit

  task automatic test_tagrules();
    bit [63:0]    a;
    bit [63:0]    b;
    request_t     r;
    bit [31:0]    overflow;
    bit [31:0]    overflow_after;
    int           reads_before;
    fault_entry_t seen[$];
    watchdog_cycles = 30000;
    start_run(4'hf, 32'h2423_2221);
    a = line_address(35'h2a0, 9);

    // code 2
    issue(make_request(0, OP_LOAD, 3, a, 0, 0, 16'h000f));
    issue(make_request(0, OP_STORE, 3, a, 1, 0, 16'h000f));
    issue(make_request(1, OP_CAP_LOAD, 3, a + 8, 0, 0, 16'h000f));
    issue(make_request(1, OP_CAP_STORE, 3, a + 8, 1, 1, 16'h0000));
    check_fault_log("untagged capability");

    // code 3
    issue(make_request(0, OP_LOAD, 3, a, 0, 0, 16'h800e));
    issue(make_request(0, OP_STORE, 2, a, 1, 0, 16'h800d));
    issue(make_request(2, OP_CAP_LOAD, 3, a + 16, 0, 0, 16'h800a));
    issue(make_request(2, OP_CAP_STORE, 3, a + 16, 1, 1, 16'h8009));
    check_fault_log("permission");

    // code 4 writes nothing and sends nothing to the L2
    b = line_address(35'h2a1, 10);
    reads_before = l2.reads_of(line_of(3, b));
    issue(make_request(3, OP_STORE, 1, b + 1, 64'hffff));
    issue(make_request(3, OP_STORE, 2, b + 2, 64'hffff_ffff));
    issue(make_request(3, OP_STORE, 3, b + 4, '1));
    issue(make_request(3, OP_CAP_STORE, 0, b + 12, '1, 1));
    check_fault_log("misaligned store");
    issue(make_request(3, OP_LOAD, 1, b + 3));
    issue(make_request(3, OP_LOAD, 2, b + 6));
    issue(make_request(3, OP_LOAD, 3, b + 1));
    issue(make_request(3, OP_CAP_LOAD, 0, b + 20));
    check_fault_log("misaligned load");
    expect_reads(line_of(3, b), reads_before, "faulting requests");
    load_line(3, b);
    wait_core_idle();

    // code 5
    issue(make_request(0, OP_LOAD, 3, 64'h0001_0000_0000_1000));
    issue(make_request(0, OP_STORE, 3, 64'h0000_8000_0000_0040, 5));
    r = make_request(1, OP_LOAD, 3, a);
    r.cursor = a;
    r.offset = 64'h0000_8000_0000_0000;
    r.base = 0;
    r.top = '1;
    issue(r);
    issue(make_request(2, OP_CAP_STORE, 3, 64'hff00_0000_0000_0100, 1, 1));
    check_fault_log("non-canonical");

    // code 6, with the end of the access compared on 65 bits
    r = make_request(0, OP_LOAD, 3, a);
    r.base = a + 8;
    issue(r);
    r = make_request(0, OP_LOAD, 2, a + 4);
    r.top = a + 7;
    issue(r);
    r = make_request(1, OP_LOAD, 3, 64'hffff_ffff_ffff_fff8);
    r.base = 64'hffff_ffff_ffff_ff00;
    r.top = '1;
    issue(r);
    r = make_request(1, OP_STORE, 3, a + 8, 7);
    r.base = a + 64;
    r.top = a;
    issue(r);
    check_fault_log("bounds");

    // just inside the limits
    r = make_request(0, OP_LOAD, 3, a + 56);
    r.base = a + 56;
    r.top = a + 64;
    issue(r);
    r = make_request(1, OP_LOAD, 3, 64'hffff_ffff_ffff_fff0);
    r.base = 64'hffff_ffff_ffff_ff00;
    r.top = '1;
    issue(r);
    r = make_request(2, OP_LOAD, 3, 64'h10);
    r.cursor = 64'hffff_ffff_ffff_fff0;
    r.offset = 64'h20;
    r.base = 0;
    r.top = 64'h100;
    issue(r);
    check_fault_log("inside the limits");

    // the lowest code wins
    r = make_request(0, OP_STORE, 3, 64'h0001_0000_0000_0003, 1, 0, 16'h0000);
    r.top = 0;
    issue(r);
    r = make_request(0, OP_STORE, 3, 64'h0001_0000_0000_0003, 1, 0, 16'h8001);
    r.top = 0;
    issue(r);
    r = make_request(1, OP_LOAD, 3, 64'h0001_0000_0000_0003);
    r.top = 0;
    issue(r);
    r = make_request(1, OP_CAP_LOAD, 3, 64'h0001_0000_0000_0008);
    r.top = 0;
    issue(r);
    check_fault_log("priority");

    // code 7 from a fill with error, on every kind of access
    b = line_address(35'h2a2, 11);
    poison(line_of(1, b), 1);
    load(1, b);
    store(1, b + 8, 64'h77);
    cap_load(1, b + 16);
    cap_store(1, b + 24, 64'h78, 1);
    check_fault_log("bus error");
    poison(line_of(1, b), 0);
    load_line(1, b);
    wait_core_idle();

    // code 1 wins over all others
    configure(4'h7, 32'h2423_2221);
    issue(make_request(3, OP_LOAD, 3, a));
    issue(make_request(3, OP_STORE, 3, a + 8, 9));
    r = make_request(3, OP_CAP_STORE, 3, 64'h0001_0000_0000_0003, 1, 1, 16'h0000);
    r.top = 0;
    issue(r);
    issue(make_request(3, OP_CAP_LOAD, 3, a + 16));
    check_fault_log("disabled thread");
    configure(4'hf, 32'h2423_2221);

    // tag bit merge
    a = line_address(35'h2b0, 20);
    cap_store(0, a, 64'h1111_2222_3333_4444, 1);
    cap_load(0, a);
    cap_load(0, a, 16'h800b);
    load(0, a);
    cap_store(0, a + 8, 64'h5555, 1, 16'h8007);
    cap_load(0, a + 8);
    cap_store(0, a + 16, 64'h6666, 0);
    cap_load(0, a + 16);
    cap_store(0, a + 24, 64'h7777_8888_9999_aaaa, 1);
    store(0, a + 27, 64'h5a, 0);
    cap_load(0, a + 24);
    cap_store(0, a + 32, 64'hbbbb, 1);
    store(0, a + 40, 64'hcccc);
    cap_load(0, a + 32);
    cap_load(0, a + 40);
    cap_store(0, a + 48, 64'hdddd, 1);
    store(0, a + 48, 64'h1, 3);
    cap_load(0, a + 48);
    wait_core_idle();

    // every size at every aligned offset, zero-extended
    b = line_address(35'h2b1, 21);
    for (int s = 0; s < 4; s++) begin
      bit [63:0] word = b + 64'(8 * s);
      store(1, word, '1);
      for (int o = 0; o < 8; o += (1 << s))
        store(1, word + 64'(o), random64(), 2'(s));
      for (int size = 0; size < 4; size++)
        for (int o = 0; o < 8; o += (1 << size))
          load(1, word + 64'(o), 2'(size));
    end
    wait_core_idle();

    // tag bits as the L2 gave them, and as they go back
    for (int k = 0; k < 4; k++) begin
      b = line_address(35'h2c0 + 35'(k), 30 + k);
      for (int w = 0; w < 8; w++)
        cap_load(2, b + 64'(8 * w));
      cap_store(3, b + 64'(8 * k), random64(), 1);
    end
    check_fault_log("tag rules");

    // six faults with no pop: four are kept in order, two are counted
    apb_read(REG_FAULT_OVERFLOW, overflow);
    for (int i = 0; i < 6; i++)
      issue(make_request(2, OP_LOAD, 3, a + 64'(8 * i + 4)));
    wait_core_idle();
    apb_settle();
    drain_faults(seen);
    apb_read(REG_FAULT_OVERFLOW, overflow_after);
    if (seen.size() != 4)
      report_error($sformatf("full fault log: %0d entries, expected 4", seen.size()));
    foreach (seen[i])
      if (seen[i] != expected_log[i])
        report_error($sformatf("full fault log: entry %0d is %s, expected %s", i, fault_text(seen[i]), fault_text(expected_log[i])));
    if (overflow_after[7:0] != 8'(overflow[7:0] + 2))
      report_error($sformatf("FAULT_OVERFLOW went from %0d to %0d, expected +2", overflow[7:0], overflow_after[7:0]));
    expected_log.delete();
    expect_register(REG_FAULT_INFO, 32'h8000_0000, 0, "fault log after draining");

    finish_test();
  endtask

  // pipeline hazards

  task automatic test_hazards();
    bit [63:0] x;
    bit [63:0] y;
    bit [63:0] set_lines[$];
    bit [63:0] evict_lines[$];
    int        reads;
    watchdog_cycles = 45000;
    start_run(4'hf, 32'h3131_3131);
    no_stalls();

    // DR-1: stores and capability stores to one chunk at full rate
    x = line_address(35'h300, 40);
    store(0, x, 0);
    wait_core_idle();
    for (int i = 0; i < 32; i++)
      case (i % 4)
        0: store(0, x, random64());
        1: cap_store(0, x + 8, random64(), 1);
        2: store(0, x + 8 + 64'(random_below(8)), random64(), 0);
        default: cap_store(0, x, random64(), chance(50));
      endcase
    load_line(0, x);
    for (int i = 0; i < 24; i++) begin
      cap_store(1, x + 16, random64(), chance(70));
      store(2, x + 24 + 64'(4 * (i % 2)), random64(), 2);
    end
    for (int i = 0; i < 16; i++) begin
      store(0, x + 32, random64());
      load(0, x + 32);
      cap_store(0, x + 40, random64(), 1);
      cap_load(0, x + 40);
      load(0, x + 32);
    end
    wait_core_idle();
    for (int t = 0; t < 4; t++)
      load_line(t, x);
    wait_core_idle();

    // DR-3: a store to a line held in S upgrades it in place
    l2.grant_shared = 1;
    y = line_address(35'h310, 41);
    load_line(1, y);
    wait_core_idle();
    reads = l2.reads_of(line_of(1, y));
    store(1, y + 8, ~core.reference.word_data(word_key(8'h31, y[47:0] + 8)));
    cap_store(1, y + 24, ~core.reference.word_data(word_key(8'h31, y[47:0] + 24)), 1);
    load_line(1, y);
    load_line(2, y);
    wait_core_idle();
    expect_reads(line_of(1, y), reads + 1, "store to an S line");
    if (l2.last_read_op[line_of(1, y)] != L2_READ_UNIQUE)
      report_error("a store to an S line did not send read unique");
    snoop_and_wait(line_of(1, y));
    expect_last_snoop(1, 1, "snoop after an upgrade");
    compare_line(line_of(1, y), "upgraded line");
    load_line(3, y);
    wait_core_idle();
    expect_reads(line_of(1, y), reads + 2, "load after snoop of an upgraded line");
    l2.grant_shared = 0;

    // DR-4: loads of the victim during its replacement fill, clean and then dirty victims
    for (int k = 0; k < 4; k++)
      set_lines.push_back(line_address(35'h320 + 35'(k), 50));
    for (int pass = 0; pass < 2; pass++) begin
      l2.fill_latency_min = 4;
      l2.fill_latency_max = 4;
      foreach (set_lines[k]) begin
        if (pass == 0)
          load_line(0, set_lines[k]);
        else
          store(0, set_lines[k] + 64'(8 * k), random64());
      end
      wait_core_idle();
      l2.fill_latency_min = 30;
      l2.fill_latency_max = 40;
      for (int round = 0; round < 3; round++) begin
        load(0, line_address(35'h330 + 35'(round + 4 * pass), 50));
        for (int i = 0; i < 60; i++)
          load(1 + i % 3, set_lines[i % 4] + 64'(8 * ((i / 4) % 8)));
        wait_core_idle();
      end
    end

    // DR-5 and R-1: snoops and evictions against stores at full rate
    l2.fill_latency_min = 4;
    l2.fill_latency_max = 10;
    x = line_address(35'h340, 60);
    store(0, x, random64());
    wait_core_idle();
    fork
      for (int i = 0; i < 80; i++)
        if (i % 3 == 0)
          cap_store(0, x + 64'(8 * random_below(8)), random64(), chance(50));
        else
          store(0, x + 64'(8 * random_below(8)), random64());
      for (int i = 0; i < 12; i++) begin
        cycles(random_range(4, 16));
        l2.snoop(line_of(0, x));
      end
    join
    wait_core_idle();
    snoop_and_wait(line_of(0, x));
    compare_line(line_of(0, x), "line stored while snooped");

    // R-1: victims read while stores hit them, with dirty, clean E and clean S victims
    for (int variant = 0; variant < 3; variant++) begin
      set_lines.delete();
      evict_lines.delete();
      for (int k = 0; k < 4; k++)
        set_lines.push_back(line_address(35'h350 + 35'(k + 8 * variant), 61 + variant));
      for (int k = 0; k < 4; k++)
        evict_lines.push_back(line_address(35'h360 + 35'(k + 8 * variant), 61 + variant));
      l2.grant_shared = (variant == 2) ? 1 : 2;
      foreach (set_lines[k])
        if (variant == 0)
          store(0, set_lines[k], random64());
        else
          load(0, set_lines[k]);
      wait_core_idle();
      fork
        for (int i = 0; i < 96; i++)
          store(0, set_lines[i % 4] + 64'(8 * random_below(8)), random64());
        for (int i = 0; i < 24; i++)
          load(1, evict_lines[i % 4] + 64'(8 * (i % 8)));
        for (int i = 0; i < 6; i++) begin
          cycles(random_range(10, 30));
          l2.snoop(line_of(0, set_lines[random_below(4)]));
        end
        if (variant == 1) begin
          cycles(40);
          command(REG_FLUSH, 1);
        end
      join
      wait_core_idle();
      foreach (set_lines[k])
        l2.snoop(line_of(0, set_lines[k]));
      quiesce();
      foreach (set_lines[k])
        compare_line(line_of(0, set_lines[k]), "line stored while evicted");
    end
    l2.grant_shared = 0;

    // DR-10: fills into a set while stores stream to it
    l2.fill_latency_min = 2;
    l2.fill_latency_max = 6;
    l2.fill_cycles_max = 0;
    x = line_address(35'h370, 70);
    store(0, x, 0);
    wait_core_idle();
    for (int i = 0; i < 64; i++)
      store(0, x + 64'(8 * (i % 8)), random64());
    for (int i = 0; i < 12; i++)
      load(1, line_address(35'h371 + 35'(i), 70) + 64'(8 * (i % 8)));
    wait_core_idle();
    if (l2.fill_cycles_max != 4)
      report_error($sformatf("a fill took %0d cycles with stores running, expected 4", l2.fill_cycles_max));
    finish_test();
  endtask

  // misses, fill errors and stale fills

  task automatic test_misses();
    bit [63:0]    warm[$];
    bit [63:0]    set_lines[$];
    bit [63:0]    z;
    bit [63:0]    p;
    bit [63:0]    q;
    bit [31:0]    counters;
    fault_entry_t seen[$];
    int           reads;
    longint       errors_before;
    longint       accepted;
    watchdog_cycles = 45000;
    start_run(4'hf, 32'h4141_4141);
    no_stalls();

    // pseudo-LRU: lines filled into ways 0 to 3, then hits on ways 2 and 0, so a new line replaces way 3
    for (int k = 0; k < 4; k++) begin
      set_lines.push_back(line_address(35'h4e0 + 35'(k), 120));
      load(0, set_lines[k]);
      wait_core_idle();
    end
    load(1, set_lines[2] + 8);
    load(1, set_lines[0] + 8);
    wait_core_idle();
    load(2, line_address(35'h4e4, 120));
    wait_core_idle();
    load(3, set_lines[1] + 16);
    wait_core_idle();
    expect_reads(line_of(0, set_lines[1]), 1, "way 1 after a pseudo-LRU replacement");
    load(3, set_lines[3] + 16);
    wait_core_idle();
    expect_reads(line_of(0, set_lines[3]), 2, "way 3 after a pseudo-LRU replacement");
    set_lines.delete();

    // a store to an S line that a held miss has taken as its victim waits until an entry is freed
    l2.grant_shared = 1;
    for (int k = 0; k < 4; k++) begin
      set_lines.push_back(line_address(35'h4d0 + 35'(k), 118));
      load(0, set_lines[k]);
      wait_core_idle();
    end
    l2.grant_shared = 0;
    z = line_address(35'h4d4, 118);
    l2.held_lines[line_of(0, z)] = 1;
    accepted = core.accepted_count;
    load(0, z);
    while (core.accepted_count == accepted)
      @(posedge clk);
    store(1, set_lines[0] + 8, random64());
    cycles(100);
    l2.held_lines.delete();
    wait_core_idle();
    set_lines.delete();

    // a miss of one thread completes while the L2 holds the fill of another
    p = line_address(35'h4e8, 121);
    q = line_address(35'h4e9, 122);
    l2.held_lines[line_of(0, p)] = 1;
    load(0, p);
    for (int i = 0; i < 200 && !l2.line_reading(line_of(0, p)); i++)
      @(posedge clk);
    load(1, q);
    for (int i = 0; i < 300 && !(core.queued() == 0 && core.reference.outstanding(1) == 0); i++)
      @(posedge clk);
    if (core.reference.outstanding(1) != 0)
      report_error("a load miss of thread 1 was not answered while the fill of thread 0 was held");
    l2.held_lines.delete();
    wait_core_idle();

    // an L2 that raises l2_req_ready only once a request has waited a cycle
    l2.req_ready_delay = 1;
    for (int i = 0; i < 16; i++)
      if (i % 4 == 3)
        store(i % 4, line_address(35'h4f0 + 35'(i), 123 + i % 4), random64());
      else
        load(i % 4, line_address(35'h4f0 + 35'(i), 123 + i % 4));
    wait_core_idle();
    quiesce();
    l2.req_ready_delay = 0;

    // DR-2: one thread misses while all four issue every cycle
    for (int k = 0; k < 12; k++)
      warm.push_back(line_address(35'h400 + 35'(k), 2 + 9 * k));
    foreach (warm[k])
      load_line(k % 3 + 1, warm[k]);
    wait_core_idle();
    l2.fill_latency_min = 20;
    l2.fill_latency_max = 60;
    for (int i = 0; i < 24; i++)
      load(0, line_address(35'h410 + 35'(i), (5 * i + 1) % 128) + 64'(8 * (i % 8)));
    for (int i = 0; i < 120; i++)
      if (i % 5 == 4)
        store(i % 3 + 1, warm[i % 12] + 64'(8 * (i % 8)), random64());
      else
        load(i % 3 + 1, warm[i % 12] + 64'(8 * (i % 8)));
    wait_core_idle();

    // every thread missing at once, beyond the miss entries and replay slots
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 12; i++)
        if (i % 3 == 0)
          store(t, line_address(35'h440 + 35'(16 * t + i), (9 * i + 31 * t) % 128), random64());
        else
          load(t, line_address(35'h440 + 35'(16 * t + i), (9 * i + 31 * t) % 128));
    wait_core_idle();

    // requests of every thread waiting for one fill
    z = line_address(35'h480, 90);
    for (int t = 0; t < 4; t++) begin
      load(t, z + 64'(8 * t));
      store(t, z + 64'(32 + 8 * t), random64());
      cap_load(t, z + 64'(8 * ((t + 1) % 4)));
    end
    wait_core_idle();

    // the core holds core_resp_ready low: at most eight requests are accepted and none is lost
    core.resp_ready_percent = 0;
    for (int i = 0; i < 48; i++)
      if (i % 4 == 3)
        store(i % 4, warm[i % 12] + 64'(8 * (i % 8)), random64());
      else
        load(i % 4, (i % 3 == 0) ? line_address(35'h470 + 35'(i), i) : warm[i % 12] + 64'(8 * (i % 8)));
    cycles(400);
    if (core.reference.outstanding_total() > 8)
      report_error($sformatf("%0d requests accepted while core_resp_ready was held low, the response queue holds 8",
                             core.reference.outstanding_total()));
    core.resp_ready_percent = 100;
    wait_core_idle();

    // more misses to one set than it has ways

    for (int i = 0; i < 8; i++)
      load(i % 4, line_address(35'h490 + 35'(i), 100));
    wait_core_idle();
    l2.fill_latency_min = 4;
    l2.fill_latency_max = 8;

    // a miss to the line in the writeback buffer waits for its last beat
    for (int k = 0; k < 4; k++)
      set_lines.push_back(line_address(35'h4a0 + 35'(k), 110));
    for (int pass = 0; pass < 3; pass++) begin
      foreach (set_lines[k])
        store(0, set_lines[k] + 64'(8 * pass), random64());
      wait_core_idle();
      l2.wb_ready_percent = 10;
      l2.max_stall = 24;
      l2.hold_writeback = 20;
      load(0, line_address(35'h4a8 + 35'(pass), 110));
      cycles(2 + 3 * pass);
      foreach (set_lines[k]) begin
        load(1, set_lines[k] + 64'(8 * pass));
        cap_load(2, set_lines[k] + 8);
      end
      wait_core_idle();
      quiesce();
      l2.wb_ready_percent = 100;
      l2.max_stall = 12;
    end

    // fill error: every request waiting for the line gets code 7
    p = line_address(35'h4b0, 111);
    poison(line_of(0, p), 1);
    errors_before = l2.fill_errors;
    read_counters(counters);
    l2.held_lines[line_of(0, p)] = 1;
    load(0, p);
    store(1, p + 8, 5);
    cap_load(2, p + 16);
    cycles(30);
    l2.held_lines.delete();
    wait_core_idle();
    check_fault_log_unordered("fill error");
    expect_counters(counters, 0, 0, 0, int'(l2.fill_errors - errors_before), "fill error");
    if (l2.fill_errors == errors_before)
      report_error("no fill with error was sent");
    poison(line_of(0, p), 0);
    load_line(3, p);
    wait_core_idle();
    expect_register(REG_FAULT_INFO, 32'h8000_0000, 0, "fault log after a good fill");

    // DR-8: a fill whose ID names a free miss entry is dropped and logged with code 9
    for (int id = 0; id < 2; id++) begin
      q = line_address(35'h4c0 + 35'(id), 112 + id);
      quiesce();
      read_counters(counters);
      reads = l2.reads_of(line_of(0, q));
      l2.inject_fill(3'(id), line_of(0, q));
      quiesce();
      expect_counters(counters, 0, 0, 1, 0, "fill for a free miss entry");
      drain_faults(seen);
      if (seen.size() != 1 || seen[0].code != FAULT_DROPPED || seen[0].address[2:0] != 3'(id))
        report_error($sformatf("fill for free ID %0d: fault log holds %0d entries, first %s, expected one with code 9 and ID %0d",
                               id, seen.size(), (seen.size() > 0) ? fault_text(seen[0]) : "none", id));
      load_line(0, q);
      wait_core_idle();
      expect_reads(line_of(0, q), reads + 1, "load after a dropped fill");
    end
    finish_test();
  endtask

  // snoops

  task automatic test_snoops();
    bit [63:0] a;
    bit [63:0] b;
    bit [63:0] c;
    bit [63:0] s;
    bit [63:0] set_lines[$];
    int        reads;
    int        responses;
    watchdog_cycles = 40000;
    start_run(4'hf, 32'h5251_5251);
    no_stalls();

    // a store hit on an E line makes it M without a read, in way 0 of every set
    l2.grant_shared = 2;
    for (int set = 0; set < 128; set++)
      load(0, line_address(35'h540, set));
    wait_core_idle();
    for (int set = 0; set < 128; set++)
      store(2, line_address(35'h540, set) + 64'(8 * (set % 8)), random64());
    wait_core_idle();
    responses = l2.snoop_log.size();
    for (int set = 0; set < 128; set++)
      l2.snoop(line_of(0, line_address(35'h540, set)));
    quiesce();
    for (int set = 0; set < 128; set++) begin
      a = line_address(35'h540, set);
      expect_reads(line_of(0, a), 1, "store hit on an E line");
      compare_line(line_of(0, a), "E line after a store hit");
    end
    for (int i = responses; i < l2.snoop_log.size(); i++)
      if (!(l2.snoop_log[i].hit && l2.snoop_log[i].dirty))
        report_error($sformatf("snoop of %s after a store hit on E answered hit %0d dirty %0d, expected hit 1 dirty 1",
                               l2.line_text(l2.snoop_log[i].line), l2.snoop_log[i].hit, l2.snoop_log[i].dirty));
    if (l2.snoop_log.size() - responses != 128)
      report_error($sformatf("%0d snoop responses for 128 lines stored in E", l2.snoop_log.size() - responses));

    // S line: hit, clean, and gone afterwards
    l2.grant_shared = 1;
    a = line_address(35'h500, 5);
    load_line(0, a);
    wait_core_idle();
    snoop_and_wait(line_of(0, a));
    expect_last_snoop(1, 0, "snoop of an S line");
    rewrite_line(line_of(0, a));
    reads = l2.reads_of(line_of(0, a));
    load_line(2, a);
    wait_core_idle();
    expect_reads(line_of(0, a), reads + 1, "load after snoop of an S line");

    // E line
    l2.grant_shared = 2;
    a = line_address(35'h501, 6);
    load_line(0, a);
    wait_core_idle();
    snoop_and_wait(line_of(0, a));
    expect_last_snoop(1, 0, "snoop of an E line");

    // M line: dirty, data follows
    l2.grant_unique = 2;
    b = line_address(35'h502, 7);
    store(1, b, random64());
    cap_store(1, b + 40, random64(), 1);
    wait_core_idle();
    snoop_and_wait(line_of(1, b));
    expect_last_snoop(1, 1, "snoop of an M line");
    compare_line(line_of(1, b), "dirty snoop data");
    reads = l2.reads_of(line_of(1, b));
    load_line(3, b);
    wait_core_idle();
    expect_reads(line_of(1, b), reads + 1, "load after snoop of an M line");

    // a load that misses while the burst of a dirty snoop is stalled sends its read after the last beat
    b = line_address(35'h504, 9);
    store(1, b, random64());
    wait_core_idle();
    l2.wb_ready_percent = 5;
    l2.max_stall = 30;
    responses = l2.snoop_log.size();
    l2.snoop(line_of(1, b));
    for (int i = 0; i < 400 && l2.snoop_log.size() == responses; i++)
      @(posedge clk);
    if (l2.burst_lines.size() == 0)
      report_error("the burst of the snooped M line ended before the load that misses on it");
    load(3, b + 8);
    wait_core_idle();
    quiesce();
    l2.wb_ready_percent = 100;
    l2.max_stall = 12;
    expect_reads(line_of(1, b), 2, "load after a stalled dirty snoop burst");

    // absent line, and the same line in another address space
    snoop_and_wait(line_key(8'h51, 42'h3_0000_0001));
    expect_last_snoop(0, 0, "snoop of an absent line");
    c = line_address(35'h503, 8);
    load_line(0, c);
    wait_core_idle();
    snoop_and_wait(asid_line(8'h52, c));
    expect_last_snoop(0, 0, "snoop with another ASID");
    reads = l2.reads_of(line_of(0, c));
    load_line(2, c);
    wait_core_idle();
    expect_reads(line_of(0, c), reads, "line of another ASID after a snoop");
    l2.grant_shared = 0;
    l2.grant_unique = 0;

    // R-2: a victim waits in the writeback buffer while another dirty line is snooped
    for (int pass = 0; pass < 3; pass++) begin
      set_lines.delete();
      for (int k = 0; k < 4; k++)
        set_lines.push_back(line_address(35'h510 + 35'(k + 8 * pass), 20 + pass));
      s = line_address(35'h518 + 35'(pass), 30 + pass);
      foreach (set_lines[k])
        store(0, set_lines[k] + 64'(8 * k), random64());
      cap_store(1, s + 8, random64(), 1);
      wait_core_idle();
      l2.hold_writeback = 50;
      load(0, line_address(35'h51c + 35'(pass), 20 + pass));
      for (int i = 0; i < 200 && !writeback_presented(); i++)
        @(posedge clk);
      if (!writeback_presented())
        report_error("R-2: no writeback request for the victim");
      l2.snoop(line_of(1, s));
      if (pass > 0)
        foreach (set_lines[k])
          l2.snoop(line_of(0, set_lines[k]));
      quiesce();
      foreach (set_lines[k])
        l2.snoop(line_of(0, set_lines[k]));
      quiesce();
      foreach (l2.snoop_log[i])
        if (l2.snoop_log[i].line == line_of(1, s) && !(l2.snoop_log[i].hit && l2.snoop_log[i].dirty))
          report_error("R-2: the dirty line was not answered hit and dirty");
      compare_line(line_of(1, s), "R-2 snooped line");
      foreach (set_lines[k])
        compare_line(line_of(0, set_lines[k]), "R-2 victim set");
      l2.snoop_log.delete();
    end

    // DR-5: snoops to lines stored at full rate, with snoop responses stalled
    l2.snpresp_ready_percent = 40;
    set_lines.delete();
    for (int k = 0; k < 4; k++)
      set_lines.push_back(line_address(35'h520 + 35'(k), 40 + k));
    fork
      for (int i = 0; i < 160; i++)
        store(0, set_lines[i % 4] + 64'(8 * random_below(8)), random64());
      for (int i = 0; i < 80; i++)
        load(2, set_lines[i % 4] + 64'(8 * random_below(8)));
      for (int i = 0; i < 30; i++) begin
        cycles(random_range(2, 12));
        l2.snoop(asid_line(8'h51, set_lines[random_below(4)]));
      end
    join
    wait_core_idle();
    foreach (set_lines[k])
      l2.snoop(asid_line(8'h51, set_lines[k]));
    quiesce();
    foreach (set_lines[k])
      compare_line(asid_line(8'h51, set_lines[k]), "line stored while snooped");

    // random snoops under random traffic with stalls everywhere
    for (int t = 0; t < 4; t++)
      add_lines(t, 35'h530, 4, '{3, 4, 5, 90, 91});
    set_stalls(70);
    l2.fill_latency_min = 3;
    l2.fill_latency_max = 30;
    l2.snoop_permille = 80;
    traffic_on = 1;
    cycles(4000);
    finish_test();
  endtask

  // clk-domain and APB resets

  // pulse: 0 a few clk cycles, 1 too short for pclk, 2 long enough for a command write to meet it
  task automatic clk_reset_in_traffic(string label, bit [63:0] first, int pulse = 0);
    int reads = l2.reads_of(line_of(0, first));
    real pulse_start;
    bit [31:0] enable;
    bit [31:0] asids;
    bit [31:0] done;
    apb_read(REG_THREAD_EN, enable);
    apb_read(REG_THREAD_ASID, asids);
    apb_read(REG_COMMAND_DONE, done);
    traffic_on = 1;
    cycles(300);
    if (pulse == 1) begin
      // short enough that pclk never samples it
      @(posedge pclk);
      #1.0;
      rst_n = 0;
      pulse_start = $realtime;
      traffic_on = 0;
      wait (!model_rst_n);
      #0.05;
      load_line(0, first);
      #(7.0 - ($realtime - pulse_start));
      rst_n = 1;
    end else if (pulse == 2) begin
      @(posedge clk);
      #0.2;
      rst_n = 0;
      traffic_on = 0;
      wait (!model_rst_n);
      #0.05;
      load_line(0, first);
      repeat (4) @(posedge pclk);
      apb_write_refused(REG_FLUSH, 1, "the clk domain is in reset");
      expect_register(REG_COMMAND_DONE, '1, done, {label, ": COMMAND_DONE after a refused command"});
      @(posedge clk);
      #0.2;
      rst_n = 1;
    end else begin
      @(posedge clk);
      #0.2;
      rst_n = 0;
      traffic_on = 0;
      wait (!model_rst_n);
      #0.05;
      load_line(0, first);
      cycles(5);
      #0.2;
      rst_n = 1;
    end
    wait_core_idle();
    expect_reads(line_of(0, first), reads + 1, {label, ": first access after reset"});
    expect_register(REG_THREAD_EN, '1, enable, label);
    expect_register(REG_THREAD_ASID, '1, asids, label);
    wait_synced();
    expect_register(REG_STATUS, 1 << STATUS_FLUSHED, 0, {label, ": STATUS.flushed"});
    traffic_on = 1;

    cycles(300);
    traffic_on = 0;
    wait_core_idle();
  endtask

  task automatic apb_reset_in_traffic(string label);
    bit [63:0] first = line_address(35'h6f0, 77);
    fault_entry_t seen[$];
    traffic_on = 1;
    cycles(200);
    for (int t = 0; t < 4; t++)
      core.reference.allow_disabled(t);
    @(negedge pclk);
    presetn = 0;
    traffic_on = 0;
    foreach (core.queue[t])
      core.queue[t].delete();
    repeat (4) @(negedge pclk);
    presetn = 1;
    for (int t = 0; t < 4; t++)
      core.reference.set_thread(t, 0, core.reference.thread_asid[t]);
    load(0, first);
    wait_core_idle();
    expect_register(REG_THREAD_EN, '1, 0, {label, ": THREAD_EN"});
    expect_register(REG_THREAD_ASID, '1, 0, {label, ": THREAD_ASID"});
    expect_register(REG_FAULT_OVERFLOW, '1, 0, {label, ": FAULT_OVERFLOW"});
    apb_settle();
    drain_faults(seen);
    foreach (seen[i])
      if (seen[i].code != FAULT_DISABLED)
        report_error($sformatf("%s: fault log holds %s, only disabled-thread faults can follow the reset", label, fault_text(seen[i])));
    if (!entry_in(expected_log[$], seen))
      report_error($sformatf("%s: the first access after the reset, %s, is not in the fault log", label, fault_text(expected_log[$])));
    expect_register(REG_COUNTERS, '1, 0, {label, ": COUNTERS"});
    expect_register(REG_COMMAND_DONE, '1, 0, {label, ": COMMAND_DONE"});
    expect_register(REG_BIST_STATUS, '1, 0, {label, ": BIST_STATUS"});
    wait_synced();
    expect_register(REG_STATUS, 1 << STATUS_FLUSHED, 0, {label, ": STATUS.flushed"});
    expected_log.delete();
  endtask

  task automatic six_faults(int thread);
    for (int i = 0; i < 6; i++)
      issue(make_request(thread, OP_STORE, 3, line_address(35'h6e0, 60) + 64'(8 * i + 2), random64()));
    wait_core_idle();
    apb_settle();
  endtask

  task automatic test_resets();
    fault_entry_t seen[$];
    bit [63:0]    lines[$];
    bit [63:0]    probe;

    bit [31:0]    counters;
    bit [31:0]    counters_after;
    int           stale_reads;
    watchdog_cycles = 60000;
    start_run(4'hf, 32'h6463_6261);
    set_stalls(85);
    l2.fill_latency_min = 3;
    l2.fill_latency_max = 20;
    for (int t = 0; t < 4; t++)
      add_lines(t, 35'h600 + 35'(t), 3, '{1, 2, 64, 65, 127});

    // DR-9: clk reset alone after an even, then an odd number of updates
    note("clk resets");
    clk_reset_in_traffic("clk reset after an even number of updates", line_address(35'h6a0, 10));
    configure(4'hf, 32'h6563_6261);
    clk_reset_in_traffic("clk reset after an odd number of updates", line_address(35'h6a1, 11));

    // clk reset with a full fault log, a counted event and BIST results: all are cleared, then the log works again
    note("clk reset clearing the log, counters and BIST results");
    passing_bist("BIST before a clk reset", 32'h6563_6261);
    probe = line_address(35'h6e4, 66);
    quiesce();
    read_counters(counters);
    l2.inject_fill(3'd0, line_of(0, probe));
    quiesce();
    expect_counters(counters, 0, 0, 1, 0, "fill for a free entry before a clk reset");
    drain_faults(seen);
    if (seen.size() != 1 || seen[0].code != FAULT_DROPPED)
      report_error($sformatf("fill for a free entry before a clk reset: fault log holds %0d entries, expected one with code 9",
                             seen.size()));
    six_faults(1);
    expected_log.delete();
    expect_register(REG_FAULT_INFO, 32'h8000_0000, 32'h8000_0000, "full fault log before a clk reset");
    expect_register(REG_FAULT_OVERFLOW, '1, 2, "full fault log before a clk reset: FAULT_OVERFLOW");
    expect_register(REG_BIST_STATUS, 32'h6, 32'h6, "BIST done and pass before a clk reset");
    clk_reset_in_traffic("clk reset with a full fault log", line_address(35'h6a2, 12));
    apb_settle();
    drain_faults(seen);
    if (seen.size() != 0)
      report_error($sformatf("clk reset with a full fault log: %0d entries left, first %s, expected none", seen.size(),
                             fault_text(seen[0])));
    expect_register(REG_FAULT_OVERFLOW, '1, 0, "clk reset: FAULT_OVERFLOW");
    expect_register(REG_COUNTERS, '1, 0, "clk reset: COUNTERS");
    expect_bist_cleared("clk reset after BIST");
    for (int i = 0; i < 3; i++)
      issue(make_request(2, OP_LOAD, 3, line_address(35'h6e1, 61) + 64'(i + 1)));
    check_fault_log("fault log after a clk reset");

    // a command write meets a clk-domain reset and is refused
    clk_reset_in_traffic("long clk reset", line_address(35'h6a3, 13), 2);

    // STATUS.synced after a quiet clk reset, read back to back throughout. The reset moves by one
    // pclk cycle each pass so that the reads meet every cycle of the handshake's end.
    note("STATUS.synced after clk resets");
    quiesce();
    for (int phase = 0; phase < 6; phase++) begin
      bit [31:0] status;
      bit        fell = 0;
      int        reads = 0;
      fork
        begin
          repeat (phase + 1) @(posedge pclk);
          #1.0;
          rst_n = 0;
          cycles(6);
          #0.2;
          rst_n = 1;
        end
        begin
          do begin
            apb_read(REG_STATUS, status);
            reads++;
            if (!status[STATUS_SYNCED] && !fell) begin
              fell = 1;
              synced_watch = 1;
            end
          end while ((!fell || !status[STATUS_SYNCED]) && reads < 60);
        end
      join
      synced_watch = 0;
      if (!fell || !status[STATUS_SYNCED])
        report_error($sformatf("clk reset %0d: STATUS.synced %s", phase, fell ? "did not rise again" : "never fell"));
      wait_core_idle();
    end

    // an ASID update lands between two requests: each load sees the old space or the new one whole
    probe = line_address(35'h6f8, 33);
    core.reference.thread_asid_other[3] = 8'h66;
    core.reference.thread_asid_changing[3] = 1;
    for (int i = 0; i < 240; i++)
      load(3, probe + 64'(8 * (i % 8)));
    cycles(20);
    apb_write(REG_THREAD_ASID, 32'h6663_6261);
    wait_synced();
    wait_core_idle();
    core.reference.set_thread(3, 1, 8'h66);
    configure(4'hf, 32'h6563_6261);

    // APB reset alone after an even number of updates, with a full log
    note("APB resets");
    configure(4'hf, 32'h6563_6261);
    six_faults(3);
    apb_reset_in_traffic("APB reset after an even number of updates");
    configure(4'hf, 32'h6563_6261);
    for (int i = 0; i < 3; i++)
      issue(make_request(0, OP_CAP_LOAD, 3, line_address(35'h6e2, 62) + 64'(i + 1)));
    check_fault_log("fault log after an APB reset");

    // APB reset alone after an odd number of updates
    apb_write(REG_THREAD_ASID, 32'h6563_6261);
    wait_synced();
    apb_reset_in_traffic("APB reset after an odd number of updates");
    configure(4'hf, 32'h6563_6261);
    for (int i = 0; i < 2; i++)
      issue(make_request(1, OP_LOAD, 2, line_address(35'h6e3, 63) + 64'(i + 1)));
    check_fault_log("fault log after a second APB reset");

    // an APB reset during a flush: the walk goes on and writes back every dirty line, and its end is not reported
    note("APB reset during a flush");
    quiesce();
    for (int i = 0; i < 48; i++)
      store(i % 4, line_address(35'h6e8 + 35'(i), 2 * i + 1), random64());
    wait_core_idle();
    l2.wb_ready_percent = 25;
    l2.max_stall = 6;
    apb_write(REG_FLUSH, 1);
    cycles(60);
    @(negedge pclk);
    presetn = 0;
    repeat (4) @(negedge pclk);
    presetn = 1;
    for (int t = 0; t < 4; t++)
      core.reference.set_thread(t, 0, core.reference.thread_asid[t]);
    cycles(1500);
    quiesce();
    expect_register(REG_COMMAND_DONE, '1, 0, "flush through an APB reset: its end is not reported");
    void'(compare_memory("flush through an APB reset"));
    l2.wb_ready_percent = 100;
    l2.max_stall = 12;
    configure(4'hf, 32'h6563_6261);

    // DR-8: fills outstanding at a clk reset come back for freed entries
    note("stale fill");
    quiesce();
    set_stalls(100);
    l2.fill_latency_min = 200;
    l2.fill_latency_max = 200;
    for (int i = 0; i < 3; i++) begin
      lines.push_back(line_address(35'h6b0 + 35'(i), 80 + i));
      load(i, lines[i]);
    end
    for (int i = 0; i < 100 && l2.reads_outstanding() < 2; i++)
      @(posedge clk);
    begin
      int        id = -1;
      int        owner = -1;
      bit [49:0] stale_line;
      foreach (l2.read_valid[i])
        if (id < 0 && l2.read_valid[i]) begin
          id = i;
          stale_line = l2.read_line[i];
        end
      if (id < 0)
        report_error("DR-8: no read outstanding before the reset");
      @(posedge clk);
      #0.2;
      rst_n = 0;
      cycles(4);
      #0.2;
      rst_n = 1;
      l2.fill_latency_min = 4;
      l2.fill_latency_max = 8;
      wait_synced();
      read_counters(counters);
      drain_faults(seen);
      if (id >= 0) begin
        stale_reads = l2.reads_of(stale_line);
        l2.inject_fill(3'(id), stale_line);
        quiesce();
        expect_counters(counters, 0, 0, 1, 0, "stale fill after a clk reset");
        drain_faults(seen);
        if (seen.size() != 1 || seen[0].code != FAULT_DROPPED || seen[0].address[2:0] != 3'(id))
          report_error($sformatf("stale fill for ID %0d: fault log holds %0d entries, expected one with code 9", id, seen.size()));
        for (int t = 0; t < 4; t++)
          if (core.reference.thread_asid[t] == stale_line[49:42] && owner < 0)
            owner = t;
        load_line(owner, address_of_line(stale_line));
        wait_core_idle();
        expect_reads(stale_line, stale_reads + 1, "load of the line whose fill was dropped");
      end
    end

    note("short clk resets");
    // R-6: a clk reset too short for pclk, after an odd and then an even number of commands.
    // The last command is an injection, so a repeated command would show as a new corrected error.

    set_stalls(85);
    for (int pass = 0; pass < 2; pass++) begin
      bit [63:0] armed_line = line_address(35'h6c0 + 35'(pass), 90 + pass);
      if (pass == 1)
        command(REG_FLUSH, 1);
      quiesce();
      apb_write(REG_ECC_INJECT, 32'h01);
      load(0, armed_line);
      wait_core_idle();
      wait_command_done();
      load_line(1, armed_line);
      wait_core_idle();
      clk_reset_in_traffic($sformatf("short clk reset, pass %0d", pass), line_address(35'h6a8 + 35'(pass), 14 + pass), 1);
      expect_register(REG_THREAD_EN, '1, 32'hf, "short clk reset: THREAD_EN");
      expect_register(REG_STATUS, (1 << STATUS_ARMED) | (1 << STATUS_BUSY), 0, "short clk reset: no command pending");
      expect_register(REG_COMMAND_DONE, 1, 1, "short clk reset: COMMAND_DONE");
      read_counters(counters);
      for (int i = 0; i < 8; i++)
        store(i % 4, line_address(35'h6d0 + 35'(8 * pass + i), 100 + i), random64());
      wait_core_idle();
      for (int i = 0; i < 8; i++)
        load_line((i + 1) % 4, line_address(35'h6d0 + 35'(8 * pass + i), 100 + i));
      wait_core_idle();
      read_counters(counters_after);
      if (counters_after[15:0] != counters[15:0])
        report_error($sformatf("short clk reset: tag errors appeared afterwards (COUNTERS 0x%08h to 0x%08h), so a command was repeated",
                               counters, counters_after));
    end
    finish_test();
  endtask

  // retirement and flush

  task automatic test_retire();
    bit [63:0] lines7[$];
    bit [63:0] miss;
    bit [31:0] status;
    int        reads[$];
    longint    responses;
    longint    ready_cycles;
    longint    walk_start;
    watchdog_cycles = 50000;
    start_run(4'hf, 32'h0307_0201);
    no_stalls();

    // refused while an enabled thread uses the space, and the refused write changes nothing
    for (int i = 0; i < 4; i++)
      store(1, line_address(35'h730 + 35'(i), 5 * i), random64());
    wait_core_idle();
    for (int i = 0; i < 4; i++)
      reads.push_back(l2.reads_of(line_of(1, line_address(35'h730 + 35'(i), 5 * i))));
    apb_write_refused(REG_RETIRE, 2, "thread 1 uses ASID 2");
    apb_write_refused(REG_RETIRE, 7, "thread 2 uses ASID 7");
    apb_write_refused(REG_RETIRE, 3, "thread 3 uses ASID 3");
    cycles(300);
    for (int i = 0; i < 4; i++)
      load_line(1, line_address(35'h730 + 35'(i), 5 * i));
    wait_core_idle();
    for (int i = 0; i < 4; i++)
      expect_reads(line_of(1, line_address(35'h730 + 35'(i), 5 * i)), reads[i], "line of a space whose retirement was refused");
    reads.delete();

    // a second command is refused while the first walks
    for (int i = 0; i < 64; i++)
      store(0, line_address(35'h740 + 35'(i), 2 * i), random64());
    wait_core_idle();
    l2.wb_ready_percent = 20;
    l2.max_stall = 6;
    apb_write(REG_FLUSH, 1);
    apb_read(REG_STATUS, status);
    if (!status[STATUS_BUSY])
      report_error("STATUS.busy is 0 while a flush writes back 64 lines");
    apb_write_refused(REG_RETIRE, 9, "a command is busy");
    wait_command_done();
    l2.wb_ready_percent = 100;
    l2.max_stall = 12;
    void'(compare_memory("after a flush"));

    // R-4: a load miss and a queued store of space 7 when the thread is disabled and the space retired
    note("retirement with a miss outstanding");
    for (int i = 0; i < 12; i++) begin
      lines7.push_back(line_address(35'h700 + 35'(i), (11 * i) % 128));
      if (i < 8)
        store(2, lines7[i] + 64'(8 * (i % 8)), random64());
      else
        load(2, lines7[i]);
    end
    wait_core_idle();
    miss = line_address(35'h780, 3);
    lines7.push_back(miss);
    l2.held_lines[line_of(2, miss)] = 1;
    load(2, miss);
    store(2, lines7[0] + 8, 64'h1234_5678);
    for (int i = 0; i < 200 && !l2.line_reading(line_of(2, miss)); i++)
      @(posedge clk);
    cycles(10);
    core.reference.allow_disabled(2);
    apb_write(REG_THREAD_EN, 32'hb);
    wait_synced();
    core.reference.set_thread(2, 0, 8'h07);
    apb_write(REG_RETIRE, 7);

    // other spaces keep running, and must make progress during the walk
    pool[0].delete();
    pool[1].delete();
    pool[3].delete();
    add_lines(0, 35'h710, 3, '{0, 11, 22, 33});
    add_lines(1, 35'h710, 3, '{0, 11, 22, 33});
    add_lines(3, 35'h710, 3, '{0, 11, 22, 33});
    traffic_threads = 4'b1011;
    traffic_on = 1;
    cycles(300);
    expect_register(REG_COMMAND_DONE, 1, 0, "retirement while a miss of the space is outstanding");
    responses = core.responses;
    ready_cycles = core.ready_cycles;
    walk_start = current_cycle();
    l2.held_lines.delete();
    wait_command_done();
    if (core.responses - responses < 10)
      report_error($sformatf("only %0d responses to other spaces in the %0d cycles of the walk (core_req_ready high in %0d cycles)",
                             core.responses - responses, current_cycle() - walk_start, core.ready_cycles - ready_cycles));
    $display("retirement walk: %0d cycles, %0d responses to other spaces, core_req_ready high in %0d cycles",
             current_cycle() - walk_start, core.responses - responses, core.ready_cycles - ready_cycles);

    if (core.reference.outstanding(2) != 0)
      report_error("retirement completed before the requests of its space");
    foreach (lines7[i])
      compare_line(asid_line(8'h07, lines7[i]), "retired space written back");
    traffic_on = 0;
    wait_core_idle();

    // ASID 7 reused with new contents: every line must miss
    foreach (lines7[i]) begin
      rewrite_line(asid_line(8'h07, lines7[i]));
      reads.push_back(l2.reads_of(asid_line(8'h07, lines7[i])));
    end
    configure(4'hf, 32'h0307_0201);
    foreach (lines7[i])
      load_line(2, lines7[i]);
    wait_core_idle();
    foreach (lines7[i])
      expect_reads(asid_line(8'h07, lines7[i]), reads[i] + 1, "line of a retired space");

    // retirement of a space that no thread uses, beside traffic
    for (int i = 0; i < 6; i++)
      store(2, line_address(35'h790 + 35'(i), 7 * i), random64());
    wait_core_idle();
    configure(4'hf, 32'h0308_0201);
    traffic_threads = 4'hf;
    pool[2] = pool[0];
    traffic_on = 1;
    cycles(100);
    command(REG_RETIRE, 7);
    traffic_on = 0;
    wait_core_idle();
    for (int i = 0; i < 6; i++)
      compare_line(asid_line(8'h07, line_address(35'h790 + 35'(i), 7 * i)), "second retirement");

    // a fill of another space held by the L2 does not delay the walk
    miss = line_address(35'h7a0, 9);
    l2.held_lines[line_of(0, miss)] = 1;
    load(0, miss);
    for (int i = 0; i < 200 && !l2.line_reading(line_of(0, miss)); i++)
      @(posedge clk);
    command(REG_RETIRE, 9);
    if (!l2.line_reading(line_of(0, miss)))
      report_error("retirement beside a held fill: the read of ASID 1 was not outstanding during the walk");
    l2.held_lines.delete();
    wait_core_idle();

    // flush beside traffic
    traffic_on = 1;
    cycles(200);
    command(REG_FLUSH, 1);
    cycles(200);
    traffic_on = 0;
    wait_core_idle();
    configure(4'h7, 32'h0308_0201);
    command(REG_RETIRE, 3);
    configure(4'hf, 32'h0308_0201);
    expect_register(REG_STATUS, 1 << STATUS_FLUSHED, 0, "STATUS.flushed after a thread is enabled");
    finish_test();
  endtask

  // tag ECC

  task automatic test_ecc();
    bit [63:0]    a;
    bit [63:0]    e;
    bit [63:0]    f;
    bit [63:0]    g;
    bit [63:0]    h;
    bit [31:0]    counters;
    fault_entry_t seen[$];
    int           reads;
    watchdog_cycles = 30000;
    start_run(4'hf, 32'h0505_0505);
    no_stalls();

    // single-bit error on a clean line
    a = line_address(35'h800, 12);
    read_counters(counters);
    apb_write(REG_ECC_INJECT, 32'h01);
    expect_register(REG_STATUS, 1 << STATUS_ARMED, 1 << STATUS_ARMED, "injection armed");
    expect_register(REG_COMMAND_DONE, 1, 0, "injection waits for a tag write");
    apb_write_refused(REG_ECC_INJECT, 32'h02, "a command is busy");
    load(0, a);
    wait_core_idle();
    wait_command_done();
    expect_register(REG_STATUS, 1 << STATUS_ARMED, 0, "injection mask cleared");
    load_line(1, a);
    wait_core_idle();
    load_line(2, a);
    wait_core_idle();
    expect_counters(counters, 1, 0, 0, 0, "single-bit error on a clean line");

    // DR-6: double-bit error on a clean line, found when the load that filled it replays
    a = line_address(35'h801, 13);
    read_counters(counters);
    reads = l2.reads_of(line_of(0, a));
    apb_write(REG_ECC_INJECT, 32'h03);
    load(0, a);
    wait_core_idle();
    wait_command_done();
    expect_reads(line_of(0, a), reads + 2, "load whose own fill carried a double-bit error");
    load(1, a + 8);
    wait_core_idle();
    expect_reads(line_of(0, a), reads + 2, "load after the line was fetched again");
    expect_counters(counters, 0, 1, 0, 0, "double-bit error on a clean line");
    drain_faults(seen);
    if (seen.size() != 1 || seen[0].code != FAULT_ECC || seen[0].thread != 0 || seen[0].op != OP_LOAD
        || seen[0].address[12:6] != 7'd13 || seen[0].address[2] != 0)
      report_error($sformatf("double-bit error on a clean line: fault log %0d entries, first %s, expected code 8, thread 0, load, set 13, clean",
                             seen.size(), (seen.size() > 0) ? fault_text(seen[0]) : "none"));

    // single-bit error on a dirty line keeps the data
    a = line_address(35'h802, 14);
    store(0, a, random64());
    wait_core_idle();
    read_counters(counters);
    apb_write(REG_ECC_INJECT, 32'h10);
    store(0, a + 8, random64());
    wait_core_idle();
    wait_command_done();
    load_line(1, a);
    wait_core_idle();
    expect_counters(counters, 1, 0, 0, 0, "single-bit error on a dirty line");

    // DR-6: double-bit error on a dirty line loses the line, is logged, and the access answers once
    a = line_address(35'h803, 15);
    store(0, a, random64());
    wait_core_idle();
    read_counters(counters);
    apb_write(REG_ECC_INJECT, 32'h41);
    store(0, a + 16, random64());
    wait_core_idle();
    wait_command_done();
    revert_line(line_of(0, a));
    reads = l2.reads_of(line_of(0, a));
    load_line(2, a);
    wait_core_idle();
    expect_reads(line_of(0, a), reads + 1, "access after a double-bit error on a dirty line");
    expect_counters(counters, 0, 1, 0, 0, "double-bit error on a dirty line");
    drain_faults(seen);
    if (seen.size() != 1 || seen[0].code != FAULT_ECC || seen[0].thread != 2 || seen[0].op != OP_LOAD
        || seen[0].address[12:6] != 7'd15 || seen[0].address[2] != 1)
      report_error($sformatf("double-bit error on a dirty line: fault log %0d entries, first %s, expected code 8, thread 2, load, set 15, dirty",
                             seen.size(), (seen.size() > 0) ? fault_text(seen[0]) : "none"));

    // a double-bit error on a dirty line, found by an access to another line of the set
    e = line_address(35'h804, 16);
    f = line_address(35'h805, 16);
    load(0, e);
    store(0, e + 8, random64());
    wait_core_idle();
    read_counters(counters);
    apb_write(REG_ECC_INJECT, 32'h06);
    store(0, e + 16, random64());
    wait_core_idle();
    wait_command_done();
    revert_line(line_of(0, e));
    reads = l2.reads_of(line_of(0, e));
    cap_load(3, f + 8);
    wait_core_idle();
    load(0, e);
    wait_core_idle();
    expect_reads(line_of(0, e), reads + 1, "line invalidated by an error found through another line");
    expect_counters(counters, 0, 1, 0, 0, "double-bit error found through another line");
    drain_faults(seen);
    if (seen.size() != 1 || seen[0].code != FAULT_ECC || seen[0].thread != 3 || seen[0].op != OP_CAP_LOAD
        || seen[0].address[12:6] != 7'd16 || seen[0].address[2] != 1)
      report_error($sformatf("error found through another line: fault log %0d entries, first %s, expected code 8, thread 3, capability load, set 16, dirty",
                             seen.size(), (seen.size() > 0) ? fault_text(seen[0]) : "none"));

    // a double-bit error on a dirty line, found by a snoop of the clean line in the way below it
    g = line_address(35'h806, 17);
    h = line_address(35'h807, 17);
    load(0, g);
    wait_core_idle();
    store(0, h, random64());
    wait_core_idle();
    read_counters(counters);
    apb_write(REG_ECC_INJECT, 32'h06);
    store(0, h + 8, random64());
    wait_core_idle();
    wait_command_done();
    revert_line(line_of(0, h));
    snoop_and_wait(line_of(0, g));
    expect_last_snoop(1, 0, "snoop of a clean line beside a double-bit error");
    expect_counters(counters, 0, 1, 0, 0, "double-bit error found by a snoop");
    drain_faults(seen);
    if (seen.size() != 1 || seen[0].code != FAULT_ECC || seen[0].address[12:6] != 7'd17 || seen[0].address[2] != 1)
      report_error($sformatf("error found by a snoop: fault log %0d entries, first %s, expected code 8, set 17, dirty",
                             seen.size(), (seen.size() > 0) ? fault_text(seen[0]) : "none"));
    reads = l2.reads_of(line_of(0, h));
    load(1, h + 8);
    wait_core_idle();
    expect_reads(line_of(0, h), reads + 1, "line lost to an error found by a snoop");

    // a second thread reads the erring entry while the first one's correction is written. Its copy
    // is stale from that write on, so each spacing must leave exactly one corrected error.
    for (int gap = 0; gap < 6; gap++) begin
      a = line_address(35'h808 + 35'(gap), 20 + gap);
      store(0, a, random64());
      wait_core_idle();
      read_counters(counters);
      apb_write(REG_ECC_INJECT, 32'h04);
      store(0, a + 8, random64());
      wait_core_idle();
      wait_command_done();
      @(posedge clk);
      load(1, a);
      cycles(gap);
      load(2, a + 16);
      wait_core_idle();
      expect_counters(counters, 1, 0, 0, 0, $sformatf("single-bit error read by a second thread %0d cycles later", gap));
    end

    // errors under traffic: every request still gets one response
    for (int t = 0; t < 4; t++)
      add_lines(t, 35'h810, 2, '{12, 13, 14, 15, 16});
    traffic_on = 1;
    for (int i = 0; i < 6; i++) begin
      apb_write(REG_ECC_INJECT, 32'h1 << (i % 7));
      wait_command_done();
      cycles(100);
    end
    traffic_on = 0;
    wait_core_idle();
    drain_faults(seen);
    if (seen.size() != 0)
      report_error($sformatf("single-bit errors under traffic logged %0d faults, first %s", seen.size(), fault_text(seen[0])));
    finish_test();
  endtask

  // memory BIST

  bit     bist_window = 0;
  longint bist_ready_cycle = 0;

  always @(posedge clk)
    if (bist_window && (core_req_ready || l2_fill_ready))
      bist_ready_cycle = current_cycle();

  // stuck cells that +stuckN=INSTANCE:ADDRESS:BIT:VALUE plants in the macro models
  typedef struct {
    int macro;
    int address;
    int value;
  } stuck_cell_t;

  stuck_cell_t stuck_cells[$];

  // BIST numbers the data macros 2w+h and the tag macros 8+w. The plusargs write an index [i] as _i.
  function automatic string macro_path(int m);
    if (m < 8)
      return $sformatf("dcu_tb.dut.u_core.u_data_array.g_bank_%0d.u_ram.u_macro", m);
    return $sformatf("dcu_tb.dut.u_core.u_tag_array.g_way_%0d.u_ram.u_macro", m - 8);
  endfunction

  function automatic int decimal(string text);
    if (text.len() == 0)
      return -1;
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9")
        return -1;
    return text.atoi();
  endfunction

  function automatic void read_stuck_cells();
    stuck_cells.delete();
    for (int n = 0; n < 8; n++) begin
      string text;
      string field[$];
      int    start = 0;
      int    planted = 0;
      if (!$value$plusargs($sformatf("stuck%0d=%%s", n), text))
        continue;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ":") begin
          field.push_back(text.substr(start, i - 1));
          start = i + 1;
        end
      if (field.size() != 4 || field[0].len() == 0 || decimal(field[1]) < 0 || decimal(field[2]) < 0
          || decimal(field[3]) < 0 || decimal(field[3]) > 1) begin
        report_error($sformatf("+stuck%0d=%s is not INSTANCE:ADDRESS:BIT:VALUE", n, text));
        continue;
      end
      for (int m = 0; m < 12; m++) begin
        string path = macro_path(m);
        string target = field[0];
        if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target
            && (path.len() == target.len() || path[path.len() - target.len() - 1] == ".")) begin
          stuck_cells.push_back('{macro: m, address: decimal(field[1]), value: decimal(field[3])});
          planted++;
        end
      end
      if (planted == 0)
        report_error($sformatf("+stuck%0d=%s names no macro of the cache", n, text));
    end
  endfunction

  // a cell stuck at 1 fails first in up r0 w1 and one stuck at 0 in up r1 w0, so the first
  // failure is the lowest address stuck at 1, else the lowest stuck at 0.
  function automatic bit [8:0] expected_bist_address(int m);
    int first[2] = '{-1, -1};
    foreach (stuck_cells[i])
      if (stuck_cells[i].macro == m && (first[stuck_cells[i].value] < 0 || stuck_cells[i].address < first[stuck_cells[i].value]))
        first[stuck_cells[i].value] = stuck_cells[i].address;
    if (first[1] >= 0)
      return {1'b1, 8'(first[1])};
    if (first[0] >= 0)
      return {1'b1, 8'(first[0])};
    return 0;
  endfunction

  task automatic check_bist_results(bit [31:0] status, string label);
    bit [11:0] fail;
    bit [31:0] expected;
    bit [31:0] value;
    for (int m = 0; m < 12; m++)
      fail[m] = expected_bist_address(m) >> 8;
    expected = {4'b0, fail, 13'b0, fail == 0, 2'b10};
    if (status != expected)
      report_error($sformatf("%s: BIST_STATUS 0x%08h, expected 0x%08h (done, pass %0d, failing macros 0x%03h)", label, status,
                             expected, fail == 0, fail));
    for (int m = 0; m < 12; m++) begin
      apb_read(REG_BIST_ADDR + 12'(4 * m), value);
      if (value != 32'(expected_bist_address(m)))
        report_error($sformatf("%s: BIST_ADDR%0d reads 0x%03h, expected 0x%03h", label, m, value, expected_bist_address(m)));
    end
  endtask

  task automatic expect_bist_cleared(string label);
    expect_register(REG_BIST_STATUS, '1, 0, {label, ": BIST_STATUS"});
    for (int m = 0; m < 12; m++)
      expect_register(REG_BIST_ADDR + 12'(4 * m), '1, 0, $sformatf("%s: BIST_ADDR%0d", label, m));
  endtask

  // every thread disabled, a flush, then a BIST run that must report its expected results
  task automatic passing_bist(string label, bit [31:0] asids);
    bit [31:0] status;
    quiesce();
    configure(4'h0, asids);
    command(REG_FLUSH, 1);
    command(REG_BIST_START, 1);
    apb_read(REG_BIST_STATUS, status);
    check_bist_results(status, label);
    configure(4'hf, asids);
  endtask

  task automatic test_bist(bit planted);
    bit [31:0] status;
    longint    first_busy = 0;
    longint    bist_cycles;
    int        reads[$];
    bit [63:0] probes[$];
    watchdog_cycles = 40000;
    read_stuck_cells();
    if (planted && stuck_cells.size() == 0)
      report_error("no stuck cell planted: bistfault needs +stuckN=INSTANCE:ADDRESS:BIT:VALUE");
    if (!planted && stuck_cells.size() != 0)
      report_error("stuck cells planted in the bist run, which expects a pass");

    // the traffic below uses sets 1, 2, 3 and 50 and the probes every third set
    foreach (stuck_cells[i]) begin
      int set = stuck_cells[i].macro >= 8 ? stuck_cells[i].address : stuck_cells[i].address / 2;
      if (set <= 3 || set == 50 || set % 3 == 0)
        report_error($sformatf("a stuck cell of macro %0d is in set %0d, which the bist run uses", stuck_cells[i].macro, set));
    end
    if (error_count > 0)
      return;
    start_run(4'hf, 32'h0a0a_0a0a);
    no_stalls();

    // refused with traffic and enabled threads
    for (int t = 0; t < 4; t++)
      add_lines(t, 35'h900, 3, '{1, 2, 3, 50});
    traffic_on = 1;
    cycles(100);
    apb_write_refused(REG_BIST_START, 1, "threads enabled and traffic running");
    traffic_on = 0;
    wait_core_idle();

    // refused until a flush completes with every thread disabled
    configure(4'h0, 32'h0a0a_0a0a);
    apb_write_refused(REG_BIST_START, 1, "no flush since the threads ran");
    command(REG_FLUSH, 1);
    quiesce();
    void'(compare_memory("flush before BIST"));
    configure(4'h1, 32'h0a0a_0a0a);
    configure(4'h0, 32'h0a0a_0a0a);
    apb_write_refused(REG_BIST_START, 1, "a thread was enabled after the flush");
    command(REG_FLUSH, 1);
    expect_register(REG_STATUS, 1 << STATUS_FLUSHED, 1 << STATUS_FLUSHED, "STATUS.flushed before BIST");

    // DR-7: the run, with a request and snoops waiting on it
    note("BIST start");
    apb_write(REG_BIST_START, 1);
    bist_cycles = current_cycle();
    load(0, line_address(35'h900, 1));
    apb_write_refused(REG_BIST_START, 1, "BIST running");
    // Busy falls up to two pclk cycles before done rises, because the results cross
    // with the command's completion, so the run ends at the first read with done.
    for (int i = 0; i < 800; i++) begin
      apb_read(REG_BIST_STATUS, status);
      if (!status[0]) begin
        if ((first_busy != 0 && status[1]) || (first_busy == 0 && i >= 20))
          break;
      end else if (!bist_window) begin
        expect_register(REG_STATUS, 1 << STATUS_BIST_BUSY, 1 << STATUS_BIST_BUSY, "STATUS shows BIST busy");
        bist_window = 1;
        first_busy = current_cycle();
        bist_ready_cycle = 0;
        l2.snoop(asid_line(8'h0a, line_address(35'h900, 2)));
        l2.snoop(asid_line(8'h0a, line_address(35'h901, 3)));
      end else if (bist_ready_cycle > first_busy && bist_ready_cycle < current_cycle() - 40)
        report_error($sformatf("core_req_ready or l2_fill_ready high in cycle %0d while BIST was busy", bist_ready_cycle));
    end
    bist_window = 0;
    bist_cycles = current_cycle() - bist_cycles;
    if (first_busy == 0)
      report_error("BIST_STATUS never showed busy");
    if (!status[1])
      report_error("BIST not done after 800 reads");
    check_bist_results(status, "first read of BIST_STATUS with done");
    foreach (l2.snoop_log[i])
      if (l2.snoop_log[i].hit)
        report_error("a snoop during BIST answered hit");
    if (l2.snoop_log.size() != 2)
      report_error($sformatf("%0d snoop responses during BIST, expected 2", l2.snoop_log.size()));
    expect_register(REG_STATUS, 1 << STATUS_FLUSHED, 0, "STATUS.flushed after BIST");
    wait_core_idle();
    $display("memory BIST took about %0d cycles", bist_cycles);

    // every line invalid afterwards: all-zero tags of ASID 0 and the lines cached before
    note("BIST done");
    configure(4'hf, 32'h0a0a_0000);
    for (int set = 0; set < 128; set += 3)
      probes.push_back(line_address(35'h0, set));
    foreach (probes[i]) begin
      reads.push_back(l2.reads_of(asid_line(8'h00, probes[i])));
      load(i % 2, probes[i] + 64'(8 * (i % 8)));
    end
    wait_core_idle();
    foreach (probes[i])
      expect_reads(asid_line(8'h00, probes[i]), reads[i] + 1, "first access after BIST");
    reads.delete();
    for (int i = 0; i < pool[2].size(); i++)
      reads.push_back(l2.reads_of(line_of(2, pool[2][i])));
    for (int i = 0; i < pool[2].size(); i++)
      load(2, pool[2][i]);
    wait_core_idle();
    for (int i = 0; i < pool[2].size(); i++)
      expect_reads(line_of(2, pool[2][i]), reads[i] + 1, "line cached before BIST");

    // BIST_START clears the results, the second run captures them again and a clk reset clears them
    note("second BIST");
    quiesce();
    configure(4'h0, 32'h0a0a_0000);
    command(REG_FLUSH, 1);
    apb_write(REG_BIST_START, 1);
    expect_register(REG_BIST_STATUS, 32'hffff_fffe, 0, "BIST_STATUS after a second BIST_START");
    for (int m = 0; m < 12; m++)
      expect_register(REG_BIST_ADDR + 12'(4 * m), '1, 0, $sformatf("BIST_ADDR%0d after a second BIST_START", m));
    wait_command_done();
    apb_read(REG_BIST_STATUS, status);
    check_bist_results(status, "second BIST");
    @(posedge clk);
    #0.2;
    rst_n = 0;
    cycles(6);
    #0.2;
    rst_n = 1;
    wait_synced();
    expect_bist_cleared("clk reset after BIST");
    configure(4'hf, 32'h0a0a_0000);
    finish_test();
  endtask

  // throughput figures

  task automatic test_throughput();
    bit [63:0] lines[$];
    longint    start;
    int        load_hits;
    int        store_hits;
    int        mixed_hits;

    int        latency;
    int        hit_under_miss;
    longint    misses;

    watchdog_cycles = 30000;
    start_run(4'hf, 32'h0c0c_0c0c);
    no_stalls();
    l2.grant_shared = 2;
    l2.grant_unique = 2;

    // warm lines, one group per thread
    for (int i = 0; i < 32; i++) begin
      lines.push_back(line_address(35'ha00 + 35'(i), 4 * i));
      store(i % 4, lines[i], random64());
    end
    wait_core_idle();

    // latency of one load hit into an empty response queue
    cycles(10);
    load(1, lines[1] + 8);
    wait_core_idle();
    latency = core.last_latency;

    // load hits, every cycle
    for (int i = 0; i < 1300; i++)
      load(i % 4, lines[4 * random_below(8) + i % 4] + 64'(8 * random_below(8)));
    cycles(100);
    start = core.accepted_count;
    cycles(1000);
    load_hits = int'(core.accepted_count - start);
    wait_core_idle();

    // store hits
    for (int i = 0; i < 700; i++)
      store(i % 4, lines[4 * random_below(8) + i % 4] + 64'(8 * random_below(8)), random64());
    cycles(100);
    start = core.accepted_count;
    cycles(1000);
    store_hits = int'(core.accepted_count - start);
    wait_core_idle();

    // alternating stores and loads use every array slot, two for each store and one for each load

    for (int i = 0; i < 1400; i++)
      if (i % 2 == 0)
        store(0, lines[4 * random_below(8)] + 64'(8 * random_below(8)), random64());
      else
        load(0, lines[4 * random_below(8)] + 64'(8 * random_below(8)));
    cycles(100);
    start = core.accepted_count;
    cycles(1000);
    mixed_hits = int'(core.accepted_count - start);
    wait_core_idle();

    // DR-10: fills beside a stream of stores
    l2.fill_latency_min = 2;
    l2.fill_latency_max = 2;
    l2.fill_cycles_max = 0;
    for (int i = 0; i < 200; i++)
      store(0, lines[4 * (i % 8)] + 64'(8 * (i % 8)), random64());
    for (int i = 0; i < 16; i++)
      load(1, line_address(35'ha40 + 35'(i), 4 * i + 1));
    wait_core_idle();

    // hits of three threads while the fourth always has one miss outstanding
    l2.fill_latency_min = 20;
    l2.fill_latency_max = 20;
    for (int i = 0; i < 1800; i++)
      load(1 + i % 3, lines[4 * random_below(8) + 1 + i % 3] + 64'(8 * random_below(8)));
    fork
      for (int i = 0; i < 120; i++) begin
        load(0, line_address(35'ha80 + 35'(i), i % 128) + 64'(8 * (i % 8)));
        @(posedge clk);
        while (core.queue[0].size() > 0 || core.reference.outstanding(0) > 0)
          @(posedge clk);
      end
      begin
        cycles(100);
        start = core.accepted_count;
        misses = l2.reads_accepted;
        cycles(1000);
        hit_under_miss = int'(core.accepted_count - start - (l2.reads_accepted - misses));
        if (core.queue[1].size() == 0 || l2.reads_accepted - misses < 10)
          report_error("the hit-under-miss window ran out of hits or misses");
      end
    join
    wait_core_idle();

    $display("FIGURE load_hits_per_kcycle %0d", load_hits);
    $display("FIGURE store_hits_per_kcycle %0d", store_hits);
    $display("FIGURE load_hit_latency_cycles %0d", latency);
    $display("FIGURE fill_cycles %0d", l2.fill_cycles_max);
    $display("FIGURE hit_under_miss_per_kcycle %0d", hit_under_miss);
    if (load_hits < 1000)
      report_error($sformatf("%0d load hits in 1000 cycles, expected one every cycle", load_hits));
    if (store_hits < 500)
      report_error($sformatf("%0d store hits in 1000 cycles, expected one every two cycles", store_hits));
    if (mixed_hits < 666)
      report_error($sformatf("%0d hits in 1000 cycles of alternating stores and loads, expected 666 (every array slot used)", mixed_hits));

    if (latency > 4)
      report_error($sformatf("load hit raised core_resp_valid %0d edges after acceptance, expected 4", latency));
    if (l2.fill_cycles_max != 4)
      report_error($sformatf("a fill took %0d cycles, expected 4", l2.fill_cycles_max));
    finish_test();
  endtask

  // power workload: every thread stores and loads complementing data over twice the cache

  task automatic test_workload();
    bit [63:0] region[4][$];
    int        visit[4];
    longint    start;
    watchdog_cycles = 24000;
    start_run(4'hf, 32'h0d0c_0b0a);
    no_stalls();
    l2.fill_latency_min = 2;
    l2.fill_latency_max = 2;
    l2.grant_unique = 2;
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 256; i++)
        region[t].push_back(line_address(35'hb00 + 35'(t * 64 + i / 128), (i + 32 * t) % 128));
      visit[t] = 0;
    end
    start = current_cycle();
    while (current_cycle() - start < 10500) begin
      for (int t = 0; t < 4; t++)
        if (core.queue[t].size() < 4) begin
          bit [63:0] line = region[t][visit[t] % 256];
          int        word = (visit[t] / 256) % 4;
          bit [63:0] pattern = ((visit[t] / 1024) % 2 == 1) ? 64'haaaa_aaaa_aaaa_aaaa : 64'h5555_5555_5555_5555;
          store(t, line + 64'(8 * word), pattern);
          store(t, line + 64'(8 * word + 32), ~pattern);
          load(t, line + 64'(8 * word));
          cap_load(t, line + 64'(8 * word + 32));
          visit[t]++;
        end
      @(negedge clk);
    end
    wait_core_idle();
    finish_test();
    $display("FIGURE cycles %0d", current_cycle() - run_start_cycle);
    if (current_cycle() - run_start_cycle >= 20000)
      report_error($sformatf("workload took %0d cycles, the limit is 20000", current_cycle() - run_start_cycle));
  endtask

  // random traffic

  task automatic test_random();
    bit [31:0]    overflow;
    fault_entry_t seen[$];
    int           faults;
    watchdog_cycles = 40000;
    start_run(4'hf, 32'h3322_1111);

    // threads 0 and 1 share a space, and 2 and 3 use the same addresses in two others
    for (int t = 0; t < 4; t++) begin
      add_lines(t, 35'h1000, 6, '{5, 6, 77});
      add_lines(t, 35'h1100, 1, '{0, 9, 18, 27, 36, 45, 54, 63, 72, 81, 90, 99, 108, 117, 126});
      add_lines(t, 35'h7_ffff_fff0, 2, '{127, 5});
    end
    poison(asid_line(8'h11, line_address(35'h1200, 6)), 1);
    poison(asid_line(8'h22, line_address(35'h1200, 77)), 1);
    for (int t = 0; t < 4; t++) begin
      pool[t].push_back(line_address(35'h1200, 6));
      pool[t].push_back(line_address(35'h1200, 77));
    end

    set_stalls(75);
    core.idle_percent = 10;
    l2.fill_gap_percent = 20;
    l2.fill_latency_min = 3;
    l2.fill_latency_max = 40;
    l2.max_stall = 16;
    l2.snoop_permille = 15;
    traffic_fault_percent = 6;
    traffic_depth = 3;
    traffic_on = 1;
    cycles(9000);

    // a flush beside the traffic
    command(REG_FLUSH, 1);
    cycles(1500);

    // a few hot lines with short fills, so that stores and loads of all threads meet in the pipeline
    note("dense traffic");
    for (int t = 0; t < 4; t++) begin
      pool[t].delete();
      add_lines(t, 35'h1300, 1, '{20, 21, 22, 23});
    end
    l2.snoop_permille = 4;
    set_stalls(90);

    core.idle_percent = 0;
    l2.fill_gap_percent = 0;
    l2.fill_latency_min = 2;
    l2.fill_latency_max = 8;
    traffic_store_percent = 50;
    traffic_depth = 4;
    cycles(3000);
    traffic_on = 0;
    wait_core_idle();


    // every fault reached the log or its overflow count
    faults = core.reference.faults.size();
    apb_settle();
    apb_read(REG_FAULT_OVERFLOW, overflow);
    drain_faults(seen);
    foreach (seen[i])
      if (!core.reference.take_fault(seen[i]))
        report_error($sformatf("fault log entry %s matches no faulting response", fault_text(seen[i])));
    if (8'(seen.size() + overflow[7:0]) != 8'(faults))
      report_error($sformatf("%0d faults answered, fault log shows %0d entries and %0d lost", faults, seen.size(), overflow[7:0]));
    if (faults < 20)
      report_error($sformatf("only %0d faults in the random run", faults));
    finish_test();
  endtask

  // directed sequences of the protocol models' cases
  `include "dcu_directed.svh"

  function automatic bit known_test(string name);
    case (name)
      "smoke", "random", "tagrules", "hazards", "misses", "snoops", "resets", "retire", "ecc", "bist",
      "bistfault", "throughput", "workload":
        return 1;
      default:
        return directed_test(name);
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    #1;
    if (!known_test(test_name)) begin
      report_error($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // One process for each test, which keeps every compiled coroutine small. The
  // directed sequences of the protocol models' cases run after the test of their
  // subject, because sign-off takes at most twelve runs.
  initial begin
    #1;
    if (test_name == "smoke") begin
      test_smoke();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "tagrules") begin
      test_tagrules();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "hazards") begin
      test_hazards();
      run_directed("t_order");
      run_directed("t_fill");
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "misses") begin
      test_misses();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "snoops") begin
      test_snoops();
      run_directed("t_snoop");
      run_directed("t_writeback");
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "retire") begin
      test_retire();
      run_directed("t_retire");
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "ecc") begin
      test_ecc();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "bist") begin
      test_bist(0);
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "bistfault") begin
      test_bist(1);
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "throughput") begin
      test_throughput();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #1;
    if (directed_test(test_name)) begin
      run_directed(test_name);
      finish_run();
    end
  end

endmodule
