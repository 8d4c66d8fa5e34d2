Choice of the miss-entry count
==============================

The plan sets ``MISS_ENTRIES`` after the first synthesis, within 2 to 6, to come nearest the estimate of 48,000 cells. Both ends of the useful range were synthesized at the slow corner and placed with the same flow settings (runs trial-entries-4 and trial-entries-6).

=============  ================  =========  ============  =========================
entries        synthesis cells   registers  placed cells  worst setup at placement
=============  ================  =========  ============  =========================
4              32,287            7,426      40,683        +54.5 ps
6              33,941            7,854      42,482        +55.0 ps
=============  ================  =========  ============  =========================

Each entry costs about 830 cells, less than the plan's estimate of 1,000, and the whole design is about 14,000 cells under the estimate at any count. The shortfall comes from the units themselves being smaller than estimated, not from missing function, so nothing was added to close it. Six entries come nearest and cost no timing, so ``MISS_ENTRIES`` is 6.

The bench's throughput run measures the load hits of three threads while the fourth keeps one miss outstanding. It gives 837 per 1000 cycles at 6 entries and 774 at 2, both in the four-state simulator (``make bench-entries``), where the whole bench also passes.
