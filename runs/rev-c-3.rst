rev-c-3, rev-c-4: sign-off of revision C and the notch corner
=============================================================

The first whole sign-off of revision C (``signoff run signoff/slc_rev_c.toml`` on rev-c-1's layout, 21 minutes)
passed 28 checks and failed three:

.. code-block:: none

   FAIL  routing      5 of 6 items passed, 1106 s
           fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt: VDD and _13406_ at 911.000 910.700 um
   FAIL  drc          3 of 4 items passed, 1249 s
           fail rule/M1.b: 1 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (911.00, 910.70) in slc
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for slc_rev_c: run once with --record, and commit it

Every other figure met its limit: setup +0.451 ns at slow, hold +0.065 ns at fast, bench_hit_mbps 1,080, locked
reads 6 and 6 cycles, normal hits 7, power 8.47 mW. The kit's extra rules, run once on the same GDS
(``make extra-rules EXTRA_LEVELS=slc_rev_c``, 28 minutes), found the same M1.b marker and nothing else.

Cause. The floorplan cuts the half row below the notch at the north arm's edge (x = 911.04 um), so the Metal1 rail
between that row and the arm's lowest row ends there, and east of the cut lies empty core. The net _13406_ runs from
the config strip (remap11305 at 1,209.6, 903.4 um) to two nor3 cells in the north arm, and the detailed router gave
it a Metal1 jog at x = 911.04 um, from y = 910.14 to 910.56 um, next to the rail's end. Neither the release 1.0 nor
the revision B layouts had a wire there.

Fix. flow/route_notch.tcl finds the cut half row from the rows (the lowest row that ends at the top row's end,
contiguous with the arm) and keeps Metal1 out of the first 2 um east of the cut, 911.04 to 913.04 by 907.20 to
910.98 um. Revision C's flow settings call it; the released levels are unchanged.

rev-c-3 added the box before the global route. DRC and routing were then clean, but the global route changed around
the box and across the block, and the sign-off failed setup at slow by 7 ps on one endpoint:

.. code-block:: none

   FAIL  slack        35 of 36 items passed, 555 s
           fail setup/func/slow_1p08V_125C: -0.006978 ns (at least 0), u_tagpipe.u_tag1.read_data[27]$_DFF_P_/Q
           to u_tagpipe.dirty_entry[23]$_DFF_PP0_/D; 1 of 12188 endpoints miss, by 0.006978 ns in all
   SIGNOFF FAIL slc_rev_c (not signed off): 29 passed; failed: slack

The path is a tag read register through the compare to the dirty stage, the kind of revision B's worst path, with
two inv_1 cells driving 102 fF and 105 fF of routed wire (0.65 and 0.55 ns). The global-route estimate had shown
+0.406 ns, as in rev-c-1, so the loss came from detailed routes that the estimate did not see.

rev-c-4 adds the box just before detailed routing (PRE_DETAIL_ROUTE_TCL), so the global route is rev-c-1's byte for
byte (5_1_grt.odb compared) and only the detailed router sees it. Sign-off's slack check then gave +0.466 ns setup
at slow and +0.061 ns hold at fast. The whole sign-off of rev-c-4 follows below.

rev-c-4's whole sign-off (``signoff run signoff/slc_rev_c.toml --record``, 21 minutes) passed:

.. code-block:: none

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1135 s
   PASS  routing      6 of 6 items passed, 1258 s
   SIGNOFF PASS slc_rev_c: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Revision C's sign-off runs
   :header-rows: 1

   * - figure
     - rev-c-1 layout
     - rev-c-3
     - rev-c-4
   * - setup, func, slow (ns)
     - +0.451
     - -0.007
     - +0.466
   * - hold, func, fast (ns)
     - +0.065
     - +0.062
     - +0.061
   * - DRC, router markers
     - 1, 1 (M1.b)
     - 0, 0
     - 0, 0
   * - power, typical (mW)
     - 8.47
     - 8.44
     - 8.47
   * - verdict
     - FAIL (routing, drc, record)
     - FAIL (slack)
     - PASS

Its other figures: 26,993 placed cells, 572,376 um2 of cells, IR drop 0.87 mV, coverage 98.9% of lines and 97.4% of
branches, mutants 30 of 30 and 18 of 20, clk flop skew 0.168 ns at slow (own clock report, still over 0.15 ns), SRAM
lead 0.640 ns. Every own check of revision C passed with its bad cases but the clock report's skew bound.
runs/rev_c_table.rst sets these beside revision B's rev-b-4.

The density rules on rev-c-4's filled GDS (``signoff run signoff/slc_rev_c_density.toml --only drc``, 23 minutes)
ended SIGNOFF PARTIAL, open only on the rows of tb/pending: TM2.c and the AFil.g2 and MnFil.h windows that cross the
notch. ``make rev-c-density-windows`` passed on the same GDS (15 windows, every layer within its limits over the part
inside the outline).
