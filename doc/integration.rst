Integration notes
=================

Melun-DCU is placed once per core, 32 times on the chip, as a strip between the core's load-store pipeline and the L2 interface. This chapter lists what the chip integration must provide and what it can rely on. Port behaviour and registers are given in the interface chapter.

Placement and pins
------------------

========================  ==================================================================
item                      value
========================  ==================================================================
outline                   4:1 strip, set from the placed scan netlist at 54% utilization
north edge                core request and response ports (``core_*``)
south edge                L2 request, writeback, fill and snoop ports (``l2_*``)
west edge                 APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_*``
signal layers             M1 to M7
supply layers             M8 and M9 mesh, fed from VDD and VSS bumps at the package's 50 um pitch
========================  ==================================================================

The block's own static drop takes part of the chip's drop budget, since the drops of the levels add. The block is held to 3% of the supply per rail at 1.25 times its virus power, and 2% at every clock buffer and clock gate.

Clocks and resets
-----------------

``clk`` runs at 850 MHz and ``pclk`` at 100 MHz, asynchronous to each other. Both enter on the west edge. In scan shift the tester drives both at 100 MHz in phase. ``rst_n`` and ``presetn`` are asynchronous inputs, each synchronized inside the block, and must be held low for at least two cycles of their own clock. ``rst_n`` must also reset the core's load-store pipeline and the L2 interface, because a clk-domain reset empties the cache and frees every miss entry.

Timing at the ports
-------------------

The budgets below count from the mean clock arrival at the block's registers.

=============  ======================  ======================
port group     input arrival (max)     output required (max)
=============  ======================  ======================
``core_*``     645 ps                  590 ps, hold -80 ps
``l2_*``       470 ps                  470 ps
``apb_*``      4 ns                    4 ns
=============  ======================  ======================

Every input of the core and L2 ports is registered at the edge of the block, and every output of those ports leaves a register. ``apb_prdata`` and ``apb_pslverr`` are decoded in the access phase from ``apb_psel``, ``apb_penable``, ``apb_pwrite`` and ``apb_paddr``, so they are combinational from those inputs within the 4 ns budgets.

Obligations of the neighbours
-----------------------------

The core must accept that ``core_req_ready`` can fall for many cycles (during a flush, a retirement wait, BIST or after a reset), and may hold ``core_resp_ready`` low for any time. The L2 must keep the rules in the interface chapter: no snoop for a line with an unfinished fill, writebacks accepted whatever else is pending, fill beats in consecutive cycles, and fills only for reads it has accepted.

Test
----

Full scan uses eight chains, entered at ``scan_in[7:0]`` and left at ``scan_out[7:0]``, with ``scan_en`` and ``test_mode`` at 1 during shift. The chains pass through ASAP7 scan flops that give only an inverted output, so each chain inverts the shifted data at every stage. Memory BIST is started and read over APB and runs at clk speed.
