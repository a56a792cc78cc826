Protocol models
===============

Ordering is a main job of the cache. Locked reads bypass queued normal traffic, writes commit before B, and writebacks go out ahead of fills. We check these rules in two small Murphi models before the queue, tag pipeline and slot arbiter are written in RTL. The message model covers the normal path with the memory controller's channels. The pipeline model follows the front end, queue, tag pipeline, arbiter and R return buffer cycle by cycle.

Both models are checked with Rumur (Debian package ``rumur``), which writes a C verifier for each model. ``make model`` copies each model into ``build/model/`` with its constants set, builds the verifier with ``gcc -O2 -mcx16`` on four threads and runs it with a limit of five minutes. It runs outside CI.

Every naive rule that we tried is kept in its model as a constant. The default value is the rule that holds, and a run of its own sets the naive value and must end in the counterexample named in the Makefile. A run that finds no counterexample there, times out or prints no summary fails, as does a default run that finds an error or misses a cover point. Each counterexample below is a testbench case. The rules that the RTL must follow are collected at the end.

Message model
-------------

``model/messages.m`` is an asynchronous model in which every unit moves by its own rules, in any order.

- Two AXI IDs send two requests each. A request is a read of a line, a write of the whole line, or a partial write of half of beat 0, which needs a read-modify-write. W data travel with the request.
- Two lines (A and B) share one set with one allocatable way, as if the other three ways were locked, so every miss evicts the other line. A second configuration has no allocatable way, and every miss is served without allocation.
- The normal queue holds two requests and issues them in order. A request waits at the head while an older request to its line still has bank slots to take.
- One hit is in flight at a time with its slots, beside one miss. The miss unit has one writeback buffer.
- The slot arbiter grants hit beats, then fills, then writeback reads, then read-modify-writes, one slot at a time.
- Fill and writeback requests leave on one in-order request channel, writeback data on their own channel, and fill data come back on a third. The memory controller holds up to three requests and may serve them in any order, except that requests to one line are served in the order they were sent.
- One uncorrectable upset may hit any beat of the cached line. Its data are modelled as lost, and any beat rebuilt from it carries a value that no write produced.

Each write carries a value that no other write uses. The model checks:

- data: every OKAY beat holds data of its own line, no older than the latest write whose B was sent before the read was accepted. SLVERR appears only after an upset.
- order: R beats and B responses of one ID come back in acceptance order.
- ownership: at most one dirty copy of a line exists, in the cache or in a writeback on its way to memory. A cached copy holds the latest data, and memory holds it whenever the line is neither dirty in the cache nor in a writeback.
- deadlock: every state that is not the end of the traffic has a rule to fire, and a message that its receiver does not expect (fill data with no miss waiting) is an error.

Cover points make each run show that it reached the cases above: a dirty victim written back, writeback data sent ahead of the request, a miss waiting for an older read-modify-write, an uncorrectable beat in a victim and under a partial write, a read answered with SLVERR, and the memory controller serving a younger request first. A cover point that is never reached fails the run.

The model leaves out locked reads, R back-pressure and the return buffer's credits (all in the pipeline model), bursts longer than one line, W data that arrive apart from their AW, pseudo-LRU with more than one allocatable way, fill errors, tag and lock-map parity errors, corrected errors, preload and reset.

Pipeline model
--------------

``model/pipeline.m`` is synchronous. One rule firing is one clock edge, and its parameters are the inputs of the cycle that ends there: the request that the interconnect presents next, RREADY, a fill beat from memory, a window disable, a LOCK_IDS write and the choice of victim, which stands for the pseudo-LRU and is left free. The stages follow the plan's pipeline table, with the AR handshake at E0.

- Two masters share the AR and AW channels, which carry one request a cycle and hold it until it is taken. The locked master (ID 1) sends two reads, each a locked read of line A of one or two beats or a one-beat read of line B, which takes the normal path. The normal master (ID 0) sends two requests, each a two-beat read or a one-beat write of A or B.
- The set has two ways. Way 0 holds A, locked by the one window. Way 1 holds B, a third line or nothing at the start. Memory answers a fill with one beat in any cycle it chooses.
- Front end: each AR is classified in its acceptance cycle. ARREADY is a register. It is low for N - 1 cycles after a locked read of N beats, while a normal read of an ID that was in the locked-ID set at its acceptance is outstanding, while the queue is full, while a new LOCK_IDS waits for the core, and while the grant queue is full.
- Locked path: AR register in cycle 1, lock-map read in cycle 2, way find and grant in cycle 3 from an in-order grant queue of two requests, bank read in cycle 4, SEC-DED and R register in cycle 5, and the beat on R at E6.
- Normal path: a queue of two requests with bypass, tag read in cycle 2, compare in cycle 3 and hit beats from cycle 4. The compare stage waits while the hit slots of the request ahead are not all granted. A miss blocks the normal path, waits for the older hit slots, takes an invalid way or else any unlocked way, reads a dirty victim in two writeback slots and writes the fill in two fill slots. A read miss forwards its fill beats to R, and a write miss merges into the fill.
- Slot arbiter: one slot a cycle, to the locked path first, then hit beats, fills and writeback reads.
- R return buffer: the R register at the port, a FIFO of locked beats that is loaded onto R ahead of normal and forwarded fill beats, and three entries of which normal beats may use two. A read slot, and a forwarded fill beat, need an entry for every beat already buffered or in flight.
- Window: one disable. Reads accepted after it take the normal path. The sweep clears the lock of way 0 once every locked read accepted before the disable has taken its last slot.
- LOCK_IDS: in a run of its own, one write adds or removes the locked master's ID, and the core takes the new set once no read is outstanding.

The model checks:

- six cycles: every locked read carries a latency counter. Its first beat never leaves before E6. It leaves exactly at E6 whenever RREADY is high in every cycle from the acceptance cycle to E6 and has been high since every older outstanding locked read was accepted, or whenever RREADY is high at E5 and E6 and no older locked read is outstanding at acceptance. The condition is discussed with its counterexamples below.
- order: R beats of one ID leave in acceptance order, and the beats of a burst in order. B responses leave in order.
- data: every beat holds data of its own line, no older than the latest write whose B was sent before the read was accepted.
- slot ownership: at most one grant in a cycle, and a locked request is refused the slot only when the R return buffer has no free entry. No queue or buffer overflows.
- deadlock: outstanding work that makes no progress for four cycles while RREADY is high and memory answers is an error. Progress is any handshake, grant, pipeline move, fill beat, sweep or change of the locked-ID set.

Three runs hold: ``pipeline`` with the window disabled during traffic, ``pipeline-lock-ids`` with a LOCK_IDS write and no disable, and ``pipeline-locked-stream`` with three locked reads and one normal request, which fills the grant queue. Cover points show a locked read waiting at the grant, a locked beat ahead of a buffered normal beat, the window swept while reads are outstanding, a line evicted from way 0 after the sweep, a normal read of the locked ID outstanding, the new LOCK_IDS taken, ARREADY held by the grant queue, two locked reads in flight, a fill beat forwarded beside buffered beats, and a locked read that was owed six cycles and got them.

The model leaves out partial writes and uncorrectable data (both in the message model), the memory channels (memory takes a victim's beats at its writeback slots), more than one window, preload and a new enable, a sweep longer than one cycle, the refusal of LOCK_IDS writes while a window is enabled, parity errors, reset, W data apart from AW, and bursts longer than two beats. It does not check the seven-cycle normal hit or any throughput.

Results
-------

These figures come from one ``make model`` run on four threads, the run whose traces are described below. The verifiers search with four threads, so another run can report a different trace of the same failure, and its state counts for the failing runs can differ.

.. list-table::
   :header-rows: 1
   :widths: 36 34 12 10 8

   * - run
     - settings
     - outcome
     - states
     - time (s)
   * - messages
     - defaults
     - holds
     - 20,195,893
     - 123
   * - messages-unallocated
     - ALLOCATE=0
     - holds
     - 3,710,501
     - 22
   * - messages-miss-no-wait
     - MISS_WAIT=0, REQUESTS=1, UPSETS=0
     - counterexample
     - 1,620
     - 0
   * - messages-miss-waits-for-writes
     - MISS_WAIT=1
     - counterexample
     - 381,435
     - 2
   * - messages-merge-uncorrectable
     - MERGE_UNCORRECTABLE=1
     - counterexample
     - 19,761
     - 0
   * - messages-writeback-uncorrectable
     - WRITEBACK_UNCORRECTABLE=1
     - counterexample
     - 209,919
     - 1
   * - messages-split-request-channel
     - SPLIT_REQUEST_CHANNEL=1
     - counterexample
     - 4,390,692
     - 24
   * - messages-memory-reorders-line
     - SAME_LINE_ORDER=0
     - counterexample
     - 3,671,377
     - 19
   * - messages-no-end-rule
     - END_RULE=0
     - counterexample
     - 1,633,148
     - 8
   * - pipeline
     - defaults
     - holds
     - 3,099,589
     - 64
   * - pipeline-lock-ids
     - DISABLES=0, IDS_CHANGES=1
     - holds
     - 5,161,759
     - 98
   * - pipeline-locked-stream
     - LOCKED_READS=3, NORMAL_REQUESTS=1
     - holds
     - 2,262,618
     - 47
   * - pipeline-one-r-fifo
     - ONE_R_FIFO=1
     - counterexample
     - 989,373
     - 12
   * - pipeline-no-reserve
     - RESERVE=0
     - counterexample
     - 1,067,765
     - 14
   * - pipeline-sweep-at-disable
     - SWEEP_AT_DISABLE=1
     - counterexample
     - 818
     - 0
   * - pipeline-sweep-after-lock-map
     - SWEEP_AT_DISABLE=1, DISABLE_WHEN_MAPPED=1
     - counterexample
     - 2,356,693
     - 45
   * - pipeline-hold-cycles
     - GRANT_QUEUE=1, GRANT_CREDIT=0
     - counterexample
     - 1,332,899
     - 19
   * - pipeline-hold-granted-beats
     - GRANT_QUEUE=1, GRANT_CREDIT=0, LOCKED_HOLD=1
     - counterexample
     - 1,881,988
     - 32
   * - pipeline-no-grant-credit
     - LOCKED_READS=4, NORMAL_REQUESTS=1, GRANT_CREDIT=0
     - counterexample
     - 10,365,017
     - 186
   * - pipeline-ids-at-once
     - DISABLES=0, IDS_CHANGES=1, IDS_AT_ONCE=1
     - counterexample
     - 1,151,265
     - 12
   * - pipeline-stale-lookup
     - STALE_LOOKUP=1
     - counterexample
     - 1,382,839
     - 21
   * - pipeline-b-at-lookup
     - B_AT_LOOKUP=1
     - counterexample
     - 421,156
     - 4
   * - pipeline-six-from-e5
     - SIX_RULE=1
     - counterexample
     - 135,214
     - 2
   * - pipeline-locked-stream-six-from-e1
     - LOCKED_READS=3, NORMAL_REQUESTS=1, SIX_RULE=2
     - counterexample
     - 1,645,783
     - 29
   * - pipeline-no-normal-entries
     - NORMAL_ENTRIES=0, RESERVE=2
     - counterexample
     - 1,806
     - 0

Two runs check the deadlock checks themselves. messages-no-end-rule drops the rule that marks the end of the traffic, so the checker must report the first finished state as a deadlock. pipeline-no-normal-entries leaves normal reads no entry in the R return buffer, so the progress counter must fire. The whole ``make model`` spent 784 seconds in the verifiers, and no run came near the limit of five minutes (the longest, pipeline-no-grant-credit, took 186 seconds).

Counterexamples and rules
-------------------------

The message model's cases come first.

Miss evicting a line before an older partial write has its slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run messages-miss-no-wait, in which a miss goes ahead as soon as it is looked up.

#. The way holds line A, clean. ID 0 sends a partial write to A, and ID 1 a read of B.
#. The write hits and its lookup marks A dirty. Its read-modify-write waits, because it has the lowest priority at the arbiter.
#. The read of B misses and chooses A as its victim. Both writeback reads are granted ahead of the read-modify-write, and the old A goes to memory.
#. The read-modify-write then writes its merged beat into the way, which no longer holds A.
#. Memory holds A without the partial write, and no other copy has it.

Rule: a miss chooses and reads its victim only after every older request has taken all of its bank slots.

Fill beats passing older hit beats on R
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run messages-miss-waits-for-writes, in which the miss waits for older writes only.

#. The way holds line B. ID 0 reads B and then A.
#. The read of B hits, and its slots have not yet been granted.
#. The read of A misses, evicts the clean B, and its fill beats are forwarded to R as they arrive.
#. A's beats leave ahead of B's, against the order of ID 0.

The hit's slots can be late in the RTL too, behind locked traffic or while R credits run out. The rule above covers it, because it waits for reads as well as writes. It also keeps B responses of one ID in order, which a miss that goes ahead breaks in the same way.

Partial write over an uncorrectable beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run messages-merge-uncorrectable, in which the merge uses whatever the read slot returned.

#. The way holds line A, clean. ID 0 sends a partial write to beat 0 of A.
#. An upset makes beat 0 uncorrectable.
#. The read-modify-write reads the beat, merges the written bytes into data it cannot trust and writes the beat with fresh check bits.
#. The beat now reads back as valid data that no write gave it.

Rule (as in the interface specification, section Responses): a partial write whose old beat is uncorrectable stores nothing in that beat and returns SLVERR on B, so later reads still see the error.

Writeback of an uncorrectable beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run messages-writeback-uncorrectable, in which a dirty victim is written back whatever its check bits say.

#. The way holds line A, clean, and an upset makes beat 0 uncorrectable.
#. ID 0 sends a partial write to A. It is refused with SLVERR, but its lookup has already marked A dirty.
#. ID 0 reads B, which misses and evicts A. The writeback reads send the bad beat as data, because the writeback data channel has no error flag.
#. Memory holds data for A that no write gave it, and a later fill would return them with OKAY.

Rule (interface specification, section Responses): a dirty victim with an uncorrectable beat is not written back and stays in place, and the miss returns SLVERR.

Writeback and fill of one line on separate channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run messages-split-request-channel, in which fill requests have a channel of their own.

#. The way holds A. ID 0 reads B (B replaces the clean A) and then writes B, which hits and makes B dirty.
#. ID 1 reads A. It evicts B: B's writeback request goes out, then A's fill.
#. ID 1 reads B. It evicts the clean A and sends B's fill request.
#. The memory controller takes B's fill ahead of B's writeback, which still waits on the other channel, and returns the old B. The cache now holds a stale B.

Rule: fill and writeback requests share one in-order request channel, a victim's writeback request goes out before the miss's fill request, and the memory controller serves requests to one line in order. Run messages-memory-reorders-line keeps the one channel but lets the controller reorder requests to one line, and the same stale fill follows, so the requirement on the controller in the interface specification (section Memory interface) is needed.

Locked beats behind normal beats in one R FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run pipeline-one-r-fifo, in which every beat waits in one FIFO in arrival order.

#. The normal master reads A, which hits, and then B, which misses.
#. A one-beat locked read of A is accepted at E0, and RREADY is high from then on.
#. A beat of the normal hit and the first forwarded fill beat of B enter the FIFO ahead of the locked beat, which arrives at E5.
#. The locked beat leaves at E7.

Rule: locked beats wait in a FIFO of their own, which is loaded onto R ahead of normal beats and forwarded fill beats.

Locked grant without a reserved entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run pipeline-no-reserve, in which all three entries are open to normal beats.

#. The normal master's read of A hits and its two beats are granted. A one-beat locked read is accepted at E0, with RREADY high throughout.
#. In cycle 3 the two normal beats still count against the buffer, which has no entry left, so the locked grant waits a cycle.
#. The first beat leaves at E7.

Rule: the R return buffer keeps at least one entry for locked beats, and a normal read slot or forwarded fill beat is taken only with a free entry outside that reserve.

Window disabled under a waiting locked read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs pipeline-sweep-at-disable and pipeline-sweep-after-lock-map, in which the sweep clears the window's locks as soon as it is disabled. The second run allows the disable only once every accepted locked read has read the lock map.

#. A locked read of A is accepted, and the window is disabled in the next cycle. The sweep unlocks way 0 at once, and in cycle 2 the lock map shows no locked way for the read.
#. In the second run, a two-beat locked read of A is accepted while RREADY is low and normal beats hold the buffer. Beat 0 takes the reserved entry and beat 1 waits at the grant.
#. The window is disabled and swept, so way 0 is unlocked.
#. A normal write of B misses, takes way 0 as its victim and fills B into it.
#. Beat 1 of the locked read is then granted from way 0 and returns B's data.

Rule (interface specification, section Meeting on one address or resource): the sweep starts only after every locked read accepted before the disable has taken its last bank slot.

Locked requests overtaking at the grant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs pipeline-hold-cycles, pipeline-hold-granted-beats and pipeline-no-grant-credit. In the first two the grant stage holds one request, and a new locked request takes its place.

#. RREADY is low and normal beats hold the two normal entries. A two-beat locked read is accepted at E0.
#. Beat 0 takes the reserved entry in cycle 3, and beat 1 waits at the grant.
#. The hold ends after one cycle, and a one-beat locked read of the same ID is accepted at E2.
#. In its own cycle 3 it reaches the grant stage and takes the place of the waiting burst.
#. Its beat leaves where beat 1 of the burst was due, and that beat never comes.

Counting granted beats instead of cycles (pipeline-hold-granted-beats) only moves the second acceptance to the cycle after beat 0 is granted. Beat 1 can wait for any number of cycles, so it is still waiting when the second read reaches the grant, and the same failure follows. A grant queue of two without a limit on ARREADY (pipeline-no-grant-credit, four locked reads) fails in the same way once three requests wait.

Rule: locked requests wait at the grant in acceptance order, in a grant queue behind the lock-map read, and ARREADY is low while as many locked reads are accepted and not yet fully granted (in cycle 1, in cycle 2 or in the queue) as the queue has entries. The hold of N - 1 cycles after a locked read of N beats stays as planned, so back-to-back locked reads keep their six cycles. A locked request waiting at the grant also holds back every normal read slot, because both need a free entry. The model checks the rule with two entries. Four entries let a one-beat locked read be accepted every cycle, because three are in flight at each edge.

Change of LOCK_IDS with a read outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run pipeline-ids-at-once, in which the core takes a new LOCK_IDS at once.

#. ID 1 is not in the locked-ID set. Its one-beat read of A is accepted at the edge that also writes LOCK_IDS to add ID 1. It takes the normal path and is not counted as a normal read of a locked ID.
#. The core takes the new set at once and ARREADY stays high. A second read of A by ID 1 is accepted as locked.
#. Its beat leaves at E6, ahead of the beat of the older normal read.

Rule: the core takes a new LOCK_IDS only once no read is outstanding, and ARREADY stays low meanwhile. The model holds without the interface's further condition that LOCK_IDS is written only while every window is disabled.

Lookup kept across a miss
~~~~~~~~~~~~~~~~~~~~~~~~~

Run pipeline-stale-lookup, in which a request keeps the result of its tag read while it waits behind a miss.

#. The locked master reads B, which misses, and B is filled into the empty way 1.
#. A normal write of B is looked up before that fill ends and keeps its miss. A normal read of A is looked up behind it and keeps its hit in way 0.
#. The window is disabled and swept. The write's miss takes way 0 as its victim, evicts A and fills B a second time.
#. The read of A then reads way 0 and returns B's data.

Rule: a request that waited behind a miss is looked up again once the fill has ended. The model compares a request against the tags as they are when it leaves the compare stage.

B sent at the lookup
~~~~~~~~~~~~~~~~~~~~

Run pipeline-b-at-lookup, in which a write hit sends B when it is looked up.

#. The normal master writes A, and the locked master sends a two-beat and then a one-beat locked read of A.
#. The write's B is sent at its lookup, at the edge that accepts the second locked read.
#. The locked beats take the slot ahead of the write, and the second locked read is granted before the write and returns the old A.

The model counts B as sent once it is valid, and its locked bursts are short, so the read here is accepted at the edge that sends B. Behind a 16-beat locked burst the write's slot waits long enough for a read accepted well after B to fail the same way.

Rule: a write sends B only after its last bank slot.

Six-cycle condition
~~~~~~~~~~~~~~~~~~~

Runs pipeline-six-from-e5 and pipeline-locked-stream-six-from-e1 owe six cycles under the two conditions that first come to mind.

#. In pipeline-six-from-e5, a two-beat locked read is accepted while RREADY is low, and its beats are granted and wait in the locked FIFO.
#. A one-beat locked read of the same ID is accepted at E0. RREADY stays low until E4 and is high at E5 and E6.
#. The older beat leaves first, at E5 and E6, and the new beat leaves at E7.
#. In pipeline-locked-stream-six-from-e1, three locked reads of the same ID follow each other, and RREADY is low for the four cycles up to the acceptance of the last, a one-beat read, at E0. RREADY is high from E1 on.
#. The two-beat read ahead of it has waited at the grant for a free entry, and takes the slot in cycles 2 and 3.
#. The new read is granted in cycle 4, and its first beat leaves at E7.

Locked beats of one ID must leave in order, so no rule in the buffer can help, and the condition belongs in the specification. The runs that hold owe six cycles in two cases, and normal traffic and its back-pressure are free in both:

- RREADY is high in every cycle from the acceptance cycle to E6, and has been high since every older outstanding locked read was accepted.
- RREADY is high at E5 and E6, and no older locked read is outstanding at acceptance.

In the model, bursts have at most two beats, whose N - 1 hold ends before their first grant, and RREADY high from the acceptance cycle is already enough there. A longer burst that has waited at the grant can still have beats to grant when its hold ends, which is why the first case also asks for RREADY high since the older reads were accepted. The second case holds for any burst length, because a lone locked read finds the reserved entry free in cycle 3 and no locked beat ahead of it. The interface specification (section Locked path) states only RREADY high from E5 on, and needs this condition.

Rules for the RTL
-----------------

The models hold with these rules. Most of them have a counterexample above, and the rest are choices listed under the decisions below.

- A miss chooses and reads its victim only after every older request has taken all of its bank slots.
- A request that waited behind a miss is looked up again after the fill.
- A victim's writeback request goes out on the one request channel before the miss's fill request, and a new dirty victim waits until the previous writeback request and its data have both been sent.
- A partial write whose old beat is uncorrectable stores nothing and returns SLVERR. A dirty victim with an uncorrectable beat is not written back, stays in place, and the miss returns SLVERR.
- A write sends B only after its last bank slot, or, when it is not allocated, once its writeback request and data have been taken.
- Locked requests wait at the grant in order in a grant queue, and ARREADY is low while as many locked reads are accepted and not fully granted as the queue has entries. The hold of N - 1 cycles stays.
- Locked beats wait in their own FIFO, loaded onto R ahead of normal and forwarded fill beats. At least one entry is reserved for them, and a normal read slot or forwarded fill beat needs a free entry outside the reserve, counting beats in flight.
- The sweep waits until every locked read accepted before the disable has taken its last slot.
- The core takes a new LOCK_IDS only once no read is outstanding, with ARREADY low meanwhile.

Because credits count beats from their grant, hits stream at one beat a cycle only with at least three normal entries, two of them covering the beats in flight. This follows from the credit rule and was not checked in the model, which has two.

Changes to the specification
----------------------------

Three points of the interface specification follow from the pipeline model:

- Section Locked path: the six cycles are owed under the condition given above, not whenever RREADY is high from E5 on.
- Section Locked path: ARREADY stays low after a locked read for N - 1 cycles, and also while the grant queue is full. This is the form that "longer while RREADY back-pressure holds the read's beats" takes.
- Section Meeting on one address or resource: the core takes a new LOCK_IDS once no read is outstanding. The model keeps order with that alone, so the rule that LOCK_IDS is written only while every window is disabled is not needed for order.

Decisions in the models
-----------------------

Writing the models needed these choices. The RTL follows them unless the specification is changed.

- The lookup of a write hit sets the tag's dirty bit. A partial write that is then refused over an uncorrectable beat leaves the line dirty, so the bad beat stays in the cache until a full-beat write replaces it. With one allocatable way, every miss to that set then ends in SLVERR. The interface specification does not say whether the next miss may choose the same victim again. With four ways the RTL should exclude that way from allocation, as it does for a tag parity error.
- The same-line hazard holds a request at the queue head until every older request to its line has taken its slots. It does not cover other lines of the set, which is why the miss has its own wait.
- A miss with a dirty victim starts only when the writeback buffer is free, that is, once the previous writeback request and its data have both been sent.
- A fill request may leave as soon as the victim's writeback request has left. The writeback data may follow later.
- A read miss forwards its fill beats to R when the fill data arrive, before the fill slots write the way.
- A write that is not allocated merges into the fill data, sends the merged line as a writeback and returns B once the writeback request and data have both been taken. The normal path stays blocked until then, so a later miss to the line cannot send its fill request first.
- B counts as sent once it is valid, which makes the data check stricter than at the handshake.
- The pipeline model leaves the victim choice free among the unlocked ways once no way is invalid, which covers every pseudo-LRU state.
- The compare stage waits while the hit ahead still has slots to take. The plan states no such stall, but a hit needs its slots before the next one can start them.
- A forwarded fill beat is accepted from memory only with a free normal entry, so mem_fill_ready follows the R credits for a read miss. The RTL does not do this. Its mem_fill_ready is high through the whole fill, as the interface states, and the testbench's check of that rule passes under R back-pressure.
- Memory takes a victim's data at its writeback slots in the pipeline model. The order of writeback and fill on the memory channels is checked in the message model.
- The RREADY of the acceptance cycle counts toward the six-cycle condition, because a beat that the back-pressure of that cycle holds can still delay the new read.
