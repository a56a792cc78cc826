rev-d-2: revision D's power, target density and clock clusters
==============================================================

rev-d-1's layout met every sign-off check but the power goal, at 8.478 mW against 7.5 mW. Revision B draws 7.36 mW,
and the compact outline should lower that figure. The power split (``make rev-d-power-split``) put the excess in the
clock tree:

.. list-table:: rev-d-1 against revision B (rev-b-4), by part, at typical on the workload (mW)
   :header-rows: 1

   * - part
     - revision B
     - rev-d-1
   * - clock-tree buffers and inverters
     - 2.723
     - 3.616
   * - other logic
     - 0.793
     - 1.025
   * - flip-flops, clock gates, SRAMs
     - 3.85
     - 3.84
   * - total
     - 7.365
     - 8.478

Two causes were found in the layout.

- The ungated clk tree had 234 buffers against revision B's 142, with about the same clock wire (255 mm against
  246 mm). The tree builder had given 44 of the 78 clk clock gates a leaf buffer each, where revision B's tree has
  three, and its lowest clusters spanned 60 um on average against 159 um in revision B. The gates sit at the median
  of their flops in both layouts, but rev-d-1's are spread over the hub and the arm's column.
- The placer's target density was revision B's 0.60. The cells fill about half of revision D's free rows, so at
  0.60 it spread them over almost all of them, and the routed wire was 12% longer than revision B's (2.59 m against
  2.31 m) in an outline 15% smaller.

Each setting was tried on a layout of its own (``make rev-d-final REV_D_VARIANT=... PLACE_DENSITY=...
CTS_CLUSTER_SPAN=...``) and its power measured with ``signoff run --only power`` on the routed DEF:

.. list-table:: Trials from rev-d-1's commit (power at typical on the workload)
   :header-rows: 1

   * - target density
     - cluster span (um)
     - clk tree buffers
     - power (mW)
     - setup after global route (ns)
   * - 0.60 (rev-d-1)
     - the builder's own
     - 234
     - 8.478
     - +0.458
   * - 0.60
     - 150
     - 195
     - 8.232
     - +0.197
   * - 0.60
     - 300
     - 203
     - 8.068
     - +0.327
   * - 0.70
     - the builder's own
     - 165
     - 7.730
     - +0.379
   * - 0.75
     - the builder's own
     - 126
     - 7.683
     - +0.502
   * - 0.80
     - the builder's own
     - 151
     - 7.785
     - +0.465
   * - 0.75
     - 300
     - 140
     - 7.417
     - +0.452
   * - 0.75
     - 500
     - 272
     - 8.065
     - +0.497
   * - 0.70
     - 300
     - 198
     - 8.036
     - +0.058

Both settings lower the power, but the tree builder's result is not monotonic in either, so the figures above are
those of the layouts as built, not a trend. With 0.75 and 300 um, 9 clock gates keep a leaf of their own, the clusters
span 124 um on average, and the routed clock report gives 0.189 ns of clk flop skew at slow, inside 0.20 ns. Spans
of 500 um and a density of 0.80 gave more buffers again. Revision D takes 0.75 and 300 um (commit 8b87aa7,
flow/config_rev_d.mk and the Makefile's REV_D_CLUSTER_SPAN).

The rebuilt layout of that commit is byte for byte the trial's. Its sign-off run (``signoff run
signoff/slc_rev_d.toml``) passed all 30 checks but the record, which had no row for the level yet:

.. code-block:: none

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for slc_rev_d: run once with --record, and commit it
   figures: ... cell_area_um2=5.752e+05 wire_length_um=2.4462e+06 power_mw=7.417 period_ns=8.55
   setup_slack_ns=0.52094 hold_slack_ns=0.053437

.. list-table:: rev-d-1 against rev-d-2 (sign-off's figures unless named)
   :header-rows: 1

   * - figure
     - rev-d-1
     - rev-d-2
   * - power on the workload, typical (mW)
     - 8.478
     - 7.417
   * - clock power (mW)
     - 3.778
     - 2.699
   * - routed wire (m)
     - 2.587
     - 2.446
   * - setup, func, slow (ns)
     - +0.384
     - +0.521
   * - hold, func, fast (ns)
     - +0.074
     - +0.053
   * - setup, shift, slow (ns)
     - +3.232
     - +3.568
   * - clk flop skew, slow, own clock report (ns)
     - 0.138
     - 0.189
   * - SRAM lead, slow, own clock report (ns)
     - 0.672
     - 0.685
   * - clk insertion delay, slow, own clock report (ns)
     - 1.738
     - 1.981
   * - IR drop, worst rail (mV)
     - 1.23
     - 0.80
   * - DRC violations after detailed routing
     - 0
     - 0

The tree is deeper than rev-d-1's, so the insertion delay grows by 0.24 ns and the skew by 0.05 ns, and hold falls
by 21 ps. Sign-off's own clock_skew_ns figure is 0.245 ns against 0.143 ns in rev-d-1; its clocks check passed in
both, and the bound of 0.20 ns is the project's clock report's. Power stays 0.08 mW under the goal, so a later change
that touches the clock tree must measure it again.

Fill. The filled GDS (``make rev-d-fill``) passed the window check over the outline (``make
rev-d-density-windows``, 15 windows, every layer within its limits over the part inside the outline). The fill's
coupling was measured on this run's sign-off SPEFs (``make rev-d-fill-coupling``), and its bad case without the
Metal2 fill failed as it must:

.. code-block:: none

   FILL COUPLING PASS: worst setup slack at slow signoff +0.5209 bound -0.5768 grounded +0.1952 ns; worst hold slack
   at fast signoff +0.0534 bound +0.0292 grounded +0.0494 ns

With the metal fill grounded, setup at slow keeps +0.195 ns and hold at fast +0.049 ns.

Extra rules. The kit's extra DRC rules ran once on the final filled GDS (``make extra-rules
EXTRA_LEVELS=slc_rev_d``, out folder build/signoff/slc_rev_d.extra, 24 minutes on three threads) and found nothing:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1414 s

Density run. ``signoff run signoff/slc_rev_d_density.toml --only drc`` (27 minutes) ended open only on the rules
listed in tb/pending: TM2.c, the chip's TopMetal2, and AFil.g2 and M1Fil.h to M5Fil.h on three to seven of the
800 um windows that cross the notch. Over their part inside the outline the windows that cross the notch hold 36.9%
to 40.2% Activ and 31.6% to 58.3% on Metal1 to Metal5, against 25% (``make rev-d-density-windows``).

.. code-block:: none

   OPEN  drc          3 of 10 items passed, 1641 s
           fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]:
           25.00.' at (800.00, 1200.00) in slc, (800.00, 1278.32) in slc, (1200.00, 1200.00) in slc and 4 more [open
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (839.04, 839.16) in slc
           [open: ...
