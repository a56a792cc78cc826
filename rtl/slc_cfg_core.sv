// Core end of the configuration unit: window control, locked-ID set and error collection, on clk.
module slc_cfg_core (
  input  logic              clk,
  input  logic              rst_core_n,
  input  logic              link_rst_n,        // rst_core_n and hresetn seen on clk
  input  logic              sent_rst_n,        // hresetn seen on clk, or rst_core_n from the fabric having seen it until link_rst_n's held level rises
  input  logic              scan_en,

  // from the fabric side
  input  logic [3:0]        window_enable,
  input  logic [3:0][23:0]  window_base,
  input  logic [3:0][2:0]   window_size,
  input  logic              ids_request,
  input  logic [15:0]       ids_value,
  output logic              ids_acknowledge,
  input  logic              snapshot_request,
  output logic              snapshot_acknowledge,
  output logic [3:0][2:0]   snapshot_state,
  output logic [3:0]        snapshot_enable,
  output logic [5:0]        snapshot_events,
  output logic [15:0]       snapshot_corrected,
  output logic [15:0]       snapshot_logged,
  output logic              snapshot_log_valid,
  output logic [2:0]        snapshot_log_kind,
  output logic [10:0]       snapshot_log_where,
  output logic              core_ready_level,

  // core units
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

  typedef enum logic [2:0] {
    DISABLED,
    PRELOAD_WAIT,
    PRELOADING,
    ACTIVE,
    FAILED,
    ABORTING,
    SWEEP_WAIT,
    SWEEPING
  } window_state_t;

  // CROSSING RECEIVERS

  logic [3:0] enable_sync;
  logic       ids_request_sync;
  logic       snapshot_request_sync;

  slc_sync #(.WIDTH(4)) u_enable_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (window_enable),
    .q     (enable_sync)
  );

  slc_sync #(.WIDTH(2)) u_handshake_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     ({ids_request, snapshot_request}),
    .q     ({ids_request_sync, snapshot_request_sync})
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ready_level <= 1'b0;
    end else begin
      core_ready_level <= core_ready;
    end
  end

  // COMMAND ISSUE

  logic       command_pending;     // accepted and not yet done
  logic [3:0] want_preload;
  logic [3:0] want_sweep;
  logic       select;
  logic       select_sweep;
  logic [1:0] select_window;
  logic       accepted;
  logic       done;

  window_state_t [3:0] state;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      want_preload[w] = (state[w] == PRELOAD_WAIT) & enable_sync[w];
      want_sweep[w] = (state[w] == SWEEP_WAIT) & ~win_locked_busy[w];
    end
  end

  // Sweeps first, then the lowest window
  always_comb begin
    select_sweep = 1'b0;
    select_window = 2'd0;
    if (want_sweep != 4'd0) begin
      select_sweep = 1'b1;
      for (int w = 3; w >= 0; w--) begin
        if (want_sweep[w]) begin
          select_window = 2'(w);
        end
      end
    end else begin
      for (int w = 3; w >= 0; w--) begin
        if (want_preload[w]) begin
          select_window = 2'(w);
        end
      end
    end
  end

  assign select = ~win_cmd_valid & ~command_pending & ((want_sweep | want_preload) != 4'd0);
  assign accepted = win_cmd_valid & win_cmd_ready;
  assign done = command_pending & win_done_valid;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      win_cmd_valid <= 1'b0;
      command_pending <= 1'b0;
    end else begin
      if (select) begin
        win_cmd_valid <= 1'b1;
      end else if (accepted) begin
        win_cmd_valid <= 1'b0;
      end
      if (accepted) begin
        command_pending <= 1'b1;
      end else if (done) begin
        command_pending <= 1'b0;
      end
    end
  end

  logic command_clk;

  slc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      win_cmd_sweep <= 1'b0;
      win_cmd_window <= '0;
      win_cmd_base <= '0;
      win_cmd_size <= '0;
    end else begin
      win_cmd_sweep <= select_sweep;
      win_cmd_window <= select_window;
      win_cmd_base <= win_base[select_window];
      win_cmd_size <= win_size[select_window];
    end
  end

  // WINDOW CONTROL

  logic [3:0] echo;
  logic [3:0] load;
  logic [3:0] preload_fail;
  logic [3:0] aborting;

  // The echo is taken on the same edge as the state, so the pair in a
  // snapshot always agrees.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      echo <= '0;
    end else begin
      echo <= enable_sync;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_window
    logic mine_accepted;
    logic mine_done;
    logic mine_presented;
    logic        copy_clk;
    logic [23:0] size_mask;
    logic [23:0] copy_base;
    logic [2:0]  copy_size;

    assign mine_accepted = accepted & (win_cmd_window == 2'(w));
    assign mine_done = done & (win_cmd_window == 2'(w));
    assign mine_presented = win_cmd_valid & (win_cmd_window == 2'(w));
    assign load[w] = enable_sync[w] & ((state[w] == DISABLED) | ((state[w] == SWEEPING) & mine_done));
    assign preload_fail[w] = (state[w] == PRELOADING) & mine_done & win_done_fail & enable_sync[w];
    assign aborting[w] = (state[w] == ABORTING);

    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        state[w] <= DISABLED;
      end else begin
        case (state[w])
          DISABLED: begin
            if (enable_sync[w]) begin
              state[w] <= PRELOAD_WAIT;
            end
          end
          PRELOAD_WAIT: begin
            if (mine_accepted) begin
              state[w] <= PRELOADING;
            end else if (!enable_sync[w] && !mine_presented) begin
              state[w] <= DISABLED;
            end
          end
          PRELOADING: begin
            if (mine_done) begin
              if (!enable_sync[w]) begin
                state[w] <= SWEEP_WAIT;
              end else if (win_done_fail) begin
                state[w] <= FAILED;
              end else begin
                state[w] <= ACTIVE;
              end
            end else if (!enable_sync[w]) begin
              state[w] <= ABORTING;
            end
          end
          ABORTING: begin
            if (mine_done) begin
              state[w] <= SWEEP_WAIT;
            end
          end
          ACTIVE, FAILED: begin
            if (!enable_sync[w]) begin
              state[w] <= SWEEP_WAIT;
            end
          end
          SWEEP_WAIT: begin
            if (mine_accepted) begin
              state[w] <= SWEEPING;
            end
          end
          SWEEPING: begin
            if (mine_done) begin
              state[w] <= enable_sync[w] ? PRELOAD_WAIT : DISABLED;
            end
          end
          default: state[w] <= DISABLED;
        endcase
      end
    end

    // Locked service ends in the cycle that the enable falls
    assign win_active[w] = (state[w] == ACTIVE) & enable_sync[w];

    // Core copy, aligned to its size
    always_comb begin
      size_mask = '1;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (32'(window_size[w]) > bit_index) begin
          size_mask[bit_index] = 1'b0;
        end
      end
    end

    slc_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (load[w]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        copy_base <= '0;
        copy_size <= '0;
      end else begin
        copy_base <= window_base[w] & size_mask;
        copy_size <= window_size[w];
      end
    end

    assign win_base[w] = copy_base;
    assign win_size[w] = copy_size;
  end

  assign win_cmd_abort = aborting != 4'd0;

  // LOCKED-ID SET

  typedef enum logic [1:0] {
    IDS_IDLE,
    IDS_SETTLE,
    IDS_WAIT
  } ids_state_t;

  ids_state_t ids_state;
  logic       ids_take;
  logic       lock_ids_clk;

  assign ids_take = (ids_state == IDS_WAIT) & reads_idle;

  // One cycle of hold passes before reads_idle is believed, because the
  // front end answers the registered hold.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ids_state <= IDS_IDLE;
      ids_hold <= 1'b0;
    end else begin
      case (ids_state)
        IDS_IDLE: begin
          if (ids_request_sync != ids_acknowledge) begin
            ids_state <= IDS_SETTLE;
            ids_hold <= 1'b1;
          end
        end
        IDS_SETTLE: begin
          ids_state <= IDS_WAIT;
        end
        IDS_WAIT: begin
          if (reads_idle) begin
            ids_state <= IDS_IDLE;
            ids_hold <= 1'b0;
          end
        end
        default: begin
          ids_state <= IDS_IDLE;
          ids_hold <= 1'b0;
        end
      endcase
    end
  end

  // The acknowledge keeps its value through a core reset until the fabric
  // has seen that reset, so the fabric never takes its fall as a handshake.
  always_ff @(posedge clk or negedge sent_rst_n) begin
    if (!sent_rst_n) begin
      ids_acknowledge <= 1'b0;
    end else if (ids_take) begin
      ids_acknowledge <= ids_request_sync;
    end
  end

  slc_clock_gate u_lock_ids_gate (
    .clk         (clk),
    .enable      (ids_take),
    .test_enable (scan_en),
    .gated_clk   (lock_ids_clk)
  );

  always_ff @(posedge lock_ids_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      lock_ids <= '0;
    end else begin
      lock_ids <= ids_value;
    end
  end

  // ERROR COLLECTION

  logic        capture;
  logic        kind_found;
  logic [2:0]  kind_now;
  logic [10:0] where_now;
  logic        corrected_in;
  logic [4:0]  valid_in;
  logic [2:0]  kind_in;
  logic [10:0] where_in;
  logic [5:0]  new_events;
  logic [2:0]  logged_now;
  logic        log_now;
  logic [5:0]  events;
  logic [15:0] corrected;
  logic [15:0] logged;
  logic        log_valid;
  logic [2:0]  log_kind;
  logic [10:0] log_where;
  logic [5:0]  events_next;
  logic [16:0] corrected_sum;
  logic [16:0] logged_sum;
  logic [15:0] corrected_next;
  logic [15:0] logged_next;
  logic        log_valid_next;
  logic [2:0]  log_kind_next;
  logic [10:0] log_where_next;

  logic        link_alive;

  // A capture waits for the link, because the acknowledge and the snapshot
  // outlast the link reset.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_alive <= 1'b0;
    end else begin
      link_alive <= 1'b1;
    end
  end

  assign capture = link_alive & (snapshot_request_sync != snapshot_acknowledge);

  // Lowest kind wins a tie
  always_comb begin
    kind_found = 1'b0;
    kind_now = '0;
    where_now = '0;
    for (int k = 0; k < 5; k++) begin
      if (err_valid[k] && !kind_found) begin
        kind_found = 1'b1;
        kind_now = 3'(k + 1);
        where_now = err_where[k];
      end
    end
  end

  // Error inputs registered once, so the counters start from flip-flops
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      corrected_in <= 1'b0;
      valid_in <= '0;
      kind_in <= '0;
      where_in <= '0;
    end else begin
      corrected_in <= err_corrected;
      valid_in <= err_valid;
      kind_in <= kind_now;
      where_in <= where_now;
    end
  end

  // A dirty victim error is uncorrectable data, so it sets DATA_ERROR
  assign new_events[0] = corrected_in;
  assign new_events[1] = valid_in[0] | valid_in[4];
  assign new_events[2] = valid_in[1];
  assign new_events[3] = valid_in[2];
  assign new_events[4] = valid_in[3];
  assign new_events[5] = preload_fail != 4'd0;

  always_comb begin
    logged_now = '0;
    for (int k = 0; k < 5; k++) begin
      logged_now = logged_now + 3'(valid_in[k]);
    end
  end

  assign log_now = valid_in != 5'd0;

  assign events_next = events | new_events;
  assign corrected_sum = {1'b0, corrected} + 17'(corrected_in);
  assign logged_sum = {1'b0, logged} + 17'(logged_now);
  assign corrected_next = corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
  assign logged_next = logged_sum[16] ? 16'hFFFF : logged_sum[15:0];
  assign log_valid_next = log_now | log_valid;
  assign log_kind_next = log_now ? kind_in : log_kind;
  assign log_where_next = log_now ? where_in : log_where;

  // Gathered since the last snapshot
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      events <= '0;
      corrected <= '0;
      logged <= '0;
      log_valid <= 1'b0;
      log_kind <= '0;
      log_where <= '0;
    end else if (capture) begin
      events <= '0;
      corrected <= '0;
      logged <= '0;
      log_valid <= 1'b0;
      log_kind <= '0;
      log_where <= '0;
    end else begin
      events <= events_next;
      corrected <= corrected_next;
      logged <= logged_next;
      log_valid <= log_valid_next;
      log_kind <= log_kind_next;
      log_where <= log_where_next;
    end
  end

  // SNAPSHOT

  logic [3:0][2:0] state_code;
  logic            snapshot_clk;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      case (state[w])
        DISABLED: state_code[w] = 3'd0;
        PRELOAD_WAIT, PRELOADING: state_code[w] = 3'd1;
        ACTIVE: state_code[w] = 3'd2;
        ABORTING, SWEEP_WAIT, SWEEPING: state_code[w] = 3'd3;
        default: state_code[w] = 3'd4;
      endcase
    end
  end

  // The fabric may load the snapshot until it has seen a core reset, so the
  // acknowledge and the snapshot are cleared only once it has.
  always_ff @(posedge clk or negedge sent_rst_n) begin
    if (!sent_rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (capture) begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  slc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge sent_rst_n) begin
    if (!sent_rst_n) begin
      snapshot_state <= '0;
      snapshot_enable <= '0;
      snapshot_events <= '0;
      snapshot_corrected <= '0;
      snapshot_logged <= '0;
      snapshot_log_valid <= 1'b0;
      snapshot_log_kind <= '0;
      snapshot_log_where <= '0;
    end else begin
      snapshot_state <= state_code;
      snapshot_enable <= echo;
      snapshot_events <= events_next;
      snapshot_corrected <= corrected_next;
      snapshot_logged <= logged_next;
      snapshot_log_valid <= log_valid_next;
      snapshot_log_kind <= log_kind_next;
      snapshot_log_where <= log_where_next;
    end
  end

endmodule
