// Host side of the register port, a four-phase handshake on host_clk, with gated data registers, 90 MHz grade.
module reg_port (
    input  logic        host_clk,
    input  logic        host_rst_n,
    input  logic        scan_en,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic        ack_level,
    input  logic [31:0] rdata_hold,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        req_hold,
    output logic [7:0]  addr_hold,
    output logic        we_hold,
    output logic [31:0] wdata_hold
);

    typedef enum logic [1:0] {
        IDLE = 2'd0,
        REQ  = 2'd1,
        ACK  = 2'd2,
        REL  = 2'd3
    } state_t;

    state_t state;
    logic   req_q;
    logic   ack_sync;
    logic   take;
    logic   answer;
    logic   read_data_enable;
    logic   read_data_clk;
    logic   hold_clk;

    // ACKNOWLEDGE SYNCHRONIZER
    sync_2ff #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (host_clk),
        .rst_n (host_rst_n),
        .d     (ack_level),
        .q     (ack_sync)
    );

    // HANDSHAKE
    // A stale acknowledge from an access cut short by a reset must fall before a new request is taken.
    assign take = (state == IDLE) && req_q && !ack_sync;

    assign answer = (state == REQ) && ack_sync;

    always_ff @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            req_q    <= 1'b0;
            state    <= IDLE;
            req_hold <= 1'b0;
            reg_ack  <= 1'b0;
        end else begin
            req_q <= reg_req;
            case (state)
                IDLE: begin
                    if (take) begin
                        req_hold <= 1'b1;
                        state    <= REQ;
                    end
                end
                REQ: begin
                    if (answer) begin
                        reg_ack <= 1'b1;
                        state   <= ACK;
                    end
                end
                ACK: begin
                    if (!req_q) begin
                        req_hold <= 1'b0;
                        state    <= REL;
                    end
                end
                REL: begin
                    if (!ack_sync) begin
                        reg_ack <= 1'b0;
                        state   <= IDLE;
                    end
                end
            endcase
        end
    end

    // READ DATA
    // The gate also opens during reset, because a two-state simulation that starts with the reset low sees no
    // falling edge and would otherwise never load the reset value.
    assign read_data_enable = answer || !host_rst_n;

    clock_gate u_read_data_gate (
        .clk         (host_clk),
        .enable      (read_data_enable),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            reg_rdata <= '0;
        end else begin
            reg_rdata <= rdata_hold;
        end
    end

    // HOLDS
    // No reset here, because a core access already under way must keep its address and data through a host reset.
    clock_gate u_hold_gate (
        .clk         (host_clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        addr_hold  <= reg_addr;
        we_hold    <= reg_we;
        wdata_hold <= reg_wdata;
    end

endmodule
