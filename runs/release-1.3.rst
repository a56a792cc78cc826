release-1.3: four levels, first release run (failed)
====================================================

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

The release run from a clean checkout has to be repeated on the fixed commit, and release 1.3 is not made yet.
