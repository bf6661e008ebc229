module rri_repack_input
  import rri_pkg::*;
(
  input  logic                   clock,
  input  logic                   rst,
  input  logic                   bank_valid,
  input  logic [SLOT_BITS-1:0]   bank_slot,
  input  logic [1:0]             bank_sector,
  input  logic [SECTOR_BITS-1:0] bank_data,
  input  logic [1:0]             bank_status,
  output logic                   beat_valid,
  output logic [SLOT_BITS-1:0]   beat_slot,
  output logic [1:0]             beat_sector,
  output logic [SECTOR_BITS-1:0] beat_data,
  output logic [1:0]             beat_status
);

  always_ff @(posedge clock) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= bank_valid;
    end
  end

  always_ff @(posedge clock) begin
    beat_slot <= bank_slot;
    beat_sector <= bank_sector;
    beat_data <= bank_data;
    beat_status <= bank_status;
  end

endmodule
