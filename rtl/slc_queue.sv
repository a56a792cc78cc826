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

  logic [3:0] tail;
  logic [3:0] issue_pointer;
  logic [3:0] head;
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
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      issue_pointer <= '0;
      head <= '0;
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
        head <= next_index(head);
      end
      count <= count + {4'h0, push_valid} - {4'h0, retire};
      if (rewind) begin
        waiting <= ((tail >= rewind_index) ? {1'b0, tail - rewind_index} : {1'b0, tail - rewind_index} + 5'(QUEUE_DEPTH))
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
  assign issue_line = bypass ? push_line : entry_line[issue_pointer];
  assign issue_write = bypass ? push_write : entry_write[issue_pointer];
  assign issue_unsupported = bypass ? push_unsupported : entry_unsupported[issue_pointer];

  // HEAD
  assign head_line = entry_line[head];
  assign head_mask = entry_mask[head];
  assign head_id = entry_id[head];
  assign head_write = entry_write[head];
  assign head_length = entry_length[head];
  assign head_last = entry_last[head];
  assign head_data = entry_data[head];
  assign head_strobe = entry_strobe[head];

endmodule
