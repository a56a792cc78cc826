# CLOCKS
create_clock -name clk -period 7.407 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.222 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST INPUTS
# Functional use holds test_mode low, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets SLC_SCAN_FREE and leaves scan_en free, so that it also times and repairs the shift paths.
if {![info exists ::env(SLC_SCAN_FREE)]} {
  # Functional use holds scan_en low: every flop takes D and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Both signed-off modes hold scan_en still, so neither times its own paths. In the flow they would ask a 4 ns
  # tree across the die; its buffer tree is built for fanout and slew alone.
  set_false_path -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT GROUPS
set axi_inputs [get_ports {s_axi_awid* s_axi_awaddr* s_axi_awlen* s_axi_awsize* s_axi_awburst* s_axi_awvalid
  s_axi_wdata* s_axi_wstrb* s_axi_wlast s_axi_wvalid s_axi_bready
  s_axi_arid* s_axi_araddr* s_axi_arlen* s_axi_arsize* s_axi_arburst* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bid* s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rid* s_axi_rdata* s_axi_rresp* s_axi_rlast s_axi_rvalid}]
set mem_inputs [get_ports {mem_req_ready mem_wdata_ready mem_fill_data* mem_fill_last mem_fill_err mem_fill_valid}]
set mem_outputs [get_ports {mem_req_addr* mem_req_write mem_req_valid mem_wdata[*] mem_wdata_last
  mem_wdata_valid mem_fill_ready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set_input_delay {*}$core -max 3.73 $axi_inputs
set_input_delay {*}$core -min 0.0 $axi_inputs
set_output_delay {*}$core -max 3.73 $axi_outputs
set_output_delay {*}$core -min 0.0 $axi_outputs

set_input_delay {*}$core -max 2.95 $mem_inputs
set_input_delay {*}$core -min 0.0 $mem_inputs
set_output_delay {*}$core -max 2.95 $mem_outputs
set_output_delay {*}$core -min 0.0 $mem_outputs

set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs
set_output_delay {*}$fabric -max 4.3 [get_ports cfg_irq]
set_output_delay {*}$fabric -min 0.0 [get_ports cfg_irq]

set_input_delay {*}$core -max 4.3 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 4.3 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max 4.3 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 4.3 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]

# The test inputs reach registers of both clocks.
set_input_delay {*}$core -max 4.3 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$fabric -max 4.3 -add_delay [get_ports {test_mode scan_en}]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports {test_mode scan_en}]

# CORE RESET
# rst_n is asserted asynchronously and released through the reset synchronizer, so it has no clock. Its paths to the
# synchronizer and, in test mode, to every register are bounded instead.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_n]
# The bound above replaces the hold check of an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# clk and hclk are asynchronous. Every path between them ends on a synchronizer or on data that a synchronized
# handshake qualifies, so each is bounded to one core period.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound from the fabric side, for window settings, commands and the fabric reset.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# A hold check between asynchronous clocks has no meaning; the bounds above stay.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same for the paths from the fabric side.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
