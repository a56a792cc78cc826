// Hsiao (72,64) check-byte encoder.
module slc_secded_enc
  import slc_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  assign check = ecc_encode(data);

endmodule
