// ============================================================================
// mullion_dec_refine.v
// Coefficient read-back, SigProp, MagRef and sample output
// ============================================================================

module mullion_dec_refine (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        test_se,

    // coefficient SRAM port 1
    output reg         coefmem_rd_en,
    output reg  [8:0]  coefmem_rd_addr,
    input  wire [31:0] coefmem_rd_data,

    // refinement streams
    input  wire [31:0] sigprop_word,
    input  wire        sigprop_valid,
    output wire        sigprop_take,
    output wire        sigprop_next,
    input  wire [31:0] magref_word,
    input  wire        magref_valid,
    output wire        magref_take,
    output wire        magref_next,

    // significance ring
    input  wire        ring_valid,
    output wire        ring_ready,
    input  wire [31:0] ring_sig,

    // samples to the merger
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg  [23:0] out_tag,
    input  wire        out_ready,

    // half release
    output reg         block_release,
    output reg         block_release_half,
    output reg         block_error,

    // unpacker link
    input  wire [3:0]  unpack_stripes,
    output wire [3:0]  refine_stripes,
    input  wire [16:0] link_number,
    input  wire        link_half,
    input  wire [3:0]  link_planes,
    input  wire [1:0]  link_passes,
    input  wire        link_error
);

    // Words read but not yet formatted. The loop from a read to the release
    // of its word is 19 cycles at full rate, because a patch waits for the
    // patch after next (right neighbours of the SigProp group) and for the
    // group's sign bits. Five more words let the SigProp run ahead of the
    // output and absorb the wait for a block's first SigProp word. At most
    // seven patches are then in flight, within the eight records.
    localparam BUFFER_WORDS = 24;

    // ========================================================================
    // Read issue
    // ========================================================================

    // read_position is {block parity, stripe, column pair, row} of the next
    // read, so its top four bits count the stripes fully read.
    reg  [9:0] read_position;
    reg  [4:0] reserved;
    wire       format_load;

    wire read_issue = (unpack_stripes != read_position[9:6]) && (reserved < BUFFER_WORDS);

    assign refine_stripes = read_position[9:6];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_position   <= 10'd0;
            reserved        <= 5'd0;
            coefmem_rd_en   <= 1'b0;
            coefmem_rd_addr <= 9'd0;
        end else begin
            read_position <= read_position + {9'd0, read_issue};
            reserved      <= reserved + {4'd0, read_issue} - {4'd0, format_load};
            coefmem_rd_en <= read_issue;
            if (read_issue) begin
                coefmem_rd_addr <= {read_position[8:6], read_position[1:0], read_position[5:2]};
            end
        end
    end

    // ========================================================================
    // Block descriptors
    // ========================================================================

    // Sampled from the unpacker at the first read of a block. Its error flag
    // is final once the unpacker has written the whole block, which the first
    // read of stripe 7 waits for.
    reg [16:0] block_number_store [0:1];
    reg [1:0]  block_half_store;
    reg [3:0]  block_planes_store [0:1];
    reg [1:0]  block_passes_store [0:1];
    reg [1:0]  block_error_store;

    wire read_parity = read_position[9];

    // PASSES gates the streams, so it is reset.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            block_passes_store[0] <= 2'd0;
            block_passes_store[1] <= 2'd0;
        end else if (read_issue && (read_position[8:0] == 9'd0)) begin
            block_passes_store[read_parity] <= link_passes;
        end
    end

    always @(posedge clk_core) begin
        if (read_issue && (read_position[8:0] == 9'd0)) begin
            block_number_store[read_parity] <= link_number;
            block_half_store[read_parity]   <= link_half;
            block_planes_store[read_parity] <= link_planes;
        end
        if (read_issue && (read_position[8:0] == 9'h1c0)) begin
            block_error_store[read_parity] <= link_error;
        end
    end

    // ========================================================================
    // Arrival
    // ========================================================================

    // A read issued in cycle n has its word in read_data in cycle n+4.
    reg [3:0]  in_flight;
    reg [31:0] read_data;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            in_flight <= 4'd0;
        end else begin
            in_flight <= {in_flight[2:0], read_issue};
        end
    end

    always @(posedge clk_core) begin
        read_data <= coefmem_rd_data;
    end

    wire arrive = in_flight[3];

    // Cleanup significance of each patch, column 2c in bits 3:0 and column
    // 2c+1 in bits 7:4, row i at bit i.
    reg  [7:0] record_sig    [0:7];
    reg  [3:0] record_total  [0:7];
    reg  [7:0] record_new    [0:7];
    reg  [7:0] record_sign   [0:7];
    reg  [7:0] record_refine [0:7];
    reg  [7:0] arrived;
    reg  [1:0] arrive_row;
    reg  [2:0] partial_left;
    reg  [2:0] partial_right;

    wire       sig_left  = read_data[14:0] != 15'd0;
    wire       sig_right = read_data[30:16] != 15'd0;
    wire [7:0] patch_sig = {sig_right, partial_right, sig_left, partial_left};

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            arrived    <= 8'd0;
            arrive_row <= 2'd0;
        end else if (arrive) begin
            arrive_row <= arrive_row + 2'd1;
            if (arrive_row == 2'd3) begin
                arrived <= arrived + 8'd1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (arrive) begin
            if (arrive_row == 2'd3) begin
                record_sig[arrived[2:0]]   <= patch_sig;
                record_total[arrived[2:0]] <= {3'd0, sig_right} + {3'd0, partial_right[2]} + {3'd0, partial_right[1]} +
                                              {3'd0, partial_right[0]} + {3'd0, sig_left} + {3'd0, partial_left[2]} +
                                              {3'd0, partial_left[1]} + {3'd0, partial_left[0]};
            end else begin
                partial_left[arrive_row]  <= sig_left;
                partial_right[arrive_row] <= sig_right;
            end
        end
    end

    // ========================================================================
    // Word buffer
    // ========================================================================

    reg  [4:0]  write_slot;
    reg  [4:0]  read_slot;
    wire [31:0] buffer_word [0:BUFFER_WORDS-1];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_slot <= 5'd0;
            read_slot  <= 5'd0;
        end else begin
            if (arrive) begin
                write_slot <= (write_slot == BUFFER_WORDS - 1) ? 5'd0 : write_slot + 5'd1;
            end
            if (format_load) begin
                read_slot <= (read_slot == BUFFER_WORDS - 1) ? 5'd0 : read_slot + 5'd1;
            end
        end
    end

    // one gated bank per word, written once per pass through the buffer
    genvar slot;
    generate
        for (slot = 0; slot < BUFFER_WORDS; slot = slot + 1) begin : g_word
            wire       word_clock;
            reg [31:0] word;

            mullion_clock_gate u_gate (
                .clk       (clk_core),
                .enable    (arrive && (write_slot == slot)),
                .test_se   (test_se),
                .gated_clk (word_clock)
            );

            always @(posedge word_clock) begin
                word <= read_data;
            end

            assign buffer_word[slot] = word;
        end
    endgenerate

    // ========================================================================
    // MagRef
    // ========================================================================

    reg  [7:0]  refine_patch;
    wire [7:0]  refine_window;
    wire [6:0]  refine_count_next;

    // The significance of the next patch and its bit count are read from
    // the records a cycle ahead.
    reg        refine_ready;
    reg        refine_active;
    reg  [7:0] refine_sig;
    reg  [3:0] refine_total;

    // A patch uses at most 8 bits, so 8 bits left after this cycle cover
    // the patch in the next, and 32 cover the last four patches of a block,
    // during which the stream moves to the next block early.
    reg        refine_enough;
    reg        refine_deep;
    reg        refine_early;

    wire       refine_go     = refine_ready && (!refine_active || refine_enough || refine_early);
    wire       refine_finish = refine_go && (refine_patch[6:0] == 7'd127);
    wire       refine_switch = (refine_patch[6:2] == 5'd31) && refine_deep && !refine_early;
    wire [7:0] refine_after  = refine_patch + 8'd1;
    wire [7:0] stay_lead     = arrived - refine_patch;
    wire [7:0] after_lead    = arrived - refine_after;
    wire [7:0] stay_sig      = record_sig[refine_patch[2:0]];
    wire [7:0] after_sig     = record_sig[refine_after[2:0]];
    wire [3:0] stay_total    = record_total[refine_patch[2:0]];
    wire [3:0] after_total   = record_total[refine_after[2:0]];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            refine_patch <= 8'd0;
            refine_ready <= 1'b0;
        end else if (refine_go) begin
            refine_patch <= refine_after;
            refine_ready <= (after_lead != 8'd0) && !after_lead[7];
        end else begin
            refine_ready <= (stay_lead != 8'd0) && !stay_lead[7];
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            refine_enough <= 1'b0;
            refine_deep   <= 1'b0;
            refine_early  <= 1'b0;
        end else begin
            refine_enough <= (refine_count_next >= 7'd8) && !refine_finish;
            refine_deep   <= (refine_count_next >= 7'd32) && !refine_finish;
            refine_early  <= !refine_finish && (refine_early || refine_switch);
        end
    end

    wire stay_active  = block_passes_store[refine_patch[7]] == 2'd3;
    wire after_active = block_passes_store[refine_after[7]] == 2'd3;

    always @(posedge clk_core) begin
        refine_sig    <= refine_go ? after_sig : stay_sig;
        refine_total  <= refine_go ? after_total : stay_total;
        refine_active <= refine_go ? after_active : stay_active;
    end

    // one bit per cleanup-significant sample, in column order
    reg [7:0] refine_bits;
    reg [2:0] refine_rank;
    integer   sample;

    always @(*) begin
        refine_rank = 3'd0;
        for (sample = 0; sample < 8; sample = sample + 1) begin
            refine_bits[sample] = refine_active && refine_sig[sample] && refine_window[refine_rank];
            refine_rank         = refine_rank + {2'd0, refine_sig[sample]};
        end
    end

    always @(posedge clk_core) begin
        if (refine_go) begin
            record_refine[refine_patch[2:0]] <= refine_bits;
        end
    end

    mullion_dec_bitbuf #(
        .WIDTH      (48),
        .VIEW       (8),
        .SHIFT_BITS (4),
        .AHEAD      (1),
        .REVERSE    (1)
    ) u_magref (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .stream_word  (magref_word),
        .stream_valid (magref_valid),
        .stream_take  (magref_take),
        .stream_next  (magref_next),
        .amount       (refine_total),
        .advance      (refine_go && refine_active),
        .switch       (refine_switch),
        .finish       (refine_finish),
        .keep         (7'd0),
        .window       (refine_window),
        .level        (refine_count_next)
    );

    // ========================================================================
    // SigProp
    // ========================================================================

    wire [63:0] record_sig_flat;
    wire [7:0]  sigprop_done;
    wire        sigprop_write;
    wire [2:0]  sigprop_slot;
    wire [7:0]  sigprop_new;
    wire [7:0]  sigprop_sign;

    genvar record;
    generate
        for (record = 0; record < 8; record = record + 1) begin : g_record
            assign record_sig_flat[8*record +: 8] = record_sig[record];
        end
    endgenerate

    mullion_dec_sigprop u_sigprop (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .sigprop_word  (sigprop_word),
        .sigprop_valid (sigprop_valid),
        .sigprop_take  (sigprop_take),
        .sigprop_next  (sigprop_next),
        .ring_valid    (ring_valid),
        .ring_ready    (ring_ready),
        .ring_sig      (ring_sig),
        .record_sig    (record_sig_flat),
        .arrived       (arrived),
        .enable        ({block_passes_store[1][1], block_passes_store[0][1]}),
        .done          (sigprop_done),
        .result_write  (sigprop_write),
        .result_slot   (sigprop_slot),
        .result_new    (sigprop_new),
        .result_sign   (sigprop_sign)
    );

    always @(posedge clk_core) begin
        if (sigprop_write) begin
            record_new[sigprop_slot]  <= sigprop_new;
            record_sign[sigprop_slot] <= sigprop_sign;
        end
    end

    // ========================================================================
    // Format stage
    // ========================================================================

    reg  [9:0] format_position;
    wire [7:0] format_patch = format_position[9:2];
    wire [1:0] format_row   = format_position[1:0];
    wire [2:0] format_slot  = format_patch[2:0];
    wire       format_parity = format_patch[7];

    // MagRef and SigProp never fall behind the format stage, so a patch is
    // ready when both have moved past it.
    wire       format_ready = (refine_patch != format_patch) && (sigprop_done != format_patch);

    reg        f_valid;
    reg [31:0] f_word;
    reg [1:0]  f_refine;
    reg [1:0]  f_new;
    reg [1:0]  f_sign;
    reg [3:0]  f_planes;
    reg [7:0]  f_patch;
    reg        f_last;
    reg        skid_valid;

    wire push = f_valid && !skid_valid;

    assign format_load = format_ready && (!f_valid || push);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            format_position <= 10'd0;
            f_valid         <= 1'b0;
        end else begin
            format_position <= format_position + {9'd0, format_load};
            if (format_load) begin
                f_valid <= 1'b1;
            end else if (push) begin
                f_valid <= 1'b0;
            end
        end
    end

    wire [7:0] row_refine = record_refine[format_slot];
    wire [7:0] row_new    = record_new[format_slot];
    wire [7:0] row_sign   = record_sign[format_slot];

    always @(posedge clk_core) begin
        if (format_load) begin
            f_word   <= buffer_word[read_slot];
            f_refine <= {row_refine[{1'b1, format_row}], row_refine[{1'b0, format_row}]};
            f_new    <= {row_new[{1'b1, format_row}], row_new[{1'b0, format_row}]};
            f_sign   <= {row_sign[{1'b1, format_row}], row_sign[{1'b0, format_row}]};
            f_planes <= block_planes_store[format_parity];
            f_patch  <= format_patch;
            f_last   <= (format_patch[6:0] == 7'd127) && (format_row == 2'd3);
        end
    end

    // two's complement samples
    wire [15:0] half_step = (16'd1 << f_planes) >> 1;
    reg  [15:0] magnitude [0:1];
    reg  [31:0] samples;
    integer     side;

    always @(*) begin
        for (side = 0; side < 2; side = side + 1) begin
            if (f_word[16*side +: 15] != 15'd0) begin
                magnitude[side] = ({1'b0, f_word[16*side +: 15]} << f_planes) | (f_refine[side] ? half_step : 16'd0);
                samples[16*side +: 16] = f_word[16*side + 15] ? (16'd0 - magnitude[side]) : magnitude[side];
            end else begin
                magnitude[side] = f_new[side] ? half_step : 16'd0;
                samples[16*side +: 16] = f_sign[side] ? (16'd0 - magnitude[side]) : magnitude[side];
            end
        end
    end

    // ========================================================================
    // Output register and skid
    // ========================================================================

    // out_ready only steers the output and skid registers, so it arrives
    // late without reaching the format stage.
    reg [31:0] skid_data;
    reg [7:0]  skid_patch;
    reg        skid_last;
    reg        out_last;
    reg        out_parity;

    wire out_free = !out_valid || out_ready;
    wire out_take = out_valid && out_ready;

    // The block number, half and error flag are looked up by block parity
    // after the format stage. Reads run at most 24 words ahead of it, so a
    // parity's descriptor is replaced only once the format stage is about
    // 490 words into the next block.
    wire [7:0] load_patch  = skid_valid ? skid_patch : f_patch;
    wire       load_parity = load_patch[7];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid <= skid_valid || push;
            end
            if (skid_valid) begin
                skid_valid <= !out_ready;
            end else begin
                skid_valid <= push && !out_free;
            end
        end
    end

    always @(posedge clk_core) begin
        if (out_free) begin
            out_data   <= skid_valid ? skid_data : samples;
            out_tag    <= {block_number_store[load_parity], load_patch[6:0]};
            out_last   <= skid_valid ? skid_last : f_last;
            out_parity <= load_parity;
        end
        if (push && !out_free) begin
            skid_data  <= samples;
            skid_patch <= f_patch;
            skid_last  <= f_last;
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            block_release      <= 1'b0;
            block_release_half <= 1'b0;
            block_error        <= 1'b0;
        end else begin
            block_release <= out_take && out_last;
            block_error   <= out_take && out_last && block_error_store[out_parity];
            if (out_take && out_last) begin
                block_release_half <= block_half_store[out_parity];
            end
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    wire [3:0] read_lead = unpack_stripes - read_position[9:6];

    // The checks below judge the design only once a reset has acted: from a
    // random start, as in gate-level runs, the registers hold no reachable
    // state until the first reset. The flag feeds the checks alone, so
    // synthesis removes it with them.
    reg checks_armed = 1'b0;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            checks_armed <= 1'b0;
        end else begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk_core) if (checks_armed && read_issue) assert ((read_lead != 4'd0) && (read_lead <= 4'd8));

endmodule
