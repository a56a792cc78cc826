`timescale 1ns/1ps

module reset_edge_tb;

  localparam real CLK_PERIOD_NS  = 8.55;
  localparam real HCLK_PERIOD_NS = 20.0;

  localparam int CORE   = 0;
  localparam int FABRIC = 1;

  // REGISTER MAP
  localparam logic [7:0] REG_LOCK_IDS   = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h04;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;

  localparam logic [31:0] WINDOW_BASE = 32'h0010_0000;   // window w at WINDOW_BASE + 4 KB w, 256 B each
  localparam logic [31:0] MISS_AREA   = 32'h0040_0000;   // a fresh line for each case

  `include "slc_ports.svh"

  function automatic logic [7:0] reg_win_base(int w);   return 8'h20 + 8'(16 * w); endfunction
  function automatic logic [7:0] reg_win_size(int w);   return 8'h24 + 8'(16 * w); endfunction
  function automatic logic [7:0] reg_win_ctrl(int w);   return 8'h28 + 8'(16 * w); endfunction
  function automatic logic [7:0] reg_win_status(int w); return 8'h2C + 8'(16 * w); endfunction

  // CLOCKS
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #3.123;
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  // EDGE TIMES
  // Recorded in the active region of the edge, ahead of every register
  // update that the edge makes.
  realtime clk_rise     = -1.0;
  realtime hclk_rise    = -1.0;
  realtime rst_n_fall   = -1.0;
  realtime hresetn_fall = -1.0;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge hclk) hclk_rise = $realtime;
  always @(negedge rst_n) rst_n_fall = $realtime;
  always @(negedge hresetn) hresetn_fall = $realtime;

  // PROBES
  // A clk register may change only at a rising edge of clk or as rst_n
  // falls, and an hclk register or fabric output only at a rising edge of
  // hclk or as hresetn falls.
  bit    armed = 1'b0;
  string case_name = "start";
  int    off_edge [2];
  int    on_edge [2];
  int    faults = 0;

  function automatic void changed(string name, int domain);
    realtime now;
    bit      legal;
    if (!armed)
      return;
    now = $realtime;
    if (domain == CORE)
      legal = now == clk_rise || now == rst_n_fall;
    else
      legal = now == hclk_rise || now == hresetn_fall;
    if (legal) begin
      on_edge[domain]++;
      return;
    end
    off_edge[domain]++;
    faults++;
    $error("RESET EDGE FAULT %s: %s changed at %0.3f ns, last %s rise at %0.3f ns, rst_n fell at %0.3f ns, hresetn at %0.3f ns",
           case_name, name, now, domain == CORE ? "clk" : "hclk", domain == CORE ? clk_rise : hclk_rise,
           rst_n_fall, hresetn_fall);
  endfunction

  // core side
  always @(dut.u_cfg.u_core.enable_sync)            changed("u_cfg.u_core.enable_sync", CORE);
  always @(dut.u_cfg.u_core.g_window[0].copy_base)  changed("u_cfg.u_core.g_window[0].copy_base", CORE);
  always @(dut.u_cfg.u_core.g_window[1].copy_base)  changed("u_cfg.u_core.g_window[1].copy_base", CORE);
  always @(dut.u_cfg.u_core.g_window[2].copy_base)  changed("u_cfg.u_core.g_window[2].copy_base", CORE);
  always @(dut.u_cfg.u_core.g_window[3].copy_base)  changed("u_cfg.u_core.g_window[3].copy_base", CORE);
  always @(dut.u_cfg.u_core.g_window[0].copy_size)  changed("u_cfg.u_core.g_window[0].copy_size", CORE);
  always @(dut.u_cfg.u_core.g_window[1].copy_size)  changed("u_cfg.u_core.g_window[1].copy_size", CORE);
  always @(dut.u_cfg.u_core.g_window[2].copy_size)  changed("u_cfg.u_core.g_window[2].copy_size", CORE);
  always @(dut.u_cfg.u_core.g_window[3].copy_size)  changed("u_cfg.u_core.g_window[3].copy_size", CORE);
  always @(dut.u_cfg.u_core.ids_hold)               changed("u_cfg.u_core.ids_hold", CORE);
  always @(dut.u_cfg.u_core.lock_ids)               changed("u_cfg.u_core.lock_ids", CORE);
  always @(dut.u_front.s_axi_arready)               changed("u_front.s_axi_arready", CORE);
  always @(dut.u_front.s_axi_awready)               changed("u_front.s_axi_awready", CORE);
  always @(dut.u_front.s_axi_wready)                changed("u_front.s_axi_wready", CORE);

  // fabric side
  always @(dut.u_cfg.u_regs.enable)                    changed("u_cfg.u_regs.enable", FABRIC);
  always @(dut.u_cfg.u_regs.window_enable)             changed("u_cfg.u_regs.window_enable", FABRIC);
  always @(dut.u_cfg.u_regs.state)                     changed("u_cfg.u_regs.state", FABRIC);
  always @(dut.u_cfg.u_regs.echo)                      changed("u_cfg.u_regs.echo", FABRIC);
  always @(dut.u_cfg.u_regs.link_alive)                changed("u_cfg.u_regs.link_alive", FABRIC);
  always @(dut.u_cfg.u_regs.snapshot_request)          changed("u_cfg.u_regs.snapshot_request", FABRIC);
  always @(dut.u_cfg.u_regs.ids_request)               changed("u_cfg.u_regs.ids_request", FABRIC);
  always @(dut.u_cfg.u_regs.ids_current)               changed("u_cfg.u_regs.ids_current", FABRIC);
  always @(dut.u_cfg.u_regs.ids_acknowledge_sync)      changed("u_cfg.u_regs.ids_acknowledge_sync", FABRIC);
  always @(dut.u_cfg.u_regs.snapshot_acknowledge_sync) changed("u_cfg.u_regs.snapshot_acknowledge_sync", FABRIC);
  always @(dut.u_cfg.u_regs.core_ready)                changed("u_cfg.u_regs.core_ready", FABRIC);
  always @(ahb_hrdata)                                 changed("ahb_hrdata", FABRIC);
  always @(ahb_hreadyout)                              changed("ahb_hreadyout", FABRIC);
  always @(ahb_hresp)                                  changed("ahb_hresp", FABRIC);
  always @(cfg_irq)                                    changed("cfg_irq", FABRIC);

  // MEMORY CONTROLLER
  // Fills are answered at once unless held. A core reset ends the fill owed.
  bit          fill_hold = 1'b0;
  int          fills_owed = 0;
  int          fill_beat = 0;
  logic [27:0] fill_line = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fills_owed = 0;
      fill_beat = 0;
    end else begin
      if (mem_req_valid === 1'b1 && mem_req_ready === 1'b1 && mem_req_write === 1'b0) begin
        fills_owed++;
        fill_line = mem_req_addr;
      end
      if (mem_fill_valid && mem_fill_ready === 1'b1) begin
        fill_beat++;
        if (fill_beat == 2) begin
          fill_beat = 0;
          fills_owed--;
        end
      end
    end
    #1.0;
    mem_req_ready   = rst_n;
    mem_wdata_ready = rst_n;
    mem_fill_valid  = rst_n && fills_owed > 0 && !fill_hold;
    mem_fill_last   = fill_beat == 1;
    mem_fill_err    = 1'b0;
    mem_fill_data   = {4'h5, fill_line, 31'h0, 1'(fill_beat)};
    s_axi_rready    = 1'b1;
    s_axi_bready    = 1'b1;
  end

  // AXI READ
  task automatic axi_read(input logic [3:0] id, input logic [31:0] address);
    @(posedge clk);
    #1.0;
    s_axi_arvalid = 1'b1;
    s_axi_arid    = id;
    s_axi_araddr  = address;
    s_axi_arlen   = 8'd0;
    s_axi_arsize  = 3'd3;
    s_axi_arburst = 2'd1;
    do
      @(posedge clk);
    while (s_axi_arready !== 1'b1);
    #1.0;
    s_axi_arvalid = 1'b0;
  endtask

  // AHB TRANSFERS
  // The address phase is driven 1 ns after a rising edge of hclk, and the
  // data phase ends at the second edge after it.
  task automatic ahb_address(input logic write, input logic [7:0] address);
    @(posedge hclk);
    #1.0;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = 3'd2;
  endtask

  task automatic ahb_idle(input logic [31:0] wdata);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
  endtask

  task automatic ahb_response(input logic [7:0] address, output logic [31:0] rdata);
    @(posedge hclk);
    rdata = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      faults++;
      $error("RESET EDGE FAULT %s: transfer to %h ended with HREADYOUT %b HRESP %b", case_name, address,
             ahb_hreadyout, ahb_hresp);
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_address(1'b1, address);
    @(posedge hclk);
    #1.0;
    ahb_idle(value);
    ahb_response(address, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    ahb_address(1'b0, address);
    @(posedge hclk);
    #1.0;
    ahb_idle(32'h0);
    ahb_response(address, value);
  endtask

  task automatic wait_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    for (int i = 0; i < 600; i++) begin
      reg_read(address, value);
      if ((value & mask) == expected)
        return;
    end
    faults++;
    $error("RESET EDGE FAULT %s: register %h reads %h, never %h under mask %h", case_name, address, value, expected, mask);
  endtask

  function automatic void expect_value(string what, logic [63:0] value, logic [63:0] expected);
    if (value !== expected) begin
      faults++;
      $error("RESET EDGE FAULT %s: %s is %h, expected %h", case_name, what, value, expected);
    end
  endfunction

  // SET-UPS
  // Windows: LOCK_IDS taken, window 0 ACTIVE and window 1 PRELOADING behind a
  // held fill, every interrupt enabled.
  task automatic set_up_windows();
    fill_hold = 1'b0;
    reg_write(REG_IRQ_STATUS, 32'h7F);
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    reg_write(REG_LOCK_IDS, 32'h0006);
    wait_register(REG_STATUS, 32'h3, 32'h1);
    for (int w = 0; w < 2; w++) begin
      reg_write(reg_win_base(w), WINDOW_BASE + 32'h1000 * w);
      reg_write(reg_win_size(w), 32'h0);
    end
    reg_write(reg_win_ctrl(0), 32'h1);
    wait_register(reg_win_status(0), 32'hF, 32'h2);
    fill_hold = 1'b1;
    reg_write(reg_win_ctrl(1), 32'h1);
    wait_register(reg_win_status(1), 32'hF, 32'h9);
    repeat (4) @(posedge hclk);

    expect_value("u_cfg.u_core.enable_sync", dut.u_cfg.u_core.enable_sync, 4'b0011);
    expect_value("u_cfg.u_core.lock_ids", dut.u_cfg.u_core.lock_ids, 16'h0006);
    expect_value("u_cfg.u_core.g_window[1].copy_base", dut.u_cfg.u_core.g_window[1].copy_base,
                 24'((WINDOW_BASE + 32'h1000) >> 8));
    expect_value("u_cfg.u_regs.enable", dut.u_cfg.u_regs.enable, 4'b0011);
    expect_value("u_cfg.u_regs.window_enable", dut.u_cfg.u_regs.window_enable, 4'b0011);
    expect_value("u_cfg.u_regs.echo", dut.u_cfg.u_regs.echo, 4'b0011);
    expect_value("u_cfg.u_regs.link_alive", dut.u_cfg.u_regs.link_alive, 1'b1);
    expect_value("u_cfg.u_regs.core_ready", dut.u_cfg.u_regs.core_ready, 1'b1);
  endtask

  // Locked-ID update: every window DISABLED, LOCK_IDS {1} taken, then a
  // write of {1, 3} waiting for a read whose fill is held.
  task automatic set_up_ids(input int number);
    fill_hold = 1'b0;
    reg_write(REG_IRQ_STATUS, 32'h7F);
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    reg_write(REG_LOCK_IDS, 32'h0002);
    wait_register(REG_STATUS, 32'h3, 32'h1);
    fill_hold = 1'b1;
    axi_read(4'h3, MISS_AREA + 32'h1000 * number);
    reg_write(REG_LOCK_IDS, 32'h000A);
    repeat (8) @(posedge hclk);
    wait_register(REG_STATUS, 32'h3, 32'h3);

    expect_value("u_cfg.u_core.ids_hold", dut.u_cfg.u_core.ids_hold, 1'b1);
    expect_value("u_cfg.u_core.lock_ids", dut.u_cfg.u_core.lock_ids, 16'h0002);
    expect_value("u_front.s_axi_arready", dut.u_front.s_axi_arready, 1'b0);
    expect_value("u_cfg.u_regs.ids_current", dut.u_cfg.u_regs.ids_current, 1'b1);
    expect_value("u_cfg.u_regs.core_ready", dut.u_cfg.u_regs.core_ready, 1'b1);
  endtask

  // Back to an idle block with every window DISABLED and no update waiting.
  // The first snapshot after a fabric reset comes a few hclk cycles after
  // its release, and windows read DISABLED until then.
  task automatic settle();
    fill_hold = 1'b0;
    repeat (12) @(posedge hclk);
    for (int w = 0; w < 4; w++)
      wait_register(reg_win_status(w), 32'hF, 32'h0);
    wait_register(REG_STATUS, 32'h3, 32'h1);
    repeat (4) @(posedge hclk);
  endtask

  // RESETS
  // hresetn falls the given time after a rising edge of clk and is released
  // 1 ns after a rising edge of hclk.
  task automatic fabric_reset(input real offset_ns);
    int edges_before;
    int edges_after;
    edges_before = on_edge[CORE];
    @(posedge clk);
    #(offset_ns);
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    repeat (6) @(posedge clk);
    expect_value("u_cfg.u_core.enable_sync after hresetn", dut.u_cfg.u_core.enable_sync, 4'b0000);
    expect_value("u_cfg.u_core.lock_ids after hresetn", dut.u_cfg.u_core.lock_ids, 16'h0000);
    expect_value("u_cfg.u_core.ids_hold after hresetn", dut.u_cfg.u_core.ids_hold, 1'b0);
    edges_after = on_edge[CORE];
    $display("%s: hresetn fell %0.2f ns after a clk edge, %0d core register changes at clk edges since", case_name,
             offset_ns, edges_after - edges_before);
  endtask

  // rst_n falls the given time into the data phase of a read of the given
  // register, whose data must be the value before the reset.
  task automatic core_reset(input real offset_ns, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    int edges_before;
    int edges_after;
    edges_before = on_edge[FABRIC];
    ahb_address(1'b0, address);
    @(posedge hclk);
    #1.0;
    ahb_idle(32'h0);
    #(offset_ns - 1.0);
    rst_n = 1'b0;
    ahb_response(address, value);
    if (value !== expected) begin
      faults++;
      $error("RESET EDGE FAULT %s: read of %h in its data phase as rst_n fell gave %h, expected %h", case_name,
             address, value, expected);
    end
    repeat (12) @(posedge clk);
    #(CLK_PERIOD_NS * 0.4);
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    expect_value("u_cfg.u_regs.enable after rst_n", dut.u_cfg.u_regs.enable, 4'b0000);
    expect_value("u_cfg.u_regs.state after rst_n", dut.u_cfg.u_regs.state, 12'h000);
    edges_after = on_edge[FABRIC];
    $display("%s: rst_n fell %0.2f ns after an hclk edge in the data phase of a read of %h, %0d fabric changes at hclk edges since",
             case_name, offset_ns, address, edges_after - edges_before);
  endtask

  // CASES
  real fabric_offsets [5] = '{0.5, 2.1, 4.3, 6.4, 8.0};
  real core_offsets [5]   = '{2.0, 6.5, 11.0, 15.5, 19.0};
  logic [7:0]  core_reads [5];
  logic [31:0] core_values [5];

  initial begin
    core_reads  = '{reg_win_status(0), reg_win_ctrl(0), REG_STATUS, reg_win_status(1), reg_win_ctrl(1)};
    core_values = '{32'h2, 32'h1, 32'h1, 32'h9, 32'h1};

    // both resets from the start, released as in use
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD_NS * 0.4);
    rst_n = 1'b1;
    settle();
    armed = 1'b1;

    foreach (fabric_offsets[i]) begin
      case_name = $sformatf("fabric reset %0d with windows", i);
      set_up_windows();
      fabric_reset(fabric_offsets[i]);
      settle();
    end
    for (int i = 0; i < 2; i++) begin
      case_name = $sformatf("fabric reset %0d with a LOCK_IDS update", i);
      set_up_ids(i);
      fabric_reset(fabric_offsets[2 * i + 1] + 0.7);
      settle();
    end
    foreach (core_offsets[i]) begin
      case_name = $sformatf("core reset %0d with windows", i);
      set_up_windows();
      core_reset(core_offsets[i], core_reads[i], core_values[i]);
      settle();
    end
    case_name = "core reset with a LOCK_IDS update";
    set_up_ids(2);
    core_reset(9.0, REG_STATUS, 32'h3);
    settle();
    armed = 1'b0;

    $display("core registers: %0d changes at clk edges or rst_n, %0d elsewhere", on_edge[CORE], off_edge[CORE]);
    $display("fabric registers and outputs: %0d changes at hclk edges or hresetn, %0d elsewhere", on_edge[FABRIC],
             off_edge[FABRIC]);
    if (faults != 0)
      $error("RESET EDGES FAIL: %0d faults", faults);
    else
      $display("RESET EDGES PASS: no register changed away from its own clock edge after a reset of the other domain");
    $finish;
  end

  // time limit
  initial begin
    #2_000_000;
    $error("RESET EDGES FAIL: run did not end within 2 ms");
    $finish;
  end

endmodule
