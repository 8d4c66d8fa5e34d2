module dcu_core #(
  parameter int MISS_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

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

  input  logic         cfg_synced,
  input  logic [3:0]   cfg_thread_enable,
  input  logic [31:0]  cfg_thread_asid,
  // the configuration is sampled per request at A, so the strobe is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         cfg_update,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [7:0]   cmd_asid,
  input  logic [6:0]   cmd_mask,
  output logic         cmd_done,

  output logic         log_valid,
  output logic [1:0]   log_thread,
  output logic [1:0]   log_op,
  output logic [3:0]   log_code,
  output logic [47:0]  log_address,

  output logic         event_ecc_single,
  output logic         event_ecc_double,
  output logic         event_fill_dropped,
  output logic         event_fill_error,

  output logic         bist_busy,
  output logic         bist_done,
  output logic [11:0]  bist_fail,
  output logic [95:0]  bist_fail_address
);

  localparam int SLOTS = MISS_ENTRIES + 4;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PAYLOAD_BITS = 121;

  localparam logic [1:0] RETIRE = 2'd0;
  localparam logic [1:0] FLUSH = 2'd1;
  localparam logic [1:0] BIST = 2'd2;
  localparam logic [1:0] INJECT = 2'd3;

  // request port to pipeline
  logic                    accept_enable;
  logic                    head_valid;
  logic                    head_take;
  logic [1:0]              head_thread;
  logic [1:0]              head_op;
  logic [1:0]              head_size;
  logic [63:0]             head_cursor;
  logic [63:0]             head_offset;
  logic [63:0]             head_base;
  logic [63:0]             head_top;
  logic [4:0]              head_perms;
  logic [63:0]             head_wdata;
  logic                    head_wtag;
  logic                    requests_idle;

  logic                    response_write;
  logic [1:0]              response_thread;
  logic [63:0]             response_data;
  logic                    response_tag;
  logic                    response_fault;
  logic [3:0]              response_code;

  // replay queue
  logic                    replay_valid;
  logic [SLOT_BITS-1:0]    replay_slot;
  logic [1:0]              replay_thread;
  logic [7:0]              replay_asid;
  logic [PAYLOAD_BITS-1:0] replay_payload;
  logic                    replay_error;
  logic [3:0]              thread_busy;
  logic [SLOTS-1:0]        older_busy;
  logic                    insert;
  logic [1:0]              insert_thread;
  logic [7:0]              insert_asid;
  logic [PAYLOAD_BITS-1:0] insert_payload;
  logic                    rewait;
  logic                    complete;
  logic [SLOT_BITS-1:0]    result_slot;
  logic [1:0]              wait_kind;
  logic [2:0]              wait_entry;
  logic                    replay_space_busy;
  logic                    replay_empty;

  // arbitration
  logic                    new_request;
  logic                    new_store;
  logic [6:0]              new_set;
  logic [1:0]              new_chunk;
  logic                    replay_request;
  logic                    replay_store;
  logic [6:0]              replay_set;
  logic [1:0]              replay_chunk;
  logic                    new_grant;
  logic                    replay_grant;
  logic                    replay_selected;
  logic                    store_in_read;
  logic                    store_owned;
  logic                    store_write;
  logic [6:0]              store_set;
  logic [1:0]              store_way;
  logic [1:0]              store_chunk;
  logic [63:0]             store_entry;
  logic [127:0]            merge_base;
  logic [15:0]             merge_mask;
  logic [127:0]            merge_data;
  logic [127:0]            merged;
  logic                    store_block;
  logic                    store_granted;
  logic                    entry_written;

  // arrays
  logic [3:0]              tag_enable;
  logic                    tag_write;
  logic [6:0]              tag_set;
  logic [63:0]             tag_write_data;
  logic [7:0]              data_enable;
  logic                    data_write;
  logic [7:0]              data_address;
  logic                    data_write_merge;
  logic [127:0]            data_write_data;
  logic                    read_half;
  logic [42:0]             pipe_key;
  logic [42:0]             seq_key;
  logic [255:0]            raw_entry;
  logic [207:0]            corrected_entry;
  logic [3:0]              single_error;
  logic [3:0]              double_error;
  logic [3:0]              pipe_match;
  logic [3:0]              seq_match;
  logic [3:0]              hit_way;
  logic [511:0]            way_chunk;
  logic [127:0]            chunk;

  // line state
  logic [6:0]              pipe_read_set;
  logic [7:0]              pipe_read_state;
  logic [2:0]              pipe_read_lru;
  logic [6:0]              seq_read_set;
  logic [7:0]              seq_read_state;
  logic                    pipe_state_write;
  logic                    pipe_state_touch;
  logic [6:0]              pipe_state_set;
  logic [1:0]              pipe_state_way;
  logic [1:0]              pipe_state_value;
  logic                    slot_state_write;
  logic                    slot_state_touch;
  logic [6:0]              slot_state_set;
  logic [1:0]              slot_state_way;
  logic [1:0]              slot_state_value;

  // miss entries
  logic [41:0]             lookup_line;
  logic [7:0]              lookup_asid;
  logic                    line_match;
  logic [2:0]              match_id;
  logic [3:0]              held_ways;
  logic                    free_valid;
  logic [2:0]              free_id;
  logic                    allocate;
  logic [1:0]              allocate_way;
  logic                    allocate_unique;
  logic                    victim_valid;
  logic [2:0]              victim_id;
  logic [6:0]              victim_set;
  logic [1:0]              victim_way;
  logic                    victim_done;
  logic [2:0]              victim_done_id;
  logic                    send_valid;
  logic [2:0]              send_id;
  logic [41:0]             send_line;
  logic [7:0]              send_asid;
  logic                    send_unique;
  logic                    send_taken;
  logic                    fill_known;
  logic [6:0]              fill_set;
  logic [1:0]              fill_way;
  logic [34:0]             fill_tag;
  logic [7:0]              fill_asid;
  logic                    entry_freed;
  logic [2:0]              freed_id;
  logic                    freed_error;
  logic                    miss_space_busy;
  logic                    miss_empty;

  // l2 port
  logic                    wb_empty;
  logic                    wb_reserve;
  logic                    wb_release;
  logic                    wb_capture;
  logic [1:0]              wb_chunk;
  logic [1:0]              wb_way;
  logic                    wb_header;
  logic [41:0]             wb_header_line;
  logic [7:0]              wb_header_asid;
  logic [7:0]              wb_header_tags;
  logic                    wb_commit_writeback;
  logic                    wb_commit_snoop;
  logic                    wb_busy;
  logic [41:0]             wb_line;
  logic [7:0]              wb_asid;
  logic                    wb_request_pending;
  logic                    fill_hold;
  logic                    fill_block;
  logic                    beat_valid;
  logic [1:0]              beat_index;
  logic [127:0]            beat_data;
  logic [7:0]              beat_tags;
  logic [2:0]              beat_id;
  logic                    beat_last;
  logic [1:0]              beat_state;
  logic                    beat_error;
  logic                    snoop_valid;
  logic [41:0]             snoop_line;
  logic [7:0]              snoop_asid;
  logic                    snoop_response_free;
  logic                    snoop_respond;
  logic                    snoop_hit;
  logic                    snoop_dirty;

  // sequencer and walker
  logic                    seq_request;
  logic [1:0]              seq_kind;
  logic [6:0]              seq_set;
  logic [1:0]              seq_chunk;
  logic                    seq_grant;
  logic                    seq_invalidate;
  logic [1:0]              seq_invalidate_way;
  logic                    lock_valid;
  logic [6:0]              lock_set;
  logic                    repair_log;
  logic [1:0]              repair_way;
  logic                    repair_dirty;
  logic                    repair_ready;
  logic                    walk_valid;
  logic [6:0]              walk_set;
  logic                    walk_done;
  logic [7:0]              space_asid;
  logic                    space_all;
  logic                    space_busy;
  logic                    pipe_space_busy;
  logic                    walker_hold;
  logic                    walker_done;

  // fault log
  logic                    pipe_log_valid;
  logic [1:0]              pipe_log_thread;
  logic [1:0]              pipe_log_op;
  logic [3:0]              pipe_log_code;
  logic [47:0]             pipe_log_address;
  logic                    drop_log;
  logic                    drop_ready;
  logic                    log_pending;

  // correction, injection and bist
  logic                    correction_schedule;
  logic [6:0]              correction_set_in;
  logic [1:0]              correction_way_in;
  logic [51:0]             correction_data_in;
  logic                    correction_pending;
  logic [6:0]              correction_set;
  logic [1:0]              correction_way;
  logic [51:0]             correction_data;
  logic [6:0]              correction_check;
  logic                    correction_grant;
  logic                    correction_cancel;
  logic                    correction_done;
  logic                    inject_armed;
  logic [6:0]              inject_stored;
  logic [6:0]              inject_mask;
  logic                    bist_pending;
  logic                    bist_start;
  logic                    bist_running;
  logic                    bist_end;
  logic                    bist_request;
  logic                    bist_write;
  logic                    bist_tag;
  logic [7:0]              bist_address;
  logic                    bist_half;
  logic                    bist_ones;
  logic                    bist_grant;
  logic                    bist_response_valid;
  logic                    bist_response_tag;
  logic [511:0]            bist_response_data;

  // fill beat
  logic                    fill_accept;
  logic                    beat_known;
  logic [6:0]              beat_set;
  logic [1:0]              beat_way;
  logic [34:0]             beat_tag;
  logic [7:0]              beat_asid;
  logic                    fill_install;
  logic                    fill_finish;
  logic [51:0]             fill_entry_data;
  logic [6:0]              fill_check;
  logic [63:0]             fill_entry;

  // north edge
  assign accept_enable = cfg_synced && !bist_pending && !bist_running && !walker_hold && !log_pending;

  dcu_request_port #(
    .SLOTS (SLOTS)
  ) u_request_port (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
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
    .accept_enable    (accept_enable),
    .head_valid       (head_valid),
    .head_take        (head_take),
    .head_thread      (head_thread),
    .head_op          (head_op),
    .head_size        (head_size),
    .head_cursor      (head_cursor),
    .head_offset      (head_offset),
    .head_base        (head_base),
    .head_top         (head_top),
    .head_perms       (head_perms),
    .head_wdata       (head_wdata),
    .head_wtag        (head_wtag),
    .response_write   (response_write),
    .response_thread  (response_thread),
    .response_data    (response_data),
    .response_tag     (response_tag),
    .response_fault   (response_fault),
    .response_code    (response_code),
    .idle             (requests_idle)
  );

  // pipeline
  dcu_pipeline #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_pipeline (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .cfg_thread_enable   (cfg_thread_enable),
    .cfg_thread_asid     (cfg_thread_asid),
    .head_valid          (head_valid),
    .head_take           (head_take),
    .head_thread         (head_thread),
    .head_op             (head_op),
    .head_size           (head_size),
    .head_cursor         (head_cursor),
    .head_offset         (head_offset),
    .head_base           (head_base),
    .head_top            (head_top),
    .head_perms          (head_perms),
    .head_wdata          (head_wdata),
    .head_wtag           (head_wtag),
    .replay_valid        (replay_valid),
    .replay_slot         (replay_slot),
    .replay_thread       (replay_thread),
    .replay_asid         (replay_asid),
    .replay_payload      (replay_payload),
    .replay_error        (replay_error),
    .new_request         (new_request),
    .new_store           (new_store),
    .new_set             (new_set),
    .new_chunk           (new_chunk),
    .replay_request      (replay_request),
    .replay_store        (replay_store),
    .replay_set          (replay_set),
    .replay_chunk        (replay_chunk),
    .new_grant           (new_grant),
    .replay_grant        (replay_grant),
    .store_in_read       (store_in_read),
    .store_owned         (store_owned),
    .store_write         (store_write),
    .store_set           (store_set),
    .store_way           (store_way),
    .store_chunk         (store_chunk),
    .store_entry         (store_entry),
    .merge_base          (merge_base),
    .merge_mask          (merge_mask),
    .merge_data          (merge_data),
    .merged              (merged),
    .key                 (pipe_key),
    .raw_entry           (raw_entry),
    .single_error        (single_error),
    .double_error        (double_error),
    .tag_match           (pipe_match),
    .hit_way             (hit_way),
    .chunk               (chunk),
    .replay_selected     (replay_selected),
    .read_set            (pipe_read_set),
    .line_state          (pipe_read_state),
    .lru                 (pipe_read_lru),
    .slot_state_write    (slot_state_write),
    .slot_state_set      (slot_state_set),
    .slot_state_way      (slot_state_way),
    .slot_state_value    (slot_state_value),
    .lookup_line         (lookup_line),
    .lookup_asid         (lookup_asid),
    .line_match          (line_match),
    .match_id            (match_id),
    .held_ways           (held_ways),
    .free_valid          (free_valid),
    .free_id             (free_id),
    .allocate            (allocate),
    .allocate_way        (allocate_way),
    .allocate_unique     (allocate_unique),
    .thread_busy         (thread_busy),
    .older_busy          (older_busy),
    .insert              (insert),
    .insert_thread       (insert_thread),
    .insert_asid         (insert_asid),
    .insert_payload      (insert_payload),
    .rewait              (rewait),
    .complete            (complete),
    .result_slot         (result_slot),
    .wait_kind           (wait_kind),
    .wait_entry          (wait_entry),
    .correction_pending  (correction_pending),
    .entry_written       (entry_written),
    .entry_written_set   (tag_set),
    .correction_schedule (correction_schedule),
    .correction_set      (correction_set_in),
    .correction_way      (correction_way_in),
    .correction_data     (correction_data_in),
    .state_write         (pipe_state_write),
    .state_touch         (pipe_state_touch),
    .state_set           (pipe_state_set),
    .state_way           (pipe_state_way),
    .state_value         (pipe_state_value),
    .response_write      (response_write),
    .response_thread     (response_thread),
    .response_data       (response_data),
    .response_tag        (response_tag),
    .response_fault      (response_fault),
    .response_code       (response_code),
    .log_valid           (pipe_log_valid),
    .log_thread          (pipe_log_thread),
    .log_op              (pipe_log_op),
    .log_code            (pipe_log_code),
    .log_address         (pipe_log_address),
    .inject_mask         (inject_mask),
    .space_asid          (space_asid),
    .space_all           (space_all),
    .space_busy          (pipe_space_busy)
  );

  dcu_replay_queue #(
    .SLOTS        (SLOTS),
    .PAYLOAD_BITS (PAYLOAD_BITS)
  ) u_replay_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .insert          (insert),
    .insert_thread   (insert_thread),
    .insert_asid     (insert_asid),
    .insert_payload  (insert_payload),
    .rewait          (rewait),
    .complete        (complete),
    .result_slot     (result_slot),
    .wait_kind       (wait_kind),
    .wait_entry      (wait_entry),
    .entry_freed     (entry_freed),
    .freed_id        (freed_id),
    .freed_error     (freed_error),
    .correction_done (correction_done),
    .head_valid      (replay_valid),
    .head_slot       (replay_slot),
    .head_thread     (replay_thread),
    .head_asid       (replay_asid),
    .head_payload    (replay_payload),
    .head_error      (replay_error),
    .issue           (replay_grant),
    .thread_busy     (thread_busy),
    .older_busy      (older_busy),
    .space_asid      (space_asid),
    .space_all       (space_all),
    .space_busy      (replay_space_busy),
    .empty           (replay_empty)
  );

  // array port
  assign store_block = fill_block || bist_pending || bist_running;

  dcu_arbiter u_arbiter (
    .clk                 (clk),
    .reset_n             (reset_n),
    .store_owned         (store_owned),
    .store_write         (store_write),
    .store_set           (store_set),
    .store_way           (store_way),
    .store_chunk         (store_chunk),
    .store_entry         (store_entry),
    .store_in_read       (store_in_read),
    .store_block         (store_block),
    .lock_valid          (lock_valid),
    .lock_set            (lock_set),
    .bist_request        (bist_request),
    .bist_write          (bist_write),
    .bist_tag            (bist_tag),
    .bist_address        (bist_address),
    .bist_half           (bist_half),
    .bist_ones           (bist_ones),
    .bist_grant          (bist_grant),
    .fill_beat           (beat_valid),
    .fill_install        (fill_install),
    .fill_last           (beat_last),
    .fill_set            (beat_set),
    .fill_way            (beat_way),
    .fill_chunk          (beat_index),
    .fill_data           (beat_data),
    .fill_entry          (fill_entry),
    .correction_request  (correction_pending),
    .correction_set      (correction_set),
    .correction_way      (correction_way),
    .correction_entry    ({5'd0, correction_check ^ inject_mask, correction_data}),
    .correction_grant    (correction_grant),
    .seq_request         (seq_request),
    .seq_kind            (seq_kind),
    .seq_set             (seq_set),
    .seq_chunk           (seq_chunk),
    .seq_grant           (seq_grant),
    .replay_request      (replay_request),
    .replay_store        (replay_store),
    .replay_set          (replay_set),
    .replay_chunk        (replay_chunk),
    .replay_grant        (replay_grant),
    .replay_selected     (replay_selected),
    .new_request         (new_request),
    .new_store           (new_store),
    .new_set             (new_set),
    .new_chunk           (new_chunk),
    .new_grant           (new_grant),
    .store_granted       (store_granted),
    .entry_written       (entry_written),
    .tag_enable          (tag_enable),
    .tag_write           (tag_write),
    .tag_set             (tag_set),
    .tag_write_data      (tag_write_data),
    .data_enable         (data_enable),
    .data_write          (data_write),
    .data_address        (data_address),
    .data_write_merge    (data_write_merge),
    .data_write_data     (data_write_data),
    .read_half           (read_half),
    .bist_response_valid (bist_response_valid),
    .bist_response_tag   (bist_response_tag)
  );

  dcu_tag_array u_tag_array (
    .clk             (clk),
    .enable          (tag_enable),
    .write           (tag_write),
    .set             (tag_set),
    .write_data      (tag_write_data),
    .pipe_key        (pipe_key),
    .seq_key         (seq_key),
    .raw_entry       (raw_entry),
    .corrected_entry (corrected_entry),
    .single_error    (single_error),
    .double_error    (double_error),
    .pipe_match      (pipe_match),
    .seq_match       (seq_match)
  );

  dcu_data_array u_data_array (
    .clk         (clk),
    .enable      (data_enable),
    .write       (data_write),
    .address     (data_address),
    .write_merge (data_write_merge),
    .write_data  (data_write_data),
    .merge_base  (merge_base),
    .merge_mask  (merge_mask),
    .merge_data  (merge_data),
    .merged      (merged),
    .read_half   (read_half),
    .read_way    (hit_way),
    .way_chunk   (way_chunk),
    .chunk       (chunk)
  );

  // line state
  // sequencer invalidates and fill installs each own a slot, so they
  // never meet on the slot write port.
  assign slot_state_write = seq_invalidate || (beat_valid && beat_last && fill_install);
  assign slot_state_touch = !seq_invalidate;
  assign slot_state_set = seq_invalidate ? seq_set : beat_set;
  assign slot_state_way = seq_invalidate ? seq_invalidate_way : beat_way;
  assign slot_state_value = seq_invalidate ? 2'd0 : beat_state;

  dcu_line_state u_line_state (
    .clk             (clk),
    .reset_n         (reset_n),
    .clear           (bist_end),
    .pipe_read_set   (pipe_read_set),
    .pipe_read_state (pipe_read_state),
    .pipe_read_lru   (pipe_read_lru),
    .seq_read_set    (seq_read_set),
    .seq_read_state  (seq_read_state),
    .pipe_write      (pipe_state_write),
    .pipe_touch      (pipe_state_touch),
    .pipe_set        (pipe_state_set),
    .pipe_way        (pipe_state_way),
    .pipe_state      (pipe_state_value),
    .slot_write      (slot_state_write),
    .slot_touch      (slot_state_write && slot_state_touch),
    .slot_set        (slot_state_set),
    .slot_way        (slot_state_way),
    .slot_state      (slot_state_value)
  );

  // miss entries
  // The entry of a fill is looked up as its beat is accepted and kept with
  // the beat, since the entry cannot change before its last beat.
  always_ff @(posedge clk) begin
    if (fill_accept) begin
      beat_known <= fill_known;
      beat_set <= fill_set;
      beat_way <= fill_way;
      beat_tag <= fill_tag;
      beat_asid <= fill_asid;
    end
  end

  assign fill_finish = beat_valid && beat_last;
  assign fill_install = beat_known && !(beat_last && beat_error);

  dcu_miss_queue #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .lookup_line     (lookup_line),
    .lookup_asid     (lookup_asid),
    .line_match      (line_match),
    .match_id        (match_id),
    .held_ways       (held_ways),
    .free_valid      (free_valid),
    .free_id         (free_id),
    .allocate        (allocate),
    .allocate_way    (allocate_way),
    .allocate_unique (allocate_unique),
    .victim_valid    (victim_valid),
    .victim_id       (victim_id),
    .victim_set      (victim_set),
    .victim_way      (victim_way),
    .victim_done     (victim_done),
    .victim_done_id  (victim_done_id),
    .wb_busy         (wb_busy),
    .wb_line         (wb_line),
    .wb_asid         (wb_asid),
    .send_valid      (send_valid),
    .send_id         (send_id),
    .send_line       (send_line),
    .send_asid       (send_asid),
    .send_unique     (send_unique),
    .send_taken      (send_taken),
    .fill_id         (l2_fill_id),
    .fill_known      (fill_known),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_tag        (fill_tag),
    .fill_asid       (fill_asid),
    .fill_finish     (fill_finish),
    .finish_id       (beat_id),
    .finish_known    (beat_known),
    .fill_error      (beat_error),
    .freed           (entry_freed),
    .freed_id        (freed_id),
    .freed_error     (freed_error),
    .space_asid      (space_asid),
    .space_all       (space_all),
    .space_busy      (miss_space_busy),
    .empty           (miss_empty)
  );

  // fill tag entry, written with the last beat
  assign fill_entry_data = {beat_tags, 1'b1, beat_asid, beat_tag};

  dcu_ecc_encode u_fill_encode (
    .data  (fill_entry_data),
    .check (fill_check)
  );

  assign fill_entry = {5'd0, fill_check ^ inject_mask, fill_entry_data};

  // south edge
  assign fill_hold = bist_pending || bist_running || !drop_ready;

  dcu_l2_port u_l2_port (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .l2_req_valid        (l2_req_valid),
    .l2_req_ready        (l2_req_ready),
    .l2_req_op           (l2_req_op),
    .l2_req_line         (l2_req_line),
    .l2_req_asid         (l2_req_asid),
    .l2_req_id           (l2_req_id),
    .l2_wb_valid         (l2_wb_valid),
    .l2_wb_ready         (l2_wb_ready),
    .l2_wb_data          (l2_wb_data),
    .l2_wb_tags          (l2_wb_tags),
    .l2_wb_last          (l2_wb_last),
    .l2_fill_valid       (l2_fill_valid),
    .l2_fill_ready       (l2_fill_ready),
    .l2_fill_id          (l2_fill_id),
    .l2_fill_data        (l2_fill_data),
    .l2_fill_tags        (l2_fill_tags),
    .l2_fill_last        (l2_fill_last),
    .l2_fill_state       (l2_fill_state),
    .l2_fill_error       (l2_fill_error),
    .l2_snp_valid        (l2_snp_valid),
    .l2_snp_ready        (l2_snp_ready),
    .l2_snp_line         (l2_snp_line),
    .l2_snp_asid         (l2_snp_asid),
    .l2_snpresp_valid    (l2_snpresp_valid),
    .l2_snpresp_ready    (l2_snpresp_ready),
    .l2_snpresp_hit      (l2_snpresp_hit),
    .l2_snpresp_dirty    (l2_snpresp_dirty),
    .read_valid          (send_valid),
    .read_id             (send_id),
    .read_line           (send_line),
    .read_asid           (send_asid),
    .read_unique         (send_unique),
    .read_taken          (send_taken),
    .wb_empty            (wb_empty),
    .wb_reserve          (wb_reserve),
    .wb_release          (wb_release),
    .wb_capture          (wb_capture),
    .wb_chunk            (wb_chunk),
    .wb_data             (way_chunk[128*wb_way+:128]),
    .wb_header           (wb_header),
    .wb_header_line      (wb_header_line),
    .wb_header_asid      (wb_header_asid),
    .wb_header_tags      (wb_header_tags),
    .wb_commit_writeback (wb_commit_writeback),
    .wb_commit_snoop     (wb_commit_snoop),
    .wb_busy             (wb_busy),
    .wb_line             (wb_line),
    .wb_asid             (wb_asid),
    .wb_request_pending  (wb_request_pending),
    .store_granted       (store_granted),
    .fill_hold           (fill_hold),
    .fill_block          (fill_block),
    .fill_accept         (fill_accept),
    .beat_valid          (beat_valid),
    .beat_index          (beat_index),
    .beat_data           (beat_data),
    .beat_tags           (beat_tags),
    .beat_id             (beat_id),
    .beat_last           (beat_last),
    .beat_state          (beat_state),
    .beat_error          (beat_error),
    .snoop_valid         (snoop_valid),
    .snoop_line          (snoop_line),
    .snoop_asid          (snoop_asid),
    .snoop_response_free (snoop_response_free),
    .snoop_respond       (snoop_respond),
    .snoop_hit           (snoop_hit),
    .snoop_dirty         (snoop_dirty)
  );

  // snoops, victims and walk steps
  dcu_sequencer u_sequencer (
    .clk                 (clk),
    .reset_n             (reset_n),
    .bist_active         (bist_start || bist_running),
    .store_busy          (store_in_read || store_owned),
    .snoop_valid         (snoop_valid),
    .snoop_line          (snoop_line),
    .snoop_asid          (snoop_asid),
    .snoop_response_free (snoop_response_free),
    .snoop_respond       (snoop_respond),
    .snoop_hit           (snoop_hit),
    .snoop_dirty         (snoop_dirty),
    .victim_valid        (victim_valid),
    .victim_id           (victim_id),
    .victim_set          (victim_set),
    .victim_way          (victim_way),
    .victim_done         (victim_done),
    .victim_done_id      (victim_done_id),
    .walk_valid          (walk_valid),
    .walk_set            (walk_set),
    .walk_asid           (space_asid),
    .walk_all            (space_all),
    .walk_done           (walk_done),
    .slot_request        (seq_request),
    .slot_kind           (seq_kind),
    .slot_set            (seq_set),
    .slot_chunk          (seq_chunk),
    .slot_grant          (seq_grant),
    .key                 (seq_key),
    .corrected_entry     (corrected_entry),
    .double_error        (double_error),
    .match               (seq_match),
    .state_set           (seq_read_set),
    .line_state          (seq_read_state),
    .invalidate          (seq_invalidate),
    .invalidate_way      (seq_invalidate_way),
    .wb_empty            (wb_empty),
    .wb_request_pending  (wb_request_pending),
    .wb_line             (wb_line),
    .wb_asid             (wb_asid),
    .wb_reserve          (wb_reserve),
    .wb_release          (wb_release),
    .wb_capture          (wb_capture),
    .wb_chunk            (wb_chunk),
    .wb_way              (wb_way),
    .wb_header           (wb_header),
    .wb_header_line      (wb_header_line),
    .wb_header_asid      (wb_header_asid),
    .wb_header_tags      (wb_header_tags),
    .wb_commit_writeback (wb_commit_writeback),
    .wb_commit_snoop     (wb_commit_snoop),
    .log_request         (repair_log),
    .log_way             (repair_way),
    .log_dirty           (repair_dirty),
    .log_ready           (repair_ready),
    .lock_valid          (lock_valid),
    .lock_set            (lock_set)
  );

  assign space_busy = head_valid || pipe_space_busy || replay_space_busy || miss_space_busy;

  dcu_walker u_walker (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (cmd_valid && (cmd_op == RETIRE || cmd_op == FLUSH)),
    .start_all  (cmd_op == FLUSH),
    .start_asid (cmd_asid),
    .space_asid (space_asid),
    .space_all  (space_all),
    .space_busy (space_busy),
    .hold       (walker_hold),
    .walk_valid (walk_valid),
    .walk_set   (walk_set),
    .walk_done  (walk_done),
    .wb_empty   (wb_empty),
    .done       (walker_done)
  );

  // fault log
  assign drop_log = fill_finish && !beat_known;

  dcu_fault_log u_fault_log (
    .clk              (clk),
    .reset_n          (reset_n),
    .pipe_valid       (pipe_log_valid),
    .pipe_thread      (pipe_log_thread),
    .pipe_op          (pipe_log_op),
    .pipe_code        (pipe_log_code),
    .pipe_address     (pipe_log_address),
    .repair_valid     (repair_log),
    .repair_set       (seq_set),
    .repair_way       (repair_way),
    .repair_dirty     (repair_dirty),
    .repair_ready     (repair_ready),
    .drop_valid       (drop_log),
    .drop_id          (beat_id),
    .drop_ready       (drop_ready),
    .pending          (log_pending),
    .log_valid        (log_valid),
    .log_thread       (log_thread),
    .log_op           (log_op),
    .log_code         (log_code),
    .log_address      (log_address),
    .event_ecc_double (event_ecc_double)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_ecc_single <= 1'b0;
      event_fill_dropped <= 1'b0;
      event_fill_error <= 1'b0;
    end else begin
      event_ecc_single <= correction_grant;
      event_fill_dropped <= drop_log;
      event_fill_error <= fill_finish && beat_known && beat_error;
    end
  end

  // tag correction
  // a correction is dropped when its entry is written or its way changes
  // state before it gets a slot, since the copy it holds is then stale.
  assign correction_cancel = correction_pending && !correction_grant
                             && ((entry_written && tag_set == correction_set && tag_enable[correction_way])
                                 || (slot_state_write && slot_state_set == correction_set
                                     && slot_state_way == correction_way)
                                 || (pipe_state_write && pipe_state_set == correction_set
                                     && pipe_state_way == correction_way));
  assign correction_done = correction_grant || correction_cancel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      correction_pending <= 1'b0;
    end else if (correction_done) begin
      correction_pending <= 1'b0;
    end else if (correction_schedule) begin
      correction_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (correction_schedule && !correction_pending) begin
      correction_set <= correction_set_in;
      correction_way <= correction_way_in;
      correction_data <= correction_data_in;
    end
  end

  dcu_ecc_encode u_correction_encode (
    .data  (correction_data),
    .check (correction_check)
  );

  // commands
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
      bist_pending <= 1'b0;
      bist_running <= 1'b0;
    end else begin
      if (cmd_valid && cmd_op == INJECT) begin
        inject_armed <= 1'b1;
      end else if (entry_written) begin
        inject_armed <= 1'b0;
      end
      if (cmd_valid && cmd_op == BIST) begin
        bist_pending <= 1'b1;
      end else if (bist_start) begin
        bist_pending <= 1'b0;
      end
      if (bist_start) begin
        bist_running <= 1'b1;
      end else if (bist_end) begin
        bist_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_op == INJECT) begin
      inject_stored <= cmd_mask;
    end
  end

  assign inject_mask = inject_armed ? inject_stored : 7'd0;

  // memory bist starts on an empty cache and leaves every line invalid
  // core_req_ready is a flop, so it may still accept in the first pending cycle
  assign bist_start = bist_pending && !core_req_ready && requests_idle && miss_empty && replay_empty && !lock_valid
                      && !snoop_valid && !fill_block && !beat_valid && !correction_pending;
  assign bist_end = bist_running && !bist_busy;

  dcu_bist u_bist (
    .clk             (clk),
    .reset_n         (reset_n),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .fail_address    (bist_fail_address),
    .request_valid   (bist_request),
    .request_ready   (bist_grant),
    .request_write   (bist_write),
    .request_tag     (bist_tag),
    .request_address (bist_address),
    .request_half    (bist_half),
    .request_ones    (bist_ones),
    .response_valid  (bist_response_valid),
    .response_data   (bist_response_data)
  );

  for (genvar w = 0; w < 4; w++) begin : g_bist_way
    assign bist_response_data[128*w+:128] = bist_response_tag ? {64'd0, raw_entry[64*w+:64]}
                                                              : way_chunk[128*w+:128];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= walker_done || bist_end || (inject_armed && entry_written);
    end
  end

endmodule
