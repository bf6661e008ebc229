module rri
  import rri_pkg::*;
(
  input  logic                   ctrl_clk,
  input  logic                   fab_clk,
  input  logic                   ctrl_rst_n,
  input  logic                   fab_rst_n,
  input  logic                   dfi_pc0_valid,
  input  logic [SECTOR_BITS-1:0] dfi_pc0_data,
  input  logic [TAG_BITS-1:0]    dfi_pc0_tag,
  input  logic [1:0]             dfi_pc0_sector,
  input  logic                   dfi_pc1_valid,
  input  logic [SECTOR_BITS-1:0] dfi_pc1_data,
  input  logic [TAG_BITS-1:0]    dfi_pc1_tag,
  input  logic [1:0]             dfi_pc1_sector,
  output logic                   req0_valid,
  output logic [SECTOR_BITS-1:0] req0_data,
  output logic [TAG_BITS-1:0]    req0_tag,
  output logic [1:0]             req0_sector,
  output logic [1:0]             req0_status,
  input  logic                   req0_credit,
  output logic                   req1_valid,
  output logic [SECTOR_BITS-1:0] req1_data,
  output logic [TAG_BITS-1:0]    req1_tag,
  output logic [1:0]             req1_sector,
  output logic [1:0]             req1_status,
  input  logic                   req1_credit,
  output logic                   req2_valid,
  output logic [SECTOR_BITS-1:0] req2_data,
  output logic [TAG_BITS-1:0]    req2_tag,
  output logic [1:0]             req2_sector,
  output logic [1:0]             req2_status,
  input  logic                   req2_credit,
  output logic                   req3_valid,
  output logic [SECTOR_BITS-1:0] req3_data,
  output logic [TAG_BITS-1:0]    req3_tag,
  output logic [1:0]             req3_sector,
  output logic [1:0]             req3_status,
  input  logic                   req3_credit,
  output logic                   rel_valid,
  output logic [TAG_BITS-1:0]    rel_tag,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic [BANKS-1:0] rst_bank;
  logic rst_repack;
  logic [1:0] rst_channel;
  logic rst_release;
  logic rst_registers;
  logic fab_rst;
  logic fab_rst_ctrl;

  logic capture_valid [2];
  logic [SECTOR_BITS-1:0] capture_data [2];
  logic [TAG_BITS-1:0] capture_tag [2];
  logic [1:0] capture_sector [2];

  logic [BANKS-1:0] spine_valid [2];
  logic [SLOT_BITS-1:0] spine_slot [2];
  logic [1:0] spine_sector [2];
  logic [SECTOR_BITS-1:0] spine_data [2];
  logic [CHECK_BITS-1:0] spine_check [2];
  logic [1:0] protocol_drop;

  logic [BANKS-1:0] bank_valid;
  logic [SLOT_BITS-1:0] bank_slot [BANKS];
  logic [1:0] bank_sector [BANKS];
  logic [SECTOR_BITS-1:0] bank_data [BANKS];
  logic [1:0] bank_status [BANKS];
  logic [REQUESTERS-1:0] staging_free [BANKS];
  logic [BANKS-1:0] bank_release_valid;
  logic [SLOT_BITS-1:0] bank_release_slot [BANKS];
  logic [BANKS-1:0] bank_corrected;
  logic [BANKS-1:0] bank_uncorrectable;
  logic [2*BANKS-1:0] bank_duplicate;

  logic [CREDIT_BITS-1:0] credit_count [REQUESTERS];
  logic credit_overflow;

  logic request;
  logic [9:0] held_address;
  logic held_write;
  logic [15:0] held_write_data;
  logic acknowledge;
  logic ready;
  logic [31:0] held_read_data;
  logic access_strobe;
  logic access_write;
  logic [9:0] access_address;
  logic [15:0] access_write_data;
  logic [31:0] read_data;

  // resets
  rri_reset u_reset (
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .fab_rst_n     (fab_rst_n),
    .rst_bank      (rst_bank),
    .rst_repack    (rst_repack),
    .rst_channel   (rst_channel),
    .rst_release   (rst_release),
    .rst_registers (rst_registers),
    .fab_rst       (fab_rst),
    .fab_rst_ctrl  (fab_rst_ctrl)
  );

  // pseudo-channel 0 capture and encode
  rri_dfi_capture u_dfi_capture0 (
    .ctrl_clk       (ctrl_clk),
    .rst            (rst_channel[0]),
    .dfi_valid      (dfi_pc0_valid),
    .dfi_data       (dfi_pc0_data),
    .dfi_tag        (dfi_pc0_tag),
    .dfi_sector     (dfi_pc0_sector),
    .capture_valid  (capture_valid[0]),
    .capture_data   (capture_data[0]),
    .capture_tag    (capture_tag[0]),
    .capture_sector (capture_sector[0])
  );

  rri_dfi_encode #(
    .PSEUDO_CHANNEL (0)
  ) u_dfi_encode0 (
    .ctrl_clk       (ctrl_clk),
    .rst            (rst_channel[0]),
    .capture_valid  (capture_valid[0]),
    .capture_data   (capture_data[0]),
    .capture_tag    (capture_tag[0]),
    .capture_sector (capture_sector[0]),
    .spine_valid    (spine_valid[0]),
    .spine_slot     (spine_slot[0]),
    .spine_sector   (spine_sector[0]),
    .spine_data     (spine_data[0]),
    .spine_check    (spine_check[0]),
    .protocol_drop  (protocol_drop[0])
  );

  // pseudo-channel 1 capture and encode
  rri_dfi_capture u_dfi_capture1 (
    .ctrl_clk       (ctrl_clk),
    .rst            (rst_channel[1]),
    .dfi_valid      (dfi_pc1_valid),
    .dfi_data       (dfi_pc1_data),
    .dfi_tag        (dfi_pc1_tag),
    .dfi_sector     (dfi_pc1_sector),
    .capture_valid  (capture_valid[1]),
    .capture_data   (capture_data[1]),
    .capture_tag    (capture_tag[1]),
    .capture_sector (capture_sector[1])
  );

  rri_dfi_encode #(
    .PSEUDO_CHANNEL (1)
  ) u_dfi_encode1 (
    .ctrl_clk       (ctrl_clk),
    .rst            (rst_channel[1]),
    .capture_valid  (capture_valid[1]),
    .capture_data   (capture_data[1]),
    .capture_tag    (capture_tag[1]),
    .capture_sector (capture_sector[1]),
    .spine_valid    (spine_valid[1]),
    .spine_slot     (spine_slot[1]),
    .spine_sector   (spine_sector[1]),
    .spine_data     (spine_data[1]),
    .spine_check    (spine_check[1]),
    .protocol_drop  (protocol_drop[1])
  );

  // slot bank 0
  rri_bank u_bank0 (
    .ctrl_clk      (ctrl_clk),
    .rst           (rst_bank[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 0 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 0 * BANK_CHAINS +: BANK_CHAINS]),
    .sp_pc0_valid  (spine_valid[0][0]),
    .sp_pc1_valid  (spine_valid[1][0]),
    .sp_pc0_slot   (spine_slot[0]),
    .sp_pc1_slot   (spine_slot[1]),
    .sp_pc0_sector (spine_sector[0]),
    .sp_pc1_sector (spine_sector[1]),
    .sp_pc0_data   (spine_data[0]),
    .sp_pc1_data   (spine_data[1]),
    .sp_pc0_check  (spine_check[0]),
    .sp_pc1_check  (spine_check[1]),
    .bk_valid      (bank_valid[0]),
    .bk_slot       (bank_slot[0]),
    .bk_sector     (bank_sector[0]),
    .bk_data       (bank_data[0]),
    .bk_status     (bank_status[0]),
    .stg_free      (staging_free[0]),
    .rel_valid     (bank_release_valid[0]),
    .rel_slot      (bank_release_slot[0]),
    .ev_corr       (bank_corrected[0]),
    .ev_uncorr     (bank_uncorrectable[0]),
    .ev_dup        (bank_duplicate[1:0])
  );

  // slot bank 1
  rri_bank u_bank1 (
    .ctrl_clk      (ctrl_clk),
    .rst           (rst_bank[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 1 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 1 * BANK_CHAINS +: BANK_CHAINS]),
    .sp_pc0_valid  (spine_valid[0][1]),
    .sp_pc1_valid  (spine_valid[1][1]),
    .sp_pc0_slot   (spine_slot[0]),
    .sp_pc1_slot   (spine_slot[1]),
    .sp_pc0_sector (spine_sector[0]),
    .sp_pc1_sector (spine_sector[1]),
    .sp_pc0_data   (spine_data[0]),
    .sp_pc1_data   (spine_data[1]),
    .sp_pc0_check  (spine_check[0]),
    .sp_pc1_check  (spine_check[1]),
    .bk_valid      (bank_valid[1]),
    .bk_slot       (bank_slot[1]),
    .bk_sector     (bank_sector[1]),
    .bk_data       (bank_data[1]),
    .bk_status     (bank_status[1]),
    .stg_free      (staging_free[1]),
    .rel_valid     (bank_release_valid[1]),
    .rel_slot      (bank_release_slot[1]),
    .ev_corr       (bank_corrected[1]),
    .ev_uncorr     (bank_uncorrectable[1]),
    .ev_dup        (bank_duplicate[3:2])
  );

  // slot bank 2
  rri_bank u_bank2 (
    .ctrl_clk      (ctrl_clk),
    .rst           (rst_bank[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 2 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 2 * BANK_CHAINS +: BANK_CHAINS]),
    .sp_pc0_valid  (spine_valid[0][2]),
    .sp_pc1_valid  (spine_valid[1][2]),
    .sp_pc0_slot   (spine_slot[0]),
    .sp_pc1_slot   (spine_slot[1]),
    .sp_pc0_sector (spine_sector[0]),
    .sp_pc1_sector (spine_sector[1]),
    .sp_pc0_data   (spine_data[0]),
    .sp_pc1_data   (spine_data[1]),
    .sp_pc0_check  (spine_check[0]),
    .sp_pc1_check  (spine_check[1]),
    .bk_valid      (bank_valid[2]),
    .bk_slot       (bank_slot[2]),
    .bk_sector     (bank_sector[2]),
    .bk_data       (bank_data[2]),
    .bk_status     (bank_status[2]),
    .stg_free      (staging_free[2]),
    .rel_valid     (bank_release_valid[2]),
    .rel_slot      (bank_release_slot[2]),
    .ev_corr       (bank_corrected[2]),
    .ev_uncorr     (bank_uncorrectable[2]),
    .ev_dup        (bank_duplicate[5:4])
  );

  // slot bank 3
  rri_bank u_bank3 (
    .ctrl_clk      (ctrl_clk),
    .rst           (rst_bank[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 3 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 3 * BANK_CHAINS +: BANK_CHAINS]),
    .sp_pc0_valid  (spine_valid[0][3]),
    .sp_pc1_valid  (spine_valid[1][3]),
    .sp_pc0_slot   (spine_slot[0]),
    .sp_pc1_slot   (spine_slot[1]),
    .sp_pc0_sector (spine_sector[0]),
    .sp_pc1_sector (spine_sector[1]),
    .sp_pc0_data   (spine_data[0]),
    .sp_pc1_data   (spine_data[1]),
    .sp_pc0_check  (spine_check[0]),
    .sp_pc1_check  (spine_check[1]),
    .bk_valid      (bank_valid[3]),
    .bk_slot       (bank_slot[3]),
    .bk_sector     (bank_sector[3]),
    .bk_data       (bank_data[3]),
    .bk_status     (bank_status[3]),
    .stg_free      (staging_free[3]),
    .rel_valid     (bank_release_valid[3]),
    .rel_slot      (bank_release_slot[3]),
    .ev_corr       (bank_corrected[3]),
    .ev_uncorr     (bank_uncorrectable[3]),
    .ev_dup        (bank_duplicate[7:6])
  );

  // repack partition
  rri_repack u_repack (
    .ctrl_clk        (ctrl_clk),
    .rst             (rst_repack),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + BANKS * BANK_CHAINS +: REPACK_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + BANKS * BANK_CHAINS +: REPACK_CHAINS]),
    .bank0_valid     (bank_valid[0]),
    .bank0_slot      (bank_slot[0]),
    .bank0_sector    (bank_sector[0]),
    .bank0_data      (bank_data[0]),
    .bank0_status    (bank_status[0]),
    .bank0_stg_free  (staging_free[0]),
    .bank1_valid     (bank_valid[1]),
    .bank1_slot      (bank_slot[1]),
    .bank1_sector    (bank_sector[1]),
    .bank1_data      (bank_data[1]),
    .bank1_status    (bank_status[1]),
    .bank1_stg_free  (staging_free[1]),
    .bank2_valid     (bank_valid[2]),
    .bank2_slot      (bank_slot[2]),
    .bank2_sector    (bank_sector[2]),
    .bank2_data      (bank_data[2]),
    .bank2_status    (bank_status[2]),
    .bank2_stg_free  (staging_free[2]),
    .bank3_valid     (bank_valid[3]),
    .bank3_slot      (bank_slot[3]),
    .bank3_sector    (bank_sector[3]),
    .bank3_data      (bank_data[3]),
    .bank3_status    (bank_status[3]),
    .bank3_stg_free  (staging_free[3]),
    .req0_valid      (req0_valid),
    .req0_data       (req0_data),
    .req0_tag        (req0_tag),
    .req0_sector     (req0_sector),
    .req0_status     (req0_status),
    .req0_credit     (req0_credit),
    .req1_valid      (req1_valid),
    .req1_data       (req1_data),
    .req1_tag        (req1_tag),
    .req1_sector     (req1_sector),
    .req1_status     (req1_status),
    .req1_credit     (req1_credit),
    .req2_valid      (req2_valid),
    .req2_data       (req2_data),
    .req2_tag        (req2_tag),
    .req2_sector     (req2_sector),
    .req2_status     (req2_status),
    .req2_credit     (req2_credit),
    .req3_valid      (req3_valid),
    .req3_data       (req3_data),
    .req3_tag        (req3_tag),
    .req3_sector     (req3_sector),
    .req3_status     (req3_status),
    .req3_credit     (req3_credit),
    .credit_count0   (credit_count[0]),
    .credit_count1   (credit_count[1]),
    .credit_count2   (credit_count[2]),
    .credit_count3   (credit_count[3]),
    .credit_overflow (credit_overflow)
  );

  // slot release
  rri_release_merge u_release_merge (
    .ctrl_clk           (ctrl_clk),
    .rst                (rst_release),
    .bank_release_valid (bank_release_valid),
    .bank_release_slot  (bank_release_slot),
    .rel_valid          (rel_valid),
    .rel_tag            (rel_tag)
  );

  // registers
  rri_regs u_regs (
    .ctrl_clk           (ctrl_clk),
    .rst                (rst_registers),
    .bank_corrected     (bank_corrected),
    .bank_uncorrectable (bank_uncorrectable),
    .bank_duplicate     (bank_duplicate),
    .protocol_drop      (protocol_drop),
    .credit_overflow    (credit_overflow),
    .credit_count       (credit_count),
    .access_strobe      (access_strobe),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .read_data          (read_data)
  );

  rri_reg_crossing u_reg_crossing (
    .ctrl_clk          (ctrl_clk),
    .rst               (rst_registers),
    .fab_rst           (fab_rst_ctrl),
    .request           (request),
    .held_address      (held_address),
    .held_write        (held_write),
    .held_write_data   (held_write_data),
    .acknowledge       (acknowledge),
    .ready             (ready),
    .held_read_data    (held_read_data),
    .access_strobe     (access_strobe),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_data         (read_data)
  );

  // register slave, fab domain
  rri_ahb_slave u_ahb_slave (
    .fab_clk         (fab_clk),
    .rst             (fab_rst),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .request         (request),
    .held_address    (held_address),
    .held_write      (held_write),
    .held_write_data (held_write_data),
    .acknowledge     (acknowledge),
    .ready           (ready),
    .held_read_data  (held_read_data)
  );

  // chains of the top's own flops are stitched by the flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
