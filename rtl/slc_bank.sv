// Data banks: four data and two check macros, way select and SEC-DED.
module slc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SLOT IN THE GRANT CYCLE
  input  logic        slot_valid,             // bank access in this cycle
  input  logic        slot_write,
  input  logic [1:0]  slot_way,
  input  logic [8:0]  slot_address,           // {set, beat}
  input  logic [63:0] slot_data,

  // READ BEAT TWO CYCLES AFTER THE GRANT
  output logic [63:0] read_data,
  output logic        read_corrected,
  output logic        read_uncorrectable
);

  logic [3:0]       data_enable;
  logic [1:0]       check_enable;
  logic [3:0]       data_load;
  logic [1:0]       check_load;
  logic [1:0]       way_early;
  logic [1:0]       way_late;
  logic [7:0]       write_check;
  logic [15:0]      check_mask;
  logic [3:0][63:0] data_out;
  logic [1:0][15:0] check_out;
  logic [63:0]      selected_data;
  logic [7:0]       selected_check;

  // MACRO SELECT
  always_comb begin
    for (int way = 0; way < 4; way = way + 1) begin
      data_enable[way] = slot_valid & (slot_way == 2'(way));
    end
  end

  assign check_enable[0] = slot_valid & ~slot_way[1];
  assign check_enable[1] = slot_valid & slot_way[1];
  assign check_mask = slot_way[0] ? 16'hff00 : 16'h00ff;

  // CHECK BYTES OF THE WRITTEN BEAT
  slc_secded_enc u_encoder (
    .data  (slot_data),
    .check (write_check)
  );

  // READ REGISTER LOADS AND WAY OF THE BEAT IN THEM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_load <= '0;
      check_load <= '0;
      way_early <= '0;
      way_late <= '0;
    end else begin
      data_load <= data_enable & {4{~slot_write}};
      check_load <= check_enable & {2{~slot_write}};
      if (slot_valid & ~slot_write) begin
        way_early <= slot_way;
      end
      if (|data_load) begin
        way_late <= way_early;
      end
    end
  end

  // DATA MACROS
  slc_sram_512x64 u_data0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (data_enable[0]),
    .write      (slot_write),
    .address    (slot_address),
    .write_data (slot_data),
    .write_mask ({64{1'b1}}),
    .read_load  (data_load[0]),
    .read_data  (data_out[0])
  );

  slc_sram_512x64 u_data1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (data_enable[1]),
    .write      (slot_write),
    .address    (slot_address),
    .write_data (slot_data),
    .write_mask ({64{1'b1}}),
    .read_load  (data_load[1]),
    .read_data  (data_out[1])
  );

  slc_sram_512x64 u_data2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (data_enable[2]),
    .write      (slot_write),
    .address    (slot_address),
    .write_data (slot_data),
    .write_mask ({64{1'b1}}),
    .read_load  (data_load[2]),
    .read_data  (data_out[2])
  );

  slc_sram_512x64 u_data3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (data_enable[3]),
    .write      (slot_write),
    .address    (slot_address),
    .write_data (slot_data),
    .write_mask ({64{1'b1}}),
    .read_load  (data_load[3]),
    .read_data  (data_out[3])
  );

  // CHECK MACROS, ONE BYTE A WAY
  slc_sram_512x16 u_check0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (check_enable[0]),
    .write      (slot_write),
    .address    (slot_address),
    .write_data ({write_check, write_check}),
    .write_mask (check_mask),
    .read_load  (check_load[0]),
    .read_data  (check_out[0])
  );

  slc_sram_512x16 u_check1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (check_enable[1]),
    .write      (slot_write),
    .address    (slot_address),
    .write_data ({write_check, write_check}),
    .write_mask (check_mask),
    .read_load  (check_load[1]),
    .read_data  (check_out[1])
  );

  // WAY SELECT
  assign selected_data = data_out[way_late];
  assign selected_check = check_out[way_late[1]][8*way_late[0] +: 8];

  slc_secded_dec u_decoder (
    .data           (selected_data),
    .check          (selected_check),
    .corrected_data (read_data),
    .corrected      (read_corrected),
    .uncorrectable  (read_uncorrectable)
  );

endmodule
