module slc (clk, hclk, scan_en);
  input clk;
  input hclk;
  input scan_en;
  sg13g2_dfrbpq_1 first_flop (.CLK(clk));
  sg13g2_dfrbpq_1 second_flop (.CLK(hclk));
  RM_IHPSG13_1P_512x64_c2_bm_bist data0 (.A_CLK(clk));
endmodule
