module rri_reg_crossing
  import rri_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        rst,
  input  logic        fab_rst,
  input  logic        request,
  input  logic [9:0]  held_address,
  input  logic        held_write,
  input  logic [15:0] held_write_data,
  output logic        acknowledge,
  output logic        ready,
  output logic [31:0] held_read_data,
  output logic        access_strobe,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [15:0] access_write_data,
  input  logic [31:0] read_data
);

  logic request_seen;
  logic armed;
  logic take;

  rri_sync u_request_sync (
    .clock    (ctrl_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // A request is taken only after it has been seen low since the last reset of
  // either domain, so a request left over from before a reset is never served.
  assign take = armed & request_seen & ~access_strobe & ~acknowledge;

  // ready is the fab side's copy of the ctrl reset
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (!request_seen) begin
      ready <= 1'b1;
    end
  end

  // handshake
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      armed <= 1'b0;
      access_strobe <= 1'b0;
      acknowledge <= 1'b0;
    end else if (fab_rst) begin
      armed <= 1'b0;
      access_strobe <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      access_strobe <= take;
      if (access_strobe) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // access registers, loaded from the held fab registers
  always_ff @(posedge ctrl_clk) begin
    if (take) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // read data, held for the fab side until the next access
  always_ff @(posedge ctrl_clk) begin
    if (access_strobe) begin
      held_read_data <= read_data;
    end
  end

endmodule
