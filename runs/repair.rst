Runs of the repaired base
=========================

The repaired base is the function of release 1.1 with the port repair, laid out afresh as the spare-cell base was (``make GRADE=repair``, ``signoff/dcu_repair.toml``). Every run below is at 8 threads.

Faults and mends
----------------

Verification of the delivered function against the interface chapter, the specification and the protocol models found four faults in the RTL of release 1.1, and one check weaker than the requirement.

* After either reset, ``l2_fill_ready`` rose three cycles after ``rst_n`` (or during ``presetn``), while ``core_req_ready`` waited about 60 cycles for the resent configuration. A fill taken in that window entered its code-9 or code-7 entry and its count while the fault log's pclk end was still held in reset, so both were lost. ``fill_hold`` in ``dcu_core`` had no term for ``cfg_synced``, which ``accept_enable`` has. The term was added.
* A miss entry became requested when its read was loaded into the ``l2_req`` register, not when the L2 accepted it, and the entry was looked up again at every accepted beat. A fill left from before a clk reset and presented while the new read of its entry waited on ``l2_req`` was installed for that read, with the owed line's data. The miss queue now marks an entry requested on the L2's acceptance (``read_accepted``), a loaded read is not sent again, and ``dcu_core`` decides in the fill's first valid cycle whether its entry's read had been accepted, and keeps the decision to the last beat. The decision ends with the last beat that ``l2_fill_last`` marks, which the port's own count checks by assertion, so the input is now read and its unread-input entry left the configuration.
* ``l2_snp_ready`` rose while the previous snoop's answer waited for ``l2_snpresp_ready``, so a second snoop's sequence could hold the sequencer until the L2 took the first answer. The waiting or loading answer now holds ready at 0.
* The assertion ``fill_beats_consecutive`` fired when ``rst_n`` cut a burst, because its disable term was the synchronized reset, which reaches the port cycles later. Its disable term now includes the ``rst_n`` port, brought to the L2 port for the checks alone. The other assertions of the two ports were read for the same window and judge only the cache's own state.
* The clock-cell drop check took the worse of the VDD drop and the VSS rise. It now adds them.

Each fault has a directed case in the repaired bench (verification chapter, Release 1.5 bench), seen to fail on 1.1's RTL and pass on the repaired copy, and with one mend taken back at a time only that fault's case failed. The sign-off function checks of the repaired copy passed: bench 16 of 16, mutants, coverage.

Clock cells of the released layouts
-----------------------------------

Run clock-sum is sign-off's power and IR checks (``signoff run ... --only power,ir``) on the released layouts rebuilt from a clean clone of bdd9732, each DEF equal to its checksum, with the clock-cell check on their voltages. Every layout passes 2% on one rail and fails it for the sum.

=======================  =========================  ========  ========  =============
layout                   worst cell                 one rail  VDD+VSS   power (mW)
=======================  =========================  ========  ========  =============
1.0 (closure-route)      ``clkbuf_macro7193``       1.58%     2.10%     69.80
1.1 ECO (eco-final-2)    ``clkbuf_leaf_103_clk``    1.59%     2.31%     71.40
1 GHz grade              ``clkbuf_4_7__f_clk``      1.68%     2.84%     81.88
narrow derivative        ``clkbuf_leaf_0_clk``      1.18%     2.05%     69.64
spare-cell base          ``clkbuf_leaf_98_clk``     1.36%     2.23%     70.68
=======================  =========================  ========  ========  =============

The worst cells are BUFx12f clock buffers beside the tag column, where both rails are farthest from their bumps. On the spare-cell base the field there is 6.7 mV on VSS and 3.9 mV on VDD at the workload power, and the buffer's own current adds about 1 mV on each rail. The released layouts keep their grids, so that they rebuild byte for byte, and each miss stands on ``signoff/pending``.

Layout runs
-----------

=================  =====================================================================  ================  ==========================
run                change                                                                 global route      outcome
=================  =====================================================================  ================  ==========================
repair-first       the spare-cell base's settings on the repaired copy                    7 edges, then 34  stopped at the stage limit
repair-critical    final global route of repair-first's tree weighing no net by slack     4 edges           trial, not routed
repair-grid        as repair-critical, M7 straps every 2.7 um                             3 edges           routed, sign-off FAIL
repair-count       as repair-grid, the fill decision ended by the port's beat count       43, then 35       stopped, not kept
repair-final       as repair-grid, 135 M7 pairs so that the last is 1.0's                 3 edges           routed, sign-off PASS
=================  =====================================================================  ================  ==========================

Run repair-first placed 44,377 cells at 55.51%. Its first global route ended with 7 edges over and -41.4 ps of setup at the flow's estimate. Repair then inserted 142 buffers and resized 2,478 cells, and the second global route, timing-driven as every final route had been, ended with 34 edges, 32 of them on M6 at the pin edges of data macros 3 and 7 and of the tag column. From the same DEF without the session's history the router gave 10 edges weighted by slack and 3 unweighted, so the weighting, not the placement, drew the nets into those rows. Run repair-critical routed repair-first's tree again with the final route unweighted (``ROUTE_CRITICAL_NETS = 0``) and ended with 4 edges and +22.7 ps.

Run repair-grid added M7 straps every 2.7 um against the clock-cell drop. It routed with no violation and 3 edges over, and sign-off read 8.18 mV on VDD and 10.70 mV on VSS (1.17% and 1.53%) at the workload, against 9.91 and 12.00 mV on the spare-cell base, and 1.94% at the worst clock cell for the sum. Its sign-off failed on two checks. The structure check found the unread-input entry for ``l2_fill_last`` stale, since the repaired RTL reads it. The frozen check found M8 changed, because the new last M7 pair stood east of 1.0's and pdngen ran every VDD M8 strap out to it (369.604 um instead of 367.860 um), and because the new M7-M8 vias lie on M8. Run repair-count ended the fill decision on the port's own beat count instead, to leave ``l2_fill_last`` unread. The netlist changed enough to give -116.7 ps at the first global route and 35 edges at the second, so the RTL went back to ``l2_fill_last``, with the configuration entry removed. Run repair-final limits M7 to 135 pairs, whose last pair is 1.0's, and its M8 and M9 wires equal 1.0's (``make GRADE=repair check-straps``). Sign-off freezes V8 and M9, and the strap check stands in for M8, whose new vias lie inside 1.0's straps.
