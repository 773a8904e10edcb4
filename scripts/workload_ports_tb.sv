// Runs the locked testbench unchanged and dumps the engine's ports for the router's power pricing.
`timescale 1ns/1ps

module workload_ports_tb;

    cpa_engine_tb bench ();

    string dump_file = "workload_ports.vcd";

    initial begin
        void'($value$plusargs("dump=%s", dump_file));
        $dumpfile(dump_file);
        $dumpvars(1, bench.dut);
    end

endmodule
