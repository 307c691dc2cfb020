// ============================================================================
// mullion_dec_context.v
// Line-pair significance context and ring to the refinement
// ============================================================================

module mullion_dec_context (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        test_se,

    // quad decoded by the VLC decoder
    input  wire        advance,
    input  wire [3:0]  rho,
    output wire        advance_ready,

    // position and row-above context of the next quad
    output reg  [3:0]  quad_column,
    output reg  [3:0]  line_pair,
    output reg  [1:0]  above,

    // top row of line pairs 2, 4, ... 14
    output wire        ring_valid,
    input  wire        ring_ready,
    output wire [31:0] ring_sig
);

    localparam RING_DEPTH = 2;

    // ========================================================================
    // Rows
    // ========================================================================

    // One register serves as the bottom row above and the bottom row being
    // written. Quad x's columns 2x and 2x+1 are written one cycle after the
    // quad, by when the context of quad x+1 has read columns 2x+1 to 2x+4.
    // At the end of a row the next quad is column 0, whose window, columns
    // -1 to 2, was written many quads before, so the window never waits for
    // the quad being decoded.
    reg  [31:0] bottom_row;
    reg  [31:0] top_row;

    wire        row_end      = quad_column == 4'd15;
    wire        ring_row     = row_end && !line_pair[0] && (line_pair != 4'd0);
    wire [3:0]  next_column  = quad_column + 4'd1;
    wire [3:0]  next_pair    = row_end ? line_pair + 4'd1 : line_pair;

    reg         write_pending;
    reg         write_ring;
    reg  [3:0]  write_rho;
    reg  [3:0]  write_column;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_pending <= 1'b0;
            write_ring    <= 1'b0;
        end else begin
            write_pending <= advance;
            write_ring    <= advance && ring_row;
        end
    end

    always @(posedge clk_core) begin
        write_rho    <= rho;
        write_column <= quad_column;
    end

    reg  [31:0] bottom_written;
    reg  [31:0] top_written;

    always @(*) begin
        bottom_written = bottom_row;
        top_written    = top_row;
        bottom_written[2 * write_column]     = write_rho[1];
        bottom_written[2 * write_column + 1] = write_rho[3];
        top_written[2 * write_column]        = write_rho[0];
        top_written[2 * write_column + 1]    = write_rho[2];
    end

    // columns -1 to 32 of the row above the next quad
    wire [33:0] source = {1'b0, bottom_row, 1'b0};

    wire [3:0] window = source[2 * next_column +: 4];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            quad_column <= 4'd0;
            line_pair   <= 4'd0;
            above       <= 2'd0;
        end else if (advance) begin
            quad_column <= next_column;
            line_pair   <= next_pair;
            if (next_pair == 4'd0) begin
                above <= 2'd0;
            end else begin
                above <= {window[3] | window[2], window[1] | window[0]};
            end
        end
    end

    wire row_clock;

    mullion_clock_gate u_row_gate (
        .clk       (clk_core),
        .enable    (write_pending),
        .test_se   (test_se),
        .gated_clk (row_clock)
    );

    always @(posedge row_clock) begin
        bottom_row <= bottom_written;
        top_row    <= top_written;
    end

    // ========================================================================
    // Ring
    // ========================================================================

    wire [RING_DEPTH*32-1:0] ring_entries;
    reg                      ring_read;
    reg                      ring_write;
    reg  [1:0]               ring_count;

    wire ring_push = write_ring;
    wire ring_pop  = ring_valid && ring_ready;

    assign advance_ready = !ring_row || (ring_count != 2'd2);
    assign ring_valid    = ring_count != 2'd0;
    assign ring_sig      = ring_entries[32 * ring_read +: 32];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ring_read  <= 1'b0;
            ring_write <= 1'b0;
            ring_count <= 2'd0;
        end else begin
            if (ring_pop) begin
                ring_read <= !ring_read;
            end
            if (ring_push) begin
                ring_write <= !ring_write;
            end
            ring_count <= ring_count + {1'b0, ring_push} - {1'b0, ring_pop};
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < RING_DEPTH; slot = slot + 1) begin : g_ring
            wire        entry_clock;
            reg  [31:0] entry;

            mullion_clock_gate u_gate (
                .clk       (clk_core),
                .enable    (ring_push && (ring_write == slot)),
                .test_se   (test_se),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= top_written;
            end

            assign ring_entries[32 * slot +: 32] = entry;
        end
    endgenerate

endmodule
