Design review
=============

The plan was reviewed against the requirements before design work, and a second reading added six cases (R-1 to R-6). Each row gives the failing case, its severity, the fix now in the specification (or the reason for none) and what covers it. Bench runs are named by their ``+test`` plusarg, and the protocol models by their file in ``model/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two stores to words 0 and 2 of one chunk at full store rate. The second reads before the first writes, writes back its whole chunk and tag entry, and undoes the first store and its tag bit.
     - high
     - M takes the tag entry from the youngest older store between T and W on the same set and way, and the chunk on the same set, way and chunk.
     - ``hazards`` (back-to-back stores and capability stores, checked word by word), pipeline model
   * - DR-2
     - Four miss entries, one thread missing while all four issue. Later loads reach M with no entry and no place to wait.
     - high
     - Entries hold the address only. Waiting requests use a replay queue of ``MISS_ENTRIES + 4`` slots, and every accepted request reserves a slot until it leaves M.
     - ``misses``, pipeline model at ``MISS_ENTRIES = 2``, bench at 2 and 6 entries by ``make bench-entries``
   * - DR-3
     - A store to a line in S in way 0 sends read unique, pseudo-LRU picks way 2, and the fill makes the line valid in two ways.
     - high
     - An upgrade keeps the way that holds the line.
     - ``hazards``, RTL assertion that no set holds one line in two ways
   * - DR-4
     - A clean victim stays valid while the first fill beat overwrites its data, and a load of it returns the new line's word.
     - high
     - The victim goes to I before the first fill beat, clean or dirty.
     - ``hazards`` (loads of the victim during its fill), pipeline model
   * - DR-5
     - A snoop reads a chunk between a store's read and write, so the L2 gets old data and the store is lost.
     - high
     - No snoop, victim read, invalidate, walker or scrub slot is granted while a store is between T and W.
     - ``snoops``, ``hazards``, both models
   * - DR-6
     - A double-bit tag error on a line in M makes every access to the set abort and replay for ever.
     - high
     - The way is invalidated whatever its state, the loss is logged, and the access replays once.
     - ``ecc`` (single and double errors on clean and dirty lines)
   * - DR-7
     - BIST started with a line in M zeroes it, and a fill landing mid-run fails a good macro.
     - high
     - A start is refused unless every thread is disabled and a flush has completed. Ports are held during the run and every line is invalid after it.
     - ``bist`` (refused with traffic, passes after a flush, first access after), unit test with a planted macro fault
   * - DR-8
     - A clk-domain reset frees entry 0, a new miss takes it, and the old fill with ID 0 is written as the new line.
     - high
     - ``rst_n`` also resets the core's pipeline and the L2 interface. A fill for a free entry is dropped and logged with code 9.
     - ``resets``, ``misses`` (fill for a free ID)
   * - DR-9
     - After an even number of updates a clk reset alone leaves the domains disagreeing on the configuration, and an APB reset alone desynchronizes the fault log pointers.
     - medium
     - Each reset is synchronized into the other domain, so both ends of every crossing reset together. The whole configuration is resent after either reset, and commands answer ``apb_pslverr`` until it is acknowledged.
     - ``resets``, configuration unit test
   * - DR-10
     - A store's write slot falls inside a fill's four beats, so the fill takes five cycles or a store lands in the line being filled.
     - medium
     - The first beat is accepted only with four consecutive free slots, and no store enters T while a fill runs.
     - ``throughput`` (fill cycles with stores running), pipeline model
   * - DR-11
     - The outline was sized before the scan swap, so the placed design sits at 55% utilization.
     - low
     - The outline is sized from the placed scan netlist.
     - floorplan check in CI
   * - DR-12
     - Choosing the miss-entry count for cell count alone moves performance.
     - low
     - None. The requirements accept 2 to 6 entries and ask for about 48,000 cells. The count is set in that range and its hit-under-miss throughput is reported.
     - ``throughput`` prints the hit-under-miss figure
   * - R-1
     - A store hits a dirty victim between two of its chunk reads, completes, and the writeback carries the old chunk. Snoop and walker reads have the same gap, and a clean victim's change to I needs no slot at all.
     - high
     - A victim, snoop, walker or scrub sequence starts only with no store between T and W, and no store to that set enters T until the line is I. Clean victims are ordered the same way.
     - ``hazards``, ``snoops``, pipeline model
   * - R-2
     - The victim's writeback waits for its request while a snoop of another line answers dirty at once. The L2 then matches the two bursts to the wrong lines.
     - high
     - A dirty snoop response is sent only once its line is in the writeback buffer. Bursts follow the order of accepted writeback requests and dirty snoop responses.
     - ``snoops``, message model
   * - R-3
     - A misaligned 8-byte plain store changes half of a tagged word and leaves its tag bit set.
     - high
     - Every access whose address is not a multiple of its size faults with code 4 and writes nothing.
     - ``tagrules``
   * - R-4
     - Retirement starts its walk while a store of the space waits in the replay queue. The store refills a line of the space behind the walker.
     - high
     - The walk starts only when no request, miss entry, replay slot or pending fill belongs to the space.
     - ``retire``
   * - R-5
     - A writeback waits for the L2 while the L2 waits for the snoop response that rule 2 holds behind it.
     - high
     - The L2 must accept writeback requests and data whatever else is pending, and must reserve room for every read, so no read blocks a writeback. The bench's L2 model keeps this rule and stalls everything else at random.
     - ``snoops``, ``random``, message model
   * - R-6
     - A clk reset of six clk cycles falls between two pclk edges, so the pclk side never resets its end of the crossings and keeps the threads enabled.
     - medium
     - Each reset is latched in its own domain and held until the other domain acknowledges it. ``core_req_ready`` stays low until the resent configuration is applied.
     - ``resets`` (short reset), configuration unit test

Release 1.1
-----------

The first-failure record of release 1.1 and its ECO were reviewed in the same way, against the interface chapter, the patch and the first ECO layout; findings E-6 to E-9 come from the first version's sign-off run and the trials of the second. The cases that held are the record's clearing by either reset between done and the read, a failure in the last read of element 5, two failures in consecutive reads, undriven tag bits 64 to 127, the crossing of the 16 bits under the existing qualifier, and the stage without reset.

.. list-table::
   :header-rows: 1
   :widths: 8 46 8 24 14

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E-1
     - Each new flop joined a chain before the nearest flop of its clock but hung on whichever leaf was nearest, so shift paths crossed leaves again and sign-off missed hold at FF by 3.0 ps on 12 endpoints.
     - high
     - Each new flop takes its leaf first and joins its chain before a flop of that leaf (539 of 551 in the first version, 123 of 135 in the second).
     - sign-off slack of runs eco-final (+15.0 ps at FF) and eco-final-2 (+16.9 ps)
   * - E-2
     - The taps on the way read-data buses add a distant load to each way-select cell, which took the victim read into the writeback buffer from +240 ps to +3.6 ps on one trial.
     - medium
     - Repair keeps 30 ps of setup on the touched nets and runs again on the extracted routes.
     - sign-off slack of runs eco-final (+35.6 ps at SS) and eco-final-2 (+27.6 ps)
   * - E-3
     - A start flop whose QN the new APB read logic loads broke the slew limit (0.483 ns against 0.32 ns on 53 pins).
     - medium
     - The second repair round buffers the touched nets on the extracted routes.
     - sign-off electrical of runs eco-final and eco-final-2
   * - E-4
     - A statement of the plan put the bit stage one cycle after the per-way miscompare, which would pair one read's way flags with the next read's bits.
     - low
     - The specification registers both on the same edge, as the RTL and the interface chapter do.
     - ``bistfault``, BIST unit test
   * - E-5
     - The integration notes and the verification chapter still described the BIST results of release 1.0.
     - low
     - Both now name ``BIST_FIRST_FAIL`` and the ``ID`` of release 1.1.
     - documents
   * - E-6
     - A routed net that agreed with the record's new clear on every signature value lacked its write of ``BIST_START`` (ten address bits, the APB strobes and a data bit at once), so the 16 pclk capture flops differed from the RTL.
     - high
     - Each match of the patch derivation is proved by a SAT solver, and a candidate that differs or stays undecided is passed over; the solver refuses 8 of 651 candidates.
     - sign-off equiv and rtl of run eco-final-2
   * - E-7
     - The 551 new flops of the first version could hang only on the 73 leaves that no clock gate drives, eight to a leaf, and the clock slew at TT read 82.8 ps against 60 ps.
     - high
     - The record encodes the miscompares in groups of 32 before the register (135 new flops), at most four a leaf.
     - sign-off clocks of run eco-final-2 (45.2 ps)
   * - E-8
     - New cells and repair buffers at the pin edges of data macro 3 and of the tag column left 60 to 140 shorts and spacing errors that detailed routing did not clear.
     - medium
     - Placement blockages keep new cells out of those two areas until fill.
     - router violations and drc of run eco-final-2
   * - E-9
     - The [frozen] exceptions were written by hand from the first patch and would have lagged a new one.
     - low
     - They are written from ``patch.json``, and a check fails where the configuration lags it.
     - ``make eco-check-except``, seen failing on the first version's list

Review of release 1.1
---------------------

The released 1.1 was read once more against its records and checks. Each finding below was fixed for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 8 46 8 24 14

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E-10
     - ``BIST_FIRST_FAIL`` is never seen with element 3, 4 or 5 (bit 14 never set), because a stuck cell always fails first in element 1 or 2.
     - medium
     - The copy's macro models take coupled cells by plusarg (``+coupleN``), and the 1.1 bench patch reads the record for faults first caught in elements 3, 4 and 5 (0x3233, 0xCC83, 0x55AD).
     - ``bistfault`` on the patched RTL, ``make eco-bist-final`` on the routed ECO netlist, each seen failing with the element moved by one
   * - E-11
     - The comment above the ECO's goals gives the first version's plan as if it were the second's.
     - low
     - The comment says the goals were written for the first version before its first run and kept.
     - ``signoff/dcu_eco.toml``
   * - E-12
     - ``make ir-map`` names a 1.0 run other than the one whose map the specification shows.
     - low
     - Each picture takes the run of its own layout (closure-route, eco-final-2, grade-final).
     - ``scripts/pictures.mk``, ``flow/eco.mk``, ``flow/fast.mk``
   * - E-13
     - The skew check judges flops only, so a macro clocked 138 ps early would pass.
     - medium
     - Flops and macros are judged together against 80 ps on 1.0, 1.1 and the grade.
     - ``make own-checks-bad`` (``check_skew_macro_bad``: flops within 0.1 ps, 98.7 ps at FF with the macro)
   * - E-14
     - The integration notes say that every core and L2 input is registered at the edge, but the handshake inputs pass logic and clock-gate enables first.
     - medium
     - The notes name both inputs and give their slack on 1.0 and on the grade.
     - ``make grade-plan``

Review of the 1 GHz grade
-------------------------

The plan of the 1 GHz grade was reviewed before layout against the requirements, the 850 MHz limits and the built design (FG-1 to FG-5). The grade's section of the specification was then reviewed by reading against the budgets, the constraints and the reports of the plan and of the grade's first layouts (FR-1 to FR-16). Findings without a fix are answered in the reason column.

.. list-table::
   :header-rows: 1
   :widths: 8 46 8 24 14

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - FG-1
     - A new synthesis moves ``core_req_valid`` from 187.5 um, and a grid change on M8 or M9 moves the abstract's supply pins, so the chip's bump map no longer fits.
     - high
     - The grade copies its pins and outline from the final DEF of 1.0, and its configuration freezes ports, pins, pin order and outline with M8, M9 and V8 against that DEF.
     - sign-off's frozen check on ``dcu_fast.toml``
   * - FG-2
     - The skew check judges flops only.
     - medium
     - As E-13.
     - ``make own-checks-bad``, ``make GRADE=fast check-skew``
   * - FG-3
     - Useful skew between a macro and the M registers only moves slack round the loop of read and write paths.
     - medium
     - The plan reports each macro's read, write and address slack. The tag macros' read and write sum to -108 to -146 ps at 1,000 ps, so no skew is used.
     - ``make grade-plan`` (run grade-plan)
   * - FG-4
     - Taking the period from one place edits the constraints from which 1.0 and its ECO rebuild.
     - medium
     - The constraint change is a commit of its own, accepted after 1.0 rebuilt to ``eco/start.sha1`` and the ECO to ``eco/final.sha1``.
     - ``make rebuilt`` in ``make signoff``
   * - FG-5
     - The core handshake inputs pass logic and clock-gate enables before any register.
     - medium
     - Their slack is reported on 1.0 and the grade, and the integration notes are corrected.
     - ``make grade-plan``, sign-off's port budgets
   * - FR-1
     - The clock-gate enables behind the handshake inputs are checked at the gates' clock pins, which the tree reaches about 146 ps before the reference register at SS, so their budget is nearer 120 ps than 320 ps.
     - high
     - The specification gives the enables' budget on its own. They keep 26.5 ps (``core_resp_ready``) and 38.3 ps (``core_req_valid``) on the final layout.
     - sign-off's slack check (gating), ``make grade-plan``
   * - FR-2
     - The port budgets are quoted as net of the derate but are the period less delay and uncertainty only.
     - medium
     - The budgets are given as the period less the delay and the uncertainty, and the derate is left to the timer.
     - specification, 1 GHz grade
   * - FR-3
     - Core inputs have a minimum input delay of 0, so hold buffers on them at FF cost about twice their delay in setup at SS. The worst setup path of run grade-scan (``core_req_cursor[29]``) carried five hold buffers.
     - high
     - No change to the 25 ps margin: the final layout keeps +16.5 ps of setup with it, and the core's hold obligation is a chip decision. The trade-off is stated in the specification.
     - run grade-final
   * - FR-4
     - The plan table leaves out 57 failing endpoints (request port and other), and the BIST control fan-out that synthesis reported as its worst path.
     - medium
     - Both groups are in the table. The BIST element register's fan-out into the replay queue met timing on every layout.
     - ``make grade-plan``
   * - FR-5
     - The handshake group counts 91 endpoints where the inputs reach 95 and 9, and the enables are ten, not nine.
     - medium
     - The text gives ten enables (two for accept, eight for pop) and the endpoints per input.
     - ``make grade-plan``
   * - FR-6
     - The project's timer reads the worst core output 26.7 ps worse than sign-off, while it agrees within 0.4 ps on the tag path.
     - medium
     - None made. The timer is used for grouping only, and the specification quotes sign-off's figures where the two differ. Listed as a weakness of the timer.
     - runs/grade.rst
   * - FR-7
     - The expected gains are the deficits rounded up, and synthesis's own estimate is not a measurement.
     - medium
     - The table gives the deficits as the gains needed, and the measured result of synthesis at 1,000 ps beside them.
     - run grade-first
   * - FR-8
     - The section plans levers that the first layout made unnecessary and still calls the grid change conditional.
     - medium
     - The section gives the result and the settings adopted.
     - runs/grade.rst
   * - FR-9
     - The clock-cell drop was predicted at 1.86% by scaling 1.0, and measured 2.42% on run grade-hold, because the tree was placed anew.
     - high
     - M5 straps every 2.7 um, 1.73% on run grade-grid and 1.68% on grade-final.
     - ``make GRADE=fast check-clock-ir``
   * - FR-10
     - The skew argument holds for a skewed macro clock only, not for read-capture registers that launch no write.
     - medium
     - The text says so. No skew is used, because the grade closed without it.
     - specification, 1 GHz grade
   * - FR-11
     - The grade is built from the RTL of 1.0, so a chip that swaps 1.1 for it loses ``BIST_FIRST_FAIL``.
     - medium
     - The integration notes say that the grade is release 1.0's function.
     - integration notes, 1 GHz grade
   * - FR-12
     - The integration notes give only 1.0's 1,176 ps bounds and power.
     - high
     - The notes have a section for the grade with its bounds, insertion, power and drop share.
     - integration notes, ``make GRADE=fast check-views``
   * - FR-13
     - The chains are stitched anew, so 1.0's test patterns do not carry over.
     - medium
     - The integration notes say so.
     - ``make GRADE=fast scan-sim``
   * - FR-14
     - The frozen start is rebuilt at every run, and nothing ties it to the released DEF.
     - low
     - ``make signoff`` checks the rebuilt DEF against ``eco/start.sha1`` before sign-off. Macro places are not frozen, as the grade's configuration asks only for pins and outline, but the floorplan script places them from the same outline.
     - ``make rebuilt``
   * - FR-15
     - Hold on the core outputs at FF falls from 55.0 ps (1.0 at 1,000 ps) to 33.2 ps on the grade.
     - low
     - None. The 80 ps of hold toward the core is in the output budget, and 33 ps is left beyond it.
     - sign-off's output hold
   * - FR-16
     - A comment gave 1.0's hold at FF as 16.6 ps, where it is 16.8 ps.
     - low
     - Corrected.
     - ``flow/fast.mk``

Review of the narrow derivative
-------------------------------

The plan of the narrow derivative was reviewed against the requirements, the macro abstracts and the documents and scripts of release 1.0 before layout (ND-1 to ND-4). The derivative's section of the specification was then reviewed by reading against the budgets, the abstracts and the derivative's first routed layout (NR-1 to NR-6). The review of release 1.2 as a new user would meet it added four findings (RR-1 to RR-4).

.. list-table::
   :header-rows: 1
   :widths: 8 46 8 24 14

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - ND-1
     - 1.0's pin rule holds core and L2 pins between the inner data macros, about 37 um and 386 slots at 0.096 um for 419 core pins in the 2:1 outline, and tags over the centre would shut out the 385 L2 pins. A west pin below 86 um meets data macro 0's obstruction.
     - high
     - Each edge has its own region in the derivative's settings: core pins over the whole north edge, L2 pins in the corridor on M5 and M7, west pins within the band.
     - ``make GRADE=narrow check-floorplan-final`` (pin sides), sign-off's placement and routing checks
   * - ND-2
     - All 138 signal pins of a tag macro lie on one 21.6 um edge, so in a row of four two face a neighbour.
     - medium
     - Two facing pairs around 12.2 um compare channels over the corridor.
     - tag_orientation of the floorplan check, the first global route (run narrow-first)
   * - ND-3
     - At 5.4 um M5 straps a clock buffer at a row end beside a tag halo would read about 2.06% at 1.25 times.
     - medium
     - M5 straps over the cells every 2.7 um from the start.
     - ``make GRADE=narrow check-clock-ir``
   * - ND-4
     - The read pins lie in the macros' lowest 37 um, so the farthest way's bus is as long as in 1.0.
     - low
     - The plan quotes the run and keeps 1.0's T-stage estimate, and the result gives the measured read paths.
     - sign-off's setup at SS, the derivative's timed layout
   * - NR-1
     - The sign-off sources fed VDD at x = 267.16 um, where the mesh has no strap because it stops at the core edge, so the drop was not computed, and the east bumps overhung the outline.
     - high
     - The bump script uses only straps inside the core, and the rows start 9.66 um in, so every pad lies inside the outline over two or three straps of its net.
     - sign-off's ir check on ``dcu_narrow.toml``
   * - NR-2
     - In shift, ``scan_in[0]`` missed hold at FF by 17.7 ps into the first flop of chain 0, and ``rst_n`` and ``presetn`` kept about 3 ps, because 1.0's flow constraints leave these inputs unrepaired.
     - high
     - The derivative's flow constraints wrap 1.0's and repair hold on these inputs, as the 1 GHz grade does for ``scan_in``.
     - sign-off's slack check in shift (run narrow-final)
   * - NR-3
     - The section put the request registers, the pipeline and the miss entries in the north band, where the layout put much of them in the corridor and way 3's channel, and it omitted the overflow and the placement and hold settings.
     - medium
     - The section describes the placement as built and gives the derivative's own placement, hold and overflow settings with their runs.
     - the derivative's record
   * - NR-4
     - The west pins did not keep 1.0's order (``scan_en`` first, where 1.0 has it 93rd).
     - medium
     - Every edge keeps 1.0's pin order at new offsets, spread evenly over its region.
     - sign-off's frozen check on ``pin_order`` against 1.0's final DEF
   * - NR-5
     - The T-stage paragraph said the bus is no shorter than in 1.0 while giving a shorter run, and quoted the estimate where the layout gives measured paths.
     - low
     - The paragraph gives the measured read paths and their slack.
     - sign-off's setup at SS
   * - NR-6
     - The bump nets repeat every 100 um, and the derivative is 268.326 um wide, so abutted instances do not land their bumps where the table puts them.
     - low
     - The integration notes give the placement rule for the bump lattice.
     - the integration notes
   * - RR-1
     - The README said that no uninterrupted clean-clone run of release 1.2 reached the grade, which the clean-clone run of the new user did.
     - low
     - The release 1.3 clean-clone run covers the grade, and the README gives its outcome.
     - the release record
   * - RR-2
     - The grade's record gave 5.8% SLVT for grade-final in its table and 9.1% of 41,406 cells in its text.
     - low
     - Each figure says what it counts.
     - the grade's record
   * - RR-3
     - Nothing compared the grade's macro places and orientations with 1.0's.
     - medium
     - The floorplan check compares each macro's origin and orientation with a reference DEF (1.0's final DEF for the grade), with a bad case in which one macro is moved.
     - ``make GRADE=fast check-floorplan-final``, ``make check-floorplan-moved-bad``
   * - RR-4
     - The grade's final DEF and netlist had no checksum.
     - medium
     - ``flow/fast.sha1`` was recorded from a clean clone before the first flow change, and ``make rebuilt`` checks it.
     - ``make rebuilt`` in ``make signoff``
   * - RR-5
     - The narrow derivative's final DEF and netlist hashed to 9fb8677b and 6efcab95 in a clean-clone run of release 1.3, but no checksum file held them, so ``make rebuilt`` did not check the derivative.
     - medium
     - ``flow/narrow.sha1`` was recorded from a clean clone of 703c63e before the first flow change of the spare-cell base, and ``make rebuilt`` checks it beside the other three.
     - ``make rebuilt`` in ``make signoff``
   * - RR-6
     - In run narrow-density, repair put two loads on the port net of ``core_resp_ready`` beside its port buffer, and only sign-off's electrical check caught it. Nothing in the flow keeps a port's net to its buffer.
     - medium
     - The spare-cell base sets ``PORT_NET_GUARD``, which makes the nets between the ports and their buffers dont_touch from placement on. The released layouts keep it off so that they rebuild unchanged, and the integration notes list the weakness for them.
     - sign-off's electrical check on the base, the integration notes
   * - RR-7
     - The specification gave the narrow derivative's placed utilization as 53.83% in its outline table and 53.87% in its result table.
     - low
     - Both tables give 53.87%, the figure of run narrow-final.
     - the specification

Review of the spare-cell base
-----------------------------

The plan of the spare-cell base was reviewed against the requirements, 1.0's floorplan and fence scripts, the 1.1 ECO's records and the grade's drop records before layout (SB-1 to SB-5). The base's section of the specification, its flow, its spare check and its sign-off configuration were then read by a reader with no part in them, against the budgets, the modes, a chip that takes the base in place of 1.0 or 1.1, the 1.1 ECO's record and the base's first routed layout (SC-1 to SC-7). The cases that held are the group counts by region, no group in a keep-out, the reach outside the keep-outs on the routed layout, the tie and open rules, the spares' masters and places from global placement to the routed layout, the scan enable of every spare flop, the skew over the flops, the SLVT share, setup in every mode and the equivalence of the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 8 46 8 24 14

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - SB-1
     - Each 22.16 um channel leaves two strips of about 6.08 um between its 2 um halos and the 6 um half-select fence. A 22 um lattice reaches all four channels only for an x origin within a 0.45 um window, and then with one column each, so a cell at data macro 3's pin edge lies about 28.6 um from a spare as routed.
     - high
     - Groups are placed by region: a column in each of the eight channel strips, a row in the north band and a lattice over the centre and the west end, every 20 um. Reach is stated as Manhattan length between cell centres and judged by the own spare check.
     - ``make GRADE=spare check-spares`` (reach) and its group-removed bad copy
   * - SB-2
     - Reaching the south core edge within 16 um needs groups at about (141.5, 13) and (229.5, 13) um, inside the areas that 1.1's second ECO version kept free before it would route, and beside 1.0's overflowing gcells at the pin edges of data macro 3 and the tag column.
     - high
     - No group stands in the two keep-outs (x 110 to 160 um and 225 to 260 um below y = 30 um). Places inside them move just outside, and the longer reach there is a stated exception with its own limit. The first global route with 1.1's netlist and the groups (run spare-first) ended with 9 edges over, at 1.0's places and none beside a group.
     - the base's record (spare-first), ``check-spares`` (reach inside the keep-outs)
   * - SB-3
     - The grade's new tree put a buffer at a row end beside the tag halo that read 2.42% at 1.25 times with 5.4 um M5 straps, 2.10% scaled to 1.1's power, over the 2% limit.
     - medium
     - The base has M5 straps every 2.7 um from its first run.
     - the clock-cell drop check on the routed base (``make GRADE=spare own-checks``)
   * - SB-4
     - A spare flop's clock, scan enable, scan input and output are connected, so a check that every spare input is tied and every output open fails on every correct layout. The tree builder and the restitch reconnect those pins, which the database refuses on a dont_touch instance.
     - medium
     - The tie and open rules except the flops' CLK, SE, SI and QN, which a rule of their own traces (SC-2). Gates and ties are dont_touch from placement, the flops from the end of the restitch.
     - ``check-spares`` and its bad copies, the clock tree stage running through
   * - SB-5
     - ``make rebuilt`` checked 1.0, the 1.1 ECO and the grade, but not the narrow derivative, and the [frozen] table named no layers, so a change to the chip's M8 and M9 grid would pass.
     - medium
     - ``flow/narrow.sha1`` from a clean clone before the first flow change, and the base's [frozen] table keeps ports, pins, pin order and outline with the M8, V8 and M9 layers against 1.0's final DEF.
     - ``make rebuilt`` in ``make signoff``, sign-off's frozen check
   * - SC-1
     - The section sent the chip to the integration notes for what differs, but they had no part on the base. Its chains hold 968 flops each, where 1.0's table gives 928 and 929 and inverted data on chains 2, 5 and 7, so a chip that reuses 1.0's scan table fails its scan test. Sign-off's mean clock arrival at SS was 272.9 ps on clk and 298.4 ps on pclk, against 257.3 and 274.6 ps for 1.0.
     - medium
     - The integration notes have a part on the base with its chains, insertion, power and drops, and say that the test patterns of 1.0 and 1.1 do not apply.
     - ``make GRADE=spare scan-sim``, ``make GRADE=spare check-views``
   * - SC-2
     - The own check judged nothing on the spare flops' CLK, SE, SI and QN, so a spare flop on a gated leaf (the fault the 1.1 ECO met), with SE on a tie net or cut out of its chain would pass. A DEF also cannot show dont_touch.
     - medium
     - A ``flops`` rule traces each spare flop's CLK to ``clk`` through buffers and inverters with no clock gate, SE to ``scan_en`` and QN to a scan input or output, with a bad copy that puts one spare flop on a clock gate's output. The placement, tree and route stages stop on a spare whose master changed or that is not dont_touch.
     - ``check-spares``, ``check-spares-bad``, the layout stages
   * - SC-3
     - The 44 um limit inside the keep-outs came from a point on tag macro 0, where no row runs. The farthest cells read 36.40 um in the west box and 22.30 um in the east box, and without ``spare_089`` the east box reads 33.21 um, which the 44 um rule passed.
     - low
     - Each keep-out has its own limit from its measured worst cell, and a bad copy removes the group that most serves the east box and must fail the inside rule.
     - ``check-spares-bad``
   * - SC-4
     - A fix must free spare pins that are dont_touch, and nothing said what may run after that. In the 1.1 ECO, repair shifted neighbouring cells and the router moved 1,833 neighbour nets. No change has been routed on the base.
     - medium
     - The section gives the procedure: dont_touch lifted only on the cells and tie nets the fix uses, no repair, every other cell locked, and the result compared with the base's final DEF by sign-off's frozen check. No trial change was routed on the base; the item stands in the specification as not shown.
     - none yet, listed under Metal-only changes
   * - SC-5
     - The spare flops are not dont_touch from global placement until the restitch, while the placement stage's repair resized 18,480 cells, so a threshold or drive swap of one would show only later, in the count rule.
     - low
     - The placement stage compares every spare's master with the group list after repair and stops on a change, and so do the tree and route stages.
     - the placement stage of every run, ``check-spares`` on the placed DEF in CI
   * - SC-6
     - The base repaired hold to 25 ps to keep 20 ps in hand, but hold at FF fell to 22.1 ps on the global routes and 18.5 ps after routing, and sign-off read 18.7 ps at FF in every mode (run spare-blockage).
     - medium
     - Hold is repaired to 30 ps in the base's flow.
     - sign-off's hold at FF in every mode (run spare-final)
   * - SC-7
     - In shift pclk is delayed to the mean insertion of clk, but sign-off's mean arrival at SS was 298.4 ps on pclk against 272.9 ps on clk, 25.5 ps apart, because the delay loop stops as soon as pclk is no more than 10 ps early and routing then moved clk earlier.
     - low
     - None in the flow: the loop is shared with the released layouts, which must rebuild unchanged. Sign-off's hold and setup in shift cover the crossings between the two clocks.
     - sign-off's slack in shift
