module rri_secded_dec
  import rri_pkg::*;
(
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [7:0] syndrome;
  logic [63:0] flip;
  logic syndrome_odd;
  logic check_bit_error;

  assign syndrome = check_in ^ secded_encode(data_in);
  assign syndrome_odd = ^syndrome;

  // data bit to flip
  always_comb begin
    for (int data_bit = 0; data_bit < 64; data_bit++) begin
      flip[data_bit] = (syndrome == secded_column(data_bit));
    end
  end

  // a single set syndrome bit is an error in the check bits themselves
  always_comb begin
    check_bit_error = 1'b0;
    for (int check_bit = 0; check_bit < 8; check_bit++) begin
      if (syndrome == (8'd1 << check_bit)) begin
        check_bit_error = 1'b1;
      end
    end
  end

  assign data_out = data_in ^ flip;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != 8'd0) & ~corrected;

endmodule
