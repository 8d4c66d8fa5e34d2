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

First sign-off (run eco-final)
------------------------------

The full sign-off run of the first version's final layout (commit b9f7a64, ``signoff run signoff/dcu_eco.toml --record``) gave SIGNOFF FAIL: 25 checks passed, and equiv, rtl, clocks and goals failed.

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

The 16 flops that differ are the pclk capture of the record. Their whole cone is new, and it was copied back to routed nets whose signatures agreed, so one of those nets differs from the synthesized logic in a case that no signature value reached. All 24 gate-level runs of the bench pass on the routed netlist, the bistfault run with its clear by ``BIST_START`` among them, so the case is not one that the bench drives. The clock slew comes from the clock tree, which the ECO may not rebuild: only 73 leaves are driven without a clock gate, so the 551 new flops hang eight to a leaf, and the leaves with the farthest new sinks exceed 60 ps at TT. The fix in view was a record with fewer flops, which the second version below makes. The router rewired 7,069 nets against the plan's 5,000, because it moves the neighbours of the nets it routes again.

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

The own checks on the eco-final layout passed: skew, SLVT share and chains, clock-cell drop, the shift simulation of all eight chains, the floorplan and layer check (utilization reported and not judged after RTL freeze), the four-state reset check on the patched copy, the BIST run on the routed netlist with two planted cells and its bad case, the views at a top with their bad cases, and the equivalence of the copy's synthesized netlist with the patched RTL. The equivalence checker ended inconclusive on the routed ECO netlist with every guidance tried, and found the planted fault in it. Not run: a clean-clone ``make signoff`` with both configurations, and ``signoff run signoff/dcu_eco.toml --release``.


Second version
--------------

Three changes answer the first sign-off.

- Proof of each match. ``scripts/eco_patch.py`` now takes a routed net of equal signature only where the SAT solver z3 proves it equal to the new net over the registers, macros and ports (up to four candidates a net, 60 s a proof, scan enable held at 0); a candidate that differs or is left undecided is passed over and the cell copied. The 16 capture flops had been tied to the routed net ``_08768_``, the clear by ``pclk_hold`` alone, in place of the new clear by ``pclk_hold`` or a write of ``BIST_START``: the write needs ten address bits, ``psel``, ``penable``, ``pwrite`` and a data bit at once, which no signature block reached. The capture of the next run overwrote the stale record before ``done`` rose, so the bench, which reads the record after ``done``, could not see it. On the final patch the solver proves 643 candidates equal and refuses 8, that one among them; none is undecided.
- A record with fewer flops. The RTL patch encodes the 512 miscompares in groups of 32 before the register, each group keeping whether it holds a miscompare and its lowest failing bit (a tree of halves, five levels deep), so that 96 flops take the place of 512 and the patch adds 135 registers and 2,308 gates in place of 551 and 2,116. The lowest failing way picks its lowest failing group in the next cycle, as before, so the record and its timing are unchanged: the unit tests (1,794 checks, and eight seeds of the config test) and the 12 bench runs pass on the new patch as on the first. A variant that keeps the index inverted through the tree, so that no level inverts its select, was synthesized and came to 2,277 gates (31 fewer, about 1%); it was not taken further.
- Placement. With the grouped record the first two trials left shorts and spacing errors at the pin edges of data macro 3 and of the tag column, the places where global routing of 1.0 already ends one track over (``groute_overflow``). Placement blockages there (``ECO_KEEPOUT``: x 110 to 160 um and 225 to 260 um, y below 30 um) keep new cells and repair buffers out until fill, and a leaf takes at most four new flops.

=================  ==========================================================  ========  ========  ================================================================================
run                change                                                      ss setup  ff hold   outcome
=================  ==========================================================  ========  ========  ================================================================================
eco-group-8        grouped record, proved matches, eight flops a leaf          stopped   stopped   the first detailed route swung between 5 and 43 violations after 40 iterations, and was stopped
eco-group-4        as eco-group-8, four flops a leaf                           n/a       n/a       the second route ended with 139 violations at x 120 to 150 and 240 um below y 30 um; extraction refused the shorts
eco-keepout        blockages over those two areas                              n/a       n/a       the placement check failed on start cells that lie under the blockages; the check now runs with them lifted
eco-keepout-8      blockages, eight flops a leaf                               stopped   stopped   the first route stood at 11 to 14 violations after 73 iterations, and was stopped
eco-final-2        blockages, four flops a leaf                                +14.6     +17.7     both rounds routed clean in 10 minutes; see below
=================  ==========================================================  ========  ========  ================================================================================

Slack and hold in this table are the stage's own, from its extraction. In eco-final-2 the 135 new flops hang on 38 leaves, 123 of them in front of a flop of their own leaf, and the chains hold 940 to 946 flops. Legalization moved 1,323 new cells over more than 12 rows (up to 38.6 um), since the placement of 1.0 leaves little free space near the compare logic. Repair added 697 cells: 289 buffers for slew and load on the new nets, 402 for setup (most on the group encoders' paths from the macros, whose worst endpoint stood at -343 ps on the first placement), 4 remapped gates and 2 hold buffers; it removed 5 of the patch's cells. The [frozen] exceptions are written from ``patch.json`` by ``scripts/eco_frozen_except.py`` (``make eco-except``), and ``make eco-check-except`` fails where the configuration lags the patch; it was seen to fail on the first version's list.

Sign-off (run eco-final-2)
--------------------------

The full sign-off run of the layout of commit 5e2f7a0 (``signoff run signoff/dcu_eco.toml --record``) passed 25 checks, frozen, equiv, rtl, clocks, slack, electrical, drc, lvs, gatesim, coverage and mutants among them. Equiv, rtl and clocks failed only on their pending rows, which nothing failed under any more, and which were then removed. Goals stayed open:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   FAIL  equiv        6 of 7 items passed
           fail pending/registers: nothing fails under the pending row dcu_eco:equiv:registers: remove the row
   FAIL  clocks       24 of 25 items passed
           fail pending/slew*: nothing fails under the pending row dcu_eco:clocks:slew*: remove the row
   OPEN  goals        13 of 15 items passed
           fail cells_added: 3135 (at most 3000)
           fail nets_rerouted: 6370 (at most 5000)

The goals were written from the first version's plan before its first run, and are kept. The added cells are 2,438 of the patch and 697 of repair, where the plan allowed 200 buffers. The nets rerouted are the 4,423 and then 812 touched nets that the stage routes, and the neighbours that the router moves to make way for them; neither fixed wires nor dont_touch stop it. The attempt to hold every other net is described below.

=======================================  =======================  =======================  =======================
figure                                   1.0 (closure-route)      1.1 first (eco-final)    1.1 (eco-final-2)
=======================================  =======================  =======================  =======================
setup at SS, func and bist               +38.1 ps                 +35.6 ps                 +27.6 ps
hold at FF, every mode                   +16.8 ps                 +15.0 ps                 +16.9 ps
hold at SS, shift                        +39.2 ps                 +39.9 ps                 +39.8 ps
clock slew at TT (sign-off)              30.4 ps                  82.8 ps                  45.2 ps
clk skew (own check, SS and FF)          28.0 and 26.5 ps         42.0 and 38.6 ps         29.4 and 27.2 ps
drop, VDD and VSS                        1.42% and 1.72%          1.46% and 1.75%          1.44% and 1.74%
drop at clock cells, 1.25 times          1.58%                    1.85%                    1.59%
power at the virus                       69.8 mW                  72.6 mW                  71.4 mW
SLVT share                               1.4%                     1.8%                     2.9%
standard cells                           39,041                   42,324                   42,023
cells added, removed, moved              n/a                      3,440, 157, 0            3,135, 153, 0
nets rerouted                            n/a                      7,069                    6,370
routed utilization                       55.22%                   56.63%                   56.21%
=======================================  =======================  =======================  =======================

Drop and power rest on the macros' typical-only views and are estimates.

Held wiring and the routed netlist's proof
------------------------------------------

Of the 6,370 nets rerouted in eco-final-2, 3,135 are new and 1,402 are start nets whose pins changed, so 4,537 must be routed and 1,833 are neighbours that the router moved (counted by comparing the DEF of 1.0 with the ECO's). ``flow/eco_hold.tcl`` (``ECO_HOLD_WIRES = 1``) holds those neighbours in the stage's own database: for each route it detaches the wire of every net that keeps its wiring, puts the wire's shapes in as special wiring, which the router routes around and never moves, and attaches the wire again afterwards, so that these nets are written exactly as in the start layout. A test on the eco-final-2 database, with the wires of those 4,537 nets removed and every other net held, routed clean in about a minute.

From the start layout it did not close. Nineteen new pins under held M2 wires had no access point (DRT-0073), and the 35 held nets over them were freed. The first full route then left 1,390 violations at the edges of the two keep-out areas and around the new compare cells, almost all end-of-line and spacing errors on M2 ("more nets than tracks"). Freeing only the held nets named in the violations (156, then 7) left 333 violations after six calls, none of them involving a held net. Freeing every held net with M1 to M3 wiring within 0.2 um of a violation (1,382 nets) closed the route in the next call. The result, run eco-hold, is worse than eco-final-2 on both goals' terms and on timing:

.. code-block:: text

   FAIL  slack        52 of 54 items passed
           fail setup/func/SS: -0.009248 ns (at least 0), u_core.u_arbiter.read_half$_DFF_P_/QN to u_core.u_bist.compare_mismatch[0]$_DFF_P_/D
   FAIL  goals        1 of 11 items passed
           fail cells_added: 3025 (at most 3000)
           fail nets_rerouted: 5723 (at most 5000)

The routed nets took detours around the held wiring. On the stage's own timing, setup at SS fell from +25.1 ps after repair on the placement to -53.5 ps on the first route's extraction (to -25.6 ps in eco-final-2), and the second repair round, which may change only touched nets, brought it back only to -25.0 ps. The setting stays off, and with it off the stage rebuilds eco-final-2 byte for byte (DEF and netlist compared).

Two cell-count measures were tried on the first placement and not kept. Repairing first the 59 touched nets with over 24 loads (``bist_response_tag`` alone drives 737 new loads over 276 um) and then the rest inserted 62 and 230 buffers for slew and 320 for setup, against 291 and 304 in one call. Setup repair limited to few cells a step (``-few_cells``) gave up at -341 ps on that register's paths.

The equivalence checker still gives no answer on the routed netlist against the patched RTL. Open tools stand in for that one step: ``make equiv-eco-netlists`` cuts the routed netlist and the copy's synthesized netlist at their 7,562 registers, whose instance names agree, treats the 12 macros as free inputs and compared pins, holds ``scan_en`` at 0 and ties both clocks high, so that a clock gate acts as the enable of its registers. ABC's ``&cec`` proves the two equal in 13 s (3.6 min with reading), and ``make equiv-eco-netlists-bad``, which turns one AND4 of the patch into an OR4, is reported different at ``u_config.u_bist_capture.first_fail[9]``. With the checker's proof of the synthesized netlist against the patched RTL this chains to the RTL. Not covered by the chain: which clock a register takes, since both clocks are tied high (sign-off's equiv and rtl compare clocks and pass). ABC's ``dsec`` on the uncut netlists gave no verdict in 21.7 minutes.

=======================================  =======================  =======================
figure                                   1.1 (eco-final-2)        held wiring (eco-hold)
=======================================  =======================  =======================
setup at SS (sign-off)                   +27.6 ps                 -9.2 ps
hold (sign-off, worst)                   +16.9 ps                 +13.2 ps
cells added, removed, moved              3,135, 153, 0            3,025, 153, 0
nets rerouted                            6,370                    5,723
held nets freed                          n/a                      1,417
=======================================  =======================  =======================
