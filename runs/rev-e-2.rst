rev-e-2: revision E's clock skew and power
==========================================

rev-e-1's layout (trial B) met every sign-off check but the power goal, at 7.659 mW against 7.5 mW, and the
project's clock report measured 0.317 ns of clk flop skew at slow against the 0.20 ns bound. rev-e-1 placed both in
the clk tree: the tree above the clock gates had 164 buffers and 2.440 mW against rev-d-2's 140 and 2.156 mW, with
30 cells of 16x drive, and the read registers of D2, all behind one clock gate, arrived 0.19 ns after the mean.

The tree builder's report shows the difference. It built rev-e-1's clk tree for 1.130 to 1.934 ns of latency and
224,929 um of wire, where rev-d-2's runs from 1.380 to 2.156 ns on 217,967 um: a faster tree, with the SRAM branch
0.7 ns ahead of it (``CTS-0901`` in the tree stage's log). The builder sets no skew on purpose here (``CTS-0922``),
so neither the late D2 branch nor the faster tree is useful skew. The SRAM branch alone, from the root to the nine
macro clock pins, costs 0.500 mW against rev-d-2's 0.357 mW, with 8 cells of 16x against 3.

Each fix that the builder's options offer for one of these causes was tried on a layout of its own from rev-e-1's
commit (``make rev-e-final REV_E_VARIANT=...`` with the setting on the command line), its power measured with
``signoff run --only power`` on the routed DEF and its clocks with ``make rev-e-routed-clocks``:

.. list-table:: Trials from rev-e-1 (power at typical on the workload; clocks at slow by the project's report)
   :header-rows: 1

   * - trial and its reason
     - power (mW)
     - clk buffers above the gates, mW, of 16x
     - skew (ns)
     - insertion (ns)
     - SRAM lead (ns)
   * - rev-e-1 trial B: revision D's settings (density 0.75, clusters up to 300 um)
     - 7.659
     - 164, 2.440, 30
     - 0.317
     - 1.731
     - 0.676
   * - the builder's skew limit at 0.20 ns (0.30 before), against the skew
     - 7.659
     - the same tree
     - 0.317
     - 1.731
     - 0.676
   * - a tree built without the data paths (-no_timing), against a branch set late for timing
     - 7.760
     - 164, 2.479, 35
     - 0.425
     - 1.794
     - 0.689
   * - the slew aim eased by a third (-load_ratio 0.8), against the large cells
     - 7.659
     - 142, 2.371, 39
     - 0.298
     - 2.162
     - 0.726
   * - non-default rules on the root alone (-apply_ndr root_only), against wire capacitance
     - 7.669
     - 164, 2.443, 30
     - 0.421
     - 1.759
     - 0.678
   * - no cells of 16x in the tree (-buf_list), against the large cells
     - 8.004
     - 228, 2.806, 0
     - 0.505
     - 2.169
     - 0.697
   * - lowest clusters up to 250 um, for the gates' leaves
     - 7.761
     - 168, 2.520, 31
     - 0.345
     - 1.692
     - 0.684
   * - target density 0.78, to pack the logic as rev-d-2 found
     - 7.807
     - 162, 2.470, 28
     - 0.248
     - 1.967
     - 0.750
   * - target density 0.72
     - 7.680
     - 153, 2.413, 29
     - 0.183
     - 1.773
     - 0.711
   * - SRAM lead set to 0.65 ns (0.70 before), against the SRAM branch's cost
     - 7.632
     - 158, 2.408, 24
     - 0.310
     - 1.585
     - 0.654
   * - target density 0.72 and SRAM lead 0.65 ns
     - 7.768
     - 155, 2.482, 32
     - 0.220
     - 1.631
     - 0.622

Two further trials named parts of the router's sign-off aim for even trees and for clock power through the flow's
variable for them. Both gave rev-e-1's layout byte for byte, so the flow does not read that variable, and they are
not counted. A trial with another placement seed gave the same layout too, for the same reason.

No trial brought the power under 7.5 mW. Every tree above the gates costs 2.37 to 2.81 mW against rev-d-2's 2.156
mW, whatever the setting, and the builder's result is not monotonic in any of them, as rev-d-2 found for revision
D. rev-d-2's 7.417 mW was the lowest of its nine trials, and revision E's lowest is 7.632 mW, with a skew of 0.310
ns. Revision E takes a target density of 0.72 (commit d3a71e1, flow/config_rev_e.mk), which meets the
skew bound and keeps the power 0.180 mW over the goal. The power goal stays open with that figure and this cause,
and the release goes on with it listed.

The rebuilt layout of the committed setting is the d72 trial's, byte for byte (routed DEF and netlist). Its
sign-off run (``signoff run signoff/slc_rev_e.toml --record``, 17 minutes on 8 threads) passed 29 checks and left
the power goal open on its tb/pending row, and wrote revision E's 24 figures to runs/signoff.csv:

.. code-block:: none

   OPEN  goals        6 of 7 items passed, 0 s
           fail power_mw: 7.6804 (at most 7.5) [open: 0.18 mW over the 7.5 mW goal (7.680 mW): ...]
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN slc_rev_e (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

.. list-table:: rev-e-2 against rev-d-2 (sign-off's figures unless named; runs/rev_e_table.rst has the rest)
   :header-rows: 1

   * - figure
     - rev-d-2
     - rev-e-2
   * - setup at slow, func / shift
     - +0.521 / +3.568 ns
     - +0.533 / +3.681 ns
   * - hold at fast
     - +0.053 ns
     - +0.034 ns
   * - with the metal fill grounded (``make rev-e-fill-coupling``): setup at slow, hold at fast
     - +0.195 / +0.049 ns
     - +0.269 / +0.051 ns
   * - power on the workload, typical
     - 7.417 mW
     - 7.680 mW (goal 7.5 mW, open)
   * - clock-tree buffers and inverters
     - 2.538 mW
     - 2.844 mW
   * - IR drop, worst rail, at the 109 VDD and 97 VSS feed points
     - 0.80 mV (0.07%)
     - 1.43 mV (0.12%, VDD, limit 1%)
   * - clk flop skew at slow / fast (own clock report)
     - 0.189 / 0.123 ns
     - 0.183 / 0.133 ns
   * - clk insertion delay at slow / fast
     - 1.981 / 0.845 ns
     - 1.773 / 0.769 ns
   * - SRAM lead at slow
     - 0.685 ns
     - 0.711 ns
   * - routed wire
     - 2,446,188 um
     - 2,448,300 um
   * - DRC (main rules), LVS, antennas, router markers
     - 0, match, 0, 0
     - 0, match, 0, 0
   * - outline clearance by layer and edge
     - 59 of 100 layer edges past or near the outline
     - all 100 inside by their distances

Hold at fast keeps 19 ps less than rev-d-2 and is positive, and the fill's coupling leaves both slacks positive.
IR drop is higher than revision D's and within its limit: the worst point is a clock leaf buffer in the arm's east
strip at (831.6, 989.9) um, about 100 um from the nearest VDD strap (730.8 um), since the VDD strap at 831.6 um has
no part in the arm, as in revision D. The drop map was not compared point by point with rev-d-2's.

The rest of revision E's checks ran on this layout with their bad cases and passed: the floorplan and routed checks
of its plan with the margin, the clocks, the feed points, the scan shift through nine chains, the reset from X, the
routed equivalence proof, the routed timing, power by part, the fill coupling, the outline-clearance requirement
(all 100 layer edges; the nearest TopMetal1 1.64 um inside, NWell 1.20 um, Metal1 to Metal5 0.380 um, vias 0.504
um) and its two bad cases, and the hand-off check, its 13 bad cases and the chip-level read with its 4 bad cases
(``make rev-e-handoff-check``, ``make rev-e-handoff-bad``, ``make rev-e-handoff-read``, ``make
rev-e-handoff-read-bad``). The window check over the outline passed (``make rev-e-density-windows``: 30.2% to 58.2%
over the part of each window inside the outline). The density run (``signoff run signoff/slc_rev_e_density.toml
--only drc``, 30 minutes) was open only on the rows of tb/pending, TM2.c and the window rules AFil.g2 and M1Fil.h to
M5Fil.h, whose 'tool:' reason still holds: they flag the windows that cross the notch. The kit's extra rules (``make
extra-rules EXTRA_LEVELS=slc_rev_e``, 24 minutes) found nothing on the final GDS.
