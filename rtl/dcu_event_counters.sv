module dcu_event_counters (
  input  logic        clk,
  input  logic        clk_hold,
  input  logic        clk_clear,
  input  logic        event_ecc_single,
  input  logic        event_ecc_double,
  input  logic        event_fill_dropped,
  input  logic        event_fill_error,

  input  logic        pclk,
  input  logic        pclk_hold,
  output logic [31:0] counters
);

  logic [3:0] events;

  assign events = {event_fill_error, event_fill_dropped, event_ecc_double, event_ecc_single};

  for (genvar n = 0; n < 4; n++) begin : g_counter
    dcu_gray_counter #(
      .WIDTH (8)
    ) u_counter (
      .clk       (clk),
      .clk_hold  (clk_hold),
      .clk_clear (clk_clear),
      .increment (events[n]),
      .pclk      (pclk),
      .pclk_hold (pclk_hold),
      .count     (counters[8*n+7:8*n])
    );
  end

endmodule
