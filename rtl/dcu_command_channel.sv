module dcu_command_channel (
  input  logic       pclk,
  input  logic       pclk_hold,
  input  logic       pclk_clear,
  input  logic       command_write,
  input  logic [1:0] command_op,
  input  logic [7:0] command_asid,
  input  logic [6:0] command_mask,
  output logic       command_busy,
  output logic       command_complete,
  output logic [1:0] command_op_sent,

  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       clk_hold,
  input  logic       clk_clear,
  output logic       cmd_valid,
  output logic [1:0] cmd_op,
  output logic [7:0] cmd_asid,
  output logic [6:0] cmd_mask,
  input  logic       cmd_done
);

  logic        request;
  logic [16:0] command_data;
  logic        completion_seen;

  logic        request_seen;
  logic        request_taken;
  logic        arrived;
  logic        waiting;
  logic        in_flight;
  logic        reportable;
  logic        deliver;
  logic        completion;

  // pclk side
  always_ff @(posedge pclk) begin
    if (pclk_clear) begin
      request <= 1'b0;
      command_data <= '0;
    end else if (command_write & !pclk_hold) begin
      request <= !request;
      command_data <= {command_op, command_asid, command_mask};
    end
  end

  dcu_sync u_completion_sync (
    .clk     (pclk),
    .reset_n (!pclk_hold),
    .d       (completion),
    .q       (completion_seen)
  );

  assign command_complete = command_busy & (completion_seen == request) & !pclk_hold;
  assign command_op_sent = command_data[16:15];

  always_ff @(posedge pclk) begin
    if (pclk_hold)
      command_busy <= 1'b0;
    else if (command_write)
      command_busy <= 1'b1;
    else if (command_complete)
      command_busy <= 1'b0;
  end

  // clk side
  dcu_sync u_request_sync (
    .clk     (clk),
    .reset_n (!clk_hold),
    .d       (request),
    .q       (request_seen)
  );

  assign arrived = request_seen != request_taken;
  assign deliver = waiting & !in_flight & !clk_hold;

  always_ff @(posedge clk) begin
    if (clk_hold)
      request_taken <= 1'b0;
    else
      request_taken <= request_seen;
  end

  always_ff @(posedge clk) begin
    if (clk_hold)
      waiting <= 1'b0;
    else if (arrived)
      waiting <= 1'b1;
    else if (deliver)
      waiting <= 1'b0;
  end

  // the core may still run a command from before a pclk reset. A new command
  // waits for it, and its completion is not reported.
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      in_flight <= 1'b0;
    else if (deliver)
      in_flight <= 1'b1;
    else if (cmd_done)
      in_flight <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (clk_hold)
      reportable <= 1'b0;
    else if (deliver)
      reportable <= 1'b1;
    else if (cmd_done)
      reportable <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (clk_clear)
      completion <= 1'b0;
    else if (!clk_hold & reportable & cmd_done)
      completion <= !completion;
  end

  // command data stays stable in pclk until its completion returns
  always_ff @(posedge clk) begin
    if (clk_hold)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= deliver;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cmd_op <= '0;
      cmd_asid <= '0;
      cmd_mask <= '0;
    end else if (deliver) begin
      cmd_op <= command_data[16:15];
      cmd_asid <= command_data[14:7];
      cmd_mask <= command_data[6:0];
    end
  end

endmodule
