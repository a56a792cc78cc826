// Configuration registers and the fabric end of the crossings, on hclk.
module slc_cfg_regs (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              clear_n,           // hresetn and the core reset seen on hclk
  input  logic              link_rst_n,        // clear_n, held after hresetn until the core's end is cleared
  input  logic              sent_rst_n,        // hresetn, from the core's end seen cleared until link_rst_n's held level rises
  input  logic              core_rst_n,        // core reset seen on hclk
  input  logic              scan_en,

  // AHB-Lite slave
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

  // windows to the core
  output logic [3:0]        window_enable,
  output logic [3:0][23:0]  window_base,
  output logic [3:0][2:0]   window_size,

  // locked-ID set to the core
  output logic              ids_request,
  output logic [15:0]       ids_value,
  input  logic              ids_acknowledge,

  // status snapshot from the core
  output logic              snapshot_request,
  input  logic              snapshot_acknowledge,
  input  logic [3:0][2:0]   snapshot_state,
  input  logic [3:0]        snapshot_enable,
  input  logic [5:0]        snapshot_events,
  input  logic [15:0]       snapshot_corrected,
  input  logic [15:0]       snapshot_logged,
  input  logic              snapshot_log_valid,
  input  logic [2:0]        snapshot_log_kind,
  input  logic [10:0]       snapshot_log_where,
  input  logic              core_ready_level
);

  localparam logic [2:0] STATE_DISABLED = 3'd0;
  localparam logic [2:0] STATE_PRELOADING = 3'd1;
  localparam logic [2:0] STATE_SWEEPING = 3'd3;

  // CROSSING RECEIVERS

  logic ids_acknowledge_sync;
  logic snapshot_acknowledge_sync;
  logic core_ready;                // STATUS.CORE_READY

  slc_sync #(.WIDTH(2)) u_handshake_sync (
    .clk   (hclk),
    .rst_n (link_rst_n),
    .d     ({ids_acknowledge, snapshot_acknowledge}),
    .q     ({ids_acknowledge_sync, snapshot_acknowledge_sync})
  );

  // The ready level runs through a fabric reset, so that a command in the
  // first cycle after hresetn is not refused.
  slc_sync #(.WIDTH(1)) u_ready_sync (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     (core_ready_level),
    .q     (core_ready)
  );

  // The link is up from the first hclk edge after its reset ends. Snapshots
  // and ID launches wait for it, so none is taken from the core's end or
  // lost in the fabric's end while either is still held.
  logic link_alive;
  logic snapshot_done;
  assign snapshot_done = link_alive & (snapshot_request == snapshot_acknowledge_sync);

  // ADDRESS PHASE

  logic       transfer;
  logic [5:0] word;
  logic       window_region;
  logic [1:0] window_index;
  logic       mapped;

  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));
  assign word = ahb_haddr[7:2];
  assign window_region = (ahb_haddr[7:4] >= 4'd2) & (ahb_haddr[7:4] <= 4'd5);
  assign window_index = ahb_haddr[5:4] ^ 2'b10;
  assign mapped = (ahb_haddr[1:0] == 2'b00) & ((ahb_haddr[7:4] == 4'd0) | (word == 6'h04) | (word == 6'h05) | window_region);

  // Register values after the write now in its data phase
  logic [3:0] enable_next;
  logic [3:0][2:0] state;
  logic [3:0] echo;
  logic [3:0] enable;
  logic [3:0] writable;
  logic       all_disabled;

  always_comb begin
    all_disabled = 1'b1;
    for (int w = 0; w < 4; w++) begin
      writable[w] = ~enable_next[w] & ((state[w] == STATE_DISABLED) | (state[w] == STATE_SWEEPING));
      all_disabled = all_disabled & ~enable_next[w] & ~window_enable[w] & ~echo[w] & (state[w] == STATE_DISABLED);
    end
  end

  logic refused;

  always_comb begin
    refused = 1'b0;
    if (window_region) begin
      case (ahb_haddr[3:2])
        2'd0: refused = ~writable[window_index];
        2'd1: refused = ~writable[window_index];
        2'd2: refused = ~core_ready;
        default: refused = 1'b0;
      endcase
    end else begin
      case (word)
        6'h00: refused = ~core_ready | ~all_disabled;
        6'h04: refused = ~core_ready;
        6'h05: refused = ~core_ready;
        default: refused = 1'b0;
      endcase
    end
  end

  logic error_start;
  assign error_start = transfer & ((ahb_hsize != 3'b010) | ~mapped | (ahb_hwrite & refused));

  // DATA PHASE

  logic       data_write;
  logic       data_read;
  logic [5:0] data_word;
  logic       ready_q;
  logic       response_q;
  logic       size_check;
  logic       bad_code;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_word <= '0;
      size_check <= 1'b0;
    end else begin
      data_write <= transfer & ~error_start & ahb_hwrite;
      data_read <= transfer & ~error_start & ~ahb_hwrite;
      size_check <= transfer & ~error_start & ahb_hwrite & window_region & (ahb_haddr[3:2] == 2'd1);
      if (transfer) begin
        data_word <= word;
      end
    end
  end

  // Two-cycle ERROR, first cycle low ready
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ready_q <= 1'b1;
      response_q <= 1'b0;
    end else if (error_start) begin
      ready_q <= 1'b0;
      response_q <= 1'b1;
    end else if (!ready_q) begin
      ready_q <= 1'b1;
      response_q <= 1'b1;
    end else begin
      ready_q <= 1'b1;
      response_q <= 1'b0;
    end
  end

  // A size code above 4 is seen only with its write data. It is dropped
  // with OKAY, so that ready and response stay flip-flop outputs.
  assign bad_code = size_check & ahb_hwdata[2] & (ahb_hwdata[1] | ahb_hwdata[0]);
  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = response_q;

  // Write strobes
  logic       data_window;
  logic [1:0] data_index;
  logic       write_lock_ids;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_error_log;
  logic       write_error_count;
  logic [3:0] write_base;
  logic [3:0] write_size;
  logic [3:0] write_control;

  assign data_window = (data_word[5:2] >= 4'd2) & (data_word[5:2] <= 4'd5);
  assign data_index = data_word[3:2] ^ 2'b10;
  assign write_lock_ids = data_write & (data_word == 6'h00);
  assign write_irq_status = data_write & (data_word == 6'h02);
  assign write_irq_enable = data_write & (data_word == 6'h03);
  assign write_error_log = data_write & (data_word == 6'h04);
  assign write_error_count = data_write & (data_word == 6'h05);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      write_base[w] = data_write & data_window & (data_index == 2'(w)) & (data_word[1:0] == 2'd0);
      write_size[w] = data_write & data_window & (data_index == 2'(w)) & (data_word[1:0] == 2'd1) & ~bad_code;
      write_control[w] = data_write & data_window & (data_index == 2'(w)) & (data_word[1:0] == 2'd2);
      enable_next[w] = write_control[w] ? ahb_hwdata[0] : enable[w];
    end
  end

  // WINDOW SETTINGS

  logic [3:0][23:0] base;
  logic [3:0][2:0]  size;
  logic [3:0]       settled;
  logic [3:0]       take_settings;

  for (genvar w = 0; w < 4; w++) begin : g_window
    logic        base_clk;
    logic        held_clk;
    logic [23:0] base_q;
    logic [23:0] held_base;
    logic [2:0]  held_size;

    slc_clock_gate u_base_gate (
      .clk         (hclk),
      .enable      (write_base[w]),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk or negedge hresetn) begin
      if (!hresetn) begin
        base_q <= '0;
      end else begin
        base_q <= ahb_hwdata[31:8];
      end
    end

    assign base[w] = base_q;

    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        size[w] <= '0;
      end else if (write_size[w]) begin
        size[w] <= ahb_hwdata[2:0];
      end
    end

    // The level to the core follows ENABLE only once the core has echoed
    // its last change, so the core sees every edge and the held settings
    // never change while the core may load them.
    assign settled[w] = (window_enable[w] == echo[w]);
    assign take_settings[w] = settled[w] & enable[w] & ~window_enable[w];

    // ENABLE itself follows the two resets alone, so a write in the first
    // cycle after hresetn is kept while the level to the core is still held.
    always_ff @(posedge hclk or negedge clear_n) begin
      if (!clear_n) begin
        enable[w] <= 1'b0;
      end else begin
        enable[w] <= enable_next[w];
      end
    end

    always_ff @(posedge hclk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        window_enable[w] <= 1'b0;
      end else if (settled[w]) begin
        window_enable[w] <= enable[w];
      end
    end

    slc_clock_gate u_held_gate (
      .clk         (hclk),
      .enable      (take_settings[w]),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    // The core may still load the held settings until it has seen hresetn,
    // so they are cleared only once its end is seen cleared.
    always_ff @(posedge held_clk or negedge sent_rst_n) begin
      if (!sent_rst_n) begin
        held_base <= '0;
        held_size <= '0;
      end else begin
        held_base <= base_q;
        held_size <= size[w];
      end
    end

    assign window_base[w] = held_base;
    assign window_size[w] = held_size;
  end

  // SNAPSHOT COPY

  always_ff @(posedge hclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      snapshot_request <= 1'b0;
      state <= '0;
      echo <= '0;
    end else if (snapshot_done) begin
      snapshot_request <= ~snapshot_request;
      state <= snapshot_state;
      echo <= snapshot_enable;
    end
  end

  // LOCKED-ID SET

  logic [15:0] lock_ids;
  logic        ids_dirty;
  logic        ids_current;
  logic        ids_needed;
  logic        ids_launch;
  logic        ids_pending;
  logic        lock_ids_clk;
  logic        ids_value_clk;

  // Either reset empties the core's set, so a set that is not empty is sent again
  assign ids_needed = ids_dirty | (~ids_current & (lock_ids != 16'd0));
  assign ids_launch = link_alive & ids_needed & (ids_request == ids_acknowledge_sync) & core_ready;
  assign ids_pending = ids_needed | (ids_request != ids_acknowledge_sync);

  slc_clock_gate u_lock_ids_gate (
    .clk         (hclk),
    .enable      (write_lock_ids),
    .test_enable (scan_en),
    .gated_clk   (lock_ids_clk)
  );

  always_ff @(posedge lock_ids_clk or negedge hresetn) begin
    if (!hresetn) begin
      lock_ids <= '0;
    end else begin
      lock_ids <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ids_dirty <= 1'b0;
    end else if (write_lock_ids) begin
      ids_dirty <= 1'b1;
    end else if (ids_launch) begin
      ids_dirty <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ids_request <= 1'b0;
      ids_current <= 1'b0;
    end else if (ids_launch) begin
      ids_request <= ~ids_request;
      ids_current <= 1'b1;
    end
  end

  slc_clock_gate u_ids_value_gate (
    .clk         (hclk),
    .enable      (ids_launch),
    .test_enable (scan_en),
    .gated_clk   (ids_value_clk)
  );

  always_ff @(posedge ids_value_clk or negedge sent_rst_n) begin
    if (!sent_rst_n) begin
      ids_value <= '0;
    end else begin
      ids_value <= lock_ids;
    end
  end

  // ERROR LOG AND COUNTERS

  logic [15:0] corrected_count;
  logic [15:0] logged_count;
  logic        log_valid;
  logic [2:0]  log_kind;
  logic [10:0] log_where;
  logic [16:0] corrected_sum;
  logic [16:0] logged_sum;
  logic [15:0] corrected_base;
  logic [15:0] logged_base;

  assign corrected_base = write_error_count ? 16'd0 : corrected_count;
  assign logged_base = write_error_count ? 16'd0 : logged_count;
  assign corrected_sum = {1'b0, corrected_base} + {1'b0, snapshot_done ? snapshot_corrected : 16'd0};
  assign logged_sum = {1'b0, logged_base} + {1'b0, snapshot_done ? snapshot_logged : 16'd0};

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      corrected_count <= '0;
      logged_count <= '0;
    end else begin
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      logged_count <= logged_sum[16] ? 16'hFFFF : logged_sum[15:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      log_valid <= 1'b0;
      log_kind <= '0;
      log_where <= '0;
    end else if (snapshot_done && snapshot_log_valid) begin
      log_valid <= 1'b1;
      log_kind <= snapshot_log_kind;
      log_where <= snapshot_log_where;
    end else if (write_error_log) begin
      log_valid <= 1'b0;
      log_kind <= '0;
      log_where <= '0;
    end
  end

  // INTERRUPTS

  logic [6:0] irq_status;
  logic [6:0] irq_enable;
  logic [6:0] irq_status_next;
  logic [6:0] irq_enable_next;
  logic [6:0] irq_set;
  logic       windows_live;
  logic       link_alive_q;
  logic       lock_lost;

  // A window counts as live from its ENABLE write until the core reports it disabled
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      windows_live <= 1'b0;
      link_alive_q <= 1'b0;
    end else begin
      windows_live <= ~all_disabled;
      link_alive_q <= link_alive;
    end
  end

  // The first edge of a core reset alone, seen as the fall of a link flop
  always_ff @(posedge hclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_alive <= 1'b0;
    end else begin
      link_alive <= 1'b1;
    end
  end

  assign lock_lost = link_alive_q & ~link_alive & windows_live;
  assign irq_set[0] = snapshot_done & snapshot_events[0];
  assign irq_set[1] = snapshot_done & snapshot_events[1];
  assign irq_set[2] = snapshot_done & snapshot_events[2];
  assign irq_set[3] = snapshot_done & snapshot_events[3];
  assign irq_set[4] = snapshot_done & snapshot_events[4];
  assign irq_set[5] = lock_lost;
  assign irq_set[6] = snapshot_done & snapshot_events[5];
  assign irq_status_next = (irq_status & ~(write_irq_status ? ahb_hwdata[6:0] : 7'd0)) | irq_set;
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[6:0] : irq_enable;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= '0;
      irq_enable <= '0;
      cfg_irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      cfg_irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // READ DATA

  logic [3:0] busy;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      busy[w] = (enable[w] != window_enable[w]) | ~settled[w] | (state[w] == STATE_PRELOADING) | (state[w] == STATE_SWEEPING);
    end
  end

  always_comb begin
    ahb_hrdata = '0;
    if (data_read) begin
      if (data_window) begin
        case (data_word[1:0])
          2'd0: ahb_hrdata = {base[data_index], 8'd0};
          2'd1: ahb_hrdata = {29'd0, size[data_index]};
          2'd2: ahb_hrdata = {31'd0, enable[data_index]};
          default: ahb_hrdata = {28'd0, busy[data_index], state[data_index]};
        endcase
      end else begin
        case (data_word)
          6'h00: ahb_hrdata = {16'd0, lock_ids};
          6'h01: ahb_hrdata = {30'd0, ids_pending, core_ready};
          6'h02: ahb_hrdata = {25'd0, irq_status};
          6'h03: ahb_hrdata = {25'd0, irq_enable};
          6'h04: ahb_hrdata = {log_valid, 16'd0, log_kind, 1'b0, log_where};
          6'h05: ahb_hrdata = {logged_count, corrected_count};
          default: ahb_hrdata = '0;
        endcase
      end
    end
  end

endmodule
