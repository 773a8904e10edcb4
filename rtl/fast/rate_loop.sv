// Rate loop that follows tone B, closes on the grid phase and delivers the grid points, 90 MHz grade.
module rate_loop (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic signed [11:0] tone_b,
    input  logic signed [31:0] c_step,
    input  logic [31:0]        rate_inc,
    input  logic [15:0]        rate_nco_gain,
    input  logic [15:0]        scale,
    input  logic [31:0]        phase_offset,
    input  logic [15:0]        grid_kp,
    input  logic [15:0]        grid_ki,
    input  logic [31:0]        period_nom,
    input  logic [10:0]        record_length,
    input  logic [31:0]        grid_step,
    input  logic [15:0]        run_length,
    input  logic signed [15:0] lock_level,
    input  logic               loop_reset,
    input  logic               run_boundary,
    input  logic               run_started,
    input  logic               norm_enable,
    output logic [15:0]        mu,
    output logic               mu_live,  // mu may be nonzero after the next edge, registered
    output logic               pt_valid,
    output logic [9:0]         pt_index,
    output logic               pt_wrap,
    output logic               pt_take,
    output logic [10:0]        active_length,
    output logic               en_active,
    output logic               rate_locked,
    output logic               interval_sat_event,
    output logic               slip_ahead_event,
    output logic               slip_back_event
);

    localparam logic signed [31:0] ONE = 32'sh0001_0000;

    // TONE B NCO
    logic [31:0]        theta_b;
    logic signed [11:0] lo_bc;
    logic signed [11:0] lo_bs;
    logic signed [11:0] b_q;
    logic signed [23:7] tb_c;  // low bits never reach b_level
    logic signed [22:0] tb_s;  // bit 23 never reaches b_corr
    logic signed [15:0] b_level;
    logic signed [31:0] b_corr;

    logic [31:0]        theta_b_next;
    logic signed [23:0] product_c;
    logic signed [22:0] product_s;
    logic signed [22:0] negated_s;
    logic signed [15:0] b_error;
    logic signed [20:0] level_sum;

    assign theta_b_next = theta_b + rate_inc + unsigned'(b_corr);
    assign product_c = 24'(b_q) * 24'(lo_bc);
    assign product_s = 23'(b_q) * 23'(lo_bs);
    assign negated_s = -tb_s;
    assign b_error = 16'(negated_s >>> 7);
    // b_level + ((x - b_level) >>> 5) equals (x + 31 b_level) >>> 5, which
    // is summed here as one three-input adder to keep the stage to one adder.
    assign level_sum = 21'(tb_c) + (21'(b_level) <<< 5) - 21'(b_level);
    assign rate_locked = b_level > lock_level;

    sincos u_sincos_b (
        .clk   (clk),
        .rst_n (rst_n),
        .phase (theta_b[31:22]),
        .sin_q (lo_bs),
        .cos_q (lo_bc)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta_b <= '0;
            b_q <= '0;
            tb_c <= '0;
            tb_s <= '0;
            b_level <= '0;
            b_corr <= '0;
        end else begin
            if (loop_reset) begin
                theta_b <= '0;
                b_corr <= '0;
            end else begin
                theta_b <= theta_b_next;
                b_corr <= 32'(b_error) * signed'(32'(rate_nco_gain));
            end
            b_q <= tone_b;
            tb_c <= 17'(product_c >>> 7);
            tb_s <= product_s;
            b_level <= 16'(level_sum >>> 5);
        end
    end

    // SCALED CARRIER PHASE
    logic signed [31:0] s_prod;
    logic [31:0]        s_acc;
    logic [31:0]        s_ofs;

    logic signed [47:0] product_scale;

    assign product_scale = 48'(signed'({1'b0, scale})) * 48'(c_step);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_prod <= '0;
            s_acc <= '0;
            s_ofs <= '0;
        end else begin
            s_prod <= 32'(product_scale >>> 12);
            if (loop_reset) begin
                s_acc <= '0;
            end else begin
                s_acc <= s_acc + unsigned'(s_prod);
            end
            s_ofs <= s_acc + phase_offset;
        end
    end

    // PHASE ERROR AND PI FILTER
    logic signed [31:0] psi_err;
    logic signed [31:0] g_prop;
    logic signed [31:0] g_inc;
    logic signed [31:0] g_int;
    logic [31:0]        period;
    logic [31:0]        grid_phase;

    logic signed [15:0] e16;
    logic               gain_live;
    logic signed [15:0] e16_gained;
    logic signed [31:0] t1;
    logic               t1_low;
    logic signed [31:0] g_int_next;
    logic signed [31:0] t2_from_t1;
    logic signed [31:0] t2_from_one;
    logic signed [31:0] t2;
    logic               t2_low;
    logic signed [31:0] period_next;
    logic               length_take;

    assign e16 = psi_err[31:16];

    // The products see no error while both grid gains are zero, so that they stay still.
    assign gain_live = (grid_kp != '0) || (grid_ki != '0);
    assign e16_gained = gain_live ? e16 : '0;

    // Both candidates of t2 are summed beside t1 and selected by the first
    // maximum, so that the period stage keeps a single adder in its path.
    assign t1 = g_int - g_inc;
    assign t1_low = t1 < ONE;
    assign g_int_next = t1_low ? ONE : t1;
    assign t2_from_t1 = g_int - g_inc - g_prop;
    assign t2_from_one = ONE - g_prop;
    assign t2 = t1_low ? t2_from_one : t2_from_t1;
    assign t2_low = t2 < ONE;
    assign period_next = t2_low ? ONE : t2;

    assign interval_sat_event = (t1_low || t2_low) && !length_take && !loop_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            psi_err <= '0;
        end else begin
            // theta_b_next holds even at a loop reset, which clears theta_b.
            psi_err <= signed'(theta_b_next - s_ofs - grid_phase);
        end
    end

    // FILTER CLOCK GATE
    // With zero products and g_int at ONE or above, g_int keeps its value and period takes g_int, so the
    // filter's clock stops once period equals g_int. The gate also opens during reset, because a two-state
    // simulation that starts with the reset low sees no falling edge and would otherwise never load the
    // reset values.
    logic filter_enable;
    logic filter_clk;

    assign filter_enable = gain_live || (g_prop != '0) || (g_inc != '0) || (g_int < ONE)
                           || (period != unsigned'(g_int)) || loop_reset || length_take || !rst_n;

    clock_gate u_filter_gate (
        .clk         (clk),
        .enable      (filter_enable),
        .test_enable (scan_en),
        .gated_clk   (filter_clk)
    );

    always_ff @(posedge filter_clk or negedge rst_n) begin
        if (!rst_n) begin
            g_prop <= '0;
            g_inc <= '0;
            g_int <= ONE;
            period <= unsigned'(ONE);
        end else begin
            g_prop <= 32'(e16_gained) * signed'(32'(grid_kp));
            g_inc <= 32'(e16_gained) * signed'(32'(grid_ki));
            if (loop_reset || length_take) begin
                g_int <= signed'(period_nom);
                period <= period_nom;
            end else begin
                g_int <= g_int_next;
                period <= unsigned'(period_next);
            end
        end
    end

    // GRID
    logic [31:0] r;
    logic [9:0]  li;
    logic [9:0]  ni;
    logic [1:0]  slip_hold;
    logic [31:0] active_step;
    logic        grid_active;     // a run as the grid sees it
    logic [15:0] grid_remaining;  // interferograms of that run after the current one
    logic [1:0]  takes_pending;   // takes not yet met by the run control
    logic        open_fall;       // an open fall of the newest take, see RUN VIEW
    logic        after_reset;     // no point since a loop reset

    logic [31:0]        r_next;
    logic               point;
    logic signed [34:0] ahead_margin;
    logic signed [34:0] back_margin;
    logic               slip_ahead;
    logic               slip_back;
    logic [9:0]         ni_plus_one;
    logic [9:0]         ni_plus_two;
    logic [9:0]         delivered;
    logic [9:0]         ni_next;
    logic               index_fall;
    logic               take;

    // A loop reset edge delivers no point and takes no configuration.
    assign r_next = r + ((r[31:16] == '0) ? period : '0) - unsigned'(ONE);
    assign point = r_next[31:16] == '0 && !loop_reset;

    // Slip test against LIMIT = STEP + (STEP >> 1), without wrapping.
    assign ahead_margin = 35'(psi_err) - signed'(35'(active_step)) - signed'(35'(active_step >> 1));
    assign back_margin = 35'(psi_err) + signed'(35'(active_step)) + signed'(35'(active_step >> 1));
    assign slip_ahead = slip_hold == '0 && ahead_margin > 0;
    // li < L keeps the first point after reset from repeating index 1023 below L = 1024. The first point
    // after a loop reset during a run must be a wrap at any L, so it never slips back.
    assign slip_back = slip_hold == '0 && back_margin < 0 && 11'(li) < active_length
                       && !(after_reset && grid_active);

    // Next indices, each wrapping at L.
    assign ni_plus_one = (11'(ni) + 11'd1 == active_length) ? '0 : ni + 10'd1;
    assign ni_plus_two = (11'(ni_plus_one) + 11'd1 == active_length) ? '0 : ni_plus_one + 10'd1;

    // Delivered index and its fall below li, compared before the selection.
    always_comb begin
        if (slip_ahead) begin
            delivered = ni_plus_one;
            ni_next = ni_plus_two;
            index_fall = ni_plus_one < li;
        end else if (slip_back) begin
            delivered = li;
            ni_next = ni;
            index_fall = 1'b0;
        end else begin
            delivered = ni;
            ni_next = ni_plus_one;
            index_fall = ni < li;
        end
    end

    assign take = point && index_fall && (!grid_active || grid_remaining == '0);
    assign length_take = take && (record_length != active_length);

    assign slip_ahead_event = point && slip_ahead;
    assign slip_back_event = point && slip_back;

    // FRACTION CLOCK GATE
    // With the period exactly ONE, r below ONE keeps its value, and mu stays zero while the fraction bits of r
    // and of the period are zero. The gate also opens during reset, because a two-state simulation that starts
    // with the reset low sees no falling edge and would otherwise never load the reset values.
    logic fraction_live;
    logic fraction_enable;
    logic fraction_clk;

    assign fraction_live = (r[15:0] != '0) || (period[15:0] != '0) || (mu != '0);
    assign fraction_enable = fraction_live || (r[31:16] != '0) || (period != unsigned'(ONE)) || loop_reset
                             || !rst_n;

    clock_gate u_fraction_gate (
        .clk         (clk),
        .enable      (fraction_enable),
        .test_enable (scan_en),
        .gated_clk   (fraction_clk)
    );

    always_ff @(posedge fraction_clk or negedge rst_n) begin
        if (!rst_n) begin
            r <= '0;
            mu <= '0;
        end else begin
            if (point) begin
                mu <= r_next[15:0];
            end
            if (loop_reset) begin
                r <= '0;
            end else begin
                r <= r_next;
            end
        end
    end

    // mu_live is taken one edge early for the resampler's operand hold. Since the fraction bits of r and mu
    // follow only from themselves and the period, which changes only behind the filter gate, the two
    // enables together cover every way for mu to become nonzero at the edge after next.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mu_live <= 1'b1;
        end else begin
            mu_live <= fraction_live || filter_enable;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pt_valid <= 1'b0;
            pt_index <= '0;
            pt_wrap <= 1'b0;
            pt_take <= 1'b0;
            li <= 10'd1023;
            ni <= '0;
            slip_hold <= '0;
            after_reset <= 1'b0;
            grid_phase <= '0;
            active_length <= 11'd1024;
            active_step <= 32'h0040_0000;
            en_active <= 1'b0;
        end else begin
            pt_valid <= point;
            pt_wrap <= point && index_fall;
            pt_take <= take;
            if (point) begin
                pt_index <= delivered;
            end
            if (loop_reset) begin
                li <= 10'd1023;
                ni <= '0;
                slip_hold <= '0;
                after_reset <= 1'b1;
            end else begin
                if (point) begin
                    li <= delivered;
                    ni <= ni_next;
                    after_reset <= 1'b0;
                end
                if (slip_ahead_event || slip_back_event) begin
                    slip_hold <= 2'd2;
                end else if (slip_hold != '0) begin
                    slip_hold <= slip_hold - 2'd1;
                end
            end
            grid_phase <= 32'(ni) * active_step;
            if (take) begin
                active_length <= record_length;
                active_step <= grid_step;
                en_active <= norm_enable;
            end
        end
    end

    // RUN VIEW
    // The grid takes the configuration before the wraps ahead of it reach the run control, so it counts the
    // run's wraps itself and assumes that a run starts at every take. The run control reports each boundary
    // that it meets. A wrap that the view counts as a fall while its newest take is unreported is an open
    // fall. The run control takes the wrap after a boundary that started no run as a boundary, so the report
    // that the newest take started no run turns an open fall into a take; without one it ends the view.
    logic newest_report;
    logic fall_open;
    logic open_taken;
    logic view_ends;

    assign newest_report = run_boundary && (takes_pending == 2'd1) && !take;
    assign fall_open = point && index_fall && !take && (takes_pending != 2'd0);
    assign open_taken = newest_report && !run_started && (open_fall || fall_open);
    assign view_ends = newest_report && !run_started && !(open_fall || fall_open);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_active <= 1'b0;
            grid_remaining <= '0;
            takes_pending <= '0;
            open_fall <= 1'b0;
        end else begin
            if (take || open_taken) begin
                grid_active <= 1'b1;
                grid_remaining <= run_length;
            end else begin
                if (view_ends) begin
                    grid_active <= 1'b0;
                end
                if (point && index_fall) begin
                    grid_remaining <= grid_remaining - 16'd1;
                end
            end
            if (take || newest_report) begin
                open_fall <= 1'b0;
            end else if (fall_open) begin
                open_fall <= 1'b1;
            end
            takes_pending <= takes_pending + 2'(take) + 2'(open_taken) - 2'(run_boundary);
        end
    end

endmodule
