route-4: the sign-off repeated on the final testbench
=====================================================

``make signoff`` on commit 88040de, from an empty build folder, after the testbench's new victim sequences and
reset start and the hand-off views. The RTL and the flow are those of route-3, and the flow gave the same routed
DEF, byte for byte, as a build of commit 30d74c9. It took 14.6 minutes on 8 threads.

.. code-block:: none

   PASS handoff
   PASS handoff-bad
   PASS  gatesim      22 of 22 items passed, 322 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS slc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed, and the record check found every figure of route-3 in runs/signoff.csv within its 2%
(they were equal). The bench on the synthesized and routed netlists (gatesim) ran the new sequences of sets 40 and
90 and the new reset start. The random-start runs (``make random-starts``) were added after this run and were
run on their own.
