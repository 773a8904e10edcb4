// One 512 x 32 SRAM macro whose port clocks run only in the cycles that select the port, 90 MHz grade.
module sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        read_en,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        write_en,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data
);

    logic write_clk;
    logic read_clk;
    logic write_en_q;
    logic read_en_q;

    // The macro registers each port's select on that port's clock and keeps the selected row open while
    // the clock rests low. Port 0 would then stay selected after a write, and port 1 would hold the word
    // line of the row last read on, against which a port 0 write into that row is not guaranteed. Each
    // gate stays open for one more cycle to clock in the deselect, and the read gate runs throughout the
    // core reset, so that no port 1 select survives power-up or a reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en_q <= 1'b0;
            read_en_q  <= 1'b0;
        end else begin
            write_en_q <= write_en;
            read_en_q  <= read_en;
        end
    end

    // PORT CLOCK GATES
    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_en || write_en_q),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_en || read_en_q || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // MACRO
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (write_clk),
        .csb0   (!write_en),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_addr),
        .din0   (write_data),
        .dout0  (),
        .clk1   (read_clk),
        .csb1   (!read_en),
        .addr1  (read_addr),
        .dout1  (read_data)
    );

endmodule
