First route and first full sign-off
===================================

Run first-route took the four-entry netlist through every stage to GDS with the tag column at the east end of the centre (see the tag position record), the flow SDC with ``scan_en`` free, and 0.96 um between the stacked tag macros. Global routing ended with 15 gcell edges one track over at the edges of macro 3, and detailed routing then finished with no violation. The first detailed route, with the tag macros abutting, had left nine shorts and spacing faults, each at the top pin of a tag macro, whose access wire met the macro above it.

``signoff run signoff/dcu.toml`` took 40 minutes on 8 jobs and ended in SIGNOFF FAIL, with 25 checks passing and four failing:

::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 115 ports meet logic with no buffer or pad between: apb_paddr[10], ...
   FAIL  slack        51 of 54 items passed
           fail hold/shift/SS: -0.064642 ns (at least 0), u_config.u_reset_bridge.pclk_acknowledge$_DFF_P_/QN
                to u_config.u_reset_bridge.u_pclk_acknowledge_sync.first$_DFF_P_/D; 57 of 16270 endpoints miss
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 15.458 % (at most 2.4), 108 mV at u_core.u_tag_array.g_way[0].u_ram.u_macro
           fail drop/VSS: 31.418 % (at most 2.4), 220 mV at u_core.u_tag_array.g_way[1].u_ram.u_macro
   FAIL  record       (no runs/signoff.csv yet)

Everything else passed, DRC, LVS, routing, equivalence, gatesim (24 of 24, BIST included, on the final netlist), crossings, mutants and coverage among them.

Causes and fixes
----------------

Shift hold. In shift the tester drives clk and pclk in phase, so every path between the two domains is timed there, while the functional SDC that the flow repairs on treats them as asynchronous. The pclk tree, with 372 flops, reached its flops at 134 ps (SS) against 251 ps for clk, so each pclk-to-clk path with little logic missed hold by up to 65 ps. The clock-tree stage now delays pclk at its root, one buffer at a time, until its mean insertion is within 10 ps of that of clk.

Port buffers. The flow had no port buffering, and repair had buffered only some ports. The placement stage now buffers every input and output port, and inserts a buffer by hand on an input that the buffering leaves out because case analysis holds it (``test_mode``).

IR drop. The drop was nearly even across the block (VSS 143 to 220 mV), so the feed was at fault rather than local current. M8 and M9 have 0.4 ohm a square and a strap may be at most 2 um wide, and each rail had one 1.6 um strap a bump on each layer, so every bump fed its region through a few squares of thin metal. The mesh now has a strap of each rail every 10 um on M8 and M9, offset so that every bump of the 50 um map lies on a strap of its net, and the sources give each bump's pad as three points 6 um apart along its strap. Note that the macros come to 59.7 mW of the 69.8 mW, because sign-off adds the specification's 3.2 mW and 1.2 mW to the power that the macros' Liberty already gives.

==========================  ========================  ==========================
figure                      first-route               requirement
==========================  ========================  ==========================
setup, func SS              +48.1 ps                  >= 0
hold, func FF               +9.3 ps                   >= 0
hold, shift SS              -64.6 ps (57 endpoints)   >= 0
clk skew, sign-off          32.3 ps                   80 ps
static drop VDD / VSS       15.5% / 31.4%             2.4% at the virus power
power                       69.8 mW (59.7 in macros)  estimate
placed cells                41,347                    about 48,000
utilization                 55.73%                    54% at freeze
==========================  ========================  ==========================
