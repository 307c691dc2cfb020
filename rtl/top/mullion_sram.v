// ============================================================================
// mullion_sram.v
// SRAM macro with read capture and scan deselect
// ============================================================================

module mullion_sram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_se,
    input  wire        enable0,
    input  wire        write0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    input  wire        enable1,
    input  wire [8:0]  addr1,
    output reg  [31:0] rd_data0,
    output reg  [31:0] rd_data1
);

    wire        chip_select0_n;
    wire        chip_select1_n;
    wire        write0_n;
    wire [31:0] macro_dout0;
    wire [31:0] macro_dout1;
    wire        capture0_clk;
    wire        capture1_clk;

    reg         read0_issued;
    reg         read1_issued;

    // Both ports are deselected during scan shift, so that random shift data
    // never writes the array or disturbs the capture banks.
    assign chip_select0_n = ~(enable0 & ~test_se);
    assign chip_select1_n = ~(enable1 & ~test_se);
    assign write0_n       = ~write0;

    // macro
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (chip_select0_n),
        .web0   (write0_n),
        .wmask0 (4'b1111),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (chip_select1_n),
        .addr1  (addr1),
        .dout1  (macro_dout1)
    );

    // reads registered by the macro
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read0_issued <= 1'b0;
            read1_issued <= 1'b0;
        end else begin
            read0_issued <= ~chip_select0_n & write0_n;
            read1_issued <= ~chip_select1_n;
        end
    end

    // capture banks
    mullion_clock_gate u_capture0_gate (
        .clk       (clk),
        .enable    (read0_issued),
        .test_se   (test_se),
        .gated_clk (capture0_clk)
    );

    mullion_clock_gate u_capture1_gate (
        .clk       (clk),
        .enable    (read1_issued),
        .test_se   (test_se),
        .gated_clk (capture1_clk)
    );

    // The macro drives dout after the falling edge, so these flops get half a
    // cycle and must stay beside the dout pins on the macro's clock tap.
    always @(posedge capture0_clk) begin
        rd_data0 <= macro_dout0;
    end

    always @(posedge capture1_clk) begin
        rd_data1 <= macro_dout1;
    end

endmodule
