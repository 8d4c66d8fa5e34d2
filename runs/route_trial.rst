Clock tree and global route of the trial netlist
================================================

The trial netlist with six miss entries was taken through the clock tree and global routing (run trial-route), to judge the floorplan before detailed routing. The run stopped at global route, as intended when edges overflow, so there is no detailed route, DRC count, extracted timing or GDS yet.

The clock tree keeps the macros' clock pins off the tree builder and hangs each macro on its own buffer, fed from the nearest leaf, so the macros are not clocked early on a tree of their own. Skew on clk over the flops came to 21.6 ps at SS and 17.7 ps at FF after the tree, and 26.8 and 19.1 ps at global route, against the limit of 80 ps. The macros are clocked at 285 to 322 ps at SS, against 280 to 301 ps for the flops.

=============================  ==================  ===============  ===========  ===============
point                          SS setup WNS / TNS  SS hold          FF setup     FF hold
=============================  ==================  ===============  ===========  ===============
tree, before repair            +37.0 / 0           -55.7 / -29,979  +235.3       -36.8 / -22,639
after repair at the tree       +36.8 / 0           +24.7            +246.5       +9.7
first global route             -141.7 / -410       +24.0            +252.0       -1.1 / -2.8
after repair at global route   +23.0 / 0           +26.6            +245.3       +9.9
=============================  ==================  ===============  ===========  ===============

Hold repair added about 3,480 buffers at the tree and 1,930 at global route, which took utilization from 54.1% to 55.7%. Most of them sit on the 0 ps minimum input delays of about 850 registers fed from ports, on scan-in paths and on the 10 ps hold margin kept at both corners.

Global routing left 141 gcell edges overflowing after repair (147 before), 114 of them on M6, the only horizontal layer over the macros. They lie in the lowest 20 um at the west edges of the tag column and of data macro 3. The way-1 channel holds about 4,800 APB, configuration, BIST and line-state cells, and east-west traffic must cross the full-height tag column on M6.

Trials on scratch copies, not in the flow:

==============================================================================  ======================
change                                                                          overflowing edges
==============================================================================  ======================
APB, configuration and BIST flops fenced in the west band                        about 6,169
a fence per way channel holding only its 128 half-select multiplexers           54
the same, with the tag macros as a 2 x 2 block facing a 10 um channel, south    44
the same, with the tag block on the north edge                                  32
soft 3 um keep-outs in front of the macro pin edges                              327
==============================================================================  ======================

Next: fence the half-select multiplexers into their way channels and place the tag macros as a 2 x 2 block on the north edge, which cut the overflow from 141 to 32, then judge the rest of M6 over the macros at global route again. Lowering the M6 reserve alone only hides the shortage.
