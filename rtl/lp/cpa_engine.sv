// Continuous-phase averaging engine of the dual-comb gas sensor, low-power revision.
module cpa_engine (
    input  logic        host_clk,
    input  logic        host_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic [11:0] tone_a,
    input  logic [11:0] tone_b,
    input  logic [13:0] adc_sample0,
    input  logic [13:0] adc_sample1,
    input  logic        clk,
    input  logic        rst_n,
    output logic [63:0] rd_data,
    output logic        rd_valid,
    output logic        rd_last,
    input  logic        rd_ready,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // RESETS
    logic core_reset_n;
    logic host_reset_n;

    // REGISTER PORT CROSSING
    logic        req_hold;
    logic [7:0]  addr_hold;
    logic        we_hold;
    logic [31:0] wdata_hold;
    logic        ack_level;
    logic [31:0] rdata_hold;

    // CONFIGURATION
    logic               run;
    logic               loop_reset;
    logic [10:0]        record_length;
    logic [15:0]        run_length;
    logic [31:0]        grid_step;
    logic [31:0]        period_nom;
    logic [31:0]        carrier_inc;
    logic [15:0]        carrier_kp;
    logic [15:0]        carrier_ki;
    logic [31:0]        rate_inc;
    logic [15:0]        rate_nco_gain;
    logic [15:0]        scale;
    logic [15:0]        grid_kp;
    logic [15:0]        grid_ki;
    logic [31:0]        phase_offset;
    logic signed [15:0] lock_level;
    logic               norm_enable;
    logic [9:0]         window_start;
    logic [9:0]         window_length;
    logic [15:0]        target;

    // STATUS AND EVENTS
    logic clearing;
    logic run_active;
    logic accum_page;
    logic drain_active;
    logic carrier_locked;
    logic rate_locked;
    logic overrun_event;
    logic sum_sat_event;
    logic interval_sat_event;
    logic slip_ahead_event;
    logic slip_back_event;
    logic dropped_event;
    logic norm_sat_event;
    logic norm_refused_event;

    // CARRIER PATH
    logic [31:0]        theta;
    logic signed [31:0] c_step;
    logic signed [31:0] c_corr;
    logic signed [11:0] lo_c0;
    logic signed [11:0] lo_s0;
    logic signed [11:0] lo_c1;
    logic signed [11:0] lo_s1;
    logic signed [15:0] m_i0;
    logic signed [15:0] m_q0;
    logic signed [15:0] m_i1;
    logic signed [15:0] m_q1;
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;

    // GRID AND RESAMPLER
    logic [15:0]        mu;
    logic               mu_live;
    logic               pt_valid;
    logic [9:0]         pt_index;
    logic               pt_wrap;
    logic               pt_take;
    logic [10:0]        active_length;
    logic               en_active;
    logic               f_valid;
    logic [9:0]         f_index;
    logic               f_wrap;
    logic               f_take;
    logic signed [15:0] f_i;
    logic signed [15:0] f_q;

    // NORMALIZER
    logic [11:0]        gain;
    logic               norm_measured;
    logic               norm_enable_active;
    logic               a0_valid;
    logic [9:0]         a0_index;
    logic               a0_wrap;
    logic               a0_take;
    logic signed [15:0] a0_i;
    logic signed [15:0] a0_q;

    // ACCUMULATOR AND DRAIN
    logic                       run_boundary;
    logic                       run_started;
    logic                       run_end;
    logic                       run_end_page;
    logic [10:0]                run_end_length;
    logic [1:0][1:0][1:0][31:0] read_data;  // [page][I, Q][lo, hi]
    logic                       dr_valid;
    logic                       dr_page;
    logic [9:0]                 dr_addr;
    logic                       dz_valid;
    logic                       dz_page;
    logic [9:0]                 dz_addr;
    logic                       drain_last_issue;
    logic                       drain_last_page;
    logic [2:0]                 pending_valid;
    logic [2:0]                 pending_page;
    logic [2:0][9:0]            pending_index;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_reset_n)
    );

    reset_sync u_host_reset_sync (
        .clk       (host_clk),
        .arst_n    (host_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (host_reset_n)
    );

    // REGISTER PORT
    reg_port u_reg_port (
        .host_clk   (host_clk),
        .host_rst_n (host_reset_n),
        .scan_en    (scan_en),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .ack_level  (ack_level),
        .rdata_hold (rdata_hold),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .req_hold   (req_hold),
        .addr_hold  (addr_hold),
        .we_hold    (we_hold),
        .wdata_hold (wdata_hold)
    );

    reg_bank #(
        .NORMALIZE (revision::NORMALIZE)
    ) u_reg_bank (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .req_hold           (req_hold),
        .addr_hold          (addr_hold),
        .we_hold            (we_hold),
        .wdata_hold         (wdata_hold),
        .clearing           (clearing),
        .run_active         (run_active),
        .accum_page         (accum_page),
        .drain_active       (drain_active),
        .carrier_locked     (carrier_locked),
        .rate_locked        (rate_locked),
        .overrun_event      (overrun_event),
        .sum_sat_event      (sum_sat_event),
        .interval_sat_event (interval_sat_event),
        .slip_ahead_event   (slip_ahead_event),
        .slip_back_event    (slip_back_event),
        .dropped_event      (dropped_event),
        .norm_sat_event     (norm_sat_event),
        .norm_refused_event (norm_refused_event),
        .gain               (gain),
        .ack_level          (ack_level),
        .rdata_hold         (rdata_hold),
        .run                (run),
        .loop_reset         (loop_reset),
        .record_length      (record_length),
        .run_length         (run_length),
        .grid_step          (grid_step),
        .period_nom         (period_nom),
        .carrier_inc        (carrier_inc),
        .carrier_kp         (carrier_kp),
        .carrier_ki         (carrier_ki),
        .rate_inc           (rate_inc),
        .rate_nco_gain      (rate_nco_gain),
        .scale              (scale),
        .grid_kp            (grid_kp),
        .grid_ki            (grid_ki),
        .phase_offset       (phase_offset),
        .lock_level         (lock_level),
        .norm_enable        (norm_enable),
        .window_start       (window_start),
        .window_length      (window_length),
        .target             (target)
    );

    // CARRIER NCO AND LOOP
    nco u_nco (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .carrier_inc (carrier_inc),
        .c_corr      (c_corr),
        .loop_reset  (loop_reset),
        .theta       (theta),
        .c_step      (c_step),
        .lo_c0       (lo_c0),
        .lo_s0       (lo_s0),
        .lo_c1       (lo_c1),
        .lo_s1       (lo_s1)
    );

    carrier_loop u_carrier_loop (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .tone_a         (tone_a),
        .lo_c0          (lo_c0),
        .lo_s0          (lo_s0),
        .carrier_kp     (carrier_kp),
        .carrier_ki     (carrier_ki),
        .lock_level     (lock_level),
        .loop_reset     (loop_reset),
        .c_corr         (c_corr),
        .carrier_locked (carrier_locked)
    );

    // MIXER AND DECIMATOR
    mixer u_mixer (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .adc_sample0 (adc_sample0),
        .adc_sample1 (adc_sample1),
        .lo_c0       (lo_c0),
        .lo_s0       (lo_s0),
        .lo_c1       (lo_c1),
        .lo_s1       (lo_s1),
        .m_i0        (m_i0),
        .m_q0        (m_q0),
        .m_i1        (m_i1),
        .m_q1        (m_q1)
    );

    halfband u_halfband (
        .clk   (clk),
        .rst_n (core_reset_n),
        .m_i0  (m_i0),
        .m_q0  (m_q0),
        .m_i1  (m_i1),
        .m_q1  (m_q1),
        .y_i   (y_i),
        .y_q   (y_q)
    );

    // RATE LOOP AND GRID
    rate_loop u_rate_loop (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .tone_b             (tone_b),
        .c_step             (c_step),
        .rate_inc           (rate_inc),
        .rate_nco_gain      (rate_nco_gain),
        .scale              (scale),
        .phase_offset       (phase_offset),
        .grid_kp            (grid_kp),
        .grid_ki            (grid_ki),
        .period_nom         (period_nom),
        .record_length      (record_length),
        .grid_step          (grid_step),
        .run_length         (run_length),
        .lock_level         (lock_level),
        .loop_reset         (loop_reset),
        .run_boundary       (run_boundary),
        .run_started        (run_started),
        .norm_enable        (norm_enable),
        .mu                 (mu),
        .mu_live            (mu_live),
        .pt_valid           (pt_valid),
        .pt_index           (pt_index),
        .pt_wrap            (pt_wrap),
        .pt_take            (pt_take),
        .active_length      (active_length),
        .en_active          (en_active),
        .rate_locked        (rate_locked),
        .interval_sat_event (interval_sat_event),
        .slip_ahead_event   (slip_ahead_event),
        .slip_back_event    (slip_back_event)
    );

    // RESAMPLER
    farrow #(
        .ORDER (3)
    ) u_farrow (
        .clk      (clk),
        .rst_n    (core_reset_n),
        .scan_en  (scan_en),
        .y_i      (y_i),
        .y_q      (y_q),
        .mu       (mu),
        .mu_live  (mu_live),
        .pt_valid (pt_valid),
        .pt_index (pt_index),
        .pt_wrap  (pt_wrap),
        .pt_take  (pt_take),
        .a0_valid (f_valid),
        .a0_index (f_index),
        .a0_wrap  (f_wrap),
        .a0_take  (f_take),
        .a0_i     (f_i),
        .a0_q     (f_q)
    );

    // NORMALIZER
    if (revision::NORMALIZE) begin : g_normalizer

        normalizer u_normalizer (
            .clk            (clk),
            .rst_n          (core_reset_n),
            .scan_en        (scan_en),
            .f_valid        (f_valid),
            .f_index        (f_index),
            .f_wrap         (f_wrap),
            .f_take         (f_take),
            .f_i            (f_i),
            .f_q            (f_q),
            .en_active      (en_active),
            .enable         (norm_enable),
            .window_start   (window_start),
            .window_length  (window_length),
            .target         (target),
            .active_length  (active_length),
            .a0_valid       (a0_valid),
            .a0_index       (a0_index),
            .a0_wrap        (a0_wrap),
            .a0_take        (a0_take),
            .a0_i           (a0_i),
            .a0_q           (a0_q),
            .gain           (gain),
            .measured       (norm_measured),
            .norm_sat_event (norm_sat_event)
        );

        assign norm_enable_active = en_active;

    end else begin : g_direct

        // The resampler's output register is A0 itself.
        assign a0_valid           = f_valid;
        assign a0_index           = f_index;
        assign a0_wrap            = f_wrap;
        assign a0_take            = f_take;
        assign a0_i               = f_i;
        assign a0_q               = f_q;
        assign gain               = '0;
        assign norm_measured      = 1'b0;
        assign norm_sat_event     = 1'b0;
        assign norm_enable_active = 1'b0;

    end

    // ACCUMULATOR
    accumulator u_accumulator (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .a0_valid           (a0_valid),
        .a0_index           (a0_index),
        .a0_wrap            (a0_wrap),
        .a0_take            (a0_take),
        .a0_i               (a0_i),
        .a0_q               (a0_q),
        .run                (run),
        .active_length      (active_length),
        .dr_valid           (dr_valid),
        .dr_page            (dr_page),
        .dr_addr            (dr_addr),
        .dz_valid           (dz_valid),
        .dz_page            (dz_page),
        .dz_addr            (dz_addr),
        .drain_last_issue   (drain_last_issue),
        .drain_last_page    (drain_last_page),
        .norm_enable_active (norm_enable_active),
        .norm_measured      (norm_measured),
        .window_start       (window_start),
        .window_length      (window_length),
        .run_active         (run_active),
        .run_boundary       (run_boundary),
        .run_started        (run_started),
        .accum_page         (accum_page),
        .clearing           (clearing),
        .run_end            (run_end),
        .run_end_page       (run_end_page),
        .run_end_length     (run_end_length),
        .read_data          (read_data),
        .pending_valid      (pending_valid),
        .pending_page       (pending_page),
        .pending_index      (pending_index),
        .overrun_event      (overrun_event),
        .dropped_event      (dropped_event),
        .sum_sat_event      (sum_sat_event),
        .norm_refused_event (norm_refused_event)
    );

    // READOUT
    drain u_drain (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .rd_ready         (rd_ready),
        .run_end          (run_end),
        .run_end_page     (run_end_page),
        .run_end_length   (run_end_length),
        .read_data        (read_data),
        .pending_valid    (pending_valid),
        .pending_page     (pending_page),
        .pending_index    (pending_index),
        .rd_data          (rd_data),
        .rd_valid         (rd_valid),
        .rd_last          (rd_last),
        .dr_valid         (dr_valid),
        .dr_page          (dr_page),
        .dr_addr          (dr_addr),
        .dz_valid         (dz_valid),
        .dz_page          (dz_page),
        .dz_addr          (dz_addr),
        .drain_last_issue (drain_last_issue),
        .drain_last_page  (drain_last_page),
        .drain_active     (drain_active)
    );

    // SCAN
    // Chains are stitched after placement, so the RTL only ties the outputs.
    assign scan_out = '0;

endmodule
