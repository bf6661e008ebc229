diff -ru a/rtl/rri_regs.sv b/rtl/rri_regs.sv
--- a/rtl/rri_regs.sv
+++ b/rtl/rri_regs.sv
@@ -127,22 +127,20 @@
     end
   end
 
-  // status, write one to clear, a set in the same cycle wins
+  // status, write one to clear, a set in the same cycle wins. bit 2 takes the bank events one edge
+  // before they are summed, which leaves it one edge ahead of the uncorrectable counter.
   always_ff @(posedge ctrl_clk) begin
     if (rst) begin
       status_protocol <= 1'b0;
       status_credit_overflow <= 1'b0;
+      status_uncorrectable <= 1'b0;
     end else begin
       status_protocol <= protocol_seen | (status_protocol & ~(write_status & access_write_data[0]));
       status_credit_overflow <= overflow_seen | (status_credit_overflow & ~(write_status & access_write_data[1]));
+      status_uncorrectable <= (|uncorrectable_event) | (status_uncorrectable & ~(write_status & access_write_data[2]));
     end
   end
 
-  // Bit 2 is the uncorrectable flag of stepping A1 and reads 0 in A0. Its write
-  // data bit, write strobe and read multiplexer bit are already in use by the
-  // counters and the other status bits, so the change needs no new crossing.
-  assign status_uncorrectable = 1'b0;
-
   // register read
   always_comb begin
     case (access_address)
diff -ru a/rtl/rri_repack_port.sv b/rtl/rri_repack_port.sv
--- a/rtl/rri_repack_port.sv
+++ b/rtl/rri_repack_port.sv
@@ -98,8 +98,10 @@
   assign pool = upper_candidate != '0 ? upper_candidate : candidate;
   assign pick = pool & (~pool + 1'b1);
 
-  // start and beat rules. start_allowed and beat_allowed are kept as nets because the A1 stepping
-  // patches start_allowed in metal.
+  // start and beat rules. a line starts only with credits for all of its beats, read from count bits
+  // 4 to 2, so the start path gains an or of three register bits and a started line never waits for
+  // a credit. start_allowed and beat_allowed are kept as nets because the A1 stepping patches
+  // start_allowed in metal.
   always_comb begin
     beat_present = 1'b0;
     for (int bank = 0; bank < BANKS; bank++) begin
@@ -109,7 +111,7 @@
     end
   end
 
-  assign start_allowed = !line_active && credit_nonzero;
+  assign start_allowed = !line_active && credit_count >= CREDIT_BITS'(BEATS);
   assign beat_allowed = credit_nonzero && beat_present;
   assign start = start_allowed && candidate != '0;
   assign grant = start || beat_allowed;
@@ -221,6 +223,9 @@
   assert property (@(posedge clock) disable iff (rst !== 1'b0) credit_full |=> credit_count != '0);
   assert property (@(posedge clock) disable iff (rst !== 1'b0) !credit_nonzero |=> !credit_full);
 
+  // a started line never waits for a credit
+  assert property (@(posedge clock) disable iff (rst !== 1'b0) line_active |-> credit_nonzero);
+
   // one line at a time
   assert property (@(posedge clock) disable iff (rst !== 1'b0) $onehot0(read_select));
   assert property (@(posedge clock) disable iff (rst !== 1'b0) $onehot0(next_entry));
