Tag column position
===================

With the half-select fences in place (run fence-6), global routing still left 62 overflowing gcell edges, 57 of them on M6. Fifty-nine lay at the tag column within 20 um of the south core edge, and most nets in the congestion report had pins on both sides of the column. The column stood in the middle of the centre, so the control logic, the L2 registers and the way select were split into two halves that could talk only over the column, on M6 or through the 2 um strip between the macros and the die edge.

The floorplan script now takes the column's position in the centre (``TAG_POSITION``), and the column stands at the east end, 4 um from way 3's macro, with its pins facing west to the control logic. The layout settings were otherwise those of fence-6 (runs tag-west, tag-east and tag-middle, on the four-entry netlist).

=============  ===========================  ================  ==============  =============
tag column     overflowing edges (M6)       SS setup (ps)     SS hold (ps)    FF hold (ps)
=============  ===========================  ================  ==============  =============
middle         62 (57)                      +42.1             +25.9           +8.5
west end, R0   1502                         +57.9             +28.9           +8.2
east end, R0   5 (4)                        +43.1             +28.2           +7.6
=============  ===========================  ================  ==============  =============

At the west end the column was tried with its pins facing way 1's macro, which no floorplan would keep, so that row shows only that the pins must face the logic. At the east end all five edges left are one track over, at the mouth of way 1's channel (x = 116.3 um, y under 12 um), where way 0's and way 1's read buses turn onto M6 to cross macro 3, and in the 2 um strip under the macros. Global routing reports no part of the die above what detailed routing can fill.

Three more changes were judged at global route with the column at the east end, and none removed the last edges:

======================================================  =====================  ===============
change                                                  overflowing edges      SS setup (ps)
======================================================  =====================  ===============
fence strip of 4, 5, 7 and 8 um (6 um kept)             6, 14, 8, 6            +25.7 to +46.0
read pins to the north (data macros MX and R180)        16                     +20.1
M6 reserve of 15% instead of 25%                        3 (on M4)              +28.1
150 rounds of congestion repair instead of 50           5                      +43.1
======================================================  =====================  ===============

The fence width still moves the figure more than a settled design should, and 6 um stays best. With the read pins to the north the same crossing moves to the top of macro 3, and the orientation would have changed the plan, so it was not kept. The smaller M6 reserve moves the overflow to M4 and leaves the region that detailed routing must fill at 106%, so it was not kept either. The global-route stage therefore accepts up to five overflowing edges (``ROUTE_OVERFLOW_LIMIT``) for the first full pass, and the detailed router's result decides what comes next.
