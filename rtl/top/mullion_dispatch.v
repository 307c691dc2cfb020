// ============================================================================
// mullion_dispatch.v
// Segment dispatcher and SRAM write port
// ============================================================================

module mullion_dispatch (
    input  wire         clk,
    input  wire         rst_n,

    // segment input
    input  wire         seg_valid,
    input  wire [31:0]  seg_data,
    input  wire         seg_last,
    output reg          seg_ready,

    // BIST
    input  wire         hold,
    output reg          idle,

    // segment SRAM port 0, one bus for the four decoders
    output reg  [3:0]   segmem_wr_en,
    output reg  [8:0]   segmem_wr_addr,
    output reg  [31:0]  segmem_wr_data,

    // descriptors, one bus for the four decoders
    output reg  [3:0]   block_valid,
    output reg          block_half,
    output reg  [16:0]  block_number,
    output reg  [10:0]  block_lcup,
    output reg  [10:0]  block_lref,
    output reg  [3:0]   block_planes,
    output reg  [1:0]   block_passes,
    output reg  [8:0]   block_words,
    input  wire [3:0]   block_release,
    input  wire [3:0]   block_release_half,
    input  wire [3:0]   block_error,

    // sticky flags: DECODE 3 to 0, SHORT, CLAMPED, OVERLONG
    output reg  [6:0]   error_flags
);

    // segment in progress, current_decoder is also the last one served
    reg          in_payload;
    reg  [1:0]   current_decoder;
    reg          current_half;
    reg  [8:0]   word_count;
    reg  [16:0]  next_number;

    // halves, bit 2n+h for half h of decoder n
    reg  [7:0]   free;
    reg  [3:0]   released;
    reg  [3:0]   released_half;
    reg  [3:0]   next_half;
    reg  [1:0]   target_decoder;
    reg          target_half;

    // header as received
    reg          header_taken;
    reg  [10:0]  header_lcup;
    reg  [10:0]  header_lref;
    reg  [3:0]   header_planes;
    reg  [1:0]   header_passes;
    reg  [16:0]  header_number;

    // header with clamping terms
    reg  [11:0]  stage_sum;
    reg  [10:0]  stage_lcup;
    reg  [10:0]  stage_lref;
    reg  [10:0]  stage_lref_room;
    reg  [3:0]   stage_planes;
    reg  [1:0]   stage_passes;
    reg  [16:0]  stage_number;
    reg  [1:0]   stage_decoder;
    reg          stage_half;

    // descriptor timing and checks
    reg          end_seen;
    reg          end_on_header;
    reg          empty_due;
    reg          overlong_seen;
    reg          clamped_seen;
    reg          short_seen;

    wire         transfer;
    wire         header_accept;
    wire         payload_accept;
    wire         payload_write;
    wire         in_payload_next;
    wire [7:0]   release_mask;
    wire [7:0]   available;
    wire [7:0]   target_mask;
    wire [7:0]   available_taken;
    wire [3:0]   next_half_taken;
    wire [3:0]   choice_kept;
    wire [3:0]   choice_taken;
    wire [3:0]   choice_next;
    wire [7:0]   free_next;
    wire         fire;
    wire [8:0]   fire_words;
    wire         clamped;
    wire [10:0]  sum_clamped;
    wire [10:0]  bytes_written;

    // Decoder whose next half is free, round-robin from the last one served.
    // Result is {valid, decoder, half}.
    function [3:0] choose;
        input [7:0] halves;
        input [3:0] next_halves;
        input [1:0] last;
        reg   [1:0] candidate;
        integer     step;
        begin
            choose = 4'd0;
            for (step = 4; step >= 1; step = step - 1) begin
                candidate = last + step[1:0];
                if (halves[{candidate, next_halves[candidate]}]) begin
                    choose = {1'b1, candidate, next_halves[candidate]};
                end
            end
        end
    endfunction

    // handshake
    assign transfer        = seg_valid & seg_ready;
    assign header_accept   = transfer & ~in_payload;
    assign payload_accept  = transfer & in_payload;
    assign payload_write   = payload_accept & ~word_count[8];
    assign in_payload_next = header_accept ? ~seg_last : (in_payload & ~(payload_accept & seg_last));

    // half bookkeeping
    genvar decoder;
    generate
        for (decoder = 0; decoder < 4; decoder = decoder + 1) begin : g_release
            assign release_mask[2 * decoder]     = released[decoder] & ~released_half[decoder];
            assign release_mask[2 * decoder + 1] = released[decoder] & released_half[decoder];
        end
    endgenerate

    // Both possible targets are chosen from registers, so that the late
    // seg_valid only selects between them.
    assign available       = free | release_mask;
    assign target_mask     = 8'd1 << {target_decoder, target_half};
    assign available_taken = available & ~target_mask;
    assign next_half_taken = next_half ^ (4'd1 << target_decoder);
    assign choice_kept     = choose(available, next_half, current_decoder);
    assign choice_taken    = choose(available_taken, next_half_taken, target_decoder);
    assign choice_next     = header_accept ? choice_taken : choice_kept;
    assign free_next       = header_accept ? available_taken : available;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released      <= 4'd0;
            released_half <= 4'd0;
        end else begin
            released      <= block_release;
            released_half <= block_release_half;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_ready       <= 1'b0;
            in_payload      <= 1'b0;
            free            <= 8'hFF;
            next_half       <= 4'd0;
            target_decoder  <= 2'd0;
            target_half     <= 1'b0;
            current_decoder <= 2'd3;
            current_half    <= 1'b0;
            idle            <= 1'b0;
        end else begin
            seg_ready      <= in_payload_next | (choice_next[3] & ~hold);
            in_payload     <= in_payload_next;
            free           <= free_next;
            target_decoder <= choice_next[2:1];
            target_half    <= choice_next[0];
            idle           <= ~in_payload & (&free);
            if (header_accept) begin
                next_half       <= next_half_taken;
                current_decoder <= target_decoder;
                current_half    <= target_half;
            end
        end
    end

    // payload words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count    <= 9'd0;
            next_number   <= 17'd0;
            segmem_wr_en  <= 4'd0;
            overlong_seen <= 1'b0;
        end else begin
            if (header_accept) begin
                word_count  <= 9'd0;
                next_number <= next_number + 17'd1;
            end else if (payload_write) begin
                word_count <= word_count + 9'd1;
            end
            segmem_wr_en[0] <= payload_write & (current_decoder == 2'd0);
            segmem_wr_en[1] <= payload_write & (current_decoder == 2'd1);
            segmem_wr_en[2] <= payload_write & (current_decoder == 2'd2);
            segmem_wr_en[3] <= payload_write & (current_decoder == 2'd3);
            overlong_seen   <= payload_accept & word_count[8];
        end
    end

    always @(posedge clk) begin
        segmem_wr_addr <= {current_half, word_count[7:0]};
        segmem_wr_data <= seg_data;
    end

    // header fields
    always @(posedge clk) begin
        if (header_accept) begin
            header_lcup   <= seg_data[10:0];
            header_lref   <= seg_data[21:11];
            header_planes <= seg_data[25:22];
            header_passes <= seg_data[27:26];
            header_number <= next_number;
        end
    end

    // Lengths are clamped from the registered header over two cycles, so
    // that no adder follows the late input. A header without payload
    // therefore has its descriptor two cycles after it instead of one.
    always @(posedge clk) begin
        if (header_taken) begin
            stage_sum       <= {1'b0, header_lcup} + {1'b0, header_lref};
            stage_lcup      <= header_lcup[10] ? 11'd1024 : header_lcup;
            stage_lref      <= header_lref;
            stage_lref_room <= header_lcup[10] ? 11'd0 : (11'd1024 - header_lcup);
            stage_planes    <= header_planes;
            stage_passes    <= header_passes;
            stage_number    <= header_number;
            stage_decoder   <= current_decoder;
            stage_half      <= current_half;
        end
    end

    // descriptor timing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_taken  <= 1'b0;
            end_seen      <= 1'b0;
            end_on_header <= 1'b0;
            empty_due     <= 1'b0;
        end else begin
            header_taken  <= header_accept;
            end_seen      <= transfer & seg_last;
            end_on_header <= header_accept & seg_last;
            empty_due     <= end_seen & end_on_header;
        end
    end

    // The descriptor is loaded at the edge at which the SRAM registers the
    // last payload word.
    assign fire          = (end_seen & ~end_on_header) | empty_due;
    assign fire_words    = empty_due ? 9'd0 : word_count;
    assign clamped       = (stage_sum > 12'd1024);
    assign sum_clamped   = clamped ? 11'd1024 : stage_sum[10:0];
    assign bytes_written = {fire_words, 2'b00};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_valid  <= 4'd0;
            clamped_seen <= 1'b0;
            short_seen   <= 1'b0;
        end else begin
            block_valid[0] <= fire & (stage_decoder == 2'd0);
            block_valid[1] <= fire & (stage_decoder == 2'd1);
            block_valid[2] <= fire & (stage_decoder == 2'd2);
            block_valid[3] <= fire & (stage_decoder == 2'd3);
            clamped_seen   <= fire & clamped;
            short_seen     <= fire & (bytes_written < sum_clamped);
        end
    end

    always @(posedge clk) begin
        if (fire) begin
            block_half   <= stage_half;
            block_number <= stage_number;
            block_lcup   <= stage_lcup;
            block_lref   <= clamped ? stage_lref_room : stage_lref;
            block_planes <= stage_planes;
            block_passes <= stage_passes;
            block_words  <= fire_words;
        end
    end

    // sticky flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_flags <= 7'd0;
        end else begin
            error_flags <= error_flags | {block_error, short_seen, clamped_seen, overlong_seen};
        end
    end

    // The checks below judge the design only once a reset has acted: from a
    // random start, as in gate-level runs, the registers hold no reachable
    // state until the first reset. The flag feeds the checks alone, so
    // synthesis removes it with them.
    reg checks_armed = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checks_armed <= 1'b0;
        end else begin
            checks_armed <= 1'b1;
        end
    end

    // A half is written only while it is allocated to the segment on the
    // input and no decoder holds it.
    always @(posedge clk) begin
        if (checks_armed && header_accept) begin
            assert (available[{target_decoder, target_half}]);
        end
    end

    always @(posedge clk) begin
        if (checks_armed && payload_write) begin
            assert (~free[{current_decoder, current_half}] & ~release_mask[{current_decoder, current_half}]);
        end
    end

endmodule
