module rri_bank_readout
  import rri_pkg::*;
(
  input  logic                        ctrl_clk,
  input  logic                        rst,
  input  logic                        read_valid,
  input  logic [1:0]                  read_beat,
  input  logic [SLOT_BITS-1:0]        read_slot,
  input  logic [1:0][SECTOR_BITS-1:0] column_data,
  input  logic [1:0][CHECK_BITS-1:0]  column_check,
  input  logic [1:0][7:0]             column_status,
  output logic                        bk_valid,
  output logic [SLOT_BITS-1:0]        bk_slot,
  output logic [1:0]                  bk_sector,
  output logic [SECTOR_BITS-1:0]      bk_data,
  output logic [1:0]                  bk_status,
  output logic                        ev_corr,
  output logic                        ev_uncorr
);

  logic out_valid;
  logic [1:0] out_beat;
  logic [SLOT_BITS-1:0] out_slot;
  logic [SECTOR_BITS-1:0] out_data;
  logic [CHECK_BITS-1:0] out_check;
  logic [7:0] out_status;

  // sram output register
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_beat <= '0;
      out_slot <= '0;
    end else begin
      out_valid <= read_valid;
      out_beat <= read_beat;
      out_slot <= read_slot;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    out_data <= column_data[read_beat[1]];
    out_check <= column_check[read_beat[1]];
    out_status <= column_status[read_beat[1]];
  end

  logic [SECTOR_BITS-1:0] decoded_data;
  logic [WORDS-1:0] word_corrected;
  logic [WORDS-1:0] word_uncorrectable;
  logic [7:0] expected_status;
  logic uncorrectable;
  logic [1:0] beat_status;

  // sec-ded per word
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    rri_secded_dec u_decoder (
      .data_in       (out_data[64*word +: 64]),
      .check_in      (out_check[8*word +: 8]),
      .data_out      (decoded_data[64*word +: 64]),
      .corrected     (word_corrected[word]),
      .uncorrectable (word_uncorrectable[word])
    );
  end

  // status word compare
  assign expected_status = {^{out_beat, out_slot}, out_beat, out_slot};
  assign uncorrectable = (word_uncorrectable != '0) || (out_status != expected_status);

  always_comb begin
    if (uncorrectable) begin
      beat_status = STATUS_UNCORRECTABLE;
    end else if (word_corrected != '0) begin
      beat_status = STATUS_CORRECTED;
    end else begin
      beat_status = 2'b00;
    end
  end

  // beat register
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      bk_valid <= 1'b0;
      bk_slot <= '0;
      bk_sector <= '0;
      bk_status <= '0;
    end else begin
      bk_valid <= out_valid;
      bk_slot <= out_slot;
      bk_sector <= out_beat;
      bk_status <= out_valid ? beat_status : 2'b00;
    end
  end

  // An uncorrectable beat leaves as it was read, so a single-bit fix in one word is not applied
  // beside an error elsewhere in the beat.
  always_ff @(posedge ctrl_clk) begin
    bk_data <= uncorrectable ? out_data : decoded_data;
  end

  // ecc events, one cycle behind the beat
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      ev_corr <= 1'b0;
      ev_uncorr <= 1'b0;
    end else begin
      ev_corr <= bk_status[0];
      ev_uncorr <= bk_status[1];
    end
  end

endmodule
