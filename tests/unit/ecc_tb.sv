`timescale 1ns/1ps

module ecc_tb;

  localparam int RANDOM_WORDS = 300;
  localparam int PAIR_WORDS = 12;

  logic [51:0] data;
  logic [6:0]  check;
  logic [51:0] stored_data;
  logic [6:0]  stored_check;
  logic [51:0] corrected;
  logic        single_error;
  logic        double_error;

  int passed = 0;
  int failed = 0;
  int errors;

  dcu_ecc_encode u_encode (
    .data(data),
    .check(check)
  );

  dcu_ecc_decode u_decode (
    .data(stored_data),
    .check(stored_check),
    .corrected(corrected),
    .single_error(single_error),
    .double_error(double_error)
  );

  function automatic logic [51:0] random_word();
    logic [63:0] bits;
    bits = {$urandom(), $urandom()};
    return bits[51:0];
  endfunction

  task automatic finish_test(input string name);
    if (errors == 0) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s (%0d errors)", name, errors);
    end
  endtask

  task automatic report(input string what);
    errors++;
    if (errors <= 4) begin
      $display("      %s: data %h check %h -> corrected %h single %b double %b",
               what, stored_data, stored_check, corrected, single_error, double_error);
    end
  endtask

  // flip bit position 0 to 51 of the data or 52 to 58 of the check bits
  task automatic decode_flipped(input logic [51:0] word, input int first, input int second);
    logic [58:0] codeword;
    data = word;
    #1;
    codeword = {check, word};
    if (first >= 0) begin
      codeword[first] = ~codeword[first];
    end
    if (second >= 0) begin
      codeword[second] = ~codeword[second];
    end
    stored_data = codeword[51:0];
    stored_check = codeword[58:52];
    #1;
  endtask

  logic [6:0] column [52];
  logic [51:0] known_data [8] = '{
    52'h0000000000000, 52'hfffffffffffff, 52'h123456789abcd, 52'hfedcba9876543,
    52'hf2a7452e6b438, 52'h65132269e0d37, 52'h0c5c7a6a3a450, 52'hd23f0128b2f33
  };
  logic [6:0] known_check [8] = '{7'h00, 7'h7e, 7'h5d, 7'h0c, 7'h24, 7'h69, 7'h78, 7'h08};
  logic [51:0] word;
  int weight;
  int row_weight;

  initial begin
    void'($urandom(32'd2024));

    // matrix shape
    errors = 0;
    for (int j = 0; j < 52; j++) begin
      data = 52'b1 << j;
      #1;
      column[j] = check;
      weight = $countones(check);
      if (weight < 3 || weight % 2 == 0) begin
        errors++;
        $display("      column %0d = %b has weight %0d", j, check, weight);
      end
      for (int k = 0; k < j; k++) begin
        if (column[k] == column[j]) begin
          errors++;
          $display("      columns %0d and %0d are both %b", k, j, check);
        end
      end
    end
    finish_test("every data column distinct, odd weight, not a check column");

    errors = 0;
    for (int r = 0; r < 7; r++) begin
      row_weight = 0;
      for (int j = 0; j < 52; j++) begin
        row_weight += int'(column[j][r]);
      end
      if (row_weight < 27 || row_weight > 28) begin
        errors++;
        $display("      row %0d has %0d ones", r, row_weight);
      end
    end
    finish_test("row weights 27 or 28");

    // known answers, computed outside the design from the column list
    errors = 0;
    for (int i = 0; i < 8; i++) begin
      data = known_data[i];
      #1;
      if (check !== known_check[i]) begin
        errors++;
        $display("      data %h gives check %h, expected %h", data, check, known_check[i]);
      end
    end
    finish_test("known check bits");

    // clean words
    errors = 0;
    for (int i = 0; i < RANDOM_WORDS; i++) begin
      decode_flipped(random_word(), -1, -1);
      if (single_error !== 1'b0 || double_error !== 1'b0 || corrected !== data) begin
        report("clean word");
      end
    end
    finish_test("clean words decode without error");

    // every single flip
    errors = 0;
    for (int i = 0; i < RANDOM_WORDS; i++) begin
      word = random_word();
      for (int b = 0; b < 59; b++) begin
        decode_flipped(word, b, -1);
        if (single_error !== 1'b1 || double_error !== 1'b0 || corrected !== word) begin
          report($sformatf("flip %0d", b));
        end
      end
    end
    finish_test("every single flip is corrected");

    // every pair of flips on a sample of words
    errors = 0;
    for (int i = 0; i < PAIR_WORDS; i++) begin
      word = i == 0 ? 52'h0 : random_word();
      for (int a = 0; a < 59; a++) begin
        for (int b = a + 1; b < 59; b++) begin
          decode_flipped(word, a, b);
          if (single_error !== 1'b0 || double_error !== 1'b1) begin
            report($sformatf("flips %0d and %0d", a, b));
          end
        end
      end
    end
    finish_test("every double flip is detected");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
