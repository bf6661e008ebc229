module rri_bank_input
  import rri_pkg::*;
(
  input  logic                               ctrl_clk,
  input  logic                               rst,
  input  logic [1:0]                         spine_valid,
  input  logic [1:0][SLOT_BITS-1:0]          spine_slot,
  input  logic [1:0][1:0]                    spine_sector,
  input  logic [1:0][SECTOR_BITS-1:0]        spine_data,
  input  logic [1:0][CHECK_BITS-1:0]         spine_check,
  output logic [1:0]                         in_valid,
  output logic [1:0][SLOT_BITS-1:0]          in_slot,
  output logic [1:0][1:0]                    in_sector,
  output logic [1:0][SECTOR_BITS-1:0]        in_data,
  output logic [1:0][CHECK_BITS-1:0]         in_check
);

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= spine_valid;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    in_slot <= spine_slot;
    in_sector <= spine_sector;
    in_data <= spine_data;
    in_check <= spine_check;
  end

endmodule
