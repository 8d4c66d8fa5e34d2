Trial netlist at placement
==========================

The first complete RTL was synthesized at the slow corner, floorplanned, given its power grid, swapped to scan flops, stitched by location into eight chains and placed with timing repair (run trial-netlist).

Timing closed at placement with ideal clocks. The worst path runs from a tag macro's read data through the ECC decoder into the M-stage error registers, with 59.4 ps to spare. Next are the replay queue's occupancy into its per-slot state and the sequencer's set register into its state machine, each with about 55 ps.

::

    wns max 0.0
    tns max 0.0
    worst slack max 59.4
    core 371.520 x 92.880 um
    cells 42565, cell area 5935.0 um2, macro area 12680.4 um2
    utilization 53.95%

The floorplan check passed every item: 53.95% utilization against 54%, a 4.000 to 1 core, data macros upright and flush with the south edge, 907 ports on their edges, and chains of 981 and 982 flops with one lockup latch. The placed netlist was proved equal to the RTL with ``scan_en`` held at 0, and the early sign-off run passed its lock, placement, exceptions, constraint and SDC checks.

The layout shows the half-select logic drawn into the centre, so the outer channels of ways 0 and 3 and the west band stay empty, and all eight 128-bit macro outputs run to the middle instead of four way buses. Timing is met, but routing congestion at the centre must be judged at global routing, where placement regions for the half-select logic may be needed.

The miss-entry count then went back to four (see the record of that choice), and the flow was run again on that RTL (run trial-netlist-4). It gave 32,088 cells at synthesis and 40,492 placed on a 368.5 x 92.1 um core at 53.97%, with the worst setup path at +57.0 ps. The floorplan check passed every item again and the placed netlist was proved equal to the RTL.

The sign-off size, structure and crossings checks were also run on the placed DEF of trial-netlist-4 through a scratch copy of the configuration that names it, and all three passed: 32,066 mapped cells of the 96,000 allowed, the listed latches, constant output and unread inputs only, and every crossing of its listed scheme (shift mode is not searched). The gate-level check (gatesim) passed 24 of 24 items on the same pair: every bench run, memory BIST included, on the synthesized and on the placed netlist, from three random starts and from all ones.

Not run in these runs: clock tree, hold repair, routing, extraction and any timing at the fast corner. The clock tree and global route are in the record of run trial-route.
