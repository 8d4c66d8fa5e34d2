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
     - Clk reset in traffic after an even and an odd number of updates and with a full fault log, a command refused during a clk reset, an ID update applied between requests, APB reset in traffic after an even and an odd number of updates and during a flush, a stale fill after a clk reset, and a clk reset too short for ``pclk`` after an odd and an even number of commands. Each reset is followed by an access in its first cycle.
     - DR-8, DR-9, R-6
   * - ``+test=retire``
     - A refused retirement changes nothing (ASIDs of enabled threads 1 to 3), a command is refused while one runs, a load miss and a queued store of the retiring space, other spaces during the walk, written-back data at completion, the ID reused with new contents, retirement and flush beside traffic, a retirement while the L2 holds a fill of another space, retirement of an ASID held only by a disabled thread, and ``STATUS.flushed``.
     - R-4
   * - ``+test=ecc``
     - Single and double injected errors on clean and dirty lines, an error found through another line of the set and by a snoop of another line of the set, the log entry (code 8, set, dirty bit), the counters, refusal while an injection is armed and single errors under traffic.
     - DR-6
   * - ``+test=bist``
     - Start refused with traffic, without a flush and after a thread was enabled, the run with a request and snoops waiting, ``core_req_ready`` and ``l2_fill_ready`` low while busy, a pass on every macro and every line invalid after it.
     - DR-7
   * - ``+test=throughput``
     - Load and store hit rates, alternating stores and loads using every array slot (666 in 1,000 cycles), load hit latency, fill cycles under a store stream, and hits of three threads while the fourth always has a miss outstanding.


     - DR-10, DR-12
   * - ``+test=workload``
     - Every thread stores and loads complementing data over twice the cache size, in all sets and both data macros of every way, with a fill and a writeback on almost every visit, in under 20,000 cycles. Its activity gives the power figures.
     - power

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

``tests/run_bench.sh`` builds the bench once with Verilator into ``build/bench`` from the files and runs listed in ``design.json``, runs them side by side, prints each run's last line and figures, and closes with ``N passed, N failed``. It exits non-zero when the build or any run fails. Each run takes 0.1 to 1.4 s, about 9.5 s for all twelve one after another.


The bench also runs in the four-state simulator with the same files and plusargs.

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
     - spread of clk's arrival over its flops on the extracted wires, one corner a session
     - 80 ps at SS and FF
   * - ``scripts/check_cells.tcl``
     - SLVT share of the standard cells (fill and taps left out), and chain lengths traced in the final layout
     - 32%, and 5%
   * - ``scripts/check_clock_ir.py``
     - static drop at every clock buffer and clock gate of clk and pclk, from sign-off's per-pin voltages, scaled to 1.25 times the virus power
     - 2%
   * - ``scripts/check_floorplan.tcl``
     - utilization, aspect ratio, macro placement and orientation, halos, pin sides, chains and routing layers of the placed design
     - as the floorplan section

``make scan-placed`` and ``make own-checks-bad`` run in CI. ``make signoff`` runs the scan simulation on the final netlist and the three layout checks after the sign-off command.

Protocol model cases
--------------------

The table matches the fourteen directed cases of the protocol models chapter to the runs that drive them. A case counts as covered only where the bench code builds that exact interleaving, not where random traffic may reach it. T10 and T14 are not covered, and ten cases are covered in part, so the protocol models remain the only check of those interleavings.

.. list-table::
   :header-rows: 1
   :widths: 6 12 22 10 50

   * - case
     - run
     - where in tb/
     - verdict
     - reason
   * - T1
     - hazards
     - ``dcu_tb.sv:1026-1052``
     - partly covered
     - Thread 0 sends store and load pairs and capability store and load pairs to one chunk of an M line, and each load must see its own thread's store. The line is never in E, and threads 1 and 2 are queued at the same time, so the cycle spacing is not fixed.
   * - T2
     - hazards
     - ``dcu_tb.sv:1026-1052``, ``1099-1118``
     - partly covered
     - Plain, byte and capability stores go to two words of one chunk while other threads store to the other chunk, and loads and the flushed image are compared. The three stores are not forced into consecutive cycles.
   * - T3
     - misses
     - ``dcu_tb.sv:1257-1272``, ``1283-1290``
     - partly covered
     - The replay queue is filled by one thread's misses beside hits of the other three, and by twelve requests that wait for one fill. A lost or repeated response is caught, but the count at which ``core_req_ready`` falls is not checked.
   * - T4
     - hazards
     - ``dcu_tb.sv:1054-1074``
     - partly covered
     - A store to an S line must send read unique, and loads of every word and a dirty snoop follow. The set holds no other line, so the victim choice never points at another valid way.
   * - T5
     - hazards
     - ``dcu_tb.sv:1076-1097``, ``1120-1156``
     - partly covered
     - Victims are loaded during long fills, and lines in M, E and S take stores at full rate while another thread evicts them. The store is never timed so that its T falls in the cycle in which the load allocates its entry.
   * - T6
     - hazards, snoops
     - ``dcu_tb.sv:1099-1118``, ``1517-1537``
     - partly covered
     - Snoops arrive at random gaps against stores at full rate, and a lost store is caught in the line and the final image. The snoop is not placed one to four cycles after a store to an E line.
   * - T7
     - hazards, throughput
     - ``dcu_tb.sv:1158-1171``, ``2321-2329``
     - partly covered
     - Fills land in a set under a store stream, checked by the fill length and the L2 model's beat checks. Two store misses with the next fill behind the replayed store are not driven.
   * - T8
     - misses
     - ``dcu_tb.sv:1283-1290``
     - partly covered
     - Requests accepted while older requests of their thread still replay are checked for thread order. The second load is not swept over each cycle of the fill.
   * - T9
     - retire
     - ``dcu_tb.sv:1892-1955``
     - partly covered
     - A held load miss and a store queued behind it belong to the retired space, and every request of the space must answer before the command is done. The case in which the store is itself the held miss is not run.
   * - T10
     - none
     - ``dcu_l2_model.sv:365-371`` (checks only)
     - not covered
     - No run snoops a line while its writeback request is held, so rule 2 is checked by the L2 model but never exercised.
   * - T11
     - misses, snoops
     - ``dcu_tb.sv:1314-1334``, ``1450-1467``
     - covered
     - The writeback request of an M victim is held while every line of the set is loaded, and a load misses while a dirty snoop's burst is stalled. The L2 model fails a read sent before the last beat.
   * - T12
     - snoops
     - ``dcu_tb.sv:1484-1515``
     - covered
     - The writeback request of a dirty victim is held for 50 cycles while an M line of another set is snooped, and a dirty response ahead of the victim's burst is caught in the compared lines.
   * - T13
     - hazards, snoops
     - ``dcu_tb.sv:1099-1118``, ``1517-1537``
     - partly covered
     - The L2 model holds a snoop of a line being filled until the last beat and sends it in the next cycle, but the runs reach that state only through random snoop gaps, and not for every granted state.
   * - T14
     - none
     - none
     - not covered
     - The L2 model has no second cache and takes writebacks within ``max_stall`` cycles whatever snoops it has sent.

What is not checked
-------------------

- The bench cannot change ``MISS_ENTRIES``, so each run covers the count the design is built with. ``make bench-entries`` runs the whole bench at 2 and 6 entries by building the top level with another default. IDs are only checked to be below 6.
- Which way a line occupies and the pseudo-LRU choice are seen only through data. A line valid in two ways shows as wrong data or a missing read, not directly.
- The way field of a code 8 log entry, and the thread and op fields of a code 9 entry.
- Writeback bursts are compared through the L2 memory after they land, not beat by beat against the reference, because stores may still be in flight for the line.
- Whether a clk-domain reset alone empties the fault log, as the interface chapter requires (the bench accepts either outcome), and the error counters across a clk-domain reset.
- ``STATUS.flushed`` while threads keep running after a flush, and whether other spaces run while a retirement waits for its space to drain. Only the walk itself is required to let them run.
- The exact cycle at which a configuration update is applied. Requests in flight across an update accept both outcomes.
- The order of fault log entries between threads.
- A macro fault that memory BIST must find, which needs a faulty macro model.
- Capture through the scan flops, ``test_mode`` in functional operation and the clock gates' test enables. The scan shift simulation below covers shifting only.
- Protocol model cases T10 and T14, and the exact interleavings of the ten cases covered in part (see the table above).
