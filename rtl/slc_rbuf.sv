// R return buffer: locked and normal beat queues ahead of the R register.
module slc_rbuf
  import slc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // BEAT FROM THE BANK OR THE NORMAL PATH
  input  logic        in_valid,
  input  logic        in_locked,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_id,
  input  logic        in_error,
  input  logic        in_last,

  // AXI4 READ DATA
  output logic [3:0]  s_axi_rid,
  output logic [63:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rlast,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        r_locked,               // the R register holds a locked beat
  output logic        locked_held,            // back-pressure holds a locked beat

  // OCCUPANCY FOR THE SLOT CREDITS
  output logic [1:0]  locked_count,
  output logic [1:0]  normal_count
);

  localparam int WIDTH = 70;                  // {data, id, error, last}

  logic [WIDTH-1:0]      in_beat;
  logic [1:0][2:0][WIDTH-1:0] store;          // queue 0 locked, queue 1 normal
  logic [1:0][1:0]       read_pointer;
  logic [1:0][1:0]       write_pointer;
  logic [1:0][1:0]       count;
  logic [1:0][WIDTH-1:0] head;
  logic [1:0]            pop;
  logic [1:0]            push;
  logic                  load;
  logic                  take_in;
  logic                  next_valid;
  logic                  r_error;
  logic                  next_locked;
  logic [WIDTH-1:0]      next_beat;

  assign in_beat = {in_data, in_id, in_error, in_last};
  assign load = ~s_axi_rvalid | s_axi_rready;

  // R REGISTER SOURCE: LOCKED QUEUE, LOCKED BEAT, NORMAL QUEUE, NORMAL BEAT
  always_comb begin
    pop = 2'b00;
    take_in = 1'b0;
    next_valid = 1'b1;
    next_locked = 1'b0;
    next_beat = in_beat;
    if (count[0] != 2'd0) begin
      pop[0] = 1'b1;
      next_locked = 1'b1;
      next_beat = head[0];
    end else if (in_valid & in_locked) begin
      take_in = 1'b1;
      next_locked = 1'b1;
    end else if (count[1] != 2'd0) begin
      pop[1] = 1'b1;
      next_beat = head[1];
    end else if (in_valid) begin
      take_in = 1'b1;
    end else begin
      next_valid = 1'b0;
    end
    pop = pop & {2{load}};
    take_in = take_in & load;
  end

  assign push[0] = in_valid & in_locked & ~take_in;
  assign push[1] = in_valid & ~in_locked & ~take_in;

  // QUEUES
  for (genvar queue = 0; queue < 2; queue = queue + 1) begin : g_queue
    assign head[queue] = (read_pointer[queue] == 2'd2) ? store[queue][2]
                       : (read_pointer[queue] == 2'd1) ? store[queue][1] : store[queue][0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[queue] <= '0;
        write_pointer[queue] <= '0;
        count[queue] <= '0;
      end else begin
        if (pop[queue]) begin
          read_pointer[queue] <= (read_pointer[queue] == 2'd2) ? 2'd0 : read_pointer[queue] + 2'd1;
        end
        if (push[queue]) begin
          write_pointer[queue] <= (write_pointer[queue] == 2'd2) ? 2'd0 : write_pointer[queue] + 2'd1;
        end
        count[queue] <= count[queue] + {1'b0, push[queue]} - {1'b0, pop[queue]};
      end
    end

    // The free entry at the write pointer takes every arriving beat of its
    // kind, so RREADY reaches only the pointers and not the data enables
    always_ff @(posedge clk) begin
      if (in_valid & (in_locked == (queue == 0))) begin
        store[queue][write_pointer[queue]] <= in_beat;
      end
    end
  end

  assign s_axi_rresp = r_error ? RESP_SLVERR : RESP_OKAY;
  assign locked_count = count[0];
  assign locked_held = (count[0] != 2'd0) | (s_axi_rvalid & r_locked & ~s_axi_rready);
  assign normal_count = count[1];

  // R REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      r_locked <= 1'b0;
      s_axi_rlast <= 1'b0;
      r_error <= 1'b0;
      s_axi_rid <= '0;
    end else if (load) begin
      s_axi_rvalid <= next_valid;
      r_locked <= next_locked;
      if (next_valid) begin
        s_axi_rlast <= next_beat[0];
        r_error <= next_beat[1];
        s_axi_rid <= next_beat[5:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load & next_valid) begin
      s_axi_rdata <= next_beat[WIDTH-1:6];
    end
  end

endmodule
