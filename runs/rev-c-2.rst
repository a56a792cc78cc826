rev-c-2: clk skew at 7.407 ns
=============================

rev-c-1 leaves clk flop skew at slow at 0.168 ns after routing (own clock report, flow's extraction), against
revision C's bound of 0.15 ns. The arrivals run from 1.510 ns to 1.677 ns with no outliers. The earliest flops are
free ones in the configuration strip (leaf buffers clkbuf_leaf_32 to 34), and the latest are behind clock gates in
channel AB: the read registers of D1 (u_bank.u_data1.u_read_gate, 1.667 to 1.677 ns), the R return buffer's store
and the tag pipeline's merge data. The free flops end at 1.616 ns and the gated ones at 1.677 ns. The gate of D1's
read registers is clocked at 1.169 ns, and its branch spans the macro's 784 um edge.

At the tree the builder's own estimate is 0.098 ns (cts_clocks.rpt), at global route 0.190 ns and after routing
0.168 ns, so about 0.07 ns comes from the routed clock wires, which the tree builder does not see and reports as a
reserve (CTS-0912: "routing may add 66.6 ps").

Each trial rebuilt the tree and routing from rev-c-1's placement, one setting changed (variants rev_c_sNN, n1 and
dN, not kept).

.. list-table:: Tree settings tried, clk at slow after routing
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - tree builder setting
     - flop skew (ns)
     - insertion (ns)
     - hold buffers
     - setup, global route (ns)
   * - rev-c-1: -max_skew 0.3
     - 0.168
     - 1.570
     - 231
     - +0.406
   * - -max_skew 0.1
     - 0.168
     - 1.570
     - 231
     - +0.406
   * - -max_skew 0.05 (0.02 the same)
     - 0.174
     - 2.302
     - 1,236
     - +0.316
   * - -apply_ndr full
     - 0.167
     - 1.567
     - 231
     - +0.398
   * - -sink_clustering_max_diameter 30
     - 0.293
     - 1.755
     - 210
     - +0.382
   * - -sink_clustering_max_diameter 50
     - 0.159
     - 1.796
     - 328
     - +0.482
   * - -sink_clustering_max_diameter 80
     - 0.163
     - 1.834
     - 146
     - +0.321

A tighter skew limit does nothing until it forces the builder to delay whole branches, and then skew and hold
buffers grow. A non-default rule on every tree level leaves the leaf nets, where the routed delay is added, as they
are. Smaller leaf clusters help a little at 50 um, but no setting reaches 0.15 ns. The cause is the gated branches in
channel AB, whose routed wires add delay that no estimate before routing shows, so the next step is on the routed
database: size the leaf drivers of the latest gated branches up, or give the earliest free leaves a buffer, as a
scripted ECO stage. That was not done in this run. The layout stays at rev-c-1's settings, and the skew is listed in
tb/pending (slc_rev_c_clock_skew) with 0.168 ns.
