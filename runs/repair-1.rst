repair-1: every level laid out again after the reset and locked-read repairs
============================================================================

The RTL repairs of the resets and of single-beat locked reads (commit 2e15e5a, with the bench of b268821) change the
RTL that every level shares, so each level was synthesized and laid out again from its own settings, without any
other change, and judged by its sign-off configuration and the project's own clock report. The frozen design and
revisions B to E were built with ``make final`` and ``make rev-X-final`` at eight threads, and the ECO'd block with
``make eco`` on the new frozen database.

What each level found
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - level
     - first result
   * - frozen
     - Sign-off failed routing and DRC on one Metal1 marker at (911.00, 910.70) um, rule M1.b between VDD and a
       signal net: a router jog beside the end of the rail of the half row below the notch, the fault that revision
       C's first sign-off met on the same outline. Everything else passed, setup +0.264 ns at slow.
   * - ECO'd
     - Setup -0.102 ns at slow on the read bus into SEC-DED (``u_bank.u_data2.read_data[24]`` to
       ``u_rbuf.s_axi_rdata[48]``, two endpoints), and slew 0.5975 ns at ``u_tagpipe.u_tag0.u_sram/A_DIN[24]``
       against the macro's 0.5952 ns. The ECO's own report read +0.629 ns from the global route at the kit's RC.
   * - revision B
     - SIGNOFF PASS.
   * - revision C
     - Setup and clocks passed (clk flop skew 0.125 ns against 0.15 ns).
   * - revision D
     - Power 7.606 mW against the goal of 7.5 mW, and clk flop skew 0.262 ns at slow against 0.20 ns. The tree
       above the clock gates cost 2.31 mW against rev-d-2's 2.16 mW, and the 64 read registers of D2 behind one
       clock gate arrived last.
   * - revision E
     - Power 7.894 mW, clk flop skew 0.226 ns, setup +0.101 ns. A later run showed that the placement repair had
       taken out the input buffer of ``s_axi_rready``, which sign-off's electrical check asks for.

The power of revisions D and E is the tree builder's, as rev-d-2 and rev-e-2 found: the new netlist gave it other
clusters, and many of its 16x and 8x buffers drive one to five pins at 0.03 to 0.10 ns of slew (71 cells of 16x in
revision D's clock trees, read from its routed database).

What followed
-------------

runs/repair-2.rst gives the fixes and the trials behind them: the notch box for the frozen design and revision B,
a timing repair on the extracted wires for the ECO, and clock sizes, the skew ECO, a routed repair and held port
nets for revisions D and E.
