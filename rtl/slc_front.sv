// AXI4 front end: AR classification, burst split, write-data collection and B return.
module slc_front
  import slc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_ready,

  // AXI4 WRITE ADDRESS AND DATA
  input  logic [3:0]        s_axi_awid,
  input  logic [31:0]       s_axi_awaddr,
  input  logic [7:0]        s_axi_awlen,
  input  logic [2:0]        s_axi_awsize,
  input  logic [1:0]        s_axi_awburst,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [63:0]       s_axi_wdata,
  input  logic [7:0]        s_axi_wstrb,
  input  logic              s_axi_wlast,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,

  // AXI4 WRITE RESPONSE
  output logic [3:0]        s_axi_bid,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,

  // AXI4 READ ADDRESS
  input  logic [3:0]        s_axi_arid,
  input  logic [31:0]       s_axi_araddr,
  input  logic [7:0]        s_axi_arlen,
  input  logic [2:0]        s_axi_arsize,
  input  logic [1:0]        s_axi_arburst,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,

  // R HANDSHAKES SEEN ON THE PORT
  input  logic              read_done,        // last beat of a read transferred
  input  logic              read_done_normal, // ... of a normal read
  input  logic [3:0]        read_done_id,
  input  logic              locked_held,      // back-pressure holds a locked beat in the R return buffer

  // CONFIGURATION
  input  logic [3:0]        win_active,
  input  logic [3:0][23:0]  win_base,
  input  logic [3:0][2:0]   win_size,
  input  logic [15:0]       lock_ids,
  input  logic              ids_hold,
  output logic              reads_idle,
  output logic [3:0]        locked_busy,

  // LOCKED BEATS TO THE LOCK MAP
  output logic              beat_valid,
  output logic [7:0]        beat_set,
  output logic              beat_index,
  output logic [3:0]        beat_id,
  output logic              beat_last,
  output logic [1:0]        beat_window,
  input  logic              beat_ready,

  // LINE REQUESTS TO THE QUEUE
  output logic              push_valid,
  output logic [27:0]       push_line,
  output logic [1:0]        push_mask,
  output logic [3:0]        push_id,
  output logic              push_write,
  output logic              push_unsupported,
  output logic [7:0]        push_length,
  output logic              push_last,
  output logic [1:0][63:0]  push_data,
  output logic [1:0][7:0]   push_strobe,
  input  logic [4:0]        queue_count,

  // B EVENTS FROM THE NORMAL PATH
  input  logic              b_push,
  input  logic [3:0]        b_push_id,
  input  logic              b_push_error,
  output logic              b_space
);

  localparam logic [4:0] DEPTH = 5'(QUEUE_DEPTH);

  // ---------------------------------------------------------------------------
  // AR CLASSIFICATION IN THE ACCEPTANCE CYCLE
  // ---------------------------------------------------------------------------
  logic        ar_accept;
  logic        ar_supported;
  logic [3:0]  ar_in_window;
  logic        ar_locked;
  logic [1:0]  ar_window;
  logic        ar_lock_id;
  logic        ar_normal;
  logic        ar_single_line;

  assign ar_accept = s_axi_arvalid & s_axi_arready;
  assign ar_supported = (s_axi_arlen[7:4] == 4'h0) & (s_axi_arsize == 3'd3) & (s_axi_arburst == 2'b01);

  // Windows are aligned powers of two, so the burst lies in window w when the
  // first beat matches its base above the size and the beats of the burst
  // fit in what is left of the window. A window of size code s holds 32 << s
  // beats. Unless address bits 7+s:7 are all ones, at least 16 beats are left,
  // and otherwise 16 - address bits 6:3, so one 4-bit compare serves every size.
  logic last_sixteen_fit;

  assign last_sixteen_fit = (~s_axi_araddr[6:3] >= s_axi_arlen[3:0]);

  always_comb begin
    for (int window = 0; window < 4; window = window + 1) begin
      logic [23:0] base_mask;
      logic [4:0]  top_mask;
      base_mask = ~((24'h1 << win_size[window]) - 24'h1);
      top_mask = (5'h2 << win_size[window]) - 5'h1;
      ar_in_window[window] = win_active[window]
                           & (((s_axi_araddr[31:8] ^ win_base[window]) & base_mask) == 24'h0)
                           & (((s_axi_araddr[11:7] & top_mask) != top_mask) | last_sixteen_fit);
    end
  end

  assign ar_lock_id = lock_ids[s_axi_arid];
  assign ar_locked = ar_supported & ar_lock_id & (|ar_in_window);
  assign ar_window = ar_in_window[3] ? 2'd3 : ar_in_window[2] ? 2'd2 : ar_in_window[1] ? 2'd1 : 2'd0;
  assign ar_normal = ~ar_locked;
  assign ar_single_line = ~ar_supported | ({4'h0, s_axi_araddr[3]} + {1'b0, s_axi_arlen[3:0]} <= 5'd1);

  // ---------------------------------------------------------------------------
  // LOCKED BURST REGISTERS AND BEAT GENERATOR
  // ---------------------------------------------------------------------------
  logic        locked_valid;
  logic [8:0]  locked_pointer;                // address bits 11:3
  logic [4:0]  locked_remaining;
  logic [3:0]  locked_id;
  logic [1:0]  locked_window;
  logic        spare_valid;                   // a burst accepted while the last beat stalled
  logic [8:0]  spare_pointer;
  logic [4:0]  spare_remaining;
  logic [3:0]  spare_id;
  logic [1:0]  spare_window;
  logic        locked_advance;
  logic        locked_empties;
  logic        main_free;
  logic        locked_into_main;
  logic        locked_into_spare;
  logic        spare_promote;
  logic [4:0]  locked_beats_after;
  logic        locked_ok;

  assign beat_valid = locked_valid;
  assign beat_set = locked_pointer[8:1];
  assign beat_index = locked_pointer[0];
  assign beat_id = locked_id;
  assign beat_last = (locked_remaining == 5'd1);
  assign beat_window = locked_window;

  assign locked_advance = locked_valid & beat_ready;
  assign locked_empties = ~locked_valid | (locked_advance & beat_last);
  // The registers take every AR that comes while they are free, and only the
  // valid bits wait for the classification, which keeps its fanout small.
  assign main_free = locked_empties & ~spare_valid;
  assign locked_into_main = s_axi_arready & main_free;
  assign locked_into_spare = s_axi_arready & ~main_free & ~spare_valid;
  assign spare_promote = spare_valid & ~locked_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_valid <= 1'b0;
      locked_pointer <= '0;
      locked_remaining <= '0;
      locked_id <= '0;
      locked_window <= '0;
      spare_valid <= 1'b0;
      spare_pointer <= '0;
      spare_remaining <= '0;
      spare_id <= '0;
      spare_window <= '0;
    end else begin
      if (locked_into_main) begin
        locked_valid <= ar_accept & ar_locked;
        locked_pointer <= s_axi_araddr[11:3];
        locked_remaining <= {1'b0, s_axi_arlen[3:0]} + 5'd1;
        locked_id <= s_axi_arid;
        locked_window <= ar_window;
      end else if (spare_promote) begin
        locked_valid <= 1'b1;
        locked_pointer <= spare_pointer;
        locked_remaining <= spare_remaining;
        locked_id <= spare_id;
        locked_window <= spare_window;
      end else if (locked_advance) begin
        locked_valid <= ~beat_last;
        locked_pointer <= locked_pointer + 9'd1;
        locked_remaining <= locked_remaining - 5'd1;
      end
      if (locked_into_spare) begin
        spare_valid <= ar_accept & ar_locked;
        spare_pointer <= s_axi_araddr[11:3];
        spare_remaining <= {1'b0, s_axi_arlen[3:0]} + 5'd1;
        spare_id <= s_axi_arid;
        spare_window <= ar_window;
      end else if (spare_promote) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Beats still to be handed to the lock map after this cycle. A new locked
  // read may be accepted once at most one remains, so its first grant falls
  // after the last grant of the one before. An AR accepted in this cycle is
  // counted as locked, so ARREADY does not wait for the classification.
  always_comb begin
    if (ar_accept & main_free) begin
      locked_beats_after = {1'b0, s_axi_arlen[3:0]} + 5'd1;
    end else if (locked_valid) begin
      locked_beats_after = locked_remaining - {4'h0, locked_advance};
    end else begin
      locked_beats_after = spare_remaining & {5{spare_valid}};
    end
  end

  assign locked_ok = (locked_beats_after <= 5'd1) & ~(ar_accept & ~main_free) & ~(spare_valid & ~spare_promote);

  // ---------------------------------------------------------------------------
  // NORMAL READ SPLIT
  // ---------------------------------------------------------------------------
  logic        read_valid;
  logic [28:0] read_pointer;                  // address bits 31:3
  logic [4:0]  read_remaining;
  logic [3:0]  read_id;
  logic        read_unsupported;
  logic [7:0]  read_length;
  logic        read_push;
  logic [1:0]  read_mask;
  logic [4:0]  read_taken;
  logic        read_last_line;
  logic        read_lines_after_one;
  logic        read_empty_after;
  logic        read_ok;
  logic        queue_room;
  logic        queue_room_next;

  assign queue_room = (queue_count < DEPTH);
  assign read_push = read_valid & queue_room;

  always_comb begin
    if (read_unsupported) begin
      read_mask = 2'b00;
      read_taken = read_remaining;
    end else if (read_pointer[0]) begin
      read_mask = 2'b10;
      read_taken = 5'd1;
    end else if (read_remaining >= 5'd2) begin
      read_mask = 2'b11;
      read_taken = 5'd2;
    end else begin
      read_mask = 2'b01;
      read_taken = 5'd1;
    end
  end

  assign read_last_line = (read_taken == read_remaining);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pointer <= '0;
      read_remaining <= '0;
      read_id <= '0;
      read_unsupported <= 1'b0;
      read_length <= '0;
    end else begin
      // ARREADY rises only with this register free at the edge
      if (s_axi_arready) begin
        read_valid <= ar_accept & ar_normal;
        read_pointer <= s_axi_araddr[31:3];
        read_remaining <= ar_supported ? ({1'b0, s_axi_arlen[3:0]} + 5'd1) : 5'd1;
        read_id <= s_axi_arid;
        read_unsupported <= ~ar_supported;
        read_length <= s_axi_arlen;
      end else if (read_push) begin
        // A push ends its line, and a burst never crosses 4 KB
        read_valid <= ~read_last_line;
        read_pointer[8:1] <= read_pointer[8:1] + 8'd1;
        read_pointer[0] <= 1'b0;
        read_remaining <= read_remaining - read_taken;
      end
    end
  end

  // Lines left after this cycle: the next AR may come when at most one is
  // left and the queue is sure to take it in the next cycle.
  always_comb begin
    if (ar_accept) begin
      read_empty_after = 1'b0;
      read_lines_after_one = ar_single_line;
    end else if (read_valid) begin
      read_empty_after = read_push & read_last_line;
      read_lines_after_one = read_push ? (read_remaining - read_taken <= 5'd2)
                                       : ({4'h0, read_pointer[0]} + read_remaining <= 5'd2) | read_unsupported;
    end else begin
      read_empty_after = 1'b1;
      read_lines_after_one = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // WRITE ADDRESS STAGE AND WRITE SPLIT
  // ---------------------------------------------------------------------------
  logic        aw_accept;
  logic        aw_stage_valid;
  logic [28:0] aw_stage_pointer;
  logic [7:0]  aw_stage_length;
  logic [3:0]  aw_stage_id;
  logic        aw_stage_unsupported;
  logic        aw_supported;
  logic        aw_take;
  logic        write_valid;
  logic [28:0] write_pointer;
  logic [8:0]  write_remaining;
  logic [3:0]  write_id;
  logic        write_unsupported;
  logic        w_accept;
  logic        w_final;
  logic        w_completes;
  logic        write_valid_after;

  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign aw_supported = (s_axi_awlen[7:4] == 4'h0) & (s_axi_awsize == 3'd3) & (s_axi_awburst == 2'b01);
  assign w_accept = s_axi_wvalid & s_axi_wready;
  assign w_final = write_unsupported ? s_axi_wlast : (write_remaining == 9'd1);
  assign aw_take = aw_stage_valid & (~write_valid | (w_accept & w_final));
  assign write_valid_after = aw_take | (write_valid & ~(w_accept & w_final));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_stage_valid <= 1'b0;
      aw_stage_pointer <= '0;
      aw_stage_length <= '0;
      aw_stage_id <= '0;
      aw_stage_unsupported <= 1'b0;
    end else begin
      if (s_axi_awready) begin
        aw_stage_valid <= s_axi_awvalid;
        aw_stage_pointer <= s_axi_awaddr[31:3];
        aw_stage_length <= s_axi_awlen;
        aw_stage_id <= s_axi_awid;
        aw_stage_unsupported <= ~aw_supported;
      end else if (aw_take) begin
        aw_stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_pointer <= '0;
      write_remaining <= '0;
      write_id <= '0;
      write_unsupported <= 1'b0;
    end else begin
      if (aw_take) begin
        write_valid <= 1'b1;
        write_pointer <= aw_stage_pointer;
        write_remaining <= {1'b0, aw_stage_length} + 9'd1;
        write_id <= aw_stage_id;
        write_unsupported <= aw_stage_unsupported;
      end else if (w_accept) begin
        write_valid <= ~w_final;
        write_pointer[8:0] <= write_pointer[8:0] + 9'd1;
        write_remaining <= write_remaining - 9'd1;
      end
    end
  end

  // LINE BUFFER
  logic             line_full;
  logic [27:0]      line_address;
  logic [1:0]       line_mask;
  logic [3:0]       line_id;
  logic             line_last;
  logic             line_unsupported;
  logic [1:0][63:0] line_data;
  logic [1:0][7:0]  line_strobe;
  logic             line_push;
  logic             line_full_after;

  assign w_completes = write_unsupported ? w_final : (write_pointer[0] | w_final);
  assign line_push = line_full & ~read_valid & queue_room;
  assign line_full_after = (line_full & ~line_push) | (w_accept & w_completes);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_full <= 1'b0;
      line_mask <= '0;
      line_address <= '0;
      line_id <= '0;
      line_last <= 1'b0;
      line_unsupported <= 1'b0;
    end else begin
      if (s_axi_wready) begin
        line_full <= s_axi_wvalid & w_completes;
        line_address <= write_pointer[28:1];
        line_id <= write_id;
        line_last <= w_final;
        line_unsupported <= write_unsupported;
        if (s_axi_wvalid & ~write_unsupported) begin
          line_mask[write_pointer[0]] <= 1'b1;
        end
      end else if (line_push) begin
        line_full <= 1'b0;
        line_mask <= '0;
      end
    end
  end

  // WREADY is high only with the slot free, so the slot may load without WVALID
  always_ff @(posedge clk) begin
    if (s_axi_wready & ~write_unsupported) begin
      line_data[write_pointer[0]] <= s_axi_wdata;
      line_strobe[write_pointer[0]] <= s_axi_wstrb;
    end
  end

  // ---------------------------------------------------------------------------
  // QUEUE PUSH, READS FIRST
  // ---------------------------------------------------------------------------
  assign push_valid = read_push | line_push;
  assign push_line = read_valid ? read_pointer[28:1] : line_address;
  assign push_mask = read_valid ? read_mask : line_mask;
  assign push_id = read_valid ? read_id : line_id;
  assign push_write = ~read_valid;
  assign push_unsupported = read_valid ? read_unsupported : line_unsupported;
  assign push_length = read_length;
  assign push_last = read_valid ? read_last_line : line_last;
  assign push_data = line_data;
  assign push_strobe = line_strobe;

  assign queue_room_next = ({1'b0, queue_count} + {5'h00, push_valid} < {1'b0, DEPTH});
  assign read_ok = read_empty_after | (read_lines_after_one & queue_room_next);

  // ---------------------------------------------------------------------------
  // READ ORDER AND LOCKED-ID SET UPDATES
  // ---------------------------------------------------------------------------
  logic       lock_id_read;                   // a normal read of a locked ID is outstanding
  logic [3:0] lock_id_read_id;
  logic       lock_id_read_start;
  logic       lock_id_read_after;
  logic [5:0] reads_outstanding;
  logic       reads_full;

  logic lock_id_read_kept;
  logic lock_id_read_hold;

  // The flag ends with the read that set it. Its ID is kept, because a fabric
  // reset can empty lock_ids while that read is outstanding.
  assign lock_id_read_start = ar_accept & ar_normal & ar_lock_id;
  assign lock_id_read_kept = lock_id_read & ~(read_done & read_done_normal & (read_done_id == lock_id_read_id));
  assign lock_id_read_after = lock_id_read_kept | lock_id_read_start;
  assign lock_id_read_hold = lock_id_read_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_id_read <= 1'b0;
      lock_id_read_id <= '0;
      reads_outstanding <= '0;
    end else begin
      lock_id_read <= lock_id_read_after;
      if (lock_id_read_start) begin
        lock_id_read_id <= s_axi_arid;
      end
      reads_outstanding <= reads_outstanding + {5'h00, ar_accept} - {5'h00, read_done};
    end
  end

  assign reads_full = (reads_outstanding >= 6'd60);

  // Once back-pressure has held a locked beat, its read stays behind its six
  // cycles to the end, so ARREADY waits until every locked read is done.
  logic [4:0] locked_reads;
  logic [4:0] locked_reads_after;
  logic       locked_late;
  logic       locked_late_after;
  logic       locked_accepted;                // counted one cycle late, off the classification path

  assign locked_reads_after = locked_reads + {4'h0, locked_accepted} - {4'h0, read_done & ~read_done_normal};
  assign locked_late_after = locked_held | (locked_late & (locked_reads_after != 5'd0));

  logic locked_late_hold;

  assign locked_late_hold = locked_held | locked_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_reads <= '0;
      locked_late <= 1'b0;
      locked_accepted <= 1'b0;
    end else begin
      locked_accepted <= ar_accept & ar_locked;
      locked_reads <= locked_reads_after;
      locked_late <= locked_late_after;
    end
  end
  assign reads_idle = ids_hold & ~s_axi_arready & (reads_outstanding == 6'd0);

  // ---------------------------------------------------------------------------
  // READY REGISTERS
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      s_axi_arready <= core_ready & ~ids_hold & ~lock_id_read_hold & ~reads_full & ~locked_late_hold & locked_ok & read_ok;
      s_axi_awready <= core_ready & ~ids_hold & ~(aw_accept | (aw_stage_valid & ~aw_take));
      s_axi_wready <= core_ready & ~ids_hold & write_valid_after & ~line_full_after;
    end
  end

  // ---------------------------------------------------------------------------
  // WINDOWS WITH LOCKED READS NOT YET AT THE LOCK MAP
  // A read accepted at an edge is counted from the next cycle. The window's
  // command logic reaches its sweep at least one edge after win_active falls.
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int window = 0; window < 4; window = window + 1) begin
      locked_busy[window] = (locked_valid & (locked_window == 2'(window)))
                          | (spare_valid & (spare_window == 2'(window)));
    end
  end

  // ---------------------------------------------------------------------------
  // B RETURN
  // ---------------------------------------------------------------------------
  logic [1:0][4:0] b_fifo;                    // {id, error}
  logic [1:0]      b_count;
  logic            b_take;
  logic            b_load;
  logic [4:0]      b_next;
  logic            b_error;

  assign b_take = s_axi_bvalid & s_axi_bready;
  assign b_load = ~s_axi_bvalid | b_take;
  assign b_space = (b_count < 2'd2);
  assign b_next = (b_count != 2'd0) ? b_fifo[0] : {b_push_id, b_push_error};
  assign s_axi_bresp = b_error ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bid <= '0;
      b_error <= 1'b0;
      b_fifo <= '0;
      b_count <= '0;
    end else begin
      if (b_load) begin
        s_axi_bvalid <= (b_count != 2'd0) | b_push;
      end
      if (b_load & ((b_count != 2'd0) | b_push)) begin
        s_axi_bid <= b_next[4:1];
        b_error <= b_next[0];
      end
      if (b_load & (b_count != 2'd0)) begin
        b_fifo[0] <= (b_count == 2'd2) ? b_fifo[1] : {b_push_id, b_push_error};
        if (b_count == 2'd2) begin
          b_fifo[1] <= {b_push_id, b_push_error};
        end
        b_count <= b_count - 2'd1 + {1'b0, b_push};
      end else if (b_push & ~b_load) begin
        b_fifo[b_count[0]] <= {b_push_id, b_push_error};
        b_count <= b_count + 2'd1;
      end
    end
  end

endmodule
