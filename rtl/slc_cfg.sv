// Configuration unit: AHB-Lite registers on hclk and the window control on clk.
module slc_cfg (
  // fabric side
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              ahb_hsel,
  input  logic [7:0]        ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic              cfg_irq,
  // core side, all on clk
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              test_mode,
  input  logic              scan_en,
  output logic [3:0]        win_active,
  output logic [3:0][23:0]  win_base,
  output logic [3:0][2:0]   win_size,
  output logic [15:0]       lock_ids,
  output logic              ids_hold,
  input  logic              reads_idle,
  output logic              win_cmd_valid,
  input  logic              win_cmd_ready,
  output logic              win_cmd_sweep,
  output logic [1:0]        win_cmd_window,
  output logic [23:0]       win_cmd_base,
  output logic [2:0]        win_cmd_size,
  output logic              win_cmd_abort,
  input  logic              win_done_valid,
  input  logic              win_done_fail,
  input  logic [3:0]        win_locked_busy,
  input  logic              core_ready,
  input  logic              err_corrected,
  input  logic [4:0]        err_valid,
  input  logic [4:0][10:0]  err_where
);

  // RESETS ACROSS
  // Each domain samples the other's reset level through two flip-flops that no
  // reset clears, so a reset from the other side reaches the link registers
  // only at this side's own clock edge. The samplers settle within two edges
  // of power-up, while their own domain's reset still holds the link reset.
  //
  // Each side holds its reset level low, and its own end of the links in
  // reset, until it sees on its own clock that the other side has sampled that
  // level low. That sampled level clears the other side's end, so neither end
  // leaves a reset before the other end has been cleared for it, whatever the
  // width of the reset pulse and the phase of the two clocks. A side takes its
  // echo only from the third edge after its own reset lets go, when both echo
  // flip-flops hold samples taken since that reset fell.
  logic core_rst_fabric_n;        // rst_core_n on hclk
  logic fabric_rst_core_n;        // hresetn on clk
  logic fabric_clear_n;
  logic fabric_link_rst_n;
  logic core_link_rst_n;

  // hresetn is an AHB input with 9 ns of its cycle spent outside, so the core
  // domain takes it from an hclk register that it clears, never from the port.
  logic fabric_rst_held_n;        // low from hresetn until the core's end is seen cleared
  logic fabric_rst_sampled_n;     // fabric_rst_held_n on clk
  logic fabric_rst_echo_n;        // fabric_rst_sampled_n back on hclk
  logic [1:0] fabric_rst_fresh;   // the echo holds samples from after hresetn fell

  slc_sync u_fabric_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fabric_rst_held_n),
    .q     (fabric_rst_sampled_n)
  );

  slc_sync u_fabric_reset_echo (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (fabric_rst_sampled_n),
    .q     (fabric_rst_echo_n)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_rst_fresh <= '0;
      fabric_rst_held_n <= 1'b0;
    end else begin
      fabric_rst_fresh <= {fabric_rst_fresh[0], 1'b1};
      if (fabric_rst_fresh[1] && !fabric_rst_echo_n) begin
        fabric_rst_held_n <= 1'b1;
      end
    end
  end

  // rst_n has no minimum width: the core's level stays low until hclk has
  // sampled it, however short the pulse on rst_n.
  logic core_rst_held_n;          // low from rst_core_n until the fabric's end is seen cleared
  logic core_rst_sampled_n;       // core_rst_held_n on hclk
  logic core_rst_echo_n;          // core_rst_sampled_n back on clk
  logic [1:0] core_rst_fresh;     // the echo holds samples from after rst_core_n fell

  slc_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_held_n),
    .q     (core_rst_sampled_n)
  );

  slc_sync u_core_reset_echo (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_sampled_n),
    .q     (core_rst_echo_n)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_rst_fresh <= '0;
      core_rst_held_n <= 1'b0;
    end else begin
      core_rst_fresh <= {core_rst_fresh[0], 1'b1};
      if (core_rst_fresh[1] && !core_rst_echo_n) begin
        core_rst_held_n <= 1'b1;
      end
    end
  end

  // Scan controls both resets directly from their ports
  assign fabric_rst_core_n = test_mode ? hresetn : fabric_rst_sampled_n;
  assign core_rst_fabric_n = test_mode ? rst_core_n : core_rst_sampled_n;

  // Either reset clears both ends of every handshake. ENABLE follows the two
  // resets alone, so that the first AHB transfer after hresetn is kept; each
  // end of the links also waits for its own held level to rise.
  assign fabric_clear_n = hresetn & core_rst_fabric_n;
  assign fabric_link_rst_n = fabric_clear_n & (test_mode | fabric_rst_held_n);
  assign core_link_rst_n = rst_core_n & fabric_rst_core_n & (test_mode | core_rst_held_n);

  // Data that the other side loads under a qualifier keeps its value through
  // a reset of its own side until the other side has seen that reset, and is
  // cleared then. It leaves that reset with its side's held level, so no later
  // than its side's end of the links: the echo returns only after the links
  // are up, and data loaded before it would be lost. The held level rises
  // only once the echo is low, so the data are always cleared before.
  logic fabric_sent_rst_n;
  logic core_sent_rst_n;

  assign fabric_sent_rst_n = test_mode ? hresetn : (fabric_rst_echo_n | fabric_rst_held_n);
  assign core_sent_rst_n = fabric_rst_core_n & (test_mode ? rst_core_n : (core_rst_echo_n | core_rst_held_n));

  // CROSSING SIGNALS

  logic [3:0]       window_enable;
  logic [3:0][23:0] window_base;
  logic [3:0][2:0]  window_size;
  logic             ids_request;
  logic [15:0]      ids_value;
  logic             ids_acknowledge;
  logic             snapshot_request;
  logic             snapshot_acknowledge;
  logic [3:0][2:0]  snapshot_state;
  logic [3:0]       snapshot_enable;
  logic [5:0]       snapshot_events;
  logic [15:0]      snapshot_corrected;
  logic [15:0]      snapshot_logged;
  logic             snapshot_log_valid;
  logic [2:0]       snapshot_log_kind;
  logic [10:0]      snapshot_log_where;
  logic             core_ready_level;

  // FABRIC SIDE

  slc_cfg_regs u_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .clear_n              (fabric_clear_n),
    .link_rst_n           (fabric_link_rst_n),
    .sent_rst_n           (fabric_sent_rst_n),
    .core_rst_n           (core_rst_fabric_n),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .cfg_irq              (cfg_irq),
    .window_enable        (window_enable),
    .window_base          (window_base),
    .window_size          (window_size),
    .ids_request          (ids_request),
    .ids_value            (ids_value),
    .ids_acknowledge      (ids_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_state       (snapshot_state),
    .snapshot_enable      (snapshot_enable),
    .snapshot_events      (snapshot_events),
    .snapshot_corrected   (snapshot_corrected),
    .snapshot_logged      (snapshot_logged),
    .snapshot_log_valid   (snapshot_log_valid),
    .snapshot_log_kind    (snapshot_log_kind),
    .snapshot_log_where   (snapshot_log_where),
    .core_ready_level     (core_ready_level)
  );

  // CORE SIDE

  slc_cfg_core u_core (
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .link_rst_n           (core_link_rst_n),
    .sent_rst_n           (core_sent_rst_n),
    .scan_en              (scan_en),
    .window_enable        (window_enable),
    .window_base          (window_base),
    .window_size          (window_size),
    .ids_request          (ids_request),
    .ids_value            (ids_value),
    .ids_acknowledge      (ids_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_state       (snapshot_state),
    .snapshot_enable      (snapshot_enable),
    .snapshot_events      (snapshot_events),
    .snapshot_corrected   (snapshot_corrected),
    .snapshot_logged      (snapshot_logged),
    .snapshot_log_valid   (snapshot_log_valid),
    .snapshot_log_kind    (snapshot_log_kind),
    .snapshot_log_where   (snapshot_log_where),
    .core_ready_level     (core_ready_level),
    .win_active           (win_active),
    .win_base             (win_base),
    .win_size             (win_size),
    .lock_ids             (lock_ids),
    .ids_hold             (ids_hold),
    .reads_idle           (reads_idle),
    .win_cmd_valid        (win_cmd_valid),
    .win_cmd_ready        (win_cmd_ready),
    .win_cmd_sweep        (win_cmd_sweep),
    .win_cmd_window       (win_cmd_window),
    .win_cmd_base         (win_cmd_base),
    .win_cmd_size         (win_cmd_size),
    .win_cmd_abort        (win_cmd_abort),
    .win_done_valid       (win_done_valid),
    .win_done_fail        (win_done_fail),
    .win_locked_busy      (win_locked_busy),
    .core_ready           (core_ready),
    .err_corrected        (err_corrected),
    .err_valid            (err_valid),
    .err_where            (err_where)
  );

endmodule
