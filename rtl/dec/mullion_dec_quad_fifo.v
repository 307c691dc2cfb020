// ============================================================================
// mullion_dec_quad_fifo.v
// Quad FIFO from the VLC decoder to the unpacker
// ============================================================================

module mullion_dec_quad_fifo #(
    parameter DEPTH = 8
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        test_se,

    // two quads of a pair
    input  wire        push,
    input  wire [18:0] push_first,
    input  wire [18:0] push_second,
    output wire        space,

    // to the unpacker
    output wire        quad_valid,
    input  wire        quad_ready,
    output wire [3:0]  quad_rho,
    output wire [3:0]  quad_emb_k,
    output wire [3:0]  quad_emb_1,
    output wire [4:0]  quad_u,
    output wire        quad_first,
    output wire        quad_last
);

    reg  [2:0]         read_pointer;
    reg  [2:0]         write_pointer;
    reg  [3:0]         count;
    wire [DEPTH*19-1:0] entries;

    wire pop = quad_valid && quad_ready;

    assign space      = count <= DEPTH - 2;
    assign quad_valid = count != 4'd0;

    assign {quad_first, quad_last, quad_u, quad_emb_1, quad_emb_k, quad_rho} =
        entries[19 * read_pointer +: 19];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_pointer  <= 3'd0;
            write_pointer <= 3'd0;
            count         <= 4'd0;
        end else begin
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            if (push) begin
                write_pointer <= write_pointer + 3'd2;
            end
            count <= count + {2'd0, push, 1'b0} - {3'd0, pop};
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            wire        first_here  = write_pointer == slot;
            wire        second_here = write_pointer + 3'd1 == slot;
            wire        entry_clock;
            reg  [18:0] entry;

            mullion_clock_gate u_gate (
                .clk       (clk_core),
                .enable    (push && (first_here || second_here)),
                .test_se   (test_se),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= first_here ? push_first : push_second;
            end

            assign entries[19 * slot +: 19] = entry;
        end
    endgenerate

endmodule
