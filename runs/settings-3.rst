settings-3: one make signoff over the six levels with the qualified data released with the held level
======================================================================================================

The run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 1065ae0 with an empty build folder, in a
folder beside the specification's lock so that the lock is compared, on 15 cores with the Makefile's eight flow
threads and five sign-off threads. It rebuilt every level from synthesis to GDS, the kit update and the ECO included,
ran the project's own steps with their bad cases, signed off the six levels, ran the density runs of the five filled
blocks, and ended with the power splits and tables. It started at 00:53 and ended at 04:27 UTC (214
minutes). For part of it the machine also ran a CI run and the trials of settings-2, so its time is not comparable
with qualified-2's. The routed DEFs of all six levels equal those of settings-2 in the working build (cmp).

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

``--record`` wrote runs/signoff.csv, which the next commit holds. The density runs are open only on the rules of
tb/pending (AFil.g2 and M*Fil.h on the windows that cross the notch, listed with 'tool:', and TM2.c, the chip's
TopMetal2).

128 of the project's 129 own steps passed, each bad case among them failing as it must. One failed:

.. code-block:: none

   FAIL outline-clearance-check, see build/outline-clearance-check.log
   doc/outline_clearance.csv differs from the layouts' clearance

The run's commit still held the clearance table of qualified-2's layouts. The table that this run's build gives is
byte for byte the one that commit 990ab58 took from the fresh fill of settings-2, so ``make outline-clearance-check``
was run again in the same build after that commit was pulled, and it passed. make exited with status 2 because of
that step alone. The fill coupling of revisions C to E is among the run's own steps, and that of the ECO'd block and revision B was measured once in the same build after their sign-offs (below). No binding clearance of any level or edge changed.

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
     - +0.512
     - +0.392
     - +0.784
     - +0.072
     - +0.107
     - +0.100
   * - worst setup path, slow
     - read bus, D2 to R
     - read bus, D2 to R
     - read bus, D2 to R
     - read bus, D2 to R
     - arbiter to D3's SRAM
     - queue head to D3's read enable
   * - read bus into the R data register, slow (ns)
     - +0.512
     - +0.392
     - +0.784
     - +0.072
     - +0.329
     - +0.276
   * - hold, fast (ns)
     - +0.082
     - +0.081
     - +0.056
     - +0.069
     - +0.057
     - +0.070
   * - setup, shift, slow (ns)
     - +3.789
     - +3.751
     - +3.553
     - +2.132
     - +3.701
     - +3.680
   * - power, typical, workload (mW)
     - 15.32
     - 15.53
     - 7.47
     - 8.83
     - 7.35
     - 7.35
   * - IR drop, worst rail (mV)
     - 1.06
     - 1.54
     - 0.79
     - 0.83
     - 0.97
     - 0.98
   * - clk insertion delay, slow / fast (ns, own report)
     - 1.710 / 0.750
     - 1.759 / 0.766
     - 1.568 / 0.690
     - 1.753 / 0.767
     - 1.782 / 0.769
     - 1.918 / 0.810
   * - clk flop skew, slow / fast (ns, own report)
     - 0.137 / 0.058
     - 0.142 / 0.060
     - 0.164 / 0.067
     - 0.128 / 0.067
     - 0.176 / 0.102
     - 0.182 / 0.134
   * - SRAM lead, slow (ns)
     - 0.672
     - 0.688
     - 0.662
     - 0.680
     - 0.733
     - 0.738
   * - placed cells
     - 29,104
     - 29,437
     - 27,105
     - 28,459
     - 28,158
     - 28,749
   * - cell area (um2)
     - 583,324
     - 586,989
     - 573,196
     - 584,999
     - 576,575
     - 578,572
   * - routed wire (m)
     - 2.493
     - 2.498
     - 2.374
     - 2.419
     - 2.495
     - 2.527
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
     - 742
     - 742
     - 186
     - 206
     - 21
     - 45

Every level passes its goals: 936 MB/s (1,080 at 7.407 ns for revision C), locked first beats in exactly six cycles
and normal hits in at most seven, the die area, and the power goals of revisions B to E (12.1, 9.3, 7.5 and 7.5 mW).
The default mutant draws leave ``response_error`` (98) and ``wdata_sent`` (102), the two control survivors of the
verification notes. At every level the bench passed all twelve runs with ``test=fabric_reset_settings`` in the fabric
reset entry, at 7.407 ns for revision C, and so did gatesim on the synthesized and routed netlists (24 of 24 items).

Three levels keep less than the 0.2 ns of the long-wire paths at slow:

- Revision C's worst path, +0.072 ns, is the read bus from D2's read register ``u_bank.u_data2.read_data[27]`` into
  the R data register ``u_rbuf.s_axi_rdata[21]``. It was +0.600 ns in qualified-2 and +0.020 ns in handshake-2.
- Revision D's worst path, +0.107 ns, runs from the slot arbiter's ``u_arb.second_valid`` to D3's SRAM, one of the
  grant paths to the bank macros.
- Revision E's worst path, +0.100 ns, runs from the queue's ``u_queue.head_select[5]`` to D3's read enable across the
  L. The routed repair reached +0.161 ns on it with its changed nets estimated.

With the metal fill grounded, which overstates what floating fill does, the worst setup slack at slow is +0.166 ns in
the ECO'd block, +0.497 ns in revision B, -0.119 ns in revision C, -0.152 ns in revision D and -0.118 ns in revision
E, and hold at fast stays positive (+0.070, +0.069, +0.077, +0.067 and +0.068 ns). ``make eco-fill-coupling`` and
``make rev-X-fill-coupling`` ran once in the same build after the sign-offs of their levels, while the last density
run was still going, and the run's own steps then measured revisions C to E again with the same figures.

Not run
-------

``make signoff`` does not build the chip-level reads of the hand-off views (``make handoff``) or the kit's extra DRC
rules (``make extra-rules``), and neither was run on these layouts. The mutant draws at seeds 2 and 3 were not run on
the RTL of 32e1669.
