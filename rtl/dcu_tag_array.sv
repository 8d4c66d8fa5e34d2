module dcu_tag_array (
  input  logic         clk,

  input  logic [3:0]   enable,
  input  logic         write,
  input  logic [6:0]   set,
  input  logic [63:0]  write_data,

  input  logic [42:0]  pipe_key,
  input  logic [42:0]  seq_key,

  output logic [255:0] raw_entry,
  output logic [207:0] corrected_entry,
  output logic [3:0]   single_error,
  output logic [3:0]   double_error,
  output logic [3:0]   pipe_match,
  output logic [3:0]   seq_match
);

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [63:0] read_data;
    logic [51:0] corrected;

    dcu_tag_ram u_ram (
      .clk        (clk),
      .enable     (enable[w]),
      .write      (write),
      .address    (set),
      .write_data (write_data),
      .read_data  (read_data)
    );

    dcu_ecc_decode u_decode (
      .data         (read_data[51:0]),
      .check        (read_data[58:52]),
      .corrected    (corrected),
      .single_error (single_error[w]),
      .double_error (double_error[w])
    );

    // raw compare for the pipeline so that the match does not wait for the decoder
    assign pipe_match[w] = read_data[43] && read_data[42:0] == pipe_key;
    assign seq_match[w] = corrected[43] && corrected[42:0] == seq_key;

    assign raw_entry[64*w+:64] = read_data;
    assign corrected_entry[52*w+:52] = corrected;
  end

endmodule
