module rri_bank_column
  import rri_pkg::*;
(
  input  logic                   ctrl_clk,
  input  logic                   scan_en,
  input  logic                   write_enable,
  input  logic [SLOT_BITS-1:0]   write_slot,
  input  logic [1:0]             write_sector,
  input  logic [SECTOR_BITS-1:0] write_data,
  input  logic [CHECK_BITS-1:0]  write_check,
  input  logic                   read_enable,
  input  logic [5:0]             read_row,
  output logic [SECTOR_BITS-1:0] read_data,
  output logic [CHECK_BITS-1:0]  read_check,
  output logic [7:0]             read_status
);

  logic write_clock;
  logic read_clock;
  logic macro_write;
  logic macro_read;
  logic [5:0] write_row;
  logic [7:0] write_status;
  logic [63:0] check_word;
  logic [63:0] check_read;

  rri_clock_gate u_write_gate (
    .clock       (ctrl_clk),
    .enable      (write_enable),
    .scan_en     (scan_en),
    .gated_clock (write_clock)
  );

  rri_clock_gate u_read_gate (
    .clock       (ctrl_clk),
    .enable      (read_enable),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  // The gates pass the clock during scan shift, so the macro enables are held low there to keep
  // shifted states from writing the arrays or reading a row that is written at the same edge.
  assign macro_write = write_enable && !scan_en;
  assign macro_read = read_enable && !scan_en;

  // row and status word
  assign write_row = {write_slot, write_sector[0]};
  assign write_status = {^{write_sector, write_slot}, write_sector, write_slot};
  assign check_word = {24'b0, write_status, write_check};

  rri_sram u_sram0 (
    .read_clock    (read_clock),
    .write_clock   (write_clock),
    .read_enable   (macro_read),
    .read_address  (read_row),
    .read_data     (read_data[63:0]),
    .write_enable  (macro_write),
    .write_address (write_row),
    .write_data    (write_data[63:0])
  );

  rri_sram u_sram1 (
    .read_clock    (read_clock),
    .write_clock   (write_clock),
    .read_enable   (macro_read),
    .read_address  (read_row),
    .read_data     (read_data[127:64]),
    .write_enable  (macro_write),
    .write_address (write_row),
    .write_data    (write_data[127:64])
  );

  rri_sram u_sram2 (
    .read_clock    (read_clock),
    .write_clock   (write_clock),
    .read_enable   (macro_read),
    .read_address  (read_row),
    .read_data     (read_data[191:128]),
    .write_enable  (macro_write),
    .write_address (write_row),
    .write_data    (write_data[191:128])
  );

  rri_sram u_sram3 (
    .read_clock    (read_clock),
    .write_clock   (write_clock),
    .read_enable   (macro_read),
    .read_address  (read_row),
    .read_data     (read_data[255:192]),
    .write_enable  (macro_write),
    .write_address (write_row),
    .write_data    (write_data[255:192])
  );

  rri_sram u_sram4 (
    .read_clock    (read_clock),
    .write_clock   (write_clock),
    .read_enable   (macro_read),
    .read_address  (read_row),
    .read_data     (check_read),
    .write_enable  (macro_write),
    .write_address (write_row),
    .write_data    (check_word)
  );

  assign read_check = check_read[31:0];
  assign read_status = check_read[39:32];

endmodule
