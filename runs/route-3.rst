route-3: the frozen RTL signed off
==================================

``make signoff SIGNOFF_ARGS=--record`` on commit aa52112, from an empty build folder: synthesis, the flow to GDS,
the project's own checks on the routed design, then the whole sign-off. It took 13.6 minutes on 8 threads and
ended SIGNOFF PASS, with every own check passing. The figures went into runs/signoff.csv.

.. code-block:: none

   PASS  slack        36 of 36 items passed, 92 s
   PASS  clocks       16 of 16 items passed, 248 s
   PASS  power        4 of 4 items passed, 309 s
   PASS  ir           2 of 2 items passed, 455 s
           note: static, with ideal supplies: VDD at the 126 points of power.sources; VSS at the 117 points of power.sources
   PASS  routing      6 of 6 items passed, 465 s
   PASS  lvs          13 of 13 items passed, 615 s
   PASS  drc          3 of 3 items passed, 648 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS slc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup at slow, func / shift
     - +0.741 ns / +4.002 ns
   * - hold at fast, func / shift
     - +0.080 ns / +0.080 ns
   * - clk insertion delay and skew at slow (sign-off)
     - 1.678 ns, 0.162 ns
   * - port register skew
     - 0.091 ns
   * - placed cells, cell area
     - 28,969, 579,481 um2
   * - signal wire, of it on Metal1
     - 2,373,522 um, 70,639 um
   * - router markers, DRC markers
     - 0, 0
   * - power on the workload at typical
     - 15.03 mW (clock 4.88 mW, macros 1.03 mW)
   * - static IR drop, worst rail
     - 1.40 mV (0.12%)
   * - line and branch coverage
     - 98.5%, 97.3%
   * - mutants caught, all / control
     - 100%, 90%

.. code-block:: none

   utilization: 51.77% synthesized, 57.85% routed, 95.54% with fill, of 2489818 um2 of L-shaped core
   pins: 531 signal pins, west on Metal3, south and notch on Metal2
   scan: chains of [672, 673, 672, 673, 672, 673, 672, 673, 361] flops, 12 synchronizer stages kept with their next stage
   clk    slow  flop skew 0.163 ns (target: at most 0.3 ns), insertion delay 1.560 ns
   clk    slow  SRAM branch ahead of the flops' mean by 0.654 ns (target: 0.7 +- 0.1 ns)
   clk    fast  flop skew 0.065 ns (target: at most 0.3 ns), insertion delay 0.694 ns
   hclk   slow  flop skew 0.041 ns (target: at most 0.3 ns), insertion delay 0.893 ns
   SCAN SHIFT PASS: 9 chains, 1362 shift cycles on clk and hclk at 40.0 ns
   RESET X PASS: 18 control outputs known at every edge from reset on
   VDD: 126 feed points (integration notes: 126)
   VSS: 117 feed points (integration notes: 117)

The global route ended with two gcell edges one track over (one on Metal2, one on Metal4), which detailed routing
cleared. At global route the worst setup slack into an SRAM was 1.03 ns (C0), and the lock map's read registers
reached D1's A_WEN with 2.27 ns. Sign-off's worst setup slack at slow is 0.74 ns, so every long-wire path keeps more
than the 0.2 ns that the kit update asks for.

The clock report's insertion delay (1.560 ns) is the mean of early and late arrivals over the flops with the flow's
SPEF; sign-off's 1.678 ns is its own figure with its own extraction. The clock report uses one
SPEF for both corners, the flow's extraction, not sign-off's maximum and minimum RC.

Not run: the kit's extra DRC rules and its density rules, which the configuration leaves out for a block of this
size, and flat timing across a hierarchy, which a flat block does not have.
