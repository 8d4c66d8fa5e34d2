module dcu_miss_queue #(
  parameter int MISS_ENTRIES = 4
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [41:0] lookup_line,
  input  logic [7:0]  lookup_asid,
  output logic        line_match,
  output logic [2:0]  match_id,
  output logic [3:0]  held_ways,
  output logic        free_valid,
  output logic [2:0]  free_id,

  input  logic        allocate,
  input  logic [1:0]  allocate_way,
  input  logic        allocate_unique,

  output logic        victim_valid,
  output logic [2:0]  victim_id,
  output logic [6:0]  victim_set,
  output logic [1:0]  victim_way,
  input  logic        victim_done,
  input  logic [2:0]  victim_done_id,

  input  logic        wb_busy,
  input  logic [41:0] wb_line,
  input  logic [7:0]  wb_asid,

  output logic        send_valid,
  output logic [2:0]  send_id,
  output logic [41:0] send_line,
  output logic [7:0]  send_asid,
  output logic        send_unique,
  input  logic        send_taken,

  input  logic [2:0]  fill_id,
  output logic        fill_known,
  output logic [6:0]  fill_set,
  output logic [1:0]  fill_way,
  output logic [34:0] fill_tag,
  output logic [7:0]  fill_asid,
  input  logic        fill_finish,
  input  logic [2:0]  finish_id,
  input  logic        finish_known,
  input  logic        fill_error,

  output logic        freed,
  output logic [2:0]  freed_id,
  output logic        freed_error,

  input  logic [7:0]  space_asid,
  input  logic        space_all,
  output logic        space_busy,
  output logic        empty
);

  localparam logic [1:0] VICTIM = 2'd0;
  localparam logic [1:0] WAIT_WRITEBACK = 2'd1;
  localparam logic [1:0] SEND = 2'd2;
  localparam logic [1:0] REQUESTED = 2'd3;

  logic [MISS_ENTRIES-1:0] valid;
  logic [1:0]              state [MISS_ENTRIES];
  logic [41:0]             line [MISS_ENTRIES];
  logic [7:0]              asid [MISS_ENTRIES];
  logic [1:0]              way [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] wants_unique;

  logic [MISS_ENTRIES-1:0] matching;
  logic [MISS_ENTRIES-1:0] in_space;

  // lookups from M
  always_comb begin
    line_match = 1'b0;
    match_id = 3'd0;
    held_ways = 4'd0;
    free_valid = 1'b0;
    free_id = 3'd0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      matching[e] = valid[e] && line[e] == lookup_line && asid[e] == lookup_asid;
      in_space[e] = valid[e] && (space_all || asid[e] == space_asid);
      if (matching[e]) begin
        line_match = 1'b1;
        match_id = 3'(e);
      end
      if (valid[e] && line[e][6:0] == lookup_line[6:0]) begin
        held_ways[way[e]] = 1'b1;
      end
      if (!valid[e]) begin
        free_valid = 1'b1;
        free_id = 3'(e);
      end
    end
  end

  // oldest work first by index; fields are picked by and-or so that no
  // index ever points past the last entry
  always_comb begin
    victim_valid = 1'b0;
    victim_id = 3'd0;
    send_valid = 1'b0;
    send_id = 3'd0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (valid[e] && state[e] == VICTIM) begin
        victim_valid = 1'b1;
        victim_id = 3'(e);
      end
      if (valid[e] && state[e] == SEND) begin
        send_valid = 1'b1;
        send_id = 3'(e);
      end
    end
  end

  always_comb begin
    victim_set = 7'd0;
    victim_way = 2'd0;
    send_line = 42'd0;
    send_asid = 8'd0;
    send_unique = 1'b0;
    fill_known = 1'b0;
    fill_set = 7'd0;
    fill_way = 2'd0;
    fill_tag = 35'd0;
    fill_asid = 8'd0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (victim_id == 3'(e)) begin
        victim_set = line[e][6:0];
        victim_way = way[e];
      end
      if (send_id == 3'(e)) begin
        send_line = line[e];
        send_asid = asid[e];
        send_unique = wants_unique[e];
      end
      if (fill_id == 3'(e)) begin
        fill_known = valid[e] && state[e] == REQUESTED;
        fill_set = line[e][6:0];
        fill_way = way[e];
        fill_tag = line[e][41:7];
        fill_asid = asid[e];
      end
    end
  end

  assign freed = fill_finish && finish_known;
  assign freed_id = finish_id;
  assign freed_error = fill_error;

  // entries
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    logic conflict;

    // a line still in the writeback buffer is read only after its last beat
    assign conflict = wb_busy && wb_line == line[e] && wb_asid == asid[e];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid[e] <= 1'b0;
        state[e] <= VICTIM;
      end else if (allocate && free_id == 3'(e)) begin
        valid[e] <= 1'b1;
        state[e] <= VICTIM;
      end else if (freed && finish_id == 3'(e)) begin
        valid[e] <= 1'b0;
      end else if (victim_done && victim_done_id == 3'(e)) begin
        state[e] <= WAIT_WRITEBACK;
      end else if (valid[e] && state[e] == WAIT_WRITEBACK && !conflict) begin
        state[e] <= SEND;
      end else if (send_taken && send_id == 3'(e)) begin
        state[e] <= REQUESTED;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && free_id == 3'(e)) begin
        line[e] <= lookup_line;
        asid[e] <= lookup_asid;
        way[e] <= allocate_way;
        wants_unique[e] <= allocate_unique;
      end
    end
  end

  assign space_busy = |in_space;
  assign empty = !(|valid);

  allocate_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) allocate |-> free_valid && !line_match);

endmodule
