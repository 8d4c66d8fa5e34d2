diff --git a/rtl/dcu.sv b/rtl/dcu.sv
index 4a869df..a6c15ca 100644
--- a/rtl/dcu.sv
+++ b/rtl/dcu.sv
@@ -164,6 +164,7 @@ module dcu #(
   ) u_core (
     .clk                (clk),
     .reset_n            (rst_sync_n),
+    .port_reset_n       (rst_n),
     .scan_en            (scan_en),
     .core_req_valid     (core_req_valid),
     .core_req_ready     (core_req_ready),
diff --git a/rtl/dcu_core.sv b/rtl/dcu_core.sv
index cee6abe..9cf77dc 100644
--- a/rtl/dcu_core.sv
+++ b/rtl/dcu_core.sv
@@ -3,6 +3,7 @@ module dcu_core #(
 ) (
   input  logic         clk,
   input  logic         reset_n,
+  input  logic         port_reset_n,
   input  logic         scan_en,
 
   input  logic         core_req_valid,
@@ -345,6 +346,11 @@ module dcu_core #(
   // fill beat
   logic                    fill_accept;
   logic                    beat_known;
+  logic                    fill_open;
+  logic                    fill_open_known;
+  logic                    fill_entry_known;
+  logic                    read_accepted;
+  logic [2:0]              read_accepted_id;
   logic [6:0]              beat_set;
   logic [1:0]              beat_way;
   logic [34:0]             beat_tag;
@@ -685,11 +691,25 @@ module dcu_core #(
   );
 
   // miss entries
-  // The entry of a fill is looked up as its beat is accepted and kept with
-  // the beat, since the entry cannot change before its last beat.
+  // Whether a fill's entry has its read accepted is judged in the fill's first
+  // cycle and kept to the last beat, so that a read accepted while a stale fill
+  // waits for ready cannot claim it.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      fill_open <= 1'b0;
+    end else begin
+      fill_open <= l2_fill_valid && !(fill_accept && l2_fill_last);
+    end
+    if (!fill_open) begin
+      fill_open_known <= fill_known;
+    end
+  end
+
+  assign fill_entry_known = fill_open ? fill_open_known : fill_known;
+
   always_ff @(posedge clk) begin
     if (fill_accept) begin
-      beat_known <= fill_known;
+      beat_known <= fill_entry_known;
       beat_set <= fill_set;
       beat_way <= fill_way;
       beat_tag <= fill_tag;
@@ -730,6 +750,8 @@ module dcu_core #(
     .send_asid       (send_asid),
     .send_unique     (send_unique),
     .send_taken      (send_taken),
+    .read_accepted   (read_accepted),
+    .accepted_id     (read_accepted_id),
     .fill_id         (l2_fill_id),
     .fill_known      (fill_known),
     .fill_set        (fill_set),
@@ -760,11 +782,12 @@ module dcu_core #(
   assign fill_entry = {5'd0, fill_check ^ inject_mask, fill_entry_data};
 
   // south edge
-  assign fill_hold = bist_pending || bist_running || !drop_ready;
+  assign fill_hold = !cfg_synced || bist_pending || bist_running || !drop_ready;
 
   dcu_l2_port u_l2_port (
     .clk                 (clk),
     .reset_n             (reset_n),
+    .port_reset_n        (port_reset_n),
     .scan_en             (scan_en),
     .l2_req_valid        (l2_req_valid),
     .l2_req_ready        (l2_req_ready),
@@ -799,6 +822,8 @@ module dcu_core #(
     .read_asid           (send_asid),
     .read_unique         (send_unique),
     .read_taken          (send_taken),
+    .read_accepted       (read_accepted),
+    .read_accepted_id    (read_accepted_id),
     .wb_empty            (wb_empty),
     .wb_reserve          (wb_reserve),
     .wb_release          (wb_release),
diff --git a/rtl/dcu_l2_port.sv b/rtl/dcu_l2_port.sv
index 9d68ad7..d5ab29a 100644
--- a/rtl/dcu_l2_port.sv
+++ b/rtl/dcu_l2_port.sv
@@ -1,6 +1,7 @@
 module dcu_l2_port (
   input  logic         clk,
   input  logic         reset_n,
+  input  logic         port_reset_n,
   input  logic         scan_en,
 
   output logic         l2_req_valid,
@@ -40,6 +41,8 @@ module dcu_l2_port (
   input  logic [7:0]   read_asid,
   input  logic         read_unique,
   output logic         read_taken,
+  output logic         read_accepted,
+  output logic [2:0]   read_accepted_id,
 
   output logic         wb_empty,
   input  logic         wb_reserve,
@@ -116,6 +119,8 @@ module dcu_l2_port (
   assign load_read = request_free && !load_writeback && read_valid;
   assign read_taken = load_read;
   assign writeback_accepted = l2_req_valid && l2_req_ready && l2_req_op == WRITEBACK;
+  assign read_accepted = l2_req_valid && l2_req_ready && l2_req_op != WRITEBACK;
+  assign read_accepted_id = l2_req_id;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -300,7 +305,7 @@ module dcu_l2_port (
       l2_snpresp_valid <= 1'b0;
     end else begin
       snoop_valid <= snoop_accept || (snoop_valid && !snoop_respond);
-      l2_snp_ready <= !snoop_accept && !(snoop_valid && !snoop_respond);
+      l2_snp_ready <= !snoop_accept && !snoop_valid && !snoop_respond && !(l2_snpresp_valid && !response_accept);
       if (snoop_respond) begin
         l2_snpresp_valid <= 1'b1;
       end else if (response_accept) begin
@@ -324,7 +329,9 @@ module dcu_l2_port (
 
   fill_beats_together: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) receiving |-> l2_fill_ready);
   fill_last_marked: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) fill_accept |-> l2_fill_last == (fill_count == 2'd3));
-  fill_beats_consecutive: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) receiving |-> l2_fill_valid);
+  // the L2 may cut a burst when rst_n falls, cycles before reset_n does
+  fill_beats_consecutive: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || port_reset_n !== 1'b1)
+    receiving |-> l2_fill_valid);
   snoop_dirty_buffered: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) snoop_respond && snoop_dirty |-> wb_commit_snoop);
 
 endmodule
diff --git a/rtl/dcu_miss_queue.sv b/rtl/dcu_miss_queue.sv
index 99606b5..2f85eb3 100644
--- a/rtl/dcu_miss_queue.sv
+++ b/rtl/dcu_miss_queue.sv
@@ -33,6 +33,8 @@ module dcu_miss_queue #(
   output logic [7:0]  send_asid,
   output logic        send_unique,
   input  logic        send_taken,
+  input  logic        read_accepted,
+  input  logic [2:0]  accepted_id,
 
   input  logic [2:0]  fill_id,
   output logic        fill_known,
@@ -66,6 +68,7 @@ module dcu_miss_queue #(
   logic [7:0]              asid [MISS_ENTRIES];
   logic [1:0]              way [MISS_ENTRIES];
   logic [MISS_ENTRIES-1:0] wants_unique;
+  logic [MISS_ENTRIES-1:0] loaded;
 
   logic [MISS_ENTRIES-1:0] matching;
   logic [MISS_ENTRIES-1:0] in_space;
@@ -106,7 +109,7 @@ module dcu_miss_queue #(
         victim_valid = 1'b1;
         victim_id = 3'(e);
       end
-      if (valid[e] && state[e] == SEND) begin
+      if (valid[e] && state[e] == SEND && !loaded[e]) begin
         send_valid = 1'b1;
         send_id = 3'(e);
       end
@@ -168,11 +171,20 @@ module dcu_miss_queue #(
         state[e] <= WAIT_WRITEBACK;
       end else if (valid[e] && state[e] == WAIT_WRITEBACK && !conflict) begin
         state[e] <= SEND;
-      end else if (send_taken && send_id == 3'(e)) begin
+      end else if (read_accepted && accepted_id == 3'(e)) begin
         state[e] <= REQUESTED;
       end
     end
 
+    // a read is requested once the L2 accepts it, not when the port loads it
+    always_ff @(posedge clk) begin
+      if (!reset_n || (allocate && free_id == 3'(e)) || (read_accepted && accepted_id == 3'(e))) begin
+        loaded[e] <= 1'b0;
+      end else if (send_taken && send_id == 3'(e)) begin
+        loaded[e] <= 1'b1;
+      end
+    end
+
     always_ff @(posedge clk) begin
       if (allocate && free_id == 3'(e)) begin
         line[e] <= lookup_line;
