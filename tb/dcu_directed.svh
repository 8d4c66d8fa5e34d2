  function automatic bit directed_test(string name);
    case (name)
      "directed", "t_order", "t_fill", "t_snoop", "t_writeback", "t_retire":
        return 1;
      default:
        return 0;
    endcase
  endfunction

  // port events, as the ports show them
  typedef struct {
    longint    cycle;
    bit [1:0]  op;
    bit [63:0] address;
  } seen_request_t;

  typedef struct {
    longint    cycle;
    bit [63:0] data;
    bit        tag;
    bit        fault;
  } seen_response_t;

  typedef struct {
    longint    presented;
    longint    accepted;
    bit [1:0]  op;
    bit [49:0] line;
  } seen_l2_request_t;

  typedef struct {
    longint    presented;
    longint    first;
    longint    last;
    bit [49:0] line;
    bit [1:0]  state;
    bit [3:0]  offered;
  } seen_fill_t;

  typedef struct {
    longint          presented;
    longint          first;
    longint          last;
    bit [49:0]       line;
    bit [3:0][127:0] chunk;
  } seen_burst_t;

  typedef struct {
    longint    cycle;
    bit [49:0] line;
  } seen_snoop_t;

  typedef struct {
    longint presented;
    longint accepted;
    bit     hit;
    bit     dirty;
  } seen_snoop_response_t;

  bit                   directed_on = 0;
  seen_request_t        seen_accepts[4][$];
  seen_response_t       seen_responses[4][$];
  seen_l2_request_t     seen_l2_requests[$];
  seen_fill_t           seen_fills[$];
  seen_burst_t          seen_bursts[$];
  seen_snoop_t          seen_snoops[$];
  seen_snoop_response_t seen_snoop_responses[$];

  bit [49:0]   id_line[8];
  bit [49:0]   owed_lines[$];
  longint      req_since = -1;
  longint      wb_since = -1;
  longint      fill_since = -1;
  longint      snpresp_since = -1;
  seen_fill_t  fill_now;
  bit          fill_running = 0;
  int          fill_beats = 0;
  seen_burst_t burst_now;
  int          burst_beats = 0;
  int          stall[8];
  bit          stall_reported[8];
  int          req_wait_longest = 0;

  // the ready rule of the request port, checked while ready_rule_on is set
  bit          ready_rule_on = 0;
  int          ready_rule_slots = 0;
  bit          ready_fell = 0;

  function automatic int accepted_total();
    return seen_accepts[0].size() + seen_accepts[1].size() + seen_accepts[2].size() + seen_accepts[3].size();
  endfunction

  function automatic int answered_total();
    return seen_responses[0].size() + seen_responses[1].size() + seen_responses[2].size() + seen_responses[3].size();
  endfunction

  always @(posedge clk) begin
    if (directed_on && rst_n) begin
      automatic longint now = current_cycle();
      automatic bit     waiting[8] = '{core_req_valid && !core_req_ready, core_resp_valid && !core_resp_ready,
                                       l2_req_valid && !l2_req_ready, l2_wb_valid && !l2_wb_ready,
                                       l2_fill_valid && !l2_fill_ready, l2_snp_valid && !l2_snp_ready,
                                       l2_snpresp_valid && !l2_snpresp_ready,
                                       seen_snoops.size() > seen_snoop_responses.size() && !l2_snpresp_valid};
      automatic string  names[8] = '{"core_req valid without ready", "core_resp valid without ready",
                                     "l2_req valid without ready", "l2_wb valid without ready",
                                     "l2_fill valid without ready", "l2_snp valid without ready",
                                     "l2_snpresp valid without ready", "snoop taken and not answered"};

      // no port stalls for more than 256 cycles
      foreach (waiting[i]) begin
        stall[i] = waiting[i] ? stall[i] + 1 : 0;
        if (stall[i] > 256 && !stall_reported[i]) begin
          report_error($sformatf("%s for more than 256 cycles", names[i]));
          stall_reported[i] = 1;
        end
      end
      if (stall[2] > req_wait_longest)
        req_wait_longest = stall[2];

      if (ready_rule_on) begin
        automatic int  unanswered = accepted_total() - answered_total();
        automatic bit  expected = unanswered - int'(core_resp_valid) < ready_rule_slots && unanswered < 8;
        if (core_req_ready !== expected)
          report_error($sformatf("core_req_ready is %b with %0d requests unanswered (%0d of them answered in the response queue), expected %b",
                                 core_req_ready, unanswered, int'(core_resp_valid), expected));
        if (!core_req_ready)
          ready_fell = 1;
      end

      // core port
      if (core_req_valid && core_req_ready)
        seen_accepts[core_req_thread].push_back('{cycle: now, op: core_req_op, address: core_req_cursor + core_req_offset});
      if (core_resp_valid && core_resp_ready)
        seen_responses[core_resp_thread].push_back('{cycle: now, data: core_resp_data, tag: core_resp_tag, fault: core_resp_fault});

      // snoop responses go first, so a burst owed by one is matched in order with writeback requests
      if (l2_snpresp_valid && snpresp_since < 0)
        snpresp_since = now;
      if (l2_snpresp_valid && l2_snpresp_ready) begin
        seen_snoop_responses.push_back('{presented: snpresp_since, accepted: now, hit: l2_snpresp_hit, dirty: l2_snpresp_dirty});
        if (l2_snpresp_dirty && seen_snoops.size() >= seen_snoop_responses.size())
          owed_lines.push_back(seen_snoops[seen_snoop_responses.size() - 1].line);
        snpresp_since = -1;
      end

      if (l2_req_valid && req_since < 0)
        req_since = now;
      if (l2_req_valid && l2_req_ready) begin
        automatic bit [49:0] line = line_key(l2_req_asid, l2_req_line);
        seen_l2_requests.push_back('{presented: req_since, accepted: now, op: l2_req_op, line: line});
        if (l2_req_op == L2_WRITEBACK)
          owed_lines.push_back(line);
        else
          id_line[l2_req_id] = line;
        req_since = -1;
      end

      if (l2_wb_valid && wb_since < 0)
        wb_since = now;
      if (l2_wb_valid && l2_wb_ready) begin
        if (burst_beats == 0) begin
          burst_now.presented = wb_since;
          burst_now.first = now;
          burst_now.line = (owed_lines.size() > 0) ? owed_lines[0] : '0;
        end
        burst_now.chunk[burst_beats] = l2_wb_data;
        burst_beats++;
        wb_since = -1;
        if (burst_beats == 4) begin
          burst_now.last = now;
          seen_bursts.push_back(burst_now);
          if (owed_lines.size() > 0)
            void'(owed_lines.pop_front());
          burst_beats = 0;
        end
      end

      if (l2_fill_valid && !fill_running && fill_since < 0)
        fill_since = now;
      if (l2_fill_valid && l2_fill_ready) begin
        if (fill_beats == 0) begin
          fill_now.presented = fill_since;
          fill_now.first = now;
          fill_now.line = id_line[l2_fill_id];
          fill_now.offered = 0;
          fill_running = 1;
        end
        fill_now.offered[fill_beats] = core_req_valid;
        fill_beats++;
        if (fill_beats == 4) begin
          fill_now.last = now;
          fill_now.state = l2_fill_state;
          seen_fills.push_back(fill_now);
          fill_beats = 0;
          fill_running = 0;
          fill_since = -1;
        end
      end

      if (l2_snp_valid && l2_snp_ready)
        seen_snoops.push_back('{cycle: now, line: line_key(l2_snp_asid, l2_snp_line)});
    end
  end

  // requests and lines
  function automatic bit [63:0] word_value(bit [49:0] line, int word);
    return core.reference.word_data(line_word_key(line, word));
  endfunction

  function automatic bit word_tag_bit(bit [49:0] line, int word);
    return core.reference.word_tag(line_word_key(line, word));
  endfunction

  // new contents with the given tag bits, in the L2 and the reference alike
  function automatic void plant_line(bit [49:0] line, bit [7:0] tags);
    for (int w = 0; w < 8; w++) begin
      bit [63:0] data = random64();
      l2.write_word(line_word_key(line, w), data, tags[w]);
      core.reference.write_word(line_word_key(line, w), data, tags[w]);
    end
  endfunction

  task automatic at_cycle(longint cycle);
    forever begin
      @(posedge clk);
      if (current_cycle() >= cycle)
        break;
    end
    #0.1;
  endtask

  // issue one request and return the edge at which it was accepted and its place in its thread's order
  task automatic present(request_t r, output longint cycle, output int index);
    int earlier = seen_accepts[r.thread].size();
    issue(r);
    cycle = -1;
    index = earlier;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      #0.1;
      if (seen_accepts[r.thread].size() > earlier) begin
        cycle = seen_accepts[r.thread][earlier].cycle;
        return;
      end
    end
    report_error($sformatf("thread %0d %s not accepted in 400 cycles", r.thread, op_name(r.op)));
  endtask

  // requests accepted in consecutive cycles, else the interleaving was not built
  task automatic present_run(request_t run[$], string label, output longint accepted[$], output int indices[$]);
    longint cycle;
    int     index;
    accepted.delete();
    indices.delete();
    foreach (run[i]) begin
      present(run[i], cycle, index);
      accepted.push_back(cycle);
      indices.push_back(index);
    end
    foreach (accepted[i])
      if (accepted[i] != accepted[0] + i)
        report_error($sformatf("%s: request %0d accepted in cycle %0d, expected %0d (back to back)", label, i, accepted[i], accepted[0] + i));
  endtask

  task automatic expect_response(int thread, int index, bit [63:0] data, bit tag, string label);
    seen_response_t r;
    if (index < 0 || index >= seen_responses[thread].size()) begin
      report_error($sformatf("%s: no response %0d for thread %0d", label, index, thread));
      return;
    end
    r = seen_responses[thread][index];
    if (r.fault || r.data != data || r.tag != tag)
      report_error($sformatf("%s: thread %0d answered 0x%016h tag %0d fault %0d, expected 0x%016h tag %0d", label, thread,
                             r.data, r.tag, r.fault, data, tag));
  endtask

  // the edge at which a response was written, with core_resp_ready held at 1
  function automatic longint written_cycle(int thread, int index);
    if (index < 0 || index >= seen_responses[thread].size())
      return -1;
    return seen_responses[thread][index].cycle - 1;
  endfunction

  task automatic wait_reading(bit [49:0] line, string label);
    for (int i = 0; i < 400; i++) begin
      if (l2.line_reading(line))
        return;
      @(posedge clk);
      #0.1;
    end
    report_error($sformatf("%s: no read of %s accepted", label, l2.line_text(line)));
  endtask

  task automatic wait_writeback_presented(bit [49:0] line, string label);
    for (int i = 0; i < 400; i++) begin
      if (writeback_presented() && line_key(l2_req_asid, l2_req_line) == line)
        return;
      @(posedge clk);
      #0.1;
    end
    report_error($sformatf("%s: no writeback request for %s", label, l2.line_text(line)));
  endtask

  function automatic int find_fill(bit [49:0] line, int from);
    for (int i = from; i < seen_fills.size(); i++)
      if (seen_fills[i].line == line)
        return i;
    return -1;
  endfunction

  function automatic int find_burst(bit [49:0] line, int from);
    for (int i = from; i < seen_bursts.size(); i++)
      if (seen_bursts[i].line == line)
        return i;
    return -1;
  endfunction

  function automatic int find_l2_request(bit [49:0] line, bit writeback, int from);
    for (int i = from; i < seen_l2_requests.size(); i++)
      if (seen_l2_requests[i].line == line && (seen_l2_requests[i].op == L2_WRITEBACK) == writeback)
        return i;
    return -1;
  endfunction

  task automatic wait_fill_done(bit [49:0] line, int from, string label);
    for (int i = 0; i < 600; i++) begin
      if (find_fill(line, from) >= 0)
        return;
      @(posedge clk);
      #0.1;
    end
    report_error($sformatf("%s: no fill of %s", label, l2.line_text(line)));
  endtask

  // bring a line in with a given state: S and E by a load, M by a store to word 7
  task automatic fetch(int thread, bit [63:0] address, bit [1:0] state);
    l2.grant_shared = (state == STATE_S) ? 1 : 2;
    l2.grant_unique = 2;
    if (state == STATE_M)
      store(thread, address + 56, random64());
    else
      load(thread, address);
    wait_core_idle();
    l2.grant_shared = 2;
  endtask

  // lines filled in this order take ways 0 to 3 of an empty set, and the pseudo-LRU then points at way 0
  task automatic fill_set(bit [63:0] lines[$], bit [1:0] states[$]);
    foreach (lines[i])
      fetch(0, lines[i], states[i]);
  endtask

  task automatic begin_directed(bit [31:0] asids);
    directed_on = 1;
    start_run(4'hf, asids);
    no_stalls();
    l2.grant_shared = 2;
    l2.grant_unique = 2;
  endtask

  // T1: a load in the store's window reads through the bypass
  task automatic case_t1();
    for (int variant = 0; variant < 4; variant++) begin
      bit        modified = variant[0];
      int        word = variant[1] ? 2 : 0;
      bit [63:0] x = line_address(35'h1100 + 35'(variant), 10 + variant);
      bit [49:0] line = line_of(0, x);
      bit [63:0] value = random64();
      bit [63:0] old_data[3];
      bit        old_tag[3];
      request_t  run[$];
      longint    accept_cycles[$];
      int        indices[$];
      int        reads;
      string     label = $sformatf("T1, %s line, cycle 1 load of word %0d", modified ? "M" : "E", word);

      plant_line(line, 8'b0000_0110);
      fetch(3, x, STATE_E);
      if (modified) begin
        store(3, x + 56, random64());
        wait_core_idle();
      end
      for (int w = 0; w < 3; w++) begin
        old_data[w] = word_value(line, w);
        old_tag[w] = word_tag_bit(line, w);
      end
      reads = l2.reads_of(line);

      run.push_back(make_request(0, OP_CAP_STORE, 3, x, value, 1));
      run.push_back(make_request(1, OP_CAP_LOAD, 3, x + 64'(8 * word)));
      run.push_back(make_request(2, OP_CAP_LOAD, 3, x + 8));
      present_run(run, label, accept_cycles, indices);
      wait_core_idle();
      if (word == 0)
        expect_response(1, indices[1], value, 1, label);
      else
        expect_response(1, indices[1], old_data[2], old_tag[2], label);
      expect_response(2, indices[2], old_data[1], old_tag[1], {label, ", cycle 2 load of word 1"});
      expect_reads(line, reads, label);
    end
  endtask

  // T2: three stores back to back into one chunk and one tag entry, then a stream at full store rate
  task automatic case_t2();
    bit [63:0] x = line_address(35'h1110, 20);
    bit [49:0] line = line_of(0, x);
    bit [63:0] values[3];
    request_t  run[$];
    longint    accept_cycles[$];
    int        indices[$];
    int        reads;
    longint    span;
    int        first;

    foreach (values[i])
      values[i] = random64();
    fetch(0, x, STATE_M);
    reads = l2.reads_of(line);
    run.push_back(make_request(0, OP_CAP_STORE, 3, x, values[0], 1));
    run.push_back(make_request(0, OP_STORE, 3, x + 8, values[1]));
    run.push_back(make_request(0, OP_STORE, 3, x + 32, values[2]));
    run.push_back(make_request(0, OP_CAP_LOAD, 3, x));
    run.push_back(make_request(0, OP_CAP_LOAD, 3, x + 8));
    run.push_back(make_request(0, OP_CAP_LOAD, 3, x + 32));
    present_run(run[0:2], "T2 stores", accept_cycles, indices);
    for (int i = 3; i < 6; i++) begin
      longint cycle;
      int     index;
      present(run[i], cycle, index);
      indices.push_back(index);
    end
    wait_core_idle();
    expect_response(0, indices[3], values[0], 1, "T2 word 0 after stores to words 1 and 4");
    expect_response(0, indices[4], values[1], 0, "T2 word 1");
    expect_response(0, indices[5], values[2], 0, "T2 word 4");
    expect_reads(line, reads, "T2 stores to an M line");

    // full store rate on random words of the line
    for (int i = 0; i < 130; i++) begin
      int        size = random_below(4);
      int        bytes = 1 << size;
      bit [63:0] address = x + 64'(8 * random_below(8));
      if (chance(40))
        cap_store(0, address, random64(), chance(60));
      else
        store(0, address + 64'(bytes * random_below(8 / bytes)), random64(), 2'(size));
    end
    first = seen_accepts[0].size();
    wait_core_idle();
    span = seen_accepts[0][first + 110].cycle - seen_accepts[0][first + 10].cycle;
    if (span > 200)
      report_error($sformatf("T2 stream: 100 stores took %0d cycles, expected 200 at full store rate", span));
    for (int w = 0; w < 8; w++)
      cap_load(0, x + 64'(8 * w));
    wait_core_idle();
    expect_reads(line, reads, "T2 stream");
  endtask

  // T3: one thread's miss held while all four threads offer hits every cycle
  task automatic case_t3();
    bit [63:0] hits[$];
    bit [63:0] x = line_address(35'h1120, 50);
    bit [49:0] line = line_of(0, x);
    longint    held;
    int        reads;

    for (int i = 0; i < 8; i++) begin
      hits.push_back(line_address(35'h1121 + 35'(i), 51 + i));
      load(i % 4, hits[i]);
    end
    wait_core_idle();

    // four threads missing at once show how many miss entries there are, up to four
    for (int t = 0; t < 4; t++) begin
      bit [63:0] probe = line_address(35'h1129 + 35'(t), 51 + t);
      l2.held_lines[line_of(t, probe)] = 1;
      load(t, probe);
    end
    cycles(40);
    reads = l2.reads_outstanding();
    l2.held_lines.delete();
    wait_core_idle();
    if (reads < 2)
      report_error($sformatf("T3: %0d reads outstanding for four held misses", reads));

    l2.held_lines[line] = 1;
    load(0, x);
    wait_reading(line, "T3");
    held = current_cycle();
    ready_rule_slots = reads + 4;
    ready_fell = 0;
    ready_rule_on = 1;
    while (current_cycle() < held + 60) begin
      for (int t = 0; t < 4; t++)
        if (core.queue[t].size() < 2)
          load(t, hits[random_below(8)] + 64'(8 * random_below(8)));
      @(posedge clk);
      #0.1;
    end
    ready_rule_on = 0;
    if (!ready_fell)
      report_error($sformatf("T3: core_req_ready never fell while the fill was held (%0d slots)", ready_rule_slots));
    foreach (core.queue[t])
      core.queue[t].delete();
    l2.held_lines.delete();
    wait_core_idle();
  endtask

  // T8: a second load of the missing thread accepted in each cycle from the second fill beat to two after the last
  task automatic case_t8();
    l2.fill_latency_min = 10;
    l2.fill_latency_max = 10;
    for (int variant = 0; variant < 2; variant++)
      for (int offset = 1; offset <= 5; offset++) begin
        bit [63:0] x = line_address(35'h1130 + 35'(8 * variant + offset), 70 + 8 * variant + offset);
        bit [49:0] line = line_of(1, x);
        bit [63:0] value = random64();
        bit [63:0] old_word = word_value(line, 1);
        string     label = $sformatf("T8, %s first, second load %0d cycles after the first fill beat",
                                     variant ? "store" : "load", offset);
        longint    first_cycle;
        longint    second_cycle;
        longint    beat;
        int        first_index;
        int        second_index;
        int        fills = seen_fills.size();

        if (variant)
          present(make_request(1, OP_STORE, 3, x + 8, value), first_cycle, first_index);
        else
          present(make_request(1, OP_LOAD, 3, x), first_cycle, first_index);
        beat = -1;
        for (int i = 0; i < 200 && beat < 0; i++) begin
          if (fill_running && fill_now.line == line)
            beat = fill_now.first;
          else begin
            @(posedge clk);
            #0.1;
          end
        end
        if (beat < 0 || beat != current_cycle()) begin
          report_error($sformatf("%s: the fill was not seen at its first beat", label));
          continue;
        end
        if (offset > 1)
          at_cycle(beat + offset - 1);
        present(make_request(1, OP_LOAD, 3, x + 8), second_cycle, second_index);
        if (second_cycle != beat + offset)
          report_error($sformatf("%s: second load accepted in cycle %0d, expected %0d", label, second_cycle, beat + offset));
        wait_core_idle();
        expect_response(1, second_index, variant ? value : old_word, 0, label);
        if (written_cycle(1, second_index) <= written_cycle(1, first_index))
          report_error($sformatf("%s: the second request answered first", label));
        if (find_fill(line, fills) < 0 || seen_fills[find_fill(line, fills)].first != beat)
          report_error($sformatf("%s: fill of the line not matched", label));
      end
    l2.fill_latency_min = 4;
    l2.fill_latency_max = 4;
  endtask

  // T4: a store to an S line upgrades it in its own way
  task automatic case_t4();
    for (int pass = 0; pass < 2; pass++) begin
      int        set = 30 + pass;
      bit [63:0] lines[$];
      bit [1:0]  states[$] = '{STATE_E, STATE_S, STATE_E, STATE_E};
      bit [49:0] keys[5];
      int        reads[5];
      int        fills = seen_fills.size();
      int        bursts = seen_bursts.size();
      longint    cycle;
      int        index;

      for (int k = 0; k < 5; k++) begin
        lines.push_back(line_address(35'h1200 + 35'(k + 8 * pass), set));
        keys[k] = line_of(0, lines[k]);
      end
      plant_line(keys[1], 8'b1010_0101);
      fill_set(lines[0:3], states);
      if (find_fill(keys[1], fills) < 0 || seen_fills[find_fill(keys[1], fills)].state != STATE_S)
        report_error("T4: X was not granted S");

      // hits on ways 2 and 0 point the pseudo-LRU at way 3
      load(1, lines[2] + 8);
      wait_core_idle();
      load(1, lines[0] + 8);
      wait_core_idle();
      foreach (keys[k])
        reads[k] = l2.reads_of(keys[k]);

      if (pass == 1) begin
        // the same set-up in another set: a new line replaces way 3
        load(2, lines[4]);
        wait_core_idle();
        for (int k = 0; k < 3; k++) begin
          load(2, lines[k] + 16);
          wait_core_idle();
          expect_reads(keys[k], reads[k], "T4 probe: ways 0 to 2 kept");
        end
        load(2, lines[3] + 16);
        wait_core_idle();
        expect_reads(keys[3], reads[3] + 1, "T4 probe: pseudo-LRU after hits on ways 2 and 0 (way 3 replaced)");
        continue;
      end

      present(make_request(0, OP_STORE, 3, lines[1], random64()), cycle, index);
      wait_core_idle();
      expect_reads(keys[1], reads[1] + 1, "T4: store to the S line");
      if (l2.last_read_op[keys[1]] != L2_READ_UNIQUE)
        report_error("T4: the store to the S line did not send read unique");
      if (seen_bursts.size() != bursts)
        report_error("T4: a writeback left the set during the upgrade");

      // way 3 untouched, then every way still holds its own line
      load(2, lines[3] + 16);
      wait_core_idle();
      load(2, lines[0] + 16);
      load(2, lines[2] + 16);
      for (int w = 0; w < 8; w++)
        cap_load(3, lines[1] + 64'(8 * w));
      wait_core_idle();
      for (int k = 0; k < 4; k++)
        expect_reads(keys[k], reads[k] + ((k == 1) ? 1 : 0), "T4: set after the upgrade");
    end
  endtask

  // T5: a store to the clean victim one to three cycles after the miss that chose it
  task automatic case_t5();
    for (int gap = 1; gap <= 3; gap++) begin
      bit [63:0] lines[$];
      bit [1:0]  states[$] = '{STATE_E, STATE_E, STATE_E, STATE_E};
      bit [63:0] y = line_address(35'h1224 + 35'(8 * gap), 31 + gap);
      bit [49:0] x_line;
      bit [49:0] y_line = line_of(0, y);
      bit [63:0] value = random64();
      string     label = $sformatf("T5, store %0d cycles after the miss", gap);
      longint    load_cycle;
      longint    store_cycle;
      int        index;
      int        reads;
      int        bursts;
      int        fills;
      int        found;
      bit        hit;

      for (int k = 0; k < 4; k++)
        lines.push_back(line_address(35'h1220 + 35'(8 * gap + k), 31 + gap));
      x_line = line_of(0, lines[0]);
      fill_set(lines, states);
      reads = l2.reads_of(x_line);
      bursts = seen_bursts.size();

      l2.held_lines[y_line] = 1;
      present(make_request(0, OP_LOAD, 3, y), load_cycle, index);
      if (gap > 1)
        at_cycle(load_cycle + gap - 1);
      present(make_request(1, OP_STORE, 3, lines[0], value), store_cycle, index);
      if (store_cycle != load_cycle + gap)
        report_error($sformatf("%s: store accepted in cycle %0d, the load in cycle %0d", label, store_cycle, load_cycle));
      wait_reading(y_line, label);
      for (int i = 0; i < 200 && seen_responses[1].size() <= index; i++)
        @(posedge clk);
      cycles(20);
      #0.1;

      // the store hits before the victim is read, or it waits until X is I and misses
      hit = l2.reads_of(x_line) == reads;
      found = find_burst(x_line, bursts);
      if (seen_responses[1].size() <= index || seen_responses[1][index].fault)
        report_error($sformatf("%s: the store to X did not answer", label));
      else if (gap == 1 && !hit)
        report_error($sformatf("%s: the store to X missed, expected a hit before the victim read", label));
      else if (hit && found < 0)
        report_error($sformatf("%s: the store hit X but X did not leave as a dirty writeback", label));
      else if (hit && seen_bursts[found].chunk[0][63:0] != value)
        report_error($sformatf("%s: X's writeback carries word 0 = 0x%016h, the store wrote 0x%016h", label,
                               seen_bursts[found].chunk[0][63:0], value));
      else if (!hit && found >= 0)
        report_error($sformatf("%s: the clean victim was written back", label));

      note($sformatf("%s: the store %s", label, hit ? "hit and X left dirty" : "missed after X went to I"));

      // loads of X offered through every cycle of Y's fill
      fills = seen_fills.size();
      reads = l2.reads_of(x_line);
      l2.held_lines.delete();
      for (int w = 0; w < 8; w++) begin
        load(2, lines[0] + 64'(8 * w));
        cap_load(3, lines[0] + 64'(8 * (7 - w)));
      end
      wait_fill_done(y_line, fills, label);
      found = find_fill(y_line, fills);
      if (found >= 0 && seen_fills[found].offered != 4'b1111)
        report_error($sformatf("%s: loads of X offered only in beats %b of Y's fill", label, seen_fills[found].offered));
      wait_core_idle();
      if (hit)
        expect_reads(x_line, reads + 1, {label, ": loads of X after its eviction"});
    end
  endtask

  // T7: a fill presented around a store, with the first beat taken only after the store's write slot
  task automatic case_t7();
    int reached = 0;

    // the store to X replays as Y's fill arrives, swept over the gap after X's last beat
    for (int delay = 0; delay < 6; delay++) begin
      bit [63:0] x = line_address(35'h1300 + 35'(2 * delay), 40 + delay);
      bit [63:0] y = line_address(35'h1301 + 35'(2 * delay), 40 + delay);
      bit [49:0] x_line = line_of(0, x);
      bit [49:0] y_line = line_of(1, y);
      string     label = $sformatf("T7, Y's fill %0d cycles after X's last beat", delay);
      longint    cycle;
      int        x_index;
      int        y_index;
      int        fills = seen_fills.size();
      int        found;
      longint    written[2];

      l2.held_lines[x_line] = 1;
      l2.held_lines[y_line] = 1;
      present(make_request(0, OP_STORE, 3, x, random64()), cycle, x_index);
      present(make_request(1, OP_STORE, 3, y, random64()), cycle, y_index);
      wait_reading(x_line, label);
      wait_reading(y_line, label);
      cycles(8);
      #0.1;
      l2.held_lines.delete(x_line);
      wait_fill_done(x_line, fills, label);
      found = find_fill(x_line, fills);
      if (found < 0)
        continue;
      if (delay > 0)
        at_cycle(seen_fills[found].last + delay);
      l2.held_lines.delete(y_line);
      wait_core_idle();
      found = find_fill(y_line, fills);
      if (found < 0) begin
        report_error($sformatf("%s: no fill of Y", label));
        continue;
      end
      written[0] = written_cycle(0, x_index);
      written[1] = written_cycle(1, y_index);
      if (seen_fills[found].last != seen_fills[found].first + 3)
        report_error($sformatf("%s: beats from cycle %0d to %0d", label, seen_fills[found].first, seen_fills[found].last));
      foreach (written[i])
        if (written[i] >= seen_fills[found].first + 1 && written[i] <= seen_fills[found].first + 5)
          report_error($sformatf("%s: a store wrote in cycle %0d, inside Y's fill from cycle %0d", label, written[i],
                                 seen_fills[found].first));
      if (seen_fills[found].presented <= written[0] && seen_fills[found].first >= written[0])
        reached++;
      note($sformatf("%s: presented %0d, first beat %0d, store to X written %0d", label, seen_fills[found].presented,
                     seen_fills[found].first, written[0]));
    end
    if (reached == 0)
      report_error("T7: Y's fill was never presented before the replayed store's write");

    // a store of the missing thread in R, A, T and M when X's fill is presented
    for (int phase = 0; phase < 4; phase++) begin
      bit [63:0] x = line_address(35'h1310 + 35'(phase), 50 + phase);
      bit [49:0] x_line = line_of(2, x);
      string     label = $sformatf("T7, X's fill presented %0d cycles after the store", phase);
      longint    cycle;
      longint    load_cycle;
      int        index;
      int        fills = seen_fills.size();
      int        snoops = seen_snoops.size();
      int        accepted;
      int        found;

      l2.held_lines[x_line] = 1;
      present(make_request(2, OP_LOAD, 3, x), load_cycle, index);
      wait_reading(x_line, label);
      cycles(6);
      #0.1;
      accepted = accepted_total();
      present(make_request(2, OP_STORE, 3, x + 8, random64()), cycle, index);
      if (phase > 0)
        at_cycle(cycle + phase);
      l2.held_lines.delete(x_line);
      cycles(6);
      if (accepted_total() != accepted + 1 || seen_snoops.size() != snoops || (seen_fills.size() > fills && seen_fills[fills].line != x_line))
        report_error($sformatf("%s: other traffic met the store", label));
      wait_core_idle();
      found = find_fill(x_line, fills);
      if (found < 0) begin
        report_error($sformatf("%s: no fill of X", label));
        continue;
      end
      if (seen_fills[found].presented != cycle + phase + 1)
        report_error($sformatf("%s: fill first presented at edge %0d, expected %0d", label, seen_fills[found].presented,
                               cycle + phase + 1));
      if (phase > 0 && seen_fills[found].first < cycle + 4)
        report_error($sformatf("%s: first beat taken in cycle %0d, before the store's write slot in cycle %0d", label,
                               seen_fills[found].first, cycle + 4));
      if (seen_fills[found].last != seen_fills[found].first + 3)
        report_error($sformatf("%s: beats from cycle %0d to %0d", label, seen_fills[found].first, seen_fills[found].last));
    end
  endtask

  // T6: a snoop presented from four cycles before a store's R cycle to four after, on an E and an M line
  task automatic case_t6();
    for (int modified = 0; modified < 2; modified++)
      for (int offset = -4; offset <= 4; offset++) begin
        bit [63:0] x = line_address(35'h1400 + 35'(9 * modified + offset + 4), 60 + 9 * modified + offset + 4);
        bit [49:0] line = line_of(0, x);
        bit [63:0] value = random64();
        string     label = $sformatf("T6, %s line, snoop in cycle %0d of the store", modified ? "M" : "E", offset);
        int        responses = seen_snoop_responses.size();
        int        bursts = seen_bursts.size();
        int        snoops = seen_snoops.size();
        int        reads;
        longint    cycle;
        longint    snooped;
        int        index;
        int        found;
        bit        dirty;
        bit        refetched;

        fetch(0, x, modified ? STATE_M : STATE_E);
        reads = l2.reads_of(line);
        if (offset >= 0) begin
          present(make_request(0, OP_STORE, 3, x, value), cycle, index);
          if (offset > 0)
            at_cycle(cycle + offset);
          l2.snoop(line);
        end else begin
          @(posedge clk);
          #0.1;
          snooped = current_cycle();
          l2.snoop(line);
          if (offset < -1)
            at_cycle(snooped - offset - 1);
          present(make_request(0, OP_STORE, 3, x, value), cycle, index);
        end
        wait_core_idle();
        quiesce();
        if (seen_snoops.size() <= snoops || seen_snoops[snoops].cycle != cycle + offset + 1)
          report_error($sformatf("%s: snoop not taken at edge %0d", label, cycle + offset + 1));
        if (seen_snoop_responses.size() <= responses) begin
          report_error($sformatf("%s: no snoop response", label));
          continue;
        end
        dirty = seen_snoop_responses[responses].dirty;
        found = find_burst(line, bursts);
        if (!seen_snoop_responses[responses].hit || (offset >= 0 && !dirty))
          report_error($sformatf("%s: answered hit %0d dirty %0d, expected hit and dirty", label,
                                 seen_snoop_responses[responses].hit, dirty));

        // the store lands before the snoop reads the line, or misses after its invalidate and refetches it
        refetched = l2.reads_of(line) == reads + 1;
        if (l2.reads_of(line) > reads + 1)
          report_error($sformatf("%s: %0d reads of the line", label, l2.reads_of(line) - reads));
        if (!refetched && found < 0)
          report_error($sformatf("%s: the store hit, but no writeback data followed", label));
        else if (!refetched && seen_bursts[found].chunk[0][63:0] != value)
          report_error($sformatf("%s: the store hit, but the writeback carries word 0 = 0x%016h, the store wrote 0x%016h",
                                 label, seen_bursts[found].chunk[0][63:0], value));
        if (modified && found < 0)
          report_error($sformatf("%s: the M line was not written back", label));
        note($sformatf("%s: answered %s, the store %s", label, dirty ? "dirty" : "clean", refetched ? "missed" : "hit"));
        reads = l2.reads_of(line);
        load(1, x);
        wait_core_idle();
        expect_reads(line, reads + (refetched ? 0 : 1), {label, ": load after the snoop"});
      end
  endtask

  // T6 with a stream of stores at full rate
  task automatic case_t6_stream();
    bit [63:0] x = line_address(35'h1410, 70);
    bit [49:0] line = line_of(0, x);
    int        responses = seen_snoop_responses.size();
    int        snoops = seen_snoops.size();
    int        first = seen_accepts[0].size();
    int        reads;
    int        unanswered = 0;

    fetch(0, x, STATE_E);
    reads = l2.reads_of(line);
    for (int i = 0; i < 40; i++)
      if (i % 3 == 0)
        cap_store(0, x + 64'(8 * random_below(8)), random64(), chance(50));
      else
        store(0, x + 64'(8 * random_below(8)), random64());
    while (seen_accepts[0].size() < first + 12)
      @(posedge clk);
    #0.1;
    at_cycle(seen_accepts[0][first + 11].cycle + 2);
    l2.snoop(line);
    wait_core_idle();
    quiesce();
    if (seen_snoops.size() <= snoops)
      report_error("T6 stream: no snoop taken");
    else begin
      for (int i = first; i < seen_accepts[0].size(); i++)
        if (seen_accepts[0][i].cycle < seen_snoops[snoops].cycle)
          unanswered++;
      for (int i = first; i < seen_responses[0].size(); i++)
        if (seen_responses[0][i].cycle <= seen_snoops[snoops].cycle)
          unanswered--;
      if (unanswered <= 0)
        report_error("T6 stream: no store was in flight when the snoop was taken");
    end
    if (seen_snoop_responses.size() <= responses || !seen_snoop_responses[responses].hit || !seen_snoop_responses[responses].dirty)
      report_error("T6 stream: the snoop of the stored line was not answered hit and dirty");
    expect_reads(line, reads + 1, "T6 stream: stores after the snoop refetch the line once");
    for (int w = 0; w < 8; w++)
      cap_load(1, x + 64'(8 * w));
    wait_core_idle();
  endtask

  // T6 around four stores to the snooped set, each followed in the next cycle by a load of another set
  task automatic case_t6_window();
    bit [63:0] w = line_address(35'h1440, 100);
    int        store_thread[4] = '{0, 2, 0, 2};
    bit        reached[2][4];

    foreach (reached[m, i])
      reached[m][i] = 0;
    fetch(1, w, STATE_E);
    for (int modified = 0; modified < 2; modified++)
      for (int offset = -4; offset <= 17; offset++) begin
        int        k = 22 * modified + offset + 4;
        bit [63:0] x = line_address(35'h1500 + 35'(k), 16 + k);
        bit [63:0] y = line_address(35'h1580 + 35'(k), 16 + k);
        bit [49:0] line = line_of(0, x);
        string     label = $sformatf("T6 window, %s line, snoop at edge %0d of the stream", modified ? "M" : "E", offset);
        bit [63:0] value[4];
        int        store_index[4];
        int        load_index[4];
        int        snoops;
        int        responses;
        int        bursts;
        int        fills;
        int        requests;
        int        reads;
        int        found;
        longint    base;
        longint    refetch = -1;
        longint    snooped;
        bit        stored = 0;
        bit        dirty;

        fetch(2, y, STATE_E);
        fetch(0, x, modified ? STATE_M : STATE_E);
        reads = l2.reads_of(line);
        snoops = seen_snoops.size();
        responses = seen_snoop_responses.size();
        bursts = seen_bursts.size();
        fills = seen_fills.size();
        requests = seen_l2_requests.size();
        foreach (value[i]) begin
          value[i] = random64();
          store_index[i] = seen_accepts[store_thread[i]].size() + i / 2;
          load_index[i] = seen_accepts[1].size() + i;
        end
        @(posedge clk);
        #0.1;
        base = current_cycle() + 6;

        // stores to X and Y accepted at edges 0, 4, 8 and 12, loads of W one edge later
        fork
          begin
            at_cycle(base + offset - 1);
            l2.snoop(line);
          end
          begin
            for (int i = 0; i < 4; i++) begin
              at_cycle(base + 4 * i - 1);
              store(store_thread[i], ((i % 2 == 0) ? x : y) + 64'(8 * i), value[i]);
              at_cycle(base + 4 * i);
              load(1, w + 64'(8 * i));
            end
          end
        join
        wait_core_idle();
        quiesce();

        if (seen_snoops.size() <= snoops || seen_snoops[snoops].cycle != base + offset) begin
          report_error($sformatf("%s: snoop not taken at edge %0d", label, base + offset));
          continue;
        end
        snooped = seen_snoops[snoops].cycle;
        if (seen_snoop_responses.size() <= responses) begin
          report_error($sformatf("%s: no snoop response", label));
          continue;
        end

        // a store to X answered before X's refetch hit the old line, so the answer is dirty and carries its word
        found = find_l2_request(line, 0, requests);
        if (found >= 0)
          refetch = seen_l2_requests[found].presented;
        for (int i = 0; i < 4; i += 2)
          if (seen_responses[0].size() > store_index[i]
              && (refetch < 0 || seen_responses[0][store_index[i]].cycle < refetch))
            stored = 1;
        dirty = seen_snoop_responses[responses].dirty;
        if (!seen_snoop_responses[responses].hit || dirty != (modified || stored))
          report_error($sformatf("%s: answered hit %0d dirty %0d, expected hit 1 dirty %0d", label,
                                 seen_snoop_responses[responses].hit, dirty, modified || stored));
        found = find_burst(line, bursts);
        if (dirty && found < 0)
          report_error($sformatf("%s: no writeback data after the dirty answer", label));
        for (int i = 0; i < 4 && dirty && found >= 0; i += 2)
          if (seen_responses[0].size() > store_index[i]
              && (refetch < 0 || seen_responses[0][store_index[i]].cycle < refetch)
              && seen_bursts[found].chunk[i / 2][64 * (i % 2)+:64] != value[i])
            report_error($sformatf("%s: the store to X word %0d hit, but the writeback carries 0x%016h, the store wrote 0x%016h",
                                   label, i, seen_bursts[found].chunk[i / 2][64 * (i % 2)+:64], value[i]));
        if (l2.reads_of(line) > reads + 1)
          report_error($sformatf("%s: %0d reads of X", label, l2.reads_of(line) - reads));

        // the load reads in its store's T cycle, where no sequencer slot may be granted, so its response rises
        // four edges after acceptance whenever the store went through unheld and no store write or fill beat
        // wanted the slot
        for (int i = 0; i < 4; i++) begin
          int     thread = store_thread[i];
          longint accepted;
          bit     clear = 1;

          if (seen_responses[1].size() <= load_index[i] || seen_responses[thread].size() <= store_index[i]) begin
            report_error($sformatf("%s: pair %0d not answered", label, i));
            continue;
          end
          accepted = seen_accepts[1][load_index[i]].cycle;
          if (seen_accepts[thread][store_index[i]].cycle != accepted - 1
              || seen_responses[thread][store_index[i]].cycle != accepted + 4)
            continue;
          for (int j = 0; j < 4; j++)
            if (seen_responses[store_thread[j]].size() > store_index[j]
                && seen_responses[store_thread[j]][store_index[j]].cycle == accepted + 3)
              clear = 0;
          for (int j = fills; j < seen_fills.size(); j++)
            if (seen_fills[j].first <= accepted + 1)
              clear = 0;
          if (!clear)
            continue;
          if (seen_responses[1][load_index[i]].cycle != accepted + 5)
            report_error($sformatf("%s: the load after store %0d, accepted at edge %0d, was taken at edge %0d, expected %0d",
                                   label, i, accepted, seen_responses[1][load_index[i]].cycle, accepted + 5));
          if (snooped == accepted)
            reached[modified][i] = 1;
        end
        note($sformatf("%s: answered %s, X %s", label, dirty ? "dirty" : "clean",
                       (l2.reads_of(line) > reads) ? "refetched" : "not refetched"));
      end

    foreach (reached[m, i])
      if (!reached[m][i])
        report_error($sformatf("T6 window: no %s sequence took the snoop with the load after store %0d, that store unheld",
                               m ? "M" : "E", i));
  endtask

  // T13: a snoop in the cycle after the last beat of a fill, for every granted state
  task automatic case_t13();
    for (int kind = 0; kind < 4; kind++) begin
      bit [63:0] x = line_address(35'h1420 + 35'(kind), 80 + kind);
      bit [49:0] line = line_of(0, x);
      bit [1:0]  grant = (kind == 0) ? STATE_S : (kind == 3) ? STATE_M : STATE_E;
      string     label = $sformatf("T13, %s granted %s", (kind < 2) ? "load" : "store",
                                   (grant == STATE_S) ? "S" : (grant == STATE_E) ? "E" : "M");
      int        responses = seen_snoop_responses.size();
      int        snoops = seen_snoops.size();
      int        fills = seen_fills.size();
      longint    cycle;
      int        index;
      int        found;

      l2.grant_shared = (kind == 0) ? 1 : 2;
      l2.grant_unique = (kind == 3) ? 2 : 1;
      if (kind < 2)
        present(make_request(0, OP_LOAD, 3, x), cycle, index);
      else
        present(make_request(0, OP_STORE, 3, x + 8, random64()), cycle, index);
      wait_reading(line, label);
      l2.snoop(line);
      wait_core_idle();
      quiesce();
      l2.grant_shared = 2;
      l2.grant_unique = 2;
      found = find_fill(line, fills);
      if (found < 0 || seen_snoops.size() <= snoops) begin
        report_error($sformatf("%s: no fill or no snoop", label));
        continue;
      end
      if (seen_fills[found].state != grant)
        report_error($sformatf("%s: fill granted state %0d", label, seen_fills[found].state));
      if (seen_snoops[snoops].cycle != seen_fills[found].last + 1)
        report_error($sformatf("%s: snoop taken at edge %0d, the last beat at edge %0d", label, seen_snoops[snoops].cycle,
                               seen_fills[found].last));
      if (seen_snoop_responses.size() <= responses)
        report_error($sformatf("%s: no snoop response", label));
      else if (!seen_snoop_responses[responses].hit
               || (grant == STATE_M && !seen_snoop_responses[responses].dirty)
               || (kind < 2 && seen_snoop_responses[responses].dirty))
        report_error($sformatf("%s: answered hit %0d dirty %0d", label, seen_snoop_responses[responses].hit,
                               seen_snoop_responses[responses].dirty));
    end
  endtask

  // a dirty line in the pseudo-LRU way of an empty set, with three clean lines beside it
  task automatic dirty_victim(int set, bit [34:0] tag, output bit [63:0] x);
    bit [63:0] lines[$];
    bit [1:0]  states[$] = '{STATE_M, STATE_E, STATE_E, STATE_E};
    for (int k = 0; k < 4; k++)
      lines.push_back(line_address(tag + 35'(k), set));
    fill_set(lines, states);
    x = lines[0];
  endtask

  // T10: a snoop of a line whose writeback request is held
  task automatic case_t10();
    bit [63:0] x;
    bit [63:0] y = line_address(35'h1504, 90);
    bit [49:0] line;
    int        requests;
    int        responses;
    int        snoops;
    int        bursts;
    int        wb;
    int        found;

    dirty_victim(90, 35'h1500, x);
    requests = seen_l2_requests.size();
    responses = seen_snoop_responses.size();
    snoops = seen_snoops.size();
    bursts = seen_bursts.size();
    line = line_of(0, x);
    l2.hold_writeback = 20;
    load(1, y);
    wait_writeback_presented(line, "T10");
    at_cycle(current_cycle() + 5);
    l2.snoop(line);
    wait_core_idle();
    quiesce();
    wb = find_l2_request(line, 1, requests);
    if (wb < 0 || seen_snoops.size() <= snoops || seen_snoop_responses.size() <= responses) begin
      report_error("T10: writeback request, snoop or response missing");
      return;
    end
    if (seen_l2_requests[wb].accepted - seen_l2_requests[wb].presented < 20)
      report_error($sformatf("T10: writeback request held only %0d cycles",
                             seen_l2_requests[wb].accepted - seen_l2_requests[wb].presented));
    if (!(seen_snoops[snoops].cycle > seen_l2_requests[wb].presented && seen_snoops[snoops].cycle < seen_l2_requests[wb].accepted))
      report_error($sformatf("T10: snoop taken at edge %0d, outside the held request (edges %0d to %0d)", seen_snoops[snoops].cycle,
                             seen_l2_requests[wb].presented, seen_l2_requests[wb].accepted));
    if (seen_snoop_responses[responses].presented <= seen_l2_requests[wb].accepted)
      report_error($sformatf("T10: snoop response presented at edge %0d, the writeback request accepted at edge %0d",
                             seen_snoop_responses[responses].presented, seen_l2_requests[wb].accepted));
    if (seen_snoop_responses[responses].hit || seen_snoop_responses[responses].dirty)
      report_error($sformatf("T10: answered hit %0d dirty %0d, expected hit 0", seen_snoop_responses[responses].hit,
                             seen_snoop_responses[responses].dirty));
    found = find_burst(line, bursts);
    if (found < 0 || seen_bursts[found].first <= seen_l2_requests[wb].accepted)
      report_error("T10: X's writeback data did not follow its request");
    compare_line(line, "T10 written back");
  endtask

  // T11: a miss to the line whose writeback data is held
  task automatic case_t11();
    bit [63:0] x;
    bit [63:0] y = line_address(35'h1514, 92);
    bit [49:0] line;
    int        requests;
    int        bursts;
    int        first;
    int        wb;
    int        read;
    int        found;

    dirty_victim(92, 35'h1510, x);
    requests = seen_l2_requests.size();
    bursts = seen_bursts.size();
    first = seen_accepts[2].size();
    line = line_of(0, x);
    l2.hold_wb_ready = 20;
    load(1, y);
    for (int i = 0; i < 400 && find_l2_request(line, 1, requests) < 0; i++)
      @(posedge clk);
    #0.1;
    cap_load(2, x + 16);
    load(2, x + 40);
    wait_core_idle();
    quiesce();
    wb = find_l2_request(line, 1, requests);
    found = find_burst(line, bursts);
    read = find_l2_request(line, 0, requests);
    if (wb < 0 || found < 0 || read < 0 || seen_accepts[2].size() <= first) begin
      report_error("T11: writeback, burst, read or load missing");
      return;
    end
    if (seen_bursts[found].first - seen_bursts[found].presented < 20)
      report_error($sformatf("T11: first beat waited only %0d cycles", seen_bursts[found].first - seen_bursts[found].presented));
    if (seen_accepts[2][first].cycle >= seen_bursts[found].last)
      report_error("T11: the load of X was accepted only after X's burst ended");
    if (seen_l2_requests[read].presented <= seen_bursts[found].last)
      report_error($sformatf("T11: read of X presented at edge %0d, X's last beat accepted at edge %0d",
                             seen_l2_requests[read].presented, seen_bursts[found].last));
  endtask

  // T12: a dirty snoop while another line waits in the writeback buffer
  task automatic case_t12();
    bit [63:0] y;
    bit [63:0] z = line_address(35'h1524, 94);
    bit [63:0] x = line_address(35'h1528, 95);
    bit [49:0] y_line;
    bit [49:0] x_line = line_of(0, x);
    int        requests;
    int        responses;
    int        bursts;
    int        wb;
    int        y_burst;
    int        x_burst;

    dirty_victim(94, 35'h1520, y);
    requests = seen_l2_requests.size();
    responses = seen_snoop_responses.size();
    bursts = seen_bursts.size();
    y_line = line_of(0, y);
    fetch(1, x, STATE_M);
    l2.hold_writeback = 30;
    load(1, z);
    wait_writeback_presented(y_line, "T12");
    l2.snoop(x_line);
    wait_core_idle();
    quiesce();
    wb = find_l2_request(y_line, 1, requests);
    y_burst = find_burst(y_line, bursts);
    x_burst = find_burst(x_line, bursts);
    if (wb < 0 || y_burst < 0 || x_burst < 0 || seen_snoop_responses.size() <= responses) begin
      report_error("T12: writeback, bursts or snoop response missing");
      return;
    end
    if (!(seen_l2_requests[wb].accepted < seen_bursts[y_burst].first
          && seen_bursts[y_burst].last < seen_snoop_responses[responses].presented
          && seen_snoop_responses[responses].accepted < seen_bursts[x_burst].first))
      report_error($sformatf("T12: order Y request %0d, Y beats %0d to %0d, X response %0d to %0d, X beats from %0d",
                             seen_l2_requests[wb].accepted, seen_bursts[y_burst].first, seen_bursts[y_burst].last,
                             seen_snoop_responses[responses].presented, seen_snoop_responses[responses].accepted,
                             seen_bursts[x_burst].first));
    if (!seen_snoop_responses[responses].hit || !seen_snoop_responses[responses].dirty)
      report_error("T12: the snoop of X was not answered hit and dirty");
    compare_line(y_line, "T12 victim");
    compare_line(x_line, "T12 snooped line");
  endtask

  // T14: the L2 takes the writeback while its own snoop is unanswered, as if it served another cache's read of X
  // pass 0 snoops while the writeback request is held, pass 1 while a read is held ahead of it
  task automatic case_t14();
    for (int pass = 0; pass < 2; pass++) begin
      bit [63:0] x;
      bit [63:0] y = line_address(35'h1534 + 35'(8 * pass), 96 + 2 * pass);
      bit [63:0] q = line_address(35'h1535 + 35'(8 * pass), 97 + 2 * pass);
      bit [49:0] line;
      bit [49:0] y_line = line_of(1, y);
      bit [49:0] q_line = line_of(2, q);
      string     label = $sformatf("T14, snoop while %s", pass ? "a read is held ahead of the writeback" : "the writeback request is held");
      int        requests;
      int        responses;
      int        snoops;
      int        bursts;
      int        fills;
      int        wb;
      int        found;
      int        index;
      longint    cycle;
      longint    served;

      dirty_victim(96 + 2 * pass, 35'h1530 + 35'(8 * pass), x);
      line = line_of(0, x);
      requests = seen_l2_requests.size();
      responses = seen_snoop_responses.size();
      snoops = seen_snoops.size();
      bursts = seen_bursts.size();
      fills = seen_fills.size();
      req_wait_longest = 0;
      l2.held_lines[y_line] = 1;
      l2.held_lines[q_line] = 1;
      l2.snpresp_ready_percent = 0;
      if (pass == 0) begin
        l2.hold_writeback = 8;
        load(1, y);
        wait_writeback_presented(line, label);
      end else begin
        l2.req_ready_delay = 24;
        present(make_request(2, OP_LOAD, 3, q), cycle, index);
        present(make_request(1, OP_LOAD, 3, y), cycle, index);
        for (int i = 0; i < 200 && !(l2_req_valid && line_key(l2_req_asid, l2_req_line) == q_line); i++) begin
          @(posedge clk);
          #0.1;
        end
        at_cycle(current_cycle() + 16);
      end
      l2.snoop(line);
      for (int i = 0; i < 300 && !(seen_snoop_responses.size() > responses && find_burst(line, bursts) >= 0); i++) begin
        @(posedge clk);
        #0.1;
      end
      served = current_cycle();
      l2.held_lines.delete();
      l2.snpresp_ready_percent = 100;
      l2.req_ready_delay = 0;
      wait_core_idle();
      quiesce();
      wb = find_l2_request(line, 1, requests);
      found = find_burst(line, bursts);
      if (wb < 0 || found < 0 || seen_snoops.size() <= snoops || seen_snoop_responses.size() <= responses) begin
        report_error($sformatf("%s: writeback, burst, snoop or response missing", label));
        continue;
      end
      if (pass == 1 && seen_snoops[snoops].cycle >= seen_l2_requests[wb].presented)
        report_error($sformatf("%s: the writeback request was presented before the snoop", label));
      if (!(seen_snoops[snoops].cycle < seen_l2_requests[wb].accepted
            && seen_l2_requests[wb].accepted < seen_snoop_responses[responses].accepted))
        report_error($sformatf("%s: writeback request accepted at edge %0d, not while the snoop (edges %0d to %0d) was outstanding",
                               label, seen_l2_requests[wb].accepted, seen_snoops[snoops].cycle, seen_snoop_responses[responses].accepted));
      if (seen_bursts[found].last >= seen_snoop_responses[responses].accepted)
        report_error($sformatf("%s: writeback data not taken while the snoop was outstanding", label));
      if (seen_snoop_responses[responses].presented <= seen_l2_requests[wb].accepted
          || seen_snoop_responses[responses].hit || seen_snoop_responses[responses].dirty)
        report_error($sformatf("%s: snoop answered before the writeback request or not with hit 0", label));
      for (int i = fills; i < seen_fills.size(); i++)
        if (seen_fills[i].presented <= served)
          report_error($sformatf("%s: a fill was presented while the L2 served the other read", label));
      if (req_wait_longest >= 64)
        report_error($sformatf("%s: a request waited %0d cycles on l2_req", label, req_wait_longest));
      compare_line(line, {label, ": written back"});
    end
  endtask

  // T9: retirement while a store of the space is unanswered
  task automatic case_t9(int variant);
    bit [63:0] dirty[3];
    bit [63:0] x = line_address(35'h1600 + 35'(variant), 100 + variant);
    bit [63:0] y = line_address(35'h1608 + 35'(variant), 110 + variant);
    bit [49:0] x_line = asid_line(8'h05, x);
    bit [49:0] y_line = asid_line(8'h05, y);
    bit [63:0] value = random64();
    string     label = $sformatf("T9, %s", variant ? "store queued behind a load miss" : "store miss");
    longint    cycle;
    longint    answered;
    int        index;
    int        requests;
    int        fills = seen_fills.size();
    int        found;
    int        reads;
    bit [31:0] done;

    for (int k = 0; k < 3; k++) begin
      dirty[k] = line_address(35'h1610 + 35'(4 * variant + k), 1 + 4 * variant + k);
      store(0, dirty[k] + 8, random64());
    end
    wait_core_idle();
    l2.held_lines[x_line] = 1;
    l2.held_lines[y_line] = 1;
    if (variant) begin
      load(0, y);
      wait_reading(y_line, label);
    end
    present(make_request(0, OP_STORE, 3, x + 16, value), cycle, index);
    if (!variant)
      wait_reading(x_line, label);
    cycles(10);

    configure(4'he, 32'h0c0b_0a05);
    requests = seen_l2_requests.size();
    apb_write(REG_RETIRE, 5);
    while (current_cycle() < cycle + 200) begin
      apb_read(REG_COMMAND_DONE, done);
      if (done[0])
        report_error($sformatf("%s: retirement done while the store was unanswered", label));
      if (seen_responses[0].size() > index)
        report_error($sformatf("%s: the store answered while its fill was held", label));
    end
    l2.held_lines.delete(y_line);
    if (variant) begin
      wait_reading(x_line, label);
      cycles(40);
    end
    l2.held_lines.delete(x_line);
    wait_command_done();

    answered = written_cycle(0, index);
    found = find_fill(x_line, fills);
    if (answered < 0 || found < 0)
      report_error($sformatf("%s: the store or X's fill is missing", label));
    for (int i = requests; i < seen_l2_requests.size(); i++)
      if (seen_l2_requests[i].op == L2_WRITEBACK && seen_l2_requests[i].line[49:42] == 8'h05
          && (seen_l2_requests[i].presented <= answered || found < 0 || seen_l2_requests[i].presented <= seen_fills[found].last))
        report_error($sformatf("%s: %s written back at edge %0d, before the store answered (%0d) or X's fill ended", label,
                               l2.line_text(seen_l2_requests[i].line), seen_l2_requests[i].presented, answered));
    if (find_l2_request(x_line, 1, requests) < 0)
      report_error($sformatf("%s: X was not written back", label));
    compare_line(x_line, {label, ": X after the retirement"});
    foreach (dirty[k])
      compare_line(asid_line(8'h05, dirty[k]), {label, ": line of the space"});

    // every word of X misses once space 5 is used again
    configure(4'hf, 32'h0c0b_0a05);
    reads = l2.reads_of(x_line);
    for (int w = 0; w < 8; w++)
      cap_load(0, x + 64'(8 * w));
    wait_core_idle();
    expect_reads(x_line, reads + 1, {label, ": X after the retirement"});
  endtask

  task automatic run_group(string name);
    case (name)
      "t_order": begin
        begin_directed(32'h2121_2121);
        case_t1();
        case_t2();
        case_t3();
        case_t8();
      end
      "t_fill": begin
        begin_directed(32'h2222_2222);
        case_t4();
        case_t5();
        case_t7();
      end
      "t_snoop": begin
        begin_directed(32'h2323_2323);
        case_t6();
        case_t6_stream();
        case_t6_window();
        case_t13();
      end
      "t_writeback": begin
        begin_directed(32'h2424_2424);
        case_t10();
        case_t11();
        case_t12();
        case_t14();
      end
      default: begin
        begin_directed(32'h0c0b_0a05);
        case_t9(0);
        case_t9(1);
      end
    endcase
    finish_test();
  endtask

  // every group in one run, each from its own reset
  task automatic run_directed(string name);
    string groups[$] = '{"t_order", "t_fill", "t_snoop", "t_writeback", "t_retire"};
    watchdog_cycles = 60000;
    foreach (groups[i])
      if (name == "directed" || name == groups[i]) begin
        note(groups[i]);
        run_group(groups[i]);
      end
  endtask
