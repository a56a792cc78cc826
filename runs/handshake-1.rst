handshake-1: layouts of the reset handshake's RTL, and what they needed
=======================================================================

The RTL of 1f32281 orders the release of the two link resets: each side keeps its end of the links in reset until
it has seen, on its own clock, that the other side has sampled its reset level low. Every level was laid out again
with it in the working build at eight threads, and sign-off's parasitics, slack, clocks and power checks were run on
each layout with ``signoff run --only`` before the one ``make signoff`` of handshake-2. Four things came out of
these layouts and of a first ``make signoff`` in a fresh clone of 821eb4e, which was stopped at the first failure.

Scan stitching of the echo samplers
-----------------------------------

In 1f32281 the echo samplers reset to 1, which synthesis builds as a reset flip-flop between two inverters. The
stitcher takes a synchronizer's first stage only where its D comes straight from the other clock and its Q goes
straight to the next stage, so it chained both echo stages apart from their second stages. The routed-design check
of the first ``make signoff`` failed on them:

.. code-block:: none

   FAIL scan: the synchronizer stage u_cfg.u_core_reset_echo.meta$_DFF_PP1_ feeds another flop than its next stage
   FAIL scan: the synchronizer stage u_cfg.u_fabric_reset_echo.meta$_DFF_PN1_ feeds another flop than its next stage
   CHECK ROUTED FAIL

In 0faf191 the echo samplers hold no reset, like the reset samplers, and two flip-flops that the side's own reset
clears let the side take the echo only from the third edge after release. The release edges did not change. The
check then passed on the frozen design with 16 synchronizer stages kept with their next stage.

Random starts
-------------

On 1f32281 the bench from random starts failed (ERR_COUNT 175f6902 and IRQ_STATUS bits 1001110 after the first
reset, test=basic, seed 1). A held reset level that starts low from a random value keeps its link reset low until
the handshake has gone round, and the simulator applies an asynchronous reset only on its falling edge, so the
registers on gated clocks behind that link reset were never cleared. The bench now asserts the first resets after
three rounds of three edges of each clock (3a3575d), and ``make random-starts`` passed 96 of 96 runs.

Revision D's clock sizes
------------------------

On 1f32281 revision D's tree started with its latest macro lead at 0.786 ns, above the 0.78 ns bound of
flow/clock_power.tcl, so no cell on the flops' side could shrink. The power rose to 7.61 mW against the 7.5 mW goal,
0.25 mW of it in the clock tree. Trials on that netlist (sign-off's power at typical):

.. list-table::
   :header-rows: 1

   * - clock sizes
     - cells one size smaller
     - power (mW)
     - setup, hold (ns)
   * - as before (spread as built, lead up to 0.78 ns)
     - 188 of 792
     - 7.614
     - +0.392, +0.090
   * - spread allowance 0.02 ns
     - 177 of 792
     - 7.514
     - +0.523, +0.082
   * - lead up to 0.80 ns
     - 260 of 792
     - 7.593
     - +0.370, +0.055
   * - both (kept, 821eb4e)
     - 256 of 792
     - 7.452
     - +0.617, +0.061
   * - both, and placement density 0.72
     - 431 of 845
     - 7.697
     - +0.158, +0.090

The power does not follow the number of cells kept, so the margin is the tree builder's to give. A second pass
over the cells that the first one left kept 26 more and was not taken further. On the netlist of 0faf191 revision
D's tree came out different again (88 of 760 cells smaller, flop spread 0.164 ns as built) and the power 7.33 mW.
The old bounds were not tried on that netlist, so whether it still needs the new ones is not known.

The read bus into SEC-DED
-------------------------

On 0faf191 a read register of D2, a size-1 flip-flop, drove its 1 mm wire to SEC-DED unbuffered (219 fF, 1.38 ns of
slew at slow). The global route estimated the frozen design's worst setup slack at 1.03 ns, while sign-off found
0.105 ns on that bus, short of the 0.2 ns that the long-wire paths keep. Revision C failed outright on the same bus.
The placement repair now buffers nets longer than 600 um before its setup repair in the frozen design and in
revision C (9896689), which inserted 1,020 buffers on 922 nets in the frozen design.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup, slow (ns)
     - read bus into the R data register (ns)
     - power (mW)
   * - frozen, before
     - +0.105
     - +0.105
     - 15.44
   * - frozen, after
     - +0.635
     - +0.635
     - 15.60
   * - ECO'd, before
     - +0.176
     - +0.176
     - 15.66
   * - ECO'd, after
     - +0.474
     - +0.533
     - 15.84
   * - revision C, before
     - -0.213
     - -0.213
     - 8.94
   * - revision C, after
     - +0.070
     - above +0.26
     - 8.82

Revisions B, D and E keep the limit off. Their worst setup slack was +0.968, +0.305 and +0.086 ns, none of it on a
long-wire path, and their power goals were closed on layouts made without it. A rebuild of revision D after the
change gave a routed DEF equal to the one before, byte for byte.

Port buffers
------------

A second ``make signoff``, in a fresh clone of 0d6c2ff, was stopped when the sign-off of the frozen design and of the
ECO'd block failed on one electrical item, every other check passing:

.. code-block:: none

   FAIL  electrical   18 of 19 items passed, 299 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: mem_fill_err, mem_fill_last
   SIGNOFF FAIL slc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The wire limit's buffers gave the setup repair more buffers to take out, and it took out the port buffers of two
data inputs. Where the wire limit is on, the placement repair now keeps the port nets from the repairs with
flow/port_buffers.tcl, as revision D's does, and flow/route_ports.tcl (revision D's route_rev_d.tcl, renamed)
releases them before detailed routing at every level.

The outline clearance table was written again from the final layouts, since ``make signoff`` compares it with the
layouts that it builds.

Not checked here: DRC, LVS, antennas and the other sign-off checks, which ran in handshake-2.
