eco-1: first ECO of the kit update, and how its sign-off reads the frozen design
=================================================================================

The first ECO runs of eco/eco.tcl on the frozen routed database of route-4, with the updated kit of ``make kit``,
between commits 796f05f and 60162d6. The stage took 12 s on 8 threads and the flow's final report and GDS merge
another 11 s. Its report:

.. code-block:: none

   banned instances before: sg13g2_mux2_1 4 sg13g2_nand4_1 217 sg13g2_nor4_1 79 sg13g2_dlygate4sd1_1 4 sg13g2_dlygate4sd2_1 2 sg13g2_dlygate4sd3_1 3
   before: setup 0.684 ns, hold 0.065 ns (global route)
   swapped 83, split 217, removed 9
   banned instances after: sg13g2_mux2_1 0 sg13g2_nand4_1 0 sg13g2_nor4_1 0 sg13g2_dlygate4sd1_1 0 sg13g2_dlygate4sd2_1 0 sg13g2_dlygate4sd3_1 0
   repaired: setup 0.875 ns, hold 0.085 ns (global route)
   nets with changed pins: 1891
   antenna rounds: 1, nets still over: 0

The hold repair found 15 endpoints below zero once the nine delay cells were gone and padded them with 15 buffers,
then padded 101 more whose hold the router takes as too narrow for coupling. repair_design added 21 buffers and
resized 29 cells on slew and on nets into the SRAMs.

Four faults were found and mended on the way.

- The first try of the repair's own buffer removal left every delay cell in place (RSZ-0097, "not a buffer"),
  because the updated Liberty no longer describes them. The script now moves each delay cell's loads to its input
  net and deletes the cell.
- Each NAND4's AND3 and the net between the two new gates had the same name. The sign-off's netlist reader stopped on
  it, and 162 nets read as unextracted. The net is now named with the suffix _and_x.
- The sign-off read the frozen synthesis, which is the ECO's reference netlist, with the updated Liberty, which has
  no NAND4, NOR4 or MUX2 of drive 1 (``size``: "3 cell types with no Liberty", ``gatesim``: "the synth netlist's
  _16055_ is a sg13g2_nand4_1, which is in no library"). ``make kit`` now also writes the banned cells' own views in
  build/kit/reference, and the ECO's configuration reads them beside the updated ones.
- The frozen check could not read its start, the frozen DEF, for the same reason (ODB-0092, unknown library cell
  sg13g2_nand4_1). The banned cells' LEF joins the platform LEFs of the configuration. With it the check passes.

.. code-block:: none

   PASS  frozen       5 of 5 items passed, 70 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
   figures: cells_added=582 cells_removed=226 cells_resized=111 cells_moved=59 nets_rerouted=2211

The whole sign-off then failed only on ``frozen`` (before the LEF was added) and ``record`` (no row yet for slc_eco),
with setup +0.819 ns and hold +0.079 ns. That setup figure was too good. The wire capacitance at all three corners
was the same, 388.7 pF, and the run noted that one set of RC rules served the slow and the fast corner.

.. code-block:: none

   PASS  corners      17 of 17 items passed, 201 s
           note: one set of RC rules serves the slow and the fast corner

The sign-off scales the kit's own rules to 1.12 and 0.88 times their capacitance for the slow and fast corners (the
frozen design read 394.4 pF at slow, 352.1 at typical and 309.9 at fast), but it takes rules that a configuration
gives as they are at each corner, and setting rc to max or min did not change that (388.7 pF at all three in a
``--only parasitics`` run). So this run timed the slow corner at 1.10 times the old nominal capacitance, below the
frozen design's 1.12, and the fast corner at 1.10 in place of 0.88. eco-2 gives each corner its own rules.
