// Half-band filter that decimates the two mixer samples of a cycle to one complex point, 90 MHz grade.
module halfband (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] m_i0,
    input  logic signed [15:0] m_q0,
    input  logic signed [15:0] m_i1,
    input  logic signed [15:0] m_q1,
    output logic signed [15:0] y_i,
    output logic signed [15:0] y_q
);

    // Index 0 of every array is the I lane and index 1 the Q lane.
    logic signed [15:0] z1 [2];
    logic signed [15:0] z0 [2];

    logic signed [15:0] z1_d1 [2];
    logic signed [15:0] z1_d2 [2];
    logic signed [15:0] z1_d3 [2];
    logic signed [15:0] z1_d4 [2];
    logic signed [15:0] z1_d5 [2];
    logic signed [15:0] z0_d1 [2];
    logic signed [15:0] z0_d2 [2];
    logic signed [16:0] hb_p0 [2];
    logic signed [16:0] hb_p2 [2];
    logic signed [16:0] hb_p4 [2];
    logic signed [15:0] hb_c [2];
    logic signed [27:12] hb_sum [2];  // only the bits that reach y
    logic signed [15:0] y [2];

    logic signed [27:0] tap_sum [2];

    // LANES
    assign z1[0] = m_i1;
    assign z1[1] = m_q1;
    assign z0[0] = m_i0;
    assign z0[1] = m_q0;

    // TAP SUM
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        assign tap_sum[lane] = 28'sd25 * 28'(hb_p0[lane])
                             - 28'sd203 * 28'(hb_p2[lane])
                             + 28'sd1202 * 28'(hb_p4[lane])
                             + 28'sd2048 * 28'(hb_c[lane]);
    end

    // FILTER REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < 2; lane++) begin
                z1_d1[lane] <= '0;
                z1_d2[lane] <= '0;
                z1_d3[lane] <= '0;
                z1_d4[lane] <= '0;
                z1_d5[lane] <= '0;
                z0_d1[lane] <= '0;
                z0_d2[lane] <= '0;
                hb_p0[lane] <= '0;
                hb_p2[lane] <= '0;
                hb_p4[lane] <= '0;
                hb_c[lane] <= '0;
                hb_sum[lane] <= '0;
                y[lane] <= '0;
            end
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                z1_d1[lane] <= z1[lane];
                z1_d2[lane] <= z1_d1[lane];
                z1_d3[lane] <= z1_d2[lane];
                z1_d4[lane] <= z1_d3[lane];
                z1_d5[lane] <= z1_d4[lane];
                z0_d1[lane] <= z0[lane];
                z0_d2[lane] <= z0_d1[lane];
                hb_p0[lane] <= 17'(z1[lane]) + 17'(z1_d5[lane]);
                hb_p2[lane] <= 17'(z1_d1[lane]) + 17'(z1_d4[lane]);
                hb_p4[lane] <= 17'(z1_d2[lane]) + 17'(z1_d3[lane]);
                hb_c[lane] <= z0_d2[lane];
                hb_sum[lane] <= 16'(tap_sum[lane] >>> 12);
                y[lane] <= hb_sum[lane];
            end
        end
    end

    assign y_i = y[0];
    assign y_q = y[1];

endmodule
