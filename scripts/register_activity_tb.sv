// Runs the locked testbench unchanged and dumps the engine's signals for the register activity count.
`timescale 1ns/1ps

module register_activity_tb;

  cpa_engine_tb bench ();

  string dump_file = "register_activity.vcd";

  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
