Runs of the spare-cell base
===========================

The spare-cell base is the function of release 1.1 synthesized and laid out afresh in 1.0's outline, on 1.0's pins and macro places, with spare groups placed before the logic (``make GRADE=spare``, ``signoff/dcu_spare.toml``). Before the first flow change the narrow derivative's final DEF and netlist were hashed from a clean clone of 703c63e (9fb8677b and 6efcab95, as its record gives) into ``flow/narrow.sha1``, which ``make rebuilt`` now checks beside those of 1.0, the 1.1 ECO and the 1 GHz grade. Every run below is at 8 threads unless it says otherwise.

First layout
------------

Run spare-first laid out the patched copy's netlist with 1.0's settings, M5 straps every 2.7 um, hold repaired to 25 ps, the port nets guarded, and 78 groups: a column every 22 um in each channel strip, a row every 22 um in the north band, and a 20 um lattice in the west band and the centre, with the six places inside the keep-outs left out. Placement put 44,115 cells at 55.52% with +54.0 ps of setup at the flow's estimate. The first global route, the one that SB-2 asks for, ended with 9 gcell edges one track over, the same count as 1.0 and at the same places, the pin edges of data macro 3 (x = 116.3 to 118.6 um, y = 5 to 12 um) and of tag way 0 (x = 238.3 um), and none beside a group::

  [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (128.8, 0.0) (131.1, 2.3) um: 99% of what detailed routing can fill

Its nets join the BIST compare and record logic of 1.1 in way 1's channel (x about 107 to 111 um, y 3 to 8 um) to loads in the centre at x 140 to 160 um, so they cross data macro 3 on M6 within 12 um of the south edge. Detailed routing ended with no violation and +49.6 ps of setup in the flow. The spare check failed reach: 108 cells lay more than 20 um from a spare, the worst 24.14 um from a flop (``rebuffer2149`` at 236.1, 30.1 um), nearly all just outside a keep-out where the left-out places had been. Its sign-off run was stopped once the layout changed. The checks that had ended by then (lock, design, frozen, placement, grid, lvs, equiv, parasitics, electrical, slack, corners, macros, coverage, bench, crossings, power) all passed, with no entry for the spares.

Reach and overflow
------------------

Every region got a 20 um pitch, and a place inside a keep-out now moves just outside it, through its top or the nearer side, unless a group already stands within 10 um of that point (run spare-pitch). That gave 91 groups and a worst reach of 19.60 um, but 26 overflowing edges. The levers against the overflow were each judged at global route from the placement on, and each was chosen from the congestion map of the run before. The counts move by ten edges or more with small changes of placement, so only the largest differences were read as effects.

=====================  ======  =====================================================================  ======  ==========================================
run                    groups  change                                                                 edges   where
=====================  ======  =====================================================================  ======  ==========================================
spare-first            78      1.0's settings with the spares                                          9       pin edges of data macro 3 and tag way 0
spare-density          78      placement density 0.65 instead of 0.60                                 20      tightest area 103% at the tag column
spare-region           78      M6 reserve 0.10 instead of 0.25 at the two pin edges below 15 um       101     the whole south margin; taken out
spare-pitch            91      20 um pitch everywhere, places in keep-outs moved out                  26      pin edges of macros 3, 7 and tag way 0
spare-blockage         91      as spare-pitch, centre below 15 um beside the two pin edges at 30%     6       spread over four pin edges
spare-blockage-wide    91      as spare-blockage, and the strips at macros 2 and 7 below 8 um         24      the pin edges again
=====================  ======  =====================================================================  ======  ==========================================

A denser placement pulled the centre's logic towards the tag column and made it worse. A smaller M6 reserve at the pin edges, with region adjustments, turned the south margin into overflow, as it had turned the whole block in the narrow derivative's trial, so the router's regions again did not act as intended. The partial blockages keep global placement from filling the centre below 15 um beside data macro 3's and the tag column's pin edges beyond 30%, so the logic that the way buses feed moves up and the buses cross the macros over more M6 tracks. They serve global placement alone and are removed before legalization, so the fixed taps and spares under them stay legal. That took the count from 26 to 6, which stays in the flow (``PLACE_BLOCKAGES``). Extending them to the channel strips at the pin edges of data macros 2 and 7 gave 24, so it was not kept. Setup at placement fell from +48.3 to +8.3 ps with the blockages, and came back to +49.3 ps after routing.

The stage's limit of 15 edges is 1.0's. The base does not end global routing without overflow, so ``spare_groute_overflow`` stands on the pending list with its best figure, 6 edges, and this cause.

Hold
----

The full sign-off run of spare-blockage (DEF sha1 cfbf856c) passed every check but record, which had no row yet, with +57.0 ps of setup at SS and 70.63 mW. Hold at FF read +18.7 ps in func, bist and shift (``u_core.u_request_port.head[42]`` to ``u_core.u_replay_queue.g_slot[5].stored_payload[11]``), under the 20 ps that the base must keep in hand. The flow had repaired hold to 25 ps after the tree, and it fell to 22.1 ps on the global routes and 18.5 ps after detailed routing. The base therefore repairs hold to 30 ps (SC-6). The run at 6 threads and the rebuild at 8 gave the same DEF.

Final layout
------------

Run spare-final is spare-blockage with hold repaired to 30 ps and the spare guard in the placement, tree and route stages, the layout of commit 63700ff (DEF sha1 5777188b). The hold buffers moved the placement enough that global routing ended with 9 edges over instead of 6, at the pin edges of data macros 2, 3 and 7 and of tag way 0. Detailed routing ended with no violation. Its full sign-off run, ``signoff run signoff/dcu_spare.toml --record``, gave SIGNOFF PASS::

  PASS  frozen       7 of 7 items passed
  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  figures: ... power_mw=70.677 period_ns=1.176 setup_slack_ns=0.03893 hold_slack_ns=0.020613 ...
  SIGNOFF PASS dcu_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================  ====================  ====================================================
figure                        spare-blockage        spare-final
============================  ====================  ====================================================
setup at SS                   +57.0 ps              +38.9 ps
hold at FF, every mode        +18.7 ps              +20.6 ps
clk skew (own check)          not run               33.2 ps at SS, 36.2 ps at FF over 7,356 flops and 12 macros
clock slew at TT              not read              31.6 ps
VDD and VSS drop at virus     not read              1.42% and 1.71% at 70.68 mW, both at tag way 1
clock cell at 1.25 times      not run               1.36% (``clkbuf_leaf_98_clk``)
SLVT share                    not run               1.1% of 47,623 cells
utilization                   55.48% placed         55.48% placed, 57.63% routed
global route                  6 edges               9 edges
============================  ====================  ====================================================

The own checks on spare-final passed: the spare check (count, reach 19.68 um outside the keep-outs and 36.40 and 22.30 um inside, tied, open, flops) with its five bad copies, skew, SLVT share and chains, the clock-cell drop, the scan shift simulation of all eight chains (968 flops each, no chain inverting), the floorplan and layer check on the routed DEF with utilization reported, the equivalence proof of the routed netlist against the patched RTL with its planted fault, the BIST run of the patched bench on the routed netlist with two stuck cells and with the record's three coupled cells, its bad case, the runs from random starts with their bad case, the reset check on the patched copy, the pin table against 1.0's, and the views read back at a top. The sign-off configuration needed no entry for the spares, and sign-off's equiv, rtl and structure checks passed with them.

Not run: a metal-only change on the base, so the procedure of the specification is not shown (SC-4), and the placement of the groups was not tried with another pitch than 20 and 22 um.
