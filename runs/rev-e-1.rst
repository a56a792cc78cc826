rev-e-1: first placement and first routed run of revision E
=============================================================

Revision D's netlist went through revision D's flow with one row and three sites of placement margin inside the
same outline (``make rev-e-synth``, ``make rev-e-placed``, ``make rev-e-final``, ``make rev-e-fill``). Synthesis
gave the same netlist as revision D's, byte for byte (18,856 cells, 407,108 um2). The start is 60.53% of the
2,094,768 um2 core, against revision D's 60.03%. Two trials were routed: trial A with the margin alone, and trial B,
commit 32e3324, which obstructs the margin to wires.

Two faults of the floorplan scripts showed at once and were fixed before trial A:

- The grid failed its connectivity check (PSM-0069, 386 parts cut off VDD). The core's first row is the die's
  second, so the rows' orientations alternate from the other end, and the read registers, which
  flow/keepouts.tcl placed by the parity of their row's height, stood upside down against their rows' rails. They now
  take the orientation of the row they stand in.
- The grid generator counts the strap offset from the core's west edge, so the TopMetal1 straps moved 1.44 um east.
  flow/pdn.tcl moves the offset back by the margin, and the straps stand at revision D's x positions.

Trial A. The global route after the tree ended at 224 overflowed gcell edges and setup at -0.035 ns at slow by the
flow's estimate. The congestion report showed why: the router used the 1.44 um strip between the die's west edge
and the west macros (D2, T1, T0) as a vertical channel, two to four wires in gcells of capacity two over 150 to 350
um of height (AXI return pins beside D2, the tag pipeline's nets beside T0 and T1). Wires there would also come
nearer the edge than Metal's 0.3 um.

Trial B. flow/pins_rev_d.tcl obstructs Metal1 to Metal5 along every edge, 1.14 um deep at the vertical edges and
3.00 um at the horizontal ones, and leaves each pin layer open over its pins' stretch (34 obstructions). The west
strip then carried nothing, and the global route's overflow after the tree moved to channel AB's east end.

.. list-table:: Placement and global route, trial B against revision D with rev-d-2's settings
   :header-rows: 1

   * - figure
     - rev-d-2 (rebuilt)
     - rev-e-1 trial A
     - rev-e-1 trial B
   * - start (synthesized cells and macros over the core)
     - 60.03%
     - 60.53%
     - 60.53%
   * - routed cells over the rows that macros, halos and blockages leave
     - 51.35%
     -
     - 51.42% of 1,106,496 um2
   * - trial route after placement, overflowed edges (``make rev-X-congestion``)
     - 309
     -
     - 974
   * - global route after the tree (5_1_grt), overflowed edges
     - 36
     - 224
     - 224
   * - flow's setup estimate after global route
     - +0.452 ns
     - -0.035 ns
     - +0.361 ns
   * - hold cells after the tree
     - 327
     - 337
     - 226
   * - detailed route, violations after the last pass
     - 0
     - 0
     - 0
   * - routed wire
     - 2,446,188 um
     - 2,552,562 um
     - 2,450,720 um

The trial route's overflow of trial B is three times rev-d-2's. By 100 um squares, rev-d-2's 309 lie at channel
AB's east end, where the south pins, the channel and row B's gap meet (x = 700 to 900 um, y = 100 to 400 um: 283).
Trial B's 974 lie there too (about 560), and the rest spread north along D2's east end and row B's gap (x = 700 to
900, y = 400 to 700 um: about 200) and in the tag pipeline's area (x = 400 to 600, y = 1,100 to 1,300: about 60).
The core is 17,500 um2 smaller, the hub 7.56 um shorter and the gap between D2 and C0 1.44 um narrower, and the
placer at the same target density packs that area tighter. After the tree and the timing repair the global route
ended at 224 edges, 93 of them on Metal1 and 64 on Metal2, each one or two tracks over, with the tightest area at
(892.8, 360.0) um at 105% of what the detailed router can fill. Detailed routing left no violation in its first
repair pass, as it did for rev-d-2. Judged at global route the margin costs routing room at channel AB's east end,
but not a routable layout.

.. code-block:: none

   [INFO GRT-0096] Final congestion report (trial B, 5_1_grt):
   Metal1           22543          4325           19.19%             4 /  0 / 93
   Metal2          161000         52351           32.52%             0 /  2 / 64
   Metal3          261681         90133           34.44%             1 /  0 / 33
   Total          1263740        338562           26.79%             6 /  3 / 224

Pin access (``make rev-e-pin-access``, on the placed design). Rows on the die's track grid keep every pin reachable
(E2 of the design review):

.. list-table::
   :header-rows: 1

   * - figure
     - rev-d-2 (rebuilt)
     - rev-e-1 trial B
   * - instances scanned
     - 25,079
     - 24,964
   * - unique instance patterns
     - 196
     - 192
   * - access points
     - 58,491 (2.33 a pin of an instance)
     - 56,687 (2.27)
   * - cell pins without an access point
     - 0
     - 0

Setup at slow by group (``make rev-e-endpoint-groups``, trial B, placement estimate at sign-off's RC, ideal
clocks). Before the timing repair (3_4_place_resized): 125 endpoints into a macro (worst -2.577 ns, D3's A_WEN),
none out of a macro, 19 into a clock gate enable (-1.833 ns), 1,509 register to register (-4.996 ns) and 52 at
ports (-1.665 ns, the AR classification), against rev-d-1's 208, 0, 8, 1,517 and 15. After the repair
(3_5_place_dp) no group has an endpoint below 0.

Long paths after the repair (``make rev-e-long-paths``, trial B):

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
     - length (um)
     - rev-d-1 (ns)
   * - D3 read register through way select and SEC-DED to the R register
     - +0.986
     - 2,354
     - +1.144
   * - D0 read register to the R register
     - +1.308
     - 1,851
     - +1.496
   * - D3 read register, any endpoint (u_miss.wdata_sent)
     - +0.763
     - 2,698
     - +0.707
   * - map to address, L's read register to D3
     - +2.181
     - 2,281
     - +2.511
   * - map to address, L's read register to D0
     - +1.834
     - 2,100
     - +2.676
   * - grant to the enables of D0, D1, D2, D3, C0, C1
     - +1.758, +1.406, +1.804, +1.369, +2.718, +2.364
     - 1,916 to 3,770
     - +1.538 to +2.353
   * - AR classification from s_axi_araddr
     - +0.709
     - 1,369
     - +0.657

Every long path keeps more than 8% of the period at placement. The path lengths are shorter than rev-d-1's because
rev-d-2's target density of 0.75 packs the logic, which rev-d-1 (0.60) did not.

Routed. The sign-off run of trial B (``signoff run signoff/slc_rev_e.toml``, 13 minutes on 8 threads) passed every
check but two: the power goal, at 7.659 mW against 7.5 mW, and the record, which had no row yet.

.. code-block:: none

   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 7.6593 (at most 7.5)
   ERROR record       0 of 1 items passed, 0 s
   figures: ... cell_area_um2=5.6893e+05 wire_length_um=2.4507e+06 power_mw=7.6593 period_ns=8.55
   setup_slack_ns=0.51677 hold_slack_ns=0.021036

.. list-table:: Routed, trial B against rev-d-2 (sign-off's figures unless named)
   :header-rows: 1

   * - figure
     - rev-d-2
     - rev-e-1 trial B
   * - setup at slow / hold at fast
     - +0.521 / +0.053 ns
     - +0.517 / +0.021 ns
   * - power on the workload, typical (``make rev-X-power-split``)
     - 7.417 mW
     - 7.659 mW
   * - clock-tree buffers and inverters (all clocks)
     - 1,432, 2.538 mW
     - 1,437, 2.821 mW
   * - clk buffers above the clock gates (trunk and ungated leaves)
     - 140 (45 and 95), 2.156 mW
     - 164 (62 and 102), 2.440 mW
   * - cells of 16x drive in the clock trees
     - 112
     - 172
   * - clock wire
     - 241,463 um
     - 253,569 um
   * - clk flop skew at slow (``make rev-X-routed-clocks``)
     - 0.189 ns
     - 0.317 ns (bound 0.20 ns)
   * - clk insertion delay at slow
     - 1.981 ns
     - 1.731 ns
   * - SRAM lead at slow
     - 0.685 ns
     - 0.676 ns
   * - outline clearance (``make rev-e-outline-clearance-require``)
     - 59 of 100 layer edges fail
     - all 100 pass

Two figures are worse than revision D's, and both sit in the clk tree above the clock gates. The whole 0.24 mW of
extra power is there: the tree builder made 24 more buffers above the gates and chose 60 more cells of 16x drive,
which make the tree 0.25 ns faster and 5% longer in wire. The skew comes from two branches: the 64 read registers of
D2, which one clock gate drives along D2's 784 um width, arrive about 0.19 ns after the mean, and the ungated leaves
by C0 and in row B's gap about 0.12 ns before it. In rev-d-2 the same gated branch was late by less. Closing both
is rev-e-2's subject.

Hold at fast is 32 ps less than rev-d-2's and positive. The outline-clearance script on the filled GDS passes on
every layer and edge: no shape passes the outline, the nearest TopMetal1 is 1.64 um inside (the VDD strap at 831.6
um, which stops at the notch edge), NWell 1.20 um (the cells of the rows at the vertical edges, whose NWell passes
their sides by 0.24 um) and Metal1 to Metal5 at least 0.617 um (Metal3 beside the notch pins), with the signal pins
apart. Its two bad cases on this GDS fail as they must.
