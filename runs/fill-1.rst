fill-1: density rules on the handed-off blocks
==============================================

The kit's density rules (``decks.density``) had never run on the blocks. We ran them first on release 1.1's GDS of
the ECO'd block and of revision B (``--only drc``, the drc check taking 32 and 31 minutes with both runs side by
side), then on the filled GDS of commit baeff96 (23 and 21 minutes).

Release 1.1
-----------

Both blocks failed 15 of the density rules. The release 1.1 GDS had no boundary shape, so the deck measured every
layer over the bounding box, whose north-east quarter is the notch. Even over the L alone only TopMetal1 and
GatPoly would have passed, since the flow placed sg13g2_fill_1 and _2 only and drew no fill.

.. code-block:: none

   Activ      Density % = 22.78%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 14.56%  [Min = 15.00%]
   Metal1     Density % = 21.01%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 13.24%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  8.53%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 20.71%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Fix
---

- The outline goes on the boundary layer (189/0) in the GDS, which the deck takes as the chip's area. The flow's
  merge already writes it on 189/4.
- Activ was the hard layer. Cells cover all but 4% of the L, and no device layer may be added over a cell, so Activ
  fill alone adds only 2.1%. The flow now places sg13g2_fill_8 and _4 first, which carry 1.39 and 1.30 um2 of Activ
  per micron of row against 1.11 for _2, and turns each of them into decap cells where no signal wire on Metal1
  comes within 0.3 um. Decaps placed over routed Metal1 had broken its spacing before. In the run below each fill_8
  became one sg13g2_decap_8 (1.89 um2 a micron), 48,148 of 58,724 in the ECO'd block. Both changes leave every
  other line of the routed DEF as release 1.1 had it.
- ``scripts/fill_gds.py`` fills Activ off the cells and Metal1 to Metal5 on the filler rules. Its first version
  dropped every polygon in which the largest square found no room, instead of passing it to the smaller ones, and
  gave Metal1 2.8%. The fixed version gives 11.6% on the fill-cell rows, and 3.1% once the decaps take most of that
  room with their own Metal1.

After
-----

.. code-block:: none

   slc_eco_density   Activ 37.49%  GatPoly 23.59%  Metal1 39.47%  Metal2 40.18%  Metal3 40.45%  Metal4 46.87%
                     Metal5 54.55%  TopMetal1 27.65%  TopMetal2 0.00%
   slc_rev_b_density Activ 37.47%  GatPoly 23.77%  Metal1 39.43%  Metal2 40.56%  Metal3 40.68%  Metal4 46.59%
                     Metal5 54.77%  TopMetal1 27.65%  TopMetal2 0.00%

   fail rule/AFil.g2: 5 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
   fail rule/M1Fil.h: 3 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 ...'
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The main rules found nothing in either filled GDS. Every global rule passes but TM2.c, since TopMetal2 is the chip's.
The window rules still flag the five windows of Activ and three or four of each metal that cross the notch. The
deck's own marker text gives their density over the part inside the outline, 36.3% to 38.0% for Activ and 34.8% to
61.6% for the metals, so the deck flags them because it divides by the whole window. ``make density-windows``
measures every window over its part inside the outline and passes (ECO'd block: Activ 36.7% to 38.1%, Metal1 to
Metal5 32.9% to 63.6%, 15 windows, 4 minutes). It fails, as it must, on a copy without Metal2 fill.

These three rules stand in signoff/pending for the density configurations. The levels' own configurations keep
the density rules out, so that the open rules don't keep the blocks from signing off, and make signoff runs the
density configurations beside them.

The decap_8 is seven sites wide, so each swap left an empty site, which the kit's extra rules showed as pSD markers
(runs/extra-rules-1.rst). The decap fill now puts one sg13g2_decap_4 in each four-site fill cell and two in each
eight-site one, 99,836 decaps in the ECO'd block, and the GDS fill keeps its own spacing. The release 1.2 record
run (runs/release-1.2.rst) gives the densities of that layout.

Not checked: the coupling of the floating fill to signal wires, since the fill is in the GDS alone and no
extraction sees it.
