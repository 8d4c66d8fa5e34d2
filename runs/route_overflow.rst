Global-route overflow at the pin edges
======================================

Since the tag column moved to the east end of the centre, global routing has ended every run with a few gcell edges one track over the adjusted capacity, and the detailed router has routed each of those layouts with no violation. The trials below looked for the cause, each judged at global route on the placed and tree-built database of the run named, with everything else unchanged.

Cause
-----

The overflowing edges are horizontal, below 20 um from the south core edge, and almost all lie in the gcell just outside the pin edge of data macro 3 (x = 116.3 um) or of tag way 0 (x = 238.3 um). Both macros have their pins on M4 along that edge, and the gcell that holds the pins is partly covered by the macro's M1 to M4 obstruction, so its edge carries 3 to 8 tracks where an open gcell carries about 28.

Macros block M1 to M4, so M6 is the only horizontal layer over them. The read pins of the data macros lie in their lowest 37 um, the half-select cells of each channel sit at its south end, and the way select and the L2 write-back path that load them stand above the L2 pins on the south edge. Each 128-bit way bus therefore leaves its channel within a few um of the south edge and crosses the macros between it and the centre on M6. On the west side the buses of ways 0 and 1 both cross macro 3 and turn up to M6 at its pin edge. On the east side the buses of ways 2 and 3 cross macro 7, whose pins face away from the centre, and then the tag column, whose pins face the centre. These are the two edges where the crossing meets a macro's pin access, which is why way 1 overflows where its mirror does not. The nets named in the congestion report are the half-select outputs of ways 0 and 1 (driven from x = 101 to 110 um, loads at x = 138 to 213 um and y under 5 um) and of ways 2 and 3 (driven from x = 280 to 284 um).

Before the trials, the VDD and VSS straps on M6 stood as a pair, 0.288 um each with 0.096 um between them, every 10.8 um. With their spacing the pair took more than one 0.57 um gcell row of M6 tracks, including one row at 2.5 to 3.2 um over every macro.

Trials
------

=====================================================================  =======  ===================  =========================================
change                                                                 edges    M6 usage             where
=====================================================================  =======  ===================  =========================================
none (layout of run third-route)                                       7        209,520 of 609,320   macro 3 east edge, tag way 0 west edge
chains reordered along clock leaves, hold margin 20 ps                 8        209,475 of 609,320   macro 3 both edges, tag way 0, macro 7
placement driven by routability as well as timing                      13       209,514 of 609,320   macro 3 both edges, tag way 0
M6 reserve 0.10 instead of 0.25                                        8        209,532 of 799,596   moved to M2 and M4 in the strip under macro 3
M6 straps 0.160 um instead of 0.288 um                                 3        211,630 of 628,640   macro 3 west edge, tag way 0 west edge
M6 straps 0.160 um and M6 reserve 0.10                                 3        214,412 of 822,142   macro 3 west edge
pclk domain held in the west band by a region                          3,017    245,553 of 628,640   the whole west band and way 0
M6 straps 0.160 um, with crossing hold repaired in the flow            10       211,203 of 628,640   macro 3 west edge, tag way 0 west edge
as above, M6 reserve 0.10 over the macros and halos only               4        211,561 of 708,576   M2 and M4 in the strip under macro 3
as above, and M2 and M4 reserve 0.10 in the core margin                1        not read             M2 and M4 under macro 3
=====================================================================  =======  ===================  =========================================

Routability-driven placement spread the cells but not the buses, whose ends are fixed by the macro pins and the L2 pins. A smaller M6 reserve moved the shortage to the strip under macro 3 on M2 and M4 rather than removing it, and was not kept. The west band holds the APB registers in the plan, but with the whole pclk domain fenced there, every port, configuration and fault-log net crossed macros 0 to 3, which overflowed everywhere. The last two rows kept the reserve of the cell area with region adjustments over it and gave the macros, their halos and the margin a smaller one, since no cell pin lies there. The overflow fell to 1 to 4 edges, but the router then reported its tightest area over tag way 0 at 120% of what detailed routing can fill and 3.4% of the die above 100%, against 99% and none before, so the shortage had only moved into a place that the router itself expects detailed routing to fail. Regions that reached a macro's pin edge, or were snapped onto whole gcells, gave 28 to 999 edges. Neither was kept. A grid origin offset of 0.222 um, to put macro 3's pin edge on a gcell boundary, left every figure unchanged, so the router did not take it.

The narrower M6 straps looked like a gain (8 edges to 3), but the same layout gave 10 edges after an unrelated constraint change moved the placement. Compared at the final settings, with every other change in place, 0.288 um straps gave 9 edges and 0.160 um straps 10. The sign-off run on the narrow straps (run closure-trial) passed, but its static drop rose from 1.72% to 2.01% of the supply (limit 2.4%) and the worst clock cell from 1.58% to 1.64% at 1.25 times the virus power. The straps went back to 0.288 um, because they bought no routing and cost a sixth of the drop margin. The count varies by about seven edges from run to run, and no trial has shown a cause that it removes.

Left open
---------

The stage passes up to 15 overflowing edges (``ROUTE_OVERFLOW_LIMIT``), the most seen since the tag column moved, and stops on more. The final layout (run closure-route) has 9. The overflow stays on the pending list of the sign-off configuration with that figure and this cause. Detailed routing has finished every such layout with no violation. What is left to try is a floorplan change: the read pins on the north side (macro orientation, which the plan's floorplan rules out) or moving the L2 write-back path off the south edge.
