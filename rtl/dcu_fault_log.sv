module dcu_fault_log (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        pipe_valid,
  input  logic [1:0]  pipe_thread,
  input  logic [1:0]  pipe_op,
  input  logic [3:0]  pipe_code,
  input  logic [47:0] pipe_address,

  input  logic        repair_valid,
  input  logic [6:0]  repair_set,
  input  logic [1:0]  repair_way,
  input  logic        repair_dirty,
  output logic        repair_ready,

  input  logic        drop_valid,
  input  logic [2:0]  drop_id,
  output logic        drop_ready,

  output logic        pending,

  output logic        log_valid,
  output logic [1:0]  log_thread,
  output logic [1:0]  log_op,
  output logic [3:0]  log_code,
  output logic [47:0] log_address,
  output logic        event_ecc_double
);

  localparam logic [3:0] UNCORRECTABLE = 4'd8;
  localparam logic [3:0] DROPPED = 4'd9;

  logic        repair_held;
  logic [6:0]  held_set;
  logic [1:0]  held_way;
  logic        held_dirty;
  logic        drop_held;
  logic [2:0]  held_id;
  logic        send_repair;
  logic        send_drop;

  // entries from the sequencer and the fill wait here while the pipeline
  // logs, so nothing is lost when several arrive in one cycle.
  assign send_repair = !pipe_valid && repair_held;
  assign send_drop = !pipe_valid && !repair_held && drop_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      repair_held <= 1'b0;
      drop_held <= 1'b0;
    end else begin
      repair_held <= repair_valid || (repair_held && !send_repair);
      drop_held <= drop_valid || (drop_held && !send_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (repair_valid) begin
      held_set <= repair_set;
      held_way <= repair_way;
      held_dirty <= repair_dirty;
    end
    if (drop_valid) begin
      held_id <= drop_id;
    end
  end

  assign repair_ready = !repair_held;
  assign drop_ready = !drop_held;
  assign pending = repair_held || drop_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      log_valid <= 1'b0;
      event_ecc_double <= 1'b0;
    end else begin
      log_valid <= pipe_valid || repair_held || drop_held;
      event_ecc_double <= (pipe_valid && pipe_code == UNCORRECTABLE) || send_repair;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid) begin
      log_thread <= pipe_thread;
      log_op <= pipe_op;
      log_code <= pipe_code;
      log_address <= pipe_address;
    end else if (repair_held) begin
      log_thread <= 2'd0;
      log_op <= 2'd0;
      log_code <= UNCORRECTABLE;
      log_address <= {35'd0, held_set, 3'd0, held_dirty, held_way};
    end else begin
      log_thread <= 2'd0;
      log_op <= 2'd0;
      log_code <= DROPPED;
      log_address <= {45'd0, held_id};
    end
  end

  repair_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) repair_valid |-> !repair_held);
  drop_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) drop_valid |-> !drop_held);

endmodule
