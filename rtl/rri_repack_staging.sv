module rri_repack_staging
  import rri_pkg::*;
(
  input  logic                                                         clock,
  input  logic                                                         rst,
  input  logic                                                         scan_en,
  input  logic [BANKS-1:0]                                             write_valid,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]                              write_slot,
  input  logic [BANKS-1:0][1:0]                                        write_sector,
  input  logic [BANKS-1:0][SECTOR_BITS-1:0]                            write_data,
  input  logic [BANKS-1:0][1:0]                                        write_status,
  input  logic [REQUESTERS-1:0][BANKS-1:0][BEATS-1:0]                  read_select,
  output logic [REQUESTERS-1:0][BANKS-1:0][BEATS-1:0]                  present,
  output logic [REQUESTERS-1:0][BANKS-1:0][SLOT_BITS-1:0]              line_slot,
  output logic [REQUESTERS-1:0][BANKS-1:0][BEATS-1:0][SECTOR_BITS-1:0] entry_data,
  output logic [REQUESTERS-1:0][BANKS-1:0][BEATS-1:0][1:0]             entry_status
);

  logic [REQUESTERS-1:0][BANKS-1:0][BEATS-1:0] write_enable;

  // one gated register per beat entry
  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_requester
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
        logic beat_clock;
        logic [SECTOR_BITS-1:0] stored_data;
        logic [1:0] stored_status;

        assign write_enable[requester][bank][beat] = write_valid[bank]
                                                     && write_slot[bank][1:0] == 2'(requester)
                                                     && write_sector[bank] == 2'(beat);

        rri_clock_gate u_gate (
          .clock       (clock),
          .enable      (write_enable[requester][bank][beat]),
          .scan_en     (scan_en),
          .gated_clock (beat_clock)
        );

        always_ff @(posedge beat_clock) begin
          stored_data <= write_data[bank];
          stored_status <= write_status[bank];
        end

        assign entry_data[requester][bank][beat] = stored_data;
        assign entry_status[requester][bank][beat] = stored_status;

        // the whole slot is kept, requester bits too, so every tag bit at the port leaves a register
        if (beat == 0) begin : g_slot
          logic [SLOT_BITS-1:0] stored_slot;

          always_ff @(posedge beat_clock) begin
            stored_slot <= write_slot[bank];
          end

          assign line_slot[requester][bank] = stored_slot;
        end
      end
    end
  end

  // present bits
  always_ff @(posedge clock) begin
    if (rst) begin
      present <= '0;
    end else begin
      present <= (present & ~read_select) | write_enable;
    end
  end

  // beats are written only into free entries and read only while present
  assert property (@(posedge clock) disable iff (rst !== 1'b0) (write_enable & present) == '0);
  assert property (@(posedge clock) disable iff (rst !== 1'b0) (read_select & ~present) == '0);

endmodule
