// Normal queue: line requests in acceptance order, issued in order and replayed on a squash.
module slc_queue #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // PUSH FROM THE FRONT END
  input  logic             push_valid,
  input  logic [27:0]      push_line,
  input  logic [1:0]       push_mask,
  input  logic [3:0]       push_id,
  input  logic             push_write,
  input  logic             push_unsupported,
  input  logic [7:0]       push_length,
  input  logic             push_last,
  input  logic [1:0][63:0] push_data,
  input  logic [1:0][7:0]  push_strobe,
  output logic [4:0]       count,

  // ISSUE TO THE TAG PIPELINE
  output logic             issue_valid,
  output logic [3:0]       issue_index,
  output logic [27:0]      issue_line,
  output logic             issue_write,
  output logic             issue_unsupported,
  input  logic             issue_take,
  input  logic             rewind,            // issue again from rewind_index
  input  logic [3:0]       rewind_index,

  // OLDEST REQUEST, SERVED BY THE NORMAL PATH
  output logic [27:0]      head_line,
  output logic [1:0]       head_mask,
  output logic [3:0]       head_id,
  output logic             head_write,
  output logic [7:0]       head_length,
  output logic             head_last,
  output logic [1:0][63:0] head_data,
  output logic [1:0][7:0]  head_strobe,
  output logic [1:0]       head_full,         // beats with every strobe set
  input  logic             retire
);

  localparam logic [3:0] LAST_INDEX = 4'(QUEUE_DEPTH - 1);

  logic [QUEUE_DEPTH-1:0][27:0]      entry_line;
  logic [QUEUE_DEPTH-1:0][1:0]       entry_mask;
  logic [QUEUE_DEPTH-1:0][3:0]       entry_id;
  logic [QUEUE_DEPTH-1:0]            entry_write;
  logic [QUEUE_DEPTH-1:0]            entry_unsupported;
  logic [QUEUE_DEPTH-1:0][7:0]       entry_length;
  logic [QUEUE_DEPTH-1:0]            entry_last;
  logic [QUEUE_DEPTH-1:0][1:0][63:0] entry_data;
  logic [QUEUE_DEPTH-1:0][1:0][7:0]  entry_strobe;
  logic [QUEUE_DEPTH-1:0][1:0]       entry_full;
  logic [QUEUE_DEPTH-1:0]            head_select;    // one-hot head of the queue

  logic [3:0] tail;
  logic [3:0] issue_pointer;
  logic [4:0] waiting;                        // pushed and not yet issued
  logic       bypass;

  function automatic logic [3:0] next_index(input logic [3:0] index);
    return (index == LAST_INDEX) ? 4'h0 : index + 4'h1;
  endfunction

  // ENTRIES, EACH ON ITS OWN CLOCK GATE
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [27:0]      stored_line;
    logic [1:0]       stored_mask;
    logic [3:0]       stored_id;
    logic             stored_write;
    logic             stored_unsupported;
    logic [7:0]       stored_length;
    logic             stored_last;
    logic [1:0][63:0] stored_data;
    logic [1:0][7:0]  stored_strobe;
    logic [1:0]       stored_full;

    assign entry_load = push_valid & (tail == 4'(entry));

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_line <= push_line;
      stored_mask <= push_mask;
      stored_id <= push_id;
      stored_write <= push_write;
      stored_unsupported <= push_unsupported;
      stored_length <= push_length;
      stored_last <= push_last;
      stored_data <= push_data;
      stored_strobe <= push_strobe;
      stored_full[0] <= (push_strobe[0] == 8'hff);
      stored_full[1] <= (push_strobe[1] == 8'hff);
    end

    assign entry_line[entry] = stored_line;
    assign entry_mask[entry] = stored_mask;
    assign entry_id[entry] = stored_id;
    assign entry_write[entry] = stored_write;
    assign entry_unsupported[entry] = stored_unsupported;
    assign entry_length[entry] = stored_length;
    assign entry_last[entry] = stored_last;
    assign entry_data[entry] = stored_data;
    assign entry_strobe[entry] = stored_strobe;
    assign entry_full[entry] = stored_full;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      issue_pointer <= '0;
      head_select <= QUEUE_DEPTH'(1);
      count <= '0;
      waiting <= '0;
    end else begin
      if (push_valid) begin
        tail <= next_index(tail);
      end
      if (rewind) begin
        issue_pointer <= rewind_index;
      end else if (issue_take) begin
        issue_pointer <= next_index(issue_pointer);
      end
      if (retire) begin
        head_select <= {head_select[QUEUE_DEPTH-2:0], head_select[QUEUE_DEPTH-1]};
      end
      count <= count + {4'h0, push_valid} - {4'h0, retire};
      if (rewind) begin
        waiting <= ((tail >= rewind_index) ? ({1'b0, tail} - {1'b0, rewind_index})
                                           : ({1'b0, tail} + 5'(QUEUE_DEPTH) - {1'b0, rewind_index}))
                 + {4'h0, push_valid};
      end else begin
        waiting <= waiting + {4'h0, push_valid} - {4'h0, issue_take};
      end
    end
  end

  // ISSUE, STRAIGHT FROM THE PUSH WHEN NOTHING WAITS
  assign bypass = (waiting == 5'd0);
  assign issue_valid = bypass ? push_valid : 1'b1;
  assign issue_index = issue_pointer;
  logic [27:0] waiting_line;
  logic        waiting_write;
  logic        waiting_unsupported;

  // Reads by index stop at the last entry, so a depth that is no power of two reads nothing past the end
  always_comb begin
    waiting_line = '0;
    waiting_write = 1'b0;
    waiting_unsupported = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
      if (issue_pointer == 4'(entry)) begin
        waiting_line = entry_line[entry];
        waiting_write = entry_write[entry];
        waiting_unsupported = entry_unsupported[entry];
      end
    end
  end

  assign issue_line = bypass ? push_line : waiting_line;
  assign issue_write = bypass ? push_write : waiting_write;
  assign issue_unsupported = bypass ? push_unsupported : waiting_unsupported;

  // HEAD
  always_comb begin
    head_line = '0;
    head_mask = '0;
    head_id = '0;
    head_write = 1'b0;
    head_length = '0;
    head_last = 1'b0;
    head_data = '0;
    head_strobe = '0;
    head_full = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
      if (head_select[entry]) begin
        head_line = head_line | entry_line[entry];
        head_mask = head_mask | entry_mask[entry];
        head_id = head_id | entry_id[entry];
        head_write = head_write | entry_write[entry];
        head_length = head_length | entry_length[entry];
        head_last = head_last | entry_last[entry];
        head_data = head_data | entry_data[entry];
        head_strobe = head_strobe | entry_strobe[entry];
        head_full = head_full | entry_full[entry];
      end
    end
  end

endmodule
