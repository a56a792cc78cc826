// Slot arbiter: one data-bank slot a cycle, locked beats first, then the normal path.
module slc_arb (
  input  logic              clk,
  input  logic              rst_n,

  // LOCKED BEAT AT THE GRANT
  input  logic              locked_valid,
  input  logic [7:0]        locked_set,
  input  logic              locked_beat,
  input  logic [3:0]        locked_id,
  input  logic              locked_last,
  input  logic [1:0]        locked_way,
  input  logic              locked_error,
  output logic              locked_granted,

  // HIT PORT OF THE TAG PIPELINE
  input  logic              hit_request,
  input  logic [1:0]        hit_op,           // 0 read to R, 1 read kept, 2 write, 3 beat to R without the bank
  input  logic [1:0]        hit_way,
  input  logic [7:0]        hit_set,
  input  logic              hit_beat,
  input  logic [63:0]       hit_data,
  input  logic [3:0]        hit_id,
  input  logic              hit_last,
  input  logic              hit_error,
  output logic              hit_granted,
  output logic              hit_kept_valid,

  // MISS PORT
  input  logic              miss_request,
  input  logic [1:0]        miss_op,
  input  logic [1:0]        miss_way,
  input  logic [7:0]        miss_set,
  input  logic              miss_beat,
  input  logic [63:0]       miss_data,
  input  logic [3:0]        miss_id,
  input  logic              miss_last,
  input  logic              miss_error,
  input  logic [1:0][63:0]  miss_line,        // forwarded fill beats
  output logic              miss_granted,
  output logic              miss_kept_valid,

  // R RETURN BUFFER CREDITS
  input  logic [1:0]        locked_count,
  input  logic [1:0]        normal_count,

  // BANK SLOT
  output logic              slot_valid,
  output logic              slot_write,
  output logic [1:0]        slot_way,
  output logic [8:0]        slot_address,
  output logic [63:0]       slot_data,
  input  logic [63:0]       bank_data,
  input  logic              bank_corrected,
  input  logic              bank_uncorrectable,

  // BEAT TO THE R RETURN BUFFER
  output logic              beat_valid,
  output logic              beat_locked,
  output logic [63:0]       beat_data,
  output logic [3:0]        beat_id,
  output logic              beat_error,
  output logic              beat_last,

  // READ RESULTS KEPT BY THE NORMAL PATH
  output logic [63:0]       kept_data,
  output logic              kept_uncorrectable,

  // ERRORS
  output logic              error_corrected,
  output logic              error_valid,
  output logic [10:0]       error_where
);

  localparam logic [1:0] OP_READ_R = 2'd0;
  localparam logic [1:0] OP_KEEP   = 2'd1;
  localparam logic [1:0] OP_WRITE  = 2'd2;
  localparam logic [1:0] OP_SIDE   = 2'd3;

  localparam logic [1:0] TO_R         = 2'd0;
  localparam logic [1:0] TO_HIT       = 2'd1;
  localparam logic [1:0] TO_MISS      = 2'd2;
  localparam logic [1:0] TO_NOWHERE   = 2'd3;

  // ---------------------------------------------------------------------------
  // CREDITS
  // ---------------------------------------------------------------------------
  logic       first_valid;
  logic       first_locked;
  logic [1:0] first_target;
  logic       first_side;
  logic       first_error;
  logic [3:0] first_id;
  logic       first_last;
  logic       first_from_miss;
  logic [1:0] first_way;
  logic [7:0] first_set;
  logic       first_beat;
  logic       second_valid;
  logic       second_locked;
  logic [1:0] second_target;
  logic       second_side;
  logic       second_error;
  logic [3:0] second_id;
  logic       second_last;
  logic       second_from_miss;
  logic [1:0] second_way;
  logic [7:0] second_set;
  logic       second_beat;
  logic [2:0] locked_used;
  logic [2:0] normal_used;
  logic       locked_credit;
  logic       normal_credit;
  logic       locked_waiting;

  // Three entries of each queue cover the two beats in flight behind a grant
  assign locked_used = {1'b0, locked_count}
                     + {2'b00, first_valid & first_locked}
                     + {2'b00, second_valid & second_locked};
  assign normal_used = {1'b0, normal_count}
                     + {2'b00, first_valid & ~first_locked & (first_target == TO_R)}
                     + {2'b00, second_valid & ~second_locked & (second_target == TO_R)};
  assign locked_credit = (locked_used < 3'd3);
  assign normal_credit = (normal_used < 3'd3);

  // ---------------------------------------------------------------------------
  // GRANT
  // ---------------------------------------------------------------------------
  logic hit_to_r;
  logic miss_to_r;

  assign hit_to_r = (hit_op == OP_READ_R) | (hit_op == OP_SIDE);
  assign miss_to_r = (miss_op == OP_READ_R) | (miss_op == OP_SIDE);
  assign locked_waiting = locked_valid & ~locked_credit;
  assign locked_granted = locked_valid & locked_credit;

  // No normal beat toward R while a locked beat waits for its reserve
  assign hit_granted = hit_request & ~locked_granted & (~hit_to_r | (normal_credit & ~locked_waiting));
  assign miss_granted = miss_request & ~hit_request & ~locked_granted & (~miss_to_r | (normal_credit & ~locked_waiting));

  always_comb begin
    slot_valid = 1'b0;
    slot_write = 1'b0;
    slot_way = locked_way;
    slot_address = {locked_set, locked_beat};
    slot_data = hit_data;
    if (locked_granted) begin
      slot_valid = ~locked_error;
    end else if (hit_granted) begin
      slot_valid = (hit_op != OP_SIDE);
      slot_write = (hit_op == OP_WRITE);
      slot_way = hit_way;
      slot_address = {hit_set, hit_beat};
    end else if (miss_granted) begin
      slot_valid = (miss_op != OP_SIDE);
      slot_write = (miss_op == OP_WRITE);
      slot_way = miss_way;
      slot_address = {miss_set, miss_beat};
      slot_data = miss_data;
    end
  end

  // ---------------------------------------------------------------------------
  // BEATS IN FLIGHT
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_locked <= 1'b0;
      first_target <= TO_NOWHERE;
      second_valid <= 1'b0;
      second_locked <= 1'b0;
      second_target <= TO_NOWHERE;
    end else begin
      first_valid <= locked_granted | hit_granted | miss_granted;
      first_locked <= locked_granted;
      if (locked_granted) begin
        first_target <= TO_R;
      end else if (hit_granted) begin
        first_target <= hit_to_r ? TO_R : (hit_op == OP_KEEP) ? TO_HIT : TO_NOWHERE;
      end else if (miss_granted) begin
        first_target <= miss_to_r ? TO_R : (miss_op == OP_KEEP) ? TO_MISS : TO_NOWHERE;
      end else begin
        first_target <= TO_NOWHERE;
      end
      second_valid <= first_valid;
      second_locked <= first_locked;
      second_target <= first_target;
    end
  end

  always_ff @(posedge clk) begin
    if (locked_granted) begin
      first_side <= locked_error;
      first_error <= locked_error;
      first_id <= locked_id;
      first_last <= locked_last;
      first_from_miss <= 1'b0;
      first_way <= locked_way;
      first_set <= locked_set;
      first_beat <= locked_beat;
    end else if (hit_granted) begin
      first_side <= (hit_op == OP_SIDE);
      first_error <= hit_error;
      first_id <= hit_id;
      first_last <= hit_last;
      first_from_miss <= 1'b0;
      first_way <= hit_way;
      first_set <= hit_set;
      first_beat <= hit_beat;
    end else if (miss_granted) begin
      first_side <= (miss_op == OP_SIDE);
      first_error <= miss_error;
      first_id <= miss_id;
      first_last <= miss_last;
      first_from_miss <= 1'b1;
      first_way <= miss_way;
      first_set <= miss_set;
      first_beat <= miss_beat;
    end
    if (first_valid) begin
      second_side <= first_side;
      second_error <= first_error;
      second_id <= first_id;
      second_last <= first_last;
      second_from_miss <= first_from_miss;
      second_way <= first_way;
      second_set <= first_set;
      second_beat <= first_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // BEAT TWO CYCLES AFTER THE GRANT
  // ---------------------------------------------------------------------------
  logic [63:0] side_data;

  assign side_data = (second_error | ~second_from_miss) ? 64'h0 : miss_line[second_beat];

  assign beat_valid = second_valid & (second_target == TO_R);
  assign beat_locked = second_locked;
  assign beat_data = second_side ? side_data : bank_data;
  assign beat_id = second_id;
  assign beat_error = second_error | (~second_side & bank_uncorrectable);
  assign beat_last = second_last;

  assign kept_data = bank_data;
  assign kept_uncorrectable = bank_uncorrectable;
  assign hit_kept_valid = second_valid & (second_target == TO_HIT);
  assign miss_kept_valid = second_valid & (second_target == TO_MISS);

  // ERROR LOG, ONE CYCLE LATER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_corrected <= 1'b0;
      error_valid <= 1'b0;
      error_where <= '0;
    end else begin
      error_corrected <= second_valid & ~second_side & (second_target != TO_NOWHERE) & bank_corrected;
      error_valid <= second_valid & ~second_side & ((second_target == TO_R) | (second_target == TO_HIT)) & bank_uncorrectable;
      error_where <= {second_beat, second_way, second_set};
    end
  end

  // ---------------------------------------------------------------------------
  // ORDERING CHECKS
  // ---------------------------------------------------------------------------
  // A locked beat with a free reserve entry always takes the slot
  assert property (@(posedge clk) disable iff (!rst_n) locked_valid & locked_credit |-> locked_granted);

  // No normal beat toward R is granted while a locked beat waits
  assert property (@(posedge clk) disable iff (!rst_n) locked_waiting |-> ~(hit_granted & hit_to_r) & ~(miss_granted & miss_to_r));

  // One slot a cycle
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({locked_granted, hit_granted, miss_granted}));

  // Locked beats reach the R buffer in grant order, one cycle apart when none waits
  assert property (@(posedge clk) disable iff (!rst_n) $past(locked_granted, 2) & $past(rst_n, 2) |-> beat_valid & beat_locked);

endmodule
