settings-1 and settings-2: layouts of the RTL that releases the qualified data with the held level
====================================================================================================

Commit 32e1669 releases the qualified data of the configuration unit from their reset together with their side's end
of the links, instead of two edges of each clock later, so that settings written in the first AHB transfers after
hresetn reach the core. The change adds two OR gates. Every level was laid out again with it in the working build at
eight threads (settings-1), and sign-off's slack, electrical, power and clocks checks were run on each routed DEF with
``signoff run --only`` into a folder of its own. The frozen design, the ECO'd block and revisions C and D passed.
Revisions B and E did not.

.. list-table:: settings-1, layouts of 32e1669 (sign-off's figures; power at typical on the workload)
   :header-rows: 1

   * - level
     - setup, slow (ns)
     - hold, fast (ns)
     - power (mW)
     - result
   * - slc
     - +0.512
     - +0.082
     - 15.32
     - pass
   * - slc_eco
     - +0.392
     - +0.081
     - 15.53
     - pass
   * - slc_rev_b
     - +0.548
     - +0.061
     - 7.53
     - fail, electrical
   * - slc_rev_c
     - +0.072
     - +0.069
     - 8.83
     - pass
   * - slc_rev_d
     - +0.107
     - +0.057
     - 7.35
     - pass
   * - slc_rev_e
     - -0.013
     - +0.070
     - 7.35
     - fail, slack

Revision B
----------

.. code-block:: none

   FAIL  electrical   16 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst remap12945/B1 2.639 ns (at most 2.507), _15877_/Y 2.638 ns (at most 2.507)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_bready

Both come from the setup repair after detailed placement. Revision B has no wire limit, so its placement repair did not
source flow/port_buffers.tcl, which held the port nets only where the wire limit's buffers are added. The repair
mapped the buffer of s_axi_bready and the gate behind it into one nor2b_2 (``remap11639``). It also mapped logic so that
an a221oi_1 drove a new o21ai_1 363 um away. The routed net carries 116 fF, and revision B had no repair on the
routed wires, where the slew shows.

- flow/place_repair.tcl now holds the port nets at every level. Revision D's own hook, which did the same, goes.
- Revision B runs flow/routed_repair.tcl after the density fill, as revisions D and E do after their skew ECO, with
  the same settings, which revisions D and E now take from revision B's configuration. Revision C keeps its skew ECO
  in that step.

Revision E
----------

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -0.013289 ns (at least 0), u_queue.head_select[4]$_DFFE_PP0P_/Q to u_bank.u_data3.u_sram/A_REN; 1 of 12217 endpoints miss

The path runs from the queue's head select across the L to D3's read enable, ending in a chain of four inverters on
125 fF nets. The routed repair had reported it repaired:

.. code-block:: none

   before: setup -0.262 ns, hold 0.062 ns (extracted)
   repaired: setup 0.063 ns, hold 0.094 ns (extracted, changed nets estimated)

The repair judges the nets it changes on estimated wires until they are routed again, and on this path they read
0.076 ns better than the extraction afterwards. Revision D's worst path lost 0.086 ns the same way (0.193 ns repaired,
+0.107 ns at sign-off). Revision E now repairs setup to 0.15 ns. Revision D keeps 0.05 ns, with which it passes.

settings-2
----------

Commit 1065ae0 holds both changes. The working build was brought up to date at eight threads. The frozen design, the
ECO'd block and revisions C and D gave routed DEFs equal to settings-1's (cmp), so their figures stand. Revisions B and
E passed slack, electrical, power and clocks, and revision B also passed structure, equivalence, placement, grid and
antenna with ``--only``.

.. list-table:: settings-2 (sign-off's figures)
   :header-rows: 1

   * - level
     - setup, slow (ns)
     - hold, fast (ns)
     - power (mW)
     - routed repair (flow's extraction)
   * - slc_rev_b
     - +0.784
     - +0.056
     - 7.47
     - 40 cells added or resized, 80 nets routed again
   * - slc_rev_e
     - +0.100
     - +0.070
     - 7.35
     - +0.161 ns repaired, 185 cells, 341 nets

Revision E's worst path still lost 0.061 ns between the repair's estimate and sign-off. These layouts were not
signed off as a whole here. The record of the full run is settings-3.
