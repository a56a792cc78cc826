Protocol models
===============

Ordering is a main job of the cache. Locked reads bypass queued normal traffic, writes commit before B, and writebacks go out ahead of fills. We check these rules in two small Murphi models before the queue, tag pipeline and slot arbiter are written in RTL. The message model covers the normal path with the memory controller's channels. The pipeline model follows the front end, queue, tag pipeline, arbiter and R return buffer cycle by cycle.

Both models are checked with Rumur (Debian package ``rumur``), which writes a C verifier for each model. ``make model`` copies each model into ``build/model/`` with its constants set, builds the verifier with ``gcc -O2 -mcx16`` on four threads and runs it with a limit of five minutes. It runs outside CI.

Every naive rule that we tried is kept in its model as a constant. The default value is the rule that holds, and a run of its own sets the naive value and must end in the counterexample named in the Makefile. A run that finds no counterexample there, times out or prints no summary fails, as does a default run that finds an error. Each counterexample below is a testbench case.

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

Results
-------

These figures come from one ``make model`` run on four threads.

.. list-table::
   :header-rows: 1
   :widths: 34 30 14 10 12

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
     - 21
   * - messages-miss-no-wait
     - MISS_WAIT=0, one request per ID, no upset
     - counterexample
     - 1,968
     - 0
   * - messages-miss-waits-for-writes
     - MISS_WAIT=1
     - counterexample
     - 384,799
     - 2
   * - messages-merge-uncorrectable
     - MERGE_UNCORRECTABLE=1
     - counterexample
     - 17,351
     - 0
   * - messages-writeback-uncorrectable
     - WRITEBACK_UNCORRECTABLE=1
     - counterexample
     - 1,977,687
     - 10
   * - messages-split-request-channel
     - SPLIT_REQUEST_CHANNEL=1
     - counterexample
     - 4,319,397
     - 24
   * - messages-memory-reorders-line
     - SAME_LINE_ORDER=0
     - counterexample
     - 3,591,243
     - 20

The pipeline model is not yet run, and its section follows once it is.

Counterexamples and rules
-------------------------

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

Decisions in the models
-----------------------

Writing the message model needed these choices. The RTL follows them unless the specification is changed.

- The lookup of a write hit sets the tag's dirty bit. A partial write that is then refused over an uncorrectable beat leaves the line dirty, so the bad beat stays in the cache until a full-beat write replaces it. With one allocatable way, every miss to that set then ends in SLVERR. The interface specification does not say whether the next miss may choose the same victim again; with four ways the RTL should exclude that way from allocation, as it does for tag parity errors.
- The same-line hazard holds a request at the queue head until every older request to its line has taken its slots. It does not cover other lines of the set, which is why the miss has its own wait.
- A miss with a dirty victim starts only when the writeback buffer is free, that is, once the previous writeback request and its data have both been sent.
- A fill request may leave as soon as the victim's writeback request has left. The writeback data may follow later.
- A read miss forwards its fill beats to R when the fill data arrive, before the fill slots write the way.
- A write that is not allocated merges into the fill data, sends the merged line as a writeback and returns B once the writeback request and data have both been taken. The normal path stays blocked until then, so a later miss to the line cannot send its fill request first.
- B counts as sent once it is valid, which makes the data check stricter than at the handshake.
