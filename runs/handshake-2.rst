handshake-2: one make signoff over the six levels of the reset handshake's RTL
==============================================================================

The run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 491933d with an empty build folder, in
a folder beside the specification's lock so that the lock is compared, on 15 cores with the Makefile's eight flow
threads and five sign-off threads. It rebuilt every level from synthesis to GDS, the kit update and the ECO
included, ran the project's own steps with their bad cases, signed off the six levels, ran the density runs of the
five filled blocks, and ended with the power splits, fill coupling and tables. It started at 10:44 and ended at
13:37 UTC (172 minutes), and make exited with status 0. Later commits change documents and records only.

Two earlier calls of the same target, in fresh clones of 821eb4e and 0d6c2ff, were stopped at their first failure
and are described in runs/handshake-1.rst. Their builds are not part of this record.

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

All 129 of the project's own steps that ``make signoff`` runs passed, each bad case among them failing as it must:
the checks of the frozen design, the kit update, the ECO and its checks, the builds and checks of revisions B, C, D
and E with their equivalence proofs, routed timing and hand-off checks, the density windows, revision E's outline
requirement, the check of the committed clearance table against the six layouts, and the power splits, fill
coupling and tables after the sign-offs. With the metal fill grounded, which overstates what floating fill does, the
worst setup slack at slow is -0.285 ns in revision C, +0.101 ns in revision D and -0.050 ns in revision E (``make
rev-X-fill-coupling``), and hold at fast stays positive (+0.058, +0.073 and +0.092 ns). The fill coupling of the
ECO'd block and revision B is not part of ``make signoff``. ``make eco-fill-coupling`` and ``make rev-b-fill-coupling``,
run once in the run's build after it ended, gave +0.005 and +0.834 ns of setup at slow and +0.074 and +0.062 ns of
hold at fast with grounded fill.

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
     - +0.771
     - +0.352
     - +0.968
     - +0.020
     - +0.305
     - +0.086
   * - hold, fast (ns)
     - +0.081
     - +0.083
     - +0.055
     - +0.049
     - +0.078
     - +0.073
   * - setup, shift, slow (ns)
     - +3.684
     - +3.634
     - +3.997
     - +2.712
     - +3.817
     - +4.033
   * - read bus into the R data register, slow (ns)
     - +0.808
     - +0.352
     - +1.195
     - +0.020
     - above +0.305
     - +0.432
   * - power, typical, workload (mW)
     - 15.55
     - 15.78
     - 8.15
     - 8.94
     - 7.33
     - 7.07
   * - IR drop, worst rail (mV)
     - 1.34
     - 1.40
     - 0.96
     - 1.10
     - 0.99
     - 0.64
   * - clk insertion delay, slow / fast (ns, own report)
     - 1.641 / 0.730
     - 1.686 / 0.744
     - 1.747 / 0.780
     - 1.519 / 0.677
     - 1.812 / 0.787
     - 1.674 / 0.721
   * - clk flop skew, slow / fast (ns, own report)
     - 0.139 / 0.060
     - 0.145 / 0.058
     - 0.168 / 0.073
     - 0.121 / 0.069
     - 0.180 / 0.086
     - 0.172 / 0.095
   * - SRAM lead, slow (ns)
     - 0.645
     - 0.657
     - 0.640
     - 0.663
     - 0.670
     - 0.722
   * - placed cells
     - 29,074
     - 29,873
     - 27,335
     - 27,547
     - 27,494
     - 27,113
   * - cell area (um2)
     - 584,649
     - 592,242
     - 574,927
     - 576,976
     - 573,178
     - 566,619
   * - routed wire (m)
     - 2.500
     - 2.508
     - 2.269
     - 2.395
     - 2.429
     - 2.367
   * - coverage, lines / branches
     - 99.1% / 97.8%
     - 99.1% / 97.8%
     - 99.1% / 97.9%
     - 99.1% / 97.9%
     - 99.1% / 97.9%
     - 99.1% / 97.9%
   * - mutants, all / control
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
   * - rtl check, compare points left to random cycles (of 19,322)
     - 75
     - 155
     - 87
     - 111
     - 146
     - 96

Every level passes its goals: 936 MB/s (1,080 at 7.407 ns for revision C), locked first beats in exactly six cycles
and normal hits in at most seven, the die area, and the power goals of revisions B to E (12.1, 9.3, 7.5 and 7.5 mW).
The mutant draws leave ``response_error`` (98) and ``wdata_sent`` (102), the two control survivors of the verification
notes. The worst setup path of revision C is the read bus into SEC-DED at +0.020 ns, and revision E's is a tag read
register of T1 into the miss unit's victim tag at +0.086 ns, no long-wire path. The read-bus figure of revision D is
its worst setup slack, which is a path from T0's read register into the miss unit, since no read-bus path is worse.

Not run
-------

``make signoff`` does not build the chip-level reads of the hand-off views (``make handoff``), the kit's extra DRC
rules (``make extra-rules``) or the mutant draws at seeds 2 and 3, and none of them was run on these layouts.
