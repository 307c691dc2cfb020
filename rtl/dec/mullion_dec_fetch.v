// ============================================================================
// mullion_dec_fetch.v
// Segment SRAM port 1 reader for five byte streams
// ============================================================================

module mullion_dec_fetch #(
    parameter PREFETCH_DEPTH = 4
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        test_se,

    // descriptor from the dispatcher
    input  wire        block_valid,
    input  wire        block_half,
    input  wire [16:0] block_number,
    input  wire [10:0] block_lcup,
    input  wire [10:0] block_lref,
    input  wire [3:0]  block_planes,
    input  wire [1:0]  block_passes,
    input  wire [8:0]  block_words,

    // segment SRAM port 1
    output reg         segmem_rd_en,
    output reg  [8:0]  segmem_rd_addr,
    input  wire [31:0] segmem_rd_data,

    // streams
    output wire [31:0] magsgn_word,
    output wire        magsgn_valid,
    input  wire        magsgn_take,
    input  wire        magsgn_next,
    output wire [31:0] mel_word,
    output wire        mel_valid,
    input  wire        mel_take,
    input  wire        mel_next,
    output wire [31:0] vlc_word,
    output wire        vlc_valid,
    input  wire        vlc_take,
    input  wire        vlc_next,
    output wire [31:0] sigprop_word,
    output wire        sigprop_valid,
    input  wire        sigprop_take,
    input  wire        sigprop_next,
    output wire [31:0] magref_word,
    output wire        magref_valid,
    input  wire        magref_take,
    input  wire        magref_next,

    // block of the VLC stream's consumer
    output wire        front_valid,
    output wire        front_skip,
    output wire        front_error,
    output wire [16:0] front_number,
    output wire        front_half,
    output wire [3:0]  front_planes,
    output wire [1:0]  front_passes
);

    localparam STREAMS = 5;
    localparam MEL     = 1;
    localparam VLC     = 2;

    // ========================================================================
    // Descriptor input register
    // ========================================================================

    reg        descriptor_valid;
    reg        descriptor_half;
    reg [16:0] descriptor_number;
    reg [10:0] descriptor_lcup;
    reg [10:0] descriptor_lref;
    reg [3:0]  descriptor_planes;
    reg [1:0]  descriptor_passes;
    reg [8:0]  descriptor_words;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            descriptor_valid <= 1'b0;
        end else begin
            descriptor_valid <= block_valid;
        end
    end

    always @(posedge clk_core) begin
        descriptor_half   <= block_half;
        descriptor_number <= block_number;
        descriptor_lcup   <= block_lcup;
        descriptor_lref   <= block_lref;
        descriptor_planes <= block_planes;
        descriptor_passes <= block_passes;
        descriptor_words  <= block_words;
    end

    // ========================================================================
    // Block slots
    // ========================================================================

    reg  [1:0]  slot_valid;
    reg  [1:0]  slot_ready;
    reg  [1:0]  slot_skip;
    reg  [1:0]  slot_error;
    reg  [10:0] slot_scup      [0:1];
    wire [1:0]  slot_block     [0:1];
    wire [1:0]  slot_half;
    wire [16:0] slot_number    [0:1];
    wire [10:0] slot_lcup      [0:1];
    wire [10:0] slot_lref      [0:1];
    wire [3:0]  slot_planes    [0:1];
    wire [1:0]  slot_passes    [0:1];
    wire [8:0]  slot_words     [0:1];

    reg         allocate_slot;
    reg  [1:0]  allocate_block;

    wire [1:0]  consumer_block [0:STREAMS-1];
    wire [1:0]  fetch_block    [0:STREAMS-1];

    // setup results, written by the setup engine below
    reg         setup_slot;
    wire        setup_done;
    wire        setup_skip;
    wire        setup_error;
    wire [10:0] setup_scup;

    // A slot is free once every stream has moved past its block.
    reg  [1:0]  slot_release;
    integer     stream_index;
    integer     slot_index;
    integer     update_slot;

    always @(*) begin
        for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin
            slot_release[slot_index] = slot_valid[slot_index] && slot_ready[slot_index];
            for (stream_index = 0; stream_index < STREAMS; stream_index = stream_index + 1) begin
                if (((consumer_block[stream_index] - slot_block[slot_index]) != 2'd1) &&
                    ((consumer_block[stream_index] - slot_block[slot_index]) != 2'd2)) begin
                    slot_release[slot_index] = 1'b0;
                end
            end
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            slot_valid    <= 2'b00;
            slot_ready    <= 2'b00;
            allocate_slot <= 1'b0;
            allocate_block  <= 2'd0;
        end else begin
            for (update_slot = 0; update_slot < 2; update_slot = update_slot + 1) begin
                if (slot_release[update_slot]) begin
                    slot_valid[update_slot] <= 1'b0;
                    slot_ready[update_slot] <= 1'b0;
                end
            end
            if (setup_done) begin
                slot_ready[setup_slot] <= 1'b1;
            end
            if (descriptor_valid) begin
                slot_valid[allocate_slot] <= 1'b1;
                slot_ready[allocate_slot] <= 1'b0;
                allocate_slot             <= !allocate_slot;
                allocate_block            <= allocate_block + 2'd1;
            end
        end
    end

    genvar descriptor_slot;
    generate
        for (descriptor_slot = 0; descriptor_slot < 2; descriptor_slot = descriptor_slot + 1) begin : g_slot
            wire        slot_clock;
            reg  [1:0]  block;
            reg         half;
            reg  [16:0] number;
            reg  [10:0] lcup;
            reg  [10:0] lref;
            reg  [3:0]  planes;
            reg  [1:0]  passes;
            reg  [8:0]  words;

            mullion_clock_gate u_gate (
                .clk       (clk_core),
                .enable    (descriptor_valid && (allocate_slot == descriptor_slot)),
                .test_se   (test_se),
                .gated_clk (slot_clock)
            );

            always @(posedge slot_clock) begin
                block  <= allocate_block;
                half   <= descriptor_half;
                number <= descriptor_number;
                lcup   <= descriptor_lcup;
                lref   <= descriptor_lref;
                planes <= descriptor_planes;
                passes <= descriptor_passes;
                words  <= descriptor_words;
            end

            assign slot_block[descriptor_slot]  = block;
            assign slot_half[descriptor_slot]   = half;
            assign slot_number[descriptor_slot] = number;
            assign slot_lcup[descriptor_slot]   = lcup;
            assign slot_lref[descriptor_slot]   = lref;
            assign slot_planes[descriptor_slot] = planes;
            assign slot_passes[descriptor_slot] = passes;
            assign slot_words[descriptor_slot]  = words;
        end
    endgenerate

    always @(posedge clk_core) begin
        if (setup_done) begin
            slot_skip[setup_slot]  <= setup_skip;
            slot_error[setup_slot] <= setup_error;
            slot_scup[setup_slot]  <= setup_scup;
        end
    end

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

    // The dispatcher sends a descriptor only for a free half, so a slot is
    // always free when one arrives.
    always @(posedge clk_core) begin
        if (checks_armed && descriptor_valid) begin
            assert (!slot_valid[allocate_slot] || slot_release[allocate_slot]);
        end
    end

    // ========================================================================
    // Setup: Scup from the last two cleanup bytes
    // ========================================================================

    localparam SETUP_IDLE = 2'd0;
    localparam SETUP_HIGH = 2'd1;
    localparam SETUP_LOW  = 2'd2;
    localparam SETUP_WAIT = 2'd3;

    reg  [1:0]  setup_state;
    reg  [7:0]  scup_high;

    wire [10:0] setup_lcup   = slot_lcup[setup_slot];
    wire [1:0]  setup_passes = slot_passes[setup_slot];
    wire [9:0]  last_byte    = setup_lcup[9:0] - 10'd1;
    wire [9:0]  second_byte  = setup_lcup[9:0] - 10'd2;
    wire        setup_pending = slot_valid[setup_slot] && !slot_ready[setup_slot];
    wire        header_error  = (setup_lcup < 11'd2) ||
                                (setup_passes[1] && (slot_planes[setup_slot] == 4'd0));
    wire        no_passes     = setup_passes == 2'd0;
    wire        setup_issue   = (setup_state == SETUP_HIGH) || (setup_state == SETUP_LOW);
    wire [7:0]  setup_word    = (setup_state == SETUP_HIGH) ? last_byte[9:2] : second_byte[9:2];

    // read pipeline stage 4, declared with the pipeline below
    wire        arrival_setup;
    wire        arrival_low;
    wire [31:0] arrival_data;

    wire [1:0]  arrival_byte_select = arrival_low ? second_byte[1:0] : last_byte[1:0];
    wire [7:0]  arrival_byte        = arrival_data[8 * arrival_byte_select +: 8];
    wire [11:0] scup_full           = {scup_high, arrival_byte[3:0]};
    wire        scup_bad            = (scup_full < 12'd2) || (scup_full > {1'b0, setup_lcup});
    wire        header_done         = (setup_state == SETUP_IDLE) && setup_pending &&
                                      (no_passes || header_error);

    assign setup_done  = header_done || (arrival_setup && arrival_low);
    assign setup_skip  = header_done || scup_bad;
    assign setup_error = header_done ? !no_passes : scup_bad;
    assign setup_scup  = scup_full[10:0];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            setup_state <= SETUP_IDLE;
            setup_slot  <= 1'b0;
        end else begin
            case (setup_state)
                SETUP_IDLE: begin
                    if (header_done) begin
                        setup_slot <= !setup_slot;
                    end else if (setup_pending) begin
                        setup_state <= SETUP_HIGH;
                    end
                end
                SETUP_HIGH: begin
                    setup_state <= SETUP_LOW;
                end
                SETUP_LOW: begin
                    setup_state <= SETUP_WAIT;
                end
                default: begin
                    if (arrival_setup && arrival_low) begin
                        setup_state <= SETUP_IDLE;
                        setup_slot  <= !setup_slot;
                    end
                end
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (arrival_setup && !arrival_low) begin
            scup_high <= arrival_byte;
        end
    end

    // ========================================================================
    // Streams
    // ========================================================================

    wire [STREAMS-1:0] request;
    wire [STREAMS-1:0] grant;
    wire [STREAMS-1:0] write_enable;
    wire [8:0]         issue_address     [0:STREAMS-1];
    wire [STREAMS-1:0] issue_prime;
    wire [STREAMS-1:0] issue_last;
    wire [STREAMS-1:0] issue_flush;
    wire [STREAMS-1:0] issue_zero;
    wire [1:0]         issue_offset      [0:STREAMS-1];
    wire [1:0]         issue_valid_bytes [0:STREAMS-1];
    wire [2:0]         inflight_count    [0:STREAMS-1];
    wire [STREAMS-1:0] inflight_current;
    wire [31:0]        stream_word       [0:STREAMS-1];
    wire [STREAMS-1:0] stream_valid;
    wire [STREAMS-1:0] stream_take  = {magref_take, sigprop_take, vlc_take, mel_take, magsgn_take};
    wire [STREAMS-1:0] stream_next  = {magref_next, sigprop_next, vlc_next, mel_next, magsgn_next};

    wire [31:0]        aligned_word;
    wire [1:0]         arrival_block;

    genvar stream;
    generate
        for (stream = 0; stream < STREAMS; stream = stream + 1) begin : g_stream
            wire fetch_slot    = fetch_block[stream][0];
            wire consumer_slot = consumer_block[stream][0];

            mullion_dec_fetch_stream #(
                .KIND  (stream),
                .DEPTH (PREFETCH_DEPTH)
            ) u_stream (
                .clk_core          (clk_core),
                .rst_core_n        (rst_core_n),
                .test_se           (test_se),
                .fetch_block       (fetch_block[stream]),
                .consumer_block    (consumer_block[stream]),
                .fetch_present     (slot_valid[fetch_slot] && slot_ready[fetch_slot] &&
                                    (slot_block[fetch_slot] == fetch_block[stream])),
                .consumer_present  (slot_valid[consumer_slot] && slot_ready[consumer_slot] &&
                                    (slot_block[consumer_slot] == consumer_block[stream])),
                .fetch_lcup        (slot_lcup[fetch_slot]),
                .fetch_lref        (slot_lref[fetch_slot]),
                .fetch_scup        (slot_scup[fetch_slot]),
                .fetch_passes      (slot_passes[fetch_slot]),
                .fetch_skip        (slot_skip[fetch_slot]),
                .fetch_words       (slot_words[fetch_slot]),
                .fetch_half        (slot_half[fetch_slot]),
                .request           (request[stream]),
                .grant             (grant[stream]),
                .issue_address     (issue_address[stream]),
                .issue_prime       (issue_prime[stream]),
                .issue_last        (issue_last[stream]),
                .issue_flush       (issue_flush[stream]),
                .issue_zero        (issue_zero[stream]),
                .issue_offset      (issue_offset[stream]),
                .issue_valid_bytes (issue_valid_bytes[stream]),
                .inflight_count    (inflight_count[stream]),
                .inflight_current  (inflight_current[stream]),
                .write_enable      (write_enable[stream]),
                .write_data        (aligned_word),
                .write_block       (arrival_block),
                .stream_word       (stream_word[stream]),
                .stream_valid      (stream_valid[stream]),
                .stream_take       (stream_take[stream]),
                .stream_next       (stream_next[stream])
            );
        end
    endgenerate

    assign magsgn_word   = stream_word[0];
    assign magsgn_valid  = stream_valid[0];
    assign mel_word      = stream_word[1];
    assign mel_valid     = stream_valid[1];
    assign vlc_word      = stream_word[2];
    assign vlc_valid     = stream_valid[2];
    assign sigprop_word  = stream_word[3];
    assign sigprop_valid = stream_valid[3];
    assign magref_word   = stream_word[4];
    assign magref_valid  = stream_valid[4];

    wire front_slot = consumer_block[VLC][0];

    assign front_valid  = slot_valid[front_slot] && slot_ready[front_slot] &&
                          (slot_block[front_slot] == consumer_block[VLC]);
    assign front_skip   = slot_skip[front_slot];
    assign front_error  = slot_error[front_slot];
    assign front_number = slot_number[front_slot];
    assign front_half   = slot_half[front_slot];
    assign front_planes = slot_planes[front_slot];
    assign front_passes = slot_passes[front_slot];

    // ========================================================================
    // Arbitration and issue
    // ========================================================================

    // Round-robin from the stream after the last one served. The setup
    // engine's two reads go first.
    reg  [2:0] last_served;
    reg  [2:0] chosen;
    reg        chosen_valid;
    reg  [3:0] candidate;
    integer    step;

    always @(*) begin
        chosen       = 3'd0;
        chosen_valid = 1'b0;
        for (step = STREAMS; step >= 1; step = step - 1) begin
            candidate = {1'b0, last_served} + step[3:0];
            if (candidate >= STREAMS) begin
                candidate = candidate - STREAMS;
            end
            if (request[candidate[2:0]]) begin
                chosen       = candidate[2:0];
                chosen_valid = 1'b1;
            end
        end
    end

    wire stream_issue = chosen_valid && !setup_issue;

    genvar grant_index;
    generate
        for (grant_index = 0; grant_index < STREAMS; grant_index = grant_index + 1) begin : g_grant
            assign grant[grant_index] = stream_issue && (chosen == grant_index);
        end
    endgenerate

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            last_served  <= 3'd0;
            segmem_rd_en <= 1'b0;
        end else begin
            if (stream_issue) begin
                last_served <= chosen;
            end
            segmem_rd_en <= setup_issue || (stream_issue && !issue_flush[chosen]);
        end
    end

    always @(posedge clk_core) begin
        segmem_rd_addr <= setup_issue ? {slot_half[setup_slot], setup_word} : issue_address[chosen];
    end

    // ========================================================================
    // Read pipeline
    // ========================================================================

    // Stage k holds the tag of the entry issued k cycles ago. Stage 4 meets
    // the data in the input register.
    reg  [4:1] stage_valid;
    reg  [4:1] stage_setup;
    reg  [4:1] stage_low;
    reg  [4:1] stage_prime;
    reg  [4:1] stage_last;
    reg  [4:1] stage_flush;
    reg  [4:1] stage_zero;
    reg  [2:0] stage_stream      [1:4];
    reg  [1:0] stage_block       [1:4];
    reg  [1:0] stage_offset      [1:4];
    reg  [1:0] stage_valid_bytes [1:4];
    integer    stage;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            stage_valid <= 4'd0;
        end else begin
            stage_valid <= {stage_valid[3:1], setup_issue || stream_issue};
        end
    end

    always @(posedge clk_core) begin
        stage_setup[1]       <= setup_issue;
        stage_low[1]         <= setup_state == SETUP_LOW;
        stage_prime[1]       <= issue_prime[chosen];
        stage_last[1]        <= issue_last[chosen];
        stage_flush[1]       <= !setup_issue && issue_flush[chosen];
        stage_zero[1]        <= setup_issue ? ({1'b0, setup_word} >= slot_words[setup_slot]) :
                                              issue_zero[chosen];
        stage_stream[1]      <= chosen;
        stage_block[1]       <= fetch_block[chosen];
        stage_offset[1]      <= issue_offset[chosen];
        stage_valid_bytes[1] <= issue_valid_bytes[chosen];
        for (stage = 2; stage <= 4; stage = stage + 1) begin
            stage_setup[stage]       <= stage_setup[stage - 1];
            stage_low[stage]         <= stage_low[stage - 1];
            stage_prime[stage]       <= stage_prime[stage - 1];
            stage_last[stage]        <= stage_last[stage - 1];
            stage_flush[stage]       <= stage_flush[stage - 1];
            stage_zero[stage]        <= stage_zero[stage - 1];
            stage_stream[stage]      <= stage_stream[stage - 1];
            stage_block[stage]       <= stage_block[stage - 1];
            stage_offset[stage]      <= stage_offset[stage - 1];
            stage_valid_bytes[stage] <= stage_valid_bytes[stage - 1];
        end
    end

    // entries in flight per stream
    genvar count_index;
    generate
        for (count_index = 0; count_index < STREAMS; count_index = count_index + 1) begin : g_inflight
            reg [2:0] total;
            reg       current;
            integer   depth;

            always @(*) begin
                total   = 3'd0;
                current = 1'b0;
                for (depth = 1; depth <= 4; depth = depth + 1) begin
                    if (stage_valid[depth] && !stage_setup[depth] &&
                        (stage_stream[depth] == count_index)) begin
                        total = total + 3'd1;
                        if (stage_block[depth] == consumer_block[count_index]) begin
                            current = 1'b1;
                        end
                    end
                end
            end

            assign inflight_count[count_index]   = total;
            assign inflight_current[count_index] = current;
        end
    endgenerate

    // input register, loaded only for a read in flight
    wire        data_clock;
    reg  [31:0] data_in;

    mullion_clock_gate u_data_gate (
        .clk       (clk_core),
        .enable    (stage_valid[3] && !stage_flush[3]),
        .test_se   (test_se),
        .gated_clk (data_clock)
    );

    always @(posedge data_clock) begin
        data_in <= segmem_rd_data;
    end

    // ========================================================================
    // Alignment into stream order
    // ========================================================================

    wire [2:0] arrival_stream = stage_stream[4];
    wire       arrival_valid  = stage_valid[4] && !stage_setup[4];
    wire       forward        = (arrival_stream != VLC) && (arrival_stream != 3'd4);
    wire [7:0] padding        = (arrival_stream <= MEL) ? 8'hff : 8'h00;

    assign arrival_setup = stage_valid[4] && stage_setup[4];
    assign arrival_low   = stage_low[4];
    assign arrival_data  = stage_zero[4] ? 32'd0 : data_in;
    assign arrival_block   = stage_block[4];

    wire [31:0] ordered = stage_flush[4] ? {4{padding}} :
                          forward        ? arrival_data :
                          {arrival_data[7:0], arrival_data[15:8], arrival_data[23:16], arrival_data[31:24]};

    // previous word of each stream, for ranges that start inside a word
    wire [31:8] previous_words [0:STREAMS-1];
    wire [31:8] previous = previous_words[arrival_stream];

    genvar previous_index;
    generate
        for (previous_index = 0; previous_index < STREAMS; previous_index = previous_index + 1) begin : g_previous
            wire        previous_clock;
            reg  [31:8] previous_word;

            mullion_clock_gate u_gate (
                .clk       (clk_core),
                .enable    (arrival_valid && (arrival_stream == previous_index)),
                .test_se   (test_se),
                .gated_clk (previous_clock)
            );

            always @(posedge previous_clock) begin
                previous_word <= ordered[31:8];
            end

            assign previous_words[previous_index] = previous_word;
            assign write_enable[previous_index]   = arrival_valid && !stage_prime[4] &&
                                                    (arrival_stream == previous_index);
        end
    endgenerate

    reg  [31:0] shifted;
    reg  [31:0] padded;
    wire [1:0]  final_byte = stage_valid_bytes[4] - 2'd1;
    integer     byte_index;

    always @(*) begin
        case (stage_offset[4])
            2'd0:    shifted = ordered;
            2'd1:    shifted = {ordered[7:0], previous[31:8]};
            2'd2:    shifted = {ordered[15:0], previous[31:16]};
            default: shifted = {ordered[23:0], previous[31:24]};
        endcase
        padded = shifted;
        for (byte_index = 1; byte_index < 4; byte_index = byte_index + 1) begin
            if (stage_last[4] && (stage_valid_bytes[4] != 2'd0) &&
                (byte_index >= stage_valid_bytes[4])) begin
                padded[8 * byte_index +: 8] = padding;
            end
        end
        // The low nibble of the final MEL byte belongs to Scup and reads as
        // ones, as ITU-T T.814 clause 7 requires.
        if (stage_last[4] && (arrival_stream == MEL)) begin
            padded[8 * final_byte +: 4] = 4'hf;
        end
    end

    assign aligned_word = padded;

    // ========================================================================
    // Assertions
    // ========================================================================

    // Every issued address carries the half of its block.
    reg issue_half;

    always @(posedge clk_core) begin
        issue_half <= setup_issue ? slot_half[setup_slot] : slot_half[fetch_block[chosen][0]];
    end

    always @(posedge clk_core) begin
        if (checks_armed && segmem_rd_en) begin
            assert (segmem_rd_addr[8] == issue_half);
        end
    end

    // Read data meets its tag in the input register four cycles after issue.
    reg [2:0] cycle;
    reg [2:0] issue_cycle [1:4];
    reg [2:0] data_cycle;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cycle <= 3'd0;
        end else begin
            cycle <= cycle + 3'd1;
        end
    end

    integer history;

    always @(posedge clk_core) begin
        issue_cycle[1] <= cycle;
        for (history = 2; history <= 4; history = history + 1) begin
            issue_cycle[history] <= issue_cycle[history - 1];
        end
    end

    always @(posedge data_clock) begin
        data_cycle <= cycle;
    end

    always @(posedge clk_core) begin
        if (checks_armed && stage_valid[4] && !stage_flush[4]) begin
            assert ((cycle - issue_cycle[4] == 3'd4) && (cycle - data_cycle == 3'd1));
        end
    end

endmodule
