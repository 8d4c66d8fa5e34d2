Runs
====

``runs/signoff.csv`` holds the main figures of the last full sign-off run, as written by ``signoff run signoff/dcu.toml --record``, and later runs are compared with it.

Each row is one run of the flow. Slack is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates, the clk setup uncertainty and ideal clocks, unless the row says otherwise. Cell counts are from synthesis and from the placed database (with taps, scan flops and repair buffers). Figures that rest on the macros' typical-only timing are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst slack (ps)
     - hold
     - overflow
     - DRC
     - synthesis cells
     - placed cells
     - core (um)
     - utilization
   * - trial-entries-4
     - ``MISS_ENTRIES = 4``
     - placement
     - 0
     - 0
     - +54.5
     - not run
     - not run
     - not run
     - 32,287
     - 40,683
     - 368.5 x 92.1
     - 53.94%
   * - trial-entries-6
     - ``MISS_ENTRIES = 6``
     - placement
     - 0
     - 0
     - +55.0
     - not run
     - not run
     - not run
     - 33,941
     - 42,482
     - 371.5 x 92.9
     - 53.96%
   * - trial-netlist
     - ``MISS_ENTRIES = 6``, BIST start and assertion fixes
     - placement, equivalence, early sign-off
     - 0
     - 0
     - +59.4
     - not run
     - not run
     - not run
     - 33,893
     - 42,565
     - 371.5 x 92.9
     - 53.95%
   * - trial-route
     - ``MISS_ENTRIES = 6``
     - global route (stopped on overflow)
     - +23.0 SS, +245.3 FF
     - 0
     - +23.0
     - +26.6 SS, +9.9 FF
     - 141 edges
     - not run
     - 33,893
     - about 47,900 (placement plus about 5,400 hold buffers)
     - 371.5 x 92.9
     - 55.7%
   * - trial-netlist-4
     - ``MISS_ENTRIES = 4``, final trial RTL
     - placement, equivalence, early sign-off
     - 0
     - 0
     - +57.0
     - not run
     - not run
     - not run
     - 32,088
     - 40,492
     - 368.5 x 92.1
     - 53.97%
   * - fence-6
     - ``MISS_ENTRIES = 4``, half-select fences
     - global route (stopped on overflow)
     - +42.1 SS, +249.9 FF
     - 0
     - +42.1
     - +25.9 SS, +8.5 FF
     - 62 edges
     - not run
     - 32,088
     - 40,706
     - 368.5 x 92.1
     - 54.09%
   * - tag-east
     - ``MISS_ENTRIES = 4``, tag column at the east end of the centre
     - global route
     - +43.1 SS, +254.1 FF
     - 0
     - +43.1
     - +28.2 SS, +7.6 FF
     - 5 edges
     - not run
     - 32,088
     - 40,706
     - 368.5 x 92.1
     - 54.09%
   * - first-route
     - frozen RTL, flow SDC with ``scan_en`` free, tag macros 0.96 um apart
     - GDS and full sign-off (FAIL: ir, shift hold, port buffers, record)
     - +48.1 SS, +262.4 FF (sign-off, func)
     - 0
     - +48.1
     - +9.3 FF func, -64.6 SS shift (57 endpoints)
     - 15 edges at global route
     - 0 router, 0 sign-off
     - 32,076
     - 41,347
     - 368.5 x 92.1
     - 55.73% routed
   * - second-route
     - frozen RTL, port buffers, pclk delayed to clk, M8 and M9 every 10 um
     - GDS and full sign-off (FAIL: ir 5.19%)
     - +45.4 SS (sign-off, func)
     - 0
     - +45.4
     - +9.6 FF func, +4.8 FF shift
     - 5 edges at global route
     - 0 router, 0 sign-off
     - 32,076
     - 40,444
     - 368.5 x 92.1
     - 55.54% routed
   * - third-route
     - frozen RTL, M8 and M9 every 5 um, bumps alternating
     - GDS and full sign-off (PASS)
     - +39.9 SS (sign-off, func)
     - 0
     - +39.9
     - +9.1 FF func, +7.6 FF shift
     - 7 edges at global route
     - 0 router, 0 sign-off
     - 32,076
     - 40,439
     - 368.5 x 92.1
     - 55.54% routed
   * - closure-trial
     - frozen RTL, chains reordered along the clock leaves, hold margin 20 ps, crossing hold in the flow, M6 straps 0.160 um
     - GDS and full sign-off (PASS)
     - +42.9 SS (sign-off, func)
     - 0
     - +42.9
     - +17.1 FF func and shift, +38.1 SS shift
     - 10 edges at global route
     - 0 router, 0 sign-off
     - 32,076
     - 38,927
     - 368.5 x 92.1
     - 55.20% routed
   * - closure-route
     - as closure-trial with M6 straps back at 0.288 um (commit d6d8016)
     - GDS and full sign-off (SIGNOFF PASS)
     - +38.1 SS (sign-off, func)
     - 0
     - +38.1
     - +16.8 FF func and shift, +39.2 SS shift
     - 9 edges at global route
     - 0 router, 0 sign-off
     - 32,076
     - 39,041
     - 368.5 x 92.1
     - 55.22% routed
   * - release-1.0
     - commit ba44c7e, layout of closure-route, from a clean clone
     - ``make signoff`` and ``--release`` (both PASS)
     - +38.1 SS (sign-off, func)
     - 0
     - +38.1
     - +16.8 FF func and shift, +39.2 SS shift
     - 9 edges at global route
     - 0 router, 0 sign-off
     - 32,076
     - 39,041
     - 368.5 x 92.1
     - 55.22% routed
   * - eco-first
     - release 1.1 ECO on closure-route, one repair round, margins 0 and 10 ps
     - ECO to GDS, partial sign-off (FAIL)
     - +9.0 SS (flow)
     - 0
     - +9.0
     - -3.0 FF shift (sign-off)
     - not run (incremental)
     - 0 router
     - 34,439
     - not recorded
     - 368.5 x 92.1
     - not recorded
   * - eco-second-round
     - second repair round on extracted routes, ports read behind their buffers
     - ECO to GDS, partial sign-off (slack, electrical, placement, routing PASS; frozen FAIL)
     - +22.0 SS (flow)
     - 0
     - +22.0
     - +11.3 FF (flow)
     - not run (incremental)
     - 0 router
     - 34,439
     - not recorded
     - 368.5 x 92.1
     - not recorded
   * - eco-final
     - leaf first, then chain place; start cells locked; names escaped (commit b9f7a64)
     - ECO to GDS, full sign-off (SIGNOFF FAIL: equiv, rtl, clocks, goals)
     - +35.6 SS (sign-off, func)
     - 0
     - +35.6
     - +15.0 FF func and shift, +39.9 SS shift
     - not run (incremental)
     - 0 router, 0 sign-off
     - 34,427
     - 42,324
     - 368.5 x 92.1
     - 56.63% routed
   * - eco-group-4
     - release 1.1 second version: record grouped by 32 before the register, proved matches, four flops a leaf
     - ECO, second detailed route (stopped on 139 violations)
     - -88.0 SS after the first route (flow)
     - not recorded
     - -88.0
     - not recorded
     - not run (incremental)
     - 139 router
     - 33,818
     - not recorded
     - 368.5 x 92.1
     - not recorded
   * - eco-final-2
     - as eco-group-4, new cells kept out of the two tightest route areas (commit 5e2f7a0)
     - ECO to GDS, full sign-off (SIGNOFF FAIL on stale pending rows; goals open)
     - +27.6 SS (sign-off, func)
     - 0
     - +27.6
     - +16.9 FF func and shift, +39.8 SS shift
     - not run (incremental)
     - 0 router, 0 sign-off
     - 33,818
     - 42,023
     - 368.5 x 92.1
     - 56.21% routed
   * - eco-hold
     - as eco-final-2, every other net held as special wiring for each route (``ECO_HOLD_WIRES = 1``, commit 9263f36)
     - ECO to routed DEF, sign-off of slack, frozen and goals only (slack FAIL, goals FAIL)
     - -9.2 SS (sign-off, func)
     - -9.2 (one endpoint)
     - -9.2
     - +13.2 (sign-off, worst)
     - not run (incremental)
     - 0 router
     - 33,818
     - 41,913
     - 368.5 x 92.1
     - not recorded
   * - grade-plan
     - 1.0's routed layout timed at 1,000 ps (sign-off, slack and clocks only)
     - routed (1.0)
     - -137.9 SS (sign-off, func)
     - -32,370 (773 endpoints)
     - -137.9
     - +16.8 (sign-off, FF)
     - 9 edges (1.0)
     - 0 router
     - 32,076
     - 39,041
     - 368.5 x 92.1
     - 55.22% routed
   * - grade-first
     - synthesis at 1,000 ps, 1.0's settings, outline and pins (6d670a2)
     - routed, sign-off of slack, clocks, electrical, frozen
     - +20.4 SS (sign-off)
     - 0
     - +20.4
     - +16.6 (sign-off, FF)
     - not recorded
     - 0 router
     - 31,904
     - 40,502
     - 368.5 x 92.1
     - 54.27% placed
   * - grade-hold
     - hold repaired to 25 ps (f544661), full sign-off (crossings FAIL)
     - routed, full sign-off
     - +6.4 SS (sign-off)
     - 0
     - +6.4
     - +21.6 (sign-off, FF)
     - not recorded
     - 0 router
     - 31,892
     - 40,502
     - 368.5 x 92.1
     - not recorded
   * - grade-scan
     - first stages behind reset gating, scan_in hold repaired (55e9387)
     - routed, sign-off of slack and crossings
     - +5.7 SS (sign-off)
     - 0
     - +5.7
     - +21.4 (sign-off, FF)
     - not recorded
     - 0 router
     - 31,904
     - not recorded
     - 368.5 x 92.1
     - not recorded
   * - grade-grid
     - M5 straps every 2.7 um
     - routed, sign-off of slack, crossings, frozen, power, IR
     - +15.2 SS (sign-off)
     - 0
     - +15.2
     - +20.4 (sign-off, FF)
     - 5 edges
     - 0 router
     - 31,904
     - 40,498
     - 368.5 x 92.1
     - not recorded
   * - grade-final
     - repair 15 ps past the period (afd68fb)
     - routed, full sign-off (SIGNOFF PASS)
     - +16.5 SS (sign-off)
     - 0
     - +16.5
     - +21.9 (sign-off, FF)
     - 3 edges
     - 0 router
     - 31,892
     - 40,523
     - 368.5 x 92.1
     - not recorded
   * - narrow-first
     - 1.0's netlist in the plan's 2:1 floorplan, 1.0's flow settings
     - global route (stopped at the overflow limit)
     - +28.2 (placement estimate)
     - 0
     - +28.2
     - not run
     - 63 edges
     - not run
     - 32,076
     - 41,244
     - 264.0 x 129.6
     - 53.83% placed
   * - narrow-region
     - M6 reserve 0.10 over macros and halos, M2 and M4 0.10 in the margin
     - global route
     - not read
     - not read
     - not read
     - not run
     - 2,274 edges
     - not run
     - 32,076
     - not recorded
     - 264.0 x 129.6
     - not recorded
   * - narrow-fence
     - half-select fences from 18 um (and 37 um) above the macro bottom
     - global route
     - not read
     - not read
     - not read
     - not run
     - 133 edges (158)
     - not run
     - 32,076
     - not recorded
     - 264.0 x 129.6
     - not recorded
   * - narrow-tags
     - tag pairs raised to y = 101.52 um
     - global route
     - not read
     - not read
     - not read
     - not run
     - 138 edges
     - not run
     - 32,076
     - not recorded
     - 264.0 x 129.6
     - not recorded
   * - narrow-corridor
     - data channels of 18 um, corridor of 56.7 um
     - global route
     - not read
     - not read
     - not read
     - not run
     - 86 edges
     - not run
     - 32,076
     - not recorded
     - 264.0 x 129.6
     - not recorded
   * - narrow-density
     - placement density 0.70 (0.75 gave 89 edges); rebuilt with hold repaired to 25 ps for sign-off
     - routed, full sign-off (SIGNOFF FAIL: ir, slack, electrical, record)
     - +76.1 SS (sign-off)
     - 0
     - +76.1
     - -20.3 (sign-off, shift FF)
     - 39 edges (52 at hold 25 ps)
     - 0 router
     - 32,076
     - not recorded
     - 264.0 x 129.6
     - 55.26% routed
   * - narrow-order
     - 1.0's pin order on every edge, spread over each region
     - routed, sign-off slack, electrical and ir
     - +38.4 SS (sign-off)
     - 0
     - +38.4
     - -13.7 (sign-off, shift FF)
     - 16 edges
     - 0 router
     - 32,076
     - not recorded
     - 264.0 x 129.6
     - not recorded
   * - narrow-final
     - flow constraints repair hold on scan_in, rst_n, presetn (f956946)
     - routed, full sign-off (SIGNOFF PASS)
     - +34.2 SS (sign-off)
     - 0
     - +34.2
     - +21.3 (sign-off, FF)
     - 20 edges
     - 0 router
     - 32,076
     - 41,429
     - 264.0 x 129.6
     - 53.87% placed, 55.44% routed
   * - spare-first
     - patched copy, 78 spare groups at 22 um in the columns, 1.0's settings, hold 25 ps (0cf9185)
     - routed, sign-off stopped (16 checks passed)
     - +49.6 SS (flow)
     - 0
     - +49.6
     - +21.4 (flow, FF)
     - 9 edges
     - 0 router
     - 33,818
     - 44,115
     - 368.5 x 92.1
     - 55.52% placed
   * - spare-density
     - as spare-first, placement density 0.65
     - global route
     - not read
     - not read
     - -20.5 (placement)
     - not read
     - 20 edges
     - not run
     - 33,818
     - not recorded
     - 368.5 x 92.1
     - 55.38% placed
   * - spare-region
     - as spare-first, M6 reserve 0.10 at the pin edges of macro 3 and tag way 0 below 15 um
     - global route
     - not read
     - not read
     - +54.0 (placement)
     - not read
     - 101 edges
     - not run
     - 33,818
     - 44,115
     - 368.5 x 92.1
     - 55.52% placed
   * - spare-pitch
     - 91 groups at 20 um, places in keep-outs moved out
     - global route
     - not read
     - not read
     - +48.3 (placement)
     - not read
     - 26 edges
     - not run
     - 33,818
     - not recorded
     - 368.5 x 92.1
     - 55.48% placed
   * - spare-blockage
     - as spare-pitch, partial blockages of 30% beside the pin edges of macro 3 and the tag column below 15 um (d19d5c0)
     - routed, full sign-off (all but record passed)
     - +57.0 SS (sign-off)
     - 0
     - +57.0
     - +18.7 (sign-off, FF)
     - 6 edges
     - 0 router
     - 33,818
     - 44,065
     - 368.5 x 92.1
     - 55.48% placed
   * - spare-blockage-wide
     - as spare-blockage, and the channel strips at macros 2 and 7 below 8 um
     - global route
     - not read
     - not read
     - +52.6 (placement)
     - not read
     - 24 edges
     - not run
     - 33,818
     - not recorded
     - 368.5 x 92.1
     - 55.50% placed
   * - spare-final
     - as spare-blockage, hold repaired to 30 ps, spare guard in the stages (63700ff)
     - routed, full sign-off (SIGNOFF PASS)
     - +38.9 SS (sign-off)
     - 0
     - +38.9
     - +20.6 (sign-off, FF)
     - 9 edges
     - 0 router
     - 33,818
     - 44,065
     - 368.5 x 92.1
     - 55.48% placed, 57.63% routed
   * - repair-first
     - release 1.1 with the port repair; the spare-cell base's settings
     - global route, stopped at 34 edges
     - -41.4 (flow, first route)
     - -101.9
     - +33.0 (flow, after repair)
     - not run
     - 7 edges, then 34
     - not run
     - 34,310
     - 44,377
     - 368.5 x 92.1
     - 55.51% placed
   * - repair-critical
     - as repair-first, final global route unweighted by slack
     - global route
     - 0
     - 0
     - +22.7 (flow)
     - +16.3 (flow, FF)
     - 4 edges
     - not run
     - 34,310
     - 44,377
     - 368.5 x 92.1
     - 55.51% placed
   * - repair-grid
     - as repair-critical, M7 straps every 2.7 um
     - routed, full sign-off (FAIL on structure and frozen)
     - 0
     - 0
     - +43.6 (flow)
     - +21.8 (flow, FF)
     - 3 edges
     - 0 router
     - 34,310
     - 44,377
     - 368.5 x 92.1
     - 55.51% placed
   * - repair-count
     - as repair-grid, the fill decision ended by the port's beat count
     - global route, stopped at 35 edges
     - -116.7 (flow, first route)
     - -499.9
     - not read
     - not run
     - 43 edges, then 35
     - not run
     - not recorded
     - not recorded
     - 368.5 x 92.1
     - not recorded
   * - repair-final
     - as repair-grid, 135 M7 pairs ending at 1.0's last (e113d4d)
     - routed, full sign-off (SIGNOFF PASS)
     - +54.2 SS (sign-off)
     - 0
     - +54.2
     - +16.1 (sign-off, FF, shift)
     - 3 edges
     - 0 router
     - 34,298 (sign-off)
     - 44,377
     - 368.5 x 92.1
     - 55.51% placed, 57.76% routed
