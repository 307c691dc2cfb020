// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v
// Silent simulation model of the SRAM macro
// ============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    inout  wire        vccd1,
    inout  wire        vssd1,
`endif
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] memory [0:511];

    reg        csb0_reg;
    reg        web0_reg;
    reg [3:0]  wmask0_reg;
    reg [8:0]  addr0_reg;
    reg [31:0] din0_reg;
    reg        csb1_reg;
    reg [8:0]  addr1_reg;

    wire [31:0] write_mask;
    wire [31:0] write_word;

    assign write_mask = {{8{wmask0_reg[3]}}, {8{wmask0_reg[2]}}, {8{wmask0_reg[1]}}, {8{wmask0_reg[0]}}};
    assign write_word = (memory[addr0_reg] & ~write_mask) | (din0_reg & write_mask);

    // Inputs are registered at the rising edge, and the write and the reads
    // take place at the falling edge. A port that does not read in a cycle
    // drives X from that falling edge on, so a capture one cycle late fails.
    // Each edge has a block of its own, because synthesis reads a block
    // with both edges of one clock as a flop with an asynchronous reset.
    always @(posedge clk0) begin
        csb0_reg   <= csb0;
        web0_reg   <= web0;
        wmask0_reg <= wmask0;
        addr0_reg  <= addr0;
        din0_reg   <= din0;
    end

    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            memory[addr0_reg] <= write_word;
        end
        if (!csb0_reg && web0_reg) begin
            dout0 <= memory[addr0_reg];
        end else begin
            dout0 <= 32'bx;
        end
    end

    always @(posedge clk1) begin
        csb1_reg  <= csb1;
        addr1_reg <= addr1;
    end

    always @(negedge clk1) begin
        if (!csb1_reg) begin
            dout1 <= memory[addr1_reg];
        end else begin
            dout1 <= 32'bx;
        end
    end

    // A write and a read of one address in one cycle return undefined data.
    always @(posedge clk0) begin
        if (!csb0 && !web0 && !csb1) begin
            assert (addr0 != addr1);
        end
    end

endmodule
