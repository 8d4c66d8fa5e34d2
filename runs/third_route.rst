Third route: first sign-off pass
================================

Run third-route is the layout of commit 13b1c7d: the frozen RTL, the tag column at the east end of the centre, port buffers, pclk delayed to the insertion of clk, and the supply grid of the second-route record (M8 and M9 every 5 um, M7 every 5.4 um, VDD and VSS bumps alternating along both rows). Global routing left 7 gcell edges one track over, and detailed routing finished with no violation. The flow took about 6 minutes from synthesis to GDS on 8 threads.

``signoff run signoff/dcu.toml -j 8 --record`` took 32 minutes and ended in SIGNOFF PASS, with 28 checks passing and none failing. The record check wrote its 19 figures to ``runs/signoff.csv`` (the file is written by that command) and compared nothing, as a recording run does. Some lines of the report:

::

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD  1.4177 % (at most 2.4), 9.92 mV at u_core.u_tag_array.g_way[1].u_ram.u_macro
           drop/VSS  1.7173 % (at most 2.4), 12 mV at u_core.u_tag_array.g_way[1].u_ram.u_macro
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================  =======================  =======================  =======================
mode                 setup SS (ps)            hold SS (ps)             hold FF (ps)
===================  =======================  =======================  =======================
func                 +39.9                    +26.2                    +9.1
bist                 +39.9                    +26.2                    +9.1
shift                +4433                    +26.2                    +7.6
===================  =======================  =======================  =======================

The worst setup path runs from a tag macro's read data to the M-stage error register, so it rests on the macros' typical-only timing and is an estimate. The tightest hold is in shift at FF, on the reset bridge's acknowledge into its synchronizer, which the pclk delay brought from -58 ps to +7.6 ps.

``make signoff`` on a clean clone of commit 710b4c5 rebuilt the layout from synthesis to GDS, the hand-off views, the sign-off run and the own checks in 35 minutes. The DEF was byte for byte the one of this run, and the sign-off run gave SIGNOFF PASS with 29 checks passing, the record check among them (21 of 21 figures within its bounds of ``runs/signoff.csv``).

The project's own checks on the same layout (``make own-checks scan-sim reset-x``) all passed:

=============================================  ====================================  ==========
check                                          figure                                limit
=============================================  ====================================  ==========
clk skew over 7,055 flops, SS / FF             28.0 ps / 26.2 ps                     80 ps
SLVT share of 40,439 standard cells            1.3%                                  32%
scan chains                                    928 to 929 flops, 3 lockup latches    5%
worst clock cell drop, 1.25 x virus power      1.58% (clkbuf_macro7193)              2%
scan shift simulation, final netlist           8 of 8 chains                         every chain
no unknown control output after reset          2 of 2 runs                           every run
=============================================  ====================================  ==========

Sign-off's DRC deck ran on 76 of the die's 380 windows, as its sample, and its proof of the final netlist against the RTL left 200 register next states and 28 macro inputs (tag way 3 write data among them) to 64 random runs of 20,000 cycles, which found no difference. The final netlist is proved equal to the synthesized one in full. Still estimates or unchecked: every figure that rests on the macros' typical-only timing or their power, the static drop (pessimistic, since the macros come to 59.7 mW against the specification's 30.4 mW), and antennas, for which the kit has no rules.
