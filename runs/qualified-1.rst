qualified-1: layouts of the RTL that holds qualified data through a reset
=========================================================================

Commit 6b9b643 keeps the data that one clock domain loads from the other under a qualifier (the held window
settings, ``ids_value``, the snapshot and both acknowledges) until the other domain has seen the reset. Every level
was laid out again with it in the working build at eight threads, and sign-off's slack, power and clocks checks were
run on each routed DEF with ``signoff run --only`` into a folder of its own. The frozen design, the ECO'd block and
revisions B and C passed as first built. Revisions D and E did not.

.. list-table:: First layouts of 6b9b643 (sign-off's figures; power at typical on the workload)
   :header-rows: 1

   * - level
     - setup, slow (ns)
     - hold, fast (ns)
     - power (mW)
     - clocks
   * - slc
     - +0.554
     - +0.080
     - 15.52
     - pass
   * - slc_eco
     - +0.283
     - +0.069
     - 15.75
     - pass
   * - slc_rev_b
     - +0.768
     - +0.050
     - 7.91
     - pass
   * - slc_rev_c
     - +0.485
     - +0.042
     - 8.64
     - pass
   * - slc_rev_d
     - +0.355
     - +0.059
     - 7.64, goal 7.5
     - pass
   * - slc_rev_e
     - +0.200
     - +0.031
     - 7.84, goal 7.5
     - fail, 8 clk pins over 150 ps of slew at typical

The RTL change itself adds one flip-flop and moves about 200 resets. Revision D and E of a5231a9, rebuilt in a clone
of that commit, gave 7.329 and 7.068 mW, as handshake-2 recorded, so the rise comes from the new layouts.

Clock tree above the gates
--------------------------

The whole rise is in the clock-tree buffers and inverters, and almost all of it is in the ungated part of the clk
tree, from the root to the clock gates, the SRAMs and the 330 free flip-flops. We split the tree cells by whether a
clock gate lies above them and summed sign-off's instance power for each part:

.. list-table:: Tree cells above the clock gates (sign-off's instance power at typical)
   :header-rows: 1

   * - layout
     - revision D cells, mW
     - revision E cells, mW
   * - a5231a9, rebuilt
     - 163, 2.287
     - 182, 2.054
   * - 6b9b643, first layouts
     - 208, 2.582
     - 237, 2.800
   * - 6b9b643, committed settings
     - 208, 2.373
     - 160, 2.252

The builder started both new trees with a clk flop spread of about 0.07 ns, against 0.16 and 0.10 ns before. The clock
sizes after the tree may widen the spread by only 0.02 ns past its start, so they stopped early even though the skew
ECO on the routed design later holds the flops to a 0.19 ns window in any case.

.. code-block:: none

   [INFO FLW-0972] clock sizes: clk flop spread 0.072 ns, macro lead 0.675 to 0.744 ns before
   [INFO FLW-0973] clock sizes: 357 of 880 tree cells one size smaller, clk flop spread 0.092 ns, macro lead 0.628 to 0.744 ns after

Revision E's slew failure came from the skew ECO, which chose sizes for the arrivals alone:

.. code-block:: none

   fail slew/func/typ_1p20V_25C: 191.03 ps (at most 150), u_miss.line_buffer[89]$_DFF_P_/CLK; 8 of 5755 pins over
   round 36: clkbuf_leaf_6__00461_ sg13g2_inv_4 to sg13g2_inv_1, window from 1.7794 ns, spread 0.1901 ns

Trials
------

Each trial was a layout of its own (``make rev-d-final REV_D_VARIANT=...`` with the setting on the command line).
Trials marked with the slew guard ran with the skew ECO change below.

.. list-table:: Trials on 6b9b643
   :header-rows: 1

   * - level and setting
     - power (mW)
     - setup, hold (ns)
     - clocks
   * - D, spread floor 0.15 ns
     - 7.471
     - +0.308, +0.087
     - pass, skew 0.177 ns
   * - D, spread floor 0.18 ns
     - 7.400
     - +0.247, +0.069
     - pass, skew 0.171 ns
   * - D, spread floor 0.18 ns, slew guard (kept)
     - 7.430
     - +0.248, +0.076
     - pass, skew 0.173 ns
   * - E, spread floor 0.15 ns
     - 7.760
     - +0.057, +0.067
     - pass
   * - E, lead up to 0.80 ns
     - 7.845
     - +0.200, +0.031
     - the first layout, byte for byte
   * - E, lead up to 0.80 ns, spread floor 0.15 ns
     - 7.740
     - +0.082, +0.073
     - pass
   * - E, lead up to 0.80 ns, spread floor 0.18 ns
     - 7.783
     - +0.155, +0.081
     - fail, 24 pins over 150 ps
   * - E, the same with the slew guard
     - 7.769
     - +0.188, +0.086
     - pass
   * - E, density 0.75, slew guard
     - 7.347
     - +0.060, +0.060
     - pass
   * - E, density 0.75, spread floor 0.18 ns, slew guard (kept)
     - 7.279
     - +0.179, +0.085
     - pass, skew 0.170 ns
   * - E, the same with the lead up to 0.80 ns
     - 7.259
     - +0.084, +0.088
     - pass

Changes (b2db65e)
-----------------

- The clock sizes may widen the clk flop spread to a floor of 0.18 ns where the tree starts tighter, just under the
  skew ECO's window (flow/clock_power.tcl, SLC_CLOCK_SPREAD_FLOOR in flow/config_rev_d.mk).
- Where a level sets a clock slew limit, the skew ECO takes no size that leaves a cell's pins over it unless it
  lowers their slew (flow/clock_skew.tcl). Revisions D and E set 0.15 ns at slow. Revision C sets none, and its
  routed database came out unchanged.
- Revision E takes revision D's target density of 0.75. The 0.72 of rev-e-2 kept its skew under the bound before the
  skew ECO existed. The lead bound of 0.78 ns stays, because 0.80 ns cost 0.095 ns of setup slack for 0.02 mW.

The default variants built from b2db65e gave routed DEFs equal to those of the kept trials, byte for byte. The skew
ECO and the routed repair still change revisions C to E (the skew ECO routed 23, 29 and 4 nets again in C, D and E,
and the routed repair added 18 and 36 hold buffers in D and E), and the kit-update ECO still makes the ECO'd block, so no ECO script became unneeded.

Not checked in these trials: DRC, LVS, IR drop, the fill's coupling, and every check other than slack, power and
clocks. The one ``make signoff`` of qualified-2 runs them all.
