Interface of slc
================

The slc block is the system cache of the radar processor. It holds 16 KB in four ways of 256 sets, with 16-byte lines, and serves the DSP cluster over an AXI4 slave port on the core clock. Misses and writebacks go to the memory controller over three valid/ready channels, and software configures the block over AHB-Lite on the fabric clock. Up to four lock windows hold preloaded lines whose reads return in a fixed time.

This note gives what is seen at the ports and registers. The plan describes how the block is built.

Addresses
---------

Every address is a byte address of 32 bits. A line is two 64-bit beats.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:12
     - tag (20 bits)
   * - 11:4
     - set (256 sets)
   * - 3
     - beat within the line
   * - 2:0
     - byte within the beat, ignored on AXI (the write strobes select bytes)

Ports
-----

Every ready and valid output is driven directly by a flip-flop, so no input reaches an output of the same interface without a register.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - clock
     - function
   * - clk
     - in
     -
     - core clock, 117 MHz (8.55 ns)
   * - rst_n
     - in
     - async
     - core reset, active low, asserted asynchronously, released inside the block through a two-flop synchronizer
   * - hclk
     - in
     -
     - fabric clock, 50 MHz, asynchronous to clk
   * - hresetn
     - in
     - hclk
     - fabric reset, active low, asserted asynchronously and released synchronously to hclk by the fabric
   * - s_axi_awid[3:0], s_axi_awaddr[31:0], s_axi_awlen[7:0], s_axi_awsize[2:0], s_axi_awburst[1:0]
     - in
     - clk
     - write address
   * - s_axi_awvalid / s_axi_awready
     - in / out
     - clk
     - write address handshake
   * - s_axi_wdata[63:0], s_axi_wstrb[7:0], s_axi_wlast
     - in
     - clk
     - write data
   * - s_axi_wvalid / s_axi_wready
     - in / out
     - clk
     - write data handshake
   * - s_axi_bid[3:0], s_axi_bresp[1:0]
     - out
     - clk
     - write response
   * - s_axi_bvalid / s_axi_bready
     - out / in
     - clk
     - write response handshake
   * - s_axi_arid[3:0], s_axi_araddr[31:0], s_axi_arlen[7:0], s_axi_arsize[2:0], s_axi_arburst[1:0]
     - in
     - clk
     - read address
   * - s_axi_arvalid / s_axi_arready
     - in / out
     - clk
     - read address handshake
   * - s_axi_rid[3:0], s_axi_rdata[63:0], s_axi_rresp[1:0], s_axi_rlast
     - out
     - clk
     - read data
   * - s_axi_rvalid / s_axi_rready
     - out / in
     - clk
     - read data handshake
   * - mem_req_addr[31:4], mem_req_write
     - out
     - clk
     - line address of a fill (mem_req_write = 0) or a writeback (1)
   * - mem_req_valid / mem_req_ready
     - out / in
     - clk
     - request handshake
   * - mem_wdata[63:0], mem_wdata_last
     - out
     - clk
     - writeback data, two beats for each writeback request
   * - mem_wdata_valid / mem_wdata_ready
     - out / in
     - clk
     - writeback data handshake
   * - mem_fill_data[63:0], mem_fill_last, mem_fill_err
     - in
     - clk
     - fill data, two beats for each fill request, with an error flag on each beat
   * - mem_fill_valid / mem_fill_ready
     - in / out
     - clk
     - fill data handshake
   * - ahb_hsel, ahb_haddr[7:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     - hclk
     - AHB-Lite slave outputs
   * - cfg_irq
     - out
     - hclk
     - interrupt, active high, level
   * - test_mode
     - in
     - static
     - test mode: both internal resets follow their ports directly, bypassing the reset synchronizer
   * - scan_en
     - in
     - static
     - scan shift enable, also the test enable of every clock gate
   * - scan_in[8:0] / scan_out[8:0]
     - in / out
     - clk, hclk
     - scan chains 0 to 7 on clk and chain 8 on hclk. In the RTL the outputs are tied low and the chains are stitched after placement.

AXI4 slave
----------

Supported requests
~~~~~~~~~~~~~~~~~~

The port serves bursts of 1 to 16 beats (AxLEN 0 to 15) of 8 bytes (AxSIZE = 3) of type INCR (AxBURST = 1). A request with any other AxLEN, AxSIZE or AxBURST does not access the cache. A read of that kind returns AxLEN + 1 beats of zero data with RRESP = SLVERR. A write of that kind takes all its W beats, drops them and returns BRESP = SLVERR. Such requests keep their place in the normal order below.

Address bits 2 to 0 are ignored. A burst must not cross a 4 KB boundary, as AXI requires. A write's W beats can arrive before, with or after its AW.

Normal path
~~~~~~~~~~~

Every write, and every read that is not locked, takes the normal path.

- The cache is write-back and write-allocate. A normal read hit returns its first beat at most seven cycles after acceptance when no locked read, no preload or sweep step and no older request is in progress, and then one beat a cycle.
- Normal requests are served one line at a time in acceptance order, reads and writes on their own channels. A miss blocks the normal path until its line is filled.
- A write's B response is sent only once its last beat is in the cache, or in memory when it did not allocate. A read accepted after a write's B returns that write's data.
- B responses leave in the order of AW acceptance, for every ID.
- R beats of normal reads leave in the order of AR acceptance, for every ID. Beats of one burst are contiguous among normal reads.

Read hit rate
~~~~~~~~~~~~~

Back-to-back normal reads that hit return their beats at the rates below while RREADY is high and no locked read or write is in progress. Each row holds for a stream of reads of one length that all start at the same beat of their first line (address bit 3), whatever their IDs and lines. The rate is counted from the first beat of the stream to the last. One beat a cycle is 936 MB/s at 8.55 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - beats per read
     - first beat at beat 0 of a line
     - first beat at beat 1 of a line
   * - 1
     - 3 beats in 4 cycles (702 MB/s)
     - 3 beats in 4 cycles (702 MB/s)
   * - 2
     - one beat a cycle (936 MB/s)
     - 3 beats in 4 cycles (702 MB/s)
   * - 3 to 15, odd
     - one beat a cycle
     - one beat a cycle
   * - N = 4 to 16, even
     - one beat a cycle
     - N beats in N + 1 cycles (749 MB/s for 4, 832 for 8, 881 for 16)

The tag lookup sets these rates, not the AR channel. While the normal queue has room the front end accepts an AR of one line in every cycle, but ARREADY is low in the cycle after every AR of two or more beats, locked or not. A line's lookup starts only while fewer than three lines are between their own lookup and their last bank slot, and a line takes its first bank slot three cycles after its lookup starts, so lines of one beat follow each other at three in four cycles. A line of two beats holds the bank for two cycles, which leaves time for the next lookup. A single-beat line between two-beat lines therefore costs no cycle, but two single-beat lines in a row, at the end of one read and the start of the next, cost one.

Locked path
~~~~~~~~~~~

A read is locked when its ID is in the locked-ID set (LOCK_IDS) and its whole burst lies in one ACTIVE window, from the first beat's address to the last beat's. The test uses the AR's values in the cycle of its acceptance.

- A locked read returns its first beat exactly six cycles after acceptance (AR handshake at edge E0, first R handshake at E6) when RREADY is high from E0 to E6 and has been high since every older locked read still returning beats was accepted. The following beats leave one a cycle while RREADY stays high.
- Once accepted, a locked read never waits for normal traffic. Its beats take the R channel ahead of any buffered normal beat, so they may fall between the beats of a normal read of another ID.
- After a locked read of N beats is accepted, ARREADY stays low for at least N - 1 cycles. Once RREADY back-pressure has held a locked beat, ARREADY stays low until every locked read in flight has had its last beat taken, so a younger locked read never passes an older one.
- While a normal read from an ID in LOCK_IDS is outstanding (accepted and its last beat not yet transferred), ARREADY stays low. Normal reads from other IDs are not held.
- Writes to window lines take the normal path and update the locked line in place.

ARREADY, AWREADY and WREADY are also low while the normal queue is full, during a locked-ID set update (see LOCK_IDS) and during reset and the reset sweep. Behind a miss that blocks the normal path the block takes QUEUE_DEPTH - 1 line requests into the queue, and one read line and up to three single-line writes in the front end. With QUEUE_DEPTH 12 that is 12 single-line reads, 14 single-line writes or 14 of a mix.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - response
     - logged
   * - hit, miss, corrected single-bit data error
     - OKAY
     - corrected errors are counted
   * - uncorrectable data error on a beat
     - SLVERR on that R beat. A partial write whose old beat is uncorrectable stores nothing in that beat and returns SLVERR on B, so later reads still see the error.
     - yes
   * - tag parity error in the set and no clean way hits
     - SLVERR on every beat of the line, or on B. The set's ways with bad parity are left unchanged and never chosen as victims.
     - yes
   * - lock-map parity error
     - SLVERR on the beats of that line (locked read), or on the request whose miss needed the entry
     - yes
   * - fill error (mem_fill_err on either beat)
     - SLVERR on the read's beats of that line, or on B. The line is not allocated.
     - yes
   * - uncorrectable error in a dirty victim
     - the victim is not written back and stays in place, and the miss returns SLVERR
     - yes
   * - unsupported request
     - SLVERR
     - no

A corrected beat is returned corrected but not written back into the bank. A writeback sends corrected data.

Meeting on one address or resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - locked read and a queued write to the same line
     - The order is free for a write whose B was not sent before the locked read was accepted. Each beat returns either its old or its new content, never a mix within a beat. A write whose B was sent first is always seen.
   * - normal read and write to the same line, both outstanding
     - The order is free, as AXI gives no order between the channels. Each beat is old or new content.
   * - preload and normal traffic on the same line
     - The order is free. The line keeps every write, whether the preload found it in the cache or filled it.
   * - writeback and fill of the same line
     - The writeback request always leaves first, and the memory controller must serve requests to one line in order, so the fill returns the written data.
   * - two IDs on the normal path
     - Served in acceptance order on each channel, with no other dependence on the ID.
   * - locked and normal beats on R
     - A locked beat is presented ahead of every waiting normal beat, including forwarded fill beats. Within one ID the order of acceptance holds.
   * - window disabled while its locked reads are in flight
     - Reads accepted before the disable return their window's data. Reads accepted after it take the normal path. The window's lines are unlocked only once the accepted locked reads have taken their last bank slot.
   * - LOCK_IDS changed
     - Only while every window is DISABLED. The core takes the new set once no read is outstanding, with ARREADY low meanwhile.

Memory interface
----------------

The block sends fill and writeback requests on one request channel in the order it needs them. A writeback request is followed on mem_wdata by the line's two beats, beat 0 first, with mem_wdata_last on beat 1. The data beats may be presented before or after the request handshake. Each fill request is answered on mem_fill by two beats, beat 0 first, with mem_fill_last on beat 1. Fills return in the order of their requests.

The block has at most one fill outstanding, and mem_fill_ready is high only while that fill is owed. With the fill request's handshake at edge E0, mem_fill_ready rises at E1, so the first beat can be taken at E2. It stays high until the edge that takes the beat with mem_fill_last and falls at that edge. At every other time it is low, whether mem_fill_valid is high or not.

The memory controller must serve requests to one line in the order they were sent. It may reorder requests to different lines.

A read miss forwards its fill beats to R once both have arrived. A miss in a set whose four ways are all locked, or excluded by parity errors, does not allocate. A read then forwards the fill beats. A write fills the line, merges its beats, writes the line back and returns B once the writeback data have been taken.

A write that hits a line, or allocates one, leaves it dirty, also when all of its strobes are low.

Victims are chosen among the ways that are unlocked in both the tag and the lock map and have good tag parity. An invalid way is taken first, the lowest-numbered one. Otherwise the tree pseudo-LRU of the set chooses among the allowed ways. A dirty victim is read from the banks, checked, written back and then the fill is requested.

The pseudo-LRU has three bits a set, all 0 after reset: the root (b0), the bit of ways 0 and 1 (b1) and the bit of ways 2 and 3 (b2). Each bit points at the half or the way to replace (b0 = 1 the upper half, b1 = 1 way 1, b2 = 1 way 3). A hit and an allocation of way w point b0 and the pair bit of w away from w. A hit is a read or write on the normal path that finds its line. A preload step that finds its line moves the bits as a hit does. A read served on the locked path leaves the bits as they are. With no invalid allowed way, the choice follows the bits and turns to the other half, or to the other way of the pair, where the one pointed at has no allowed way. The way most recently left in place after an uncorrectable dirty victim is not allowed for later misses of its set. Only one such way is remembered.

Configuration registers
-----------------------

Registers are 32 bits wide and accessed as words (HSIZE = 2). The slave has no wait states. A transfer of another size, to an unmapped address, or a write that is refused below gets the two-cycle ERROR response and changes nothing. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - register
     - access
     - fields
   * - 0x00
     - LOCK_IDS
     - RW
     - [15:0] one bit for each AXI ID. Reads from those IDs can be locked. Writable only while every window is DISABLED, otherwise ERROR. STATUS.IDS_PENDING is 1 until the core uses the new set. Reset 0.
   * - 0x04
     - STATUS
     - RO
     - [0] CORE_READY, 1 once the core is out of reset and its sweep has ended. [1] IDS_PENDING.
   * - 0x08
     - IRQ_STATUS
     - RW1C
     - [0] CORRECTED, [1] DATA_ERROR (uncorrectable), [2] TAG_PARITY, [3] MAP_PARITY, [4] FILL_ERROR, [5] LOCK_LOST, [6] PRELOAD_FAIL. Writing 1 clears a bit.
   * - 0x0C
     - IRQ_ENABLE
     - RW
     - the same bits. cfg_irq is high while any bit is set in both registers. Reset 0.
   * - 0x10
     - ERR_LOG
     - RO, write clears
     - the last logged error: [7:0] set, [9:8] way, [10] beat, [14:12] kind (1 data, 2 tag parity, 3 lock-map parity, 4 fill, 5 dirty victim), [31] VALID. Any write clears it.
   * - 0x14
     - ERR_COUNT
     - RO, write clears
     - [15:0] corrected errors, [31:16] logged errors, both saturating. Any write clears both.
   * - 0x20 + 0x10 w
     - WIN_BASE(w)
     - RW
     - [31:8] base address of window w (0 to 3). The bits below the window's size are ignored. Writable only while WIN_CTRL(w).ENABLE is 0 and the window is DISABLED or SWEEPING, otherwise ERROR.
   * - 0x24 + 0x10 w
     - WIN_SIZE(w)
     - RW
     - [2:0] size code, the size is 256 bytes shifted left by the code (0 to 4, so 256 B to 4 KB). A write of a code above 4 leaves the register unchanged, with OKAY, because the code is seen only in the data phase. Written under the same rule as WIN_BASE.
   * - 0x28 + 0x10 w
     - WIN_CTRL(w)
     - RW
     - [0] ENABLE. Changing ENABLE from 0 to 1 starts the window's preload, and from 1 to 0 disables it. Writing the value it holds changes nothing, so a FAILED window is retried by writing 0 and then 1.
   * - 0x2C + 0x10 w
     - WIN_STATUS(w)
     - RO
     - [2:0] state: 0 DISABLED, 1 PRELOADING, 2 ACTIVE, 3 SWEEPING, 4 FAILED. [3] BUSY, 1 while the core has not yet taken the last ENABLE write, or a preload or sweep runs.

A command is a write to LOCK_IDS, WIN_CTRL, ERR_LOG or ERR_COUNT. While the core is in reset (STATUS.CORE_READY is 0) every command gets ERROR.

Windows
~~~~~~~

A window is a power of two from 256 B to 4 KB, aligned to its size, so its lines fall one to a set in consecutive sets. Software sets WIN_BASE and WIN_SIZE and then writes ENABLE = 1.

- The core then takes its own copy of the base and size, and preloads each line of the window like a miss. A line that is already in the cache and unlocked is locked where it is. The state reads PRELOADING, and becomes ACTIVE when the last line is locked. Locked reads of the window are served only while it is ACTIVE.
- The preload fails when a line has no allowed way (the set is fully locked), or on a fill error or a parity error. The window then reads FAILED, PRELOAD_FAIL is set, and the lines locked so far stay locked until the window is disabled.
- Writing ENABLE = 0 ends locked service for the window at once. Reads accepted after that take the normal path, where the window's lines still hit. The state then reads SWEEPING while the core clears the window's lock bits in all 256 sets. The sweep starts only once a running preload of the window has stopped and every locked read accepted before the disable has taken its last bank slot. The lines stay valid, and dirty lines stay dirty.
- Once the state leaves ACTIVE or PRELOADING the disable has been taken, and WIN_BASE and WIN_SIZE can be written again. An ENABLE = 1 written during the sweep is held until the sweep ends and then starts a new preload with the settings in force at that moment.
- Windows must not overlap. A preload that meets a line locked by another window fails.

Resets
------

The two resets are independent. Each is synchronized into the other domain, and clears both sides of every handshake between the domains. The other domain sees a reset at the second edge of its own clock after the reset is asserted. Neither domain leaves a reset before the other has seen it, so neither reset needs a minimum width.

.. list-table::
   :header-rows: 1

   * - port
     - during rst_n and the reset sweep
     - during hresetn
   * - s_axi_awready, s_axi_wready, s_axi_arready
     - low
     - as in normal operation
   * - s_axi_bvalid, s_axi_rvalid
     - low
     - as in normal operation
   * - mem_req_valid, mem_wdata_valid, mem_fill_ready
     - low
     - as in normal operation
   * - ahb_hreadyout, ahb_hresp
     - high, OKAY, and commands get ERROR
     - high, OKAY, and no transfer is taken
   * - cfg_irq
     - as the registers give
     - low

Core reset alone (rst_n low, hresetn high):

- Every AXI transfer in flight is dropped without a response, and the cache content, dirty lines included, is lost. The AXI master must be reset with the core.
- After release the core clears every tag and lock-map entry in 256 cycles. No AXI channel is ready until that sweep ends. An AR, AW or W presented in the first cycle after release is taken once the sweep ends.
- On the fabric side every ENABLE is cleared and every window reads DISABLED from the second hclk edge after rst_n falls. If any window was not DISABLED, LOCK_LOST is set in IRQ_STATUS. LOCK_IDS keeps its value, and the core takes it again after the sweep.

Fabric reset alone (hresetn low, rst_n high):

- Every register returns to its reset value, and the core's error log and counters are cleared.
- The core sees every window disabled from the second clk edge after hresetn falls. Locked service ends at that edge, the windows are swept as after a disable, and LOCK_IDS becomes empty in the core. Settings written after release reach the core from the third hclk edge after release at the earliest.
- Until the core's first status arrives after release, every WIN_STATUS reads DISABLED with BUSY 0, and then shows the sweeps still running.
- Normal traffic goes on, and the cache content stays.
- The first AHB transfer after release is taken, because hresetn is used without a synchronizer.

Scan and test
-------------

With test_mode = 1 both internal resets follow their reset ports directly. scan_en = 1 opens every clock gate and selects the scan path of every flip-flop. The shift mode has test_mode = 1 and scan_en = 1, with both clocks at 40 ns. Capture uses the functional paths with scan_en = 0. In functional use test_mode and scan_en are 0.
