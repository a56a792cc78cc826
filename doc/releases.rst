Releases of slc
===============

slc is handed to chip integration as a flat hard block on IHP SG13G2, at six levels built from one frozen RTL: the frozen design, the ECO'd block that takes the kit update, revision B with clock gating on the updated kit, revision C, revision B at 135 MHz, revision D, revision B in the chip's compact outline, and revision E, revision D with every shape inside that outline. We make each release from a clean checkout of one commit with an empty build folder. ``make signoff SIGNOFF_ARGS=--release`` runs every level with its own checks and its sign-off with the release bars, and ``make handoff`` then checks the hand-off views. The run record of each release in runs/ gives its sign-off lines and figures.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - levels signed off
     - blocks handed off
     - run record
     - make signoff
   * - 1.0
     - 88478ab
     - slc, slc_eco
     - the ECO'd block
     - runs/release-1.0.rst
     - 39 minutes on 8 threads
   * - 1.1
     - 30e8637
     - slc, slc_eco, slc_rev_b
     - the ECO'd block, revision B
     - runs/release-1.1.rst
     - 53 minutes on 8 threads
   * - 1.2
     - 03d89f7
     - slc, slc_eco, slc_rev_b
     - the ECO'd block and revision B, both filled
     - runs/release-1.2.rst
     - 78 minutes on 15 cores
   * - 1.3
     - a37535d
     - slc, slc_eco, slc_rev_b, slc_rev_c
     - the ECO'd block, revisions B and C
     - runs/release-1.3.rst
     - 82 minutes on 15 cores
   * - 1.4
     - 8cfc370
     - slc, slc_eco, slc_rev_b, slc_rev_c, slc_rev_d
     - the ECO'd block, revisions B, C and D
     - runs/release-1.4.rst
     - 150 minutes on 15 cores
   * - 1.5
     - e40068f
     - slc, slc_eco, slc_rev_b, slc_rev_c, slc_rev_d; slc_rev_e built and checked, its power goal open
     - the ECO'd block, revisions B, C, D and E (E with its power goal open)
     - runs/release-1.5.rst
     - 203 minutes on 15 cores

Figures of every level
----------------------

The table gives the figures of all six levels as the release 1.5 run gives them. Each level's column is the run whose figures runs/signoff.csv holds for it: route-7, eco-5 and rev-b-4 of release 1.2, rev-c-5 of release 1.3, rev-d-2 of release 1.4 and rev-e-2 of release 1.5. The record check of the release 1.5 run passed against those rows at every level. Coverage is the release 1.5 run's, with the two preload tests that it added to the bench; revision E's power is over its goal and open, so revision E is not signed off. The last column names the check or run record that gives each row. The README keeps the frozen design, the ECO'd block and the newest revision.

.. list-table::
   :header-rows: 1
   :widths: 17 9 10 10 10 10 12 12 10

   * - target (the specification's)
     - required
     - frozen (route-7)
     - ECO'd (eco-5)
     - revision B (rev-b-4)
     - revision C (rev-c-5)
     - revision D (rev-d-2)
     - revision E (rev-e-2)
     - source
   * - core clock 117 MHz, setup at slow with 5% OCV (func)
     - met at 8.55 ns
     - +0.741 ns
     - +0.369 ns
     - +0.532 ns
     - +0.466 ns at 7.407 ns (135 MHz)
     - +0.521 ns, +0.195 ns with grounded fill
     - +0.533 ns, +0.269 ns with grounded fill
     - sign-off
   * - setup margin on the long-wire paths after the capacitance rise
     - 0.2 ns
     - +0.741 ns
     - +0.369 ns (read bus to SEC-DED)
     - +0.532 ns
     - +0.466 ns
     - +0.521 ns
     - +0.533 ns
     - sign-off, runs/eco-2.rst
   * - hold at fast (func and shift)
     - met
     - +0.080 ns
     - +0.080 ns
     - +0.075 ns
     - +0.070 ns
     - +0.053 ns, +0.049 ns with grounded fill
     - +0.034 ns, +0.051 ns with grounded fill
     - sign-off
   * - scan shift at 25 MHz, setup at slow
     - met at 40 ns
     - +4.002 ns
     - +3.956 ns
     - +3.187 ns
     - +2.329 ns
     - +3.568 ns
     - +3.681 ns
     - sign-off
   * - fabric clock 50 MHz, port budgets, crossings
     - met
     - pass
     - pass
     - pass
     - pass (budgets at 135 MHz)
     - pass
     - pass
     - sign-off
   * - power at typical on the workload (estimate, no glitches)
     - revision B: at most 12.1 mW
     - 15.03 mW
     - 15.24 mW
     - 7.36 mW
     - 8.47 mW (goal 9.3 mW)
     - 7.42 mW (goal 7.5 mW)
     - 7.68 mW (goal 7.5 mW, open)
     - sign-off, make power-split
   * - hit throughput (bench_hit_mbps)
     - 936 MB/s
     - 936
     - 936
     - 936
     - 1,080 at 135 MHz
     - 936
     - 936
     - bench, test=workload
   * - line-aligned two-beat read hits (bench_hit2_mbps)
     - one beat a cycle
     - 936
     - 936
     - 936
     - 1,080
     - 936
     - 936
     - bench, test=line_rate
   * - locked read, first beat
     - exactly 6 cycles
     - 6 / 6
     - 6 / 6
     - 6 / 6
     - 6 / 6
     - 6 / 6
     - 6 / 6
     - bench, test=workload
   * - normal read hit, first beat
     - at most 7 cycles
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - bench, test=workload
   * - starting utilization of the L-shaped core
     - 52%
     - 51.77% (57.85% routed)
     - 51.77% (58.00% routed)
     - 50.93% (57.34% routed)
     - 50.97% (57.56% routed)
     - 60.03% of the compact L (cells fill 51.35% of the free rows, routed)
     - 60.53% of the inset L core (cells fill 51.34% of the free rows, routed)
     - make check-routed
   * - static IR drop per rail, fed at the chip's TopMetal2 crossings
     - 3%
     - 0.12% (1.40 mV)
     - 0.12% (1.40 mV)
     - 0.06% (0.73 mV)
     - 0.07% (0.87 mV)
     - 0.07% (0.80 mV), limit 1%
     - 0.12% (1.43 mV), limit 1%
     - sign-off
   * - full scan and clock gating
     - every flop on a chain
     - 5,741 flops on 9 chains, shift passes
     - the same chains, shift passes
     - the same chains, shift passes
     - the same chains, shift passes
     - 5,741 flops on 9 chains, stitched anew, shift passes
     - 5,741 flops on 9 chains, stitched anew, shift passes
     - make scan-shift
   * - banned cells in the layout
     - none after the kit update
     - 309 (not yet banned)
     - 0
     - 0
     - 0
     - 0
     - 0
     - make check-eco, rev-b-check-cells
   * - macros, pins, outline
     - unmoved from release 1.0
     -
     - unmoved, clock root too
     - unmoved, tree new
     - unmoved from revision B
     - new outline and macro plan, revision B's ports and pin order
     - revision D's outline, ports, pin order and straps; core, macros and west pins one margin in
     - sign-off frozen check, make check-eco, rev-b-check-cells
   * - SRAM clock lead at slow
     - 0.6 to 0.8 ns
     - 0.654 ns
     - 0.671 ns
     - 0.656 ns
     - 0.672 ns
     - 0.685 ns
     - 0.711 ns
     - make routed-clocks
   * - clk flop skew at slow
     - revision C: at most 0.15 ns
     - 0.16 ns
     - 0.17 ns
     - 0.20 ns
     - 0.132 ns
     - 0.189 ns (at most 0.20 ns)
     - 0.183 ns (at most 0.20 ns)
     - make routed-clocks
   * - DRC (main rules), LVS, antennas, router markers
     - clean
     - 0, match, 0, 0
     - 0, match, 0, 0
     - 0, match, 0, 0
     - 0, match, 0, 0
     - 0, match, 0, 0
     - 0, match, 0, 0
     - sign-off
   * - line and branch coverage
     - 90%
     - 99.1% / 97.9%
     - 99.1% / 97.9%
     - 99.1% / 98.0%
     - 98.9% / 97.7%
     - 99.1% / 98.0%
     - 99.1% / 98.0%
     - sign-off
   * - mutants caught, all modules / control logic
     - 26 of 30 / 14 of 20
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - sign-off (default draw, seeds 2 and 3 in doc/verification.rst)
   * - kit density rules over the L outline
     - pass
     - not run
     - pass but TM2.c and the notch windows
     - the same
     - the same
     - the same
     - the same
     - density runs, make density-windows
   * - kit extra DRC rules
     - clean
     - not run
     - 0 on the final GDS
     - 0 on the final GDS
     - 0 on the final GDS
     - 0 on the final GDS
     - 0 on the final GDS
     - make extra-rules, runs/extra-rules-1.rst

Other figures, frozen, ECO'd and revisions B, C, D and E: 28,969, 29,325, 26,737, 26,993, 27,866 and 27,084 placed cells, 579,481, 583,308, 566,722, 572,204, 575,203 and 568,054 um2 of cells, and clk insertion delay 1.560, 1.605, 1.646, 1.602, 1.981 and 1.773 ns at slow (own clock report). Revision D's bounding box is 2,816,355 um2 against 3,319,757 um2, and its routed wire is 2.45 m against revision B's 2.31 m. Power by part is in runs/rev_b_table.rst, runs/rev_c_table.rst, runs/rev_d_table.rst and runs/rev_e_table.rst.

Release 1.0
-----------

Release 1.0 signs off the frozen design (slc, 30 checks) and the ECO'd block (slc_eco, 31 checks) with the layouts of route-5 and eco-3, and hands off the ECO'd block.

The RTL is frozen at commit a1a19fe, and any later RTL change names in its commit the report, review or failing test that calls for it. The outline is fixed from the synthesis of the frozen RTL at 52% starting utilization. S is 1,818.03 um, and the die and the core are one L polygon of 1,822.08 x 1,821.96 um whose notch edge runs at y = 910.98 um from x = 911.04 um east, with 3,319,757 um2 of bounding box and 2,489,818 um2 of core (*Specification of slc*, section RTL freeze and outline).

The release contains:

- the RTL of every unit at full size, with the nine SRAMs, the clock gates and the synchronizers behind wrappers, and the testbench with its reference model and twelve runs, which passes on the RTL and, in sign-off's gatesim, on the synthesized and both routed netlists,
- the frozen layout to GDS, with scan swap and stitch (eight clk chains and one hclk chain), the clock tree with the SRAM branch built early, repair at both corners, routing on Metal1 to Metal5, antennas, fill and the GDS merge, and the grid on Metal1, Metal5 and TopMetal1,
- the kit update as a build-time script with its own check, and the ECO as a scripted stage on the frozen routed database,
- the project's own checks on both levels, each with bad inputs that must fail: scan shift through every chain, reset from X with no unknown control output, the routed-design and clock checks, the supply feed points, the kit check and the ECO check,
- the hand-off views of the ECO'd block (``make handoff``): GDS, a LEF abstract checked against the frozen one, the netlist, standalone SDCs of both modes, SPEF and Liberty models at three corners, and shift-mode models.

The kit update bans sg13g2_mux2_1, sg13g2_nand4_1, sg13g2_nor4_1 and the three delay cells, and raises Metal1 to Metal5 capacitance by 10%. ``make kit`` writes the updated views into build/kit. ``make eco`` takes the frozen routed database through the scripted ECO of eco/. It swaps 83 cells to drive 2, rebuilds 217 NAND4s as an AND3 into a NAND2, takes out nine delay cells and pads their paths again with buffers, then places incrementally and routes 2,211 nets again, with macros, pins, outline and the clock tree unmoved. runs/eco_table.rst has its before-and-after table. The ECO has its own sign-off configuration (signoff/slc_eco.toml), whose frozen check holds ports, pins, pin order, outline and clock tree, and its own check of banned cells, macros and clock roots.

The kit's extra DRC rules and density rules were not run at either level.

Release 1.1
-----------

Release 1.1 adds revision B, the block's power revision, and hands it off. It signs off slc (30 checks), slc_eco (31) and slc_rev_b (31) with the figures of route-6, eco-4 and rev-b-3, and the frozen design and the ECO'd block keep release 1.0's. Revision B drops into the chip in place of release 1.0's block (*Integration notes for slc*, section Revision B).

Revision B gates the clocks of the register groups that hold their value on most cycles, with 34 new clock gates over 1,383 flip-flops and one patch a unit in rev_b/ on a copy of the frozen RTL. It is built on the updated kit from synthesis on, with the layout's estimates at the sign-off's RC of each corner and the clock gates placed at their flops. The release contains:

- the clock-gating patches with release 1.0's bench figures, coverage, random starts and mutant draws that hit every kind of new enable,
- the layout on the updated kit, with its sign-off configuration (signoff/slc_rev_b.toml), which holds the power goal and a frozen check of ports, pins, pin order and outline against the ECO'd layout,
- its own checks (cells and macros, routed, clocks, feed points, scan, reset, random starts, the routed equivalence proof),
- its hand-off views, checked against release 1.0's abstract.

Power is 7.32 mW against the goal of 12.1 mW, and 7.36 mW after the decap fill of release 1.2. In the table of release 1.0's ECO'd block against revision B (eco-5 and rev-b-4, runs/rev_b_table.rst), revision B's 320 clk flip-flops left ungated take 1.55 mW, against 7.72 mW in 1,700 for release 1.0. Its 5,060 gated ones take 0.80 mW, the clock tree 2.72 mW against release 1.0's 4.91 mW, and the SRAMs 1.04 mW.

The kit's extra DRC rules and density rules were not run at any level.

Release 1.2
-----------

Release 1.2 adds density fill to both handed-off blocks, new testbench checks and the kit's density and extra DRC rules, and changes nothing else in the layouts. It signs off slc (30 checks), slc_eco (31) and slc_rev_b (31) with the release bars. Every own check passed with its bad cases, and both density runs ended open only on the three rules listed in the pending list (now tb/pending). ``make handoff`` checked the views of both blocks. The figures are those of route-7, eco-5 and rev-b-4, which the release 1.2 run and the release 1.3 record repeated. Every line of the routed DEFs of the ECO'd block and of revision B other than the fill and decap cells equals release 1.1's (``make def-compare`` against release 1.1's build).

What changed from release 1.1:

- Testbench. Four new checks catch the mutant survivors that the ports can show: window 3 disabled while its preload command waits, a normal miss into a set with a lock-map parity error, errors in flight at a fabric reset alone, and a second locked read kept in the front end's spare register. Each was seen failing on its mutant (*Verification of slc*, section New tests for survivors). The start of a window's sweep is left free by the interface specification, so that survivor stays listed with its reason. The MB/s figures follow the clock period, and ``make bench-period`` runs the whole bench at another period (1,143 MB/s at 7.0 ns, in CI).
- Mutants and coverage. Draws at sign-off's default seed, 2 and 3 on both releases catch at least 28 of 30 and 18 of 20 in each draw. Coverage is 99.1% of lines and 97.6% of branches (revision B 97.7%).
- Fill. The rows take the widest fill cells first and decap cells where Metal1 is clear, and the GDS gets Activ and metal fill and the L outline as its boundary (*Integration notes for slc*, section Density and fill).
- Decks. The kit's density rules (signoff/slc_eco_density.toml, signoff/slc_rev_b_density.toml) pass on both blocks but for TopMetal2, which is the chip's, and for the 800 um windows that cross the notch, which the deck measures over the whole window. Both are listed in tb/pending for the density runs, and ``make density-windows`` stands in for the windows. The extra DRC rules ran once on both blocks, the fill was fixed for the filler and pSD markers they found, and on the final GDS they find nothing (runs/extra-rules-1.rst).
- CI also runs ``signoff run --early`` on slc_eco and the bench at 7.0 ns.

Release 1.3
-----------

Release 1.3 adds revision C, the 135 MHz speed grade of revision B, and keeps slc, slc_eco and slc_rev_b unchanged. From a clean checkout of commit a37535d, ``make signoff SIGNOFF_ARGS=--release`` gave SIGNOFF PASS for slc (30 checks), slc_eco (31), slc_rev_b (31) and slc_rev_c (31) with the release bars and the record check. Every own check passed with its bad cases, the three density runs ended open only on the rules listed in tb/pending, and ``make handoff`` checked the views of the ECO'd block and of revisions B and C. The routed DEFs and netlists of slc, slc_eco and slc_rev_b and the filled GDS files of slc_eco and slc_rev_b equal byte for byte those of a build of release 1.2's commit on the same machine.

The record before it (``make signoff SIGNOFF_ARGS=--record`` on commit d769cac, in the working build) gave SIGNOFF PASS at all four levels in 110 minutes, and only revision C's rows of runs/signoff.csv moved, to rev-c-5's figures. Two earlier release runs are recorded in runs/release-1.3.rst too. One is void, since the ECO's make rule ran the ECO again on revision B's database, and the other's clone had no lock to compare.

Revision C's RTL is revision B's, since its first run (rev-c-1) left no endpoint failing after the flow's repair. Its figures are those of run rev-c-5 (runs/rev-c-5.rst), which the record and the release run repeated:

- Timing at 7.407 ns: setup +0.466 ns at slow, hold +0.070 ns at fast, shift setup +2.329 ns.
- The GDS fill is in no extraction. Extracted again with its metal fill tied to ground, which overstates floating fill, the worst setup slack at slow is +0.219 ns (``make rev-c-fill-coupling``, runs/fill-coupling-1.rst).
- Clock. The clk flop skew at slow is 0.132 ns against its bound of 0.15 ns, after a clock skew ECO on the routed design that resizes 17 tree cells. The SRAM lead is 0.672 ns, inside 0.6 to 0.8 ns.
- Power 8.47 mW against the goal of 9.3 mW, of which 1.79 mW are in the ungated clk flip-flops, 0.90 mW in the gated ones, 3.11 mW in the clock tree and 1.19 mW in the SRAMs (runs/rev_c_table.rst).
- bench_hit_mbps 1,080, locked reads in exactly six cycles and normal hits in at most seven, coverage 98.9% of lines and 97.4% of branches.
- The kit's extra rules find nothing on rev-c-5's final GDS.

The release contains revision C's constraints by mode, design description and sign-off configuration (signoff/slc_rev_c.toml, with a frozen check against revision B's routed DEF), its layout with revision B's RTL unchanged and the clock skew ECO, its own checks with their bad cases, power by part, its density run and extra rules, the fill's coupling at slow, its table against revision B (runs/rev_c_table.rst) and its hand-off views. *Specification of slc*, section Revision C, derives its budgets, and *Integration notes for slc*, section Revision C, gives what the chip sees.

Release 1.4
-----------

Release 1.4 adds revision D, revision B laid out again in the chip's compact L outline of 1,678.08 x 1,678.32 um, 15% less area, for the radar processor's cost-down derivative. Its RTL, clocks, port list and pin order along each edge are revision B's, and its floorplan, pins, grid, feed points, clock tree and scan stitching are new (doc/plan.rst and doc/integration.rst, sections Revision D). The release run from a clean checkout of commit 8cfc370 gave SIGNOFF PASS at all five levels with the record check, every own step passed with its bad cases, and the hand-off checks of the ECO'd block and revisions B, C and D passed (runs/release-1.4.rst). The routed DEFs and netlists of the four released levels and their filled GDS files equal release 1.3's byte for byte.

- Revision D: setup +0.521 ns at slow and hold +0.053 ns at fast at 8.55 ns, 7.42 mW on the workload against the goal of 7.5 mW, IR drop 0.80 mV (0.07%) at its 109 VDD and 97 VSS feed points, clk flop skew 0.189 ns and SRAM lead 0.685 ns at slow (runs rev-d-1 and rev-d-2). With grounded fill it keeps +0.195 ns of setup and +0.049 ns of hold.
- The fill's coupling is measured at fast for hold too, on every filled block (runs/fill-coupling-2.rst). No block's hold goes negative.
- The hand-off check holds revision D's abstract against its own routed DEF, since no earlier abstract fits its outline.
- CI runs the lock, design and bench of every level and revision D's flow through placement with its checks, and leaves mutants, coverage and random starts to make signoff.
- The README is short, and the release history is in this document.


Release 1.5
-----------

Release 1.5 adds revision E, revision D laid out again with a placement margin of one row (3.78 um) at the horizontal edges and three sites (1.44 um) at the vertical edges inside the same outline, so that every shape of the block keeps half its layer's widest spacing inside the outline and the chip can abut it. It also measures and states the clearance that the chip keeps round each earlier block, and reads every handed-off block's views in the router and the timer as the chip's tools would. The release run from a clean checkout of commit e40068f gave SIGNOFF PASS for slc (30 checks), slc_eco, slc_rev_b, slc_rev_c and slc_rev_d (31 each) with the release bars and the record check, and their routed DEFs, netlists and filled GDS files equal release 1.4's byte for byte. Revision E passed 30 checks and its record, and failed the release bars on its power goal alone, which stands open in tb/pending, so revision E is handed off with its power open and is not signed off (runs/release-1.5.rst). All 127 own steps passed with their bad cases, and ``make handoff`` checked and read the views of all five handed-off blocks.

- Revision E: setup +0.533 ns at slow and hold +0.034 ns at fast at 8.55 ns, 7.68 mW on the workload against the goal of 7.5 mW, IR drop 1.43 mV (0.12%) at revision D's 109 VDD and 97 VSS feed points, clk flop skew 0.183 ns and SRAM lead 0.711 ns at slow (runs rev-e-1 and rev-e-2). With grounded fill it keeps +0.269 ns of setup and +0.051 ns of hold. The outline-clearance requirement passes on all 100 layer edges: no shape passes the outline and each layer keeps its margin inside, the signal pins apart.
- Revision E's power misses its goal by 0.18 mW: the clk tree above the clock gates costs 0.26 mW more than revision D's, and eleven trials of the tree builder's and the placer's settings gave 7.63 to 8.00 mW (runs/rev-e-2.rst).
- Clearance of the released blocks: scripts/outline_clearance.py measures, by layer and edge, each level's reach past its outline and its nearest shape inside, and doc/outline_clearance.csv, checked against a fresh run in every make signoff, gives the chip's clearance: 0.62 to 2.13 um by edge for the ECO'd block and revisions B to D, and 0 um for revision E but 0.3 um on the pin layers of its outer edges (*Integration notes for slc*, section Outline clearance). The hand-off check holds each abstract to that table.
- Chip-level read: ``make handoff`` places each abstract alone in a die of its bounding box plus the clearance with the notch blocked and runs the placement check, and times each port group at each corner through a one-instance wrapper (*Integration notes for slc*, section Chip-level read).
- Two preload tests, into a set with a lock-map parity error and into a set with an uncorrectable dirty victim, run inside the bench's errors entry at every level; coverage rises to 97.9% to 98.0% of branches (revision C 97.7%).
- CI adds revision E's flow through placement, its equivalence check, ``signoff run --early`` on its placed DEF and its floorplan check with bad cases.
