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

    reg        fault_armed;
    reg [8:0]  fault_address;
    reg [4:0]  fault_bit;
    reg        fault_value;
    reg [1:0]  fault_ports;
    reg [1:0]  fault_kind;
    reg [8:0]  fault_aggressor;
    string     fault_instance;
    string     requested_kind;
    integer    requested_address;
    integer    requested_bit;
    integer    requested_value;
    integer    requested_port;
    integer    requested_aggressor;

    // fault kinds
    localparam [1:0] STUCK         = 2'd0;
    localparam [1:0] TRANSITION    = 2'd1;
    localparam [1:0] COUPLING_RISE = 2'd2;
    localparam [1:0] COUPLING_FALL = 2'd3;

    assign write_mask = {{8{wmask0_reg[3]}}, {8{wmask0_reg[2]}}, {8{wmask0_reg[1]}}, {8{wmask0_reg[0]}}};
    assign write_word = (memory[addr0_reg] & ~write_mask) | (din0_reg & write_mask);

    // Optional fault, armed in the instance whose name holds
    // +sram_fault_instance, at bit +sram_fault_bit of word
    // +sram_fault_address. +sram_fault_kind selects it:
    //   stuck          reads see +sram_fault_value, the cell keeps what was
    //                  written. Without +sram_fault_port both ports see it,
    //                  with it only that port's reads, as a read-path fault.
    //   transition     no write changes the cell to +sram_fault_value
    //   coupling_rise  a write that raises the same bit of word
    //                  +sram_fault_aggressor sets the cell to +sram_fault_value
    //   coupling_fall  likewise when that bit falls
    function automatic bit name_holds(input string name, input string part);
        for (int i = 0; i + part.len() <= name.len(); i++)
            if (name.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        fault_armed     = 1'b0;
        fault_address   = 9'd0;
        fault_bit       = 5'd0;
        fault_value     = 1'b0;
        fault_ports     = 2'b11;
        fault_kind      = STUCK;
        fault_aggressor = 9'd0;
        if ($value$plusargs("sram_fault_instance=%s", fault_instance) &&
            name_holds($sformatf("%m"), fault_instance)) begin
            if (!$value$plusargs("sram_fault_address=%d", requested_address) ||
                !$value$plusargs("sram_fault_bit=%d", requested_bit) ||
                !$value$plusargs("sram_fault_value=%d", requested_value) ||
                requested_address < 0 || requested_address > 511 ||
                requested_bit < 0 || requested_bit > 31 ||
                requested_value < 0 || requested_value > 1)
                $fatal(1, "%m: +sram_fault_instance needs +sram_fault_address=0..511, +sram_fault_bit=0..31 and +sram_fault_value=0..1");
            if (!$value$plusargs("sram_fault_kind=%s", requested_kind))
                requested_kind = "stuck";
            case (requested_kind)
                "stuck":         fault_kind = STUCK;
                "transition":    fault_kind = TRANSITION;
                "coupling_rise": fault_kind = COUPLING_RISE;
                "coupling_fall": fault_kind = COUPLING_FALL;
                default:         $fatal(1, "%m: +sram_fault_kind=%s, expected stuck, transition, coupling_rise or coupling_fall",
                                        requested_kind);
            endcase
            if ($value$plusargs("sram_fault_port=%d", requested_port)) begin
                if (requested_port < 0 || requested_port > 1)
                    $fatal(1, "%m: +sram_fault_port must be 0 or 1");
                if (fault_kind != STUCK)
                    $fatal(1, "%m: +sram_fault_port applies to a stuck fault only");
                fault_ports = requested_port == 0 ? 2'b01 : 2'b10;
            end
            if (fault_kind == COUPLING_RISE || fault_kind == COUPLING_FALL) begin
                if (!$value$plusargs("sram_fault_aggressor=%d", requested_aggressor) ||
                    requested_aggressor < 0 || requested_aggressor > 511 || requested_aggressor == requested_address)
                    $fatal(1, "%m: a coupling fault needs +sram_fault_aggressor=0..511, another word than the cell's");
                fault_aggressor = requested_aggressor[8:0];
            end
            fault_armed   = 1'b1;
            fault_address = requested_address[8:0];
            fault_bit     = requested_bit[4:0];
            fault_value   = requested_value[0];
            case (fault_kind)
                STUCK:
                    if (fault_ports == 2'b11)
                        $display("INFO %m: bit %0d of word %0d stuck at %0d on both ports", fault_bit, fault_address, fault_value);
                    else
                        $display("INFO %m: bit %0d of word %0d stuck at %0d on the read data of port %0d",
                                 fault_bit, fault_address, fault_value, requested_port);
                TRANSITION:
                    $display("INFO %m: bit %0d of word %0d never written to %0d", fault_bit, fault_address, fault_value);
                default:
                    $display("INFO %m: bit %0d of word %0d set to %0d when bit %0d of word %0d %s",
                             fault_bit, fault_address, fault_value, fault_bit, fault_aggressor,
                             fault_kind == COUPLING_RISE ? "rises" : "falls");
            endcase
        end
    end

    // cell contents after a write of port 0
    function [31:0] cell_written(input [31:0] old_word, input [31:0] new_word);
        cell_written = new_word;
        if (fault_armed && fault_kind == TRANSITION && addr0_reg == fault_address &&
            new_word[fault_bit] == fault_value && old_word[fault_bit] != fault_value)
            cell_written[fault_bit] = old_word[fault_bit];
    endfunction

    function coupling_edge(input [31:0] old_word, input [31:0] new_word);
        coupling_edge = fault_armed && addr0_reg == fault_aggressor &&
                        ((fault_kind == COUPLING_RISE && !old_word[fault_bit] && new_word[fault_bit]) ||
                         (fault_kind == COUPLING_FALL && old_word[fault_bit] && !new_word[fault_bit]));
    endfunction

    function [31:0] cell_read(input [8:0] address, input port);
        cell_read = memory[address];
        if (fault_armed && fault_kind == STUCK && fault_ports[port] && address == fault_address)
            cell_read[fault_bit] = fault_value;
    endfunction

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
            memory[addr0_reg] <= cell_written(memory[addr0_reg], write_word);
            if (coupling_edge(memory[addr0_reg], write_word))
                memory[fault_address][fault_bit] <= fault_value;
        end
        if (!csb0_reg && web0_reg) begin
            dout0 <= cell_read(addr0_reg, 1'b0);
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
            dout1 <= cell_read(addr1_reg, 1'b1);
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
