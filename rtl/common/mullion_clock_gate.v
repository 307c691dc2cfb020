// ============================================================================
// mullion_clock_gate.v
// Integrated clock gate with scan test enable
// ============================================================================

module mullion_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_se,
    output wire gated_clk
);

    sky130_fd_sc_hd__sdlclkp_4 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_se),
        .GCLK (gated_clk)
    );

endmodule
