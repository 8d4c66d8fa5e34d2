Protocol models
===============

The coherence messages and the pipeline of the cache controller are checked
by two Murphi models. The message
model holds two caches and the L2 and checks ownership, data and progress
across the L2 port. The pipeline model holds one cache cycle by cycle, with
the stages, the array port arbiter, the miss entries, the replay queue, the
writeback buffer and the sequencer that runs victim reads, snoops and the
retirement walker. Both models are written at the smallest sizes at which
requests collide.

The models are in ``model/``. ``make model`` at the top level, or
``make -C model model``, translates them with rumur (Debian package
``rumur``), compiles the verifiers with ``gcc -O2 -mcx16`` and runs them on
four threads. The build and the logs go to ``build/model``. The target fails
when a model fails or when rumur or gcc is missing.
``make -C model counterexamples`` switches each rule off in turn and
requires the expected failure. The target is not part of CI.

Message model
-------------

The message model (``model/messages.m``) has two caches, two lines and one
address space. Each cache holds one line frame, one miss entry, the one-line
writeback buffer and a store in progress. The L2 keeps a copy of each line
and a directory that records, for each cache, whether it may hold the line
shared or owned. The L2 serves one read at a time.

.. list-table:: Messages
   :header-rows: 1

   * - message
     - channel
     - contents
   * - read shared, read unique
     - ``l2_req``
     - line
   * - writeback request
     - ``l2_req``
     - line
   * - writeback data
     - ``l2_wb``
     - data and tag bit, no address
   * - fill
     - ``l2_fill``
     - line, granted state S, E or M, error
   * - snoop invalidate
     - ``l2_snp``
     - line
   * - snoop response
     - ``l2_snpresp``
     - hit, dirty

A message that its receiver does not expect is an error. This covers a fill
with no miss entry, a writeback request from a cache that does not own the
line, writeback data with no writeback owed, a snoop response with no snoop
outstanding and a dirty response with no data behind it.

Data is tracked for one word per line. Every copy of the word carries its
capability tag bit and a stale flag. When a store completes, the flag is set
on every other copy of the line, in the caches, the buffers, the fills in
flight and the L2. A copy with the flag clear therefore holds the value of
the last completed store, which is what a version counter compared with the
newest version would give, without a counter to wrap. A store writes its tag
bit, chosen freely, with the value.

The model checks the following.

* At most one cache holds a line in E or M, and then no other cache holds
  it in any state.
* Every valid copy holds the value and tag bit of the last completed store,
  and every load returns them.
* Every line's newest value is held by a valid copy, a writeback buffer, a
  fill in flight or the L2 (no store is lost).
* The L2 directory covers every copy that a cache holds.
* From every reachable state, a state with no transaction in flight can be
  reached (rumur liveness), so no message sequence deadlocks.

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) holds one cache. One rule firing
is one ``clk`` cycle, in which the core offers at most one request and every
stage moves at once. The L2 is a free environment that accepts requests,
offers fills with any allowed granted state, sends snoops and takes
writeback data at any time, within the rules under `The L2 seen from the
cache`_. The victim way is chosen freely among the ways that no other miss
entry holds, so every pseudo-LRU outcome is covered.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - item
     - specification
     - model
   * - threads
     - 4
     - 2
   * - sets, ways
     - 128, 4
     - 1, 2
   * - lines in use
     - any
     - 2
   * - chunks per line, words tracked
     - 4, 8
     - 2, 3 (words 0 and 1 in chunk 0, word 2 in chunk 1)
   * - fill and victim read
     - 4 beats
     - 4 slots, the model's chunk 0 written or read in the first slot and
       chunk 1 in the third
   * - ``MISS_ENTRIES``
     - 4 (2 to 6)
     - 2
   * - replay slots
     - ``MISS_ENTRIES + 4``
     - 2
   * - address spaces
     - 256
     - 1, retired once in the drain check

Data is tracked for each word in the way's data chunk and, separately, for
its capability tag bit in the tag entry. Each copy is marked current or
old, as in the message model, and each data chunk also records which line
it came from. A store that completes in W marks every other copy of its
word old. The L2 copy is marked old as a whole, because it is used only
when no valid way or full buffer holds the line, and then any old word is a
loss.

Each request carries the count of older unanswered requests of its thread.
The count is the model's order check, and it also stands for the per-thread
sequence number that the controller needs (see `Replay and order`_).

The model checks the following.

* No load sees new data with an old tag bit or the reverse, no load misses
  the last completed store, and no load returns another line's data.
* No completed store is lost: the way that holds the line, else the full
  writeback buffer, else the L2 holds the newest value of every word.
* No line is valid in two ways of the set (DR-3), and a valid way holds
  only its own line's data.
* Responses of one thread leave in request order, and every accepted
  request gets exactly one response. A request that finds no replay slot is
  an error (DR-2).
* A store write lands on the way that still holds its line, no two users
  take the array port in one cycle, and every fill beat gets its slot.
* The drain check. In every reachable state one rule stops the core,
  retires the address space and lets the L2 answer at once. The cache must
  then answer every request, finish the walk and go idle, with some
  progress at least every 12 cycles and in at most 100 cycles. After the
  walk no line and no miss entry of the space may remain. The drain runs
  inside the rule on a copy of the state, so its cycles are checked but not
  stored.

Rumur's own liveness check was tried first on this model. Its passes over
the stored states had not finished after six minutes. The drain
check replaces it. It shows deadlock and livelock freedom for an L2 that
answers promptly. Waits on the L2 side are the message model's subject.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following are not modelled. They are covered by the testbench.

* Threads 2 and 3, sets other than one, ways 2 and 3, and the set and
  address-space compares. With one set, the bypass's set compare and the
  rule that a sequence holds stores only to its own set are not exercised.
* Replay slots beyond 2. At most two accepted requests are unanswered at a
  time, so both miss entries busy with a third request passing through is
  not reached. With two lines, the wait of a miss while every way of its set
  is held is not reached either.
* The response queue and ``core_resp_ready``. The core takes every response.
* Faulting requests. No request faults in the model, so "a faulting store
  writes nothing" rests on the rule that a store which does not write
  leaves its W slot idle, which a store that misses exercises, and on the
  testbench.
* Fill errors (covered by the message model), tag ECC and scrubs, memory
  BIST, resets and the APB side.
* Snoops and a slow L2 during retirement. The retirement command can fall
  in any reachable state, but the walk itself runs against a prompt L2.

The model differs from the rules decided while modelling in four places:

* The head of the replay queue moves into A when A is free, not straight to T.
* An upgrade's own way goes to I at the first fill beat, not in its victim step.
* A snoop is accepted only when the sequencer is idle.
* A dirty victim starts only when the writeback buffer is empty.

Results
-------

Both models pass with every rule of the specification and every decision
below in place. The figures are from ``make model`` on four threads of a
shared 2.0 GHz Xeon with 15 cores, with a load average of about 7 from other
work. A second run at a load average of about 14 took 9 s and 177 s.

.. list-table:: Runs with all rules in place
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - time
   * - messages
     - 185 bits
     - 422,621
     - 1,184,323
     - 8 s
   * - pipeline
     - 291 bits
     - 2,244,281
     - 18,277,165
     - 125 s

Earlier sizes of the pipeline model did not finish in five minutes. With
three lines and four replay slots the search passed 33 million states. With
two lines and three replay slots it passed 5 million. Two replay slots and
the drain check in one rule brought it to the size above. Offers from the
core are not tried in a cycle in which every replay slot is reserved and no
request is in M, because such an offer is refused and repeats the idle
cycle.

Each failure below was found by switching the named rule off, with the
rest in place. The last case of each model switches off every decision
taken after the review, which leaves the specification as first written.
``make -C model counterexamples`` runs the cases on one thread, so the
search is breadth first and each trace is a shortest one. The trace length
counts rule firings (cycles and L2 actions). Two traces are longer than
they look or than they need be. A liveness failure's trace is not a
shortest one. The retirement cases fail inside the drain rule, whose cycles
are checked but not printed, so their trace ends at that rule. The traces
are written to ``build/model``.

.. list-table:: Failures found with a rule switched off
   :header-rows: 1

   * - rule off
     - model
     - failure
     - states searched
     - trace length
     - test
   * - rule 1, no snoop behind an unfinished fill
     - messages
     - the L2's directory misses a copy, and two owners follow
     - 4,519
     - 14
     - T13
   * - rule 2, snoop answer after the writeback request
     - messages
     - stale fill to the other cache, writeback from a non-owner
     - 55,864
     - 23
     - T10
   * - rule 3, miss waits for the buffer
     - messages
     - load returns the L2's old copy
     - 50,153
     - 21
     - T11
   * - store read and write kept together (DR-5)
     - messages
     - store lost
     - 6,207
     - 15
     - T6
   * - dirty answer only with data in the buffer (decision 2)
     - messages
     - writeback data taken for another line
     - 64,365
     - 24
     - T12
   * - L2 accepts writebacks regardless (decision 5)
     - messages
     - deadlock
     - 267,807
     - 34
     - T14
   * - decisions 2 and 5 both off
     - messages
     - deadlock
     - 45,392
     - 20
     - T12, T14
   * - store bypass (DR-1)
     - pipeline
     - load misses the last store
     - 109,269
     - 17
     - T1, T2
   * - replay slot reserved at acceptance (DR-2)
     - pipeline
     - request stranded with no replay slot
     - 1,729,632
     - 8
     - T3
   * - upgrade keeps its way (DR-3)
     - pipeline
     - line valid in two ways
     - 782,452
     - 25
     - T4
   * - victim to I before the first beat (DR-4)
     - pipeline
     - valid way holds another line's data
     - 490,114
     - 22
     - T5
   * - no sequencer slot in a store window (DR-5), and decision 1
     - pipeline
     - store lost
     - 237,340
     - 19
     - T6
   * - four free slots for a fill (DR-10)
     - pipeline
     - fill beat without a slot
     - 48,767
     - 11
     - T7
   * - sequence start and store hold (decision 1)
     - pipeline
     - store write lands on an invalid way
     - 254,670
     - 19
     - T5
   * - walker after the space drains (decision 4)
     - pipeline
     - retired line allocated after the walk
     - 48
     - 2
     - T9
   * - answer only as the oldest of the thread
     - pipeline
     - responses of one thread out of order
     - 92,745
     - 16
     - T8
   * - decisions 1 and 4 and the order rule off
     - pipeline
     - retired line allocated after the walk
     - 48
     - 2
     - T9

The traces, in short, are these.

* Rule 1. Both caches read line X. The L2 sends the fill of X in E to
  cache 1, then starts cache 0's read and snoops cache 1, which takes the
  snoop before the fill and answers not hit. The L2 drops cache 1 from its
  directory, cache 1 then installs X in E, and the L2 goes on to grant X to
  cache 0 as well.
* Rule 2. Cache 0 holds X in M, and a load miss to Y evicts X into the
  buffer with its writeback request not yet accepted. A snoop of X for
  cache 1 is answered not hit at once. The L2 fills cache 1 from its old
  copy and then receives a writeback of X from a cache that no longer owns
  it.
* Rule 3. Cache 1 holds X in M, a load of Y evicts it into the buffer, and
  a load of X then sends its read before the writeback. The L2 returns its
  old copy.
* Store window in the message model (DR-5). Cache 1 holds X in E and a
  store has read it. A snoop for cache 0 invalidates X and answers clean
  before the store writes, so the store's value is lost.
* Decision 2. Cache 0 holds Y in M and evicts it for a store to X, with
  Y's writeback request not yet accepted. A snoop of X is answered dirty at
  once. The L2 accepts that answer, then Y's writeback request, and takes
  the first burst, which is Y's, as X's data.
* Decision 5. Cache 1 evicts X in M and presents its writeback request.
  The L2 has already accepted cache 0's read of X and snoops cache 1. By
  rule 2 the answer waits for the writeback request, which an L2 that
  accepts nothing while a read is outstanding never takes.
* Both decisions off. Cache 0 holds X in M and Y in its buffer, with Y's
  writeback request held. A snoop of X is answered dirty at once, and the
  L2 waits for X's data. X's data cannot enter the buffer until Y leaves,
  and Y's request is not accepted while the L2 waits.
* DR-1. X is valid in E. A store to X word 0 reads in cycle n and a load
  of word 0 reads in n+1. Without the bypass the load returns the old word
  while the store writes in n+2.
* DR-2 (run with one line and no snoops, since without the reservation the
  number of requests in flight has no bound and the full search is slow).
  One thread sends a store miss to X and two loads. The store waits for its
  fill, and the loads wait behind it in thread order. The third request
  reaches M with both replay slots full.
* DR-3. X is in S in way 0, and a store to X sends read unique. The victim
  choice takes way 1, and the fill makes X valid in both ways.
* DR-4. X is in S in way 0, and a load miss to Y takes way 0 while X
  stays valid. The first fill beat writes Y's chunk 0 into the way that
  still holds X, so a load of X word 0 would return Y's data with X's tag
  bit. A longer trace also has a store make X dirty before the fill, which
  then loses the store.
* DR-5, with decision 1 also off. X is in E and a store to X reads in
  cycle n. A snoop of X looks up in n+1 and sees E. The store writes in
  n+2 and the snoop invalidates in n+3, answering clean, so the store is
  lost. With decision 1 in place this case passes even without the DR-5
  rule, because decision 1 includes it.
* DR-10. A thread's load of X misses, and its store to X follows. X's
  fill is presented while the store is in T in cycle n. Beat 0 goes in
  n+1, and the store's W slot in n+2, which every store in M takes even
  when it misses, falls on beat 1. A store that hits meets a beat of
  another line's fill in the same way.
* Decision 1. X is in E in way 0 and a store to X reads in cycle n, while
  a load miss to Y in M chooses way 0. The clean victim drops to I at once,
  which the specification allowed, and the store writes in n+2 to a way
  that no longer holds X. A first version of the model had the same fault
  in another form. The victim sequence read the MESI flops while the store
  was in M, saw E, and invalidated the line after the store had made it M.
  The decision's start condition covers both.
* Decision 4. A store to X is in R when the space is retired. No miss
  entry exists, so the walker starts, finds nothing and finishes. The store
  then misses and allocates a miss entry for the retired space.
* Order. A thread's load of X misses and waits, and its second load of X
  is accepted during the fill. When the fill ends, the first load leaves
  the replay queue straight for T, ahead of the request in A, in the cycle
  after the second has moved from A to T. At M the second load finds no
  request of its thread in the queue and answers first.

Rules decided while modelling
-----------------------------

The specification leaves the following open. The RTL follows them as
written here, and the models take them so but for the differences named
under `What the pipeline model leaves out`_.

Array port arbiter
~~~~~~~~~~~~~~~~~~

The arbiter sits ahead of T and grants the next cycle's single array slot in
this order.

#. The store now in M. Every store in M takes the next slot for its W,
   whether it hits, misses or faults, so that the grant does not wait for
   the tag compare. A store that does not write leaves the slot idle.
#. A fill beat. Beats 1 to 3 of a running fill always win. Beat 0 wins when
   the fill is presented, its victim way is already I, and no store is in T.
   With a store in M excluded by the first priority, the four beats then
   take four consecutive slots.
#. The sequencer (victim read, victim invalidate, snoop lookup, snoop read,
   snoop invalidate, walker lookup, walker read, walker invalidate), when no
   store is in T.
#. The request in A. A store in A is not granted while a fill is presented
   or running, nor while a sequence holds the set. A request that is not
   granted stays in A.

The sequencer has priority over requests, so a sequence takes its slots
back to back unless it waits for the writeback buffer or fill beats
intervene. Fill beats have priority over the sequencer, so a sequence can
pause for four cycles. Stores stay held during any pause.

Stalls
~~~~~~

* The request in A is held when the slot goes elsewhere. R is held while A
  is occupied and not moving. The head of the replay queue goes straight to
  T, ahead of the request in A.
* ``core_req_ready`` is high when R is free at the next edge and fewer
  accepted requests are unanswered than there are replay slots. A request
  leaves this count when it answers in M.
* A sequence starts only in a cycle in which no store is in T or in M. The
  start is the moment the sequence reads the MESI flops or, for a snoop or
  the walker, is accepted. From its start until its line is I, no store is
  granted T. The walker holds stores from its start until its last way is
  done.
* A dirty victim, a dirty snoop and a dirty way of the walker need the
  empty writeback buffer. A dirty victim reads its state, then waits for the
  empty buffer and holds the sequencer. A snoop or the walker that finds a
  dirty line after its lookup waits for the buffer and keeps holding stores.
* A snoop is accepted when no snoop is held and no snoop response is
  loaded or waiting, and starts when the sequencer is idle. A snoop of a
  line whose writeback request is not yet accepted waits until it is, and
  then answers not hit without an array slot. A snoop of a line whose
  writeback request is accepted answers not hit at once.
* A miss waits in the replay queue when its line has a miss entry, when its
  line is in the writeback buffer (rule 3), or when no entry or no way is
  free. A store to an S line whose way is the victim of another entry waits
  until that entry is done.
* The first fill beat waits until the victim way is I. An upgrade's own way
  goes to I in its victim step, before read unique is sent.

State changes
~~~~~~~~~~~~~

* A store writes its chunk and tag entry and sets M in W. E changes to M
  there, so a second store that reads E between them also writes M.
* The victim goes to I at its invalidate slot. For a dirty victim that slot
  follows its four read slots, and the writeback request is queued in the
  same cycle. A clean victim's change to I is a slot like any other.
* A fill writes the way's chunks with its beats and writes the tag entry,
  valid, with the granted state at the last beat. The miss entry is freed
  at the last beat, and the requests that waited for it may replay from the
  next cycle.
* A snoop invalidates at its invalidate slot. A dirty line's four chunks
  are read into the buffer first, and the response (hit, dirty) is
  presented in the same cycle as the invalidate.
* The walker reads the set's tags, then takes the valid ways in order. A
  dirty way is read and invalidated with its writeback queued, and a clean
  way is invalidated.
* Clean lines leave silently, with no message to the L2. The L2's directory
  is therefore conservative, and a snoop of a line that the cache no longer
  holds answers not hit.
* A fill with error leaves the frame invalid, and the access that missed
  answers with a fault.

Replay and order
~~~~~~~~~~~~~~~~

Each accepted request carries a sequence number within its thread (the
order in which that thread's requests were accepted). A request answers in
M only if it is the oldest unanswered request of its thread, otherwise it
enters the replay queue. The replay queue sends straight to T, ahead of
the request in A, the first entry in arrival order that is the oldest
unanswered request of its thread, whose line has no miss entry and is not
in the writeback buffer, and, if it waited for a free entry, finds an entry
and a way free.

The specification's rule ("a request whose thread already has a request
waiting" waits) is not enough. A younger request already in T passes M
while the older one of its thread is replaying behind it, and it answers
first.

The L2 port
~~~~~~~~~~~

* The cache presents a waiting writeback request on ``l2_req`` ahead of
  waiting reads, and waiting reads lowest miss entry first. A request held on
  ``l2_req`` stays until it is accepted.
* A dirty snoop response is presented only once the line's data is in the
  writeback buffer. Bursts on ``l2_wb`` follow the order in which writeback
  requests and dirty snoop responses were accepted. With one buffer, one
  burst is owed at a time.

The L2 seen from the cache
~~~~~~~~~~~~~~~~~~~~~~~~~~

The cache relies on the L2 for the following. The L2 models of the
testbench must keep to them and check them.

* It accepts writeback requests and writeback data whatever snoops, fills
  or busy lines it has, and it keeps room for ``MISS_ENTRIES`` reads from
  each cache, so that a request held on ``l2_req`` is accepted within
  bounded time.
* It sends no snoop for a line while a fill of that line to this cache is
  unfinished (rule 1), and no fill of a line while its snoop of that line
  to this cache is unanswered.
* It sends no fill of a line while writeback data for that line is owed to
  it, and it takes each writeback burst for the oldest line owed.
* It grants S or E to read shared, S only when another cache may hold the
  line, and E or M to read unique.

Cases for the testbench
-----------------------

Each case below comes from a counterexample of the models. Cycle 0 is the
cycle in which the first request named is accepted (its R cycle), so a
request accepted in cycle c is in T in c+2, in M in c+3 and writes in c+4.
X and Y are lines of one set. "Fill the set" means that loads have made
every way of the set valid in the state given, with the pseudo-LRU pointing
at the way named. Every case also runs the common checks: data and tag bit
of every load against the reference model, one response per request in
thread order, no line valid in two ways, and no stalled port for more than
256 cycles.

T1. Load after store in one chunk (DR-1)
   X is in E. Cycle 0: thread 0 stores a tagged capability to X word 0 with
   store-capability permission. Cycle 1: thread 1 loads X word 0. Cycle 2:
   thread 2 loads X word 1. The load of word 0 returns the new data with tag
   bit 1, and the load of word 1 returns the old word with its old tag bit.
   Repeat with X in M, and with the load to a word of another chunk of X.

T2. Store after store in one chunk and one tag entry (DR-1)
   X is in M. Cycle 0: capability store with tag to X word 0. Cycle 1:
   plain store to X word 1 (same chunk). Cycle 2: plain store to X word 4
   (another chunk). Then loads of words 0, 1 and 4. Word 0 keeps its data
   and tag bit 1, and words 1 and 4 have their new data with tag bit 0.
   Run the same pattern at full store rate for 200 cycles on random words
   of one line.

T3. Replay queue full (DR-2)
   At ``MISS_ENTRIES`` 2 and 6. Thread 0 misses on X, and the L2 holds X's
   fill for 60 cycles. All four threads then offer a request every cycle,
   thread 0 to lines that hit. ``core_req_ready`` falls when
   ``MISS_ENTRIES + 4`` accepted requests are unanswered. Every accepted
   request answers once, thread 0's in order, and none is lost when the
   fill arrives.

T4. Store to an S line (DR-3)
   Fill the set with X in S in way 1 and the pseudo-LRU at way 3. Cycle 0:
   store to X word 0. The cache sends read unique for X, the fill is
   written into way 1, and way 3 is untouched. Then load every word of X.

T5. Clean victim and a store to it (DR-4, decision 1)
   Fill the set with X in E in the way that the pseudo-LRU will choose.
   Cycle 0: thread 0 loads Y (miss). Cycle 1: thread 1 stores to X word 0,
   so its T falls in the cycle in which the load allocates its entry. The
   victim does not go to I before the store's write in cycle 5. X then
   leaves as a dirty writeback carrying the store's data. Loads of X
   offered in every cycle of Y's fill miss, and none returns Y's data.

T6. Snoop in a store window (DR-5)
   X is in E. Cycle 0: store to X word 0. The L2 presents a snoop for X in
   cycle 2 (the store's T). The snoop's lookup comes after the store's
   write in cycle 4. The response is hit and dirty, and the writeback data
   holds the new word. Repeat with X in M, with the snoop in cycles 1, 3
   and 4, and with a stream of stores to X at full rate.

T7. Fill behind a store (DR-10)
   Store misses to X and Y in one set. The L2 fills X and presents Y's fill
   in the cycle after X's last beat. The store to X replays in that cycle.
   ``l2_fill_ready`` rises for Y's first beat only after the store's write,
   and the four beats are taken in four consecutive cycles. No store enters
   T from the cycle in which Y's fill is presented until its last beat.
   Repeat with a load miss to X followed in the next cycle by a store to X
   from the same thread, with X's fill presented while the store is in T.
   The store misses, and X's first beat still waits until the store's W
   slot has passed.

T8. Thread order across a replay
   Thread 1 loads X word 0 (miss) in cycle 0. The L2 returns X's fill after
   10 cycles, and thread 1 loads X word 1 in each cycle from the second fill
   beat to two cycles after the last, one run for each cycle. The two
   responses leave in request order. Repeat with a store to X word 1 as the
   first request.

T9. Retirement with requests in flight (decision 4)
   Thread 0 uses space 5. Cycle 0: thread 0 stores to X (miss), and the L2
   holds X's fill for 200 cycles. Over APB, disable thread 0 and write the
   retirement command for space 5 while the store is unanswered. Repeat
   with a load miss of thread 0 to Y ahead of the store, so that the store
   waits in the replay queue without a miss entry when the command arrives.
   The walker starts only after the store has answered and X's fill
   has ended. X's data is written back, and
   after the retirement status shows done, loads of every word of X from a
   thread re-enabled with space 5 miss.

T10. Snoop of a queued writeback (rule 2)
   X is in M in the pseudo-LRU way. A load of Y evicts X, and the L2 holds
   ``l2_req_ready`` low for 20 cycles once X's writeback request appears.
   The L2 presents a snoop for X during those cycles. No snoop response is
   presented until the writeback request is accepted. The response is then
   not hit, and X's writeback data follows.

T11. Miss to a line in the writeback buffer (rule 3)
   As T10 without the snoop, with ``l2_wb_ready`` low for 20 cycles, and a
   load of X after the eviction. The read of X appears on ``l2_req`` only
   after the last beat of X's writeback is accepted, and the load returns
   the written value.

T12. Dirty snoop with the buffer full (decision 2)
   Y is in the buffer with its writeback request held (``l2_req_ready``
   low), and X is in M. The L2 presents a snoop for X. The order at the
   port is: Y's writeback request accepted, Y's four beats, the dirty
   response for X, then X's four beats. No dirty response is presented
   while Y is in the buffer.

T13. Snoop right after a fill (rule 1)
   The L2 model presents a snoop for X in the cycle after the last beat of
   X's fill is accepted, for each granted state. The response is hit, and
   dirty when M was granted and a store followed. The L2 model asserts that
   it never snoops a line with an unfinished fill to this cache.

T14. Writeback during an outstanding snoop (decision 5)
   As T10, with the L2 model busy with another cache's read of X and
   waiting for this cache's snoop response. The L2 model accepts the
   writeback request and data while the snoop is outstanding, and every
   request held on ``l2_req`` is accepted within 64 cycles.
