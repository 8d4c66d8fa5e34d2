Half-select fences at global route
==================================

The plan has each way channel select its way's half by address bit 5, so that four 128-bit buses reach the centre. The placer drew the 512 half-select multiplexers into the centre instead, and all eight macro outputs crossed to the middle (runs trial-netlist and trial-route). The flow now finds, for each way, the cells that load the read data of both of its data macros (exactly 128 per way) and places them in an exclusive fence down the middle of the way's channel (run fence-6, on the four-entry netlist).

===============================================  ===============================  ==================
fence                                            overflowing edges (first route)  placement WNS
===============================================  ===============================  ==================
none                                             118 (210)                        met, +57.0 ps
channel width, full macro height                 330 (373)                        -180.1 ps
channel width, up to the top read pin            291 (360)                        -136.2 ps
10 um strip, up to the top read pin              75 (69)                          met
6 um strip, full macro height (chosen)           62                               met, +65.6 ps
===============================================  ===============================  ==================

A fence as wide as the channel pushed every other cell into the centre, which overflowed more and left the half select 180 ps short. Strips of 4, 5, 7 and 9 um gave 186, 90, 126 and 106 edges, so the figure of 62 depends on the width more than a settled fix should, and the width must be judged again after the next floorplan change.

With the 6 um strip, 57 of the 62 edges are on M6 and 5 on M4. Fifty-nine lie at the tag column within 20 um of the south core edge, and 127 of the 215 nets in the congestion report have pins on both sides of the column. The rest of the overflow is east-west traffic over the full-height tag column, which only a floorplan change can remove.

==============================  ============  ==========  ==========  =========
point                           SS setup      SS hold     FF setup    FF hold
==============================  ============  ==========  ==========  =========
placement, ideal clocks         +65.6 / 0
after repair at the clock tree  +52.7         +26.0       +254.2      +10.0
after repair at global route    +42.1         +25.9       +249.9      +8.5
==============================  ============  ==========  ==========  =========

Skew on clk over the flops was 32.2 ps at SS and 26.0 ps at FF at global route, by the flow's own report. Repair placed up to 61 of its own buffers inside the fence groups, and the fences held. Detailed routing was not started.
