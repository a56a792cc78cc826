Specification of slc
====================

The slc block is the system cache of the radar processor, and the only one on the chip. It holds 16 KB in four ways of 256 sets with 16-byte lines and serves the DSP cluster over a 64-bit AXI4 slave port on the 117 MHz core clock clk. Misses and writebacks go to the memory controller over valid/ready channels with 64-bit beats, and software sets the block up over AHB-Lite on the 50 MHz fabric clock hclk. The block is built flat on IHP SG13G2 from about 30,000 standard cells and nine SRAM macros, in an L-shaped outline whose missing north-east quarter holds the safety island.

Hits stream one 64-bit beat per cycle, which is 8 B x 117 MHz = 936 MB/s. The cache is write-back and write-allocate. A normal read hit returns its first beat at most seven cycles after acceptance while no locked traffic is present. Up to four lock windows of 256 B to 4 KB hold preloaded safety code and chirp tables. A read from an ID in the locked-ID set whose whole burst lies in one active window is locked. It skips the normal queue and the tag compare, finds its way in the lock map, takes the data-bank slot whenever it asks, and returns its first beat exactly six cycles after acceptance under any normal load.

What the ports and registers show, including every ordering rule and both resets, is given in the interface specification. Here we describe how the block is built and derive its sizes, budgets and floorplan.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top module and level
     - slc, slc_eco for the kit-update ECO, and slc_rev_b for revision B
   * - clocks (SDC name equals the port)
     - clk, 8.55 ns, and hclk, 20 ns, asynchronous to each other
   * - resets
     - rst_n (core) and hresetn (fabric), both active low
   * - modes
     - func, and shift (test_mode = 1, scan_en = 1, both clocks 40 ns)
   * - port prefixes
     - s_axi\_ (AXI4, clk), mem\_ (miss, fill and writeback, clk), ahb\_ (AHB-Lite, hclk), and cfg_irq (hclk)
   * - test ports
     - test_mode, scan_en, scan_in[8:0], scan_out[8:0]
   * - sizing parameter
     - QUEUE_DEPTH, 12 as chosen from the first synthesis, 4 to 12 accepted

Capture uses the func paths with the clock gates' test enable low, so these two modes are the only ones signed off. The tester holds both resets released through shift, so the shift mode holds them by case analysis, and the reset bypass that test_mode selects is not timed at speed. It is used only to clear the flops from the ports with the clocks stopped.

Units and pipelines
-------------------

.. list-table:: Units
   :header-rows: 1
   :widths: 14 16 8 62

   * - unit
     - module
     - clock
     - content
   * - front end
     - slc_front
     - clk
     - AXI4 slave with registered AW, W and AR stages. Each AR is classified in its acceptance cycle (four window comparators and the locked-ID set). Bursts are split into line requests, write data is collected, and B and R are returned in ID order.
   * - normal queue
     - slc_queue
     - clk
     - QUEUE_DEPTH entries of one line request each (line address, beat mask, ID, write flag, two 64-bit beats with strobes). Issue is in order, with a same-line hazard check.
   * - lock map
     - slc_lockmap
     - clk
     - one 256x16 SRAM. Each set holds four lock bits, four 2-bit window numbers, a parity bit and three unused bits. Locked requests read it, the miss unit reads it in free cycles for a victim mask, and preload and unlock write it.
   * - tag pipeline
     - slc_tagpipe
     - clk
     - two 256x48 SRAMs of 24 bits a way (20-bit tag, valid, dirty, lock, parity). Four-way compare and parity check, the tree pseudo-LRU of 3 bits a set in flip-flops (slc_plru), dirty-bit writes, the hit queue, and the reset sweep.
   * - slot arbiter
     - slc_arb
     - clk
     - one data-bank slot a cycle. A locked request wins, then the tag pipeline's hit beats, fills, writeback reads and read-modify-writes. Read slots follow the R return buffer's credits.
   * - data banks
     - slc_bank
     - clk
     - four 512x64 data and two 512x16 check SRAMs addressed by {set, beat}. Read registers sit at the macro pins. Way select, SEC-DED (72,64) correction and check-byte encoding.
   * - miss unit
     - slc_miss
     - clk
     - victim choice among the ways unlocked in both the tag and the lock map, writeback, fill, forwarding and partial-write merge, the preload and sweep steps, and the memory channels
   * - R return buffer
     - slc_rbuf
     - clk
     - separate queues for locked and normal beats, and the R register
   * - configuration
     - slc_cfg
     - hclk, clk
     - AHB-Lite registers for the windows, the locked-ID set, preload, error status and counts, and the interrupt enable, on hclk (slc_cfg_regs). The core's copies of the window settings and the window state machines run on clk (slc_cfg_core). Commands and status cross by request and acknowledge.
   * - wrappers
     - slc_sram\_\*, slc_clock_gate, slc_sync, slc_reset_sync
     -
     - every kit SRAM, clock gate (sg13g2_slgcp_1) and synchronizer is instantiated behind one of these

The top module slc holds the units and the core reset synchronizer. The units on clk as built are described in *Microarchitecture of the slc core*, and the configuration unit in *Configuration unit*.

Pipelines
~~~~~~~~~

Cycle n runs from edge E(n-1) to En, and the AR handshake is at E0. During the acceptance cycle the front end classifies the AR from the raw port inputs, so the locked read has no spare stage.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - cycle
     - locked read
     - normal read hit
   * - 1
     - AR register, lock-map address
     - AR register, queue bypass, tag address
   * - 2
     - lock-map read, registered at the macro
     - tag read, registered at the macros
   * - 3
     - way find, grant, bank address to the six bank macros
     - compare, parity, PLRU, hit way registered
   * - 4
     - bank read, registered at each macro
     - grant, bank address
   * - 5
     - way select, SEC-DED, R register
     - bank read, registered
   * - 6
     - beat taken on R at E6
     - way select, SEC-DED, R register
   * - 7
     -
     - beat taken on R at E7

Each bank slot moves one 64-bit beat, and a line takes one lookup and two slots. Every following beat of a burst leaves one cycle after the one before while RREADY is high.

Rules and stalls
~~~~~~~~~~~~~~~~

- After a locked read of N beats is accepted, ARREADY stays low for N - 1 cycles, so the next read's slots never collide with its beats and same-ID order holds. Locked requests take the grant in acceptance order. Once RREADY back-pressure has held a locked beat, ARREADY stays low until every locked read in flight has had its last beat taken, because the pipeline model showed a younger locked read passing an older one when the hold only counted cycles or granted beats.
- While a normal read from an ID in the locked-ID set is outstanding, ARREADY stays low. A locked read therefore never waits behind an older read of its own ID. Normal reads from other IDs are not held.
- The six cycles assume RREADY high from acceptance to E6, and high since every older locked read still returning beats was accepted. With RREADY low, beats wait in the R return buffer, which queues locked beats apart from normal ones, reserves entries for locked beats in flight, and loads a locked beat onto R ahead of every normal or forwarded fill beat. A locked request waits at the grant only when back-pressure has used that reserve. While it waits, no normal read slot is granted, and a normal read slot needs a free unreserved entry.
- A write's B response is sent only after its last bank slot, so a read accepted after B sees the data.
- The normal path is blocking, with one miss at a time while locked traffic goes on. A miss starts its writeback reads or its fill only after every older hit has had its last bank slot, the write slot of a read-modify-write included.
- Fills and writebacks leave on one in-order request channel, and the memory controller must serve requests to one line in that order. A miss in a set whose four ways are locked or excluded is served without allocation. A read then forwards the fill beats, and a write fills, merges and writes the line back before its B.
- A partial write is a read-modify-write in two slots. When the old beat has an uncorrectable error, the merge write is cancelled and B returns SLVERR.
- A dirty victim's two beats are both checked before its writeback is requested. If either is uncorrectable, the line is kept in place, nothing is written back, and the miss returns SLVERR.
- Preload allocates each line of a window like a miss and then sets its tag lock bit and lock-map entry. The window becomes active when its last line is in.
- Disabling a window ends locked service for it at once. The 256-set sweep that clears its lock bits starts only after a running preload of it has stopped and every locked read of it accepted before the disable has had its last bank slot. A new enable or preload of that window waits until the sweep ends.
- LOCK_IDS can be written only while every window is disabled. The new set crosses by handshake and is loaded in the core with ARREADY low and no read outstanding.
- A way with a tag parity error is left unchanged and excluded from allocation, so a locked line is never overwritten and a dirty line is never dropped.
- After rst_n the tag pipeline clears every tag and lock-map entry in 256 cycles, and no AXI channel is ready until it ends.

Memories
--------

.. list-table:: Macros (sizes from the kit's LEF)
   :header-rows: 1
   :widths: 10 34 16 14 26

   * - instance
     - kit macro
     - size (um)
     - area (um2)
     - content
   * - D0 to D3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 150,102 each
     - data of ways 0 to 3
   * - C0, C1
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - 45,309 each
     - check bytes of ways 0-1 and 2-3, written under bit mask
   * - T0, T1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 70,850 each
     - tags of ways 0-1 and 2-3
   * - L
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - 28,127
     - lock map
   * - all nine
     -
     -
     - 860,855
     -

Every signal pin lies on Metal2 along the macro's south edge in R0. The address, clock and control pins sit in a 31 um group at mid-edge (x = 376 to 408 um on a 512x64). The supply pins run north-south on Metal4, 2.81 um wide. VSS! runs the full height. VDD! runs the full height in four places and otherwise only in the 38.8 um band next to the pin edge, and VDDARRAY! covers the rest of the height above 45.5 um. Each macro blocks Metal1 to Metal4. The BIST inputs are tied inactive and A_DLY is tied to 1.

The table gives the Liberty figures at the slow corner (1.08 V, 125 C) and the fast one. The kit's fast SRAM view is characterized at 1.32 V and -55 C, against -40 C for the cells, and we use it for the fast corner as it stands. The first range in each cell is at the slews we expect (clock 0.1 to 0.2 ns at the macro pin, data 0.03 to 0.2 ns, 5 to 20 fF on A_DOUT). The range in parentheses covers the whole table.

.. list-table:: Macro timing (ns)
   :header-rows: 1
   :widths: 10 8 22 20 20 20

   * - macro
     - corner
     - clock to A_DOUT
     - address setup / hold
     - A_DIN, A_BM setup / hold
     - A_MEN, A_WEN, A_REN setup / hold
   * - 512x64
     - slow
     - 6.35 to 6.52 (6.31 to 6.73)
     - -0.90 to -0.50 / 0.61 to 1.01
     - -0.97 to -0.67 / 0.78 to 1.09
     - -0.23 to 0.54 / 0.27 to 0.57
   * - 512x64
     - fast
     - 2.34 to 2.41 (2.32 to 2.48)
     - -0.38 to -0.10 / 0.20 to 0.48
     - -0.32 to -0.12 / 0.23 to 0.43
     - -0.14 to 0.29 / 0.08 to 0.33
   * - 512x16
     - slow
     - 6.18 to 6.35 (6.14 to 6.56)
     - as 512x64
     - -0.66 to -0.42 / 0.52 to 0.77
     - as 512x64
   * - 512x16
     - fast
     - 2.29 to 2.36 (2.26 to 2.42)
     - as 512x64
     - -0.21 to -0.03 / 0.13 to 0.31
     - as 512x64
   * - 256x48
     - slow
     - 5.20 to 5.37 (5.15 to 5.57)
     - as 512x64
     - -1.00 to -0.77 / 0.87 to 1.11
     - as 512x64
   * - 256x48
     - fast
     - 1.91 to 1.98 (1.89 to 2.05)
     - as 512x64
     - -0.33 to -0.15 / 0.25 to 0.44
     - as 512x64
   * - 256x16
     - slow
     - 4.93 to 5.11 (4.88 to 5.30)
     - as 512x64
     - -0.66 to -0.42 / 0.53 to 0.77
     - as 512x64
   * - 256x16
     - fast
     - 1.82 to 1.90 (1.80 to 1.96)
     - as 512x64
     - -0.21 to -0.03 / 0.13 to 0.31
     - as 512x64

Hold grows with the clock slew and shrinks with the data slew. Over the whole slow table it reaches 1.38 ns on the address and 1.25 ns on data and mask, at a 0.6 ns clock edge and an 8 ps data edge. We therefore keep the macro clock slew at or below 0.2 ns at slow, and the hold padding that remains is budgeted from these tables at the expected slews.

Read budgets
~~~~~~~~~~~~

Every read is registered by a scan flip-flop (sg13g2_sdfrbpq_1) within about 100 um of the macro's pins. At slow, with 5% OCV and 0.26 ns of uncertainty, the path leaves

   8.55 - 0.26 - 1.05 t(clock to A_DOUT)

for wire and the register's setup, which is 0.29 to 0.39 ns at slow. The clock branches count as well. With 1.0 ns of register branch below the point where the macro branch leaves the tree, the early macro branch of Δ gains 1.05 Δ - 0.10 ns (see Clocking). The table uses the worst clock-to-output at the expected slews and 0.39 ns of setup.

.. list-table:: SRAM read paths at slow (ns)
   :header-rows: 1
   :widths: 18 14 14 18 18 18

   * - path
     - 1.05 t(CK to Q)
     - left after it
     - for wire, Δ = 0
     - for wire, Δ = 0.5
     - for wire, Δ = 0.9
   * - D0 to D3 to read registers
     - 6.84
     - 1.45
     - 0.95
     - 1.48
     - 1.90
   * - C0, C1 to read registers
     - 6.67
     - 1.62
     - 1.13
     - 1.65
     - 2.07
   * - T0, T1 to tag read registers
     - 5.64
     - 2.65
     - 2.16
     - 2.68
     - 3.10
   * - L to map read register
     - 5.36
     - 2.93
     - 2.43
     - 2.96
     - 3.38

At the corner of the Liberty table (0.6 ns clock slew, 64 fF) the 512x64 path still leaves 0.74 ns with Δ = 0. A 100 um Metal2 or Metal3 wire adds about 17 fF and under 1 ps of RC, so the margin stays with the register. The budget of the cycles after the read registers (compare, way find, way select and SEC-DED) is the path's own and is closed by placement and logic depth, never by a new register.

Clocking
--------

clk enters on the south edge in the spine and hclk on the notch's north-facing edge. The two are asynchronous. Every crossing goes through slc_sync or a request and acknowledge handshake, and is bounded by set_max_delay of at most 8.55 ns.

.. list-table:: Clock tree plan (figures are estimates until the tree is built)
   :header-rows: 1
   :widths: 24 76

   * - item
     - plan
   * - clk sinks
     - about 4,200 flip-flops, the clock gates and the nine macros
   * - clk register tree
     - fanout of at most 8 at every level, so 4,200 sinks need five buffer levels (8^4 = 4,096). The trunk runs north up the spine from the pin to the crossing of channel AB and splits there toward the bank, the hub and NW arm, and the east part.
   * - clk insertion
     - about 1.6 to 2.0 ns at slow, 0.8 to 1.0 ns at fast
   * - macro branch
     - leaves the trunk in the spine. One part starts near the centroid of the six bank macros' clock pins, at about (1,033, 456) um, and reaches D0 to D3, C0 and C1 with a buffer for each macro row. A second part in the hub reaches L, T0 and T1.
   * - hclk tree
     - about 250 flip-flops in the configuration strip, three levels (8^3 = 512)
   * - clock gates
     - sg13g2_slgcp_1 behind slc_clock_gate, for the queue entries, groups of PLRU rows, the configuration registers and the read registers. Their test enable is scan_en.

The kit's Liberty limits every net to a fanout of 8, clock nets included, and the sign-off holds the clock trees to it. A gate that clocks a whole queue entry (about 180 flip-flops) therefore has two buffer levels below it. The platform lists sg13g2_slgcp_1 as a cell not to use, so the tools never insert one and every gate comes from the wrapper. Clock-pin slew stays at or below 150 ps at typical, which is the sign-off's limit, and at or below 0.2 ns at slow, which keeps the macro hold tables in the range used above.

Port budgets count from the mean clock arrival at the port registers, and the sign-off allows a block with macros to clock each port register within 3% of the period or 0.5 ns of that mean. Port registers therefore stay on the register tree and never on the macro branch.

Macro branch
~~~~~~~~~~~~

The macro clock pins are clocked Δ ahead of their registers. With b the register branch below the split and the 5% derates early and late, the hold slack at a macro input is

   1.05 Δ - 0.1 b + 0.95 t(clock to Q, min) - hold - 0.05

and the setup of each register-to-macro path loses 0.95 Δ + 0.1 b, while each read path gains 1.05 Δ - 0.1 b. We take b = 1.0 ns at slow, the flip-flop's minimum clock to Q of 0.30 ns (slow) and 0.13 ns (fast), and clock delays at fast of half those at slow, as the buf_1 tables give (0.10 to 0.19 ns at slow, 0.05 to 0.10 ns at fast). The hold is the worst of the expected range above.

.. list-table:: Hold slack at macro inputs before padding, slow / fast (ns)
   :header-rows: 1
   :widths: 10 16 16 16 16 13 13

   * - Δ at slow
     - 512x64 data, mask
     - 256x48 data, mask
     - address
     - 16-bit data, mask
     - read path gain
     - input path cost
   * - 0
     - -0.95 / -0.40
     - -0.98 / -0.41
     - -0.87 / -0.45
     - -0.64 / -0.29
     - -0.10
     - 0.10
   * - 0.5
     - -0.43 / -0.14
     - -0.45 / -0.15
     - -0.35 / -0.19
     - -0.11 / -0.02
     - 0.43
     - 0.58
   * - 0.75
     - -0.16 / -0.01
     - -0.19 / -0.02
     - -0.08 / -0.06
     - +0.15 / +0.11
     - 0.69
     - 0.81
   * - 1.0
     - +0.10 / +0.12
     - +0.07 / +0.11
     - +0.18 / +0.07
     - +0.41 / +0.24
     - 0.95
     - 1.05

The window is 0.5 to 1.0 ns at slow, and the model's best point is 0.9 ns. The placed design's worst setup slack into a macro with ideal clocks is 0.95 ns (into C0 and C1), so the tree is built with a lead of 0.7 ns, which keeps 0.25 ns of it, and hold padding makes up the rest. The routed tree of route-3 gives 0.65 ns at slow.

- Below 0.5 ns the 704 data and mask pins of D0 to D3, T0 and T1 each need more than 0.4 ns of padding at slow, which is three buf_1 a pin and about 2,400 buffers over all 905 macro inputs.
- At 0.9 ns the model leaves the worst input (a 256x48 data pin at slow) 0.03 ns short, and every other one at or above zero at every corner. The hold-buffer count after the tree shows how far the built tree departs from the model.
- Above 1.0 ns the macro branch would have to be shorter than one buffer and its wire (about 0.3 ns) below a register branch of 1.0 to 1.2 ns, so the register tree would need added delay on 4,200 sinks.
- At 0.9 ns every path into a macro loses 0.96 ns. The map-to-address path keeps 7.84 ns to the address pins and 6.80 ns to A_MEN, against about 3.3 ns planned (see Floorplan).

Resets
------

rst_n is asserted asynchronously and released through slc_reset_sync, two flip-flops on clk. hresetn is asserted asynchronously and released by the fabric synchronously to hclk. It is used without a synchronizer, so the first AHB transfer after release is taken. With test_mode = 1 both internal resets follow their ports directly. Each reset is sampled as a level by a two-flop synchronizer in the other domain and clears both sides of every handshake between them, so it reaches the other domain's registers only at that domain's clock edge. Each side keeps its end of the handshakes in reset until the level that it sends has come back from the other domain low, so neither end leaves a reset before the other end has been cleared, whatever the width of the pulse (the configuration notes, section Resets).

A core reset alone drops AXI transfers in flight, loses the cache content, and runs the 256-cycle sweep with every AXI channel not ready. On the fabric side it clears every window enable, sets LOCK_LOST with cfg_irq where a window was not disabled, and answers commands with ERROR until the core is ready. A fabric reset alone returns the registers to their reset values, and the core sees every window disabled, sweeps them and empties its locked-ID set while normal traffic goes on. The interface specification, section Resets, gives what each port shows.

rst_n reaches the synchronizer under set_max_delay 8.55 ns. The synchronized reset tree is timed as recovery and removal on clk and has 8.55 - 0.26 - 0.41 (clock to Q) - 0.27 (recovery) = 7.6 ns to reach every RESET_B pin. hresetn is timed against hclk like the AHB inputs, which leaves 20 - 9.0 - 0.6 - 0.27 = 10.1 ns for its tree.

Timing budgets
--------------

.. list-table:: Port budgets at slow (ns)
   :header-rows: 1
   :widths: 16 10 14 16 16 14 14

   * - ports
     - period
     - delay outside, max
     - left in the cycle
     - input to register
     - register to output
     - input to output
   * - s_axi\_
     - 8.55
     - 4.3 in, 4.3 out
     - 3.99
     - 3.35
     - 3.33
     - -0.31
   * - mem\_
     - 8.55
     - 3.4 in, 3.4 out
     - 4.89
     - 4.21
     - 4.19
     - 1.49
   * - ahb\_
     - 20
     - 9.0 in, 9.0 out
     - 10.40
     - 9.46
     - 9.44
     - 1.40
   * - cfg_irq
     - 20
     - 4.3 out
     - 15.1
     -
     -
     -
   * - hresetn
     - 20
     - 9.0 in
     - 10.4
     -
     -
     -
   * - every port, shift
     - 40
     - 10
     - 28.8
     -
     -
     - 18.8

The column "left in the cycle" is the period less the delay outside and the setup uncertainty, for example 8.55 - 4.3 - 0.26 = 3.99 ns. An input path also loses the register's setup (0.39 ns) and the 5% early derate on a capture clock of about 1.6 ns (0.08 ns), and its own delay carries the 5% late derate, so s_axi\_ inputs get (3.99 - 0.39 - 0.08) / 1.05 = 3.35 ns of slow-corner delay. An output path loses the clock to Q (0.41 ns) and the late derate on the launch clock (0.08 ns). Minimum port delays are 0 ns against the mean clock arrival at the port registers, and the ports are driven by sg13g2_buf_4 and load 10 fF.

- AXI. The input and output budgets add up to 4.3 + 4.3 = 8.6 ns, more than the 8.55 ns period before any logic or uncertainty. No AXI input can reach an AXI output in one cycle, so every ready and valid, and all R and B payload, is a flip-flop output.
- Classification. The locked decision is made in the acceptance cycle from the raw AR inputs: four masked compares of s_axi_araddr against the window bases, a short add for the burst's last beat, a 16-to-1 select of LOCK_IDS by s_axi_arid, and their combination into the AR register and into ARREADY, which waits for it only to leave a locked read of one beat unheld. That logic has the 3.35 ns derived above, and 3.99 ns is the raw figure.
- mem\_. Inputs and outputs keep 4.2 ns each. A combinational path could fit in 1.49 ns, but every mem\_ ready and valid is a flip-flop output as well, as the interface specification requires.
- ahb\_. The slave has no wait states, and hrdata, hreadyout and hresp come from registers in the data phase. A WIN_SIZE code above 4, which the slave sees only in the data phase, is dropped with OKAY rather than refused, so no AHB input reaches an AHB output and the 1.40 ns input-to-output budget stays unused.
- cfg_irq and hresetn fall under the specification's general port entry of 4.3 ns on hclk. We give hresetn the AHB input budget of 9.0 ns because the fabric releases it like an AHB input.
- rst_n, test_mode and scan_en have no clocked budget in func. rst_n is bounded by set_max_delay 8.55 ns, and test_mode and scan_en are held by case analysis. In shift all four test and reset inputs are held by case analysis.

Floorplan
---------

The core is a square of side S with its north-east quarter removed, so its area is 0.75 S^2. The grid has no ring, and the core fills the die. S follows from the starting utilization of 52%:

   0.75 S^2 = (cell area + 860,855 um2) / 0.52

With the planned 440,000 um2 of synthesized cells, which is an estimate until the first synthesis at the chosen QUEUE_DEPTH, this gives 0.75 S^2 = 2,501,644 um2 and S = 1,826.3 um. The floorplan script rounds S up to a multiple of 7.56 um (two rows), so that the notch edge at S/2 falls on a row boundary, which gives S = 242 x 7.56 = 1,829.52 um, S/2 = 914.76 um and 51.8% utilization. The figures below are for this planned S. At RTL freeze the outline was fixed at 1,822.08 x 1,821.96 um (see RTL freeze and outline), and the floorplan script computes the positions from the outline and the macro sizes that it reads from the LEF.

::

   y=S    +--------------------+
          | T0 (R0)            |
          |  tag channel       |   NW arm: tag pipeline, PLRU, queue
          | T1 (MX)   | column |
          |                    |
   y=S/2  | hub: front end,    +---------------------------+ <- ahb_ pins
          | queue    L (MX)    | config strip  C0 C1 (MX)  |
   AXI    | D2 (R0)   | spine  |           D3 (R0)         |
   pins   | channel AB: read registers, hold padding, buses|
          | D0 (MX)   | spine  |           D1 (MX)         |
   y=0    +-----------+--------+---------------------------+
                      mem_, clk, rst_n, scan pins

Three facts set the plan. Every macro pin is on Metal2 along one edge. Macros block Metal1 to Metal4, Metal5 runs east-west and TopMetal1 is the grid's, so a signal can cross a macro east-west on Metal5 and never north-south. Macros are placed R0 or MX only, so the pins face north or south.

Every macro has a 10 um halo. Where two macros face each other with no pins between them (row B below C0, C1 and L, and C0 beside C1) they stand 10 um apart, so their halos overlap and no cells sit between them. The floorplan script snaps each origin to the 0.48 um site grid and the 3.78 um rows, which moves a macro by less than one row.

.. list-table:: Macro placement (lower-left corner of the placed macro, um)
   :header-rows: 1
   :widths: 10 8 20 20 42

   * - macro
     - orient
     - x
     - y
     - reason
   * - D0
     - MX
     - 0
     - 0
     - row A on the south edge, west end, pins north into channel AB
   * - D1
     - MX
     - S - 784.48 = 1,045.04
     - 0
     - row A, east end
   * - D2
     - R0
     - 0
     - 191.34 + 200 = 391.34
     - row B, pins south into channel AB
   * - D3
     - R0
     - 1,045.04
     - 391.34
     - row B, east end
   * - C0
     - MX
     - 1,045.04
     - 582.68 + 10 = 592.68
     - east of the spine above D3, pins north, reaches y = 784.02
   * - C1
     - MX
     - 1,045.04 + 236.80 + 10 = 1,291.84
     - 592.68
     - beside C0
   * - L
     - MX
     - 784.48 - 236.80 = 547.68
     - 592.68
     - in the hub on D2, flush with the spine's west side, pins north
   * - T0
     - R0
     - 0
     - S - 118.78 = 1,710.74
     - NW arm's north edge, pins south
   * - T1
     - MX
     - 0
     - 1,710.74 - 100 - 118.78 = 1,491.96
     - below T0, pins north across the tag channel

Channel AB
~~~~~~~~~~

Channel AB lies between row A (top edge at 191.34 um) and row B (bottom edge at 391.34 um). It holds the 256 data read registers, the write-data and mask fan-out, the hold padding of the four data macros, and the east-west buses between the west macros, the spine and the R and B pins. Its width is set by the signals that cross the spine's west boundary inside it.

.. list-table:: Signals across the spine's west boundary in channel AB
   :header-rows: 1
   :widths: 70 30

   * - group
     - signals
   * - D0 and D2 read data, registered
     - 128
   * - merged write data to D0 and D2
     - 64
   * - byte masks, expanded to bit masks in the channel
     - 16
   * - shared address, and A_MEN, A_WEN, A_REN of D0 and D2
     - 15
   * - corrected beat and R control to the west edge
     - 73
   * - B channel
     - 8
   * - sum
     - 304
   * - with clock, reset, scan and a 15% allowance
     - about 350

Through-signals may use half the Metal3 and Metal5 tracks, and the other half stays for local wiring and the grid's via stacks. Then 350 signals need 350 tracks on each of the two layers, which is 350 x 0.42 = 147 um at the LEF's horizontal pitch, or 168 um if the platform's 0.48 um horizontal tracks were kept. With two halos the channel needs 167 to 188 um, and we make it 200 um. It then offers 2 x 180 / 0.42 = 857 tracks, of which 350 signals use 41%. The rows hold 180 x 2 x 784.48 = 282,000 um2, so the channel's estimated 30,500 um2 of registers, fan-out and hold buffers fill 11% of them, and the rest is room for buffer chains (see Kit update).

Spine, hub and arms
~~~~~~~~~~~~~~~~~~~

- The spine is the gap between the west and east macros, S - 2 x 784.48 = 260.56 um wide and 240.56 um between halos. It carries every north-south connection to the bank on Metal2 and Metal4 (501 tracks a layer), the arbiter's output stage, way select and SEC-DED, the miss unit at its south end, and the mem\_ pins below it.
- C0 and C1 stand above row B east of the spine and reach y = 784.02 um. Their read registers sit at their north pins, and the registered 16-bit buses come down the spine.
- L stands in the hub on D2, just west of the spine's north end, so the spine stays open.
- T0 and T1 are flush west in the NW arm with a 100 um tag channel between them, which carries their 96 registered read bits, the shared write data, masks and address (about 170 signals, 71 um of tracks at half use plus halos). East of them a column of S/2 - 596.48 = 318.28 um stays open north-south.
- The front end lies along the west edge. The AR, AW and W pins sit above row B and the R and B pins at channel AB's west end, so read data never crosses a macro north-south. The queue, tag pipeline and PLRU fill the hub and the NW arm.
- The configuration strip lies along the notch's north-facing edge at y = S/2, between C0 and C1 (top halo at 794.02 um) and the edge, 120 um high and S/2 = 914.76 um long, with the ahb\_, hclk, hresetn, cfg_irq and chain 8 pins.

Pins
~~~~

Pins on the west edge use Metal3 (0.42 um pitch) and pins on the south and notch edges use Metal2 (0.48 um pitch). Only the parts of an edge that no macro covers can take pins, because a macro blocks Metal1 to Metal4 up to its edge.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 22 26 14 20 18

   * - edge
     - ports
     - pins
     - free span (um)
     - pitch used
   * - west, channel AB
     - s_axi_r\*, s_axi_b\*
     - 81
     - 180 (201.3 to 381.3)
     - 0.84 um, 68 um used
   * - west, hub
     - s_axi_ar\*, s_axi_aw\*, s_axi_w\*
     - 177
     - 889 (592.7 to 1,482.0)
     - 0.84 um, 149 um used
   * - south, spine only
     - mem\_, clk, rst_n, test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - 186
     - 240.56 (794.5 to 1,035.0)
     - 0.96 um, 179 um used
   * - notch, north-facing
     - ahb\_, hclk, hresetn, cfg_irq, scan_in[8], scan_out[8]
     - 87
     - 914.76
     - 1.92 um, 167 um used

The south edge is the tight one. Its 501 Metal2 tracks take the 186 pins at every second track, which uses 74% of the span and leaves 129 spare tracks, some of them on both sides of the clock pin.

Long paths
~~~~~~~~~~

The map-to-address path runs from L's read register through way find and grant to the address pins of the six bank macros. The address pins lie mid-edge, and the path must enter the spine to turn south, because no wire crosses D2 north-south.

.. list-table:: Map-to-address wire, Manhattan from L's read registers at (666, 711) um
   :header-rows: 1
   :widths: 20 30 20 30

   * - target
     - pins at (um)
     - length (um)
     - route
   * - D3
     - (1,436, 391)
     - about 1,100
     - down the spine, east along the top of channel AB
   * - D1
     - (1,436, 191)
     - about 1,300
     - as D3, across the channel
   * - D0, D2
     - (391, 191), (391, 391)
     - about 1,050
     - down the spine, west along channel AB
   * - C0, C1
     - (1,163, 784), (1,409, 784)
     - 570 and 820
     - east above C0 and C1

At slow a 1.3 mm route repeated every 300 um with sg13g2_buf_4 takes about 1.1 ns, and the fan-out to six macros about 0.3 ns more. With about 1.5 ns of logic and 0.4 ns of clock to Q the path is planned at about 3.3 ns, against 6.8 ns to A_MEN and 7.8 ns to the address pins. It is one of the long-wire paths that keep the ECO's setup margin.

The other known risks are met as follows.

- The grant fans out to the six bank macros from the spine, near their centroid, and each macro row has its own buffer tree.
- The four 72-bit read buses stay in channel AB and the spine. The corrected 64-bit beat goes west along channel AB, or over D0 and D2 on Metal5.
- The six cycles leave no stage to add, so these paths are closed by placement and logic depth, never by a new register.

Power grid
----------

The block has one supply, VDD, and one ground, VSS. The macros' VDD! and VDDARRAY! join VDD and their VSS! joins VSS.

.. list-table:: Grid
   :header-rows: 1
   :widths: 18 18 64

   * - layer
     - direction
     - use
   * - Metal1
     - east-west
     - cell rails, 0.44 um, on every row boundary (3.78 um)
   * - Metal5
     - east-west
     - straps over the macros only, 4.0 um wide, crossing the macros' Metal4 supply pins
   * - TopMetal1
     - north-south
     - VDD and VSS straps, 14 um wide, VDD at x = 25.2 + 100.8 k um and VSS at x = 75.6 + 100.8 k um. They are the block's supply pins.
   * - TopMetal2
     - east-west
     - the chip's. It feeds the TopMetal1 straps at their crossings, as the integration notes state.

The Metal1 rails join the TopMetal1 straps through via stacks 2 um wide at every crossing, which costs 4% of the Metal2 and Metal4 tracks. In the cell area there are no Metal5 straps, because they would run beside the rails and add nothing, and Metal5 stays free for signals.

Over each macro the Metal5 straps are placed where they cross the right pins. Two VDD straps and one VSS strap lie in the 38.8 um band next to the pin edge, where the short VDD! stripes run, and VDD and VSS straps alternate every 20.16 um over the rest, where VDDARRAY! runs. A 4.0 um strap with its spacing blocks 12 Metal5 tracks, so a 512-word macro (455 tracks, ten straps) keeps 74% of its tracks free, and a 256-word macro (282 tracks, six straps) keeps 74%, so both keep more than half free.

The TopMetal1 width is set by the layer's minimum density of 25%, not by current. The LEF states it for every 200 um window and the kit's DRC deck checks it over the whole layout. Straps of 14 um, with VDD and VSS alternating every 50.4 um, cover 27.8% on average and at least 27.2% of any 200 um window, so the block needs no TopMetal1 fill beside the chip's feed vias. The kit's density deck measured 27.65% over the L outline (runs eco-5 and rev-b-4).

The other layers do need fill for the kit's density rules, whose minimum is 35% on Activ and on Metal1 to Metal5. Cells cover all but about 4% of the L, and no device layer may be drawn over a cell, so Activ comes mostly from the rows: the widest fill cells go first, and fill cells become decap cells where Metal1 is clear, which brings Activ from 30.4% to 36.5% before any Activ fill. Metal1 to Metal5 fill and the small Activ fill are drawn in the GDS alone (doc/integration.rst, section Density and fill).

IR budget
~~~~~~~~~

The sign-off's power and drop checks run at the typical corner (typ_1p20V_25C), the default while the configuration names no power corner, so the limit of 3% is 36 mV on each of VDD and VSS. The block and the chip's TopMetal2 grid are in series, so their drops add. We give the chip two thirds and the block one third.

.. list-table:: Drop budget at 1.20 V
   :header-rows: 1
   :widths: 50 25 25

   * - level
     - share
     - mV
   * - chip, from its supply to the TopMetal2 crossings over the block
     - 2%
     - 24
   * - block, from the crossings to the cell and macro pins
     - 1%
     - 12
   * - total
     - 3%
     - 36

Should the power corner be set to slow, the same shares give 21.6 mV and 10.8 mV of 32.4 mV.

The current is an estimate for the sustained hit workload, from the typical Liberty at 117 MHz with all six bank macros read every cycle, which is an upper bound.

.. list-table:: Power estimate (typical)
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - energy
     - mW
   * - D0 to D3, one read a cycle each
     - 68.9 pJ
     - 32.2
   * - C0, C1, one read a cycle each
     - 19.6 pJ
     - 4.6
   * - T0, T1, one lookup a line
     - 37.8 pJ
     - 4.4
   * - L, one read a line
     - 14.2 pJ
     - 0.8
   * - clock (about 2,300 flip-flops clocked a cycle, 680 tree buffers)
     -
     - 15
   * - logic and flip-flop data
     -
     - 5
   * - total, 52 mA at 1.20 V
     -
     - 62

The expected drop follows from three paths, each fed from both ends.

.. list-table:: Expected drop on VDD (estimate)
   :header-rows: 1
   :widths: 55 45

   * - path
     - drop
   * - TopMetal1 over a data macro between feeds 201.6 um apart (4.5 uA/um, 1.5 mohm/um)
     - 0.03 mV, 0.09 mV at a strap end
   * - Metal5 strap in a data macro's pin band, carrying all of its 6.7 mA over two straps (4.3 uA/um, 25.8 mohm/um, 100.8 um between TopMetal1 straps)
     - 0.14 mV
   * - cell rail at twice the mean current density (0.15 uA/um, 0.31 ohm/um, 100.8 um) and its 10 ohm via stack (15 uA)
     - 0.06 mV and 0.15 mV

The worst pin therefore sees about 0.3 mV, far inside the block's 12 mV, and the grid keeps that margin wherever the chip's straps fall within the pitch given in the integration notes. The current density stays below the LEF's limits by more than a factor of ten on every layer and cut. The sign-off's drop check with the chip's feed points measured 1.40 mV on VDD, the worse rail, at 15.0 mW (run route-4). The estimate above spreads the current evenly, while the check puts it where the cells draw it.

Scan
----

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1). The flops are swapped after the floorplan and stitched by location after global placement. There are eight chains on clk and one on hclk, and no chain crosses a clock domain or ends on a synchronizer's first stage. The eight clk chains are balanced to within one flop, about 525 each for the estimated 4,200, and the hclk chain holds about 250. Shift runs at 25 MHz (40 ns on both clocks), so loading the clk chains takes about 525 x 40 ns = 21 us. scan_en also opens every clock gate, and test_mode makes both resets follow their ports. The macros are not scanned. The registers that drive their inputs and the read registers that take their outputs are on the chains.

Size
----

.. list-table:: Planned cells (estimate)
   :header-rows: 1
   :widths: 60 20 20

   * - unit
     - cells
     - flip-flops
   * - front end
     - 3,000
     - 400
   * - queue, 8 entries
     - 4,000
     - 1,440
   * - tag pipeline with PLRU
     - 5,000
     - 1,050
   * - arbiter
     - 1,000
     - 50
   * - data banks with R return buffer
     - 4,000
     - 900
   * - miss unit
     - 1,500
     - 200
   * - configuration, both domains
     - 2,000
     - 400
   * - buffers, clock tree, hold
     - 7,000
     -
   * - total as placed
     - 27,500
     - about 4,450

Of the 20,500 synthesized cells, the 4,450 scan flip-flops take 4,450 x 63.5 = 283,000 um2 and the other 16,000 cells at about 9.7 um2 take 156,000 um2, which gives the planned 440,000 um2. The clock tree, hold padding and repair add the 7,000 buffers after synthesis.

Queue depth from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

QUEUE_DEPTH is set after the first synthesis, within the accepted 4 to 12, to come nearest 30,000 placed cells. S is then derived from the synthesized cell area at that depth, as in Floorplan. If the count is still off at 4 or 12, the planned size is corrected here, and no logic is added or removed for it. Each queue entry is about 500 cells and 14,500 um2, so the accepted range moves S, before rounding, from about 1,785 um (4 entries) to 1,867 um (12 entries). The depth changes no function.

We synthesized the RTL at the three depths of the accepted range (``make counts``, commit 8e57319, before the RTL's default was set). Cells exclude the nine macros, and the counts without buffers leave out the buffers that synthesis adds for fanout.

.. list-table:: Synthesis at each depth
   :header-rows: 1
   :widths: 25 25 25 25

   * - QUEUE_DEPTH
     - cells
     - cells without buffers
     - cell area (um2)
   * - 4
     - 18,450
     - 17,213
     - 337,513
   * - 8
     - 19,856
     - 18,405
     - 381,712
   * - 12
     - 21,481
     - 19,843
     - 430,196

Placement adds scan, repair buffers and tie cells. At depth 8 the block placed at 24,976 cells (run place-12), and at depth 12 at 27,234 (place-13). No depth in the range reaches 30,000 placed cells, so we chose 12, the nearest, and the RTL's default is 12 from commit f4aef85. The clock tree and hold padding will add to the count, and the planned size of the size table is corrected here to about 27,000 cells as placed.

.. list-table:: Queue depth and outline
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - planned
     - from synthesis (place-14)
   * - QUEUE_DEPTH
     - 8
     - 12
   * - synthesized cells
     - 20,500
     - 21,449
   * - synthesized cell area
     - 440,000 um2
     - 428,766 um2
   * - S from 52% utilization
     - 1,826.3 um
     - 1,818.44 um
   * - core as placed (rounded to the site and row grid)
     - 1,829.52 um
     - 1,822.08 x 1,821.96 um, 51.80% at the start
   * - placed cells
     - 27,500
     - 27,080

place-14 ran on commit 188102a with QUEUE_DEPTH = 12 given to synthesis, which is the same logic as the default set later.

The routed design holds 28,969 cells (run route-4). The specification's cells setting of 60,000 is twice the planned size, to allow for synthesis settings, and it bounds synthesis at 1.5 times the setting, so it is not a target for the count.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit a1a19fe, the last change that the first full sign-off run and the routed-netlist simulations called for. From here an RTL change needs a reason from a report, a review or a failing test, and its commit names it.

The synthesis of the frozen RTL at QUEUE_DEPTH = 12 gives 21,450 cells and 428,189 um2, so 0.75 S^2 = (428,189 + 860,855) / 0.52 = 2,478,931 um2 and S = 1,818.03 um. The height is rounded up to two rows (241 x 7.56 um) and the width to the nearest pair of sites (1,898 x 0.96 um), and the floorplan script now takes these figures as fixed.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - S from 52% utilization
     - 1,818.03 um
   * - die and core width x height
     - 1,822.08 x 1,821.96 um
   * - die and core polygon (um)
     - (0, 0), (1,822.08, 0), (1,822.08, 910.98), (911.04, 910.98), (911.04, 1,821.96), (0, 1,821.96)
   * - notch edge
     - y = 910.98 um from x = 911.04 to 1,822.08 um
   * - bounding-box die area
     - 3,319,757 um2 (3.32 mm2)
   * - L-shaped core area
     - 2,489,818 um2
   * - starting utilization
     - 51.77%

The grid has no ring, so the die and the core are the same polygon. The top row of the south part stops at x = 911.04 um, because the grid generator draws no rail along the notch's edge.

Kit update
----------

After first closure the foundry bans three kinds of cells, and the process retarget raises the Metal1 to Metal5 capacitance per length by 10% in the technology LEF and the extraction rules. A build-time script writes the updated kit from the installed one into the build folder. The ECO runs on the frozen routed database with macros, pins, outline and clock root unmoved, leaves no banned instance, and signs off under the same limits.

.. list-table:: Banned cells
   :header-rows: 1
   :widths: 30 36 34

   * - banned
     - rebuilt from
     - area (um2)
   * - sg13g2_mux2_1
     - sg13g2_mux2_2
     - 18.1 to 20.0
   * - sg13g2_nand4_1
     - an sg13g2_and3_1 of the three earliest inputs into an sg13g2_nand2_1 that takes the latest, since the kit has no drive-2 NAND4
     - 10.9 to 16.3
   * - sg13g2_nor4_1
     - sg13g2_nor4_2
     - 10.9 to 21.8
   * - sg13g2_dlygate4sd1_1, sd2_1 and sd3_1
     - chains of sg13g2_buf_1, about two for an sd1 and four for an sd3 at fast (0.05 to 0.10 ns each, against 0.26 to 0.34 ns for an sd3)
     - 16.3 to 29.0 for an sd3

Two things are designed in from the start.

- The frozen layout keeps at least 0.2 ns of setup slack at slow on the long-wire paths: map to address, grant to the six bank macros, read buses to SEC-DED, and R to the west edge. The placement and global-route estimates read a long net on a size-1 flip-flop far faster than sign-off's extraction (1.03 ns against 0.105 ns on a read bus of D2 in runs/handshake-1.rst), so the placement repair of the frozen design and of revision C buffers every net longer than 600 um before its setup repair. On these paths nearly all the load is wire (43 fF of wire against 5 fF of pin on a 250 um stage), so 10% more capacitance adds up to 10% of their load-dependent delay, and 0.2 ns covers 2 ns of it. The longest of them, map to address, has about 1.4 ns. The macro branch has the longer wires, so it slows by a few hundredths of a nanosecond more than the register tree and Δ shrinks by as much, which the window of the lead absorbs.
- The area beside each macro input cluster has room for buffer chains. Rebuilding an sd3 from four buf_1 needs 1.8 times its area. Channel AB's rows are 11% full with the frozen design's estimated cells, and the tag channel and the areas at C0, C1 and L are kept under 30%.

The ECO runs with its own sign-off configuration and the same locked limits.

The ECO's sign-off found the read-bus path, from a data bank's read register through SEC-DED and way select into the R data register, 0.37 ns slower at slow with maximum RC (run eco-2). That is nearly twice the 0.2 ns that the margin above allows for, because two of its stages are drive-1 cells on long wires (224 fF and 70 fF). The path keeps 0.369 ns, 0.17 ns above the margin, so no fix was made. The ECO's repair works at nominal RC and did not see the loss, so a later change on these stages must be timed at maximum RC.

ECO stage
~~~~~~~~~

``make eco`` runs eco/eco.tcl on the frozen routed database (the flow's 6_final.odb) and writes the result as the fill stage of a second flow variant, eco, whose final report and GDS merge then run with the updated views. The frozen RTL, constraints and flow are not touched, so ``make final`` still rebuilds the frozen database. eco/settings.tcl holds the replacement of each banned cell and the repair margins. The stage runs in this order.

1. The database's layer capacitance is set from the updated technology LEF, the updated Liberty of the slow and fast corners and the updated layer RC settings are read, and so are the flow's constraints with the tree built.
2. The fill is removed and an incremental global route is opened.
3. Each banned cell is replaced. The two-input multiplexer and the four-input NOR take the drive-2 cell of the same function. The four-input NAND becomes an AND3 into a NAND2, and the input with the least setup slack goes to the NAND2, so that the path that sets the cell's timing still passes one gate. The delay cells are taken out, and their loads move to their inputs, except where a delay cell is a port's input buffer. That one becomes a drive-1 buffer, so that the port still meets a buffer first.
4. repair_design, setup repair and hold repair run at both corners with global-route parasitics. The banned cells are not in the updated Liberty, so no repair can use them. Hold keeps a margin of 0.05 ns.
5. Every cell that is where and what it was is locked, detailed placement places only new and resized cells, and the lock is taken off again. Macros, pins, outline and the clock tree are not moved.
6. Each net whose pins changed (cell, pin or place) loses its wires, the incremental global route is closed, and detailed routing and antenna repair run.
7. The routed design is extracted at the slow corner's maximum and the fast corner's minimum RC, as sign-off does, and repair_design, setup repair with a margin of 0.25 ns, which keeps the long-wire paths' 0.2 ns, and hold repair run once more, with every cell kept in place and every buffer kept. Cells that changed are legalised with the others locked, and only the nets whose pins changed are routed again. Then fill and the supply connections.

Step 7 was added when the frozen design was laid out again after the reset repair. The global route's estimate at the kit's own RC then read the read bus into SEC-DED at +0.63 ns, where sign-off's extraction at maximum RC found -0.10 ns. On the extracted wires the ECO sees -0.15 ns and ends at +0.08 ns, with 19 nets routed again.

``make check-eco`` holds the result to the requirements' own terms: no banned instance (counted by kind in the frozen and the ECO'd layouts), every macro at its frozen origin and orientation, and the clock ports and the cells that they drive (the roots of the trees) where they were. ``make check-eco-bad`` runs it on three copies of the ECO'd DEF with one fault each. The sign-off configuration signoff/slc_eco.toml adds a frozen check against the frozen routed DEF that holds ports, pins, pin order, outline and the clock tree.

Kit update views
~~~~~~~~~~~~~~~~

``make kit`` writes the updated views into build/kit, and the installed kit is never touched. The sources are the files that the flow and the sign-off read today, which are the flow platform's technology and cell LEF, its cell Liberty at the slow, typical and fast corners, its extraction rules (the same file as the PDK's rules, which the sign-off reads) and its layer RC settings. The platform's Liberty is revision 0.1.3, while the PDK's own copy is 0.1.4, with the same 84 cells. We use the platform's, as the frozen design was closed with it.

- The cell LEF and the three Liberty files lose the banned cells' macros and cell groups. The cells come from rules on the command line, each a name pattern and the Liberty function that every cell it names must have. The rules give exactly the six cells of the table above.
- CPERSQDIST and EDGECAPACITANCE of Metal1 to Metal5 in the technology LEF, the coupling and fringe columns of the Metal 1 to 5 tables of the extraction rules, and the -capacitance of Metal1 to Metal5 and of the signal and clock wires in the RC settings are multiplied by 1.10. TopMetal1, TopMetal2, resistances and vias stay as they are.
- build/kit/banned.txt lists the banned cells for the ECO, and build/kit/changes.txt lists every figure changed and every cell removed.
- build/kit/reference holds the banned cells alone, a LEF and a Liberty file at each corner. The frozen design still uses them, and the ECO's sign-off reads it as the reference netlist and as the start of its frozen checks, so these views stand beside the updated ones there. The ECO's own check (``make check-eco``) finds none of them in the ECO'd layout.

- The sign-off takes the kit's one set of extraction rules at 1.12 times its capacitance for the slow corner (maximum RC) and at 0.88 times for the fast one (minimum RC). Rules that a configuration gives are taken as they are at each corner, so build/kit also holds the updated rules at maximum and minimum RC (rcx_max.rules and rcx_min.rules, every layer's capacitance scaled by 1.12 and 0.88), and the ECO's sign-off names them at its slow and fast corners.

``make check-kit`` compares build/kit with the sources. Every scaled figure must be 1.10 times its source within 1e-6 (1.12 and 0.88 times the updated rules for the maximum and minimum RC rules), every other number in those files must be unchanged, and every cell but the banned ones must be in each Liberty file and in the cell LEF, with the same text. ``make check-kit-bad`` runs it on nine copies with one fault each, and each copy must fail with the line that names its fault.

Routed-design checks
--------------------

The sign-off times the routed design and checks its routing and electrical limits. The targets of this specification that it does not measure are held by two scripts of our own, which read the flow's routed DEF and fail on any figure outside its bound.

- ``make check-routed`` reads the DEF with the kit's LEF and the synthesized netlist.
- ``make routed-clocks`` times the clock trees with the SPEF and the functional constraints, in one OpenROAD session for each corner. It uses the kit's Liberty (cells at 1.08 V and 125 C, and at 1.32 V and -40 C) and the SRAM views named in Memories.
- ``make rev-b-check-cells`` compares revision B's routed DEF with the ECO'd one of release 1.0 (see Sign-off of revision B).
- ``make check-routed-bad`` and ``make routed-clocks-bad`` run them on copies of the routed DEF with one fault each (a pin moved to the notch, a pin on the wrong layer, a cell rail on Metal3, a plain flip-flop, a clock gate's test enable tied low, delay cells before the SRAM clock pins, and a delay cell at one flop leaf). Each copy must fail with the line that names its fault.

The layout check covers the L outline and its rows as the floorplan check does, the starting utilization, the pin edges and layers of Pins, the grid layers, the scan chains of Scan, and the clock gates. The plan exempts no flip-flop from scan. A clock gate must be in the routed design for every one that synthesis left, be clocked from clk or hclk, take its test enable from scan_en and clock only flip-flops. The fanout of the clock nets and the top layer of the signal wires are left to the sign-off's electrical and routing checks.

The clock report takes the arrival at every flip-flop, clock gate and SRAM clock pin, as the mean of the early and late arrival. Skew is the spread over the flip-flops of one clock, the insertion delay is their mean, and the lead is how far the SRAM pins' mean runs ahead of the clk flip-flops' mean. A clock net without parasitics fails the report too.

.. list-table:: Bounds of the routed-design checks
   :header-rows: 1
   :widths: 34 36 30

   * - figure
     - bound
     - source
   * - starting utilization
     - 52%, and at least 50% after S is rounded
     - the specification's
   * - pin edges
     - as in Pins
     - the specification's
   * - pin layers
     - Metal3 on the west edge, Metal2 on the south and notch edges
     - the plan's own
   * - grid wires
     - Metal1, Metal5 and TopMetal1, with vias between them
     - the specification's
   * - scan and clock gating
     - every flip-flop on a chain, every clock gate in place
     - the specification's
   * - flip-flop skew of each clock
     - at most 0.3 ns at each corner
     - the plan's own, the tree builder's bound
   * - SRAM lead at slow
     - 0.6 to 0.8 ns
     - the plan's own, 0.7 ns as the tree is built
   * - SRAM lead at fast
     - above zero
     - the plan's own
   * - banned cells, revision B
     - none, and no cell outside the updated kit
     - the kit update's
   * - macro origins and orientations, revision B
     - those of release 1.0's ECO'd layout
     - the specification's, as a drop-in
   * - clk and hclk ports, revision B
     - where release 1.0's ECO'd layout has them
     - the specification's, as a drop-in
   * - SRAM lead at slow, revision B
     - 0.6 to 0.8 ns, 0.7 ns as the tree is built
     - the design review's B4

Within 0.1 ns of 0.7 ns the lead stays inside the window of Macro branch. A path into C0 or C1 loses about 0.95 times the lead plus 0.1 ns, so at 0.8 ns it keeps about 0.09 ns of its 0.95 ns of ideal-clock setup slack, and routing must not take more. The clock figures are ours alone. The sign-off's clock check holds only the port registers near their mean arrival.

On the routed design of route-3 both scripts pass. The core of 2,489,818 um2 holds 51.77% at the start and 57.85% as routed (95.54% with fill). All 531 signal pins sit on their edges and layers, and the grid has 570 wires on Metal1, 78 on Metal5 and 36 on TopMetal1. The chains hold 672 or 673 flip-flops on clk and 361 on hclk. The 54 clock gates clock 3,680 of the 5,380 clk flip-flops (44 gates) and 236 of the 361 hclk flip-flops (10 gates).

.. list-table:: Clock arrivals of route-3 with its SPEF (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slow
     - fast
   * - clk flip-flops, insertion delay and skew
     - 1.560, 0.163
     - 0.694, 0.065
   * - clk clock gates, mean (range)
     - 1.044 (0.781 to 1.251)
     - 0.468 (0.357 to 0.548)
   * - SRAM clock pins, mean (range)
     - 0.906 (0.875 to 0.935)
     - 0.403 (0.389 to 0.413)
   * - SRAM lead
     - 0.654
     - 0.291
   * - hclk flip-flops, insertion delay and skew
     - 0.893, 0.041
     - 0.386, 0.023
   * - hclk clock gates, mean (range)
     - 0.430 (0.399 to 0.542)
     - 0.185 (0.171 to 0.234)

The clk insertion delay lies below the estimate of Clocking (1.6 to 2.0 ns at slow, 0.8 to 1.0 ns at fast), which is no bound. The flow has one SPEF, so both corners use the same extracted wires rather than the maximum and minimum RC of the sign-off.

Revision B
----------

Revision B (level slc_rev_b) is the power revision of the block and becomes release 1.1. It gates the clocks of the register groups that hold their value on most cycles, is built on the updated kit from synthesis on, and drops into the chip in place of release 1.0's ECO'd block. rtl/ stays release 1.0's frozen RTL, so slc and slc_eco still rebuild unchanged. Revision B's changes are one patch a unit in rev_b/, which ``make rev-b-rtl`` applies to a copy in build/rev_b/rtl. The gates as built, with their registers and enables, are given in *Microarchitecture of the slc core*, section Revision B clock gates.

Power budget
~~~~~~~~~~~~

Release 1.0's ECO'd block draws 15.20 mW on the testbench's workload run, and revision B must draw at most 12.1 mW on the same run, 20% less. Both are estimates at the typical corner without glitches, from the sign-off's power check. *Power split: release 1.0 run, ECO'd block* shows where the power goes.

.. list-table:: Power of release 1.0's ECO'd block on the workload (estimate, typical)
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - instances
     - mW
   * - clk flip-flops without a clock gate
     - 1,700
     - 7.72
   * - clk flip-flops under a clock gate
     - 3,680
     - 0.35
   * - hclk flip-flops
     - 361
     - 0.27
   * - clock gates
     - 54
     - 0.09
   * - clock-tree buffers and inverters
     - 1,122
     - 4.91
   * - SRAMs
     - 9
     - 1.04
   * - other logic
     - 22,360
     - 0.83
   * - total
     -
     - 15.20

An ungated flip-flop draws about 4.5 uW on the workload, nearly all of it at its clock pin, because three quarters of the nets toggle in under 1% of the cycles. A gated one draws under 0.1 uW, since its gate is closed on most cycles, and the leaf buffers below a closed gate idle too. The SRAMs and the logic draw under 2 mW together, so the saving has to come from gating the register groups that reload the value they hold.

On the updated kit with the tree built again, release 1.0's RTL draws 15.88 mW (run rev-b-1). Nearly all of the rise is in the clock tree (5.53 mW), which is built for the heavier wires. Revision B therefore needs 3.8 mW from gating. The patches put 1,383 more clk flip-flops under 34 new gates, and the clk flip-flops without a gate go from 1,703 to 320 as counted on the RTL. We estimate the saving from these counts.

- Flip-flops: 1,383 x (4.54 - 0.09) uW = 6.2 mW, if the new enables are open as seldom as those of release 1.0's gates.
- Leaf buffers: at 8 sinks a leaf the new groups sit below about 170 leaf buffers, or about 0.75 mW at the tree's mean of 4.4 uW a cell.
- The 34 new gates add about 0.06 mW at 1.7 uW each.

This puts revision B at about 9.0 mW. Without the leaf buffers, the goal still holds while the new enables are open on fewer than about 40% of the cycles on average.

Gating rules
~~~~~~~~~~~~

- Each gated group has an slc_clock_gate of its own, whose enable is the condition under which release 1.0's RTL loads the group. A valid bit that rises at the same edge as the load must not be the enable, because the gate would then open one cycle late and the stage would keep the previous request (B1 in *Design review of slc*, section Review of revision B).
- The AR, AW and W registers are gated by their channel's valid and ready, with ready taken from its flip-flop. Release 1.0 loads them whenever ready is high, and a load without valid leaves the stage's valid bit low, so the gated registers differ from release 1.0's only while their stage is empty.
- The window classification is in no enable, and no register on the locked or normal read path moves to another stage. Loading the AR register one cycle later would move the first locked beat to E7 and a normal hit to E8, against the limits of six and seven (B2).
- Valid bits, state registers, counters, credit and hazard registers, synchronizers and registers that load on nearly every cycle stay on the plain clock.
- Every new gate takes scan_en on its test enable, as release 1.0's gates do, so shift and capture are unchanged. The front end, the miss unit, the slot arbiter and the R return buffer get a scan_en port for it.
- A gate that misses a load changes a value at the ports, so the testbench and a mutant draw on revision B's RTL, which reaches the new enables, must catch it.

The gate's clock arrives ahead of its flip-flops' (in route-3 the earliest clk gate runs 0.78 ns ahead of the flip-flops' mean), so an enable has less of the cycle than a flip-flop's data input. An enable built from an s_axi\_ input and a ready flip-flop has 8.55 - 4.3 - 0.26 - 0.78 = 3.21 ns, and after the gate's setup and the derates about 2.9 ns, which is enough for an input buffer and one or two gates. Enables built from mem\_ inputs have 0.9 ns more against their 3.4 ns budget. The sign-off times each enable against the gate's setup at slow.

Layout
~~~~~~

Revision B keeps the following from release 1.0, so that it drops in.

- ports, pins and pin order, and the outline fixed at RTL freeze
- macro positions and orientations
- the power grid and the TopMetal2 feed points of the integration notes
- the nine scan chains, eight on clk and one on hclk
- QUEUE_DEPTH = 12 and every cycle count of Pipelines

Synthesis, the flow and the sign-off read the updated kit of Kit update views, so no banned cell can be chosen and every stage sees the raised Metal1 to Metal5 capacitance. There is no ECO stage. The flow settings of revision B (flow/config_rev_b.mk) are release 1.0's with the changes below.

- Clock gates at their flip-flops. The placer sees a gate only through its enable and the unbuffered clock net, and leaves it up to 500 um from its flip-flops. Before the tree each gate is moved to the median of its sinks' positions, so that its gated branch is short and the leaf buffers below it sit with its flip-flops. The tree is then built anew by the rules of Clocking. The move costs hold buffers, because the tree builder balances a gated branch against the free ones only coarsely (454 after the tree against 47 without the move, run rev-b-1). In the layout that revision B signs off, hold repair after the tree added 443 buffers (run rev-b-2), and the clk flop skew at slow is 0.20 ns against release 1.0's 0.17 ns.
- SRAM branch. The branch is built 0.7 ns ahead of the flip-flops and must stay at 0.6 to 0.8 ns at slow, a narrower window than that of Macro branch (B4). A path into a macro loses about 0.95 times the lead plus 0.1 ns, which is 0.77 ns at 0.7 ns. At 0.9 ns the loss would be 0.955 ns, more than the 0.95 ns of ideal-clock setup slack into C0 and C1 on the placed release 1.0 design, even before the raised capacitance. At 0.5 ns each of the 704 data and mask pins of D0 to D3, T0 and T1 would need about 0.43 ns of hold padding, three buf_1 at slow and some 2,100 buffers in all.
- Hold padding. Hold is padded with buffers only, because the delay cells are banned.
- RC by corner. Every estimate of the flow from the floorplan on uses the RC that the sign-off extracts at each corner, 1.12 times the updated capacitance at slow (maximum RC) and 0.88 times at fast (minimum RC), with resistance unchanged. The stock detailed placement reads the platform's settings again, so they are set once more after it. The ECO's repair worked at nominal RC, and in the ECO's sign-off the read-bus path lost 0.37 ns of setup slack at slow without the repair acting on it (run eco-2).
- The long-wire paths of Kit update keep 0.2 ns of setup slack at slow.
- Port nets. The nets between the ports and their buffers are kept from the repairs from detailed placement to detailed routing, as at every level. Without the wire limit's buffers the setup repair had mapped the buffer of s_axi_bready into a nor2b (run settings-1).
- Routed repair. After the density fill, flow/routed_repair.tcl extracts the routed design at each corner's RC and repairs slew with a fifth of each limit in hand, setup with a margin of 0.05 ns and hold once more, as in revision D. The setup repair at placement had left an a221oi_1 on 363 um of routed wire, 116 fF, whose slew at slow was 2.64 ns against the 2.51 ns limit (run settings-1). Revision C runs its skew ECO in this step instead.

Sign-off of revision B
~~~~~~~~~~~~~~~~~~~~~~

signoff/slc_rev_b.toml holds the limits of slc_eco and adds power_mw of at most 12.1 mW on the workload at typical, in a locked limits file of its own. Its platform and corners are those of the ECO's sign-off (updated LEF and Liberty, the updated rules at maximum RC at slow and at minimum RC at fast), and it takes revision B's own synthesis as the synthesized netlist.

- Design description. design_rev_b.json names the patched copy in build/rev_b/rtl, and slc_rev_b.toml reads it, so the bench on RTL, coverage, mutants and the rtl and equivalence checks judge revision B's RTL. With release 1.0's description the rtl check would compare revision B's netlist with release 1.0's RTL and fail on a correct gate that loads where release 1.0 held (B3). Synthesis depends on the patched files, so make applies the patches before any run of revision B, and ``make ci-function-rev-b`` runs the function checks in CI.
- Frozen check. The [frozen] table compares ports, pins, pin order and outline with release 1.0's ECO'd DEF. Logic, placement and the clock tree are new, so they are not compared.
- Our own checks. ``make rev-b-check-cells`` finds no banned cell, every macro at release 1.0's origin and orientation and the clock ports where they were, and its bad cases move a macro or leave a banned cell. The other checks are release 1.0's on revision B's layout and netlists: routed design, clocks, feed points, scan shift, reset from X, random starts on the RTL, routed timing at the sign-off's RC with the clock gate enables' setup, and the hand-off views with their check. The sign-off's rtl check leaves the newly gated registers partly to random simulation, so the routed netlist is also proved equal to revision B's RTL (``make rev-b-equivalence-routed``).

Any step of release 1.0 runs for revision B as ``make rev-b-STEP`` in folders of its own. ``make signoff`` builds slc and slc_eco, then revision B's synthesis and layout, its own checks and its sign-off, and ends with the table of release 1.0's ECO'd block against revision B. ``make handoff`` builds release 1.0's views and then revision B's. Release 1.1 is revision B signed off and handed off, with release 1.0's two levels signing off in the same run.

Revision C
----------

Revision C (level slc_rev_c) is the 135 MHz speed grade of revision B, for a radar front end whose ADCs sample at 45 MS/s, and becomes release 1.3. The core clock is three times that rate, 7.407 ns. Revision C drops into the chip in revision B's place, so it keeps the function, every cycle count of Pipelines, the ports, pins and pin order, the outline, the macro positions and orientations, the power grid with its TopMetal2 feed points, the nine scan chains, QUEUE_DEPTH = 12 and revision B's clock gates. The fabric clock and the shift clock keep their periods. Its RTL is revision B's copy with the patches of rev_c/ applied after rev_b/'s (``make rev-c-rtl``), and design_rev_c.json names that copy with clk at 7.407 ns.

Budgets at 7.407 ns
~~~~~~~~~~~~~~~~~~~

Everything on clk scales by 7.407 / 8.55 = 0.866. The setup uncertainty stays at 3% of the period, 0.222 ns, so every clk path loses (8.55 - 7.407) - (0.26 - 0.222) = 1.105 ns against revision B. The constraints of both modes are in constraints/slc_rev_c_func.sdc and slc_rev_c_shift.sdc.

.. list-table:: Port budgets of revision C (func)
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - revision B
     - revision C
     - reason
   * - s\_axi\_ (clk)
     - 4.3 ns
     - 3.73 ns
     - 4.3 x 0.866 = 3.724, rounded up, since the interconnect runs on the same clock
   * - mem\_ (clk)
     - 3.4 ns
     - 2.95 ns
     - 3.4 x 0.866 = 2.944, rounded up, since the memory controller runs on the same clock
   * - ahb\_ (hclk)
     - 9.0 ns
     - 9.0 ns
     - hclk keeps its period
   * - test_mode, scan_en, scan chains 0 to 7 (clk)
     - 4.3 ns
     - 4.3 ns
     - stricter than the scaled 3.72 ns
   * - cfg_irq, scan chain 8 (hclk)
     - 4.3 ns
     - 4.3 ns
     - hclk keeps its period
   * - crossings and rst_n
     - 8.55 ns
     - 7.407 ns
     - one core period, in both modes

The input and output budgets of s\_axi\_ still add up to more than the period (7.46 ns), so every AXI ready and valid stays a flip-flop output. The AR classification keeps 7.407 - 3.73 - 0.222 = 3.45 ns of its acceptance cycle, against 4.0 ns in release 1.0.

SRAM lead. The branch stays at 0.6 to 0.8 ns at slow and is not a means of closure. The macros' input hold (0.85 to 1.25 ns at slow) does not scale with the clock and sets the floor, and the paths into C0 and C1 set the ceiling as in Layout of revision B. The 512x64 read now needs lead itself: 6.73 ns clock to output times 1.05 plus the read register's 0.32 ns setup is 7.39 ns against 7.407 - 0.222 = 7.185 ns, so at least about 0.2 ns. Every path into a macro therefore takes the full 1.105 ns loss, among them the lock map and tag address of cycle 1 and the grant and bank address to the six strip macros of cycle 3.

Power goal. Revision B draws 7.36 mW at 117 MHz with its decap fill (run rev-b-4). Dynamic power scales with the clock, which gives 8.49 mW at 135 MHz, and we allow 10% for the larger cells and buffers that the faster clock needs, 9.3 mW after rounding down. Like revision B's, it is an estimate at typical without glitches, on the testbench's workload run.

Clock skew. clk flop skew at slow is held to 0.15 ns (revision B has 0.20 ns), since the skew comes off every register-to-register path and the margins at 7.407 ns are thinner.

Order of the work
~~~~~~~~~~~~~~~~~

Release 1.0's worst path, on the old kit, lost 2.2 ns in two weak cells that the repair left alone because the path met 8.55 ns: a read register's drive-1 Q output across the channel to way select and an o21ai_1 into the R register's input. Revision B's worst sign-off slack is +0.53 ns, and its tightest gate enable has +1.04 ns, so before a run showed otherwise we expected failures of about 0.6 ns. The first run (rev-c-1) therefore took revision B's RTL unchanged through synthesis and the flow at 7.407 ns, with the repair at the sign-off's RC of each corner, and counted the failing endpoints by group.

.. list-table:: Endpoints of rev-c-1 with negative setup slack at slow, by group
   :header-rows: 1
   :widths: 28 24 24 24

   * - group
     - placement, before repair
     - placement, after repair
     - routed (sign-off RC)
   * - into a macro
     - 138, -2.335 ns
     - 0
     - 0 (none under +1.0 ns)
   * - out of a macro
     - 0
     - 0 (+0.090 ns worst)
     - 0 (+0.691 ns worst)
   * - into a clock gate enable
     - 3, -2.626 ns
     - 0
     - 0 (+0.673 ns worst)
   * - register to register
     - 1,192, -4.278 ns
     - 0
     - 0 (+0.451 ns worst)
   * - from or to a port
     - 21, -2.460 ns
     - 0
     - 0 (+0.544 ns worst)

The repair after placement closed every group, and the routed design met setup with +0.451 ns and hold at fast with +0.065 ns in the sign-off's own timing. The AR classification keeps +0.544 ns of its 3.45 ns. The worst path is the one named above, now with +0.451 ns: a read register of D0 (sdfrbpq_1 into 183 fF, 1.13 ns) through way select and SEC-DED to an o21ai_1 at the R register (0.55 ns). So no timing class called for placement, clock or RTL changes, and rev_c/ holds no patch. The work left was the clock skew, 0.168 ns after routing against 0.15 ns, which the tree settings of rev-c-2 did not reach and a clock ECO on the routed design then closed (Sign-off of revision C). Power was 8.47 mW against 9.3 mW. runs/rev-c-1.rst, rev-c-2.rst and rev-c-5.rst give the figures.

Sign-off of revision C
~~~~~~~~~~~~~~~~~~~~~~

signoff/slc_rev_c.toml takes the updated kit as slc_rev_b.toml does, revision C's synthesis as the synthesized netlist, revision C's constraints through signoff/slc_rev_c_modes.toml, and a [frozen] table of ports, pins, pin order and outline against revision B's routed DEF. The testbench is release 1.2's, run at 7.407 ns, so its MB/s figures count at 135 MHz.

Revision C's flow adds two steps to revision B's. The first evens out the clk tree on the routed design. The tree builder balances the gated branches against the free ones only roughly, and the routed clock wires add about 0.07 ns that its estimates don't see, so rev-c-1 ended at 0.168 ns of flop skew and no tree setting reached 0.15 ns (runs/rev-c-2.rst). flow/clock_skew.tcl runs after the fill cells: it extracts the design, and resizes tree buffers and inverters near the latest and earliest flops one at a time, within the buf_1 to buf_16 and inv_1 to inv_16 families, until the late arrivals at slow fit a window of 0.14 ns (0.133 ns nominal). No cell on the SRAM branch is touched. The resized cells are legalised with every other cell locked and their nets routed again. In rev-c-5 it resized 17 cells and routed 33 nets again, and the skew fell to 0.132 ns with the SRAM lead at 0.672 ns (runs/rev-c-5.rst).

The second keeps the detailed router off a rail end. The floorplan cuts the half row below the notch at the north arm's edge, where the Metal1 rail between it and the arm ends, and the detailed router put a Metal1 jog beside that rail end in revision C's first layout (M1.b). flow/route_notch.tcl keeps Metal1 out of the first 2 um of the empty half row, just before detailed routing so that the global route is not changed (runs/rev-c-3.rst). The frozen design met the same marker when it was laid out again after the reset repair, so flow/config.mk now runs the script for the frozen design and revision B as well (runs/repair-2.rst).

Any step runs for revision C as ``make rev-c-STEP``. Revision C's own checks are revision B's targets with the level's folders and files as variables: cells and macros against revision B (``make rev-c-check-cells``), the routed-design check, the clocks with the skew bound of 0.15 ns, the feed points, the fill coupling for setup at slow and hold at fast (``make rev-c-fill-coupling``), the scan shift and reset from X on its routed netlist, random starts on its RTL at 7.407 ns, the routed equivalence proof, the routed timing, power by part and the hand-off views, each with its bad cases. ``make rev-c-endpoint-groups`` counts the failing endpoints of a stage by group. ``make signoff`` builds the four levels, and ``make handoff`` builds the views of the ECO'd block and of revisions B and C.

Revision D
----------

Revision D (level slc_rev_d) is revision B laid out again for the radar processor's cost-down derivative, which keeps the safety island beside the cache and the chip's interfaces on the same sides but gives the cache 15% less area. It becomes release 1.4. Function, RTL (revision B's copy, with the patches of rev_d/ applied after rev_b/'s, of which there are none), cycle counts, clocks, modes, macros, QUEUE_DEPTH = 12, the updated kit, the clock gates, the port list and the order of the pins along each edge are revision B's. The floorplan, pin positions and layers, grid, feed points, clock tree and scan stitching are new. design_rev_d.json names the RTL at 8.55 ns, flow/config_rev_d.mk holds the layout settings on top of revision B's, and signoff/slc_rev_d.toml holds revision B's frozen ports and pin order against revision B's routed DEF.

Outline
~~~~~~~

The chip gives the outline: die and core are the same L polygon, (0, 0), (1,678.08, 0), (1,678.08, 839.16), (839.04, 839.16), (839.04, 1,678.32), (0, 1,678.32) um. That is 3,496 sites of 0.48 um by 444 rows of 3.78 um, with the notch corner at site 1,748 and row 222, so the notch edge lies on a row boundary as in release 1.0. flow/floorplan_rev_d.tcl sets it and only reports the utilization.

.. list-table:: Outline and utilization
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.0 and revision B
     - revision D
   * - bounding box (die_area_um2)
     - 3,319,757 um2
     - 2,816,355 um2 (15.2% less)
   * - L-shaped core
     - 2,489,818 um2
     - 2,112,266 um2
   * - start: synthesized cells and macros over the core
     - 51.8%
     - 60.0% (407,108 um2 of cells and 860,855 um2 of macros)
   * - routed, with revision B's 566,722 um2 of placed cells
     - 57%
     - about 68%
   * - placed cells over the rows that the macros and their halos leave
     - 38%
     - about 51% of about 1,117,000 um2

The project's floorplan and routed checks report both figures for each layout. The utilization is not a bound here, since the outline is given.

Arrangement
~~~~~~~~~~~

Two data banks side by side take 1,568.96 um of the 1,678.08 um width, so a row that holds two of them leaves a single gap of 109.12 um (89.12 um between halos) in place of release 1.0's 260 um spine. Every signal between channel AB and the units north of that row would have to pass the gap, which has about 92 half-use tracks a layer on Metal2 and Metal4, against 418 nets that crossed release 1.0's row B in the spine (see the cut table). So only row A, on the south edge, holds two data banks, and the south pins use its gap.

The data flow then sets the rest. The bank's read path runs from the read registers at the macro pins through way select and SEC-DED to the R register at the west edge, and the four data macros' 72-bit read buses should meet in channel AB. D2, C0 and C1 can face AB from row B, since they fill only 1,268 um of it and leave about 390 um open for the traffic north. D3 is the one data bank that must stand apart. It goes on the north-west arm's north edge, where nothing lies north of it, facing a channel of its own with its read registers. Its registered read bus and its address then run about 1.2 mm further than D0's, down the column that the tag macros leave open on their east side. T0 and T1 stand below D3, flush west, facing each other across release 1.0's 100 um tag channel. L stands in the hub on the middle of D2, pins north, near the front end and 270 um from row B's gap. The configuration logic fills the area above C0 and C1, about 245 um up to the notch edge.

::

   y=1678  +-----------------------+
           | D3 (R0)         strip |   NW arm: D3, tag pipeline, PLRU, queue
           |  D3 channel, 123 um   |
           | T0 (R0)      | column |
           |  tag channel, 100 um  |
           | T1 (MX)      |        |
   y=839   | hub: front end, queue +------------------------------+ <- ahb_ pins
   AXI     |   L (MX)        row B gap, 390 um  config  C0 C1 (R0)|
   pins    | D2 (R0)       |                          |           |
           | channel AB, 198 um: read registers, way select, SEC-DED |
           | D0 (MX)        | pins |            D1 (MX)            |
   y=0     +----------------+------+-------------------------------+
                          mem_, clk, rst_n, scan pins (108.8 um)

.. list-table:: Macro placement of revision D (lower-left corner, um)
   :header-rows: 1
   :widths: 10 8 12 12 58

   * - macro
     - orient
     - x
     - y
     - reason
   * - D0
     - MX
     - 0
     - 0
     - row A, west end, pins north into channel AB
   * - D1
     - MX
     - 893.28
     - 0
     - row A, east end. Flush east would be 893.60, which is off the site grid, so the south gap is 108.80 um
   * - D2
     - R0
     - 0
     - 389.34
     - row B, west end, pins south into AB. AB is 198.00 um after the snap to rows
   * - C0
     - R0
     - 1,194.24
     - 389.34
     - row B, east end, pins south into AB, so that its read registers stay in AB
   * - C1
     - R0
     - 1,440.96
     - 389.34
     - beside C0, 9.92 um apart, so that their halos meet
   * - L
     - MX
     - 273.60
     - 589.68
     - in the hub on the middle of D2, pins north
   * - D3
     - R0
     - 0
     - 1,485.54
     - the arm's north edge, pins south into its own channel of 123 um
   * - T0
     - R0
     - 0
     - 1,243.62
     - below D3's channel, pins south into the tag channel
   * - T1
     - MX
     - 0
     - 1,024.38
     - below T0, pins north, so the tag channel is 100.46 um. A column of 242.56 um stays open east of T0 and T1

Cut table
~~~~~~~~~

The table gives, for each wall of the arrangement, the signals that must cross it and the tracks there at half use, which leaves the other half for local wiring and the grid's via stacks. The signal counts come from the units' interface widths in the RTL, with each unit where the plan puts it and a 15% allowance. The track counts use the LEF pitches, 0.48 um on the upright layers Metal2 and Metal4 and 0.42 um on the flat layers Metal3 and Metal5, between the halos. The last column is the measured count of nets whose routed wires cross the same line in rev-d-1's routed layout (``scripts/wall_crossings.py``), which the first placement was judged against.

.. list-table:: Cut table of revision D
   :header-rows: 1
   :widths: 22 30 12 14 22

   * - wall
     - signals (estimate)
     - half-use tracks
     - estimate over tracks
     - measured (rev-d-1, routed)
   * - row B gap, x = 794.5 to 1,184.2 um, upright layers
     - D3's port group 150 (64 read bits, 64 write data bits, 8 byte masks, 9 address bits, 3 enables and clock), hit and locked requests to the arbiter 100, the miss unit's memory channels and line buffers 170, read return and B control 20, error reports 60, clock, resets and scan 20, so 520, or 600 with the allowance
     - 812
     - 74%
     - 611 (Metal2 269, Metal4 346)
   * - south pin span, x = 784.5 to 893.3 um
     - 186 pins
     - 216 positions at 0.48 um, Metal2 and Metal4 in turn, after the strap skips at 831.6 and 882.0 um
     - 86%
     - 186 (Metal2 77, Metal4 109)
   * - notch corner, x = 839.04 um from C0's top to the notch edge, flat layers
     - the configuration strip to the core (window settings 108, locked IDs 16, commands 35, errors and counts 60), so 220, or 250 with the allowance
     - 615
     - 41%
     - 500 (Metal3 245, Metal5 246), since the placer spreads queue and front-end cells east of the corner
   * - column east of T0 and T1, y = 1,190 and 1,300 um, upright layers
     - D3's port group 150 and the tag pipeline's results to the hub 100, so 290 with the allowance
     - 484
     - 60%
     - 384 to 389
   * - channel AB at D2's east edge, x = 784.48 um, flat layers
     - release 1.0's 350 signals at the spine's west side, less C0 and C1, which now lie in AB, plus D3's read data on its way to way select, so about 350
     - 424
     - 83%
     - 530 (Metal3 227, Metal5 223, Metal1 76)
   * - release 1.0's row B in the spine, x = 794.5 to 1,035.0 um (for comparison)
     - not counted in release 1.0's plan
     - 501
     - 83% measured
     - 418 in revision B's routed layout (rev-b-4), with 16 overflowed gcell edges at this width in release 1.0's first placements (place-9) and 403 at 202 um between halos (place-8)

No channel between macros ends at the notch corner. The corner faces open rows, with C0's halo 345 um east of it and L's 319 um west, so what crosses there spreads over both the flat and the upright layers. Release 1.0's measured row B says that 83% of the half-use tracks carried its traffic with only a few overflowed edges, and revision D's row B gap plans at 74% and measured 75%. The walls where the measured count exceeds the estimate (the notch corner, channel AB) still route, because the placer leaves the flat layers lightly used there. Their congestion was read in the global route of the first placement (runs/rev-d-1.rst).

Pins
~~~~

.. list-table:: Pin edges of revision D
   :header-rows: 1
   :widths: 22 26 8 22 22

   * - edge
     - ports
     - pins
     - span used (um)
     - layer and pitch
   * - west, channel AB
     - s_axi_r\*, s_axi_b\*
     - 81
     - 257.04 to 324.24
     - Metal3, 0.84 um
   * - west, above D2
     - s_axi_ar\*, s_axi_aw\*, s_axi_w\*
     - 177
     - 591.36 to 739.20
     - Metal3, 0.84 um
   * - south, between D0 and D1
     - mem\_, clk, rst_n, test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - 186
     - 793.44 to 887.04
     - Metal2 and Metal4 in turn, 0.48 um, so 0.96 um on each layer
   * - notch, north-facing
     - ahb\_, hclk, hresetn, cfg_irq, scan_in[8], scan_out[8]
     - 87
     - 1,171.20 to 1,345.92
     - Metal2, 1.92 um

The south pins use the whole 108.8 um between D0 and D1, because a halo keeps out only cells. Both layers skip 1.2 um on each side of a TopMetal1 strap's centre, since the rails' via stacks to TopMetal1 block Metal2 to Metal5 there. The rows between the halos of D0 and D1 take no cells, so the pins' wires have the tracks to channel AB. Each edge keeps revision B's order, which sign-off's frozen check holds.

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The core grid is revision B's: Metal1 rails, TopMetal1 straps 14 um wide with VDD at x = 25.2 + 100.8 k um and VSS at 75.6 + 100.8 k um, and Metal5 straps over the macros. Over the new outline that gives 17 VDD and 16 VSS straps in the south part, of which 9 VDD and 8 VSS run on through the arm. The VDD strap at 831.6 um would end 0.44 um from the arm's east edge, so the grid generator stops it at the notch edge, and over D3's east end the macro grid adds a VDD piece at 801.6 to 815.6 um and a VSS piece at 817.5 to 831.5 um from y = 1,470 um to the top. The rows of the arm's east strip reach the straps at 730.8 um (VDD) and 781.2 um (VSS), at most 108 um away, against 100.8 um in the rest of the block.

The chip keeps its TopMetal2 straps at 201.6 um per net, east-west, with VDD from y = 50.4 um and VSS from y = 151.2 um, over the new outline. Their crossings with the block's TopMetal1 straps of the same net are the 109 VDD and 97 VSS feed points of signoff/slc_rev_d.power.toml, which ``make rev-d-feed-points`` writes from the routed DEF and compares. Sign-off feeds the grid with ideal supplies there, so its drop is the block's share alone, which revision D's limits hold to 1% (12 mV) per rail.

Clock
~~~~~

One tree from clk on the south edge, in the middle of the pin span, with revision B's settings: fanout of at most 8, the clock gates moved to the median of their flops before the tree, and the SRAM branch built 0.7 ns ahead of the flops. The SRAM lead must stay within 0.6 to 0.8 ns at slow and the clk flop skew at slow at most revision B's 0.20 ns, measured on every routed run by the project's clock report (``make rev-d-routed-clocks``). hclk has a small tree in the configuration strip from the notch pin. The scan chains are stitched by place after the first global placement, eight on clk and one on hclk, as in revision B.

Long paths
~~~~~~~~~~

D3's read register to way select, SEC-DED and the R register kept about 1.5 ns at 8.55 ns in revision B's layout (rev-c-1's +0.45 ns at 7.407 ns plus the 1.105 ns that the faster clock took), and a buffered millimetre at slow costs about 0.9 ns, so this path, the map-to-address path from L to D3 (about 1.5 mm), the grant to the six bank macros and the AR classification are in the first placement's table (``make rev-d-long-paths``). The six cycles leave no stage to add, so these paths are closed by placement and buffering, and RTL changes under rev_d/ come last.

Layout settings and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision D's flow is revision B's with two settings of its own, both from rev-d-2 (runs/rev-d-2.rst). The placer's target density is 0.75, since at revision B's 0.60 the placer spread the cells over nearly all of the free rows and the routed wire grew 12% longer than revision B's. The clock tree's lowest clusters may span 300 um, since the tree builder had kept them within about 60 um and given 44 clock gates a leaf buffer each. Together they took the workload power from 8.48 to 7.42 mW. The tree builder's result is not monotonic in either setting, and at the target density of 0.75 the cluster span alone moved the power between 7.417 and 8.065 mW.

When the reset repair changed the RTL, the same settings gave a tree 0.15 mW dearer, 7.61 mW in all, and a clk flop skew of 0.26 ns at slow, with D2's read registers behind one clock gate arriving last (runs/repair-1.rst). Five steps now follow the tree builder and the router (runs/repair-2.rst):

- After the tree is built, flow/clock_power.tcl tries each tree cell one size smaller, the largest first, and keeps it there while the clk flops' spread stays within 0.02 ns of the builder's, or within 0.18 ns where the builder's is tighter than 0.16 ns (the skew ECO holds the flops to 0.19 ns afterwards), the hclk flops' within the builder's, the macro lead within 0.62 to 0.80 ns (0.78 ns for revision E) and the cell's output slew under 0.15 ns. A tree whose latest macro lead starts at the upper bound lets no cell on the flops' side shrink, since each one makes the flops later, so revision D's bound is the specification's 0.80 ns. The skew ECO on the routed design takes no size that leaves a cell's pins over the same 0.15 ns of slew at slow, unless it lowers their slew.
- flow/port_buffers.tcl keeps the nets between the ports and their buffers from the repairs from detailed placement on, and flow/route_ports.tcl releases them before detailed routing, so that the antenna repair can put diodes on them. Every level now does the same (run settings-1).
- Revision C's skew ECO (flow/clock_skew.tcl) runs on the routed design with a window of 0.19 ns at the late arrivals at slow.
- flow/routed_repair.tcl then extracts the routed design at each corner's RC, repairs slew with a fifth of each limit in hand, setup with a margin of 0.05 ns and hold once more, and routes the changed nets again. The repair judges the nets it changes on estimated wires, which read 0.08 to 0.09 ns faster than the extraction after routing on the worst paths of revisions D and E (run settings-1), so revision E repairs setup to 0.15 ns.

The figures of the committed layout are in runs/handshake-2.rst.

Any step runs for revision D as ``make rev-d-STEP``. Its own checks, each with bad cases that must fail, are the floorplan and routed-design checks of its own plan (macros, outline and both utilization figures, channel AB's width, pin edges, layers, strap skips and revision B's order, chains and routing layers), the clocks with the skew bound of 0.20 ns, its own feed points, the scan shift and reset from X on its routed netlist, the routed equivalence proof, the routed timing, power by part, the fill coupling at slow and fast, and the hand-off views with the abstract held against its routed DEF. Revision D's RTL is revision B's, so the bench from random starts is not run for it. Sign-off's mutant draw runs in every full sign-off of slc_rev_d, as it does at every level, and repeats revision B's figures (30 of 30, and 18 of 20 in control logic).

Revision E
----------

Revision E (level slc_rev_e) is revision D with every shape of the block inside its outline by half the widest spacing that a neighbour's shape on that layer must keep. It becomes release 1.5. In revisions B to D the core is the die, so the edge rows' cells, the edge rails' via stacks and the SRAMs on the south edge reach past the outline, and a neighbour that abuts the block, the safety island in the notch among them, would break the well and metal spacings. RTL (revision B's copy with the patches of rev_e/, of which there are none), constraints, limits, macro arrangement, pin edges, layers and order, clock and grid plans are revision D's. design_rev_e.json names the RTL, flow/config_rev_e.mk adds the margin to revision D's settings, and signoff/slc_rev_e.toml holds revision D's ports and pin order against revision D's routed DEF.

Margin
~~~~~~

Each layer keeps half of the widest spacing that the kit's layout rules (SG13G2 Layout Rules, Rev. 0.4, chapter 5, Physical Layer Design Rules) ask between its shapes and a neighbour's, so that two blocks built to the same margin can abut.

.. list-table:: Distance from the outline by layer
   :header-rows: 1
   :widths: 24 40 12 24

   * - layer
     - widest spacing to a neighbour's shape
     - distance
     - reach past a row or macro edge
   * - NWell
     - NBL.d, 2.20 um of PWell between nBuLay and NWell of different nets (section 5.3), above NW.b1's 1.80 um (section 5.1)
     - 1.10 um
     - cells 0.39 um past the row at the NWell side, 0.30 um past a cell's side; SRAMs 0.225 um past the pin edge, flush elsewhere
   * - Activ, GatPoly, pSD, nSD
     - AFil.c and GFil.d, 1.10 um from the neighbour's fill (sections 5.6 and 5.9)
     - 0.55 um
     - cells: Activ 0.15 um and pSD 0.18 um past the row, pSD 0.30 um past a side
   * - Metal1 to Metal5, Via1 to Via4
     - M1.f and Mn.f, 0.60 um beside a line wider than 10 um (sections 5.16 and 5.17)
     - 0.30 um
     - cells: the Metal1 rails, 0.22 um past the row; SRAMs: Metal1 to Metal3 flush with their sides
   * - TopMetal1, TopVia1
     - TM1Fil.c, 3.00 um from the neighbour's fill (section 5.23)
     - 1.50 um
     - the edge rails' via stacks, 0.63 um past the rail's centre
   * - signal pins
     - the chip's wire meets them
     - none
     - outer-edge pins touch the die's edge; notch pins end 0.3 um inside the notch line (E1)

The reaches are read from the kit's cell library and SRAM layouts (their boundary layer against each drawn layer). At the horizontal edges the margin is one row, 3.78 um. Half a row (1.89 um) would cover NWell's 1.10 + 0.39 um, but it puts every row 4.5 tracks off the 0.42 um track grid that flow/tracks.tcl lays from the die's origin, and only 165 of the kit's 283 signal pin shapes then keep an on-track Via1 landing (E2). One row leaves the edge rails' via stacks 3.15 um from the edge. At the vertical edges NWell needs 1.10 + 0.30 = 1.40 um, taken as three sites, 1.44 um, which keeps the 0.48 um site grid. Both notch edges take the same margins. The GDS fill already keeps 2 um from the outline.

Nothing routes in the margin but the pins' own wires. The global router took the 1.44 um strip beside the west macros as a vertical channel in the first routed trial (runs/rev-e-1.rst), so flow/pins_rev_d.tcl obstructs Metal1 to Metal5 along every edge, 1.14 um deep at the vertical edges and 3.00 um at the horizontal ones, clear of the edge rails' via stacks, and leaves each pin layer open over the stretch of its pins.

Core and macros
~~~~~~~~~~~~~~~

The core is the L inset by the margin: (1.44, 3.78), (1,676.64, 3.78), (1,676.64, 835.38), (837.60, 835.38), (837.60, 1,674.54), (1.44, 1,674.54) um, 3,490 sites by 220 rows below the notch line and 1,742 sites by 222 rows above it, 2,094,768 um2 against revision D's 2,112,266 um2. The synthesized cells and macros (407,108 and 860,855 um2) start at 60.53% of it, against 60.03%. The macros stand against the core as revision D's stand against the die, so every macro shape keeps its layer's distance. The west column loses 7.56 um of height, taken from the hub, and channel AB stays at 198.00 um.

.. list-table:: Macro placement of revision E (lower-left corner, um) against revision D
   :header-rows: 1
   :widths: 10 8 14 14 54

   * - macro
     - orient
     - x
     - y
     - change
   * - D0
     - MX
     - 1.44
     - 3.78
     - one margin in and up
   * - D1
     - MX
     - 891.84
     - 3.78
     - flush with the core's east edge after the site snap (revision D: 893.28), so the south gap is 105.92 um
   * - D2
     - R0
     - 1.44
     - 393.12
     - 3.78 um up with D0, so channel AB is unchanged
   * - C0
     - R0
     - 1,192.80
     - 393.12
     - 1.44 um west with C1
   * - C1
     - R0
     - 1,439.52
     - 393.12
     - flush with the core's east edge
   * - L
     - MX
     - 275.04
     - 593.46
     - on the middle of D2, as before
   * - D3
     - R0
     - 1.44
     - 1,481.76
     - at the core's top, 3.78 um down
   * - T0
     - R0
     - 1.44
     - 1,239.84
     - 3.78 um down with D3
   * - T1
     - MX
     - 1.44
     - 1,020.60
     - 3.78 um down with D3, so the hub between D2 and T1 is 7.56 um shorter

Pins
~~~~

The ports, their edges, layers and order are revision D's, and on the outer edges each pin touches the die's edge and is 1 um long. The notch pins end 0.3 um inside the notch line as in revisions B to D, because the router takes the notch as an obstruction and counts a pin that touches it as a short (E1). The south pins keep revision D's positions, 793.44 to 887.04 um, inside the 105.92 um between D0 and D1, with revision D's skips beside the TopMetal1 straps. The edge rails' via stacks are now 3.15 um from the edge and the pins 1 um long, so the skips are no longer needed there, but keeping them keeps every south pin where the chip's wires meet revision D's. The west pins move 3.78 um up with D0 and D2.

.. list-table:: Pin edges of revision E
   :header-rows: 1
   :widths: 22 8 26 44

   * - edge
     - pins
     - span used (um)
     - change against revision D
   * - west, channel AB
     - 81
     - 260.82 to 328.02
     - 3.78 um up
   * - west, above D2
     - 177
     - 595.14 to 742.98
     - 3.78 um up
   * - south, between D0 and D1
     - 186
     - 793.44 to 887.04
     - none
   * - notch, north-facing
     - 87
     - 1,171.20 to 1,345.92
     - none

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The TopMetal1 straps keep revision D's x positions in die coordinates, VDD at 25.2 + 100.8 k um and VSS at 75.6 + 100.8 k um, so flow/pdn.tcl moves the grid generator's offset back by the west margin. They end at the core's edge, 3.56 um from the die's edge, and the VSS straps' via stacks to the south edge rail at 3.15 um. The Metal1 rails and the macros' Metal5 straps end at the core's edge too. Two kinds of TopMetal1 needed care (E5). The VDD strap at 831.6 um would reach 838.6 um, 0.44 um from the arm's east edge; as in revision D the grid generator stops it at the notch edge, at y = 837.52 um, 1.70 um from the notch corner, and draws none of it in the arm. The VDD piece at 801.58 to 815.58 um and the VSS piece at 817.54 to 831.54 um beside D3 keep their x positions and now run from y = 1,466 um, 3.78 um lower with D3, to the top rail, so they still cross the chip's TopMetal2 straps at y = 1,663.2 um (VDD) and 1,562.4 um (VSS).

The feed points are therefore revision D's 109 VDD and 97 VSS, at the same positions; signoff/slc_rev_e.power.toml, which ``make rev-e-feed-points`` writes from the routed DEF and compares, equals signoff/slc_rev_d.power.toml. No feed point is added, moved or removed.

Layout settings and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision E started from revision D's settings (target density 0.75, clock clusters up to 300 um) and the power goal of 7.5 mW, so the first routed run compared the clock tree's buffers and the power by part with rev-d-2 (runs/rev-e-1.rst). At 0.75 the clk flop skew at slow was 0.317 ns, and revision E took a target density of 0.72, at which it was 0.183 ns. Since the skew ECO holds the skew, revision E is back at revision D's 0.75, which saved about 0.45 mW on the RTL of 6b9b643 (runs/qualified-1.rst). The power stayed 0.18 mW over the goal at 7.680 mW, because the tree builder put 0.26 mW more into the clk tree above the clock gates than in revision D, and none of the builder's or the placer's settings tried in rev-e-2 (runs/rev-e-2.rst) brought it under. After the reset repair revision E takes revision D's clock sizes, skew ECO, routed repair and port nets, and its clock sizes may widen the clk flops' spread by 0.02 ns beyond the builder's (SLC_CLOCK_SPREAD_ALLOWANCE), because held to the builder's spread it stayed at 7.525 mW. The trial came to 7.41 mW with a routed skew of 0.186 ns (runs/repair-2.rst). The floorplan, macro, pin, grid and keep-out scripts are revision D's, and the margin is a variable of the floorplan (SLC_MARGIN_ROWS and SLC_MARGIN_SITES in flow/config_rev_e.mk), which revision D leaves at zero. The read registers now take their row's orientation from the row itself, because the core's first row is the die's second. Any step runs for revision E as ``make rev-e-STEP``.
