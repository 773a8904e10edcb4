// Centerburst normalizer that scales each interferogram by a gain measured on the one before it.
module normalizer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               f_valid,
    input  logic [9:0]         f_index,
    input  logic               f_wrap,
    input  logic               f_take,
    input  logic signed [15:0] f_i,
    input  logic signed [15:0] f_q,
    input  logic               en_active,
    input  logic               enable,
    input  logic [9:0]         window_start,
    input  logic [9:0]         window_length,
    input  logic [15:0]        target,
    input  logic [10:0]        active_length,
    output logic               a0_valid,
    output logic [9:0]         a0_index,
    output logic               a0_wrap,
    output logic               a0_take,
    output logic signed [15:0] a0_i,
    output logic signed [15:0] a0_q,
    output logic [11:0]        gain,
    output logic               measured,
    output logic               norm_sat_event
);

    localparam logic [11:0] UNITY    = 12'd1024;
    localparam logic [11:0] GAIN_MAX = 12'd4095;
    localparam logic [3:0]  COUNTS   = 4'd11;

    logic wrap;
    logic wrap_enable;
    logic wrap_clk;

    assign wrap = f_valid && f_wrap;

    // WRAP CLOCK GATE
    // The gate also opens during reset, because a two-state simulation that starts with the reset low sees no
    // falling edge and would otherwise never load the reset values.
    assign wrap_enable = wrap || !rst_n;

    clock_gate u_wrap_gate (
        .clk         (clk),
        .enable      (wrap_enable),
        .test_enable (scan_en),
        .gated_clk   (wrap_clk)
    );

    // GAIN STAGE
    logic               n1_valid;
    logic [9:0]         n1_index;
    logic               n1_wrap;
    logic               n1_take;
    logic signed [27:0] n1_i;
    logic signed [27:0] n1_q;
    logic [11:0]        g_next;

    logic [11:0] point_gain;

    assign point_gain = !wrap     ? gain
                      : en_active ? g_next
                      : UNITY;

    always_ff @(posedge wrap_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain <= UNITY;
        end else begin
            gain <= point_gain;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            n1_valid <= 1'b0;
            n1_index <= '0;
            n1_wrap  <= 1'b0;
            n1_take  <= 1'b0;
            n1_i     <= '0;
            n1_q     <= '0;
        end else begin
            n1_valid <= f_valid;
            n1_index <= f_index;
            n1_wrap  <= f_wrap;
            n1_take  <= f_take;
            n1_i     <= 28'(f_i) * signed'({16'd0, point_gain});
            n1_q     <= 28'(f_q) * signed'({16'd0, point_gain});
        end
    end

    // A0 REGISTER
    // The rounded sum cannot overflow 28 bits, because |n1| stays below 32768 * 4095.
    logic signed [17:0] rounded_i;
    logic signed [17:0] rounded_q;
    logic               sat_i;
    logic               sat_q;

    assign rounded_i = 18'((n1_i + 28'sd512) >>> 10);
    assign rounded_q = 18'((n1_q + 28'sd512) >>> 10);
    assign sat_i     = rounded_i != 18'(signed'(rounded_i[15:0]));
    assign sat_q     = rounded_q != 18'(signed'(rounded_q[15:0]));

    assign norm_sat_event = n1_valid && (sat_i || sat_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a0_valid <= 1'b0;
            a0_index <= '0;
            a0_wrap  <= 1'b0;
            a0_take  <= 1'b0;
            a0_i     <= '0;
            a0_q     <= '0;
        end else begin
            a0_valid <= n1_valid;
            a0_index <= n1_index;
            a0_wrap  <= n1_wrap;
            a0_take  <= n1_take;
            a0_i     <= sat_i ? {rounded_i[17], {15{!rounded_i[17]}}} : rounded_i[15:0];
            a0_q     <= sat_q ? {rounded_q[17], {15{!rounded_q[17]}}} : rounded_q[15:0];
        end
    end

    // WINDOW
    logic [10:0] window_end;
    logic        in_window;
    logic        beyond;
    logic        window_fits;

    assign window_end  = 11'(window_start) + 11'(window_length);
    assign in_window   = (f_index >= window_start) && (11'(f_index) < window_end);
    assign beyond      = 11'(f_index) >= window_end;
    assign window_fits = 12'(window_end) + 12'd16 <= 12'(active_length);

    // MEASURED
    // Both run on the wrap clock rather than the measure clock, so that a wrap with ENABLE low clears measured.
    // measured also needs a window that fitted L at its close, so that a start never depends on how soon the
    // divide ends.
    logic wrap_enabled;
    logic window_open;
    logic divide_busy;
    logic close_fits;

    always_ff @(posedge wrap_clk or negedge rst_n) begin
        if (!rst_n) begin
            wrap_enabled <= 1'b0;
            measured     <= 1'b0;
        end else begin
            wrap_enabled <= enable;
            measured     <= wrap_enabled && !window_open && !divide_busy && close_fits;
        end
    end

    // MEASURE CLOCK GATE
    // The gate also opens during reset, because a two-state simulation that starts with the reset low sees no
    // falling edge and would otherwise never load the reset values.
    logic measure_enable;
    logic measure_clk;

    assign measure_enable = enable || !rst_n;

    clock_gate u_measure_gate (
        .clk         (clk),
        .enable      (measure_enable),
        .test_enable (scan_en),
        .gated_clk   (measure_clk)
    );

    // PEAK FINDER
    logic [16:0] peak;
    logic [16:0] magnitude;
    logic [16:0] peak_next;
    logic        close;

    assign magnitude = 17'(f_i < 0 ? -17'(f_i) : 17'(f_i)) + 17'(f_q < 0 ? -17'(f_q) : 17'(f_q));
    assign close     = f_valid && (f_wrap || window_open) && beyond;

    always_comb begin
        peak_next = peak;
        if (wrap) begin
            peak_next = in_window ? magnitude : '0;
        end else if (f_valid && in_window && (magnitude > peak)) begin
            peak_next = magnitude;
        end
    end

    always_ff @(posedge measure_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak        <= '0;
            window_open <= 1'b0;
        end else begin
            peak <= peak_next;
            if (close) begin
                window_open <= 1'b0;
            end else if (wrap) begin
                window_open <= 1'b1;
            end
        end
    end

    // DIVIDER
    // Restoring division of target * 1024 by the peak, one quotient bit per edge from the close's own edge on.
    // The twelfth edge loads g_next with the last bit straight from the compare, so that the gain is in place
    // for a wrap 12 points after the close, the earliest that slips ahead allow. A quotient of 4096 or more
    // shows as target >= 4 * peak at the close. The close's compares take peak, which equals peak_next there
    // except at a wrap, whose zero peak loads nothing.
    logic [16:0] divide_peak;
    logic [16:0] remainder;
    logic [10:0] quotient;
    logic        dividend_low;
    logic [3:0]  divide_count;
    logic        saturated;

    logic        saturate;
    logic [17:0] first_difference;
    logic        first_fits;
    logic [17:0] shifted;
    logic        fits;

    assign saturate         = 17'(target[15:2]) >= peak;
    assign first_difference = 18'(target[15:1]) - 18'(peak);
    assign first_fits       = !first_difference[17];
    assign shifted          = {remainder, dividend_low};
    assign fits             = shifted >= 18'(divide_peak);

    always_ff @(posedge measure_clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_busy  <= 1'b0;
            close_fits   <= 1'b0;
            divide_peak  <= '0;
            remainder    <= '0;
            quotient     <= '0;
            dividend_low <= '0;
            divide_count <= '0;
            saturated    <= 1'b0;
            g_next       <= UNITY;
        end else begin
            if (divide_busy && (divide_count == 4'd1) && (divide_peak != '0)) begin
                g_next <= saturated ? GAIN_MAX : {quotient, fits};
            end
            if (close) begin
                divide_busy  <= 1'b1;
                close_fits   <= window_fits;
                divide_peak  <= peak_next;
                remainder    <= first_fits ? first_difference[16:0] : 17'(target[15:1]);
                quotient     <= 11'(first_fits);
                dividend_low <= target[0];
                divide_count <= COUNTS;
                saturated    <= saturate;
            end else if (divide_busy) begin
                divide_count <= divide_count - 4'd1;
                remainder    <= 17'(fits ? shifted - 18'(divide_peak) : shifted);
                quotient     <= {quotient[9:0], fits};
                dividend_low <= 1'b0;
                if (divide_count == 4'd1) begin
                    divide_busy <= 1'b0;
                end
            end
        end
    end

endmodule
