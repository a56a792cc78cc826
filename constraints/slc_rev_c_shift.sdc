# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST INPUTS
# Shift holds test_mode and scan_en high: both resets come from their ports and every flop takes SCD.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT GROUPS
set core_inputs [get_ports {s_axi_awid* s_axi_awaddr* s_axi_awlen* s_axi_awsize* s_axi_awburst* s_axi_awvalid
  s_axi_wdata* s_axi_wstrb* s_axi_wlast s_axi_wvalid s_axi_bready
  s_axi_arid* s_axi_araddr* s_axi_arlen* s_axi_arsize* s_axi_arburst* s_axi_arvalid s_axi_rready
  mem_req_ready mem_wdata_ready mem_fill_data* mem_fill_last mem_fill_err mem_fill_valid
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bid* s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rid* s_axi_rdata* s_axi_rresp* s_axi_rlast s_axi_rvalid
  mem_req_addr* mem_req_write mem_req_valid mem_wdata[*] mem_wdata_last mem_wdata_valid mem_fill_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[8]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp cfg_irq scan_out[8]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# RESETS
# The tester holds both resets released for the whole shift, so they are constants in this mode.
set_case_analysis 1 [get_ports {rst_n hresetn}]

# CROSSINGS
# The tester runs clk and hclk from separate sources, so paths between them are bounded as in functional use.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound from the fabric side.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# A hold check between unrelated tester clocks has no meaning; the bounds above stay.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same for the paths from the fabric side.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
