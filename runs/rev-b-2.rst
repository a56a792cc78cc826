rev-b-2: revision B's clock gating
==================================

The second revision B run took the patched RTL of rev_b/ (34 new clock gates over 1,383 flops, commit 4b4f91a)
through synthesis and the layout on the updated kit with the settings of rev-b-1, then through the project's own
checks of revision B and ``signoff run signoff/slc_rev_b.toml`` (working tree of commit 8949b09, whose flow files
equal 4b4f91a's). Synthesis gave 18,856 cells against 21,649 for release 1.0's RTL on the same kit, since the hold
multiplexers of the gated registers are gone.

The power goal is met at the first attempt. Sign-off's power on the workload at typical is 7.32 mW against 12.1 mW
(estimates, no glitches), and every check passed but the record, which has no row for slc_rev_b yet.

.. code-block:: none

   PASS  power        4 of 4 items passed, 366 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for slc_rev_b: run once with --record, and commit it
   SIGNOFF FAIL slc_rev_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The power split (``make power-split``) shows where the 8.55 mW went, against rev-b-1's 15.88 mW.

.. list-table:: Power by part, rev-b-1 and rev-b-2 (mW, estimates at typical)
   :header-rows: 1

   * - part
     - rev-b-1
     - rev-b-2
   * - flip-flops, clk, ungated
     - 7.711 (1,700)
     - 1.547 (320)
   * - flip-flops, clk, gated
     - 0.336 (3,680)
     - 0.798 (5,060)
   * - flip-flops, hclk
     - 0.268
     - 0.269
   * - clock gates
     - 0.090 (54)
     - 0.160 (88)
   * - clock-tree buffers and inverters
     - 5.529 (1,217)
     - 2.723 (1,315)
   * - SRAMs
     - 1.035
     - 1.035
   * - other logic
     - 0.907
     - 0.793
   * - total
     - 15.877
     - 7.324

Gating took 6.16 mW off the flops' clock pins and 2.81 mW off the tree, whose leaf buffers under a closed gate idle,
for 0.47 mW more in the newly gated flops and 0.07 mW in the new gates. The specification's estimate was about
9.0 mW. The tree has more cells than rev-b-1's, because each of the 88 gates has a branch of its own, but fewer of
them toggle every cycle. The remaining ungated clk flops are valid bits, state, counters, credit and hazard
registers, synchronizers and the two error logs that load every cycle.

The gates moved 21,331 um in all to the medians of their flops, and hold repair after the tree added 443 buffers, as
in rev-b-1. The project's clock report gives 0.200 ns of clk flop skew and 1.645 ns of insertion delay at slow, and
the SRAM branch 0.656 ns ahead of the flops' mean, inside 0.6 to 0.8 ns.

.. list-table:: Flow and sign-off timing, rev-b-2
   :header-rows: 1

   * - figure
     - flow (``make rev-b-routed-timing``)
     - sign-off
   * - setup, func, slow, max RC (ns)
     - +0.534
     - +0.532
   * - hold, func, fast, min RC (ns)
     - +0.073
     - +0.075
   * - setup, shift, slow (ns)
     - +3.103
     - +3.187
   * - hold, shift, fast (ns)
     - +0.073
     - +0.075

The flow and sign-off agree within 2 ps in func. The worst setup at slow (+0.53 ns, every path, the gate enables and
the long-wire paths among them) keeps the 0.2 ns margin. Every own check of revision B passed: cells and macros
against the ECO'd block with its bad cases, the routed check (57.34% of the L-shaped core), the clock report, the
feed points, scan shift through all nine chains and reset from X on the routed netlist, the bench from 96 random
starts with its bad case, and the hand-off views with their check and bad cases.
