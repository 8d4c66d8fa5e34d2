module dcu_l2_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [1:0]   l2_req_op,
  input  logic [41:0]  l2_req_line,
  input  logic [7:0]   l2_req_asid,
  input  logic [2:0]   l2_req_id,

  input  logic         l2_wb_valid,
  output logic         l2_wb_ready,
  input  logic [127:0] l2_wb_data,
  input  logic [1:0]   l2_wb_tags,
  input  logic         l2_wb_last,

  output logic         l2_fill_valid,
  input  logic         l2_fill_ready,
  output logic [2:0]   l2_fill_id,
  output logic [127:0] l2_fill_data,
  output logic [1:0]   l2_fill_tags,
  output logic         l2_fill_last,
  output logic [1:0]   l2_fill_state,
  output logic         l2_fill_error,

  output logic         l2_snp_valid,
  input  logic         l2_snp_ready,
  output logic [41:0]  l2_snp_line,
  output logic [7:0]   l2_snp_asid,
  input  logic         l2_snpresp_valid,
  output logic         l2_snpresp_ready,
  input  logic         l2_snpresp_hit,
  input  logic         l2_snpresp_dirty
);
  import dcu_tb_pkg::*;

  localparam int IDS = 8;

  typedef struct packed {
    bit [49:0] line;
    bit        hit;
    bit        dirty;
    longint    cycle;
  } snoop_result_t;

  typedef struct packed {
    bit [2:0]  id;
    bit [49:0] line;
  } injected_fill_t;

  // memory and what this cache may hold in E or M
  bit [63:0] memory_data[bit [52:0]];
  bit        memory_tag[bit [52:0]];
  bit        poisoned[bit [49:0]];
  bit        owned[bit [49:0]];
  int        read_count[bit [49:0]];
  bit [1:0]  last_read_op[bit [49:0]];
  bit [49:0] recent_lines[$];

  // settings
  int req_ready_percent = 100;
  int wb_ready_percent = 100;
  int snpresp_ready_percent = 100;
  int max_stall = 12;
  int fill_latency_min = 6;
  int fill_latency_max = 6;
  int fill_gap_percent = 0;
  int snoop_permille = 0;
  int grant_shared = 0;
  int grant_unique = 0;
  int hold_writeback = 0;
  int hold_wb_ready = 0;
  int req_ready_delay = 0;
  bit held_lines[bit [49:0]];

  // reads waiting for their fill
  bit        read_valid[IDS];
  bit [1:0]  read_op[IDS];
  bit [49:0] read_line[IDS];
  longint    read_due[IDS];

  // fill in progress
  bit         fill_active = 0;
  int         fill_beat = 0;
  bit         fill_injected = 0;
  bit [2:0]   fill_slot = 0;
  bit [49:0]  fill_line = 0;
  bit [127:0] fill_chunk[4];
  bit [1:0]   fill_chunk_tags[4];
  longint     fill_first_cycle = 0;
  injected_fill_t injected[$];

  // writeback bursts, in the order of accepted requests and dirty snoop responses
  bit [49:0]  burst_lines[$];
  int         wb_beat = 0;
  bit [127:0] wb_chunk[4];
  bit [1:0]   wb_chunk_tags[4];

  // snoops
  bit [49:0]     snoop_requests[$];
  bit [49:0]     snoop_sent[$];
  bit            snoop_must_miss[$];
  snoop_result_t snoop_log[$];

  // statistics
  longint reads_accepted = 0;
  longint fills_done = 0;
  longint fill_errors = 0;
  longint snoops_sent = 0;
  longint bursts_done = 0;
  int     fill_cycles_max = 0;

  // stall counters and held payloads
  int         req_wait = 0;
  int         wb_wait = 0;
  int         snpresp_wait = 0;
  bit         req_held = 0;
  bit [54:0]  req_payload = '0;
  bit         wb_held = 0;
  bit [130:0] wb_payload = '0;
  bit         snpresp_held = 0;
  bit [1:0]   snpresp_payload = '0;
  bit         fill_ready_reported = 0;
  bit         snoop_taken = 0;

  initial begin
    clear_in_flight();
    drive_idle();
  end

  // memory access
  function automatic bit [63:0] read_word(bit [52:0] key);
    if (memory_data.exists(key))
      return memory_data[key];
    return initial_data(key);
  endfunction

  function automatic bit read_tag(bit [52:0] key);
    if (memory_tag.exists(key))
      return memory_tag[key];
    return initial_tag(key);
  endfunction

  function automatic void write_word(bit [52:0] key, bit [63:0] data, bit tag);
    memory_data[key] = data;
    memory_tag[key] = tag;
  endfunction

  function automatic int reads_of(bit [49:0] line);
    if (read_count.exists(line))
      return read_count[line];
    return 0;
  endfunction

  function automatic string line_text(bit [49:0] line);
    return $sformatf("line 0x%011h of ASID 0x%02h", {line[41:0], 6'b0}, line[49:42]);
  endfunction

  // directed stimulus
  function automatic void snoop(bit [49:0] line);
    snoop_requests.push_back(line);
  endfunction

  function automatic void inject_fill(bit [2:0] id, bit [49:0] line);
    injected.push_back('{id: id, line: line});
  endfunction

  function automatic int reads_outstanding();
    int count = 0;
    foreach (read_valid[i])
      count += read_valid[i];
    return count;
  endfunction

  function automatic bit idle();
    return reads_outstanding() == 0 && !fill_active && injected.size() == 0 && burst_lines.size() == 0
           && snoop_requests.size() == 0 && snoop_sent.size() == 0 && !l2_snp_valid;
  endfunction

  function automatic bit line_reading(bit [49:0] line);
    foreach (read_valid[i])
      if (read_valid[i] && read_line[i] == line)
        return 1;
    return 0;
  endfunction

  function automatic bit line_in_bursts(bit [49:0] line);
    foreach (burst_lines[i])
      if (burst_lines[i] == line)
        return 1;
    return 0;
  endfunction

  function automatic void remember(bit [49:0] line);
    foreach (recent_lines[i])
      if (recent_lines[i] == line)
        return;
    recent_lines.push_back(line);
    if (recent_lines.size() > 48)
      void'(recent_lines.pop_front());
  endfunction

  function automatic void clear_in_flight();
    foreach (read_valid[i])
      read_valid[i] = 0;
    fill_active = 0;
    fill_beat = 0;
    injected.delete();
    burst_lines.delete();
    wb_beat = 0;
    snoop_requests.delete();
    snoop_sent.delete();
    snoop_must_miss.delete();
    owned.delete();
    req_wait = 0;
    wb_wait = 0;
    snpresp_wait = 0;
    req_held = 0;
    wb_held = 0;
    snpresp_held = 0;
    hold_writeback = 0;
    hold_wb_ready = 0;
    snoop_taken = 0;
  endfunction

  function automatic void drive_idle();
    l2_req_ready = 0;
    l2_wb_ready = 0;
    l2_snpresp_ready = 0;
    l2_fill_valid = 0;
    l2_fill_id = 0;
    l2_fill_data = 0;
    l2_fill_tags = 0;
    l2_fill_last = 0;
    l2_fill_state = 0;
    l2_fill_error = 0;
    l2_snp_valid = 0;
    l2_snp_line = 0;
    l2_snp_asid = 0;
  endfunction

  // the L2 resets its side of the port with rst_n and keeps its memory
  always @(negedge rst_n)
    clear_in_flight();

  // accepted requests
  function automatic void accept_request();
    bit [49:0] line = line_key(l2_req_asid, l2_req_line);
    case (l2_req_op)
      L2_READ_SHARED, L2_READ_UNIQUE: begin
        if (l2_req_id >= 6)
          report_error($sformatf("read for %s with miss entry ID %0d (at most 6 entries)", line_text(line), l2_req_id));
        else if (read_valid[l2_req_id])
          report_error($sformatf("read for %s reuses ID %0d while its fill is outstanding", line_text(line), l2_req_id));
        if (line_reading(line))
          report_error($sformatf("second read for %s while one is outstanding", line_text(line)));
        read_valid[l2_req_id] = 1;
        read_op[l2_req_id] = l2_req_op;
        read_line[l2_req_id] = line;
        read_due[l2_req_id] = current_cycle() + random_range(fill_latency_min, fill_latency_max);
        read_count[line] = reads_of(line) + 1;
        last_read_op[line] = l2_req_op;
        reads_accepted++;
        remember(line);
      end
      L2_WRITEBACK: begin
        if (l2_req_id != 0)
          report_error($sformatf("writeback of %s with ID %0d (a writeback carries ID 0)", line_text(line), l2_req_id));
        if (!owned.exists(line))
          report_error($sformatf("writeback of %s, which this cache does not hold in E or M", line_text(line)));
        if (line_reading(line))
          report_error($sformatf("writeback of %s while a read of it is outstanding", line_text(line)));
        owned.delete(line);
        burst_lines.push_back(line);
      end
      default:
        report_error($sformatf("l2_req_op %0d is never sent", l2_req_op));
    endcase
  endfunction

  function automatic void start_fill();
    int eligible[$];
    int pick;
    if (injected.size() > 0) begin
      injected_fill_t stale = injected.pop_front();
      fill_injected = 1;
      fill_slot = stale.id;
      fill_line = stale.line;
      l2_fill_state = STATE_E;
      l2_fill_error = 0;
    end else begin
      foreach (read_valid[i])
        if (read_valid[i] && read_due[i] <= current_cycle() && !held_lines.exists(read_line[i]))
          eligible.push_back(i);
      if (eligible.size() == 0)
        return;
      pick = eligible[random_below(eligible.size())];
      fill_injected = 0;
      fill_slot = 3'(pick);
      fill_line = read_line[pick];
      if (read_op[pick] == L2_READ_SHARED)
        l2_fill_state = (grant_shared == 1 || (grant_shared == 0 && chance(50))) ? STATE_S : STATE_E;
      else
        l2_fill_state = (grant_unique == 1 || (grant_unique == 0 && chance(50))) ? STATE_E : STATE_M;
      l2_fill_error = poisoned.exists(fill_line);
    end
    for (int c = 0; c < 4; c++) begin
      bit [52:0] low = line_word_key(fill_line, 2 * c);
      bit [52:0] high = line_word_key(fill_line, 2 * c + 1);
      fill_chunk[c] = {read_word(high), read_word(low)};
      fill_chunk_tags[c] = {read_tag(high), read_tag(low)};
      if (fill_injected)
        fill_chunk[c] = ~fill_chunk[c];
    end
    fill_active = 1;
    fill_beat = 0;
    fill_ready_reported = 0;
  endfunction

  function automatic void finish_fill();
    if (!fill_injected) begin
      read_valid[fill_slot] = 0;
      if (l2_fill_error)
        fill_errors++;
      else begin
        fills_done++;
        if (l2_fill_state == STATE_E || l2_fill_state == STATE_M)
          owned[fill_line] = 1;
        else
          owned.delete(fill_line);
      end
    end
    if (int'(current_cycle() - fill_first_cycle) + 1 > fill_cycles_max)
      fill_cycles_max = int'(current_cycle() - fill_first_cycle) + 1;
    fill_active = 0;
  endfunction

  // transfers and checks
  always @(posedge clk) begin
    if (rst_n) begin
      automatic bit [49:0] presented_line = line_key(l2_req_asid, l2_req_line);
      automatic bit        writeback_presented = l2_req_valid && l2_req_op == L2_WRITEBACK;

      if (req_held && !l2_req_valid)
        report_error("l2_req_valid fell before its request was taken");
      else if (req_held && {l2_req_op, l2_req_line, l2_req_asid, l2_req_id} != req_payload)
        report_error("L2 request changed while it waited for l2_req_ready");
      if (wb_held && !l2_wb_valid)
        report_error("l2_wb_valid fell before its beat was taken");
      else if (wb_held && {l2_wb_data, l2_wb_tags, l2_wb_last} != wb_payload)
        report_error("writeback beat changed while it waited for l2_wb_ready");
      if (snpresp_held && !l2_snpresp_valid)
        report_error("l2_snpresp_valid fell before its response was taken");
      else if (snpresp_held && {l2_snpresp_hit, l2_snpresp_dirty} != snpresp_payload)
        report_error("snoop response changed while it waited for l2_snpresp_ready");

      if (l2_req_valid && l2_req_op != L2_WRITEBACK && line_in_bursts(presented_line))
        report_error($sformatf("read for %s sent before the last beat of its writeback was accepted", line_text(presented_line)));

      // snoop response, before the request so that a writeback presented now still counts as queued
      if (l2_snpresp_valid && l2_snpresp_ready) begin
        if (snoop_sent.size() == 0)
          report_error("snoop response with no snoop outstanding");
        else begin
          automatic bit [49:0] line = snoop_sent.pop_front();
          automatic bit must_miss = snoop_must_miss.pop_front();
          if (l2_snpresp_dirty && !l2_snpresp_hit)
            report_error($sformatf("snoop response for %s is dirty but not hit", line_text(line)));
          if (writeback_presented && presented_line == line && !l2_req_ready)
            report_error($sformatf("snoop response for %s sent before its queued writeback request was accepted", line_text(line)));
          if (must_miss && l2_snpresp_hit)
            report_error($sformatf("snoop of %s, whose writeback was queued, answered hit (expected hit 0)", line_text(line)));
          if (l2_snpresp_dirty) begin
            if (!owned.exists(line))
              report_error($sformatf("dirty snoop response for %s, which this cache does not hold in E or M", line_text(line)));
            burst_lines.push_back(line);
          end
          if (l2_snpresp_hit)
            owned.delete(line);
          snoop_log.push_back('{line: line, hit: l2_snpresp_hit, dirty: l2_snpresp_dirty, cycle: current_cycle()});
        end
      end

      if (l2_req_valid && l2_req_ready)
        accept_request();

      // writeback data
      if (l2_wb_valid && l2_wb_ready) begin
        if (burst_lines.size() == 0)
          report_error("writeback beat with no accepted writeback request or dirty snoop response before it");
        else begin
          if (l2_wb_last != (wb_beat == 3))
            report_error($sformatf("l2_wb_last is %0d on beat %0d of a writeback burst", l2_wb_last, wb_beat));
          wb_chunk[wb_beat] = l2_wb_data;
          wb_chunk_tags[wb_beat] = l2_wb_tags;
          wb_beat++;
          if (wb_beat == 4) begin
            automatic bit [49:0] line = burst_lines.pop_front();
            for (int c = 0; c < 4; c++) begin
              write_word(line_word_key(line, 2 * c), wb_chunk[c][63:0], wb_chunk_tags[c][0]);
              write_word(line_word_key(line, 2 * c + 1), wb_chunk[c][127:64], wb_chunk_tags[c][1]);
            end
            wb_beat = 0;
            bursts_done++;
          end
        end
      end

      // fill beats
      if (l2_fill_valid && l2_fill_ready && fill_active) begin
        if (fill_beat == 0)
          fill_first_cycle = current_cycle();
        fill_beat++;
        if (fill_beat == 4)
          finish_fill();
      end else if (fill_active && fill_beat > 0 && !fill_ready_reported) begin
        report_error($sformatf("l2_fill_ready low for beat %0d of a fill (the cache must take beats 1 to 3 in consecutive cycles)", fill_beat));
        fill_ready_reported = 1;
      end

      // snoop
      if (l2_snp_valid && l2_snp_ready) begin
        automatic bit [49:0] line = line_key(l2_snp_asid, l2_snp_line);
        if (line_reading(line) || (fill_active && !fill_injected && fill_line == line))
          report_error($sformatf("snoop of %s sent while its fill to this cache is unfinished (rule 1)", line_text(line)));
        snoop_sent.push_back(line);
        snoop_must_miss.push_back(line_in_bursts(line) || (writeback_presented && presented_line == line));
        snoops_sent++;
      end

      req_wait = (l2_req_valid && !l2_req_ready) ? req_wait + 1 : 0;
      wb_wait = (l2_wb_valid && !l2_wb_ready) ? wb_wait + 1 : 0;
      snpresp_wait = (l2_snpresp_valid && !l2_snpresp_ready) ? snpresp_wait + 1 : 0;
      req_held = l2_req_valid && !l2_req_ready;
      req_payload = {l2_req_op, l2_req_line, l2_req_asid, l2_req_id};
      wb_held = l2_wb_valid && !l2_wb_ready;
      wb_payload = {l2_wb_data, l2_wb_tags, l2_wb_last};
      snpresp_held = l2_snpresp_valid && !l2_snpresp_ready;
      snpresp_payload = {l2_snpresp_hit, l2_snpresp_dirty};
      snoop_taken = l2_snp_valid && l2_snp_ready;
    end
  end

  // stimulus, driven away from the sampling edge
  always @(negedge clk) begin
    if (!rst_n) begin
      drive_idle();
    end else begin
      automatic bit [49:0] presented_line = line_key(l2_req_asid, l2_req_line);
      automatic bit        read_presented = l2_req_valid && l2_req_op != L2_WRITEBACK;

      // reads and writebacks are both taken within max_stall cycles
      if (l2_req_valid
 && l2_req_op == L2_WRITEBACK && hold_writeback > 0) begin
        l2_req_ready = 0;
        hold_writeback--;
      end else if (req_ready_delay > 0)
        l2_req_ready = req_wait >= req_ready_delay;
      else if (req_wait >= max_stall)
        l2_req_ready = 1;
      else
        l2_req_ready = chance(req_ready_percent);
      if (read_presented && l2_snp_valid && line_key(l2_snp_asid, l2_snp_line) == presented_line)
        l2_req_ready = 0;

      if (l2_wb_valid && hold_wb_ready > 0) begin
        l2_wb_ready = 0;
        hold_wb_ready--;
      end else
        l2_wb_ready = (wb_wait >= max_stall) ? 1'b1 : chance(wb_ready_percent);
      l2_snpresp_ready = (snpresp_wait >= max_stall) ? 1'b1 : chance(snpresp_ready_percent);

      // bursts carry no address, so a writeback request and a dirty snoop response are never taken together
      if (l2_req_ready && l2_req_valid && l2_req_op == L2_WRITEBACK
          && l2_snpresp_ready && l2_snpresp_valid && l2_snpresp_dirty) begin
        if (chance(50))
          l2_req_ready = 0;
        else
          l2_snpresp_ready = 0;
      end

      // fills
      if (!fill_active && (fill_gap_percent == 0 || !chance(fill_gap_percent)))
        start_fill();
      if (fill_active) begin
        l2_fill_valid = 1;
        l2_fill_id = fill_slot;
        l2_fill_data = fill_chunk[fill_beat];
        l2_fill_tags = fill_chunk_tags[fill_beat];
        l2_fill_last = (fill_beat == 3);
      end else begin
        l2_fill_valid = 0;
        l2_fill_last = 0;
      end

      // snoops are raised only while l2_snp_ready is high, so each is taken at the next edge and
      // no read of its line can be accepted in between
      if (snoop_taken) begin
        l2_snp_valid = 0;
        snoop_taken = 0;
      end
      if (!l2_snp_valid && l2_snp_ready) begin
        automatic bit [49:0] line;
        automatic bit        wanted = 0;
        if (snoop_requests.size() > 0) begin
          line = snoop_requests[0];
          wanted = 1;
        end else if (snoop_permille > 0 && recent_lines.size() > 0 && random_below(1000) < snoop_permille) begin
          line = recent_lines[random_below(recent_lines.size())];
          wanted = 1;
        end
        if (wanted && !line_reading(line) && !(read_presented && presented_line == line)) begin
          if (snoop_requests.size() > 0 && snoop_requests[0] == line)
            void'(snoop_requests.pop_front());
          l2_snp_valid = 1;
          l2_snp_line = line[41:0];
          l2_snp_asid = line[49:42];
        end
      end
    end
  end

endmodule
