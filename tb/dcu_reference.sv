package dcu_reference_pkg;
  import dcu_tb_pkg::*;

  class dcu_expectation;
    longint    accept_cycle;
    request_t  request;
    bit [63:0] address;
    bit [52:0] key;
    bit [15:0] allowed_codes;
    bit        touches;
    bit        store;
    bit        maybe;
    bit [63:0] store_mask;
    bit [63:0] store_data;
    bit        store_tag;
    bit [63:0] data_candidates[$];
    bit        tag_candidates[$];
  endclass

  class dcu_reference;

    // committed words of the architectural memory, the rest reads as initial contents
    bit [63:0] memory_data[bit [52:0]];
    bit        memory_tag[bit [52:0]];
    bit        poisoned[bit [49:0]];

    // thread configuration as applied in the clk domain
    bit        thread_enabled[4];
    bit        thread_uncertain[4];
    bit [7:0]  thread_asid[4];

    // while an ASID update is on its way a load may see either space
    bit        thread_asid_changing[4];
    bit [7:0]  thread_asid_other[4];

    dcu_expectation expected[4][$];
    dcu_expectation pending[$];
    fault_entry_t   faults[$];

    int     loads_checked = 0;
    int     stores_committed = 0;

    function new();
      foreach (thread_enabled[t]) begin
        thread_enabled[t] = 0;
        thread_uncertain[t] = 0;
        thread_asid[t] = 0;
        thread_asid_changing[t] = 0;
        thread_asid_other[t] = 0;
      end
    endfunction

    // memory
    function bit [63:0] word_data(bit [52:0] key);
      if (memory_data.exists(key))
        return memory_data[key];
      return initial_data(key);
    endfunction

    function bit word_tag(bit [52:0] key);
      if (memory_tag.exists(key))
        return memory_tag[key];
      return initial_tag(key);
    endfunction

    function void write_word(bit [52:0] key, bit [63:0] data, bit tag);
      memory_data[key] = data;
      memory_tag[key] = tag;
    endfunction

    function void set_thread(int thread, bit enabled, bit [7:0] asid);
      thread_enabled[thread] = enabled;
      thread_asid[thread] = asid;
      thread_uncertain[thread] = 0;
      thread_asid_changing[thread] = 0;

    endfunction

    // a request accepted from now on, or one still in flight, may see the thread disabled
    function void allow_disabled(int thread);
      thread_uncertain[thread] = 1;
      for (int i = 0; i < expected[thread].size(); i++) begin
        dcu_expectation e = expected[thread][i];
        e.allowed_codes[FAULT_DISABLED] = 1;
        if (e.touches && e.store)
          e.maybe = 1;
      end
    endfunction

    // fault rules, lowest code first
    function int fault_code(request_t r, bit [63:0] address, bit assume_enabled);
      int bytes = access_bytes(r.op, r.size);
      bit [64:0] end_address = {1'b0, address} + 65'(bytes);
      if (!assume_enabled && !thread_enabled[r.thread])
        return FAULT_DISABLED;
      if (!r.perms[PERM_VALID])
        return FAULT_UNTAGGED;
      if (r.op[0] ? !r.perms[PERM_STORE] : !r.perms[PERM_LOAD])
        return FAULT_PERM;
      if ((address & 64'(bytes - 1)) != 0)
        return FAULT_ALIGN;
      if (address[63:48] != {16{address[47]}})
        return FAULT_CANON;
      if (address < r.base || end_address > {1'b0, r.top})
        return FAULT_BOUNDS;
      if (poisoned.exists(line_key(thread_asid[r.thread], address[47:6])))
        return FAULT_BUS;
      return FAULT_NONE;
    endfunction

    function bit [63:0] low_mask(int bytes);
      return (bytes == 8) ? '1 : ((64'd1 << (8 * bytes)) - 1);
    endfunction

    function void apply_store(dcu_expectation s, ref bit [63:0] value, ref bit tag);
      value = (value & ~s.store_mask) | s.store_data;
      tag = s.store_tag;
    endfunction

    // every value the load may return: its own thread's older stores are always seen,
    // a store of another thread still in flight either wholly or not at all
    function void load_candidates(dcu_expectation e);
      bit [63:0] value = word_data(e.key);
      bit tag = word_tag(e.key);
      dcu_expectation stores[$];
      int minimum = 0;
      int bytes = access_bytes(e.request.op, e.request.size);
      int shift = 8 * int'(e.address[2:0]);
      foreach (pending[i])
        if (pending[i].key == e.key)
          stores.push_back(pending[i]);
      foreach (stores[i])
        if (stores[i].request.thread == e.request.thread)
          minimum = i + 1;
      for (int i = 0; i <= stores.size(); i++) begin
        if (i > 0)
          apply_store(stores[i - 1], value, tag);
        if (i >= minimum) begin
          e.data_candidates.push_back((value >> shift) & low_mask(bytes));
          e.tag_candidates.push_back(e.request.op == OP_CAP_LOAD ? (tag & e.request.perms[PERM_LOAD_CAP]) : 1'b0);
        end
      end
    endfunction

    function void accept(request_t r);
      dcu_expectation e = new;
      int code;
      int bytes = access_bytes(r.op, r.size);
      e.accept_cycle = current_cycle();
      e.request = r;
      e.address = r.cursor + r.offset;
      e.key = word_key(thread_asid[r.thread], e.address[47:0]);
      e.store = r.op[0];
      code = fault_code(r, e.address, 0);
      e.allowed_codes = 16'(1) << code;
      if (thread_uncertain[r.thread]) begin
        e.allowed_codes[FAULT_DISABLED] = 1;
        e.allowed_codes[fault_code(r, e.address, 1)] = 1;
      end
      e.touches = e.allowed_codes[FAULT_NONE];
      e.maybe = e.touches && e.store && (e.allowed_codes != 16'd1);
      if (e.touches) begin
        if (e.store) begin
          e.store_mask = low_mask(bytes) << (8 * int'(e.address[2:0]));
          e.store_data = (r.wdata & low_mask(bytes)) << (8 * int'(e.address[2:0]));
          e.store_tag = (r.op == OP_CAP_STORE) ? (r.wtag & r.perms[PERM_STORE_CAP]) : 1'b0;
          pending.push_back(e);
        end else begin
          load_candidates(e);
          if (thread_asid_changing[r.thread]) begin
            bit [52:0] own_key = e.key;
            e.key = word_key(thread_asid_other[r.thread], e.address[47:0]);
            load_candidates(e);
            e.key = own_key;
          end
        end

      end
      expected[r.thread].push_back(e);
    endfunction


    function void remove_pending(dcu_expectation e);
      foreach (pending[i])
        if (pending[i] == e) begin
          pending.delete(i);
          return;
        end
    endfunction

    function void commit(dcu_expectation e);
      bit [63:0] value = word_data(e.key);
      bit tag = word_tag(e.key);
      apply_store(e, value, tag);
      write_word(e.key, value, tag);
      remove_pending(e);
      stores_committed++;
    endfunction

    function string describe(dcu_expectation e);
      return $sformatf("thread %0d %s size %0d at 0x%016h (ASID 0x%02h, accepted cycle %0d)",
                       e.request.thread, op_name(e.request.op), access_bytes(e.request.op, e.request.size),
                       e.address, thread_asid[e.request.thread], e.accept_cycle);
    endfunction

    function string codes_text(bit [15:0] codes);
      string text = "";
      for (int c = 0; c < 16; c++)
        if (codes[c])
          text = {text, (text == "") ? "" : " or ", $sformatf("%0d", c)};
      return text;
    endfunction

    // returns an empty string when the response is right
    function string check(bit [1:0] thread, bit [63:0] data, bit tag, bit fault, bit [3:0] code);
      dcu_expectation e;
      string problem = "";
      if (expected[thread].size() == 0)
        return $sformatf("response for thread %0d with no request outstanding", thread);
      e = expected[thread].pop_front();
      if (fault != (code != 0))
        problem = $sformatf("%s: fault %0d with code %0d (a fault has a non-zero code and only a fault has one)",
                            describe(e), fault, code);
      else if (!e.allowed_codes[code])
        problem = $sformatf("%s: fault code %0d, expected %s", describe(e), code, codes_text(e.allowed_codes));
      if (fault || code != 0) begin
        if (problem == "" && (data != 0 || tag != 0))
          problem = $sformatf("%s: faulting response carries data 0x%016h tag %0d, expected zero", describe(e), data, tag);
        faults.push_back('{thread: thread, op: e.request.op, code: code, address: e.address[47:0]});
        if (e.touches && e.store)
          remove_pending(e);
        return problem;
      end
      if (e.store) begin
        if (problem == "" && (data != 0 || tag != 0))
          problem = $sformatf("%s: store response carries data 0x%016h tag %0d, expected zero", describe(e), data, tag);
        if (e.touches)
          commit(e);
        return problem;
      end
      if (problem != "" || !e.touches)
        return problem;
      loads_checked++;
      foreach (e.data_candidates[i])
        if (e.data_candidates[i] == data && e.tag_candidates[i] == tag)
          return "";
      problem = $sformatf("%s: data 0x%016h tag %0d, expected", describe(e), data, tag);
      foreach (e.data_candidates[i]) begin
        if (i > 0)
          problem = {problem, " or"};
        problem = {problem, $sformatf(" 0x%016h tag %0d", e.data_candidates[i], e.tag_candidates[i])};
      end

      return problem;
    endfunction

    // the driver never lets a store overlap another thread's access to its word,
    // nor anything overlap a store whose outcome is uncertain
    function bit blocked(request_t r);
      bit [63:0] address = r.cursor + r.offset;
      bit [52:0] key = word_key(thread_asid[r.thread], address[47:0]);
      bit uncertain_store = thread_uncertain[r.thread] && r.op[0];
      if (fault_code(r, address, 1) != FAULT_NONE)
        return 0;
      if (!thread_enabled[r.thread] && !thread_uncertain[r.thread])
        return 0;
      for (int t = 0; t < 4; t++)
        for (int i = 0; i < expected[t].size(); i++) begin
          dcu_expectation e = expected[t][i];
          if (!e.touches || e.key != key)
            continue;
          if (e.maybe || uncertain_store)
            return 1;
          if (t == r.thread)
            continue;
          if (r.op[0])
            return 1;
        end
      return 0;
    endfunction

    function int outstanding(int thread);
      return expected[thread].size();
    endfunction

    function int outstanding_total();
      return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
    endfunction

    // every request in flight is forgotten at a clk-domain reset

    function void forget_in_flight();
      foreach (expected[t])
        expected[t].delete();
      pending.delete();
    endfunction

    function bit take_fault(fault_entry_t entry);
      foreach (faults[i])
        if (faults[i] == entry) begin
          faults.delete(i);
          return 1;
        end
      return 0;
    endfunction

  endclass

endpackage
