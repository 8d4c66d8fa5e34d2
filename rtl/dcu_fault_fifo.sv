module dcu_fault_fifo (
  input  logic        clk,
  input  logic        clk_hold,
  input  logic        clk_clear,
  input  logic        log_valid,
  input  logic [1:0]  log_thread,
  input  logic [1:0]  log_op,
  input  logic [3:0]  log_code,
  input  logic [47:0] log_address,

  input  logic        pclk,
  input  logic        pclk_hold,
  input  logic        pclk_clear,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_thread,
  output logic [1:0]  head_op,
  output logic [3:0]  head_code,
  output logic [47:0] head_address,
  output logic [7:0]  overflow
);

  logic [55:0] entries [4];
  logic [2:0]  write_binary;
  logic [2:0]  write_next;
  logic [2:0]  write_gray;
  logic [2:0]  read_gray_seen;
  logic        full;
  logic        push;

  logic [2:0]  read_binary;
  logic [2:0]  read_next;
  logic [2:0]  read_gray;
  logic [2:0]  write_gray_seen;
  logic        empty;
  logic        load;
  logic        remove;

  // write side, clk
  dcu_sync #(
    .WIDTH (3)
  ) u_read_gray_sync (
    .clk     (clk),
    .reset_n (!clk_hold),
    .d       (read_gray),
    .q       (read_gray_seen)
  );

  assign full = write_gray == {~read_gray_seen[2:1], read_gray_seen[0]};
  assign push = log_valid & !full & !clk_hold;
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge clk) begin
    if (clk_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // entries are qualified by the write pointer and need no reset
  always_ff @(posedge clk) begin
    if (push)
      entries[write_binary[1:0]] <= {log_thread, log_op, log_code, log_address};
  end

  dcu_gray_counter #(
    .WIDTH (8)
  ) u_overflow (
    .clk       (clk),
    .clk_hold  (clk_hold),
    .clk_clear (clk_clear),
    .increment (log_valid & full),
    .pclk      (pclk),
    .pclk_hold (pclk_hold),
    .count     (overflow)
  );

  // read side, pclk
  dcu_sync #(
    .WIDTH (3)
  ) u_write_gray_sync (
    .clk     (pclk),
    .reset_n (!pclk_hold),
    .d       (write_gray),
    .q       (write_gray_seen)
  );

  // the oldest entry is copied into pclk flops but stays in the FIFO until
  // popped, so the log holds exactly four entries.
  assign empty = read_gray == write_gray_seen;
  assign load = !head_valid & !empty & !pclk_hold;
  assign remove = pop & head_valid & !pclk_hold;
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge pclk) begin
    if (pclk_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (remove) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_hold)
      head_valid <= 1'b0;
    else if (load)
      head_valid <= 1'b1;
    else if (remove)
      head_valid <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (pclk_hold) begin
      head_thread <= '0;
      head_op <= '0;
      head_code <= '0;
      head_address <= '0;
    end else if (load) begin
      head_thread <= entries[read_binary[1:0]][55:54];
      head_op <= entries[read_binary[1:0]][53:52];
      head_code <= entries[read_binary[1:0]][51:48];
      head_address <= entries[read_binary[1:0]][47:0];
    end
  end

endmodule
