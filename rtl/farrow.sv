// Farrow resampler that interpolates the half-band output at the grid fraction mu.
module farrow #(
    parameter int ORDER = 3
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] y_i,
    input  logic signed [15:0] y_q,
    input  logic [15:0]        mu,
    input  logic               pt_valid,
    input  logic [9:0]         pt_index,
    input  logic               pt_wrap,
    input  logic               pt_take,
    output logic               a0_valid,
    output logic [9:0]         a0_index,
    output logic               a0_wrap,
    output logic               a0_take,
    output logic signed [15:0] a0_i,
    output logic signed [15:0] a0_q
);

    localparam int DEPTH = 2 * ORDER;

    // Index 0 of every lane array is I and index 1 is Q.
    logic signed [15:0] x2 [2];
    logic signed [15:0] x1 [2];
    logic signed [15:0] x0 [2];
    logic signed [15:0] xm [2];

    // Tags of stages 1 to DEPTH - 1, the last of which feeds A0.
    logic               valid_d [1:DEPTH-1];
    logic [9:0]         index_d [1:DEPTH-1];
    logic               wrap_d [1:DEPTH-1];
    logic               take_d [1:DEPTH-1];

    // Bits 16 to 1 of the last Horner stage plus k0, which A0 keeps.
    logic signed [15:0] out_sum [2];

    logic signed [16:0] mu_signed;

    assign x2[0] = y_i;
    assign x2[1] = y_q;
    assign mu_signed = signed'({1'b0, mu});

    // DELAY LINE AND TAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < 2; lane++) begin
                x1[lane] <= '0;
                x0[lane] <= '0;
                xm[lane] <= '0;
            end
            for (int stage = 1; stage < DEPTH; stage++) begin
                valid_d[stage] <= 1'b0;
                index_d[stage] <= '0;
                wrap_d[stage] <= 1'b0;
                take_d[stage] <= 1'b0;
            end
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                x1[lane] <= x2[lane];
                x0[lane] <= x1[lane];
                xm[lane] <= x0[lane];
            end
            valid_d[1] <= pt_valid;
            index_d[1] <= pt_index;
            wrap_d[1] <= pt_wrap;
            take_d[1] <= pt_take;
            for (int stage = 2; stage < DEPTH; stage++) begin
                valid_d[stage] <= valid_d[stage-1];
                index_d[stage] <= index_d[stage-1];
                wrap_d[stage] <= wrap_d[stage-1];
                take_d[stage] <= take_d[stage-1];
            end
        end
    end

    // Every coefficient and Horner register is as wide as the largest value
    // that s16 inputs give over the extreme inputs and every mu, so that no
    // register repeats a sign bit. The last step keeps only bits 16 to 1,
    // which reach A0. k0 = 2 x0 is loaded at the edge at which xm takes x0,
    // so xm serves as k0 and the stages carry bits 16 to 1 of it.
    if (ORDER == 3) begin : g_cubic

        logic signed [18:0] k3 [2];
        logic signed [19:0] k2 [2];
        logic signed [16:0] k1 [2];
        logic signed [18:0] f1 [2];
        logic signed [19:0] f2 [2];
        logic signed [18:0] f3 [2];
        logic signed [18:0] f4 [2];
        logic signed [16:1] f5 [2];
        logic [15:0]        mu_d1;
        logic [15:0]        mu_d2;
        logic [15:0]        mu_d3;
        logic [15:0]        mu_d4;
        logic signed [19:0] k2_d1 [2];
        logic signed [16:0] k1_d1 [2];
        logic signed [16:0] k1_d2 [2];
        logic signed [16:0] k1_d3 [2];
        logic signed [16:1] k0_d1 [2];
        logic signed [16:1] k0_d2 [2];
        logic signed [16:1] k0_d3 [2];
        logic signed [16:1] k0_d4 [2];
        logic signed [16:1] k0_d5 [2];

        logic signed [35:0] product1 [2];
        logic signed [36:0] product3 [2];
        logic signed [35:0] product5 [2];

        // HORNER PRODUCTS
        for (genvar lane = 0; lane < 2; lane++) begin : g_lane
            assign product1[lane] = 36'(k3[lane]) * 36'(mu_signed);
            assign product3[lane] = 37'(f2[lane]) * 37'(signed'({1'b0, mu_d2}));
            assign product5[lane] = 36'(f4[lane]) * 36'(signed'({1'b0, mu_d4}));
            assign out_sum[lane] = f5[lane] + k0_d5[lane];
        end

        // COEFFICIENTS AND HORNER STEPS
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int lane = 0; lane < 2; lane++) begin
                    k3[lane] <= '0;
                    k2[lane] <= '0;
                    k1[lane] <= '0;
                    f1[lane] <= '0;
                    f2[lane] <= '0;
                    f3[lane] <= '0;
                    f4[lane] <= '0;
                    f5[lane] <= '0;
                    k2_d1[lane] <= '0;
                    k1_d1[lane] <= '0;
                    k1_d2[lane] <= '0;
                    k1_d3[lane] <= '0;
                    k0_d1[lane] <= '0;
                    k0_d2[lane] <= '0;
                    k0_d3[lane] <= '0;
                    k0_d4[lane] <= '0;
                    k0_d5[lane] <= '0;
                end
                mu_d1 <= '0;
                mu_d2 <= '0;
                mu_d3 <= '0;
                mu_d4 <= '0;
            end else begin
                for (int lane = 0; lane < 2; lane++) begin
                    k3[lane] <= -19'(xm[lane])
                                + 19'sd3 * 19'(x0[lane])
                                - 19'sd3 * 19'(x1[lane])
                                + 19'(x2[lane]);
                    k2[lane] <= 20'sd2 * 20'(xm[lane])
                                - 20'sd5 * 20'(x0[lane])
                                + 20'sd4 * 20'(x1[lane])
                                - 20'(x2[lane]);
                    k1[lane] <= 17'(x1[lane]) - 17'(xm[lane]);
                    f1[lane] <= 19'(product1[lane] >>> 16);
                    k2_d1[lane] <= k2[lane];
                    k1_d1[lane] <= k1[lane];
                    k0_d1[lane] <= xm[lane];
                    f2[lane] <= 20'(f1[lane]) + k2_d1[lane];
                    k1_d2[lane] <= k1_d1[lane];
                    k0_d2[lane] <= k0_d1[lane];
                    f3[lane] <= 19'(product3[lane] >>> 16);
                    k1_d3[lane] <= k1_d2[lane];
                    k0_d3[lane] <= k0_d2[lane];
                    f4[lane] <= f3[lane] + 19'(k1_d3[lane]);
                    k0_d4[lane] <= k0_d3[lane];
                    f5[lane] <= 16'(product5[lane] >>> 17);
                    k0_d5[lane] <= k0_d4[lane];
                end
                mu_d1 <= mu;
                mu_d2 <= mu_d1;
                mu_d3 <= mu_d2;
                mu_d4 <= mu_d3;
            end
        end

    end else begin : g_parabolic

        logic signed [17:0] k2 [2];
        logic signed [18:0] k1 [2];
        logic signed [17:0] f1 [2];
        logic signed [18:0] f2 [2];
        logic signed [16:1] f3 [2];
        logic [15:0]        mu_d1;
        logic [15:0]        mu_d2;
        logic signed [18:0] k1_d1 [2];
        logic signed [16:1] k0_d1 [2];
        logic signed [16:1] k0_d2 [2];
        logic signed [16:1] k0_d3 [2];

        logic signed [34:0] product1 [2];
        logic signed [35:0] product3 [2];

        // HORNER PRODUCTS
        for (genvar lane = 0; lane < 2; lane++) begin : g_lane
            assign product1[lane] = 35'(k2[lane]) * 35'(mu_signed);
            assign product3[lane] = 36'(f2[lane]) * 36'(signed'({1'b0, mu_d2}));
            assign out_sum[lane] = f3[lane] + k0_d3[lane];
        end

        // COEFFICIENTS AND HORNER STEPS
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int lane = 0; lane < 2; lane++) begin
                    k2[lane] <= '0;
                    k1[lane] <= '0;
                    f1[lane] <= '0;
                    f2[lane] <= '0;
                    f3[lane] <= '0;
                    k1_d1[lane] <= '0;
                    k0_d1[lane] <= '0;
                    k0_d2[lane] <= '0;
                    k0_d3[lane] <= '0;
                end
                mu_d1 <= '0;
                mu_d2 <= '0;
            end else begin
                for (int lane = 0; lane < 2; lane++) begin
                    k2[lane] <= 18'(xm[lane])
                                - 18'(x0[lane])
                                - 18'(x1[lane])
                                + 18'(x2[lane]);
                    k1[lane] <= -19'(xm[lane])
                                - 19'(x0[lane])
                                + 19'sd3 * 19'(x1[lane])
                                - 19'(x2[lane]);
                    f1[lane] <= 18'(product1[lane] >>> 16);
                    k1_d1[lane] <= k1[lane];
                    k0_d1[lane] <= xm[lane];
                    f2[lane] <= 19'(f1[lane]) + k1_d1[lane];
                    k0_d2[lane] <= k0_d1[lane];
                    f3[lane] <= 16'(product3[lane] >>> 17);
                    k0_d3[lane] <= k0_d2[lane];
                end
                mu_d1 <= mu;
                mu_d2 <= mu_d1;
            end
        end

    end

    // A0 REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a0_valid <= 1'b0;
            a0_index <= '0;
            a0_wrap <= 1'b0;
            a0_take <= 1'b0;
            a0_i <= '0;
            a0_q <= '0;
        end else begin
            a0_valid <= valid_d[DEPTH-1];
            a0_index <= index_d[DEPTH-1];
            a0_wrap <= wrap_d[DEPTH-1];
            a0_take <= take_d[DEPTH-1];
            a0_i <= out_sum[0];
            a0_q <= out_sum[1];
        end
    end

endmodule
