release-1.0: both levels signed off from a clean checkout
========================================================

Release 1.0 was made from commit 88478ab, in a fresh clone with an empty build folder, by
``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. The first runs synthesis, the frozen flow to GDS,
every own check of the frozen design and its sign-off, then the kit update, the ECO, every own check of the ECO and
the hand-off, and the ECO's sign-off, both sign-offs with the release bars (nothing may be open, and the pending
list is empty). It took 39 minutes on 8 threads, and ``make handoff`` found its views up to date and passed its check
again.

.. code-block:: none

   PASS feed-points      PASS check-routed      PASS routed-clocks     PASS scan-shift        PASS reset-x
   PASS random-starts    PASS eco               PASS check-kit         PASS check-eco         PASS check-routed-eco
   PASS routed-clocks-eco PASS feed-points-eco  PASS scan-shift-eco    PASS reset-x-eco       PASS handoff
   (each with its bad case passing too: feed-points-bad, check-routed-bad, routed-clocks-bad, scan-shift-bad,
   reset-x-bad, random-starts-bad, check-kit-bad, check-eco-bad, handoff-bad)
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS slc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 162 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS slc_eco: 31 passed; not applicable: rebuilt, levels, faults
   HANDOFF CHECK PASS

Both reports mark the run as a release, with no check left out. The record check found every figure of route-5 and
eco-3 in runs/signoff.csv within its 2%, and the layouts are those of route-5 and eco-3.

.. list-table:: Release figures
   :header-rows: 1

   * - figure
     - slc (frozen)
     - slc_eco (ECO'd, handed off)
   * - setup slack, worst, slow
     - +0.741 ns
     - +0.369 ns
   * - hold slack, worst, fast
     - +0.080 ns
     - +0.080 ns
   * - placed cells, cell area
     - 28,969, 579,481 um2
     - 29,325, 583,308 um2
   * - power, typical, workload (estimate, typical corner, no glitches)
     - 15.03 mW
     - 15.20 mW
   * - IR drop, worst rail
     - 1.40 mV
     - 1.44 mV

Not applicable: frozen (the frozen design's configuration freezes nothing), rebuilt (no committed view is compared
with a build), levels (no hardened block inside) and faults (no project fault is listed).

Not run: the kit's extra DRC rules and the density rules ("the kit's extra rules were not run: this is a release of
over 10,000 cells", "density was not checked"), at both levels. The SRAM macros are black boxes to DRC and LVS. No
chip-level tool has read the hand-off views.
