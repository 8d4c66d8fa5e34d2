module dcu_core_driver (
  input  logic        clk,
  input  logic        rst_n,

  output logic        core_req_valid,
  input  logic        core_req_ready,
  output logic [1:0]  core_req_thread,
  output logic [1:0]  core_req_op,
  output logic [1:0]  core_req_size,
  output logic [63:0] core_req_cursor,
  output logic [63:0] core_req_base,
  output logic [63:0] core_req_top,
  output logic [15:0] core_req_perms,
  output logic [63:0] core_req_offset,
  output logic [63:0] core_req_wdata,
  output logic        core_req_wtag,

  input  logic        core_resp_valid,
  output logic        core_resp_ready,
  input  logic [1:0]  core_resp_thread,
  input  logic [63:0] core_resp_data,
  input  logic        core_resp_tag,
  input  logic        core_resp_fault,
  input  logic [3:0]  core_resp_code
);
  import dcu_tb_pkg::*;
  import dcu_reference_pkg::*;

  dcu_reference reference;

  request_t queue[4][$];
  request_t presented;
  bit       presenting = 0;

  // settings
  int resp_ready_percent = 100;
  int idle_percent = 0;
  int progress_limit = 5000;

  // statistics
  longint accepted_count = 0;
  longint responses = 0;
  longint ready_cycles = 0;
  longint last_response_cycle = 0;
  longint accept_cycle[4][$];
  int     last_latency = 0;

  initial begin
    reference = new;
    core_req_valid = 0;
    core_resp_ready = 0;
    drive_request('0);
  end

  function automatic void drive_request(request_t r);
    core_req_thread = r.thread;
    core_req_op = r.op;
    core_req_size = r.size;
    core_req_cursor = r.cursor;
    core_req_base = r.base;
    core_req_top = r.top;
    core_req_perms = r.perms;
    core_req_offset = r.offset;
    core_req_wdata = r.wdata;
    core_req_wtag = r.wtag;
  endfunction

  function automatic void push(request_t r);
    queue[r.thread].push_back(r);
  endfunction

  function automatic int queued();
    return queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size();
  endfunction

  function automatic bit idle();
    return queued() == 0 && !presenting && reference.outstanding_total() == 0;
  endfunction

  // the core resets its side of the port with rst_n
  always @(negedge rst_n) begin
    foreach (queue[t])
      queue[t].delete();
    foreach (accept_cycle[t])
      accept_cycle[t].delete();
    presenting = 0;
    reference.forget_in_flight();
  end

  // transfers
  logic        response_held = 0;
  logic [71:0] response_payload = '0;
  logic        progress_reported = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (core_req_ready)
        ready_cycles++;
      if (core_req_valid && core_req_ready && presenting) begin
        reference.accept(presented);

        accept_cycle[presented.thread].push_back(current_cycle());
        accepted_count++;
        presenting = 0;
      end

      if (response_held && !core_resp_valid)
        report_error("core_resp_valid fell before its response was taken");
      else if (response_held && {core_resp_thread, core_resp_data, core_resp_tag, core_resp_fault, core_resp_code} != response_payload)
        report_error("core response changed while it waited for core_resp_ready");

      if (core_resp_valid && core_resp_ready) begin
        automatic string problem = reference.check(core_resp_thread, core_resp_data, core_resp_tag, core_resp_fault, core_resp_code);
        if (problem != "")
          report_error(problem);
        if (accept_cycle[core_resp_thread].size() > 0)
          last_latency = int'(current_cycle() - accept_cycle[core_resp_thread].pop_front()) - 1;
        responses++;
        last_response_cycle = current_cycle();
        progress_reported = 0;
      end

      response_held = core_resp_valid && !core_resp_ready;
      response_payload = {core_resp_thread, core_resp_data, core_resp_tag, core_resp_fault, core_resp_code};

      if (reference.outstanding_total() == 0)
        last_response_cycle = current_cycle();
      else if (!progress_reported && current_cycle() - last_response_cycle > progress_limit) begin
        report_error($sformatf("no core response for %0d cycles with %0d requests outstanding",
                               progress_limit, reference.outstanding_total()));
        progress_reported = 1;
      end
    end else begin
      response_held = 0;
    end
  end

  // requests and response ready, driven away from the sampling edge
  always @(negedge clk) begin
    if (!rst_n) begin
      presenting = 0;
      core_req_valid = 0;
      core_resp_ready = 0;
    end else begin
      core_resp_ready = chance(resp_ready_percent);
      if (!presenting && (idle_percent == 0 || !chance(idle_percent))) begin
        automatic int first = random_below(4);
        for (int i = 0; i < 4; i++) begin
          automatic int t = (first + i) % 4;
          if (queue[t].size() > 0 && !reference.blocked(queue[t][0])) begin
            presented = queue[t].pop_front();
            presenting = 1;
            break;
          end
        end
      end
      if (presenting)
        drive_request(presented);
      core_req_valid = presenting;
    end
  end

endmodule
