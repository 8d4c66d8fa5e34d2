module dcu_l2_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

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

  input  logic         read_valid,
  input  logic [2:0]   read_id,
  input  logic [41:0]  read_line,
  input  logic [7:0]   read_asid,
  input  logic         read_unique,
  output logic         read_taken,

  output logic         wb_empty,
  input  logic         wb_reserve,
  input  logic         wb_release,
  input  logic         wb_capture,
  input  logic [1:0]   wb_chunk,
  input  logic [127:0] wb_data,
  input  logic         wb_header,
  input  logic [41:0]  wb_header_line,
  input  logic [7:0]   wb_header_asid,
  input  logic [7:0]   wb_header_tags,
  input  logic         wb_commit_writeback,
  input  logic         wb_commit_snoop,
  output logic         wb_busy,
  output logic [41:0]  wb_line,
  output logic [7:0]   wb_asid,
  output logic         wb_request_pending,

  input  logic         store_granted,
  input  logic         fill_hold,
  output logic         fill_block,
  output logic         fill_accept,
  output logic         beat_valid,
  output logic [1:0]   beat_index,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_tags,
  output logic [2:0]   beat_id,
  output logic         beat_last,
  output logic [1:0]   beat_state,
  output logic         beat_error,

  output logic         snoop_valid,
  output logic [41:0]  snoop_line,
  output logic [7:0]   snoop_asid,
  output logic         snoop_response_free,
  input  logic         snoop_respond,
  input  logic         snoop_hit,
  input  logic         snoop_dirty
);

  localparam logic [2:0] EMPTY = 3'd0;
  localparam logic [2:0] FILLING = 3'd1;
  localparam logic [2:0] REQUEST = 3'd2;
  localparam logic [2:0] SNOOPED = 3'd3;
  localparam logic [2:0] SEND = 3'd4;
  localparam logic [1:0] WRITEBACK = 2'd2;

  logic         request_free;
  logic         load_writeback;
  logic         load_read;
  logic         writeback_accepted;

  logic [2:0]   wb_state;
  logic         header_valid;
  logic         request_loaded;
  logic [1:0]   send_beat;
  logic [127:0] wb_chunk_data [4];
  logic [7:0]   wb_tags;
  logic         wb_beat_accepted;

  logic         fill_seen;
  logic         receiving;
  logic         receiving_next;
  logic [1:0]   fill_count;
  logic         beat_clock;

  logic         snoop_accept;
  logic         response_accept;

  // request channel
  // a queued writeback goes ahead of reads so that the buffer drains.
  assign request_free = !l2_req_valid || l2_req_ready;
  assign load_writeback = request_free && wb_state == REQUEST && !request_loaded;
  assign load_read = request_free && !load_writeback && read_valid;
  assign read_taken = load_read;
  assign writeback_accepted = l2_req_valid && l2_req_ready && l2_req_op == WRITEBACK;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l2_req_valid <= 1'b0;
    end else if (request_free) begin
      l2_req_valid <= load_writeback || load_read;
    end
  end

  always_ff @(posedge clk) begin
    if (load_writeback) begin
      l2_req_op <= WRITEBACK;
      l2_req_line <= wb_line;
      l2_req_asid <= wb_asid;
      l2_req_id <= 3'd0;
    end else if (load_read) begin
      l2_req_op <= {1'b0, read_unique};
      l2_req_line <= read_line;
      l2_req_asid <= read_asid;
      l2_req_id <= read_id;
    end
  end

  // writeback buffer
  assign wb_beat_accepted = l2_wb_valid && l2_wb_ready;
  assign response_accept = l2_snpresp_valid && l2_snpresp_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb_state <= EMPTY;
      header_valid <= 1'b0;
      request_loaded <= 1'b0;
      send_beat <= 2'd0;
    end else begin
      case (wb_state)
        EMPTY: begin
          if (wb_reserve) begin
            wb_state <= FILLING;
          end
        end
        FILLING: begin
          if (wb_release) begin
            wb_state <= EMPTY;
            header_valid <= 1'b0;
          end else if (wb_commit_writeback) begin
            wb_state <= REQUEST;
          end else if (wb_commit_snoop) begin
            wb_state <= SNOOPED;
          end
          if (wb_header) begin
            header_valid <= 1'b1;
          end
        end
        REQUEST: begin
          if (load_writeback) begin
            request_loaded <= 1'b1;
          end
          if (writeback_accepted) begin
            wb_state <= SEND;
            request_loaded <= 1'b0;
          end
        end
        SNOOPED: begin
          if (response_accept) begin
            wb_state <= SEND;
          end
        end
        default: begin
          if (wb_beat_accepted) begin
            send_beat <= send_beat + 2'd1;
            if (send_beat == 2'd3) begin
              wb_state <= EMPTY;
              header_valid <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // the chunks shift toward chunk 0 as beats leave, so the port is driven
  // straight from a register
  for (genvar c = 0; c < 4; c++) begin : g_chunk
    logic         chunk_clock;
    logic [127:0] stored;

    dcu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((wb_capture && wb_chunk == 2'(c)) || wb_beat_accepted),
      .test_enable (scan_en),
      .gated_clk   (chunk_clock)
    );

    if (c == 3) begin : g_last
      always_ff @(posedge chunk_clock) begin
        stored <= wb_data;
      end
    end else begin : g_inner
      always_ff @(posedge chunk_clock) begin
        stored <= wb_capture ? wb_data : wb_chunk_data[c+1];
      end
    end

    assign wb_chunk_data[c] = stored;
  end

  always_ff @(posedge clk) begin
    if (wb_header) begin
      wb_line <= wb_header_line;
      wb_asid <= wb_header_asid;
    end
    if (wb_header) begin
      wb_tags <= wb_header_tags;
    end else if (wb_beat_accepted) begin
      wb_tags <= {2'b00, wb_tags[7:2]};
    end
  end

  assign wb_empty = wb_state == EMPTY;
  assign wb_busy = wb_state != EMPTY && header_valid;
  assign wb_request_pending = wb_state == REQUEST;

  assign l2_wb_valid = wb_state == SEND;
  assign l2_wb_data = wb_chunk_data[0];
  assign l2_wb_tags = wb_tags[1:0];
  assign l2_wb_last = send_beat == 2'd3;

  // fill
  // the first beat is taken only when the four slots after it are free:
  // no store is granted in the cycle that raises ready, nor while ready
  // is high, and the later beats own their slots by priority.
  assign fill_accept = l2_fill_valid && l2_fill_ready;
  assign receiving_next = fill_accept ? fill_count != 2'd3 : receiving;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l2_fill_ready <= 1'b0;
      fill_seen <= 1'b0;
      receiving <= 1'b0;
      fill_count <= 2'd0;
      beat_valid <= 1'b0;
    end else begin
      l2_fill_ready <= receiving_next
                       || (l2_fill_valid && !fill_accept && !store_granted && !fill_hold);
      fill_seen <= l2_fill_valid && !fill_accept;
      receiving <= receiving_next;
      fill_count <= fill_count + 2'(fill_accept);
      beat_valid <= fill_accept;
    end
  end

  assign fill_block = fill_seen || l2_fill_ready || receiving;

  dcu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_index <= fill_count;
    beat_data <= l2_fill_data;
    for (int beat = 0; beat < 4; beat++) begin
      if (fill_count == 2'(beat)) begin
        beat_tags[2*beat+:2] <= l2_fill_tags;
      end
    end
    beat_id <= l2_fill_id;
    beat_last <= fill_count == 2'd3;
    beat_state <= l2_fill_state;
    beat_error <= l2_fill_error;
  end

  // snoop
  assign snoop_accept = l2_snp_valid && l2_snp_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snoop_valid <= 1'b0;
      l2_snp_ready <= 1'b0;
      l2_snpresp_valid <= 1'b0;
    end else begin
      snoop_valid <= snoop_accept || (snoop_valid && !snoop_respond);
      l2_snp_ready <= !snoop_accept && !(snoop_valid && !snoop_respond);
      if (snoop_respond) begin
        l2_snpresp_valid <= 1'b1;
      end else if (response_accept) begin
        l2_snpresp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_accept) begin
      snoop_line <= l2_snp_line;
      snoop_asid <= l2_snp_asid;
    end
    if (snoop_respond) begin
      l2_snpresp_hit <= snoop_hit;
      l2_snpresp_dirty <= snoop_dirty;
    end
  end

  assign snoop_response_free = !l2_snpresp_valid;

  fill_beats_together: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) receiving |-> l2_fill_ready);
  fill_last_marked: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) fill_accept |-> l2_fill_last == (fill_count == 2'd3));
  fill_beats_consecutive: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) receiving |-> l2_fill_valid);
  snoop_dirty_buffered: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) snoop_respond && snoop_dirty |-> wb_commit_snoop);

endmodule
