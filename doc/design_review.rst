Design review of slc
====================

The plan was reviewed before any design work, and the revised plan was reviewed again. Every finding came with a case that fails, worked through the plan step by step. The tables give that case, its severity, the fix now in the specification or the interface specification, and what covers it.

Testbench runs are named as the plusarg that selects them (+test=NAME) and are described in *Verification of slc*, which records all of them passing on the RTL. Model runs are those of *Protocol models*. The placement run place-14 covers R10 and R13 before routing, and the routed run route-3 (repeated as route-4 from an empty build) covers R10, R11 and R13 after the clock tree and routing. The ECO runs eco-2 and eco-3 cover R11 and R13 after the kit update.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Locked four-beat bursts of one ID are accepted at E0 and E2. The second one wants the bank slot in the cycle that carries the first one's third beat, slips behind it, and delivers its first beat at E10, eight cycles after its acceptance.
     - high
     - Each AR is classified in its acceptance cycle from the raw inputs, and ARREADY stays low for N - 1 cycles after a locked read of N beats.
     - test=locked (back-to-back locked bursts of one ID and of two IDs, every first beat checked at six cycles) and test=random. Model runs: pipeline and pipeline-locked-stream hold, with the six cycles as an invariant.
   * - R2
     - A four-beat INCR read at 0x0002_03F0 straddles the lower edge of a 1 KB window at 0x0002_0400. Its first line would take the normal path and its second the locked one, and the beats could leave out of address order.
     - medium
     - A read is locked only if its whole burst lies in one active window. Windows are powers of two aligned to their size, so the test is a masked compare and a short add. Every other burst takes the normal path, where window lines hit.
     - test=locked (bursts that start before a window, end after it, and lie inside it)
   * - R3
     - ARREADY is a register output set before the AR's ID is known, so a locked read of an ID whose normal miss is outstanding is accepted and returns long after six cycles. Holding ARREADY for every outstanding normal read would cut hits to about 210 MB/s.
     - medium
     - Reads can be locked only for IDs in the configured locked-ID set, and ARREADY stays low only while a normal read from one of those IDs is outstanding.
     - test=locked (a locked read behind a normal miss of its own ID and of another ID), and test=workload for the 936 MB/s. Model run: pipeline holds.
   * - R4
     - A normal beat stalled on R by RREADY low at E5 pushes the next locked beat to E7. Under a longer stall the return buffer fills with streaming hits, and a locked read granted its slot then has no entry for its beats.
     - medium
     - The six cycles are specified with RREADY high. The R return buffer reserves entries for locked beats in flight, and a locked request waits at the grant only once back-pressure has used that reserve.
     - test=backpressure (RREADY low in bursts during mixed locked and normal traffic, long stalls with locked and normal reads of one ID) and test=locked. Model runs: pipeline holds, and pipeline-no-reserve shows the late locked beat without the reserve.
   * - R5
     - A miss on Y evicts dirty X, and the next request reads X. The plan only put X's writeback ahead of Y's fill, which does not matter, and a controller that lets the fill of X pass the writeback of X returns the old X.
     - medium
     - Fills and writebacks leave on one in-order request channel, and the memory controller must serve the requests to one line in order. A write that does not allocate sends B only after its writeback.
     - test=reorder (a dirty line evicted and read straight back, with fills served ahead of other lines' writebacks). Model runs: messages holds, and messages-split-request-channel and messages-memory-reorders-line show the counterexample without the rule.
   * - R6
     - A bit upset in T1 clears the lock bit of a locked way. A normal miss in that set then sees the way as free and refills it, and the next locked read, steered by the lock map, returns the new line with OKAY.
     - high
     - The victim mask takes both the tag lock bits and the lock map. A way with a tag parity error is left unchanged and never allocated, and the access returns SLVERR, is logged and raises cfg_irq.
     - test=errors (a tag parity error on a locked way, then misses to that set and locked reads)
   * - R7
     - Software disables a window, rewrites its base and enables it again within a few tens of cycles. The sweep of the old window is still running and unlocks lines that the new preload has just locked.
     - high
     - The sweep starts only after any preload of the window has stopped, and a new enable or preload waits until the sweep ends. The window reads busy meanwhile.
     - test=full_lock (window 0 disabled, moved and enabled again during its sweep under traffic, then every line of the new window read locked)
   * - R8
     - The core alone is reset while the fabric side stays up. A preload command issued during the reset is answered OKAY, yet after release the lock map is empty and the status still reports the window as preloaded.
     - high
     - Each reset is synchronized into the other domain and clears both sides of every handshake. A core reset alone clears the window enables and preload status and sets LOCK_LOST with cfg_irq, and commands written during it get ERROR.
     - test=core_reset (rst_n alone in mid-traffic, AR, AW and W in the first cycle after release)
   * - R9
     - A fabric reset alone zeroes a window's base, size and enable at once, and until the disable reaches the core it compares addresses against the changing base, so a read of 0x0000_0040 can be answered with line 0x2000_0040. With a two-flop synchronizer on hresetn, the first AHB write after release would also be answered OKAY and lost.
     - medium
     - The core loads its own copy of a window's settings when the synchronized enable rises, and the settings can be written only while the window is disabled and the disable has been taken. hresetn, released synchronously by the fabric, is used without a synchronizer.
     - test=fabric_reset (hresetn alone in mid-traffic, an AHB write in the first cycle after release)
   * - R10
     - About 350 signals cross the spine's west boundary inside channel AB. At the planned 100 um the channel has 416 Metal3 and Metal5 tracks at 0.48 um for them, and 40 um halos leave a 20 um band of rows for about 30,500 um2 of cells.
     - medium
     - Channel AB is 200 um with 10 um halos. The specification (Floorplan, Channel AB) derives it from the signal count and track pitch, with 41% of the tracks used and the rows 11% full.
     - the overflow of the placement's trial global route and the floorplan check on the placed layout: place-14 overflows on 10 gcell edges of the whole block, with 23.7% of the tracks in use, and the floorplan check passes in CI. After the clock tree and repair, route-3's global route ends with two gcell edges one track over (one on Metal2, one on Metal4), which detailed routing clears, and the router and sign-off find no DRC marker. A congestion picture of channel AB is not drawn.
   * - R11
     - Hold on the macros' data and mask pins was taken as 0.85 ns, while the slow tables give 1.05 to 1.25 ns at sharp data edges. Without an early macro clock that is roughly three buffers on each pin, some 2,500 over the macros, and the delay cells that would make it cheaper are among those the kit update bans.
     - medium
     - The figures are corrected from the tables. The macro clock branch runs 0.5 to 1.0 ns ahead of the registers, aimed at 0.9 ns from the hold tables and the slack of the paths into the macros (specification, Clocking). The padding that remains is budgeted with room beside each pin cluster.
     - hold at every corner after the clock tree. route-3 builds the SRAM branch 0.654 ns ahead of the flops' mean at slow, places 279 hold buffers, nine of them delay cells that the kit update bans, and signs off hold at +0.080 ns at fast in both modes (route-3, route-4). The kit-update ECO takes the nine delay cells out and pads their paths with 116 buffers, and hold signs off at +0.080 ns again (eco-3).
   * - R12
     - The outline was to be sized from an 8-entry synthesis. Choosing 12 entries afterwards would put the starting utilization at about 54% in that fixed outline.
     - medium
     - S is derived from the synthesis at the chosen depth. The depth is still chosen for the cell count, because the requirements name queue depth as the sizing lever and accept 4 to 12, and the depth changes no function.
     - the derivation of S in the specification (Floorplan, and Queue depth from the first synthesis), and the floorplan script, which reads the synthesized area
   * - R13
     - The plan put the map-to-address path at about 400 um, but the macros' address pins sit in the middle of their edges, and from L the route to D1 and D3 is over 1 mm.
     - low
     - The length is corrected to about 1,100 um to D3 and 1,300 um to D1 (specification, Long paths), which still fits at about 3.3 ns planned. The path joins the long-wire paths that keep 0.2 ns of setup margin for the kit update.
     - the timing report of that path after placement and after routing. After placement (place-14) it keeps 2.01 ns to D1 and 2.12 ns to D3 at slow, with ideal clocks. After routing, at global route, the lock map's read registers reach D1's A_WEN with 2.27 ns (route-3), and the sign-off's worst setup slack of the whole block at slow is 0.741 ns. After the kit update's capacitance rise the worst path of the block, a read bus into SEC-DED, keeps 0.369 ns at slow with maximum RC (eco-2, eco-3), above the 0.2 ns that the long-wire paths must keep.

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A partial write hits line X and is waiting for its write slot when a younger miss to the same set picks X's way, writes X back and fills the new line. The late merge then lands in the new line, or X's update is lost.
     - high
     - A miss starts its writeback reads or its fill only after every older hit has had its last bank slot, the write slot of a read-modify-write included.
     - test=reorder (a partial write hit behind a 16-beat locked burst, then a miss that needs its way). Model runs: messages holds, and messages-miss-no-wait and messages-miss-waits-for-writes show the counterexamples without the rule.
   * - 2
     - A window is disabled just after a locked read of it is accepted. The sweep clears the lock and a miss reuses the way before the read's bank slots, so the accepted locked read returns another line's data.
     - high
     - The sweep starts only after every locked read of that window accepted before the disable has had its last bank slot.
     - test=backpressure (a locked burst held at the grant while its window is disabled, and a write miss to its last set). Model runs: pipeline holds, and pipeline-sweep-at-disable and pipeline-sweep-after-lock-map show the counterexamples without the rule.
   * - 3
     - With R back-pressure a locked burst waits at the grant, its ARREADY hold runs out by cycle count, and a following normal read of the same ID gets slots first, so its beats overtake the locked ones.
     - medium
     - While a locked request waits for R buffer space no normal read slot is granted. Counting granted beats in the ARREADY hold is not enough, because a younger locked read can still pass an older one held at the grant. Locked requests therefore wait at the grant in acceptance order, and once back-pressure has held a locked beat ARREADY stays low until every locked read in flight has had its last beat taken.
     - test=locked (a 16-beat locked read held by RREADY for 40 cycles, followed by a normal hit of the same ID) and test=backpressure. Model runs: pipeline holds, and pipeline-hold-cycles, pipeline-hold-granted-beats and pipeline-no-grant-credit show the counterexamples of the weaker rules.
   * - 4
     - Normal beats left in the R return buffer by earlier back-pressure, or forwarded fill beats, go out ahead of a new locked read's beat, which then misses six cycles although RREADY is high.
     - medium
     - Locked beats are queued apart in the R return buffer and loaded onto R ahead of normal and forwarded fill beats.
     - test=locked (single-beat locked reads at the highest rate that ARREADY allows while fill beats arrive, each first beat checked at six cycles). Model runs: pipeline-locked-stream holds, and pipeline-one-r-fifo shows the late locked beat with one FIFO.
   * - 5
     - An ID is added to the locked-ID set while a normal read of it is outstanding. ARREADY was not held for that read, so a locked read of the ID is accepted and returns before the older one.
     - medium
     - LOCK_IDS can be written only while every window is disabled. The new set crosses by handshake and is loaded in the core with ARREADY low and no read outstanding.
     - test=locked (LOCK_IDS changed with a read outstanding) and test=basic (LOCK_IDS written with a window enabled gets ERROR). Model runs: pipeline-lock-ids holds, and pipeline-ids-at-once shows the overtaking read without the handshake.
   * - 6
     - A partial write merges new bytes into a beat with an uncorrectable error and writes new check bits, or a dirty line with such a beat is written back, and the bad data then reads as valid.
     - high
     - The merge write is cancelled on an uncorrectable error and B returns SLVERR. Both beats of a dirty victim are checked before its writeback, and the line is kept in place if either fails.
     - test=errors (a dirty beat with two bad bits under a write of byte 7, and a dirty victim with an uncorrectable beat). Model runs: messages holds, and messages-merge-uncorrectable and messages-writeback-uncorrectable show the counterexamples without the rule.

Review of revision B
--------------------

The plan's section on revision B, the power revision of release 1.1, was reviewed against the requirements and the whole plan, with release 1.0's RTL and documents as facts. Revision B's function runs are those of *Verification of slc*, section Revision B, named by their output folders. The layout runs are rev-b-2 and the release 1.1 run, which repeated it from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The dirty stage's payload (set, way, entry) is gated by ``dirty_pending``, which rises at the same edge as the load. The payload keeps its old value (set 0, way 0 after reset), the next cycle writes zeros into T0 at set 0, way 0, and the written line's dirty bit is never set, so a later eviction drops the write. The read and compare stages fail in the same way.
     - medium
     - A gate's enable is exactly the condition under which release 1.0 loads the register: ``issue_read`` for the read stage, ``read_valid`` for the compare stage and the compare-stage write hit (``sets_dirty``) for the dirty stage, never a valid bit that rises with the load.
     - test=basic and test=random (write hits, then evictions of the written lines) on revision B's RTL, all twelve runs passing with release 1.0's figures (run rtl-2). The default mutant draw and draws 2 and 3 catch ten mutants on the new enables and gate clocks, among them gates that miss loads (runs rtl-2, rtl-mutants-seed2, rtl-mutants-seed3).
   * - B2
     - Loading the AR register one stage later moves the lock-map address to cycle 2 and the first locked beat to E7 (limit 6), and a normal hit to E8 (limit 7). The rule that ruled out port inputs in enables was also wrong by the numbers: after the 4.3 ns input delay, the gate's clock up to 0.78 ns ahead of its flops, 0.26 ns of uncertainty, derate and the gate's setup, about 2.9 ns remain for an input buffer and an AND with a ready flip-flop.
     - medium
     - The AR, AW and W registers may be gated by valid and ready. The window classification stays out of every enable, and no register on the locked or normal read path moves to another stage.
     - bench_locked_read_cycles_max and min (6 and 6) and bench_normal_hit_cycles_max (7) on revision B's RTL (run rtl-2). The same figures on the synthesized and routed netlists (gatesim), in the sign-off of rev-b-2, and the worst setup of the 88 clock gate enables at slow, +1.036 ns at u_miss.u_request_gate (``make rev-b-routed-timing`` on rev-b-2's layout).
   * - B3
     - slc_eco.toml reads design.json, which lists rtl/. Built the same way, slc_rev_b.toml would run the bench, coverage and mutants on release 1.0's RTL, and the rtl check would compare revision B's netlist with the wrong RTL and fail on a correct gate that loads where release 1.0 held.
     - medium
     - A design description of its own (design_rev_b.json) names the patched copy in build/rev_b/rtl, slc_rev_b.toml reads it, and make and CI apply the patches first (``make rev-b-rtl``, ``make ci-function-rev-b``).
     - the design, bench, mutants and coverage checks of slc_rev_b on build/rev_b/rtl (run rtl-2, whose mutants and uncovered lines all lie in the patched copy). The rtl and equivalence checks in the sign-off of rev-b-2, and the proof of the routed netlist by ``make rev-b-equivalence-routed``.
   * - B4
     - The plan allowed the SRAM clock branch 0.5 to 1.0 ns ahead. A path into a macro loses about 0.95 times the lead plus 0.1 ns, which at 0.9 ns is 0.955 ns against the 0.95 ns measured into C0 and C1 on the placed release 1.0 design, and the raised capacitance makes it worse. At 0.5 ns each of the 704 data and mask pins needs about 0.43 ns of hold padding, some 2,100 buffers.
     - low
     - The branch is built at 0.7 ns and held at 0.6 to 0.8 ns at slow.
     - the project's clock report on rev-b-2's routed layout (SRAM branch 0.656 ns ahead at slow, inside 0.6 to 0.8 ns), and sign-off's setup into C0 and C1 and hold at the macro pins in rev-b-2 (worst setup +0.532 ns, hold +0.075 ns)

Review of revision C
--------------------

The plan's section on revision C, the 135 MHz speed grade of release 1.3, and its limits were reviewed against the requirements and the whole plan, with revision B's RTL, routed design and sign-off as facts. Two findings were serious and four minor. The runs named below are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan listed the SRAM clock lead as a means of closure. The macros' input hold (0.85 to 1.25 ns at slow) does not scale with the clock and sets its floor, C0 and C1 set its ceiling, and at 7.407 ns the 512x64 read needs lead itself (6.73 x 1.05 + 0.32 = 7.39 ns against 7.185 ns). Every path into a macro therefore takes the full 1.105 ns loss, the lock map and tag address of cycle 1 and the grant and bank address to the six strip macros of cycle 3 among them.
     - serious
     - The lead stays at 0.6 to 0.8 ns for these reasons. Every macro input path joins the repair and placement targets with the full loss, and duplicating the grant and bank address per macro row within its stage is the RTL step for the six-macro fan-out.
     - rev-c-1: the endpoints into a macro, 138 failing before the repair after placement and none after it, none under +1.0 ns after routing. The SRAM lead at slow is 0.640 ns in rev-c-1 and 0.672 ns after the clock skew ECO of rev-c-5, whose resizing leaves the SRAM branch alone (``make rev-c-routed-clocks``). No RTL step was needed.
   * - C2
     - The plan's path breakdown came from release 1.0's worst path on the old kit and the frozen database, before the 10% capacitance rise, and the inference that the paths into C0 and C1 would fail by 0.6 to 0.9 ns rested on revision B's lead window, not on its routed timing, whose worst over every endpoint is +0.53 ns.
     - serious
     - The first run takes revision B's RTL unchanged through the flow at 7.407 ns and counts the failing endpoints at placement and after routing as into a macro, out of a macro, into a gate enable and register to register, before the plan is settled. A write path may get a register stage only where the interface specification leaves write timing free, and a read path that none of the means closes sends the speed grade back to redesign.
     - rev-c-1 and the plan's section Revision C, Order of the work: 1,354 endpoints failed before the repair after placement and none after it or after routing (worst +0.451 ns at slow, sign-off's timing). No stage was added and rev_c/ holds no patch.
   * - C3
     - The plan scaled the other ports to 3.73 ns while the limits kept 4.3 ns, and on hclk (cfg_irq, scan chain 8) scaling would have relaxed them for nothing.
     - minor
     - The other ports keep 4.3 ns on both clocks, stricter than the scaled figure on clk.
     - constraints/slc_rev_c_func.sdc and sign-off's sdc and port budget items of slc_rev_c.
   * - C4
     - The placement step aimed at the read registers, which already sit within about 100 um of their macro's pins. The 1.26 ns of release 1.0's worst path is their drive-1 Q output into the wire across the channel to way select, SEC-DED follows way select, and the o21ai_1 exists only at drive 1.
     - minor
     - The step sizes or buffers each read register's Q net and splits the o21ai_1's load, and per-way correction beside each bank moves to the RTL step with its cell count.
     - the setup report of the read bus path in rev-c-1: the read register's Q into 183 fF takes 1.13 ns and the o21ai_1 at the R register 0.55 ns, and the path meets 7.407 ns with +0.451 ns, so the repair left both cells as they are.
   * - C5
     - Revision C named a testbench that did not exist yet. Revision B is judged by release 1.0's locked testbench.
     - minor
     - Revision C is judged by release 1.2's testbench, with the checks that the mutant survivors called for and its MB/s figures counted from the clock period, locked before revision C started.
     - sign-off's lock check, and bench_hit_mbps of 1,080 at 7.407 ns in the sign-off of slc_rev_c.
   * - C6
     - CI dropped ``signoff run --early`` on three levels, which the requirements ask on every level.
     - minor
     - CI keeps the early check on slc, slc_eco and slc_rev_b on the placed DEF, beside revision C's flow through placement and its own early check.
     - the CI log (``make ci``: early, eco-early, rev-b-early and rev-c-early).

Review of revision D
--------------------

The plan's section on revision D, the compact outline of release 1.4, and its limits were reviewed against the requirements and the whole plan, with release 1.0's measured congestion at row B as facts. Two findings were serious and three minor. The runs named below are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With D2 and D3 side by side, row B covers 1,568.96 of the 1,678.08 um width, so every signal between channel AB and the front end, queue, tag pipeline, L, C0 and C1 passes one gap of 89.12 um between halos, about 92 half-use tracks a layer on Metal2 and Metal4. Release 1.0 overflowed 403 gcell edges at a 222 um spine (place-8) and 16 at 253 um (place-9).
     - serious
     - No row north of channel AB holds two data banks. D2 stands alone at the west of row B with C0 and C1 at its east end, about 390 um apart, and D3 stands alone on the north-west arm's north edge with T0 and T1 below it. D3's read bus and the map-to-address path to D3 are in the first placement's table.
     - the cut table of the specification, section Revision D, and rev-d-1: 611 nets cross row B's gap in the routed layout against 812 half-use tracks, the trial route of the first placement overflowed no gcell edge inside the gap and 22 along channel AB's top at D2's corner, the global route after the tree 30 in the whole block, and D3's read path kept +1.144 ns at placement.
   * - D2
     - With channel AB at 200 um, a column of all four banks has D1's top at 784.02 um, so channel CD's east mouth drains through 55 um below the notch line and the 54.56 um strip beside the notch edge, about 244 half-use tracks against 223 signals (256 with the allowance), before anything from the arm.
     - serious
     - No channel between macros ends at the notch corner, and each arrangement gets a cut table at every macro wall, the south pin span and the notch corner before its first placement, checked against release 1.0's figures at row B.
     - the cut table and rev-d-1's congestion map: the corner faces open rows, 500 nets cross x = 839.04 um there on Metal3 and Metal5 against 615 half-use tracks, and neither the trial route nor the global route overflowed at the corner.
   * - D3
     - The plan's own rule needs 350 tracks a layer for channel AB's 350 crossing signals, 147 um at 0.42 um and 167 um with halos, and 150 um gives 309. The 41% use at 200 um was an estimate.
     - minor
     - Channel AB stays at 200 um (198 um after the snap to rows) and never under 167 um.
     - the floorplan check of revision D (``make rev-d-check-floorplan``, 198.00 um), whose bad case channel_ab at 163.98 um fails.
   * - D4
     - Placed between the halos (89.12 um), Metal2 and Metal4 alternating give at most 186 positions, and the strap skips leave 176 to 181 for 186 pins.
     - minor
     - The south pins use the whole span between D0 and D1, 108.8 um after D1 snaps to the site grid, on Metal2 and Metal4 in turn with the skips on both layers, about 216 positions (86%). The rows between the halos take no cells.
     - the floorplan and routed checks of revision D (pin edges, layers, order and strap skips, with bad cases), and sign-off's routing, DRC and LVS on rev-d-2's routed layout.
   * - D5
     - Sign-off feeds the grid with ideal supplies at the feed points, so it measures the block's drop alone, and a limit of 3% would pass a 20 mV block drop on top of the chip's 24 mV.
     - minor
     - Revision D's limits hold IR drop to 1% per rail. The released levels keep their limits as released.
     - sign-off's ir check of slc_rev_d in rev-d-2: 0.80 mV (0.07%) at the 109 VDD and 97 VSS feed points.

Review of revision E
--------------------

The plan's section on revision E, every shape inside the outline for release 1.5, was reviewed against the requirements and the whole plan, with the kit's layout rules and its cell and SRAM layouts as facts. Three findings were serious and two minor. The runs named below are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With every pin on the die's edge, the 87 notch pins stand at y = 838.16 to 839.16 um and touch the notch line, which the router takes as an obstruction and counts as a short (route-1).
     - serious
     - Outer-edge pins touch the die's edge, and the notch pins end 0.3 um inside the notch line as in revisions B to D.
     - the floorplan and routed checks of revision E (pin edges, with the bad cases notch_pin and notch_pin_core), and sign-off's routing, DRC and LVS of slc_rev_e on the routed layout of rev-e-1.
   * - E2
     - A half-row margin (1.89 um) puts every row 4.5 tracks off the 0.42 um track grid that the track script lays from the die's origin, and only 165 of the kit's 283 signal pin shapes keep an on-track Via1 landing, the scan flip-flop's D among them.
     - serious
     - The margin at the horizontal edges is one row, 3.78 um, which keeps the rows on the track grid and the notch line on the row grid.
     - the floorplan check of revision E, which holds the core's corners to whole rows and sites (bad case core_off_grid), and the pin-access and global-route comparison of rev-e-1 with revision D: no cell pin without an access point in either, 2.27 and 2.33 access points a pin.
   * - E3
     - 0.9 um is not half the widest spacing on every layer: TM1Fil.c keeps TopMetal1 fill 3.0 um from TopMetal1, and NBL.d keeps 2.2 um between nBuLay and NWell of other nets.
     - serious
     - The margin is stated by layer: NWell 1.1 um, Activ, GatPoly and the implants 0.55 um, Metal1 to Metal5 and their vias 0.3 um, TopMetal1 1.5 um. One row at the horizontal edges leaves the edge rails' via stacks 3.15 um from the edge, and three sites at the vertical edges leave the cells' NWell inside.
     - the outline-clearance script on revision E's filled GDS (``make rev-e-outline-clearance-require``): every layer at its distance on all six edges, TopMetal1 at 1.64 um or more, NWell at 1.20 um; and its bad cases, a Metal1 shape 0.1 um past the west edge and a TopMetal1 shape 1.0 um inside the notch's east-facing edge, which fail.
   * - E4
     - Read literally, "no via stack lies in the margin" removes the stacks of the notch rail and of the south rail between D0 and D1, and the grid's own supply check would fail.
     - minor
     - No via stack comes nearer the die's edge than its layers' distances.
     - the grid's connectivity check in the flow, sign-off's grid and ir checks of slc_rev_e, and the outline-clearance script (TopVia1 at 3.57 um or more, Via1 to Via4 at 0.504 um or more).
   * - E5
     - Two of revision D's feed points lie on pieces beside D3 that move with D3, and the VDD strap at 831.6 um reaches 838.6 um, 0.44 um from the arm's east edge.
     - minor
     - The strap at 831.6 um stops at the notch edge as in revision D and has no part in the arm; the pieces beside D3 keep their x positions and reach the same TopMetal2 crossings. The feed-point list is written from revision E's routed DEF and committed.
     - ``make rev-e-feed-points`` (109 VDD and 97 VSS, signoff/slc_rev_e.power.toml equal to revision D's list), its bad case, and sign-off's ir check of slc_rev_e.
