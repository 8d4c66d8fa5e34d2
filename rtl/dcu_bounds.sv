module dcu_bounds (
  input  logic        clk,
  input  logic        load,

  input  logic [63:0] cursor,
  input  logic [63:0] offset,
  input  logic [63:0] base,
  input  logic [63:0] top,
  input  logic [1:0]  op,
  input  logic [1:0]  size,
  input  logic [2:0]  perms,
  output logic [47:0] address,

  output logic [4:0]  fault
);

  logic [63:0] address_t;
  logic [63:0] base_t;
  logic [63:0] top_t;
  logic [1:0]  op_t;
  logic [1:0]  size_t;
  logic [2:0]  perms_t;
  logic [63:0] sum;

  logic [3:0]  bytes;
  logic [64:0] end_address;
  logic        untagged;
  logic        denied;
  logic        misaligned;
  logic        noncanonical;
  logic        outside;

  // a stage
  assign sum = cursor + offset;
  assign address = sum[47:0];

  always_ff @(posedge clk) begin
    if (load) begin
      address_t <= sum;
      base_t <= base;
      top_t <= top;
      op_t <= op;
      size_t <= size;
      perms_t <= perms;
    end
  end

  // t stage
  // perms: 0 load, 1 store, 2 valid
  assign bytes = op_t[1] ? 4'd8 : 4'(1 << size_t);
  assign end_address = {1'b0, address_t} + {61'd0, bytes};

  assign untagged = !perms_t[2];
  assign denied = op_t[0] ? !perms_t[1] : !perms_t[0];
  assign misaligned = |(address_t[2:0] & 3'(bytes - 4'd1));
  assign noncanonical = address_t[63:48] != {16{address_t[47]}};
  assign outside = address_t < base_t || end_address > {1'b0, top_t};

  // codes 2 to 6
  assign fault = {outside, noncanonical, misaligned, denied, untagged};

endmodule
