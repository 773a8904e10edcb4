// Reads each finished page out in point order onto the readout stream and zeroes it behind the reads, 90 MHz grade.
module drain (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       rd_ready,
    input  logic                       run_end,
    input  logic                       run_end_page,
    input  logic [10:0]                run_end_length,
    input  logic [1:0][1:0][1:0][31:0] read_data,          // [page][I, Q][lo, hi]
    input  logic [2:0]                 pending_valid,      // [A1, A2, A3]
    input  logic [2:0]                 pending_page,
    input  logic [2:0][9:0]            pending_index,
    output logic [63:0]                rd_data,
    output logic                       rd_valid,
    output logic                       rd_last,
    output logic                       dr_valid,
    output logic                       dr_page,
    output logic [9:0]                 dr_addr,
    output logic                       dz_valid,
    output logic                       dz_page,
    output logic [9:0]                 dz_addr,
    output logic                       drain_last_issue,
    output logic                       drain_last_page,
    output logic                       drain_active
);

    localparam logic [3:0] CREDIT_LIMIT = 4'd3;
    localparam logic [3:0] BUFFER_DEPTH = 4'd4;

    // queue
    logic        queue_valid;
    logic        queue_page;
    logic [10:0] queue_length;
    logic        queue_enable;
    logic        queue_clk;

    // sequencer
    logic        sequencer_valid;
    logic        sequencer_page;
    logic [9:0]  sequencer_addr;
    logic [10:0] sequencer_length;

    // next read
    logic        head_valid;
    logic        head_page;
    logic [9:0]  head_addr;
    logic [10:0] head_length;
    logic        head_last;
    logic [2:0]  head_match;
    logic        head_pending;
    logic        issue;

    // credit
    logic [3:0]  in_flight;
    logic [3:0]  occupancy;
    logic        leaving;

    // reads in flight
    logic        dr_last;
    logic        d2_valid;
    logic        d2_page;
    logic [9:0]  d2_addr;
    logic        d2_last;
    logic        d3_valid;
    logic        d3_page;
    logic [9:0]  d3_addr;
    logic        d3_last;

    // output buffer
    logic             buffer_write;
    logic             buffer_clk;
    logic [63:0]      beat_data;
    logic [3:0][63:0] buffer_data;
    logic [3:0]       buffer_last;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       buffer_count;

    // NEXT READ
    // A page that ends while the drain is idle is read at its own run end edge, without passing the queue.
    always_comb begin
        if (sequencer_valid) begin
            head_valid  = 1'b1;
            head_page   = sequencer_page;
            head_addr   = sequencer_addr;
            head_length = sequencer_length;
        end else if (queue_valid) begin
            head_valid  = 1'b1;
            head_page   = queue_page;
            head_addr   = '0;
            head_length = queue_length;
        end else begin
            head_valid  = run_end;
            head_page   = run_end_page;
            head_addr   = '0;
            head_length = run_end_length;
        end
    end

    assign head_last = ({1'b0, head_addr} == (head_length - 11'd1));

    // A point in A1 to A3 is written at or after the capture edge of a read issued now, so a read of
    // its page and address waits until it has reached A4. Only a run cut short meets this.
    always_comb begin
        for (int stage = 0; stage < 3; stage++) begin
            head_match[stage] = pending_valid[stage] && (pending_page[stage] == head_page)
                                && (pending_index[stage] == head_addr);
        end
    end

    assign head_pending = |head_match;

    // CREDIT
    assign leaving   = rd_valid && rd_ready;
    assign in_flight = 4'(dr_valid) + 4'(d2_valid) + 4'(d3_valid);
    assign occupancy = 4'(buffer_count) + in_flight - 4'(leaving);
    assign issue     = head_valid && (occupancy <= CREDIT_LIMIT) && !head_pending;

    assign drain_last_issue = issue && head_last;
    assign drain_last_page  = head_page;
    assign drain_active     = sequencer_valid || queue_valid;

    // SEQUENCER AND QUEUE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequencer_valid  <= 1'b0;
            sequencer_page   <= 1'b0;
            sequencer_addr   <= '0;
            sequencer_length <= '0;
            queue_valid      <= 1'b0;
        end else begin
            sequencer_valid <= head_valid && !(issue && head_last);
            if (head_valid) begin
                sequencer_page   <= head_page;
                sequencer_addr   <= head_addr + 10'(issue);
                sequencer_length <= head_length;
            end
            if (run_end) begin
                queue_valid <= sequencer_valid || queue_valid;
            end else if (!sequencer_valid) begin
                queue_valid <= 1'b0;
            end
        end
    end

    // QUEUED PAGE
    // The gate also opens during reset, because a two-state simulation that starts with the reset low sees no
    // falling edge and would otherwise never load the reset values.
    assign queue_enable = run_end || !rst_n;

    clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_enable),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_page   <= 1'b0;
            queue_length <= '0;
        end else begin
            queue_page   <= run_end_page;
            queue_length <= run_end_length;
        end
    end

    // READS IN FLIGHT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dr_valid <= 1'b0;
            dr_page  <= 1'b0;
            dr_addr  <= '0;
            dr_last  <= 1'b0;
            d2_valid <= 1'b0;
            d2_page  <= 1'b0;
            d2_addr  <= '0;
            d2_last  <= 1'b0;
            d3_valid <= 1'b0;
            d3_page  <= 1'b0;
            d3_addr  <= '0;
            d3_last  <= 1'b0;
            dz_valid <= 1'b0;
            dz_page  <= 1'b0;
            dz_addr  <= '0;
        end else begin
            dr_valid <= issue;
            dr_page  <= head_page;
            dr_addr  <= head_addr;
            dr_last  <= head_last;
            d2_valid <= dr_valid;
            d2_page  <= dr_page;
            d2_addr  <= dr_addr;
            d2_last  <= dr_last;
            d3_valid <= d2_valid;
            d3_page  <= d2_page;
            d3_addr  <= d2_addr;
            d3_last  <= d2_last;
            dz_valid <= d3_valid;
            dz_page  <= d3_page;
            dz_addr  <= d3_addr;
        end
    end

    // OUTPUT BUFFER
    assign buffer_write = d3_valid;
    assign beat_data    = {read_data[d3_page][1][d3_addr[9]], read_data[d3_page][0][d3_addr[9]]};

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_write),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        buffer_data[write_pointer] <= beat_data;
        buffer_last[write_pointer] <= d3_last;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            buffer_count  <= '0;
        end else begin
            if (buffer_write) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (leaving) begin
                read_pointer <= read_pointer + 2'd1;
            end
            buffer_count <= buffer_count + 3'(buffer_write) - 3'(leaving);
        end
    end

    assign rd_valid = (buffer_count != 3'd0);
    assign rd_data  = buffer_data[read_pointer];
    assign rd_last  = rd_valid && buffer_last[read_pointer];

    // BUFFER AND QUEUE LIMITS
    always_comb begin
        assert final (!rst_n || ((4'(buffer_count) + in_flight) <= BUFFER_DEPTH));
        assert final (!rst_n || (!(run_end && sequencer_valid && queue_valid)));
    end

endmodule
