// One 512 x 32 SRAM macro with its write-only port 0 and read-only port 1.
module sram_512x32 (
    input  logic        clk,
    input  logic        read_en,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        write_en,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data
);

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (!write_en),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_addr),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (!read_en),
        .addr1  (read_addr),
        .dout1  (read_data)
    );

endmodule
