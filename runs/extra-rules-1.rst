extra-rules-1: the kit's extra DRC rules on the handed-off blocks
=================================================================

A block of over 10,000 cells leaves the kit's extra rules out of its sign-off, so they had never run on the blocks.
``make extra-rules`` runs them once on the filled GDS of the ECO'd block and of revision B, each level's own
configuration with ``extra_rules = true`` in a build copy, ``--only drc`` in an out folder of its own
(build/signoff/slc_eco.extra and slc_rev_b.extra). Both levels run side by side on three threads each. The deck then
runs 862 rules, the 590 main ones among them.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - GDS
     - drc check
     - markers of the extra rules
   * - release 1.1, ECO'd block, no fill
     - 69 min
     - none
   * - release 1.1, revision B, no fill
     - 74 min
     - none
   * - filled, commit 403fa7d, ECO'd block
     - 30 min
     - AFil.b 10, M1Fil.b 1, M2Fil.b 91, M3Fil.b 11, M4Fil.b 6, pSD.b 8, pSD.k 4
   * - filled, commit 403fa7d, revision B
     - 29 min
     - AFil.b 15, M1Fil.b 2, M2Fil.b 69, M3Fil.b 16, M4Fil.b 14, M5Fil.b 3, pSD.b 19, pSD.k 2

The release 1.1 runs also had the density rules switched on, which is most of the longer time; their density
markers are in runs/fill-1.rst. The main rules found nothing in any of the four.

Causes and fixes
----------------

- AFil.b and MnFil.b (filler to filler at least 0.42 um). The fill script passes what a larger box leaves to the next
  smaller one, and the leftover of one polygon came back as several touching polygons. Each then got its own origin,
  and boxes of neighbouring parts landed 0.36 to 0.38 um apart, for example Metal2 boxes at y = 204.965 and 205.345 um
  at x = 686 um. The script now merges the leftover before each box size and drops any two boxes nearer than 0.43 um.
- pSD.b (pSD space 0.31 um) and pSD.k (pSD area 0.25 um2). sg13g2_decap_8 is seven sites wide, and the decap fill had
  put it in place of eight-site fill cells, which left one empty site. The pSD of the decap then ended 0.25 um from
  that of its neighbour (an sg13g2_buf_8 in every pSD.b marker seen), and a one-site fill cell beyond such a gap at a
  row end kept a pSD piece of 0.22 um2. The decap fill now uses sg13g2_decap_4, one for each four-site fill cell and
  two for each eight-site one, so no site is left empty.

The second run, on the GDS of commit 824d5f6 with both fixes, took 56 minutes for each block beside the record run,
at low priority:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - GDS
     - drc check
     - markers of the extra rules
   * - commit 824d5f6, ECO'd block
     - 56 min
     - M2Fil.b 36, M3Fil.b 2, M4Fil.b 2
   * - commit 824d5f6, revision B
     - 56 min
     - AFil.b 2, M1Fil.b 2, M2Fil.b 18, M3Fil.b 6, M4Fil.b 8

The pSD markers were gone. Every filler marker left was a pair of boxes that do not overlap in either axis and stand
0.36 to 0.38 um apart corner to corner, from parts of a region that touch only at a corner. The drop filter had
measured by projection, which skips such pairs. It now measures the Euclidean distance (commit 5e238be), and the fill
script fails on any pair nearer than 0.43 um before it writes (``make fill-check-bad`` shows it failing).

Our own count of fill pairs by Euclidean distance gave exactly the deck's 36, 2 and 2 on the ECO'd block's GDS of
824d5f6, and 0 on every layer of both blocks' final GDS, with no pSD space under 0.31 um or pSD area under 0.25 um2.
A third run, on the final GDS of both blocks (commit 03d89f7's fill, byte for byte the release's), was first started
beside the release run and stopped to keep the release's memory, then run after the release's sign-offs had ended.
It found nothing in either block, main rules and extra rules, in 30 minutes each:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1828 s
   SIGNOFF PARTIAL slc_eco (not signed off): 1 passed
   PASS  drc          3 of 3 items passed, 1828 s
   SIGNOFF PARTIAL slc_rev_b (not signed off): 1 passed
