// Carrier phase detector and PI filter that lock the NCO to tone A.
module carrier_loop (
    input  logic               clk,
    input  logic               rst_n,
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
    assign product_ki = 32'(c_err) * signed'(32'(carrier_ki));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_q <= '0;
            ta_c <= '0;
            ta_s <= '0;
            c_err <= '0;
            c_level <= '0;
            c_prop <= '0;
            c_inc <= '0;
            c_int <= '0;
            c_corr <= '0;
        end else begin
            a_q <= tone_a;
            ta_c <= 17'(product_c >>> 7);
            ta_s <= product_s;
            c_err <= 16'(negated_s >>> 7);
            c_level <= 16'(level_sum >>> 5);
            c_prop <= product_kp;
            c_inc <= product_ki;
            if (loop_reset) begin
                c_int <= '0;
                c_corr <= '0;
            end else begin
                c_int <= c_int + c_inc;
                c_corr <= c_int + c_inc + c_prop;
            end
        end
    end

endmodule
