module dcu_replay_queue #(
  parameter int SLOTS = 8,
  parameter int PAYLOAD_BITS = 121,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic                    insert,
  input  logic [1:0]              insert_thread,
  input  logic [7:0]              insert_asid,
  input  logic [PAYLOAD_BITS-1:0] insert_payload,

  input  logic                    rewait,
  input  logic                    complete,
  input  logic [SLOT_BITS-1:0]    result_slot,

  input  logic [1:0]              wait_kind,
  input  logic [2:0]              wait_entry,

  input  logic                    entry_freed,
  input  logic [2:0]              freed_id,
  input  logic                    freed_error,
  input  logic                    correction_done,

  output logic                    head_valid,
  output logic [SLOT_BITS-1:0]    head_slot,
  output logic [1:0]              head_thread,
  output logic [7:0]              head_asid,
  output logic [PAYLOAD_BITS-1:0] head_payload,
  output logic                    head_error,
  input  logic                    issue,

  output logic [3:0]              thread_busy,
  output logic [SLOTS-1:0]        older_busy,

  input  logic [7:0]              space_asid,
  input  logic                    space_all,
  output logic                    space_busy,
  output logic                    empty
);

  localparam logic [1:0] READY = 2'd0;
  localparam logic [1:0] ON_ENTRY = 2'd1;
  localparam logic [1:0] ON_ANY = 2'd2;
  localparam logic [1:0] ON_CORRECTION = 2'd3;

  logic [SLOTS-1:0]        occupied;
  logic [SLOTS-1:0]        in_flight;
  logic [SLOTS-1:0]        error;
  logic [1:0]              kind [SLOTS];
  logic [2:0]              entry [SLOTS];
  logic [1:0]              thread [SLOTS];
  logic [7:0]              asid [SLOTS];
  logic [PAYLOAD_BITS-1:0] payload [SLOTS];
  logic [SLOTS-1:0]        older [SLOTS];

  logic [SLOTS-1:0]        free_onehot;
  logic [SLOTS-1:0]        candidate;
  logic [SLOTS-1:0]        pick;
  logic [SLOTS-1:0]        head_onehot;
  logic [SLOTS-1:0]        in_space;
  logic [SLOTS-1:0]        older_waiting;
  logic                    incoming_ready;
  logic                    incoming_error;

  // lowest free slot
  always_comb begin
    free_onehot = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (!occupied[j]) begin
        free_onehot = '0;
        free_onehot[j] = 1'b1;
      end
    end
  end

  // a wait that ends in the same cycle as it starts is not waited for
  always_comb begin
    incoming_ready = 1'b0;
    incoming_error = 1'b0;
    case (wait_kind)
      READY: incoming_ready = 1'b1;
      ON_ENTRY: begin
        incoming_ready = entry_freed && freed_id == wait_entry;
        incoming_error = incoming_ready && freed_error;
      end
      ON_ANY: incoming_ready = entry_freed;
      ON_CORRECTION: incoming_ready = correction_done;
      default: incoming_ready = 1'b0;
    endcase
  end

  // slots
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic load;
    logic reload;
    logic woken;
    logic                    payload_clock;
    logic [1:0]              stored_thread;
    logic [7:0]              stored_asid;
    logic [PAYLOAD_BITS-1:0] stored_payload;

    assign load = insert && free_onehot[j];
    assign reload = rewait && result_slot == SLOT_BITS'(j);

    always_comb begin
      case (kind[j])
        READY: woken = 1'b0;
        ON_ENTRY: woken = entry_freed && freed_id == entry[j];
        ON_ANY: woken = entry_freed;
        ON_CORRECTION: woken = correction_done;
        default: woken = 1'b0;
      endcase
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        occupied[j] <= 1'b0;
        in_flight[j] <= 1'b0;
        error[j] <= 1'b0;
        kind[j] <= READY;
        entry[j] <= 3'd0;
      end else if (load || reload) begin
        occupied[j] <= 1'b1;
        in_flight[j] <= 1'b0;
        error[j] <= (reload && error[j]) || incoming_error;
        kind[j] <= incoming_ready ? READY : wait_kind;
        entry[j] <= wait_entry;
      end else if (complete && result_slot == SLOT_BITS'(j)) begin
        occupied[j] <= 1'b0;
        in_flight[j] <= 1'b0;
        error[j] <= 1'b0;
      end else begin
        if (issue && head_onehot[j]) begin
          in_flight[j] <= 1'b1;
        end
        if (woken) begin
          kind[j] <= READY;
          error[j] <= error[j] || (kind[j] == ON_ENTRY && freed_error);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        older[j] <= '0;
      end else if (load) begin
        older[j] <= '0;
      end else if (insert && occupied[j]) begin
        older[j] <= older[j] | free_onehot;
      end
    end

    dcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      stored_thread <= insert_thread;
      stored_asid <= insert_asid;
      stored_payload <= insert_payload;
    end

    assign thread[j] = stored_thread;
    assign asid[j] = stored_asid;
    assign payload[j] = stored_payload;
  end

  // order within a thread
  always_comb begin
    thread_busy = 4'd0;
    for (int j = 0; j < SLOTS; j++) begin
      older_busy[j] = 1'b0;
      older_waiting[j] = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (i != j && occupied[i] && older[i][j] && thread[i] == thread[j]) begin
          older_busy[j] = 1'b1;
          older_waiting[j] = older_waiting[j] || !in_flight[i];
        end
      end
      if (occupied[j]) begin
        thread_busy[thread[j]] = 1'b1;
      end
      candidate[j] = occupied[j] && !in_flight[j] && kind[j] == READY && !older_waiting[j]
                     && !(issue && head_onehot[j]);
      in_space[j] = occupied[j] && (space_all || asid[j] == space_asid);
    end
  end

  // oldest candidate, registered for the next slot
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      pick[j] = candidate[j];
      for (int i = 0; i < SLOTS; i++) begin
        if (i != j && candidate[i] && older[i][j]) begin
          pick[j] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_onehot <= '0;
    end else begin
      head_onehot <= pick;
    end
  end

  always_comb begin
    head_valid = |head_onehot;
    head_slot = '0;
    head_thread = 2'd0;
    head_asid = 8'd0;
    head_payload = '0;
    head_error = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      if (head_onehot[j]) begin
        head_slot = head_slot | SLOT_BITS'(j);
        head_thread = head_thread | thread[j];
        head_asid = head_asid | asid[j];
        head_payload = head_payload | payload[j];
        head_error = head_error | error[j];
      end
    end
  end

  assign space_busy = |in_space;
  assign empty = !(|occupied);

  insert_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) insert |-> !(&occupied));
  head_single: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot0(head_onehot));
  result_in_flight: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (rewait || complete) |-> in_flight[result_slot] && occupied[result_slot]);

endmodule
