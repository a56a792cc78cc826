rev-b-1: release 1.0's RTL on the updated kit
=============================================

The first revision B run took release 1.0's RTL, unpatched, through synthesis and the layout on the updated kit of
``make kit`` (commit 950a892, ``make rev-b-final``), and then through ``signoff run signoff/slc_rev_b.toml``. It
separates what the kit and the rebuilt tree cost from what the clock gating of later runs gains. The flow set the
layer RC of the slow corner to 1.12 times and of the fast corner to 0.88 times the updated kit's capacitance, as
sign-off extracts them, and moved each of the 54 clock gates to the median of its flops before the tree.

The run passed 29 checks and failed two: the power goal and the record, which has no row for slc_rev_b yet.

.. code-block:: none

   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 15.877 (at most 12.1)
   SIGNOFF FAIL slc_rev_b (not signed off): 29 passed; failed: goals, record; not applicable: rebuilt, levels, faults

Power rose from release 1.0's 15.20 mW to 15.88 mW (estimates at typical, workload run, no glitches). The project's
power split (``make power-split``) puts the rise in the clock tree, 4.91 to 5.53 mW, with 1,217 tree cells against
1,122 and 83 sg13g2_buf_16 against 66. Flip-flops are unchanged at 8.32 mW. The tree is built for wires that are 10%
heavier, and 23% heavier at slow, than the tree that release 1.0 kept through its ECO. A trial tree on the same
placement without the gate move (variant exp1, not kept) drew about the same clock power in a quick estimate with
every clock toggling (17.4 against 17.2 mW of the clock group), so the move is not the cause.

The gate move cost hold buffers. With the gates at their flops, clk flop skew at fast after the tree was 0.144 ns
against 0.060 ns without the move, and hold repair after the tree added 454 buffers against 47. The tree builder
balances a gated branch against free ones coarsely.

.. list-table:: Flow and sign-off timing, rev-b-1
   :header-rows: 1

   * - figure
     - flow (``make rev-b-routed-timing``)
     - sign-off
   * - setup, func, slow, max RC (ns)
     - +0.925
     - +0.943
   * - hold, func, fast, min RC (ns)
     - +0.069
     - +0.073
   * - setup, shift, slow (ns)
     - +3.119
     - +3.205
   * - hold, shift, fast (ns)
     - +0.069
     - +0.073

The flow's worst slacks come from the hand-off's own extraction at the two RC corners and agree with sign-off's
within 0.02 ns in func (0.09 ns of setup in shift, where both have over 3 ns). Every other figure passed: DRC 0,
IR drop 1.58 mV, 30,089 cells, 596,007 um2, the frozen check of ports, pins, pin order and outline against the ECO'd
block, and the project's own routed, clock, cell, feed-point and floorplan checks.
