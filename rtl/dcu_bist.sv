module dcu_bist (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [11:0]  fail,
  output logic [95:0]  fail_address,
  output logic         request_valid,
  input  logic         request_ready,
  output logic         request_write,
  output logic         request_tag,
  output logic [7:0]   request_address,
  output logic         request_half,
  output logic         request_ones,
  input  logic         response_valid,
  input  logic [511:0] response_data
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_DATA_LOCATION = 9'd511;
  localparam logic [8:0] LAST_TAG_LOCATION = 9'd127;

  logic       running;
  logic       draining;
  logic       tag_group;
  logic [2:0] element;
  logic       second_operation;
  logic [8:0] count;
  logic       checking;
  logic       check_ones;
  logic       check_tag;
  logic       check_half;
  logic [7:0] check_address;
  logic       comparing;
  logic [3:0] compare_mismatch;
  logic       compare_tag;
  logic       compare_half;
  logic [7:0] compare_address;

  // march elements
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  logic       descending;
  logic       read_then_write;
  logic       read_ones;
  logic       write_ones;
  logic       write_operation;
  logic [8:0] last_location;
  logic [8:0] location;
  logic       granted;
  logic       location_done;
  logic       element_done;
  logic       group_done;
  logic       finishing;

  assign descending = element == 3'd3 || element == 3'd4;
  assign read_then_write = element != 3'd0 && element != LAST_ELEMENT;
  assign read_ones = element == 3'd2 || element == 3'd4;
  assign write_ones = element == 3'd1 || element == 3'd3;
  assign write_operation = element == 3'd0 || second_operation;

  assign last_location = tag_group ? LAST_TAG_LOCATION : LAST_DATA_LOCATION;
  assign location = descending ? last_location & ~count : count;

  assign granted = running && request_ready;
  assign location_done = !read_then_write || second_operation;
  assign element_done = location_done && count == last_location;
  assign group_done = element_done && element == LAST_ELEMENT;
  assign finishing = draining && !checking && !comparing;

  // array request
  // Data locations are {address, half}, so both halves of an address are
  // visited before the next address in either direction.
  assign request_valid = running;
  assign request_write = write_operation;
  assign request_tag = tag_group;
  assign request_address = tag_group ? {1'b0, location[6:0]} : location[8:1];
  assign request_half = !tag_group && location[0];
  assign request_ones = write_operation ? write_ones : read_ones;

  // sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      tag_group <= 1'b0;
      element <= 3'd0;
      second_operation <= 1'b0;
      count <= 9'd0;
    end else if (start && !busy) begin
      running <= 1'b1;
      tag_group <= 1'b0;
      element <= 3'd0;
      second_operation <= 1'b0;
      count <= 9'd0;
    end else if (granted) begin
      second_operation <= !location_done;

      if (location_done) begin
        count <= element_done ? 9'd0 : count + 9'd1;
      end

      if (group_done) begin
        element <= 3'd0;
      end else if (element_done) begin
        element <= element + 3'd1;
      end

      if (group_done) begin
        tag_group <= 1'b1;
      end

      if (group_done && tag_group) begin
        running <= 1'b0;
        draining <= 1'b1;
      end
    end else if (finishing) begin
      draining <= 1'b0;
    end
  end

  // busy is a flop because it crosses into pclk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
    end else if (finishing) begin
      busy <= 1'b0;
    end
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b0;
      check_ones <= 1'b0;
      check_tag <= 1'b0;
      check_half <= 1'b0;
      check_address <= 8'd0;
    end else begin
      checking <= granted && !write_operation;
      check_ones <= request_ones;
      check_tag <= request_tag;
      check_half <= request_half;
      check_address <= request_address;
    end
  end

  // compare per way
  // The miscompare is registered before it is recorded, because the read
  // data arrives late in the cycle from macros across the whole strip.
  logic [3:0] way_mismatch;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    logic [63:0] low;
    logic [63:0] high;
    logic        all_ones;
    logic        all_zeros;

    // a tag macro returns 64 bits in the low half
    assign low = response_data[128*w+:64];
    assign high = response_data[128*w+64+:64];
    assign all_ones = &low && (check_tag || &high);
    assign all_zeros = !(|low) && (check_tag || !(|high));
    assign way_mismatch[w] = check_ones ? !all_ones : !all_zeros;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      comparing <= 1'b0;
      compare_mismatch <= 4'd0;
      compare_tag <= 1'b0;
      compare_half <= 1'b0;
      compare_address <= 8'd0;
    end else begin
      comparing <= checking && response_valid;
      compare_mismatch <= way_mismatch;
      compare_tag <= check_tag;
      compare_half <= check_half;
      compare_address <= check_address;
    end
  end

  // first failure per macro
  // macros 0 to 7 are data macro 2w+half, 8 to 11 tag macro of way w
  logic [11:0] macro_mismatch;

  for (genvar w = 0; w < 4; w++) begin : g_macro
    assign macro_mismatch[2*w] = comparing && !compare_tag && !compare_half && compare_mismatch[w];
    assign macro_mismatch[2*w+1] = comparing && !compare_tag && compare_half && compare_mismatch[w];
    assign macro_mismatch[8+w] = comparing && compare_tag && compare_mismatch[w];
  end

  for (genvar m = 0; m < 12; m++) begin : g_result
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fail[m] <= 1'b0;
        fail_address[8*m+:8] <= 8'd0;
      end else if (start && !busy) begin
        fail[m] <= 1'b0;
        fail_address[8*m+:8] <= 8'd0;
      end else if (macro_mismatch[m] && !fail[m]) begin
        fail[m] <= 1'b1;
        fail_address[8*m+:8] <= compare_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else if (start && !busy) begin
      done <= 1'b0;
    end else if (finishing) begin
      done <= 1'b1;
    end
  end

  // read data returns exactly one cycle after its slot
  response_timing: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) response_valid == checking);

endmodule
