release-1.4: five levels signed off, revision D handed off
==========================================================

Release 1.4 was made from commit 8cfc370, in a fresh clone with an empty build folder where the specification's
lock is compared, by ``make signoff SIGNOFF_ARGS=--release`` (150 minutes on 15 cores) and then ``make handoff``.
It signs off all five levels: slc, slc_eco, slc_rev_b and slc_rev_c with release 1.3's layouts, and slc_rev_d,
revision B in the chip's compact outline, with rev-d-2's figures.

Record
------

Revision D's rows of runs/signoff.csv come from ``signoff run signoff/slc_rev_d.toml --record`` on rev-d-2's layout
in the working build (commit a1859c3), which gave SIGNOFF PASS at 30 checks (the record check is not applicable while
recording). We did not run ``make signoff SIGNOFF_ARGS=--record`` over all five levels, because the rows of the four
other levels stand from release 1.3's record and their layouts had not changed, and the time for a five-level record
and a release run from a clean checkout one after the other was not left in the session. The release run's record
check below compares all five levels with those rows.

Release run
-----------

All 99 own steps of the run passed, each bad case among them failing as it must: the checks of the frozen
design, the ECO and its checks, the builds and checks of revisions B, C and D with the density windows, and the
tables, power splits and fill coupling after the sign-offs. The sign-off lines and the last steps (excerpts of the
two logs):

.. code-block:: none

   SIGNOFF PASS slc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS slc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slc_rev_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slc_rev_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slc_rev_d: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PARTIAL slc_eco_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_b_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_c_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_d_density (not signed off): 0 passed; open: drc; ...
   PASS rev-d-power-split
   PASS rev-d-power-split-bad
   PASS rev-d-fill-coupling
   PASS rev-d-fill-coupling-bad
   PASS rev-d-table
   HANDOFF CHECK PASS
   HANDOFF CHECK PASS
   HANDOFF CHECK PASS
   HANDOFF CHECK PASS

``make handoff`` took 5 seconds, since make signoff had built and checked the views of the four handed-off blocks;
it checked them again, and the four hand-off checks passed. Revision D's fill coupling in the run repeated rev-d-2's
(grounded fill: setup +0.195 ns at slow, hold +0.049 ns at fast), and runs/rev_d_table.rst is the run's table of
revision B against revision D (``make rev-d-table``).

The record check passed at every level (26 of 26 items), so the figures of all five levels equal their rows in
runs/signoff.csv. Revision D's sign-off repeated rev-d-2's figures: setup +0.521 ns at slow, hold +0.053 ns at fast,
7.417 mW, 2.816 mm2 of bounding box. The density runs are open only on the rules listed in tb/pending: AFil.g2 and
M1Fil.h to M5Fil.h on the windows that cross the notch (a fault of the deck on an L outline, listed with 'tool:',
which sign-off 1.6d flagged again on all four filled blocks) and TM2.c, the chip's TopMetal2.

Compared with cmp:

- the routed DEFs and netlists of slc, slc_eco, slc_rev_b and slc_rev_c, and the filled GDS files of slc_eco,
  slc_rev_b and slc_rev_c, equal byte for byte those of release 1.3's release run (commit a37535d), whose build was
  still on this machine;
- revision D's routed DEF and filled GDS equal those of the working build of rev-d-2 (commit 8b87aa7).

The run took 150 minutes against release 1.3's 82, with a fifth level and its density run, and with the density
runs of revisions C and D last in line under the limit of three filled blocks' runs at once.
