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
    logic        held_row;
    realtime     clk0_rise;
    realtime     clk1_rise;

    // PORT 0
    always @(posedge clk0) begin
        clk0_rise <= $realtime;
        csb0_q   <= csb0;
        web0_q   <= web0;
        wmask0_q <= wmask0;
        addr0_q  <= addr0;
        din0_q   <= din0;
        dout0    <= #(HOLD_DELAY) 'x;
    end

    // The macro registers the port 1 select on the clock and keeps the selected row's port 1 word line on, with its
    // bit lines unprecharged, for as long as that clock rests low. A write into that row through port 0 then fights
    // the port 1 bit lines and is not guaranteed, so it lands as unknown data. The port 1 clock counts as stopped when
    // its last rise lies more than the hold delay before this write's, so that skew between the two clock pins does
    // not count. An unknown select counts as selected, as after power-up.
    assign held_row = (csb1_q !== 1'b1) && ((clk0_rise - clk1_rise) > HOLD_DELAY) && (addr1_q[8:2] == addr0_q[8:2]);

    // The write lands through a nonblocking update, so a port 1 read at the same falling edge sees the old word.
    always @(negedge clk0) begin
        if (!csb0_q && !web0_q) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (wmask0_q[lane]) begin
                    memory[addr0_q][lane*8 +: 8] <= held_row ? 8'bx : din0_q[lane*8 +: 8];
                end
            end
        end
        if (!csb0_q && web0_q) begin
            dout0 <= #(READ_DELAY) memory[addr0_q];
        end
    end

    // PORT 1
    always @(posedge clk1) begin
        clk1_rise <= $realtime;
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
