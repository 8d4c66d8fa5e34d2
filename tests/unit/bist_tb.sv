`timescale 1ns/1ps

module bist_tb;

  localparam int RUN_CYCLES = 6403;
  localparam int TIMEOUT = 20000;
  localparam int FAULTS = 4;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic start = 1'b0;

  always #0.5 clk = ~clk;

  logic         busy;
  logic         done;
  logic [11:0]  fail;
  logic [95:0]  fail_address;
  logic         request_valid;
  logic         request_ready;
  logic         request_write;
  logic         request_tag;
  logic [7:0]   request_address;
  logic         request_half;
  logic         request_ones;
  logic         response_valid;
  logic [511:0] response_data;

  dcu_bist u_bist (
    .clk(clk),
    .reset_n(reset_n),
    .start(start),
    .busy(busy),
    .done(done),
    .fail(fail),
    .fail_address(fail_address),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_write(request_write),
    .request_tag(request_tag),
    .request_address(request_address),
    .request_half(request_half),
    .request_ones(request_ones),
    .response_valid(response_valid),
    .response_data(response_data)
  );

  // array port stand-in
  logic        stall;
  logic [15:0] lfsr = 16'hace1;
  logic        granted;

  always_ff @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  assign request_ready = !stall || lfsr[1:0] != 2'b00;
  assign granted = request_valid && request_ready;

  // planted stuck-at cells
  logic       fault_active [FAULTS];
  int         fault_macro [FAULTS];
  logic [7:0] fault_address [FAULTS];
  int         fault_bit [FAULTS];
  logic       fault_value [FAULTS];

  function automatic logic [127:0] stored_word(input int macro, input logic [7:0] address,
                                               input logic [127:0] word);
    logic [127:0] result;
    result = word;
    for (int k = 0; k < FAULTS; k++) begin
      if (fault_active[k] && fault_macro[k] == macro && fault_address[k] == address) begin
        result[fault_bit[k]] = fault_value[k];
      end
    end
    return result;
  endfunction

  logic [127:0] data_read [8];
  logic         check_contents = 1'b0;
  logic [11:0]  macro_nonzero;
  logic [63:0]  tag_read [4];

  for (genvar m = 0; m < 8; m++) begin : g_data
    logic         enable;
    logic [127:0] write_data;

    assign enable = granted && !request_tag && request_half == m[0];
    assign write_data = stored_word(m, request_address, {128{request_ones}});

    dcu_data_ram u_ram (
      .clk(clk),
      .enable(enable),
      .write(request_write),
      .address(request_address),
      .write_data(write_data),
      .read_data(data_read[m])
    );

    logic nonzero = 1'b0;

    always @(posedge check_contents) begin
      nonzero = 1'b0;
      for (int a = 0; a < 256; a++) begin
        if (u_ram.u_macro.memory[a] !== 128'h0) begin
          nonzero = 1'b1;
        end
      end
    end

    assign macro_nonzero[m] = nonzero;
  end

  for (genvar w = 0; w < 4; w++) begin : g_tag
    logic        enable;
    logic [63:0] write_data;
    logic [127:0] widened;

    assign enable = granted && request_tag;
    assign widened = stored_word(8 + w, request_address, {128{request_ones}});
    assign write_data = widened[63:0];

    dcu_tag_ram u_ram (
      .clk(clk),
      .enable(enable),
      .write(request_write),
      .address(request_address[6:0]),
      .write_data(write_data),
      .read_data(tag_read[w])
    );

    logic nonzero = 1'b0;

    always @(posedge check_contents) begin
      nonzero = 1'b0;
      for (int a = 0; a < 128; a++) begin
        if (u_ram.u_macro.memory[a] !== 64'h0) begin
          nonzero = 1'b1;
        end
      end
    end

    assign macro_nonzero[8+w] = nonzero;
  end

  // read data of a granted read at the macro outputs one cycle later
  logic read_tag;
  logic read_half;

  always_ff @(posedge clk) begin
    response_valid <= reset_n && granted && !request_write;
    read_tag <= request_tag;
    read_half <= request_half;
  end

  // the upper half of a tag slice carries inverted data, which the engine must ignore
  for (genvar w = 0; w < 4; w++) begin : g_response
    assign response_data[128*w+:128] = read_tag ? {~tag_read[w], tag_read[w]}
                                                : data_read[2*w+int'(read_half)];
  end

  // expected march sequence
  typedef struct packed {
    logic       write;
    logic       tag;
    logic [7:0] address;
    logic       half;
    logic       ones;
  } operation_t;

  operation_t march [$];
  int position = 0;
  int sequence_errors = 0;

  task automatic add_operation(input logic tag, input int location, input logic write, input logic ones);
    operation_t operation;
    operation.write = write;
    operation.tag = tag;
    operation.address = tag ? 8'(location) : 8'(location >> 1);
    operation.half = tag ? 1'b0 : location[0];
    operation.ones = ones;
    march.push_back(operation);
  endtask

  task automatic build_march();
    int last;
    int location;
    march.delete();
    for (int group = 0; group < 2; group++) begin
      last = group == 0 ? 511 : 127;
      for (int element = 0; element < 6; element++) begin
        for (int i = 0; i <= last; i++) begin
          location = element == 3 || element == 4 ? last - i : i;
          case (element)
            0: add_operation(group[0], location, 1'b1, 1'b0);
            1: begin
              add_operation(group[0], location, 1'b0, 1'b0);
              add_operation(group[0], location, 1'b1, 1'b1);
            end
            2: begin
              add_operation(group[0], location, 1'b0, 1'b1);
              add_operation(group[0], location, 1'b1, 1'b0);
            end
            3: begin
              add_operation(group[0], location, 1'b0, 1'b0);
              add_operation(group[0], location, 1'b1, 1'b1);
            end
            4: begin
              add_operation(group[0], location, 1'b0, 1'b1);
              add_operation(group[0], location, 1'b1, 1'b0);
            end
            default: add_operation(group[0], location, 1'b0, 1'b0);
          endcase
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (reset_n && granted) begin
      if (position >= march.size()) begin
        sequence_errors++;
      end else if ({request_write, request_tag, request_address, request_half, request_ones} != march[position]) begin
        sequence_errors++;
        if (sequence_errors <= 4) begin
          $display("      operation %0d is %b, expected %b", position,
                   {request_write, request_tag, request_address, request_half, request_ones}, march[position]);
        end
      end
      position++;
    end
  end

  // checks
  int passed = 0;
  int failed = 0;
  int errors;
  int cycles;

  task automatic clear_faults();
    for (int k = 0; k < FAULTS; k++) begin
      fault_active[k] = 1'b0;
      fault_macro[k] = 0;
      fault_address[k] = 8'd0;
      fault_bit[k] = 0;
      fault_value[k] = 1'b0;
    end
  endtask

  task automatic plant(input int k, input int macro, input logic [7:0] address, input int bit_index,
                       input logic value);
    fault_active[k] = 1'b1;
    fault_macro[k] = macro;
    fault_address[k] = address;
    fault_bit[k] = bit_index;
    fault_value[k] = value;
  endtask

  task automatic pulse_start();
    @(negedge clk);
    position = 0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic run(output int count);
    pulse_start();
    count = 0;
    while (!done && count < TIMEOUT) begin
      if (!busy) begin
        errors++;
        $display("      busy low before done after %0d cycles", count);
        break;
      end
      @(negedge clk);
      count++;
    end
    if (!done) begin
      errors++;
      $display("      no done after %0d cycles", count);
    end
    if (busy) begin
      errors++;
      $display("      busy still high with done");
    end
    if (position != march.size()) begin
      errors++;
      $display("      %0d operations granted, expected %0d", position, march.size());
    end
  endtask

  task automatic expect_result(input logic [11:0] expected_fail, input logic [95:0] expected_address);
    if (fail !== expected_fail) begin
      errors++;
      $display("      fail %03h, expected %03h", fail, expected_fail);
    end
    for (int m = 0; m < 12; m++) begin
      if (expected_fail[m] && fail_address[8*m+:8] !== expected_address[8*m+:8]) begin
        errors++;
        $display("      macro %0d first failing address %02h, expected %02h",
                 m, fail_address[8*m+:8], expected_address[8*m+:8]);
      end
    end
  endtask

  task automatic expect_zero_contents();
    check_contents = 1'b1;
    #0.1;
    check_contents = 1'b0;
    if (macro_nonzero !== 12'h0) begin
      errors++;
      $display("      macros %03h hold nonzero words", macro_nonzero);
    end
  endtask

  task automatic finish_test(input string name);
    errors += sequence_errors;
    sequence_errors = 0;
    if (errors == 0) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s (%0d errors)", name, errors);
    end
  endtask

  logic [95:0] expected_address;

  initial begin
    build_march();
    clear_faults();
    stall = 1'b0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);

    // clean arrays, every slot granted
    errors = 0;
    if (busy || done || fail !== 12'h0) begin
      errors++;
      $display("      not idle after reset");
    end
    run(cycles);
    $display("      run took %0d cycles", cycles);
    if (cycles != RUN_CYCLES) begin
      errors++;
      $display("      expected %0d cycles", RUN_CYCLES);
    end
    expect_result(12'h000, 96'h0);
    expect_zero_contents();
    finish_test("clean arrays pass, all macros end zero");

    // done holds until the next start
    errors = 0;
    repeat (20) @(negedge clk);
    if (!done || busy) begin
      errors++;
      $display("      done %b busy %b while idle", done, busy);
    end
    finish_test("done holds while idle");

    // clean arrays with random stalls and a second start while busy
    errors = 0;
    stall = 1'b1;
    pulse_start();
    repeat (100) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 102;
    while (!done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    $display("      run took %0d cycles with stalls", cycles);
    if (!done || cycles < RUN_CYCLES + 1000 || position != march.size()) begin
      errors++;
      $display("      done %b after %0d cycles and %0d operations", done, cycles, position);
    end
    expect_result(12'h000, 96'h0);
    finish_test("clean arrays pass under stalls");

    // stuck-at-1 in a data macro
    errors = 0;
    stall = 1'b0;
    plant(0, 5, 8'h9c, 77, 1'b1);
    run(cycles);
    expected_address = '0;
    expected_address[8*5+:8] = 8'h9c;
    expect_result(12'h020, expected_address);
    finish_test("stuck-at-1 in data macro 5 at 9c");
    clear_faults();

    // stuck-at-0 in a tag macro, top bit
    errors = 0;
    stall = 1'b1;
    plant(0, 10, 8'h41, 63, 1'b0);
    run(cycles);
    expected_address = '0;
    expected_address[8*10+:8] = 8'h41;
    expect_result(12'h400, expected_address);
    finish_test("stuck-at-0 in tag macro 10 at 41");
    clear_faults();

    // The stuck-at-0 cell has the lowest address but is first read in the
    // second element, and the cell at c8 is the last to miscompare.
    errors = 0;
    stall = 1'b0;
    plant(0, 0, 8'h10, 0, 1'b0);
    plant(1, 0, 8'h30, 64, 1'b1);
    plant(2, 0, 8'hc8, 127, 1'b1);
    plant(3, 8, 8'h7f, 5, 1'b1);
    run(cycles);
    expected_address = '0;
    expected_address[8*0+:8] = 8'h30;
    expected_address[8*8+:8] = 8'h7f;
    expect_result(12'h101, expected_address);
    finish_test("first failure in time, data macro 0 and tag macro 8");
    clear_faults();

    // results clear on the next start
    errors = 0;
    pulse_start();
    if (fail !== 12'h0 || done || !busy) begin
      errors++;
      $display("      fail %03h done %b busy %b after start", fail, done, busy);
    end
    while (!done) begin
      @(negedge clk);
    end
    expect_result(12'h000, 96'h0);
    finish_test("results clear on start");

    // reset during a run
    errors = 0;
    plant(0, 3, 8'h00, 9, 1'b1);
    pulse_start();
    repeat (1500) @(negedge clk);
    reset_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    if (busy || done || request_valid || fail !== 12'h0) begin
      errors++;
      $display("      busy %b done %b valid %b fail %03h after reset", busy, done, request_valid, fail);
    end
    clear_faults();
    run(cycles);
    if (cycles != RUN_CYCLES) begin
      errors++;
      $display("      run after reset took %0d cycles", cycles);
    end
    expect_result(12'h000, 96'h0);
    finish_test("reset mid-run, then a clean run");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
