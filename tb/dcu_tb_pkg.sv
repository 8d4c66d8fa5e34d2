package dcu_tb_pkg;

  // operations
  localparam bit [1:0] OP_LOAD      = 2'd0;
  localparam bit [1:0] OP_STORE     = 2'd1;
  localparam bit [1:0] OP_CAP_LOAD  = 2'd2;
  localparam bit [1:0] OP_CAP_STORE = 2'd3;

  // permission bits
  localparam int PERM_LOAD      = 0;
  localparam int PERM_STORE     = 1;
  localparam int PERM_LOAD_CAP  = 2;
  localparam int PERM_STORE_CAP = 3;
  localparam int PERM_VALID     = 15;
  localparam bit [15:0] PERMS_ALL = 16'h800f;

  // fault codes
  localparam int FAULT_NONE     = 0;
  localparam int FAULT_DISABLED = 1;
  localparam int FAULT_UNTAGGED = 2;
  localparam int FAULT_PERM     = 3;
  localparam int FAULT_ALIGN    = 4;
  localparam int FAULT_CANON    = 5;
  localparam int FAULT_BOUNDS   = 6;
  localparam int FAULT_BUS      = 7;
  localparam int FAULT_ECC      = 8;
  localparam int FAULT_DROPPED  = 9;

  // l2 operations and granted states
  localparam bit [1:0] L2_READ_SHARED = 2'd0;
  localparam bit [1:0] L2_READ_UNIQUE = 2'd1;
  localparam bit [1:0] L2_WRITEBACK   = 2'd2;
  localparam bit [1:0] STATE_S = 2'd1;
  localparam bit [1:0] STATE_E = 2'd2;
  localparam bit [1:0] STATE_M = 2'd3;

  // registers
  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_THREAD_EN      = 12'h004;
  localparam bit [11:0] REG_THREAD_ASID    = 12'h008;
  localparam bit [11:0] REG_STATUS         = 12'h00c;
  localparam bit [11:0] REG_RETIRE         = 12'h010;
  localparam bit [11:0] REG_FLUSH          = 12'h014;
  localparam bit [11:0] REG_COMMAND_DONE   = 12'h018;
  localparam bit [11:0] REG_FAULT_INFO     = 12'h020;
  localparam bit [11:0] REG_FAULT_ADDR     = 12'h024;
  localparam bit [11:0] REG_FAULT_POP      = 12'h028;
  localparam bit [11:0] REG_FAULT_OVERFLOW = 12'h02c;
  localparam bit [11:0] REG_COUNTERS       = 12'h030;
  localparam bit [11:0] REG_ECC_INJECT     = 12'h040;
  localparam bit [11:0] REG_BIST_START     = 12'h050;
  localparam bit [11:0] REG_BIST_STATUS    = 12'h054;
  localparam bit [11:0] REG_BIST_ADDR      = 12'h060;
  localparam bit [31:0] ID_VALUE = 32'h4443_5531;

  localparam int STATUS_SYNCED    = 0;
  localparam int STATUS_BUSY      = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_ARMED     = 3;
  localparam int STATUS_FLUSHED   = 4;

  typedef struct packed {
    bit [1:0]  thread;
    bit [1:0]  op;
    bit [1:0]  size;
    bit [63:0] cursor;
    bit [63:0] base;
    bit [63:0] top;
    bit [15:0] perms;
    bit [63:0] offset;
    bit [63:0] wdata;
    bit        wtag;
  } request_t;

  typedef struct packed {
    bit [1:0]  thread;
    bit [1:0]  op;
    bit [3:0]  code;
    bit [47:0] address;
  } fault_entry_t;

  // run state shared by every part of the bench
  real clock_period_ns = 1.176;
  int error_count = 0;
  int error_limit = 12;

  // rising edges come at n + 0.5 periods and falling edges at n, so the offset keeps both clear of rounding

  function automatic longint current_cycle();
    return longint'($floor($realtime / clock_period_ns + 0.25));
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR cycle %0d (%0.3f ns): %s", current_cycle(), $realtime, message);
  endfunction

  // xorshift64* so that every simulator draws the same sequence
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic bit [31:0] random32();
    bit [63:0] value = random64();
    return value[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // memory keys and initial contents
  function automatic bit [63:0] mix64(bit [63:0] value);
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  function automatic bit [52:0] word_key(bit [7:0] asid, bit [47:0] address);
    return {asid, address[47:3]};
  endfunction

  function automatic bit [49:0] line_key(bit [7:0] asid, bit [41:0] line);
    return {asid, line};
  endfunction

  function automatic bit [52:0] line_word_key(bit [49:0] line, int word);
    return {line, 3'(word)};
  endfunction

  function automatic bit [63:0] initial_data(bit [52:0] key);
    return mix64({11'h2c5, key} + 64'h632b_e59b_d9b4_e019);
  endfunction

  function automatic bit initial_tag(bit [52:0] key);
    bit [63:0] value = mix64({11'h4d1, key});
    return value[5:4] == 2'b11;
  endfunction

  function automatic bit [63:0] canonical(bit [47:0] address);
    return {{16{address[47]}}, address};
  endfunction

  function automatic int access_bytes(bit [1:0] op, bit [1:0] size);
    return op[1] ? 8 : (1 << size);
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_LOAD:      return "load";
      OP_STORE:     return "store";
      OP_CAP_LOAD:  return "capability load";
      default:      return "capability store";
    endcase
  endfunction

endpackage
