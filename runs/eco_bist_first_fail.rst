Run eco-bist-first-fail
=======================

Release 1.1 adds ``BIST_FIRST_FAIL`` as a functional ECO on the routed database of release 1.0 (run closure-route). The 1.0 RTL and scripts are unchanged, and ``make`` still rebuilds the 1.0 database, whose DEF must match the checksum in ``eco/start.sha1`` before the ECO starts. The RTL and bench changes are patches in ``eco/``, applied to a copy under ``build/eco/src``.

Patch
-----

The copy was synthesized with the 1.0 synthesis script (34,439 cells, 7,978 registers). ``scripts/eco_patch.py`` simulated the routed 1.0 netlist and the new one on the same values at registers, macros and ports and compared the signatures of every net. It found the 551 new registers and 17 changed sinks (``apb_prdata[15:0]`` and ``apb_pslverr``), copied their cones back to 1,049 nets of the routed netlist with equal signatures, and removed 157 cells of the old APB read logic that then drove nothing. On the 1.0 RTL it finds no change.

============================================  ==========
patch                                         count
============================================  ==========
registers added (512 ``compare_bits``)        551
gates added                                   2,116
routed nets tapped                            1,049
pins reconnected                              17
cells removed                                 157
============================================  ==========

Trials
------

Slack and hold below are from the flow's own extraction at the end of each run. Sign-off's figures for the final run are further down.

=================  ==========================================================  ========  ========  =======  ========================================================================
run                change                                                      ss setup  ff hold   skew     outcome
=================  ==========================================================  ========  ========  =======  ========================================================================
eco-first          one repair round on the placement, margins 0 and 10 ps      +9.0      +6.6      36.9     sign-off: hold -3.0 ps at FF on 12 shift paths into new flops, slew over the limit on 53 pins (0.483 ns against 0.32), 4 ``apb_paddr`` bits read by logic without their port buffer, 41 start cells moved
eco-margins        setup and hold margins 30 and 15 ps                         +3.6      +12.0     39.4     tapped half-select cells (``AO32x1``) drove the new loads 40 um away
eco-weighted       start cells weigh four times in the first placement         stopped   stopped   n/a      detailed routing stalled at 179 M6 spacing violations near the macro pin edges, and was stopped
eco-second-round   second repair round on the extracted routes, inputs read    +22.0     +11.3     35.6     sign-off: slack, electrical, placement and routing pass; 110 start cells moved by repair; the proof was rejected on an undriven net
                   behind their port buffers, new flops on their chain
                   neighbour's leaf
eco-setup-0        setup margin 0, hold 10, four flops a leaf                  -3.9      +10.2     n/a      about 3,085 cells added
eco-leaf-8         setup margin 0, hold 10, eight flops a leaf                 +2.8      +17.6     31.5     about 3,003 cells added
eco-locked         setup 30, hold 10, eight a leaf, start cells locked         +14.7     +14.1     31.4     gate-level BIST read ``BIST_FIRST_FAIL`` 0x19, the proof was inconclusive
                   through repair
eco-ungated        new flops only on leaves that no clock gate drives          +19.4     +15.3     43.1     gate-level BIST passed; 245 hold buffers on shift paths
eco-final          leaf chosen first, then the chain place on that leaf        +24.0     +15.4     42.0     see below
=================  ==========================================================  ========  ========  =======  ========================================================================

Four faults were found on the way, each by a check that then passed. The first patch matched a new net to a routed net that agreed with it on every random value but differed when 128 read bits were all 1, which the timing report showed as a path into ``compare_ones`` through the old compare tree. The signatures now include sparse and dense blocks, swept values of the small input buses, and the shallowest of equal nets. The removal of dead logic counted only the old loads of a net, so it removed the driver of a net that the patch taps (``_09034_``), which the equivalence checker rejected as undriven. Timing repair shifts neighbouring cells by a site or two to make room for its buffers, which the frozen placement check counted (41, then 110), so the start cells are now locked through repair, legalization and routing, and the stage reports after each step that none moved. The clock trace of the scan scripts passes through clock gates, so three record flops hung on a gated leaf and were clocked only while its gate was enabled; the netlist run of the BIST case read ``BIST_FIRST_FAIL`` 0x19 where 0xa9ad was due.

The goal on added cells (3,000) was written from the plan before the first run, which allowed 200 repair buffers. Repair needs about 430 on the final run, most of them for the nets that the patch fans out to every bit (the expected value to 512 XORs, the tag-read mask to 256) and for the new loads on the tapped read data. Setting the setup margin to 0 left setup at -3.9 ps, eight flops a leaf came to about 3,003 cells with +2.8 ps, and choosing the leaf first removed 235 hold buffers but not the buffering. The figure stands on the pending list.

Sign-off
--------

The full sign-off run of the final layout (commit b9f7a64, ``signoff run signoff/dcu_eco.toml --record``) gave SIGNOFF FAIL: 25 checks passed, and equiv, rtl, clocks and goals failed.

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   FAIL  equiv        5 of 6 items passed
           fail registers: 16 of 7978 registers' next states differ from the synthesised netlist:
           u_config.u_bist_capture.first_fail[0], ...
   FAIL  clocks       21 of 24 items passed
           fail slew/func/TT: 82.82 ps (at most 60), u_core.u_bist.compare_bits[492]$_DFF_P_/CLK; 98 of 7981 pins over
   FAIL  goals        13 of 15 items passed
           fail cells_added: 3440 (at most 3000)
           fail nets_rerouted: 7069 (at most 5000)

The 16 flops that differ are the pclk capture of the record. Their whole cone is new, and it was copied back to routed nets whose signatures agreed, so one of those nets differs from the synthesized logic in a case that no signature value reached. All 24 gate-level runs of the bench pass on the routed netlist, the bistfault run with its clear by ``BIST_START`` among them, so the case is not one that the bench drives. The clock slew comes from the clock tree, which the ECO may not rebuild: only 73 leaves are driven without a clock gate, so the 551 new flops hang eight to a leaf, and the leaves with the farthest new sinks exceed 60 ps at TT. The fix in view is a record with fewer flops (the miscompare encoded in groups of 16 before the register, about 160 flops), which would need about four to a leaf. The router rewired 7,069 nets against the plan's 5,000, because it moves the neighbours of the nets it routes again.

=======================================  =======================  =======================
figure                                   1.0 (closure-route)      1.1 (eco-final)
=======================================  =======================  =======================
setup at SS, func and bist               +38.1 ps                 +35.6 ps
hold at FF, every mode                   +16.8 ps                 +15.0 ps
hold at SS, shift                        +39.2 ps                 +39.9 ps
clk skew (own check, SS and FF)          28.0 and 26.5 ps         42.0 and 38.6 ps
drop, VDD and VSS                        1.42% and 1.72%          1.46% and 1.75%
drop at clock cells, 1.25 times          1.58%                    1.85%
power at the virus                       69.8 mW                  72.6 mW
SLVT share                               1.4%                     1.8%
standard cells                           39,041                   42,324
routed utilization                       55.22%                   56.63%
=======================================  =======================  =======================

The own checks on the final ECO layout passed: skew, SLVT share and chains, clock-cell drop, the shift simulation of all eight chains, the floorplan and layer check (utilization reported and not judged after RTL freeze), the four-state reset check on the patched copy, the BIST run on the routed netlist with two planted cells and its bad case, the views at a top with their bad cases, and the equivalence of the copy's synthesized netlist with the patched RTL. The equivalence checker ended inconclusive on the routed ECO netlist with every guidance tried, and found the planted fault in it. Not run: a clean-clone ``make signoff`` with both configurations, and ``signoff run signoff/dcu_eco.toml --release``.
