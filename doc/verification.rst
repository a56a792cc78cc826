Verification of slc
===================

The block is verified by one self-checking testbench, ``slc_tb``, written from the interface specification (*Interface of slc*), the plan and the design review. It drives the AXI4 port, plays the memory controller behind the ``mem_`` port and the AHB-Lite master of the configuration registers, and checks every output against a transaction-level reference model. Errors are injected through the project's own models of the kit SRAMs. The testbench never looks inside the design.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - content
   * - ``tb/slc_tb.sv``
     - top module ``slc_tb``: clocks, resets, the design as ``dut``, the drivers and monitors, the memory controller and AHB models, and the runs
   * - ``tb/slc_ref_pkg.sv``
     - reference model: memory image, backing store, request classes, random numbers
   * - ``tb/models/RM_IHPSG13_1P_*.sv``
     - behavioural models of the four kit macros, with the kit's module and port names
   * - ``tb/models/slc_sram_fault_pkg.sv``
     - the upset list that the SRAM models apply
   * - ``tb/slc_tb.f``
     - file list of the testbench, to be given after the RTL file list

The SRAM models are also the macros' models in the sign-off configuration. The bench file list therefore names the fault package first and the models after it, and a file list of the design must not name the models again.

Running
-------

Each run is selected by a plusarg, and the clock period is taken from ``+period_ns`` (8.55 ns if it is absent). hclk runs at 20 ns, the fabric clock of the specification, whatever the core clock. Both resets start released and are asserted together once every reset synchronizer and the link handshake between the domains have settled from any start (three rounds of three clk edges and three hclk edges, at 234 ns with the default periods). hresetn is released after the next rising edge of hclk (at 254 ns), and rst_n about two core cycles later (at 268 ns). A run prints ``BENCH PASS`` as its last line, or a ``BENCH FAIL`` line for each failed check with the run, the time and core cycle, what was expected and what was seen. Runs are reproducible from ``+seed`` because the testbench uses its own random generator.

Every MB/s figure and throughput check follows the core clock of the run. One beat a cycle is 8 bytes at the clock's frequency, rounded to the nearest MB/s (936 at 8.55 ns, 1,143 at 7.0 ns), and a phase of B beats in C cycles shows that rate times B / C, rounded down. The throughput checks ask for one beat a cycle, or for the rates of the interface specification in beats and cycles, so they do not depend on the period. Every wait and limit of the testbench is counted in core or fabric cycles, or is a fraction of one of the two periods, with two exceptions that hold for any core period above 2 ns: inputs change 1 ns after their clock edge, and hclk starts 3.123 ns after clk.

With Verilator, from the repository root::

   verilator --binary --timing --top slc_tb -Mdir build/tb/vl <RTL files> -f tb/slc_tb.f
   build/tb/vl/Vslc_tb +test=locked +period_ns=8.55

A list of tests separated by commas (``+test=errors,preload_map_parity``) runs them one after the other in one simulation. Each failure line names the test that made it, each test ends with a note of its failed checks, and the run passes only when all of them pass. The same file lists also run in the four-state simulator. The kit's clock-gating cell needs its simulation model in both. Two plusargs help with debugging. ``+trace_line=ADDRESS`` prints every request, beat, fill and writeback that touches one line, and ``+trace_windows`` prints every window command and WIN_STATUS value.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - run
     - what it covers
     - review cases
     - second review
   * - ``test=basic``
     - the victim order of the pseudo-LRU in 16 empty sets 17 apart, a write with every strobe low to a clean line and a write miss with every strobe low in set 90, both written back when the next misses evict them while the clean line evicted between them is not, register reset values, read and write of every register, every AHB ERROR case (unmapped offsets, HSIZE other than word, settings of an enabled window, LOCK_IDS with a window enabled), a WIN_SIZE code above 4 dropped with OKAY, writes to read-only registers, back-to-back AHB transfers, read misses and hits with the seven-cycle limit, bursts across lines, full and partial writes, misses with clean and dirty victims, every kind of unsupported request and its place in the normal order, W before AW, then mixed traffic with back-pressure on every channel
     -
     -
   * - ``test=locked``
     - preload of a 1 KB and a 256 B window, every line read locked, base bits below the window size ignored, back-to-back locked bursts of one ID and of two IDs, bursts that start before, end after and lie inside a window, writes to window lines seen by later locked reads, window lines read from IDs outside the set, a locked read of the window's way in set 40 before each of three misses that show whether it moved the pseudo-LRU, a locked read behind a normal miss of its ID and of another ID, a 16-beat locked read held by RREADY for 40 cycles followed by a normal hit of the same ID, single-beat locked reads one a cycle while fill beats arrive, LOCK_IDS changed with a read outstanding, a window disabled and enabled again under mixed traffic. In the same run ``test=locked_single_beats`` holds ARVALID with trains of locked reads of IDs 1 and 9 in a 4 KB window and RREADY high: 24 single-beat reads must be taken in 24 cycles with their beats in 24, bursts of 2, 4 and 8 beats and a mixed train must keep ARREADY low for exactly N - 1 cycles after each
     - R1, R2, R3, R4
     - 3, 4, 5
   * - ``test=backpressure``
     - RREADY, BREADY, W, fill and memory-request back-pressure in bursts during mixed locked and normal traffic, BREADY held low behind five writes, locked beats passing buffered normal beats, locked reads of 3 to 8 beats each followed at once by another locked read while a normal beat is held on R, so that in some of them the second read is accepted while the last beat of the first waits at the lock map, a locked burst held at the grant with its window disabled and a write miss to its last set, long RREADY stalls with locked and normal reads of one ID, then writebacks of dirty victims and of write misses in sets whose four ways are locked, with the memory request and each writeback beat held back by ten set patterns of cycles
     - R4
     - 2
   * - ``test=reorder``
     - the pseudo-LRU with locked ways in set 16g + 12 of every group g of 16 rows (ways 0 and 1, ways 2 and 3, way 0 or way 3 locked by 256-byte windows, so that misses turn to the other half or the other way of a pair), with dirty victims in groups 0 to 7 and clean ones in groups 8 to 15, the memory controller serving fills ahead of earlier writebacks of other lines, a dirty line evicted and read straight back in four sets, many dirty victims in four sets, three locked ways with a dirty line in the fourth and a partial write hit to it behind a 16-beat locked burst, then a miss that needs its way
     - R5
     - 1
   * - ``test=full_lock``
     - window 3 enabled and disabled while a held fill keeps its preload command waiting for the miss unit, then in each of its 16 sets the window's dirty line, in way 0, evicted by the first miss after ways 1 to 3 are allocated, a window disabled during its preload, lines cached before a preload locked where they are, four 4 KB windows that lock every way, non-allocating read and write misses, normal hits and writes on locked lines, window 0 disabled, moved and enabled again during its sweep under traffic, then every line of the new window read locked, a preload over another window's lines that fails
     - R7
     -
   * - ``test=errors``
     - correctable and uncorrectable data errors in ways 0, 2 and 3, one bad bit at each of the 72 positions of a beat (64 data and 8 check bits, in ways 0 to 3), each read on its own and counted as exactly one corrected error, two bad bits at eight pairs of positions within the data, within the check byte and across both, each giving SLVERR and one logged error, check-byte errors in an even and an odd way, data errors on locked reads, a tag parity error on a locked way followed by misses to that set and locked reads, tag parity errors in ways 1 and 3 and on a dirty line, a preload into a set with a tag parity error, a lock-map parity error on a locked read, then a normal read miss and a normal write miss into sets whose lock-map entry has a parity error, fill errors on either beat of a read and on a write miss, a preload fill error, a dirty beat with two bad bits and a write of byte 7, a dirty victim with an uncorrectable beat, the same in 20 sets with single-beat locked reads taking every other bank slot from a later start in each set and the next miss of the set evicting way 1, ERR_LOG, ERR_COUNT, IRQ_STATUS, and cfg_irq under each IRQ_ENABLE bit alone
     - R6
     - 6
   * - ``test=preload_map_parity``
     - a 256 B preload of window 3 over sets 64 to 79 with the lock-map entry of set 70 upset: the window reads FAILED with BUSY low, PRELOAD_FAIL and MAP_PARITY set and cfg_irq high under those enable bits, ERR_LOG kind 3 for set 70 and exactly one more logged error, the six lines ahead of set 70 filled once and none after it, the line in way 0 of set 64 still locked through five misses of its set, normal hits on two of the locked lines, SLVERR on both beats of a later read of the failed line with one more logged error, a line past set 70 read on the normal path, DISABLED after the disable, and cfg_irq low once both bits are cleared
     -
     -
   * - ``test=preload_dirty_victim``
     - a 256 B preload of window 3 over sets 96 to 111 where set 99 holds four written lines and its victim, way 0, has two bad bits in beat 0: the window reads FAILED, PRELOAD_FAIL and DATA_ERROR set, ERR_LOG kind 5 with set 99, way 0 and beat 0 and exactly one more logged error, no writeback from set 99, no fill of its window line or of any line after it, the three lines ahead filled once, then a read of the window line that evicts way 1 and not the way left in place, a read of the victim that hits with SLVERR on beat 0 and its written data on beat 1, DISABLED after the disable, and cfg_irq low once both bits are cleared
     -
     - 6
   * - ``test=core_reset``
     - rst_n alone, twice, in mid-traffic with a window enabled and then with none, commands refused and other writes taken during the reset and the sweep, AR, AW and W presented in the first cycle after release, LOCK_LOST, LOCK_IDS kept and taken again, the cache found empty. In the same run ``test=reset_edges_ports`` drops rst_n at four offsets inside the data phase of reads of WIN_STATUS(0), WIN_CTRL(0) and STATUS, whose data at the end of the phase must be those from before the reset, and then drops hresetn at five offsets between clk edges with a locked AR presented, which must still be served as a locked read (first beat six cycles after acceptance). Then ``test=short_core_reset`` pulses rst_n low for 0.2 to 5.0 ns between two clk edges, ten times at hclk phases 2 ns apart, with the 4 KB window 3 ACTIVE in five of them and PRELOADING behind a held fill in the other five (LOCK_IDS 0x0040). No line of the window may be requested after the pulse, the window must read DISABLED with BUSY 0 from the second hclk edge after the pulse until 3 us after CORE_READY returns, and LOCK_IDS writes at CORE_READY and 3 us later must get OKAY. Last, ``test=core_reset_reads`` drops rst_n during back-to-back reads of WIN_STATUS, WIN_CTRL and STATUS (see Resets and qualified data)
     - R8
     -
   * - ``test=fabric_reset``
     - hresetn alone, twice, in mid-traffic with locked reads running and reads of a corrected and an uncorrectable beat streaming until hresetn falls, an AHB write in the first cycle after release, every register back to its reset value, the error log and counts cleared, windows swept and the locked-ID set emptied in the core, normal traffic and the cache content kept, a locked burst held by RREADY across a fabric reset. In the same run ``test=fabric_reset_lock_id`` takes a normal read of a locked ID that misses, asserts hresetn for 2 to 21 core cycles while it is outstanding, also with a LOCK_IDS write that removes the ID still pending, and then holds ARVALID with reads of several IDs: ARREADY must rise within three cycles of the read's last beat. Then ``test=fabric_reset_enable`` asserts hresetn just after an ENABLE write, and last ``test=fabric_reset_settings`` writes LOCK_IDS and a window's settings in the first AHB transfers after a release (see Resets and qualified data)
     - R9
     -
   * - ``test=random``
     - constrained-random mix of everything above with random window moves, stall patterns, queue limits and memory reordering, chosen by ``+seed``
     - R1 to R5
     -
   * - ``test=workload``
     - the sustained workload for the figures and the power activity: about 1,400 mixed operations with RREADY high (locked reads from the locked-ID set, normal hits, misses with dirty victims, partial writes) and AHB status reads, then a phase of streaming 16-beat hits, then isolated hits
     - R3
     -
   * - ``test=line_rate``
     - the read hit rates of the interface specification (*Read hit rate*): 72 lines made resident by nine 16-beat misses, then 32 phases of 96 back-to-back normal reads with RREADY high and no window open, one phase for each length from 1 to 16 beats and each first beat (0 or 1) within the line
     -
     -

Sign-off allows twelve runs at most, and the design descriptions list ``+test=random +seed=1`` and ``+test=random +seed=2`` beside ten others. The two preload tests therefore run after ``test=errors`` in the same simulation, as the plusargs entry ``+test=errors,preload_map_parity,preload_dirty_victim``, and each can still be run alone by its own name. The tests of the reset and locked-read repairs run the same way, after ``test=locked``, ``test=core_reset`` and ``test=fabric_reset``.

Resets between clock edges
~~~~~~~~~~~~~~~~~~~~~~~~~~

A zero-delay simulator can't show a reset of one domain racing the other domain's clock edge, so tb/reset_edge_tb.sv checks the rule that prevents it on the RTL. It records every rising edge of clk and hclk and probes the registers at both ends of the crossings (the enable synchronizer, window copies, ``ids_hold`` and ``lock_ids`` of the core side, ARREADY, AWREADY and WREADY, and on the fabric side ENABLE, the enable levels, state and echo copies, ``link_alive``, the handshakes and the CORE_READY synchronizer) together with HRDATA, HREADYOUT, HRESP and cfg_irq. A clk probe may change only at a clk edge or as rst_n falls, an hclk probe only at an hclk edge or as hresetn falls. The cases are five fabric resets at 0.5 to 8.0 ns after a clk edge with a window ACTIVE, one PRELOADING and LOCK_IDS set, two with a LOCK_IDS update pending, five core resets during the data phase of reads of WIN_STATUS, WIN_CTRL and STATUS, and one during a pending update. ``make reset-edges`` runs it on the shared RTL and revision B's, in CI and in make signoff, and ``make reset-edges-bad`` runs it on a copy whose link resets follow the other domain at once, which must fail in both directions (83 faults). The two use sets and a window that ``test=errors`` leaves untouched and clear the bits and the log they check before they start. R10 to R13 are layout and timing findings and are not covered here.

Resets and qualified data
~~~~~~~~~~~~~~~~~~~~~~~~~

Two tests check that a reset of one domain alone does not change the data that the other domain loads under a qualifier before that domain has seen the reset (*Interface of slc*, Resets). Both were written from the interface specification and were seen to fail on the RTL of commit a5231a9, which cleared that data with its own domain's reset at once. They pass on the RTL of commit 6b9b643 at every level. The old RTL's runs are not part of the repository.

``test=fabric_reset_enable`` runs after ``test=fabric_reset_lock_id`` in the same simulation. Each of its 71 cases writes LOCK_IDS 0x0020, sets window 1 to 1 KB at 0x1B500000, enables it with OKAY and then asserts hresetn alone at an offset after the end of that write's data phase, held low over one, two or three hclk edges. The offsets are 0.5 to 27.5 ns and 43.5 to 79.5 ns in steps of 3 ns with the holds in turn, and every 1 ns from 28 to 42 ns and 36.8 ns with each of the three holds. From the enable on, every fill request must be for a line of the window, because the core may still preload the window as written until the second clk edge after hresetn falls. Once the sweep is over, WIN_STATUS(1) must read DISABLED with BUSY 0 and WIN_CTRL(1), WIN_BASE(1) and LOCK_IDS their reset values, and a normal read follows. A case that sees a fill of another line ends with a core reset, because that line would stay cached and a later fault would lock it in place without a fill. On the RTL of commit a5231a9 the block requested line 0x00000000 98 to 107 ns after hresetn fell, and the run stopped at the testbench's limit of 40 failed checks after 13 such cases (offsets 31 to 37 ns, every hold). With the limit raised, 22 of the 71 cases failed, at offsets from 31 to 41 ns. The repaired RTL passes. The fault can only show once the core has taken the enable, which on the repaired RTL happens from offsets of 30 to 34 ns on, depending on the clk phase, and about half of the cases from 30 to 42 ns showed it. From the second case on the window's first line is already cached, so a copy of the window with the right base and a wrong size would lock lines in place without a fill and would not be seen.

``test=fabric_reset_settings`` runs last in the fabric reset entry and checks the release of the same data. The first AHB transfer after hresetn is taken, and settings reach the core from the third hclk edge after the release, so every setting written from the first transfer on must take effect in the core. Each of the 20 cases asserts hresetn alone 0.3 of an hclk period after a falling hclk edge, holds it low over one, two or three hclk edges in turn, and releases it 1 ns after an hclk edge. That edge is the one of the next 64 that falls nearest a planned phase against clk, and the plan steps by a twentieth of the clk period, so at 8.55 ns the releases follow edges that lie 0.15 to 8.40 ns after a clk edge, each within 0.1 ns of the plan. Back-to-back writes start with an address phase in the first hclk cycle after the release. Each must end with OKAY and no wait state and read back as written. Case n uses window n mod 4, of 512 B or 1 KB at 0x1C400000 + 0x1000 n, whose lines no earlier case has cached. The writes come in five orders, each at four phases a quarter of the clk period apart:

- LOCK_IDS 0x0204 in the first, second or third transfer, with WIN_BASE and WIN_SIZE around it and ENABLE in the fourth.
- WIN_BASE, WIN_SIZE and ENABLE, or WIN_SIZE, WIN_BASE and ENABLE, in the first three transfers.

From the fall of hresetn until the window reads ACTIVE, every fill request must be for a line of the window, and each line of the window must be filled exactly once. Where LOCK_IDS was written, the test waits for STATUS.IDS_PENDING to clear and then holds a two-beat normal miss of ID 3 for 40 cycles at the memory. A four-beat read of ID 2 or 9 in the window, accepted after the miss, must return its first beat exactly six cycles after acceptance and its last beat before the miss returns any, and ARREADY must stay low for three cycles after it. A two-beat read of ID 4 in the window must wait for the miss. The window is then disabled. A case with a failed check ends with a core reset, so that no line of a wrong window stays cached for the next case.

On the RTL of commit c5ffc66 all 20 cases failed, on the shared RTL and on revision B's alike. In sign-off's bench check with the test alone, the run stopped at the testbench's limit of 40 failed checks in case 3, the first with ENABLE in the third transfer, after the three cases before it had failed three checks each. The counts below come from a copy of the testbench with the limit raised, kept outside the repository, which gave the same log on both RTLs (565 failed checks). In the 12 cases with LOCK_IDS, the read of ID 2 or 9 was served on the normal path behind the miss, with its first beat 66 cycles after acceptance. Each of them failed the six-cycle check, the ARREADY rule (``AR ID 4 at 1c400040 accepted 2 cycles after a locked read of 4 beats``) and the test's own check (``read of ID 2 in ACTIVE window 0 with LOCK_IDS 0204 not served as locked``). In the 8 cases with ENABLE in the third transfer, the core preloaded the 16 lines from 0x00000000, a window of base 0 and size code 0, with the first fill 215 to 222 ns after the release, and no line of the window was filled. ENABLE in the fourth transfer brought the window's settings to the core intact at all 20 phases. The three earlier tests of the entry pass on that RTL, so only this test sees the fault. With the limit raised, revision B's copy of that RTL also failed all 20 cases at 7.407 ns. The repaired RTL of commit 32e1669 passes, and with revision B's RTL it also passes at 7.0, 7.407 and 12.0 ns.

At 8.55 ns the 20 cases take about 71,700 core cycles (0.61 ms), two thirds of them in the sweeps after the disables, and about 0.8 s when run alone. The fabric reset entry now takes 248,727 core cycles and 2.4 s. Sign-off's bench check of all twelve entries on the repaired RTL passed for slc and revision B (``--only design,bench -j 4``). The twelve runs took 16.4 s together for slc and 24.7 s for revision B on a shared machine, against the 40 s of the design description, and every bench figure equals the one recorded in runs/signoff.csv.

The test has these gaps:

- LOCK_IDS gets ERROR once a window is enabled, and the locked-ID set is empty after a fabric reset, so the orders with ENABLE in the third transfer can't check locked service. The orders with LOCK_IDS put ENABLE in the fourth transfer, where the old RTL kept the window's settings, so a lost window copy is seen in 8 cases only.
- Every window is DISABLED when hresetn falls. Settings written while the sweep that the reset starts is still running are not covered, nor is a LOCK_IDS write after the first status shows that sweep.
- WIN_STATUS is read only from 12 hclk cycles after the writes have been read back. It reads DISABLED with BUSY 0 until the core's first status after the release, and the specification gives no bound for that status.
- The checks look at what the settings do in the core. A setting that reaches the core late, but before the preload or the read that shows it, passes. The read of ID 4 passed on the old RTL as well, because an empty set holds no wrong ID.
- One locked-ID set (IDs 2 and 9) is used, one ID of it is read in each case, and ID 4 is the only ID outside it that is read. A core set with a wrong bit elsewhere is not seen.
- The windows are 512 B and 1 KB. A core copy with the right base and a smaller size shows only in the count of fills, and one with a larger size only in fills beyond the window.
- hresetn is always released 1 ns after an hclk edge, and the phases are those of that edge against clk. Other core periods give fewer distinct phases (7 at 7.0 ns, 3 at 12.0 ns), and the plan assumes the nominal period, so at 7.407 ns the edges fell up to 0.5 ns from it. The log gives the measured phase of each case.
- Only fabric resets alone are covered, and only writes of LOCK_IDS and window settings. Other commands in the first transfers after the release are not checked here, and IRQ_ENABLE is covered by ``test=fabric_reset``.

``test=core_reset_reads`` runs after ``test=short_core_reset``. A fill error in set 232 and a corrected beat in set 233 first leave ERR_LOG, ERR_COUNT and IRQ_STATUS (FILL_ERROR and CORRECTED) set, with LOCK_IDS 0x0002 and window 1 ACTIVE (1 KB at 0x1F0C0000). Twelve reads of WIN_STATUS(1), WIN_CTRL(1) and STATUS then follow each other in every hclk cycle, and rst_n falls during the fifth and stays low to the end. The fall is placed 0.5 to 19.5 ns after the hclk edge, 1 ns apart, and each point is run three times so that each register in turn is read with its data phase ending at the second hclk edge after the fall, 60 core resets in all. A read whose data phase ends at or before that edge must return 0x2, 0x1 and 0x1, and a read whose address phase ends after it must return DISABLED with BUSY 0, ENABLE 0 and CORE_READY 0. The one read between may return either. During the reset and after CORE_READY returns, ERR_LOG and ERR_COUNT must keep their values, IRQ_STATUS must have gained LOCK_LOST and nothing else, and WIN_BASE(1), WIN_SIZE(1) and LOCK_IDS must be kept. On the RTL of commit a5231a9 the read of WIN_STATUS(1) that ends at the second edge returned 0x8 (DISABLED with BUSY) at 5 of the 20 points in the core reset entry (0.5, 3.5, 6.5, 9.5 and 13.5 ns) and at 4 when the test runs alone. WIN_CTRL(1) and STATUS never failed there. The repaired RTL passes, and it returns the cleared values in the read between as well. The fault needs a status transfer from the core to be under way when rst_n falls, which the testbench can't aim at from the ports, so the points that show it change with the timing of the earlier tests. STATUS.IDS_PENDING reads 1 during the reset, and the test does not judge it because the specification does not say what it reads then.

Reference model
---------------

The model keeps what the masters can see, not how the cache holds it.

- Memory image. Each beat has a base value and the list of writes that touched it since, in AW order. A write enters the list when its AW is accepted and counts as committed at its B. A read accepted after a write's B must return that write's data. Where the specification leaves the order free (a read and a write both outstanding, a locked read and a write whose B was not yet sent), a beat may hold the committed value at the read's acceptance or that value with any longer prefix of the later writes, and never a mix within a beat. Writes refused with SLVERR are dropped from the list.
- Backing store. Beats never written read as a fixed hash of their address. The memory controller model updates the store at each complete writeback, and after a core reset the image falls back to the store, because the cache content is lost.
- Windows and the locked-ID set. The testbench knows the core's view only through the registers, so each window has a phase (disabled, enabling, active, failed, disabling) that the WIN_STATUS reads advance, and each read is classed at its acceptance as surely locked, surely normal, or either. A read is surely locked only when its ID is in the locked-ID set that STATUS shows taken and its whole burst lies in a window that WIN_STATUS shows ACTIVE with no disable written since. Reads of the third kind occur only around enables and disables.
- Victims. For each set the model holds the four ways (valid, dirty, tag, locked and by which window) and the three pseudo-LRU bits, and applies the rules of the interface specification (*Memory interface*): a hit and an allocation point the bits away from the way, and a miss takes the lowest invalid allowed way, else follows the tree and turns where the half or way pointed at has no allowed way. A preload that finds its line counts as a hit. A locked read leaves the bits as they are, so the model takes no account of it. A write that hits or allocates leaves its line dirty, also when none of its strobes is set in that line. The specification orders reads among reads and writes among writes, but not one against the other, nor against the steps of each window, so the accesses of a set wait in separate streams and the model keeps every state that an interleaving of the streams gives. A read that may take either path waits in a stream of its own and may leave the set as it is. Every fill and writeback request must be the first request of the next access in one of those states, or the fill that a dirty victim's writeback owes. A finished read or write, and a WIN_STATUS value that ends a preload or sweep, drop every state in which that access would still have needed a request. A predicted victim therefore shows twice: a dirty one as the line of the writeback request, and a clean one because its line must miss, with a fill request, when it is read again.
- Responses. A beat expects OKAY unless the model holds an uncorrectable upset for it, a directed case sets its response, or the set carries a tag or lock-map parity error, where either response is taken. Unsupported reads must return AxLEN + 1 beats of zero data with SLVERR and unsupported writes SLVERR. A partial write over an uncorrectable beat must return SLVERR and leave the beat's error in place.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - what
     - rule checked
   * - R data
     - every beat's data, RRESP and RLAST against the model
   * - R order
     - beats of one ID in AR order, normal reads across IDs in AR order with each burst contiguous, a beat with no read of its ID outstanding
   * - B
     - BID and BRESP in AW order, no B before the last W beat
   * - locked latency
     - first beat exactly six cycles after acceptance when RREADY was high from the acceptance of the oldest locked read still open to the sixth cycle, never fewer than six, then one beat a cycle while RREADY stays high
   * - normal hit latency
     - at most seven cycles for hits with nothing else in progress, then one beat a cycle
   * - read hit rate
     - in each phase of ``test=line_rate``, B beats in C cycles from the first beat to the last must meet B x q >= p x C for the specified rate of p beats in q cycles, with every beat counted and no memory request during the phase
   * - ARREADY
     - no AR taken in the N - 1 cycles after a locked read of N beats, none from the edge after RREADY held a locked beat until no locked read is in flight, none while a normal read of a locked-set ID is outstanding
   * - victims
     - every fill and writeback request against the victim predictor above, in every run, and in directed sequences the victim of each miss named in advance: the invalid way first, lowest number, then the tree pseudo-LRU updated by every normal hit and fill (after fills of ways 0 to 3 and a hit on way 0, the next misses evict ways 2 and 1), left as it is by locked reads (set 40 of ``test=locked``), and turning away from locked ways. No line of a window stays locked once its sweep has ended (window 3 of ``test=full_lock``). A line that a write with every strobe low hit or allocated must be written back when it is evicted, and an untouched clean line must not (set 90 of ``test=basic``).
   * - memory requests
     - a fill only for a line that an outstanding request or a running preload needs, a victim's writeback followed by the fill of its own set, a writeback only of a line written since its last writeback, never of a line with an uncorrectable beat, its data equal to the model's line, and no fill served while the cache owes the line's writeback
   * - fill ready
     - at every core edge after reset, mem_fill_ready high exactly from the second edge after a fill request's handshake to the edge that takes its last beat and low at every other edge, whether or not a fill beat is presented, and no fill request while another fill is owed
   * - writeback data
     - exactly two beats for each writeback request, in order, mem_wdata_last on the second only, the line's data, paired with the requests in order whether the beats come before, around or after the request handshake
   * - stability
     - R, B, memory request and writeback beat unchanged while stalled
   * - resets
     - no ready or valid high from the second edge of rst_n low until 256 cycles after its release, cfg_irq low and HREADYOUT high with OKAY during hresetn, an access presented in the first cycle after each release taken, ERR_LOG, ERR_COUNT and IRQ_STATUS at their reset values after hresetn alone although errors were still on their way to the registers when it fell
   * - unknown values
     - every handshake output, and the payload of every valid output, known after reset (effective in the four-state simulator)
   * - registers
     - read values against the written settings, ERROR as two cycles with HREADYOUT low then high, no wait states, window states in a legal order, IRQ_STATUS bits only with a cause, cfg_irq high while an enabled bit is known set and low while no enabled bit can be set, ERR_LOG kind, set, way and beat after each injected error, ERR_COUNT exact for corrected errors and for the logged errors of the two-bit and lock-map cases
   * - end of run
     - every written line read back, ERR_LOG and ERR_COUNT zero in runs without injected errors, STATUS reads CORE_READY only, every upset applied once, a watchdog that fails a run with no progress for 20,000 cycles or longer than 2,000,000 core cycles (17.1 ms at 8.55 ns)

Memory controller model
-----------------------

The model accepts fill and writeback requests with random back-pressure, or in a directed phase with each ready held low until its valid has waited a set number of cycles, counted afresh for every request and for each of the two writeback beats, pairs writeback data with writeback requests in order (data may arrive before its request), and answers each fill with two beats from the backing store after a random latency of 1 to 20 cycles, with optional gaps between beats and an error flag on either beat for lines that a test names. Fills are answered in request order. In normal runs a fill waits until every earlier writeback is complete. With reordering on (``test=reorder``, and ``test=random`` with an odd seed) only earlier writebacks of the same line hold a fill back, and writeback data are held off for long stretches, so fills of other lines overtake them, as R5 needs. A core reset ends every transfer on the memory side.

Error injection
---------------

The SRAM models behave as the kit's behavioural model: a write under bit mask, read data registered at the clock edge and held until the next read, write-through when WEN and REN are both high, and the BIST port selected by A_BIST_EN. Each model registers its own ``%m`` name with ``slc_sram_fault_pkg`` at time zero. The testbench calls ``flip_bits(pattern, address, mask)``, and every model whose name contains the pattern inverts the masked bits of that word at its next clock edge, before the access of that edge. The testbench checks that each pattern matches exactly one model and that each upset was applied once.

.. list-table::
   :header-rows: 1

   * - target
     - pattern
     - address
     - bits flipped
   * - data of way w
     - ``u_data<w>.``
     - {set, beat}
     - bit 0 (correctable) or bits 0 and 1 (uncorrectable)
   * - check byte of way w
     - ``u_check<w/2>.``
     - {set, beat}
     - bit 0 or bits 0 and 1 of byte w mod 2
   * - tag of way w
     - ``u_tag<w/2>.``
     - set
     - bit 0 of the way's 24-bit entry, low half for even ways
   * - lock map
     - ``u_map.``
     - set
     - bit 0

The placement of check bytes and tag entries within a word follows the plan's table of memories (ways 0 and 2 in the low half). Tests place a line in a known way by using sets not touched since reset, where the lowest invalid way is taken first.

Figures
-------

The workload run prints these lines, which sign-off turns into figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - line
     - definition
   * - ``FIGURE hit_mbps``
     - the rate of one beat a cycle (936 MB/s at 8.55 ns) times the beats of the streaming-hit phase divided by the core cycles from its first beat to its last, inclusive, rounded down. The run fails unless the phase moves one beat a cycle. The phase reads a 2 KB working set, already cached, in 48 back-to-back normal 16-beat reads with RREADY high and no locked traffic.
   * - ``FIGURE locked_read_cycles_max``, ``FIGURE locked_read_cycles_min``
     - cycles from AR acceptance to the first R handshake, over every locked read of the mixed phase that met the RREADY condition of the latency check (all of them, as RREADY stays high)
   * - ``FIGURE normal_hit_cycles_max``
     - the same for the isolated normal hits, with no locked traffic
   * - ``FIGURE cycles``
     - core cycles of the whole run

``test=line_rate`` prints six more, each computed as ``hit_mbps`` over the 96 reads of one phase: ``FIGURE hit1_mbps``, ``hit2_mbps``, ``hit4_mbps``, ``hit8_mbps`` and ``hit16_mbps`` for reads of 1, 2, 4, 8 and 16 beats from beat 0 of a line, and ``FIGURE hit2_split_mbps`` for 2-beat reads from beat 1, which span two lines. Because the count ends at the last beat, a stream of three beats in four cycles shows a little above 702 MB/s (707 for 96 single beats). The rate of one beat a cycle is rounded before it is scaled, as 936 was before the figures followed the period. Scaling 8,000 / 8.55 first would give 705 for ``hit2_split_mbps`` (192 beats in 255 cycles) instead of 704. The other 26 phases print their rate in a note line and are checked in the same way.

Results
-------

The runs below were made in Verilator 5.046. At commit 2c4ed9d, which added ``test=line_rate`` and the fill ready check, every run also passed in the four-state simulator. From random initial states of every register and memory, all twelve runs passed in Verilator with seeds 1 to 100 (``--x-initial unique --x-assign unique``, run with ``+verilator+rand+reset+2`` and ``+verilator+seed+N``), 1,200 runs in all, and in the four-state simulator with the design's registers started at random two-state values, seeds 1 to 20, 240 runs. Those runs were not repeated after the later changes to the testbench, apart from ``make random-starts`` below.

The resets start released because Verilator runs an asynchronous reset only on a falling edge. A reset synchronizer whose output starts low never gives that edge, so the registers on gated clocks behind it keep their random values through reset. With both resets asserted at 1 ns instead, 65 of the 220 Verilator runs of seeds 1 to 20 over the first eleven runs failed. In ``test=basic`` with Verilator's seed 11 the snapshot registers of the core's configuration unit kept their start values, which the fabric side added to ERR_COUNT, and ERR_COUNT and IRQ_STATUS later read 0x9D08FFFF and 0x4F where 0 was expected. The design runs from its random state until the first reset, so the testbench holds off the design's assertions until that reset has reached the core.

``make random-starts`` keeps this in CI: every run from eight random two-state starts of the design (seeds 1 to 8) in the four-state simulator, 96 runs in about two and a half minutes on four threads. ``make random-starts-bad`` runs the same on a copy of the RTL whose R valid register has lost its reset value, and must fail. It failed 48 of the 96 runs, those whose start left s_axi_rvalid high. With the testbench of commit e6ece60, ``make random-starts`` passed 96 of 96 runs in 2.4 minutes and ``make rev-b-random-starts`` 96 of 96 in 3.2 minutes.

A run's last lines give the memory requests that the victim predictor checked. It checks all of them except in ``test=errors`` (170 of 274, the rest in the 39 sets that hold injected tag, lock-map or uncorrectable errors) and ``test=fabric_reset`` (every request, with two sets left, one after its fill error and one holding an uncorrectable beat).

The runs of the table are those of sign-off's bench check on release 1.0 (run slc.tb, ``signoff run signoff/slc.toml --only design,bench -j 4``) at commit e6ece60, with +period_ns=8.55. The times were taken by running sign-off's binary by hand, one run at a time, from each run's command file. Together the twelve runs took 10.3 s, against the 40 s that the design description allows, and sign-off's bench check took 34 s with its build on four threads. Revision B's bench check (run rev_b.tb) gives the same log for every run.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - reads and writes checked
     - core cycles
     - time (s)
   * - test=basic
     - pass
     - 514 and 301
     - 30,404
     - 0.34
   * - test=locked
     - pass
     - 709 and 201
     - 47,585
     - 0.62
   * - test=backpressure
     - pass
     - 871 and 353
     - 68,671
     - 0.95
   * - test=reorder
     - pass
     - 515 and 351
     - 124,009
     - 1.26
   * - test=full_lock
     - pass
     - 757 and 160
     - 73,697
     - 0.78
   * - test=errors
     - pass
     - 625 and 92
     - 23,421
     - 0.27
   * - test=core_reset
     - pass
     - 65 and 6
     - 8,743
     - 0.11
   * - test=fabric_reset
     - pass
     - 365 and 104
     - 51,171
     - 0.58
   * - test=random +seed=1
     - pass
     - 1,220 and 581
     - 138,238
     - 1.57
   * - test=random +seed=2
     - pass
     - 1,462 and 582
     - 180,799
     - 2.18
   * - test=workload
     - pass
     - 1,743 and 477
     - 126,696
     - 1.13
   * - test=line_rate
     - pass
     - 3,081 and 0
     - 29,340
     - 0.52

The workload run prints hit_mbps 936, locked_read_cycles_max 6, locked_read_cycles_min 6 and normal_hit_cycles_max 7. ``test=line_rate`` measures every length and first beat at exactly the rate of the interface specification, with the same counts in both simulators:

.. list-table::
   :header-rows: 1

   * - reads of 96
     - beats
     - cycles
     - MB/s
     - specified
   * - 1 beat, from beat 0 or 1
     - 96
     - 127
     - 707 (``hit1_mbps``)
     - 3 in 4
   * - 2 beats from beat 0
     - 192
     - 192
     - 936 (``hit2_mbps``)
     - 1 a cycle
   * - 2 beats from beat 1
     - 192
     - 255
     - 704 (``hit2_split_mbps``)
     - 3 in 4
   * - 4, 8, 16 beats from beat 0
     - 384, 768, 1,536
     - 384, 768, 1,536
     - 936 (``hit4_mbps``, ``hit8_mbps``, ``hit16_mbps``)
     - 1 a cycle
   * - the other lengths from beat 0, and odd lengths from beat 1
     - 96 N
     - 96 N
     - 936
     - 1 a cycle
   * - 4, 8, 16 beats from beat 1
     - 384, 768, 1,536
     - 479, 863, 1,631
     - 750, 832, 881
     - N in N + 1

The other even lengths from beat 1 also take 95 cycles more than their beats (6 beats 803 MB/s, 10 beats 851, 12 beats 864, 14 beats 874).

The two new checks were seen to fail on changed copies of the RTL, built outside the repository. With ``queue_room_next`` in the front end tied to 0, ``test=line_rate`` fails on single beats (96 beats in 191 cycles, 470 MB/s, from either beat) and on 2-beat reads from beat 1 (192 beats in 287 cycles, 626 MB/s). With mem_fill_ready loaded from the fill state alone, so that it stays high one cycle after the last fill beat, ``test=basic`` fails at core cycle 299 on "mem_fill_ready 1 with no fill owed", and so does every run that fills a line. A copy whose tag pipeline starts a lookup with three lines in flight, instead of at most two, gives one beat a cycle in all 32 phases, which shows that the lookup limit and not the AR channel sets the rates.

Other core periods
~~~~~~~~~~~~~~~~~~

Sign-off runs the bench at the period of the design description only, so the bench binaries of runs slc.tb and rev_b.tb were also run by hand with ``+period_ns=7.0`` for every plusargs entry of the design description. All 24 runs pass, and both releases print the same FIGURE lines:

.. list-table::
   :header-rows: 1

   * - figure
     - 8.55 ns
     - 7.0 ns
   * - hit_mbps
     - 936
     - 1,143
   * - hit1_mbps, hit2_mbps, hit2_split_mbps
     - 707, 936, 704
     - 864, 1,143, 860
   * - hit4_mbps, hit8_mbps, hit16_mbps
     - 936, 936, 936
     - 1,143, 1,143, 1,143
   * - locked_read_cycles_max / min
     - 6 / 6
     - 6 / 6
   * - normal_hit_cycles_max
     - 7
     - 7
   * - cycles (test=workload)
     - 103,506
     - 105,649

The cycle counts of the line-rate phases are the same at both periods. The workload takes more cycles at 7.0 ns because its AHB traffic on the 20 ns fabric clock takes more core cycles. Release 1.0's binary of our own build also passes all twelve runs at 5.0 ns and 12.0 ns.

The throughput check of the workload was seen to fail at 7.0 ns on a copy of release 1.0's RTL, outside the repository, whose tag pipeline starts a lookup only while at most one line, instead of two, is between its own lookup and its last bank slot: ``hit throughput 768 beats in 959 cycles (915 MB/s), the specification requires one a cycle (1143 MB/s at 7.000 ns)``. ``test=line_rate`` failed in all 32 phases on the same copy.

Sign-off's function checks over the twelve runs gave these results on release 1.0. The bench, coverage and mutants are at commit e6ece60 (runs slc.tb, slc.cov, and the draws of Mutant draws below). The gate-level runs are older and used the testbench of their time, before the checks of New tests for survivors and the figures that follow the period. The gatesim check of the release 1.3 run, with the current testbench, is given under Open items.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - all twelve runs pass, 10.3 s of simulation together (``--only design,bench -j 4``)
   * - coverage
     - 99.1% of lines (1,466 of 1,480) and 97.6% of branches (663 of 679), against 90% each (``--only coverage -j 4``); part of CI from RTL freeze on
   * - mutants, three draws
     - at least 28 of 30 caught over all modules and 18 of 20 in control logic in each draw (see Mutant draws)
   * - gate-level, synthesized and routed netlists
     - all twelve runs pass on both, from three random starts and from all ones, on the frozen design (sign-off's gatesim, run route-5, 24 of 24) and on the ECO'd design, whose reference is the frozen synthesis (run eco-3, 24 of 24)

The victim predictor and the directed victim sequences were seen to fail on changed copies of the RTL, built outside the repository: the root bit of one group of pseudo-LRU rows stuck at 1 or at 0, the pair bit of ways 2 and 3 inverted in one group, no turn within either pair, no turn to the other half, no pseudo-LRU update on hits or on preloads. Each of these fails at least one run. A copy whose error register loads its set only in the victim wait fails ``test=errors``.

Each of the predictor's two rules on locked reads and zero strobes was also reversed in turn in the testbench, and the bench failed. With locked reads moving the pseudo-LRU, ``test=locked`` fails at core cycle 8,678, where the writeback of line 0x00201280 (way 1 of set 40, the first miss after a locked read) matches no state of the set, and ``test=backpressure``, ``test=fabric_reset`` and ``test=random +seed=2`` fail as well. With a write whose strobes are all low in a line leaving it clean, ``test=basic`` fails at core cycle 5,076 on the writeback of line 0x002005A0 (way 0 of set 90). The directed checks of both sequences fail when they name another victim.

Mutant draws
~~~~~~~~~~~~

We drew mutants at the three seeds used so far (sign-off's default, 2 and 3) on release 1.0 (``signoff/slc.toml``) and on revision B (``signoff/slc_rev_b.toml``, after ``make rev-b-rtl``), six draws in all, each with ``--only mutants -j 4`` into its own output folder and one at a time, at commit e6ece60. The runs are named after their folders in build/signoff (slc.mdefault, slc.m2, slc.m3, rev_b.mdefault, rev_b.m2, rev_b.m3). A draw took 2.5 to 3 minutes. Equivalent means that sign-off proved the mutant changes no output, and set aside that it changes only a RAM's idle pins. Sign-off replaced both kinds by further mutants, so each draw still counts 30 and 20. The bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.0, all modules
     - release 1.0, control logic
     - revision B, all modules
     - revision B, control logic
   * - default
     - 30 of 30, 1 equivalent
     - 18 of 20
     - 30 of 30, 1 equivalent
     - 18 of 20
   * - ``--seed 2``
     - 29 of 30, 2 equivalent
     - 18 of 20, 1 equivalent
     - 28 of 30
     - 18 of 20
   * - ``--seed 3``
     - 28 of 30, 1 equivalent, 1 set aside
     - 19 of 20
     - 28 of 30, 1 set aside
     - 19 of 20

The table is of commit e6ece60. After the repairs of the resets and of single-beat locked reads (commit 2e15e5a) and the reset handshake (0faf191) the default draws were run again, in CI and in the sign-off of every level (runs/handshake-2.rst). Both RTLs give 30 of 30 and 18 of 20 in control logic, with the two control survivors of the table below (``response_error`` and ``wdata_sent``). Before ``test=reset_edges_ports`` was added the shared RTL's draw also left ``test_mode`` inverted in the choice of the fabric side's link reset (number 14), which makes the core reset reach the fabric's registers at once again. That test now catches it. The default draws of the RTL of 6b9b643, which holds the qualified data through a reset, gave the same 30 of 30 and 18 of 20 with the same two survivors.

The draws at seeds 2 and 3 were run again on the RTL of 6b9b643, each with ``--only mutants -j 2`` into its own output folder in the working build (runs s14_slc_m2, s14_slc_m3, s14_slc_rev_b_m2 and s14_slc_rev_b_m3). The shared RTL gives 29 of 30 and 18 of 20 at seed 2 and 28 of 30 and 19 of 20 at seed 3, and revision B's 28 of 30 and 18 of 20 at seed 2 and 28 of 30 and 19 of 20 at seed 3. All survivors are in the table below. The draw at seed 3 no longer takes ``test_mode`` stuck at 0 in the bypass of the fabric reset synchronizer and takes ``u_reset_sync.meta`` stuck at 1 (number 13 in both) instead, which is new. The reasons for the synchronizers' mutants describe the RTL of 6b9b643.

Release 1.0's draw at seed 3 is new. Before the checks of New tests for survivors it left ``u_front.spare_window[0]`` stuck at 1 (number 5) as a fifth survivor, and revision B's draw at seed 3 left three more, the first three of that section. All four are now caught. Earlier, the second draw's ``queue_room_next`` stuck at 0 in the front end and mem_fill_ready held one cycle after the last fill beat also survived until the interface specification gave the read hit rates and the fill ready rule. ``test=line_rate`` now catches the first, and the fill ready check catches the second (sign-off names ``test=core_reset`` as the run that failed).

Each survivor below changes no value at the ports under any input sequence that the specification allows, for the reason given, so no test is aimed at it. Where the code of the two releases is the same, their draws mostly take the same mutants, at numbers that may differ by one.

.. list-table::
   :header-rows: 1
   :widths: 24 11 11 54

   * - mutant
     - release 1.0
     - revision B
     - reason
   * - ``u_miss.response_error`` never reset
     - default 98
     - default 98
     - The register is cleared in every cycle that the miss unit spends idle and is read only in the states of a job (the bank-slot error flag, the B error and the end of the victim read). A job starts only from the idle state, in the same edge that clears the register, and after a core reset the unit stays idle through the 256 cycles of the reset sweep. Its start value can therefore never reach an output, from any start state.
   * - condition of the victim-read wait inverted for ``u_miss.wdata_sent``
     - default 103
     - default 103
     - The mutant clears the register in the wait cycles where the condition is false, the design in the one where it is true. The victim's beats return exactly two cycles after their bank slots, because the arbiter's pipeline never stalls, so in the first wait cycle one beat at most is back and the second is not yet, and the condition is false there in every writeback. Both then enter the writeback state with the register clear, and it is read nowhere else. The back-pressure patterns of ``test=backpressure`` find no difference.
   * - ``u_ready_sync.meta`` never reset
     - seed 2, 19
     - seed 2, 19
     - The synchronizer of the core's ready level is reset by the core reset on hclk, whose own synchronizer keeps it low for at least two hclk edges after rst_n is released. The core holds its ready level low through that time and the 256-cycle sweep, so the first flop has sampled 0 before its reset ends.
   * - ``u_tagpipe.miss_started`` read as 0 by ``miss_start``
     - seed 2, 91
     - seed 2, 91
     - miss_start is used only by the miss unit, and only while it is idle. A started miss keeps the unit busy until the cycle in which it also leaves the head of the hit queue, so the unit is never idle with a started miss at the head.
   * - ``locked_credit`` read as 1 in ``locked_waiting`` of the slot arbiter, which holds ``locked_waiting`` low
     - seed 2, 97
     - seed 2, 97
     - Normal beats toward R may then take a bank slot while a locked beat waits for its reserve. The R return buffer keeps separate locked and normal queues and presents the locked one first, and a locked beat waits only while back-pressure on R has filled the locked reserve, when no locked read in flight is owed its six cycles. Only the cycles of normal beats change, and the specification bounds those only without locked traffic.
   * - ``second_window == window`` inverted in the lock map's busy flags
     - not drawn
     - seed 2, 10
     - For the window of the beat at the grant the flag falls one stage early. A sweep that starts then reads the lock map only after that beat has taken its slot, because the miss unit's port waits for the grant stage, so no line moves under the beat. For the other windows the flag stays high while a beat of another window is at the grant, which delays the start of their sweeps. The specification leaves that start free, and we keep it so (see New tests for survivors).
   * - ``test_mode`` stuck at 0 in the bypass of the fabric reset synchronizer
     - seed 3, 10
     - seed 3, 10
     - It changes the reset only with test_mode high, which no functional run sets. The bypass serves the shift, and the scan shift of the routed netlist (``make scan-shift``) depends on it.
   * - ``u_reset_sync.meta`` stuck at 1
     - seed 3, 13 (6b9b643)
     - seed 3, 13 (6b9b643)
     - The core then leaves reset at the first clk edge after rst_n rises instead of the second. The specification gives the two-flop synchronizer and the 256 cycles of the sweep but no edge for the first ready after it. By that count the sweep ends at edge 258 at the earliest, ARREADY and AWREADY first show high at edge 261 on the RTL and at edge 260 on the mutant, so both are inside what the specification leaves free. A check of the readies against edge 258, written from the specification in a copy of the testbench, passed on the mutant and on the RTL and failed on a copy of the RTL whose sweep ends three cycles early. It is not part of the testbench, and only a specified edge for the first ready would catch this mutant.
   * - ``macro_write`` read as 0 in ``read_issued`` of the tag pipeline
     - seed 3, 28
     - seed 3, 29
     - The tag read registers then also load in the cycle after each tag write. A write leaves the macro's output as the last read left it, so the register loads the value that it already holds.
   * - ``~first_valid`` stuck at 0 in ``beat_ready`` of the lock map
     - seed 3, 105
     - seed 3, 104
     - A locked beat then waits to enter the lock map's first stage while the grant stage is stalled. The grant stalls only when back-pressure on R has used the locked reserve, and then no locked read in flight is owed its six cycles, so only cycles that the specification leaves open change.

New tests for survivors
~~~~~~~~~~~~~~~~~~~~~~~

Four survivors can be seen at the ports, three of revision B's draws and one of release 1.0's draw at seed 3, and each now has a check written from the interface specification. Each check was seen to fail on a copy of its release's RTL, built outside the repository with that one change, in Verilator with ``+period_ns=8.55``, and it passes on the RTL of both releases. The draws of Mutant draws above then caught each of the four mutants.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - mutant
     - check
     - failure seen
   * - ``win_cmd_window == 3`` inverted in ``mine_presented`` of window 3 (revision B, seed 3, 3)
     - ``test=full_lock``: window 3 (sets 240 to 255) is enabled and disabled while a fill held back keeps the miss unit busy, so the disable meets the preload command still waiting. In each set, write misses then allocate ways 1 to 3, and the next write miss must evict the window's dirty line in way 0.
     - ``core cycle 963: write miss to 00204f00 wrote back line 00201f00 1 times, expected victim 00105f00``, after the victim predictor had found no state of set 240 that gives that writeback (cycle 950). Each later set failed alike until the run stopped at 40 failures.
   * - ``map_good`` stuck at 1 in the miss unit (revision B, seed 3, 93)
     - ``test=errors``: a normal read miss into set 184 and a normal write miss into set 185, each after an upset of the set's lock-map entry, must return SLVERR, log kind 3 with the set, and add exactly one logged error to ERR_COUNT.
     - ``core cycle 12181: read ID 4 at 00200b80 len 1 beat 0: RRESP 00, expected SLVERR``, then ERR_LOG 0 where kind 3 was expected, 31 logged errors where 32 were expected, and OKAY on the write's B (7 failures).
   * - ``u_cfg.fabric_rst_held_n`` never reset (revision B, seed 3, 16)
     - ``test=fabric_reset``: single-beat reads of a beat with one bad bit and of a beat with two, three at a time, stream from 100 cycles before each fabric reset until hresetn falls, so errors are still on their way to the registers when it does. After the release ERR_LOG, ERR_COUNT and IRQ_STATUS must read 0, and cfg_irq must stay low.
     - ``core cycle 3254: cfg_irq high with no enabled interrupt cause`` just after the first release, then ``register 10 (ERR_LOG) reads 800010c5, expected 00000000``, ERR_COUNT 0x00010002 and IRQ_STATUS 0x3 (12 failures).
   * - ``u_front.spare_window[0]`` stuck at 1 (release 1.0, seed 3, 5)
     - ``test=backpressure``: a normal read's beat is held on R while a locked read of 3 to 8 beats and a second locked read of window 0 are sent. The held beat uses up the locked reserve without holding a locked beat, so ARREADY rises for the second read while the last beat of the first can wait at the lock map, and the front end then keeps the second read in its spare register. Its beats must return the window's data with OKAY.
     - ``core cycle 53121: read ID 2 at 00100200 len 3 beat 0: RRESP 10, expected OKAY`` and the same on every beat of the three second reads that followed a 6-beat read, then ERR_LOG and ERR_COUNT not zero at the end of the run (15 failures).

The reads of the fabric reset case are ended before hresetn is released, and hresetn is held low for as long as that takes. The specification clears the core's error log and counters with the fabric reset but does not say whether an error found in the few core cycles after the release, before the core's end has left its reset, is kept.

Revision B's survivor ``second_window == window`` inverted in the lock map's busy flags (seed 2, 10) only delays the start of a window's sweep while beats of another window pass the grant. We considered stating a bound on that start in the interface specification and decided against it, for two reasons.

- The start is not seen at any port. Only the end is, as WIN_STATUS turning DISABLED, and the end cannot be bounded while locked reads stream. Every locked beat reads the lock map, and the miss unit, which runs the sweep steps, reads it only when no locked beat waits for it (*Microarchitecture of the slc core*, sections Locked read and Stall at the grant). A correct sweep is therefore held for as long as another window's reads stream back to back. The mutant's sweep starts in the first gap of a few cycles in that stream, and from then on the two behave alike.
- Software needs no bound. WIN_BASE, WIN_SIZE and ENABLE = 1 can be written while the window reads SWEEPING, and the new preload follows the sweep without further action. A late sweep only keeps the window's ways from normal misses for longer, and the specification bounds normal traffic only without locked reads.

The survivor stays listed with this reason.

Preload error tests
~~~~~~~~~~~~~~~~~~~

Two branches of the preload had no test: a preload into a set whose lock-map entry has a parity error, and one into a set whose victim is dirty and holds an uncorrectable beat. ``test=preload_map_parity`` and ``test=preload_dirty_victim`` check them against the interface specification alone (*Interface of slc*), and each quotes the sentences it checks:

- Windows: a preload fails on a parity error, the window then reads FAILED, PRELOAD_FAIL is set, and the lines locked so far stay locked until the window is disabled.
- Responses: a lock-map parity error gives SLVERR on the request whose miss needed the entry, and an uncorrectable error in a dirty victim leaves the victim in place without a writeback, with SLVERR on the miss. Both are logged.
- Memory interface: a dirty victim is checked before its writeback and the fill follows the writeback, and the way most recently left in place is not allowed for later misses of its set.
- Configuration registers: the IRQ_STATUS bits, ERR_LOG kinds 3 and 5 and cfg_irq. The configuration notes (*Configuration unit*, section Error collection) give DATA_ERROR as the bit of kind 5.

We ran sign-off's lock, design and bench checks of every level with the two tests in the errors entry, each with ``-j 4`` into its own output folder (runs tests_slc, tests_slc_eco, tests_slc_rev_b, tests_slc_rev_c and tests_slc_rev_d), after ``make kit``, ``make rev-b-rtl``, ``make rev-c-rtl`` and ``make rev-d-rtl``. Both tests pass at every level.

.. list-table::
   :header-rows: 1

   * - level (configuration)
     - RTL
     - test=errors
     - test=preload_map_parity
     - test=preload_dirty_victim
     - bench items
   * - frozen (slc)
     - rtl/
     - pass
     - pass
     - pass
     - 16 of 16
   * - ECO'd (slc_eco)
     - rtl/
     - pass
     - pass
     - pass
     - 16 of 16
   * - revision B (slc_rev_b)
     - build/rev_b/rtl
     - pass
     - pass
     - pass
     - 16 of 16
   * - revision C (slc_rev_c), 7.407 ns
     - build/rev_c/rtl
     - pass
     - pass
     - pass
     - 16 of 16
   * - revision D (slc_rev_d)
     - build/rev_d/rtl
     - pass
     - pass
     - pass
     - 16 of 16

At 8.55 ns the map parity test takes 2,961 core cycles and the dirty victim test 2,791, and the errors entry grows from 23,421 to 29,232 cycles. The design check passes 14 of 14 items with twelve runs, and every bench figure of every level equals the one recorded for it in runs/signoff.csv (bench_cycles 103,506, and 105,228 for revision C). The lock check failed in every run on ``signoff/slc_rev_e.limits.toml``, a locked file that the repository does not hold, and it failed the same way before the change. Each test was also run alone on the RTL of release 1.0 and of revisions B, C and D, and passed (runs iter_a, iter_revb, iter_revc and iter_revd, sign-off's bench check on copies of the design descriptions that list only the two tests).

Each test was seen to fail on a copy of the miss unit, built outside the repository with one change, in sign-off's bench check with only the two tests listed (runs iter_bad_map, iter_bad_victim and iter_bad_kept):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - change
     - test
     - failure seen
   * - a lock-map parity error does not fail the preload step
     - preload_map_parity
     - ``window 3 never reached state 4``, IRQ_STATUS 0x08 (MAP_PARITY without PRELOAD_FAIL), the lines of sets 71 to 79 filled, and then no progress for 20,000 cycles (12 failures)
   * - an uncorrectable dirty victim does not fail the preload step
     - preload_dirty_victim
     - ``window 3 never reached state 4``, IRQ_STATUS 0x02 (DATA_ERROR without PRELOAD_FAIL), the lines of sets 100 to 111 filled, and then no progress for 20,000 cycles (15 failures)
   * - the way left in place is not taken out of the allowed ways
     - preload_dirty_victim
     - ``core cycle 663: read ID 6 at 00103630 len 1 beat 0: RRESP 10, expected OKAY`` on both beats of the window's line, and no writeback of way 1 (3 failures)

Gate-level simulations
----------------------

Two short simulations of our own run on the routed netlist, outside the bench. Both use the four-state simulator with the kit's cell models and their timing left out, so every cell has zero delay, and the SRAM models above stand in for the macros. Every register and latch starts at X. The runs take about a second each.

Scan shift
~~~~~~~~~~

``make scan-shift`` first traces the chains in the netlist (``scripts/scan_chains.py``). Each chain is followed from scan_in[i] through the SCD and Q pins of the scan flip-flops and through any buffer, inverter or delay cell to scan_out[i], and the inverters on the way are counted. The trace fails on a chain that is cut, forks, ends at another scan output or mixes clk and hclk, on a scan flip-flop that is on no chain or on two, and on a chain whose flops differ from the stitch report of the layout flow in number or order.

The testbench (``tb/gate/scan_shift_tb.sv``) takes the lengths, inversions and clocks from the trace. It holds test_mode and scan_en high, asserts both resets for four cycles and releases them, and then shifts a pseudo-random pattern into all nine chains at once, with clk and hclk at 40 ns and hclk a quarter period behind. From the cycle in which a chain is full, its scan_out must show the pattern bit for bit, delayed by exactly the chain's length and inverted where the chain holds an odd number of inverters. The shift lasts twice the longest chain plus 16 cycles, so every chain is compared over more than its own length.

Reset from X
~~~~~~~~~~~~

``make reset-x`` runs ``tb/gate/reset_x_tb.sv`` with test_mode and scan_en low, clk at 8.55 ns and hclk at 20 ns. Every input is held at an idle value: the valids and readies low, the AHB port idle with HREADY high, and data, addresses and scan inputs at 0. Both resets are asserted from X at time 0, released after five hclk cycles (hresetn at 103 ns and rst_n at 104 ns), and the run goes on for 300 core cycles, past the end of the 256-cycle sweep. At every rising edge of clk and of hclk from the fourth on, during reset and after it, each control output must be 0 or 1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - group
     - outputs
   * - AXI4
     - s_axi_awready, s_axi_wready, s_axi_bid, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rid, s_axi_rresp, s_axi_rlast, s_axi_rvalid
   * - memory controller
     - mem_req_write, mem_req_valid, mem_wdata_last, mem_wdata_valid, mem_fill_ready
   * - AHB-Lite
     - ahb_hreadyout, ahb_hresp, cfg_irq

The scan outputs are not control outputs. They are read only in the shift mode, and in functional use each one shows the last flip-flop of its chain, which can be a data register without reset. The run also fails if s_axi_arready never rises, so that a run that stays in reset cannot pass. For a payload output the testbench also counts the unknown edges at which its valid was not low.

Bad inputs
~~~~~~~~~~

Each check has a target that builds changed copies of the netlist (``tests/cases/scan_bad.py``, ``tests/cases/reset_bad.py``) and passes only when the check fails on them.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - target
     - copy
     - failure seen
   * - ``scan-shift-bad``
     - SCD of the 100th and 300th flops of chain 2 exchanged
     - trace: chain 2 holds 472 flops, 200 scan flops on no chain
   * - ``scan-shift-bad``
     - SCE of the 200th flop of chain 5 tied low
     - trace passes, chain 5 fails the shift (338 of 690 bits wrong)
   * - ``reset-x-bad``
     - RESET_B of the flop behind s_axi_rvalid tied high
     - s_axi_rvalid unknown at every checked edge

Results on the routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from the routed netlist of run route-3 (commit aa52112, with 5,741 scan flip-flops and the nine macros) and its stitch report, in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - inverters
     - bits compared
     - result
   * - 0
     - clk
     - 672
     - 16
     - 691
     - pass
   * - 1
     - clk
     - 673
     - 16
     - 690
     - pass
   * - 2
     - clk
     - 672
     - 4
     - 691
     - pass
   * - 3
     - clk
     - 673
     - 8
     - 690
     - pass
   * - 4
     - clk
     - 672
     - 24
     - 691
     - pass
   * - 5
     - clk
     - 673
     - 10
     - 690
     - pass
   * - 6
     - clk
     - 672
     - 0
     - 691
     - pass
   * - 7
     - clk
     - 673
     - 0
     - 690
     - pass
   * - 8
     - hclk
     - 361
     - 0
     - 1,002
     - pass

Every chain closes, every scan flip-flop is on one chain in the order of the stitch report, and the shift printed ``SCAN SHIFT PASS: 9 chains, 1362 shift cycles on clk and hclk at 40.0 ns``.

The same two runs pass on the ECO'd netlist of run eco-3 (``make scan-shift-eco`` and ``make reset-x-eco``). The ECO keeps every scan flip-flop and the stitch order, so each chain has the same length and bit count as above, with 0 wrong bits, and the shift printed the same pass line.

The reset run checked 309 edges of clk and 130 of hclk and passed: all 18 control outputs were known at every edge, and s_axi_arready rose 261 core cycles after the release of rst_n. Before commit a1a19fe the same run failed on the routed netlist of route-1. s_axi_bid, s_axi_bresp, s_axi_rid, s_axi_rresp and s_axi_rlast became unknown three core cycles after the release and stayed so for 424 edges, none of them with the valid high, on the RTL and the synthesized netlist alike. The R register of the return buffer loaded its ID, last and error fields from its input in every cycle in which it held no beat, and the B register loaded the pushed ID and error while s_axi_bvalid was low. Both now load only with a beat.

Revision B
----------

Revision B's RTL is release 1.0's with the clock-gating patches of rev_b/ (*Microarchitecture of the slc core*, section Revision B clock gates). One testbench serves both releases and must give the same results on both. Sign-off's configuration of revision B reads a design description that names the patched copy in build/rev_b/rtl, so its bench, coverage and mutants judge revision B's RTL, and every run below was made after ``make rev-b-rtl``. The patches are those of commit 0433dac, and the runs are named after their output folders in build/signoff.

Bench
~~~~~

All twelve runs pass on revision B's RTL (run rtl-2, ``signoff run signoff/slc_rev_b.toml --only lock,design,bench,mutants,coverage -j 4``). We compared them with the bench of release 1.0's ECO'd configuration on the unpatched RTL (run eco-bench, ``signoff run signoff/slc_eco.toml --only bench -j 4``). Every FIGURE line of every run is the same, and every run log is the same apart from the simulator's own closing lines.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (eco-bench)
     - revision B (rtl-2)
   * - bench_hit_mbps
     - 936
     - 936
   * - bench_locked_read_cycles_max / min
     - 6 / 6
     - 6 / 6
   * - bench_normal_hit_cycles_max
     - 7
     - 7
   * - bench_hit1_mbps, hit2_mbps, hit2_split_mbps
     - 707, 936, 704
     - 707, 936, 704
   * - bench_hit4_mbps, hit8_mbps, hit16_mbps
     - 936, 936, 936
     - 936, 936, 936
   * - bench_cycles (test=workload)
     - 103,506
     - 103,506

From random two-state starts of the design (``make rev-b-random-starts``, seeds 1 to 8, the four-state simulator on build/rev_b/rtl) all 96 runs pass. The bad case (``make rev-b-random-starts-bad``) takes revision B's return buffer with the reset of its R valid register removed, and 48 of the 96 runs fail, as they must.

Coverage
~~~~~~~~

We ran sign-off's coverage check on both releases at commit e6ece60 (``--only coverage -j 4``, runs slc.cov and rev_b.cov). The bar is 90% of lines and of branches.

.. list-table::
   :header-rows: 1

   * - measure
     - release 1.0 (slc.cov)
     - revision B (rev_b.cov)
   * - lines
     - 99.1% (1,466 of 1,480)
     - 99.1% (1,508 of 1,522)
   * - branches
     - 97.6% (663 of 679)
     - 97.7% (679 of 695)

Both leave the same 14 lines and 16 branches, which each run lists in coverage/uncovered.txt:

- the saturation of the four error counters, which needs 65,535 errors,
- the test_mode arms of the two reset bypasses, which no functional run sets,
- the default arms of three case statements,
- the window control arms where a disable reaches a window in PRELOAD_WAIT before its command is presented, and in PRELOADING in the cycle in which the preload ends,
- the miss unit's abort of a preload between two steps while it is idle,
- the end of a preload step on a lock-map parity error and on an uncorrectable dirty victim (no run preloaded into such a set then, and ``test=preload_map_parity`` and ``test=preload_dirty_victim`` now do, but coverage has not been measured again),
- the miss unit waiting for the tag port, which it has not needed to do in any run.

Revision B's first run (rtl-2) reached 98.5% of lines (1,499 of 1,522) and 97.3% of branches (676 of 695). The spare burst's promotion, uncovered then, is now reached.

Mutants
~~~~~~~

Revision B's current draws are given with release 1.0's in Mutant draws above (runs rev_b.mdefault, rev_b.m2 and rev_b.m3). Its first draws, before the new tests (runs rtl-2, rtl-mutants-seed2 and rtl-mutants-seed3), caught 30, 28 and 26 of 30 over all modules and 18 of 20 in control logic each.

Every draw hit the new gates. These mutants change a new enable or a new gate's clock, and each was caught, in the first draws and again in the current ones by the same runs. Stuck at 0, and the clock pins stuck, make a gate miss loads. Stuck at 1 makes it load on every cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - draw, number
     - mutant
     - caught by
   * - default, 8
     - clock pin of the miss unit's ``u_decide_gate`` stuck at 1
     - test=core_reset
   * - default, 95
     - the state term of ``victim_error`` (``u_kept_gate``) inverted
     - test=errors
   * - default, 97
     - ``write_pointer[queue] == entry`` stuck at 1 in ``entry_load`` of the return buffer's normal entry 0
     - test=basic
   * - default, 101
     - ``request_accept`` stuck at 1, in ``request_load`` and the request valid
     - test=core_reset
   * - default, 109
     - ``write_pointer[0] == slot`` stuck at 0 in ``slot_load`` of the front end's slot 0
     - test=core_reset
   * - seed 2, 16
     - enable of the miss unit's ``u_kept_gate`` stuck at 1
     - test=errors
   * - seed 2, 98
     - ``grant_load`` of the lock map stuck at 1
     - test=fabric_reset
   * - seed 3, 17
     - clock pin of the return buffer's ``g_queue[1].g_entry[2].u_gate`` stuck at 0
     - test=core_reset
   * - seed 3, 97
     - ``beats_back == 2`` inverted in ``request_victim``, in ``request_load`` and the request valid
     - test=errors
   * - seed 3, 101
     - ``s_axi_wvalid`` stuck at 1 in ``w_accept``, the enable of the W line and slot gates and part of the write burst gate's
     - test=basic

Netlists
~~~~~~~~

The routed layout of revision B (run rev-b-2, runs/rev-b-2.rst) was judged by sign-off and by the project's own gate-level runs.

- Sign-off's gatesim check ran every bench run on the synthesized and the routed netlists with release 1.0's figures (24 of 24 items).
- ``make rev-b-scan-shift`` shifted through all nine chains of the routed netlist, and ``make rev-b-reset-x`` brought every control output out of X through both resets.
- Sign-off's rtl check left 166 of 19,283 compare points to 20,000 random cycles, 158 of them registers that revision B gates (the R buffer entries and R data register, the tag pipeline's merge data and the miss unit's line buffer among them) and 8 SRAM data inputs. The project's proof (``make rev-b-equivalence-routed``) proves the same routed netlist equal to revision B's RTL in full, with scan_en held at 0 and the scan outputs taken off.

The CI target ``make ci-function-rev-b`` runs ``make rev-b-rtl``, the same sign-off checks into build/signoff/slc_rev_b.ci, and both random-start targets. With ``THREADS=4`` it passed in 10.4 minutes (run slc_rev_b.ci), with rtl-2's figures, coverage and mutant draw, 96 of 96 random starts and the bad case failing 48 of 96.

Revision C
----------

Revision C is the 135 MHz grade of revision B. rev_c/ holds no patch, so its RTL (build/rev_c/rtl, ``make rev-c-rtl``) is revision B's, and design_rev_c.json differs from design_rev_b.json only in the copy it names and in clk at 7.407 ns. For revision C's own job the testbench was release 1.2's, locked, so no check was added or changed then. The tests of the reset repair came later and run at 7.407 ns as well. The bench runs at the period of the design description, and its MB/s figures count 8 bytes a beat at 135 MHz, 1,080 MB/s for one beat a cycle.

In sign-off on revision C's RTL and netlists at 7.407 ns all sixteen bench items pass: bench_hit_mbps 1,080, locked reads in exactly 6 cycles, normal hits in at most 7, line-aligned hits of two to sixteen beats at 1,080 MB/s, and single-beat hits and two-beat hits that span two lines at 816 and 813 MB/s, the same share of the clock as revision B's 707 and 704 MB/s. The gatesim check passes all 24 items on the synthesized and routed netlists. ``make rev-c-random-starts`` passes every run from eight random starts with ``+period_ns=7.407`` (random_starts.py passes the description's period), and its bad case fails. The clock skew ECO of rev-c-5 resizes 17 clock tree cells on the routed design, and the gatesim check, the scan shift, reset from X and ``make rev-c-equivalence-routed`` pass on its routed netlist.

Mutant draws on revision C's RTL, each with ``--only mutants`` into its own folder:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors
   * - default (sign-off of revision C)
     - 30 of 30
     - 18 of 20
     - default 98 and 103, as revision B's
   * - ``--seed 2`` (slc_rev_c.mutants2)
     - 28 of 30
     - 18 of 20
     - 10, 19, 91 and 97, as revision B's
   * - ``--seed 3`` (slc_rev_c.mutants3)
     - 28 of 30
     - 19 of 20
     - 10, 29 and 104, as revision B's

The draws take the same mutants as revision B's, because the code is the same, and every survivor is one of Mutant draws above, where its reason is given. None can be seen at the ports, so no check is owed for the job after the release.

Open items of revision C:

- The open items below hold for revision C as they stand.
- The sign-off's rtl check leaves 111 of 19,322 compare points to random cycles in handshake-2, most of them registers under revision B's gates and the SRAM data inputs. ``make rev-c-equivalence-routed`` proves the routed netlist equal to revision C's RTL in full, with scan_en held at 0.

Revision D
----------

Revision D is revision B's RTL in another outline, so its function checks repeat revision B's. The rev-d-2 sign-off run of slc_rev_d passed the bench (all twelve runs, bench_hit_mbps 936, locked reads in 6 cycles, normal hits in at most 7), coverage (99.1% of lines and 97.7% of branches), the default mutant draw (30 of 30, 18 of 20 in control logic, with revision B's survivors 98 and 103) and gatesim on its synthesized and routed netlists at 8.55 ns. The bench from random starts is not run for revision D, since it would repeat revision B's on the same RTL. The routed netlist is proved equal to the RTL by ``make rev-d-equivalence-routed``, and the scan shift and reset from X run on it.

Revision E
----------

Revision E is revision D with a placement margin, on the same RTL, so its function checks repeat revision B's too. The rev-e-2 sign-off run of slc_rev_e passed the bench (all twelve runs with the two preload tests in the errors run, bench_hit_mbps 936, locked reads in 6 cycles, normal hits in at most 7), coverage, the default mutant draw and gatesim on its synthesized and routed netlists at 8.55 ns. The bench from random starts is not run for revision E, as for revision D. The routed netlist is proved equal to the RTL by ``make rev-e-equivalence-routed``, and the scan shift and reset from X run on it (``make rev-e-scan-shift``, ``make rev-e-reset-x``).

Sign-off of the repaired RTL
----------------------------

The RTL of the reset handshake (commits 1f32281 and 0faf191, on top of the repairs of 2e15e5a) was signed off at every level by one ``make signoff`` from a fresh clone (run handshake-2, runs/handshake-2.rst). At every level the bench passed all twelve runs with ``test=short_core_reset`` in the core reset entry, at 7.407 ns for revision C, and so did gatesim on the synthesized and routed netlists (24 of 24 items). Coverage came to 99.1% of lines and 97.8% of branches for slc and slc_eco and 97.9% for revisions B to E. Each default mutant draw caught 30 of 30 and 18 of 20 in control logic, with the survivors ``response_error`` and ``wdata_sent`` of Mutant draws (numbers 98 and 102 in this draw). The random starts of the shared RTL, revision B's and revision C's passed with their bad cases, as did ``make reset-edges`` and ``make reset-edges-bad``, the routed equivalence proofs passed at revisions B to E, and the scan shift and reset from X passed on the routed netlists of every level. CI runs coverage and mutants on the shared RTL and revision B's, which revisions C to E use unchanged.

The RTL of 6b9b643, which holds the qualified data through a reset, was signed off at every level by one ``make signoff`` from a fresh clone of 203a407 (run qualified-2, runs/qualified-2.rst). At every level the bench passed all twelve runs with ``test=core_reset_reads`` and ``test=fabric_reset_enable`` in their entries, at 7.407 ns for revision C, and so did gatesim on the synthesized and routed netlists (24 of 24 items). Coverage came to 99.2% of lines and 97.8% of branches for slc and slc_eco and 97.9% for revisions B to E, and each default mutant draw caught 30 of 30 and 18 of 20 in control logic with the same two survivors. The random starts, ``make reset-edges`` and ``make reset-edges-bad``, the routed equivalence proofs of revisions B to E, and the scan shift and reset from X on the routed netlists of every level passed.

The RTL of 32e1669, which releases the qualified data with their side's held level, was signed off at every level by one ``make signoff`` from a fresh clone of 1065ae0 (run settings-3, runs/settings-3.rst). At every level the bench passed all twelve runs with ``test=fabric_reset_settings`` at the end of the fabric reset entry, at 7.407 ns for revision C, and so did gatesim on the synthesized and routed netlists (24 of 24 items). Coverage came to 99.2% of lines and 97.8% of branches for slc and slc_eco and 97.9% for revisions B to E, and each default mutant draw caught 30 of 30 and 18 of 20 in control logic with the same two survivors. The random starts, ``make reset-edges`` and ``make reset-edges-bad``, the routed equivalence proofs of revisions B to E, and the scan shift and reset from X on the routed netlists of every level passed. The mutant draws at seeds 2 and 3 were not run again on this RTL.

The release of the core side's data (the snapshot and both acknowledges on ``core_sent_rst_n``) moved in the same commit as the fabric side's, for the same cause, but no test shows a loss there on the RTL of c5ffc66. After a core reset a capture needs a new snapshot request from the fabric, which the fabric can send only once its end of the links is up, and the core's echo of that same level returns on clk before the request can arrive. This rests on the reasoning above and on the passing tests, not on a test that fails without the change.

``test=short_core_reset`` failed on the RTL of 2e15e5a with 32 checks (a fill of line 0x1B030000 266 cycles after a 1.5 ns pulse, WIN_STATUS PRELOADING and then SWEEPING with BUSY, LOCK_IDS writes answered ERROR) and passes on the RTL of 1f32281 and 0faf191. The old RTL's runs are not part of the repository. The test catches the fault at some hclk phases only: on the old RTL, pulses that fall 1 to 9 ns after an hclk edge nearly always show it, and those at 11 to 19 ns show at most one early PRELOADING read or nothing, so its ten pulses are spread over the whole hclk cycle. A fault that shows only more than 3 us after CORE_READY returns would not be caught.

Open items
----------

- The saturation of the ERR_COUNT counters is not reached, since it needs 65,535 errors.
- The preload tests run inside the ``test=errors`` entry, so a pending row for a miss of either would also hide a failure of ``test=errors`` at that level. The release 1.5 run (runs/release-1.5.rst) ran coverage, the default mutant draws and sign-off's gatesim check with them at all six levels: coverage rose to 99.1% of lines and 97.9% of branches for slc and slc_eco, 99.1% and 98.0% for revisions B, D and E and 98.9% and 97.7% for revision C, each draw caught 30 of 30 and 18 of 20 in control logic, and gatesim passed 24 of 24 items at every level. The draws at seeds 2 and 3 have not been run with them.
- The preload over a lock-map parity error does not check whether the failed line itself is fetched, because the specification lets a miss that cannot allocate still fill. Whether the window's sweep logs the bad entry of set 70 again is not specified and not checked.
- The fabric reset case ends its error reads before hresetn is released, because the specification does not say whether an error found in the core cycles just after the release is kept.
- Sign-off's gatesim check runs the bench on the synthesized and routed netlists at the period of the level's design description only. In the release 1.5 run it passed 24 of 24 items at every level, revisions D and E at 8.55 ns among them. In the release 1.3 run (runs/release-1.3.rst) it ran the committed testbench, with the checks of New tests for survivors and the figures that follow the period, and passed 24 of 24 items at every level: each of the twelve runs on both netlists, from three random starts and from all ones. It ran at 8.55 ns for slc, slc_eco and slc_rev_b and at 7.407 ns for slc_rev_c, whose routed netlist printed hit_mbps 1080 and hit1_mbps 816 in its runs from seed 1. Other periods (``make bench-period``, 7.0 ns in CI) run on the RTL only.
- The tag and check-byte bit placement above is an assumption about the design's word layout. The ERR_LOG way checks of ways 1 and 3 confirm it for the current RTL.
- The locked latency is owed only when RREADY was high from the acceptance of the oldest open locked read. A stall that lands on an older locked read after the younger one was accepted is not counted against the design.
- Corrected-error counts are checked exactly only in the directed cases of ``test=errors``. Fill-error reads accept either response on the beat forwarded before the bad beat.
- Reads accepted while a window is being enabled or disabled are checked for data and order but not for latency.
- The predictor leaves to the directed checks every set with an injected tag or lock-map upset, an uncorrectable data upset or a fill error, from that point to the next core reset, because the specification does not fix the state that such a set keeps (for example whether a victim written back before a fill error stays dirty).
- The sequence of a seed is the same from run to run in one build, but the order of the testbench's parallel threads differs between the two simulators and between Verilator builds with other options or other testbench code, so cycle counts differ slightly from build to build. One such order brought a write's writeback ahead of its B, which the memory check on fills now accepts.
