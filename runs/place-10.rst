place-10: QUEUE_DEPTH = 12 with the read registers free
=======================================================

place-9 without the fixed read registers, for comparison; the figures are in place-9. The floorplan check fails
on it, as the registers of the data banks lie several hundred microns from their pins.
