module rri_repack
  import rri_pkg::*;
(
  input  logic                     ctrl_clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [REPACK_CHAINS-1:0] scan_in,
  output logic [REPACK_CHAINS-1:0] scan_out,
  input  logic                     bank0_valid,
  input  logic [SLOT_BITS-1:0]     bank0_slot,
  input  logic [1:0]               bank0_sector,
  input  logic [SECTOR_BITS-1:0]   bank0_data,
  input  logic [1:0]               bank0_status,
  output logic [REQUESTERS-1:0]    bank0_stg_free,
  input  logic                     bank1_valid,
  input  logic [SLOT_BITS-1:0]     bank1_slot,
  input  logic [1:0]               bank1_sector,
  input  logic [SECTOR_BITS-1:0]   bank1_data,
  input  logic [1:0]               bank1_status,
  output logic [REQUESTERS-1:0]    bank1_stg_free,
  input  logic                     bank2_valid,
  input  logic [SLOT_BITS-1:0]     bank2_slot,
  input  logic [1:0]               bank2_sector,
  input  logic [SECTOR_BITS-1:0]   bank2_data,
  input  logic [1:0]               bank2_status,
  output logic [REQUESTERS-1:0]    bank2_stg_free,
  input  logic                     bank3_valid,
  input  logic [SLOT_BITS-1:0]     bank3_slot,
  input  logic [1:0]               bank3_sector,
  input  logic [SECTOR_BITS-1:0]   bank3_data,
  input  logic [1:0]               bank3_status,
  output logic [REQUESTERS-1:0]    bank3_stg_free,
  output logic                     req0_valid,
  output logic [SECTOR_BITS-1:0]   req0_data,
  output logic [SLOT_BITS+1:0]     req0_tag,
  output logic [1:0]               req0_sector,
  output logic [1:0]               req0_status,
  input  logic                     req0_credit,
  output logic                     req1_valid,
  output logic [SECTOR_BITS-1:0]   req1_data,
  output logic [SLOT_BITS+1:0]     req1_tag,
  output logic [1:0]               req1_sector,
  output logic [1:0]               req1_status,
  input  logic                     req1_credit,
  output logic                     req2_valid,
  output logic [SECTOR_BITS-1:0]   req2_data,
  output logic [SLOT_BITS+1:0]     req2_tag,
  output logic [1:0]               req2_sector,
  output logic [1:0]               req2_status,
  input  logic                     req2_credit,
  output logic                     req3_valid,
  output logic [SECTOR_BITS-1:0]   req3_data,
  output logic [SLOT_BITS+1:0]     req3_tag,
  output logic [1:0]               req3_sector,
  output logic [1:0]               req3_status,
  input  logic                     req3_credit,
  output logic [CREDIT_BITS-1:0]   credit_count0,
  output logic [CREDIT_BITS-1:0]   credit_count1,
  output logic [CREDIT_BITS-1:0]   credit_count2,
  output logic [CREDIT_BITS-1:0]   credit_count3,
  output logic                     credit_overflow
);


  logic rst_local;

  logic [BANKS-1:0] bank_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0] bank_slot;
  logic [BANKS-1:0][1:0] bank_sector;
  logic [BANKS-1:0][SECTOR_BITS-1:0] bank_data;
  logic [BANKS-1:0][1:0] bank_status;
  logic [BANKS-1:0][REQUESTERS-1:0] stg_free;

  logic [BANKS-1:0] beat_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0] beat_slot;
  logic [BANKS-1:0][1:0] beat_sector;
  logic [BANKS-1:0][SECTOR_BITS-1:0] beat_data;
  logic [BANKS-1:0][1:0] beat_status;

  logic [REQUESTERS-1:0][BANKS-1:0][BEATS-1:0] read_select;
  logic [REQUESTERS-1:0][BANKS-1:0][BEATS-1:0] present;
  logic [REQUESTERS-1:0][BANKS-1:0][SLOT_BITS-1:0] line_slot;
  logic [REQUESTERS-1:0][BANKS-1:0][BEATS-1:0][SECTOR_BITS-1:0] entry_data;
  logic [REQUESTERS-1:0][BANKS-1:0][BEATS-1:0][1:0] entry_status;
  logic [REQUESTERS-1:0][BANKS-1:0] line_free;

  logic [REQUESTERS-1:0] req_credit;
  logic [REQUESTERS-1:0] req_valid;
  logic [REQUESTERS-1:0][SECTOR_BITS-1:0] req_data;
  logic [REQUESTERS-1:0][SLOT_BITS+1:0] req_tag;
  logic [REQUESTERS-1:0][1:0] req_sector;
  logic [REQUESTERS-1:0][1:0] req_status;
  logic [REQUESTERS-1:0][CREDIT_BITS-1:0] credit_count;
  logic [REQUESTERS-1:0] credit_dropped;

  // chains are stitched by the flow
  assign scan_out = '0;

  // local reset register
  always_ff @(posedge ctrl_clk) begin
    rst_local <= rst;
  end

  // bank side
  assign bank_valid = {bank3_valid, bank2_valid, bank1_valid, bank0_valid};
  assign bank_slot = {bank3_slot, bank2_slot, bank1_slot, bank0_slot};
  assign bank_sector = {bank3_sector, bank2_sector, bank1_sector, bank0_sector};
  assign bank_data = {bank3_data, bank2_data, bank1_data, bank0_data};
  assign bank_status = {bank3_status, bank2_status, bank1_status, bank0_status};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_input
    rri_repack_input u_input (
      .clock       (ctrl_clk),
      .rst         (rst_local),
      .bank_valid  (bank_valid[bank]),
      .bank_slot   (bank_slot[bank]),
      .bank_sector (bank_sector[bank]),
      .bank_data   (bank_data[bank]),
      .bank_status (bank_status[bank]),
      .beat_valid  (beat_valid[bank]),
      .beat_slot   (beat_slot[bank]),
      .beat_sector (beat_sector[bank]),
      .beat_data   (beat_data[bank]),
      .beat_status (beat_status[bank])
    );
  end

  // staging lines
  rri_repack_staging u_staging (
    .clock        (ctrl_clk),
    .rst          (rst_local),
    .scan_en      (scan_en),
    .write_valid  (beat_valid),
    .write_slot   (beat_slot),
    .write_sector (beat_sector),
    .write_data   (beat_data),
    .write_status (beat_status),
    .read_select  (read_select),
    .present      (present),
    .line_slot    (line_slot),
    .entry_data   (entry_data),
    .entry_status (entry_status)
  );

  // requester ports
  assign req_credit = {req3_credit, req2_credit, req1_credit, req0_credit};

  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_port
    rri_repack_port u_port (
      .clock          (ctrl_clk),
      .rst            (rst_local),
      .credit_in      (req_credit[requester]),
      .present        (present[requester]),
      .line_slot      (line_slot[requester]),
      .entry_data     (entry_data[requester]),
      .entry_status   (entry_status[requester]),
      .read_select    (read_select[requester]),
      .line_free      (line_free[requester]),
      .req_valid      (req_valid[requester]),
      .req_data       (req_data[requester]),
      .req_tag        (req_tag[requester]),
      .req_sector     (req_sector[requester]),
      .req_status     (req_status[requester]),
      .credit_count   (credit_count[requester]),
      .credit_dropped (credit_dropped[requester])
    );
  end

  assign req0_valid = req_valid[0];
  assign req0_data = req_data[0];
  assign req0_tag = req_tag[0];
  assign req0_sector = req_sector[0];
  assign req0_status = req_status[0];

  assign req1_valid = req_valid[1];
  assign req1_data = req_data[1];
  assign req1_tag = req_tag[1];
  assign req1_sector = req_sector[1];
  assign req1_status = req_status[1];

  assign req2_valid = req_valid[2];
  assign req2_data = req_data[2];
  assign req2_tag = req_tag[2];
  assign req2_sector = req_sector[2];
  assign req2_status = req_status[2];

  assign req3_valid = req_valid[3];
  assign req3_data = req_data[3];
  assign req3_tag = req_tag[3];
  assign req3_sector = req_sector[3];
  assign req3_status = req_status[3];

  assign credit_count0 = credit_count[0];
  assign credit_count1 = credit_count[1];
  assign credit_count2 = credit_count[2];
  assign credit_count3 = credit_count[3];

  // staging line free pulses back to the banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_free
    for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_requester
      assign stg_free[bank][requester] = line_free[requester][bank];
    end
  end

  assign bank0_stg_free = stg_free[0];
  assign bank1_stg_free = stg_free[1];
  assign bank2_stg_free = stg_free[2];
  assign bank3_stg_free = stg_free[3];

  // credit overflow
  always_ff @(posedge ctrl_clk) begin
    if (rst_local) begin
      credit_overflow <= 1'b0;
    end else begin
      credit_overflow <= credit_dropped != '0;
    end
  end

endmodule
