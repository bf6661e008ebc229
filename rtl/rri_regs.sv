module rri_regs
  import rri_pkg::*;
(
  input  logic                   ctrl_clk,
  input  logic                   rst,
  input  logic [BANKS-1:0]       bank_corrected,
  input  logic [BANKS-1:0]       bank_uncorrectable,
  input  logic [2*BANKS-1:0]     bank_duplicate,
  input  logic [1:0]             protocol_drop,
  input  logic                   credit_overflow,
  input  logic [CREDIT_BITS-1:0] credit_count [REQUESTERS],
  input  logic                   access_strobe,
  input  logic                   access_write,
  input  logic [9:0]             access_address,
  input  logic [15:0]            access_write_data,
  output logic [31:0]            read_data
);

  logic [BANKS-1:0] corrected_event;
  logic [BANKS-1:0] uncorrectable_event;
  logic [2*BANKS-1:0] duplicate_event;
  logic [1:0] drop_event;
  logic overflow_event;
  logic [CREDIT_BITS-1:0] credit_sample [REQUESTERS];

  logic [2:0] corrected_sum;
  logic [2:0] uncorrectable_sum;
  logic [3:0] protocol_sum;
  logic protocol_seen;
  logic overflow_seen;

  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] protocol_count;
  logic status_protocol;
  logic status_credit_overflow;
  logic status_uncorrectable;

  logic write_access;
  logic write_status;
  logic write_corrected;
  logic write_uncorrectable;
  logic write_protocol;

  function automatic logic [3:0] count_ones(input logic [9:0] events);
    logic [3:0] count;
    count = '0;
    for (int index = 0; index < 10; index++) begin
      count = count + 4'(events[index]);
    end
    return count;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] amount);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(amount);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // event input registers
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      corrected_event <= '0;
      uncorrectable_event <= '0;
      duplicate_event <= '0;
      drop_event <= '0;
      overflow_event <= 1'b0;
    end else begin
      corrected_event <= bank_corrected;
      uncorrectable_event <= bank_uncorrectable;
      duplicate_event <= bank_duplicate;
      drop_event <= protocol_drop;
      overflow_event <= credit_overflow;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    credit_sample <= credit_count;
  end

  // event sums
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      corrected_sum <= '0;
      uncorrectable_sum <= '0;
      protocol_sum <= '0;
      protocol_seen <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      corrected_sum <= 3'(count_ones(10'(corrected_event)));
      uncorrectable_sum <= 3'(count_ones(10'(uncorrectable_event)));
      protocol_sum <= count_ones({duplicate_event, drop_event});
      protocol_seen <= (|duplicate_event) | (|drop_event);
      overflow_seen <= overflow_event;
    end
  end

  // write decode
  assign write_access = access_strobe & access_write;
  assign write_status = write_access & (access_address == REG_STATUS[11:2]);
  assign write_corrected = write_access & (access_address == REG_CORR_COUNT[11:2]);
  assign write_uncorrectable = write_access & (access_address == REG_UNCORR_COUNT[11:2]);
  assign write_protocol = write_access & (access_address == REG_PROTO_COUNT[11:2]);

  // counters, a write wins over the events of its cycle
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      protocol_count <= '0;
    end else begin
      if (write_corrected) begin
        corrected_count <= access_write_data;
      end else begin
        corrected_count <= saturating_add(corrected_count, {1'b0, corrected_sum});
      end
      if (write_uncorrectable) begin
        uncorrectable_count <= access_write_data;
      end else begin
        uncorrectable_count <= saturating_add(uncorrectable_count, {1'b0, uncorrectable_sum});
      end
      if (write_protocol) begin
        protocol_count <= access_write_data;
      end else begin
        protocol_count <= saturating_add(protocol_count, protocol_sum);
      end
    end
  end

  // status, write one to clear, a set in the same cycle wins
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      status_protocol <= 1'b0;
      status_credit_overflow <= 1'b0;
    end else begin
      status_protocol <= protocol_seen | (status_protocol & ~(write_status & access_write_data[0]));
      status_credit_overflow <= overflow_seen | (status_credit_overflow & ~(write_status & access_write_data[1]));
    end
  end

  // Bit 2 is the uncorrectable flag of stepping A1 and reads 0 in A0. Its write
  // data bit, write strobe and read multiplexer bit are already in use by the
  // counters and the other status bits, so the change needs no new crossing.
  assign status_uncorrectable = 1'b0;

  // register read
  always_comb begin
    case (access_address)
      REG_ID[11:2]: read_data = ID_VALUE;
      REG_SLOTS[11:2]: read_data = 32'(SLOTS);
      REG_STATUS[11:2]: read_data = {29'd0, status_uncorrectable, status_credit_overflow, status_protocol};
      REG_CORR_COUNT[11:2]: read_data = {16'd0, corrected_count};
      REG_UNCORR_COUNT[11:2]: read_data = {16'd0, uncorrectable_count};
      REG_PROTO_COUNT[11:2]: read_data = {16'd0, protocol_count};
      REG_CREDIT0[11:2]: read_data = 32'(credit_sample[0]);
      REG_CREDIT1[11:2]: read_data = 32'(credit_sample[1]);
      REG_CREDIT2[11:2]: read_data = 32'(credit_sample[2]);
      REG_CREDIT3[11:2]: read_data = 32'(credit_sample[3]);
      default: read_data = '0;
    endcase
  end

endmodule
