// Register models for the sequential equivalence check of two netlists. Every register
// steps on one implicit clock, and the value on its clock pin only says whether it
// steps in this cycle, so the clock ports are tied high and a clock gate becomes the
// enable of the registers behind it.

`define SCAN_FLOP(name) \
module name (input CLK, input D, input SE, input SI, output QN); \
  reg state; \
  wire next = CLK ? (SE ? !SI : !D) : state; \
  always @($global_clock) state <= next; \
  assign QN = state; \
endmodule

`define FLOP(name) \
module name (input CLK, input D, output QN); \
  reg state; \
  wire next = CLK ? !D : state; \
  always @($global_clock) state <= next; \
  assign QN = state; \
endmodule

// the latch samples ENA while the clock is low, so at the edge it holds this cycle's value
`define CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  assign GCLK = CLK & (ENA | SE); \
endmodule

// lockup latches sit on the scan path only, which scan_en low leaves unused
`define LOCKUP_LATCH(name) \
module name (input CLK, input D, output Q); \
  assign Q = D; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_R)
`FLOP(DFFHQNx1_ASAP7_75t_L)
`FLOP(DFFHQNx2_ASAP7_75t_L)
`FLOP(DFFHQNx3_ASAP7_75t_L)
`FLOP(DFFHQNx1_ASAP7_75t_SL)
`FLOP(DFFHQNx2_ASAP7_75t_SL)
`FLOP(DFFHQNx3_ASAP7_75t_SL)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)

`LOCKUP_LATCH(DLLx1_ASAP7_75t_R)
`LOCKUP_LATCH(DLLx1_ASAP7_75t_L)
`LOCKUP_LATCH(DLLx1_ASAP7_75t_SL)
