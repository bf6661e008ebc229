package rri_pkg;

  // sizing
  localparam int SLOTS = 32;
  localparam int SLOT_BITS = 5;
  localparam int BANKS = 4;
  localparam int REQUESTERS = 4;
  localparam int SECTOR_BITS = 256;
  localparam int WORDS = 4;
  localparam int CHECK_BITS = 8 * WORDS;
  localparam int CREDIT_BITS = 5;
  localparam int BEATS = 4;
  localparam int TAG_BITS = 7;

  // beat status
  localparam logic [1:0] STATUS_CORRECTED = 2'b01;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'b10;

  // scan chains per level
  localparam int BANK_CHAINS = 2;
  localparam int REPACK_CHAINS = 8;
  localparam int TOP_CHAINS = 2;
  localparam int SCAN_CHAINS = TOP_CHAINS + BANKS * BANK_CHAINS + REPACK_CHAINS;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h5252_4930;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SLOTS = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CORR_COUNT = 12'h00c;
  localparam logic [11:0] REG_UNCORR_COUNT = 12'h010;
  localparam logic [11:0] REG_PROTO_COUNT = 12'h014;
  localparam logic [11:0] REG_CREDIT0 = 12'h018;
  localparam logic [11:0] REG_CREDIT1 = 12'h01c;
  localparam logic [11:0] REG_CREDIT2 = 12'h020;
  localparam logic [11:0] REG_CREDIT3 = 12'h024;

  // sec-ded (72,64), hsiao code: the 56 columns of weight three in
  // ascending order, then the first eight of weight five
  function automatic int ones_in_byte(input int value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count += (value >> bit_index) & 1;
    end
    return count;
  endfunction

  function automatic logic [63:0][7:0] secded_column_table();
    int found;
    logic [63:0][7:0] table_out;
    found = 0;
    table_out = '0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if (ones_in_byte(value) == weight && found < 64) begin
          table_out[found] = value[7:0];
          found++;
        end
      end
    end
    return table_out;
  endfunction

  // the table is built once at elaboration, so simulation does not redo the search per word
  localparam logic [63:0][7:0] SECDED_COLUMNS = secded_column_table();

  function automatic logic [7:0] secded_column(input int data_bit);
    return SECDED_COLUMNS[data_bit];
  endfunction

  function automatic logic [7:0] secded_encode(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int data_bit = 0; data_bit < 64; data_bit++) begin
      if (data[data_bit]) begin
        check = check ^ SECDED_COLUMNS[data_bit];
      end
    end
    return check;
  endfunction

endpackage
