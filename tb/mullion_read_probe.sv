// ============================================================================
// mullion_read_probe.sv
// Read round trip at the partition's SRAM ports
// ============================================================================

`timescale 1ns/1ps

// Port 1 reads as each SRAM model registered them. SRAM n is numbered as in
// BIST_PASS, 0 to 3 for the segment SRAMs and 4 to 7 for the coefficient
// SRAMs.
package mullion_read_trace;

    typedef struct {
        realtime     edge_time;
        logic [8:0]  address;
        logic [31:0] data;
    } read_event;

    read_event reads [8][$];

    function automatic int index_in(input string name, input string prefix);
        for (int i = 0; i + prefix.len() < name.len(); i++)
            if (name.substr(i, i + prefix.len() - 1) == prefix)
                return name[i + prefix.len()] - "0";
        return -1;
    endfunction

endpackage

// ----------------------------------------------------------------------------
// SRAM side
// ----------------------------------------------------------------------------

// dout1 changes only after falling edges, so the data of a read registered
// at one rising edge is sampled at the next.
module mullion_sram_read_probe (
    input wire        clk1,
    input wire        csb1,
    input wire [8:0]  addr1,
    input wire [31:0] dout1
);

    int      sram;
    bit      pending = 1'b0;
    realtime pending_time;
    logic [8:0] pending_address;

    initial begin
        sram = mullion_read_trace::index_in($sformatf("%m"), "u_segmem");
        if (sram < 0)
            sram = 4 + mullion_read_trace::index_in($sformatf("%m"), "u_coefmem");
        if (sram < 0 || sram > 7)
            $fatal(1, "%m: no SRAM number in the instance name");
    end

    always @(posedge clk1) begin
        if (pending)
            mullion_read_trace::reads[sram].push_back('{pending_time, pending_address, dout1});
        pending         = !csb1;
        pending_time    = $realtime;
        pending_address = addr1;
    end

endmodule

// ----------------------------------------------------------------------------
// Partition side
// ----------------------------------------------------------------------------

// A read issued in cycle n shows at the partition's pins in n+1 and is
// registered by the SRAM at the edge that ends n+1. Its data shows at the
// partition's data pin in n+3 and is in the input register in n+4. The
// latency counted here is therefore the cycle of the data at the pin, less
// the cycle of the request at the pin, plus two. Pins are sampled at the
// falling edge.
module mullion_memory_read_probe #(parameter int KIND = 0) (
    input wire        clk_core,
    input wire        rst_core_n,
    input wire        rd_en,
    input wire [8:0]  rd_addr,
    input wire [31:0] rd_data
);

    localparam int    HISTORY = 16;
    localparam int    LIMIT   = 8;
    localparam string MEMORY  = KIND == 0 ? "segment" : "coefficient";

    typedef struct {
        longint      cycle;
        realtime     edge_time;
        logic [8:0]  address;
        bit          known;
        logic [31:0] data;
        bit          ambiguous;
    } request;

    int          decoder;
    int          sram;
    int          bound;
    longint      cycle = 0;
    logic [31:0] history [HISTORY];
    request      pending [$];
    logic [31:0] recent_data [$];
    bit          stamp_next = 1'b0;

    // figures
    int          longest   = -1;
    int          shortest  = -1;
    longint      measured  = 0;
    longint      ambiguous = 0;

    initial begin
        decoder = mullion_read_trace::index_in($sformatf("%m"), "u_dec");
        if (decoder < 0 || decoder > 3)
            $fatal(1, "%m: no decoder number in the instance name");
        sram = KIND == 0 ? decoder : 4 + decoder;
        if (!$value$plusargs({MEMORY, "_read_bound=%d"}, bound))
            bound = 4;
    end

    // the SRAM's event for a read registered at the given edge
    function automatic bit take_event(input realtime edge_time, output logic [8:0] address,
                                      output logic [31:0] data);
        while (mullion_read_trace::reads[sram].size() > 0 &&
               mullion_read_trace::reads[sram][0].edge_time < edge_time - 0.001)
            void'(mullion_read_trace::reads[sram].pop_front());
        if (mullion_read_trace::reads[sram].size() == 0 ||
            mullion_read_trace::reads[sram][0].edge_time > edge_time + 0.001)
            return 1'b0;
        address = mullion_read_trace::reads[sram][0].address;
        data    = mullion_read_trace::reads[sram][0].data;
        void'(mullion_read_trace::reads[sram].pop_front());
        return 1'b1;
    endfunction

    always @(negedge clk_core) begin : sample
        request      next;
        logic [8:0]  address;
        logic [31:0] data;
        int          found;

        cycle++;
        history[cycle % HISTORY] = rd_data;
        if (!rst_core_n) begin
            pending.delete();
            recent_data.delete();
            stamp_next = 1'b0;
            disable sample;
        end

        // data of earlier requests, in issue order
        while (pending.size() > 0) begin
            if (!pending[0].known) begin
                if (cycle - pending[0].cycle < 2)
                    break;
                if (!take_event(pending[0].edge_time, address, data)) begin
                    $error("%m: %s read of word %0d at the pins of decoder %0d in cycle %0d was not registered by SRAM %0d at the next edge",
                           MEMORY, pending[0].address, decoder, pending[0].cycle, sram);
                    void'(pending.pop_front());
                    continue;
                end
                if (address != pending[0].address)
                    $error("%m: SRAM %0d registered word %0d for the %s read of word %0d in cycle %0d",
                           sram, address, MEMORY, pending[0].address, pending[0].cycle);
                pending[0].known = 1'b1;
                pending[0].data  = data;
                foreach (recent_data[i])
                    if (recent_data[i] == data)
                        pending[0].ambiguous = 1'b1;
                if (history[pending[0].cycle % HISTORY] == data)
                    pending[0].ambiguous = 1'b1;
                recent_data.push_back(data);
                if (recent_data.size() > LIMIT)
                    void'(recent_data.pop_front());
            end

            // A word equal to one of the last reads may be on the pin early,
            // so such a read is only held to the bound.
            found = -1;
            for (longint c = pending[0].cycle + 1; c <= cycle && found < 0; c++)
                if (history[c % HISTORY] == pending[0].data)
                    found = int'(c - pending[0].cycle);
            if (found < 0 && cycle - pending[0].cycle < LIMIT)
                break;
            if (found < 0)
                $error("%m: %s read of word %0d by decoder %0d in cycle %0d: data %h not at the partition's pin within %0d cycles",
                       MEMORY, pending[0].address, decoder, pending[0].cycle, pending[0].data, LIMIT);
            else if (found + 2 > bound)
                $error("%m: %s read of word %0d by decoder %0d in cycle %0d reached the input register after %0d cycles, above %0d",
                       MEMORY, pending[0].address, decoder, pending[0].cycle, found + 2, bound);
            else if (pending[0].ambiguous)
                ambiguous++;
            else begin
                measured++;
                if (found + 2 > longest)
                    longest = found + 2;
                if (shortest < 0 || found + 2 < shortest)
                    shortest = found + 2;
            end
            void'(pending.pop_front());
        end

        // new request at the pins, registered at the coming rising edge
        stamp_next = rd_en;
        if (rd_en) begin
            next.cycle     = cycle;
            next.edge_time = 0.0;
            next.address   = rd_addr;
            next.known     = 1'b0;
            next.data      = 32'h0;
            next.ambiguous = 1'b0;
            pending.push_back(next);
        end
    end

    always @(posedge clk_core)
        if (stamp_next && pending.size() > 0) begin
            pending[pending.size() - 1].edge_time = $realtime;
            stamp_next = 1'b0;
        end

    final
        $display("INFO decoder %0d %s reads: %0d measured, %0d to %0d cycles, %0d held to the bound only (data equal to a recent read)",
                 decoder, MEMORY, measured, shortest, longest, ambiguous);

endmodule

// The probes publish their figures to the testbench, which prints them.
module mullion_partition_read_probe (
    input wire        clk_core,
    input wire        rst_core_n,
    input wire        segmem_rd_en,
    input wire [8:0]  segmem_rd_addr,
    input wire [31:0] segmem_rd_data,
    input wire        coefmem_rd_en,
    input wire [8:0]  coefmem_rd_addr,
    input wire [31:0] coefmem_rd_data
);

    mullion_memory_read_probe #(.KIND(0)) segment_reads (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .rd_en      (segmem_rd_en),
        .rd_addr    (segmem_rd_addr),
        .rd_data    (segmem_rd_data)
    );

    mullion_memory_read_probe #(.KIND(1)) coefficient_reads (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .rd_en      (coefmem_rd_en),
        .rd_addr    (coefmem_rd_addr),
        .rd_data    (coefmem_rd_data)
    );

    always @(negedge clk_core) begin
        mullion_t1_tb.read_probe_attached = 1'b1;
        if (segment_reads.longest > mullion_t1_tb.read_latency_measured[0])
            mullion_t1_tb.read_latency_measured[0] = segment_reads.longest;
        if (coefficient_reads.longest > mullion_t1_tb.read_latency_measured[1])
            mullion_t1_tb.read_latency_measured[1] = coefficient_reads.longest;
    end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 mullion_sram_read_probe sram_read_probe (
    .clk1  (clk1),
    .csb1  (csb1),
    .addr1 (addr1),
    .dout1 (dout1)
);

bind mullion_dec mullion_partition_read_probe read_probe (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .segmem_rd_en    (segmem_rd_en),
    .segmem_rd_addr  (segmem_rd_addr),
    .segmem_rd_data  (segmem_rd_data),
    .coefmem_rd_en   (coefmem_rd_en),
    .coefmem_rd_addr (coefmem_rd_addr),
    .coefmem_rd_data (coefmem_rd_data)
);
