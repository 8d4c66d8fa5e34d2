Runs
====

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
