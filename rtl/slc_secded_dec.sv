// Hsiao (72,64) decoder: corrects one bit and flags two or more.
module slc_secded_dec
  import slc_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic        corrected,              // one bit was wrong, data or check
  output logic        uncorrectable
);

  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        data_error;
  logic        check_error;

  assign syndrome = check ^ ecc_encode(data);

  // SYNDROME DECODE
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
      flip[bit_index] = (syndrome == ECC_COLUMNS[bit_index]);
    end
  end

  assign data_error = |flip;
  assign check_error = (syndrome != 8'h00) & ((syndrome & (syndrome - 8'h01)) == 8'h00);
  assign corrected_data = data ^ flip;

  // A single check-bit error has a weight-1 syndrome and leaves the data as read
  assign corrected = data_error | check_error;
  assign uncorrectable = (syndrome != 8'h00) & ~corrected;

endmodule
