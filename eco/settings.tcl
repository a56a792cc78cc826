# BANNED CELLS
# A banned drive-1 cell takes the drive-2 cell of the same function and footprint rules.
set ::eco_swaps {
  sg13g2_mux2_1 sg13g2_mux2_2
  sg13g2_nor4_1 sg13g2_nor4_2
}

# The four-input NAND has no larger drive in the kit. Each one becomes a three-input AND of its three earliest
# inputs into a two-input NAND, whose own input takes the latest one, so the path that sets the cell's timing
# passes one gate as before.
set ::eco_splits {
  sg13g2_nand4_1 {sg13g2_and3_1 sg13g2_nand2_1}
}

# Delay cells are banned as a kind. They are taken out, and hold repair pads their paths with buffers again.
set ::eco_removals {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# The hold repair of the frozen layout made some input buffers delay cells. Taking those out would leave their ports
# on logic, so each becomes this buffer, and the hold repair pads its paths again.
set ::eco_port_buffer sg13g2_buf_1

# CELLS NOT TO USE
# As in the layout flow: the platform's list, which keeps the clock gates to the RTL's wrapper.
set ::eco_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# REPAIR
# The flow's own margins. Hold keeps less than the flow's 0.1 ns, because the routed wires are known here and the
# estimate from the global route read 0.02 ns optimistic against sign-off on the frozen design.
set ::eco_setup_margin 0.0
set ::eco_hold_margin 0.05
# The long-wire paths keep 0.2 ns of setup slack at slow, and the read bus into SEC-DED is one of them, so the repair
# on the extracted wires keeps that with 0.05 ns more for the rerouted nets.
set ::eco_routed_setup_margin 0.25
# The repair's slew at the SRAM inputs read 0.54 ns where sign-off found 0.60 ns against the macros' 0.595 ns, so the
# repair on the extracted wires keeps a fifth of each slew limit in hand.
set ::eco_routed_slew_margin 20
set ::eco_macro_slew 0.45
set ::eco_macro_buffer sg13g2_buf_4

# ROUTING
set ::eco_antenna_rounds 3

# FINISH
# The widest fill cells first, since they carry more Activ per micron of row for the kit's density rules.
set ::eco_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
