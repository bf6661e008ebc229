module rri_ahb_slave
  import rri_pkg::*;
(
  input  logic        fab_clk,
  input  logic        rst,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        request,
  output logic [9:0]  held_address,
  output logic        held_write,
  output logic [15:0] held_write_data,
  input  logic        acknowledge,
  input  logic        ready,
  input  logic [31:0] held_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic ctrl_acknowledge;
  logic ctrl_ready;
  logic transfer;
  logic word_access;

  // crossing synchronizers
  rri_sync u_acknowledge_sync (
    .clock    (fab_clk),
    .data_in  (acknowledge),
    .data_out (ctrl_acknowledge)
  );

  rri_sync u_ready_sync (
    .clock    (fab_clk),
    .data_in  (ready),
    .data_out (ctrl_ready)
  );

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  // transfer state
  always_ff @(posedge fab_clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (transfer && word_access && ctrl_ready) begin
            state <= DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else if (transfer) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
        // A ctrl reset seen with the acknowledge ends the transfer with ERROR,
        // and a new request waits until the previous acknowledge has fallen.
        DATA, WAIT: begin
          if (!ctrl_ready) begin
            state <= ERROR;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (request && ctrl_acknowledge) begin
            state <= IDLE;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end else if (!request && !ctrl_acknowledge) begin
            state <= WAIT;
            request <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // held request
  always_ff @(posedge fab_clk) begin
    if (state == IDLE && transfer) begin
      held_address <= ahb_haddr[11:2];
      held_write <= ahb_hwrite;
    end
  end

  // write data of the data phase
  always_ff @(posedge fab_clk) begin
    if (state == DATA) begin
      held_write_data <= ahb_hwdata[15:0];
    end
  end

  // read data from the ctrl side, stable while the acknowledge is high
  always_ff @(posedge fab_clk) begin
    if (request && ctrl_acknowledge) begin
      ahb_hrdata <= held_read_data;
    end
  end

endmodule
