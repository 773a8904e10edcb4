// Run control, clear and accumulation of the point sums into two pages of SRAM.
module accumulator (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       a0_valid,
    input  logic [9:0]                 a0_index,
    input  logic                       a0_wrap,
    input  logic                       a0_take,
    input  logic signed [15:0]         a0_i,
    input  logic signed [15:0]         a0_q,
    input  logic                       run,
    input  logic [10:0]                active_length,
    input  logic                       dr_valid,
    input  logic                       dr_page,
    input  logic [9:0]                 dr_addr,
    input  logic                       dz_valid,
    input  logic                       dz_page,
    input  logic [9:0]                 dz_addr,
    input  logic                       drain_last_issue,
    input  logic                       drain_last_page,
    input  logic                       norm_enable_active,
    input  logic                       norm_measured,
    input  logic [9:0]                 window_start,
    input  logic [9:0]                 window_length,
    output logic                       run_active,
    output logic                       run_boundary,
    output logic                       run_started,
    output logic                       accum_page,
    output logic                       clearing,
    output logic                       run_end,
    output logic                       run_end_page,
    output logic [10:0]                run_end_length,
    output logic [1:0][1:0][1:0][31:0] read_data,          // [page][I, Q][lo, hi]
    output logic [2:0]                 pending_valid,      // [A1, A2, A3]
    output logic [2:0]                 pending_page,
    output logic [2:0][9:0]            pending_index,
    output logic                       overrun_event,
    output logic                       dropped_event,
    output logic                       sum_sat_event,
    output logic                       norm_refused_event
);

    localparam logic [8:0] CLEAR_LAST = 9'd511;

    // run control
    logic        active;
    logic        run_page;
    logic        next_page;
    logic [10:0] run_l;
    logic [1:0]  busy;
    logic [1:0]  busy_next;
    logic        wrap;
    logic        boundary;
    logic        idle_last;   // the last wrap was a boundary that started no run
    logic        start;
    logic        belongs;
    logic        point_page;
    logic        norm_fits;
    logic        norm_hold;

    // clear
    logic [8:0]  clear_address;
    logic        clear_last;

    // accumulation stages
    logic               a1_valid;
    logic               a1_page;
    logic [9:0]         a1_index;
    logic signed [15:0] a1_i;
    logic signed [15:0] a1_q;
    logic               a2_valid;
    logic               a2_page;
    logic [9:0]         a2_index;
    logic signed [15:0] a2_i;
    logic signed [15:0] a2_q;
    logic               a3_valid;
    logic               a3_page;
    logic [9:0]         a3_index;
    logic signed [15:0] a3_i;
    logic signed [15:0] a3_q;
    logic               a4_write;
    logic               a4_clear;
    logic               a4_page;
    logic [9:0]         a4_index;
    logic signed [31:0] a4_sum_i;
    logic signed [31:0] a4_sum_q;
    logic               a5_write;
    logic               a5_page;
    logic [9:0]         a5_index;
    logic signed [31:0] a5_sum_i;
    logic signed [31:0] a5_sum_q;
    logic               a6_write;
    logic               a6_page;
    logic [9:0]         a6_index;
    logic signed [31:0] a6_sum_i;
    logic signed [31:0] a6_sum_q;

    // sum and forwarding
    logic               hit4;
    logic               hit5;
    logic               hit6;
    logic signed [31:0] base_i;
    logic signed [31:0] base_q;
    logic signed [32:0] wide_i;
    logic signed [32:0] wide_q;
    logic               sat_i;
    logic               sat_q;
    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;

    // macro ports, [page][lo, hi] and [page][I, Q][lo, hi]
    logic [1:0][1:0]            accumulator_read;
    logic [1:0][1:0]            drain_read;
    logic [1:0][1:0]            accumulator_write;
    logic [1:0][1:0]            drain_write;
    logic [1:0][1:0]            read_enable;
    logic [1:0][1:0][8:0]       read_address;
    logic [1:0][1:0]            write_enable;
    logic [1:0][1:0][8:0]       write_address;
    logic [1:0][1:0][1:0][31:0] write_data;
    logic [1:0][1:0][1:0][31:0] macro_data;

    // RUN CONTROL
    // A normalized run needs a window that ends 16 points before L and a measured interferogram before it.
    assign norm_fits = 12'(window_start) + 12'(window_length) + 12'd16 <= 12'(active_length);
    assign norm_hold = norm_enable_active && (!norm_fits || !norm_measured);

    // The grid tags the wraps at which it took the configuration, and those are the boundaries, with the wrap
    // after a boundary that started no run, which the grid's run view then takes too.
    assign wrap     = a0_valid && a0_wrap;
    assign boundary = wrap && (a0_take || idle_last);
    assign run_end  = boundary && active;
    assign start    = boundary && run && !norm_hold && !busy[next_page];

    assign dropped_event = boundary && run && !norm_hold && busy[next_page];
    assign overrun_event = dropped_event && active;

    assign norm_refused_event = boundary && run && norm_enable_active && !norm_fits;

    assign belongs    = a0_valid && (boundary ? start : active);
    assign point_page = start ? next_page : run_page;

    always_comb begin
        busy_next = busy;
        if (start) begin
            busy_next[next_page] = 1'b1;
        end
        if (drain_last_issue) begin
            busy_next[drain_last_page] = 1'b0;
        end
        if (clear_last) begin
            busy_next = 2'b00;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active    <= 1'b0;
            run_page  <= 1'b0;
            next_page <= 1'b0;
            run_l     <= '0;
            busy      <= 2'b11;
        end else begin
            busy <= busy_next;
            if (start) begin
                active    <= 1'b1;
                run_page  <= next_page;
                next_page <= !next_page;
                run_l     <= active_length;
            end else if (boundary) begin
                active <= 1'b0;
            end
        end
    end

    // Registered for the way back to the grid's run view.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_boundary <= 1'b0;
            run_started  <= 1'b0;
            idle_last    <= 1'b0;
        end else begin
            run_boundary <= boundary;
            run_started  <= start;
            if (wrap) begin
                idle_last <= boundary && !start;
            end
        end
    end

    assign run_active     = active;
    assign accum_page     = run_page;
    assign run_end_page   = run_page;
    assign run_end_length = run_l;

    // CLEAR
    // The clear counts its address in the A4 write register, whose sums are zero with no point in A3.
    assign clear_address = a4_clear ? (a4_index[8:0] + 9'd1) : 9'd0;
    assign clear_last    = clearing && (clear_address == CLEAR_LAST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
        end else if (clear_last) begin
            clearing <= 1'b0;
        end
    end

    // A1 TO A3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a1_valid <= 1'b0;
            a1_page  <= 1'b0;
            a1_index <= '0;
            a1_i     <= '0;
            a1_q     <= '0;
            a2_valid <= 1'b0;
            a2_page  <= 1'b0;
            a2_index <= '0;
            a2_i     <= '0;
            a2_q     <= '0;
            a3_valid <= 1'b0;
            a3_page  <= 1'b0;
            a3_index <= '0;
            a3_i     <= '0;
            a3_q     <= '0;
        end else begin
            a1_valid <= belongs;
            a1_page  <= point_page;
            a1_index <= a0_index;
            a1_i     <= a0_i;
            a1_q     <= a0_q;
            a2_valid <= a1_valid;
            a2_page  <= a1_page;
            a2_index <= a1_index;
            a2_i     <= a1_i;
            a2_q     <= a1_q;
            a3_valid <= a2_valid;
            a3_page  <= a2_page;
            a3_index <= a2_index;
            a3_i     <= a2_i;
            a3_q     <= a2_q;
        end
    end

    // POINTS NOT YET WRITTEN
    assign pending_valid = {a3_valid, a2_valid, a1_valid};
    assign pending_page  = {a3_page, a2_page, a1_page};
    assign pending_index = {a3_index, a2_index, a1_index};

    // READ DATA REGISTERS
    always_ff @(posedge clk) begin
        read_data <= macro_data;
    end

    // FORWARDING
    // The three sums before this point are not yet in the macro, so the newest matching one replaces the read.
    assign hit4 = a4_write && (a4_page == a3_page) && (a4_index == a3_index);
    assign hit5 = a5_write && (a5_page == a3_page) && (a5_index == a3_index);
    assign hit6 = a6_write && (a6_page == a3_page) && (a6_index == a3_index);

    always_comb begin
        if (hit4) begin
            base_i = a4_sum_i;
            base_q = a4_sum_q;
        end else if (hit5) begin
            base_i = a5_sum_i;
            base_q = a5_sum_q;
        end else if (hit6) begin
            base_i = a6_sum_i;
            base_q = a6_sum_q;
        end else begin
            base_i = read_data[a3_page][0][a3_index[9]];
            base_q = read_data[a3_page][1][a3_index[9]];
        end
    end

    // SATURATING SUM
    assign wide_i = 33'(base_i) + 33'(a3_i);
    assign wide_q = 33'(base_q) + 33'(a3_q);
    assign sat_i  = (wide_i[32] != wide_i[31]);
    assign sat_q  = (wide_q[32] != wide_q[31]);
    assign sum_i  = sat_i ? {wide_i[32], {31{!wide_i[32]}}} : wide_i[31:0];
    assign sum_q  = sat_q ? {wide_q[32], {31{!wide_q[32]}}} : wide_q[31:0];

    assign sum_sat_event = a3_valid && (sat_i || sat_q);

    // A4 TO A6
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a4_write <= 1'b0;
            a4_clear <= 1'b0;
            a4_page  <= 1'b0;
            a4_index <= '0;
            a4_sum_i <= '0;
            a4_sum_q <= '0;
            a5_write <= 1'b0;
            a5_page  <= 1'b0;
            a5_index <= '0;
            a5_sum_i <= '0;
            a5_sum_q <= '0;
            a6_write <= 1'b0;
            a6_page  <= 1'b0;
            a6_index <= '0;
            a6_sum_i <= '0;
            a6_sum_q <= '0;
        end else begin
            a4_write <= a3_valid;
            a4_clear <= clearing;
            a4_page  <= a3_page;
            a4_index <= clearing ? {1'b0, clear_address} : a3_index;
            a4_sum_i <= a3_valid ? sum_i : '0;
            a4_sum_q <= a3_valid ? sum_q : '0;
            a5_write <= a4_write;
            a5_page  <= a4_page;
            a5_index <= a4_index;
            a5_sum_i <= a4_sum_i;
            a5_sum_q <= a4_sum_q;
            a6_write <= a5_write;
            a6_page  <= a5_page;
            a6_index <= a5_index;
            a6_sum_i <= a5_sum_i;
            a6_sum_q <= a5_sum_q;
        end
    end

    // PORT SHARING
    // Port 1 reads for A1 or the drain, port 0 writes for A4, the clear or the drain's zero write.
    always_comb begin
        for (int page = 0; page < 2; page++) begin
            for (int half = 0; half < 2; half++) begin
                accumulator_read[page][half]  = a1_valid && (a1_page == page[0]) && (a1_index[9] == half[0]);
                drain_read[page][half]        = dr_valid && (dr_page == page[0]) && (dr_addr[9] == half[0]);
                accumulator_write[page][half] = a4_clear || (a4_write && (a4_page == page[0]) && (a4_index[9] == half[0]));
                drain_write[page][half]       = dz_valid && (dz_page == page[0]) && (dz_addr[9] == half[0]);
                read_enable[page][half]       = accumulator_read[page][half] || drain_read[page][half];
                read_address[page][half]      = drain_read[page][half] ? dr_addr[8:0] : a1_index[8:0];
                write_enable[page][half]      = accumulator_write[page][half] || drain_write[page][half];
                write_address[page][half]     = drain_write[page][half] ? dz_addr[8:0] : a4_index[8:0];
                write_data[page][0][half]     = drain_write[page][half] ? 32'd0 : a4_sum_i;
                write_data[page][1][half]     = drain_write[page][half] ? 32'd0 : a4_sum_q;
            end
        end
    end

    // never both on one port
    always_comb begin
        assert final (!rst_n || ((accumulator_read & drain_read) == '0));
        assert final (!rst_n || ((accumulator_write & drain_write) == '0));
    end

    // MEMORIES
    sram_512x32 u_sram_p0_i_lo (
        .clk        (clk),
        .read_en    (read_enable[0][0]),
        .read_addr  (read_address[0][0]),
        .read_data  (macro_data[0][0][0]),
        .write_en   (write_enable[0][0]),
        .write_addr (write_address[0][0]),
        .write_data (write_data[0][0][0])
    );

    sram_512x32 u_sram_p0_i_hi (
        .clk        (clk),
        .read_en    (read_enable[0][1]),
        .read_addr  (read_address[0][1]),
        .read_data  (macro_data[0][0][1]),
        .write_en   (write_enable[0][1]),
        .write_addr (write_address[0][1]),
        .write_data (write_data[0][0][1])
    );

    sram_512x32 u_sram_p0_q_lo (
        .clk        (clk),
        .read_en    (read_enable[0][0]),
        .read_addr  (read_address[0][0]),
        .read_data  (macro_data[0][1][0]),
        .write_en   (write_enable[0][0]),
        .write_addr (write_address[0][0]),
        .write_data (write_data[0][1][0])
    );

    sram_512x32 u_sram_p0_q_hi (
        .clk        (clk),
        .read_en    (read_enable[0][1]),
        .read_addr  (read_address[0][1]),
        .read_data  (macro_data[0][1][1]),
        .write_en   (write_enable[0][1]),
        .write_addr (write_address[0][1]),
        .write_data (write_data[0][1][1])
    );

    sram_512x32 u_sram_p1_i_lo (
        .clk        (clk),
        .read_en    (read_enable[1][0]),
        .read_addr  (read_address[1][0]),
        .read_data  (macro_data[1][0][0]),
        .write_en   (write_enable[1][0]),
        .write_addr (write_address[1][0]),
        .write_data (write_data[1][0][0])
    );

    sram_512x32 u_sram_p1_i_hi (
        .clk        (clk),
        .read_en    (read_enable[1][1]),
        .read_addr  (read_address[1][1]),
        .read_data  (macro_data[1][0][1]),
        .write_en   (write_enable[1][1]),
        .write_addr (write_address[1][1]),
        .write_data (write_data[1][0][1])
    );

    sram_512x32 u_sram_p1_q_lo (
        .clk        (clk),
        .read_en    (read_enable[1][0]),
        .read_addr  (read_address[1][0]),
        .read_data  (macro_data[1][1][0]),
        .write_en   (write_enable[1][0]),
        .write_addr (write_address[1][0]),
        .write_data (write_data[1][1][0])
    );

    sram_512x32 u_sram_p1_q_hi (
        .clk        (clk),
        .read_en    (read_enable[1][1]),
        .read_addr  (read_address[1][1]),
        .read_data  (macro_data[1][1][1]),
        .write_en   (write_enable[1][1]),
        .write_addr (write_address[1][1]),
        .write_data (write_data[1][1][1])
    );

endmodule
