module rri_reset
  import rri_pkg::*;
(
  input  logic             ctrl_clk,
  input  logic             ctrl_rst_n,
  input  logic             fab_rst_n,
  output logic [BANKS-1:0] rst_bank,
  output logic             rst_repack,
  output logic [1:0]       rst_channel,
  output logic             rst_release,
  output logic             rst_registers,
  output logic             fab_rst,
  output logic             fab_rst_ctrl
);

  logic ctrl_released;
  logic rst_top;
  logic fab_released;

  // ctrl reset synchronizer
  rri_sync u_ctrl_sync (
    .clock    (ctrl_clk),
    .data_in  (ctrl_rst_n),
    .data_out (ctrl_released)
  );

  // distribution, one register per level
  always_ff @(posedge ctrl_clk) begin
    rst_bank <= {BANKS{~ctrl_released}};
    rst_repack <= ~ctrl_released;
    rst_top <= ~ctrl_released;
  end

  // Every partition registers its rst once more, so the top's own units take
  // a second register here to leave reset at the same edge. Each region of the
  // south strip gets its own copy.
  always_ff @(posedge ctrl_clk) begin
    rst_channel <= {2{rst_top}};
    rst_release <= rst_top;
    rst_registers <= rst_top;
  end

  // fab reset, used directly in its own domain
  assign fab_rst = ~fab_rst_n;

  // ctrl copy of the fab reset
  rri_sync u_fab_sync (
    .clock    (ctrl_clk),
    .data_in  (fab_rst_n),
    .data_out (fab_released)
  );

  assign fab_rst_ctrl = ~fab_released;

endmodule
