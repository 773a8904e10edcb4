// Mixer that multiplies each ADC sample by the conjugate local oscillator of its sample time, 90 MHz grade.
module mixer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [13:0] adc_sample0,
    input  logic signed [13:0] adc_sample1,
    input  logic signed [11:0] lo_c0,
    input  logic signed [11:0] lo_s0,
    input  logic signed [11:0] lo_c1,
    input  logic signed [11:0] lo_s1,
    output logic signed [15:0] m_i0,
    output logic signed [15:0] m_q0,
    output logic signed [15:0] m_i1,
    output logic signed [15:0] m_q1
);

    logic signed [13:0] x0_q;
    logic signed [13:0] x1_q;

    logic signed [25:0] product_i0;
    logic signed [25:0] product_q0;
    logic signed [25:0] product_i1;
    logic signed [25:0] product_q1;

    // PRODUCTS
    assign product_i0 = 26'(x0_q) * 26'(lo_c0);
    assign product_q0 = -(26'(x0_q) * 26'(lo_s0));
    assign product_i1 = 26'(x1_q) * 26'(lo_c1);
    assign product_q1 = -(26'(x1_q) * 26'(lo_s1));

    // REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x0_q <= '0;
            x1_q <= '0;
            m_i0 <= '0;
            m_q0 <= '0;
            m_i1 <= '0;
            m_q1 <= '0;
        end else begin
            x0_q <= adc_sample0;
            x1_q <= adc_sample1;
            m_i0 <= 16'(product_i0 >>> 10);
            m_q0 <= 16'(product_q0 >>> 10);
            m_i1 <= 16'(product_i1 >>> 10);
            m_q1 <= 16'(product_q1 >>> 10);
        end
    end

endmodule
