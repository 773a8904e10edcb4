// Simulation model of the sky130 1rw1r 32 x 512 SRAM macro with the kit's port timing.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    inout  wire         vccd1,
    inout  wire         vssd1,
`endif
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    localparam int READ_DELAY = 3;
    localparam int HOLD_DELAY = 1;

    logic [31:0] memory [512];

    logic        csb0_q;
    logic        web0_q;
    logic [3:0]  wmask0_q;
    logic [8:0]  addr0_q;
    logic [31:0] din0_q;
    logic        csb1_q;
    logic [8:0]  addr1_q;
    logic        collision;

    // PORT 0
    always @(posedge clk0) begin
        csb0_q   <= csb0;
        web0_q   <= web0;
        wmask0_q <= wmask0;
        addr0_q  <= addr0;
        din0_q   <= din0;
        dout0    <= #(HOLD_DELAY) 'x;
    end

    // The write lands through a nonblocking update, so a port 1 read at the same falling edge sees the old word.
    always @(negedge clk0) begin
        if (!csb0_q && !web0_q) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (wmask0_q[lane]) begin
                    memory[addr0_q][lane*8 +: 8] <= din0_q[lane*8 +: 8];
                end
            end
        end
        if (!csb0_q && web0_q) begin
            dout0 <= #(READ_DELAY) memory[addr0_q];
        end
    end

    // PORT 1
    always @(posedge clk1) begin
        csb1_q  <= csb1;
        addr1_q <= addr1;
        dout1   <= #(HOLD_DELAY) 'x;
    end

    // A read of the word being written in the same cycle returns unknown data, so a missing bypass shows up as X.
    assign collision = !csb0_q && !web0_q && !csb1_q && (addr0_q == addr1_q);

    always @(negedge clk1) begin
        if (!csb1_q) begin
            dout1 <= #(READ_DELAY) (collision ? 'x : memory[addr1_q]);
        end
    end

endmodule
