module dcu_line_state (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       clear,

  input  logic [6:0] pipe_read_set,
  output logic [7:0] pipe_read_state,
  output logic [2:0] pipe_read_lru,

  input  logic [6:0] seq_read_set,
  output logic [7:0] seq_read_state,

  input  logic       pipe_write,
  input  logic       pipe_touch,
  input  logic [6:0] pipe_set,
  input  logic [1:0] pipe_way,
  input  logic [1:0] pipe_state,

  input  logic       slot_write,
  input  logic       slot_touch,
  input  logic [6:0] slot_set,
  input  logic [1:0] slot_way,
  input  logic [1:0] slot_state
);

  logic [7:0] state [128];
  logic [2:0] lru [128];

  // tree bit 0 points to the older pair, bits 1 and 2 to the older way of each pair
  function automatic logic [2:0] touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    if (!way[1]) begin
      result[0] = 1'b1;
      result[1] = !way[0];
    end else begin
      result[0] = 1'b0;
      result[2] = !way[0];
    end
    return result;
  endfunction

  for (genvar s = 0; s < 128; s++) begin : g_set
    logic       pipe_hit;
    logic       slot_hit;
    logic [2:0] lru_after_pipe;

    assign pipe_hit = pipe_set == 7'(s);
    assign slot_hit = slot_set == 7'(s);
    assign lru_after_pipe = (pipe_touch && pipe_hit) ? touch(lru[s], pipe_way) : lru[s];

    always_ff @(posedge clk) begin
      if (!reset_n || clear) begin
        state[s] <= 8'd0;
      end else begin
        for (int w = 0; w < 4; w++) begin
          if (slot_write && slot_hit && slot_way == 2'(w)) begin
            state[s][2*w+:2] <= slot_state;
          end else if (pipe_write && pipe_hit && pipe_way == 2'(w)) begin
            state[s][2*w+:2] <= pipe_state;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lru[s] <= 3'd0;
      end else if (slot_touch && slot_hit) begin
        lru[s] <= touch(lru_after_pipe, slot_way);
      end else if (pipe_touch && pipe_hit) begin
        lru[s] <= lru_after_pipe;
      end
    end
  end

  assign pipe_read_state = state[pipe_read_set];
  assign pipe_read_lru = lru[pipe_read_set];
  assign seq_read_state = state[seq_read_set];

endmodule
