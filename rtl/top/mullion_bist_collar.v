// ============================================================================
// mullion_bist_collar.v
// BIST collar: input muxes, compare and MISR
// ============================================================================

module mullion_bist_collar #(
    parameter [2:0] INDEX = 3'd0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_se,

    // march chain
    input  wire        march_select_in,
    input  wire        march_clear_in,
    input  wire        march_read_in,
    input  wire        march_write_in,
    input  wire        march_data_in,
    input  wire [8:0]  march_addr_in,
    output reg         march_select,
    output reg         march_clear,
    output reg         march_read,
    output reg         march_write,
    output reg         march_data,
    output reg  [8:0]  march_addr,

    // functional side
    input  wire        func_enable0,
    input  wire        func_write0,
    input  wire [8:0]  func_addr0,
    input  wire [31:0] func_din0,
    input  wire        func_enable1,
    input  wire [8:0]  func_addr1,

    // SRAM side
    output wire        sram_enable0,
    output wire        sram_write0,
    output wire [8:0]  sram_addr0,
    output wire [31:0] sram_din0,
    output wire        sram_enable1,
    output wire [8:0]  sram_addr1,
    input  wire [31:0] sram_rd_data0,
    input  wire [31:0] sram_rd_data1,

    // result
    input  wire [2:0]  signature_select,
    input  wire [31:0] signature_in,
    output wire [31:0] signature_out,
    output reg         pass
);

    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

    reg         check_issued;
    reg         check_issued_expect;
    reg         check_due;
    reg         check_due_expect;
    reg  [31:0] misr;

    wire [31:0] expected;
    wire [31:0] port0_feedback;
    wire [31:0] port0_folded;
    wire [31:0] port1_feedback;
    wire [31:0] misr_folded;
    wire        match;
    wire        result_enable;
    wire        result_clk;

    // chain stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            march_select <= 1'b0;
            march_clear  <= 1'b0;
            march_read   <= 1'b0;
            march_write  <= 1'b0;
        end else begin
            march_select <= march_select_in;
            march_clear  <= march_clear_in;
            march_read   <= march_read_in;
            march_write  <= march_write_in;
        end
    end

    always @(posedge clk) begin
        march_data <= march_data_in;
        march_addr <= march_addr_in;
    end

    // SRAM input muxes
    assign sram_enable0 = march_select ? (march_read | march_write) : func_enable0;
    assign sram_write0  = march_select ? march_write : func_write0;
    assign sram_addr0   = march_select ? march_addr : func_addr0;
    assign sram_din0    = march_select ? {32{march_data}} : func_din0;
    assign sram_enable1 = march_select ? march_read : func_enable1;
    assign sram_addr1   = march_select ? march_addr : func_addr1;

    // Read data reaches the capture flops two cycles after the stage issues
    // the read, so the check is delayed to match.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_issued <= 1'b0;
            check_due    <= 1'b0;
        end else begin
            check_issued <= march_read;
            check_due    <= check_issued;
        end
    end

    always @(posedge clk) begin
        check_issued_expect <= march_data;
        check_due_expect    <= check_issued_expect;
    end

    // compare
    assign expected = {32{check_due_expect}};
    assign match    = (sram_rd_data0 == expected) & (sram_rd_data1 == expected);

    // Port 0 and then port 1 are folded with a shift each, because both
    // ports read equal data and would cancel in a single fold.
    assign port0_feedback = misr[31] ? POLYNOMIAL : 32'd0;
    assign port0_folded   = {misr[30:0], 1'b0} ^ port0_feedback ^ sram_rd_data0;
    assign port1_feedback = port0_folded[31] ? POLYNOMIAL : 32'd0;
    assign misr_folded    = {port0_folded[30:0], 1'b0} ^ port1_feedback ^ sram_rd_data1;

    // results
    assign result_enable = march_clear | check_due;

    mullion_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (result_enable),
        .test_se   (test_se),
        .gated_clk (result_clk)
    );

    // Results have no reset, because the first operation of a run clears
    // them and the register block masks them until the run completes.
    always @(posedge result_clk) begin
        if (march_clear) begin
            misr <= 32'd0;
            pass <= 1'b1;
        end else begin
            misr <= misr_folded;
            pass <= pass & match;
        end
    end

    // signature read-back chain
    assign signature_out = (signature_select == INDEX) ? misr : signature_in;

endmodule
