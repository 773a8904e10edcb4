// Carrier phase detector and PI filter that lock the NCO to tone A, 90 MHz grade.
module carrier_loop (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic signed [11:0] tone_a,
    input  logic signed [11:0] lo_c0,
    input  logic signed [11:0] lo_s0,
    input  logic [15:0]        carrier_kp,
    input  logic [15:0]        carrier_ki,
    input  logic signed [15:0] lock_level,
    input  logic               loop_reset,
    output logic signed [31:0] c_corr,
    output logic               carrier_locked
);

    logic signed [11:0] a_q;
    logic signed [23:7] ta_c;  // low bits never reach c_level
    logic signed [22:0] ta_s;  // bit 23 never reaches c_err
    logic signed [15:0] c_err;
    logic signed [15:0] c_level;
    logic signed [31:0] c_prop;
    logic signed [31:0] c_inc;
    logic signed [31:0] c_int;

    logic signed [23:0] product_c;
    logic signed [22:0] product_s;
    logic signed [22:0] negated_s;
    logic signed [20:0] level_sum;
    logic signed [31:0] product_kp;
    logic signed [31:0] product_ki;
    logic               integral_live;
    logic signed [15:0] c_err_integral;

    // PHASE DETECTOR
    assign product_c = 24'(a_q) * 24'(lo_c0);
    assign product_s = 23'(a_q) * 23'(lo_s0);
    assign negated_s = -ta_s;

    // LOCK LEVEL
    // c_level + ((x - c_level) >>> 5) equals (x + 31 c_level) >>> 5, which
    // is summed here as one three-input adder to keep the stage to one adder.
    assign level_sum = 21'(ta_c) + (21'(c_level) <<< 5) - 21'(c_level);
    assign carrier_locked = c_level > lock_level;

    // PI FILTER
    assign product_kp = 32'(c_err) * signed'(32'(carrier_kp));
    assign product_ki = 32'(c_err_integral) * signed'(32'(carrier_ki));

    // INTEGRAL CLOCK GATE
    // With C_KI zero the integral product sees no error, c_inc stays at zero and c_int keeps its value. The
    // gate also opens during reset, because a two-state simulation that starts with the reset low sees no
    // falling edge and would otherwise never load the reset values.
    logic integral_enable;
    logic integral_clk;

    assign integral_live = carrier_ki != '0;
    assign c_err_integral = integral_live ? c_err : '0;
    assign integral_enable = integral_live || (c_inc != '0) || loop_reset || !rst_n;

    clock_gate u_integral_gate (
        .clk         (clk),
        .enable      (integral_enable),
        .test_enable (scan_en),
        .gated_clk   (integral_clk)
    );

    always_ff @(posedge integral_clk or negedge rst_n) begin
        if (!rst_n) begin
            c_inc <= '0;
            c_int <= '0;
        end else begin
            c_inc <= product_ki;
            if (loop_reset) begin
                c_int <= '0;
            end else begin
                c_int <= c_int + c_inc;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_q <= '0;
            ta_c <= '0;
            ta_s <= '0;
            c_err <= '0;
            c_level <= '0;
            c_prop <= '0;
            c_corr <= '0;
        end else begin
            a_q <= tone_a;
            ta_c <= 17'(product_c >>> 7);
            ta_s <= product_s;
            c_err <= 16'(negated_s >>> 7);
            c_level <= 16'(level_sum >>> 5);
            c_prop <= product_kp;
            if (loop_reset) begin
                c_corr <= '0;
            end else begin
                c_corr <= c_int + c_inc + c_prop;
            end
        end
    end

endmodule
