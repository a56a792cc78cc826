Microarchitecture of the slc core
=================================

These notes describe the core units on clk as they are built: the front end, the normal queue, the lock map, the tag pipeline with its pseudo-LRU, the miss unit, the slot arbiter, the data banks and the R return buffer. The configuration unit has its own notes. Cycle n runs from edge E(n-1) to En, and a request is accepted at E0, as in the specification.

Units and files
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - file
     - content
   * - top
     - rtl/slc.sv
     - instances, the core reset synchronizer, error events by kind, scan outputs tied low
   * - package
     - rtl/slc_pkg.sv
     - tag and lock-map layouts, response codes, the Hsiao check matrix
   * - front end
     - rtl/slc_front.sv
     - AR classification, locked burst registers, normal read split, AW stage, write split and line buffer, ARREADY, AWREADY and WREADY, B return
   * - normal queue
     - rtl/slc_queue.sv
     - QUEUE_DEPTH line requests, issue pointer with bypass and rewind, head port
   * - lock map
     - rtl/slc_lockmap.sv
     - the L macro, the two locked stages before the grant, way find, miss unit port
   * - tag pipeline
     - rtl/slc_tagpipe.sv
     - T0 and T1, lookup stages, compare and parity, dirty-bit writes, replay, hit queue and its sequencer, B events, reset sweep
   * - pseudo-LRU
     - rtl/slc_plru.sv
     - 256 x 3 bits in 16 clock-gated groups of 16 rows
   * - miss unit
     - rtl/slc_miss.sv
     - victim choice, writeback, fill, forward and merge, preload and sweep steps, memory channels
   * - slot arbiter
     - rtl/slc_arb.sv
     - grant, R credits, the two stages behind the grant, routing of read beats
   * - data banks
     - rtl/slc_bank.sv
     - D0 to D3, C0 and C1, check-byte encoder, way select and decoder
   * - SEC-DED
     - rtl/slc_secded_enc.sv, rtl/slc_secded_dec.sv
     - Hsiao (72,64) encoder and decoder
   * - R return buffer
     - rtl/slc_rbuf.sv
     - locked and normal beat queues and the R register
   * - SRAM wrappers
     - rtl/slc_sram_512x64.sv, rtl/slc_sram_512x16.sv, rtl/slc_sram_256x48.sv, rtl/slc_sram_256x16.sv
     - one kit macro each, with its clock-gated read register

Macro instances
~~~~~~~~~~~~~~~

Every macro sits inside a wrapper whose instance is named after its content, and the macro itself is always ``u_sram``. The floorplan finds a macro by its master name and the pattern ``*<wrapper>*u_sram``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - macro
     - instance path
     - master
   * - D0 to D3
     - u_bank/u_data0/u_sram to u_bank/u_data3/u_sram
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - C0, C1
     - u_bank/u_check0/u_sram, u_bank/u_check1/u_sram
     - RM_IHPSG13_1P_512x16_c2_bm_bist
   * - T0, T1
     - u_tagpipe/u_tag0/u_sram, u_tagpipe/u_tag1/u_sram
     - RM_IHPSG13_1P_256x48_c2_bm_bist
   * - L
     - u_lockmap/u_map/u_sram
     - RM_IHPSG13_1P_256x16_c2_bm_bist

The read register of each macro is in the same wrapper, named ``read_data``, with its clock gate ``u_read_gate``. The macro output goes into it with no logic between. BIST inputs are tied inactive and A_DLY is tied to 1.

Memory layouts
--------------

A tag entry is 24 bits: tag in bits 19:0, then valid (20), dirty (21), lock (22) and even parity over all 24 bits (23). T0 holds ways 0 and 1 (way 0 in bits 23:0), T1 ways 2 and 3. A write of one way uses the bit mask of its 24 bits.

A lock-map entry is 16 bits: the lock bits of ways 0 to 3 in bits 3:0, the window number of way w in bits 5+2w:4+2w, even parity over bits 12:0 in bit 12, and bits 15:13 at zero. An all-zero entry, and an all-zero tag entry, have good parity, so the reset sweep writes zeros.

The banks are addressed by {set, beat}. C0 holds the check bytes of way 0 in bits 7:0 and way 1 in bits 15:8, and C1 those of ways 2 and 3. A write enables one data macro and one check macro, and the bit mask selects the way's byte.

We chose a Hsiao (72,64) code. The 64 data columns are the 56 eight-bit codes of weight 3 in rising order, followed by the first eight codes of weight 5. A zero syndrome is clean. A syndrome equal to a data column flips that bit, and a syndrome of weight 1 is a check-bit error, whose data are used as read. Both count as corrected. Any other nonzero syndrome is uncorrectable.

Locked read
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - what happens
   * - 0
     - The front end classifies the AR from the port inputs and loads the locked burst register at E0.
   * - 1
     - The burst register presents beat 0's set to the L macro.
   * - 2
     - The lock-map entry is registered at the macro (u_map read register).
   * - 3
     - Way find: the way whose lock bit is set and whose window number is the read's. The arbiter grants the beat and drives the address, enables and way to the six bank macros.
   * - 4
     - The data and check read registers load.
   * - 5
     - Way select, SEC-DED, and the R register loads at E5.
   * - 6
     - The beat is taken at E6 when RREADY is high.

A read is locked when its ID is in lock_ids, the request is supported (AxLEN up to 15, AxSIZE 3, INCR), and the first and the last beat lie in one window with win_active set. A window of size code s covers address bits 7+s:0, so the base compare masks the low s bits of address bits 31:8. The burst stays inside the window when address bits 11:3 plus AxLEN carry no further than bit 7+s. Instead of the add, we use the fact that a window of size code s holds 32 << s beats: unless address bits 7+s:7 are all ones, at least 16 beats are left in the window, and otherwise 16 minus address bits 6:3 are left. So the test is a 24-bit masked compare and a 5-bit masked all-ones test for each window, and one 4-bit compare of AxLEN against the inverted address bits 6:3, about the depth that 3.9 ns allows. This form gives the same answer as adding AxLEN to address bits 11:3 for every start, length and size (checked by an exhaustive simulation during bring-up).

The locked burst register hands one beat a cycle to the lock map, which holds two stages: the beat whose entry is being read, and the beat at the grant with its entry in the read register. Every beat of a burst reads the lock map again, because a burst of up to 16 beats spans up to nine sets.

A beat with a lock-map parity error, or with no single way of its window, still takes its slot, returns zero data with SLVERR, and is logged as event 2 (ERR_LOG kind 3). It does not enable a bank macro.

Stall at the grant
~~~~~~~~~~~~~~~~~~

A locked beat waits at the grant only when the locked reserve of the R return buffer is used (see Credits). Then the beat at the grant holds, the beat behind it holds with its entry still on the macro output (the macro keeps its output until the next read), and the burst register presents nothing new. The read register of L loads only when a beat moves into the grant stage or the miss unit has read, so a held entry is never overwritten. The miss unit reads L only when neither locked stage is waiting.

ARREADY after a locked read
~~~~~~~~~~~~~~~~~~~~~~~~~~~

ARREADY is a register. We let it rise for the cycle in which at most one beat of the last locked burst is still to be handed to the lock map. With no stall a burst of N beats keeps ARREADY low for N - 1 cycles, and the next read's first grant comes in the cycle after the last grant of the one before. The countdown moves only when a beat leaves the burst register, which happens only when the grant ahead of it moves, so each cycle that a beat waits at the grant adds a cycle to the hold. If the last beat stalls in the very cycle of the next acceptance, the new burst waits in a spare register, and ARREADY stays low while the spare is full.

Back-pressure on R adds one more hold. When a locked beat waits in the locked queue of the R return buffer, or sits in the R register while RREADY is low, its read falls behind its six cycles and stays behind until its last beat. ARREADY then stays low from that cycle until every accepted locked read has had its last beat taken. With RREADY high no locked beat ever waits, and the hold is exactly N - 1 cycles.

Normal read hit
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - what happens
   * - 0
     - The AR is loaded into the normal burst register at E0.
   * - 1
     - The burst register's first line is pushed into the queue. With nothing waiting in the queue, the same line is issued at once (bypass), and its set goes to T0 and T1.
   * - 2
     - The tag entries are registered at the macros.
   * - 3
     - Compare and parity of four ways, PLRU update, and the result enters the hit queue at E3.
   * - 4
     - The hit queue's head takes the slot and drives the bank address.
   * - 5
     - The read registers load.
   * - 6
     - Way select, SEC-DED, R register at E6.
   * - 7
     - The beat is taken at E7.

Each bank slot moves one beat, so a line takes two slots. The tag pipeline can look up a line a cycle, and the hit queue holds three decided lines, which keeps the slot busy every cycle while hits stream.

Front end
---------

AR side. The front end has two registers behind ARREADY: the locked burst register (with the spare above) and the normal burst register. The normal burst register splits a burst into line requests and pushes one a cycle. An unsupported read becomes one queue entry that carries its AxLEN. ARREADY for the next cycle is high when:

- the core is ready and ids_hold is low,
- no normal read of an ID in lock_ids is outstanding, counting one accepted in this cycle,
- at most one beat of the locked burst is left after this cycle and the spare is empty,
- at most one line of the normal burst is left after this cycle, and the queue will have room for it, so that the line is sure to leave in the next cycle,
- fewer than 60 reads are outstanding,
- no locked read is behind its six cycles (see ARREADY after a locked read).

A normal read of an ID in lock_ids holds ARREADY low from its acceptance until its last beat is taken on R. Only one such read can be outstanding, so one flag is enough. The flag keeps the read's ID and ends when a normal read of that ID takes its last beat, not when lock_ids still holds the ID, because a fabric reset can empty lock_ids while the read is outstanding. reads_idle is high while ids_hold is high, ARREADY is low and no read is outstanding (a counter of accepted reads less last beats taken).

The burst registers load their data fields whenever ARREADY is high, because ARREADY rises only when both are free at the next edge. Only their valid bits wait for the handshake and the classification. The locked-burst count behind ARREADY does not wait for the classification: an AR accepted in this cycle is counted as a locked read of its length, which can only lower ARREADY for a cycle after a normal read of two or more beats. The flag of a normal read of a locked ID does wait for it, so a locked read of one beat leaves ARREADY high and such reads stream at one a cycle. That puts ARREADY among the endpoints of the classification's acceptance-cycle path.

AW and W side. An AW stage of one entry feeds the write split, which takes W beats for the current burst only. Each beat goes into the line buffer at its beat slot. The line is pushed when it is complete: its second beat, the last beat of the burst, or a burst that starts on beat 1. The normal read split has priority at the queue's single push port. WREADY for the next cycle needs a burst in the write split and room in the line buffer, so a full line costs one idle W cycle. An unsupported write takes all its W beats until WLAST, drops them, and pushes one entry that only returns SLVERR on B. W beats are never taken before their AW.

The AW stage and the line buffer also load on their ready registers, so AWVALID and WVALID reach only valid bits and the slot mask.

B side. B events come from the normal path in order. The B register is loaded from a two-entry queue, and the normal path ends the last line of a burst only when that queue has room.

Window busy. win_locked_busy[w] is the OR of the locked burst register and the spare holding a read of window w, and the two lock-map stages holding a beat of w. It rises in the cycle after the acceptance and falls after the last beat of the window has taken its grant. The configuration unit reaches its sweep at least one edge after win_active falls, so a read accepted while the window was active is always counted. We left the AR being accepted out of the flag, because the path from the AR inputs through the configuration unit's command logic missed the clock by 0.55 ns in a trial synthesis.

Normal queue
------------

The queue holds QUEUE_DEPTH line requests: line address, beat mask, ID, write flag, unsupported flag, AxLEN of an unsupported read, last-line-of-burst, two 64-bit beats and their strobes. Each entry has its own clock gate, enabled by the push into it. Three pointers run over the entries:

- the tail, where the front end pushes,
- the issue pointer, the next entry for the tag pipeline,
- the head, the oldest entry, which the normal path serves and then retires.

Each entry also keeps a flag per beat for strobes that are all set, made at the push. The head is a one-hot register, so the head port is an AND-OR of the entries without a decoder.

Issue is in order. When no entry waits to be issued, the entry being pushed is issued in the same cycle (the bypass). A rewind moves the issue pointer back to an older entry, whose lookup is then repeated. The head port gives every field of the oldest entry, and the hit sequencer and the miss unit read the write data from it, so the data stay in the queue until the line's last slot.

Tag pipeline
------------

Stages
~~~~~~

- Issue: a request is issued only when the read stage, the compare stage and the hit queue hold fewer than three requests together, so no stage behind the issue ever stalls. Issue also stops while a miss is pending or the miss unit works, while a dirty-bit write uses the tag port, and while a preload or sweep step waits for an empty path.
- Read: T0 and T1 are read, and their read registers load at the next edge.
- Compare: four tags are compared, parity is checked, and the line is classified as a hit (a way with good parity, valid and equal tag), an error (no such way, and a way with bad parity), a miss, or an unsupported request. A hit updates the pseudo-LRU of the set.

Hazards and replay
~~~~~~~~~~~~~~~~~~

A lookup reads the tags two cycles before it compares, so it can miss a change made by an older request in between. Two changes can happen:

- A write hit on a clean line sets the dirty bit. The new entry is written in the next cycle, with priority over issue. The lookup in the read stage and the one being issued in this cycle, if they are of the same set, are dropped, and the issue pointer is rewound to the oldest of them.
- A miss changes the set later, in the miss unit. Every younger lookup is dropped and the issue pointer is rewound to the entry after the miss. Nothing is issued until the miss unit ends.

These replays are the queue's same-line hazard check, made on the set, because a victim of another line in the same set is also a hazard. Requests of one line keep their order because the hit queue is served strictly in order.

Hit queue and sequencer
~~~~~~~~~~~~~~~~~~~~~~~

The compare stage writes each decision (hit, error, miss, unsupported, and the way) into a three-entry hit queue. Its head belongs to the queue's head entry, and the sequencer serves it:

- hit, read: one slot a beat of the mask, toward R.
- hit, write: a beat with all strobes set takes one write slot with the data from the queue. A partial beat takes a read slot whose result stays in the tag pipeline, is merged with the strobes, and then takes a write slot. An uncorrectable old beat cancels the write, and the line ends with SLVERR.
- error: SLVERR beats toward R without a bank access, or an SLVERR write line. The error is logged as event 1 (ERR_LOG kind 2) with the first bad way.
- unsupported: AxLEN + 1 SLVERR beats, or one SLVERR B.
- miss: the miss unit starts, and the entry retires when it ends.

A write line ends after its last slot, and the last line of a burst pushes B with the OR of the errors of all its lines. A head entry retires with its last slot, so the queue entry and the hit queue entry leave together.

Reset sweep
~~~~~~~~~~~

After rst_n is released through the reset synchronizer, a counter writes zero to every set of T0, T1 and L, one set a cycle, for 256 cycles. core_ready rises in the cycle after the last write, and the front end keeps every AXI ready low until then.

Pseudo-LRU
~~~~~~~~~~

Each set has three bits: the root, the bit of ways 0 and 1, and the bit of ways 2 and 3. A bit points at the half or way to replace, and an access to way w points the root and its pair bit away from w. The rows sit in 16 groups of 16 sets, each behind a clock gate enabled by an update of its group. Hits update at the compare stage, and allocations when the miss unit writes the new tag.

Miss unit
---------

The miss unit serves one job at a time: a miss at the head of the normal path, or one step of a preload (one line) or of a sweep (one set). It reads the tags and the lock-map entry of the set itself, because the compare stage's registers have moved on by then.

Victim choice. A way is allowed when its tag has good parity, both its tag lock bit and its lock-map lock bit are clear, and it is not the way last kept in place after an uncorrectable victim beat (one register of set and way, so that later misses of that set do not all end in SLVERR). The lowest-numbered invalid allowed way is taken first. Otherwise the tree is followed, turning to the other half or way when the one it points at is not allowed.

Sequence of a miss:

#. Read the tags and the lock-map entry of the set. A lock-map parity error answers the miss with SLVERR and logs event 2 (kind 3).
#. If the victim is valid and dirty, read both its beats through the arbiter and check them. If either is uncorrectable, the line stays as it is (valid and dirty), nothing is sent, event 4 (kind 5) is logged, and the miss returns SLVERR.
#. Send the writeback request and then its two data beats from the line buffer, corrected.
#. Send the fill request, after the writeback's request and data have both been taken.
#. Take the two fill beats into the line buffer. A write merges its strobed bytes into them as they arrive.
#. A read forwards the beats of its mask toward R, with SLVERR on both if either fill beat had mem_fill_err.
#. Unless the fill had an error or the set had no allowed way, write both beats into the victim way and then its tag (valid, dirty for a write), and update the pseudo-LRU. A fill error leaves the tag unchanged, logs event 3 (kind 4) and answers SLVERR.
#. A write that could not allocate sends the merged line back as a writeback to its own line, and answers B once the writeback data are taken.
#. A write answers its line event (B on the last line).

Preload step. The same sequence for one line of the window, where a hit on an unlocked line (or one already locked by this window) only sets the lock bit in the tag and the lock map. The step fails, and the preload ends with win_done_fail, on a lock-map parity error, on a line locked by another window, on a tag parity error in the set without a clean hit (logged as event 1), when no way is allowed, on an uncorrectable dirty victim and on a fill error. An allocated line gets its tag lock bit set and its lock-map entry set to the window.

Sweep step. For one set, the ways locked in the lock map by the window lose their lock bit and window number in the lock map, and their tag lock bit where the tag has good parity. A set with no such way is not written.

The command engine takes win_cmd_valid when no command runs, counts 16 << size lines of a preload or 256 sets of a sweep, and pulses win_done_valid after the last step, after a failed step, or at the first step boundary with win_cmd_abort high. Each step waits for an empty normal path, and after a step the tag pipeline issues at least one waiting normal request before the next step drains it again, so preload and normal traffic interleave.

Memory channels. mem_req_valid, mem_wdata_valid and mem_fill_ready are registers. Requests leave on one channel in the order writeback, then fill.

Slot arbiter
------------

The arbiter grants one slot a cycle: the locked beat at the grant first, then the hit port of the tag pipeline, then the miss port. The two normal ports are never active together, because a miss starts only at the head of an empty hit queue. A slot is one of:

- a read toward R (locked beat, hit beat),
- a read kept in the core (old beat of a partial write, dirty victim beat),
- a write (hit write, merged beat, fill beat),
- a beat toward R without a bank access (SLVERR beats, forwarded fill beats).

The last kind also takes the slot, so exactly one beat reaches the R return buffer in a cycle. Two stages behind the grant carry each slot's target, ID, last flag, error flag, way, set and beat, and match the bank's read registers and decoder.

Credits
~~~~~~~

The R return buffer has a locked queue and a normal queue of three entries each. A locked beat is granted when the locked queue's occupancy plus the locked beats in the two stages behind the grant is below three. A normal beat toward R needs the same for the normal queue, and no locked beat may be waiting at the grant. With RREADY high every beat goes straight into the R register, no queue fills, and the two beats in flight leave room for one a cycle. Writes and kept reads need no credit.

Assertions in the arbiter check that a locked beat with a credit is always granted, that no normal beat toward R is granted while a locked beat waits, that one slot is granted a cycle, and that a granted locked beat reaches the R return buffer two cycles later.

R return buffer
---------------

The R register loads whenever it is empty or its beat is taken. Its source, in order of priority, is the head of the locked queue, the locked beat arriving from the bank, the head of the normal queue, the normal beat arriving from the bank or the normal path. A beat that arrives and is not loaded goes into its own queue. The free entry at each queue's write pointer takes every arriving beat of its kind, and only the pointers depend on RREADY, which keeps RREADY off the data enables. A locked beat therefore reaches R ahead of every buffered normal beat and forwarded fill beat, and leaves at E6 whenever the R register is free at E5.

Errors
------

The units number their error events from 0 (the ERR_* constants of slc_pkg), and ERR_LOG reports each event as its number plus one, the kind that doc/interface.rst gives.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - event
     - source
     - where
   * - 0 data
     - arbiter, two cycles after the slot, for a beat toward R or the old beat of a partial write
     - {beat, way, set}
   * - 1 tag parity
     - compare stage (normal request), miss unit (preload step)
     - {0, first bad way, set}
   * - 2 lock-map parity
     - lock map at the grant (locked beat), miss unit (miss or preload step)
     - {beat, 0, set} or {0, 0, set}
   * - 3 fill
     - miss unit, after the second fill beat
     - {0, victim way, set}
   * - 4 dirty victim
     - miss unit, for each uncorrectable victim beat
     - {beat, way, set}

err_corrected pulses for every corrected beat that is read, whatever its target. The events are registered once before they reach the configuration unit.

Timing notes
------------

The figures in this section come from a trial synthesis of the whole block with the project's synthesis script at the slow corner, before placement, and are estimates.

- Every SRAM output goes straight into its read register. The tag compare, the way find, the way select with SEC-DED, and the victim checks all start from read registers.
- The acceptance-cycle logic is one masked compare of 24 bits and one 5-bit all-ones test for each window, one 4-bit compare for all windows, and a 16:1 select of lock_ids. Its result drives only a few valid bits, the lock-ID flag and a delayed count. A first form with a 10-bit add missed the clock by 0.47 ns in the trial synthesis, and the form as built has positive slack there.
- The grant cycle drives the address, enables and write data of six bank macros. Its request comes from the hit queue, the queue's one-hot head and the credit counts, all registers. The trial synthesis gives it 0.23 ns of slack before placement, and it is one of the long-wire paths of the floorplan.
- The tightest core path in the trial synthesis (0.09 ns) runs from the tag read registers through the compare and the rewind into the queue's count of waiting entries.
- The path from the SEC-DED decoder into the R register is the longest in the bank: the way select, the syndrome, the correction and the R source select.

Rules from the review of the revised plan
-----------------------------------------

*Design review of slc*, section Review of the revised plan, lists six findings. Each holds in the units as follows, numbered as there.

#. A miss is a hit-queue entry and starts only at its head, so every older hit has had its last slot, the write slot of a read-modify-write included. A read hit waiting for an R credit is still at the head, so no fill of its way can start.
#. win_locked_busy covers every locked read from its acceptance to its last grant, and the configuration unit starts the sweep only when it is low.
#. A locked beat waiting for its reserve blocks every normal beat toward R at the arbiter. The ARREADY hold counts beats leaving the locked burst register, which move only with the grants.
#. The R return buffer keeps locked beats in their own queue and loads them first.
#. The front end holds ARREADY low while ids_hold is high and reports reads_idle only with no read outstanding.
#. An uncorrectable old beat cancels the merge write and answers SLVERR. Both victim beats are checked before the writeback request, and a bad one keeps the line in place and answers the miss with SLVERR.

Decisions
---------

- Normal requests are served in the order of their queue pushes. A read is pushed in the cycle after its AR, a write line only once its W beats are in. A read accepted after an AW can therefore be served before that write when the write's data come later. AXI gives no order between the channels, and waiting for W data before serving later reads would make reads depend on the master's write data.
- A write hit sets the dirty bit at the compare stage, before its data slot. A partial write refused over an uncorrectable beat leaves the line dirty, so the bad beat stays in the cache until a full-beat write replaces it.
- The fill request waits until the writeback's data have been taken, not only its request. This costs a few cycles on a dirty miss and keeps one line buffer.
- A read miss forwards its beats after both fill beats are in, so that a fill error on either beat marks both with SLVERR.
- Preload abort and sweep steps end at a step boundary; an aborted preload reports win_done_fail low.

Revision B clock gates
----------------------

Revision B adds clock gates to the register groups of the core that hold their value on most cycles. In release 1.0's ECO'd block the 1,700 flip-flops on clk that no gate covers drew 7.72 of 15.20 mW (*Power split: release 1.0 run, ECO'd block*, an estimate at typical on the workload), and most of them reload the value they hold. rtl/ stays release 1.0's RTL, and each unit's change is a patch in rev_b/ that ``make rev-b-rtl`` applies to a copy in build/rev_b/rtl.

Every new gate is an slc_clock_gate with scan_en on its test enable, as the gates of release 1.0 are. The front end, the miss unit, the slot arbiter and the R return buffer had no scan_en port, so the top now connects one to each. No register changes its name, its stage or its reset value, and no cycle count changes. Valid bits, state registers, counters, credit and hazard registers and synchronizers stay on the plain clock.

A gate's enable is the condition under which release 1.0 loads the group. It is never the valid bit of the stage being loaded, because that bit rises at the same edge as the load, and a gate on it would leave the previous request in the stage. The window classification is in no enable.

.. list-table::
   :header-rows: 1
   :widths: 11 20 24 20 25

   * - unit
     - gate
     - registers (flops)
     - enable
     - why it is the load condition
   * - R return buffer
     - ``g_queue[q].g_entry[e].u_gate``, six
     - ``store[q][e]`` (70 each, 420)
     - ``in_valid``, ``in_locked`` of queue q and ``write_pointer[q] == e``
     - the entry at the write pointer takes every arriving beat of its queue
   * - R return buffer
     - ``u_data_gate``
     - ``s_axi_rdata`` (64)
     - ``load & next_valid``
     - the R register is free or taken and has a beat to load
   * - front end
     - ``u_locked_gate``
     - ``locked_pointer``, ``locked_remaining``, ``locked_id``, ``locked_window`` (20)
     - ``(s_axi_arvalid & locked_into_main) | spare_promote | locked_advance``
     - a new AR, the spare's burst, or the next beat (AR stage, see below)
   * - front end
     - ``u_spare_gate``
     - ``spare_pointer``, ``spare_remaining``, ``spare_id``, ``spare_window`` (20)
     - ``s_axi_arvalid & locked_into_spare``
     - a new AR while the main register is busy (AR stage)
   * - front end
     - ``u_read_gate``
     - ``read_pointer``, ``read_remaining``, ``read_id``, ``read_unsupported``, ``read_length`` (47)
     - ``ar_accept | read_push``
     - a new AR, or a line request pushed to the queue (AR stage)
   * - front end
     - ``u_aw_stage_gate``
     - ``aw_stage_pointer``, ``aw_stage_length``, ``aw_stage_id``, ``aw_stage_unsupported`` (42)
     - ``aw_accept``
     - a new AW (AW stage)
   * - front end
     - ``u_write_gate``
     - ``write_pointer``, ``write_remaining``, ``write_id``, ``write_unsupported`` (43)
     - ``aw_take | w_accept``
     - the burst is taken from the AW stage, or a W beat is accepted
   * - front end
     - ``u_line_gate``
     - ``line_address``, ``line_id``, ``line_last``, ``line_unsupported`` (34)
     - ``w_accept``
     - an accepted W beat (W stage)
   * - front end
     - ``g_slot[s].u_gate``, two
     - ``line_data[s]``, ``line_strobe[s]`` (72 each, 144)
     - ``w_accept & ~write_unsupported`` and ``write_pointer[0] == s``
     - an accepted W beat of a supported write at slot s (W stage)
   * - tag pipeline
     - ``u_read_gate``
     - ``read_index``, ``read_line``, ``read_write``, ``read_unsupported`` (34)
     - ``issue_read``
     - the lookup that reads the tags, also when it is killed
   * - tag pipeline
     - ``u_compare_gate``
     - ``compare_index``, ``compare_line``, ``compare_write``, ``compare_unsupported`` (34)
     - ``read_valid``
     - the read stage holds a request, so it moves on (not ``compare_valid``)
   * - tag pipeline
     - ``u_dirty_gate``
     - ``dirty_set``, ``dirty_way``, ``dirty_entry`` (34)
     - ``sets_dirty``
     - a write hit on a clean line in the compare stage (not ``dirty_pending``)
   * - tag pipeline
     - ``u_hit_store_gate``
     - ``hit_store`` (12)
     - ``compare_valid``
     - every decided request enters the hit queue
   * - tag pipeline
     - ``u_merge_gate``
     - ``merge_data`` (64)
     - ``kept_valid``
     - the old beat of a partial write is back from the bank
   * - miss unit
     - ``g_beat[b].u_gate``, two
     - ``line_buffer[b]`` (64 each, 128)
     - ``kept_valid ? beats_back[0] == b : fill_accept & fill_beat == b``
     - a victim beat read back, else an accepted fill beat, at beat b
   * - miss unit
     - ``u_line_gate``
     - ``line`` (28)
     - ``(state == IDLE) & (miss_start | step_start)``
     - a miss or a preload or sweep step starts
   * - miss unit
     - ``u_map_gate``
     - ``map_entry`` (16)
     - ``(state == MAP_WAIT) & map_read_valid``
     - the lock-map entry of the job's set arrives
   * - miss unit
     - ``u_decide_gate``
     - ``victim``, ``victim_tag``, ``allocate``, ``sweep_ways`` (27)
     - ``state == DECIDE``
     - the one cycle of the decision
   * - miss unit
     - ``u_command_gate``
     - ``command_sweep``, ``command_window``, ``command_base``, ``command_last`` (40)
     - ``win_cmd_valid & win_cmd_ready``
     - a window command is accepted
   * - miss unit
     - ``u_request_gate``
     - ``mem_req_addr``, ``mem_req_write`` (29)
     - ``~request_accept & (request_victim | request_line | request_fill)``
     - the three ways a memory request is raised, as release 1.0 orders them
   * - miss unit
     - ``u_kept_gate``
     - ``kept_set``, ``kept_way`` (10)
     - ``victim_error``
     - an uncorrectable beat of a dirty victim
   * - slot arbiter
     - ``u_first_gate``
     - the eight ``first_`` fields of the beat in flight (19)
     - ``locked_granted | hit_granted | miss_granted``
     - a slot is granted
   * - slot arbiter
     - ``u_second_gate``
     - the eight ``second_`` fields (19)
     - ``first_valid``
     - the first stage holds a beat, so it moves on (not ``second_valid``)
   * - lock map
     - ``u_first_gate``
     - ``first_set``, ``first_beat``, ``first_id``, ``first_last``, ``first_window`` (16)
     - ``beat_read``
     - a locked beat is taken from the front end
   * - lock map
     - ``u_grant_gate``
     - ``grant_set``, ``grant_beat``, ``grant_id``, ``grant_last``, ``second_window`` (16)
     - ``first_advance & first_valid``
     - the beat moves to the grant stage
   * - lock map
     - ``u_error_gate``
     - ``error_beat``, ``error_set`` (9)
     - ``grant_taken & grant_error``
     - a beat with a lock-map error takes its slot
   * - configuration, core side
     - ``u_cfg.u_core.u_log_gate``
     - ``log_kind``, ``log_where`` (14)
     - ``capture | log_now``
     - a snapshot clears the log, or an error is logged. Release 1.0 writes them every cycle but holds their value otherwise.

AR, AW and W stages. Release 1.0 loads these groups whenever the ready flip-flop is high, and only the valid bits wait for the handshake (see Front end). Their gates also take the channel's valid, which the review of revision B allows (B2 in *Design review of slc*). A load with the valid low writes the stage's valid bit low (``read_valid``, ``locked_valid``, ``spare_valid`` or ``aw_stage_valid``), or on the W side leaves ``line_full`` low and the slot's mask bit clear, and what it loads is never used. These registers therefore differ from release 1.0 only while their stage is empty, and the ports never show it. The enables of the front end take a port input and the ready flip-flop through one or two gates, which leaves about 2.9 ns at slow after the 4.3 ns input delay and the gate's early clock. The miss unit's line buffer and request gates take ``mem_fill_valid``, ``mem_fill_last``, ``mem_fill_err`` and ``mem_req_ready`` in the same way against the 3.4 ns budget, and the R data gate takes RREADY.

Stages on the read paths. The lock map's two stages, the front end's locked and normal AR registers, the arbiter's stages behind the grant and the R data register keep their edges, so the six and seven cycles are unchanged. Each gate only takes the place of the register's hold.

What stays on the plain clock, by unit (release 1.0's counts and power from the same power split):

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 10 52

   * - unit
     - ungated in 1.0
     - mW in 1.0
     - gated in B
     - left on clk
   * - R return buffer
     - 504
     - 2.34
     - 484
     - queue pointers and counts, and R valid, locked, last, error and ID, which share a block with their reset
   * - front end
     - 393
     - 1.71
     - 350
     - valid bits, ready registers, line mask, locked-read and outstanding-read counters, B register and its queue
   * - miss unit
     - 317
     - 1.44
     - 278
     - state, job, flags and beat counters of the state machine, command valid and index, request valids, fill ready, error valids
   * - tag pipeline
     - 228
     - 1.01
     - 178
     - reset sweep, stage valids, hit queue pointers, sequencer state, and the error log, which loads every cycle
   * - configuration, core side
     - 109
     - 0.54
     - 14
     - synchronizers, window states, handshakes, error inputs and counters
   * - slot arbiter
     - 59
     - 0.27
     - 38
     - valid, locked and target bits of the beats in flight, and the error log, which loads every cycle
   * - lock map
     - 46
     - 0.21
     - 41
     - stage valids and the miss read flags
   * - normal queue
     - 30
     - 0.14
     - 0
     - tail, issue and head pointers and counts
   * - data banks and reset synchronizers
     - 14
     - 0.07
     - 0
     - load flags and way of the read registers, loaded every cycle, and the synchronizers

Counted on the RTL as Yosys reads it, the flip-flops on clk without a gate go from 1,703 to 320, and 1,383 flip-flops sit under 34 new gates. The count on the RTL of release 1.0 is three above the netlist's 1,700.

Verilator reports MULTIDRIVEN for ``line_data``, ``line_strobe`` and the miss unit's ``line_buffer``, because each slot is written by its own block on its own gated clock. The simulation is correct, and the arrays keep their names because sign-off pairs registers by name.
