// ============================================================================
// mullion_outcome_probe.sv
// BIST outcome held still while the register block samples it
// ============================================================================

`timescale 1ns/1ps

// The register block takes start_completed at every clk_reg edge at which its
// synchronized acknowledge and its request are both high. The outcome
// crosses without a synchronizer, so it must not change in the register
// cycle that ends at such an edge.
module mullion_outcome_probe (
    input wire clk_core,
    input wire clk_reg,
    input wire start_completed,
    input wire acknowledge_sync,
    input wire start_request
);

    logic    sampled_before = 1'b0;
    realtime core_edge      = 0.0;
    int      answers        = 0;
    int      unstable       = 0;

    // The outcome is a clk_core flop, so its value at a clk_reg edge is the
    // one taken at the last core edge.
    always @(posedge clk_core)
        core_edge = $realtime;

    always @(posedge clk_reg) begin
        if (acknowledge_sync && start_request) begin
            answers++;
            if (start_completed !== sampled_before) begin
                unstable++;
                $error("%m: start_completed changed to %b within the register cycle that ends at the clk_reg edge taking it, last core edge %0.3f ns before",
                       start_completed, $realtime - core_edge);
            end
        end
        sampled_before = start_completed;
    end

    always @(negedge clk_reg) begin
        mullion_t1_tb.outcome_probe_attached = 1'b1;
        mullion_t1_tb.outcome_answers        = answers;
    end

    final
        $display("INFO outcome probe: %0d answers taken, %0d of them with the outcome changed in the register cycle before",
                 answers, unstable);

endmodule

bind mullion_t1 mullion_outcome_probe outcome_probe (
    .clk_core         (u_bist.clk),
    .clk_reg          (u_regs.clk),
    .start_completed  (u_bist.start_completed),
    .acknowledge_sync (u_regs.acknowledge_sync),
    .start_request    (u_regs.start_request)
);
