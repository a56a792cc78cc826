rev-c-5: clock skew ECO on the routed database
==============================================

rev-c-4 met every sign-off limit, but its clk flop skew at slow was 0.168 ns against revision C's bound of 0.15 ns
(own clock report, flow's extraction). The tree settings of rev-c-2 reached 0.159 ns at best, because the skew comes
from the gated branches in channel AB and from routed clock wire that no estimate before routing sees. rev-c-5 fixes
it on the routed database.

Fix. flow/clock_skew.tcl runs after the fill cells, on the routed design (POST_DENSITY_FILL_TCL, revision C only). It
extracts the design with the flow's rules, reads the late arrival at slow of every clk flop (5,380 pins), and then
resizes one tree buffer or inverter at a time, each time the size change (one or two steps within sg13g2_buf_1 to
buf_16, or inv_1 to inv_16) that most reduces the squared distance of the arrivals outside a 0.14 ns window. The
candidates are the five tree cells above each of the 80 flops furthest outside the window, through clock gates to
the tree above them. No cell on a path to an SRAM clock pin is touched, so the SRAM branch keeps its arrivals. The
window moves with the arrivals, so the early side took over where the late side could not be sped up further. After
17 rounds every flop was inside the window. The fill and decaps are then taken out, the resized cells legalised with
every other cell locked, the 33 nets on their pins routed again (incremental global route, then detailed route with
no markers), and the fill and decaps put back.

.. code-block:: none

   clk flops: 5380, late arrival spread at slow 0.1764 ns, window 0.1400 ns
   round 1: clkbuf_6_0__f_clk sg13g2_buf_16 to sg13g2_buf_8, window from 1.6007 ns, spread 0.1695 ns
   round 13: clkbuf_leaf_72_clk sg13g2_buf_1 to sg13g2_buf_4, window from 1.6140 ns, spread 0.1476 ns
   round 17: clkbuf_2_0__f__00485_ sg13g2_buf_16 to sg13g2_buf_8, window from 1.6163 ns, spread 0.1388 ns
   after: 17 cells resized, late arrival spread at slow 0.1388 ns
   nets routed again: 33
   detailed route: 0 markers, antenna rounds 1

Fourteen of the 17 changes slow down early branches: nine on the branches of the eight queue entries' gates (buf_16
to buf_8 and inv_16 or inv_8 to the next size down, two of them on entry 4's), four on those of plru groups 3, 5, 11
and 13, and one on the free tree (clkbuf_6_0__f_clk). Three speed up late ones: the third stage of D1's read-register
branch (inv_4 to inv_8) and two free leaves at buf_1. The ECO takes about 30 seconds, and the level's flow still
reaches its GDS in about 2 minutes. An earlier trial of the same search with a fixed window centred on the first
arrivals stopped at 0.144 ns nominal, because the latest flops (D1's read registers, behind four inverter stages)
could not be sped up further by any single size change.

.. list-table:: clk at slow after routing (make rev-c-routed-clocks), and sign-off
   :header-rows: 1

   * - figure
     - rev-c-4
     - rev-c-5
   * - clk flop skew, slow (ns)
     - 0.168
     - 0.132
   * - clk flop arrivals, slow (ns)
     - 1.509 to 1.677
     - 1.542 to 1.674
   * - insertion delay, slow (ns)
     - 1.570
     - 1.602
   * - SRAM lead, slow (ns)
     - 0.640
     - 0.672
   * - clk flop skew, fast (ns)
     - 0.076
     - 0.064
   * - setup, func, slow, sign-off (ns)
     - +0.466
     - +0.466
   * - hold, func, fast, sign-off (ns)
     - +0.061
     - +0.070
   * - power, typical (mW)
     - 8.47
     - 8.47
   * - IR drop, VDD (mV)
     - 0.87
     - 0.87

Sign-off of rev-c-5 (``signoff run signoff/slc_rev_c.toml``, 23 minutes) passed every check, the record among them:

.. code-block:: none

   PASS  slack        36 of 36 items passed, 189 s
   PASS  clocks       16 of 16 items passed, 442 s
   PASS  drc          3 of 3 items passed, 1227 s
   PASS  routing      6 of 6 items passed, 1256 s
   SIGNOFF PASS slc_rev_c: 31 passed; not applicable: rebuilt, levels, faults

Every own check of revision C passed again on rev-c-5 with its bad cases (cells and macros against revision B,
routed, clocks, feed points, scan shift, reset from X, routed equivalence, routed timing and the hand-off views). The
hand-off SDCs now count clk budgets from u_front.write_remaining[6]$_DFF_PP0_/CLK, the flop nearest the new mean.
The density run on rev-c-5's filled GDS is open only on the three listed rules, and ``make rev-c-density-windows``
passes. The kit's extra rules ran on rev-c-5's final GDS (``make extra-rules EXTRA_LEVELS=slc_rev_c``, 29 minutes)
and found nothing:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1724 s
   SIGNOFF PARTIAL slc_rev_c (not signed off): 1 passed; not run: lock, design, ...

The skew row leaves tb/pending.
