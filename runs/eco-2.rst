eco-2: the updated rules at maximum and minimum RC
==================================================

The ECO of eco-1 signed off again on commit 659bdbf, whose kit update writes the updated extraction rules three
times: as they are (typical), at 1.12 times their capacitance (maximum RC, for the slow corner) and at 0.88 times
(minimum RC, for the fast one), on every layer, which is what the sign-off does with the kit's own rules. The layout
is the one of eco-1, byte for byte. The whole sign-off took 13.5 minutes on 8 threads.

.. code-block:: none

   PASS  parasitics   3 of 3 items passed, 167 s
   PASS  electrical   19 of 19 items passed, 168 s
   PASS  slack        36 of 36 items passed, 170 s
   PASS  frozen       5 of 5 items passed, 172 s
   PASS  drc          3 of 3 items passed, 810 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for slc_eco: run once with --record, and commit it
   SIGNOFF FAIL slc_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Only the record failed, as the ECO had no recorded figures yet. Wire capacitance is now 435.4, 388.7 and 342.1 pF at
slow, typical and fast, 1.104 times the frozen design's at each corner (the 10% applies to Metal1 to Metal5 only).

.. list-table:: Timing at slow and fast
   :header-rows: 1

   * - figure
     - frozen (route-4)
     - eco-1 (1.10 at every corner)
     - eco-2
   * - setup, func, slow
     - +0.741 ns
     - +0.819 ns
     - +0.369 ns
   * - hold, func, fast
     - +0.080 ns
     - +0.079 ns
     - +0.080 ns
   * - setup, shift, slow
     - +4.002 ns
     - not read
     - +3.956 ns

Setup at slow lost 0.37 ns, on the same path as in the frozen design: a data bank's read register, through SEC-DED
and way select, into the R data register. It is one of the long-wire paths of the specification (read buses to
SEC-DED), and it keeps more than the 0.2 ns margin that the specification asks for after the capacitance rise.

.. code-block:: none

   Startpoint: u_bank.u_data2.read_data[24]$_DFF_P_
   Endpoint: u_rbuf.s_axi_rdata[62]$_DFFE_PP_
        2  223.9183    1.4089    1.3064    3.1658 ^ u_bank.u_data2.read_data[24]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1   70.0319    1.0729    1.0421    8.8785 ^ _25519_/Y (sg13g2_o21ai_1)
                                           0.3691   slack (MET)

The loss is nearly twice the 0.2 ns that the specification's estimate allowed, because two of the path's stages are
drive-1 cells on long wires (224 fF on the read register's Q, 70 fF on the o21ai), whose delay is almost all wire
load. The ECO's repair did not act on it. It works with global-route parasitics and the updated layer RC settings at
nominal, where the worst setup slack of the block read 0.875 ns. No fix was made, since the path keeps its margin. The margin is
0.17 ns above the specification's, so a later change on these stages should be timed at maximum RC.
