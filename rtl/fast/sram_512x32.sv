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

    // The macro registers its select on the clock, so after a write port 0 would stay selected while
    // its clock is stopped, and a later read of the same word would count as a collision. The write
    // gate stays open for one more cycle to clock in the deselect.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en_q <= 1'b0;
        end else begin
            write_en_q <= write_en;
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
        .enable      (read_en),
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
