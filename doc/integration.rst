Integration notes for slc
=========================

The slc block is the system cache between the DSP cluster's interconnect and the memory controller. It is a flat hard block on IHP SG13G2 with an L-shaped outline, a square of side S whose north-east quarter is left to the safety island. The outline is frozen at 1,822.08 um wide and 1,821.96 um high, with the notch edge at y = 910.98 um from x = 911.04 um east (see the specification, section RTL freeze and outline). The hand-off views are the GDS, a LEF abstract, Liberty timing models at the slow, typical and fast corners, the netlist, SPEF and the SDC.

The chip connects three interfaces, the interrupt and the test ports to the block, feeds its grid from TopMetal2, and provides two clocks and two resets.

These notes describe release 1.0's ECO'd block. Revision B (release 1.1) is a power revision of the same block that replaces it in place, and the section Revision B at the end lists its figures and every difference that the chip sees. Release 1.2 adds density fill to both blocks and changes nothing else in their layouts (section Density and fill).

After release 1.5 the RTL of the resets and of single-beat locked reads was repaired, and a reset handshake between the two clock domains was added after that. Every level was laid out again with that RTL and signed off in run handshake-2 (runs/handshake-2.rst). The RTL was then changed to hold the qualified data that one clock domain loads from the other through a reset (commit 6b9b643), and every level was laid out again (run qualified-1, runs/qualified-1.rst) and signed off in one run, qualified-2 (runs/qualified-2.rst). The data are now released from that reset with their side's end of the links (commit 32e1669), so that settings written in the first AHB transfers after hresetn reach the core, and every level was laid out again (runs settings-1 and settings-2, runs/settings-1.rst) and signed off in one run, settings-3 (runs/settings-3.rst). The figures in these notes are those of these layouts and their sign-off, run settings-3, unless a figure names another run. A figure that names an earlier run was not measured again on the new layouts. The ECO now ends with a timing repair on the extracted wires (the project plan, section ECO stage). The placement of the frozen design and of revision C buffers every net longer than 600 um before its setup repair (the project plan, section Kit update). Every level keeps the port nets from the repairs until detailed routing, revision B now repairs slew and timing once on its extracted wires as revisions D and E do (the project plan, section Revision B, Layout), and the new steps of revisions D and E are given in their sections.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 30 70

   * - edge
     - ports
   * - west
     - s_axi\_ (AR, AW and W above the lower macros, R and B between them)
   * - south, below the spine only
     - mem\_, clk, rst_n, test_mode, scan_en, scan_in[7:0], scan_out[7:0]
   * - notch, north-facing edge at y = S/2
     - ahb\_, hclk, hresetn, cfg_irq, scan_in[8], scan_out[8]

Signal pins are on Metal3 (west edge) and Metal2 (south and notch edges). The block routes signals on Metal1 to Metal5 and its grid on Metal5 and TopMetal1. TopMetal2 is the chip's, and the chip routes nothing over the block on the lower layers.

Supply
------

The block has one supply net, VDD, and one ground net, VSS, at 1.20 V nominal (1.08 V at the slow corner and 1.32 V at the fast one). Its supply pins are the TopMetal1 straps, which run north-south over the whole height of each arm.

.. list-table:: Supply pins (TopMetal1, 14 um wide)
   :header-rows: 1
   :widths: 12 40 48

   * - net
     - strap centres
     - extent
   * - VDD
     - x = 25.2 + 100.8 k um, k = 0 to 17
     - y = 0 to S for x < S/2 (k = 0 to 8), y = 0 to S/2 east of it
   * - VSS
     - x = 75.6 + 100.8 k um, k = 0 to 17
     - as VDD (k = 0 to 8 full height)

The positions count from the block's origin and hold for the final S, with k running to the last strap that fits inside the outline.

The ECO'd block draws 15.53 mW at typical on the testbench's workload run, decap fill included, which is about 12.9 mA on each net (sign-off, run settings-3). The figures are estimates, because they count no glitches and rest on the typical corner only. The planning estimate from the Liberty was 62 mW.

.. list-table:: Power on the workload at typical (estimate)
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - ECO'd block (settings-3)
     - frozen design (settings-3)
   * - total
     - 15.53 mW
     - 15.32 mW
   * - clock
     - 5.20 mW
     - 5.08 mW
   * - SRAMs
     - 1.02 mW
     - 1.02 mW

The frozen design carries no fill, so its figure has none of the decaps' leakage (about 0.04 mW).

TopMetal2 feed
~~~~~~~~~~~~~~

The chip feeds the block with TopMetal2 straps running east-west at a pitch of 201.6 um for each net, at least 10 um wide, at these positions in the block's coordinates.

.. list-table:: TopMetal2 straps over the block
   :header-rows: 1
   :widths: 12 48 40

   * - net
     - strap centres
     - straps crossing the block
   * - VDD
     - y = 50.4 + 201.6 k um
     - k = 0 to 8 (y = 50.4 to 1,663.2)
   * - VSS
     - y = 151.2 + 201.6 k um
     - k = 0 to 8 (y = 151.2 to 1,764.0)

A feed point is every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net, joined by a TopVia2 array (35 cuts for a 10 um strap). That gives 126 VDD and 117 VSS feed points, about 0.1 mA each on the workload. The ECO left the grid as it was, and the ECO'd layout has the same feed points. The block's sign-off feeds its grid only at these crossings, so a chip that moves or thins its straps must have the block's drop checked again with the new points.

The drop limit of 3% (36 mV at 1.20 V) is shared between the levels because their drops add.

- The chip's grid, from its supply to the feed points, may drop at most 24 mV (2%).
- The block, from the feed points to every cell and macro pin, is held to 12 mV (1%). The sign-off of the ECO'd block measured 1.54 mV (0.13%) on VDD, the worse rail, fed at these points, and 0.87 mV on VSS (run settings-3). The frozen design measured 1.06 mV, also on VDD.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - clock
     - frequency
     - requirement
   * - clk
     - 117 MHz (8.55 ns)
     - three times the receive ADCs' 39 MS/s. Jitter and the chip's share of skew must fit in the block's 0.26 ns setup and 0.05 ns hold uncertainty.
   * - hclk
     - 50 MHz (20 ns)
     - the fabric clock, asynchronous to clk. Jitter must fit in 0.6 ns setup and 0.05 ns hold uncertainty.

The block's own insertion delay is in its Liberty views. Port budgets count from the mean clock arrival at the block's port registers, so the chip times its side against the views as they are. In shift mode both clocks run at 25 MHz (40 ns).

The clock report of the ECO'd layout times the trees with the flow's own extraction. The insertion delay is the mean arrival over all flip-flops of the clock, and the SRAM lead is how far the SRAM clock pins' mean runs ahead of the clk flip-flops' mean. The ECO did not move the clock tree, and the sign-off's frozen check holds it.

.. list-table:: Clock trees
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ECO'd block (settings-3)
     - frozen design (settings-3)
   * - clk insertion delay, slow
     - 1.759 ns
     - 1.710 ns
   * - clk flip-flop skew, slow
     - 0.142 ns
     - 0.137 ns
   * - SRAM lead, slow
     - 0.688 ns
     - 0.672 ns
   * - SRAM lead, fast
     - 0.294 ns
     - 0.291 ns
   * - hclk insertion delay, slow
     - 1.131 ns
     - 1.113 ns

The sign-off, which extracts at maximum RC for the slow corner, gives a clk latency of 1.885 ns at slow for the ECO'd block and 1.831 ns for the frozen design (run settings-3).

Resets
------

- rst_n may be asserted and released at any time, with no relation to clk. The block synchronizes its release.
- hresetn must be asserted asynchronously and released synchronously to hclk by the fabric, within the AHB-Lite input budget (at most 9.0 ns after the rising hclk edge and no sooner than 0 ns). The block uses it without a synchronizer so that it sees the first AHB transfer after release, and it times the release as an AHB input.
- Either reset may be asserted alone. The interface specification, section Resets, gives what the ports show. A reset of one domain reaches the other domain's registers only at the second edge of that domain's clock after it is asserted, so both clocks must run while a reset of the other domain is taken. Neither reset needs a minimum width, because each side holds its reset toward the other until the other side has sampled it, and leaves it only then.
- The AXI master must be reset with the core, because a core reset drops every AXI transfer in flight without a response.
- The memory controller must also be reset with the core. After a core reset the block expects no fill beat and owes no writeback beat for requests sent before it.

AXI4 slave
----------

.. list-table:: Supported AXI4 subset
   :header-rows: 1
   :widths: 34 66

   * - feature
     - support
   * - data and address width
     - 64-bit data, 32-bit address
   * - IDs
     - 4 bits on AR, AW, R and B
   * - bursts
     - INCR of 1 to 16 beats of 8 bytes (AxBURST = 1, AxLEN = 0 to 15, AxSIZE = 3), not crossing a 4 KB boundary
   * - other bursts and sizes
     - answered with SLVERR, in order, without touching the cache (a read returns AxLEN + 1 zero beats, a write takes its W beats)
   * - write strobes
     - any pattern. A partial beat is a read-modify-write.
   * - W before AW
     - allowed
   * - AxLOCK, AxCACHE, AxPROT, AxQOS, AxREGION, user signals
     - no ports. Exclusive access is not supported.
   * - response order
     - B in AW order and normal R in AR order, for every ID. Locked R beats may fall between the beats of another ID's normal read.
   * - locked reads
     - first beat exactly six cycles after the AR handshake when RREADY is high from E0 to E6 and since every older locked read still returning beats was accepted

The interconnect must tolerate ARREADY low for the cycles that the interface specification states, for example N - 1 cycles after a locked read of N beats.

Memory controller
-----------------

The block sends fill and writeback requests on one request channel and expects the controller to keep these rules.

- Requests to one line are served in the order they were sent. A fill that follows a writeback of the same line must return the written data. Requests to different lines may be reordered.
- Each fill request is answered with exactly two beats on mem_fill, beat 0 first, with mem_fill_last on beat 1. Fills return in the order of their requests.
- mem_fill_err is set on a beat that the controller could not read correctly. The block then returns SLVERR for the line and does not allocate it.
- Each writeback request is followed by two beats on mem_wdata, beat 0 first, with mem_wdata_last on beat 1. The block may present the data before or after the request handshake, so the controller must take each of the two without waiting for the other.
- Every channel follows the usual valid/ready rule. A valid, once high, stays high with its payload stable until ready is high at a clock edge. mem_fill_ready is high only while the one outstanding fill is owed, from the cycle after its request is taken until the edge that takes its last beat (*Interface of slc*, memory interface).

AHB-Lite and interrupt
----------------------

The configuration port is an AHB-Lite slave with 8 address bits (256 bytes), word accesses only and no wait states. An unsupported or refused access gets the two-cycle ERROR response, and a WIN_SIZE write with a code above 4 is dropped with OKAY. cfg_irq is a level interrupt, active high, driven by a flip-flop on hclk.

Port timing
-----------

The chip's side of each port must meet these budgets at the slow corner. Delays are against the mean clock arrival at the block's port registers, and the minimum is 0 ns in every case. The block's timing assumes each input driven by an sg13g2_buf_4 and each output loaded with 10 fF. A larger load needs a buffer on the chip's side.

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - ports
     - clock
     - input valid after the edge, at most
     - output path outside the block, at most
   * - s_axi\_
     - clk
     - 4.3 ns
     - 4.3 ns
   * - mem\_
     - clk
     - 3.4 ns
     - 3.4 ns
   * - ahb\_
     - hclk
     - 9.0 ns
     - 9.0 ns
   * - hresetn
     - hclk
     - 9.0 ns
     -
   * - cfg_irq
     - hclk
     -
     - 4.3 ns
   * - every port, shift mode
     - clk or hclk, 40 ns
     - 10 ns
     - 10 ns

Every ready and valid output of the block is a flip-flop output, and no input reaches an output of the same interface without a register. rst_n, test_mode and scan_en are not timed against a clock in functional use.

Scan
----

The block has nine chains. Chains 0 to 7 are on clk, with 673 or 674 flip-flops each, and chain 8 is on hclk with 365. The ECO kept them as they were, and the shift simulation of the ECO'd netlist closed all nine with these lengths (run settings-3). In shift mode the chip drives test_mode = 1 and scan_en = 1, runs both clocks at 25 MHz, and holds rst_n and hresetn released through the shift. With test_mode = 1 both resets follow their ports, so the tester can clear every flip-flop from them with the clocks stopped. Capture keeps test_mode = 1 with scan_en = 0. In functional use test_mode and scan_en are tied to 0.

Density and fill
----------------

Both handed-off blocks carry their own fill, so that the kit's density rules pass over the block's area. The fill changes no cell position, wire or via of release 1.1's layouts: every line of both routed DEFs other than the fill and decap cells equals release 1.1's (``make def-compare``, runs/release-1.2.rst).

- In the rows, the flow places the widest plain fill cells first (sg13g2_fill_8 and sg13g2_fill_4, then _2 and _1). Each four-site fill cell becomes an sg13g2_decap_4, and each eight-site one two of them, where no signal wire on Metal1 comes within 0.3 um. The ECO'd block has 99,410 decap cells and revision B 99,933. At typical they add about 40 uW of leakage (396 pW each in the Liberty, an estimate).
- In the GDS alone, ``scripts/fill_gds.py`` adds Activ fill where no cell stands and Metal1 to Metal5 fill on the kit's filler rules, squares and bars of 1 to 3 um, at least 0.45 um from any metal of the layer, 0.6 um from each other and 2 um inside the outline. Activ and Metal1 to Metal4 fill keep 1 um off the SRAMs, whose layouts draw those layers. Metal5 fill crosses the SRAMs, which draw no Metal5.
- The GDS also carries the L outline on the boundary layer (189/0), so that density is measured over the block's area and not over its bounding box.

The sign-off of settings-3 reads the routed DEFs with their decap cells, so its power and static drop include the decaps' leakage. They are 15.53 mW and 1.54 mV for the ECO'd block and 7.47 mW and 0.79 mV for revision B.

The fill is floating and is neither in the database nor in the SPEF, so no extraction saw its coupling and the sign-off's slack has none of it either. We measure it at slow and at fast with the sign-off extraction repeated and then run again with the metal fill tied to ground, which overstates what floating fill does (runs/fill-coupling-1.rst and runs/fill-coupling-2.rst give the method). On the layouts of settings-3 the worst setup slack at slow falls from +0.392 to +0.166 ns on the ECO'd block (``make eco-fill-coupling``) and from +0.784 to +0.497 ns on revision B (``make rev-b-fill-coupling``), so both keep positive slack. The worst hold slack at fast goes with grounded fill from +0.081 to +0.070 ns on the ECO'd block and from +0.056 to +0.069 ns on revision B. ``make signoff`` does not run these two measurements, and both were run once in settings-3's build after the sign-offs of their blocks.

Revisions C, D and E were measured the same way by ``make signoff`` itself on the layouts and sign-off SPEFs of settings-3. With the metal fill grounded, none of the three keeps setup slack at slow: the worst falls to -0.119 ns on revision C, to -0.152 ns on revision D and to -0.118 ns on revision E. Hold at fast gains 8 and 10 ps on revisions C and D and loses 2 ps on revision E. Grounded fill overstates what floating fill does, so these are upper estimates, and the fill's real effect on the setup slack of revisions C, D and E is not settled. The worst endpoints of each are given in the sections Revision C, Revision D and Revision E for handshake-2's layouts only. Power was not measured with fill.

.. list-table:: Worst slack with the metal fill grounded
   :header-rows: 1
   :widths: 16 17 19 15 15 18

   * - block
     - setup at slow, signed off
     - setup, grounded fill
     - hold at fast, signed off
     - hold, grounded fill
     - runs
   * - ECO'd block
     - +0.392 ns
     - +0.166 ns (226 ps less)
     - +0.081 ns
     - +0.070 ns
     - settings-3
   * - revision B
     - +0.784 ns
     - +0.497 ns (287 ps less)
     - +0.056 ns
     - +0.069 ns
     - settings-3
   * - revision C
     - +0.072 ns
     - -0.119 ns (191 ps less)
     - +0.069 ns
     - +0.077 ns
     - settings-3
   * - revision D
     - +0.107 ns
     - -0.152 ns (258 ps less)
     - +0.057 ns
     - +0.067 ns
     - settings-3
   * - revision E
     - +0.100 ns
     - -0.118 ns (218 ps less)
     - +0.070 ns
     - +0.068 ns
     - settings-3

.. list-table:: Global density over the L outline (kit density deck on release 1.2's layouts, runs/release-1.2.rst, not measured again on those of qualified-2 or settings-3), and the ECO'd block's fill in the GDS of settings-3
   :header-rows: 1
   :widths: 22 16 18 18 14 12

   * - layer
     - release 1.1
     - ECO'd block
     - revision B
     - rule
     - fill in the GDS
   * - Activ
     - 30.4%
     - 38.6%
     - 38.6%
     - 35 to 55%
     - 2.1%
   * - GatPoly
     - 19.4%
     - 23.7%
     - 23.9%
     - at least 15%
     - none
   * - Metal1
     - 28.0%
     - 41.1%
     - 41.1%
     - 35 to 60%
     - 2.7%
   * - Metal2
     - 17.7%
     - 40.2%
     - 40.5%
     - 35 to 60%
     - 22.6%
   * - Metal3
     - 20.7%
     - 40.5%
     - 40.7%
     - 35 to 60%
     - 19.2%
   * - Metal4
     - 20.7%
     - 46.9%
     - 46.6%
     - 35 to 60%
     - 25.9%
   * - Metal5
     - 11.4%
     - 54.6%
     - 54.8%
     - 35 to 60%
     - 42.5%
   * - TopMetal1
     - 27.6%
     - 27.7%
     - 27.7%
     - 25 to 70%
     - none
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 25 to 70%
     - none, the chip's

The release 1.1 column is the deck's figure over the bounding box scaled to the outline (the bounding box is 4/3 of the L). The fill column is the ECO'd block's, as the fill script reports it for the GDS of settings-3. In the 800 um windows of the local rules, measured over their part inside the outline, the ECO'd block holds 37.5% to 39.8% Activ and 30.1% to 63.2% on Metal1 to Metal5, against 25% to 65% and 25% to 75% (``make density-windows``, run settings-3).

Two rules stay open in the density runs of every filled block, the ECO'd block and revisions B to E, and the chip's check must judge them on the chip. The density runs of settings-3 flagged these two and no other rule on the ECO'd block and revisions B to E, and handshake-2's flagged the same two alone on revisions D and E.

- TM2.c, global TopMetal2 density. The block draws no TopMetal2 (section What the block leaves to the chip), so the chip's straps over it and the chip's own TopMetal2 fill must reach 25% over the chip.
- AFil.g2 and MFil.h on the windows that cross the notch. The deck divides the material of such a window by the whole window, the notch included, so the windows whose part inside the outline holds 30% to 63% are flagged (density runs of settings-3 on the ECO'd block and revisions B to E). On the chip the safety island fills the notch, and the rule reads the two blocks together. The fault is the deck's on an L outline, so tb/pending lists both rules with 'tool:', and ``make density-windows`` stands in for them by measuring each window over its part inside the outline. Sign-off 1.6d flags the same windows on revision D's outline too (run handshake-2), whose windows across the notch hold 36.9% to 40.0% Activ and 30.1% to 55.5% on Metal1 to Metal5 over their part inside it (``make rev-d-density-windows``, run settings-3).

What the chip's fill must leave alone:

- Activ, GatPoly and Metal1 to TopMetal1 inside the L outline. The block is filled there, and its cells and pins reach its edge, so chip fill keeps the kit's spacing from the outline on those layers.
- The TopVia2 arrays at the feed points and the TopMetal2 straps that the chip draws over the block. TopMetal2 fill elsewhere over the block is the chip's and is expected.

Hand-off views
--------------

The chip takes the ECO'd block, so ``make handoff`` builds its views from the ECO's final database (build/flow/results/ihp-sg13g2/slc/eco/) and the updated kit that ``make kit`` writes into build/kit/ (the specification, section Kit update). In that kit the technology LEF, the extraction rules and the layer RC settings carry Metal1 to Metal5 capacitance raised by 10%, and the cell LEF and Liberty have lost the six banned cells. The SRAM views are the kit's own and did not change. The SPEF of each corner is extracted with the updated rules, their capacitances scaled by 1.12 for max RC (slow), 1.0 for nominal (typical) and 0.88 for min RC (fast) as the sign-off does, with resistance unchanged. The target writes build/handoff/ and then checks it.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - file
     - contents
     - built from
   * - slc.gds
     - the routed block merged with the layouts of its cells and SRAMs, with its density fill and its outline on the boundary layer
     - the database's GDS and ``scripts/fill_gds.py``
   * - slc.lef
     - the abstract: the bounding box as SIZE, the L outline as a polygon on OVERLAP, 531 signal pins with their antenna figures, VDD and VSS on TopMetal1, and obstructions over the L on Metal1 to TopMetal1
     - the database, by the router
   * - slc.v
     - the routed netlist, without fill, antenna diodes and other physical-only cells
     - the database's netlist
   * - slc_func.sdc, slc_shift.sdc
     - the constraints of each mode as signed off, with the port budgets against a named clock pin
     - the SDC of each mode, the DEF and slc_slow.spef
   * - slc_slow.spef, slc_typ.spef, slc_fast.spef
     - parasitics of every routed net at max, nominal and min RC
     - the database and the updated extraction rules
   * - slc_slow.lib, slc_typ.lib, slc_fast.lib
     - timing models of the cell slc in functional mode (cells at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, SRAMs at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m55C)
     - the database, that corner's SPEF and Liberty, slc_func.sdc
   * - slc_shift_slow.lib, slc_shift_fast.lib
     - timing models of the cell slc in shift mode
     - the same, with slc_shift.sdc

Each corner and mode gets a session of its own, with only that corner's libraries loaded. The make variables below select the database and the kit, and their defaults build the ECO'd views. The frozen design's views can still be built with ``HANDOFF_VARIANT=base HANDOFF_CONFIG=signoff/slc.toml HANDOFF_KIT=$FLOW_HOME/platforms/ihp-sg13g2 HANDOFF_RULES=$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules``. A change of these variables builds every view again.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - variable
     - default
   * - HANDOFF_VARIANT
     - eco, the flow variant whose results folder holds 6_final.odb, .def, .v and .gds (HANDOFF_RESULTS names the folder itself)
   * - HANDOFF_CONFIG
     - signoff/slc_eco.toml, for its lists of unread inputs and constant outputs
   * - HANDOFF_KIT
     - build/kit
   * - HANDOFF_TECH_LEF, HANDOFF_CELL_LEF
     - lef/sg13g2_tech.lef and lef/sg13g2_stdcell.lef in HANDOFF_KIT
   * - HANDOFF_LIB_slow, HANDOFF_LIB_typ, HANDOFF_LIB_fast
     - lib/sg13g2_stdcell_slow_1p08V_125C.lib, \_typ_1p20V_25C.lib and \_fast_1p32V_m40C.lib in HANDOFF_KIT
   * - HANDOFF_RULES
     - rcx_patterns.rules in HANDOFF_KIT

Constraints
~~~~~~~~~~~

The signed-off SDCs take each clock's reference point from the sign-off tool's helper, which picks the port register whose clock arrival lies nearest the mean of all the port registers' arrivals. A chip team has no such helper, so the hand-off SDCs carry its result. flow/handoff_sdc.tcl reads each mode's SDC as sign-off does, in an openroad session with the routed DEF, slc_slow.spef and the slow views, and writes it out again with these changes:

- The source line is gone. Both clocks are propagated, and every port delay reads ``-clock clk -reference_pin $core_pin`` (or hclk and ``$fabric_pin``), where the pin is the helper's choice at slow.
- The flow's branch that leaves scan_en free is gone. scan_en and test_mode are held by case analysis as in sign-off's modes, at 0 in slc_func.sdc and at 1 in slc_shift.sdc, and nothing reads the environment.
- Every other line stays as it was, so each exception keeps the comment that gives its reason. The driving cell and the 10 fF load stay too.

The budgets count from these pins in both modes. The build prints the pins it chose.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - clock
     - ECO'd block (settings-3), in the hand-off SDCs
   * - clk
     - ``u_queue.g_entry[2].stored_data[8]$_DFF_P_/CLK``
   * - hclk
     - ``u_cfg.u_regs.g_window[1].base_q[9]$_DFF_PN0_/CLK``

The frozen design's views were not built from its settings-3 layout, so its pins are not given.

Sign-off reads every corner in a session of its own and picks its register at each corner anew. At fast it picks another register near the mean, so there its budgets count from another clock arrival than those of the hand-off SDC, and every port's slack moves by the difference (see Check below). On the ECO'd block the hand-off SDC's clk pin arrives 3.92 ps earlier at fast than the helper's, which moves the setup slack of every clk input by +3.92 ps. Typical is not compared. The setup budgets bind at slow, where the two agree exactly. In the router the helper measures the arrivals its own way and picks yet another clk register at slow on the same layout, so the generator runs in openroad as sign-off does.

Shift mode
~~~~~~~~~~

The chip stitches its own scan chains through scan_in and scan_out at 25 MHz, so the hand-off has shift-mode models at slow and fast. They are written from slc_shift.sdc without its set_driving_cell line. test_mode, scan_en, rst_n and hresetn are held at 1 there, so these four ports have no arcs. Chains 0 to 7 are timed against clk and chain 8 against hclk. The kit's scan flops check D whatever SCE holds, so the functional inputs keep setup and hold arcs in these models. No shift path uses them, and the chip can leave them out in shift mode.

.. list-table:: Scan ports in the shift models (ECO'd block, run settings-3)
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - fast
     - slow
   * - longest setup on a scan input (ns)
     - -0.128 (scan_in[8])
     - -0.070 (scan_in[0])
   * - longest hold on a scan input (ns)
     - 0.517 (scan_in[7])
     - 1.290 (scan_in[7])
   * - longest clock to scan output (ns)
     - 1.368 (scan_out[7])
     - 3.644 (scan_out[7])

Notes on the views
~~~~~~~~~~~~~~~~~~

- The notch is not obstructed on any layer, since it belongs to the safety island. A placer that reads the OVERLAP polygon can place the island inside the block's bounding box. TopMetal2 carries no obstruction.
- Each pin is cut out of its layer's obstruction with the layer's minimum spacing round it. The notch pins end 0.3 um inside the notch edge, so the cut also runs from each of them to the edge. The TopMetal1 straps are cut out the same way, and the chip's TopVia2 arrays land on them.
- The kit's extraction rules hold one corner, hence the scaling of the slow and fast SPEF. The typical SPEF has the same total wire capacitance as the flow's own extraction of the ECO'd layout (427.07 pF).
- The SPEF names the 40 antenna diodes, which slc.v leaves out. A timer that reads the two warns of their pins and leaves out their 1.1 fF each.
- The models are written from each mode's hand-off SDC without the set_driving_cell line, so that the chip's own drivers are counted once.
- Clock-to-output arcs carry no derate, so the chip's own derates apply to them. Setup and hold arcs include the block's 5% derates. The groups with an sdf_cond hold the early delays and the others the late ones.
- The writer leaves out exceptions given with -to, which here are the bounds between clk and hclk. They cover paths inside the block only, and no arc of the models crosses between the clocks.

Check
~~~~~

The check (scripts/check_handoff.py) reads the database's DEF and the sign-off configuration. It checks these items, and ``make handoff`` fails on any of them.

- Every port of slc.v is a pin of slc.lef and of each model, direction included.
- The LEF's size and OVERLAP polygon match the routed die, the supply pins are on TopMetal1 alone, and the obstructed layers are as above.
- The abstract has the same size, pins (name, direction, layer and every shape) and obstructions on every layer as the frozen design's, which the target builds from the frozen database into build/handoff_work/frozen/.
- Revision D has an outline of its own, and no frozen abstract fits it. Its abstract is held against its routed DEF instead (``HANDOFF_ABSTRACT=layout``, which the rev-d- targets set). Every pin must have the DEF's direction, use, layers and shapes. Each layer from Metal1 up to the supply pins' layer must cover exactly the L less a cut round each pin on it and round the pin's way to the nearest edge, widened by the layer's minimum spacing in the technology LEF. The areas are compared, not the rectangles. ``make handoff`` builds and checks revision D's views in build/rev_d/handoff after those of revisions B and C.
- Every pin port and obstruction shape of the abstract lies inside its SIZE and outside the notch that the OVERLAP polygon leaves, or passes the outline by no more than the clearance that doc/outline_clearance.csv gives the block on that edge and layer (section Outline clearance). A signal pin is held to its layer's pin row (Metal2.pin and so on), a supply pin or an obstruction to the layer's own row. A block without rows in the table fails.
- Each functional model has setup and hold arcs against clk on every s_axi\_ input that the design reads (the six unread address bits are left out), a clk arc on every s_axi\_ output (the two constant response bits are left out), and a setup arc on rst_n. Every clock-to-output arc is shorter at fast than at typical, and at typical than at slow, both late and early. A fast model that carries the slow corner's clock-to-output, as OpenROAD writes it with several corners loaded, fails there.
- Each shift model has setup and hold arcs on every scan input and a clock-to-output arc on every scan output, against the chain's clock, and no arc on rst_n or hresetn. Every scan output is faster at fast than at slow.
- Both SDCs are present and source nothing, every port delay names its clock and a reference pin, scan_en and test_mode are held as in the mode, and every exception has a comment above it and stands in the signed-off SDC.
- Each mode is timed on slc.v and the SPEF at slow and at fast, once with the signed-off SDC and the helper and once with the hand-off SDC in a plain openroad session. Every session gives the design's worst setup and hold slack, the setup and hold slack through every port, and the reference pin of each clock with its early and late clock arrival. The rules for comparing the two sessions are given below.

A port delay counts from the late arrival of its reference pin for ``-max`` and from the early one for ``-min``. When the hand-off SDC's pin arrives later than the helper's, an input loses setup slack by the difference of the late arrivals and gains hold slack by the difference of the early ones, and an output gains setup slack and loses hold slack by the same amounts. Each port's clock and direction are taken from the hand-off SDC. The check applies these rules:

- After that shift, the setup and hold slack of every port must agree within 1 ps at both corners.
- test_mode and scan_en have delays on both clocks, so their slack may move by the shift of either clock.
- The design's worst slack and the slack of the clock ports come from whichever path is worst, which can be a port path of either clock or a path inside the block. They must lie between the smallest and the largest shift, zero included.
- At slow both sessions must count from the same pins, because the hand-off SDC names the helper's choice there.
- A slack table without reference pins, or with a reference line that cannot be read, fails the check.

The check prints the pins and their arrivals for each mode and corner. The figures below come from the check on the views of the ECO'd block and of revision B built from their settings-3 layouts. Both modes give the same pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ECO'd block
     - revision B
   * - clk pin of the hand-off SDC (the helper's at slow)
     - ``u_queue.g_entry[2].stored_data[8]$_DFF_P_/CLK``
     - ``u_queue.g_entry[1].stored_mask[0]$_DFF_P_/CLK``
   * - clk pin of the helper at fast
     - ``u_queue.g_entry[2].stored_strobe[4]$_DFF_P_/CLK``
     - ``u_queue.g_entry[7].stored_line[3]$_DFF_P_/CLK``
   * - clk, hand-off pin against the helper's at fast, early / late (ps)
     - -3.55 / -3.92
     - +9.34 / +10.32
   * - hclk pin of the hand-off SDC (the helper's at slow)
     - ``u_cfg.u_regs.g_window[1].base_q[9]$_DFF_PN0_/CLK``
     - ``u_cfg.u_regs.echo[2]$_DFFE_PN0P_/CLK``
   * - hclk pin of the helper at fast
     - ``u_cfg.u_regs.g_window[0].held_base[14]$_DFF_PP0_/CLK``
     - ``u_cfg.u_regs.size_check$_DFF_PN0_/CLK``
   * - hclk, hand-off pin against the helper's at fast, early / late (ps)
     - +2.26 / +2.50
     - -7.04 / -7.78
   * - largest difference left after the shift at fast, func / shift (ps)
     - 0.002 / 0.004
     - 0.002 / 0.003
   * - largest difference at slow, func / shift (ps)
     - 0 / 0
     - 0 / 0

The differences left are the rounding of the tables, which give times to 1 fs. Without the shift, the setup slacks of the ECO'd block's clk ports differ by 3.92 ps at fast and its hclk ports by 2.50 ps.

``make handoff-bad`` gives the check ten copies of the views with one fault each, and each must fail:

- the LEF without the pin s_axi_arvalid
- the fast model without the pin s_axi_rvalid
- the slow model's arcs under the fast model's corner
- the abstract with s_axi_arvalid moved by 0.42 um
- the shift SDC with the helper sourced again
- the fast shift model without the arcs of scan_in[3]
- the functional SDC with cfg_irq's output budget at 4.5 ns in place of 4.3 ns (timed again)
- the functional SDC with the memory group's input budget at 3.396 ns in place of 3.4 ns (timed again), a 4 ps shift that no reference pin explains
- the signed-off fast functional slack table without its reference lines
- the abstract with the notch pin cfg_irq moved 2 um north, 1.7 um into the notch, where the clearance table allows the Metal2 pins 0.025 um

All ten failed as they must on the settings-3 views of the ECO'd block and of revisions B and C. On the ECO'd block the 4 ps case leaves mem_fill_valid's setup slack at fast 7.9 ps from the signed-off figure, because the reference pins move it by +3.92 ps as well, and the check still finds the 4 ps that they do not explain.

``make rev-d-handoff-bad`` gives revision D's views the same ten, where the moved pin fails against the routed DEF, and three more that the comparison with the DEF must catch:

- the abstract with s_axi_arvalid on Metal2 in place of Metal3
- the abstract with an obstruction over s_axi_arvalid on its layer
- the abstract without its smallest obstruction on Metal2

``make rev-e-handoff-bad`` gives revision E's views the same thirteen. All thirteen failed as they must on the settings-3 views of revisions D and E.

The figures below were read from the ECO'd views of run settings-3 and from the lines that the hand-off check printed on them. Times are for ideal clock and data edges and, for outputs, the 10 fF load of the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - fast
     - typical
     - slow
   * - clk to s_axi_rvalid (ns)
     - 1.089
     - 1.679
     - 2.746
   * - longest setup on an s_axi\_ input (ns)
     - 0.551 (s_axi_araddr[9])
     - 0.927 (s_axi_araddr[9])
     - 1.549 (s_axi_araddr[9])
   * - longest hold on an s_axi\_ input (ns)
     - 0.518 (s_axi_wdata[24])
     - 0.782 (s_axi_wdata[24])
     - 1.289 (s_axi_wstrb[6])
   * - wire capacitance in the SPEF (pF)
     - 375.82
     - 427.07
     - 478.32
   * - worst setup and hold slack of slc.v, the SPEF and slc_func.sdc in the check (ns)
     - +2.678, +0.113
     - not timed
     - +0.358, +0.319

Of 185 outputs with a clk arc, the closest fast arc to its slow one was the late arc of mem_req_addr[4], at 1.003 ns against 2.480 ns. The sign-off's own extraction of the same layout gives 368.0, 418.2 and 468.4 pF of wire capacitance (run settings-3).

The worst slacks of the sessions that wrote the models are in neither the views nor the check's output, so the table leaves them out and gives the check's own timing of the views in their place. The check times slow and fast only. Setup at slow is 34 ps under the sign-off's +0.392 ns. Hold at fast is 32 ps above the sign-off's +0.081 ns. The check reads the hand-off SPEF and not the sign-off's own extraction, and the gap was not traced further.

Chip-level read
~~~~~~~~~~~~~~~

``make handoff`` has the chip's router and timer read each handed-off block's views after that block's check (``make handoff-read``, ``make rev-b-handoff-read``, ``make rev-c-handoff-read`` and ``make rev-d-handoff-read``). Each read writes its logs and summary.txt into read/ under the block's hand-off work folder (build/handoff_work/read for the ECO'd block), and ``make handoff-read-bad`` runs its bad cases. Both tools take the block through a wrapper, the module slc_chip, which scripts/block_wrapper.py writes from the abstract's pin list. It holds the block as its one instance, u_slc, with every pin on a port of the same name.

The router reads the technology LEF, the cell LEF for the rows' site, slc.lef and the wrapper, and then:

- creates a die of the abstract's bounding box widened on each side by that side's clearance, with rows over all of it,
- places u_slc FIXED at the west and south clearances, and the wrapper's ports on the die's edges,
- closes the notch, the part of the bounding box outside the OVERLAP polygon, with a placement blockage and with routing obstructions on every layer that the abstract obstructs (Metal1 to TopMetal1),
- runs check_placement, and then its own check that no pin shape of the placed block reaches into the notch. A shape may end on the notch's edge.

The clearance of a side is the largest clearance_um of any layer on that edge in the outline clearance table (doc/outline_clearance.csv), taken from the rows of the block's level. The level is the flow variant (eco, rev_b, rev_c, rev_d) unless OUTLINE_LEVEL names another. The notch's edges face the blocked notch, so their rows widen nothing. The read fails if the table is missing, if it has no row of the level, or if one of the four outer edges has none.

We block the notch rather than cut it out of the die. The router also takes the L as a die polygon and then cuts the rows, but on the chip the notch lies inside the die and belongs to the safety island, whose placement replaces the blockage. check_placement passed the block in both forms, and in both it passed an abstract with a pin moved into the notch. It does not look at a fixed block's pins, hence the read's own check.

The timer reads one model at a time with the hand-off SDC of its mode: the functional models at slow, typical and fast with slc_func.sdc, and the shift models at slow and fast with slc_shift.sdc. The session also reads the kit's cell Liberty of the same corner, which the SDC's driving cell needs. It then times the worst setup and hold path of each port group: the s_axi\_, mem\_ and ahb\_ inputs and outputs, and the other inputs and outputs (rst_n, hresetn, test_mode, scan_en, scan_in, scan_out and cfg_irq). clk and hclk start no data path, since they clock all the others. The read fails on a session that does not complete, on any warning or error of the timer, which includes every model or SDC line that it cannot read, and on a group without a setup or a hold path.

The hand-off SDCs cannot be read with a model as they stand. They count the port budgets from the clock pin of a register inside the block, which the model does not have. With slc_func.sdc of the ECO'd block the timer stops at line 47 (``Warning 363`` for each of the two pins, then ``Error 130``). The read therefore binds each reference pin to the block's pin of the same clock (u_slc/clk, u_slc/hclk), reads every other line as it stands and logs each binding. A chip that times the block from its models must do the same, or read the SDC with the netlist.

Run read-1
^^^^^^^^^^

Run read-1, on commit 7f4bbe2 with 4 threads, read release 1.4's views of all four blocks, copied from the release build together with the slack tables of their hand-off check. doc/outline_clearance.csv was not yet committed, and the run used a stand-in table of round figures. The reads were repeated on the same views with the measured table (run read-2, ``make handoff-read`` with the release build's views, on the commit that added revision E's level): all four passed, the die of the ECO'd block and revisions B and C is 1,824.76 by 1,826.22 um with the block at (1.34, 2.13) um, and revision D's 1,680.81 by 1,682.58 um at (1.39, 2.13) um. The slacks below are read-1's; the models and SDCs are the same in both runs. Revision E's views read the same way (``make rev-e-handoff-read``, with its bad cases) on its rev-e-2 layout. Each read took about 3 s and each set of bad cases 11 to 15 s. All four reads passed. The reads have not been run on the views of handshake-2, qualified-2 or settings-3, whose clearance tables give revision D 1.34 um on the west edge in place of 1.39 um.

.. list-table:: Router read, run read-1 (stand-in clearances: south and north 2.27 um, east 0.18 um, west 0.21 um)
   :header-rows: 1
   :widths: 16 22 22 18 22

   * - block
     - bounding box (um)
     - die (um)
     - u_slc at (um)
     - notch blockage (um)
   * - ECO'd, B, C
     - 1,822.08 by 1,821.96
     - 1,822.47 by 1,826.50
     - (0.21, 2.27)
     - (911.25, 913.25) to (1,822.29, 1,824.23)
   * - revision D
     - 1,678.08 by 1,678.32
     - 1,678.47 by 1,682.86
     - (0.21, 2.27)
     - (839.25, 841.43) to (1,678.29, 1,680.59)

check_placement found no violation on any block. The own check found all 621 pin shapes of the 533 pins clear of the notch (615 on revision D).

.. list-table:: Warnings of the tools in run read-1
   :header-rows: 1
   :widths: 14 18 48 20

   * - tool
     - message
     - text
     - count
   * - router
     - ORD-2011
     - LEF master slc has no liberty cell
     - once a block, 4 in all
   * - timer
     - none
     -
     - 0 in 20 sessions

ORD-2011 is expected, since the router session reads no Liberty and times nothing.

The table gives the worst slack of each group as the timer reports it, with the budgets counted from the block's clock pins, as setup / hold in ns. Every group had a setup and a hold path in every session.

.. csv-table:: Worst slack by port group, setup / hold (ns), budgets from the block's clock pins, run read-1
   :header: block, group, "func, slow", "func, typical", "func, fast", "shift, slow", "shift, fast"
   :widths: 12 16 14 14 14 15 15

   ECO'd, s_axi\_ inputs, +2.646 / -1.118, +3.195 / -0.715, +3.513 / -0.502, +27.456 / -1.118, +28.323 / -0.502
   ECO'd, s_axi\_ outputs, -0.380 / +2.100, +1.393 / +1.273, +2.369 / +0.815, +24.430 / +2.100, +27.179 / +0.815
   ECO'd, mem\_ inputs, +3.304 / -0.867, +3.962 / -0.574, +4.345 / -0.406, +27.214 / -0.867, +28.255 / -0.406
   ECO'd, mem\_ outputs, +0.326 / +2.526, +2.120 / +1.521, +3.130 / +0.966, +24.236 / +2.526, +27.040 / +0.966
   ECO'd, ahb\_ inputs, +7.227 / -0.466, +8.543 / -0.318, +9.258 / -0.234, +25.627 / -0.466, +27.658 / -0.234
   ECO'd, ahb\_ outputs, +5.137 / +1.401, +7.274 / +0.845, +8.461 / +0.530, +23.538 / +1.401, +26.861 / +0.530
   ECO'd, other inputs, +4.016 / -1.154, +4.066 / -0.739, +4.098 / -0.510, +28.826 / -1.154, +28.879 / -0.510
   ECO'd, other outputs, +0.668 / +1.382, +1.989 / +0.827, +2.730 / +0.521, +25.478 / +1.382, +27.540 / +0.521
   B, s_axi\_ inputs, +2.619 / -1.319, +3.178 / -0.828, +3.490 / -0.567, +27.430 / -1.319, +28.300 / -0.567
   B, s_axi\_ outputs, +0.155 / +2.124, +1.677 / +1.297, +2.527 / +0.831, +24.965 / +2.124, +27.337 / +0.831
   B, mem\_ inputs, +3.322 / -1.047, +4.015 / -0.678, +4.362 / -0.472, +27.232 / -1.047, +28.272 / -0.472
   B, mem\_ outputs, +0.630 / +2.391, +2.301 / +1.452, +3.229 / +0.928, +24.540 / +2.391, +27.139 / +0.928
   B, ahb\_ inputs, +7.649 / -0.219, +8.799 / -0.203, +9.457 / -0.189, +26.048 / -0.219, +27.857 / -0.189
   B, ahb\_ outputs, +4.673 / +1.956, +7.045 / +1.146, +8.332 / +0.719, +23.073 / +1.956, +26.732 / +0.719
   B, other inputs, +4.145 / -1.323, +4.148 / -0.836, +4.146 / -0.574, +28.371 / -1.323, +28.727 / -0.574
   B, other outputs, +0.447 / +1.874, +1.854 / +1.101, +2.640 / +0.693, +25.257 / +1.874, +27.450 / +0.693
   C, s_axi\_ inputs, +2.291 / -1.284, +2.772 / -0.810, +3.033 / -0.557, +27.636 / -1.284, +28.378 / -0.557
   C, s_axi\_ outputs, -0.487 / +2.106, +1.053 / +1.276, +1.926 / +0.818, +24.858 / +2.106, +27.271 / +0.818
   C, mem\_ inputs, +3.006 / -0.847, +3.529 / -0.566, +3.806 / -0.406, +27.572 / -0.847, +28.371 / -0.406
   C, mem\_ outputs, +0.023 / +2.356, +1.659 / +1.424, +2.581 / +0.909, +24.588 / +2.356, +27.146 / +0.909
   C, ahb\_ inputs, +7.270 / -0.247, +8.587 / -0.217, +9.323 / -0.193, +25.670 / -0.247, +27.723 / -0.193
   C, ahb\_ outputs, +4.574 / +1.730, +6.970 / +1.023, +8.254 / +0.644, +22.975 / +1.730, +26.654 / +0.644
   C, other inputs, +3.009 / -1.161, +3.018 / -0.750, +3.038 / -0.529, +28.440 / -1.161, +28.750 / -0.529
   C, other outputs, -0.434 / +1.894, +0.882 / +1.111, +1.616 / +0.694, +25.481 / +1.893, +27.531 / +0.694
   D, s_axi\_ inputs, +2.734 / -1.580, +3.259 / -0.987, +3.505 / -0.639, +27.544 / -1.580, +28.315 / -0.639
   D, s_axi\_ outputs, -0.669 / +2.512, +1.186 / +1.506, +2.251 / +0.936, +24.141 / +2.512, +27.061 / +0.936
   D, mem\_ inputs, +3.223 / -1.352, +3.938 / -0.873, +4.290 / -0.578, +27.133 / -1.352, +28.200 / -0.578
   D, mem\_ outputs, -0.551 / +2.735, +1.566 / +1.653, +2.798 / +1.035, +23.359 / +2.735, +26.708 / +1.035
   D, ahb\_ inputs, +8.196 / -0.441, +9.084 / -0.304, +9.600 / -0.227, +26.596 / -0.441, +28.000 / -0.227
   D, ahb\_ outputs, +6.236 / +1.315, +7.899 / +0.792, +8.806 / +0.498, +24.636 / +1.315, +27.206 / +0.497
   D, other inputs, +4.725 / -1.509, +4.465 / -0.945, +4.294 / -0.620, +28.918 / -1.509, +28.867 / -0.620
   D, other outputs, +0.542 / +1.320, +1.899 / +0.794, +2.678 / +0.499, +25.352 / +1.320, +27.488 / +0.499

The negative figures are no fault of the views. Counted from the block's clock pin, an input budget starts one clock insertion delay earlier than the signed-off budget, which counts from the reference register, and an output budget one insertion delay later. Inputs therefore lose hold slack and outputs setup slack by the reference register's arrival, 1.58 ns early and 1.74 ns late at slow on the ECO'd block and 1.97 and 2.17 ns on revision D. The summary shifts each slack by the difference between the reference pin's arrival in the hand-off check's timing of the netlist and the arrival at the block's pin in the read. Shifted, every group is positive and agrees with the hand-off check's slack of the same port on the netlist and SPEF.

.. list-table:: Worst slack counted from the reference pins, run read-1 (ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - block
     - func, slow, setup / hold
     - func, fast, setup / hold
     - clk reference pin at slow, early / late
     - largest difference from the hand-off check
   * - ECO'd
     - +0.932 / +0.342
     - +2.797 / +0.097
     - 1.578 / 1.744
     - 20.1 ps
   * - revision B
     - +0.869 / +0.261
     - +2.774 / +0.074
     - 1.623 / 1.794
     - 4.2 ps
   * - revision C
     - +0.583 / +0.261
     - +2.317 / +0.077
     - 1.572 / 1.738
     - 23.0 ps
   * - revision D
     - +0.653 / +0.303
     - +2.705 / +0.084
     - 1.968 / 2.175
     - 16.1 ps

The differences come from the models' tables against the netlist's own timing with its SPEF. The hand-off check has no typical table, so the typical figures are not shifted. A chip that clocks the block's pin at the same time as its own registers meets none of the negative figures, and must balance its clock to the block's insertion delay as the section Clocks describes.

``make handoff-read-bad`` gives each read four bad copies, and each failed on all four blocks in run read-1:

- the abstract with ahb_hsel moved 1 um into the notch. check_placement found no violation, and the own check failed (``FLW-0939`` on ahb_hsel, then ``FLW-0945``).
- the slow functional model without the timing arcs of every mem\_ pin. The mem\_ input and output groups had no path at func, slow.
- no clearance table (``FLW-0934``)
- the clearance table without the rows of the block's level (``FLW-0936``)

The router read places nothing but the block, so no chip wire was routed to its pins and no chip cell was placed beside it. The die rests on the stand-in clearances. ``make handoff`` as a whole was not run, because the views came from the release build and were not built again, so no check and read ran in sequence.

Outline clearance
-----------------

Every level's core equals its die, so the cells of the edge rows, the grid's edge rails with their via stacks and the TopMetal1 straps that end on an edge draw shapes on the outline and past it. The block's DRC sees the block alone and passes with them, so the chip's placement must keep a gap between the block's outline and its neighbours'. We give that gap by layer and edge for a neighbour whose own shapes stay inside its outline by the margins below, each half the widest spacing that the kit's rules ask of another shape on the layer.

.. list-table:: Margins from the kit's SG13G2 Layout Rules, Rev. 0.4
   :header-rows: 1
   :widths: 26 14 30 30

   * - layer
     - margin (um)
     - rule
     - section
   * - NWell
     - 1.1
     - NBL.d 2.2 um, above NW.b1 1.8 um
     - 5.3 nBuLay, 5.1 NWell
   * - Activ, Cont
     - 0.55
     - AFil.c 1.1 um
     - 5.6 Activ:filler
   * - GatPoly, pSD
     - 0.55
     - GFil.d 1.1 um
     - 5.9 GatPoly:filler
   * - Metal1
     - 0.3
     - M1.f 0.6 um
     - 5.16 Metal1
   * - Metal2 to Metal5
     - 0.3
     - Mn.f 0.6 um
     - 5.17 Metal(n=2-5)
   * - Via1 to Via4, TopVia1
     - 0.3
     - their metal's, since V1.b1 and Vn.b1 (0.29 um) and TV1.b (0.42 um) ask for less
     - 5.19 Via1, 5.20 Via(n=2-4), 5.21 TopVia1
   * - TopMetal1
     - 1.5
     - TM1Fil.c 3.0 um
     - 5.23 TopMetal1:filler

M1.f and Mn.f hold only between lines wider than 10 um with a parallel run of more than 10 um, and the plain spacings M1.b (0.18 um) and Mn.b (0.21 um) ask for less, so the metal margins are on the safe side. pSD is the only implant that the layouts draw. A drawn layer without a margin, such as nSD or nBuLay, stops the script until it is given one.

For each layer and edge the table gives:

- reach_um, the furthest that a shape passes the edge, 0 where none does
- inside_um, the smallest distance from the edge to a shape inside the outline, 0 for a shape that touches or crosses it
- clearance_um, the gap between the block's outline and the neighbour's that the chip keeps on that edge for that layer: reach + margin where a shape passes the outline, and max(0, margin - inside) otherwise

``make outline-clearance-table`` runs scripts/outline_clearance.py on each level of CLEARANCE_LEVELS and writes doc/outline_clearance.csv. The script reads the level's final GDS, the filled one for the handed-off blocks, and the die polygon of its routed DEF, and finds the six edges from the polygon: south, east, notch_north (the notch's north-facing edge), notch_east (its east-facing edge), north and west. A layer counts its drawn and fill datatypes. Text, the pin and resistor markers over drawn metal, the boundary layer (189) and the markers of the digital area, the SRAMs and the diodes are left out. A shape in the notch counts for the notch edge that it lies nearer to, and a shape past a convex corner for both edges of the corner. The signal pins, that is the DEF's PINS rectangles and the drawn shapes on their layer that overlap them, have rows of their own on the edge they lie on (Metal2.pin, Metal3.pin and Metal4.pin).

The figures are those of the six levels' settings-3 layouts, which give the same binding clearance on every edge as those of qualified-2. The frozen design's rows are in the table as well, although it is not handed off. The committed table is checked against a fresh run in every ``make signoff`` (``make outline-clearance-check``). On each edge the chip keeps the largest clearance of any layer:

.. list-table:: Clearance that the chip keeps from the block's outline (um, binding layer), run settings-3
   :header-rows: 1
   :widths: 19 29 29 23

   * - edge
     - ECO'd block, revisions B and C
     - revision D
     - revision E
   * - south
     - 2.13 (TopMetal1)
     - 2.13 (TopMetal1)
     - 0.30 (Metal2 and Metal4 pins)
   * - east
     - 1.34 (NWell)
     - 1.34 (NWell)
     - 0
   * - notch_north
     - 1.34 (NWell)
     - 0.62 (pSD)
     - 0
   * - notch_east
     - 1.34 (NWell)
     - 1.34 (NWell)
     - 0
   * - north
     - 2.13 (TopMetal1)
     - 2.13 (TopMetal1)
     - 0
   * - west
     - 1.34 (NWell)
     - 1.34 (NWell)
     - 0.30 (Metal3 pins)

- On the north and south edges the TopMetal1 of the grid's straps and their via stacks passes the outline by up to 0.63 um, which binds at 2.13 um. The same stacks take Metal1 to Metal5 and their vias 0.095 to 0.31 um past these edges.
- On the other edges the NWell of the cells in the edge rows passes the outline by 0.24 um. No NWell passes revision D's notch_north edge, where pSD, 0.07 um past, binds.
- pSD passes every edge but notch_north by 0.07 to 0.24 um, and on revision D every edge but south. Activ and Cont pass the north and south edges by 0.15 and 0.08 um, and on revision D the north edge alone.
- The signal pins touch the outer edges, which gives 0.3 um on their layer. In the notch they end 0.3 um inside the notch line, and the drawn wires on them end 0.275 um inside, which gives 0.025 um.
- Revision E keeps every layer at least its margin inside every edge, so it needs no clearance beyond the neighbour's own margin; only its signal pins on the outer edges touch the outline, which gives 0.3 um on their layer there, as for the other blocks. Its notch pins end 0.3 um inside the notch line, at the metal margin, which gives 0 um.

The hand-off check holds every abstract to these rows (section Check). The only abstract shapes outside the L are TopMetal1 supply pin shapes, up to 0.63 um past the north and south edges, four in the ECO'd block's abstract and three in revision D's.

A level that is drawn to keep every shape inside its outline by the margins is checked with ``make outline-clearance-require`` through its prefix. It fails unless no shape passes the outline and every shape but the signal pins stays at least its layer's margin inside. Revision D's layout of release 1.4 failed it on 59 of its 100 layer edges (run rev-e-1), which is expected, since it was not drawn to keep the margins. Revision E, drawn to keep them, passes it on all 100 (``make rev-e-outline-clearance-require``, in its checks of every ``make signoff``), and its bad cases (``make rev-e-outline-clearance-bad``) fail as they must on its filled GDS. ``make outline-clearance-bad`` adds one Metal1 shape 0.1 um past the west edge and one TopMetal1 shape 1.0 um inside the notch_east edge to the GDS of CLEARANCE_GOOD_GDS, and each copy must fail on its layer and edge with a line that the good GDS does not give. ``make outline-clearance-clean`` writes a GDS in the level's outline with one square a layer exactly its margin inside each edge and the signal pins, which passes, and runs the same two cases on it. Both cases failed as they must on that layout's filled GDS, where the TopMetal1 case turns the notch_east edge from a pass into a fail, and on the clean GDS in revision D's outline and in the ECO'd block's, which passed. ``make signoff`` runs neither on revision D, so neither was repeated on the layouts of handshake-2, qualified-2 or settings-3.

What the block leaves to the chip
---------------------------------

The block's sign-off covers its own layout with the main DRC deck (590 rules, no violation, run settings-3). These items are left to the chip's checks.

- Density. The kit's density rules pass over the block, apart from TopMetal2 and the windows that cross the notch (section Density and fill), which the chip's density check must judge.
- The kit's extra DRC rules. The block's sign-off leaves them out, as it does for a block of over 10,000 cells. They were run on each handed-off block (runs/extra-rules-1.rst). Release 1.1's GDS broke none of them. The filled GDS broke the filler spacing rules (AFil.b, MnFil.b) and, while decaps left row gaps, pSD.b and pSD.k, and the fill was fixed for each. The run before the fix of the fill's corner spacing left only filler pairs 0.36 to 0.38 um apart corner to corner. On the final GDS of both blocks the extra rules found nothing. The SRAM macros were checked as black boxes. The extra rules have not been run on the layouts of handshake-2, qualified-2 or settings-3.
- Outline clearance. Shapes of the edge rows and of the grid pass the outline by up to 0.63 um, so the chip keeps the gaps of section Outline clearance between the block's outline and its neighbours'.
- TopMetal2. The layer is the chip's. The block has no shape on TopMetal2 or TopVia2 and no obstruction on TopMetal2 in its LEF. Its grid is fed only from the chip's TopMetal2 straps through TopVia2 arrays at the crossings listed under TopMetal2 feed, and the chip draws both.
- IR drop. The chip's grid must keep its drop to the feed points within its 24 mV share. The block's 1.54 mV (run settings-3) was measured with ideal supplies at the 126 VDD and 117 VSS feed points, so it holds only with the chip's straps at the listed positions.
- Equivalence. The routed netlist's equivalence with the RTL rests partly on simulation. Of the 19,325 compare points of each level, the sign-off's proof left 742 of the frozen design and 742 of the ECO'd block to 20,000 random cycles, which passed (run settings-3). In both they are 32 data inputs of the SEC-DED check SRAMs, 4 of the tag SRAMs and registers of the R buffer, the miss unit, the tag pipeline and the arbiter. Revision B leaves 186, revision C 206, revision D 21 and revision E 45, in each of them data inputs of the SEC-DED check SRAMs (12 in revisions B and C, 16 in revisions D and E) and registers of the miss unit, with registers of the R buffer in revisions B, C and E and of the tag pipeline and the arbiter in revisions B and C. The project's proofs (``make rev-b-equivalence-routed``, ``make rev-c-equivalence-routed``, ``make rev-d-equivalence-routed`` and ``make rev-e-equivalence-routed``) prove the routed netlists of revisions B to E equal to their RTL in full, with scan_en held at 0. The chip's own equivalence run, if it has one, will meet the same points.
- Timing across levels. The block is flat and holds no hardened block of its own, so its sign-off has no timing across a hierarchy to check. The chip times the block through its hand-off views and the budgets of Port timing.

Revision B
----------

Revision B gates the clocks of the register groups that hold their value on most cycles, 34 new clock gates over 1,383 flip-flops, and is built on the updated kit from synthesis on. Its function, cycle counts, ports and test structure are release 1.0's. The figures below are those of run settings-3, revision B against the ECO'd block of the same run, except the power by part, which is handshake-2's. Release 1.1 handed off the earlier layout of run rev-b-2 (runs/release-1.1.rst). Its hand-off views are in build/rev_b/handoff, made and checked by ``make handoff`` as release 1.0's are. Power figures are estimates at the typical corner on the testbench's workload, without glitches.

.. list-table:: Power by part (mW), run handshake-2
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - ECO'd block
     - revision B
   * - flip-flops, clk, ungated
     - 7.75 (1,709)
     - 1.60 (329)
   * - flip-flops, clk, gated
     - 0.34 (3,680)
     - 0.79 (5,060)
   * - flip-flops, hclk
     - 0.28
     - 0.28
   * - clock gates
     - 0.09 (54)
     - 0.16 (88)
   * - clock-tree buffers and inverters
     - 5.35
     - 3.47
   * - SRAMs
     - 1.02
     - 1.02
   * - other logic
     - 0.91
     - 0.79
   * - fill, decap and antenna cells
     - 0.04
     - 0.04
   * - total
     - 15.78
     - 8.15

.. list-table:: Supply, clocks and timing
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - ECO'd block
     - revision B
   * - IR drop, worst rail, at the 126 VDD and 117 VSS feed points
     - 1.54 mV (VDD)
     - 0.79 mV (VDD)
   * - clk insertion delay, slow (own clock report)
     - 1.759 ns
     - 1.568 ns
   * - clk insertion delay, fast (own clock report)
     - 0.766 ns
     - 0.690 ns
   * - clk flip-flop skew, slow
     - 0.142 ns
     - 0.164 ns
   * - SRAM lead, slow
     - 0.688 ns
     - 0.662 ns
   * - hclk insertion delay, slow
     - 1.131 ns
     - 0.948 ns
   * - clk latency, slow, sign-off
     - 1.885 ns
     - 1.680 ns
   * - setup slack, func, slow / fast
     - +0.392 / +2.651 ns
     - +0.784 / +2.771 ns
   * - hold slack, func, slow / fast
     - +0.308 / +0.081 ns
     - +0.280 / +0.056 ns
   * - setup slack, shift, slow / fast
     - +3.751 / +6.584 ns
     - +3.553 / +6.562 ns

What the chip must change to take revision B in place of release 1.0's block:

- Nothing at the boundary. The outline, the ports, their pins, layers and order, the macros, the grid with its TopMetal1 straps and the TopMetal2 feed points are release 1.0's. Sign-off's frozen check holds ports, pins, pin order and outline against the ECO'd layout, the hand-off check holds the abstract against release 1.0's, and the project's own checks hold the macros and the feed points.
- The port budgets and the exceptions of both SDCs are unchanged, but the hand-off SDCs name other reference pins: clk budgets count from u_queue.g_entry[1].stored_mask[0]$_DFF_P_/CLK (ECO'd block: u_queue.g_entry[2].stored_data[8]$_DFF_P_/CLK) and hclk budgets from u_cfg.u_regs.echo[2]$_DFFE_PN0P_/CLK (ECO'd block: u_cfg.u_regs.g_window[1].base_q[9]$_DFF_PN0_/CLK). The chip reads the new SDCs with the new netlist.
- The timing views, netlist, SPEF and GDS are new. The clk insertion delay is 191 ps shorter at slow (205 ps in sign-off's latency) and 76 ps shorter at fast, which a chip that balances its clock to the block's pin must take from the new Liberty models. The hclk insertion delay is 183 ps shorter at slow.
- The block draws half the power, so the chip's grid and its share of the IR budget have more room. Nothing there must change.
- Scan is unchanged: nine chains (eight clk, one hclk) of the same lengths through the same ports, and every new clock gate takes scan_en on its test enable, so shift and capture clock every flip-flop as before.
- The sign-off's own comparison of revision B's routed netlist with its RTL leaves 186 of 19,325 compare points to 20,000 random cycles: 12 data inputs of the SEC-DED check SRAMs and 174 registers, most of them in the R buffer and the miss unit. The project's equivalence proof (``make rev-b-equivalence-routed``) proves the same routed netlist equal to revision B's RTL in full, with scan_en held at 0.

Revision C
----------

Revision C is the 135 MHz speed grade of revision B, for a front end whose ADCs sample at 45 MS/s. Its function, cycle counts, ports, pins, macros, grid and scan chains are revision B's, and only the core clock and the budgets that follow it change. The figures below are those of run settings-3, sign-off's own where no other source is named. Power figures are estimates at the typical corner on the testbench's workload, without glitches. Its hand-off views are built into build/rev_c/handoff by ``make handoff``, as revision B's are. Revision C gives SIGNOFF PASS at its level (30 checks) and meets the project's own clock bounds. Release 1.3 handed off the earlier layout of run rev-c-5, which the release run from a clean checkout of commit a37535d repeated (runs/release-1.3.rst).

.. list-table:: What the chip's interconnect and memory controller must meet at 135 MHz
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - revision B
     - revision C
   * - s\_axi\_ inputs and outputs (external delay, max)
     - clk, 7.407 ns
     - 4.3 ns
     - 3.73 ns
   * - mem\_ inputs and outputs (external delay, max)
     - clk, 7.407 ns
     - 3.4 ns
     - 2.95 ns
   * - ahb\_ inputs and outputs
     - hclk, 20 ns
     - 9.0 ns
     - 9.0 ns
   * - test_mode, scan_en, scan chains, cfg_irq
     - clk or hclk
     - 4.3 ns
     - 4.3 ns
   * - crossings and rst_n (set_max_delay)
     -
     - 8.55 ns
     - 7.407 ns

The budgets count from the mean arrival of the block's clk flip-flops as before. The interconnect and the memory controller therefore have at most 3.73 and 2.95 ns of the 7.407 ns cycle for their own paths to and from the block's pins. The shift mode is unchanged at 40 ns.

.. list-table:: Supply, clocks and timing
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - revision B (settings-3)
     - revision C (settings-3)
   * - power on the workload, typical
     - 7.47 mW at 117 MHz
     - 8.83 mW at 135 MHz
   * - current per rail, typical (power / 1.2 V)
     - 6.2 mA
     - 7.4 mA
   * - IR drop, worst rail, at the 126 VDD and 117 VSS feed points
     - 0.79 mV
     - 0.83 mV
   * - clk insertion delay, slow / fast (own clock report)
     - 1.568 / 0.690 ns
     - 1.753 / 0.767 ns
   * - clk flip-flop skew, slow / fast
     - 0.164 / 0.067 ns
     - 0.128 / 0.067 ns
   * - SRAM lead, slow
     - 0.662 ns
     - 0.680 ns
   * - setup slack, func, slow
     - +0.784 ns
     - +0.072 ns (-0.119 ns with grounded fill)
   * - hold slack, fast
     - +0.056 ns
     - +0.069 ns (+0.077 ns with grounded fill)

What the chip must change to take revision C in place of revision B:

- The clock. clk runs at 7.407 ns, and the chip's interconnect and memory controller must meet the budgets of the first table. The fabric clock and the shift clock are unchanged.
- Nothing at the boundary. Sign-off's frozen check holds ports, pins, pin order and outline against revision B's routed DEF, the project's own check holds the macros against revision B's, and the feed points and the grid are revision B's.
- The timing views, netlist, SPEF, SDCs and GDS are new. The hand-off SDCs count clk budgets from u_queue.g_entry[5].stored_line[5]$_DFF_P_/CLK and hclk budgets from u_cfg.u_regs.g_window[1].base_q[12]$_DFF_PN0_/CLK. The clk insertion delay is 185 ps longer at slow than revision B's, which a chip that balances its clock to the block's pin must take from the new Liberty models.
- Power rises from 7.47 to 8.83 mW with the clock, and the static drop stays under 0.1% of the supply on each rail, so the grid needs no change.
- The GDS fill's coupling is in no extraction, so we measure it at slow and at fast (``make rev-c-fill-coupling``). The figures in this item are of handshake-2's layout and sign-off SPEFs, and those of settings-3's layout are in section Density and fill. The sign-off extraction is run again and must reproduce the sign-off SPEF, then the design is extracted once more with the metal fill tied to ground, and both are timed as sign-off times them. The worst setup slack falls from +0.020 to -0.285 ns (305 ps), and the wire capacitance rises by 43 pF (10%). The loss falls mostly on the paths from D2's read register u_bank.u_data2.read_data[28] into the R data register. The 20 worst endpoints lose 73 to 305 ps, and two of them go negative, u_rbuf.s_axi_rdata[52]$_DFF_P_/D to -0.285 ns and u_rbuf.s_axi_rdata[10]$_DFF_P_/D to -0.054 ns. Grounded fill overstates what floating fill does, so this is an upper estimate of the real effect. A geometric bound from the kit's process figures alone (fill on every side at its spacing, no shielding) adds 137 pF and gives -0.952 ns, which is too loose to settle anything. At fast the worst hold slack rises with grounded fill from +0.049 to +0.058 ns (9.2 ps), as it does on revision E, while revision D's falls by 5.2 ps. Power was not measured with fill.

Revision D
----------

Revision D is revision B laid out again for the radar processor's cost-down derivative, which gives the cache an L outline with 15% less area. Its function, RTL, cycle counts, clocks, modes, macros, port list and the order of the pins along each edge are revision B's. The outline, pin positions, macro positions, grid, feed points, clock tree and scan stitching are new, so the chip must plan the block from revision D's own views. The figures below are those of run settings-3, sign-off's own where no other source is named. Its layout now sizes the clock tree down after it is built, letting the latest macro lead reach 0.80 ns and the clk flops' spread widen by 0.02 ns beyond the builder's, or to 0.18 ns where the builder's is tighter, runs revision C's skew ECO on the routed design, repairs timing once more on the extracted wires and keeps the port nets from the repairs until detailed routing (the project plan, section Revision D, Layout settings and checks). Power figures are estimates at the typical corner on the testbench's workload, without glitches. ``make handoff`` builds its views into build/rev_d/handoff and checks them, with the abstract held against revision D's own routed DEF. Release 1.4 handed off the earlier layout of run rev-d-2, which the release run from a clean checkout of commit 8cfc370 repeated (runs/release-1.4.rst).

Outline and pins
~~~~~~~~~~~~~~~~

Die and core are the L polygon (0, 0), (1,678.08, 0), (1,678.08, 839.16), (839.04, 839.16), (839.04, 1,678.32), (0, 1,678.32) um, a bounding box of 2,816,355 um2. The notch edge faces north at y = 839.16 um from x = 839.04 um east, and the north-west arm's east edge lies at x = 839.04 um.

.. list-table:: Pin positions of revision D (pin centres along the edge, um)
   :header-rows: 1
   :widths: 24 30 8 20 18

   * - edge
     - ports, in revision B's order
     - pins
     - span
     - layer and pitch
   * - west, x = 0
     - s_axi_r\*, s_axi_b\*
     - 81
     - y = 257.04 to 324.24
     - Metal3, 0.84 um
   * - west, x = 0
     - s_axi_ar\*, s_axi_aw\*, s_axi_w\*
     - 177
     - y = 591.36 to 739.20
     - Metal3, 0.84 um
   * - south, y = 0
     - mem\_ fill, clk, rst_n, test_mode, scan_en, scan_in[7:0], scan_out[7:0], mem\_ requests and writeback
     - 186
     - x = 793.44 to 887.04
     - Metal2 and Metal4 in turn, 0.48 um
   * - notch, y = 839.16
     - ahb\_, hclk, hresetn, scan_in[8], scan_out[8], cfg_irq, ahb\_ responses
     - 87
     - x = 1,171.20 to 1,345.92
     - Metal2, 1.92 um

The south pins alternate between Metal2 and Metal4, so the chip's wires reach every second pin on each layer at 0.96 um. They skip 1.2 um on each side of the TopMetal1 straps at x = 831.6 and 882.0 um. The notch pins end 0.3 um inside the core as in revision B. The macros stand as the specification's section Revision D places them, with D0 and D1 on the south edge on each side of the south pins, and they block Metal1 to Metal4 up to their edges, so the chip routes nothing over the block below TopMetal2.

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The block's supply pins are its TopMetal1 straps, 14 um wide: VDD centred at x = 25.2 + 100.8 k um and VSS at x = 75.6 + 100.8 k um. In the south part, up to y = 839.16 um, that is 17 VDD straps (to x = 1,638.0 um) and 16 VSS straps (to x = 1,587.6 um). Through the north-west arm run the straps west of x = 781.2 um, 8 VDD and 8 VSS, and over D3's east end a VDD piece at x = 801.6 to 815.6 um and a VSS piece at 817.5 to 831.5 um from y = 1,470 um to the top. The VDD strap at 831.6 um stops at the notch edge.

The chip's TopMetal2 straps keep their pitch of 201.6 um for each net and their positions in the block's coordinates: VDD at y = 50.4 + 201.6 k um (9 straps, to 1,663.2 um) and VSS at y = 151.2 + 201.6 k um (8 straps, to 1,562.4 um). Their crossings with the TopMetal1 straps of the same net are 109 VDD and 97 VSS feed points, listed in signoff/slc_rev_d.power.toml, which ``make rev-d-feed-points`` writes from the routed DEF and compares.

.. list-table:: Supply, clocks and timing of revision D
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - revision B (settings-3)
     - revision D (settings-3)
   * - power on the workload, typical
     - 7.47 mW
     - 7.35 mW (goal 7.5 mW)
   * - current per rail, typical (power / 1.2 V)
     - 6.2 mA
     - 6.1 mA
   * - IR drop, worst rail, at the block's feed points
     - 0.79 mV
     - 0.97 mV (0.08%, limit 1%)
   * - clk insertion delay, slow / fast (own clock report)
     - 1.568 / 0.690 ns
     - 1.782 / 0.769 ns
   * - clk flip-flop skew, slow / fast
     - 0.164 / 0.067 ns
     - 0.176 / 0.102 ns
   * - SRAM lead, slow
     - 0.662 ns
     - 0.733 ns
   * - setup slack, func, slow
     - +0.784 ns (+0.497 ns with grounded fill)
     - +0.107 ns (-0.152 ns with grounded fill)
   * - hold slack, fast
     - +0.056 ns (+0.069 ns with grounded fill)
     - +0.057 ns (+0.067 ns with grounded fill)
   * - setup slack, shift, slow
     - +3.553 ns
     - +3.701 ns

The drop is the block's share alone, since sign-off feeds the grid with ideal supplies at the feed points, and revision D's limit is 1% (12 mV) on each rail. The fill's coupling was measured as for revision C (``make rev-d-fill-coupling``), and the table above gives it for the layout of settings-3. The figures that follow are of handshake-2's layout and sign-off SPEFs, where the signed-off slacks were +0.305 ns of setup at slow and +0.078 ns of hold at fast. With the metal fill grounded, the worst setup slack at slow falls by 203 ps to +0.101 ns, at the miss unit's victim tag register u_miss.victim_tag[0], and none of the 20 worst endpoints goes negative. Most of them are data inputs of the SEC-DED check SRAMs on paths from the arbiter's u_arb.second_valid, and victim tag registers fed from the read registers of the tag SRAM T0. The worst hold slack at fast falls by 5.2 ps to +0.073 ns. Grounded fill overstates what floating fill does, so the setup loss is an upper estimate.

Timing models and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty models at slow, typical and fast, the shift models at slow and fast, the SPEFs and the standalone SDCs of both modes are built as revision B's. The port budgets are revision B's. The hand-off SDCs count clk budgets from u_queue.g_entry[9].stored_data[11]$_DFF_P_/CLK and hclk budgets from u_cfg.u_regs.g_window[1].base_q[18]$_DFF_PN0_/CLK. The clk insertion delay is 214 ps longer at slow than revision B's (234 ps in sign-off's latency), and a chip that balances its clock to the block's pin must take it from the new models.

What differs from revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline, and with it every pin position, the south pins' layers, the macro positions, the TopMetal1 straps and the feed points. The port list and the order of the pins along each edge are revision B's, which sign-off's frozen check holds against revision B's routed DEF.
- The abstract, GDS, netlist, SPEFs, models and SDCs are new. The hand-off check holds the abstract against revision D's routed DEF, since no earlier abstract fits it.
- Power falls from 7.47 to 7.35 mW and the insertion delay rises by 214 ps at slow. Hold at fast has 1 ps more margin than revision B's, and setup at slow 677 ps less.
- The clearance round the outline, which section Outline clearance gives by edge. It is revision B's on every edge but notch_north, where it is 0.62 um in place of 1.34 um.
- The scan chains are stitched again by place, eight on clk and one on hclk, with revision B's ports and chain lengths, and the shift simulation of the routed netlist closes all nine (``make rev-d-scan-shift``).

Revision E
----------

Revision E is revision D laid out again with a placement margin inside the same outline, so that every shape of the block keeps half its layer's widest spacing from the outline and the chip can abut it, the safety island in the notch included, with no clearance beyond the neighbour's own margin. Its function, RTL, clocks, modes, macros, port list, pin edges, layers and order, and its TopMetal1 straps and feed points are revision D's. The figures below are those of run settings-3, sign-off's own where no other source is named. Power figures are estimates at the typical corner on the testbench's workload, without glitches. Its layout takes revision D's new clock sizes, skew ECO, routed repair and held port nets, and its clock sizes may widen the clk flops' spread by 0.02 ns, or to 0.18 ns where the tree starts tighter (the project plan, section Revision E, Layout settings and checks). ``make handoff`` builds its views into build/rev_e/handoff, holds the abstract against revision E's own routed DEF and the clearance table, and reads them with the router and the timer (section Chip-level read). Revision E's power is now 7.35 mW, under its 7.5 mW goal, and its sign-off reads SIGNOFF PASS (30 checks). Release 1.5 handed off the earlier layout of run rev-e-2, whose power was 0.18 mW over the goal. Under the release bars that sign-off read SIGNOFF FAIL on the goal alone, every other check passing, and its hand-off check and read passed (runs/release-1.5.rst).

Outline, margin and pins
~~~~~~~~~~~~~~~~~~~~~~~~

The die is revision D's L, (0, 0), (1,678.08, 0), (1,678.08, 839.16), (839.04, 839.16), (839.04, 1,678.32), (0, 1,678.32) um, a bounding box of 2,816,355 um2. The core is the L inset by one row (3.78 um) at the horizontal edges and three sites (1.44 um) at the vertical edges, both notch edges included: (1.44, 3.78), (1,676.64, 3.78), (1,676.64, 835.38), (837.60, 835.38), (837.60, 1,674.54), (1.44, 1,674.54) um, 2,094,768 um2. The margins by layer and their rules are the project plan's, section Revision E, Margin; the distances that the layout keeps are section Outline clearance's, every layer inside its margin on every edge:

.. list-table:: Distance from the outline by layer that revision E keeps (the margin), and the nearest shape in settings-3's filled GDS
   :header-rows: 1
   :widths: 30 16 54

   * - layer
     - margin (um)
     - nearest shape inside the outline, any edge (um)
   * - NWell
     - 1.10
     - 1.20 (east, west and both notch edges)
   * - Activ, GatPoly, Cont, pSD
     - 0.55
     - 1.20 (pSD, west)
   * - Metal1 to Metal5 and their vias, signal pins apart
     - 0.30
     - 0.46 (Metal3 on the notch_north and notch_east edges)
   * - TopMetal1, TopVia1
     - 1.50
     - 1.64 (TopMetal1, notch_north: the VDD strap at x = 831.6 um, which stops 1.64 um short of the notch line)

The ports, their edges, layers and order are revision D's. On the outer edges each pin touches the die's edge and is 1 um long; the notch pins end 0.3 um inside the notch line as in revisions B to D. The south and notch pins keep revision D's positions; the west pins stand 3.78 um higher, with the macros D0 and D2:

.. list-table:: Pin positions of revision E (pin centres along the edge, um)
   :header-rows: 1
   :widths: 30 10 30 30

   * - edge
     - pins
     - span
     - layer and pitch
   * - west, x = 0, channel AB
     - 81
     - y = 260.82 to 328.02
     - Metal3, 0.84 um
   * - west, x = 0, above D2
     - 177
     - y = 595.14 to 742.98
     - Metal3, 0.84 um
   * - south, y = 0
     - 186
     - x = 793.44 to 887.04
     - Metal2 and Metal4 in turn, 0.48 um
   * - notch, y = 839.16
     - 87
     - x = 1,171.20 to 1,345.92
     - Metal2, 1.92 um

Nothing of the block routes in the margin but the pins' own wires: Metal1 to Metal5 are obstructed along every edge, and each pin layer is open over the stretch of its pins. The macros stand against the core, one margin in from revision D's places (the project plan, section Revision E, Core and macros).

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The TopMetal1 straps keep revision D's x positions in die coordinates, VDD at x = 25.2 + 100.8 k um and VSS at 75.6 + 100.8 k um, and end at the core's edge. The VDD strap at 831.6 um stops at the notch edge, and the VDD and VSS pieces beside D3 keep their x positions and run from y = 1,466 um to the top rail. The chip's TopMetal2 straps cross them at revision D's 109 VDD and 97 VSS feed points, at the same positions: signoff/slc_rev_e.power.toml, which ``make rev-e-feed-points`` writes from the routed DEF and compares, equals signoff/slc_rev_d.power.toml.

.. list-table:: Supply, clocks and timing of revision E
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - revision D (settings-3)
     - revision E (settings-3)
   * - power on the workload, typical
     - 7.35 mW
     - 7.35 mW (goal 7.5 mW)
   * - current per rail, typical (power / 1.2 V)
     - 6.1 mA
     - 6.1 mA
   * - IR drop, worst rail, at the block's feed points
     - 0.97 mV (0.08%, VDD)
     - 0.98 mV (0.08%, VSS, limit 1%)
   * - clk insertion delay, slow / fast (own clock report)
     - 1.782 / 0.769 ns
     - 1.918 / 0.810 ns
   * - clk flip-flop skew, slow / fast
     - 0.176 / 0.102 ns
     - 0.182 / 0.134 ns
   * - SRAM lead, slow
     - 0.733 ns
     - 0.738 ns
   * - setup slack, func, slow
     - +0.107 ns (-0.152 ns with grounded fill)
     - +0.100 ns (-0.118 ns with grounded fill)
   * - hold slack, fast
     - +0.057 ns (+0.067 ns with grounded fill)
     - +0.070 ns (+0.068 ns with grounded fill)
   * - setup slack, shift, slow
     - +3.701 ns
     - +3.680 ns

The drop is the block's share alone, with ideal supplies at the feed points, against a limit of 1% (12 mV) on each rail. The worst drop rises from 0.97 mV on VDD to 0.98 mV on VSS. Sign-off names the worst node of each: revision D's on VDD at the clock buffer clkbuf_leaf_76_clk, (769.4, 1,017.3) um, in the north-west arm, and revision E's on VSS at the cell _18538_, (802.9, 510.5) um, in the south part. The drop maps were not compared point by point, so the difference is not traced further than that. The fill's coupling was measured as for revision D (``make rev-e-fill-coupling``), and the table above gives it for the layout of settings-3. The figures that follow are of handshake-2's layout and sign-off SPEFs, where the signed-off slacks were +0.086 ns of setup at slow and +0.073 ns of hold at fast. With the metal fill grounded, the worst setup slack at slow falls by 136 ps to -0.050 ns, at the miss unit's victim tag register u_miss.victim_tag[8], the only one of the 20 worst endpoints that goes negative. Twelve of the 20 paths start at the read registers of the tag SRAM T1, most of them ending at the miss unit's victim tag and state registers. The worst hold slack at fast rises by 18.7 ps. As for revision C, the setup loss is an upper estimate that has not been settled.

Timing models and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty models at slow, typical and fast, each written in a session of its own, the shift models at slow and fast, the SPEFs and the standalone SDCs of both modes are built as revision D's, with revision D's port budgets. The hand-off SDCs count clk budgets from u_queue.g_entry[8].stored_data[75]$_DFF_P_/CLK and hclk budgets from u_cfg.u_regs.g_window[1].held_base[5]$_DFF_PP0_/CLK. The clk insertion delay at slow is 136 ps longer than revision D's in the project's clock report and 134 ps longer in sign-off's latency, and a chip that balances its clock to the block's pin must take it from revision E's models.

What differs from revision D
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every shape but the signal pins keeps its layer's margin inside the outline, so the clearance that the chip keeps falls from revision D's 0.62 to 2.13 um by edge to 0 um, and 0.3 um on the pin layers along the outer edges with pins (section Outline clearance).
- The core, 2,094,768 um2 against 2,112,266 um2, the macro positions, one margin in, and the west pins, 3.78 um up. The outline, the south and notch pin positions, the straps and the feed points are revision D's; sign-off's frozen check holds the port list and pin order against revision D's routed DEF.
- The abstract, GDS, netlist, SPEFs, models and SDCs are new, and the hand-off check holds the abstract against revision E's own routed DEF.
- Power stays at 7.35 mW, within the 7.5 mW goal. The worst IR drop rises from 0.97 to 0.98 mV. Setup at slow keeps 7 ps less margin and hold at fast 13 ps more, and the clk insertion delay is 136 ps longer at slow.
- The scan chains are stitched again by place, eight on clk and one on hclk, with revision D's ports, and the shift simulation of the routed netlist closes all nine (``make rev-e-scan-shift``).
