route-5 and eco-3: both levels through make signoff
===================================================

``make signoff SIGNOFF_ARGS=--record`` on commit 900ca28, in a fresh clone with an empty build folder: synthesis,
the frozen flow to GDS, the frozen design's own checks and sign-off (route-5), then the kit update, the ECO, the
ECO's own checks, the hand-off views and the ECO's sign-off (eco-3). It took 35 minutes on 8 threads. The figures of
both went into runs/signoff.csv.

Every own check passed, on the frozen design and on the ECO:

.. code-block:: none

   PASS random-starts
   PASS eco
   PASS check-kit
   PASS check-eco
   PASS check-eco-bad
   PASS routed-clocks-eco
   PASS scan-shift-eco
   PASS reset-x-eco
   PASS handoff
   PASS handoff-bad

Both sign-off runs passed every check but one, the comparison of the locked limits, which failed in both:

.. code-block:: none

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 2 of 2 locked files are missing or changed: signoff/slc.limits.toml, signoff/slc_eco.limits.toml
   SIGNOFF FAIL slc (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL slc_eco (not signed off): 29 passed; failed: lock; not applicable: rebuilt, levels, faults, record

The clone compared its limits with an outdated copy of the specification's locked files, kept beside it from an
earlier test, which still lacked the outline goal. With the current files in its place, ``--only lock`` on the same
clone passed (2 of 2). Nothing of the design failed, but these two runs are not a SIGNOFF PASS, and the release run
repeats both from a clean checkout.

The frozen design's layout and its sign-off figures are those of route-4. The bench has twelve runs now, with the new
line-rate run and the fill-ready check, and the record gained the line-rate figures (707 MB/s for one-beat hits,
936 for line-aligned two-beat hits and longer, 704 for two-beat hits that span two lines).

The ECO's layout and figures are those of eco-2, which was the same ECO on the same frozen database. The table below
is written by scripts/eco_table.py from the sign-off reports of the release 1.0 run (runs/release-1.0.rst), which
repeated route-5 and eco-3 from a clean checkout and passed at both levels, and from the ECO's own report of that run.
Every figure in it equals route-5's and eco-3's; only the verdict differs, since route-5 and eco-3 failed on the lock
comparison.

.. include:: eco_table.rst

The ECO's own clock report (``make routed-clocks-eco``, with the updated kit and the ECO's SPEF) gives 0.170 ns of
clk flop skew and 1.604 ns of insertion delay at slow, and the SRAM branch 0.670 ns ahead of the flops' mean
(0.654 ns on the frozen design). The clock tree itself is unchanged, as the frozen check holds. The routed check gives
58.00% of the L-shaped core in cells, against 57.85% frozen.

The ECO script's "before" line (setup 0.684 ns, hold 0.065 ns at global route) is read with the updated Liberty,
which has no banned cell, so the paths through the 300 banned gates were untimed there. It is not a figure of the
frozen design under the new kit.

Not run: the kit's extra DRC rules and the density rules, which the configuration leaves out for a block of this
size (both levels). The equivalence proof of the routed netlist left 54 (frozen) and 80 (ECO) compare points, all on
SRAM data inputs, to random simulation in the rtl check, which passed.
