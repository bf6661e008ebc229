module rri_dfi_encode
  import rri_pkg::*;
#(
  parameter int PSEUDO_CHANNEL = 0
)
(
  input  logic                   ctrl_clk,
  input  logic                   rst,
  input  logic                   capture_valid,
  input  logic [SECTOR_BITS-1:0] capture_data,
  input  logic [TAG_BITS-1:0]    capture_tag,
  input  logic [1:0]             capture_sector,
  output logic [BANKS-1:0]       spine_valid,
  output logic [SLOT_BITS-1:0]   spine_slot,
  output logic [1:0]             spine_sector,
  output logic [SECTOR_BITS-1:0] spine_data,
  output logic [CHECK_BITS-1:0]  spine_check,
  output logic                   protocol_drop
);

  localparam logic CHANNEL_SECTOR_HIGH = PSEUDO_CHANNEL[0];

  logic [1:0] bank;
  logic [SLOT_BITS-1:0] slot;
  logic wrong_channel;
  logic slot_out_of_range;
  logic protocol_error;
  logic [CHECK_BITS-1:0] check;

  assign bank = capture_tag[1:0];
  assign slot = capture_tag[TAG_BITS-1:2];

  // protocol checks
  assign wrong_channel = capture_sector[1] != CHANNEL_SECTOR_HIGH;
  assign slot_out_of_range = {1'b0, slot} >= (SLOT_BITS + 1)'(SLOTS);
  assign protocol_error = wrong_channel | slot_out_of_range;

  // check bits per 64-bit word
  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      check[8*word +: 8] = secded_encode(capture_data[64*word +: 64]);
    end
  end

  // spine launch
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      spine_valid <= '0;
      protocol_drop <= 1'b0;
    end else begin
      for (int target = 0; target < BANKS; target++) begin
        spine_valid[target] <= capture_valid & ~protocol_error & (bank == 2'(target));
      end
      protocol_drop <= capture_valid & protocol_error;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    spine_slot <= slot;
    spine_sector <= capture_sector;
    spine_data <= capture_data;
    spine_check <= check;
  end

endmodule
