module rri_dfi_capture
  import rri_pkg::*;
(
  input  logic                   ctrl_clk,
  input  logic                   rst,
  input  logic                   dfi_valid,
  input  logic [SECTOR_BITS-1:0] dfi_data,
  input  logic [TAG_BITS-1:0]    dfi_tag,
  input  logic [1:0]             dfi_sector,
  output logic                   capture_valid,
  output logic [SECTOR_BITS-1:0] capture_data,
  output logic [TAG_BITS-1:0]    capture_tag,
  output logic [1:0]             capture_sector
);

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= dfi_valid;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    capture_data <= dfi_data;
    capture_tag <= dfi_tag;
    capture_sector <= dfi_sector;
  end

endmodule
