// Cycle model of the 1rw1r 32 x 512 SRAM macro for the proofs between revisions.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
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

    logic [31:0] memory [512];
    logic        collision;

    // The macro acts only at an edge of its own port clock. A port 1 edge without a read, and a
    // read of the word written in the same cycle, leave the output unknown, as the kit's model does.
    assign collision = !csb0 && !web0 && (addr0 == addr1);

    // PORT 0
    always_ff @(posedge clk0) begin
        if (!csb0 && !web0) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (wmask0[lane]) begin
                    memory[addr0][lane*8 +: 8] <= din0[lane*8 +: 8];
                end
            end
        end
    end

    assign dout0 = 'x;

    // PORT 1
    always_ff @(posedge clk1) begin
        if (csb1 || collision) begin
            dout1 <= 'x;
        end else begin
            dout1 <= memory[addr1];
        end
    end

endmodule
