qualified-2: one make signoff over the six levels with qualified data held through a reset
=========================================================================================

The run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 203a407 with an empty build folder, in
a folder beside the specification's lock so that the lock is compared, on 15 cores with the Makefile's eight flow
threads and five sign-off threads. It rebuilt every level from synthesis to GDS, the kit update and the ECO
included, ran the project's own steps with their bad cases, signed off the six levels, ran the density runs of the
five filled blocks, and ended with the power splits, fill coupling and tables. It started at 18:20 and ended at
20:54 UTC (154 minutes), and make exited with status 0. Later commits change documents and records only.

Two earlier calls of the same target were stopped. The first, in a fresh clone of 426c8e3, ran to revision E's
sign-off. Its frozen design and revisions B, C and D passed sign-off, and it failed two steps:

.. code-block:: none

   SIGNOFF FAIL slc_eco (not signed off): 29 passed; failed: electrical; ...
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_wdata[6]
   FAIL outline-clearance-check, see build/outline-clearance-check.log

The kit-update ECO had taken out a delay cell that the frozen layout's hold repair had left as the input buffer of
s_axi_wdata[6] (711d47f makes such a cell a buffer), and the committed clearance table had been written from the
fill of the layouts before 6b9b643 for revisions B to E (203a407 holds that run's own table, which the frozen design,
revisions B to E and the new ECO'd block all give). The second, in a fresh clone of a3f4b41, was stopped after 30
minutes when the clearance table's cause was found. Their builds are not part of this record.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS slc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS slc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS slc_rev_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS slc_rev_c: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS slc_rev_d: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS slc_rev_e: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PARTIAL slc_eco_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_b_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_c_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_d_density (not signed off): 0 passed; open: drc; ...
   SIGNOFF PARTIAL slc_rev_e_density (not signed off): 0 passed; open: drc; ...

The record check is not applicable while recording, and ``--record`` wrote runs/signoff.csv, which this commit
holds. The density runs are open only on the rules of tb/pending (AFil.g2 and M*Fil.h on the windows that cross the
notch, listed with 'tool:', and TM2.c, the chip's TopMetal2).

All 129 of the project's own steps that ``make signoff`` runs passed, each bad case among them failing as it must, the check of the committed clearance table against the six layouts included. With the metal fill grounded, which overstates what floating fill does, the worst setup slack at slow is
+0.039 ns in the ECO'd block, +0.616 ns in revision B, +0.104 ns in revision C, -0.033 ns in revision D and -0.098 ns in revision E (``make rev-X-fill-coupling`` for revisions C to E, and ``make eco-fill-coupling`` and ``make rev-b-fill-coupling``
run once after the run ended; revision B's in the first run's build, whose layout of revision B is this run's), and
hold at fast stays positive (+0.084, +0.060, +0.054, +0.072 and +0.080 ns).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - frozen
     - ECO'd
     - revision B
     - revision C
     - revision D
     - revision E
   * - setup, func, slow (ns)
     - +0.554
     - +0.258
     - +0.768
     - +0.485
     - +0.248
     - +0.179
   * - hold, fast (ns)
     - +0.080
     - +0.088
     - +0.050
     - +0.042
     - +0.076
     - +0.085
   * - setup, shift, slow (ns)
     - +3.405
     - +3.305
     - +3.997
     - +2.474
     - +3.900
     - +3.697
   * - read bus into the R data register, slow (ns)
     - +0.554
     - +0.258
     - +0.768
     - +0.600
     - +0.799
     - see below
   * - power, typical, workload (mW)
     - 15.52
     - 15.74
     - 7.91
     - 8.64
     - 7.43
     - 7.28
   * - IR drop, worst rail (mV)
     - 1.02
     - 1.04
     - 0.88
     - 1.19
     - 1.12
     - 1.13
   * - clk insertion delay, slow / fast (ns, own report)
     - 1.650 / 0.733
     - 1.697 / 0.746
     - 1.720 / 0.763
     - 1.837 / 0.795
     - 1.752 / 0.751
     - 1.772 / 0.761
   * - clk flop skew, slow / fast (ns, own report)
     - 0.126 / 0.064
     - 0.120 / 0.062
     - 0.137 / 0.062
     - 0.146 / 0.061
     - 0.173 / 0.074
     - 0.170 / 0.096
   * - SRAM lead, slow (ns)
     - 0.678
     - 0.690
     - 0.671
     - 0.688
     - 0.661
     - 0.720
   * - placed cells
     - 29,495
     - 29,891
     - 26,801
     - 27,843
     - 27,630
     - 27,690
   * - cell area (um2)
     - 588,065
     - 592,008
     - 569,745
     - 583,709
     - 569,809
     - 570,836
   * - routed wire (m)
     - 2.583
     - 2.589
     - 2.296
     - 2.410
     - 2.396
     - 2.422
   * - coverage, lines / branches
     - 99.2% / 97.8%
     - 99.2% / 97.8%
     - 99.2% / 97.9%
     - 99.2% / 97.9%
     - 99.2% / 97.9%
     - 99.2% / 97.9%
   * - mutants, all / control
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
   * - rtl check, compare points left to random cycles (of 19,325)
     - 144
     - 139
     - 85
     - 247
     - 140
     - 114

Every level passes its goals: 936 MB/s (1,080 at 7.407 ns for revision C), locked first beats in exactly six cycles
and normal hits in at most seven, the die area, and the power goals of revisions B to E (12.1, 9.3, 7.5 and 7.5 mW).
The default mutant draws leave ``response_error`` (98) and ``wdata_sent`` (102), the two control survivors of the
verification notes. Every level now has 5,755 scan flip-flops, one more than before, the core's ``link_alive``.
The worst setup path of revision E, +0.179 ns, runs from the bank's late way select ``u_bank.way_late[1]`` through
SEC-DED into the R data register ``u_rbuf.s_axi_rdata[43]``, along the read bus's route, and keeps less than the
0.2 ns of the long-wire paths. The sign-off's timing table holds the worst path of each endpoint only, so the read
bus's own paths from the read registers are not separated for revision E. The read-bus figures of the other levels
are the worst paths from a data SRAM's read register into the R data register in that table. Revision C's worst
path is elsewhere, at +0.485 ns.

Not run
-------

``make signoff`` does not build the chip-level reads of the hand-off views (``make handoff``) or the kit's extra DRC
rules (``make extra-rules``), and neither was run on these layouts. The mutant draws at seeds 2 and 3 were run on the
RTL of 6b9b643 in the working build, outside this run (the verification notes, section Mutant draws).
