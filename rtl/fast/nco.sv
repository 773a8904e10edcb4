// Carrier NCO giving the local oscillator of both samples of a cycle, 90 MHz grade.
module nco (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [31:0]        carrier_inc,
    input  logic signed [31:0] c_corr,
    input  logic               loop_reset,
    output logic [31:0]        theta,
    output logic signed [31:0] c_step,
    output logic signed [11:0] lo_c0,
    output logic signed [11:0] lo_s0,
    output logic signed [11:0] lo_c1,
    output logic signed [11:0] lo_s1
);

    logic signed [31:0] step_next;
    logic signed [31:0] half;  // c_step >>> 1 bit for bit, so it is not held twice
    logic [31:22]       half_phase;

    // PHASE AND STEP
    assign step_next = signed'(carrier_inc) + c_corr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta <= '0;
            c_step <= '0;
        end else begin
            if (loop_reset) begin
                theta <= '0;
            end else begin
                theta <= theta + carrier_inc + unsigned'(c_corr);
            end
            c_step <= step_next;
        end
    end

    // LOCAL OSCILLATOR
    assign half = c_step >>> 1;
    assign half_phase = 10'((theta + unsigned'(half)) >> 22);

    sincos u_sincos0 (
        .clk   (clk),
        .rst_n (rst_n),
        .phase (theta[31:22]),
        .sin_q (lo_s0),
        .cos_q (lo_c0)
    );

    sincos u_sincos1 (
        .clk   (clk),
        .rst_n (rst_n),
        .phase (half_phase),
        .sin_q (lo_s1),
        .cos_q (lo_c1)
    );

endmodule
