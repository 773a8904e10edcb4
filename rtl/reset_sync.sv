// Reset synchronizer with asynchronous assertion and a two-stage release.
module reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic meta_q;
    logic sync_q;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    // scan mode bypass
    assign rst_n_out = scan_mode ? arst_n : sync_q;

endmodule
