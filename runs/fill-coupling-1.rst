fill-coupling-1: the GDS fill's coupling on revision C at slow
===============================================================

The density fill is drawn into the merged GDS by scripts/fill_gds.py, after the flow, so neither the flow's nor
sign-off's extraction sees it. Revision C's worst setup slack at slow is +0.466 ns, so we measured once what the
fill takes from it (``make rev-c-fill-coupling``, on rev-c-5's routed DEF, filled GDS and sign-off SPEF).

Method. scripts/fill_coupling.py reads the routed DEF and the 517,586 fill boxes of Activ and Metal1 to Metal5 from
the GDS. It first repeats sign-off's extraction at slow (maximum RC rules of the updated kit) without fill and
stops unless the result equals the sign-off SPEF. It then adds the metal fill as wires of VSS and extracts again,
so the kit's own rules give the fill's coupling, including the shielding it gives between neighbouring wires. Tying
the floating fill to ground overstates its effect, so the result is an upper estimate. As a cross-check it also adds
to the sign-off SPEF a geometric bound for each net and layer from the SG13G2 Process Specification (layer
thicknesses, section 2.16, and the largest area capacitance, section 2.17): sidewall coupling to fill on the same
layer within 3 um and area coupling to fill above and below, with no shielding. scripts/fill_coupling.tcl times
each SPEF with the signed-off SDC as sign-off does, and the 20 worst endpoints of the sign-off SPEF are compared.

.. code-block:: none

   extraction with 517586 fill boxes on VSS: 77 s
   measured in 79 s, peak 1169 MB

.. list-table:: Worst setup slack at slow, func
   :header-rows: 1

   * - SPEF
     - wire capacitance (pF)
     - worst setup slack (ns)
     - worst endpoint
   * - sign-off
     - 416.0
     - +0.466
     - u_rbuf.s_axi_rdata[33]$_DFF_P_/D
   * - extraction with grounded fill
     - 460.3
     - +0.219
     - u_rbuf.s_axi_rdata[8]$_DFF_P_/D
   * - sign-off plus the geometric bound
     - 559.0
     - -0.510
     - u_rbuf.s_axi_rdata[39]$_DFF_P_/D

The grounded fill takes 247 ps from the worst path and raises the wire capacitance by 11%. Fifteen of the 20 worst
endpoints are bank read data into the read buffer's s_axi_rdata registers. The 20 lose 18 to 334 ps and all stay
positive (+0.219 to +0.676 ns). On those paths the data path from Q to D grows by about 0.2 ns, while the launch and
capture clocks both arrive about 0.07 ns later, since the trunk net clknet_3_1_0_clk gains 22 fF. The largest added
capacitance on any net is about 54 fF, on the long mem_req_addr wires of 200 to 330 fF.

The geometric bound is 3.2 times the extracted figure in total, because it ignores shielding and counts the field
above a wire twice, so it cannot show on its own that the fill is harmless. We state the grounded-fill figure beside
the slack. Hold, the fast corner, the shift mode and power were not measured with fill.

The measure fails on a GDS without fill on a layer, a SPEF line it can't read, a net that the DEF or the SPEF lacks,
fill nearer the wires than the fill's spacing, and an extraction without fill that differs from the sign-off SPEF.
``make rev-c-fill-coupling-bad`` feeds it the GDS without its Metal2 fill and sees it fail with
``FILL COUPLING FAIL: no Metal2 fill``. The other faults were each seen failing once by hand: the fill of an older
layout (spacing), the flow's SPEF in place of sign-off's (extraction differs), a SPEF with a broken line (unparsed)
and one with a net removed (net not found). The make target takes about 2 minutes.

Released blocks
---------------

The same measure ran once on release 1.0's ECO'd block (``make eco-fill-coupling``) and on revision B
(``make rev-b-fill-coupling``), from their sign-off runs of the release 1.3 record (commit 51f0ef8).

.. list-table:: Worst setup slack at slow, func, with the fill's coupling
   :header-rows: 1

   * - block
     - sign-off (ns)
     - grounded fill (ns)
     - change (ps)
     - geometric bound (ns)
   * - ECO'd block (release 1.0)
     - +0.369
     - +0.113
     - -256
     - -0.660
   * - revision B (release 1.1)
     - +0.532
     - +0.348
     - -184
     - -0.392
   * - revision C (rev-c-5)
     - +0.466
     - +0.219
     - -247
     - -0.510

On the ECO'd block the worst endpoints are the read buffer's s_axi_rdata registers as in revision C, and on
revision B the tag pipeline's dirty stage (u_tagpipe.dirty_entry[23]). Every block keeps positive slack with
grounded fill.
