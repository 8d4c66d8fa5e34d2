module dcu_sequencer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         bist_active,
  input  logic         store_busy,

  input  logic         snoop_valid,
  input  logic [41:0]  snoop_line,
  input  logic [7:0]   snoop_asid,
  input  logic         snoop_response_free,
  output logic         snoop_respond,
  output logic         snoop_hit,
  output logic         snoop_dirty,

  input  logic         victim_valid,
  input  logic [2:0]   victim_id,
  input  logic [6:0]   victim_set,
  input  logic [1:0]   victim_way,
  output logic         victim_done,
  output logic [2:0]   victim_done_id,

  input  logic         walk_valid,
  input  logic [6:0]   walk_set,
  input  logic [7:0]   walk_asid,
  input  logic         walk_all,
  output logic         walk_done,

  output logic         slot_request,
  output logic [1:0]   slot_kind,
  output logic [6:0]   slot_set,
  output logic [1:0]   slot_chunk,
  input  logic         slot_grant,

  output logic [42:0]  key,
  input  logic [207:0] corrected_entry,
  input  logic [3:0]   double_error,
  input  logic [3:0]   match,

  output logic [6:0]   state_set,
  input  logic [7:0]   line_state,
  output logic         invalidate,
  output logic [1:0]   invalidate_way,

  input  logic         wb_empty,
  input  logic         wb_request_pending,
  input  logic [41:0]  wb_line,
  input  logic [7:0]   wb_asid,
  output logic         wb_reserve,
  output logic         wb_release,
  output logic         wb_capture,
  output logic [1:0]   wb_chunk,
  output logic [1:0]   wb_way,
  output logic         wb_header,
  output logic [41:0]  wb_header_line,
  output logic [7:0]   wb_header_asid,
  output logic [7:0]   wb_header_tags,
  output logic         wb_commit_writeback,
  output logic         wb_commit_snoop,

  output logic         log_request,
  output logic [1:0]   log_way,
  output logic         log_dirty,
  input  logic         log_ready,

  output logic         lock_valid,
  output logic [6:0]   lock_set
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK_VICTIM,
    READ_TAGS,
    EVALUATE,
    DECIDE,
    NEXT_WAY,
    REPAIR,
    INVALIDATE,
    WAIT_BUFFER,
    READ_LINE,
    RESPOND
  } state_t;

  localparam logic [1:0] JOB_SNOOP = 2'd0;
  localparam logic [1:0] JOB_VICTIM = 2'd1;
  localparam logic [1:0] JOB_WALK = 2'd2;

  localparam logic [1:0] SLOT_NONE = 2'd0;
  localparam logic [1:0] SLOT_TAGS = 2'd1;
  localparam logic [1:0] SLOT_CHUNK = 2'd2;

  localparam logic [1:0] MODIFIED = 2'd3;

  state_t      state;
  logic [1:0]  job;
  logic [6:0]  set;
  logic [1:0]  way;
  logic [7:0]  asid;
  logic [34:0] tag;
  logic        all;
  logic [2:0]  victim;
  logic [3:0]  remaining;
  logic        respond_hit;
  logic        respond_dirty;
  logic        repair_dirty;
  logic [2:0]  next_chunk;
  logic        capture;
  logic [1:0]  capture_chunk;

  logic [3:0]  valid_ways;
  logic [3:0]  damaged;
  logic [3:0]  snooped;
  logic [3:0]  owned;
  logic [3:0]  damaged_read;
  logic [3:0]  snooped_read;
  logic [3:0]  owned_read;
  logic [1:0]  damaged_way;
  logic [1:0]  snooped_way;
  logic [1:0]  remaining_way;
  logic [1:0]  way_state;
  logic [34:0] way_tag;
  logic [7:0]  way_asid;
  logic [7:0]  way_tags;
  logic        restart;
  logic        buffer_conflict;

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

  assign key = {asid, tag};
  assign state_set = set;
  assign lock_set = set;
  // the victim's state is read only once no store sits between its read
  // and its write, so a store that turned the line dirty is seen.
  assign lock_valid = state != IDLE;

  // tag read results
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign valid_ways[w] = line_state[2*w+:2] != 2'd0;
    assign owned[w] = all || corrected_entry[52*w+35+:8] == asid;
  end

  // the tag read is registered before any decision, to keep the decoder
  // and the compare apart from the state update
  assign damaged = damaged_read & valid_ways;
  assign snooped = snooped_read & valid_ways;
  assign damaged_way = first(damaged);
  assign snooped_way = first(snooped);
  assign remaining_way = first(remaining);
  assign way_state = line_state[2*way+:2];
  assign way_tag = corrected_entry[52*way+:35];
  assign way_asid = corrected_entry[52*way+35+:8];
  assign way_tags = corrected_entry[52*way+44+:8];

  assign restart = job != JOB_VICTIM;
  assign buffer_conflict = wb_request_pending && wb_line == {tag, set} && wb_asid == asid;

  // slot requests
  always_comb begin
    slot_request = 1'b0;
    slot_kind = SLOT_NONE;
    case (state)
      READ_TAGS: begin
        slot_request = 1'b1;
        slot_kind = SLOT_TAGS;
      end
      INVALIDATE: slot_request = 1'b1;
      REPAIR: slot_request = log_ready;
      READ_LINE: begin
        slot_request = !next_chunk[2];
        slot_kind = SLOT_CHUNK;
      end
      default: slot_request = 1'b0;
    endcase
  end

  assign slot_set = set;
  assign slot_chunk = next_chunk[1:0];

  // the line goes to I with the slot of its last chunk read, so a load
  // that reads after that slot misses.
  assign invalidate = slot_grant && (state == INVALIDATE || state == REPAIR
                                     || (state == READ_LINE && next_chunk[1:0] == 2'd3));
  assign invalidate_way = way;

  // the pipeline may have found and logged the same error first
  assign log_request = slot_grant && state == REPAIR && way_state != 2'd0;
  assign log_way = way;
  assign log_dirty = repair_dirty;

  // line read into the writeback buffer
  assign wb_capture = capture && state == READ_LINE;
  assign wb_chunk = capture_chunk;
  assign wb_way = way;
  assign wb_header = wb_capture && capture_chunk == 2'd0 && !double_error[way];
  assign wb_header_line = {way_tag, set};
  assign wb_header_asid = way_asid;
  assign wb_header_tags = way_tags;
  assign wb_reserve = state == WAIT_BUFFER && wb_empty;
  assign wb_release = wb_capture && capture_chunk == 2'd0 && double_error[way];

  assign wb_commit_writeback = wb_capture && capture_chunk == 2'd3 && job != JOB_SNOOP;
  assign wb_commit_snoop = snoop_respond && snoop_dirty;

  // responses and completions
  always_comb begin
    snoop_respond = 1'b0;
    snoop_hit = respond_hit;
    snoop_dirty = respond_dirty;
    if (state == IDLE && snoop_valid && bist_active) begin
      snoop_respond = snoop_response_free;
      snoop_hit = 1'b0;
      snoop_dirty = 1'b0;
    end else if (state == RESPOND) begin
      snoop_respond = snoop_response_free && !(!respond_hit && buffer_conflict);
    end
  end

  assign victim_done_id = victim;
  assign victim_done = job == JOB_VICTIM
                       && ((state == CHECK_VICTIM && !store_busy && way_state == 2'd0)
                           || (state == INVALIDATE && slot_grant)
                           || (wb_capture && capture_chunk == 2'd3));
  assign walk_done = state == NEXT_WAY && remaining == 4'd0;

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      job <= JOB_SNOOP;
      next_chunk <= 3'd0;
      capture <= 1'b0;
    end else begin
      capture <= slot_grant && state == READ_LINE;
      case (state)
        IDLE: begin
          if (snoop_valid && !bist_active) begin
            job <= JOB_SNOOP;
            state <= READ_TAGS;
          end else if (!snoop_valid && victim_valid) begin
            job <= JOB_VICTIM;
            state <= CHECK_VICTIM;
          end else if (!snoop_valid && walk_valid) begin
            job <= JOB_WALK;
            state <= READ_TAGS;
          end
        end
        CHECK_VICTIM: begin
          if (store_busy) begin
            state <= CHECK_VICTIM;
          end else if (way_state == 2'd0) begin
            state <= IDLE;
          end else if (way_state == MODIFIED) begin
            state <= WAIT_BUFFER;
          end else begin
            state <= INVALIDATE;
          end
        end
        READ_TAGS: begin
          if (slot_grant) begin
            state <= EVALUATE;
          end
        end
        EVALUATE: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (damaged != 4'd0) begin
            state <= REPAIR;
          end else if (job == JOB_WALK) begin
            state <= NEXT_WAY;
          end else if (snooped == 4'd0) begin
            state <= RESPOND;
          end else if (line_state[2*snooped_way+:2] == MODIFIED) begin
            state <= WAIT_BUFFER;
          end else begin
            state <= INVALIDATE;
          end
        end
        NEXT_WAY: begin
          if (remaining == 4'd0) begin
            state <= IDLE;
          end else if (line_state[2*remaining_way+:2] == MODIFIED) begin
            state <= WAIT_BUFFER;
          end else if (line_state[2*remaining_way+:2] != 2'd0) begin
            state <= INVALIDATE;
          end
        end
        REPAIR: begin
          if (slot_grant) begin
            state <= restart ? READ_TAGS : CHECK_VICTIM;
          end
        end
        INVALIDATE: begin
          if (slot_grant) begin
            if (job == JOB_SNOOP) begin
              state <= RESPOND;
            end else if (job == JOB_WALK) begin
              state <= NEXT_WAY;
            end else begin
              state <= IDLE;
            end
          end
        end
        WAIT_BUFFER: begin
          if (wb_empty) begin
            state <= READ_LINE;
            next_chunk <= 3'd0;
          end
        end
        READ_LINE: begin
          if (slot_grant) begin
            next_chunk <= next_chunk + 3'd1;
          end
          if (wb_release) begin
            state <= REPAIR;
          end else if (wb_capture && capture_chunk == 2'd3) begin
            if (job == JOB_SNOOP) begin
              state <= RESPOND;
            end else if (job == JOB_WALK) begin
              state <= NEXT_WAY;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (snoop_respond) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // job fields
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      respond_hit <= 1'b0;
      respond_dirty <= 1'b0;
      if (snoop_valid) begin
        set <= snoop_line[6:0];
        tag <= snoop_line[41:7];
        asid <= snoop_asid;
        all <= 1'b0;
      end else if (victim_valid) begin
        set <= victim_set;
        way <= victim_way;
        victim <= victim_id;
      end else begin
        set <= walk_set;
        asid <= walk_asid;
        all <= walk_all;
      end
    end

    if (state == EVALUATE) begin
      damaged_read <= double_error & valid_ways;
      snooped_read <= match & valid_ways;
      owned_read <= owned & valid_ways;
    end

    if (state == DECIDE) begin
      remaining <= owned_read & valid_ways;
      if (damaged != 4'd0) begin
        way <= damaged_way;
        repair_dirty <= line_state[2*damaged_way+:2] == MODIFIED;
      end else if (job == JOB_SNOOP) begin
        way <= snooped_way;
        respond_hit <= snooped != 4'd0;
        respond_dirty <= snooped != 4'd0 && line_state[2*snooped_way+:2] == MODIFIED;
      end
    end

    if (state == NEXT_WAY && remaining != 4'd0) begin
      way <= remaining_way;
      remaining[remaining_way] <= 1'b0;
    end

    if (wb_release) begin
      repair_dirty <= 1'b1;
    end

    if (slot_grant) begin
      capture_chunk <= next_chunk[1:0];
    end
  end

  sequence_one_line: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) wb_reserve |-> wb_empty);

endmodule
