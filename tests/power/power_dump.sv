module power_dump;
  timeunit 1ns;
  timeprecision 1ps;

  // the top's own nets over a window of the workload's steady state
  string file;
  int start_ns = 3000;
  int length_ns = 4000;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file)) begin
      $fatal(1, "power_dump: no +power_vcd= given");
    end
    void'($value$plusargs("power_start_ns=%d", start_ns));
    void'($value$plusargs("power_length_ns=%d", length_ns));
    $dumpfile(file);
    #(start_ns * 1ns);
    $dumpvars(1, rri_tb.dut);
    #(length_ns * 1ns);
    $dumpoff;
    $dumpflush;
  end
endmodule
