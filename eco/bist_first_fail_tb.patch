--- a/design.json
+++ b/design.json
@@ -84,7 +84,7 @@
       "+test=resets",
       "+test=retire",
       "+test=ecc",
-      "+test=bistfault +stuck0=u_tag_array.g_way_1.u_ram.u_macro:37:5:1 +stuck1=u_tag_array.g_way_1.u_ram.u_macro:101:58:1 +stuck2=u_tag_array.g_way_3.u_ram.u_macro:70:63:0 +stuck3=u_data_array.g_bank_5.u_ram.u_macro:177:100:1 +stuck4=u_data_array.g_bank_5.u_ram.u_macro:41:3:0",
+      "+test=bistfault +stuck0=u_tag_array.g_way_1.u_ram.u_macro:37:5:1:0:23000 +stuck1=u_tag_array.g_way_1.u_ram.u_macro:101:58:1:0:23000 +stuck2=u_tag_array.g_way_3.u_ram.u_macro:70:63:0:0:23000 +stuck3=u_data_array.g_bank_5.u_ram.u_macro:177:100:1:0:23000 +stuck4=u_data_array.g_bank_5.u_ram.u_macro:41:3:0:0:23000 +stuck5=u_tag_array.g_way_2.u_ram.u_macro:95:50:0:25000:34000 +stuck6=u_tag_array.g_way_2.u_ram.u_macro:95:33:0:25000:34000 +stuck7=u_tag_array.g_way_3.u_ram.u_macro:95:2:0:25000:34000 +stuck8=u_data_array.g_bank_6.u_ram.u_macro:200:5:1:45000:54000 +stuck9=u_data_array.g_bank_2.u_ram.u_macro:200:127:1:45000:54000 +stuck10=u_data_array.g_bank_2.u_ram.u_macro:200:90:1:45000:54000 +couple0=u_tag_array.g_way_1.u_ram.u_macro:90:17:rise:89:17:1:60000:70000 +couple1=u_data_array.g_bank_1.u_ram.u_macro:66:99:rise:67:100:0:72000:82000 +couple2=u_data_array.g_bank_6.u_ram.u_macro:180:45:fall:181:45:1:84000:94000",
       "+test=throughput",
       "+test=workload"
     ]
--- a/models/fakeram7_128x64.sv
+++ b/models/fakeram7_128x64.sv
@@ -10,15 +10,19 @@
   logic [63:0] memory [128];
 
   // stuck cells
-  // +stuckN=INSTANCE:ADDRESS:BIT:VALUE (N from 0 to 7) plants a cell that always
+  // +stuckN=INSTANCE:ADDRESS:BIT:VALUE (N from 0 to 15) plants a cell that always
   // reads VALUE in the model whose path ends in INSTANCE. An index [i] in the path is
-  // written _i, so that no shell takes the plusarg for a pattern. Nothing changes without it.
-  localparam int STUCK_SLOTS = 8;
+  // written _i, so that no shell takes the plusarg for a pattern. Two more fields,
+  // FROM_NS:TO_NS, limit the cell to reads from FROM_NS up to but not including TO_NS.
+  // Nothing changes without it.
+  localparam int STUCK_SLOTS = 16;
 
   int         stuck_count = 0;
   logic [6:0] stuck_address [STUCK_SLOTS];
   logic [5:0] stuck_bit [STUCK_SLOTS];
   logic       stuck_value [STUCK_SLOTS];
+  realtime    stuck_from [STUCK_SLOTS];
+  realtime    stuck_to [STUCK_SLOTS];
   string      stuck_path;
 
   function automatic int stuck_number(string text);
@@ -30,38 +34,131 @@
     return text.atoi();
   endfunction
 
+  function automatic void split_fields(string text, output string field[$]);
+    int start = 0;
+    field.delete();
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ":") begin
+        field.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  function automatic bit names_this_model(string target);
+    return stuck_path.len() >= target.len()
+           && stuck_path.substr(stuck_path.len() - target.len(), stuck_path.len() - 1) == target
+           && (stuck_path.len() == target.len() || stuck_path[stuck_path.len() - target.len() - 1] == ".");
+  endfunction
+
   function automatic void plant_stuck_cell(int n);
     string text;
     string field[$];
-    string target;
-    int    start = 0;
     int    address;
     int    bit_index;
     int    value;
+    int    from_ns = 0;
+    int    to_ns = -1;
     if (!$value$plusargs($sformatf("stuck%0d=%%s", n), text))
       return;
-    for (int i = 0; i <= text.len(); i++)
-      if (i == text.len() || text[i] == ":") begin
-        field.push_back(text.substr(start, i - 1));
-        start = i + 1;
-      end
-    if (field.size() != 4 || field[0].len() == 0)
-      $fatal(1, "+stuck%0d=%s is not INSTANCE:ADDRESS:BIT:VALUE", n, text);
-    target = field[0];
-    if (stuck_path.len() < target.len()
-        || stuck_path.substr(stuck_path.len() - target.len(), stuck_path.len() - 1) != target
-        || (stuck_path.len() > target.len() && stuck_path[stuck_path.len() - target.len() - 1] != "."))
+    split_fields(text, field);
+    if ((field.size() != 4 && field.size() != 6) || field[0].len() == 0)
+      $fatal(1, "+stuck%0d=%s is not INSTANCE:ADDRESS:BIT:VALUE[:FROM_NS:TO_NS]", n, text);
+    if (!names_this_model(field[0]))
       return;
     address = stuck_number(field[1]);
     bit_index = stuck_number(field[2]);
     value = stuck_number(field[3]);
+    if (field.size() == 6) begin
+      from_ns = stuck_number(field[4]);
+      to_ns = stuck_number(field[5]);
+      if (from_ns < 0 || to_ns <= from_ns)
+        $fatal(1, "+stuck%0d=%s has no window FROM_NS:TO_NS with FROM_NS below TO_NS", n, text);
+    end
     if (address < 0 || address > 127 || bit_index < 0 || bit_index > 63 || value < 0 || value > 1)
       $fatal(1, "+stuck%0d=%s does not name a cell of the 128 x 64 array of %s", n, text, stuck_path);
     stuck_address[stuck_count] = 7'(address);
     stuck_bit[stuck_count] = 6'(bit_index);
     stuck_value[stuck_count] = 1'(value);
+    stuck_from[stuck_count] = from_ns;
+    stuck_to[stuck_count] = to_ns < 0 ? 1.0e15 : to_ns;
     stuck_count++;
-    $display("%s: bit %0d of address %0d stuck at %0d", stuck_path, bit_index, address, value);
+    if (to_ns < 0)
+      $display("%s: bit %0d of address %0d stuck at %0d", stuck_path, bit_index, address, value);
+    else
+      $display("%s: bit %0d of address %0d stuck at %0d from %0d to %0d ns", stuck_path, bit_index, address, value,
+               from_ns, to_ns);
+  endfunction
+
+  // coupled cells
+  // +coupleN=INSTANCE:ADDRESS:BIT:EDGE:VICTIM:VICTIM_BIT:VALUE (N from 0 to 7) couples two
+  // cells of the model named as for +stuckN. A write that takes the cell at ADDRESS and BIT
+  // through EDGE (rise or fall) sets the cell at VICTIM and VICTIM_BIT to VALUE. FROM_NS:TO_NS
+  // may follow, as for +stuckN, and limits the coupling to writes in that window. Nothing
+  // changes without it.
+  localparam int COUPLE_SLOTS = 8;
+
+  int         couple_count = 0;
+  logic [6:0] couple_address [COUPLE_SLOTS];
+  logic [5:0] couple_bit [COUPLE_SLOTS];
+  logic       couple_rise [COUPLE_SLOTS];
+  logic [6:0] couple_victim [COUPLE_SLOTS];
+  logic [5:0] couple_victim_bit [COUPLE_SLOTS];
+  logic       couple_value [COUPLE_SLOTS];
+  realtime    couple_from [COUPLE_SLOTS];
+  realtime    couple_to [COUPLE_SLOTS];
+
+  function automatic void plant_coupled_cell(int n);
+    string text;
+    string field[$];
+    int    address;
+    int    bit_index;
+    int    victim;
+    int    victim_bit;
+    int    value;
+    int    from_ns = 0;
+    int    to_ns = -1;
+    if (!$value$plusargs($sformatf("couple%0d=%%s", n), text))
+      return;
+    split_fields(text, field);
+    if ((field.size() != 7 && field.size() != 9) || field[0].len() == 0)
+      $fatal(1, "+couple%0d=%s is not INSTANCE:ADDRESS:BIT:EDGE:VICTIM:VICTIM_BIT:VALUE[:FROM_NS:TO_NS]", n, text);
+    if (!names_this_model(field[0]))
+      return;
+    address = stuck_number(field[1]);
+    bit_index = stuck_number(field[2]);
+    victim = stuck_number(field[4]);
+    victim_bit = stuck_number(field[5]);
+    value = stuck_number(field[6]);
+    if (field[3] != "rise" && field[3] != "fall")
+      $fatal(1, "+couple%0d=%s has the edge %s, not rise or fall", n, text, field[3]);
+    if (field.size() == 9) begin
+      from_ns = stuck_number(field[7]);
+      to_ns = stuck_number(field[8]);
+      if (from_ns < 0 || to_ns <= from_ns)
+        $fatal(1, "+couple%0d=%s has no window FROM_NS:TO_NS with FROM_NS below TO_NS", n, text);
+    end
+    if (address < 0 || address > 127 || bit_index < 0 || bit_index > 63 || victim < 0 || victim > 127
+        || victim_bit < 0 || victim_bit > 63 || value < 0 || value > 1)
+      $fatal(1, "+couple%0d=%s does not name two cells of the 128 x 64 array of %s", n, text, stuck_path);
+
+    // The write stores its whole word in the same edge, so a victim in that word is refused.
+    if (victim == address)
+      $fatal(1, "+couple%0d=%s couples two cells of one word", n, text);
+    couple_address[couple_count] = 7'(address);
+    couple_bit[couple_count] = 6'(bit_index);
+    couple_rise[couple_count] = field[3] == "rise";
+    couple_victim[couple_count] = 7'(victim);
+    couple_victim_bit[couple_count] = 6'(victim_bit);
+    couple_value[couple_count] = 1'(value);
+    couple_from[couple_count] = from_ns;
+    couple_to[couple_count] = to_ns < 0 ? 1.0e15 : to_ns;
+    couple_count++;
+    if (to_ns < 0)
+      $display("%s: bit %0d of address %0d set to %0d on a %s of bit %0d of address %0d", stuck_path, victim_bit, victim,
+               value, field[3], bit_index, address);
+    else
+      $display("%s: bit %0d of address %0d set to %0d on a %s of bit %0d of address %0d from %0d to %0d ns", stuck_path,
+               victim_bit, victim, value, field[3], bit_index, address, from_ns, to_ns);
   endfunction
 
   function automatic string without_brackets(string text);
@@ -78,6 +175,8 @@
     stuck_path = without_brackets($sformatf("%m"));
     for (int n = 0; n < STUCK_SLOTS; n++)
       plant_stuck_cell(n);
+    for (int n = 0; n < COUPLE_SLOTS; n++)
+      plant_coupled_cell(n);
   end
 
   // read data is valid only in the cycle after a read
@@ -85,10 +184,14 @@
     if (ce_in && we_in) begin
       memory[addr_in] <= wd_in;
       rd_out <= 'x;
+      for (int n = 0; n < couple_count; n++)
+        if (addr_in == couple_address[n] && memory[addr_in][couple_bit[n]] === !couple_rise[n]
+            && wd_in[couple_bit[n]] === couple_rise[n] && $realtime >= couple_from[n] && $realtime < couple_to[n])
+          memory[couple_victim[n]][couple_victim_bit[n]] <= couple_value[n];
     end else if (ce_in) begin
       rd_out <= memory[addr_in];
       for (int n = 0; n < stuck_count; n++)
-        if (addr_in == stuck_address[n])
+        if (addr_in == stuck_address[n] && $realtime >= stuck_from[n] && $realtime < stuck_to[n])
           rd_out[stuck_bit[n]] <= stuck_value[n];
     end else begin
       rd_out <= 'x;
--- a/models/fakeram_256x128.sv
+++ b/models/fakeram_256x128.sv
@@ -10,15 +10,19 @@
   logic [127:0] memory [256];
 
   // stuck cells
-  // +stuckN=INSTANCE:ADDRESS:BIT:VALUE (N from 0 to 7) plants a cell that always
+  // +stuckN=INSTANCE:ADDRESS:BIT:VALUE (N from 0 to 15) plants a cell that always
   // reads VALUE in the model whose path ends in INSTANCE. An index [i] in the path is
-  // written _i, so that no shell takes the plusarg for a pattern. Nothing changes without it.
-  localparam int STUCK_SLOTS = 8;
+  // written _i, so that no shell takes the plusarg for a pattern. Two more fields,
+  // FROM_NS:TO_NS, limit the cell to reads from FROM_NS up to but not including TO_NS.
+  // Nothing changes without it.
+  localparam int STUCK_SLOTS = 16;
 
   int         stuck_count = 0;
   logic [7:0] stuck_address [STUCK_SLOTS];
   logic [6:0] stuck_bit [STUCK_SLOTS];
   logic       stuck_value [STUCK_SLOTS];
+  realtime    stuck_from [STUCK_SLOTS];
+  realtime    stuck_to [STUCK_SLOTS];
   string      stuck_path;
 
   function automatic int stuck_number(string text);
@@ -30,38 +34,131 @@
     return text.atoi();
   endfunction
 
+  function automatic void split_fields(string text, output string field[$]);
+    int start = 0;
+    field.delete();
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ":") begin
+        field.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  function automatic bit names_this_model(string target);
+    return stuck_path.len() >= target.len()
+           && stuck_path.substr(stuck_path.len() - target.len(), stuck_path.len() - 1) == target
+           && (stuck_path.len() == target.len() || stuck_path[stuck_path.len() - target.len() - 1] == ".");
+  endfunction
+
   function automatic void plant_stuck_cell(int n);
     string text;
     string field[$];
-    string target;
-    int    start = 0;
     int    address;
     int    bit_index;
     int    value;
+    int    from_ns = 0;
+    int    to_ns = -1;
     if (!$value$plusargs($sformatf("stuck%0d=%%s", n), text))
       return;
-    for (int i = 0; i <= text.len(); i++)
-      if (i == text.len() || text[i] == ":") begin
-        field.push_back(text.substr(start, i - 1));
-        start = i + 1;
-      end
-    if (field.size() != 4 || field[0].len() == 0)
-      $fatal(1, "+stuck%0d=%s is not INSTANCE:ADDRESS:BIT:VALUE", n, text);
-    target = field[0];
-    if (stuck_path.len() < target.len()
-        || stuck_path.substr(stuck_path.len() - target.len(), stuck_path.len() - 1) != target
-        || (stuck_path.len() > target.len() && stuck_path[stuck_path.len() - target.len() - 1] != "."))
+    split_fields(text, field);
+    if ((field.size() != 4 && field.size() != 6) || field[0].len() == 0)
+      $fatal(1, "+stuck%0d=%s is not INSTANCE:ADDRESS:BIT:VALUE[:FROM_NS:TO_NS]", n, text);
+    if (!names_this_model(field[0]))
       return;
     address = stuck_number(field[1]);
     bit_index = stuck_number(field[2]);
     value = stuck_number(field[3]);
+    if (field.size() == 6) begin
+      from_ns = stuck_number(field[4]);
+      to_ns = stuck_number(field[5]);
+      if (from_ns < 0 || to_ns <= from_ns)
+        $fatal(1, "+stuck%0d=%s has no window FROM_NS:TO_NS with FROM_NS below TO_NS", n, text);
+    end
     if (address < 0 || address > 255 || bit_index < 0 || bit_index > 127 || value < 0 || value > 1)
       $fatal(1, "+stuck%0d=%s does not name a cell of the 256 x 128 array of %s", n, text, stuck_path);
     stuck_address[stuck_count] = 8'(address);
     stuck_bit[stuck_count] = 7'(bit_index);
     stuck_value[stuck_count] = 1'(value);
+    stuck_from[stuck_count] = from_ns;
+    stuck_to[stuck_count] = to_ns < 0 ? 1.0e15 : to_ns;
     stuck_count++;
-    $display("%s: bit %0d of address %0d stuck at %0d", stuck_path, bit_index, address, value);
+    if (to_ns < 0)
+      $display("%s: bit %0d of address %0d stuck at %0d", stuck_path, bit_index, address, value);
+    else
+      $display("%s: bit %0d of address %0d stuck at %0d from %0d to %0d ns", stuck_path, bit_index, address, value,
+               from_ns, to_ns);
+  endfunction
+
+  // coupled cells
+  // +coupleN=INSTANCE:ADDRESS:BIT:EDGE:VICTIM:VICTIM_BIT:VALUE (N from 0 to 7) couples two
+  // cells of the model named as for +stuckN. A write that takes the cell at ADDRESS and BIT
+  // through EDGE (rise or fall) sets the cell at VICTIM and VICTIM_BIT to VALUE. FROM_NS:TO_NS
+  // may follow, as for +stuckN, and limits the coupling to writes in that window. Nothing
+  // changes without it.
+  localparam int COUPLE_SLOTS = 8;
+
+  int         couple_count = 0;
+  logic [7:0] couple_address [COUPLE_SLOTS];
+  logic [6:0] couple_bit [COUPLE_SLOTS];
+  logic       couple_rise [COUPLE_SLOTS];
+  logic [7:0] couple_victim [COUPLE_SLOTS];
+  logic [6:0] couple_victim_bit [COUPLE_SLOTS];
+  logic       couple_value [COUPLE_SLOTS];
+  realtime    couple_from [COUPLE_SLOTS];
+  realtime    couple_to [COUPLE_SLOTS];
+
+  function automatic void plant_coupled_cell(int n);
+    string text;
+    string field[$];
+    int    address;
+    int    bit_index;
+    int    victim;
+    int    victim_bit;
+    int    value;
+    int    from_ns = 0;
+    int    to_ns = -1;
+    if (!$value$plusargs($sformatf("couple%0d=%%s", n), text))
+      return;
+    split_fields(text, field);
+    if ((field.size() != 7 && field.size() != 9) || field[0].len() == 0)
+      $fatal(1, "+couple%0d=%s is not INSTANCE:ADDRESS:BIT:EDGE:VICTIM:VICTIM_BIT:VALUE[:FROM_NS:TO_NS]", n, text);
+    if (!names_this_model(field[0]))
+      return;
+    address = stuck_number(field[1]);
+    bit_index = stuck_number(field[2]);
+    victim = stuck_number(field[4]);
+    victim_bit = stuck_number(field[5]);
+    value = stuck_number(field[6]);
+    if (field[3] != "rise" && field[3] != "fall")
+      $fatal(1, "+couple%0d=%s has the edge %s, not rise or fall", n, text, field[3]);
+    if (field.size() == 9) begin
+      from_ns = stuck_number(field[7]);
+      to_ns = stuck_number(field[8]);
+      if (from_ns < 0 || to_ns <= from_ns)
+        $fatal(1, "+couple%0d=%s has no window FROM_NS:TO_NS with FROM_NS below TO_NS", n, text);
+    end
+    if (address < 0 || address > 255 || bit_index < 0 || bit_index > 127 || victim < 0 || victim > 255
+        || victim_bit < 0 || victim_bit > 127 || value < 0 || value > 1)
+      $fatal(1, "+couple%0d=%s does not name two cells of the 256 x 128 array of %s", n, text, stuck_path);
+
+    // The write stores its whole word in the same edge, so a victim in that word is refused.
+    if (victim == address)
+      $fatal(1, "+couple%0d=%s couples two cells of one word", n, text);
+    couple_address[couple_count] = 8'(address);
+    couple_bit[couple_count] = 7'(bit_index);
+    couple_rise[couple_count] = field[3] == "rise";
+    couple_victim[couple_count] = 8'(victim);
+    couple_victim_bit[couple_count] = 7'(victim_bit);
+    couple_value[couple_count] = 1'(value);
+    couple_from[couple_count] = from_ns;
+    couple_to[couple_count] = to_ns < 0 ? 1.0e15 : to_ns;
+    couple_count++;
+    if (to_ns < 0)
+      $display("%s: bit %0d of address %0d set to %0d on a %s of bit %0d of address %0d", stuck_path, victim_bit, victim,
+               value, field[3], bit_index, address);
+    else
+      $display("%s: bit %0d of address %0d set to %0d on a %s of bit %0d of address %0d from %0d to %0d ns", stuck_path,
+               victim_bit, victim, value, field[3], bit_index, address, from_ns, to_ns);
   endfunction
 
   function automatic string without_brackets(string text);
@@ -78,6 +175,8 @@
     stuck_path = without_brackets($sformatf("%m"));
     for (int n = 0; n < STUCK_SLOTS; n++)
       plant_stuck_cell(n);
+    for (int n = 0; n < COUPLE_SLOTS; n++)
+      plant_coupled_cell(n);
   end
 
   // read data is valid only in the cycle after a read
@@ -85,10 +184,14 @@
     if (ce_in && we_in) begin
       memory[addr_in] <= wd_in;
       rd_out <= 'x;
+      for (int n = 0; n < couple_count; n++)
+        if (addr_in == couple_address[n] && memory[addr_in][couple_bit[n]] === !couple_rise[n]
+            && wd_in[couple_bit[n]] === couple_rise[n] && $realtime >= couple_from[n] && $realtime < couple_to[n])
+          memory[couple_victim[n]][couple_victim_bit[n]] <= couple_value[n];
     end else if (ce_in) begin
       rd_out <= memory[addr_in];
       for (int n = 0; n < stuck_count; n++)
-        if (addr_in == stuck_address[n])
+        if (addr_in == stuck_address[n] && $realtime >= stuck_from[n] && $realtime < stuck_to[n])
           rd_out[stuck_bit[n]] <= stuck_value[n];
     end else begin
       rd_out <= 'x;
--- a/tb/dcu_tb.sv
+++ b/tb/dcu_tb.sv
@@ -1660,6 +1660,7 @@
     expect_register(REG_COUNTERS, '1, 0, {label, ": COUNTERS"});
     expect_register(REG_COMMAND_DONE, '1, 0, {label, ": COMMAND_DONE"});
     expect_register(REG_BIST_STATUS, '1, 0, {label, ": BIST_STATUS"});
+    expect_register(REG_BIST_FIRST_FAIL, '1, 0, {label, ": BIST_FIRST_FAIL"});
     wait_synced();
     expect_register(REG_STATUS, 1 << STATUS_FLUSHED, 0, {label, ": STATUS.flushed"});
     expected_log.delete();
@@ -2237,14 +2238,22 @@
     if (bist_window && (core_req_ready || l2_fill_ready))
       bist_ready_cycle = current_cycle();
 
-  // stuck cells that +stuckN=INSTANCE:ADDRESS:BIT:VALUE plants in the macro models
+  // stuck cells that +stuckN=INSTANCE:ADDRESS:BIT:VALUE[:FROM_NS:TO_NS] plants in the macro models
   typedef struct {
-    int macro;
-    int address;
-    int value;
+    int      macro;
+    int      address;
+    int      position;
+    int      value;
+    realtime from_ns;
+    realtime to_ns;
+    bit      used;
   } stuck_cell_t;
 
+  localparam realtime ALWAYS_NS = 1.0e15;
+
   stuck_cell_t stuck_cells[$];
+  stuck_cell_t active_cells[$];
+  realtime     bist_start_ns = 0;
 
   // BIST numbers the data macros 2w+h and the tag macros 8+w. The plusargs write an index [i] as _i.
   function automatic string macro_path(int m);
@@ -2264,11 +2273,13 @@
 
   function automatic void read_stuck_cells();
     stuck_cells.delete();
-    for (int n = 0; n < 8; n++) begin
-      string text;
-      string field[$];
-      int    start = 0;
-      int    planted = 0;
+    for (int n = 0; n < 16; n++) begin
+      string   text;
+      string   field[$];
+      int      start = 0;
+      int      planted = 0;
+      realtime from_ns = 0;
+      realtime to_ns = ALWAYS_NS;
       if (!$value$plusargs($sformatf("stuck%0d=%%s", n), text))
         continue;
       for (int i = 0; i <= text.len(); i++)
@@ -2276,17 +2287,28 @@
           field.push_back(text.substr(start, i - 1));
           start = i + 1;
         end
-      if (field.size() != 4 || field[0].len() == 0 || decimal(field[1]) < 0 || decimal(field[2]) < 0
-          || decimal(field[3]) < 0 || decimal(field[3]) > 1) begin
-        report_error($sformatf("+stuck%0d=%s is not INSTANCE:ADDRESS:BIT:VALUE", n, text));
+      if ((field.size() != 4 && field.size() != 6) || field[0].len() == 0 || decimal(field[1]) < 0
+          || decimal(field[2]) < 0 || decimal(field[3]) < 0 || decimal(field[3]) > 1) begin
+        report_error($sformatf("+stuck%0d=%s is not INSTANCE:ADDRESS:BIT:VALUE[:FROM_NS:TO_NS]", n, text));
         continue;
       end
+      if (field.size() == 6) begin
+        if (decimal(field[4]) < 0 || decimal(field[5]) <= decimal(field[4])) begin
+          report_error($sformatf("+stuck%0d=%s has no window FROM_NS:TO_NS with FROM_NS below TO_NS", n, text));
+          continue;
+        end
+        from_ns = decimal(field[4]);
+        to_ns = decimal(field[5]);
+      end
       for (int m = 0; m < 12; m++) begin
         string path = macro_path(m);
         string target = field[0];
         if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target
             && (path.len() == target.len() || path[path.len() - target.len() - 1] == ".")) begin
-          stuck_cells.push_back('{macro: m, address: decimal(field[1]), value: decimal(field[3])});
+          if (decimal(field[1]) >= (m < 8 ? 256 : 128) || decimal(field[2]) >= (m < 8 ? 128 : 64))
+            report_error($sformatf("+stuck%0d=%s names no cell of macro %0d", n, text, m));
+          stuck_cells.push_back('{macro: m, address: decimal(field[1]), position: decimal(field[2]),
+                                  value: decimal(field[3]), from_ns: from_ns, to_ns: to_ns, used: 0});
           planted++;
         end
       end
@@ -2295,13 +2317,32 @@
     end
   endfunction
 
+  // the cells whose window holds the whole BIST run; a window that opens or closes during it is an error
+  function automatic void select_active_cells(realtime end_ns, string label);
+    active_cells.delete();
+    foreach (stuck_cells[i])
+      if (stuck_cells[i].from_ns <= bist_start_ns && end_ns < stuck_cells[i].to_ns) begin
+        active_cells.push_back(stuck_cells[i]);
+        stuck_cells[i].used = 1;
+      end else if (stuck_cells[i].from_ns <= end_ns && bist_start_ns < stuck_cells[i].to_ns)
+        report_error($sformatf("%s: the window of the stuck cell in macro %0d opens or closes during the run (%0.0f to %0.0f ns)",
+                               label, stuck_cells[i].macro, bist_start_ns, end_ns));
+  endfunction
+
+  function automatic void check_cells_used();
+    foreach (stuck_cells[i])
+      if (!stuck_cells[i].used)
+        report_error($sformatf("the stuck cell at address %0d of macro %0d was active in no BIST run", stuck_cells[i].address,
+                               stuck_cells[i].macro));
+  endfunction
+
   // a cell stuck at 1 fails first in up r0 w1 and one stuck at 0 in up r1 w0, so the first
   // failure is the lowest address stuck at 1, else the lowest stuck at 0.
   function automatic bit [8:0] expected_bist_address(int m);
     int first[2] = '{-1, -1};
-    foreach (stuck_cells[i])
-      if (stuck_cells[i].macro == m && (first[stuck_cells[i].value] < 0 || stuck_cells[i].address < first[stuck_cells[i].value]))
-        first[stuck_cells[i].value] = stuck_cells[i].address;
+    foreach (active_cells[i])
+      if (active_cells[i].macro == m && (first[active_cells[i].value] < 0 || active_cells[i].address < first[active_cells[i].value]))
+        first[active_cells[i].value] = active_cells[i].address;
     if (first[1] >= 0)
       return {1'b1, 8'(first[1])};
     if (first[0] >= 0)
@@ -2309,10 +2350,76 @@
     return 0;
   endfunction
 
+  // March C- element by element: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
+  function automatic int march_read(int element);
+    return element == 0 ? -1 : (element == 2 || element == 4);
+  endfunction
+
+  function automatic bit march_up(int element);
+    return element < 3 || element == 5;
+  endfunction
+
+  // The order in which the two halves of the data macros take their turns is left open, so
+  // three readings are walked: halves alternating at each address, all of half 0 first, and
+  // a load's address order (set, chunk bit 5, chunk bit 4).
+  function automatic void data_location(int order, int location, output int address, output int half);
+    case (order)
+      0: begin
+        address = location >> 1;
+        half = location & 1;
+      end
+      1: begin
+        address = location & 255;
+        half = location >> 8;
+      end
+      default: begin
+        address = ((location >> 2) << 1) | (location & 1);
+        half = (location >> 1) & 1;
+      end
+    endcase
+  endfunction
+
+  // the first miscompare of a run, as BIST_FIRST_FAIL encodes it, with the data macros ahead of the tag macros
+  function automatic bit [15:0] first_failure(int order);
+    for (int group = 0; group < 2; group++) begin
+      int count = group == 0 ? 512 : 128;
+      for (int element = 1; element < 6; element++)
+        for (int step = 0; step < count; step++) begin
+          int location = march_up(element) ? step : count - 1 - step;
+          int address = location;
+          int half = 0;
+          int macro = -1;
+          int position = 0;
+          if (group == 0)
+            data_location(order, location, address, half);
+          foreach (active_cells[i]) begin
+            stuck_cell_t candidate = active_cells[i];
+            bit in_group = group == 0 ? candidate.macro < 8 && candidate.macro % 2 == half : candidate.macro >= 8;
+            if (in_group && candidate.address == address && candidate.value != march_read(element)
+                && (macro < 0 || candidate.macro < macro || (candidate.macro == macro && candidate.position < position))) begin
+              macro = candidate.macro;
+              position = candidate.position;
+            end
+          end
+          if (macro >= 0)
+            return {1'(march_read(element)), 3'(element), 7'(position), 4'(macro), 1'b1};
+        end
+    end
+    return 0;
+  endfunction
+
+  function automatic string record_text(bit [31:0] record);
+    if (!record[0])
+      return $sformatf("0x%08h (valid 0)", record);
+    return $sformatf("0x%08h (macro %0d, bit %0d, element %0d, expected %0d)", record, record[4:1], record[11:5],
+                     record[14:12], record[15]);
+  endfunction
+
   task automatic check_bist_results(bit [31:0] status, string label);
     bit [11:0] fail;
     bit [31:0] expected;
     bit [31:0] value;
+    select_active_cells($realtime, label);
     for (int m = 0; m < 12; m++)
       fail[m] = expected_bist_address(m) >> 8;
     expected = {4'b0, fail, 13'b0, fail == 0, 2'b10};
@@ -2324,23 +2431,36 @@
       if (value != 32'(expected_bist_address(m)))
         report_error($sformatf("%s: BIST_ADDR%0d reads 0x%03h, expected 0x%03h", label, m, value, expected_bist_address(m)));
     end
+    expected = 32'(first_failure(0));
+    if (first_failure(1) != expected || first_failure(2) != expected)
+      report_error($sformatf("%s: the first failure of the cells planted depends on the order of the data halves", label));
+    apb_read(REG_BIST_FIRST_FAIL, value);
+    note($sformatf("%s: BIST_STATUS 0x%08h, BIST_FIRST_FAIL %s", label, status, record_text(value)));
+    if (value != expected)
+      report_error($sformatf("%s: BIST_FIRST_FAIL reads %s, expected %s", label, record_text(value), record_text(expected)));
   endtask
 
   task automatic expect_bist_cleared(string label);
     expect_register(REG_BIST_STATUS, '1, 0, {label, ": BIST_STATUS"});
     for (int m = 0; m < 12; m++)
       expect_register(REG_BIST_ADDR + 12'(4 * m), '1, 0, $sformatf("%s: BIST_ADDR%0d", label, m));
+    expect_register(REG_BIST_FIRST_FAIL, '1, 0, {label, ": BIST_FIRST_FAIL"});
+  endtask
+
+  task automatic checked_bist(string label);
+    bit [31:0] status;
+    bist_start_ns = $realtime;
+    command(REG_BIST_START, 1);
+    apb_read(REG_BIST_STATUS, status);
+    check_bist_results(status, label);
   endtask
 
   // every thread disabled, a flush, then a BIST run that must report its expected results
   task automatic passing_bist(string label, bit [31:0] asids);
-    bit [31:0] status;
     quiesce();
     configure(4'h0, asids);
     command(REG_FLUSH, 1);
-    command(REG_BIST_START, 1);
-    apb_read(REG_BIST_STATUS, status);
-    check_bist_results(status, label);
+    checked_bist(label);
     configure(4'hf, asids);
   endtask
 
@@ -2354,8 +2474,6 @@
     read_stuck_cells();
     if (planted && stuck_cells.size() == 0)
       report_error("no stuck cell planted: bistfault needs +stuckN=INSTANCE:ADDRESS:BIT:VALUE");
-    if (!planted && stuck_cells.size() != 0)
-      report_error("stuck cells planted in the bist run, which expects a pass");
 
     // the traffic below uses sets 1, 2, 3 and 50 and the probes every third set
     foreach (stuck_cells[i]) begin
@@ -2391,6 +2509,7 @@
 
     // DR-7: the run, with a request and snoops waiting on it
     note("BIST start");
+    bist_start_ns = $realtime;
     apb_write(REG_BIST_START, 1);
     bist_cycles = current_cycle();
     load(0, line_address(35'h900, 1));
@@ -2454,6 +2573,7 @@
     quiesce();
     configure(4'h0, 32'h0a0a_0000);
     command(REG_FLUSH, 1);
+    bist_start_ns = $realtime;
     apb_write(REG_BIST_START, 1);
     expect_register(REG_BIST_STATUS, 32'hffff_fffe, 0, "BIST_STATUS after a second BIST_START");
     for (int m = 0; m < 12; m++)
@@ -2473,6 +2593,216 @@
     finish_test();
   endtask
 
+  // one BIST run with the planted cells, short enough for the routed netlist
+  task automatic test_bist_once();
+    watchdog_cycles = 20000;
+    start_run(4'h0, 32'h0a0a_0a0a);
+    command(REG_FLUSH, 1);
+    checked_bist("BIST with the planted cells");
+    check_cells_used();
+    finish_test();
+  endtask
+
+  // A flush reads every tag entry, so it waits until no window of a stuck cell is open.
+  task automatic wait_windows_closed();
+    realtime closed_ns = $realtime;
+    foreach (stuck_cells[i])
+      if (stuck_cells[i].from_ns <= $realtime && stuck_cells[i].to_ns > closed_ns && stuck_cells[i].to_ns < ALWAYS_NS)
+        closed_ns = stuck_cells[i].to_ns;
+    #(closed_ns - $realtime);
+  endtask
+
+  task automatic flush_for_bist();
+    wait_windows_closed();
+    configure(4'h0, 32'h0a0a_0000);
+    command(REG_FLUSH, 1);
+  endtask
+
+  // one BIST run inside each window that opens from here on, and one in each gap between two
+  // windows, which must pass and so shows that BIST_START clears the record
+  task automatic test_bist_windows();
+    realtime opens[$];
+    realtime last_ns = 0;
+    foreach (stuck_cells[i])
+      if (stuck_cells[i].from_ns > $realtime) begin
+        bit known = 0;
+        foreach (opens[k])
+          known |= opens[k] == stuck_cells[i].from_ns;
+        if (!known)
+          opens.push_back(stuck_cells[i].from_ns);
+        if (stuck_cells[i].to_ns > last_ns)
+          last_ns = stuck_cells[i].to_ns;
+      end
+    if (opens.size() == 0) begin
+      check_cells_used();
+      return;
+    end
+    opens.sort();
+    watchdog_cycles = longint'(last_ns / clock_period_ns) + 10000;
+
+    foreach (opens[k]) begin
+      if (k > 0) begin
+        flush_for_bist();
+        checked_bist($sformatf("BIST between the windows from %0.0f and %0.0f ns", opens[k - 1], opens[k]));
+      end
+      flush_for_bist();
+      if ($realtime > opens[k])
+        report_error($sformatf("BIST ready at %0.0f ns, after its window opened at %0.0f ns", $realtime, opens[k]));
+      else
+        #(opens[k] - $realtime);
+      checked_bist($sformatf("BIST in the window from %0.0f ns", opens[k]));
+    end
+
+    // an APB reset clears the record of the last run
+    @(negedge pclk);
+    presetn = 0;
+    repeat (4) @(negedge pclk);
+    presetn = 1;
+    for (int t = 0; t < 4; t++)
+      core.reference.set_thread(t, 0, 0);
+    wait_synced();
+    expect_bist_cleared("APB reset after BIST");
+    check_cells_used();
+    wait_windows_closed();
+    configure(4'hf, 32'h0a0a_0000);
+    finish_test();
+  endtask
+
+  // coupled cells that +coupleN=INSTANCE:ADDRESS:BIT:EDGE:VICTIM:VICTIM_BIT:VALUE:FROM_NS:TO_NS plants
+  typedef struct {
+    string   fault;
+    realtime from_ns;
+    realtime to_ns;
+  } coupled_cell_t;
+
+  coupled_cell_t coupled_cells[$];
+
+  function automatic void read_coupled_cells();
+    coupled_cells.delete();
+    for (int n = 0; n < 8; n++) begin
+      string text;
+      string field[$];
+      string fault;
+      int    start = 0;
+      if (!$value$plusargs($sformatf("couple%0d=%%s", n), text))
+        continue;
+      for (int i = 0; i <= text.len(); i++)
+        if (i == text.len() || text[i] == ":") begin
+          field.push_back(text.substr(start, i - 1));
+          start = i + 1;
+        end
+      if (field.size() != 9 || decimal(field[7]) < 0 || decimal(field[8]) <= decimal(field[7])) begin
+        report_error($sformatf("+couple%0d=%s is not INSTANCE:ADDRESS:BIT:EDGE:VICTIM:VICTIM_BIT:VALUE:FROM_NS:TO_NS", n, text));
+        continue;
+      end
+      fault = field[0];
+      for (int i = 1; i < 7; i++)
+        fault = {fault, ":", field[i]};
+      coupled_cells.push_back('{fault: fault, from_ns: decimal(field[7]), to_ns: decimal(field[8])});
+    end
+  endfunction
+
+  // directed cases, whose victims March C- first reads wrong in elements 3, 4 and 5
+  // 3: the rise of tag set 90 in down r0 w1 sets set 89, which that element reads next.
+  // 4: the rise of address 66 in down r0 w1 clears 67 after it was written 1, and down r1 w0 reads 67 first.
+  // 5: the fall of address 180 in down r1 w0 sets 181 after it was written 0, and up r0 reads it last.
+  typedef struct {
+    string     fault;
+    bit [31:0] status;
+    bit [31:0] address;
+    bit [15:0] record;
+  } coupling_case_t;
+
+  localparam int COUPLING_CASES = 3;
+
+  function automatic coupling_case_t coupling_case(int k);
+    case (k)
+      0: return '{fault: "u_tag_array.g_way_1.u_ram.u_macro:90:17:rise:89:17:1", status: 32'h0200_0002,
+                  address: 32'h159, record: {1'b0, 3'd3, 7'd17, 4'd9, 1'b1}};
+      1: return '{fault: "u_data_array.g_bank_1.u_ram.u_macro:66:99:rise:67:100:0", status: 32'h0002_0002,
+                  address: 32'h143, record: {1'b1, 3'd4, 7'd100, 4'd1, 1'b1}};
+      default: return '{fault: "u_data_array.g_bank_6.u_ram.u_macro:180:45:fall:181:45:1", status: 32'h0040_0002,
+                        address: 32'h1b5, record: {1'b0, 3'd5, 7'd45, 4'd6, 1'b1}};
+    endcase
+  endfunction
+
+  task automatic check_coupling_results(bit [31:0] status, coupling_case_t expected, string label);
+    bit [31:0] value;
+    bit [31:0] address;
+    if (status != expected.status)
+      report_error($sformatf("%s: BIST_STATUS 0x%08h, expected 0x%08h", label, status, expected.status));
+    for (int m = 0; m < 12; m++) begin
+      address = m == int'(expected.record[4:1]) ? expected.address : 0;
+      apb_read(REG_BIST_ADDR + 12'(4 * m), value);
+      if (value != address)
+        report_error($sformatf("%s: BIST_ADDR%0d reads 0x%03h, expected 0x%03h", label, m, value, address));
+    end
+    apb_read(REG_BIST_FIRST_FAIL, value);
+    note($sformatf("%s: BIST_STATUS 0x%08h, BIST_FIRST_FAIL %s", label, status, record_text(value)));
+    if (value != 32'(expected.record))
+      report_error($sformatf("%s: BIST_FIRST_FAIL reads %s, expected %s", label, record_text(value),
+                             record_text(32'(expected.record))));
+  endtask
+
+  // One BIST run in the window of each coupled cell, checked against its directed case. Every
+  // case must run, and each window must open after the flush before it.
+  task automatic test_bist_coupling();
+    realtime first_ns = $realtime;
+    bit      ran[COUPLING_CASES];
+    read_coupled_cells();
+    coupled_cells.sort() with (item.from_ns);
+    foreach (coupled_cells[i])
+      if (longint'(coupled_cells[i].to_ns / clock_period_ns) + 10000 > watchdog_cycles)
+        watchdog_cycles = longint'(coupled_cells[i].to_ns / clock_period_ns) + 10000;
+
+    foreach (coupled_cells[i]) begin
+      coupled_cell_t  coupled = coupled_cells[i];
+      coupling_case_t expected;
+      string          label = $sformatf("BIST with the coupled cell %s", coupled.fault);
+      bit [31:0]      status;
+      int             k = -1;
+      for (int c = 0; c < COUPLING_CASES; c++)
+        if (coupling_case(c).fault == coupled.fault)
+          k = c;
+      if (k < 0) begin
+        report_error($sformatf("no directed case for the coupled cell %s", coupled.fault));
+        continue;
+      end
+      expected = coupling_case(k);
+      if (coupled.from_ns < first_ns || (i > 0 && coupled.from_ns < coupled_cells[i - 1].to_ns)) begin
+        report_error($sformatf("%s: its window opens at %0.0f ns, before the previous run or window ended", label,
+                               coupled.from_ns));
+        continue;
+      end
+
+      flush_for_bist();
+      if ($realtime > coupled.from_ns) begin
+        report_error($sformatf("%s: BIST ready at %0.0f ns, after the window opened", label, $realtime));
+        continue;
+      end
+      #(coupled.from_ns - $realtime);
+      bist_start_ns = $realtime;
+      command(REG_BIST_START, 1);
+      apb_read(REG_BIST_STATUS, status);
+      if ($realtime >= coupled.to_ns)
+        report_error($sformatf("%s: the window closed at %0.0f ns, before the run ended", label, coupled.to_ns));
+      select_active_cells($realtime, label);
+      if (active_cells.size() != 0)
+        report_error($sformatf("%s: %0d stuck cells active in the run", label, active_cells.size()));
+      check_coupling_results(status, expected, label);
+      ran[k] = 1;
+      if ($realtime < coupled.to_ns)
+        #(coupled.to_ns - $realtime);
+    end
+
+    for (int k = 0; k < COUPLING_CASES; k++)
+      if (!ran[k])
+        report_error($sformatf("the directed case of element %0d did not run: it needs +coupleN=%s:FROM_NS:TO_NS",
+                               coupling_case(k).record[14:12], coupling_case(k).fault));
+    configure(4'hf, 32'h0a0a_0000);
+    finish_test();
+  endtask
+
   // throughput figures
 
   task automatic test_throughput();
@@ -2809,7 +3139,18 @@
   initial begin
     #1;
     if (test_name == "bist") begin
-      test_bist(0);
+      read_stuck_cells();
+      read_coupled_cells();
+      if (coupled_cells.size() != 0) begin
+        if (stuck_cells.size() != 0)
+          report_error("stuck and coupled cells planted in one bist run");
+        watchdog_cycles = 20000;
+        start_run(4'h0, 32'h0a0a_0a0a);
+        test_bist_coupling();
+      end else if (stuck_cells.size() == 0)
+        test_bist(0);
+      else
+        test_bist_once();
       finish_run();
     end
   end
@@ -2818,6 +3159,8 @@
     #1;
     if (test_name == "bistfault") begin
       test_bist(1);
+      test_bist_windows();
+      test_bist_coupling();
       finish_run();
     end
   end
--- a/tb/dcu_tb_pkg.sv
+++ b/tb/dcu_tb_pkg.sv
@@ -50,8 +50,9 @@
   localparam bit [11:0] REG_ECC_INJECT     = 12'h040;
   localparam bit [11:0] REG_BIST_START     = 12'h050;
   localparam bit [11:0] REG_BIST_STATUS    = 12'h054;
+  localparam bit [11:0] REG_BIST_FIRST_FAIL = 12'h058;
   localparam bit [11:0] REG_BIST_ADDR      = 12'h060;
-  localparam bit [31:0] ID_VALUE = 32'h4443_5531;
+  localparam bit [31:0] ID_VALUE = 32'h4443_5532;
 
   localparam int STATUS_SYNCED    = 0;
   localparam int STATUS_BUSY      = 1;
