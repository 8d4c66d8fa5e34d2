Melun-DCU specification
=======================

Melun-DCU is the level-one data cache of one core of a capability-tagged multithreaded server processor. It holds 32 KB in four ways of 128 sets with 64-byte lines, is virtually indexed and virtually tagged, and checks every access against the bounds and permissions of the capability that makes it. Four hardware threads share one global virtual address space. Each line carries an 8-bit address-space ID, so a line of a retired space never hits for a new one. This is the homonym case of "A High-Performance and Energy-Efficient Virtually Tagged Stack Cache Architecture for Multi-Core Environments" (sections III-A and III-D), whose address-space tag and flush on a change of space are used here. There is one cache per core and 32 on the chip.

The block is implemented flat in ASAP7 at 850 MHz as one level named ``dcu``. Its ports, registers and the outcomes of colliding requests are given in the interface chapter, and the protocol models in the chapter on protocol models.

Organization
------------

=====================  ====================================================================
item                   value
=====================  ====================================================================
capacity               32 KB, 4 ways, 128 sets, 64-byte lines, write-back
tags                   35-bit virtual tag, 8-bit address-space ID, valid, 8 capability tag bits, 7 SECDED check bits
tag array              four ``fakeram7_128x64`` macros, one per way, addressed by set
data array             eight ``fakeram_256x128`` macros, two per way, addressed by set and address bit 4
line state             MESI (2 bits, M is dirty) per way and 3-bit pseudo-LRU per set, in flops
miss entries           ``MISS_ENTRIES`` = 4 (2 to 6 accepted), address only
replay queue           ``MISS_ENTRIES + 4`` = 8 slots with store data
response queue         8 slots, reserved at acceptance
writeback buffer       one 64-byte line
=====================  ====================================================================

Data macro ``2w+b`` holds way ``w``, and address bit 5 selects ``b``. A load reads the four data macros of one half and the tag macros of all four ways. The spare five bits of a tag entry are written as zero. The design uses a macro's read data only in the cycle after a read, because the macros give nothing useful otherwise.

The macros are the kit's ``fakeram`` views with the project's own behavioural models (``models/``), because the kit's 128x64 model is an empty stub and its 256x128 model ORs writes into the old contents. Every macro, clock gate and synchronizer sits behind a wrapper module.

Pipeline
--------

=====  =====  =======================================================================================================
stage  cycle  work
=====  =====  =======================================================================================================
R      0      request registered at the north edge
A      1      13-bit index add drives every macro address, 64-bit add, canonical check and bounds compare start
T      2      tag and data read, four tag compares and ECC syndromes, MESI read, 128-bit way select, bounds result
M      3      word and byte select, capability tag bit, store merge and bypass, fault priority, response queue write
W      4      store writes data and tag macros, response valid at the port
=====  =====  =======================================================================================================

A load hit returns four cycles after acceptance, within the requirement of five. All four tag compares complete inside the macro read cycle T.

The array port is single and carries one read or one write per cycle. A store reads in T and writes the merged 128-bit chunk and its updated tag entry in W, so it takes two slots, and one store is accepted every two cycles while loads fill the other slots. A request whose T falls between an older store's T and W reads stale contents. M therefore takes the tag entry from the youngest such store on the same set and way, and the chunk from the youngest such store on the same set, way and chunk. Loads and stores bypass alike, because a store writes its whole chunk and tag entry back (the macros have no write mask). Data and tag bit always come from the same source, so no load sees new data with an old tag bit or the reverse.

A slot is a macro clock edge. A read's slot is the edge that ends A, so the read data is at the macro outputs in T. A store's write slot is the edge that ends M, and its merged chunk and tag entry are driven onto the macro pins from M. The W register then holds what was written. Read and write are two slots apart, so at most one younger request falls in a store's window, and the W register is the only bypass source.

One arbiter ahead of T grants the array port. Its order, highest first:

1. a store in M, which owns its write slot whether or not it writes,
2. memory BIST, which holds the port alone while it runs,
3. a fill beat (beats 0 to 3 are each written in the slot after their acceptance),
4. the correction write of a single-bit tag error,
5. a slot of the sequencer, which runs one snoop, victim or walker sequence at a time,
6. the head of the replay queue, which goes straight to T without passing A,
7. the new request in A.

A request in A that loses the slot is held, and T, M and W never stall. Correction and sequencer slots are granted only with no store in T. The sequencer picks its next sequence in the order snoop, victim, walker, and never interrupts or interleaves a sequence. From the selection of a sequence on a set until it ends, no store to that set is granted a slot, and a victim's MESI state is read only with no store in T or M. This holds for clean victims too, whose change to I is ordered like a slot.

No store is granted while a fill waits or runs. ``l2_fill_ready`` rises only after ``l2_fill_valid`` is seen, in a cycle with no store granted, no other fill, no BIST and room in the fault log for a dropped fill, and then stays high for the three remaining beats. Faulting requests still take their read slot, and faulting stores still own their write slot.

Line invalidation changes only the MESI flops. A way hits when its MESI state is not I, its entry's valid bit is 1, and its tag and address-space ID match. Tag ECC errors count only on ways whose MESI state is valid, because entries of invalid ways may never have been written since reset or BIST. One uncorrectable way is handled per access, and each replay handles the next. A correction writes a copy decoded from an earlier read, so it is dropped, and the request simply replays, when any entry of that set was written since the read.

Misses, fills and writebacks
----------------------------

A miss allocates a miss entry holding the line address, address-space ID, chosen way and requested state. The request waits in the replay queue with its store data, and so does a request whose line already has an entry or whose thread already has a request waiting, so each thread's requests stay in order. Every accepted request reserves a replay slot until it leaves M, so a request is never stranded, and ``core_req_ready`` falls when no replay slot or response-queue slot is free.

A load miss sends read shared. A store miss, or a store to a line in S, sends read unique. An upgrade keeps the way that holds the line and passes through the victim step, so the line goes to I before read unique is sent and loads of it miss until the fill. Otherwise the victim is the lowest invalid way that no entry holds, else the pseudo-LRU way if no entry holds it, else the lowest way that no entry holds, and a miss waits while every way of its set is held. A fill first presented before its entry's read was accepted on ``l2_req`` is dropped like a fill for a free entry. A fill with an error writes its first three beats into the way, which is already invalid, and installs nothing. Before the first fill beat the victim's state is set to I, clean or dirty. A dirty victim is first read into the writeback buffer, four chunks in four slots. A fill writes its four beats straight into the two data macros of the way in four consecutive slots, and the tag entry is written valid with the last beat. The waiting requests then replay in order.

A miss to a line in the writeback buffer waits until the buffer's last beat is accepted.

Snoops, retirement and flush
----------------------------

A snoop invalidates a line by virtual line address and address-space ID. A hit in M reads the line into the writeback buffer, then answers dirty, and the data follows on the writeback channel. Writeback bursts follow the order of accepted writeback requests and dirty snoop responses. A snoop to a line whose writeback request is queued is answered only after that request is accepted.

Only one snoop is handled at a time, and ``l2_snp_ready`` stays low from a snoop's acceptance until its response is loaded. A waiting writeback request goes ahead of reads on ``l2_req``.

A retirement command names an address space that no enabled thread uses. The walker starts once no request, miss entry, replay slot or pending fill belongs to that space, then reads every set, writes back its dirty lines and invalidates all of its lines. A flush does the same for every space. Both hold ``core_req_ready`` low until the walk can start, so the wait is bounded. A retirement waits until no request of its space is in the pipeline, replay queue or miss entries, and a flush until all are empty. After set 127 the command completes when the writeback buffer is empty. BIST starts only when nothing is in flight, and every line goes to I when it ends.

Tag ECC
-------

A single-bit error on a valid way aborts the access, the corrected entry is written back and the access replays. A double-bit error invalidates the way whatever its state, logs the set, the way and whether dirty data was lost, and the access replays once. An APB injection mask flips chosen check bits on the next tag write so that the testbench can reach this path.

Clocks, resets and modes
------------------------

=====  ========  =====================================  ============================
clock  port      period                                  uncertainty setup / hold
=====  ========  =====================================  ============================
clk    ``clk``   1.176 ns (850 MHz), 10 ns in shift      35 ps / 8 ps
pclk   ``pclk``  10 ns, asynchronous to clk              300 ps / 8 ps
=====  ========  =====================================  ============================

The sign-off modes are ``func``, ``shift`` and ``bist``. In ``shift`` the tester drives ``clk`` and ``pclk`` in phase at 100 MHz and ``scan_en`` and ``test_mode`` are 1. In ``bist`` the clocks run as in ``func`` and the memory BIST drives the macro pins at speed through the array port.

The clock tree of clk also clocks the macros, each from the leaf buffer nearest its clock pin through a buffer of its own beside the macro. Because every path between the two domains is timed in ``shift``, the pclk tree is delayed at its root by a chain of buffers until its mean insertion delay is within 10 ps of that of clk (six buffers, 290 to 294 ps against 268 to 292 ps at the slow corner). The layout is repaired on the functional constraints with ``scan_en`` free, so that the scan paths get their hold repaired and ``scan_en`` gets a buffer tree of its own.

All logic is reset synchronously, because ASAP7's scan flops have no asynchronous reset. ``rst_n`` and ``presetn`` each pass a two-flop synchronizer that ``test_mode`` bypasses. The reset of the clk domain also resets the core's load-store pipeline and the L2 interface. Every crossing uses a wrapped synchronizer. Configuration and commands cross by a toggle handshake with qualified data, and the fault log and event counters cross Gray-coded. What each reset alone does is given in the interface chapter.

Test
----

Full scan uses eight chains whose lengths differ by at most 5%. Flops are swapped for scan flops after the floorplan and stitched by location after global placement, with one lockup latch where a chain passes from pclk to clk flops. Clock gates are ICG cells behind a wrapper with ``scan_en`` on their test enable.

Release 1.1 adds a first-failure record to the memory BIST, which reports the failing bit, element and expected value of the first miscompare (interface chapter, Memory BIST). The compare stage of 1.0 had 192 ps of setup slack at SS after layout, because the read data comes from macros along the whole strip, and a 128-bit lowest-bit encoder with the way priority behind it takes more than that (an estimate of seven to eight mux levels at about 25 ps each, from the cell delays at SS, not from a run). So the miscompares are encoded in part before the register: each group of 32 bits keeps whether it holds a miscompare and its lowest failing bit, by a tree of halves five levels deep, and these 96 flops are registered beside the per-way miscompare. In the next cycle the lowest failing way picks its lowest failing group, and the record takes that group's bit. A first version registered all 512 miscompares (551 new flops); since the ECO may hang new flops only on the clock tree's existing leaves, and only 73 leaves are driven without a clock gate, they hung eight to a leaf and the clock slew at TT read 82.8 ps against 60 ps. Synthesis of the patched RTL gives 135 new flops and 2,308 gates, and repair on the routed layout adds 693 buffers (run eco-final-2), most of them on the group encoders' paths from the macros and on the nets that fan out to every bit. The change is made as a functional ECO on the routed layout of 1.0, so its cells go into the space the 1.0 placement left free.

Floorplan
---------

The block is a 4:1 strip between the core's load-store pipeline to the north and the L2 interface to the south. The core port pins are on the north edge, the L2 port pins on the south edge, and APB, clocks, resets and test on the west edge.

Utilization counts standard cells and macros over the core. The core follows from the placed cell area with scan flops at 54% and 4:1. The plan's estimate of 7,900 um2 of cells gave about 390 by 98 um. The floorplan sizes the core from the synthesized cell area with scan flops, plus 8% for taps and repair, and the macros: (5,206 x 1.08 + 12,680) / 0.54 = 33,894 um2, which at 4:1 and on the row and track grid is 368.5 by 92.1 um. The placed scan netlist, with port buffers, has 5,729 um2 of cells and taps, which puts it at 54.26%. This leaves a north band of about 8 um over the data macros instead of 13, and the floorplan stops with an error below 6 um.

The RTL is frozen with the outline below, which was set from the placed scan netlist. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

=======================  ==================================
outline                  at RTL freeze
=======================  ==================================
die                      372.816 x 96.390 um (35,935.7 um2)
core                     368.496 x 92.070 um (33,927.4 um2)
aspect ratio             4.002 to 1
utilization, placed      54.26%
core margin              2.16 um on every side
=======================  ==================================

The data macros stand upright (R0 or MY, pins facing a channel) and flush with the south core edge, under the north band for the request fan-out and the response bus. From west to east:

1. a band of about 20 um for APB, synchronizers, BIST control and the clock entry,
2. way 0 as macros 0 and 1 facing one channel of about 22 um, then way 1 as macros 2 and 3 the same way, backs together,
3. the centre, with the four tag macros stacked in one column at its east end (4 um from way 3's macro, R0, pins facing west to the control logic, 0.96 um apart because each macro's last pin lies on its top edge), the request registers and response queue under the core port pins, and the miss entries, writeback buffer and L2 registers above the L2 pins,
4. ways 2 and 3 as mirror images of ways 0 and 1.

Each channel selects its way's half by address bit 5, so four 128-bit buses reach the centre, where the hit selects one. The 128 multiplexers of each way are the cells that load the read data of both of its data macros, and they are held in an exclusive fence, a 6 um strip down the middle of the way's channel, because the placer otherwise draws them into the centre and all eight macro outputs cross to it. Horizontal buses cross the macros on M6, since M1 to M4 are blocked there. Signals route on M1 to M7. The tag column stands at the east end of the centre rather than in its middle, because a column in the middle splits the control logic in two and every net between the halves then crosses it on M6 (62 overflowing gcell edges at global route against 5).

Power
-----

M1 and M2 follow the rows, M5 to M7 carry straps, and an M8 and M9 mesh is fed from VDD and VSS bumps at the package's 50 um pitch. The bumps stand in two staggered rows, at y = 23.06 um from x = 14.66 um and at y = 73.06 um from x = 39.66 um, every 50 um along each row, with VDD and VSS alternating along both rows. Each bump's pad feeds the M9 straps of its net within 7 um of its centre, over about 12 um of their length. The integration notes give every bump position.

=======  ==========  ===========  =================  ==========================================
layer    direction   width (um)   pitch a rail (um)  connects
=======  ==========  ===========  =================  ==========================================
M1, M2   rows        0.018        0.54               cell rails
M5       vertical    0.216        5.4                rails
M5       vertical    0.408        2.688              over the macros, their M4 supply pins
M6       horizontal  0.288        10.8               M5 and M7
M7       vertical    0.544        5.4                M6 and M8
M8       horizontal  1.4          5                  M7 and M9
M9       vertical    1.4          5                  M8 and the bumps
=======  ==========  ===========  =================  ==========================================

M8 and M9 have about 0.4 ohm a square and no strap may be wider than 2 um, so each rail has a 1.4 um strap every 5 um on both layers, with the two rails 2.5 um apart and every bump over several straps of its own net. The static drop must stay within 3% of the supply per rail at 1.25 times the virus power, which is 2.4% at the virus power because the drop is linear in current, and within 2% at 1.25 times (1.6% at the virus power) across every clock buffer and clock gate, which is the VDD drop plus the VSS rise at the cell. The power virus is the testbench's ``workload`` run. It counts 3.2 mW per data macro and 1.2 mW per tag macro, which are estimates.

Static drop
~~~~~~~~~~~

The grid took its final form in three changes after the first routed layout, and one more was tried and taken back. Each grid was judged by the sign-off power and IR checks on a routed layout, and the worst clock buffer or clock gate by the project's own clock-cell check, which then took the worse rail alone and scaled it to 1.25 times the virus power (the last column). Judged as the VDD drop plus the VSS rise, the final layout reads 2.10% at ``clkbuf_macro7193``, over the limit (run clock-sum), and the grid stays as it is so that the released layout rebuilds unchanged. The rail drops below are static, at the workload power, in percent of the 0.7 V supply, and all of them are estimates.

====  ===================================================================  ==============================  ======  ======  ============
step  grid                                                                 run                             VDD     VSS     one rail
====  ===================================================================  ==============================  ======  ======  ============
1     one 1.6 um strap a rail on M8 and on M9 at the 50 um bump pitch,     first-route                     15.46%  31.42%  35.1%
      VDD bumps in the south row and VSS bumps in the north row
2     a 1.6 um strap of each rail every 10 um on M8 and M9, every bump     second-route                    3.97%   5.19%   3.85%
      on a strap of its own net and fed as three points 6 um apart
      along it
3     step 2, with M7 straps every 5.4 um instead of 10.8 um, M5 straps    second-route layout, power and  2.58%   2.89%   not measured
      0.216 um wide over the cells, and 0.408 um every 2.688 um over       IR checks only
      the macros
4     step 3, with a 1.4 um strap of each rail every 5 um on M8 and M9,    third-route                     1.42%   1.72%   1.58%
      and VDD and VSS alternating along both bump rows
5     step 4 with M6 straps of 0.160 um instead of 0.288 um, for routing   closure-trial                   --      --      1.64%
      over the macros (taken back, see the route overflow record)
--    step 4, on the final layout                                          closure-route                   1.42%   1.72%   1.58%
====  ===================================================================  ==============================  ======  ======  ============

The first grid fed each bump's region through a few squares of thin metal, so the drop was nearly even across the block. In steps 1 and 2 every VDD bump stood in the south row and every VSS bump in the north row, which left the tag column far from one rail's bumps or the other's. The tag macros also take their current through the M5 straps over them, which step 3 made wider and, over the macros, twice as dense. Steps 3 and 4 entered the layout flow together. Of run closure-trial only the worse rail's drop was kept, 2.01%. Step 5 returned no routing over the macros at the final settings and cost a sixth of the drop margin, so it was taken back. In every run the worst point of both rails is a tag macro.

Run closure-route, on the grid of step 4, passed sign-off with timing closed in every mode and corner after the last grid change (setup +38.1 ps at SS, hold +16.8 ps at FF).

.. figure:: ir_map.png
   :width: 100%

   Static drop of run closure-route over the final layout, VDD above and VSS below, on a colour scale that ends at the limit. Circles are the rail's bumps and the star is its worst point. The solved grid has one node a macro, so each macro is drawn in the colour of that node, and grey marks the halos and margins, where the grid has no node. The map is drawn by ``make ir-map`` from the run's voltage files and checked against its report.

The ECO of release 1.1 left the grid as it was. Its sign-off run (eco-final-2) gave 1.44% on VDD and 1.74% on VSS at 71.4 mW, and at 1.25 times the virus power 1.59% at the worst clock cell on one rail and 2.31% for both rails (run clock-sum), over the limit, with the worst point again at tag way 1. These are estimates, as above.

.. figure:: ir_map_eco.png
   :width: 100%

   Static drop of run eco-final-2, release 1.1, drawn as the map above by ``make eco-ir-map``.

The macro power in these drops is an upper bound. Sign-off adds the 3.2 mW per data macro and 1.2 mW per tag macro of its locked limits to the 29.4 mW that the macros' Liberty models already give, so the macros come to 59.7 mW of the 69.8 mW, against the 30.4 mW that this specification counts for them. The SRAM models are typical-only, so every drop figure, and the power it rests on, is an estimate.

Timing budget
-------------

The period is 1176 ps, less 35 ps of setup uncertainty and a 5% derate. The macros have typical-only timing with a 10% derate, which makes their access about 240 ps and setup about 55 ps, so every figure that rests on them is an estimate.

==========================  ==========================================================================
path                        budget
==========================  ==========================================================================
core inputs                 arrive 645 ps into the cycle, leaving about 490 ps, so they are registered at the edge
core outputs                leave the register with 590 ps allowed, and keep 80 ps of hold toward the core
L2 port                     470 ps each way
APB                         4 ns each way
A stage                     index add and the run to the farthest macro (about 190 um), about 450 ps
T stage                     macro access, tag compare and way select, about 550 ps
clock skew on clk           at most 80 ps
==========================  ==========================================================================

SLVT cells are at most 32% of instances.

1 GHz grade
-----------

The 1 GHz grade is the same RTL laid out again for a clk period of 1,000 ps, and is signed off under ``signoff/dcu_fast.toml``. It keeps the outline, the pins and their order, the macro places and orientations, the scan plan and the M8 and M9 straps of release 1.0, so that a chip built at that grade takes it in place of 1.0. Its configuration holds the pins, pin order, outline and the M8, V8 and M9 shapes to the final DEF of 1.0. pclk, shift at 100 MHz and the APB budgets are unchanged. ``make GRADE=fast`` builds it in ``build/fast`` from the constraints in ``constraints/fast``, which set the period and source those of 1.0, so the bounds on the scan, reset and crossing paths follow the period.

The port budgets stay in picoseconds, because the share of the core and of the L2 interface is mostly wire along the strip. Less the 35 ps of uncertainty, they leave the following inside the block, from which the timer still takes the 5% derate and the registers' setup.

============================  =================================================================================
path                          budget at 1,000 ps
============================  =================================================================================
core input to its register    about 320 ps
core handshake inputs         about 320 ps through the accept and pop terms to the ready count and the
                              output register's select
handshake clock-gate enables  about 120 ps at SS to ten enables (two for accept, eight for pop), checked at
                              the gates' clock pins, which the tree reaches about 146 ps before the
                              reference register
register to a core output     about 375 ps, with 80 ps of hold toward the core
L2 port                       about 495 ps each way
T stage                       macro access (about 240 ps with its derate), tag compare, ECC and way select into
                              M, about 915 ps less the clock skew
clock skew on clk             at most 80 ps over every sink, macros included
============================  =================================================================================

Plan from the reports
~~~~~~~~~~~~~~~~~~~~~

The routed layout of 1.0 was timed at 1,000 ps with sign-off's settings (run grade-plan). Hold passed in every mode and corner. Setup failed at SS in func and bist on 773 endpoints (worst -137.9 ps), and the core outputs on 69 (worst -42.1 ps). ``make grade-plan`` sorts the failing endpoints into groups, one path an endpoint, with the project's own timer on sign-off's SS extraction (the counts include the clock-gate enables and the outputs, so they exceed sign-off's).

=======================================  =========  ============  ==============================================  ===============
group                                    endpoints  worst (ps)    lever                                           expected gain
=======================================  =========  ============  ==============================================  ===============
tag macro through ECC into M             76         -138.3        synthesis at 1,000 ps, then SLVT and sizing     140 ps
macro reads into other logic             74         -125.2        as above                                        125 ps
M stage (bounds unit into M)             16         -136.2        synthesis at 1,000 ps                           140 ps
line state (from the replay slots)       475        -62.0         synthesis, SLVT on the set decode               60 ps
replay queue                             31         -95.0         synthesis, SLVT                                 95 ps
miss queue and sequencer                 29         -92.3         synthesis, SLVT                                 90 ps
core handshake inputs                    91         -113.0        synthesis, placement of the request port        115 ps
other core and L2 inputs                 54         -114.7        placement toward the north edge, sizing         115 ps
core outputs                             73         -68.8         sizing of the output drivers                    70 ps
write into the tag macros                7          -8.1          sizing                                          10 ps
request port (other inputs)              3          -4.3          sizing                                          5 ps
other (correction data and set)          54         -27.8         synthesis                                       30 ps
way select into M, index add, BIST       0          --            none                                            --
=======================================  =========  ============  ==============================================  ===============

The expected gain is the deficit that each lever must make up, not a measurement. The handshake inputs read -90.8 ps (``core_req_valid``, 9 endpoints, 2 clock-gate enables at -65.5 ps) and -113.0 ps (``core_resp_ready``, 95 endpoints, 8 enables at -53.2 ps), and the group counts each failing endpoint once, under the first input that reaches it. Synthesis's own layout estimate put the period met with 13 ps to spare, with 31,904 cells against 32,088 at 850 MHz. The BIST element register's fan-out into the replay queue and the correction registers was synthesis's worst path with ideal clocks, and met timing on every layout. The project's timer reads the worst core output 26.7 ps worse than sign-off, while it agrees within 0.5 ps on the tag path, so the table serves for grouping and sign-off's figures stand where the two differ.

For each macro the report gives the read slack beside the worst write and address slack into it. A store drives its merged chunk from M onto the macro pins, so advancing a macro's clock or delaying the M registers moves slack between the read and the write path and takes it from the address path. The tag macros read -100 to -138 ps with their writes at -1.6 to -8.1 ps, so read and write sum to -108 to -146 ps, and no skew of a tag macro's clock can close them. Skew on read-capture registers that launch no write (``m_error_dirty``, ``m_new_faults``) would trade with their own successors, which the report does not give. The data macros pass on all three. Useful skew is therefore not planned, and the 80 ps limit stays for the tree as built (1.0 spreads 38.9 ps over all sinks at SS).

SLVT is the second lever, aimed at about 20% of instances, which leaves 12 points to the 32% limit. Hold is repaired to 25 ps in the flow, because 20 ps there gave 16.6 ps at FF in sign-off, and the scan inputs are repaired as shift times them. The core inputs have a minimum delay of 0, and a cell is about twice as slow at SS as at FF, so each hold buffer on a core input costs about twice its FF delay in setup. The worst setup path of run grade-scan (``core_req_cursor[29]``) carried five of them.

The macro power scales with the clock to 3.77 mW per data macro and 1.42 mW per tag macro, and the cells' power by about 1.18. From run closure-route that gives about 1.7% on VDD and 2.0% on VSS at the virus power, against 2.4%, and about 1.86% at the worst clock cell at 1.25 times, against 2%. Should a clock cell pass 2%, the M5 straps over the cells go from a 5.4 um to a 2.7 um pitch, which halves the longest run of cell rail to a strap and takes none of the M6 tracks that the way buses use over the macros.

Result
~~~~~~

Synthesis at 1,000 ps closed every group on the first layout (run grade-first, setup +20.4 ps at SS with 4.5% SLVT), so SLVT, sizing, placement and skew were never needed as planned. The clock-cell prediction failed: the new tree put a clock buffer at the end of a row beside the tag column's halo, 4 um of cell rail from the next M5 strap, at 2.42% (run grade-hold). The M5 straps over the cells therefore run every 2.7 um in the grade, which gave 1.73%. The layout of the grade is run grade-final.

=============================  ======================  =============================================
figure                         1.0 at 1,000 ps (plan)  grade-final
=============================  ======================  =============================================
setup at SS                    -137.9 ps               +16.5 ps
hold at FF                     +16.8 ps                +21.9 ps
tag macro reads                -100 to -138 ps         +41.7 to +67.2 ps
handshake inputs               -113.0 and -90.8 ps     +16.6 and +20.9 ps (enables +26.5 and +38.3)
SLVT share                     1.4%                    9.1% of 41,406 cells
VDD and VSS drop (virus)       1.7%, 2.0% predicted    1.66% and 2.01%
clock cell at 1.25 times       1.86% predicted         1.68% one rail, 2.84% both (run clock-sum)
M5 pitch over the cells        5.4 um                  2.7 um
=============================  ======================  =============================================

Narrow derivative
-----------------

The narrow derivative is the netlist of release 1.0 laid out again in the 2:1 outline of a second chip, whose core has a narrower load-store unit. It is signed off under ``signoff/dcu_narrow.toml``. The RTL, the synthesized netlist, the constraints, clk at 850 MHz, pclk, shift at 100 MHz, the modes, the port budgets, the scan plan and every limit are those of release 1.0, and the interfaces keep their edges and the order of their groups along each edge. ``make GRADE=narrow`` builds it in ``build/narrow`` from 1.0's synthesized netlist, with its own settings in ``flow/narrow.mk``: the outline, the macro places, the pin regions, the grid and bumps, a placement density of 0.70 where 1.0 has 0.60, hold repaired to 25 ps, and flow constraints that wrap 1.0's and repair hold on ``scan_in``, ``rst_n`` and ``presetn``. Sign-off reads 1.0's constraints. No report has given a reason to synthesize again.

=======================  ==============================================================
outline                  narrow derivative
=======================  ==============================================================
die                      268.326 x 133.920 um (35,934.2 um2), set by the chip
core                     264.006 x 129.600 um (34,214.4 um2), 4,889 sites by 480 rows
aspect ratio             2.037 to 1
core margin              2.16 um on every side
utilization, placed      53.87% in run narrow-final (5,752 um2 of cells and taps, 12,680 um2 of macros)
=======================  ==============================================================

Macro arrangement
~~~~~~~~~~~~~~~~~

The data macros have all their pins on M4 along one 84 um edge, so they stand upright, and at 84 um only one row of them fits in the 129.6 um core. They stand flush with the south core edge in the order of release 1.0, ways 0 and 1 from the west and ways 3 and 2 mirrored from the east, each way's pair facing its channel with the half-select fence down the middle as in 1.0. The gap between ways 1 and 3 is the corridor of the L2 port. A tag macro has all 138 signal pins on one 21.6 um edge, so a row of four would leave two of them facing a neighbour. The tag macros therefore stand as two facing pairs over the corridor, each around a compare channel, on the first multiple of 2.16 um above the data macros' halo, which keeps their pins on M4 tracks and their edges on the rows.

==================  =================  =======  ===========
macro               x (um)             y (um)   orientation
==================  =================  =======  ===========
data 0, 1 (way 0)   2.160, 41.040      2.160    MY, R0
data 2, 3 (way 1)   57.888, 96.768     2.160    MY, R0
data 7, 6 (way 3)   154.656, 193.536   2.160    MY, R0
data 5, 4 (way 2)   210.384, 249.264   2.160    MY, R0
tag 0, 1            85.536, 114.480    90.720   MY, R0
tag 3, 2            136.944, 165.888   90.720   MY, R0
==================  =================  =======  ===========

This leaves four data channels of 22.16 um, a corridor of 41.17 um (113.488 to 154.656 um), tag compare channels of 12.22 um and 5.74 um between the pairs. The tag block covers 97.1 x 21.6 um, 101.1 x 25.6 um with its halos. The north band runs from the data macros' halo at 88.16 um to the core edge at 131.76 um, 43.6 um over the whole width (11,510 um2, of which 8,923 um2 lie outside the tag halos).

The placer puts the line state, the configuration and fault log, the BIST and about half of the request port and the pipeline in the north band, and the L2 port, the miss queue, the sequencer and the rest of the request port and pipeline in the corridor, beside the L2 pins and the way select. The corridor is the densest part of the block, and at 1.0's placement density of 0.60 its logic spilled into the south ends of the channels of ways 1 and 3, whose nets then ran under the inner data macros in the south margin. A density of 0.70 keeps more of it in the corridor. Global routing still ends with 16 to 20 gcell edges one track over near the corridor's south end, which detailed routing clears, so the stage stops only on more than 30 (the derivative's record).

The read pins lie in the macros' lowest 37 um, so each way's half-selected bus leaves its channel low down and runs along the south rows to the way select in the corridor, about 110 um for the outer ways. That is shorter than the 190 um of 1.0's plan, and 1.0's T-stage estimate of about 550 ps stands. On the routed layout the data macros' reads keep 180 to 233 ps of setup slack at SS and the tag macros' reads, through the compare and ECC into M, 28 to 55 ps (the flow's extraction, read by ``scripts/grade_plan.tcl``). Buses cross the macros on M6, the only horizontal layer over them. Signals route on M1 to M7.

Pins
~~~~

1.0's pin rule, which holds the core and L2 pins between the data macros of ways 1 and 2 and keeps L2 pins from under the tag column, leaves no room in this outline. Each edge of the derivative has its own region, and keeps the order of 1.0's pins along it at new offsets, so that the chip's wiring meets the groups in the same sequence. The pins of an edge are spread evenly over its region in that order, on the edge's layers in turn, each on a routing track.

=====  ===================================  =====  ===================  ===================  ============================
edge   group                                pins   layers               span (um)            pitch (um)
=====  ===================================  =====  ===================  ===================  ============================
north  core port                            419    M5 (210), M7 (209)   0.30 to 268.00       0.64, 1.25 on one layer
south  L2 port                              385    M5 (193), M7 (192)   115.55 to 152.60     0.096, 0.192 on one layer
west   APB, clocks, resets, test and scan   103    M4                   88.76 to 131.53      0.384
=====  ===================================  =====  ===================  ===================  ============================

The 385 L2 pins would need about 37 um on M5 alone at 0.096 um, the whole corridor, so they alternate between M5 and M7, which leaves 0.192 um between pins of one layer. The north edge is free of macros over its whole length, so the core pins spread over it. The west pins stay within the band's height, because an M4 pin below 88 um would meet data macro 0's obstruction 2.16 um in. The clocks enter on the west edge at 125.68 um (clk) and 122.75 um (pclk), at the west end of the band, from where the tree fans out over the band and down the channels and the corridor. The pin table is ``doc/pins_narrow.csv``, and sign-off holds every pin's edge and order to 1.0's final DEF.

Power grid
~~~~~~~~~~

The grid keeps 1.0's layers and widths, with the M5 straps over the cells every 2.7 um from the start, as in the 1 GHz grade. In that grade a clock buffer at a row end beside a tag halo, 4 um of cell rail from a strap, dropped 13.5 mV at 81.9 mW, which at 1.0's 69.8 mW would be 1.64% at the virus power and 2.06% at 1.25 times with 5.4 um straps, and the band here has several tag halo sides with rows. The bumps keep the package's 50 um pitch in three staggered rows, VDD and VSS alternating along each, so that the north band lies under bumps of both rails.

=====  ======  =================  =================  =====
row    y (um)  first bump x (um)  nets, in turn      bumps
=====  ======  =================  =================  =====
1      16.96   9.66               VSS, VDD           6
2      66.96   34.66              VDD, VSS           5
3      116.96  9.66               VSS, VDD           6
=====  ======  =================  =================  =====

That is 17 bumps for 35,934 um2, against 15 for the same area in 1.0. The rows start 9.66 um in, so every pad lies inside the outline and over two or three straps of its net. The plan therefore expects about 1.0's drops, 1.4% on VDD and 1.7% on VSS at the virus power, against 2.4%, and about 1.6% at the worst clock cell at 1.25 times, against 2%. The drops were checked on the first routed layout and were below the plan, so no further grid change was made.

Result
~~~~~~

The derivative's layout is run narrow-final, and its sign-off run gave SIGNOFF PASS with 29 checks. The figures below are sign-off's unless the row names the project's own check, and every figure that rests on the macros is an estimate. The runs that led to it are in ``runs/narrow.rst``.

=============================  ======================  ===========================================================
figure                         plan                    narrow-final
=============================  ======================  ===========================================================
setup at SS (every mode)       met                     +34.2 ps (tag way 0 read through ECC into M)
hold at FF (every mode)        20 ps in the flow       +21.3 ps
clk skew (own check)           within 80 ps            33.0 ps at SS, 28.4 ps at FF over 7,055 flops and 12 macros
clock slew at TT               within 60 ps            28.2 ps
SLVT share (own check)         within 32%              0.6% of 41,970 cells
utilization                    53.8% placed            53.87% placed, 55.44% routed
VDD and VSS drop (virus)       1.4%, 1.7%              1.26% and 1.26% at 69.64 mW, both at tag macros
clock cell at 1.25 times       1.6%                    1.18% one rail, 2.05% both (run clock-sum)
scan chains                    eight within 5%         918 to 939 flops, 6 lockup latches
global route                   no overflow             20 gcell edges one track over, routed with no violation
=============================  ======================  ===========================================================

Global routing does not end without overflow. Six levers, each chosen from the congestion map, brought it from 63 to 16 to 20 edges, and detailed routing clears the rest, so the item stands on the pending list beside 1.0's. The drops are lower than 1.0's because each bump serves a shorter run of strap, and the worst points of both rails are tag macros in the band, whose current passes through the M5 straps over them.

.. figure:: ir_map_narrow.png
   :width: 100%

   Static drop of run narrow-final over the derivative's layout, VDD left and VSS right, drawn as the maps above by ``make GRADE=narrow ir-map``.


Spare-cell base
---------------

The spare-cell base is the function of release 1.1, that is 1.0's RTL with the BIST first-failure record, synthesized and laid out afresh in 1.0's outline with spare cells spread through the standard-cell area, so that a later functional fix can be made in the metal layers alone. It is signed off under ``signoff/dcu_spare.toml`` and replaces the ECO layout of release 1.1 as the layout that a chip takes for that function. ``make GRADE=spare`` builds it in ``build/spare``. Its netlist is the synthesis of the patched copy in ``build/eco/synthesis``, made with 1.0's synthesis script and constraints, so registers keep 1.0's names. The RTL of 1.0 and the 1.1 patches in ``eco/`` stay as they are, and 1.0, the 1 GHz grade and the narrow derivative rebuild byte for byte from the same checkout (``make rebuilt``).

The function, the register map, ``ID`` (0x44435532), ``MISS_ENTRIES``, the clocks, the modes, 1.0's constraints, the port budgets, the scan plan and every limit are those of release 1.1. The outline, the pins (shapes, layers, edges and order), the macro places and orientations, the M8 and M9 straps and the bumps are 1.0's, and sign-off freezes ports, pins, pin order, outline and the M8, V8 and M9 layers against 1.0's final DEF. A chip therefore swaps the base for 1.0 or 1.1 with no change to its wiring. What differs is inside the outline: the placement, the clock tree, the M1 to M7 wiring, the timing views and the power (see the integration notes).

The settings that differ from 1.0 stand in ``flow/spare.mk``. The M5 straps over the cells stand every 2.7 um from the first run, because a new clock tree can put a buffer at a row end beside the tag column's halo, which read 2.42% at 1.25 times with the 5.4 um pitch in the 1 GHz grade. Hold is repaired to 30 ps. The nets between the ports and their buffers are dont_touch (``PORT_NET_GUARD``), so that no repair puts a load beside a port buffer. The released layouts keep the guard off, so that they rebuild unchanged. Global placement fills the centre below 15 um beside the pin edges of data macro 3 and of the tag column to 30% at most, for the reason given under Result.

Utilization
~~~~~~~~~~~

=============================  =================================  ========================================
layout                         utilization                        run
=============================  =================================  ========================================
1.0 at RTL freeze              54.26% placed                      the outline's figure
1.1 ECO on 1.0                 56.21% routed, 3,135 cells added   eco-final-2
spare-cell base                55.48% placed, 57.63% routed       spare-final
of which spare cells           0.47 points (157.9 um2)            spare-final
=============================  =================================  ========================================

The base has 1.1's cells, placed and repaired afresh, and the spares. The spares add 2.7% of the 44,065 placed cells but only 0.47 points, because they are small. The outline is fixed, so the figure is reported as it is and not held to 54%.

Spare groups
~~~~~~~~~~~~

A spare group is a fixed set of 13 cells placed together in two adjacent rows, 3.24 um wide and 0.54 um high (1.73 um2). Its types are those that 1.1's patch and its repair used most, and all are in the regular threshold, which holds 94% of 1.0's cells.

=====  ===========  ==========  ======================================================================
role   cell         width (um)  taken from
=====  ===========  ==========  ======================================================================
inv0   INVx1        0.162       the patch's most used cell (515)
inv1   INVx1        0.162       a second inverter, for a polarity fix next to another use
nand   NAND2x1      0.324       two-input NAND (26 in the patch)
nor    NOR2x1       0.324       two-input NOR (23)
ao     AO32x1       0.432       the patch's most used AND-OR (368), AO21 with two inputs tied
oa     OA211x2      0.432       the patch's most used OR-AND (91)
xor    XOR2x2       0.594       the compare logic's exclusive OR (117)
aoi    AOI22x1      0.540       a multiplexer with an inverter, in one cell
buf    BUFx4f       0.432       a strong buffer, as repair used BUFx2 to BUFx12f (614)
ff0    SDFHx1       1.350       the record's new flops (126 of 135 were SDFHx1)
ff1    SDFHx1       1.350       a second flop
tiehi  TIEHIx1      0.162       a constant 1 for a fix
tielo  TIELOx1      0.162       the tie of every spare input
=====  ===========  ==========  ======================================================================

Groups are placed by region, because each 22 um channel leaves only two strips of about 6 um between the 2 um halos and the 6 um half-select fence, where one lattice reaches all four channels only for an origin within a 0.45 um window. ``flow/spares.tcl`` finds the macros with their halos, the fences, the rows and the keep-outs by query of the floorplan and places the groups before the logic.

================  =======================================================================  ======
region            rule                                                                     groups
================  =======================================================================  ======
channel strips    one column in each of the eight strips beside a fence, every 20 um         38
north band        one row over the macros, every 20 um, none in the tag column's halo       18
west band         a lattice of 20 um                                                          5
centre            a lattice of 20 um between data macro 3 and the tag column's halos         26
keep-out edges    places inside a keep-out moved just outside it                              4
total                                                                                        91
================  =======================================================================  ======

Each group takes the nearest free two-row slot within 5 um of its place, clear of taps, fences and keep-outs. The groups hold 1,183 cells (2.7% of the placed cells) and 157.9 um2.

Reach is the Manhattan length from the centre of a placed logic cell to the centre of the nearest spare of each type, which is the routed length where no macro stands between them. It must be within 20 um outside the keep-outs. At 22 um between the groups of a column, 115 cells beside the keep-outs lay up to 24.1 um from a flop (run spare-first), so every region has a 20 um pitch.

Keep-outs
~~~~~~~~~

No group stands in the two areas that the 1.1 ECO had to keep free before it would route, x 110 to 160 um and 225 to 260 um below y = 30 um. They also hold 1.0's overflowing gcells at the pin edges of data macro 3 and of the tag column, and way 1's east strip low down. Six places fall inside them. Four move just outside, through the top or the nearer side, and two are left out, because a group already stands within 10 um of the point outside.

A cell inside a keep-out may lie farther than 20 um from a spare, which is the stated exception. Each keep-out has its own limit, the worst cell of the placed and routed layouts with a small allowance. The farthest point of the east box, 44 um from a spare, lies on a tag macro, and a bound taken there would still pass the east box without its nearest group (33.21 um). A new placement must be measured again.

==========  ============  ==========  =======
Keep-out    x (um)        Worst cell  Limit
==========  ============  ==========  =======
west        110 to 160    36.40 um    38 um
east        225 to 260    22.30 um    24 um
==========  ============  ==========  =======

Rules of the spares
~~~~~~~~~~~~~~~~~~~

* Every input of a spare gate is tied to its group's tie-low cell (net ``spare_NNN_tie_lo``), and so is the D input of each spare flop. The tie-high cell's output and every gate output are left open.
* The spare flops are clocked by clk from an ungated leaf of the tree, take ``scan_en`` on SE and are stitched into the chains by location, like any flop. Their CLK, SE, SI and QN pins are the exception to the tie and open rules and are checked on their own. CLK must reach the clk port through buffers and inverters alone, an even number of them, so no clock gate stands in front of a spare flop. SE must reach ``scan_en`` in the same way. Walking back from SI along the chain, through flops and lockup latches, must end at a ``scan_in`` port, and QN must feed the next flop's SI, a lockup latch's D or a ``scan_out`` port through at most four repeaters. The chains hold 182 spare flops, about 23 a chain, and stay within 5%.
* Spares are placed before the logic and fixed. Spare gates, tie cells and the tie nets are dont_touch from placement on, and the flops from the end of the scan restitch after the clock tree, because the tree builder and the restitch reconnect their clock and scan pins. The scan stitch leaves dont_touch repeaters in place, since a spare inverter or buffer drives nothing.
* Sign-off's equivalence and structure checks take the spares as cells that the RTL lacks. The base's configuration needed no entry for them.

The own spare check (``make GRADE=spare check-spares``) counts the spares of each type against the 91 groups, measures the worst reach of each type outside and inside each keep-out, and confirms the tie and open rules and the spare flops' clock, scan enable and chain. Its bad copies (``check-spares-bad``) are listed below, and each must fail on its own rules alone.

==================  ===================================================================  ==============
Copy                Change                                                               Rules failed
==================  ===================================================================  ==============
group-removed       the group nearest the core centre whose loss puts cells beyond        count, reach
                    the reach is removed, and the chain is joined across its flops
group-moved-east    the group whose loss most raises the worst reach in the east          count, reach
                    keep-out is removed (spare_089), which must fail that keep-out
output-connected    one spare output is connected to a logic net off the chains          open
tie-replaced        one spare input is moved from its tie net to a logic net             tied
flop-gated          one spare flop's CLK is moved onto the nearest clock gate's output    flops
==================  ===================================================================  ==============

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix on this base is made by rewiring M1 to M7 and the vias between them. A spare input is freed by cutting it from the tie net, and a spare output is connected to the nets that the fix needs. Within 20 um of any cell outside the keep-outs there is at least one spare of each type, so a fix of a few gates routes locally. A spare flop can take a new register of the clk domain. It is already clocked from an ungated leaf and already in a chain, so using one changes neither the tree nor the chains, but its D then comes from logic and the scan patterns must be generated again.

The spares, their tie nets and the flops are dont_touch in the base's database, which refuses to reconnect their pins. A fix therefore lifts dont_touch only on the cells and tie nets that it uses, runs no repair, keeps every other cell locked where it stands, routes the changed nets, and is compared with the base's final DEF by sign-off's frozen check (placement, pins and the M8, V8 and M9 layers). No such change has been routed on the base yet, so the procedure is not shown.

A metal-only fix cannot add a register in the pclk domain or behind a clock gate, change a clock gate, a macro, a pin or the supply grid, change a cell's threshold or drive beyond the spare types, or use more spares in one place than the groups nearby hold. Inside the keep-outs a fix reaches farther, up to the limits above. A fix on the base is a later release, which this section does not plan.

Result
~~~~~~

The base's layout is run spare-final, the layout of commit 63700ff (DEF sha1 5777188b), and its sign-off run gave SIGNOFF PASS with 29 checks. The figures below are sign-off's unless the row names the project's own check, and every figure that rests on the macros is an estimate. The runs that led to it are in ``runs/spare.rst``.

=============================  ======================  ===========================================================
figure                         limit                   spare-final
=============================  ======================  ===========================================================
setup at SS (every mode)       met                     +38.9 ps
hold at SS and FF              20 ps in hand           +20.6 ps at FF
clk skew (own check)           within 80 ps            33.2 ps at SS, 36.2 ps at FF over 7,356 flops (182 spare)
                                                       and 12 macros
clock slew at TT               within 60 ps            31.6 ps
SLVT share (own check)         within 32%              1.1% of 47,623 cells
utilization                    reported                55.48% placed, 57.63% routed
VDD and VSS drop (virus)       2.4%                    1.42% and 1.71% at 70.68 mW, both at tag way 1
clock cell at 1.25 times       2%                      1.36% one rail, 2.23% both (run clock-sum)
scan chains                    eight within 5%         968 flops each, 3 lockup latches
spare reach (own check)        20 um; 38 and 24 um     19.68 um; 36.40 um and 22.30 um inside the keep-outs
global route                   no overflow             9 gcell edges one track over (best 6), routed with no
                                                       violation
=============================  ======================  ===========================================================

Global routing does not end without overflow. The edges lie at the pin edges of data macros 2, 3 and 7 and of tag way 0, below 20 um, where the way buses and the nets of 1.1's BIST compare logic cross the macros on M6, as in 1.0. Of three levers chosen from the congestion map, partial placement blockages beside the pin edges of data macro 3 and the tag column brought the count from 26 to 6 and stay in the flow. A denser placement and smaller M6 reserves made it worse. Raising the hold margin from 25 to 30 ps moved the placement enough to give 9. Detailed routing clears the rest, and the item stands on the pending list beside 1.0's. The drops are those of 1.1's ECO within a few hundredths of a point, because the grid, the bumps and the power are the same.

.. figure:: ir_map_spare.png
   :width: 100%

   Static drop of run spare-final over the base's layout, drawn as the maps above by ``make GRADE=spare ir-map``.


Repaired base
-------------

The repaired base is release 1.5. It is the function of release 1.1 with the port repair, synthesized and laid out afresh as the spare-cell base was, in 1.0's outline, on 1.0's pins and macro places and with the same spare groups (``make GRADE=repair``, built in ``build/repair``, signed off under ``signoff/dcu_repair.toml``). It replaces the spare-cell base as the layout a chip takes for this function. The released RTL and bench stay as they are, and the patches ``eco/port_repair_rtl.patch`` and ``eco/port_repair_tb.patch`` apply to a copy after those of release 1.1, in ``build/repair_eco/src``.

The repair changes the RTL in four places, so that the ports behave as the interface chapter gives.

* The fill port holds ``l2_fill_ready`` at 0 until the resent configuration has been applied after either reset, as ``core_req_ready`` already did, so a fill's code-7 or code-9 entry reaches the fault log.
* A miss entry counts as requested once the L2 accepts its read on ``l2_req``, not when the read is loaded into the port's register. Whether a fill answers its entry is decided in the first cycle in which the fill is presented and kept to its last beat, so a fill presented before its entry's read was accepted is dropped, counted and logged with code 9.
* ``l2_snp_ready`` stays 0 while a snoop response is loaded or waiting, and rises after the L2 takes it.
* The check that the four beats of a fill come in consecutive cycles is off while ``rst_n`` is low, because the L2 may cut a burst as ``rst_n`` falls, cycles before the synchronized reset reaches the port. The other assertions of the ports judge only the cache's own state.

The settings that differ from the spare-cell base stand in ``flow/repair.mk``. The M7 straps stand every 2.7 um instead of 5.4 um, 135 pairs, so that the last pair is 1.0's and the M8 straps keep 1.0's ends. The final global route weighs no net by slack, because weighted it drew critical nets into the rows at the macros' pin edges. The spare check allows eight buffers between two chain cells, since shift-mode hold repair put five on one segment. Sign-off freezes ports, pins, pin order, outline and the V8 and M9 layers against 1.0's final DEF. M8 is left out of that list because the new M7 straps add M7-M8 vias inside 1.0's M8 straps, and ``scripts/check_straps.py`` compares every M8 and M9 wire with 1.0's instead.

The runs that led to the layout are in ``runs/repair.rst``.

Result
~~~~~~

The repaired base's layout is run repair-final, the layout of commit e113d4d (DEF sha1 d24211d0), and its sign-off run gave SIGNOFF PASS with 29 checks. The figures below are sign-off's unless the row names the project's own check, and every figure that rests on the macros is an estimate.

=============================  ======================  ===========================================================
figure                         limit                   repair-final
=============================  ======================  ===========================================================
setup at SS (every mode)       met                     +54.2 ps
hold at FF                     20 ps in hand           +21.3 ps in func and bist, +16.1 ps in shift (from
                                                       ``scan_in[5]``), short of the margin by 3.9 ps
clk skew (own check)           within 80 ps            34.7 ps at SS, 32.0 ps at FF over 7,362 flops and 12 macros
clock slew at TT               within 60 ps            37.8 ps
SLVT share (own check)         within 32%              0.5% of 48,194 cells
utilization                    reported                55.51% placed, 57.76% routed
VDD and VSS drop (virus)       2.4%                    1.17% and 1.53% at 70.71 mW, both at tag way 1
clock cell at 1.25 times       2%                      1.94% for both rails (``clkbuf_5_12__f_clk``), 1.25% one rail
scan chains                    eight within 5%         968 to 969 flops, 3 lockup latches
spare reach (own check)        20 um; 38 and 24 um     19.47 um; 36.59 um and 22.30 um inside the keep-outs
M8 and M9 (own check)          1.0's                   every wire equal to 1.0's
global route                   no overflow             3 gcell edges one track over, routed with no violation
=============================  ======================  ===========================================================

The denser M7 straps took the worst drops from 1.42% and 1.71% on the spare-cell base to 1.17% and 1.53%, and the worst clock cell from 2.23% to 1.94% for both rails, 0.06 points inside the limit. Global routing still ends with 3 edges over, at the pin edge of data macro 7 and over tag way 0, which detailed routing clears, and the item stands on the pending list. Hold in shift, from a scan input port, is 3.9 ps short of the 20 ps that the base keeps in hand, while sign-off's hold check passes with it.

.. figure:: ir_map_repair.png
   :width: 100%

   Static drop of run repair-final over the repaired base's layout, drawn as the maps above by ``make GRADE=repair ir-map``.


Size
----

The estimate is about 48,000 cells and 5,600 flops. The largest parts are the MESI and pseudo-LRU flops with their set decode (about 8,000 cells), the request, pipeline and response registers, the bounds unit, the way select and merge, tag ECC, the miss entries and replay slots (about 1,000 cells per entry), the writeback buffer, the APB registers with the fault log, and the BIST. ``MISS_ENTRIES`` is set after the first synthesis, within 2 to 6, to come nearest 48,000 cells. The first synthesis gave 32,287 cells with four entries and 33,941 with six, about 830 cells an entry. A thread holds at most one miss entry, because its later requests wait in the replay queue behind the one that missed, so four threads never use more than four entries. ``MISS_ENTRIES`` is therefore 4, and the design stays about 16,000 cells under the estimate. Nothing is added to close that gap.
