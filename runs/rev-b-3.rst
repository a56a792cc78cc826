route-6, eco-4 and rev-b-3: three levels through make signoff
=============================================================

``make signoff SIGNOFF_ARGS=--record`` on commit 8949b09, in a fresh clone with an empty build folder: synthesis, the
frozen flow to GDS, its own checks and sign-off (route-6); the kit update, the ECO, its own checks, its hand-off views
and sign-off (eco-4); and revision B's synthesis and layout on the updated kit, its own checks, hand-off views and
sign-off (rev-b-3), ending with the power splits and the table of the ECO'd block against revision B. It took 58
minutes on 8 threads, with a CI test running beside it for 18 of them. Every own check passed, and all three levels
signed off:

.. code-block:: none

   SIGNOFF PASS slc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS slc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS slc_rev_b: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. runs/signoff.csv now holds the figures of all
three; the rows of slc and slc_eco are unchanged from route-5 and eco-3. Every figure of rev-b-3's sign-off equals
rev-b-2's, since the flow repeats at a fixed thread count, and so do route-6's and eco-4's equal route-5's and
eco-3's. The table below is written by ``make rev-b-table`` from the reports of eco-4 and rev-b-3.

.. include:: rev_b_table.rst

Revision B's own checks, with their lines:

.. code-block:: none

   PASS check-cells-rev-b        banned cells 0 before, 0 after; 9 macros at their frozen origins and orientations
   PASS rev-b-check-routed       50.93% synthesized, 57.34% routed; 78 clk gates over 5,060 of 5,380 flops
   PASS rev-b-routed-clocks      clk skew 0.200 ns, insertion 1.645 ns, SRAM branch 0.656 ns ahead at slow
   PASS rev-b-feed-points        126 VDD and 117 VSS feed points, equal to release 1.0's
   PASS rev-b-scan-shift         nine chains shift through the routed netlist
   PASS rev-b-reset-x            no control output unknown after both resets
   PASS random-starts-rev-b      96 of 96 runs pass from random starts, the bad case fails
   PASS rev-b-routed-timing      func setup +0.534 ns at slow, hold +0.073 ns at fast; gate enables +1.036 ns
   PASS rev-b-handoff-check      abstract equal to release 1.0's; SDC slacks within 1 ps after the reference shift

Not in this run: the routed equivalence proof of revision B (``make rev-b-equivalence-routed``), which joined make
signoff after commit 8949b09 and passed on the same layout in the working build.
