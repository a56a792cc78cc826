release-1.1: three levels signed off from a clean checkout
=========================================================

Release 1.1 was made from commit 30e8637, in a fresh clone with an empty build folder, by
``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. The first runs the frozen design, the kit update
and the ECO, and revision B, each with its own checks and its sign-off with the release bars (nothing may be open,
and the pending list is empty), and ends with the power splits and the table of the ECO'd block against revision B.
It took 53 minutes on 8 threads. ``make handoff`` found the views of both blocks up to date and passed both checks
again in 3 s.

.. code-block:: none

   PASS feed-points       PASS check-routed       PASS routed-clocks      PASS scan-shift         PASS reset-x
   PASS random-starts     PASS eco                PASS check-kit          PASS check-eco          PASS check-routed-eco
   PASS routed-clocks-eco PASS feed-points-eco    PASS scan-shift-eco     PASS reset-x-eco        PASS handoff-check
   PASS rev-b-synth       PASS rev-b-final        PASS check-cells-rev-b  PASS rev-b-check-routed PASS rev-b-routed-clocks
   PASS rev-b-feed-points PASS rev-b-scan-shift   PASS rev-b-reset-x      PASS random-starts-rev-b
   PASS rev-b-equivalence-routed                  PASS rev-b-routed-timing                        PASS rev-b-handoff-check
   PASS rev-b-table
   (each with its bad case passing too: feed-points-bad, check-routed-bad, routed-clocks-bad, scan-shift-bad,
   reset-x-bad, random-starts-bad, check-kit-bad, check-eco-bad, handoff-bad, check-cells-rev-b-bad,
   rev-b-handoff-bad)
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS slc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS slc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slc_rev_b: 31 passed; not applicable: rebuilt, levels, faults
   HANDOFF CHECK PASS
   HANDOFF CHECK PASS

All three reports mark the run as a release, with no check left out. The record check found every figure of
route-6, eco-4 and rev-b-3 in runs/signoff.csv within its 2%, and every figure of the three reports equals that
run's but the bench's own run time.

.. list-table:: Release figures
   :header-rows: 1

   * - figure
     - slc (frozen)
     - slc_eco (release 1.0, handed off)
     - slc_rev_b (release 1.1, handed off)
   * - setup slack, worst, slow
     - +0.741 ns
     - +0.369 ns
     - +0.532 ns
   * - hold slack, worst, fast
     - +0.080 ns
     - +0.080 ns
     - +0.075 ns
   * - placed cells, cell area
     - 28,969, 579,481 um2
     - 29,325, 583,308 um2
     - 26,737, 566,722 um2
   * - power, typical, workload (estimate, typical corner, no glitches)
     - 15.03 mW
     - 15.20 mW
     - 7.32 mW (goal: at most 12.1 mW)
   * - IR drop, worst rail
     - 1.40 mV
     - 1.44 mV
     - 0.68 mV

Revision B's hand-off views are in build/rev_b/handoff: GDS, the LEF abstract (checked equal in pins, footprint
and obstructions to release 1.0's), the netlist, the func and shift SDCs, SPEF and Liberty at slow, typical and fast,
and the shift-mode models at slow and fast. Release 1.0's views are in build/handoff, as in release-1.0.

Not applicable: frozen for slc (its configuration freezes nothing), rebuilt (no committed view is compared with a
build), levels (no hardened block inside) and faults (no project fault is listed).

Not run: the kit's extra DRC rules and the density rules, at all three levels, as the configurations state. The SRAM
macros are black boxes to DRC and LVS. No chip-level tool has read the hand-off views. Release 1.0 was not built
again from its own commit 88478ab; that commit is unchanged, but its lock comparison would now fail, because the
specification's locked files have since gained revision B's limits and testbench.
