diff -ruN a/rtl/dcu.sv b/rtl/dcu.sv
--- a/rtl/dcu.sv
+++ b/rtl/dcu.sv
@@ -101,6 +101,7 @@
   logic        bist_done;
   logic [11:0] bist_fail;
   logic [95:0] bist_fail_address;
+  logic [15:0] bist_first_fail;
 
   // reset synchronizers
   dcu_reset_sync u_rst_sync (
@@ -153,7 +154,8 @@
     .bist_busy          (bist_busy),
     .bist_done          (bist_done),
     .bist_fail          (bist_fail),
-    .bist_fail_address  (bist_fail_address)
+    .bist_fail_address  (bist_fail_address),
+    .bist_first_fail    (bist_first_fail)
   );
 
   // cache core
@@ -230,7 +232,8 @@
     .bist_busy          (bist_busy),
     .bist_done          (bist_done),
     .bist_fail          (bist_fail),
-    .bist_fail_address  (bist_fail_address)
+    .bist_fail_address  (bist_fail_address),
+    .bist_first_fail    (bist_first_fail)
   );
 
   // scan chains are stitched after placement
diff -ruN a/rtl/dcu_apb_registers.sv b/rtl/dcu_apb_registers.sv
--- a/rtl/dcu_apb_registers.sv
+++ b/rtl/dcu_apb_registers.sv
@@ -44,7 +44,8 @@
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic [11:0] bist_fail,
-  input  logic [95:0] bist_fail_address
+  input  logic [95:0] bist_fail_address,
+  input  logic [15:0] bist_first_fail
 );
 
   localparam logic [1:0] OP_RETIRE = 2'd0;
@@ -67,10 +68,11 @@
   localparam logic [9:0] ECC_INJECT = 10'h010;
   localparam logic [9:0] BIST_START = 10'h014;
   localparam logic [9:0] BIST_STATUS = 10'h015;
+  localparam logic [9:0] BIST_FIRST_FAIL = 10'h016;
   localparam logic [9:0] BIST_ADDR0 = 10'h018;
   localparam logic [9:0] BIST_ADDR11 = 10'h023;
 
-  localparam logic [31:0] ID_VALUE = 32'h44435531;
+  localparam logic [31:0] ID_VALUE = 32'h44435532;
 
   logic [9:0]  word;
   logic        access;
@@ -111,7 +113,8 @@
       COUNTERS,
       ECC_INJECT,
       BIST_START,
-      BIST_STATUS:
+      BIST_STATUS,
+      BIST_FIRST_FAIL:
         mapped = 1'b1;
       default:
         mapped = (word >= BIST_ADDR0) & (word <= BIST_ADDR11);
@@ -248,6 +251,8 @@
         read_value = counters;
       BIST_STATUS:
         read_value = {4'b0, bist_fail, 13'b0, pass, bist_done, bist_busy};
+      BIST_FIRST_FAIL:
+        read_value = {16'b0, bist_first_fail};
       default:
         if (mapped & (word >= BIST_ADDR0))
           read_value = bist_address_register[bist_index];
diff -ruN a/rtl/dcu_bist.sv b/rtl/dcu_bist.sv
--- a/rtl/dcu_bist.sv
+++ b/rtl/dcu_bist.sv
@@ -6,6 +6,7 @@
   output logic         done,
   output logic [11:0]  fail,
   output logic [95:0]  fail_address,
+  output logic [15:0]  first_fail,
   output logic         request_valid,
   input  logic         request_ready,
   output logic         request_write,
@@ -30,6 +31,7 @@
   logic       checking;
   logic       check_ones;
   logic       check_tag;
+  logic [2:0] check_element;
   logic       check_half;
   logic [7:0] check_address;
   logic       comparing;
@@ -37,6 +39,10 @@
   logic       compare_tag;
   logic       compare_half;
   logic [7:0] compare_address;
+  logic [2:0] compare_element;
+  logic       compare_ones;
+  logic [15:0] compare_groups;
+  logic [79:0] compare_group_bits;
 
   // march elements
   // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
@@ -138,12 +144,14 @@
       check_tag <= 1'b0;
       check_half <= 1'b0;
       check_address <= 8'd0;
+      check_element <= 3'd0;
     end else begin
       checking <= granted && !write_operation;
       check_ones <= request_ones;
       check_tag <= request_tag;
       check_half <= request_half;
       check_address <= request_address;
+      check_element <= element;
     end
   end
 
@@ -151,6 +159,7 @@
   // The miscompare is registered before it is recorded, because the read
   // data arrives late in the cycle from macros across the whole strip.
   logic [3:0] way_mismatch;
+  logic [511:0] bit_mismatch;
 
   for (genvar w = 0; w < 4; w++) begin : g_compare
     logic [63:0] low;
@@ -164,6 +173,8 @@
     assign all_ones = &low && (check_tag || &high);
     assign all_zeros = !(|low) && (check_tag || !(|high));
     assign way_mismatch[w] = check_ones ? !all_ones : !all_zeros;
+    assign bit_mismatch[128*w+:64] = low ^ {64{check_ones}};
+    assign bit_mismatch[128*w+64+:64] = check_tag ? 64'd0 : high ^ {64{check_ones}};
   end
 
   always_ff @(posedge clk) begin
@@ -173,15 +184,71 @@
       compare_tag <= 1'b0;
       compare_half <= 1'b0;
       compare_address <= 8'd0;
+      compare_element <= 3'd0;
+      compare_ones <= 1'b0;
     end else begin
       comparing <= checking && response_valid;
       compare_mismatch <= way_mismatch;
       compare_tag <= check_tag;
       compare_half <= check_half;
       compare_address <= check_address;
+      compare_element <= check_element;
+      compare_ones <= check_ones;
     end
   end
 
+  // The 512 miscompare bits are encoded in groups of 32 before the register:
+  // whether a group holds a miscompare, and the lowest such bit in it. That is
+  // 96 flops in place of 512. Each encoder is a tree of halves, five levels
+  // deep: a pair of spans passes on the lower one where it holds a miscompare,
+  // else the upper one, with one more index bit saying which. It is about as
+  // deep as the 128-bit reduction of way_mismatch beside it.
+  logic [15:0] group_any;
+  logic [79:0] group_bit;
+
+  for (genvar g = 0; g < 16; g++) begin : g_group
+    logic [31:0] any1;
+    logic [15:0] any2;
+    logic [7:0]  any4;
+    logic [3:0]  any8;
+    logic [1:0]  any16;
+    logic [15:0] index2;
+    logic [15:0] index4;
+    logic [11:0] index8;
+    logic [7:0]  index16;
+    logic [4:0]  index32;
+
+    assign any1 = bit_mismatch[32*g+:32];
+
+    for (genvar i = 0; i < 16; i++) begin : g_span2
+      assign any2[i] = any1[2*i] | any1[2*i+1];
+      assign index2[i] = !any1[2*i];
+    end
+    for (genvar i = 0; i < 8; i++) begin : g_span4
+      assign any4[i] = any2[2*i] | any2[2*i+1];
+      assign index4[2*i+:2] = any2[2*i] ? {1'b0, index2[2*i]} : {1'b1, index2[2*i+1]};
+    end
+    for (genvar i = 0; i < 4; i++) begin : g_span8
+      assign any8[i] = any4[2*i] | any4[2*i+1];
+      assign index8[3*i+:3] = any4[2*i] ? {1'b0, index4[4*i+:2]} : {1'b1, index4[4*i+2+:2]};
+    end
+    for (genvar i = 0; i < 2; i++) begin : g_span16
+      assign any16[i] = any8[2*i] | any8[2*i+1];
+      assign index16[4*i+:4] = any8[2*i] ? {1'b0, index8[6*i+:3]} : {1'b1, index8[6*i+3+:3]};
+    end
+    assign index32 = any16[0] ? {1'b0, index16[3:0]} : {1'b1, index16[7:4]};
+
+    assign group_any[g] = any16[0] | any16[1];
+    assign group_bit[5*g+:5] = index32;
+  end
+
+  // These flops have neither reset nor enable to keep them small, because
+  // they are read only while comparing is 1.
+  always_ff @(posedge clk) begin
+    compare_groups <= group_any;
+    compare_group_bits <= group_bit;
+  end
+
   // first failure per macro
   // macros 0 to 7 are data macro 2w+half, 8 to 11 tag macro of way w
   logic [11:0] macro_mismatch;
@@ -207,6 +274,63 @@
     end
   end
 
+  // first failure of the run
+  // In one read every way is the same half or group, so the lowest way with a
+  // miscompare holds the lowest macro number.
+  logic         first_fail_valid;
+  logic [3:0]   first_fail_macro;
+  logic [6:0]   first_fail_bit;
+  logic [2:0]   first_fail_element;
+  logic         first_fail_expected;
+  logic [1:0]   failing_way;
+  logic [3:0]   failing_groups;
+  logic [1:0]   failing_group;
+  logic [6:0]   failing_bit;
+
+  always_comb begin
+    failing_way = 2'd0;
+    for (int w = 3; w >= 0; w--) begin
+      if (compare_mismatch[w])
+        failing_way = 2'(w);
+    end
+  end
+
+  assign failing_groups = compare_groups[4*failing_way+:4];
+
+  always_comb begin
+    failing_group = 2'd0;
+    for (int g = 3; g >= 0; g--) begin
+      if (failing_groups[g])
+        failing_group = 2'(g);
+    end
+  end
+
+  assign failing_bit = {failing_group, compare_group_bits[5*(4*failing_way+failing_group)+:5]};
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      first_fail_valid <= 1'b0;
+      first_fail_macro <= 4'd0;
+      first_fail_bit <= 7'd0;
+      first_fail_element <= 3'd0;
+      first_fail_expected <= 1'b0;
+    end else if (start && !busy) begin
+      first_fail_valid <= 1'b0;
+      first_fail_macro <= 4'd0;
+      first_fail_bit <= 7'd0;
+      first_fail_element <= 3'd0;
+      first_fail_expected <= 1'b0;
+    end else if (comparing && |compare_mismatch && !first_fail_valid) begin
+      first_fail_valid <= 1'b1;
+      first_fail_macro <= compare_tag ? {2'b10, failing_way} : {1'b0, failing_way, compare_half};
+      first_fail_bit <= failing_bit;
+      first_fail_element <= compare_element;
+      first_fail_expected <= compare_ones;
+    end
+  end
+
+  assign first_fail = {first_fail_expected, first_fail_element, first_fail_bit, first_fail_macro, first_fail_valid};
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       done <= 1'b0;
diff -ruN a/rtl/dcu_bist_capture.sv b/rtl/dcu_bist_capture.sv
--- a/rtl/dcu_bist_capture.sv
+++ b/rtl/dcu_bist_capture.sv
@@ -9,11 +9,13 @@
   output logic        done,
   output logic [11:0] fail,
   output logic [95:0] fail_address,
+  output logic [15:0] first_fail,
 
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic [11:0] bist_fail,
-  input  logic [95:0] bist_fail_address
+  input  logic [95:0] bist_fail_address,
+  input  logic [15:0] bist_first_fail
 );
 
   logic done_seen;
@@ -53,10 +55,12 @@
       done <= 1'b0;
       fail <= '0;
       fail_address <= '0;
+      first_fail <= '0;
     end else if (capture) begin
       done <= 1'b1;
       fail <= bist_fail;
       fail_address <= bist_fail_address;
+      first_fail <= bist_first_fail;
     end
   end
 
diff -ruN a/rtl/dcu_config.sv b/rtl/dcu_config.sv
--- a/rtl/dcu_config.sv
+++ b/rtl/dcu_config.sv
@@ -38,7 +38,8 @@
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic [11:0] bist_fail,
-  input  logic [95:0] bist_fail_address
+  input  logic [95:0] bist_fail_address,
+  input  logic [15:0] bist_first_fail
 );
 
   logic        clk_hold;
@@ -76,6 +77,7 @@
   logic        bist_result_done;
   logic [11:0] bist_result_fail;
   logic [95:0] bist_result_address;
+  logic [15:0] bist_result_first_fail;
 
   // reset handshake
   dcu_reset_bridge u_reset_bridge (
@@ -129,7 +131,8 @@
     .bist_busy         (bist_busy_seen),
     .bist_done         (bist_result_done),
     .bist_fail         (bist_result_fail),
-    .bist_fail_address (bist_result_address)
+    .bist_fail_address (bist_result_address),
+    .bist_first_fail   (bist_result_first_fail)
   );
 
   // configuration
@@ -222,10 +225,12 @@
     .done              (bist_result_done),
     .fail              (bist_result_fail),
     .fail_address      (bist_result_address),
+    .first_fail        (bist_result_first_fail),
     .bist_busy         (bist_busy),
     .bist_done         (bist_done),
     .bist_fail         (bist_fail),
-    .bist_fail_address (bist_fail_address)
+    .bist_fail_address (bist_fail_address),
+    .bist_first_fail   (bist_first_fail)
   );
 
 endmodule
diff -ruN a/rtl/dcu_core.sv b/rtl/dcu_core.sv
--- a/rtl/dcu_core.sv
+++ b/rtl/dcu_core.sv
@@ -84,7 +84,8 @@
   output logic         bist_busy,
   output logic         bist_done,
   output logic [11:0]  bist_fail,
-  output logic [95:0]  bist_fail_address
+  output logic [95:0]  bist_fail_address,
+  output logic [15:0]  bist_first_fail
 );
 
   localparam int SLOTS = MISS_ENTRIES + 4;
@@ -1035,6 +1036,7 @@
     .done            (bist_done),
     .fail            (bist_fail),
     .fail_address    (bist_fail_address),
+    .first_fail      (bist_first_fail),
     .request_valid   (bist_request),
     .request_ready   (bist_grant),
     .request_write   (bist_write),
diff -ruN a/tests/unit/bist_tb.sv b/tests/unit/bist_tb.sv
--- a/tests/unit/bist_tb.sv
+++ b/tests/unit/bist_tb.sv
@@ -16,6 +16,7 @@
   logic         done;
   logic [11:0]  fail;
   logic [95:0]  fail_address;
+  logic [15:0]  first_fail;
   logic         request_valid;
   logic         request_ready;
   logic         request_write;
@@ -34,6 +35,7 @@
     .done(done),
     .fail(fail),
     .fail_address(fail_address),
+    .first_fail(first_fail),
     .request_valid(request_valid),
     .request_ready(request_ready),
     .request_write(request_write),
@@ -169,6 +171,7 @@
   } operation_t;
 
   operation_t march [$];
+  int element_start [2][6];
   int position = 0;
   int sequence_errors = 0;
 
@@ -189,6 +192,7 @@
     for (int group = 0; group < 2; group++) begin
       last = group == 0 ? 511 : 127;
       for (int element = 0; element < 6; element++) begin
+        element_start[group][element] = march.size();
         for (int i = 0; i <= last; i++) begin
           location = element == 3 || element == 4 ? last - i : i;
           case (element)
@@ -304,6 +308,36 @@
     end
   endtask
 
+  function automatic logic [15:0] record(input int macro, input int bit_index, input int element,
+                                         input logic expected);
+    return {expected, 3'(element), 7'(bit_index), 4'(macro), 1'b1};
+  endfunction
+
+  task automatic expect_first_fail(input logic [15:0] expected);
+    if (first_fail !== expected) begin
+      errors++;
+      $display("      first failure valid %b macro %0d bit %0d element %0d expected %b",
+               first_fail[0], first_fail[4:1], first_fail[11:5], first_fail[14:12], first_fail[15]);
+      $display("      expected valid %b macro %0d bit %0d element %0d expected %b",
+               expected[0], expected[4:1], expected[11:5], expected[14:12], expected[15]);
+    end
+  endtask
+
+  // A cell turns stuck once the march reaches the element before the one
+  // that should catch it, so each read element can be the failing one.
+  task automatic run_with_late_fault(input int group, input int element, input int macro,
+                                     input logic [7:0] address, input int bit_index, input logic value,
+                                     output int count);
+    position = 0;
+    fork
+      run(count);
+      begin
+        wait (position >= element_start[group][element - 1]);
+        plant(0, macro, address, bit_index, value);
+      end
+    join
+  endtask
+
   task automatic expect_zero_contents();
     check_contents = 1'b1;
     #0.1;
@@ -338,7 +372,7 @@
 
     // clean arrays, every slot granted
     errors = 0;
-    if (busy || done || fail !== 12'h0) begin
+    if (busy || done || fail !== 12'h0 || first_fail !== 16'h0) begin
       errors++;
       $display("      not idle after reset");
     end
@@ -349,6 +383,7 @@
       $display("      expected %0d cycles", RUN_CYCLES);
     end
     expect_result(12'h000, 96'h0);
+    expect_first_fail(16'h0);
     expect_zero_contents();
     finish_test("clean arrays pass, all macros end zero");
 
@@ -380,6 +415,7 @@
       $display("      done %b after %0d cycles and %0d operations", done, cycles, position);
     end
     expect_result(12'h000, 96'h0);
+    expect_first_fail(16'h0);
     finish_test("clean arrays pass under stalls");
 
     // stuck-at-1 in a data macro
@@ -390,6 +426,7 @@
     expected_address = '0;
     expected_address[8*5+:8] = 8'h9c;
     expect_result(12'h020, expected_address);
+    expect_first_fail(record(5, 77, 1, 1'b0));
     finish_test("stuck-at-1 in data macro 5 at 9c");
     clear_faults();
 
@@ -401,6 +438,7 @@
     expected_address = '0;
     expected_address[8*10+:8] = 8'h41;
     expect_result(12'h400, expected_address);
+    expect_first_fail(record(10, 63, 2, 1'b1));
     finish_test("stuck-at-0 in tag macro 10 at 41");
     clear_faults();
 
@@ -417,20 +455,107 @@
     expected_address[8*0+:8] = 8'h30;
     expected_address[8*8+:8] = 8'h7f;
     expect_result(12'h101, expected_address);
+    expect_first_fail(record(0, 64, 1, 1'b0));
     finish_test("first failure in time, data macro 0 and tag macro 8");
     clear_faults();
 
+    // the higher bit is in the lower macro
+    errors = 0;
+    plant(0, 6, 8'h22, 3, 1'b1);
+    plant(1, 2, 8'h22, 100, 1'b1);
+    run(cycles);
+    expected_address = '0;
+    expected_address[8*2+:8] = 8'h22;
+    expected_address[8*6+:8] = 8'h22;
+    expect_result(12'h044, expected_address);
+    expect_first_fail(record(2, 100, 1, 1'b0));
+    finish_test("two data macros in one read, lowest macro recorded");
+    clear_faults();
+
+    errors = 0;
+    stall = 1'b1;
+    plant(0, 11, 8'h05, 10, 1'b0);
+    plant(1, 9, 8'h05, 40, 1'b0);
+    run(cycles);
+    expected_address = '0;
+    expected_address[8*9+:8] = 8'h05;
+    expected_address[8*11+:8] = 8'h05;
+    expect_result(12'ha00, expected_address);
+    expect_first_fail(record(9, 40, 2, 1'b1));
+    finish_test("two tag macros in one read, lowest macro recorded");
+    clear_faults();
+
+    // The cells are read last in element 1, so the record is written after
+    // the sequencer has moved on to element 2.
+    errors = 0;
+    stall = 1'b0;
+    plant(0, 7, 8'hff, 90, 1'b1);
+    plant(1, 7, 8'hff, 12, 1'b1);
+    run(cycles);
+    expected_address = '0;
+    expected_address[8*7+:8] = 8'hff;
+    expect_result(12'h080, expected_address);
+    expect_first_fail(record(7, 12, 1, 1'b0));
+    finish_test("two bits of one macro, lowest bit recorded");
+    clear_faults();
+
+    // macro 5 at 01 is read long before macro 1 at 40
+    errors = 0;
+    plant(0, 1, 8'h40, 0, 1'b1);
+    plant(1, 5, 8'h01, 127, 1'b1);
+    run(cycles);
+    expected_address = '0;
+    expected_address[8*1+:8] = 8'h40;
+    expected_address[8*5+:8] = 8'h01;
+    expect_result(12'h022, expected_address);
+    expect_first_fail(record(5, 127, 1, 1'b0));
+    finish_test("earlier read recorded before a lower macro");
+    clear_faults();
+
+    // failures first seen in elements 3, 4 and 5
+    // the cell at ff of macro 5 is the first read of element 3
+    errors = 0;
+    run_with_late_fault(0, 3, 5, 8'hff, 33, 1'b1, cycles);
+    expected_address = '0;
+    expected_address[8*5+:8] = 8'hff;
+    expect_result(12'h020, expected_address);
+    expect_first_fail(record(5, 33, 3, 1'b0));
+    finish_test("stuck-at-1 first seen in element 3");
+    clear_faults();
+
+    errors = 0;
+    stall = 1'b1;
+    run_with_late_fault(0, 4, 1, 8'hee, 64, 1'b0, cycles);
+    expected_address = '0;
+    expected_address[8*1+:8] = 8'hee;
+    expect_result(12'h002, expected_address);
+    expect_first_fail(record(1, 64, 4, 1'b1));
+    finish_test("stuck-at-0 first seen in element 4");
+    clear_faults();
+
+    // the cell at 7f of macro 11 is the last read of the run
+    errors = 0;
+    stall = 1'b0;
+    run_with_late_fault(1, 5, 11, 8'h7f, 0, 1'b1, cycles);
+    expected_address = '0;
+    expected_address[8*11+:8] = 8'h7f;
+    expect_result(12'h800, expected_address);
+    expect_first_fail(record(11, 0, 5, 1'b0));
+    finish_test("stuck-at-1 first seen in element 5 of tag macro 11");
+    clear_faults();
+
     // results clear on the next start
     errors = 0;
     pulse_start();
-    if (fail !== 12'h0 || done || !busy) begin
+    if (fail !== 12'h0 || first_fail !== 16'h0 || done || !busy) begin
       errors++;
-      $display("      fail %03h done %b busy %b after start", fail, done, busy);
+      $display("      fail %03h first failure %04h done %b busy %b after start", fail, first_fail, done, busy);
     end
     while (!done) begin
       @(negedge clk);
     end
     expect_result(12'h000, 96'h0);
+    expect_first_fail(16'h0);
     finish_test("results clear on start");
 
     // reset during a run
@@ -438,13 +563,15 @@
     plant(0, 3, 8'h00, 9, 1'b1);
     pulse_start();
     repeat (1500) @(negedge clk);
+    expect_first_fail(record(3, 9, 1, 1'b0));
     reset_n = 1'b0;
     @(negedge clk);
     @(negedge clk);
     reset_n = 1'b1;
-    if (busy || done || request_valid || fail !== 12'h0) begin
+    if (busy || done || request_valid || fail !== 12'h0 || first_fail !== 16'h0) begin
       errors++;
-      $display("      busy %b done %b valid %b fail %03h after reset", busy, done, request_valid, fail);
+      $display("      busy %b done %b valid %b fail %03h first failure %04h after reset", busy, done, request_valid,
+               fail, first_fail);
     end
     clear_faults();
     run(cycles);
@@ -453,6 +580,7 @@
       $display("      run after reset took %0d cycles", cycles);
     end
     expect_result(12'h000, 96'h0);
+    expect_first_fail(16'h0);
     finish_test("reset mid-run, then a clean run");
 
     $display("%0d passed, %0d failed", passed, failed);
diff -ruN a/tests/unit/config_tb.sv b/tests/unit/config_tb.sv
--- a/tests/unit/config_tb.sv
+++ b/tests/unit/config_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [11:0] ECC_INJECT = 12'h040;
   localparam logic [11:0] BIST_START = 12'h050;
   localparam logic [11:0] BIST_STATUS = 12'h054;
+  localparam logic [11:0] BIST_FIRST_FAIL = 12'h058;
   localparam logic [11:0] BIST_ADDR0 = 12'h060;
 
   localparam realtime CLK_HALF = 0.588;
@@ -96,6 +97,7 @@
   logic        bist_done;
   logic [11:0] bist_fail;
   logic [95:0] bist_fail_address;
+  logic [15:0] bist_first_fail;
 
   dcu_config dut (
     .pclk               (pclk),
@@ -132,7 +134,8 @@
     .bist_busy          (bist_busy),
     .bist_done          (bist_done),
     .bist_fail          (bist_fail),
-    .bist_fail_address  (bist_fail_address)
+    .bist_fail_address  (bist_fail_address),
+    .bist_first_fail    (bist_first_fail)
   );
 
   // results
@@ -159,6 +162,7 @@
   logic [6:0]  last_mask;
   logic [11:0] planned_fail;
   logic [95:0] planned_address;
+  logic [15:0] planned_first_fail;
   logic        standin_done;
   logic        extra_done;
   int          overlap_errors;
@@ -173,6 +177,7 @@
       bist_done <= 1'b0;
       bist_fail <= '0;
       bist_fail_address <= '0;
+      bist_first_fail <= '0;
     end else if (cmd_valid) begin
       if (running)
         overlap_errors <= overlap_errors + 1;
@@ -188,6 +193,7 @@
         bist_done <= 1'b0;
         bist_fail <= '0;
         bist_fail_address <= '0;
+        bist_first_fail <= '0;
       end
     end else if (running) begin
       if (countdown == 0) begin
@@ -198,6 +204,7 @@
           bist_done <= 1'b1;
           bist_fail <= planned_fail;
           bist_fail_address <= planned_address;
+          bist_first_fail <= planned_first_fail;
         end
       end else begin
         countdown <= countdown - 1;
@@ -456,9 +463,9 @@
     logic [31:0] data;
     logic error;
     logic [11:0] unmapped [12] = '{12'h01c, 12'h034, 12'h038, 12'h03c, 12'h044, 12'h048,
-                                   12'h04c, 12'h058, 12'h05c, 12'h090, 12'h100, 12'hffc};
+                                   12'h04c, 12'h05c, 12'h094, 12'h090, 12'h100, 12'hffc};
     $display("registers");
-    read_expect(ID, 32'h44435531);
+    read_expect(ID, 32'h44435532);
     read_expect(THREAD_EN, 32'h0);
     read_expect(THREAD_ASID, 32'h0);
     read_expect(STATUS, 32'h1);
@@ -468,6 +475,7 @@
     read_expect(FAULT_OVERFLOW, 32'h0);
     read_expect(COUNTERS, 32'h0);
     read_expect(BIST_STATUS, 32'h0);
+    read_expect(BIST_FIRST_FAIL, 32'h0);
     for (int m = 0; m < 12; m++)
       read_expect(BIST_ADDR0 + 12'(4 * m), 32'h0);
 
@@ -484,9 +492,11 @@
     write_expect(COMMAND_DONE, 32'hffff_ffff, 1'b0);
     write_expect(COUNTERS, 32'hffff_ffff, 1'b0);
     write_expect(BIST_STATUS, 32'hffff_ffff, 1'b0);
-    read_expect(ID, 32'h44435531);
+    write_expect(BIST_FIRST_FAIL, 32'hffff_ffff, 1'b0);
+    read_expect(ID, 32'h44435532);
     read_expect(STATUS, 32'h1);
     read_expect(COUNTERS, 32'h0);
+    read_expect(BIST_FIRST_FAIL, 32'h0);
 
     // unmapped addresses
     foreach (unmapped[i]) begin
@@ -628,6 +638,7 @@
     planned_address[7:0] = 8'h11;
     planned_address[47:40] = 8'h5a;
     planned_address[95:88] = 8'h7f;
+    planned_first_fail = {1'b1, 3'd4, 7'd93, 4'd11, 1'b1};
     done_delay = 300;
     command(BIST_START, 32'h1, 1'b0);
     apb_read(STATUS, data, error);
@@ -635,23 +646,30 @@
     repeat (4)
       pclk_align();
     read_expect(BIST_STATUS, 32'h0000_0001);
+    read_expect(BIST_FIRST_FAIL, 32'h0);
     wait_idle("bist");
     read_expect(COMMAND_DONE, 32'h1);
     read_expect(BIST_STATUS, {4'b0, 12'b1000_0010_0001, 13'b0, 3'b010});
+    read_expect(BIST_FIRST_FAIL, 32'h0000_cbb7);
     read_expect(BIST_ADDR0, 32'h0000_0111);
     read_expect(BIST_ADDR0 + 12'd4, 32'h0);
     read_expect(BIST_ADDR0 + 12'd20, 32'h0000_015a);
     read_expect(BIST_ADDR0 + 12'd44, 32'h0000_017f);
 
     // passing run after another flush
+    // a refused start and the flush leave the results in place
     command(BIST_START, 32'h1, 1'b1);
     command(FLUSH, 32'h0, 1'b0);
     wait_idle("second flush");
+    read_expect(BIST_FIRST_FAIL, 32'h0000_cbb7);
     planned_fail = '0;
     planned_address = '0;
+    planned_first_fail = '0;
     command(BIST_START, 32'h1, 1'b0);
+    read_expect(BIST_FIRST_FAIL, 32'h0);
     wait_idle("second bist");
     read_expect(BIST_STATUS, 32'h0000_0006);
+    read_expect(BIST_FIRST_FAIL, 32'h0);
     read_expect(BIST_ADDR0, 32'h0);
     done_delay = 40;
     check(delivered == accepted, $sformatf("commands delivered once each (%0d of %0d)", delivered, accepted));
@@ -740,8 +758,21 @@
     what = {pclk_reset ? "pclk" : "clk", " reset after ", what};
     $display("%s", what);
 
-    // state before the reset
+    // a failing BIST result for the reset to clear
     done_delay = 40;
+    set_config(4'b0000, 32'h2a00_0b0c);
+    wait_synced(what);
+    command(FLUSH, 32'h0, 1'b0);
+    wait_idle(what);
+    planned_fail = 12'h004;
+    planned_first_fail = {1'b0, 3'd1, 7'(condition), 4'd2, 1'b1};
+    command(BIST_START, 32'h1, 1'b0);
+    wait_idle(what);
+    read_expect(BIST_FIRST_FAIL, {16'b0, planned_first_fail});
+    planned_fail = '0;
+    planned_first_fail = '0;
+
+    // state before the reset
     set_config(4'b1001, 32'h2a00_0b0c);
     wait_synced(what);
     reach_parity(condition != 1);
@@ -857,6 +888,7 @@
     read_expect(FAULT_INFO, 32'h0);
     read_expect(FAULT_OVERFLOW, 32'h0);
     read_expect(COUNTERS, 32'h0);
+    read_expect(BIST_FIRST_FAIL, 32'h0);
 
     // everything works again
     done_delay = 40;
@@ -939,6 +971,7 @@
     done_delay = 40;
     planned_fail = '0;
     planned_address = '0;
+    planned_first_fail = '0;
     extra_done = 1'b0;
     traffic_on = 1'b0;
     apb_psel = 1'b0;
