Interface
=========

Melun-DCU is seen from four sides: the core port on the north edge, the L2 port on the south edge, and the APB port, clocks, resets and test pins on the west edge. This chapter gives every port, every register and the outcome wherever two requests can meet on one address or resource. All numbers that a testbench needs are given here.

Conventions
-----------

Every valid/ready channel transfers on a rising edge of its clock where both are 1. Once valid is asserted, the payload stays stable and valid stays high until the transfer. Ready may depend on nothing but state, never combinationally on the same channel's valid.

Virtual addresses are 48 bits wide. A line is 64 bytes, a chunk 16 bytes, a word 8 bytes. Bit fields of an address use the names below.

=============  ===========  ==========================================
field          bits         use
=============  ===========  ==========================================
line address   47:6         ``l2_req_line``, ``l2_snp_line``
virtual tag    47:13        tag entry
set            12:6         tag and data macro address
chunk          5:4          bit 5 selects the data macro of a way, bit 4 its address LSB
word           5:3          capability tag bit of the line
byte           2:0          byte lane within a word
=============  ===========  ==========================================

Data is little-endian. Word ``2c`` of chunk ``c`` is carried on bits 63:0 of a 128-bit beat and word ``2c+1`` on bits 127:64. Bit 0 of a 2-bit tag field belongs to the lower word.

Clocks, resets and test
-----------------------

=============  =====  ===============================================================
port           dir    description
=============  =====  ===============================================================
clk            in     cache clock, 850 MHz (1.176 ns)
rst_n          in     clk-domain reset, active low, at least 2 clk cycles wide
pclk           in     APB clock, 100 MHz, asynchronous to clk
presetn        in     pclk-domain reset, active low, at least 2 pclk cycles wide
test_mode      in     1 in scan modes: reset synchronizers bypassed
scan_en        in     scan shift enable, also opens every clock gate
scan_in[7:0]   in     scan chain inputs
scan_out[7:0]  out    scan chain outputs (driven only after chain stitching)
=============  =====  ===============================================================

Both resets are sampled by two-flop synchronizers and act synchronously. ``test_mode`` and ``scan_en`` must be 0 in functional operation.

Core request
------------

=======================  =====  ==================================================
port                     width  description
=======================  =====  ==================================================
core_req_valid           1      request valid
core_req_ready           1      request accepted when 1 together with valid
core_req_thread          2      hardware thread, 0 to 3
core_req_op              2      operation (table below)
core_req_size            2      0: 1 byte, 1: 2 bytes, 2: 4 bytes, 3: 8 bytes
core_req_cursor          64     capability cursor
core_req_base            64     capability base (inclusive)
core_req_top             64     capability top (exclusive)
core_req_perms           16     capability permissions (table below)
core_req_offset          64     offset added to the cursor
core_req_wdata           64     store data, in the low bytes for sizes under 8
core_req_wtag            1      tag bit of the stored capability
=======================  =====  ==================================================

=====  =================  ===============================================================
op     name               action
=====  =================  ===============================================================
0      load               reads ``size`` bytes, zero-extended; ``core_resp_tag`` is 0
1      store              writes ``size`` bytes and clears the word's capability tag bit
2      capability load    reads the 8-byte word and its tag bit; ``size`` is ignored
3      capability store   writes the 8-byte word and its tag bit; ``size`` is ignored
=====  =================  ===============================================================

=====  =============  ============================================================
bit    name           meaning
=====  =============  ============================================================
0      load           loads and capability loads are permitted
1      store          stores and capability stores are permitted
2      load_cap       a capability load returns the stored tag bit (else 0)
3      store_cap      a capability store may set the tag bit (else it writes 0)
15     valid          the authorizing capability is tagged
=====  =============  ============================================================

Bits 14 to 4 are ignored. The effective address is ``cursor + offset`` modulo 2^64.

The response tag bit of a capability load is the word's stored tag bit AND ``load_cap``. A capability store writes the tag bit ``core_req_wtag`` AND ``store_cap``. A store writes only the bytes it names. A plain store of any size clears the tag bit of the word that it writes, so no word can keep its tag bit after a plain store changed it.

Core response
-------------

=======================  =====  ==================================================
port                     width  description
=======================  =====  ==================================================
core_resp_valid          1      response valid
core_resp_ready          1      response taken when 1 together with valid
core_resp_thread         2      thread of the request
core_resp_data           64     load data, zero-extended from the low bytes; 0 for stores and faults
core_resp_tag            1      tag bit of a capability load; 0 otherwise
core_resp_fault          1      the request faulted and changed nothing
core_resp_code           4      fault code, 0 when ``core_resp_fault`` is 0
=======================  =====  ==================================================

Every accepted request gets exactly one response. Responses of one thread return in the order of their requests. Responses of different threads may return in any order. A request is accepted only while a slot of the eight-entry response queue is free for it, so ``core_resp_ready`` low never stalls the pipeline combinationally, and the core may hold it low for any time.

Fault codes
-----------

When several faults apply, the lowest code is reported. A faulting request writes nothing, allocates no miss entry and sends nothing to the L2. Every fault is also entered into the fault log.

====  ========  ==================================================================
code  name      condition
====  ========  ==================================================================
0     none
1     disabled  the thread is disabled in ``THREAD_EN``
2     untagged  ``perms[15]`` is 0
3     perm      a load or capability load without ``load``, a store or capability store without ``store``
4     align     the effective address is not a multiple of the access size (8 for capability operations)
5     canon     bits 63 to 48 of the effective address differ from bit 47
6     bounds    effective address below base, or effective address plus size above top (65-bit compare)
7     bus       the line's fill returned with ``l2_fill_error``
====  ========  ==================================================================

Codes 8 and 9 appear only in the fault log (see ``FAULT_INFO``).

Timing at the core port
-----------------------

A load hit accepted at clock edge ``k`` raises ``core_resp_valid`` at edge ``k+4`` when the response queue is empty and ``core_resp_ready`` is 1. With no misses and ``core_resp_ready`` held at 1, one load is accepted every cycle, and one store every two cycles with loads taking the other cycles. ``core_req_ready`` is 0 while the clk domain is in reset, until the configuration update that follows any reset has been applied, while memory BIST runs, and when no replay slot or response queue slot is free.

L2 request
----------

=====================  =====  ==========================================================
port                   width  description
=====================  =====  ==========================================================
l2_req_valid           1      request valid
l2_req_ready           1      request accepted
l2_req_op              2      0: read shared, 1: read unique, 2: writeback, 3: never sent
l2_req_line            42     virtual line address (bits 47 to 6)
l2_req_asid            8      address-space ID of the line
l2_req_id              3      miss entry of a read; 0 for a writeback
=====================  =====  ==========================================================

A load miss sends read shared. A store or capability store miss, and a store to a line held in S, sends read unique. An upgrade from S keeps the line in its way. At most ``MISS_ENTRIES`` reads are outstanding, with distinct IDs below ``MISS_ENTRIES``. A writeback request is followed by exactly four beats on the writeback data channel.

L2 writeback data
-----------------

=====================  =====  ==========================================================
port                   width  description
=====================  =====  ==========================================================
l2_wb_valid            1      beat valid
l2_wb_ready            1      beat accepted
l2_wb_data             128    chunk 0, 1, 2 and 3 in that order
l2_wb_tags             2      capability tag bits of the chunk's two words
l2_wb_last             1      1 on the fourth beat
=====================  =====  ==========================================================

Bursts carry no address. They follow the order in which writeback requests and dirty snoop responses were accepted, and the L2 matches them by that order. A burst starts only after its request or snoop response was accepted.

L2 fill
-------

=====================  =====  ==========================================================
port                   width  description
=====================  =====  ==========================================================
l2_fill_valid          1      beat valid
l2_fill_ready          1      beat accepted
l2_fill_id             3      miss entry that the fill answers
l2_fill_data           128    chunk 0, 1, 2 and 3 in that order
l2_fill_tags           2      capability tag bits of the chunk's two words
l2_fill_last           1      1 on the fourth beat
l2_fill_state          2      granted state, sampled on the last beat: 1 S, 2 E, 3 M
l2_fill_error          1      sampled on the last beat: the line is not installed
=====================  =====  ==========================================================

A fill answers read shared with S or E, and read unique with E or M. Its first beat is accepted only when the cache can give it four consecutive array slots. Once the first beat is accepted, ``l2_fill_ready`` stays 1 for three more cycles and the L2 must present the remaining three beats in those cycles. The line is written valid with the last beat. A fill with an error installs nothing, frees its miss entry and answers every request waiting for it with fault 7. A fill whose ID names a free miss entry is accepted, written nowhere, counted, and logged with code 9.

L2 snoop
--------

=====================  =====  ==========================================================
port                   width  description
=====================  =====  ==========================================================
l2_snp_valid           1      snoop valid
l2_snp_ready           1      snoop accepted
l2_snp_line            42     virtual line address
l2_snp_asid            8      address-space ID
l2_snpresp_valid       1      response valid, one for each snoop, in snoop order
l2_snpresp_ready       1      response accepted
l2_snpresp_hit         1      the line was valid in the cache
l2_snpresp_dirty       1      the line was in M; its data follows on the writeback channel
=====================  =====  ==========================================================

A snoop invalidates the line whatever its state. A dirty snoop response is sent only once the line's data is in the writeback buffer, so the burst that follows it is never taken for another line's.

Rules for the L2
----------------

The cache relies on the L2 to keep these rules. A testbench L2 model must keep them too, and should stall every channel at random within them.

1. The L2 sends no snoop for a line while a fill of that line to this cache is unfinished. A fill is unfinished from the cycle its first beat is presented until its last beat is accepted. A snoop of a line whose read is outstanding finds the line I and is answered hit 0.
2. The L2 accepts writeback requests and writeback data within a bounded time, whatever snoops, fills or busy lines it has. It reserves room for ``MISS_ENTRIES`` reads, so a read held on ``l2_req`` never blocks a writeback behind it.
3. The L2 sends the four beats of a fill in consecutive cycles once the first is accepted.
4. A fill is sent only for a read that the L2 has accepted, except where a clk-domain reset has freed the entry (see Resets). The L2 presents a fill left from before a clk reset before it accepts a new read with that ID, or not at all.
5. The L2 sends no fill for a line while its snoop of that line to this cache is unanswered, or while writeback data for that line is still owed to it.

APB port
--------

``pclk`` clocks the port. ``apb_pready`` is always 1, so every access takes two cycles. ``apb_pslverr`` is 1 on an access to an unmapped address and where a register below says so. A write with ``apb_pslverr`` changes nothing.

======================  =====  =======================================
port                    width  description
======================  =====  =======================================
apb_psel                1      select
apb_penable             1      access phase
apb_pwrite              1      write
apb_paddr               12     byte address, bits 1:0 ignored
apb_pwdata              32     write data
apb_prdata              32     read data, 0 on writes and errors
apb_pready              1      always 1
apb_pslverr             1      error response
======================  =====  =======================================

Registers
---------

=======  ================  ====  ========  ===================================================================
address  name              type  reset     fields
=======  ================  ====  ========  ===================================================================
0x000    ID                RO    44435532  identification, 44435531 in release 1.0
0x004    THREAD_EN         RW    0         [3:0] enable of thread 0 to 3
0x008    THREAD_ASID       RW    0         [8t+7:8t] address-space ID of thread t
0x00C    STATUS            RO    0         [0] synced, [1] command busy, [2] BIST busy, [3] injection armed, [4] flushed
0x010    RETIRE            WO              [7:0] address-space ID to retire
0x014    FLUSH             WO              any value starts a flush
0x018    COMMAND_DONE      RO    0         [0] last command complete
0x020    FAULT_INFO        RO    0         [31] valid, [29:28] thread, [27:26] op, [25:22] code, [15:0] address bits 47:32
0x024    FAULT_ADDR        RO    0         address bits 31:0 of the oldest entry
0x028    FAULT_POP         WO              any value removes the oldest entry
0x02C    FAULT_OVERFLOW    RO    0         [7:0] entries lost while the log was full, modulo 256
0x030    COUNTERS          RO    0         [7:0] corrected tag errors, [15:8] uncorrectable tag errors, [23:16] dropped fills, [31:24] fills with error, each modulo 256
0x040    ECC_INJECT        WO              [6:0] check bits to invert on the next tag write
0x050    BIST_START        WO              any value starts memory BIST
0x054    BIST_STATUS       RO    0         [0] busy, [1] done, [2] pass, [27:16] fail of macro 11 to 0
0x058    BIST_FIRST_FAIL   RO    0         from release 1.1: [0] valid, [4:1] macro, [11:5] bit, [14:12] element, [15] expected value
0x060    BIST_ADDR0..11    RO    0         at 0x060 + 4m: [8] fail, [7:0] first failing address of macro m
=======  ================  ====  ========  ===================================================================

Writes to RO registers are ignored without an error. Reads of WO registers return 0. Bits that the table does not name read 0, and writes to them are ignored.

Configuration. ``THREAD_EN`` and ``THREAD_ASID`` live in the pclk domain. After every write to either, and after either reset ends, the whole configuration is sent to the clk domain as one update. ``STATUS.synced`` is 1 from the acknowledgement of the latest update until the next write or reset. The clk domain applies an update between two requests, so every request sees either the old or the new configuration whole. A request of a thread that is disabled at its A stage faults with code 1. A request keeps the configuration of its first A stage through every replay.

Commands. ``RETIRE``, ``FLUSH``, ``ECC_INJECT`` and ``BIST_START`` send a command to the clk domain. One command is in flight at a time. A command write answers ``apb_pslverr`` when ``STATUS.synced`` is 0 or a command is busy. ``RETIRE`` also answers it when an enabled thread uses that address-space ID. ``BIST_START`` also answers it unless every thread is disabled and ``STATUS.flushed`` is 1. ``COMMAND_DONE`` falls with each command write and rises when the clk domain reports the command complete. ``STATUS.flushed`` rises when a flush completes with no thread enabled at any time from the ``FLUSH`` write to its completion, and falls while a thread is enabled, when BIST starts and after either reset. ``BIST_START`` clears the BIST results, and for a BIST command ``COMMAND_DONE`` rises once the results have been captured. Reads of registers fed from the clk domain, other than ``COMMAND_DONE``, return their reset values while a reset handshake is in progress.

Retirement and flush. The walker starts once no request, miss entry, replay slot or pending fill belongs to the address space (all spaces for a flush). It then visits sets 0 to 127 in ascending order, writes back every dirty line of the space and invalidates every line of the space. Requests of other spaces go on meanwhile. The command completes when the walk ends and the last writeback burst it caused has been accepted.

ECC injection. The mask is applied to the check bits of the next tag entry written (by a fill, a store or a correction) and then cleared, which completes the command. A mask with one bit set gives a correctable error, with two bits an uncorrectable one. A mask of 0 completes with the next tag write and inverts nothing.

Fault log. Four entries cross from the clk domain in a Gray-coded FIFO. Each faulting response enters its thread, op, code and effective address. An uncorrectable tag error enters code 8 with the thread and op of the access, and address bits 12:6 holding the set, 1:0 the way and 2 set when dirty data was lost. A dropped fill enters code 9 with address bits 2:0 holding its ID. Thread, op and the other address bits of a code-9 entry are 0. A code-8 entry found by a snoop, a victim read or the walker has thread 0 and op 0. An entry that finds the log full is counted in ``FAULT_OVERFLOW`` and lost. ``FAULT_INFO.valid`` is 0 when the log is empty.

Memory BIST. March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) runs on every macro at clk speed through the array port, with all-zero and all-one words. Data macros are tested in pairs of halves, as a load reads them, and the four tag macros together. An element visits both halves of an address before the next address, half 0 first when it counts up and half 1 first when it counts down. Macros 0 to 7 are the data macros (way ``w``, half ``b`` as ``2w+b``), 8 to 11 the tag macros of ways 0 to 3. ``BIST_STATUS.pass`` is 1 when no macro failed. The run takes about 6,500 clk cycles. While it runs, ``core_req_ready`` and ``l2_fill_ready`` are 0 and snoops are answered with hit 0. When it ends every line is invalid. ``BIST_STATUS.busy`` falls up to two pclk cycles before ``BIST_STATUS.done`` rises, because the results cross with the command's completion, so software waits for ``done`` (or ``COMMAND_DONE``) before it reads the results.

First failure (release 1.1). ``BIST_FIRST_FAIL`` records the first miscompare of a run. Its macro field uses the numbering of ``BIST_STATUS``. The bit field gives the bit of that macro's word that read wrong (0 to 127 for a data macro, 0 to 63 for a tag macro), counted as the macro's own data pins are. The element field gives the March C- element of the failing read, numbered from 0 in the order above (0 is up w0, 5 is the final up r0), and the expected field the value that the element's read expected, which is 1 in elements 2 and 4 and 0 otherwise. The data macros are tested before the tag macros, so the record names a tag macro only when no data macro failed. Where several macros or bits miscompare in one read cycle, the lowest macro number is recorded, and within it the lowest bit. ``BIST_START`` and either reset clear the register with the other BIST results, and it is read, like them, once ``BIST_STATUS.done`` has risen. Software tells release 1.1 from 1.0 by ``ID``, which reads 0x44435532 from release 1.1 on, and only then finds ``BIST_FIRST_FAIL`` at 0x058. The comparison still runs at clk speed and the run length is unchanged. The miscompares are registered in groups of 32 bits, each with its lowest failing bit, so the record is written one cycle after the failing read is compared.

Tag ECC
-------

Each tag entry carries 7 SECDED check bits over its 52 bits of tag, address-space ID, valid and capability tag bits. A single-bit error on a valid way aborts the access, the corrected entry is written back and the access replays. An uncorrectable error on any way invalidates that way whatever its state, is logged with code 8, and the access replays once. A dirty line lost so is not written back. Snoops and the walker compare the corrected entry. They neither write back nor count a single-bit error, and handle an uncorrectable one as an access does, after which a snoop answers hit 0. A faulting request handles no tag error. The next access that does not fault handles it.

Where requests meet
-------------------

The outcomes below hold however the requests are timed. Where an order is called free, either order may be seen and both are correct.

====================================================  ================================================================================
case                                                  outcome
====================================================  ================================================================================
load after store, same word, same thread              the load returns the store's bytes and tag bit
load after store, same chunk, another word            the load returns the older contents of its word, with its own tag bit
store after store, same thread, same chunk or line    both land in acceptance order, word by word and tag bit by tag bit
stores of different threads, same chunk or line       free order; each store lands whole between its acceptance and its response
load and store of different threads, same word        free order between threads; the load sees all of the store or none of it, data and tag bit together
snoop against a store in flight                       the store either completes before the snoop's read (the L2 gets its data) or after the snoop's invalidate (the store misses and refetches); never lost
load of a victim line during its replacement fill     the victim is I before the first fill beat, so the load misses and refetches it
miss to a line in the writeback buffer                waits until the buffer's last beat is accepted, then sends its read
store to a line being evicted or snooped              held until the line is I, then misses
retirement against traffic                            requests of the retiring space complete first; other spaces go on during the walk
flush against traffic                                 the walk runs beside traffic; a line refilled behind the walker stays valid
BIST start against traffic                            refused with ``apb_pslverr`` unless every thread is disabled and a flush completed
two fills or a fill and a store for one set           the fill's four slots are consecutive and no store enters T while a fill runs
snoop to a line whose writeback is queued             answered hit 0 after the writeback request is accepted
====================================================  ================================================================================

Resets
------

A clk-domain reset (``rst_n``) empties the cache: every line becomes invalid, miss entries and replay slots are freed, the writeback buffer and response queue are emptied and dirty data is lost. While it lasts, ``core_req_ready``, ``l2_fill_ready`` and ``l2_snp_ready`` are 0, and so is every valid output. The core and the L2 reset their side of both ports with ``rst_n``. A fill burst under way when ``rst_n`` falls may stop at any beat. ``THREAD_EN``, ``THREAD_ASID`` and ``COMMAND_DONE`` keep their values, and the configuration is sent again when the reset ends. The fault log, ``FAULT_OVERFLOW``, ``COUNTERS`` and the BIST results are cleared, because their sources are in the clk domain and both ends of their crossings reset together. A command cut off by the reset is never reported complete. ``core_req_ready`` and ``l2_fill_ready`` rise only when the resent configuration has been applied (``STATUS.synced``), so no fault-log entry of the first cycles after the reset is lost. ``l2_snp_ready`` rises as soon as the clk domain leaves reset, because a snoop needs no configuration and, with every line invalid, finds no tag error to log.

A pclk-domain reset (``presetn``) returns the registers to their reset values, which disables every thread, clears the fault log and BIST results, and sends that configuration when it ends. APB accesses while it lasts answer ``apb_pslverr``. A walk or BIST run in progress goes on, and its completion is not reported. A cut BIST run captures no results. A command written meanwhile is accepted at once and completes after the walk or BIST run. An armed ECC injection also stays armed, is applied to the next tag write, and is not reported. Until the resent configuration has been applied, the clk domain holds ``core_req_ready`` and ``l2_fill_ready`` at 0. Snoops are still taken meanwhile. A fault-log entry or count that arises from the fall of ``presetn`` until the update after it has been applied may be lost.

Each reset is latched in its own domain and synchronized into the other, which holds its end of every crossing in reset until it acknowledges. Both ends of every crossing therefore reset together, even for a reset pulse too short for the other clock to sample.

The first access after a reset ends is accepted once ``core_req_ready`` is 1 and behaves as on an empty cache. A fill for an entry that the reset freed is dropped and logged with code 9.
