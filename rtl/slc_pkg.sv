// Constants and check-code functions of the slc core.
package slc_pkg;

  // TAG ENTRY LAYOUT (24 BITS A WAY)
  localparam int TAG_VALID  = 20;
  localparam int TAG_DIRTY  = 21;
  localparam int TAG_LOCK   = 22;
  localparam int TAG_PARITY = 23;

  // LOCK-MAP ENTRY LAYOUT
  localparam int MAP_PARITY = 12;

  // R AND B RESPONSES
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ERROR KINDS ON THE CONFIGURATION PORT
  localparam int ERR_DATA   = 0;
  localparam int ERR_TAG    = 1;
  localparam int ERR_MAP    = 2;
  localparam int ERR_FILL   = 3;
  localparam int ERR_VICTIM = 4;

  function automatic int ones(input logic [7:0] value);
    int total;
    total = 0;
    for (int bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
      total = total + int'(value[bit_index]);
    end
    return total;
  endfunction

  // Hsiao (72,64) columns: the 56 codes of weight 3 in rising order, then the
  // first 8 codes of weight 5. Check bit j has the weight-1 column 1 << j.
  function automatic logic [63:0][7:0] ecc_columns();
    logic [63:0][7:0] columns;
    int count;
    count = 0;
    columns = '0;
    for (int weight = 3; weight <= 5; weight = weight + 2) begin
      for (int code = 0; code < 256; code = code + 1) begin
        if (ones(code[7:0]) == weight && count < 64) begin
          columns[count] = code[7:0];
          count = count + 1;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] ECC_COLUMNS = ecc_columns();

  // Row j of the check matrix: the data bits that check bit j covers
  function automatic logic [7:0][63:0] ecc_rows();
    logic [7:0][63:0] rows;
    rows = '0;
    for (int row = 0; row < 8; row = row + 1) begin
      for (int bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        rows[row][bit_index] = ECC_COLUMNS[bit_index][row];
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][63:0] ECC_ROWS = ecc_rows();

  function automatic logic [7:0] ecc_encode(input logic [63:0] data);
    logic [7:0] check;
    for (int row = 0; row < 8; row = row + 1) begin
      check[row] = ^(data & ECC_ROWS[row]);
    end
    return check;
  endfunction

  // Expands eight byte strobes to a bit mask
  function automatic logic [63:0] byte_mask(input logic [7:0] strobe);
    logic [63:0] mask;
    for (int lane = 0; lane < 8; lane = lane + 1) begin
      mask[8*lane +: 8] = {8{strobe[lane]}};
    end
    return mask;
  endfunction

  // Even parity over a tag entry without its parity bit
  function automatic logic tag_parity(input logic [22:0] fields);
    return ^fields;
  endfunction

endpackage
