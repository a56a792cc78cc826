repair-2: the fixes after the first layouts of the repaired RTL
===============================================================

repair-1 left four levels short: the frozen design on one Metal1 marker at the notch corner, the ECO'd block on
setup and one SRAM input's slew, and revisions D and E on power and clk flop skew. Each fix below was tried on a
layout of its own (a flow variant, ``REV_D_VARIANT`` or ``REV_E_VARIANT``), its power, slack, electrical and antenna
checks run with ``signoff run --only`` on a copy of the level's configuration that names the variant's DEF, and its
clocks with ``make rev-X-routed-clocks``.

Frozen design and revision B
----------------------------

The marker is the one that revision C met at the same place (runs/rev-c-3.rst): the Metal1 rail of the half row
below the notch ends at the north arm's edge, and a router jog beside its end came within 0.18 um. flow/config.mk
now runs flow/route_notch.tcl before detailed routing, as revisions C to E already did, so it keeps Metal1 out of
the first 2 um of that half row at every level of release 1.0's outline. Revision B takes the same box through
flow/config.mk. The frozen design then passed routing and DRC, and revision B passed sign-off again with the box.

ECO'd block
-----------

The ECO repairs on the global route's wires at the kit's own RC, which read the read bus into SEC-DED at +0.63 ns
where sign-off's extraction at maximum RC found -0.10 ns. eco/eco.tcl now ends with a repair on the routed wires:
extraction at the slow corner's maximum and the fast corner's minimum RC, repair_design with a fifth of each slew
limit in hand, setup repair and hold repair, every cell kept in place and every buffer kept, then legalisation of the
changed cells and routing of the nets whose pins changed. With a setup margin of 0.05 ns the read bus kept about
+0.08 ns, under the 0.2 ns that the long-wire paths keep at slow, so the margin is 0.25 ns.

.. list-table::
   :header-rows: 1

   * - step
     - ECO's own report
   * - repair on the global route
     - setup +0.629 ns, hold +0.067 ns
   * - extracted after detailed routing
     - setup -0.153 ns, hold +0.083 ns
   * - repair on the extracted wires, margin 0.05 ns
     - setup +0.083 ns, hold +0.104 ns, 34 nets routed again
   * - repair on the extracted wires, margin 0.25 ns
     - setup +0.254 ns, hold +0.104 ns, 108 nets routed again; sign-off +0.278 ns (repair-3)

The repair only warns where a weak gate drives an SRAM input over a long wire (``RSZ-9973``, 14 inputs, the worst
0.54 ns against the 0.357 ns that the repair aims at), and an ``o21ai_1`` driving ``u_tag0`` A_DIN[24] stayed 0.01
ns over the macro's limit at sign-off with the slew margin alone. Each macro input slower than 0.45 ns now gets a
buffer (buf_4) of its own; four did.

Revisions D and E
-----------------

Three changes came from the causes. A cell of the clock tree that is larger than its load needs carries most of
the tree's power, so flow/clock_power.tcl tries each tree cell one size smaller after the tree is built and keeps it
there while the clk flops' spread, the hclk flops' spread, the macro lead (0.62 to 0.78 ns) and the cell's output
slew (0.15 ns) stay within bounds. The late branch of D2's read registers is what revision C's skew ECO
(flow/clock_skew.tcl) mends on the routed design, so it now runs for D and E with a window of 0.19 ns at the late
arrivals, which holds the project's clock report to 0.181 ns. The skew ECO and the clock sizes moved paths into the
SRAMs, so flow/routed_repair.tcl repairs once more on the extracted wires, as the ECO now does.

Two more followed from what these runs found. The placement repair of revision E had taken out the port buffer of
``s_axi_rready``, so flow/port_buffers.tcl keeps the nets between the ports and their buffers from the repairs. Held
through routing, those nets got no antenna diodes (10 and 20 nets over the ratio), so flow/route_rev_d.tcl releases
them before detailed routing, after the last repair that can take a buffer out.

.. list-table:: Revision D (power at typical on the workload; skew and lead at slow by the project's clock report)
   :header-rows: 1

   * - trial
     - power (mW)
     - clk flop skew (ns)
     - setup, hold (ns)
     - other checks
   * - repair-1's layout
     - 7.606
     - 0.262
     -
     -
   * - clock sizes, output slew up to 0.15 ns
     - 7.386
     - 0.233
     -
     -
   * - clock sizes, output slew up to 0.10 ns
     - 7.394
     - 0.231
     -
     -
   * - sizes at 0.15 ns and the skew ECO
     - 7.396
     - 0.175
     - +0.163, +0.050
     -
   * - and the routed repair
     - 7.397
     - 0.175
     - +0.302, +0.081
     - pass
   * - and the port nets held through routing
     - 7.382
     - 0.181
     - +0.170, +0.077
     - antenna fails on 10 port nets
   * - port nets released before detailed routing
     - 7.384
     - 0.181
     - +0.162, +0.069
     - pass
   * - the same with sizes tried in up to three passes
     - 7.415
     - 0.180
     - +0.149, +0.086
     - pass, not kept

.. list-table:: Revision E
   :header-rows: 1

   * - trial
     - power (mW)
     - clk flop skew (ns)
     - setup, hold (ns)
     - other checks
   * - repair-1's layout
     - 7.894
     - 0.226
     - +0.101, +0.052
     -
   * - clock sizes and the skew ECO
     - 7.718
     - 0.181
     - -0.170, +0.062
     - setup fails on paths into C1
   * - and the routed repair
     - 7.719
     - 0.181
     - +0.094, +0.074
     - no buffer on ``s_axi_rready``
   * - and the port nets held through routing
     - 7.525
     - 0.180
     - +0.252, +0.066
     - antenna fails on 20 port nets
   * - port nets released before detailed routing
     - 7.525
     - 0.179
     - +0.252, +0.066
     - pass
   * - the same with sizes tried in up to three passes
     - 7.525
     - 0.179
     - +0.201, +0.087
     - pass, not kept
   * - clk flop spread of the sizes allowed 0.02 ns above the tree builder's
     - 7.412
     - 0.186
     - +0.132, +0.070
     - pass

The sizing held to the tree builder's own spread kept about half the cells one size smaller in both revisions, but
revision E's tree stayed 0.14 mW dearer than revision D's, and a second and third pass changed little. Revision E's
spread limit was the one that bound: the skew ECO pulls the routed spread back into its window, so
flow/config_rev_e.mk lets the sizes widen the spread by 0.02 ns, and revision E came to 7.41 mW with a routed skew
of 0.186 ns. Revision D keeps no allowance, at 7.38 mW.

The runs with the port nets held also moved revision E's power from 7.72 to 7.53 mW, through a different placement
after the placement repair, which shows again how far the tree builder's result moves with the netlist it is given.

Not checked in these trials: DRC, LVS and the other sign-off checks, which ran on the committed layouts
(runs/repair-3.rst).
