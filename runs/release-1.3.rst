release-1.3: four levels signed off and handed off
==================================================

Release 1.3 was made from commit a37535d, in a fresh clone with an empty build folder, by ``make signoff
SIGNOFF_ARGS=--release`` (82 minutes on 15 cores) and then ``make handoff`` (the release run at the end of this
record). It signs off all four levels: slc, slc_eco and slc_rev_b with their figures unchanged, and slc_rev_c, the
135 MHz speed grade, with rev-c-5's figures. The two release runs before it are recorded too.

Record
------

``make signoff SIGNOFF_ARGS=--record`` on commit d769cac (the two commits after it change documents only), in the
working build, ran the four levels with every own
check and its bad cases in 110 minutes, and gave SIGNOFF PASS for slc, slc_eco, slc_rev_b and slc_rev_c (the record
check is not applicable while recording). The density runs of the three filled blocks ended open only on the rules
listed in tb/pending. Only revision C's rows of runs/signoff.csv moved, to rev-c-5's figures (commit 51f0ef8). The
routed DEFs of slc, slc_eco and slc_rev_b in that build equal release 1.2's byte for byte, and so do the filled GDS
files of both handed-off blocks.

First release run
-----------------

A fresh clone of commit 51f0ef8 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--release`` (112 minutes)
and then ``make handoff`` (3 minutes). Every sign-off passed with the release bars, and every own check passed but
one:

.. code-block:: none

   SIGNOFF PASS slc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS slc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slc_rev_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slc_rev_c: 31 passed; not applicable: rebuilt, levels, faults
   FAIL rev-b-table, see build/rev-b-table.log
   POWER SPLIT FAIL _13414_ of the netlist is not in the power table

Cause. The ECO's rule named its start database as ``$(ORFS_RESULTS)/6_final.odb``, which follows the level of the
step being run. Revision B's cell check reads the ECO'd DEF as the layout it replaces, so in a clean build, where
revision B's routed database is newer than the ECO's output, ``make rev-b-check-cells`` ran the ECO again with
revision B's database as its start and wrote the result over the ECO'd block, while the ECO'd block's sign-off was
still running. The log shows it:

.. code-block:: none

   ECO_START_ODB=/var/cache/rel13/build/flow/results/ihp-sg13g2/slc/rev_b/6_final.odb

The table of the ECO'd block against revision B then found a netlist that did not match the sign-off's power table.
In that build the routed DEFs of slc and slc_rev_b equal release 1.2's and revision C's equals the record build's,
but the ECO'd block's does not, so the release is void. The working build, where revision B's database was older
than the ECO's output, was not affected: its ECO'd DEF equals release 1.2's.

Fix. The ECO's rule now names the frozen design's results (ECO_START) whatever the level of the step. With revision
B's database made newer than the ECO's output, ``make rev-b-check-cells`` no longer runs the ECO.

The release run from a clean checkout had to be repeated on the fixed commit.

Second release run
------------------

The machine was replaced before the repeat, so the working build and the first release run's build were gone. A
fresh clone of commit a37535d with an empty build folder, in a folder that had no copy of the specification's locked
limits beside it, ran ``make signoff SIGNOFF_ARGS=--release`` (92 minutes) and ``make handoff``. Every own check and
its bad cases passed, the hand-off check passed for all three blocks, and sign-off passed at all four levels, but
its lock check was not applicable, so each level has one check fewer than in the record:

.. code-block:: none

   SIGNOFF PASS slc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS slc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS slc_rev_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS slc_rev_c: 30 passed; not applicable: lock, rebuilt, levels, faults

Since the lock is part of what a release signs off, the run was repeated from a clone where the lock is compared.
``signoff run --only lock`` on the same commit passed at all four levels (3 of 3 items each).

Release run
-----------

A fresh clone of commit a37535d with an empty build folder, placed where the specification's lock is compared, ran
``make signoff SIGNOFF_ARGS=--release`` in 82 minutes and then ``make handoff``, which found the views up to date and
passed the three hand-off checks again. All 73 own steps of the run passed, each bad case among them failing as it
must: the checks of the frozen design, the ECO and its checks, revision B's and revision C's builds and checks with
the density windows, and the tables, power split and fill coupling after the sign-offs. The sign-off lines and the
last steps (excerpts of the two logs):

.. code-block:: none

   SIGNOFF PASS slc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS slc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slc_rev_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slc_rev_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL slc_eco_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_b_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_c_density (not signed off): 0 passed; open: drc; ...
   PASS rev-b-table
   PASS rev-c-power-split
   PASS rev-c-fill-coupling
   PASS rev-c-table
   HANDOFF CHECK PASS
   HANDOFF CHECK PASS
   HANDOFF CHECK PASS

The record check passed at every level (26 of 26 items), so the figures of all four levels equal their rows in
runs/signoff.csv: slc, slc_eco and slc_rev_b are unchanged from release 1.2, and slc_rev_c has rev-c-5's. The
density runs are open only on the rules listed in tb/pending: AFil.g2 and M1Fil.h to M5Fil.h on the windows that
cross the notch (a fault of the deck on an L outline, listed with 'tool:', and sign-off 1.6d flagged the same
windows again) and TM2.c, the chip's TopMetal2.

Compared with cmp in the same session:

- the routed DEFs and netlists of slc, slc_eco and slc_rev_b, and the filled GDS files of slc_eco and slc_rev_b,
  equal byte for byte those of a build of release 1.2's commit 03d89f7 (``make synth final eco eco-fill rev-b-synth
  rev-b-final rev-b-fill``) made on this machine;
- revision C's routed DEF, netlist and filled GDS equal those of a build of the record's commit d769cac
  (``make rev-c-synth rev-c-final rev-c-fill``) made on this machine.

The second release run's build gave the same DEFs, netlists and filled GDS files.
