module dcu_pipeline #(
  parameter int MISS_ENTRIES = 4,
  localparam int SLOTS = MISS_ENTRIES + 4,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int PAYLOAD_BITS = 121
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic [3:0]              cfg_thread_enable,
  input  logic [31:0]             cfg_thread_asid,

  input  logic                    head_valid,
  output logic                    head_take,
  input  logic [1:0]              head_thread,
  input  logic [1:0]              head_op,
  input  logic [1:0]              head_size,
  input  logic [63:0]             head_cursor,
  input  logic [63:0]             head_offset,
  input  logic [63:0]             head_base,
  input  logic [63:0]             head_top,
  input  logic [4:0]              head_perms,
  input  logic [63:0]             head_wdata,
  input  logic                    head_wtag,

  input  logic                    replay_valid,
  input  logic [SLOT_BITS-1:0]    replay_slot,
  input  logic [1:0]              replay_thread,
  input  logic [7:0]              replay_asid,
  input  logic [PAYLOAD_BITS-1:0] replay_payload,
  input  logic                    replay_error,

  output logic                    new_request,
  output logic                    new_store,
  output logic [6:0]              new_set,
  output logic [1:0]              new_chunk,
  output logic                    replay_request,
  output logic                    replay_store,
  output logic [6:0]              replay_set,
  output logic [1:0]              replay_chunk,
  input  logic                    new_grant,
  input  logic                    replay_grant,

  output logic                    store_in_read,
  output logic                    store_owned,
  output logic                    store_write,
  output logic [6:0]              store_set,
  output logic [1:0]              store_way,
  output logic [1:0]              store_chunk,
  output logic [63:0]             store_entry,
  output logic [127:0]            merge_base,
  output logic [15:0]             merge_mask,
  output logic [127:0]            merge_data,
  input  logic [127:0]            merged,

  output logic [42:0]             key,
  input  logic [255:0]            raw_entry,
  input  logic [3:0]              single_error,
  input  logic [3:0]              double_error,
  input  logic [3:0]              tag_match,
  output logic [3:0]              hit_way,
  input  logic [127:0]            chunk,
  input  logic                    replay_selected,
  output logic [6:0]              read_set,
  input  logic [7:0]              line_state,
  input  logic [2:0]              lru,
  input  logic                    slot_state_write,
  input  logic [6:0]              slot_state_set,
  input  logic [1:0]              slot_state_way,
  input  logic [1:0]              slot_state_value,

  output logic [41:0]             lookup_line,
  output logic [7:0]              lookup_asid,
  input  logic                    line_match,
  input  logic [2:0]              match_id,
  input  logic [3:0]              held_ways,
  input  logic                    free_valid,
  input  logic [2:0]              free_id,
  output logic                    allocate,
  output logic [1:0]              allocate_way,
  output logic                    allocate_unique,

  input  logic [3:0]              thread_busy,
  input  logic [SLOTS-1:0]        older_busy,
  output logic                    insert,
  output logic [1:0]              insert_thread,
  output logic [7:0]              insert_asid,
  output logic [PAYLOAD_BITS-1:0] insert_payload,
  output logic                    rewait,
  output logic                    complete,
  output logic [SLOT_BITS-1:0]    result_slot,
  output logic [1:0]              wait_kind,
  output logic [2:0]              wait_entry,

  input  logic                    correction_pending,
  input  logic                    entry_written,
  input  logic [6:0]              entry_written_set,
  output logic                    correction_schedule,
  output logic [6:0]              correction_set,
  output logic [1:0]              correction_way,
  output logic [51:0]             correction_data,

  output logic                    state_write,
  output logic                    state_touch,
  output logic [6:0]              state_set,
  output logic [1:0]              state_way,
  output logic [1:0]              state_value,

  output logic                    response_write,
  output logic [1:0]              response_thread,
  output logic [63:0]             response_data,
  output logic                    response_tag,
  output logic                    response_fault,
  output logic [3:0]              response_code,

  output logic                    log_valid,
  output logic [1:0]              log_thread,
  output logic [1:0]              log_op,
  output logic [3:0]              log_code,
  output logic [47:0]             log_address,

  input  logic [6:0]              inject_mask,

  input  logic [7:0]              space_asid,
  input  logic                    space_all,
  output logic                    space_busy
);

  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] SHARED = 2'd1;
  localparam logic [1:0] EXCLUSIVE = 2'd2;
  localparam logic [1:0] MODIFIED = 2'd3;

  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_ENTRY = 2'd1;
  localparam logic [1:0] WAIT_ANY = 2'd2;
  localparam logic [1:0] WAIT_CORRECTION = 2'd3;

  localparam logic [3:0] UNCORRECTABLE = 4'd8;

  function automatic logic [1:0] first(input logic [3:0] ways);
    logic [1:0] result;
    result = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (ways[w]) begin
        result = 2'(w);
      end
    end
    return result;
  endfunction

  // a stage
  logic        a_valid;
  logic [1:0]  a_thread;
  logic [1:0]  a_op;
  logic [1:0]  a_size;
  logic [63:0] a_cursor;
  logic [63:0] a_offset;
  logic [63:0] a_base;
  logic [63:0] a_top;
  logic [4:0]  a_perms;
  logic [63:0] a_wdata;
  logic        a_wtag;
  logic        a_clock;
  logic [8:0]  a_index;
  logic [47:0] a_address;
  logic [4:0]  t_bounds;

  assign head_take = head_valid && (!a_valid || new_grant);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= head_take || (a_valid && !new_grant);
    end
  end

  dcu_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_thread <= head_thread;
    a_op <= head_op;
    a_size <= head_size;
    a_cursor <= head_cursor;
    a_offset <= head_offset;
    a_base <= head_base;
    a_top <= head_top;
    a_perms <= head_perms;
    a_wdata <= head_wdata;
    a_wtag <= head_wtag;
  end

  // the short index add alone drives the macro addresses, ahead of the
  // full address add.
  assign a_index = 9'((a_cursor[12:0] + a_offset[12:0]) >> 4);
  assign new_request = a_valid;
  assign new_store = a_op[0];
  assign new_set = a_index[8:2];
  assign new_chunk = a_index[1:0];

  dcu_bounds u_bounds (
    .clk     (clk),
    .load    (new_grant),
    .cursor  (a_cursor),
    .offset  (a_offset),
    .base    (a_base),
    .top     (a_top),
    .op      (a_op),
    .size    (a_size),
    .perms   ({a_perms[4], a_perms[1:0]}),
    .address (a_address),
    .fault   (t_bounds)
  );

  // replay head
  logic [1:0]  r_op;
  logic [1:0]  r_size;
  logic [47:0] r_address;
  logic [63:0] r_wdata;
  logic        r_wtag;
  logic        r_load_cap;
  logic [2:0]  r_fault;

  assign {r_op, r_size, r_address, r_wdata, r_wtag, r_load_cap, r_fault} = replay_payload;
  assign replay_request = replay_valid;
  assign replay_store = r_op[0];
  assign replay_set = r_address[12:6];
  assign replay_chunk = r_address[5:4];

  // line state is read in A for whichever request the arbiter picks, and
  // the writes of the same edge are forwarded into the T copy
  logic [7:0] state_read;
  logic [7:0] state_forwarded;

  assign read_set = replay_selected ? replay_set : new_set;

  always_comb begin
    state_forwarded = line_state;
    for (int w = 0; w < 4; w++) begin
      if (state_write && state_set == read_set && state_way == 2'(w)) begin
        state_forwarded[2*w+:2] = state_value;
      end
      if (slot_state_write && slot_state_set == read_set && slot_state_way == 2'(w)) begin
        state_forwarded[2*w+:2] = slot_state_value;
      end
    end
  end

  // t stage
  logic                 t_valid;
  logic                 t_replay;
  logic [SLOT_BITS-1:0] t_slot;
  logic [1:0]           t_thread;
  logic [1:0]           t_op;
  logic [1:0]           t_size;
  logic [7:0]           t_asid;
  logic [47:0]          t_address;
  logic [63:0]          t_wdata;
  logic                 t_wtag;
  logic                 t_load_cap;
  logic [2:0]           t_fault;
  logic                 t_error;
  logic [2:0]           t_lru;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= new_grant || replay_grant;
    end
  end

  always_ff @(posedge clk) begin
    t_replay <= replay_grant;
    t_slot <= replay_slot;
    state_read <= state_forwarded;
    t_lru <= lru;
    if (replay_grant) begin
      t_thread <= replay_thread;
      t_op <= r_op;
      t_size <= r_size;
      t_asid <= replay_asid;
      t_address <= r_address;
      t_wdata <= r_wdata;
      t_wtag <= r_wtag;
      t_load_cap <= r_load_cap;
      t_fault <= r_fault;
      t_error <= replay_error;
    end else begin
      t_thread <= a_thread;
      t_op <= a_op;
      t_size <= a_size;
      t_asid <= cfg_thread_asid[8*a_thread+:8];
      t_address <= a_address;
      t_wdata <= a_wdata;
      t_wtag <= a_wtag && a_perms[3];
      t_load_cap <= a_perms[2];
      t_fault <= cfg_thread_enable[a_thread] ? 3'd0 : 3'd1;
      t_error <= 1'b0;
    end
  end

  logic [6:0]   t_set;
  logic [1:0]   t_chunk;
  logic [3:0]   t_valid_ways;
  logic [3:0]   t_hit;
  logic [1:0]   t_hit_state;
  logic [51:0]  t_hit_entry;
  logic [3:0]   t_double;
  logic [3:0]   t_single;
  logic [3:0]   t_error_ways;
  logic [1:0]   t_error_way;
  logic [58:0]  t_error_entry;
  logic [3:0]   t_bytes;
  logic [7:0]   t_mask;
  logic [63:0]  t_store_word;
  logic         t_bypass_tag;
  logic [4:0]   t_new_faults;
  logic         t_overwritten;

  // m stage registers used by the bypass compare
  logic         m_valid;
  logic [1:0]   m_op;
  logic [47:0]  m_address;
  logic [1:0]   m_hit_way;

  assign t_set = t_address[12:6];
  assign t_chunk = t_address[5:4];
  assign key = {t_asid, t_address[47:13]};

  // hit, entry and errors of the four ways
  always_comb begin
    t_hit_state = INVALID;
    t_hit_entry = '0;
    for (int w = 0; w < 4; w++) begin
      t_valid_ways[w] = state_read[2*w+:2] != INVALID;
      t_hit[w] = t_valid && tag_match[w] && t_valid_ways[w];
      t_double[w] = t_valid && double_error[w] && t_valid_ways[w];
      t_single[w] = t_valid && single_error[w] && t_valid_ways[w];
      t_hit_state = t_hit_state | (state_read[2*w+:2] & {2{t_hit[w]}});
      t_hit_entry = t_hit_entry | (raw_entry[64*w+:52] & {52{t_hit[w]}});
    end
  end

  assign hit_way = t_hit;
  assign t_error_ways = t_double != 4'd0 ? t_double : t_single;
  assign t_error_way = first(t_error_ways);
  assign t_error_entry = raw_entry[64*t_error_way+:59];

  // the store in M writes at the end of this cycle, after this request read
  // the macros, so M takes its entry and chunk from the W register.
  assign t_bypass_tag = store_owned && m_address[12:6] == t_set && t_hit[m_hit_way];

  // store data in its byte lanes
  assign t_bytes = t_op[1] ? 4'd8 : 4'(1 << t_size);
  assign t_mask = 8'((16'(1) << t_bytes) - 16'd1) << t_address[2:0];
  assign t_store_word = t_wdata << {t_address[2:0], 3'b000};
  assign t_new_faults = (t_valid && !t_replay) ? t_bounds : 5'd0;
  assign t_overwritten = entry_written && entry_written_set == t_set;

  // m stage
  logic                 m_replay;
  logic [SLOT_BITS-1:0] m_slot;
  logic [1:0]           m_thread;
  logic [1:0]           m_size;
  logic [7:0]           m_asid;
  logic [63:0]          m_wdata;
  logic                 m_wtag;
  logic                 m_load_cap;
  logic [2:0]           m_fault;
  logic                 m_error;
  logic [4:0]           m_new_faults;
  logic                 m_hit;
  logic [1:0]           m_hit_state;
  logic [127:0]         m_chunk;
  logic [51:0]          m_entry;
  logic                 m_bypass_tag;
  logic                 m_bypass_chunk;
  logic                 m_double;
  logic                 m_single;
  logic [1:0]           m_error_way;
  logic [58:0]          m_error_entry;
  logic                 m_error_dirty;
  logic [3:0]           m_valid_ways;
  logic                 m_overwritten;
  logic [2:0]           m_lru;
  logic [7:0]           m_mask;
  logic [63:0]          m_store_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= t_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_replay <= t_replay;
    m_slot <= t_slot;
    m_thread <= t_thread;
    m_op <= t_op;
    m_size <= t_size;
    m_asid <= t_asid;
    m_address <= t_address;
    m_wdata <= t_wdata;
    m_wtag <= t_wtag;
    m_load_cap <= t_load_cap;
    m_fault <= t_fault;
    m_error <= t_error;
    m_new_faults <= t_new_faults;
    m_hit <= t_hit != 4'd0;
    m_hit_way <= first(t_hit);
    m_hit_state <= t_hit_state;
    m_chunk <= chunk;
    m_entry <= t_hit_entry;
    m_bypass_tag <= t_bypass_tag;
    m_bypass_chunk <= t_bypass_tag && m_address[5:4] == t_chunk;
    m_double <= t_double != 4'd0;
    m_single <= t_single != 4'd0;
    m_error_way <= t_error_way;
    m_error_entry <= t_error_entry;
    m_error_dirty <= state_read[2*t_error_way+:2] == MODIFIED;
    m_valid_ways <= t_valid_ways;
    m_overwritten <= t_overwritten;
    m_lru <= t_lru;
    m_mask <= t_mask;
    m_store_word <= t_store_word;
  end

  // w stage: the last store write, for the bypass
  logic         w_valid;
  logic [127:0] w_data;
  logic [51:0]  w_entry;

  // fault priority, lowest code first
  logic [3:0]   fault_code;
  logic [2:0]   flag_code;

  always_comb begin
    flag_code = 3'd0;
    for (int f = 4; f >= 0; f--) begin
      if (m_new_faults[f]) begin
        flag_code = 3'(f + 2);
      end
    end
  end

  assign fault_code = m_fault != 3'd0 ? {1'b0, m_fault}
                    : flag_code != 3'd0 ? {1'b0, flag_code}
                    : m_error ? 4'd7 : 4'd0;

  // outcome
  logic       is_store;
  logic       order_wait;
  logic       do_fault;
  logic       do_double;
  logic       do_single;
  logic       do_hit;
  logic       do_miss;
  logic       need_unique;
  logic       respond;
  logic [3:0] available;
  logic [3:0] empty_available;
  logic [1:0] plru_way;
  logic [1:0] victim_way;
  logic       can_allocate;
  logic       stale;

  assign is_store = m_op[0];
  assign order_wait = m_replay ? |(older_busy & (SLOTS'(1) << m_slot)) : thread_busy[m_thread];
  assign need_unique = is_store && m_hit_state == SHARED;

  assign do_fault = m_valid && !order_wait && fault_code != 4'd0;
  assign do_double = m_valid && !order_wait && fault_code == 4'd0 && m_double;
  assign do_single = m_valid && !order_wait && fault_code == 4'd0 && !m_double && m_single;
  assign do_hit = m_valid && !order_wait && fault_code == 4'd0 && !m_double && !m_single
                  && m_hit && !need_unique;
  assign do_miss = m_valid && !order_wait && fault_code == 4'd0 && !m_double && !m_single
                   && !(m_hit && !need_unique);
  assign respond = do_fault || do_hit;

  // victim: a free way first, then pseudo-LRU, among ways that no entry holds
  assign available = ~held_ways;
  assign empty_available = available & ~m_valid_ways;
  assign plru_way = m_lru[0] ? {1'b1, m_lru[2]} : {1'b0, m_lru[1]};
  assign victim_way = empty_available != 4'd0 ? first(empty_available)
                    : available[plru_way] ? plru_way : first(available);

  // an upgrade keeps the line in its own way.
  assign can_allocate = free_valid && !line_match
                        && (need_unique ? !held_ways[m_hit_way] : available != 4'd0);

  assign lookup_line = m_address[47:6];
  assign lookup_asid = m_asid;
  assign allocate = do_miss && can_allocate;
  assign allocate_way = need_unique ? m_hit_way : victim_way;
  assign allocate_unique = is_store;

  // replay queue
  assign insert = m_valid && !respond && !m_replay;
  assign rewait = m_valid && !respond && m_replay;
  assign complete = respond && m_replay;
  assign result_slot = m_slot;
  assign insert_thread = m_thread;
  assign insert_asid = m_asid;
  assign insert_payload = {m_op, m_size, m_address, m_wdata, m_wtag, m_load_cap, fault_code[2:0]};

  always_comb begin
    wait_kind = WAIT_NONE;
    wait_entry = free_id;
    if (do_single) begin
      wait_kind = stale ? WAIT_NONE : WAIT_CORRECTION;
    end else if (do_miss) begin
      if (line_match) begin
        wait_kind = WAIT_ENTRY;
        wait_entry = match_id;
      end else if (can_allocate) begin
        wait_kind = WAIT_ENTRY;
      end else begin
        wait_kind = WAIT_ANY;
      end
    end
  end

  // correction of a single-bit tag error
  // an entry of the set written since this request read it makes the
  // corrected copy stale, so the request only replays and reads again.
  assign stale = m_overwritten || (entry_written && entry_written_set == m_address[12:6]);
  assign correction_schedule = do_single && !correction_pending && !stale;
  // the raw entry of the erring way is decoded here rather than in T,
  // and its error flags are already known from T
  /* verilator lint_off PINCONNECTEMPTY */
  dcu_ecc_decode u_correct (
    .data         (m_error_entry[51:0]),
    .check        (m_error_entry[58:52]),
    .corrected    (correction_data),
    .single_error (),
    .double_error ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign correction_set = m_address[12:6];
  assign correction_way = m_error_way;

  // data and tag entry after bypass
  logic [127:0] base_chunk;
  logic [51:0]  base_entry;
  logic [7:0]   base_tags;
  logic [7:0]   new_tags;
  logic [51:0]  new_entry;
  logic [6:0]   new_check;
  logic [63:0]  word;
  logic [63:0]  shifted;
  logic [63:0]  load_data;
  logic         stored_tag;

  assign base_chunk = (m_bypass_chunk && w_valid) ? w_data : m_chunk;
  assign base_entry = (m_bypass_tag && w_valid) ? w_entry : m_entry;

  assign word = m_address[3] ? base_chunk[127:64] : base_chunk[63:0];
  assign shifted = word >> {m_address[2:0], 3'b000};
  assign base_tags = base_entry[51:44];
  assign stored_tag = base_tags[m_address[5:3]];

  always_comb begin
    case (m_size)
      2'd0: load_data = {56'd0, shifted[7:0]};
      2'd1: load_data = {48'd0, shifted[15:0]};
      2'd2: load_data = {32'd0, shifted[31:0]};
      default: load_data = shifted;
    endcase
    if (m_op[1]) begin
      load_data = word;
    end
  end

  // a plain store clears the word's tag bit, a capability store writes the
  // tag bit already qualified by store_cap.
  always_comb begin
    new_tags = base_tags;
    new_tags[m_address[5:3]] = m_op == 2'd3 && m_wtag;
  end

  assign new_entry = {new_tags, base_entry[43:0]};

  dcu_ecc_encode u_encode (
    .data  (new_entry),
    .check (new_check)
  );

  assign store_in_read = t_valid && t_op[0];
  assign store_owned = m_valid && is_store;
  assign store_write = do_hit && is_store;
  assign store_set = m_address[12:6];
  assign store_way = m_hit_way;
  assign store_chunk = m_address[5:4];
  assign store_entry = {5'd0, new_check ^ inject_mask, new_entry};
  assign merge_base = base_chunk;
  assign merge_mask = m_address[3] ? {m_mask, 8'd0} : {8'd0, m_mask};
  assign merge_data = {m_store_word, m_store_word};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= store_write;
    end
  end

  always_ff @(posedge clk) begin
    w_data <= merged;
    w_entry <= new_entry;
  end

  // line state
  assign state_write = do_double || (store_write && m_hit_state == EXCLUSIVE);
  assign state_touch = do_hit;
  assign state_set = m_address[12:6];
  assign state_way = do_double ? m_error_way : m_hit_way;
  assign state_value = do_double ? INVALID : MODIFIED;

  // response
  assign response_write = respond;
  assign response_thread = m_thread;
  assign response_data = (do_hit && !is_store) ? load_data : 64'd0;
  assign response_tag = do_hit && m_op == 2'd2 && stored_tag && m_load_cap;
  assign response_fault = do_fault;
  assign response_code = do_fault ? fault_code : 4'd0;

  // fault log
  assign log_valid = do_fault || do_double;
  assign log_thread = m_thread;
  assign log_op = m_op;
  assign log_code = do_double ? UNCORRECTABLE : fault_code;
  assign log_address = do_double ? {35'd0, m_address[12:6], 3'd0, m_error_dirty, m_error_way} : m_address;

  // requests of an address space still in flight
  assign space_busy = a_valid
                      || (t_valid && (space_all || t_asid == space_asid))
                      || (m_valid && (space_all || m_asid == space_asid));

  one_way_per_line: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    t_valid && t_double == 4'd0 && t_single == 4'd0 |-> $onehot0(t_hit));
  one_outcome: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    m_valid |-> $onehot({order_wait, do_fault, do_double, do_single, do_hit, do_miss}));

endmodule
