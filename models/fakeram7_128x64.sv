module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // stuck cells
  // +stuckN=INSTANCE:ADDRESS:BIT:VALUE (N from 0 to 7) plants a cell that always
  // reads VALUE in the model whose path ends in INSTANCE. An index [i] in the path is
  // written _i, so that no shell takes the plusarg for a pattern. Nothing changes without it.
  localparam int STUCK_SLOTS = 8;

  int         stuck_count = 0;
  logic [6:0] stuck_address [STUCK_SLOTS];
  logic [5:0] stuck_bit [STUCK_SLOTS];
  logic       stuck_value [STUCK_SLOTS];
  string      stuck_path;

  function automatic int stuck_number(string text);
    if (text.len() == 0)
      return -1;
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9")
        return -1;
    return text.atoi();
  endfunction

  function automatic void plant_stuck_cell(int n);
    string text;
    string field[$];
    string target;
    int    start = 0;
    int    address;
    int    bit_index;
    int    value;
    if (!$value$plusargs($sformatf("stuck%0d=%%s", n), text))
      return;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ":") begin
        field.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    if (field.size() != 4 || field[0].len() == 0)
      $fatal(1, "+stuck%0d=%s is not INSTANCE:ADDRESS:BIT:VALUE", n, text);
    target = field[0];
    if (stuck_path.len() < target.len()
        || stuck_path.substr(stuck_path.len() - target.len(), stuck_path.len() - 1) != target
        || (stuck_path.len() > target.len() && stuck_path[stuck_path.len() - target.len() - 1] != "."))
      return;
    address = stuck_number(field[1]);
    bit_index = stuck_number(field[2]);
    value = stuck_number(field[3]);
    if (address < 0 || address > 127 || bit_index < 0 || bit_index > 63 || value < 0 || value > 1)
      $fatal(1, "+stuck%0d=%s does not name a cell of the 128 x 64 array of %s", n, text, stuck_path);
    stuck_address[stuck_count] = 7'(address);
    stuck_bit[stuck_count] = 6'(bit_index);
    stuck_value[stuck_count] = 1'(value);
    stuck_count++;
    $display("%s: bit %0d of address %0d stuck at %0d", stuck_path, bit_index, address, value);
  endfunction

  function automatic string without_brackets(string text);
    string result = "";
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "[")
        result = {result, "_"};
      else if (text[i] != "]")
        result = {result, text.substr(i, i)};
    return result;
  endfunction

  initial begin
    stuck_path = without_brackets($sformatf("%m"));
    for (int n = 0; n < STUCK_SLOTS; n++)
      plant_stuck_cell(n);
  end

  // read data is valid only in the cycle after a read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      for (int n = 0; n < stuck_count; n++)
        if (addr_in == stuck_address[n])
          rd_out[stuck_bit[n]] <= stuck_value[n];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
