repair-3: sign-off of every level on the repaired RTL
=====================================================

The layouts are those that the files of the commit recording this run build: the RTL of 2e15e5a, the bench of
b268821 and the layout fixes of d16b929 and 7af8b53 (runs/repair-2.rst), with revision E's power row taken out of
tb/pending.
Each level was built in the working build (``make final``, ``make eco``, ``make rev-X-final`` and the fill targets,
eight threads), and each level's configuration was then run whole with ``signoff run signoff/LEVEL.toml -j 5
--record``, at most three at a time, followed by the project's own steps of ``make signoff`` for that level, the
density runs of the five filled blocks, and the power splits, fill coupling and tables. ``make signoff`` itself was
not called as one piece, so its exit status is not recorded. Revisions B and C were run again at the end, because
their frozen checks compare with the ECO'd and revision B layouts, which were rebuilt while their first runs were
going on. Both passed again with the same figures. A rebuild of the frozen design and of revision D in a
fresh clone of d16b929 gave routed DEFs equal to these byte for byte.

Sign-off
--------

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
   * - verdict
     - PASS (29)
     - PASS (30)
     - PASS (30)
     - PASS (30)
     - PASS (30)
     - PASS (30)
   * - setup, func, slow (ns)
     - +0.238
     - +0.278
     - +0.554
     - +0.247
     - +0.162
     - +0.132
   * - hold, fast (ns)
     - +0.087
     - +0.085
     - +0.027
     - +0.051
     - +0.069
     - +0.070
   * - setup, shift, slow (ns)
     - +3.264
     - +3.185
     - +3.690
     - +2.572
     - +3.661
     - +3.787
   * - worst path into the R data register, slow (ns)
     - +0.238
     - +0.278
     - +0.554
     - +0.364
     - +0.350
     - +0.229
   * - power, typical, workload (mW)
     - 15.11
     - 15.31
     - 7.68
     - 8.43
     - 7.38
     - 7.41
   * - IR drop, worst rail (mV)
     - 1.22
     - 1.15
     - 0.85
     - 0.74
     - 1.44
     - 0.95
   * - clk insertion delay, slow / fast (ns, own report)
     - 1.466 / 0.650
     - 1.509 / 0.663
     - 1.590 / 0.713
     - 1.640 / 0.729
     - 1.649 / 0.726
     - 1.672 / 0.723
   * - clk flop skew, slow / fast (ns, own report)
     - 0.128 / 0.051
     - 0.128 / 0.053
     - 0.180 / 0.085
     - 0.125 / 0.087
     - 0.181 / 0.145
     - 0.186 / 0.111
   * - SRAM lead, slow (ns)
     - 0.673
     - 0.688
     - 0.647
     - 0.714
     - 0.725
     - 0.663
   * - placed cells
     - 28,578
     - 29,217
     - 27,267
     - 27,891
     - 29,024
     - 28,054
   * - cell area (um2)
     - 577,634
     - 583,068
     - 573,180
     - 578,280
     - 581,991
     - 572,548
   * - routed wire (m)
     - 2.444
     - 2.452
     - 2.334
     - 2.310
     - 2.454
     - 2.483
   * - coverage, lines / branches
     - 99.1% / 97.8%
     - 99.1% / 97.8%
     - 99.1% / 97.9%
     - 99.0% / 97.6%
     - 99.1% / 97.9%
     - 99.1% / 97.9%
   * - mutants, all / control
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
     - 30 / 18
   * - rtl check, compare points left to random cycles
     - 39
     - 35
     - 37
     - 152
     - 20
     - 39

Revision C's bench runs at 7.407 ns, so its power is at 135 MHz. Every level's bench figures are those of the
specification: 936 MB/s of hits (1,080 MB/s for revision C), locked reads at 6 cycles, normal hits at 7 at most.
The two mutant survivors at every level are the control ones that the verification notes list (``response_error``
and ``wdata_sent``). The worst path into the R data register is the read bus into SEC-DED, one of the long-wire
paths that keep 0.2 ns. The worst paths of revisions D and E are no long-wire paths: queue head select into C1's
data input in revision D and the bank's way register into the miss unit's request address in revision E.

Own checks and density
----------------------

Every step that ``make signoff`` runs passed, each bad case failing as it must: the frozen design's routed, clock,
feed-point, scan-shift, reset-from-X, random-start and reset-edge checks, the kit and ECO checks, revisions B to E's
cell or floorplan checks, routed and clock checks, feed points, scan shift, reset from X, random starts, routed
equivalence proofs, routed timing and hand-off views, revision E's outline clearance, the density windows of every
filled block, and the power splits, fill coupling and tables of revisions B to E (the fill coupling of the ECO'd block and revision
B ran as well). The outline clearance table
(doc/outline_clearance.csv) was written again from these layouts, and ``make outline-clearance-check`` compares it.

The density runs of the ECO'd block and revisions B to E are open only on the rows of tb/pending: TM2.c, and the
800 um windows across the notch of AFil.g2 and M1Fil.h to M5Fil.h.

The fill coupling (``make eco-fill-coupling`` and ``make rev-X-fill-coupling``, on each level's sign-off SPEFs)
times the worst paths again with the metal fill grounded, an upper estimate of its effect:

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow: sign-off / grounded fill (ns)
     - hold, fast: sign-off / grounded fill (ns)
   * - ECO'd
     - +0.278 / +0.036
     - +0.085 / +0.086
   * - revision B
     - +0.554 / +0.229
     - +0.028 / +0.031
   * - revision C
     - +0.247 / -0.000
     - +0.051 / +0.065
   * - revision D
     - +0.162 / -0.131
     - +0.069 / +0.074
   * - revision E
     - +0.132 / -0.067
     - +0.070 / +0.071

Revisions C, D and E now keep less setup margin than their grounded-fill loss, where the layouts before the repair
kept +0.219, +0.195 and +0.269 ns. Sign-off's timing does not see fill, so this stays an open item and no fix was
made.

Not run: the kit's extra DRC rules (runs/extra-rules-1.rst ran them on release 1.5's GDS files), the mutant draws at
seeds 2 and 3, and ``make handoff`` as a target of its own (the hand-off checks of each level ran as own steps).
