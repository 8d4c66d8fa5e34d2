Verification
============

The top-level testbench ``dcu_tb`` drives the cache through its four ports alone. A model of the core's load-store pipeline issues requests, a model of the L2 answers misses, takes writebacks and sends snoops, and an APB master programs the registers. A reference model predicts every response, and the L2 model's memory is compared with the reference after a final flush. The bench was written from the interface chapter and the design review, without the RTL, and it never looks inside the design. The cases added later for surviving mutants were written after reading the mutated lines of the RTL.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/dcu_tb_pkg.sv``
     - operation, fault and register codes, the request record, the random generator and the initial memory contents
   * - ``tb/dcu_reference.sv``
     - the reference model (class ``dcu_reference``)
   * - ``tb/dcu_core_driver.sv``
     - core model with request queues per thread, driving the request channel and taking responses
   * - ``tb/dcu_l2_model.sv``
     - L2 model with memory and capability tag bits, reads, fills, writebacks and snoops
   * - ``tb/dcu_apb_master.sv``
     - APB master, one access at a time
   * - ``tb/dcu_tb.sv``
     - clocks, resets, the design as ``dut``, shared checks and the runs

``clk`` runs at the ``+period_ns`` plusarg (1.176 ns) and ``pclk`` at 10 ns, offset by 0.37 ns so that no edge of one clock meets an edge of the other. Both resets are driven at their stated levels, and ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0. The models drive their outputs on the falling edge of ``clk`` and sample transfers on the rising edge.

The core and the L2 reset their side of the ports with ``rst_n``. The models enter reset two ``clk`` edges after ``rst_n`` falls, as the cache does behind its synchronizer, so that no transfer is cut on one side only, and they leave it as soon as ``rst_n`` rises. Every request and fill in flight is then forgotten and the L2 memory keeps its contents. The reference memory is set back to the L2 memory, because the cache has lost its dirty lines.

Reference model
---------------

The reference holds one byte-addressed memory for each address-space ID, with one capability tag bit for each 8-byte word. A word that no store has written reads as a fixed function of its ID and address, the same one that the L2 model uses, so the two agree without any set-up. Each thread's ID and enable are those last acknowledged through ``STATUS.synced``.

Every accepted request is given an expectation, in the order of its thread. The fault code is the lowest that applies, as listed below. A faulting response carries zero data and tag bit and changes no memory.

====  ===========================================================================================
code  condition in the reference
====  ===========================================================================================
1     the thread is disabled
2     ``perms[15]`` is 0
3     a load or capability load without ``perms[0]``, a store or capability store without ``perms[1]``
4     ``cursor + offset`` is not a multiple of the access size, 8 for capability operations
5     bits 63 to 48 of the address differ from bit 47
6     the address is below ``base``, or the address plus the size exceeds ``top`` in a 65-bit sum
7     the line is marked in the L2 model to fill with ``l2_fill_error``
====  ===========================================================================================

A store is applied when its response arrives. A plain store replaces the bytes it names and clears the word's tag bit. A capability store replaces the word and writes ``wtag`` AND ``perms[3]``. A load returns the bytes it names, zero-extended, with tag bit 0. A capability load returns the word and its tag bit AND ``perms[2]``.

A load sees every older store of its own thread. A store of another thread that is still in flight may be seen wholly or not at all, so the reference accepts the value before and after each such store, always with the tag bit of the same value. To keep this set small the core model never presents a store while another thread has a request to the same word in flight. Where the specification leaves an outcome open, the reference accepts either one. A request in flight while its thread is being disabled may fault with code 1, and a load in flight while its thread's ID changes may read the old or the new space.

The fault log is compared entry by entry with the faulting responses. Entries of one thread must keep their order, and entries of different threads may come in any order.

L2 model
--------

The L2 model keeps the rules that the interface chapter sets for the L2. A snoop is raised only in a cycle where ``l2_snp_ready`` is 1 and no read of its line is outstanding or presented, so it is taken at the next edge and never meets a fill of its line. Reads and writeback requests and beats are all accepted within ``max_stall`` cycles (12 unless a run sets otherwise). A run can hold the next writeback request for a fixed number of cycles, which stays bounded, and can hold ``l2_req_ready`` low until a request has waited a set number of cycles. The four beats of a fill are sent in consecutive cycles, and a fill is sent only for an accepted read, except where a run injects one for a free ID. The model never accepts a writeback request and a dirty snoop response in the same cycle, because the order of their bursts would then be open.

Every channel is stalled at random where a run asks for it. Fill latency is drawn for each read. Read shared is granted S or E and read unique E or M, at random or as a run sets.

The L2 model checks the cache's side of the port.

- A read uses an ID below 6 that has no read outstanding, and no second read of a line is outstanding.
- A writeback carries ID 0, and only a line granted in E or M and not since given up is written back or answered dirty.
- A read is not sent for a line whose writeback burst has not ended.
- Four beats follow each writeback request or dirty snoop response, in that order, with ``l2_wb_last`` on the fourth.
- ``l2_fill_ready`` stays 1 for the three beats after the first.
- Snoop responses come one for each snoop and in order, and a dirty response is also a hit. A snoop of a line whose writeback is queued is answered hit 0, and only after that writeback request is accepted.
- Payloads stay stable while valid waits for ready.

Checks shared by every run
--------------------------

- Every response matches the reference, and every accepted request gets exactly one response. A watchdog fails the run after 5,000 cycles without progress or past the run's length limit.
- No valid output and none of ``core_req_ready``, ``l2_fill_ready`` and ``l2_snp_ready`` is high from the fourth ``clk`` edge of a clk-domain reset.
- No valid or ready output of the cache is unknown once it has left reset (four-state simulation only).
- ``apb_pready`` is 1, and ``apb_prdata`` is 0 on writes and errors.
- At the end of a run the cache is flushed, and the L2 memory must equal the reference memory word by word and tag bit by tag bit.

Runs
----

Each run is chosen by ``+test=NAME`` and ``+seed=N`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. The cases R-1 to R-6 are those of the design review chapter.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - plusargs
     - checks
     - covers
   * - ``+test=smoke``
     - Register map (ID, read-only writes, write-only reads, unmapped addresses), word, sub-word and capability accesses on every thread, a dirty snoop and the miss after it.
     - none
   * - ``+test=random +seed=1``
     - Four threads in three address spaces with the same addresses in two of them, hits, misses, evictions, snoops, faults of codes 2 to 7, a flush beside the traffic and random stalls on every channel. Every fault is in the log or its overflow count.
     - R-5
   * - ``+test=tagrules``
     - Codes 1 to 7 and their priority, the 65-bit bounds sum, address wrap-around, misaligned accesses that write nothing and send nothing, the tag-bit merge for every store kind and permission, every size at every offset, the fault log in order and its overflow count.
     - R-3
   * - ``+test=hazards``
     - Back-to-back stores and capability stores to one chunk, a store to an S line (read unique, then loads of every word), loads of victims during their fill, snoops, evictions and a flush against stores at full rate with dirty, E and S victims, and fills into a set under a store stream.
     - DR-1, DR-3, DR-4, DR-5, DR-10, R-1
   * - ``+test=misses``
     - The pseudo-LRU victim after fills of ways 0 to 3 and hits on ways 2 and 0 (way 3 is replaced, way 1 stays), a store to an S line whose way a held miss has taken (it waits for a freed entry), a miss answered while another thread's fill is held, an L2 that raises ``l2_req_ready`` only after a request has waited, one thread missing while all four issue every cycle, every thread missing at once, all threads waiting for one fill, at most eight requests accepted while ``core_resp_ready`` is held low, more misses than ways in one set, a miss to the line in the writeback buffer, a fill with error (code 7 to every waiting request, counter) and fills for free IDs (dropped, counted, code 9).
     - DR-2, DR-8
   * - ``+test=snoops``
     - A store hit on an E line in way 0 of every set (M without a read, then snooped dirty with the stored data), snoops of S, E and M lines, of an absent line and of another space, new L2 contents after a snoop, a load that misses while the burst of a dirty snoop is stalled (its read waits for the last beat), a victim held in the writeback buffer while other dirty lines are snooped, snoops against stores with stalled responses and random snoops under random traffic.
     - DR-5, R-2, R-5
   * - ``+test=resets``
     - Clk reset in traffic after an even and an odd number of updates. A clk reset after a passing BIST run, a dropped fill and six faults into the four-entry log, after which the log must be empty, ``FAULT_OVERFLOW``, ``COUNTERS``, ``BIST_STATUS`` and every ``BIST_ADDR`` must read 0, and the log must take new entries. A command refused during a clk reset. Six quiet clk resets with ``STATUS`` read back to back, the reset moved by one ``pclk`` cycle each time, in which ``STATUS.synced`` must not read 1 before ``core_req_ready`` has risen. An ID update applied between requests, APB reset in traffic after an even and an odd number of updates and during a flush, a stale fill after a clk reset, and a clk reset too short for ``pclk`` after an odd and an even number of commands. Each reset is followed by an access in its first cycle.
     - DR-8, DR-9, R-6
   * - ``+test=retire``
     - A refused retirement changes nothing (ASIDs of enabled threads 1 to 3), a command is refused while one runs, a load miss and a queued store of the retiring space, other spaces during the walk, written-back data at completion, the ID reused with new contents, retirement and flush beside traffic, a retirement while the L2 holds a fill of another space, retirement of an ASID held only by a disabled thread, and ``STATUS.flushed``.
     - R-4
   * - ``+test=ecc``
     - Single and double injected errors on clean and dirty lines, an error found through another line of the set and by a snoop of another line of the set, the log entry (code 8, set, dirty bit), the counters, refusal while an injection is armed, single errors under traffic, and a single-bit error read by a second thread 0 to 5 cycles after the first, with exactly one corrected error each time.
     - DR-6
   * - ``+test=bistfault`` with the five ``+stuck`` cells below
     - Start refused with traffic, without a flush and after a thread was enabled, the run with a request and snoops waiting, ``core_req_ready`` and ``l2_fill_ready`` low while busy, and every line invalid after it. ``BIST_STATUS`` must show pass 0 and failures of macros 5, 9 and 11 only, ``BIST_ADDR5``, ``BIST_ADDR9`` and ``BIST_ADDR11`` must read 0x1b1, 0x125 and 0x146 and every other ``BIST_ADDR`` 0. A second ``BIST_START`` must clear the results at once, the second run must capture them again, and a clk reset must clear them. The run polls ``BIST_STATUS`` until done, which rises up to two ``pclk`` cycles after busy falls.
     - DR-7
   * - ``+test=throughput``
     - Load and store hit rates, alternating stores and loads using every array slot (666 in 1,000 cycles), load hit latency, fill cycles under a store stream, and hits of three threads while the fourth always has a miss outstanding.


     - DR-10, DR-12
   * - ``+test=workload``
     - Every thread stores and loads complementing data over twice the cache size, in all sets and both data macros of every way, with a fill and a writeback on almost every visit, in under 20,000 cycles. Its activity gives the power figures.
     - power

``+test=bist`` runs the same sequence without stuck cells and must pass on every macro. It is not in the sign-off list, which holds at most twelve runs, but the resets run starts with a passing BIST run and ``make bist-final`` runs it on the final routed netlist. The hazards, snoops and retire runs go on with the directed sequences of the protocol model cases after their own checks (see below).

Stuck cells in the macro models
-------------------------------

The project's macro models take stuck cells from plusargs of the form ``+stuckN=INSTANCE:ADDRESS:BIT:VALUE``, with N from 0 to 7. A model whose hierarchical path ends in INSTANCE returns VALUE in that bit of that address on every read. An index in the path is written ``_i``, so that a shell never expands the plusarg. A malformed plusarg, or a cell outside the array, stops the simulation. Without these plusargs the models behave as before, and the design never sees them.

The testbench reads the same plusargs and derives the expected results, numbering the macros as the interface chapter does. March C- reads zeros before it reads ones, so the first failing address of a macro is its lowest address stuck at 1, else its lowest stuck at 0. In release 1.0 the registers do not report the failing bit, so only the macro and the address are compared. The bistfault run fails when no cell is planted, when a plusarg names no macro, or when a cell lies in a set that its traffic uses (sets 1, 2, 3, 50 and every third set).

.. list-table::
   :header-rows: 1
   :widths: 52 10 24 14

   * - plusarg
     - macro
     - cell
     - ``BIST_ADDR``
   * - ``+stuck0=u_tag_array.g_way_1.u_ram.u_macro:37:5:1``
     - 9
     - set 37, bit 5, stuck at 1
     - 0x125
   * - ``+stuck1=u_tag_array.g_way_1.u_ram.u_macro:101:58:1``
     - 9
     - set 101, bit 58, stuck at 1
     - later failure
   * - ``+stuck2=u_tag_array.g_way_3.u_ram.u_macro:70:63:0``
     - 11
     - set 70, bit 63, stuck at 0
     - 0x146
   * - ``+stuck3=u_data_array.g_bank_5.u_ram.u_macro:177:100:1``
     - 5
     - address 177, bit 100, stuck at 1
     - 0x1b1
   * - ``+stuck4=u_data_array.g_bank_5.u_ram.u_macro:41:3:0``
     - 5
     - address 41, bit 3, stuck at 0
     - fails later in time


Release 1.1 bench
-----------------

The bench of release 1.1 is the bench above with the changes of the release patch in ``eco/``, which make applies to a copy under ``build/eco/src`` (``make eco-bench``). Its smoke run expects ``ID`` 0x44435532, and every BIST check also reads ``BIST_FIRST_FAIL``. The expected record is found by walking March C- over the planted cells as the interface chapter orders it, with the data macros first, both halves of an address before the next address, and in one read the lowest macro and then the lowest bit. For each cell the walk gives the first element that reads it wrong, which is element 1 for a cell stuck at 1 and element 2 for one stuck at 0.

The macro models of 1.1 take N from 0 to 15 and two more optional fields, ``+stuckN=INSTANCE:ADDRESS:BIT:VALUE:FROM_NS:TO_NS``, which keep a cell stuck only for reads from FROM_NS up to but not including TO_NS. A cell counts for a BIST run when its window covers the whole run. The run fails when a window opens or closes during a BIST run, when a cell is active in no run, or when a flush would fall inside a window, because a flush reads the tag arrays. After the sequence of 1.0, with its five cells windowed to 0 to 23,000 ns, the bistfault run starts BIST once in each of two more windows and once in the gap between them, and ends with an APB reset.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - BIST run
     - cells
     - ``BIST_STATUS``
     - ``BIST_FIRST_FAIL``
   * - first and second run of 1.0
     - the five cells of 1.0
     - 0x0a200002
     - 0x1c8b (macro 5, bit 100, element 1, expected 0)
   * - window from 25,000 to 34,000 ns
     - tag way 2 set 95 bits 50 and 33 stuck at 0, tag way 3 set 95 bit 2 stuck at 0
     - 0x0c000002
     - 0xa435 (macro 10, bit 33, element 2, expected 1)
   * - between the windows
     - none
     - 0x00000006
     - 0, cleared by ``BIST_START``
   * - window from 45,000 to 54,000 ns
     - data bank 6 address 200 bit 5, data bank 2 address 200 bits 127 and 90, all stuck at 1
     - 0x00440002
     - 0x1b45 (macro 2, bit 90, element 1, expected 0)

The second window shows the order rule, since macro 2 wins over the lower bit of macro 6 read in the same cycle, and bit 90 over bit 127 of macro 2. The clk reset after the second run of 1.0 and the APB reset at the end must leave every BIST register at 0, the record included, and so must both resets of the resets run. With ``+stuckN`` plusargs, ``+test=bist`` runs one BIST after a reset and a flush and checks ``BIST_STATUS``, every ``BIST_ADDR`` and ``BIST_FIRST_FAIL`` against the cells. This is the first run that ``make eco-bist-final`` makes on the routed netlist of 1.1, with a data cell and a tag cell planted. Without the plusargs it runs as in 1.0 and the record must read 0. The function checks of the sign-off command on the patched copy caught 30 of 30 mutants over all modules and 20 of 20 in control logic, and the runs reached 99.06% of the lines and 98.65% of the branches. The one mutant drawn in the new logic holds the expected-value bit of the record at 0, and the bistfault run catches it.

Coupled cells
~~~~~~~~~~~~~

A cell stuck for a whole run always fails first in element 1 or 2, so the macro models of 1.1 also take coupling faults between two cells of one macro, ``+coupleN=INSTANCE:ADDRESS:BIT:EDGE:VICTIM:VICTIM_BIT:VALUE``, with N from 0 to 7 and the optional window ``FROM_NS:TO_NS`` of ``+stuckN``. A write that takes the aggressor cell (ADDRESS, BIT) through EDGE (``rise`` or ``fall``) sets the victim cell (VICTIM, VICTIM_BIT) to VALUE. A write over an unknown value is not a transition. The victim must lie in another word, because the write stores its whole word in the same edge. Without these plusargs the models behave as before. The coupled cells are in the 1.1 patch only, and the models of 1.0 are unchanged.

The bench holds three directed cases, one for each of elements 3, 4 and 5, whose results were worked out by hand from March C-. Every macro sees its own addresses in the order of the element, because both halves of a data address are visited before the next address. Up w0 writes 0, so no aggressor rises in it, and the one fall that can act there (element 5) comes before the victim's own write of 0. The results therefore do not depend on what the macros held before the run.

- Element 3, tag macro 9. The rise of set 90 sets set 89. Up r0 w1 writes the victim 1 before the aggressor rises, and up r1 w0 reads it as 1 and clears it. Down r0 w1 reaches set 90 first, its rise sets the victim, and the victim's r0 then reads 1.
- Element 4, data macro 1. The rise of address 66 clears address 67. In up r0 w1 the victim is still 0 when it is cleared and is then written 1. In down r0 w1 the victim is written 1 first and then cleared by the rise of address 66, and down r1 w0 reads it first, as 0.
- Element 5, data macro 6. The fall of address 180 sets address 181. In up r1 w0 the fall comes while the victim still holds 1. Down r1 w0 clears the victim first and then the fall sets it, and only the final up r0 reads it, as 1.

.. list-table::
   :header-rows: 1
   :widths: 44 16 14 26

   * - coupled cell (``+coupleN``, without the window)
     - ``BIST_STATUS``
     - ``BIST_ADDR``
     - ``BIST_FIRST_FAIL``
   * - ``u_tag_array.g_way_1.u_ram.u_macro:90:17:rise:89:17:1``
     - 0x02000002
     - 9: 0x159
     - 0x3233 (macro 9, bit 17, element 3, expected 0)
   * - ``u_data_array.g_bank_1.u_ram.u_macro:66:99:rise:67:100:0``
     - 0x00020002
     - 1: 0x143
     - 0xcc83 (macro 1, bit 100, element 4, expected 1)
   * - ``u_data_array.g_bank_6.u_ram.u_macro:180:45:fall:181:45:1``
     - 0x00400002
     - 6: 0x1b5
     - 0x55ad (macro 6, bit 45, element 5, expected 0)

Every other ``BIST_ADDR`` must read 0. The bench runs BIST once in the window of each coupled cell, after a flush that must end before the window opens, and compares the three registers with the case. The run fails when a coupled cell has no case, when a case has no cell, when two windows overlap or one opens before the test, when a window closes before its run ends, and when a stuck cell is active in the run. The bistfault run plants the three cells after its stuck cells, in windows from 60,000 to 70,000, 72,000 to 82,000 and 84,000 to 94,000 ns. With ``+coupleN`` plusargs, ``+test=bist`` runs these cases alone after a reset, and ``make eco-bist-final`` runs it on the routed netlist as its second run, with windows from 4,000 to 14,000, 16,000 to 26,000 and 28,000 to 38,000 ns. Each case was seen to fail at RTL and on the routed netlist when its expected element was moved by one.

Release 1.5 bench
-----------------

The bench of release 1.5 adds the port repair's patch to the copy (``make GRADE=repair eco-bench``, in ``build/repair_eco``). Its L2 model takes four options, all off in the other cases, so every other run draws and checks exactly as before: fills owed at a clk reset come back for their freed entries, such a fill is presented beside the new read of its entry (with ``l2_req_ready`` held until the fill's last beat, or raised in the cycle that first shows the fill), the model's side resets as the ``rst_n`` pin falls, and ``l2_snpresp_ready`` is held low for a number of cycles. Two monitors join the directed checks. One fails when ``l2_fill_ready`` rises after a reset before ``core_req_ready`` has, the other when ``l2_snp_ready`` is high while a snoop response waits.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - case (run)
     - checks
     - fails on 1.1's RTL with
   * - ``case_fill_after_clk_reset`` (resets)
     - The fill owed for ID 0 is presented from the cycle after ``rst_n`` rises. It must wait until the resent configuration is applied, then be dropped, counted in ``COUNTERS`` and logged with code 9 and ID 0.
     - ``l2_fill_ready`` 4 cycles after ``rst_n`` rises, no count, no entry
   * - ``case_fill_after_apb_reset`` (resets)
     - A fill with ``l2_fill_error`` is presented 4 ``pclk`` cycles into ``presetn``. It must wait for the update, then the load's code-7 entry must be logged and the fill with error counted.
     - the fill taken during the reset, no entry, no count
   * - ``case_stale_fill`` A and B (resets)
     - After a clk reset, thread 1's load takes the freed entry 0 while the L2 presents the fill it owes for ID 0, with ``l2_req_ready`` held until that fill ends (A) or raised in the fill's first cycle (B). The load must answer its own line's data, and exactly one fill must be dropped with code 9 and the entry's ID.
     - the owed fill's data answered
   * - ``case_snoop_behind_response`` (snoops)
     - X in E or M and Y in I or E, the answer for X held 20 cycles. ``l2_snp_ready`` must stay 0 while the answer waits, Y must be accepted within 16 edges after X's answer is taken, and both answers must be right and in order.
     - Y accepted while X's answer waits, in all four variants
   * - ``case_cut_fill`` (resets)
     - ``rst_n`` falls just after beat 1, 2 or 3 of a fill, and once during a dirty snoop's writeback burst, and the L2 withdraws its valid at once. No assertion may fire, and the next access must fetch the line again.
     - ``fill_beats_consecutive`` fails for each cut fill

Each case was seen to fail on the RTL of release 1.1 and to pass on the repaired copy, and with one fault's mend taken back at a time only that fault's case failed. The resets run grows from 25,735 to 28,770 cycles and the snoops run from 21,134 to 21,457. The ten other runs give the same logs as before.

Surviving mutants
-----------------

The mutation check of the sign-off command caught 30 of 30 mutants over all modules (one more was proved equivalent) and 20 of 20 in control logic, in the run of the function checks that closed the bench work. The cases below were added for the mutants that had survived.

Mutant 0 inverts address bit 12 in the set compare that marks a request's tag copy as overwritten in T. The ecc run has a second thread read an erring entry in the cycle in which the first request's correction is written. The specification's rule that a copy is stale once its set is written then allows only one correction. With the mutant the second copy is corrected again and ``COUNTERS`` counts two corrected errors.

Mutant 7 makes the configuration sender toggle its request on every ``pclk`` cycle without a launch, and hold it on a launch. In steady operation this only resends the same configuration, which no port shows. After a reset handshake, ``STATUS.synced`` then reads 1 for one ``pclk`` cycle before the resent configuration has been sent. The resets run reads ``STATUS`` across every ``pclk`` cycle of the handshake's end and requires ``core_req_ready`` to have risen before ``synced`` reads 1.

Mutants 100 and 108 act on the first-failure capture of tag macros 9 and 11 in the BIST unit. The first would record the last failing address instead of the first, and the second would never record a failure. The bistfault run plants two cells stuck at 1 in macro 9, where the first and last failures differ, and one cell in macro 11.

A mutant that drops the store-in-T term from the sequencer's grant in the arbiter survived all twelve runs. It changes no data, because no store to a sequence's set is granted once the sequence is selected, and the snoop reads the MESI state two cycles after its tag read, when the store in the window has already written. What it changes is the owner of the slot in the T cycle of a store granted just before the snoop's sequence starts. The snoop's tag read takes that slot instead of the load behind the store, and the load then loses the next slot to the store's write, so its response comes two cycles late. The third T6 sweep takes the snoop at the load's acceptance edge behind each of its four stores and fails there, in both states. It fails in the same way when the term is dropped from the signal that gates corrections too. Inverting the term leaves every snoop without a store in flight unanswered, which every run with a snoop already catches.

Figures
-------

The throughput run prints the figures below, and the workload run prints ``FIGURE cycles``.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - figure
     - measurement
     - limit
   * - ``load_hits_per_kcycle``
     - load hits accepted in 1,000 cycles, responses always taken
     - at least 1,000
   * - ``store_hits_per_kcycle``
     - store hits accepted in 1,000 cycles
     - at least 500
   * - ``load_hit_latency_cycles``
     - edges from acceptance to the rise of ``core_resp_valid``, with an empty response queue
     - at most 4
   * - ``fill_cycles``
     - cycles from the first fill beat to the last, under a store stream
     - exactly 4
   * - ``hit_under_miss_per_kcycle``
     - hits of three threads in 1,000 cycles while the fourth always has one miss outstanding (fill latency 20 cycles)
     - reported
   * - ``cycles``
     - length of the workload run
     - under 20,000

Running
-------

``tests/run_bench.sh`` runs the bench in the four-state simulator into ``build/bench``, from the files and runs listed in ``design.json``, runs them side by side, prints each run's last line and figures, and closes with ``N passed, N failed``. It exits non-zero when the build or any run fails. The sign-off command builds the same files with Verilator, where all twelve runs took 23 to 28 s one after another on a loaded machine.

Checks on the layout
--------------------

These scripts cover the targets of the specification that the sign-off command does not measure. Each fails on a missing or unreadable input, and each has a bad case that ``make own-checks-bad`` or ``make scan-sim-bad`` must see fail.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - script
     - what it checks
     - limit
   * - ``tests/scan/run.sh``
     - traces each of the eight chains from ``scan_out`` back to ``scan_in`` in a netlist, then shifts zeros, ones and a random pattern through every chain in the four-state simulator with ``scan_en`` and ``test_mode`` at 1, checking length and polarity
     - every chain
   * - ``tests/reset/run.sh``
     - no control output is unknown after reset, in four states
     - every output
   * - ``scripts/check_skew.tcl``
     - spread of clk's late and of its early arrival over every sink of the tree (flop and macro clock pins, and latch enables) on the extracted wires, one corner a session; every leaf of the tree must be such a sink, and every macro must be clocked by clk
     - 80 ps at SS and FF
   * - ``scripts/check_cells.tcl``
     - SLVT share of the standard cells (fill and taps left out), and chain lengths traced in the final layout
     - 32%, and 5%
   * - ``scripts/check_clock_ir.py``
     - static drop across every clock buffer, inverter and clock gate of clk and pclk, the VDD drop plus the VSS rise, from sign-off's per-pin voltages, scaled to 1.25 times the virus power
     - 2%
   * - ``scripts/check_floorplan.tcl``
     - utilization, aspect ratio, macro placement and orientation, halos, pin sides, chains and routing layers of the placed design, and on the final layout the layer of every signal wire
     - as the floorplan section
   * - ``tests/gate/run.sh``
     - the BIST run of the bench on the final routed netlist with the kit's cell models at zero delay, every cell's storage starting at 0, and for release 1.1 with two planted cells whose record it checks
     - the run passes
   * - ``tests/gate/random_start.sh``
     - the smoke run and a reset bench on the final routed netlist from random two-state flop values under three seeds, with both resets held for their minimum length
     - every seed passes
   * - equivalence on the final netlist (``tools/eqcheck.mk``)
     - the routed netlist, after the tree, repair, routing and fill, is proved equal to the RTL with ``scan_en`` held at 0, and the instances left out are exactly the fill and tap cells
     - equivalent
   * - ``scripts/netlist_equiv.sh`` (release 1.1)
     - the routed ECO netlist against the synthesized netlist of the patched copy, cut at registers of equal name, macros as free inputs and compared pins, ``scan_en`` at 0 and both clocks tied high; the bad case turns one gate of the patch from AND4 into OR4
     - equivalent
   * - ``scripts/check_spares.py`` (spare-cell base)
     - the spare cells of each type against the planned groups, the largest Manhattan distance from a placed logic cell to the nearest spare of each type outside and inside the keep-outs, every spare gate input and flop D on its group's tie-low net and every gate output open, and each spare flop's clock traced to ``clk`` with no clock gate, its scan enable to ``scan_en`` and its output into the chain; ``scripts/spare_bad.py`` writes the bad copies (a group removed, an output connected, a tie replaced, a flop on a gated clock, the east keep-out's nearest group removed)
     - the plan's count, 20 um, each keep-out's own limit
   * - ``scripts/check_straps.py`` (release 1.5)
     - every supply wire on M8 and M9 of the final DEF against those of 1.0's final DEF, vias left out; the bad copy shortens one M8 strap by 5 um
     - equal
   * - ``scripts/check_views.tcl``, ``scripts/check_abstract.tcl``
     - the timing models timed at a top against the block's port slacks, and the abstract read back into an empty database (see the views record)
     - 2 ps optimism

The four-state runs of the routed netlist start every cell's storage at 0, which puts each register at 1 because the kit's scan flops store their inverted output. From unknown values the netlist never reports ``STATUS.synced``, although the die leaves reset. The handshake flops of the reset bridge have no reset, so they are still unknown when a reset of the minimum length ends, and the configuration sender's request toggle captures that unknown as the last clear falls. The toggle and its acknowledge then stay unknown, because the kit's model of the XOR cell that compares them gives an unknown for two inputs that are equal in silicon. ``make gate-random`` shows that the netlist leaves reset from random two-state values under three seeds, and it fails on a netlist whose clk-domain reset synchronizer is cut (``make gate-random-bad``). With presetn held for three pclk edges instead of two, the four-state run also leaves reset from unknown values.

The skew check passes through the clock gates and prints their spread without judging it. The tree balances the flops behind a gate, so the gate's own clock pin is reached well before the leaves by design, and the cell's own setup and hold checks time its enable against that pin. The macros hang on buffers of their own, which can move them away from the flops, and every path between a macro and a flop sees that difference. The skew check has two bad cases in ``tests/cases``. In ``check_skew_bad`` one flop's leaf carries 70 fF of wire. In ``check_skew_macro_bad`` the three flops share one leaf, and the macro's buffer carries 45 fF of wire, which gives 98.7 ps of skew at FF and 227.8 ps at SS while the flops are within 0.1 ps. ``make own-checks-bad`` requires both to fail on the skew line at SS and FF, and the second one also with the flops alone within 80 ps.

``make scan-placed``, ``make own-checks-bad`` and the routed floorplan bad case run in CI. ``make signoff`` runs, after the sign-off command, the own checks, the scan simulation and the floorplan check on the final layout, the final equivalence proof, the BIST run and the runs from random starts on the final netlist with their bad cases, and the read-back of the views with its bad cases. It then runs the same checks on the layout of the 1 GHz grade (``make GRADE=fast``), whose checks use the grade's constraints and build folder and whose floorplan check compares every macro's place and orientation with 1.0's final DEF, with the moved-macro bad case, then on the narrow derivative (``make GRADE=narrow``), whose floorplan check takes its own pin sides and the facing tag pairs, then on the spare-cell base (``make GRADE=spare spare-final-checks``), whose BIST runs, runs from random starts and four-state reset check use the patched copy's bench with the first-failure record's directed cases, whose equivalence proof is against the patched RTL, whose floorplan check reports utilization without judging it, and which adds the spare check with its bad copies and the comparison of its pin table with 1.0's, and last on the repaired base of release 1.5 (``make GRADE=repair repair-final-checks``), which runs the base's checks on the repaired copy and adds the strap comparison with its bad copy. Before the sign-off runs, ``make rebuilt`` compares the rebuilt 1.0 DEF with ``eco/start.sha1``, the grade's DEF and netlist with ``flow/fast.sha1``, the derivative's with ``flow/narrow.sha1``, the spare-cell base's with ``flow/spare.sha1`` and the repaired base's with ``flow/repair.sha1``. Neither ``make signoff`` nor CI runs the ECO stage of release 1.1 or the checks of its layout; ``make eco`` and the ``eco-`` targets run them. In CI, ``make fast-early``, ``make narrow-early``, ``make spare-base-early`` and ``make repair-early`` take the grade, the derivative, the base and the repaired base through placement, run ``signoff run --early`` of their configurations on the placed DEF and prove the placed netlist equal to the RTL (the patched RTL for the two bases), the spare check and its bad copies run on each base's placed DEF, ``make repair-check`` runs the unit tests and every bench run of the repaired copy, and ``make check-floorplan-moved-bad`` runs the moved-macro case on 1.0's final DEF.

Protocol model cases
--------------------

The fourteen directed cases of the protocol models chapter (Cases for the testbench) are built by five groups of directed sequences, which drive each interleaving at the ports and check the outcome that the interface chapter gives for it. Each group starts from reset and ends with the final flush and compare. Groups ``t_order`` and ``t_fill`` run at the end of the hazards run, ``t_snoop`` and ``t_writeback`` at the end of the snoops run and ``t_retire`` at the end of the retire run, because the sign-off command takes at most twelve runs. ``+test=directed`` runs all five alone, and each group can also be run by the name in the table. Cycles are counted as in that chapter, from the R cycle of the first request named. The run records the edge of every acceptance, snoop, fill beat and writeback beat at the ports and fails when a case does not reach the cycle it depends on, so a sequence that misses its interleaving never passes. Where a case leaves a timing open, or where the cache's own latencies move the collision, the run sweeps the timing over the cycles named in the table. It also fails when a port holds valid without ready, or a taken snoop stays unanswered, for more than 256 cycles, and every group ends with the common checks of every run.

.. list-table::
   :header-rows: 1
   :widths: 6 12 82

   * - case
     - group
     - sequence and checks
   * - T1
     - ``t_order``
     - Thread 0 stores a tagged capability to word 0 of X, and threads 1 and 2 load X in the next two cycles, with X in E and in M and with the first load to word 0 or to word 2 in the other chunk. The three requests must be accepted in consecutive cycles and hit. The load of word 0 must return the new data with tag bit 1, and the other loads their old words and tag bits. This is stricter than the reference, which accepts either value from a store of another thread in flight.
   * - T2
     - ``t_order``
     - A capability store with tag to word 0 of an M line and plain stores to words 1 and 4 are accepted in three consecutive cycles. Capability loads then return word 0 with tag bit 1 and the new words 1 and 4 with tag bit 0, all as hits. A stream of 130 stores of every size and kind to random words of the line follows, of which 100 must be accepted within 200 cycles, and the stream is checked by the reference and the flushed image.
   * - T3
     - ``t_order``
     - Thread 0 misses on X, whose fill the L2 model holds for 60 cycles, while all four threads offer hits every cycle. In every cycle of the hold ``core_req_ready`` must be 1 exactly when fewer than ``MISS_ENTRIES + 4`` accepted requests are unanswered, not counting a response already written to the response queue, and fewer than eight responses are still owed to the core. It must fall at least once. The count of miss entries is first measured at the port, as the number of reads outstanding when four threads miss with their fills held. From 4 entries on the eight-entry response queue is the tighter limit, so ready then falls at eight requests, as the interface chapter requires.
   * - T4
     - ``t_fill``
     - Four loads fill a set with X in S in way 1, and hits on ways 2 and 0 point the pseudo-LRU at way 3. A store to X word 0 must send one read unique and cause no writeback. The line in way 3 must then still hit, and so must the lines in ways 0 and 2 and every word of X. The same set-up in another set shows that a new line replaces way 3, which confirms the pseudo-LRU state that the case assumes.
   * - T5
     - ``t_fill``
     - X in E fills the way that the pseudo-LRU will choose. Thread 0's load miss of Y and thread 1's store to X word 0 are accepted 1, 2 and 3 cycles apart, one sequence each. At 1 cycle the store must hit and X must leave as a dirty writeback whose word 0 is the stored value. At 2 and 3 cycles the store may instead miss after X is I, and X must then leave clean. Y's fill is held until then, loads of X are offered in all four cycles of its beats, and they must miss once and return X's data.
   * - T6
     - ``t_snoop``
     - Thread 0 stores to X word 0 with X in E and in M, and the L2 model presents a snoop of X in one cycle from four before the store's R cycle to four after it, one sequence each, which includes the case's cycles 1 to 4. The snoop must be taken at the planned edge. From the R cycle on, the answer must be hit and dirty, the store must hit and the writeback data must hold the stored word. Before it, the store may instead miss and refetch after the snoop, and a store that hit must still have its word in the writeback data. A stream of 40 stores at full rate with the snoop in the twelfth store's T must be answered hit and dirty with a store in flight, and the stores after it must refetch the line once. A third sweep accepts stores to X and to another line of its set at edges 0, 4, 8 and 12, each followed at the next edge by a load of a line in another set, and takes the snoop at every edge from -4 to 17, with X in E and in M. The answer must be hit, and dirty if and only if X was in M or a store to X was answered before X's refetch, and the writeback data must hold the words of those stores. Where a store's response rose four edges after its acceptance, no other store was writing and no fill had started, the load behind it reads in the store's T cycle. The pipeline section of the specification allows no sequencer slot there, so the load's ``core_resp_valid`` must also rise four edges after its acceptance. The run fails unless every pair was checked so with the snoop taken at the load's own acceptance edge, in both states.
   * - T7
     - ``t_fill``
     - Store misses of two threads go to X and Y of one set, and Y's fill is presented 0 to 5 cycles after X's last beat, one sequence each. Y's four beats must be consecutive, no store may write in the five cycles from Y's first beat, and one sequence must present Y's fill before the replayed store to X writes and take the first beat no earlier than that write. In a second part a load miss of X is held and the same thread's store to X follows, with X's fill presented in the store's R, A, T or M cycle. From the A cycle on, the first beat must not be taken before the store's write slot. The case has the store follow the load in the next cycle, but the cache sends the read only after that store has passed M, so the fill cannot meet it. The store is therefore sent once the read has been accepted.
   * - T8
     - ``t_order``
     - Thread 1 misses on X, the L2 model fills it 10 cycles after the read, and a second load of X word 1 is accepted in one of the cycles from the second beat to two cycles after the last, one sequence each, checked at the accepting edge. Both responses must leave in request order with the right data. The same sweep runs with a store to X word 1 first, whose data the load must return.
   * - T9
     - ``t_retire``
     - Thread 0 uses space 5 and holds three dirty lines. A store miss to X is held by the L2 model for 200 cycles while thread 0 is disabled and space 5 retired, and in a second sequence the store waits behind a held load miss to Y without a miss entry. ``COMMAND_DONE`` must stay 0 while the store is unanswered, and no writeback of the space may be presented before the store's response and X's last fill beat. X and the dirty lines must reach the L2 with their data, and once the command is done every word of X must miss when thread 0 uses space 5 again.
   * - T10
     - ``t_writeback``
     - X in M is the victim of a load of Y, and the L2 model holds ``l2_req_ready`` low for 20 cycles once X's writeback request appears. A snoop of X is taken during the hold. No snoop response may be presented before the edge that accepts the writeback request, the answer must be hit 0, and X's four beats must follow with its data.
   * - T11
     - ``t_writeback``
     - As T10 without the snoop, with ``l2_wb_ready`` held low for 20 cycles from the first beat and loads of X sent once the writeback request is accepted. A load of X must be accepted before X's last beat, the read of X must be presented only after that beat, and the loads must return the written data. The case of the ``misses`` run holds the writeback request instead and does not check that its load met the line in the buffer.
   * - T12
     - ``t_writeback``
     - Y in M is evicted with its writeback request held for 30 cycles, and X in M in another set is snooped during the hold. At the port Y's request must be accepted first, then Y's four beats, then the dirty response for X, presented only after Y's last beat, and then X's four beats. Both lines must reach the L2 with their data. The R-2 case of the ``snoops`` run drives the same interleaving but finds a wrong order only through the data.
   * - T13
     - ``t_snoop``
     - For a load granted S, a load granted E, a store granted E and a store granted M, the L2 model queues a snoop of the line while its read is outstanding and sends it in the cycle after the last fill beat, which the run checks at that edge. The answer must be hit, dirty where M was granted and clean for the loads. The L2 model fails any snoop taken while a read or fill of its line to this cache is unfinished.
   * - T14
     - ``t_writeback``
     - The L2 model has no second cache, so it acts as one that serves another cache's read of X. From the snoop of X until X's data has arrived it holds every fill to this cache and keeps ``l2_snpresp_ready`` low for up to 12 cycles, while it takes every request within bounded time. The snoop is taken once while X's writeback request is held for 8 cycles and once while a read of another line is held on ``l2_req`` ahead of the writeback, so that the writeback request is presented only after the snoop. The writeback request and its four beats must be accepted while the snoop is unanswered, the answer must be hit 0 and come after the request, no fill may be presented meanwhile, and no request may wait 64 cycles on ``l2_req``.

What is not checked
-------------------

- The bench cannot change ``MISS_ENTRIES``, so each run covers the count the design is built with. ``make bench-entries`` runs the whole bench at 2 and 6 entries by building the top level with another default. IDs are only checked to be below 6.
- Which way a line occupies and the pseudo-LRU choice are seen only through data. A line valid in two ways shows as wrong data or a missing read, not directly.
- The way field of a code 8 log entry, and the thread and op fields of a code 9 entry.
- Writeback bursts are compared through the L2 memory after they land, not beat by beat against the reference, because stores may still be in flight for the line.
- ``STATUS.flushed`` while threads keep running after a flush, and whether other spaces run while a retirement waits for its space to drain. Only the walk itself is required to let them run.
- The exact cycle at which a configuration update is applied. Requests in flight across an update accept both outcomes.
- The order of fault log entries between threads.
- The failing bit of a BIST failure in release 1.0, which no register reports.
- Coupling faults inside one word, and couplings that act in up w0, whose outcome depends on what the macros held before the run.
- ``BIST_FIRST_FAIL`` read before done has risen.
- The equivalence checker does not prove the routed netlist of release 1.1 equal to the patched RTL: it ends inconclusive on it, unguided and with both resets named. A chain stands in. The checker proves the synthesized netlist of the patched copy equal to the patched RTL, and ``make equiv-eco-netlists`` proves the routed netlist equal to that synthesized netlist with Yosys and ABC, with the registers cut by name and both clocks tied high, so that which clock a register takes is not compared there. Sign-off's own comparisons (equiv and rtl), which compare clocks, pass on the layout of run eco-final-2. On the first version's layout they had found 16 capture flops of the record that differed from the synthesized netlist in a case that the bench does not drive: they kept the record through a write of ``BIST_START`` until the next capture, which only a read before ``done`` would show, which the patch derivation's signature matching had missed; each match is now proved by a SAT solver.
- The resets run clears a record that a passing run left at 0, so only the bistfault run shows a set record cleared.
- Capture through the scan flops, ``test_mode`` in functional operation and the clock gates' test enables. The scan shift simulation below covers shifting only.
- A second cache behind the L2 for protocol model case T14. The L2 model only acts as one that serves another cache's read, so the run checks the cache's side of decision 5 and not the L2's.
