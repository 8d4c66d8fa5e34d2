diff --git a/tb/dcu_directed.svh b/tb/dcu_directed.svh
index 47d8da4..e324e0d 100644
--- a/tb/dcu_directed.svh
+++ b/tb/dcu_directed.svh
@@ -1,6 +1,6 @@
   function automatic bit directed_test(string name);
     case (name)
-      "directed", "t_order", "t_fill", "t_snoop", "t_writeback", "t_retire":
+      "directed", "t_order", "t_fill", "t_snoop", "t_writeback", "t_retire", "t_reset":
         return 1;
       default:
         return 0;
@@ -200,9 +200,60 @@
 
       if (l2_snp_valid && l2_snp_ready)
         seen_snoops.push_back('{cycle: now, line: line_key(l2_snp_asid, l2_snp_line)});
+    end else if (directed_on) begin
+      // a clk reset cuts whatever burst was running
+      req_since = -1;
+      wb_since = -1;
+      fill_since = -1;
+      snpresp_since = -1;
+      fill_running = 0;
+      fill_beats = 0;
+      burst_beats = 0;
+      owed_lines.delete();
     end
   end
 
+  // l2_fill_ready may rise only once the configuration resent after a reset is applied, which
+  // core_req_ready shows when nothing else holds it
+  bit     fill_gate_on = 0;
+  bit     fill_gate_open = 0;
+  bit     fill_gate_reported = 0;
+  longint fill_gate_since = 0;
+  string  fill_gate_label = "";
+  string  fill_gate_event = "";
+
+  task automatic watch_fill_gate(string label, string since);
+    fill_gate_label = label;
+    fill_gate_event = since;
+    fill_gate_since = current_cycle();
+    fill_gate_open = 0;
+    fill_gate_reported = 0;
+    fill_gate_on = 1;
+  endtask
+
+  always @(posedge clk)
+    if (fill_gate_on && rst_n) begin
+      if (core_req_ready === 1'b1)
+        fill_gate_open = 1;
+      if (l2_fill_ready === 1'b1 && !fill_gate_open && !fill_gate_reported) begin
+        report_error($sformatf("%s: l2_fill_ready is 1 at edge %0d, %0d cycles after %s, while core_req_ready is still 0 (the fill port opened before the resent configuration was applied)",
+                               fill_gate_label, current_cycle(), current_cycle() - fill_gate_since, fill_gate_event));
+        fill_gate_reported = 1;
+      end
+    end
+
+  // no snoop is accepted while a snoop response waits
+  bit     snoop_rule_on = 0;
+  bit     snoop_rule_reported = 0;
+  string  snoop_rule_label = "";
+
+  always @(posedge clk)
+    if (snoop_rule_on && rst_n && l2_snpresp_valid && !l2_snpresp_ready && l2_snp_ready && !snoop_rule_reported) begin
+      report_error($sformatf("%s: l2_snp_ready is 1 at edge %0d while a snoop response waits for l2_snpresp_ready%s",
+                             snoop_rule_label, current_cycle(), l2_snp_valid ? ", and the next snoop is accepted" : ""));
+      snoop_rule_reported = 1;
+    end
+
   // requests and lines
   function automatic bit [63:0] word_value(bit [49:0] line, int word);
     return core.reference.word_data(line_word_key(line, word));
@@ -1405,6 +1456,295 @@
     expect_reads(x_line, reads + 1, {label, ": X after the retirement"});
   endtask
 
+  // a snoop presented while the answer to the snoop before it waits
+  task automatic case_snoop_behind_response();
+    for (int variant = 0; variant < 4; variant++) begin
+      bit        modified = variant[0];
+      bit        cached = variant[1];
+      bit [63:0] x = line_address(35'h1460 + 35'(variant), 110 + variant);
+      bit [63:0] y = line_address(35'h1468 + 35'(variant), 114 + variant);
+      bit [49:0] x_line = line_of(0, x);
+      bit [49:0] y_line = line_of(1, y);
+      string     label = $sformatf("snoop behind a waiting response, X in %s, Y %s", modified ? "M" : "E",
+                                   cached ? "in E" : "in I");
+      int        snoops;
+      int        responses;
+      longint    taken;
+
+      fetch(0, x, modified ? STATE_M : STATE_E);
+      if (cached)
+        fetch(1, y, STATE_E);
+      quiesce();
+      snoops = seen_snoops.size();
+      responses = seen_snoop_responses.size();
+      snoop_rule_label = label;
+      snoop_rule_reported = 0;
+      snoop_rule_on = 1;
+      l2.hold_snpresp_ready = 20;
+      l2.snoop(x_line);
+      l2.snoop(y_line);
+      quiesce();
+      snoop_rule_on = 0;
+      if (seen_snoops.size() != snoops + 2 || seen_snoop_responses.size() != responses + 2) begin
+        report_error($sformatf("%s: %0d snoops and %0d responses, expected 2 of each", label, seen_snoops.size() - snoops,
+                               seen_snoop_responses.size() - responses));
+        continue;
+      end
+
+      taken = seen_snoop_responses[responses].accepted;
+      if (taken - seen_snoop_responses[responses].presented < 20)
+        report_error($sformatf("%s: the answer for X was held only %0d cycles", label,
+                               taken - seen_snoop_responses[responses].presented));
+      if (seen_snoops[snoops + 1].cycle < taken)
+        report_error($sformatf("%s: the snoop of Y was accepted at edge %0d while the answer for X, presented at edge %0d, waited until edge %0d",
+                               label, seen_snoops[snoops + 1].cycle, seen_snoop_responses[responses].presented, taken));
+      else if (seen_snoops[snoops + 1].cycle > taken + 16)
+        report_error($sformatf("%s: the snoop of Y was accepted only at edge %0d, the answer for X was taken at edge %0d",
+                               label, seen_snoops[snoops + 1].cycle, taken));
+      if (!seen_snoop_responses[responses].hit || seen_snoop_responses[responses].dirty != modified)
+        report_error($sformatf("%s: X answered hit %0d dirty %0d, expected hit 1 dirty %0d", label,
+                               seen_snoop_responses[responses].hit, seen_snoop_responses[responses].dirty, modified));
+      if (seen_snoop_responses[responses + 1].hit != cached || seen_snoop_responses[responses + 1].dirty)
+        report_error($sformatf("%s: Y answered hit %0d dirty %0d, expected hit %0d dirty 0", label,
+                               seen_snoop_responses[responses + 1].hit, seen_snoop_responses[responses + 1].dirty, cached));
+      note($sformatf("%s: the answer for X presented at edge %0d and taken at edge %0d, the snoop of Y accepted at edge %0d",
+                     label, seen_snoop_responses[responses].presented, taken, seen_snoops[snoops + 1].cycle));
+      if (modified)
+        compare_line(x_line, {label, ": X written back"});
+    end
+  endtask
+
+  // resets against fills in flight
+
+  function automatic int read_id(bit [49:0] line);
+    foreach (l2.read_valid[i])
+      if (l2.read_valid[i] && l2.read_line[i] == line)
+        return i;
+    return -1;
+  endfunction
+
+  // called just after an edge, so rst_n is sampled low by the next edges
+  task automatic pulse_rst_n(int edges);
+    #0.1;
+    rst_n = 0;
+    cycles(edges);
+    #0.2;
+    rst_n = 1;
+  endtask
+
+  task automatic expect_dropped_fill(int id, string label);
+    fault_entry_t seen[$];
+    expect_counters(0, 0, 0, 1, 0, label);
+    drain_faults(seen);
+    if (seen.size() != 1 || seen[0].code != FAULT_DROPPED || seen[0].address[2:0] != 3'(id))
+      report_error($sformatf("%s: fault log holds %0d entries, first %s, expected one with code 9 and ID %0d", label,
+                             seen.size(), (seen.size() > 0) ? fault_text(seen[0]) : "none", id));
+  endtask
+
+  // the fill owed for an entry that a clk reset freed, presented from the cycle after rst_n rises
+  task automatic case_fill_after_clk_reset();
+    bit [63:0] x = line_address(35'h1700, 10);
+    bit [49:0] line = line_of(0, x);
+    string     label = "fill owed at a clk reset";
+    int        fills;
+    int        reads;
+    int        id;
+
+    quiesce();
+    l2.keep_owed_fills = 1;
+    l2.held_lines[line] = 1;
+    load(0, x);
+    wait_reading(line, label);
+    id = read_id(line);
+    pulse_rst_n(3);
+    watch_fill_gate(label, "rst_n rose");
+    fills = seen_fills.size();
+    l2.held_lines.delete();
+    wait_synced();
+    quiesce();
+    fill_gate_on = 0;
+    l2.keep_owed_fills = 0;
+    if (seen_fills.size() != fills + 1)
+      report_error($sformatf("%s: %0d fills taken after the reset, expected the owed one", label, seen_fills.size() - fills));
+    else
+      note($sformatf("%s: rst_n rose after edge %0d, the fill for ID %0d taken at edges %0d to %0d", label, fill_gate_since,
+                     id, seen_fills[fills].first, seen_fills[fills].last));
+    expect_dropped_fill(id, label);
+
+    reads = l2.reads_of(line);
+    load_line(0, x);
+    wait_core_idle();
+    expect_reads(line, reads + 1, {label, ": the line after the dropped fill"});
+  endtask
+
+  // a fill with error presented four pclk cycles into an APB reset
+  task automatic case_fill_after_apb_reset(bit [31:0] asids);
+    bit [63:0]    x = line_address(35'h1704, 12);
+    bit [49:0]    line = line_of(0, x);
+    string        label = "fill with error presented during an APB reset";
+    fault_entry_t expected = '{thread: 2'd0, op: OP_LOAD, code: 4'(FAULT_BUS), address: x[47:0]};
+    fault_entry_t seen[$];
+    longint       cycle;
+    int           index;
+    int           answer;
+    int           fills;
+
+    quiesce();
+    poison(line, 1);
+    l2.held_lines[line] = 1;
+    answer = seen_responses[0].size();
+    present(make_request(0, OP_LOAD, 3, x), cycle, index);
+    wait_reading(line, label);
+    fills = seen_fills.size();
+    for (int t = 0; t < 4; t++)
+      core.reference.allow_disabled(t);
+    @(negedge pclk);
+    presetn = 0;
+    repeat (4) @(negedge pclk);
+    if (core_req_ready !== 1'b0)
+      report_error($sformatf("%s: core_req_ready is %b four pclk cycles into the reset", label, core_req_ready));
+    watch_fill_gate(label, "the fill was presented");
+    l2.held_lines.delete();
+    repeat (4) @(negedge pclk);
+    presetn = 1;
+    for (int t = 0; t < 4; t++)
+      core.reference.set_thread(t, 0, core.reference.thread_asid[t]);
+    wait_core_idle();
+    wait_synced();
+    quiesce();
+    fill_gate_on = 0;
+    if (seen_fills.size() != fills + 1)
+      report_error($sformatf("%s: %0d fills taken, expected one", label, seen_fills.size() - fills));
+    else
+      note($sformatf("%s: presented at edge %0d, taken at edges %0d to %0d", label, seen_fills[fills].presented,
+                     seen_fills[fills].first, seen_fills[fills].last));
+    if (seen_responses[0].size() <= answer || !seen_responses[0][answer].fault)
+      report_error($sformatf("%s: the load did not answer with a fault", label));
+    expect_counters(0, 0, 0, 0, 1, label);
+    drain_faults(seen);
+    if (seen.size() != 1 || seen[0] != expected)
+      report_error($sformatf("%s: fault log holds %0d entries, first %s, expected %s", label, seen.size(),
+                             (seen.size() > 0) ? fault_text(seen[0]) : "none", fault_text(expected)));
+    poison(line, 0);
+    expected_log.delete();
+    configure(4'hf, asids);
+  endtask
+
+  // the fill owed for entry 0 meets the read of the entry's next miss on l2_req
+  task automatic case_stale_fill(int variant);
+    bit [63:0] x = line_address(35'h1708 + 35'(variant), 14 + variant);
+    bit [63:0] y = line_address(35'h170c + 35'(variant), 18 + variant);
+    bit [49:0] x_line = line_of(0, x);
+    bit [49:0] y_line = line_of(1, y);
+    bit [63:0] own = word_value(y_line, 1);
+    string     label = "fill owed at a clk reset, the new read held until the fill's last beat";
+    longint    cycle;
+    int        index;
+    int        answer;
+    int        requests;
+    int        fills;
+    int        read;
+    int        id;
+
+    if (variant)
+      label = "fill owed at a clk reset, the new read taken as the fill is first presented";
+    quiesce();
+    l2.keep_owed_fills = 1;
+    l2.owed_fill_on_read = 1 + variant;
+    l2.held_lines[x_line] = 1;
+    load(0, x);
+    wait_reading(x_line, label);
+    id = read_id(x_line);
+    pulse_rst_n(3);
+    l2.held_lines.delete();
+    wait_synced();
+    requests = seen_l2_requests.size();
+    fills = seen_fills.size();
+    answer = seen_responses[1].size();
+    present(make_request(1, OP_LOAD, 3, y + 8), cycle, index);
+    wait_core_idle();
+    quiesce();
+    l2.keep_owed_fills = 0;
+    l2.owed_fill_on_read = 0;
+
+    read = find_l2_request(y_line, 0, requests);
+    if (read < 0 || seen_fills.size() != fills + 2) begin
+      report_error($sformatf("%s: read of Y or one of the two fills missing", label));
+      return;
+    end
+    note($sformatf("%s: owed fill presented at edge %0d and taken at edges %0d to %0d, the read presented at edge %0d and accepted at edge %0d",
+                   label, seen_fills[fills].presented, seen_fills[fills].first, seen_fills[fills].last,
+                   seen_l2_requests[read].presented, seen_l2_requests[read].accepted));
+    if (seen_fills[fills].presented > seen_l2_requests[read].accepted)
+      report_error($sformatf("%s: the owed fill was presented at edge %0d, after the read was accepted at edge %0d", label,
+                             seen_fills[fills].presented, seen_l2_requests[read].accepted));
+    if (seen_responses[1].size() <= answer)
+      report_error($sformatf("%s: the load of Y did not answer", label));
+    else if (seen_responses[1][answer].fault || seen_responses[1][answer].data != own)
+      report_error($sformatf("%s: the load of Y answered 0x%016h fault %0d, expected its own line's 0x%016h (the fill owed for ID %0d was on the port before the read of that entry was accepted, so it must be dropped)",
+                             label, seen_responses[1][answer].data, seen_responses[1][answer].fault, own, id));
+    expect_dropped_fill(id, label);
+  endtask
+
+  // rst_n falls just after a fill beat, and the L2 withdraws l2_fill_valid at once
+  task automatic case_cut_fill();
+    int reads;
+
+    l2.reset_at_pin = 1;
+    for (int beats = 1; beats <= 3; beats++) begin
+      bit [63:0] x = line_address(35'h1710 + 35'(beats), 40 + beats);
+      bit [49:0] line = line_of(0, x);
+      string     label = $sformatf("fill cut by rst_n after %0d beats", beats);
+      bit        reached = 0;
+
+      quiesce();
+      reads = l2.reads_of(line);
+      load(0, x);
+      for (int i = 0; i < 400 && !reached; i++) begin
+        @(posedge clk);
+        #0.1;
+        reached = l2.fill_active && !l2.fill_injected && l2.fill_line == line && l2.fill_beat == beats;
+      end
+      if (!reached) begin
+        report_error($sformatf("%s: beat %0d of the fill was not seen", label, beats - 1));
+        continue;
+      end
+      pulse_rst_n(3);
+      wait_synced();
+      load_line(0, x);
+      wait_core_idle();
+      expect_reads(line, reads + 2, {label, ": first access after the reset"});
+    end
+
+    // the same for the writeback burst of a dirty snoop
+    begin
+      bit [63:0] x = line_address(35'h1718, 50);
+      bit [49:0] line = line_of(0, x);
+      string     label = "writeback burst cut by rst_n after 2 beats";
+      bit        reached = 0;
+
+      fetch(0, x, STATE_M);
+      quiesce();
+      reads = l2.reads_of(line);
+      l2.snoop(line);
+      for (int i = 0; i < 400 && !reached; i++) begin
+        @(posedge clk);
+        #0.1;
+        reached = l2.wb_beat == 2;
+      end
+      if (!reached)
+        report_error($sformatf("%s: beat 1 of the burst was not seen", label));
+      else begin
+        pulse_rst_n(3);
+        wait_synced();
+        load_line(0, x);
+        wait_core_idle();
+        expect_reads(line, reads + 1, {label, ": first access after the reset"});
+      end
+    end
+    l2.reset_at_pin = 0;
+  endtask
+
   task automatic run_group(string name);
     case (name)
       "t_order": begin
@@ -1426,6 +1766,7 @@
         case_t6_stream();
         case_t6_window();
         case_t13();
+        case_snoop_behind_response();
       end
       "t_writeback": begin
         begin_directed(32'h2424_2424);
@@ -1434,6 +1775,14 @@
         case_t12();
         case_t14();
       end
+      "t_reset": begin
+        begin_directed(32'h2827_2625);
+        case_fill_after_clk_reset();
+        case_fill_after_apb_reset(32'h2827_2625);
+        case_stale_fill(0);
+        case_stale_fill(1);
+        case_cut_fill();
+      end
       default: begin
         begin_directed(32'h0c0b_0a05);
         case_t9(0);
@@ -1445,7 +1794,7 @@
 
   // every group in one run, each from its own reset
   task automatic run_directed(string name);
-    string groups[$] = '{"t_order", "t_fill", "t_snoop", "t_writeback", "t_retire"};
+    string groups[$] = '{"t_order", "t_fill", "t_snoop", "t_writeback", "t_retire", "t_reset"};
     watchdog_cycles = 60000;
     foreach (groups[i])
       if (name == "directed" || name == groups[i]) begin
diff --git a/tb/dcu_l2_model.sv b/tb/dcu_l2_model.sv
index 83c6480..4684ea3 100644
--- a/tb/dcu_l2_model.sv
+++ b/tb/dcu_l2_model.sv
@@ -1,6 +1,7 @@
 module dcu_l2_model (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         pin_rst_n,
 
   input  logic         l2_req_valid,
   output logic         l2_req_ready,
@@ -72,8 +73,18 @@ module dcu_l2_model (
   int hold_writeback = 0;
   int hold_wb_ready = 0;
   int req_ready_delay = 0;
+  int hold_snpresp_ready = 0;
   bit held_lines[bit [49:0]];
 
+  // scripted resets
+  // keep_owed_fills brings the reads outstanding at a clk reset back as fills for their freed entries.
+  // owed_fill_on_read 1 presents such a fill only beside the read of its entry and holds that read until
+  // the fill's last beat, and 2 takes the read in the cycle that first shows the fill.
+  // reset_at_pin resets the port side as the rst_n pin falls rather than behind the cache's synchronizer.
+  bit keep_owed_fills = 0;
+  int owed_fill_on_read = 0;
+  bit reset_at_pin = 0;
+
   // reads waiting for their fill
   bit        read_valid[IDS];
   bit [1:0]  read_op[IDS];
@@ -89,6 +100,7 @@ module dcu_l2_model (
   bit [127:0] fill_chunk[4];
   bit [1:0]   fill_chunk_tags[4];
   longint     fill_first_cycle = 0;
+  longint     fill_presented = 0;
   injected_fill_t injected[$];
 
   // writeback bursts, in the order of accepted requests and dirty snoop responses
@@ -123,6 +135,7 @@ module dcu_l2_model (
   bit [1:0]   snpresp_payload = '0;
   bit         fill_ready_reported = 0;
   bit         snoop_taken = 0;
+  bit         side_in_reset = 0;
 
   initial begin
     clear_in_flight();
@@ -221,6 +234,7 @@ module dcu_l2_model (
     snpresp_held = 0;
     hold_writeback = 0;
     hold_wb_ready = 0;
+    hold_snpresp_ready = 0;
     snoop_taken = 0;
   endfunction
 
@@ -241,8 +255,31 @@ module dcu_l2_model (
   endfunction
 
   // the L2 resets its side of the port with rst_n and keeps its memory
-  always @(negedge rst_n)
+  function automatic bit held_in_reset();
+    return !rst_n || (reset_at_pin && !pin_rst_n);
+  endfunction
+
+  function automatic void enter_reset();
+    injected_fill_t owed[$];
+    if (side_in_reset)
+      return;
+    side_in_reset = 1;
+    if (keep_owed_fills)
+      foreach (read_valid[i])
+        if (read_valid[i])
+          owed.push_back('{id: 3'(i), line: read_line[i]});
     clear_in_flight();
+    injected = owed;
+  endfunction
+
+  always @(negedge rst_n)
+    enter_reset();
+
+  always @(negedge pin_rst_n)
+    if (reset_at_pin) begin
+      enter_reset();
+      drive_idle();
+    end
 
   // accepted requests
   function automatic void accept_request();
@@ -279,10 +316,15 @@ module dcu_l2_model (
     endcase
   endfunction
 
+  function automatic bit owed_fill_due();
+    return owed_fill_on_read == 0
+           || (l2_req_valid && l2_req_op != L2_WRITEBACK && l2_req_id == injected[0].id);
+  endfunction
+
   function automatic void start_fill();
     int eligible[$];
     int pick;
-    if (injected.size() > 0) begin
+    if (injected.size() > 0 && owed_fill_due()) begin
       injected_fill_t stale = injected.pop_front();
       fill_injected = 1;
       fill_slot = stale.id;
@@ -315,6 +357,7 @@ module dcu_l2_model (
     end
     fill_active = 1;
     fill_beat = 0;
+    fill_presented = current_cycle();
     fill_ready_reported = 0;
   endfunction
 
@@ -338,7 +381,7 @@ module dcu_l2_model (
 
   // transfers and checks
   always @(posedge clk) begin
-    if (rst_n) begin
+    if (!held_in_reset()) begin
       automatic bit [49:0] presented_line = line_key(l2_req_asid, l2_req_line);
       automatic bit        writeback_presented = l2_req_valid && l2_req_op == L2_WRITEBACK;
 
@@ -444,11 +487,12 @@ module dcu_l2_model (
 
   // stimulus, driven away from the sampling edge
   always @(negedge clk) begin
-    if (!rst_n) begin
+    if (held_in_reset()) begin
       drive_idle();
     end else begin
       automatic bit [49:0] presented_line = line_key(l2_req_asid, l2_req_line);
       automatic bit        read_presented = l2_req_valid && l2_req_op != L2_WRITEBACK;
+      side_in_reset = 0;
 
       // reads and writebacks are both taken within max_stall cycles
       if (l2_req_valid
@@ -469,7 +513,11 @@ module dcu_l2_model (
         hold_wb_ready--;
       end else
         l2_wb_ready = (wb_wait >= max_stall) ? 1'b1 : chance(wb_ready_percent);
-      l2_snpresp_ready = (snpresp_wait >= max_stall) ? 1'b1 : chance(snpresp_ready_percent);
+      if (l2_snpresp_valid && hold_snpresp_ready > 0) begin
+        l2_snpresp_ready = 0;
+        hold_snpresp_ready--;
+      end else
+        l2_snpresp_ready = (snpresp_wait >= max_stall) ? 1'b1 : chance(snpresp_ready_percent);
 
       // bursts carry no address, so a writeback request and a dirty snoop response are never taken together
       if (l2_req_ready && l2_req_valid && l2_req_op == L2_WRITEBACK
@@ -494,6 +542,10 @@ module dcu_l2_model (
         l2_fill_last = 0;
       end
 
+      // an owed fill beside the read of its entry
+      if (owed_fill_on_read > 0 && read_presented && fill_active && fill_injected && l2_req_id == fill_slot)
+        l2_req_ready = owed_fill_on_read == 2 && fill_beat == 0 && fill_presented == current_cycle();
+
       // snoops are raised only while l2_snp_ready is high, so each is taken at the next edge and
       // no read of its line can be accepted in between
       if (snoop_taken) begin
diff --git a/tb/dcu_tb.sv b/tb/dcu_tb.sv
index 813acc6..9d97955 100644
--- a/tb/dcu_tb.sv
+++ b/tb/dcu_tb.sv
@@ -167,6 +167,7 @@ module dcu_tb;
   dcu_l2_model l2 (
     .clk              (clk),
     .rst_n            (model_rst_n),
+    .pin_rst_n        (rst_n),
     .l2_req_valid     (l2_req_valid),
     .l2_req_ready     (l2_req_ready),
     .l2_req_op        (l2_req_op),
@@ -3115,6 +3116,7 @@ module dcu_tb;
     #1;
     if (test_name == "resets") begin
       test_resets();
+      run_directed("t_reset");
       finish_run();
     end
   end
