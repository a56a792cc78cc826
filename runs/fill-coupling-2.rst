fill-coupling-2: the GDS fill's coupling at fast, for hold
==========================================================

fill-coupling-1 measured what the GDS fill takes from the worst setup slack at slow and left hold open. The measure
now runs at fast as well. ``make fill-coupling`` repeats sign-off's extraction at fast (minimum RC rules of the
updated kit, rcx_min.rules) without fill and stops unless the result equals the sign-off's fast SPEF. It then
extracts again with the metal fill as wires of VSS and adds the geometric bound to the fast SPEF, as at slow.
scripts/fill_coupling.tcl times each SPEF for hold in func with the fast libraries (the updated kit's
sg13g2_stdcell_fast_1p32V_m40C and the SRAMs' fast_1p32V_m55C views) and the signed-off SDC, with its 5% derates
and 0.05 ns hold uncertainty, and the 20 worst hold endpoints of the sign-off SPEF are compared. A hold path also
lists the nets of its capture clock, since delay added there is what takes hold slack. The setup half at slow is
unchanged.

Inputs. We measured the ECO'd block, revision B and revision C of release 1.3's release run (runs/release-1.3.rst,
commit a37535d), with the routed DEFs, filled GDS files, slow and fast SPEFs of the sign-off runs slc_eco, slc_rev_b
and slc_rev_c, and the updated kit from that run's build. They were copied into this build folder, and cmp found
every copy equal to its source. The commands were:

.. code-block:: none

   make fill-coupling SIGNOFF_CONFIG=signoff/slc_eco.toml LEVEL_DIR=build/eco_level FILES
   make rev-b-fill-coupling FILES
   make rev-c-fill-coupling FILES

FILES sets FILL_COUPLING_DEF, FILL_COUPLING_GDS, FILL_COUPLING_SPEF, FILL_COUPLING_FAST_SPEF and HANDOFF_KIT to the
copies. The ECO'd block ran the recipe of ``make eco-fill-coupling`` directly, because that target names the ECO's
own DEF, whose rule would have run the ECO again in a build that holds no flow databases. Each level took about
4 minutes with 4 threads of timing. The result lines:

.. code-block:: none

   FILL COUPLING PASS: worst setup slack at slow signoff +0.3691 bound -0.6604 grounded +0.1128 ns; worst hold slack at fast signoff +0.0798 bound +0.0891 grounded +0.0922 ns; ...
   FILL COUPLING PASS: worst setup slack at slow signoff +0.5323 bound -0.3924 grounded +0.3477 ns; worst hold slack at fast signoff +0.0750 bound +0.0623 grounded +0.0863 ns; ...
   FILL COUPLING PASS: worst setup slack at slow signoff +0.4660 bound -0.5095 grounded +0.2191 ns; worst hold slack at fast signoff +0.0698 bound +0.0300 grounded +0.0632 ns; ...

.. list-table:: Worst hold slack at fast, func
   :header-rows: 1

   * - block
     - sign-off (ns)
     - worst endpoint, sign-off
     - grounded fill (ns)
     - worst endpoint, grounded fill
     - change (ps)
     - geometric bound (ns)
   * - ECO'd block (release 1.0)
     - +0.0798
     - u_queue.g_entry[5].stored_data[79]$_DFF_P_/SCD
     - +0.0922
     - u_queue.g_entry[2].stored_data[74]$_DFF_P_/SCD
     - +12.4
     - +0.0891
   * - revision B (release 1.1)
     - +0.0750
     - u_queue.g_entry[9].stored_line[27]$_DFF_P_/SCD
     - +0.0863
     - u_queue.g_entry[10].stored_data[43]$_DFF_P_/D
     - +11.3
     - +0.0623
   * - revision C (rev-c-5)
     - +0.0698
     - u_front.line_data[38]$_DFF_P_/D
     - +0.0632
     - u_queue.g_entry[2].stored_data[105]$_DFF_P_/SCD
     - -6.5
     - +0.0300

.. list-table:: Worst slack with grounded fill beside the sign-off's, func (ns)
   :header-rows: 1

   * - block
     - setup at slow, sign-off
     - setup at slow, grounded fill
     - hold at fast, sign-off
     - hold at fast, grounded fill
   * - ECO'd block
     - +0.369
     - +0.113
     - +0.080
     - +0.092
   * - revision B
     - +0.532
     - +0.348
     - +0.075
     - +0.086
   * - revision C
     - +0.466
     - +0.219
     - +0.070
     - +0.063

At fast the grounded fill raises the wire capacitance by about 35 pF on each block (342.1 to 377.0 pF on the ECO'd
block, 324.0 to 359.2 pF on revision B, 326.9 to 361.7 pF on revision C), 10% to 11% as at slow. On the ECO'd block
and revision B every one of the 20 worst hold endpoints gains slack (8 to 26 ps and 7 to 22 ps), since the added
capacitance slows the data paths more than it moves launch and capture apart. The worst endpoints are the normal
queue's entries (u_queue.g_entry) and the front end's line buffer (u_front.line_data).

On revision C ten of the 20 lose 13.5 to 19.7 ps. All ten are in the normal queue, nine of them on scan data inputs
(SCD). In the worst of them, u_queue.g_entry[8].stored_data[105] launches through clkbuf_3_1_0_clk and entry 8's
clock gate, and u_queue.g_entry[2].stored_data[105] captures through clkbuf_3_0_0_clk and entry 2's clock gate.
With grounded fill the launch clock arrives 24.6 ps later at the flop (0.7221 to 0.7467 ns) and the capture clock
43.7 ps later (0.8286 to 0.8723 ns), because clknet_3_0_0_clk gains 42 fF and clknet_3_1_0_clk 18 fF. The path
goes from +0.0813 to +0.0632 ns and becomes the worst of the design. The sign-off's worst endpoint,
u_front.line_data[38], gains 16.5 ps. Every block keeps positive hold slack with grounded fill.

The geometric bound adds the same 143 to 146 pF at fast as at slow. For hold it bounds nothing in either direction,
since added capacitance delays data and both clocks, and it gives +0.089, +0.062 and +0.030 ns. Grounding the fill
overstates the capacitance that floating fill adds, but more capacitance does not always cost hold, so the grounded
figures estimate the size of the effect and do not bound it.

Checks. On all three blocks the extraction without fill at fast equalled the sign-off's fast SPEF, and the hold
slack of that SPEF equals the sign-off's own hold slack for func at fast (0.079803, 0.074973 and 0.069751 ns in the
runs' reports). The setup half is unchanged. On revision C the three setup timing tables, the net table and the
grounded and bound SPEFs equal those of the release run's ``make rev-c-fill-coupling`` byte for byte, apart from the
SPEF date and the check now named on each table's design line, and the ECO'd block and revision B repeat
fill-coupling-1's figures. ``make rev-c-fill-coupling-bad`` and ``make fill-coupling-bad`` on the ECO'd block still
fail with ``FILL COUPLING FAIL: no Metal2 fill``. Revision B's bad case was not run. Three faults of the fast half
were each seen failing once by hand on revision C:

.. code-block:: none

   fast measure with the slow SPEF as its reference:
   FILL COUPLING FAIL: the extraction without fill differs from .../slow_1p08V_125C.spef at line 182684
   report with setup tables in the fast folder:
   FILL COUPLING FAIL: .../fast/paths_signoff.tsv times setup, hold wanted
   report given another fast SPEF than the measure's:
   FILL COUPLING FAIL: build/rev_c/fill_coupling/fast was measured against .../fast_1p32V_m40C.spef, not .../slow_1p08V_125C.spef

Hold at slow and typical, setup at fast, the shift mode and power were not measured with fill.
