// Core side of the register port with the configuration, status and counter registers, 90 MHz grade.
module reg_bank #(
    parameter bit NORMALIZE = 1'b0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               req_hold,
    input  logic [7:0]         addr_hold,
    input  logic               we_hold,
    input  logic [31:0]        wdata_hold,
    input  logic               clearing,
    input  logic               run_active,
    input  logic               accum_page,
    input  logic               drain_active,
    input  logic               carrier_locked,
    input  logic               rate_locked,
    input  logic               overrun_event,
    input  logic               sum_sat_event,
    input  logic               interval_sat_event,
    input  logic               slip_ahead_event,
    input  logic               slip_back_event,
    input  logic               dropped_event,
    input  logic               norm_sat_event,
    input  logic               norm_refused_event,
    input  logic [11:0]        gain,
    input  logic [15:0]        gain_peak,
    output logic               ack_level,
    output logic [31:0]        rdata_hold,
    output logic               run,
    output logic               loop_reset,
    output logic [10:0]        record_length,
    output logic [15:0]        run_length,
    output logic [31:0]        grid_step,
    output logic [31:0]        period_nom,
    output logic [31:0]        carrier_inc,
    output logic [15:0]        carrier_kp,
    output logic [15:0]        carrier_ki,
    output logic [31:0]        rate_inc,
    output logic [15:0]        rate_nco_gain,
    output logic [15:0]        scale,
    output logic [15:0]        grid_kp,
    output logic [15:0]        grid_ki,
    output logic [31:0]        phase_offset,
    output logic signed [15:0] lock_level,
    output logic               norm_enable,
    output logic [9:0]         window_start,
    output logic [9:0]         window_length,
    output logic [15:0]        target
);

    // REGISTER MAP
    localparam logic [5:0] ID_WORD            = 6'h00;
    localparam logic [5:0] CONTROL_WORD       = 6'h01;
    localparam logic [5:0] STATUS_WORD        = 6'h02;
    localparam logic [5:0] RECORD_LENGTH_WORD = 6'h03;
    localparam logic [5:0] RUN_LENGTH_WORD    = 6'h04;
    localparam logic [5:0] GRID_STEP_WORD     = 6'h05;
    localparam logic [5:0] PERIOD_NOM_WORD    = 6'h06;
    localparam logic [5:0] CARRIER_INC_WORD   = 6'h07;
    localparam logic [5:0] CARRIER_GAIN_WORD  = 6'h08;
    localparam logic [5:0] RATE_INC_WORD      = 6'h09;
    localparam logic [5:0] RATE_NCO_GAIN_WORD = 6'h0A;
    localparam logic [5:0] SCALE_WORD         = 6'h0B;
    localparam logic [5:0] GRID_GAIN_WORD     = 6'h0C;
    localparam logic [5:0] PHASE_OFFSET_WORD  = 6'h0D;
    localparam logic [5:0] LOCK_LEVEL_WORD    = 6'h0E;
    localparam logic [5:0] SLIP_COUNT_WORD    = 6'h0F;
    localparam logic [5:0] DROPPED_COUNT_WORD = 6'h10;
    localparam logic [5:0] NORM_CONTROL_WORD  = 6'h11;
    localparam logic [5:0] NORM_WINDOW_WORD   = 6'h12;
    localparam logic [5:0] NORM_TARGET_WORD   = 6'h13;
    localparam logic [5:0] NORM_GAIN_WORD     = 6'h14;
    localparam logic [5:0] NORM_PEAK_WORD     = 6'h15;

    localparam logic [31:0] ID_VALUE   = revision::ID;
    localparam logic [15:0] LENGTH_MIN = 16'd32;
    localparam logic [15:0] LENGTH_MAX = 16'd1024;
    localparam logic [31:0] PERIOD_MIN = 32'h0001_0000;
    localparam logic [15:0] COUNT_MAX  = 16'hFFFF;

    logic        req_sync;
    logic        access;
    logic        write;
    logic [5:0]  word;
    logic        config_write;
    logic        config_enable;
    logic        config_clk;
    logic        read_data_clk;
    logic        lr;
    logic        overrun;
    logic        sum_sat;
    logic        interval_sat;
    logic        config_clamped;
    logic        norm_sat;
    logic        norm_refused;
    logic        clamp_event;
    logic [15:0] length_value;
    logic        length_low;
    logic        length_high;
    logic        period_low;
    logic [10:0] length_clamped;
    logic [31:0] period_clamped;
    logic [15:0] slip_ahead_count;
    logic [15:0] slip_back_count;
    logic [15:0] dropped_count;
    logic [31:0] status_value;
    logic [31:0] read_value;

    // REQUEST SYNCHRONIZER
    sync_2ff #(
        .WIDTH (1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_hold),
        .q     (req_sync)
    );

    // ACCESS DECODE
    assign access = req_sync && !ack_level;
    assign write  = access && we_hold;
    assign word   = addr_hold[7:2];

    assign config_write = write
                          && ((word == CONTROL_WORD)
                              || ((word >= RECORD_LENGTH_WORD) && (word <= LOCK_LEVEL_WORD))
                              || (NORMALIZE && (word >= NORM_CONTROL_WORD) && (word <= NORM_TARGET_WORD)));

    // ACKNOWLEDGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_level <= 1'b0;
        end else begin
            ack_level <= req_sync;
        end
    end

    // READ DATA
    assign status_value = {18'd0,
                           norm_refused,
                           norm_sat,
                           config_clamped,
                           interval_sat,
                           sum_sat,
                           overrun,
                           2'd0,
                           rate_locked,
                           carrier_locked,
                           drain_active,
                           accum_page,
                           run_active,
                           clearing};

    always_comb begin
        case (word)
            ID_WORD:            read_value = ID_VALUE;
            CONTROL_WORD:       read_value = {31'd0, run};
            STATUS_WORD:        read_value = status_value;
            RECORD_LENGTH_WORD: read_value = {21'd0, record_length};
            RUN_LENGTH_WORD:    read_value = {16'd0, run_length};
            GRID_STEP_WORD:     read_value = grid_step;
            PERIOD_NOM_WORD:    read_value = period_nom;
            CARRIER_INC_WORD:   read_value = carrier_inc;
            CARRIER_GAIN_WORD:  read_value = {carrier_ki, carrier_kp};
            RATE_INC_WORD:      read_value = rate_inc;
            RATE_NCO_GAIN_WORD: read_value = {16'd0, rate_nco_gain};
            SCALE_WORD:         read_value = {16'd0, scale};
            GRID_GAIN_WORD:     read_value = {grid_ki, grid_kp};
            PHASE_OFFSET_WORD:  read_value = phase_offset;
            LOCK_LEVEL_WORD:    read_value = {16'd0, lock_level};
            SLIP_COUNT_WORD:    read_value = {slip_back_count, slip_ahead_count};
            DROPPED_COUNT_WORD: read_value = {16'd0, dropped_count};
            NORM_CONTROL_WORD:  read_value = {31'd0, norm_enable};
            NORM_WINDOW_WORD:   read_value = {6'd0, window_length, 6'd0, window_start};
            NORM_TARGET_WORD:   read_value = {16'd0, target};
            NORM_GAIN_WORD:     read_value = NORMALIZE ? {20'd0, gain} : '0;
            NORM_PEAK_WORD:     read_value = NORMALIZE ? {4'd0, gain, gain_peak} : '0;
            default:            read_value = '0;
        endcase
    end

    // Held without reset, because the host reads it only behind the synchronized acknowledge.
    clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        rdata_hold <= we_hold ? 32'd0 : read_value;
    end

    // LOOP RESET
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lr <= 1'b0;
        end else begin
            lr <= write && (word == CONTROL_WORD) && wdata_hold[1];
        end
    end

    assign loop_reset = lr;

    // CONFIGURATION CLAMPS
    assign length_value = wdata_hold[15:0];
    assign length_low   = length_value < LENGTH_MIN;
    assign length_high  = length_value > LENGTH_MAX;
    assign period_low   = wdata_hold < PERIOD_MIN;

    assign length_clamped = length_low  ? LENGTH_MIN[10:0]
                          : length_high ? LENGTH_MAX[10:0]
                          : length_value[10:0];
    assign period_clamped = period_low ? PERIOD_MIN : wdata_hold;

    assign clamp_event = write
                         && (((word == RECORD_LENGTH_WORD) && (length_low || length_high))
                             || ((word == PERIOD_NOM_WORD) && period_low));

    // CONFIGURATION REGISTERS
    // The gate also opens during reset, because a two-state simulation that starts with the reset low sees no
    // falling edge and would otherwise never load the reset values.
    assign config_enable = config_write || !rst_n;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_enable),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            run           <= 1'b0;
            record_length <= 11'd1024;
            run_length    <= '0;
            grid_step     <= 32'h0040_0000;
            period_nom    <= 32'h0001_0000;
            carrier_inc   <= '0;
            carrier_kp    <= '0;
            carrier_ki    <= '0;
            rate_inc      <= '0;
            rate_nco_gain <= '0;
            scale         <= 16'h1000;
            grid_kp       <= '0;
            grid_ki       <= '0;
            phase_offset  <= '0;
            lock_level    <= 16'sh1000;
        end else begin
            if (write && (word == CONTROL_WORD)) begin
                run <= wdata_hold[0];
            end
            if (write && (word == RECORD_LENGTH_WORD)) begin
                record_length <= length_clamped;
            end
            if (write && (word == RUN_LENGTH_WORD)) begin
                run_length <= wdata_hold[15:0];
            end
            if (write && (word == GRID_STEP_WORD)) begin
                grid_step <= wdata_hold;
            end
            if (write && (word == PERIOD_NOM_WORD)) begin
                period_nom <= period_clamped;
            end
            if (write && (word == CARRIER_INC_WORD)) begin
                carrier_inc <= wdata_hold;
            end
            if (write && (word == CARRIER_GAIN_WORD)) begin
                carrier_kp <= wdata_hold[15:0];
                carrier_ki <= wdata_hold[31:16];
            end
            if (write && (word == RATE_INC_WORD)) begin
                rate_inc <= wdata_hold;
            end
            if (write && (word == RATE_NCO_GAIN_WORD)) begin
                rate_nco_gain <= wdata_hold[15:0];
            end
            if (write && (word == SCALE_WORD)) begin
                scale <= wdata_hold[15:0];
            end
            if (write && (word == GRID_GAIN_WORD)) begin
                grid_kp <= wdata_hold[15:0];
                grid_ki <= wdata_hold[31:16];
            end
            if (write && (word == PHASE_OFFSET_WORD)) begin
                phase_offset <= wdata_hold;
            end
            if (write && (word == LOCK_LEVEL_WORD)) begin
                lock_level <= wdata_hold[15:0];
            end
        end
    end

    // NORMALIZATION REGISTERS
    if (NORMALIZE) begin : g_normalize

        always_ff @(posedge config_clk or negedge rst_n) begin
            if (!rst_n) begin
                norm_enable   <= 1'b0;
                window_start  <= '0;
                window_length <= '0;
                target        <= '0;
            end else begin
                if (write && (word == NORM_CONTROL_WORD)) begin
                    norm_enable <= wdata_hold[0];
                end
                if (write && (word == NORM_WINDOW_WORD)) begin
                    window_start  <= wdata_hold[9:0];
                    window_length <= wdata_hold[25:16];
                end
                if (write && (word == NORM_TARGET_WORD)) begin
                    target <= wdata_hold[15:0];
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                norm_sat     <= 1'b0;
                norm_refused <= 1'b0;
            end else if (write && (word == STATUS_WORD)) begin
                norm_sat     <= (norm_sat && !wdata_hold[12]) || norm_sat_event;
                norm_refused <= (norm_refused && !wdata_hold[13]) || norm_refused_event;
            end else begin
                norm_sat     <= norm_sat || norm_sat_event;
                norm_refused <= norm_refused || norm_refused_event;
            end
        end

    end else begin : g_base

        assign norm_enable   = 1'b0;
        assign window_start  = '0;
        assign window_length = '0;
        assign target        = '0;
        assign norm_sat      = 1'b0;
        assign norm_refused  = 1'b0;

    end

    // STICKY STATUS
    // An event at the edge of a clearing write wins, so the bit stays set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun        <= 1'b0;
            sum_sat        <= 1'b0;
            interval_sat   <= 1'b0;
            config_clamped <= 1'b0;
        end else begin
            if (write && (word == STATUS_WORD)) begin
                overrun        <= (overrun && !wdata_hold[8]) || overrun_event;
                sum_sat        <= (sum_sat && !wdata_hold[9]) || sum_sat_event;
                interval_sat   <= (interval_sat && !wdata_hold[10]) || interval_sat_event;
                config_clamped <= (config_clamped && !wdata_hold[11]) || clamp_event;
            end else begin
                overrun        <= overrun || overrun_event;
                sum_sat        <= sum_sat || sum_sat_event;
                interval_sat   <= interval_sat || interval_sat_event;
                config_clamped <= config_clamped || clamp_event;
            end
        end
    end

    // COUNTERS
    // A clearing write that meets an event leaves the count at one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slip_ahead_count <= '0;
            slip_back_count  <= '0;
        end else if (write && (word == SLIP_COUNT_WORD)) begin
            slip_ahead_count <= {15'd0, slip_ahead_event};
            slip_back_count  <= {15'd0, slip_back_event};
        end else begin
            if (slip_ahead_event && (slip_ahead_count != COUNT_MAX)) begin
                slip_ahead_count <= slip_ahead_count + 16'd1;
            end
            if (slip_back_event && (slip_back_count != COUNT_MAX)) begin
                slip_back_count <= slip_back_count + 16'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= '0;
        end else if (write && (word == DROPPED_COUNT_WORD)) begin
            dropped_count <= {15'd0, dropped_event};
        end else if (dropped_event && (dropped_count != COUNT_MAX)) begin
            dropped_count <= dropped_count + 16'd1;
        end
    end

endmodule
