Runs of the narrow derivative
=============================

The narrow derivative is release 1.0's synthesized netlist laid out again in the 2:1 outline of a second chip (``make GRADE=narrow``, ``signoff/dcu_narrow.toml``). Every flow change below was checked to leave the final DEF of 1.0 (``eco/start.sha1``), the DEF and netlist of the 1.1 ECO (``eco/final.sha1``) and those of the 1 GHz grade (``flow/fast.sha1``, recorded from a clean clone before the first change) byte for byte as they were, by ``make rebuilt`` in a clean clone.

First layout
------------

Run narrow-first laid the plan's floorplan out with 1.0's flow settings, the pins placed by the pin placer within each edge's region, and the M5 straps every 2.7 um. Placement met timing (+28.2 ps at SS with the flow's estimate), but global routing ended with 63 gcell edges over, all horizontal, against the stage's limit of 15::

  M2  13 edges   M4  6 edges   M6  55 edges
  [INFO GRT-9011] Tightest area (159.6, 0.0) (161.9, 2.3) um: 104% of what detailed routing can fill

The edges lay at the south end of the corridor's east side, in the south margin under data macro 7 and over its lowest 12 um. Their nets joined cells at the south end of way 3's channel (``u_pipeline.m_chunk`` registers, repair buffers, drivers of ``l2_wb_data`` output buffers) to cells at the south end of the corridor, 30 to 45 um apart across the macro. The corridor's logic had spilled into the channels on both sides, and M6, the only horizontal layer over a macro, was already taken there by the way buses of ways 2 and 3, which leave their channels at the read pins.

Levers against the overflow
---------------------------

Each trial was judged at global route from the floorplan on, with everything else as in narrow-first. The counts vary by tens of edges with the placement, so only large changes were read as effects.

=================  ===================================================================  ======  ================================================
run                change                                                               edges   where
=================  ===================================================================  ======  ================================================
narrow-first       plan floorplan, 1.0's settings                                       63      margin and lowest 12 um of data macro 7
narrow-region      M6 reserve 0.10 over macros and halos, M2 and M4 0.10 in the margin  2,274   over every macro; taken out
narrow-fence       half-select fences start 18 um (or 37 um) above the macro bottom     133     as narrow-first (158 at 37 um, at the corner of
                                                                                                data macro 3 and the band)
narrow-tags        tag pairs raised to y = 101.52 um, opening the corridor to the band  138     as narrow-first
narrow-corridor    channels of 18 um, corridor of 56.7 um                               86      margin under data macro 7, tightest area 100%
narrow-density     placement density 0.70 (0.75 gave 89)                                39      margin under data macro 7
narrow-order       as narrow-density, with 1.0's pin order on every edge                16      corridor's south end, tightest area 103%
=================  ===================================================================  ======  ================================================

A smaller reserve over the macros and the margin, with region adjustments, turned the whole block into overflow, so the router's regions did not act as intended and the trial was dropped. Raising the fences or the tag pairs moved neither the spill nor the tightest area. A wider corridor and a denser placement both kept more of the corridor's logic out of the channels, and the denser placement cost no extra wiring, so it was kept. Narrow-density routed in detail with no violation and met setup by 53.1 ps and hold by 15.1 ps at FF in the flow. Its sign-off run (narrow-density, on the layout rebuilt with hold repaired to 25 ps, 52 edges) passed 25 checks and failed four:

- ``ir``: a VDD source at x = 267.16 um lay on no strap, because the bump script took straps up to the die edge where the mesh stops at the core edge (NR-1).
- ``slack``: hold in shift at FF missed by 20.3 ps from ``scan_in[0]`` into the first flop of chain 0 (NR-2).
- ``electrical``: repair had put two loads straight on the port net of ``core_resp_ready``, beside its port buffer.
- ``record``: no row yet.

The pin placer had also put the west pins in another order than 1.0 (NR-4). Keeping 1.0's order on every edge, spread evenly over each region, took the overflow to 16 edges (narrow-order), with the tightest area at the corridor's south end, and the port net of ``core_resp_ready`` kept its buffer alone. Its sign-off run of slack, electrical and ir still missed hold in shift at FF by 13.7 ps (``scan_in[0]``), 3.3 ps (``scan_in[1]``) and 2.9 ps (``rst_n`` to its synchronizer). The derivative's flow constraints therefore wrap 1.0's and lift the hold false paths on ``scan_in``, ``rst_n`` and ``presetn``, as the 1 GHz grade does for ``scan_in``.

Final layout
------------

Run narrow-final is the layout of commit f956946 (DEF sha1 9fb8677b, netlist 6efcab95), with 1.0's pin order, density 0.70, hold repaired to 25 ps and the derivative's flow constraints. Global routing ended with 20 edges over (tightest area 104% at 137.9, 5.7 um, in the corridor), and detailed routing with no violation. ``signoff run signoff/dcu_narrow.toml --record`` on that layout, with the bump rows and the frozen pin order of commit 29336b8, gave SIGNOFF PASS with 29 checks in about 22 minutes::

  PASS  frozen       ...   (ports and pin order against build/flow/final.def)
  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  figures: ... power_mw=69.64 period_ns=1.176 setup_slack_ns=0.034184 hold_slack_ns=0.02126 ...
  SIGNOFF PASS dcu_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ==================  =====================================================
figure                          narrow-density      narrow-final
==============================  ==================  =====================================================
setup at SS                     +76.1 ps            +34.2 ps (``g_way[0]`` ``rd_out[22]`` to ``m_error_entry[0]``)
hold at FF, func and bist       not read            +21.3 ps
hold at FF, shift               -20.3 ps            +21.3 ps
VDD and VSS drop at the virus   not computed        1.26% (8.79 mV) and 1.26% (8.83 mV)
clock cell at 1.25 times        not run             1.18% (own check)
global route                    52 edges            20 edges
pin order of 1.0                no                  yes (sign-off's frozen check)
==============================  ==================  =====================================================

Setup fell by 42 ps between the two runs, which differ in the pin order and the flow constraints, and the worst path is the tag read of way 0 through the ECC into M, as in 1.0. Which of the two changes cost the slack was not measured. The own checks on the same layout passed: clk skew 33.0 ps at SS and 28.4 ps at FF over 7,055 flops and 12 macros, SLVT 0.6% of 41,970 cells, chains of 918 to 939 flops with the shift simulation passing all eight, the floorplan and layer check of the routed DEF with the derivative's pin sides and the tag pairs, the reset check, the routed netlist proved equal to the RTL (and the planted fault found), the BIST run and the runs from random starts on the routed netlist, and the views read back at a top, each with its bad case. The abstract check first failed 804 pins on a correct abstract, because it took a pin on M7 for one away from its edge; it now accepts any of the edge's layers.

The overflow is not cured. Six levers were tried, each from the congestion map, and the best figure is 16 edges (narrow-order). It stands on the pending list with that figure and this cause, beside 1.0's 9 edges.

Not run: the derivative's flow was not tried with the tag pairs elsewhere in the band than over the corridor and at its top, nor with its own synthesis, since no report gave a reason for either.
