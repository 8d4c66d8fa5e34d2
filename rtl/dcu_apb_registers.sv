module dcu_apb_registers (
  input  logic        pclk,
  input  logic        prst_sync_n,
  input  logic        pclk_hold,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [3:0]  thread_enable,
  output logic [31:0] thread_asid,
  output logic        config_written,
  input  logic        synced,

  output logic        command_write,
  output logic [1:0]  command_op,
  output logic [7:0]  command_asid,
  output logic [6:0]  command_mask,
  input  logic        command_busy,
  input  logic        command_complete,
  input  logic [1:0]  command_op_sent,

  output logic        fault_pop,
  input  logic        head_valid,
  input  logic [1:0]  head_thread,
  input  logic [1:0]  head_op,
  input  logic [3:0]  head_code,
  input  logic [47:0] head_address,
  input  logic [7:0]  overflow,
  input  logic [31:0] counters,

  output logic        bist_start,
  output logic        bist_finished,
  input  logic        bist_pending,
  input  logic        bist_capture,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic [95:0] bist_fail_address
);

  localparam logic [1:0] OP_RETIRE = 2'd0;
  localparam logic [1:0] OP_FLUSH = 2'd1;
  localparam logic [1:0] OP_BIST = 2'd2;
  localparam logic [1:0] OP_INJECT = 2'd3;

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] THREAD_EN = 10'h001;
  localparam logic [9:0] THREAD_ASID = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] RETIRE = 10'h004;
  localparam logic [9:0] FLUSH = 10'h005;
  localparam logic [9:0] COMMAND_DONE = 10'h006;
  localparam logic [9:0] FAULT_INFO = 10'h008;
  localparam logic [9:0] FAULT_ADDR = 10'h009;
  localparam logic [9:0] FAULT_POP = 10'h00a;
  localparam logic [9:0] FAULT_OVERFLOW = 10'h00b;
  localparam logic [9:0] COUNTERS = 10'h00c;
  localparam logic [9:0] ECC_INJECT = 10'h010;
  localparam logic [9:0] BIST_START = 10'h014;
  localparam logic [9:0] BIST_STATUS = 10'h015;
  localparam logic [9:0] BIST_ADDR0 = 10'h018;
  localparam logic [9:0] BIST_ADDR11 = 10'h023;

  localparam logic [31:0] ID_VALUE = 32'h44435531;

  logic [9:0]  word;
  logic        access;
  logic        write;
  logic        mapped;
  logic        command;
  logic        refused;
  logic        error;
  logic        busy;
  logic        asid_in_use;
  logic        flushed;
  logic        enabled_during_flush;
  logic        command_done;
  logic        injection_armed;
  logic        pass;
  logic [3:0]  bist_index;
  logic [31:0] read_value;
  logic [31:0] bist_address_register [12];

  assign word = apb_paddr[11:2];
  assign access = apb_psel & apb_penable;
  assign write = access & apb_pwrite & !error;

  // address decode
  always_comb begin
    case (word)
      ID,
      THREAD_EN,
      THREAD_ASID,
      STATUS,
      RETIRE,
      FLUSH,
      COMMAND_DONE,
      FAULT_INFO,
      FAULT_ADDR,
      FAULT_POP,
      FAULT_OVERFLOW,
      COUNTERS,
      ECC_INJECT,
      BIST_START,
      BIST_STATUS:
        mapped = 1'b1;
      default:
        mapped = (word >= BIST_ADDR0) & (word <= BIST_ADDR11);
    endcase
  end

  assign command = (word == RETIRE) | (word == FLUSH) | (word == ECC_INJECT) | (word == BIST_START);

  // command refusal
  always_comb begin
    asid_in_use = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (thread_enable[t] & (thread_asid[8*t+:8] == apb_pwdata[7:0]))
        asid_in_use = 1'b1;
    end
  end

  assign busy = command_busy | bist_pending;

  always_comb begin
    refused = !synced | busy;
    if (word == RETIRE)
      refused = refused | asid_in_use;
    if (word == BIST_START)
      refused = refused | (thread_enable != '0) | !flushed;
  end

  // every access is refused while the pclk domain is in reset, because the
  // registers behind it cannot take a write.
  assign error = access & (!prst_sync_n | !mapped | (apb_pwrite & command & refused));

  assign apb_pready = 1'b1;
  assign apb_pslverr = error;

  // configuration
  always_ff @(posedge pclk) begin
    if (!prst_sync_n) begin
      thread_enable <= '0;
      thread_asid <= '0;
    end else if (write & (word == THREAD_EN)) begin
      thread_enable <= apb_pwdata[3:0];
    end else if (write & (word == THREAD_ASID)) begin
      thread_asid <= apb_pwdata;
    end
  end

  assign config_written = write & ((word == THREAD_EN) | (word == THREAD_ASID));

  // commands
  assign command_write = write & command;
  assign command_asid = apb_pwdata[7:0];
  assign command_mask = apb_pwdata[6:0];

  always_comb begin
    case (word)
      RETIRE:
        command_op = OP_RETIRE;
      FLUSH:
        command_op = OP_FLUSH;
      BIST_START:
        command_op = OP_BIST;
      default:
        command_op = OP_INJECT;
    endcase
  end

  assign bist_start = command_write & (word == BIST_START);
  assign bist_finished = command_complete & (command_op_sent == OP_BIST);
  assign injection_armed = command_busy & (command_op_sent == OP_INJECT);

  // a BIST command reports done only when its results are in pclk flops.
  always_ff @(posedge pclk) begin
    if (!prst_sync_n)
      command_done <= 1'b0;
    else if (command_write)
      command_done <= 1'b0;
    else if (command_complete & (command_op_sent != OP_BIST))
      command_done <= 1'b1;
    else if (bist_capture)
      command_done <= 1'b1;
  end

  // flushed stays low if any thread was enabled while the flush ran, because
  // lines refilled behind the walker would then survive it.
  always_ff @(posedge pclk) begin
    if (!prst_sync_n)
      enabled_during_flush <= 1'b0;
    else if (command_write & (word == FLUSH))
      enabled_during_flush <= thread_enable != '0;
    else if (thread_enable != '0)
      enabled_during_flush <= 1'b1;
  end

  always_ff @(posedge pclk) begin
    if (pclk_hold | (thread_enable != '0) | bist_start)
      flushed <= 1'b0;
    else if (command_complete & (command_op_sent == OP_FLUSH) & !enabled_during_flush)
      flushed <= 1'b1;
  end

  // fault log
  assign fault_pop = write & (word == FAULT_POP);

  // read data
  assign pass = bist_done & (bist_fail == '0);
  assign bist_index = 4'(word - BIST_ADDR0);

  for (genvar m = 0; m < 12; m++) begin : g_bist_address
    assign bist_address_register[m] = {23'b0, bist_fail[m], bist_fail_address[8*m+7:8*m]};
  end

  always_comb begin
    read_value = '0;
    case (word)
      ID:
        read_value = ID_VALUE;
      THREAD_EN:
        read_value = {28'b0, thread_enable};
      THREAD_ASID:
        read_value = thread_asid;
      STATUS:
        read_value = {27'b0, flushed, injection_armed, bist_busy, busy, synced};
      COMMAND_DONE:
        read_value = {31'b0, command_done};
      FAULT_INFO:
        if (head_valid)
          read_value = {1'b1, 1'b0, head_thread, head_op, head_code, 6'b0, head_address[47:32]};
      FAULT_ADDR:
        if (head_valid)
          read_value = head_address[31:0];
      FAULT_OVERFLOW:
        read_value = {24'b0, overflow};
      COUNTERS:
        read_value = counters;
      BIST_STATUS:
        read_value = {4'b0, bist_fail, 13'b0, pass, bist_done, bist_busy};
      default:
        if (mapped & (word >= BIST_ADDR0))
          read_value = bist_address_register[bist_index];
    endcase
  end

  assign apb_prdata = (access & !apb_pwrite & !error) ? read_value : '0;

endmodule
