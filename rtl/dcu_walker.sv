module dcu_walker (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       start,
  input  logic       start_all,
  input  logic [7:0] start_asid,

  output logic [7:0] space_asid,
  output logic       space_all,
  input  logic       space_busy,
  output logic       hold,

  output logic       walk_valid,
  output logic [6:0] walk_set,
  input  logic       walk_done,

  input  logic       wb_empty,
  output logic       done
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_START,
    WALK,
    DRAIN
  } state_t;

  state_t state;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      walk_set <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_START;
          end
        end
        WAIT_START: begin
          if (!space_busy) begin
            state <= WALK;
            walk_set <= 7'd0;
          end
        end
        WALK: begin
          if (walk_done) begin
            walk_set <= walk_set + 7'd1;
            if (walk_set == 7'd127) begin
              state <= DRAIN;
            end
          end
        end
        default: begin
          if (wb_empty) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      space_asid <= start_asid;
      space_all <= start_all;
    end
  end

  // new requests wait until the space has drained, which bounds the wait
  assign hold = state == WAIT_START;
  assign walk_valid = state == WALK;
  assign done = state == DRAIN && wb_empty;

endmodule
