release-1.2: three levels signed off with the filled blocks
===========================================================

Release 1.2 was made from commit 03d89f7, in a fresh clone with an empty build folder, by
``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. The first runs the frozen design, the kit update
and the ECO with its fill, and revision B with its fill, each with its own checks and its sign-off with the release
bars, then the density runs of both filled blocks and the table of the ECO'd block against revision B. It took
78 minutes on 15 cores. ``make handoff`` then found the views of both blocks up to date and passed both checks again
in 3 s.

.. code-block:: none

   PASS feed-points        PASS check-routed        PASS routed-clocks      PASS scan-shift         PASS reset-x
   PASS random-starts      PASS eco                 PASS eco-fill           PASS check-kit          PASS check-eco
   PASS check-routed-eco   PASS routed-clocks-eco   PASS feed-points-eco    PASS scan-shift-eco     PASS reset-x-eco
   PASS handoff-check      PASS rev-b-synth         PASS rev-b-final        PASS rev-b-fill         PASS check-cells-rev-b
   PASS rev-b-check-routed PASS rev-b-routed-clocks PASS rev-b-feed-points  PASS rev-b-scan-shift   PASS rev-b-reset-x
   PASS random-starts-rev-b                         PASS rev-b-equivalence-routed                   PASS rev-b-routed-timing
   PASS rev-b-handoff-check                         PASS density-windows    PASS rev-b-density-windows
   PASS rev-b-table
   (each with its bad case passing too: feed-points-bad, check-routed-bad, routed-clocks-bad, scan-shift-bad,
   reset-x-bad, random-starts-bad, check-kit-bad, check-eco-bad, handoff-bad, check-cells-rev-b-bad,
   rev-b-handoff-bad, density-windows-bad, fill-check-bad)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS slc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS slc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slc_rev_b: 31 passed; not applicable: rebuilt, levels, faults
   OPEN  drc          3 of 10 items passed, 1251 s
   SIGNOFF PARTIAL slc_eco_density (not signed off): 0 passed; open: drc
   OPEN  drc          3 of 10 items passed, 1173 s
   SIGNOFF PARTIAL slc_rev_b_density (not signed off): 0 passed; open: drc
   HANDOFF CHECK PASS
   HANDOFF CHECK PASS

The record check found every figure of route-7, eco-5 and rev-b-4 in runs/signoff.csv within its 2%. The density
runs are partial by design, since they run the drc check alone, and open on the three rules that stand in
signoff/pending for them (TM2.c, and AFil.g2 and MFil.h on the windows that cross the notch).

Records before it
-----------------

``make signoff SIGNOFF_ARGS=--record`` on commit 824d5f6, in the working build, recorded slc as route-7 (SIGNOFF
PASS, 29 checks, every own check passing) in 69 minutes. The kernel ended slc_eco's sign-off there for memory, with
five sign-offs of filled blocks and the extra rules' runs at once, and the extra rules then found corner-spacing
pairs in the fill. After the fix (commit 5e238be) both filled levels were refilled and signed off on their own with
``--record``: eco-5 (SIGNOFF PASS, 30 checks, 28 minutes) and rev-b-4 (SIGNOFF PASS, 30 checks, 30 minutes). Only the
power rows of runs/signoff.csv moved, by the decaps' leakage: 15.201 to 15.241 mW for slc_eco and 7.324 to 7.365 mW
for slc_rev_b. make signoff now starts no more than three sign-offs of filled blocks at once.

Layouts against release 1.1
---------------------------

``scripts/def_compare.py`` compared each routed DEF of this release's build with release 1.1's build of commit
30e8637, line by line, apart from fill and decap cells and the component count. The frozen design's DEF is also
byte for byte release 1.1's, and both filled GDS files are byte for byte those of the record build.

.. code-block:: none

   == base
   DEF COMPARE PASS: 628732 lines equal apart from fill and decap cells
   == eco
   before: 7354 sg13g2_fill_1, 253868 sg13g2_fill_2
   after: 99836 sg13g2_decap_4, 7354 sg13g2_fill_1, 6814 sg13g2_fill_2, 2539 sg13g2_fill_4, 10576 sg13g2_fill_8
   DEF COMPARE PASS: 635154 lines equal apart from fill and decap cells
   == rev_b
   before: 6519 sg13g2_fill_1, 258856 sg13g2_fill_2
   after: 102047 sg13g2_decap_4, 6519 sg13g2_fill_1, 6212 sg13g2_fill_2, 2279 sg13g2_fill_4, 10998 sg13g2_fill_8
   DEF COMPARE PASS: 589291 lines equal apart from fill and decap cells

Figures
-------

.. list-table:: Release figures
   :header-rows: 1

   * - figure
     - slc (frozen)
     - slc_eco (release 1.0, handed off)
     - slc_rev_b (release 1.1, handed off)
   * - setup slack, worst, slow / hold slack, worst, fast
     - +0.741 / +0.080 ns
     - +0.369 / +0.080 ns
     - +0.532 / +0.075 ns
   * - placed cells, cell area
     - 28,969, 579,481 um2
     - 29,325, 583,308 um2
     - 26,737, 566,722 um2
   * - power, typical, workload (estimate, no glitches)
     - 15.03 mW
     - 15.24 mW
     - 7.36 mW (goal: at most 12.1 mW)
   * - IR drop, worst rail
     - 1.40 mV
     - 1.40 mV
     - 0.73 mV
   * - coverage, lines / branches
     - 99.1% / 97.6%
     - 99.1% / 97.6%
     - 99.1% / 97.7%
   * - mutants caught, all modules / control logic (default draw)
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - global density, Activ / Metal1 / Metal2 / Metal5 / TopMetal1
     - not run
     - 38.6 / 41.1 / 40.2 / 54.6 / 27.7%
     - 38.6 / 41.1 / 40.5 / 54.8 / 27.7%
   * - bench
     - 936 MB/s, locked 6 / 6, normal hit 7, line rate 707 / 936 / 704
     - the same
     - the same

After the release's sign-offs, ``make extra-rules`` ran the kit's extra rules on both blocks' final GDS, byte for byte
the release's, and found nothing (runs/extra-rules-1.rst). No chip-level tool has read the views.
