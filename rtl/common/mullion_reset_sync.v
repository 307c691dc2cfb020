// ============================================================================
// mullion_reset_sync.v
// Reset synchronizer with scan bypass
// ============================================================================

module mullion_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    // asynchronous assert, synchronous release
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In test mode the pin reaches every register, so that scan controls reset.
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
