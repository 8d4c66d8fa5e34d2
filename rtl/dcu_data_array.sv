module dcu_data_array (
  input  logic         clk,

  input  logic [7:0]   enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic         write_merge,
  input  logic [127:0] write_data,

  input  logic [127:0] merge_base,
  input  logic [15:0]  merge_mask,
  input  logic [127:0] merge_data,
  output logic [127:0] merged,

  input  logic         read_half,
  input  logic [3:0]   read_way,
  output logic [511:0] way_chunk,
  output logic [127:0] chunk
);

  logic [127:0] macro_write_data;
  logic [127:0] selected [4];

  // store merge by byte lane
  for (genvar b = 0; b < 16; b++) begin : g_byte
    assign merged[8*b+:8] = merge_mask[b] ? merge_data[8*b+:8] : merge_base[8*b+:8];
  end

  assign macro_write_data = write_merge ? merged : write_data;

  // macro 2w+h holds half h of way w
  for (genvar m = 0; m < 8; m++) begin : g_bank
    logic [127:0] read_data;

    dcu_data_ram u_ram (
      .clk        (clk),
      .enable     (enable[m]),
      .write      (write),
      .address    (address),
      .write_data (macro_write_data),
      .read_data  (read_data)
    );
  end

  // way select as and-or, so that unread macros never reach the result
  for (genvar w = 0; w < 4; w++) begin : g_select
    assign way_chunk[128*w+:128] = read_half ? g_bank[2*w+1].read_data : g_bank[2*w].read_data;
    assign selected[w] = way_chunk[128*w+:128] & {128{read_way[w]}};
  end

  assign chunk = selected[0] | selected[1] | selected[2] | selected[3];

endmodule
