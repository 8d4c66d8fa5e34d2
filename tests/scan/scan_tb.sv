`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  dcu dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // the tester drives both clocks from one edge
  always #(PERIOD / 2) begin
    clk  = ~clk;
    pclk = clk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] observed [];

  // sections of the run: zeros, ones, a random pattern, zeros to shift it out
  int flush;
  int pattern;
  int cycles;

  function automatic logic [CHAINS-1:0] stimulus(int cycle);
    if (cycle < flush) return '0;
    if (cycle < 2 * flush) return '1;
    if (cycle < 2 * flush + pattern) return CHAINS'($urandom);
    return '0;
  endfunction

  // the first cycle at or after start where the output is not the input delayed by delay
  function automatic int mismatch(int chain, int delay, bit inverted, int start, int stop);
    for (int cycle = start; cycle < stop; cycle++) begin
      if (observed[cycle][chain] !== (driven[cycle - delay][chain] ^ inverted)) return cycle;
    end
    return -1;
  endfunction

  function automatic string polarity(bit inverted);
    return inverted ? "inverted" : "same";
  endfunction

  function automatic string verdict(bit pass);
    return pass ? "pass" : "FAIL";
  endfunction

  initial begin
    int longest;
    int seed;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value) || length[chain] < 1) begin
        $fatal(1, "no expected length or polarity for chain %0d", chain);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    flush = longest + 16;
    pattern = longest + 256;
    cycles = 3 * flush + pattern;
    driven = new[cycles];
    observed = new[cycles];

    // drive 2 ns after the rising edge, strobe 1 ns before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #2 driven[cycle] = stimulus(cycle);
      scan_in = driven[cycle];
      #(PERIOD - 3) observed[cycle] = scan_out;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int zeros, ones, whole, measured;
      bit measured_inverted;
      bit pass;

      zeros = mismatch(chain, length[chain], invert[chain], length[chain], flush + length[chain]);
      ones = mismatch(chain, length[chain], invert[chain], flush + length[chain], 2 * flush + length[chain]);
      whole = mismatch(chain, length[chain], invert[chain], length[chain], cycles);

      // latency and polarity at which the random pattern comes out, whatever was expected
      measured = -1;
      for (int delay = 1; delay <= flush && measured < 0; delay++) begin
        for (int inverted = 0; inverted < 2 && measured < 0; inverted++) begin
          if (mismatch(chain, delay, inverted[0], 2 * flush + delay, 2 * flush + pattern + delay) < 0) begin
            measured = delay;
            measured_inverted = inverted[0];
          end
        end
      end

      pass = zeros < 0 && ones < 0 && whole < 0 && measured == length[chain] &&
             measured_inverted == invert[chain];
      if (!pass) failed++;
      $display("CHAIN %0d expected %0d %s measured %s zeros %s ones %s pattern %s %s", chain,
               length[chain], polarity(invert[chain]),
               measured < 0 ? "none" : $sformatf("%0d %s", measured, polarity(measured_inverted)),
               verdict(zeros < 0), verdict(ones < 0), verdict(whole < 0), verdict(pass));
      if (whole >= 0) begin
        $display("  first mismatch at cycle %0d: scan_out %b, expected %b", whole,
                 observed[whole][chain], driven[whole - length[chain]][chain] ^ invert[chain]);
      end
    end

    $display("SHIFTED %0d cycles, pattern of %0d bits", cycles, pattern);
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
