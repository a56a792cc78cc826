rev-d-1: first placement of revision D in the compact outline
=============================================================

Revision B's RTL went through synthesis and placement in the chip's compact L outline with revision B's flow
settings, scan, clock gates, OCV and uncertainty, then through the tree, global and detailed routing (``make
rev-d-placed``, ``make rev-d-congestion``, ``make rev-d-final``). Two trial arrangements were placed. Trial B is
commit 4f9d471, and trial A differed from it in two lines of the floorplan, which were never committed. Synthesis
gave 18,856 cells, 407,108 um2, the same netlist as revision B's. The start is 60.03% of the L core.

Trial A placed the plan's first arrangement as written: L on D2's east end, as in release 1.0, and revision B's
keep-outs without release 1.0's soft blockage at the spine's mouth, which we had taken out as belonging to the spine.

Trial B changed two things, each read off trial A's congestion report:

- L moved to the middle of D2. At D2's east end it left only 121 um between its halo and the notch edge for the
  traffic from the hub to row B's gap and the area above C0 and C1, where the trial route overflowed 128 gcell edges.
- The keep-outs kept release 1.0's soft blockage in channel AB at D0's east end, because that stretch is where the
  south pins, channel AB and row B's gap meet in this outline, and trial A overflowed 900 edges there. The rows
  between D0's and D1's halos also take no cells, so the south pins' wires keep their tracks.

.. list-table:: Trial route after placement (gcell edges over capacity)
   :header-rows: 1

   * - layer
     - revision B (rev-b-4's flow)
     - trial A
     - trial B
   * - Metal1
     - 386
     - 334
     - 25
   * - Metal2
     - 47
     - 463
     - 19
   * - Metal3
     - 4
     - 877
     - 37
   * - Metal4
     - 2
     - 82
     - 0
   * - Metal5
     - 2
     - 264
     - 9
   * - total
     - 441
     - 2,020
     - 90

By region, about 1,400 of trial A's 2,020 lay in the 200 um square at the corner of D0, D1 and D2 (x = 700 to
900, y = 100 to 400 um), 180 above L's north-east corner, and the rest along channel AB and at the notch corner.
Trial B's 90 lie in the tag channel at T0's and T1's pin groups (58), along channel AB's top at D2's south-east
corner (22) and at the top of the pin span (10). Most are one track over, and the largest, five, is in the tag
channel. After the tree, the global route of trial B ended at 30 edges
(Metal2 23), with the tightest area at (893, 389) um at 102% of what the detailed router can fill.

.. code-block:: none

   [INFO GRT-0096] Final congestion report (trial B, 5_1_grt):
   Metal2          164178         61404           37.40%             0 /  2 / 23
   Metal3          263692         96022           36.41%             1 /  0 /  2
   Total          1222710        358655           29.33%             3 /  3 / 30
   [INFO GRT-9011] Tightest area (892.8, 388.8) (921.6, 417.6) um: 102% of what detailed routing can fill

The congestion map of trial B (RUDY) is even over row B's gap and the notch corner and warm only along channel AB's
top at D2's corner, where channel AB meets the gap, and in the tag channel at the macros' pin groups. The layout
picture shows the hub and the arm's column full, the row B gap used across its width and cells east of the notch
corner up to the configuration strip.

Setup at slow by group (``make rev-d-endpoint-groups``, trial B, placement estimate at sign-off's RC, ideal clocks):

.. list-table::
   :header-rows: 1

   * - group
     - before the timing repair (3_4_place_resized)
     - after the repair (3_5_place_dp)
   * - into a macro
     - 208, worst -3.230 ns (D3's A_WEN)
     - 0
   * - out of a macro
     - 0
     - 0
   * - into a clock gate enable
     - 8, worst -3.347 ns (u_miss.u_request_gate)
     - 0
   * - register to register
     - 1,517, worst -5.049 ns (u_miss.mem_req_addr[14])
     - 0
   * - from or to a port
     - 15, worst -1.422 ns (AR classification)
     - 0

Trial A had 148, 0, 18, 1,532 and 50 before the repair, and also none after it. The repair ended at +0.615 ns with
ideal clocks.

Long paths after the repair (``make rev-d-long-paths``, trial B; the length is the sum of the Manhattan distances
between the path's pins, so it counts every turn of the logic):

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
     - length (um)
   * - D3 read register through way select and SEC-DED to the R register
     - +1.144
     - 4,636
   * - D0 read register to the R register (for comparison)
     - +1.496
     - 2,043
   * - D3 read register, any endpoint (u_miss.mem_req_addr[23])
     - +0.707
     - 5,401
   * - map to address, L's read register to D3
     - +2.511
     - 3,198
   * - map to address, L's read register to D0
     - +2.676
     - 1,394
   * - grant to the enables of D0, D1, D2, D3, C0, C1
     - +1.538, +1.840, +2.353, +1.400, +2.158, +1.776
     - 1,979 to 3,984
   * - AR classification from s_axi_araddr
     - +0.657
     - 1,340

Every long path keeps more than 5% of the period at placement, so the floorplan stayed as in trial B.

Routed. Detailed routing of trial B left no violation and no antenna. The sign-off run (``signoff run
signoff/slc_rev_d.toml``) passed every check but two. The power goal failed at 8.478 mW against 7.5 mW, and the
record check had no row yet:

.. code-block:: none

   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 8.4783 (at most 7.5)
   ERROR record       0 of 1 items passed, 0 s
   figures: ... die_area_um2=2.8164e+06 ... wire_length_um=2.5866e+06 power_mw=8.4783 period_ns=8.55
   setup_slack_ns=0.38419 hold_slack_ns=0.073839

Setup +0.384 ns at slow, hold +0.074 ns at fast, shift setup +3.232 ns, IR drop 1.23 mV (0.10%), clk flop skew at
slow 0.138 ns and SRAM lead 0.672 ns (``make rev-d-routed-clocks``), no DRC violation. The power goal is rev-d-2's
subject. The wall crossings of this routed layout are in the cut table of doc/plan.rst, section Revision D.
