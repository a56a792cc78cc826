// System cache top: the core units on clk and the configuration unit.
module slc #(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // AXI4 SLAVE
  input  logic [3:0]  s_axi_awid,
  input  logic [31:0] s_axi_awaddr,
  input  logic [7:0]  s_axi_awlen,
  input  logic [2:0]  s_axi_awsize,
  input  logic [1:0]  s_axi_awburst,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [63:0] s_axi_wdata,
  input  logic [7:0]  s_axi_wstrb,
  input  logic        s_axi_wlast,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [3:0]  s_axi_bid,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [3:0]  s_axi_arid,
  input  logic [31:0] s_axi_araddr,
  input  logic [7:0]  s_axi_arlen,
  input  logic [2:0]  s_axi_arsize,
  input  logic [1:0]  s_axi_arburst,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [3:0]  s_axi_rid,
  output logic [63:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rlast,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // MEMORY CONTROLLER
  output logic [31:4] mem_req_addr,
  output logic        mem_req_write,
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic [63:0] mem_wdata,
  output logic        mem_wdata_last,
  output logic        mem_wdata_valid,
  input  logic        mem_wdata_ready,
  input  logic [63:0] mem_fill_data,
  input  logic        mem_fill_last,
  input  logic        mem_fill_err,
  input  logic        mem_fill_valid,
  output logic        mem_fill_ready,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        cfg_irq,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // CORE RESET
  // ---------------------------------------------------------------------------
  logic rst_core_n;

  slc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  // ---------------------------------------------------------------------------
  // NETS BETWEEN THE UNITS
  // ---------------------------------------------------------------------------
  logic [3:0]        win_active;
  logic [3:0][23:0]  win_base;
  logic [3:0][2:0]   win_size;
  logic [15:0]       lock_ids;
  logic              ids_hold;
  logic              reads_idle;
  logic              win_cmd_valid;
  logic              win_cmd_ready;
  logic              win_cmd_sweep;
  logic [1:0]        win_cmd_window;
  logic [23:0]       win_cmd_base;
  logic [2:0]        win_cmd_size;
  logic              win_cmd_abort;
  logic              win_done_valid;
  logic              win_done_fail;
  logic [3:0]        win_locked_busy;
  logic              core_ready;
  logic              err_corrected;
  logic [4:0]        err_valid;
  logic [4:0][10:0]  err_where;

  logic [3:0]        front_busy;
  logic [3:0]        map_busy;
  logic              beat_valid;
  logic [7:0]        beat_set;
  logic              beat_index;
  logic [3:0]        beat_id;
  logic              beat_last;
  logic [1:0]        beat_window;
  logic              beat_ready;

  logic              push_valid;
  logic [27:0]       push_line;
  logic [1:0]        push_mask;
  logic [3:0]        push_id;
  logic              push_write;
  logic              push_unsupported;
  logic [7:0]        push_length;
  logic              push_last;
  logic [1:0][63:0]  push_data;
  logic [1:0][7:0]   push_strobe;
  logic [4:0]        queue_count;

  logic              issue_valid;
  logic [3:0]        issue_index;
  logic [27:0]       issue_line;
  logic              issue_write;
  logic              issue_unsupported;
  logic              issue_take;
  logic              rewind;
  logic [3:0]        rewind_index;
  logic [27:0]       head_line;
  logic [1:0]        head_mask;
  logic [3:0]        head_id;
  logic              head_write;
  logic [7:0]        head_length;
  logic              head_last;
  logic [1:0][63:0]  head_data;
  logic [1:0][7:0]   head_strobe;
  logic [1:0]        head_full;
  logic              retire;

  logic              b_push;
  logic [3:0]        b_push_id;
  logic              b_push_error;
  logic              b_space;

  logic              read_done;
  logic              r_locked;
  logic              locked_held;

  logic              clear_active;
  logic [7:0]        clear_set;
  logic              locked_valid;
  logic [7:0]        locked_set;
  logic              locked_beat;
  logic [3:0]        locked_id;
  logic              locked_last;
  logic [1:0]        locked_way;
  logic              locked_error;
  logic              locked_granted;
  logic              map_error_valid;
  logic [10:0]       map_error_where;

  logic              miss_start;
  logic              miss_done;
  logic              miss_busy;
  logic              step_pending;
  logic              step_allowed;
  logic              miss_tag_request;
  logic              miss_tag_write;
  logic [7:0]        miss_tag_set;
  logic [3:0][23:0]  miss_tag_data;
  logic [3:0]        miss_tag_ways;
  logic              miss_tag_granted;
  logic              miss_tag_read_valid;
  logic [3:0][23:0]  tag_read_data;
  logic              miss_map_request;
  logic              miss_map_write;
  logic [7:0]        miss_map_set;
  logic [15:0]       miss_map_data;
  logic              miss_map_granted;
  logic              miss_map_read_valid;
  logic [15:0]       map_data;
  logic [7:0]        plru_set;
  logic [2:0]        plru_bits;
  logic              miss_plru_update;
  logic [1:0]        miss_plru_way;
  logic              miss_b_event;
  logic              miss_b_event_error;
  logic [4:1]        miss_error_valid;
  logic [4:1][10:0]  miss_error_where;
  logic              tag_error_valid;
  logic [10:0]       tag_error_where;

  logic              hit_request;
  logic [1:0]        hit_op;
  logic [1:0]        hit_way;
  logic [7:0]        hit_set;
  logic              hit_beat;
  logic [63:0]       hit_data;
  logic [3:0]        hit_id;
  logic              hit_last;
  logic              hit_error;
  logic              hit_granted;
  logic              hit_kept_valid;
  logic              miss_request;
  logic [1:0]        miss_op;
  logic [1:0]        miss_way;
  logic [7:0]        miss_set;
  logic              miss_beat;
  logic [63:0]       miss_data;
  logic [3:0]        miss_id;
  logic              miss_last;
  logic              miss_error;
  logic [1:0][63:0]  miss_line;
  logic              miss_granted;
  logic              miss_kept_valid;
  logic [63:0]       kept_data;
  logic              kept_uncorrectable;

  logic [1:0]        locked_count;
  logic [1:0]        normal_count;
  logic              slot_valid;
  logic              slot_write;
  logic [1:0]        slot_way;
  logic [8:0]        slot_address;
  logic [63:0]       slot_data;
  logic [63:0]       bank_data;
  logic              bank_corrected;
  logic              bank_uncorrectable;
  logic              rbeat_valid;
  logic              rbeat_locked;
  logic [63:0]       rbeat_data;
  logic [3:0]        rbeat_id;
  logic              rbeat_error;
  logic              rbeat_last;
  logic              data_error_valid;
  logic [10:0]       data_error_where;

  // ---------------------------------------------------------------------------
  // CONFIGURATION
  // ---------------------------------------------------------------------------
  slc_cfg u_cfg (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .cfg_irq         (cfg_irq),
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .win_active      (win_active),
    .win_base        (win_base),
    .win_size        (win_size),
    .lock_ids        (lock_ids),
    .ids_hold        (ids_hold),
    .reads_idle      (reads_idle),
    .win_cmd_valid   (win_cmd_valid),
    .win_cmd_ready   (win_cmd_ready),
    .win_cmd_sweep   (win_cmd_sweep),
    .win_cmd_window  (win_cmd_window),
    .win_cmd_base    (win_cmd_base),
    .win_cmd_size    (win_cmd_size),
    .win_cmd_abort   (win_cmd_abort),
    .win_done_valid  (win_done_valid),
    .win_done_fail   (win_done_fail),
    .win_locked_busy (win_locked_busy),
    .core_ready      (core_ready),
    .err_corrected   (err_corrected),
    .err_valid       (err_valid),
    .err_where       (err_where)
  );

  assign win_locked_busy = front_busy | map_busy;

  // ---------------------------------------------------------------------------
  // FRONT END
  // ---------------------------------------------------------------------------
  assign read_done = s_axi_rvalid & s_axi_rready & s_axi_rlast;

  slc_front #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_front (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .core_ready       (core_ready),
    .s_axi_awid       (s_axi_awid),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awlen      (s_axi_awlen),
    .s_axi_awsize     (s_axi_awsize),
    .s_axi_awburst    (s_axi_awburst),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wlast      (s_axi_wlast),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bid        (s_axi_bid),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_arid       (s_axi_arid),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arlen      (s_axi_arlen),
    .s_axi_arsize     (s_axi_arsize),
    .s_axi_arburst    (s_axi_arburst),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .read_done        (read_done),
    .read_done_normal (~r_locked),
    .read_done_id     (s_axi_rid),
    .locked_held      (locked_held),
    .win_active       (win_active),
    .win_base         (win_base),
    .win_size         (win_size),
    .lock_ids         (lock_ids),
    .ids_hold         (ids_hold),
    .reads_idle       (reads_idle),
    .locked_busy      (front_busy),
    .beat_valid       (beat_valid),
    .beat_set         (beat_set),
    .beat_index       (beat_index),
    .beat_id          (beat_id),
    .beat_last        (beat_last),
    .beat_window      (beat_window),
    .beat_ready       (beat_ready),
    .push_valid       (push_valid),
    .push_line        (push_line),
    .push_mask        (push_mask),
    .push_id          (push_id),
    .push_write       (push_write),
    .push_unsupported (push_unsupported),
    .push_length      (push_length),
    .push_last        (push_last),
    .push_data        (push_data),
    .push_strobe      (push_strobe),
    .queue_count      (queue_count),
    .b_push           (b_push),
    .b_push_id        (b_push_id),
    .b_push_error     (b_push_error),
    .b_space          (b_space)
  );

  // ---------------------------------------------------------------------------
  // NORMAL QUEUE
  // ---------------------------------------------------------------------------
  slc_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .push_valid        (push_valid),
    .push_line         (push_line),
    .push_mask         (push_mask),
    .push_id           (push_id),
    .push_write        (push_write),
    .push_unsupported  (push_unsupported),
    .push_length       (push_length),
    .push_last         (push_last),
    .push_data         (push_data),
    .push_strobe       (push_strobe),
    .count             (queue_count),
    .issue_valid       (issue_valid),
    .issue_index       (issue_index),
    .issue_line        (issue_line),
    .issue_write       (issue_write),
    .issue_unsupported (issue_unsupported),
    .issue_take        (issue_take),
    .rewind            (rewind),
    .rewind_index      (rewind_index),
    .head_line         (head_line),
    .head_mask         (head_mask),
    .head_id           (head_id),
    .head_write        (head_write),
    .head_length       (head_length),
    .head_last         (head_last),
    .head_data         (head_data),
    .head_strobe       (head_strobe),
    .head_full         (head_full),
    .retire            (retire)
  );

  // ---------------------------------------------------------------------------
  // LOCK MAP
  // ---------------------------------------------------------------------------
  slc_lockmap u_lockmap (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .clear_active    (clear_active),
    .clear_set       (clear_set),
    .beat_valid      (beat_valid),
    .beat_set        (beat_set),
    .beat_index      (beat_index),
    .beat_id         (beat_id),
    .beat_last       (beat_last),
    .beat_window     (beat_window),
    .beat_ready      (beat_ready),
    .grant_valid     (locked_valid),
    .grant_set       (locked_set),
    .grant_beat      (locked_beat),
    .grant_id        (locked_id),
    .grant_last      (locked_last),
    .grant_way       (locked_way),
    .grant_error     (locked_error),
    .grant_taken     (locked_granted),
    .miss_request    (miss_map_request),
    .miss_write      (miss_map_write),
    .miss_set        (miss_map_set),
    .miss_data       (miss_map_data),
    .miss_granted    (miss_map_granted),
    .miss_read_valid (miss_map_read_valid),
    .map_data        (map_data),
    .error_valid     (map_error_valid),
    .error_where     (map_error_where),
    .busy            (map_busy)
  );

  // ---------------------------------------------------------------------------
  // TAG PIPELINE
  // ---------------------------------------------------------------------------
  slc_tagpipe #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_tagpipe (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .clear_active        (clear_active),
    .clear_set           (clear_set),
    .issue_valid         (issue_valid),
    .issue_index         (issue_index),
    .issue_line          (issue_line),
    .issue_write         (issue_write),
    .issue_unsupported   (issue_unsupported),
    .issue_take          (issue_take),
    .rewind              (rewind),
    .rewind_index        (rewind_index),
    .head_mask           (head_mask),
    .head_id             (head_id),
    .head_write          (head_write),
    .head_length         (head_length),
    .head_last           (head_last),
    .head_data           (head_data),
    .head_strobe         (head_strobe),
    .head_full           (head_full),
    .head_set            (head_line[7:0]),
    .retire              (retire),
    .miss_start          (miss_start),
    .miss_done           (miss_done),
    .miss_busy           (miss_busy),
    .step_pending        (step_pending),
    .step_allowed        (step_allowed),
    .miss_tag_request    (miss_tag_request),
    .miss_tag_write      (miss_tag_write),
    .miss_tag_set        (miss_tag_set),
    .miss_tag_data       (miss_tag_data),
    .miss_tag_ways       (miss_tag_ways),
    .miss_tag_granted    (miss_tag_granted),
    .miss_tag_read_valid (miss_tag_read_valid),
    .tag_read_data       (tag_read_data),
    .plru_set            (plru_set),
    .plru_bits           (plru_bits),
    .miss_plru_update    (miss_plru_update),
    .miss_plru_way       (miss_plru_way),
    .miss_b_event        (miss_b_event),
    .miss_b_event_error  (miss_b_event_error),
    .slot_request        (hit_request),
    .slot_op             (hit_op),
    .slot_way            (hit_way),
    .slot_set            (hit_set),
    .slot_beat           (hit_beat),
    .slot_data           (hit_data),
    .slot_id             (hit_id),
    .slot_last           (hit_last),
    .slot_error          (hit_error),
    .slot_granted        (hit_granted),
    .kept_valid          (hit_kept_valid),
    .kept_data           (kept_data),
    .kept_uncorrectable  (kept_uncorrectable),
    .b_push              (b_push),
    .b_push_id           (b_push_id),
    .b_push_error        (b_push_error),
    .b_space             (b_space),
    .error_valid         (tag_error_valid),
    .error_where         (tag_error_where)
  );

  // ---------------------------------------------------------------------------
  // MISS UNIT
  // ---------------------------------------------------------------------------
  slc_miss u_miss (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .miss_start         (miss_start),
    .miss_done          (miss_done),
    .head_line          (head_line),
    .head_mask          (head_mask),
    .head_id            (head_id),
    .head_write         (head_write),
    .head_last          (head_last),
    .head_data          (head_data),
    .head_strobe        (head_strobe),
    .win_cmd_valid      (win_cmd_valid),
    .win_cmd_ready      (win_cmd_ready),
    .win_cmd_sweep      (win_cmd_sweep),
    .win_cmd_window     (win_cmd_window),
    .win_cmd_base       (win_cmd_base),
    .win_cmd_size       (win_cmd_size),
    .win_cmd_abort      (win_cmd_abort),
    .win_done_valid     (win_done_valid),
    .win_done_fail      (win_done_fail),
    .step_pending       (step_pending),
    .busy               (miss_busy),
    .step_allowed       (step_allowed),
    .tag_request        (miss_tag_request),
    .tag_write          (miss_tag_write),
    .tag_set            (miss_tag_set),
    .tag_data           (miss_tag_data),
    .tag_ways           (miss_tag_ways),
    .tag_granted        (miss_tag_granted),
    .tag_read_valid     (miss_tag_read_valid),
    .tag_read_data      (tag_read_data),
    .map_request        (miss_map_request),
    .map_write          (miss_map_write),
    .map_set            (miss_map_set),
    .map_data           (miss_map_data),
    .map_granted        (miss_map_granted),
    .map_read_valid     (miss_map_read_valid),
    .map_read_data      (map_data),
    .plru_set           (plru_set),
    .plru_bits          (plru_bits),
    .plru_update        (miss_plru_update),
    .plru_way           (miss_plru_way),
    .slot_request       (miss_request),
    .slot_op            (miss_op),
    .slot_way           (miss_way),
    .slot_set           (miss_set),
    .slot_beat          (miss_beat),
    .slot_data          (miss_data),
    .slot_id            (miss_id),
    .slot_last          (miss_last),
    .slot_error         (miss_error),
    .slot_granted       (miss_granted),
    .kept_valid         (miss_kept_valid),
    .kept_data          (kept_data),
    .kept_uncorrectable (kept_uncorrectable),
    .line_buffer        (miss_line),
    .b_event            (miss_b_event),
    .b_event_error      (miss_b_event_error),
    .b_space            (b_space),
    .mem_req_addr       (mem_req_addr),
    .mem_req_write      (mem_req_write),
    .mem_req_valid      (mem_req_valid),
    .mem_req_ready      (mem_req_ready),
    .mem_wdata          (mem_wdata),
    .mem_wdata_last     (mem_wdata_last),
    .mem_wdata_valid    (mem_wdata_valid),
    .mem_wdata_ready    (mem_wdata_ready),
    .mem_fill_data      (mem_fill_data),
    .mem_fill_last      (mem_fill_last),
    .mem_fill_err       (mem_fill_err),
    .mem_fill_valid     (mem_fill_valid),
    .mem_fill_ready     (mem_fill_ready),
    .error_valid        (miss_error_valid),
    .error_where        (miss_error_where)
  );

  // ---------------------------------------------------------------------------
  // SLOT ARBITER
  // ---------------------------------------------------------------------------
  slc_arb u_arb (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .locked_valid       (locked_valid),
    .locked_set         (locked_set),
    .locked_beat        (locked_beat),
    .locked_id          (locked_id),
    .locked_last        (locked_last),
    .locked_way         (locked_way),
    .locked_error       (locked_error),
    .locked_granted     (locked_granted),
    .hit_request        (hit_request),
    .hit_op             (hit_op),
    .hit_way            (hit_way),
    .hit_set            (hit_set),
    .hit_beat           (hit_beat),
    .hit_data           (hit_data),
    .hit_id             (hit_id),
    .hit_last           (hit_last),
    .hit_error          (hit_error),
    .hit_granted        (hit_granted),
    .hit_kept_valid     (hit_kept_valid),
    .miss_request       (miss_request),
    .miss_op            (miss_op),
    .miss_way           (miss_way),
    .miss_set           (miss_set),
    .miss_beat          (miss_beat),
    .miss_data          (miss_data),
    .miss_id            (miss_id),
    .miss_last          (miss_last),
    .miss_error         (miss_error),
    .miss_line          (miss_line),
    .miss_granted       (miss_granted),
    .miss_kept_valid    (miss_kept_valid),
    .locked_count       (locked_count),
    .normal_count       (normal_count),
    .slot_valid         (slot_valid),
    .slot_write         (slot_write),
    .slot_way           (slot_way),
    .slot_address       (slot_address),
    .slot_data          (slot_data),
    .bank_data          (bank_data),
    .bank_corrected     (bank_corrected),
    .bank_uncorrectable (bank_uncorrectable),
    .beat_valid         (rbeat_valid),
    .beat_locked        (rbeat_locked),
    .beat_data          (rbeat_data),
    .beat_id            (rbeat_id),
    .beat_error         (rbeat_error),
    .beat_last          (rbeat_last),
    .kept_data          (kept_data),
    .kept_uncorrectable (kept_uncorrectable),
    .error_corrected    (err_corrected),
    .error_valid        (data_error_valid),
    .error_where        (data_error_where)
  );

  // ---------------------------------------------------------------------------
  // DATA BANKS AND R RETURN
  // ---------------------------------------------------------------------------
  slc_bank u_bank (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .slot_valid         (slot_valid),
    .slot_write         (slot_write),
    .slot_way           (slot_way),
    .slot_address       (slot_address),
    .slot_data          (slot_data),
    .read_data          (bank_data),
    .read_corrected     (bank_corrected),
    .read_uncorrectable (bank_uncorrectable)
  );

  slc_rbuf u_rbuf (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .in_valid     (rbeat_valid),
    .in_locked    (rbeat_locked),
    .in_data      (rbeat_data),
    .in_id        (rbeat_id),
    .in_error     (rbeat_error),
    .in_last      (rbeat_last),
    .s_axi_rid    (s_axi_rid),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rlast  (s_axi_rlast),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .r_locked     (r_locked),
    .locked_held  (locked_held),
    .locked_count (locked_count),
    .normal_count (normal_count)
  );

  // ---------------------------------------------------------------------------
  // ERROR EVENTS BY KIND
  // ---------------------------------------------------------------------------
  assign err_valid[0] = data_error_valid;
  assign err_where[0] = data_error_where;
  assign err_valid[1] = tag_error_valid | miss_error_valid[1];
  assign err_where[1] = tag_error_valid ? tag_error_where : miss_error_where[1];
  assign err_valid[2] = map_error_valid | miss_error_valid[2];
  assign err_where[2] = map_error_valid ? map_error_where : miss_error_where[2];
  assign err_valid[3] = miss_error_valid[3];
  assign err_where[3] = miss_error_where[3];
  assign err_valid[4] = miss_error_valid[4];
  assign err_where[4] = miss_error_where[4];

endmodule
