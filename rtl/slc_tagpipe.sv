// Tag pipeline: lookup, compare, hit sequencing, pseudo-LRU and the reset sweep.
module slc_tagpipe
  import slc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output logic              core_ready,

  // RESET SWEEP OF THE LOCK MAP
  output logic              clear_active,
  output logic [7:0]        clear_set,

  // QUEUE ISSUE
  input  logic              issue_valid,
  input  logic [3:0]        issue_index,
  input  logic [27:0]       issue_line,
  input  logic              issue_write,
  input  logic              issue_unsupported,
  output logic              issue_take,
  output logic              rewind,
  output logic [3:0]        rewind_index,

  // QUEUE HEAD
  input  logic [1:0]        head_mask,
  input  logic [3:0]        head_id,
  input  logic              head_write,
  input  logic [7:0]        head_length,
  input  logic              head_last,
  input  logic [1:0][63:0]  head_data,
  input  logic [1:0][7:0]   head_strobe,
  input  logic [1:0]        head_full,
  input  logic [7:0]        head_set,
  output logic              retire,

  // MISS UNIT
  output logic              miss_start,
  input  logic              miss_done,
  input  logic              miss_busy,
  input  logic              step_pending,
  output logic              step_allowed,
  input  logic              miss_tag_request,
  input  logic              miss_tag_write,
  input  logic [7:0]        miss_tag_set,
  input  logic [3:0][23:0]  miss_tag_data,
  input  logic [3:0]        miss_tag_ways,
  output logic              miss_tag_granted,
  output logic              miss_tag_read_valid,
  output logic [3:0][23:0]  tag_read_data,
  input  logic [7:0]        plru_set,
  output logic [2:0]        plru_bits,
  input  logic              miss_plru_update,
  input  logic [1:0]        miss_plru_way,
  input  logic              miss_b_event,
  input  logic              miss_b_event_error,

  // HIT SLOTS
  output logic              slot_request,
  output logic [1:0]        slot_op,          // 0 read to R, 1 read kept here, 2 write, 3 beat to R without the bank
  output logic [1:0]        slot_way,
  output logic [7:0]        slot_set,
  output logic              slot_beat,
  output logic [63:0]       slot_data,
  output logic [3:0]        slot_id,
  output logic              slot_last,
  output logic              slot_error,
  input  logic              slot_granted,
  input  logic              kept_valid,
  input  logic [63:0]       kept_data,
  input  logic              kept_uncorrectable,

  // WRITE RESPONSES
  output logic              b_push,
  output logic [3:0]        b_push_id,
  output logic              b_push_error,
  input  logic              b_space,

  // TAG PARITY ERRORS
  output logic              error_valid,
  output logic [10:0]       error_where
);

  localparam logic [1:0] OP_READ_R = 2'd0;
  localparam logic [1:0] OP_KEEP   = 2'd1;
  localparam logic [1:0] OP_WRITE  = 2'd2;
  localparam logic [1:0] OP_SIDE   = 2'd3;

  localparam logic [1:0] KIND_HIT   = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_MISS  = 2'd2;
  localparam logic [1:0] KIND_UNSUP = 2'd3;

  localparam logic [3:0] LAST_INDEX = 4'(QUEUE_DEPTH - 1);

  // ---------------------------------------------------------------------------
  // RESET SWEEP
  // ---------------------------------------------------------------------------
  logic [7:0] clear_counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_counter <= '0;
      core_ready <= 1'b0;
    end else begin
      if (clear_active) begin
        clear_counter <= clear_counter + 8'd1;
        if (clear_counter == 8'hff) begin
          clear_active <= 1'b0;
        end
      end
      core_ready <= ~clear_active;
    end
  end

  assign clear_set = clear_counter;

  // ---------------------------------------------------------------------------
  // LOOKUP STAGES
  // ---------------------------------------------------------------------------
  logic        read_valid;                    // request whose tags are being read
  logic [3:0]  read_index;
  logic [27:0] read_line;
  logic        read_write;
  logic        read_unsupported;
  logic        compare_valid;                 // request whose tags are in the read registers
  logic [3:0]  compare_index;
  logic [27:0] compare_line;
  logic        compare_write;
  logic        compare_unsupported;
  logic        dirty_pending;                 // a write hit sets its dirty bit in this cycle
  logic [7:0]  dirty_set;
  logic [1:0]  dirty_way;
  logic [23:0] dirty_entry;
  logic        miss_pending;
  logic        normal_turn;
  logic [1:0]  hit_count;
  logic        can_issue;
  logic        issue_read;
  logic        kill_read;
  logic        kill_issue;

  // Issue only what the hit queue is sure to take, so no stage stalls
  assign can_issue = core_ready & ~miss_pending & ~miss_busy & ~dirty_pending
                   & ~(step_pending & ~normal_turn)
                   & ({2'b00, read_valid} + {2'b00, compare_valid} + {1'b0, hit_count} < 3'd3);
  assign issue_read = issue_valid & can_issue;
  assign issue_take = issue_read & ~kill_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
      normal_turn <= 1'b0;
    end else begin
      read_valid <= issue_take;
      compare_valid <= read_valid & ~kill_read;
      if (step_allowed & step_pending) begin
        normal_turn <= 1'b1;
      end else if (issue_take | ~issue_valid) begin
        normal_turn <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_index <= issue_index;
      read_line <= issue_line;
      read_write <= issue_write;
      read_unsupported <= issue_unsupported;
    end
    if (read_valid) begin
      compare_index <= read_index;
      compare_line <= read_line;
      compare_write <= read_write;
      compare_unsupported <= read_unsupported;
    end
  end

  // ---------------------------------------------------------------------------
  // TAG MACROS
  // ---------------------------------------------------------------------------
  logic [1:0]       macro_enable;
  logic             macro_write;
  logic [7:0]       macro_set;
  logic [1:0][47:0] macro_data;
  logic [1:0][47:0] macro_mask;
  logic             read_issued;
  logic             miss_read_issued;
  logic [3:0]       write_ways;
  logic [3:0][23:0] write_entries;

  assign miss_tag_granted = miss_tag_request & ~clear_active & ~dirty_pending;

  always_comb begin
    macro_write = 1'b1;
    macro_set = issue_line[7:0];
    write_ways = 4'h0;
    write_entries = miss_tag_data;
    if (clear_active) begin
      macro_set = clear_counter;
      write_ways = 4'hf;
      write_entries = '0;
    end else if (miss_tag_granted) begin
      macro_write = miss_tag_write;
      macro_set = miss_tag_set;
      write_ways = miss_tag_write ? miss_tag_ways : 4'hf;
    end else if (dirty_pending) begin
      macro_set = dirty_set;
      write_ways[dirty_way] = 1'b1;
      write_entries[dirty_way] = dirty_entry;
    end else begin
      macro_write = 1'b0;
      write_ways = {4{issue_read}};
    end
    macro_enable[0] = write_ways[0] | write_ways[1];
    macro_enable[1] = write_ways[2] | write_ways[3];
    for (int half = 0; half < 2; half = half + 1) begin
      macro_data[half] = {write_entries[2*half + 1], write_entries[2*half]};
      macro_mask[half] = {{24{write_ways[2*half + 1]}}, {24{write_ways[2*half]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      miss_read_issued <= 1'b0;
      miss_tag_read_valid <= 1'b0;
    end else begin
      read_issued <= (macro_enable != 2'b00) & ~macro_write;
      miss_read_issued <= miss_tag_granted & ~miss_tag_write;
      miss_tag_read_valid <= miss_read_issued;
    end
  end

  slc_sram_256x48 u_tag0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[0]),
    .write      (macro_write),
    .address    (macro_set),
    .write_data (macro_data[0]),
    .write_mask (macro_mask[0]),
    .read_load  (read_issued),
    .read_data  ({tag_read_data[1], tag_read_data[0]})
  );

  slc_sram_256x48 u_tag1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[1]),
    .write      (macro_write),
    .address    (macro_set),
    .write_data (macro_data[1]),
    .write_mask (macro_mask[1]),
    .read_load  (read_issued),
    .read_data  ({tag_read_data[3], tag_read_data[2]})
  );

  // ---------------------------------------------------------------------------
  // COMPARE
  // ---------------------------------------------------------------------------
  logic [3:0]  parity_good;
  logic [3:0]  way_match;
  logic        compare_hit;
  logic [1:0]  hit_way;
  logic [1:0]  compare_kind;
  logic        sets_dirty;
  logic [23:0] hit_entry;
  logic [1:0]  bad_way;

  always_comb begin
    for (int way = 0; way < 4; way = way + 1) begin
      parity_good[way] = ~^tag_read_data[way];
      way_match[way] = parity_good[way] & tag_read_data[way][TAG_VALID]
                     & (tag_read_data[way][19:0] == compare_line[27:8]);
    end
  end

  assign compare_hit = |way_match;
  assign hit_way = way_match[3] ? 2'd3 : way_match[2] ? 2'd2 : way_match[1] ? 2'd1 : 2'd0;
  assign bad_way = ~parity_good[0] ? 2'd0 : ~parity_good[1] ? 2'd1 : ~parity_good[2] ? 2'd2 : 2'd3;

  always_comb begin
    if (compare_unsupported) begin
      compare_kind = KIND_UNSUP;
    end else if (compare_hit) begin
      compare_kind = KIND_HIT;
    end else if (parity_good != 4'hf) begin
      compare_kind = KIND_ERROR;
    end else begin
      compare_kind = KIND_MISS;
    end
  end

  always_comb begin
    hit_entry = tag_read_data[hit_way];
    hit_entry[TAG_DIRTY] = 1'b1;
    hit_entry[TAG_PARITY] = tag_parity(hit_entry[22:0]);
  end

  assign sets_dirty = compare_valid & (compare_kind == KIND_HIT) & compare_write & ~tag_read_data[hit_way][TAG_DIRTY];

  // A miss replays every younger request. A dirty-bit write replays the
  // younger ones of the same set, whose tag reads came before the write.
  logic       miss_found;
  logic       read_same_set;
  logic       issue_same_set;
  logic [1:0] error_way;
  logic [7:0] error_set;

  assign error_where = {1'b0, error_way, error_set};

  assign miss_found = compare_valid & (compare_kind == KIND_MISS);
  assign read_same_set = read_valid & (read_line[7:0] == compare_line[7:0]);
  assign issue_same_set = issue_line[7:0] == compare_line[7:0];
  assign kill_read = miss_found | (sets_dirty & read_same_set);
  assign kill_issue = kill_read | (sets_dirty & issue_same_set);
  assign rewind = kill_read & read_valid | miss_found;
  assign rewind_index = miss_found ? ((compare_index == LAST_INDEX) ? 4'h0 : compare_index + 4'h1) : read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty_pending <= 1'b0;
      dirty_set <= '0;
      dirty_way <= '0;
      dirty_entry <= '0;
      miss_pending <= 1'b0;
      error_valid <= 1'b0;
      error_way <= '0;
      error_set <= '0;
    end else begin
      dirty_pending <= sets_dirty;
      if (sets_dirty) begin
        dirty_set <= compare_line[7:0];
        dirty_way <= hit_way;
        dirty_entry <= hit_entry;
      end
      if (miss_found) begin
        miss_pending <= 1'b1;
      end else if (miss_done) begin
        miss_pending <= 1'b0;
      end
      error_valid <= compare_valid & (compare_kind == KIND_ERROR);
      error_way <= bad_way;
      error_set <= compare_line[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // PSEUDO-LRU
  // ---------------------------------------------------------------------------
  logic       plru_update;
  logic [7:0] plru_update_set;
  logic [1:0] plru_update_way;

  assign plru_update = (compare_valid & (compare_kind == KIND_HIT)) | miss_plru_update;
  assign plru_update_set = miss_plru_update ? plru_set : compare_line[7:0];
  assign plru_update_way = miss_plru_update ? miss_plru_way : hit_way;

  slc_plru u_plru (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_set     (plru_set),
    .read_bits    (plru_bits),
    .update_valid (plru_update),
    .update_set   (plru_update_set),
    .update_way   (plru_update_way)
  );

  // ---------------------------------------------------------------------------
  // HIT QUEUE
  // ---------------------------------------------------------------------------
  logic [2:0][3:0] hit_store;                 // {kind, way}
  logic [1:0]      hit_read;
  logic [1:0]      hit_write;
  logic [1:0]      head_kind;
  logic [1:0]      head_way;
  logic            hit_pop;

  always_comb begin
    head_kind = hit_store[0][3:2];
    head_way = hit_store[0][1:0];
    if (hit_read == 2'd1) begin
      head_kind = hit_store[1][3:2];
      head_way = hit_store[1][1:0];
    end else if (hit_read == 2'd2) begin
      head_kind = hit_store[2][3:2];
      head_way = hit_store[2][1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= '0;
      hit_read <= '0;
      hit_write <= '0;
    end else begin
      if (compare_valid) begin
        hit_write <= (hit_write == 2'd2) ? 2'd0 : hit_write + 2'd1;
      end
      if (hit_pop) begin
        hit_read <= (hit_read == 2'd2) ? 2'd0 : hit_read + 2'd1;
      end
      hit_count <= hit_count + {1'b0, compare_valid} - {1'b0, hit_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      hit_store[hit_write] <= {compare_kind, hit_way};
    end
  end

  // ---------------------------------------------------------------------------
  // HEAD SEQUENCER
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    MERGE_IDLE,
    MERGE_READ,
    MERGE_WRITE
  } merge_t;

  logic [1:0]  beats_done;
  logic [7:0]  side_count;
  logic        line_error;
  logic        miss_started;
  merge_t      merge_state;
  logic [63:0] merge_data;
  logic [1:0]  beats_left;
  logic        current_beat;
  logic        final_beat;
  logic        full_strobe;
  logic        head_valid;
  logic        line_finished;
  logic        write_event;
  logic        write_event_error;
  logic        b_error_sticky;

  assign head_valid = (hit_count != 2'd0);
  assign beats_left = head_mask & ~beats_done;
  assign current_beat = ~beats_left[0];
  assign final_beat = ~(beats_left[0] & beats_left[1]);
  assign full_strobe = head_full[current_beat];

  always_comb begin
    slot_request = 1'b0;
    slot_op = OP_SIDE;
    slot_beat = current_beat;
    slot_last = head_last & final_beat;
    slot_error = 1'b0;
    slot_data = full_strobe ? head_data[current_beat] : merge_data;
    if (head_valid) begin
      case (head_kind)
        KIND_UNSUP: begin
          slot_request = ~head_write;
          slot_error = 1'b1;
          slot_last = (side_count == head_length);
        end
        KIND_ERROR: begin
          slot_request = ~head_write & (beats_left != 2'b00);
          slot_error = 1'b1;
        end
        KIND_HIT: begin
          if (!head_write) begin
            slot_request = (beats_left != 2'b00);
            slot_op = OP_READ_R;
          end else if (beats_left != 2'b00) begin
            if (full_strobe) begin
              slot_request = 1'b1;
              slot_op = OP_WRITE;
            end else begin
              slot_request = (merge_state != MERGE_READ);
              slot_op = (merge_state == MERGE_WRITE) ? OP_WRITE : OP_KEEP;
            end
          end
        end
        default: begin
          slot_request = 1'b0;
        end
      endcase
    end
  end

  assign slot_way = head_way;
  assign slot_set = head_set;
  assign slot_id = head_id;

  // A write line ends after its last slot; the miss unit reports its own lines
  assign line_finished = head_valid & head_write & (head_kind != KIND_MISS)
                       & ((head_kind != KIND_HIT) | (beats_left == 2'b00)) & (b_space | ~head_last);
  assign write_event = line_finished | miss_b_event;
  assign write_event_error = miss_b_event ? miss_b_event_error : (line_error | (head_kind != KIND_HIT));

  always_comb begin
    hit_pop = 1'b0;
    if (head_valid) begin
      case (head_kind)
        KIND_UNSUP: hit_pop = head_write ? line_finished : (slot_granted & (side_count == head_length));
        KIND_MISS: hit_pop = miss_done;
        default: hit_pop = head_write ? line_finished : (slot_granted & final_beat);
      endcase
    end
  end

  assign retire = hit_pop;
  assign miss_start = head_valid & (head_kind == KIND_MISS) & ~miss_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_done <= '0;
      side_count <= '0;
      line_error <= 1'b0;
      miss_started <= 1'b0;
      merge_state <= MERGE_IDLE;
      b_error_sticky <= 1'b0;
    end else begin
      if (hit_pop) begin
        beats_done <= '0;
        side_count <= '0;
        line_error <= 1'b0;
        miss_started <= 1'b0;
        merge_state <= MERGE_IDLE;
      end else begin
        if (miss_start) begin
          miss_started <= 1'b1;
        end
        if (slot_granted) begin
          side_count <= side_count + 8'd1;
        end
        if (slot_granted & (slot_op != OP_KEEP)) begin
          beats_done[current_beat] <= 1'b1;
          merge_state <= MERGE_IDLE;
        end
        if (slot_granted & (slot_op == OP_KEEP)) begin
          merge_state <= MERGE_READ;
        end
        // An uncorrectable old beat cancels its merge write
        if (kept_valid & (merge_state == MERGE_READ)) begin
          if (kept_uncorrectable) begin
            line_error <= 1'b1;
            beats_done[current_beat] <= 1'b1;
            merge_state <= MERGE_IDLE;
          end else begin
            merge_state <= MERGE_WRITE;
          end
        end
      end
      if (write_event) begin
        b_error_sticky <= head_last ? 1'b0 : (b_error_sticky | write_event_error);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kept_valid) begin
      merge_data <= (kept_data & ~byte_mask(head_strobe[current_beat]))
                  | (head_data[current_beat] & byte_mask(head_strobe[current_beat]));
    end
  end

  // ---------------------------------------------------------------------------
  // WRITE RESPONSES, ONE FOR THE LAST LINE OF EACH BURST
  // ---------------------------------------------------------------------------
  assign b_push = write_event & head_last;
  assign b_push_id = head_id;
  assign b_push_error = b_error_sticky | write_event_error;

  // ---------------------------------------------------------------------------
  // PRELOAD AND SWEEP STEPS RUN ON AN EMPTY PATH
  // ---------------------------------------------------------------------------
  assign step_allowed = ~read_valid & ~compare_valid & (hit_count == 2'd0) & ~dirty_pending
                      & ~miss_pending & ~normal_turn;

endmodule
