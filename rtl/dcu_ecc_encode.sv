module dcu_ecc_encode (
  input  logic [51:0] data,
  output logic [6:0]  check
);

  // hsiao check matrix, one row per check bit
  // Data columns are the 35 weight-3 patterns and 17 of the 21 weight-5 patterns,
  // which keeps every row at 27 or 28 ones (a five-level XOR tree).
  localparam logic [51:0] ROW [7] = '{
    52'h0fff800007fff,
    52'hf07f801ff801f,
    52'h778f87e0781e1,
    52'hbbf1b8e388e22,
    52'hddb6db2c93244,
    52'heedb6d5525488,
    52'hff6c769a46910
  };

  for (genvar r = 0; r < 7; r++) begin : g_check
    assign check[r] = ^(data & ROW[r]);
  end

endmodule
