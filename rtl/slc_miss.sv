// Miss unit: victim choice, writeback, fill, and the preload and sweep line steps.
module slc_miss
  import slc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // MISS AT THE HEAD OF THE NORMAL PATH
  input  logic              miss_start,
  output logic              miss_done,
  input  logic [27:0]       head_line,
  input  logic [1:0]        head_mask,
  input  logic [3:0]        head_id,
  input  logic              head_write,
  input  logic              head_last,
  input  logic [1:0][63:0]  head_data,
  input  logic [1:0][7:0]   head_strobe,

  // WINDOW COMMANDS
  input  logic              win_cmd_valid,
  output logic              win_cmd_ready,
  input  logic              win_cmd_sweep,
  input  logic [1:0]        win_cmd_window,
  input  logic [23:0]       win_cmd_base,
  input  logic [2:0]        win_cmd_size,
  input  logic              win_cmd_abort,
  output logic              win_done_valid,
  output logic              win_done_fail,
  output logic              step_pending,     // a preload or sweep step waits for the pipeline
  output logic              busy,
  input  logic              step_allowed,     // the normal path is empty and yields

  // TAG PORT
  output logic              tag_request,
  output logic              tag_write,
  output logic [7:0]        tag_set,
  output logic [3:0][23:0]  tag_data,
  output logic [3:0]        tag_ways,         // ways written
  input  logic              tag_granted,
  input  logic              tag_read_valid,
  input  logic [3:0][23:0]  tag_read_data,

  // LOCK-MAP PORT
  output logic              map_request,
  output logic              map_write,
  output logic [7:0]        map_set,
  output logic [15:0]       map_data,
  input  logic              map_granted,
  input  logic              map_read_valid,
  input  logic [15:0]       map_read_data,

  // PSEUDO-LRU
  output logic [7:0]        plru_set,
  input  logic [2:0]        plru_bits,
  output logic              plru_update,
  output logic [1:0]        plru_way,

  // BANK SLOTS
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
  input  logic              kept_valid,       // a read kept here, two cycles after its slot
  input  logic [63:0]       kept_data,
  input  logic              kept_uncorrectable,
  output logic [1:0][63:0]  line_buffer,

  // WRITE RESPONSE
  output logic              b_event,
  output logic              b_event_error,
  input  logic              b_space,

  // MEMORY CONTROLLER
  output logic [31:4]       mem_req_addr,
  output logic              mem_req_write,
  output logic              mem_req_valid,
  input  logic              mem_req_ready,
  output logic [63:0]       mem_wdata,
  output logic              mem_wdata_last,
  output logic              mem_wdata_valid,
  input  logic              mem_wdata_ready,
  input  logic [63:0]       mem_fill_data,
  input  logic              mem_fill_last,
  input  logic              mem_fill_err,
  input  logic              mem_fill_valid,
  output logic              mem_fill_ready,

  // ERRORS
  output logic [4:1]        error_valid,
  output logic [4:1][10:0]  error_where
);

  typedef enum logic [4:0] {
    IDLE,
    TAG_READ,
    TAG_WAIT,
    MAP_READ,
    MAP_WAIT,
    DECIDE,
    VICTIM_READ,
    VICTIM_WAIT,
    WRITEBACK,
    FILL_REQUEST,
    FILL_DATA,
    FORWARD,
    FILL_WRITE,
    TAG_UPDATE,
    MAP_UPDATE,
    RESPOND,
    FINISH
  } state_t;

  localparam logic [1:0] OP_READ_R = 2'd0;
  localparam logic [1:0] OP_KEEP   = 2'd1;
  localparam logic [1:0] OP_WRITE  = 2'd2;
  localparam logic [1:0] OP_SIDE   = 2'd3;

  localparam logic [1:0] JOB_MISS    = 2'd0;
  localparam logic [1:0] JOB_PRELOAD = 2'd1;
  localparam logic [1:0] JOB_SWEEP   = 2'd2;

  state_t      state;
  logic [1:0]  job;
  logic [27:0] line;                          // line of the miss or the preload step
  logic [15:0] map_entry;
  logic [1:0]  victim;
  logic [19:0] victim_tag;
  logic        allocate;
  logic        writeback_line;                // the writeback sends the line itself
  logic        response_error;
  logic        fill_error;
  logic        lock_in_place;
  logic [1:0]  beats_issued;
  logic [1:0]  beats_back;
  logic        request_sent;
  logic        wdata_beat;
  logic        wdata_sent;
  logic        fill_beat;
  logic [3:0]  sweep_ways;

  // COMMAND REGISTERS
  logic        command_active;
  logic        command_sweep;
  logic [1:0]  command_window;
  logic [27:0] command_base;                  // first line of the window
  logic [8:0]  command_last;                  // last line index of the window or set
  logic [8:0]  command_index;
  logic        step_fail;
  logic        step_end;

  // ---------------------------------------------------------------------------
  // SET STATE SEEN BY THE DECISION
  // ---------------------------------------------------------------------------
  logic [3:0]  parity_good;
  logic [3:0]  way_valid;
  logic [3:0]  way_dirty;
  logic [3:0]  way_lock;
  logic [3:0]  way_match;
  logic [3:0]  map_lock;
  logic [3:0]  map_ours;                      // locked by the command's window
  logic        map_good;
  logic [3:0]  allowed;
  logic [3:0]  allowed_invalid;
  logic [1:0]  chosen;
  logic [1:0]  hit_way;
  logic        hit;
  logic        go_right;

  always_comb begin
    for (int way = 0; way < 4; way = way + 1) begin
      parity_good[way] = ~^tag_read_data[way];
      way_valid[way] = tag_read_data[way][TAG_VALID];
      way_dirty[way] = tag_read_data[way][TAG_DIRTY];
      way_lock[way] = tag_read_data[way][TAG_LOCK];
      way_match[way] = parity_good[way] & way_valid[way] & (tag_read_data[way][19:0] == line[27:8]);
      map_lock[way] = map_entry[way];
      map_ours[way] = map_entry[way] & (map_entry[4 + 2*way +: 2] == command_window);
    end
  end

  // A dirty line whose beat could not be written back stays where it is, and
  // later misses of its set choose another way
  logic       kept_valid_line;
  logic [7:0] kept_set;
  logic [1:0] kept_way;
  logic [3:0] kept_mask;

  always_comb begin
    kept_mask = 4'h0;
    kept_mask[kept_way] = kept_valid_line & (kept_set == line[7:0]);
  end

  assign map_good = ~^map_entry[MAP_PARITY:0];
  assign allowed = parity_good & ~way_lock & ~map_lock & ~kept_mask;
  assign allowed_invalid = allowed & ~way_valid;
  assign hit = |way_match;
  assign hit_way = way_match[3] ? 2'd3 : way_match[2] ? 2'd2 : way_match[1] ? 2'd1 : 2'd0;

  // Invalid way first, lowest number; else the tree among the allowed ways
  assign go_right = (allowed[2] | allowed[3]) & (plru_bits[0] | ~(allowed[0] | allowed[1]));

  always_comb begin
    if (allowed_invalid[0]) begin
      chosen = 2'd0;
    end else if (allowed_invalid[1]) begin
      chosen = 2'd1;
    end else if (allowed_invalid[2]) begin
      chosen = 2'd2;
    end else if (allowed_invalid[3]) begin
      chosen = 2'd3;
    end else if (go_right) begin
      chosen = {1'b1, allowed[3] & (plru_bits[2] | ~allowed[2])};
    end else begin
      chosen = {1'b0, allowed[1] & (plru_bits[1] | ~allowed[0])};
    end
  end

  assign plru_set = line[7:0];

  // ---------------------------------------------------------------------------
  // COMMAND SEQUENCING
  // ---------------------------------------------------------------------------
  logic [27:0] size_mask;

  assign size_mask = (28'h10 << win_cmd_size) - 28'h1;
  assign win_cmd_ready = ~command_active & (state == IDLE) & ~miss_start;
  assign step_pending = command_active & (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_active <= 1'b0;
      command_sweep <= 1'b0;
      command_window <= '0;
      command_base <= '0;
      command_last <= '0;
      command_index <= '0;
      win_done_valid <= 1'b0;
      win_done_fail <= 1'b0;
    end else begin
      win_done_valid <= 1'b0;
      if (win_cmd_valid & win_cmd_ready) begin
        command_active <= 1'b1;
        command_sweep <= win_cmd_sweep;
        command_window <= win_cmd_window;
        command_base <= {win_cmd_base, 4'h0} & ~size_mask;
        command_last <= win_cmd_sweep ? 9'd255 : size_mask[8:0];
        command_index <= '0;
      end else if (command_active & ~command_sweep & win_cmd_abort & (state == IDLE) & ~miss_start) begin
        command_active <= 1'b0;
        win_done_valid <= 1'b1;
        win_done_fail <= 1'b0;
      end else if (step_end) begin
        command_index <= command_index + 9'd1;
        if (step_fail | (command_index == command_last) | (win_cmd_abort & ~command_sweep)) begin
          command_active <= 1'b0;
          win_done_valid <= 1'b1;
          win_done_fail <= step_fail;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // STATE MACHINE
  // ---------------------------------------------------------------------------
  logic        step_start;
  logic        fill_accept;
  logic        request_accept;
  logic        wdata_accept;
  logic [1:0]  respond_beats;
  logic        respond_beat;
  logic        final_beat;

  assign step_start = (state == IDLE) & command_active & step_allowed & ~miss_start & ~(win_cmd_abort & ~command_sweep);
  assign busy = (state != IDLE);
  assign fill_accept = mem_fill_valid & mem_fill_ready;
  assign request_accept = mem_req_valid & mem_req_ready;
  assign wdata_accept = mem_wdata_valid & mem_wdata_ready;
  assign step_end = (state == FINISH) & (job != JOB_MISS);
  assign miss_done = (state == FINISH) & (job == JOB_MISS);

  // Beats of a miss answered on R, in address order
  assign respond_beats = head_mask & ~{beats_issued[1], beats_issued[0]};
  assign respond_beat = ~respond_beats[0];
  assign final_beat = ~(respond_beats[0] & respond_beats[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      job <= JOB_MISS;
      line <= '0;
      map_entry <= '0;
      victim <= '0;
      victim_tag <= '0;
      allocate <= 1'b0;
      writeback_line <= 1'b0;
      response_error <= 1'b0;
      fill_error <= 1'b0;
      lock_in_place <= 1'b0;
      beats_issued <= '0;
      beats_back <= '0;
      request_sent <= 1'b0;
      wdata_beat <= 1'b0;
      wdata_sent <= 1'b0;
      fill_beat <= 1'b0;
      sweep_ways <= '0;
      step_fail <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          response_error <= 1'b0;
          fill_error <= 1'b0;
          lock_in_place <= 1'b0;
          step_fail <= 1'b0;
          beats_issued <= '0;
          beats_back <= '0;
          if (miss_start) begin
            job <= JOB_MISS;
            line <= head_line;
            state <= TAG_READ;
          end else if (step_start) begin
            job <= command_sweep ? JOB_SWEEP : JOB_PRELOAD;
            line <= command_sweep ? {20'h00000, command_index[7:0]} : (command_base | {19'h00000, command_index});
            state <= TAG_READ;
          end
        end

        TAG_READ: begin
          if (tag_granted) begin
            state <= TAG_WAIT;
          end
        end

        TAG_WAIT: begin
          if (tag_read_valid) begin
            state <= MAP_READ;
          end
        end

        MAP_READ: begin
          if (map_granted) begin
            state <= MAP_WAIT;
          end
        end

        MAP_WAIT: begin
          if (map_read_valid) begin
            map_entry <= map_read_data;
            state <= DECIDE;
          end
        end

        DECIDE: begin
          victim <= chosen;
          victim_tag <= tag_read_data[chosen][19:0];
          allocate <= |allowed;
          writeback_line <= 1'b0;
          sweep_ways <= map_ours;
          if (job == JOB_SWEEP) begin
            state <= (|map_ours) ? TAG_UPDATE : FINISH;
          end else if (!map_good) begin
            response_error <= 1'b1;
            step_fail <= 1'b1;
            state <= (job == JOB_MISS) ? RESPOND : FINISH;
          end else if ((job == JOB_PRELOAD) && hit) begin
            victim <= hit_way;
            lock_in_place <= 1'b1;
            if ((way_lock[hit_way] | map_lock[hit_way]) & ~map_ours[hit_way]) begin
              step_fail <= 1'b1;
              state <= FINISH;
            end else begin
              state <= TAG_UPDATE;
            end
          end else if ((job == JOB_PRELOAD) && ((parity_good != 4'hf) || (allowed == 4'h0))) begin
            step_fail <= 1'b1;
            state <= FINISH;
          end else if ((allowed != 4'h0) && way_valid[chosen] && way_dirty[chosen]) begin
            state <= VICTIM_READ;
          end else begin
            state <= FILL_REQUEST;
          end
        end

        // Both beats of a dirty victim are read and checked before anything is sent
        VICTIM_READ: begin
          if (slot_granted) begin
            beats_issued <= beats_issued + 2'd1;
            if (beats_issued == 2'd1) begin
              state <= VICTIM_WAIT;
            end
          end
          if (kept_valid) begin
            beats_back <= beats_back + 2'd1;
            response_error <= response_error | kept_uncorrectable;
          end
        end

        VICTIM_WAIT: begin
          if (kept_valid) begin
            beats_back <= beats_back + 2'd1;
            response_error <= response_error | kept_uncorrectable;
          end
          if ((beats_back == 2'd2) | ((beats_back == 2'd1) & kept_valid)) begin
            beats_issued <= '0;
            if (response_error | (kept_valid & kept_uncorrectable)) begin
              step_fail <= 1'b1;
              response_error <= 1'b1;
              state <= (job == JOB_MISS) ? RESPOND : FINISH;
            end else begin
              request_sent <= 1'b0;
              wdata_sent <= 1'b0;
              wdata_beat <= 1'b0;
              state <= WRITEBACK;
            end
          end
        end

        WRITEBACK: begin
          if (request_accept) begin
            request_sent <= 1'b1;
          end
          if (wdata_accept) begin
            wdata_beat <= 1'b1;
            wdata_sent <= wdata_beat;
          end
          if ((request_sent | request_accept) & (wdata_sent | (wdata_accept & wdata_beat))) begin
            state <= writeback_line ? RESPOND : FILL_REQUEST;
          end
        end

        FILL_REQUEST: begin
          fill_beat <= 1'b0;
          if (request_accept) begin
            state <= FILL_DATA;
          end
        end

        FILL_DATA: begin
          if (fill_accept) begin
            fill_beat <= 1'b1;
            fill_error <= fill_error | mem_fill_err;
            if (mem_fill_last) begin
              beats_issued <= '0;
              if ((job == JOB_MISS) && !head_write) begin
                state <= FORWARD;
              end else if (fill_error | mem_fill_err) begin
                step_fail <= 1'b1;
                response_error <= 1'b1;
                state <= (job == JOB_MISS) ? RESPOND : FINISH;
              end else if (!allocate) begin
                writeback_line <= 1'b1;
                request_sent <= 1'b0;
                wdata_sent <= 1'b0;
                wdata_beat <= 1'b0;
                state <= WRITEBACK;
              end else begin
                state <= FILL_WRITE;
              end
            end
          end
        end

        FORWARD: begin
          if (slot_granted & final_beat) begin
            beats_issued <= '0;
            state <= (allocate & ~fill_error) ? FILL_WRITE : FINISH;
          end else if (slot_granted) begin
            beats_issued[respond_beat] <= 1'b1;
          end
        end

        FILL_WRITE: begin
          if (slot_granted) begin
            beats_issued <= beats_issued + 2'd1;
            if (beats_issued == 2'd1) begin
              state <= TAG_UPDATE;
            end
          end
        end

        TAG_UPDATE: begin
          if (tag_granted) begin
            state <= (job == JOB_MISS) ? ((head_write) ? RESPOND : FINISH) : MAP_UPDATE;
          end
        end

        MAP_UPDATE: begin
          if (map_granted) begin
            state <= FINISH;
          end
        end

        RESPOND: begin
          if (slot_granted & final_beat) begin
            state <= FINISH;
          end else if (slot_granted) begin
            beats_issued[respond_beat] <= 1'b1;
          end else if (head_write & (b_space | ~head_last)) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // LINE BUFFER
  // ---------------------------------------------------------------------------
  logic [63:0] fill_merged;

  assign fill_merged = (head_write & head_mask[fill_beat] & (job == JOB_MISS))
                     ? ((mem_fill_data & ~byte_mask(head_strobe[fill_beat])) | (head_data[fill_beat] & byte_mask(head_strobe[fill_beat])))
                     : mem_fill_data;

  always_ff @(posedge clk) begin
    if (kept_valid) begin
      line_buffer[beats_back[0]] <= kept_data;
    end else if (fill_accept) begin
      line_buffer[fill_beat] <= fill_merged;
    end
  end

  // ---------------------------------------------------------------------------
  // PORT REQUESTS
  // ---------------------------------------------------------------------------
  logic [23:0] new_entry;
  logic [15:0] new_map;

  always_comb begin
    new_entry = tag_read_data[victim];
    if (!lock_in_place) begin
      new_entry[19:0] = line[27:8];
      new_entry[TAG_VALID] = 1'b1;
      new_entry[TAG_DIRTY] = head_write & (job == JOB_MISS);
    end
    new_entry[TAG_LOCK] = (job == JOB_PRELOAD);
    new_entry[TAG_PARITY] = tag_parity(new_entry[22:0]);
  end

  always_comb begin
    new_map = map_entry;
    if (job == JOB_SWEEP) begin
      for (int way = 0; way < 4; way = way + 1) begin
        if (sweep_ways[way]) begin
          new_map[way] = 1'b0;
          new_map[4 + 2*way +: 2] = 2'b00;
        end
      end
    end else begin
      // Written by constant index, because one Verilog reader narrowed the
      // variable part-select base and wrote window 0.
      for (int way = 0; way < 4; way = way + 1) begin
        if (victim == 2'(way)) begin
          new_map[way] = 1'b1;
          new_map[4 + 2*way +: 2] = command_window;
        end
      end
    end
    new_map[MAP_PARITY] = ^new_map[11:0];
    new_map[15:13] = 3'b000;
  end

  always_comb begin
    tag_request = (state == TAG_READ) | (state == TAG_UPDATE);
    tag_write = (state == TAG_UPDATE);
    tag_set = line[7:0];
    tag_ways = '0;
    tag_data = tag_read_data;
    if (job == JOB_SWEEP) begin
      tag_ways = sweep_ways & parity_good;
      for (int way = 0; way < 4; way = way + 1) begin
        tag_data[way][TAG_LOCK] = 1'b0;
        tag_data[way][TAG_PARITY] = tag_parity({1'b0, tag_read_data[way][21:0]});
      end
    end else begin
      tag_ways[victim] = 1'b1;
      tag_data[victim] = new_entry;
    end
  end

  assign map_request = (state == MAP_READ) | (state == MAP_UPDATE);
  assign map_write = (state == MAP_UPDATE);
  assign map_set = line[7:0];
  assign map_data = new_map;

  assign plru_update = (state == TAG_UPDATE) & tag_granted & (job != JOB_SWEEP);
  assign plru_way = victim;

  always_comb begin
    slot_request = 1'b0;
    slot_op = OP_SIDE;
    slot_beat = beats_issued[0];
    slot_last = 1'b0;
    slot_error = response_error | fill_error;
    case (state)
      VICTIM_READ: begin
        slot_request = 1'b1;
        slot_op = OP_KEEP;
      end
      FILL_WRITE: begin
        slot_request = 1'b1;
        slot_op = OP_WRITE;
      end
      FORWARD: begin
        slot_request = 1'b1;
        slot_beat = respond_beat;
        slot_last = head_last & final_beat;
      end
      RESPOND: begin
        slot_request = ~head_write;
        slot_beat = respond_beat;
        slot_last = head_last & final_beat;
      end
      default: begin
        slot_request = 1'b0;
      end
    endcase
  end

  assign slot_way = victim;
  assign slot_set = line[7:0];
  assign slot_data = line_buffer[beats_issued[0]];
  assign slot_id = head_id;

  assign b_event = (state == RESPOND) & head_write & (b_space | ~head_last);
  assign b_event_error = response_error;

  // ---------------------------------------------------------------------------
  // MEMORY REQUESTS
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
      mem_req_addr <= '0;
      mem_wdata_valid <= 1'b0;
      mem_wdata_last <= 1'b0;
      mem_fill_ready <= 1'b0;
    end else begin
      if (request_accept) begin
        mem_req_valid <= 1'b0;
      end else if ((state == VICTIM_WAIT) & ~(response_error | (kept_valid & kept_uncorrectable))
                   & ((beats_back == 2'd2) | ((beats_back == 2'd1) & kept_valid))) begin
        mem_req_valid <= 1'b1;
        mem_req_write <= 1'b1;
        mem_req_addr <= {victim_tag, line[7:0]};
      end else if ((state == FILL_DATA) & fill_accept & mem_fill_last & ~allocate & head_write & ~(fill_error | mem_fill_err)) begin
        mem_req_valid <= 1'b1;
        mem_req_write <= 1'b1;
        mem_req_addr <= line;
      end else if ((state == FILL_REQUEST) & ~mem_req_valid) begin
        mem_req_valid <= 1'b1;
        mem_req_write <= 1'b0;
        mem_req_addr <= line;
      end

      if (wdata_accept) begin
        mem_wdata_valid <= ~wdata_beat;
        mem_wdata_last <= 1'b1;
      end else if ((state == WRITEBACK) & ~mem_wdata_valid & ~wdata_sent & ~wdata_beat) begin
        mem_wdata_valid <= 1'b1;
        mem_wdata_last <= 1'b0;
      end

      mem_fill_ready <= (state == FILL_DATA) & ~(fill_accept & mem_fill_last);
    end
  end

  assign mem_wdata = line_buffer[wdata_beat];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid_line <= 1'b0;
      kept_set <= '0;
      kept_way <= '0;
    end else if (((state == VICTIM_READ) | (state == VICTIM_WAIT)) & kept_valid & kept_uncorrectable) begin
      kept_valid_line <= 1'b1;
      kept_set <= line[7:0];
      kept_way <= victim;
    end
  end

  // ---------------------------------------------------------------------------
  // ERROR LOG
  // ---------------------------------------------------------------------------
  // The set and way stay in their registers for the rest of the job, and the
  // tag read register is not read again before the job ends
  logic       victim_beat;
  logic [1:0] bad_way;

  assign bad_way = (~parity_good[0]) ? 2'd0 : (~parity_good[1]) ? 2'd1 : (~parity_good[2]) ? 2'd2 : 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= '0;
      victim_beat <= 1'b0;
    end else begin
      error_valid[ERR_TAG] <= (state == DECIDE) & (job == JOB_PRELOAD) & map_good & ~hit & (parity_good != 4'hf);
      error_valid[ERR_MAP] <= (state == DECIDE) & (job != JOB_SWEEP) & ~map_good;
      error_valid[ERR_FILL] <= (state == FILL_DATA) & fill_accept & mem_fill_last & (fill_error | mem_fill_err);
      error_valid[ERR_VICTIM] <= ((state == VICTIM_READ) | (state == VICTIM_WAIT)) & kept_valid & kept_uncorrectable;
      if (kept_valid) begin
        victim_beat <= beats_back[0];
      end
    end
  end

  assign error_where[ERR_TAG] = {1'b0, bad_way, line[7:0]};
  assign error_where[ERR_MAP] = {3'b000, line[7:0]};
  assign error_where[ERR_FILL] = {1'b0, victim, line[7:0]};
  assign error_where[ERR_VICTIM] = {victim_beat, victim, line[7:0]};

endmodule
