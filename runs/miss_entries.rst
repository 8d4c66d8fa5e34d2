Choice of the miss-entry count
==============================

The plan sets ``MISS_ENTRIES`` after the first synthesis, within 2 to 6, to come nearest the estimate of 48,000 cells. Both ends of the useful range were synthesized at the slow corner and placed with the same flow settings (runs trial-entries-4 and trial-entries-6).

=============  ================  =========  ============  =========================
entries        synthesis cells   registers  placed cells  worst setup at placement
=============  ================  =========  ============  =========================
4              32,287            7,426      40,683        +54.5 ps
6              33,941            7,854      42,482        +55.0 ps
=============  ================  =========  ============  =========================

Each entry costs about 830 cells, less than the plan's estimate of 1,000, and the whole design is 14,000 to 16,000 cells under the estimate at any count. Six entries came nearest the estimate and were chosen first.

The mutant check then showed that entries above the fourth are never used. A thread holds at most one miss entry, because a later request of a thread that already has a request waiting waits in the replay queue without allocating. Four threads therefore never hold more than four entries, and the lowest free entry is always taken, so entries 4 and 5 and replay slots 8 and 9 stayed idle in every run, and mutants placed in them could not be caught. The bench agrees: its hit-under-miss figure (load hits of three threads while the fourth keeps one miss outstanding) is 837 per 1000 cycles at both 4 and 6 entries, and 774 at 2.

Logic that can never act serves no function, so ``MISS_ENTRIES`` is 4, the plan's own figure. That is the largest count that the per-thread order rule can use, and it gives eight replay slots, as many as the response queue has. The design stays about 16,000 cells under the estimate, and nothing is added to close the gap. The whole bench passes at 2, 4 and 6 entries (``make bench-entries`` and ``make bench``).
