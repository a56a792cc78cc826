Runs
====

runs.csv holds one line for each layout run that decided something, and each has a record beside it. The place
runs stop after detailed placement, so their clocks are ideal and nothing is routed: their WNS and TNS are setup at
the slow corner with 5% OCV and the setup uncertainty, clk_wns_ns is the clk group alone, hold is the worst hold
slack at the fast corner before any hold repair, and overflow counts the gcell edges over capacity in a trial global
route (``make congestion``). The routed runs take WNS, TNS and hold from the sign-off's timing with extracted
parasitics over both modes, clk_wns_ns from the functional mode at slow, overflow from the flow's global route after
repair and the DRC count from the sign-off's router markers and DRC deck. Cell area and cells are the standard cells
of the placed or routed netlist, without fill.

The runs up to release-1.5 used the RTL as committed at the run's commit, unpacked into the build folder, so that edits
in progress elsewhere in the checkout did not enter them. The trials of repair-2 and handshake-1 ran in the working
checkout with the settings that each row of their tables names, repair-3's layouts were built from the files of its
commit, and handshake-2, qualified-2 and settings-3 built every level in a fresh clone. The trials of qualified-1 ran in the working checkout with the settings on the command line, and those of settings-1 and settings-2 in the working checkout at their commits.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - record
   * - place-1
     - first placement of the RTL, no timing repair
     - place-1.rst
   * - place-2
     - setup repair after detailed placement
     - place-2.rst
   * - place-3
     - soft blockage in channel AB at the spine's west side
     - place-3.rst
   * - place-4
     - place-3 at QUEUE_DEPTH = 12, with the cell counts at 4, 8 and 12
     - place-4.rst
   * - place-5
     - place-3 with the synthesis buffers removed at the floorplan (rejected)
     - place-5.rst
   * - place-6
     - place-3 with timing-driven global placement (rejected)
     - place-6.rst
   * - place-7
     - early hold cells removed, scan_en's own paths out of the flow, the macro placer's blockages removed
     - place-7.rst
   * - place-8
     - read registers fixed by their pins
     - place-8.rst
   * - place-9
     - place-8 at QUEUE_DEPTH = 12
     - place-9.rst
   * - place-10
     - place-7 at QUEUE_DEPTH = 12, for comparison with place-9
     - place-10.rst
   * - place-11
     - the grid as planned
     - place-11.rst
   * - place-12
     - pin groups packed at the plan's pitch (the flow as committed, at QUEUE_DEPTH = 8)
     - place-12.rst
   * - place-13
     - place-12 at QUEUE_DEPTH = 12
     - place-13.rst
   * - place-14
     - the fabric reset taken into the core domain from an hclk register, QUEUE_DEPTH = 12
     - place-14.rst
   * - route-1
     - clock tree, repair at both corners, routing, fill and GDS
     - route-1.rst
   * - signoff-1
     - the first full sign-off run, on route-1's layout
     - signoff-1.rst
   * - route-2a, route-2b
     - signals on Metal1, then the south part's top row cut at the notch
     - route-2.rst
   * - route-3
     - the frozen RTL through make signoff, SIGNOFF PASS
     - route-3.rst
   * - route-4
     - route-3 repeated with the final testbench and the hand-off views, SIGNOFF PASS with the record check
     - route-4.rst
   * - eco-1
     - the kit-update ECO on route-4's database, and the banned cells' own views for reading the frozen design
     - eco-1.rst
   * - eco-2
     - eco-1 signed off with the updated rules at maximum and minimum RC
     - eco-2.rst
   * - route-5, eco-3
     - make signoff through both levels from an empty build, with the before-and-after table (eco_table.rst)
     - route-5.rst
   * - release-1.0
     - make signoff with the release bars and make handoff from a clean checkout, SIGNOFF PASS at both levels
     - release-1.0.rst
   * - rev-b-1
     - revision B's flow on the updated kit with release 1.0's RTL: 15.88 mW, the rebuilt tree 0.62 mW above release 1.0's
     - rev-b-1.rst
   * - rev-b-2
     - revision B's clock gating: 7.32 mW, every check passing but the record
     - rev-b-2.rst
   * - route-6, eco-4, rev-b-3
     - make signoff through all three levels from an empty build, recording the figures
     - rev-b-3.rst
   * - release-1.1
     - make signoff with the release bars and make handoff from a clean checkout, SIGNOFF PASS at all three levels
     - release-1.1.rst
   * - fill-1
     - the kit's density rules on release 1.1's GDS and on the first filled GDS, and the fill that passes them
     - fill-1.rst
   * - extra-rules-1
     - the kit's extra DRC rules on release 1.1's and on the filled GDS of both blocks, and the fill's fixes
     - extra-rules-1.rst
   * - route-7, eco-5, rev-b-4, release-1.2
     - the records with the new testbench checks and the filled blocks, then make signoff with the release bars and make handoff from a clean checkout, SIGNOFF PASS at all three levels
     - release-1.2.rst
   * - rev-c-1
     - revision B's RTL at 7.407 ns: the failing endpoints by group at placement and after routing, none after the repair
     - rev-c-1.rst
   * - rev-c-2
     - the tree builder's settings tried for the clk skew at 7.407 ns, none reaching 0.15 ns
     - rev-c-2.rst
   * - rev-c-3, rev-c-4
     - revision C's first sign-offs: a Metal1 marker at the notch corner, kept out of the router's way first before and then after the global route
     - rev-c-3.rst
   * - rev-c-5
     - revision C's clock skew ECO on the routed design: 17 tree cells resized, clk skew at slow from 0.168 to 0.132 ns, SIGNOFF PASS, extra rules clean
     - rev-c-5.rst
   * - fill-coupling-1
     - the GDS fill's coupling at slow, extracted with the metal fill grounded, on revision C, the ECO'd block and revision B
     - fill-coupling-1.rst
   * - rev-c-5, release-1.3
     - make signoff with the record over the four levels, SIGNOFF PASS at all four; the first release run from a clean checkout, void because the ECO's rule reran the ECO on revision B's database; a second with no lock to compare; the release run of a37535d, SIGNOFF PASS at all four levels and the hand-off checks of three blocks
     - release-1.3.rst
   * - fill-coupling-2
     - the fill's coupling at fast for hold, extracted with the metal fill grounded, on release 1.3's ECO'd block and revisions B and C
     - fill-coupling-2.rst
   * - rev-d-1
     - revision D's first placement in the compact outline: two trial arrangements, L moved to the middle of D2 and the channel AB blockage kept, trial route overflow from 2,020 to 90; routed, every check but the power goal (8.48 mW)
     - rev-d-1.rst
   * - rev-d-2
     - revision D at the placer's target density of 0.75 with clock clusters of up to 300 um, power 7.42 mW, SIGNOFF PASS but the record, fill coupling +0.195 ns setup and +0.049 ns hold with grounded fill
     - rev-d-2.rst
   * - rev-d-2, release-1.4
     - revision D's record with signoff run --record; the release run of 8cfc370 from a clean checkout, SIGNOFF PASS at all five levels with the record check and the hand-off checks of four blocks
     - release-1.4.rst
   * - rev-e-1
     - revision E's first placement and routed run with the placement margin: the read registers' row orientation and the straps' offset mended, the margin obstructed to wires after the router used the west strip as a channel; routed, every check but the power goal (7.66 mW), clk skew 0.317 ns at slow
     - rev-e-1.rst
   * - rev-e-2
     - revision E's clock skew and power: eleven trials of the tree builder's and the placer's settings; target density 0.72 gives 0.183 ns of skew, and power stays at 7.680 mW, over the goal, listed as open; recorded with signoff run --record
     - rev-e-2.rst
   * - release-1.5
     - the release run of e40068f from a clean checkout: SIGNOFF PASS at the five released levels with the record check and their layouts byte-equal to release 1.4's; revision E fails the release bars on its open power goal alone, passes every other check and its record, and its views are checked and read with the four other blocks'
     - release-1.5.rst
   * - repair-1
     - every level laid out again after the RTL repairs of the resets and of single-beat locked reads: the frozen design fails on one M1.b marker at the notch corner, the ECO'd block on setup (-0.102 ns) and one SRAM input's slew, revisions D and E on power (7.61 and 7.89 mW) and clk skew (0.262 and 0.226 ns); revisions B and C pass
     - repair-1.rst
   * - repair-2
     - the fixes: the notch box for release 1.0's outline, a repair on the extracted wires in the ECO with buffers at slow SRAM inputs, and for revisions D and E clock sizes after the tree, the skew ECO, a routed repair and held port nets; revision D at 7.38 mW, revision E at 7.41 mW with a spread allowance of 0.02 ns
     - repair-2.rst
   * - repair-3
     - the sign-off of all six levels on the committed layouts, each level's configuration run whole with --record, with the project's own checks and the density runs
     - repair-3.rst
   * - handshake-1
     - every level laid out again with the reset handshake's RTL: the echo samplers rebuilt for the scan stitcher, the bench's first reset after the handshake has settled, revision D's clock sizes within a 0.80 ns lead and 0.02 ns of added spread, nets over 600 um buffered at placement in the frozen design and revision C for the read bus into SEC-DED
     - handshake-1.rst
   * - handshake-2
     - one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty build folder over all six levels
     - handshake-2.rst
   * - qualified-1
     - every level laid out again with the RTL that holds qualified data through a reset: revisions D and E with a floor of 0.18 ns on the clock sizes' flop spread, the skew ECO held to the clock slew limit, and revision E at revision D's density
     - qualified-1.rst
   * - qualified-2
     - one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty build folder over all six levels, with the kit-update ECO keeping a buffer on ports whose input buffer was a delay cell
     - qualified-2.rst
   * - settings-1, settings-2
     - every level laid out again with the RTL that releases the qualified data with the held level, then the port nets held from the repairs at every level, revision B's routed repair and revision E's routed setup margin of 0.15 ns
     - settings-1.rst
   * - settings-3
     - one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty build folder over all six levels, on the RTL of 32e1669 and the flow of 1065ae0
     - settings-3.rst

placed.png shows the cells of place-12, with the macros, the pins and no grid. It is drawn by ``make picture`` and
reduced to 16 colours by ``make runs/placed.png``. routed.png shows the routed frozen design without the grid, drawn by
``make route-picture`` and reduced to 64 colours, and routed_eco.png, routed_rev_b.png, routed_rev_c.png,
routed_rev_d.png and routed_rev_e.png the ECO'd design and revisions B to E, drawn by ``make runs/routed_eco.png`` and
so on. All six are the layouts of settings-3, drawn from the working build of settings-2, whose routed DEFs are settings-3's. signoff.csv holds the figures of settings-3 at every level, written by the
sign-off command's ``--record``. The ECO runs record no overflow, as their global route is incremental, over the changed
nets only, and the ECO does not report it.

power-1.0.rst splits the power of the release 1.0 run's ECO'd block by part, by unit and by toggle rate. It is written
by ``make power-split`` (scripts/power_split.py) from that run's sign-off power table and activity and the routed
netlist, and the same split serves every routed run of revision B.

rev_b_table.rst sets release 1.0's ECO'd block beside revision B: power total, by part and by unit, gated and
ungated flip-flops, clock gates and tree cells, cells, area, setup and hold in both modes at slow and fast, IR drop,
wire length, insertion delay, skew and the SRAM lead. It is written by ``make rev-b-table`` (scripts/rev_b_table.py)
from the two sign-off reports, their power splits and the project's clock reports of one run. rev_c_table.rst sets
revision B beside revision C, rev_d_table.rst revision B beside revision D with the outline, utilization and
wire length by layer added, and rev_e_table.rst revision D beside revision E in the same form (``make rev-c-table``,
``make rev-d-table``, ``make rev-e-table``).
