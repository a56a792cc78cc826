// Tree pseudo-LRU bits of the 256 sets, in clock-gated groups of 16 rows.
module slc_plru (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] read_set,
  output logic [2:0] read_bits,               // {right pair, left pair, root}
  input  logic       update_valid,
  input  logic [7:0] update_set,
  input  logic [1:0] update_way               // the way just used
);

  logic [255:0][2:0] bits;
  logic [15:0]       group_clk;

  // An access points each bit on its path away from the way used
  for (genvar group = 0; group < 16; group = group + 1) begin : g_group
    logic             group_update;
    logic [15:0][2:0] rows;

    assign group_update = update_valid & (update_set[7:4] == 4'(group));

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_update),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );

    for (genvar row = 0; row < 16; row = row + 1) begin : g_row
      logic row_update;

      assign row_update = group_update & (update_set[3:0] == 4'(row));

      always_ff @(posedge group_clk[group] or negedge rst_n) begin
        if (!rst_n) begin
          rows[row] <= 3'b000;
        end else if (row_update) begin
          rows[row][0] <= ~update_way[1];
          if (update_way[1]) begin
            rows[row][2] <= ~update_way[0];
          end else begin
            rows[row][1] <= ~update_way[0];
          end
        end
      end
    end

    assign bits[16*group +: 16] = rows;
  end

  assign read_bits = bits[read_set];

endmodule
