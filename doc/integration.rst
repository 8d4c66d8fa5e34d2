Integration notes
=================

Melun-DCU (top ``dcu``) is the 32 KB level-one data cache of one core, virtually indexed and virtually tagged, with the capability bounds check in line. It is implemented flat in ASAP7 as a strip of 372.816 by 96.390 um and placed 32 times on the chip, once per core, between the core's load-store pipeline to the north and the L2 interface to the south. ``clk`` runs at 850 MHz and the APB clock ``pclk`` at 100 MHz. This chapter gives what the chip must provide for each instance and what it can rely on. Port behaviour and registers are given in the interface chapter.

Outline and pins
----------------

==================  ==========================================================================
item                value
==================  ==========================================================================
outline             372.816 x 96.390 um, origin at the south-west corner
core                368.496 x 92.070 um, 2.16 um in from every edge
signal pins         907, on M4 along the west edge and on M5 along the north and south edges
east edge           no pins
pin shape           0.084 um deep into the block and 0.024 um wide
densest pin pitch   0.096 um, one routing track
supply pins         ``VDD`` and ``VSS`` on the M8 and M9 straps (see Supply bumps)
inside the block    M1 to M7, obstructed over the whole outline in the abstract
==================  ==========================================================================

The layout tool places each pin along its edge to shorten its wires, with the north and south pins held to the centre between the data macros of ways 1 and 2 (135.852 to 257.196 um) and the south pins kept clear of the tag column. A group therefore spreads along its edge, and groups interleave. The offset of a pin is the distance of its centre from the block origin along its edge, in x on the north and south edges and in y on the west edge. The order counts the pins of one edge from the corner at the origin, from south to north on the west edge and from west to east on the north and south edges.

=================  ==============================  =====  =====  ====  ==================  ==========
group              ports                           edge   layer  pins  offset (um)         pitch (um)
=================  ==============================  =====  =====  ====  ==================  ==========
core request       ``core_req_*``                  north  M5     345   135.852 to 257.196  0.096
core response      ``core_resp_*``                 north  M5     74    191.532 to 212.076  0.096
L2 request         ``l2_req_*``                    south  M5     57    188.460 to 213.516  0.096
L2 writeback data  ``l2_wb_*``                     south  M5     133   176.076 to 257.196  0.096
L2 fill            ``l2_fill_*``                   south  M5     139   135.852 to 215.628  0.096
L2 snoop           ``l2_snp_*``, ``l2_snpresp_*``  south  M5     56    185.676 to 216.012  0.096
APB                ``apb_*``                       west   M4     81    0.780 to 95.532     0.096
APB clock          ``pclk``                        west   M4     1     17.004
cache clock        ``clk``                         west   M4     1     49.068
pclk-domain reset  ``presetn``                     west   M4     1     1.356
clk-domain reset   ``rst_n``                       west   M4     1     6.348
test mode          ``test_mode``                   west   M4     1     10.764
scan enable        ``scan_en``                     west   M4     1     52.236
scan inputs        ``scan_in[7:0]``                west   M4     8     93.324 to 95.340    0.096
scan outputs       ``scan_out[7:0]``               west   M4     8     45.900 to 51.372    0.096
=================  ==============================  =====  =====  ====  ==================  ==========

The pitch is the smallest distance between two neighbouring pins of the group. The full list below is written from the final DEF by ``make pin-table`` (scripts/pin_table.py), which stops on a missing DEF and on any signal pin that does not lie on exactly one edge. The supply pins are left out of it.

.. csv-table:: Signal pins of the final layout
   :file: pins.csv
   :header-rows: 2
   :widths: 30 14 10 10 20 16

Supply bumps
------------

The supply grid and every static drop figure of the block assume that the block is fed from the bumps below, and from nothing else. The M8 and M9 straps are 1.4 um wide and alternate between ``VSS`` and ``VDD`` every 2.5 um, so each rail has a strap every 5 um on both layers.

=====  ==========  =======================  =============  =============  =======================
layer  direction   extent (um)              first VSS      first VDD      straps, VSS / VDD
=====  ==========  =======================  =============  =============  =======================
M9     vertical    y = 2.151 to 94.239      x = 4.66 um    x = 7.16 um    74 / 73
M8     horizontal  x = 3.888 to 370.36      y = 4.66 um    y = 7.16 um    18 / 18
=====  ==========  =======================  =============  =============  =======================

The positions below are in the block's own coordinates and are those of the sign-off configuration's supply sources, as written by scripts/bump_sources.py.

====  =====  ====  ==========  ==========  ==========================
bump  row    net   x (um)      y (um)      M9 straps fed, x (um)
====  =====  ====  ==========  ==========  ==========================
S1    south  VSS   14.66       23.06       9.66, 14.66, 19.66
S2    south  VDD   64.66       23.06       62.16, 67.16
S3    south  VSS   114.66      23.06       109.66, 114.66, 119.66
S4    south  VDD   164.66      23.06       162.16, 167.16
S5    south  VSS   214.66      23.06       209.66, 214.66, 219.66
S6    south  VDD   264.66      23.06       262.16, 267.16
S7    south  VSS   314.66      23.06       309.66, 314.66, 319.66
S8    south  VDD   364.66      23.06       362.16, 367.16
N1    north  VDD   39.66       73.06       37.16, 42.16
N2    north  VSS   89.66       73.06       84.66, 89.66, 94.66
N3    north  VDD   139.66      73.06       137.16, 142.16
N4    north  VSS   189.66      73.06       184.66, 189.66, 194.66
N5    north  VDD   239.66      73.06       237.16, 242.16
N6    north  VSS   289.66      73.06       284.66, 289.66, 294.66
N7    north  VDD   339.66      73.06       337.16, 342.16
====  =====  ====  ==========  ==========  ==========================

The chip's bump map must match these positions at every instance.

- Each of the 15 bumps (8 VDD, 7 VSS) must stand at its position, transformed with the instance's placement and orientation, and carry the net in the table.
- The bumps form two staggered rows at the package's 50 um pitch, 50 um apart, with the north row 25 um east of the south row. VDD and VSS alternate along each row, and the south row starts with VSS at x = 14.66 um.
- Because the nets repeat every 100 um along a row, every instance must sit at the same offset from the bump lattice. With a map that repeats every 100 um, instances of one orientation therefore stand on a 100 um grid.
- Each bump's pad must join every M9 strap of its net within 7 um of the bump centre (the straps listed), along at least 12 um of the strap. Sign-off feeds each such strap at three points, at the bump's y and 6 um either side.

A bump that is missing, moved or joined to fewer straps is outside what the drop figures of this chapter cover.

Clocks
------

=====  =============================  ==========================================  =========================
clock  port                           period                                      uncertainty, setup / hold
=====  =============================  ==========================================  =========================
clk    ``clk``, west, y = 49.068 um   1.176 ns (850 MHz), 10 ns in shift          35 ps / 8 ps
pclk   ``pclk``, west, y = 17.004 um  10 ns, asynchronous to clk except in shift  300 ps / 8 ps
=====  =============================  ==========================================  =========================

In shift the tester drives both clocks in phase at 100 MHz. The pclk tree is delayed at its root to about the insertion of clk, so that shift paths between the domains close at the block.

The insertion is what the top's timer reads from the timing models (``dcu_func_ss.lib`` and ``dcu_func_ff.lib`` of the views of the final layout) with each clock port driven by ``BUFx2_ASAP7_75t_R`` as in sign-off, counted from the block's pin. The models give it nominal, and the derated column applies 0.95 to the earliest and 1.05 to the latest. The shift models give the same insertion. The mean clock arrival at the registers, from which the port budgets count, and the largest distance of a port register from it come from sign-off run closure-route, with the number of port registers in parentheses. The skew over all sinks (flop and macro clock pins) is that of the project's clock skew check (``make check-skew``) on the same layout, whose limit is 80 ps. The nominal insertion is the derated one of the views check divided by its derate.

=====  ======  ==================  ==================  ======================  ===========================  ===================
clock  corner  insertion, nominal  insertion, derated  mean arrival            port registers off the mean  skew over all sinks
=====  ======  ==================  ==================  ======================  ===========================  ===================
clk    SS      232.4 to 286.5 ps   220.8 to 300.8 ps   257.3 ps                7.5 ps (1,220)               38.9 ps (7,067)
clk    FF      138.3 to 178.9 ps   131.4 to 187.8 ps   156.1 ps                7.8 ps (1,220)               35.2 ps (7,067)
pclk   SS      261.4 to 281.3 ps   248.3 to 295.4 ps   274.6 ps                1.8 ps (280)                 not measured
pclk   FF      146.8 to 158.0 ps   139.5 to 165.9 ps   154.4 ps                2.5 ps (280)                 not measured
=====  ======  ==================  ==================  ======================  ===========================  ===================

The insertion grows with the slew at the clock pin, because the arcs are tables over the input transition.

Budgets and views by mode
-------------------------

The budgets of the table count from the mean clock arrival at the block's registers (a reference register nearest the mean), with 0 at the clock edge. Sign-off drives every input with ``BUFx2_ASAP7_75t_R`` and loads every output with 10 fF.

=================================================  =========  =====================  =====================  ==========
ports                                              clock      input max / min        output max / min       modes
=================================================  =========  =====================  =====================  ==========
``core_*``                                         clk        645 / 0 ps             590 / -80 ps           func, bist
``l2_*``                                           clk        470 / 0 ps             470 / 0 ps             func, bist
``apb_*``                                          pclk       4 / 0 ns               4 / 0 ns               func, bist
``rst_n``, ``presetn``                             own clock  0, bounded to 1176 ps                         func, bist
``scan_in*``                                       clk        0, bounded to 1176 ps                         func, bist
``scan_out*``                                      clk                               0, bounded to 1176 ps  func, bist
``test_mode``, ``scan_en``                                    held at 0                                     func, bist
``core_*``, ``l2_*``, ``scan_in*``, ``scan_out*``  clk        2 / 0 ns               2 / 0 ns               shift
``rst_n``                                          clk        2 / 0 ns                                      shift
``apb_*``                                          pclk       2 / 0 ns               2 / 0 ns               shift
``presetn``                                        pclk       2 / 0 ns                                      shift
``test_mode``, ``scan_en``                                    held at 1                                     shift
=================================================  =========  =====================  =====================  ==========

The bounds on the reset and scan ports ignore clock latency and have no hold check. In shift the resets are timed like data inputs, because their synchronizers are bypassed. Every data input of the core and L2 ports is registered at the edge of the block, and every output of those ports leaves a register. The handshake inputs ``core_req_valid`` and ``core_resp_ready`` are not. They form the accept and pop terms, which feed the ready count, the select of the 72-bit output register and ten clock-gate enables, whose setup is checked at the gates' clock pins. On the final layout of 1.0 at SS they keep 85.2 ps (``core_req_valid``, to the ``core_req_ready`` register) and 63.0 ps (``core_resp_ready``, to the output register), and the clock-gate enables 110.5 and 122.8 ps, by the project's timer on sign-off's extraction (``make grade-plan``). ``apb_prdata`` and ``apb_pslverr`` are decoded in the access phase from ``apb_psel``, ``apb_penable``, ``apb_pwrite`` and ``apb_paddr``, so they are combinational from those inputs within the 4 ns budgets.

=====  ==========================================  ==================  ==============================================================
mode   timing models                               constraints         conditions
=====  ==========================================  ==================  ==============================================================
func   ``dcu_func_ss.lib``, ``dcu_func_ff.lib``    ``dcu_func.sdc``    ``test_mode`` and ``scan_en`` at 0
shift  ``dcu_shift_ss.lib``, ``dcu_shift_ff.lib``  ``dcu_shift.sdc``   ``test_mode`` and ``scan_en`` at 1, clocks in phase at 100 MHz
bist   ``dcu_func_ss.lib``, ``dcu_func_ff.lib``    ``dcu_bist.sdc``    as func, with memory BIST running
=====  ==========================================  ==================  ==============================================================

The bist constraints are the functional ones read unchanged, so bist has no models of its own.

Each model gives clk and pclk their earliest and latest insertion as min and max clock tree path arcs, which the timer adds only when asked for internal latency (``report_clock_latency -include_internal_latency``). The insertion and the clock-to-output and combinational arcs are nominal, while the setup and hold arcs already carry the block's 5% derates. The top's cell derates (early 0.95, late 1.05) must therefore apply to the instance, and the insertion must be derated by hand wherever a budget counts from it. At the top the budgets are set on the instance's clock pin. The late budgets (input max, output min) are moved by the latest derated insertion of their clock, and the early ones (input min, output max) by its earliest.

In func the models do not hold the bounds on the scan and reset ports (the model writer leaves out every exception with ``-to``, among others). The top must add them, after moving the zero budgets of these ports like the others. The block counts these bounds without the insertion of the register behind the port, which the model's arcs contain and do not name, so each bound is moved by the most or the least insertion that an arc can hold. An input bound loses ``$capture``, the latest nominal insertion of either clock derated by 0.95, which is the most that a setup arc takes off. An output bound gains ``$launch``, the earliest nominal insertion of either clock derated by 1.05, which is the least that a clock-to-output arc adds, and takes back its budget's move by ``$earliest``, the earliest derated insertion of clk::

   set_max_delay [expr {1176 - $capture}] -ignore_clock_latency -from [get_ports {scan_in* rst_n presetn}]
   set_max_delay [expr {1176 - $earliest + $launch}] -ignore_clock_latency -to [get_ports scan_out*]
   set_false_path -hold -to [get_ports scan_out*]

=======  ========================  =======================  =========================  ===========  ===========
corner   ``$capture``              ``$launch``              ``$earliest``              input bound  output bound
=======  ========================  =======================  =========================  ===========  ===========
SS       272.1 ps                  244.0 ps                 220.8 ps                   903.9 ps     1199.2 ps
FF       169.9 ps                  145.2 ps                 131.4 ps                   1006.1 ps    1189.8 ps
=======  ========================  =======================  =========================  ===========  ===========

Timed so, the port slacks at the top should read at most 2 ps more than the block's own sign-off and at most the derated insertion range (latest late less earliest early) less, which is what ``make check-views`` holds them to. The bounds above cannot read more slack at the top than at the block, whichever register is behind the port. An input bound can read less by the insertion range plus the spread between ``$capture`` and the earliest derated insertion (131.3 ps at SS and 94.9 ps at FF), and an output bound by the insertion range. The scan ports have real budgets only in shift, where they are timed against the shift models like every other port.

``make check-views`` timed each view of the final layout at a top with one instance and compared every port slack with the block's own (logs in build/flow/reports/views). All six checks passed and the abstract matched the routed block. No port read more slack at the top than at the block in any view. The bounds above read 21.9 ps (``presetn``) to 79.1 ps (``rst_n``) less at SS, and 16.7 to 59.2 ps less at FF. On a trial layout with narrower M6 straps, where a bound fitted to one layout had read ``scan_in[2]`` 5.1 ps optimistic, they read 17.9 to 66.9 ps less (record Hand-off views).

=====  ======  ======  ===============  =================================  ============================  ===========  =======
mode   corner  slacks  optimism, worst  pessimism, worst                   bounds, pessimism             limit        verdict
=====  ======  ======  ===============  =================================  ============================  ===========  =======
func   ss      1758    0.0 ps           60.6 ps (``l2_wb_last`` hold)      21.9 to 79.1 ps of 131.3 ps   2 / 80.0 ps  PASS
func   ff      1758    0.0 ps           54.9 ps (``l2_wb_last`` hold)      16.7 to 59.2 ps of 94.9 ps    2 / 56.4 ps  PASS
shift  ss      1776    0.0 ps           45.8 ps (``scan_out[7]`` hold)     none                          2 / 80.0 ps  PASS
shift  ff      1776    0.0 ps           47.1 ps (``l2_req_valid`` hold)    none                          2 / 56.4 ps  PASS
bist   ss      1758    0.0 ps           60.6 ps (``l2_wb_last`` hold)      21.9 to 79.1 ps of 131.3 ps   2 / 80.0 ps  PASS
bist   ff      1758    0.0 ps           54.9 ps (``l2_wb_last`` hold)      16.7 to 59.2 ps of 94.9 ps    2 / 56.4 ps  PASS
=====  ======  ======  ===============  =================================  ============================  ===========  =======

Obligations of the neighbours
-----------------------------

The core must accept that ``core_req_ready`` can fall for many cycles (during a flush, a retirement wait, BIST or after a reset), and may hold ``core_resp_ready`` low for any time. The L2 must keep the rules for the L2 in the interface chapter. It sends no snoop for a line with an unfinished fill, accepts writebacks whatever else is pending, sends fill beats in consecutive cycles, and sends fills only for reads it has accepted.

Resets
------

Both resets are active low and act synchronously, because ASAP7's scan flops have no asynchronous reset. Each passes a two-flop synchronizer in its own domain and is handed to the other domain, so both clocks must run for a reset to take effect and to end.

===========  ======  ======================  =================================  ====================================
port         domain  minimum width           in func and bist                   with ``test_mode`` at 1
===========  ======  ======================  =================================  ====================================
``rst_n``    clk     2 clk cycles (2.35 ns)  two-flop synchronizer, then reset  synchronizer bypassed, acts directly
``presetn``  pclk    2 pclk cycles (20 ns)   two-flop synchronizer, then reset  synchronizer bypassed, acts directly
===========  ======  ======================  =================================  ====================================

No order is required between the two. Each reset is latched in its own domain and passed to the other, which holds its end of every crossing until it acknowledges, so both ends of every crossing reset together even when a pulse is too short for the other clock. With ``test_mode`` at 1 this handshake is bypassed as well, and each domain follows its own reset alone.

The chip must reset the core's load-store pipeline and the L2 interface with ``rst_n``, because a clk-domain reset empties the cache and frees every miss entry. The cache's outputs are quiet (no valid, and ``core_req_ready``, ``l2_fill_ready`` and ``l2_snp_ready`` at 0) from the fourth clk edge after ``rst_n`` falls. After either reset ends, the configuration is sent to the clk domain again, and ``core_req_ready`` and ``l2_fill_ready`` rise only once it has been applied (``STATUS.synced``). ``l2_snp_ready`` rises as soon as the clk domain leaves reset, since snoops need no configuration. What each reset clears is given in the interface chapter (Resets).

Scan
----

Full scan uses eight chains. Flops are swapped for scan flops after the floorplan and stitched by location after global placement, pclk flops first, and each chain is reordered along the clock leaves once the clock tree is built. A lockup latch (``DLLx1_ASAP7_75t_R``) joins the pclk flops of a chain to the clk flops after them. The clock gates take ``scan_en`` on their test enable, so every gate is open in shift.

=====  =====  =============  ============  ==============================
chain  flops  lockup latch   domains       data at ``scan_out``
=====  =====  =============  ============  ==============================
0      928    1              pclk, clk     as shifted in
1      928    1              pclk, clk     as shifted in
2      929    1              pclk, clk     inverted
3      928    0              clk           as shifted in
4      928    0              clk           as shifted in
5      929    0              clk           inverted
6      928    0              clk           as shifted in
7      929    0              clk           inverted
=====  =====  =============  ============  ==============================

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths are those of the chain report of the final layout (7,427 flops in all, 928 to 929 a chain), and the polarities those that the scan shift simulation measured on the final netlist, where all eight chains passed.

ASAP7's scan flop (SDFH) gives only an inverted output, so every chain inverts the shifted data at each flop. A chain of even length passes data unchanged, and one of odd length inverts it. The scan shift simulation (``make scan-sim``) traces each chain in the netlist, checks its length and polarity, and shifts zeros, ones and a random pattern through it.

In shift the pins are held as below.

=================  ===================================================
pin                value in shift
=================  ===================================================
``test_mode``      1 (bypasses both reset synchronizers)
``scan_en``        1 (selects the scan input and opens every clock gate)
``clk``, ``pclk``  10 ns (100 MHz), in phase
``scan_in[7:0]``   input delay 0 to 2 ns on clk
``scan_out[7:0]``  output delay 0 to 2 ns on clk
``rst_n``          input delay 0 to 2 ns on clk, past its synchronizer
``presetn``        input delay 0 to 2 ns on pclk, past its synchronizer
=================  ===================================================

``test_mode`` and ``scan_en`` must be 0 in functional operation. Capture through the scan flops was not simulated.

Memory BIST
-----------

Memory BIST runs March C- on all twelve macros at clk speed through the array port and is started and read over APB. The run takes about 6,500 clk cycles (about 7.6 us at 850 MHz). While it runs, ``core_req_ready`` and ``l2_fill_ready`` are 0 and snoops are answered with hit 0. Every line is invalid when it ends.

====  ===================  ==========  ======  ===============================================================================================================
step  register             address     access  action
====  ===================  ==========  ======  ===============================================================================================================
1     ``THREAD_EN``        0x004       write   0, which disables every thread
2     ``STATUS``           0x00C       poll    until ``synced`` (bit 0) is 1
3     ``FLUSH``            0x014       write   any value, which starts a flush
4     ``STATUS``           0x00C       poll    until ``flushed`` (bit 4) is 1
5     ``BIST_START``       0x050       write   any value, which starts BIST and clears its results
6     ``BIST_STATUS``      0x054       poll    until ``done`` (bit 1) is 1, or poll ``COMMAND_DONE`` (0x018) until bit 0 is 1
7     ``BIST_STATUS``      0x054       read    ``pass`` (bit 2) and the fail flags of macros 11 to 0 (bits 27:16)
8     ``BIST_ADDR0..11``   0x060 + 4m  read    fail of macro m (bit 8) and its first failing address (bits 7:0)
9     ``BIST_FIRST_FAIL``  0x058       read    from release 1.1, where ``ID`` reads 0x44435532: macro, bit, element and expected value of the first miscompare
10    ``THREAD_EN``        0x004       write   the threads to run again, which start on an empty cache
====  ===================  ==========  ======  ===============================================================================================================

``BIST_START`` answers ``apb_pslverr`` and starts nothing unless every thread is disabled, ``STATUS.flushed`` is 1 and no command is busy. Software must wait for ``BIST_STATUS.done`` or ``COMMAND_DONE``, not for ``BIST_STATUS.busy`` to fall. The results are captured into pclk flops only after the clk domain's done has been seen in two pclk cycles, so busy falls up to about two pclk cycles before done rises, and results read in that gap are the cleared ones. Macros 0 to 7 are the data macros (way ``w``, half ``b`` as ``2w+b``) and 8 to 11 the tag macros of ways 0 to 3.

``make bist-final`` reruns the bench's BIST case (``+test=bist``) on the final netlist of release 1.0 in the simulator, and ``make eco-bist-final`` runs it on the netlist of release 1.1 with a cell stuck in a data macro and one in a tag macro, and again with three coupled cells that March C- first catches in elements 3, 4 and 5, checking the record that ``BIST_FIRST_FAIL`` gives for each.

Power
-----

The power virus is the bench's ``workload`` run (``+test=workload``, 20.0 us simulated). Sign-off run closure-route gives the power below at TT in func, with clk at 1.176 ns and pclk at 10 ns. Every figure is an estimate, because the SRAM models are typical only.

===================  ==========  =======================================================================
part                 power (mW)  counted from
===================  ==========  =======================================================================
SRAM macros          59.75       29.35 from the macros' Liberty models and 30.40 from the locked figures
sequential cells     4.50        Liberty, with the workload's activity
combinational cells  3.22        Liberty, with the workload's activity
clock network        2.33        Liberty, with the workload's activity
total                69.80
===================  ==========  =======================================================================

By kind, the same run gives 33.43 mW internal, 4.41 mW switching and 1.56 mW leakage power, which leave out the locked macro figures. The activity comes from a simulation without cell delays, so glitch power is not counted.

The macro power is counted twice. Sign-off adds its locked 3.2 mW for each data macro and 1.2 mW for each tag macro to the power that the macros' Liberty models already give, while the specification counts only the 30.4 mW of the locked figures. Counted once, the block would take about 39.4 mW (Liberty alone) or 40.5 mW (locked figures alone). The total above, 2.23 W for 32 instances, and every drop figure of this chapter are therefore upper bounds.

Share of the drop budget
------------------------

The static drops of the chip's levels add, so the block takes a share of the chip's drop budget. The block is held to 3% of the 0.7 V supply per rail at 1.25 times its virus power, which is 2.4% at the virus power because the static drop is linear in current, and to 2% at 1.25 times its virus power across every clock buffer and clock gate, which is the VDD drop plus the VSS rise at the cell. Its share is the drop that it measures itself, from the bumps of Supply bumps to its worst point, given below at the virus power and scaled to 1.25 times.

=======================  ==================  =============  ===================  ====================================
point                    at the virus power  at 1.25 times  limit at 1.25 times  worst point
=======================  ==================  =============  ===================  ====================================
``VDD``                  1.42% (9.9 mV)      1.77%          3%                   tag macro of way 1, (246.8, 35.5) um
``VSS``                  1.72% (12.0 mV)     2.15%          3%                   tag macro of way 1, (246.8, 35.1) um
clock buffers and gates  1.68% (11.8 mV)     2.10%          2%                   ``clkbuf_macro7193``, over the limit
=======================  ==================  =============  ===================  ====================================

The rail figures are those of sign-off run closure-route (static, with ideal supplies at the bump points), and the clock cell figures those of the project's clock cell drop check (``make check-clock-ir``) over 365 clock cells, on the voltages of sign-off's power and IR checks on the same layout (run clock-sum). The miss is listed in ``signoff/pending``, and the repaired base meets the limit. The chip's package, bumps and own grid must fit into the rest of the chip's budget. Because the macro power is counted twice (Power), these shares are upper bounds and estimates.

Hand-off views and abstract
---------------------------

``make views`` writes the views below from the routed layout, and ``make check-views`` reads them back at an empty top.

=====================  ======================================================================
view                   content
=====================  ======================================================================
``dcu_func_ss.lib``    timing model of func at ss, also used for bist
``dcu_func_ff.lib``    timing model of func at ff, also used for bist
``dcu_shift_ss.lib``   timing model of shift at ss
``dcu_shift_ff.lib``   timing model of shift at ff
``dcu_func.sdc``       func constraints as the timer reads them, both corners
``dcu_shift.sdc``      shift constraints, likewise
``dcu_bist.sdc``       bist constraints, likewise
``dcu.lef``            abstract (below)
``dcu_ss.spef``        parasitics of the route stage's extraction
``dcu_ff.spef``        the same extraction, because the kit has one set of rules
``dcu.v``              routed netlist without supply connections
``dcu_power.v``        routed netlist with VDD and VSS on every cell
``dcu.gds``            layout with filler cells
=====================  ======================================================================

================  ================================================================================
abstract item     content
================  ================================================================================
size              372.816 x 96.390 um, class BLOCK, origin at (0, 0)
signal pins       907, M4 on the west edge, M5 on the north and south edges, as in the pin list
``VDD``           18 straps on M8 and 73 on M9
``VSS``           18 straps on M8 and 74 on M9
obstructions      M1 to M7 (and the threshold-voltage layers) over the whole outline
open to the top   M8, M9 and Pad, outside the supply straps
================  ================================================================================

The top joins its supply to the M9 straps through the bumps of the table in Supply bumps.

Runs behind the figures
-----------------------

==========================  ===========================================================================  ======================================
name                        what ran                                                                     outcome
==========================  ===========================================================================  ======================================
closure-route               full sign-off of the final layout of commit d6d8016, with ``--record``       SIGNOFF PASS, 28 checks
views of the final layout   ``make views`` and ``make check-views`` on that layout                        all six timing views and the abstract
final checks                skew, cells, clock-cell drop, scan shift, BIST, equivalence, floorplan        all passed
narrow-final                full sign-off of the derivative's layout (commit f956946) at 29336b8, with   SIGNOFF PASS, 29 checks
                            ``--record``, and its views and own checks
==========================  ===========================================================================  ======================================

1 GHz grade
-----------

The 1 GHz grade (``signoff/dcu_fast.toml``, built by ``make GRADE=fast``) takes the place of release 1.0 on a chip whose clk runs at 1,000 ps. It is built from the RTL of release 1.0, so it has the function and ``ID`` of 1.0 and no ``BIST_FIRST_FAIL``, which only release 1.1 adds. Its outline, pins, pin order and M8 and M9 straps equal those of 1.0, which its sign-off holds against 1.0's final DEF, so the pin list, the supply bumps and the abstract's supply pins above serve both. Only the figures below differ. They come from sign-off run grade-final and from the views of that layout, and every figure that rests on the macros is an estimate.

===============================  ===================================================================
item                             1 GHz grade
===============================  ===================================================================
clk                              1.000 ns, 35 ps / 8 ps uncertainty, 10 ns in shift
port budgets                     as 1.0 in picoseconds: core in 645 ps, out 590 ps with 80 ps of
                                 hold, L2 470 ps each way, APB 4 ns
bounds on scan and reset ports   1,000 ps in func and bist
clk insertion, derated           220.1 to 286.4 ps at SS, 131.9 to 180.5 ps at FF
pclk insertion, derated          246.7 to 295.1 ps at SS, 138.2 to 165.8 ps at FF
handshake inputs                 20.9 ps (``core_req_valid``) and 16.6 ps (``core_resp_ready``) at SS,
                                 clock-gate enables 38.3 and 26.5 ps (``make grade-plan``)
power at the workload            81.9 mW, with the macro figures scaled to 3.77 and 1.42 mW
``VDD`` drop                     1.66% at the virus power, 2.08% at 1.25 times (limit 3%)
``VSS`` drop                     2.01% at the virus power, 2.51% at 1.25 times (limit 3%)
clock buffers and gates          2.84% at 1.25 times (limit 2%), ``clkbuf_4_7__f_clk``, over the limit (run clock-sum)
===============================  ===================================================================

The bounds on the scan and reset ports at the top (Budgets and views by mode) take 1000 in place of 1176 for the grade. The clock-gate enables behind ``core_req_valid`` and ``core_resp_ready`` are checked at the gates' clock pins, which the tree reaches about 146 ps before the reference register at SS, so these inputs leave less inside the block than the data inputs. The scan chains keep their count, lengths within 5% and lockup latches, but are stitched anew from the grade's placement, so test patterns must be generated for the grade and those of 1.0 do not apply.

The grade's timing models, constraints and netlists are written by ``make GRADE=fast views`` into ``build/fast/views`` under the same names as those of 1.0, and ``make GRADE=fast check-views`` reads them back at a top as for 1.0. The grade draws 1.17 times the power of 1.0 at the workload, so the chip's drop budget must allow the larger share above.

Narrow derivative
-----------------

The narrow derivative (``signoff/dcu_narrow.toml``, built by ``make GRADE=narrow``) is release 1.0's netlist laid out in the 2:1 outline of a chip whose core has a narrower load-store unit. It has the function, ``ID``, registers, modes, clocks and port budgets of release 1.0, and only the physical figures below differ. Each pin keeps its edge and its order along the edge from 1.0, at new offsets, which sign-off holds against 1.0's final DEF, so the chip's wiring meets the groups in the same sequence. The figures come from sign-off run narrow-final and from the views of that layout, and every figure that rests on the macros is an estimate.

===============================  ===================================================================
item                             narrow derivative
===============================  ===================================================================
outline                          268.326 x 133.920 um, origin at the south-west corner
core                             264.006 x 129.600 um, 2.16 um in from every edge
core pins                        419 along the north edge, 0.30 to 268.00 um, M5 and M7 in turn,
                                 about 0.64 um apart, at least 1.248 um on one layer
L2 pins                          385 along the south edge, 115.55 to 152.60 um, M5 and M7 in turn,
                                 about 0.096 um apart, at least 0.192 um on one layer
west pins                        103 on M4, 88.76 to 131.53 um, 0.384 um apart; clk at 125.676 um,
                                 pclk at 122.748 um
pin list                         ``doc/pins_narrow.csv``, written by ``make GRADE=narrow pin-table``
supply                           M8 and M9 straps as 1.0, 1.4 um wide, VSS from 4.66 um and VDD from
                                 7.16 um, every 5 um on each rail, inside the core
port budgets                     as 1.0: core in 645 ps, out 590 ps with 80 ps of hold, L2 470 ps
                                 each way, APB 4 ns
clk insertion, derated           220.8 to 294.0 ps at SS, 132.5 to 182.6 ps at FF
pclk insertion, derated          242.1 to 287.0 ps at SS, 135.3 to 160.5 ps at FF
clk skew over all sinks          33.0 ps at SS and 28.4 ps at FF over 7,067 sinks (limit 80 ps)
power at the workload            69.64 mW (the macros counted as in 1.0)
``VDD`` drop                     1.26% at the virus power, 1.57% at 1.25 times (limit 3%)
``VSS`` drop                     1.26% at the virus power, 1.58% at 1.25 times (limit 3%)
clock buffers and gates          2.05% at 1.25 times (limit 2%), ``clkbuf_leaf_0_clk``, over the limit (run clock-sum)
===============================  ===================================================================

The block assumes the bumps below, three staggered rows at the package's 50 um pitch with the nets alternating along each row. Because the nets repeat every 100 um along a row and the block is 268.326 um wide, instances placed side by side must stand 300 um apart (or any multiple of 100 um of at least 268.326 um) for each to meet the bumps where this table puts them, and the chip must then check the drop at its own placement. Each pad feeds the M9 straps of its net within 7 um of its centre.

====  ======  ========================  =========  =====
row   y (um)  bump x (um)               first net  bumps
====  ======  ========================  =========  =====
1     16.96   9.66 to 259.66 every 50   VSS        6
2     66.96   34.66 to 234.66 every 50  VDD        5
3     116.96  9.66 to 259.66 every 50   VSS        6
====  ======  ========================  =========  =====

The derivative's scan chains keep the count, the lengths within 5% (918 to 939 flops) and the lockup latches, but are stitched from its own placement, so test patterns must be generated for it. Its timing models, constraints, netlists, SPEF, LEF and GDS are written by ``make GRADE=narrow views`` into ``build/narrow/views`` under the names of 1.0's, and ``make GRADE=narrow check-views`` reads them back at a top.

Spare-cell base
---------------

The spare-cell base (``signoff/dcu_spare.toml``, built by ``make GRADE=spare``) has the function, ``ID`` (0x44435532), registers, modes, clocks and port budgets of release 1.1, laid out afresh in 1.0's outline with spare cells for metal-only fixes. The outline, the pins (shapes, layers, edges, offsets and order), the macro places, the M8 and M9 straps and the bumps are 1.0's, which sign-off holds against 1.0's final DEF, so the chip takes the base in place of 1.0 or 1.1 with no change to its wiring, and ``make GRADE=spare spare-pin-table`` finds its pin list equal to ``doc/pins.csv``. The figures below differ from 1.0's and come from sign-off run spare-final and the views of that layout. Every figure that rests on the macros is an estimate.

===============================  ===================================================================
item                             spare-cell base
===============================  ===================================================================
outline, pins, supply, bumps     as 1.0 (Outline and pins, Supply bumps)
port budgets                     as 1.0: core in 645 ps, out 590 ps with 80 ps of hold, L2 470 ps
                                 each way, APB 4 ns
clk insertion, derated           232.0 to 300.7 ps at SS, 135.5 to 194.8 ps at FF
pclk insertion, derated          270.0 to 324.6 ps at SS, 147.8 to 180.4 ps at FF
clk skew over all sinks          33.2 ps at SS and 36.2 ps at FF over 7,368 sinks, 182 spare flops among them
                                 (limit 80 ps)
power at the workload            70.68 mW (the macros counted as in 1.0)
``VDD`` drop                     1.42% at the virus power, 1.77% at 1.25 times (limit 3%)
``VSS`` drop                     1.71% at the virus power, 2.14% at 1.25 times (limit 3%)
clock buffers and gates          2.23% at 1.25 times (limit 2%), ``clkbuf_leaf_98_clk``, over the limit (run clock-sum)
spare cells                      91 groups of 13 cells (1,183 cells, 157.9 um2), placed and fixed
                                 before the logic, every input tied low and every output open
===============================  ===================================================================

The base's scan chains are stitched from its own placement and hold the 182 spare flops. Each of the eight chains has 968 flops, chains 0 to 2 have one lockup latch each, and since every length is even all eight pass data unchanged, where 1.0's chains 2, 5 and 7 invert it. The test patterns of 1.0 and 1.1 therefore do not apply, and patterns must be generated for the base. Its timing models, constraints, netlists, SPEF, LEF and GDS are written by ``make GRADE=spare views`` into ``build/spare/views`` under the names of 1.0's, and ``make GRADE=spare check-views`` reads them back at a top.

A metal-only fix on the base uses the spare groups within about 20 um of the cells it changes (up to 38 um inside x 110 to 160 um and 24 um inside x 225 to 260 um, below y = 30 um), and changes only M1 to M7 and their vias. The specification (Spare-cell base) gives what such a fix can and cannot do.

In the base, the nets between the ports and their buffers are dont_touch from placement on, so no repair can put a load beside a port buffer. The layouts of 1.0, 1.1, the 1 GHz grade and the narrow derivative keep the flow as it was released, and there nothing stops a repair from doing so. In each of them sign-off's electrical check found the port nets clean, but a chip that re-runs their flow must check the ports' loads again.

Repaired base
-------------

The repaired base (``signoff/dcu_repair.toml``, built by ``make GRADE=repair``) is the spare-cell base's function with the port repair of release 1.5, laid out afresh. The outline, the pins, the macro places, the M8 and M9 straps, the bumps, ``ID``, the registers, the modes, the clocks and the port budgets are those of the spare-cell base, so the chip takes it in place of 1.0, 1.1 or the base with no change to its wiring. Sign-off freezes ports, pins, pin order, outline, V8 and M9 against 1.0's final DEF, and ``make GRADE=repair check-straps`` finds every M8 and M9 wire equal to 1.0's. The M7 straps stand every 2.7 um, so M7 is open to the top's view only as the abstract gives it. The figures below come from sign-off run repair-final and the views of that layout. Every figure that rests on the macros is an estimate.

The L2 sees three changes at its port. After either reset ``l2_fill_ready`` stays 0 until the resent configuration has been applied, as ``core_req_ready`` does. A fill first presented before its entry's read was accepted on ``l2_req`` is dropped and logged with code 9, so an L2 must present a fill left from before a clk reset before it accepts a new read with that ID, or not at all (interface, rule 4). ``l2_snp_ready`` stays 0 from the cycle a snoop answer is loaded until the L2 takes it.

===============================  ===================================================================
item                             repaired base
===============================  ===================================================================
outline, pins, supply, bumps     as 1.0 (Outline and pins, Supply bumps); M7 straps every 2.7 um
port budgets                     as 1.0
clk insertion, nominal           225.0 to 293.4 ps at SS, 134.0 to 186.1 ps at FF after the pin
pclk insertion, nominal          246.4 to 291.7 ps at SS, 137.3 to 161.6 ps at FF after the pin
clk skew over all sinks          34.7 ps at SS and 32.0 ps at FF over 7,374 sinks (limit 80 ps)
power at the workload            70.71 mW (the macros counted as in 1.0)
``VDD`` drop                     1.17% at the virus power, 1.46% at 1.25 times (limit 3%)
``VSS`` drop                     1.53% at the virus power, 1.91% at 1.25 times (limit 3%)
clock buffers and gates          1.94% at 1.25 times for both rails (limit 2%), ``clkbuf_5_12__f_clk``
spare cells                      as the spare-cell base, 91 groups
scan chains                      968 to 969 flops, chains 0 to 2 with one lockup latch each
===============================  ===================================================================

The chains are stitched from the repaired base's own placement. Chains 1, 2, 3, 5, 6 and 7 hold 969 flops and so pass data inverted, chains 0 and 4 hold 968 and pass it unchanged, and the test patterns of every earlier layout do not apply. The views are written by ``make GRADE=repair views`` into ``build/repair/views`` under the names of 1.0's, and ``make GRADE=repair check-views`` reads them back at a top. A metal-only fix uses the spare groups as on the spare-cell base, with the keep-out reaches of this placement (36.59 and 22.30 um, inside the limits of 38 and 24 um).

Not checked
-----------

- Antennas. The kit has no antenna rules, so sign-off ran no antenna check.
- DRC outside sign-off's sample. In run closure-route the deck ran on 76 of the die's 380 windows, with the macros taken as their LEF pins, and the markers of the rules that stock blocks break too are not judged.
- LVS in full. ASAP7 has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
- SRAM timing and power. The macros' views are typical only, so every path through a macro, the power and every drop figure of this chapter are estimates.
- Via resistance in the SPEF views. They are the route stage's extraction, and the technology LEF gives no via resistance. Sign-off's own extraction assigns it.
- The bounds on the scan and reset ports at the top rely on the block's reference register, with the clock port's driver, seeing no more insertion than the model's latest. The port slacks confirm it on the final and a trial layout, but it is not checked on its own (Budgets and views by mode).
- Cross-clock paths between the top and the block in shift, and hold at the top on the insertion of pclk's delayed tree, beyond the port slacks.
- Routing over the abstract. Nothing was routed over it at a top, and no supply was joined to its pins.
- Scan capture. Only shifting was simulated, and the equivalence proof compares the netlists with ``scan_en`` at 0, leaving ``scan_out`` out.
- The package and the chip's own grid. The drop figures start at the bumps of Supply bumps.
