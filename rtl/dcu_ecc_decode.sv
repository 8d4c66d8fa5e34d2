module dcu_ecc_decode (
  input  logic [51:0] data,
  input  logic [6:0]  check,
  output logic [51:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  logic [6:0]  recomputed;
  logic [6:0]  syndrome;
  logic [51:0] data_flip;
  logic [6:0]  check_flip;

  dcu_ecc_encode u_encode (
    .data(data),
    .check(recomputed)
  );

  assign syndrome = recomputed ^ check;

  // Each column is read back from an encoder with one-hot data, so the
  // matrix exists only once. Synthesis folds these instances to constants.
  for (genvar j = 0; j < 52; j++) begin : g_data_column
    logic [6:0] column;

    dcu_ecc_encode u_column (
      .data(52'b1 << j),
      .check(column)
    );

    assign data_flip[j] = syndrome == column;
  end

  for (genvar r = 0; r < 7; r++) begin : g_check_column
    assign check_flip[r] = syndrome == 7'(1 << r);
  end

  assign corrected = data ^ data_flip;

  // an odd syndrome that matches no column is three or more flips
  assign single_error = |data_flip | |check_flip;
  assign double_error = |syndrome & ~single_error;

endmodule
