place-7: three faults of the flow found on the input paths of the macros
========================================================================

Reading the paths into C0 and C1 on the newer RTL, and the first tries of place-8, showed three faults of the flow
itself, which this run mends. It is otherwise place-3, on the RTL of commit d4bf1d9 at QUEUE_DEPTH = 8.

- The stock repair at the floorplan had padded hold on the unplaced netlist, and one of its delay cells sat on the
  write data to the check bytes, 0.82 ns on a setup path into C1. Hold waits for the clock tree, so
  flow/post_floorplan.tcl removes those cells (18 here) before the scan swap.
- With scan_en free in the flow, its 4.3 ns input delay asked a buffer tree across the die in 4 ns. Once the read
  registers of the tags were fixed by their pins, far from the scan_en pin, they missed by 1.2 ns on SCE. Neither signed-off mode times scan_en's own paths, since both hold
  it, so the flow's branch of the functional constraints now takes them out, and the tree is built for fanout and
  slew alone.
- The macro placer, which the stock flow calls after our placement of the macros, left soft blockages of its own
  over the whole tag channel between T0 and T1. The global placer kept every cell out of the channel, and the tag
  read registers ended up far from the tags. flow/keepouts.tcl removes those blockages.

::

   clk group, worst endpoints
   u_tagpipe.read_issued$_DFF_PP0_/D             7.79    7.32    0.47 (MET)
   u_front.locked_valid$_DFFE_PP0P_/D            7.93    7.34    0.59 (MET)

The run meets at every clk and hclk endpoint (+0.77 ns). The floorplan check with its new rule on the read
registers fails on it, though: the registers of D0 and D2 lie up to 983 and 1,055 um from their pins, behind
buffers, since each register has one pin on the macro and several on the logic that reads it. place-8 fixes that.
