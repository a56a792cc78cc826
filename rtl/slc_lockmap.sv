// Lock map: per-set lock bits and window numbers, and the locked read's way find.
module slc_lockmap
  import slc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RESET SWEEP
  input  logic        clear_active,
  input  logic [7:0]  clear_set,

  // LOCKED BEATS FROM THE FRONT END
  input  logic        beat_valid,
  input  logic [7:0]  beat_set,
  input  logic        beat_index,             // beat within the line
  input  logic [3:0]  beat_id,
  input  logic        beat_last,
  input  logic [1:0]  beat_window,
  output logic        beat_ready,

  // GRANT STAGE TO THE ARBITER
  output logic        grant_valid,
  output logic [7:0]  grant_set,
  output logic        grant_beat,
  output logic [3:0]  grant_id,
  output logic        grant_last,
  output logic [1:0]  grant_way,
  output logic        grant_error,            // parity error or no way of the window
  input  logic        grant_taken,

  // MISS UNIT PORT
  input  logic        miss_request,
  input  logic        miss_write,
  input  logic [7:0]  miss_set,
  input  logic [15:0] miss_data,
  output logic        miss_granted,
  output logic        miss_read_valid,        // the read register holds the miss unit's entry
  output logic [15:0] map_data,

  // STATUS
  output logic        error_valid,
  output logic [10:0] error_where,
  output logic [3:0]  busy
);

  logic        first_valid;                   // beat whose entry is being read
  logic [7:0]  first_set;
  logic        first_beat;
  logic [3:0]  first_id;
  logic        first_last;
  logic [1:0]  first_window;
  logic        second_valid;                  // beat at the grant, entry in the read register
  logic [1:0]  second_window;
  logic        first_advance;
  logic        beat_read;
  logic        miss_read;
  logic        miss_read_late;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_set;
  logic [15:0] macro_data;
  logic        read_load;
  logic [3:0]  match;
  logic        parity_good;
  logic        one_match;

  // LOCKED BEAT STAGES
  assign first_advance = ~second_valid | grant_taken;
  assign beat_ready = ~first_valid | first_advance;
  assign beat_read = beat_valid & beat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (beat_ready) begin
        first_valid <= beat_valid;
      end
      if (first_advance) begin
        second_valid <= first_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_read) begin
      first_set <= beat_set;
      first_beat <= beat_index;
      first_id <= beat_id;
      first_last <= beat_last;
      first_window <= beat_window;
    end
    if (first_advance & first_valid) begin
      grant_set <= first_set;
      grant_beat <= first_beat;
      grant_id <= first_id;
      grant_last <= first_last;
      second_window <= first_window;
    end
  end

  // PORT ARBITRATION
  // The miss unit reads only while no locked beat waits on the macro output
  // or the read register, so neither is overwritten under a stalled beat.
  assign miss_granted = miss_request & ~clear_active & ~beat_valid & ~first_valid & (~second_valid | grant_taken);
  assign miss_read = miss_granted & ~miss_write;

  always_comb begin
    macro_enable = 1'b0;
    macro_write = 1'b0;
    macro_set = beat_set;
    macro_data = miss_data;
    if (clear_active) begin
      macro_enable = 1'b1;
      macro_write = 1'b1;
      macro_set = clear_set;
      macro_data = '0;
    end else if (beat_read) begin
      macro_enable = 1'b1;
    end else if (miss_granted) begin
      macro_enable = 1'b1;
      macro_write = miss_write;
      macro_set = miss_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_read_late <= 1'b0;
      miss_read_valid <= 1'b0;
    end else begin
      miss_read_late <= miss_read;
      miss_read_valid <= miss_read_late;
    end
  end

  assign read_load = (first_valid & first_advance) | miss_read_late;

  slc_sram_256x16 u_map (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_set),
    .write_data (macro_data),
    .write_mask ({16{1'b1}}),
    .read_load  (read_load),
    .read_data  (map_data)
  );

  // WAY FIND
  always_comb begin
    for (int way = 0; way < 4; way = way + 1) begin
      match[way] = map_data[way] & (map_data[4 + 2*way +: 2] == second_window);
    end
  end

  assign parity_good = ~^map_data[MAP_PARITY:0];
  assign one_match = (match == 4'b0001) | (match == 4'b0010) | (match == 4'b0100) | (match == 4'b1000);
  assign grant_valid = second_valid;
  assign grant_way = {match[3] | match[2], match[3] | match[1]};
  assign grant_error = ~parity_good | ~one_match;

  // ERROR LOG
  logic       error_beat;
  logic [7:0] error_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_beat <= 1'b0;
      error_set <= '0;
    end else begin
      error_valid <= grant_taken & grant_error;
      if (grant_taken & grant_error) begin
        error_beat <= grant_beat;
        error_set <= grant_set;
      end
    end
  end

  assign error_where = {error_beat, 2'b00, error_set};

  // WINDOWS WITH BEATS IN THE STAGES
  always_comb begin
    for (int window = 0; window < 4; window = window + 1) begin
      busy[window] = (first_valid & (first_window == 2'(window))) | (second_valid & (second_window == 2'(window)));
    end
  end

endmodule
