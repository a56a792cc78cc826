release-1.5: five levels signed off, revision E built and handed off with its power goal open
============================================================================================

Release 1.5 was made from commit e40068f, in a fresh clone with an empty build folder where the specification's
lock is compared, by ``make signoff SIGNOFF_ARGS=--release`` (203 minutes on 15 cores) and then
``make handoff``. It signs off slc, slc_eco, slc_rev_b, slc_rev_c and slc_rev_d with release 1.4's layouts, and
builds, checks and hands off slc_rev_e, revision D with every shape inside its outline, with rev-e-2's figures. Revision
E does not pass the release bars: its power, 7.680 mW against the 7.5 mW goal, is on its tb/pending row, and under
``--release`` nothing may be open, so its sign-off reads SIGNOFF FAIL on that goal alone, and the make target ends
with exit status 1 for that reason. Every other check of revision E passed in the run. Later commits change documents
only.

Record
------

Revision E's rows of runs/signoff.csv come from ``signoff run signoff/slc_rev_e.toml --record`` on rev-e-2's layout
in the working build (commit d3a71e1), which gave SIGNOFF OPEN at 29 checks, open on the power goal alone (the record
check is not applicable while recording). The rows of the five other levels stand from releases 1.3 and 1.4, and
their layouts did not change. The release run's record check compares all six levels with those rows.

Release run
-----------

Every one of the run's 127 own steps passed, each bad case among them failing as it must: the checks of the frozen
design, the ECO and its checks, the builds and checks of revisions B, C, D and E with the density windows, revision
E's outline-clearance requirement and its bad cases, the check of the committed clearance table against the six
layouts, and the tables, power splits and fill coupling after the sign-offs. The sign-off lines (excerpts of the
log):

.. code-block:: none

   SIGNOFF PASS slc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS slc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slc_rev_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slc_rev_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slc_rev_d: 31 passed; not applicable: rebuilt, levels, faults
   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 7.6804 (at most 7.5) [open: 0.18 mW over the 7.5 mW goal (7.680 mW): ...]
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL slc_rev_e (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL slc_eco_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_b_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_c_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_d_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_e_density (not signed off): 0 passed; open: drc; ...
   PASS rev-e-power-split
   PASS rev-e-power-split-bad
   PASS rev-e-fill-coupling
   PASS rev-e-fill-coupling-bad
   PASS rev-e-table
   make: *** [Makefile:460: signoff] Error 1

The record check passed at every level, so the figures of all six levels equal their rows in runs/signoff.csv.
Revision E's sign-off repeated rev-e-2's figures: setup +0.533 ns at slow, hold +0.034 ns at fast, 7.680 mW,
IR drop 1.43 mV, 2.816 mm2 of bounding box. The density runs are open only on the rules listed in tb/pending: AFil.g2
and M1Fil.h to M5Fil.h on the windows that cross the notch (a fault of the deck on an L outline, listed with 'tool:',
which sign-off 1.6d flagged again on all five filled blocks; on revision E the deck flags eight windows on Metal2 and Metal3, the window at (800, 800) um among them, which holds the notch's corner) and TM2.c, the chip's TopMetal2.

With the two preload tests added to the bench's errors entry in this release, sign-off's coverage is 99.1% of lines
and 97.9% of branches for slc and slc_eco, 99.1% and 98.0% for revisions B, D and E and 98.9% and 97.7% for revision
C, against 97.6% to 97.7% of branches in release 1.4. Each level's default mutant draw caught 30 of 30 and 18 of 20 in
control logic, with the survivors 98 and 103.

Compared with cmp:

- the routed DEFs and netlists of slc, slc_eco, slc_rev_b, slc_rev_c and slc_rev_d, and the filled GDS files of
  slc_eco, slc_rev_b, slc_rev_c and slc_rev_d, equal byte for byte those of release 1.4's release run (commit 8cfc370),
  whose build was still on this machine. The unfilled GDS files of the five levels differ from release 1.4's only in the
  date fields of their library and structure records, which a short script blanked before comparing (read once, not
  part of the project);
- revision E's routed DEF, netlist and filled GDS equal those of the working build of rev-e-2 (commit d3a71e1).

``make handoff`` took 28 seconds, since make signoff had built and checked the views of the five handed-off blocks;
it checked them again and read them with the router and the timer: five HANDOFF CHECK PASS and five HANDOFF READ
PASS lines, revision E's among them, with its abstract held against its own routed DEF and the clearance table.
Revision E's fill coupling in the run repeated rev-e-2's (grounded fill: setup +0.269 ns at slow, hold +0.051 ns at
fast). The run's table of revision D against revision E (``make rev-e-table``) equals the committed runs/rev_e_table.rst
but for revision E's verdict in its header, FAIL under the release bars where the committed table, written from the
record run, reads OPEN.

The run took 203 minutes against release 1.4's 150, with a sixth level and its density run, which started last, at
137 minutes, under the limit of three filled blocks' runs at once and behind the density runs of revisions C and D.
