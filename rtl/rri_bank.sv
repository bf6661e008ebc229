module rri_bank
  import rri_pkg::*;
(
  input  logic                   ctrl_clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,
  input  logic                   sp_pc0_valid,
  input  logic [SLOT_BITS-1:0]   sp_pc0_slot,
  input  logic [1:0]             sp_pc0_sector,
  input  logic [SECTOR_BITS-1:0] sp_pc0_data,
  input  logic [CHECK_BITS-1:0]  sp_pc0_check,
  input  logic                   sp_pc1_valid,
  input  logic [SLOT_BITS-1:0]   sp_pc1_slot,
  input  logic [1:0]             sp_pc1_sector,
  input  logic [SECTOR_BITS-1:0] sp_pc1_data,
  input  logic [CHECK_BITS-1:0]  sp_pc1_check,
  output logic                   bk_valid,
  output logic [SLOT_BITS-1:0]   bk_slot,
  output logic [1:0]             bk_sector,
  output logic [SECTOR_BITS-1:0] bk_data,
  output logic [1:0]             bk_status,
  input  logic [REQUESTERS-1:0]  stg_free,
  output logic                   rel_valid,
  output logic [SLOT_BITS-1:0]   rel_slot,
  output logic                   ev_corr,
  output logic                   ev_uncorr,
  output logic [1:0]             ev_dup
);

  logic bank_rst;
  logic [1:0] in_valid;
  logic [1:0][SLOT_BITS-1:0] in_slot;
  logic [1:0][1:0] in_sector;
  logic [1:0][SECTOR_BITS-1:0] in_data;
  logic [1:0][CHECK_BITS-1:0] in_check;
  logic [1:0] write_enable;
  logic [SLOTS-1:0] ready;
  logic pick_valid;
  logic [SLOT_BITS-1:0] pick_slot;
  logic [1:0] read_enable;
  logic [1:0][5:0] read_row;
  logic read_valid;
  logic [1:0] read_beat;
  logic [SLOT_BITS-1:0] read_slot;
  logic release_fire;
  logic [SLOT_BITS-1:0] release_slot;
  logic [1:0][SECTOR_BITS-1:0] column_data;
  logic [1:0][CHECK_BITS-1:0] column_check;
  logic [1:0][7:0] column_status;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // The reset is registered once more here so that every ctrl_clk flop of the design leaves
  // reset on the same edge as the top's own logic.
  always_ff @(posedge ctrl_clk) begin
    bank_rst <= rst;
  end

  rri_bank_input u_input (
    .ctrl_clk     (ctrl_clk),
    .rst          (bank_rst),
    .spine_valid  ({sp_pc1_valid, sp_pc0_valid}),
    .spine_slot   ({sp_pc1_slot, sp_pc0_slot}),
    .spine_sector ({sp_pc1_sector, sp_pc0_sector}),
    .spine_data   ({sp_pc1_data, sp_pc0_data}),
    .spine_check  ({sp_pc1_check, sp_pc0_check}),
    .in_valid     (in_valid),
    .in_slot      (in_slot),
    .in_sector    (in_sector),
    .in_data      (in_data),
    .in_check     (in_check)
  );

  rri_bank_arrival u_arrival (
    .ctrl_clk     (ctrl_clk),
    .rst          (bank_rst),
    .in_valid     (in_valid),
    .in_slot      (in_slot),
    .in_sector    (in_sector),
    .pick_valid   (pick_valid),
    .pick_slot    (pick_slot),
    .release_fire (release_fire),
    .release_slot (release_slot),
    .write_enable (write_enable),
    .ready        (ready),
    .ev_dup       (ev_dup)
  );

  rri_bank_scheduler u_scheduler (
    .ctrl_clk     (ctrl_clk),
    .rst          (bank_rst),
    .ready        (ready),
    .stg_free     (stg_free),
    .pick_valid   (pick_valid),
    .pick_slot    (pick_slot),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_valid   (read_valid),
    .read_beat    (read_beat),
    .read_slot    (read_slot),
    .release_fire (release_fire),
    .release_slot (release_slot),
    .rel_valid    (rel_valid),
    .rel_slot     (rel_slot)
  );

  // column 0 holds sectors 0 and 1, column 1 sectors 2 and 3
  rri_bank_column u_column0 (
    .ctrl_clk     (ctrl_clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[0]),
    .write_slot   (in_slot[0]),
    .write_sector (in_sector[0]),
    .write_data   (in_data[0]),
    .write_check  (in_check[0]),
    .read_enable  (read_enable[0]),
    .read_row     (read_row[0]),
    .read_data    (column_data[0]),
    .read_check   (column_check[0]),
    .read_status  (column_status[0])
  );

  rri_bank_column u_column1 (
    .ctrl_clk     (ctrl_clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[1]),
    .write_slot   (in_slot[1]),
    .write_sector (in_sector[1]),
    .write_data   (in_data[1]),
    .write_check  (in_check[1]),
    .read_enable  (read_enable[1]),
    .read_row     (read_row[1]),
    .read_data    (column_data[1]),
    .read_check   (column_check[1]),
    .read_status  (column_status[1])
  );

  // no read and write of one row in one cycle
  for (genvar channel = 0; channel < 2; channel++) begin : g_check
    assert property (@(posedge ctrl_clk) disable iff (bank_rst !== 1'b0)
                     !(write_enable[channel] && read_enable[channel]
                       && read_row[channel] == {in_slot[channel], in_sector[channel][0]}));
  end

  rri_bank_readout u_readout (
    .ctrl_clk      (ctrl_clk),
    .rst           (bank_rst),
    .read_valid    (read_valid),
    .read_beat     (read_beat),
    .read_slot     (read_slot),
    .column_data   (column_data),
    .column_check  (column_check),
    .column_status (column_status),
    .bk_valid      (bk_valid),
    .bk_slot       (bk_slot),
    .bk_sector     (bk_sector),
    .bk_data       (bk_data),
    .bk_status     (bk_status),
    .ev_corr       (ev_corr),
    .ev_uncorr     (ev_uncorr)
  );

endmodule
