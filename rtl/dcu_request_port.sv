module dcu_request_port #(
  parameter int SLOTS = 8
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
  // bits 14 to 4 carry no meaning for the cache
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  core_req_perms,
  /* verilator lint_on UNUSEDSIGNAL */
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

  input  logic         accept_enable,

  output logic         head_valid,
  input  logic         head_take,
  output logic [1:0]   head_thread,
  output logic [1:0]   head_op,
  output logic [1:0]   head_size,
  output logic [63:0]  head_cursor,
  output logic [63:0]  head_offset,
  output logic [63:0]  head_base,
  output logic [63:0]  head_top,
  output logic [4:0]   head_perms,
  output logic [63:0]  head_wdata,
  output logic         head_wtag,

  input  logic         response_write,
  input  logic [1:0]   response_thread,
  input  logic [63:0]  response_data,
  input  logic         response_tag,
  input  logic         response_fault,
  input  logic [3:0]   response_code,

  output logic         idle
);

  localparam int REQUEST_BITS = 332;
  localparam int RESPONSE_BITS = 72;

  logic                     accept;
  logic [REQUEST_BITS-1:0]  incoming;
  logic [REQUEST_BITS-1:0]  head;
  logic [REQUEST_BITS-1:0]  skid;
  logic                     skid_valid;
  logic                     head_from_skid;
  logic                     head_from_port;
  logic                     skid_from_port;
  logic                     head_load;
  logic                     head_valid_next;
  logic                     skid_valid_next;
  logic                     head_clock;
  logic                     skid_clock;

  logic [3:0]               outstanding;
  logic [3:0]               outstanding_next;
  logic [3:0]               queued;
  logic [3:0]               queued_next;
  logic                     pop;
  logic [2:0]               write_pointer;
  logic [2:0]               read_pointer;
  logic [RESPONSE_BITS-1:0] response_entry [7];
  logic                     out_load;
  logic                     out_from_ring;
  logic                     ring_write;
  logic [2:0]               ring_count;
  logic                     out_clock;
  logic [RESPONSE_BITS-1:0] incoming_response;
  logic [RESPONSE_BITS-1:0] out_entry;
  logic [RESPONSE_BITS-1:0] ring_head;

  assign accept = core_req_valid && core_req_ready;

  // only the permission bits that are checked are kept
  assign incoming = {core_req_thread, core_req_op, core_req_size, core_req_cursor, core_req_offset,
                     core_req_base, core_req_top,
                     core_req_perms[15], core_req_perms[3], core_req_perms[2], core_req_perms[1], core_req_perms[0],
                     core_req_wdata, core_req_wtag};

  // request registers with one skid entry
  assign head_from_skid = head_take && skid_valid;
  assign head_from_port = accept && (!head_valid || (head_take && !skid_valid));
  assign skid_from_port = accept && head_valid && !head_take;
  assign head_load = head_from_skid || head_from_port;

  assign head_valid_next = head_load || (head_valid && !head_take);
  assign skid_valid_next = skid_from_port || (skid_valid && !head_take);

  dcu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  dcu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_from_port),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= head_from_skid ? skid : incoming;
  end

  always_ff @(posedge skid_clock) begin
    skid <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  assign {head_thread, head_op, head_size, head_cursor, head_offset, head_base, head_top, head_perms,
          head_wdata, head_wtag} = head;

  // acceptance
  // every accepted request holds a replay slot and a response slot until it
  // responds, so the ready flop looks at the counts after this edge.
  assign pop = core_resp_valid && core_resp_ready;
  assign outstanding_next = outstanding + 4'(accept) - 4'(response_write);
  assign queued_next = queued + 4'(response_write) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= 4'd0;
      queued <= 4'd0;
      core_req_ready <= 1'b0;
      core_resp_valid <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      queued <= queued_next;
      core_req_ready <= accept_enable && !skid_valid_next && outstanding_next < 4'(SLOTS)
                        && outstanding_next + queued_next < 4'd8;
      core_resp_valid <= (core_resp_valid && !pop) || out_from_ring || (out_load && response_write);
    end
  end

  assign idle = outstanding == 4'd0;

  // response queue
  // The port is driven from an output register, with seven entries behind
  // it, so the response leaves from a flop. A response goes straight to the
  // output register when nothing waits ahead of it.

  assign incoming_response = {response_thread, response_data, response_tag, response_fault, response_code};
  assign out_load = !core_resp_valid || pop;
  assign out_from_ring = out_load && ring_count != 3'd0;
  assign ring_write = response_write && !(out_load && ring_count == 3'd0);

  for (genvar i = 0; i < 7; i++) begin : g_response
    logic                     entry_clock;
    logic [RESPONSE_BITS-1:0] stored;

    dcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_write && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= incoming_response;
    end

    assign response_entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      ring_count <= 3'd0;
    end else begin
      if (ring_write) begin
        write_pointer <= write_pointer == 3'd6 ? 3'd0 : write_pointer + 3'd1;
      end
      if (out_from_ring) begin
        read_pointer <= read_pointer == 3'd6 ? 3'd0 : read_pointer + 3'd1;
      end
      ring_count <= ring_count + 3'(ring_write) - 3'(out_from_ring);
    end
  end

  dcu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_from_ring || (out_load && response_write)),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_comb begin
    ring_head = '0;
    for (int i = 0; i < 7; i++) begin
      ring_head = ring_head | (response_entry[i] & {RESPONSE_BITS{read_pointer == 3'(i)}});
    end
  end

  always_ff @(posedge out_clock) begin
    out_entry <= out_from_ring ? ring_head : incoming_response;
  end

  assign {core_resp_thread, core_resp_data, core_resp_tag, core_resp_fault, core_resp_code} = out_entry;

  response_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) response_write |-> queued < 4'd8);
  one_response: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) response_write |-> outstanding != 4'd0);
  output_first: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ring_count != 3'd0 |-> core_resp_valid);
  request_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) accept |-> !skid_valid);

endmodule
