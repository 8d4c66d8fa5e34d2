module dcu_apb_master (
  input  logic        pclk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import dcu_tb_pkg::*;

  typedef struct packed {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
  } access_t;

  // callers queue accesses and wait for their ticket, which keeps each call site small
  access_t   requests[$];
  bit [31:0] result_data[longint];
  bit        result_error[longint];
  longint    issued = 0;
  longint    completed = 0;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
  end

  function automatic longint submit(bit write, bit [11:0] address, bit [31:0] data);
    requests.push_back('{write: write, address: address, data: data});
    return issued++;
  endfunction

  // setup phase, access phase, then one idle cycle
  initial begin
    forever begin
      access_t access;
      wait (requests.size() > 0);
      access = requests.pop_front();
      @(negedge pclk);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = access.write;
      apb_paddr = access.address;
      apb_pwdata = access.data;
      @(negedge pclk);
      apb_penable = 1;
      @(posedge pclk);
      result_data[completed] = apb_prdata;
      result_error[completed] = apb_pslverr;
      if (apb_pready !== 1'b1)
        report_error($sformatf("apb_pready is %b on an access to 0x%03h (it is always 1)", apb_pready, access.address));
      if ((access.write || apb_pslverr) && apb_prdata != 0)
        report_error($sformatf("apb_prdata is 0x%08h on a %s to 0x%03h (0 on writes and errors)",
                               apb_prdata, access.write ? "write" : "failed read", access.address));
      @(negedge pclk);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      completed++;
    end
  end

endmodule
