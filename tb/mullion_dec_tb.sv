// ============================================================================
// mullion_dec_tb.sv
// Self-checking testbench of the decoder partition
// ============================================================================

`timescale 1ns/1ps

module mullion_dec_tb;

    // ========================================================================
    // Sizes
    // ========================================================================

    localparam int MAX_WORDS    = 32768;
    localparam int MAX_SEGMENTS = 512;
    localparam int MAX_SCHEDULE = 1024;
    localparam int BEATS        = 128;
    localparam int BLOCK_WORDS  = 512;
    localparam int HALF_WORDS   = 256;
    localparam int HALF_BYTES   = 1024;
    localparam int IN_FLIGHT    = 4;
    localparam int MAX_ERRORS   = 10;

    localparam logic [7:0] FLAG_DECODE  = 8'h08;
    localparam logic [7:0] FLAG_CHECKED = 8'h80;

    // A decoder takes a block every 512 cycles. A dense region may be
    // decoded slower, but its block must finish within two block periods of
    // its last payload word.
    localparam int BLOCK_CYCLES = 512;
    localparam int DENSE_CYCLES = 2 * BLOCK_CYCLES;

    // dispatcher states
    localparam int WAITING = 0;
    localparam int WRITING = 1;

    // ========================================================================
    // Ports and instance
    // ========================================================================

    logic        clk_core   = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        block_valid;
    logic        block_half;
    logic [16:0] block_number;
    logic [10:0] block_lcup;
    logic [10:0] block_lref;
    logic [3:0]  block_planes;
    logic [1:0]  block_passes;
    logic [8:0]  block_words;
    wire         block_release;
    wire         block_release_half;
    wire         block_error;
    wire         segmem_rd_en;
    wire  [8:0]  segmem_rd_addr;
    logic [31:0] segmem_rd_data;
    wire         coefmem_wr_en;
    wire  [8:0]  coefmem_wr_addr;
    wire  [31:0] coefmem_wr_data;
    wire         coefmem_rd_en;
    wire  [8:0]  coefmem_rd_addr;
    logic [31:0] coefmem_rd_data;
    wire         out_valid;
    wire  [31:0] out_data;
    wire  [23:0] out_tag;
    logic        out_ready;
    logic        test_mode;
    logic        test_se;
    logic [1:0]  scan_in;
    wire  [1:0]  scan_out;

    mullion_dec dut (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .block_valid        (block_valid),
        .block_half         (block_half),
        .block_number       (block_number),
        .block_lcup         (block_lcup),
        .block_lref         (block_lref),
        .block_planes       (block_planes),
        .block_passes       (block_passes),
        .block_words        (block_words),
        .block_release      (block_release),
        .block_release_half (block_release_half),
        .block_error        (block_error),
        .segmem_rd_en       (segmem_rd_en),
        .segmem_rd_addr     (segmem_rd_addr),
        .segmem_rd_data     (segmem_rd_data),
        .coefmem_wr_en      (coefmem_wr_en),
        .coefmem_wr_addr    (coefmem_wr_addr),
        .coefmem_wr_data    (coefmem_wr_data),
        .coefmem_rd_en      (coefmem_rd_en),
        .coefmem_rd_addr    (coefmem_rd_addr),
        .coefmem_rd_data    (coefmem_rd_data),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .out_tag            (out_tag),
        .out_ready          (out_ready),
        .test_mode          (test_mode),
        .test_se            (test_se),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // ========================================================================
    // Run state
    // ========================================================================

    // Gate-level runs fill undeclared state at random, so the edge processes
    // wait for this flag, which only the main block sets.
    bit          bench_started = 1'b0;
    bit          stopping      = 1'b0;

    real         period_ns;
    int          seed;
    string       test_name;
    int          error_count;
    longint      cycle;
    logic [31:0] name_hash;

    logic [31:0] dispatch_random_state;
    logic [31:0] sink_random_state;
    logic [31:0] junk_random_state;
    logic [31:0] reset_random_state;

    // case data
    logic [35:0]  word_memory    [MAX_WORDS];
    logic [127:0] expect_memory  [MAX_SEGMENTS * BEATS];
    logic [7:0]   segment_flags  [MAX_SEGMENTS];
    int           segment_start  [MAX_SEGMENTS];
    int           segment_length [MAX_SEGMENTS];
    logic [31:0]  meta_memory    [2];
    int           segment_count;
    int           word_count;
    int           header_only_first;
    int           header_only_count;

    // schedule
    int           schedule [MAX_SCHEDULE];
    int           schedule_length;
    int           schedule_position;
    int           urgent_segment;

    // dispatcher settings
    int           gap_percent;
    int           start_delay_max;
    int           announce_delay_max;
    bit           isolate_blocks;
    bit           number_jumps;
    logic [16:0]  first_number;

    // sink settings
    int           ready_low_percent;
    int           stretch_percent;
    int           stretch_max;
    int           long_stall_permille;
    int           pattern_period;

    // reset of the top around the partition
    bit           reset_junk;
    int           resets_done;

    // ========================================================================
    // Clock
    // ========================================================================

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 12.0;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    always @(posedge clk_core)
        cycle <= cycle + 1;

    // ========================================================================
    // Reporting and random numbers
    // ========================================================================

    function automatic void fail(input string message);
        if (stopping)
            return;
        error_count++;
        $display("BENCH FAIL %s (at %0.3f ns, cycle %0d)", message, $realtime, cycle);
        if (error_count >= MAX_ERRORS) begin
            $display("BENCH FAIL %s stopped after %0d errors", test_name, error_count);
            stopping = 1'b1;
            $finish;
        end
    endfunction

    // $finish takes effect at the end of the time step, so later reports in
    // the same step are dropped.
    task automatic fatal(input string message);
        fail(message);
        if (!stopping)
            $display("BENCH FAIL %s stopped", test_name);
        stopping = 1'b1;
        $finish;
    endtask

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    function automatic int unsigned dispatch_random();
        dispatch_random_state = xorshift(dispatch_random_state);
        return dispatch_random_state;
    endfunction

    function automatic int unsigned sink_random();
        sink_random_state = xorshift(sink_random_state);
        return sink_random_state;
    endfunction

    function automatic logic [31:0] junk();
        junk_random_state = xorshift(junk_random_state);
        return junk_random_state;
    endfunction

    function automatic int unsigned reset_random();
        reset_random_state = xorshift(reset_random_state);
        return reset_random_state;
    endfunction

    // ========================================================================
    // Test vectors
    // ========================================================================

    // Appends a case to the segment memory and returns its first segment.
    task automatic load_case(input string name, output int first);
        string folder;
        int    segments;
        int    words;
        int    found;
        int    base;

        folder = {"tests/cases/", name, "/"};
        first  = segment_count;
        base   = word_count;
        meta_memory[0] = 32'h0;
        meta_memory[1] = 32'h0;
        $readmemh({folder, "meta.hex"}, meta_memory);
        segments = int'(meta_memory[0]);
        words    = int'(meta_memory[1]);
        if (segments == 0 || words == 0) begin
            fatal({"no vectors in ", folder});
            return;
        end
        if (segment_count + segments > MAX_SEGMENTS - 8 || word_count + words > MAX_WORDS - 8) begin
            fatal({"cases too large for the bench at ", folder});
            return;
        end

        // sentinels show a file shorter than meta.hex says
        for (int i = 0; i < words; i++)
            word_memory[base + i] = 36'h8_0000_0000;
        for (int i = 0; i < segments; i++)
            segment_flags[first + i] = 8'h70;
        expect_memory[(first + segments) * BEATS - 1] = {4{32'hDEAD_BEEF}};

        $readmemh({folder, "segments.hex"}, word_memory, base, base + words - 1);
        $readmemh({folder, "expect.hex"}, expect_memory, first * BEATS, (first + segments) * BEATS - 1);
        $readmemh({folder, "blocks.hex"}, segment_flags, first, first + segments - 1);

        if (expect_memory[(first + segments) * BEATS - 1] == {4{32'hDEAD_BEEF}}) begin
            fatal({"expect.hex shorter than meta.hex says in ", folder});
            return;
        end
        for (int i = 0; i < segments; i++)
            if (segment_flags[first + i][6:4] != 3'b000) begin
                fatal({"blocks.hex short or malformed in ", folder});
                return;
            end

        // segment boundaries from seg_last
        found = 0;
        segment_start[first] = base;
        for (int i = base; i < base + words; i++) begin
            if (word_memory[i][35:33] != 3'b000) begin
                fatal({"segments.hex short or malformed in ", folder});
                return;
            end
            if (word_memory[i][32]) begin
                if (found < segments) begin
                    segment_length[first + found] = i + 1 - segment_start[first + found];
                    if (found + 1 < segments)
                        segment_start[first + found + 1] = i + 1;
                end
                found++;
            end
        end
        if (found != segments || !word_memory[base + words - 1][32]) begin
            fatal($sformatf("%s: meta.hex gives %0d segments, segments.hex holds %0d", folder, segments, found));
            return;
        end
        segment_count = segment_count + segments;
        word_count    = word_count + words;
        $display("INFO case %s: %0d segments, %0d words", name, segments, words);
    endtask

    // A header without payload. With PASSES 0 and no lengths it is a legal
    // block of zero samples. With PASSES 1 to 3 every byte reads as zero,
    // so Scup is 0 and the decoder must report a DECODE error.
    function automatic void add_header_only(input logic [10:0] lcup, input logic [10:0] lref,
                                            input logic [3:0] planes, input logic [1:0] passes);
        int index;
        index = segment_count;
        word_memory[word_count] = {3'b000, 1'b1, 4'h0, passes, planes, lref, lcup};
        segment_start[index]    = word_count;
        segment_length[index]   = 1;
        segment_flags[index]    = passes == 2'd0 && lcup == 11'd0 && lref == 11'd0 ? FLAG_CHECKED : FLAG_DECODE;
        for (int beat = 0; beat < BEATS; beat++)
            expect_memory[index * BEATS + beat] = '0;
        word_count++;
        segment_count++;
    endfunction

    function automatic void add_header_only_set();
        header_only_first = segment_count;
        add_header_only(11'd0, 11'd0, 4'd3, 2'd0);
        add_header_only(11'd0, 11'd0, 4'd0, 2'd0);
        add_header_only(11'd0, 11'd0, 4'd2, 2'd1);
        add_header_only(11'd200, 11'd40, 4'd2, 2'd3);
        add_header_only(11'd37, 11'd0, 4'd1, 2'd2);
        header_only_count = segment_count - header_only_first;
    endfunction

    function automatic void schedule_segments(input int first, input int count);
        for (int i = 0; i < count; i++) begin
            if (schedule_length >= MAX_SCHEDULE) begin
                fail("schedule full");
                return;
            end
            schedule[schedule_length] = first + i;
            schedule_length++;
        end
    endfunction

    // ========================================================================
    // Segment SRAM and its port 1 capture flop
    // ========================================================================

    logic        segment_write;
    logic [8:0]  segment_write_address;
    logic [31:0] segment_write_data;
    wire  [31:0] segment_port0_data;
    wire  [31:0] segment_port1_data;
    logic        segment_read_taken;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_segmem (
        .clk0   (clk_core),
        .csb0   (!segment_write),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (segment_write_address),
        .din0   (segment_write_data),
        .dout0  (segment_port0_data),
        .clk1   (clk_core),
        .csb1   (!segmem_rd_en),
        .addr1  (segmem_rd_addr),
        .dout1  (segment_port1_data)
    );

    // A read registered by the SRAM at one edge is captured at the next.
    // Every other cycle the flop takes whatever the port drives, which the
    // bench makes random so that no decoder can lean on it.
    always @(posedge clk_core) begin
        segment_read_taken <= segmem_rd_en;
        segmem_rd_data     <= segment_read_taken ? segment_port1_data : junk();
    end

    // ========================================================================
    // Coefficient SRAM and its port 1 capture flop
    // ========================================================================

    wire  [31:0] coefficient_port0_data;
    wire  [31:0] coefficient_port1_data;
    logic        coefficient_read_taken;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_coefmem (
        .clk0   (clk_core),
        .csb0   (!coefmem_wr_en),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (coefmem_wr_addr),
        .din0   (coefmem_wr_data),
        .dout0  (coefficient_port0_data),
        .clk1   (clk_core),
        .csb1   (!coefmem_rd_en),
        .addr1  (coefmem_rd_addr),
        .dout1  (coefficient_port1_data)
    );

    always @(posedge clk_core) begin
        coefficient_read_taken <= coefmem_rd_en;
        coefmem_rd_data        <= coefficient_read_taken ? coefficient_port1_data : junk();
    end

    // ========================================================================
    // Dispatcher: payload writes through port 0, descriptor, half release
    // ========================================================================

    int          dispatch_state;
    int          dispatch_delay;
    int          dispatch_segment;
    int          dispatch_offset;
    int          dispatch_payload;
    bit          dispatch_half;
    bit          dispatch_next_half;
    bit          dispatch_busy [2];
    bit          dispatch_announce;
    int          dispatch_announce_wait;
    logic [16:0] dispatch_number;
    logic [16:0] dispatch_block_number;
    bit          dispatch_described;
    int          descriptor_segment;
    bit          partition_idle;

    function automatic bit dispatch_pending();
        return urgent_segment >= 0 || schedule_position < schedule_length;
    endfunction

    function automatic bit dispatch_done();
        return !dispatch_pending() && dispatch_state == WAITING && !dispatch_announce && !block_valid;
    endfunction

    // Descriptor fields of the segment being written, with the lengths
    // clamped to the half and the payload cut at 256 words.
    function automatic void drive_descriptor();
        logic [31:0] header;
        int          lcup;
        int          lref;
        int          words;

        header = word_memory[segment_start[dispatch_segment]][31:0];
        lcup   = int'(header[10:0]);
        lref   = int'(header[21:11]);
        if (lcup + lref > HALF_BYTES) begin
            lcup = lcup < HALF_BYTES ? lcup : HALF_BYTES;
            lref = HALF_BYTES - lcup;
        end
        words = dispatch_payload < HALF_WORDS ? dispatch_payload : HALF_WORDS;

        block_valid        <= 1'b1;
        block_half         <= dispatch_half;
        block_number       <= dispatch_block_number;
        block_lcup         <= lcup[10:0];
        block_lref         <= lref[10:0];
        block_planes       <= header[25:22];
        block_passes       <= header[27:26];
        block_words        <= words[8:0];
        descriptor_segment <= dispatch_segment;
        dispatch_described = 1'b1;
    endfunction

    function automatic void drive_junk_descriptor();
        logic [31:0] value;
        value = junk();
        block_half   <= value[0];
        block_number <= value[17:1];
        block_planes <= value[21:18];
        block_passes <= value[23:22];
        block_words  <= value[31:23];
        value = junk();
        block_lcup   <= value[10:0];
        block_lref   <= value[21:11];
    endfunction

    // The header is taken at one edge. A segment without payload is
    // announced at once, any other in the cycle after the SRAM has
    // registered its last payload word, or in some runs later still. No
    // header is taken while a descriptor waits, so the halves keep
    // alternating in descriptor order.
    function automatic void take_header();
        if (urgent_segment >= 0) begin
            dispatch_segment = urgent_segment;
            urgent_segment   = -1;
        end else begin
            dispatch_segment = schedule[schedule_position];
            schedule_position++;
        end
        dispatch_block_number        = dispatch_number;
        dispatch_number              = dispatch_number + 17'd1 + (number_jumps ? 17'(dispatch_random() % 4) : 17'd0);
        dispatch_payload             = segment_length[dispatch_segment] - 1;
        dispatch_offset              = 0;
        dispatch_half                = dispatch_next_half;
        dispatch_busy[dispatch_half] = 1'b1;
        dispatch_next_half           = !dispatch_next_half;
        if (dispatch_payload == 0)
            drive_descriptor();
        else
            dispatch_state = WRITING;
    endfunction

    always @(posedge clk_core or negedge rst_core_n) begin : dispatcher
        if (!rst_core_n) begin
            // Pulses while reset holds the partition must be ignored. The
            // reset task stops them before the last edge in reset.
            block_valid   <= reset_junk ? junk() % 3 == 0 : 1'b0;
            drive_junk_descriptor();
            segment_write <= 1'b0;
            dispatch_state         = WAITING;
            dispatch_delay         = 0;
            dispatch_announce      = 1'b0;
            dispatch_announce_wait = 0;
            dispatch_next_half     = 1'b0;
            dispatch_busy[0]       = 1'b0;
            dispatch_busy[1]       = 1'b0;
            dispatch_number        = first_number;
        end else if (bench_started) begin
            block_valid           <= 1'b0;
            drive_junk_descriptor();
            segment_write         <= 1'b0;
            segment_write_address <= junk();
            segment_write_data    <= junk();
            dispatch_described    = 1'b0;

            if (block_release)
                dispatch_busy[block_release_half] = 1'b0;

            if (dispatch_announce && dispatch_announce_wait > 0)
                dispatch_announce_wait--;
            else if (dispatch_announce) begin
                drive_descriptor();
                dispatch_announce = 1'b0;
            end

            if (dispatch_state == WRITING) begin
                if (int'(dispatch_random() % 100) >= gap_percent) begin
                    if (dispatch_offset < HALF_WORDS) begin
                        segment_write         <= 1'b1;
                        segment_write_address <= {dispatch_half, dispatch_offset[7:0]};
                        segment_write_data    <= word_memory[segment_start[dispatch_segment] + 1 + dispatch_offset][31:0];
                    end
                    dispatch_offset++;
                    if (dispatch_offset == dispatch_payload) begin
                        dispatch_announce      = 1'b1;
                        dispatch_announce_wait = announce_delay_max > 0 && dispatch_random() % 2 == 0 ?
                                                 int'(dispatch_random() % announce_delay_max) : 0;
                        dispatch_state    = WAITING;
                        dispatch_delay    = start_delay_max > 0 ? int'(dispatch_random() % start_delay_max) : 0;
                    end
                end
            end else if (dispatch_delay > 0)
                dispatch_delay--;
            else if (dispatch_pending() && !dispatch_busy[dispatch_next_half] && !dispatch_described && !dispatch_announce &&
                     (!isolate_blocks || (partition_idle && !dispatch_busy[!dispatch_next_half]))) begin
                take_header();
                if (dispatch_state == WAITING)
                    dispatch_delay = start_delay_max > 0 ? int'(dispatch_random() % start_delay_max) : 0;
            end
        end
    end

    // ========================================================================
    // Merger side: out_ready
    // ========================================================================

    int ready_hold;
    bit ready_level;
    bit sink_in_reset;
    int pattern_count;
    int pattern_now;

    // out_ready low every few cycles, at a period that changes now and then
    // so that the low cycle meets every row of a patch
    localparam int PATTERN_PERIODS [5] = '{2, 3, 5, 6, 7};

    function automatic bit next_ready();
        if (ready_hold > 0) begin
            ready_hold--;
            return ready_level;
        end
        if (pattern_period > 0) begin
            pattern_count++;
            if (pattern_count % 500 == 0)
                pattern_now = PATTERN_PERIODS[sink_random() % 5];
            return pattern_count % pattern_now != 0;
        end
        if (long_stall_permille > 0 && int'(sink_random() % 1000) < long_stall_permille) begin
            ready_level = 1'b0;
            ready_hold  = 300 + int'(sink_random() % 1200);
            return 1'b0;
        end
        if (stretch_percent > 0 && int'(sink_random() % 100) < stretch_percent) begin
            ready_level = 1'b0;
            ready_hold  = int'(sink_random() % stretch_max);
            return 1'b0;
        end
        return int'(sink_random() % 100) >= ready_low_percent;
    endfunction

    // The merger's flop may leave reset at either level, so out_ready is
    // random during reset, and high in the first cycle after it.
    always @(posedge clk_core) begin
        if (bench_started) begin
            if (!rst_core_n) begin
                out_ready     <= sink_random() % 2 == 0;
                ready_hold    = 0;
                sink_in_reset = 1'b1;
            end else if (sink_in_reset) begin
                out_ready     <= 1'b1;
                sink_in_reset = 1'b0;
            end else
                out_ready <= next_ready();
        end
    end

    // ========================================================================
    // Port checks and scoreboard
    // ========================================================================

    // blocks whose descriptor was taken and which are not yet released, oldest first
    int          flight_count;
    int          flight_segment    [IN_FLIGHT];
    logic [16:0] flight_number     [IN_FLIGHT];
    bit          flight_half       [IN_FLIGHT];
    logic [1:0]  flight_passes     [IN_FLIGHT];
    int          flight_words_out  [IN_FLIGHT];
    bit          flight_error_seen [IN_FLIGHT];
    bit          flight_last_offer [IN_FLIGHT];
    bit          flight_isolated   [IN_FLIGHT];
    longint      flight_described  [IN_FLIGHT];
    bit          held [2];

    bit          coefficient_unread [BLOCK_WORDS];

    bit          check_in_reset;
    int          edges_after_reset;
    int          first_cycle_descriptors;
    bit          offer_waiting;
    logic [31:0] waiting_data;
    logic [23:0] waiting_tag;

    // run counts
    int          descriptors;
    int          blocks_done;
    int          blocks_discarded;
    int          releases;
    int          error_strobes;
    longint      words_out;
    longint      ready_low_offers;
    longint      ready_low_in_beat;
    longint      segment_reads;
    longint      coefficient_writes;
    longint      coefficient_reads;
    longint      progress_cycle;
    longint      first_word_cycle;
    longint      last_word_cycle;
    longint      longest_isolated;
    int          longest_isolated_segment;
    int          isolated_blocks;

    function automatic void clear_scoreboard();
        blocks_discarded += flight_count;
        flight_count  = 0;
        held[0]       = 1'b0;
        held[1]       = 1'b0;
        offer_waiting = 1'b0;
        for (int i = 0; i < BLOCK_WORDS; i++)
            coefficient_unread[i] = 1'b0;
    endfunction

    function automatic int flight_of_half(input bit half);
        for (int i = 0; i < flight_count; i++)
            if (flight_half[i] == half)
                return i;
        return -1;
    endfunction

    function automatic int flight_sending();
        for (int i = 0; i < flight_count; i++)
            if (flight_words_out[i] < BLOCK_WORDS)
                return i;
        return -1;
    endfunction

    function automatic string block_name(input int slot);
        return $sformatf("block %0d (segment %0d, half %0d)", flight_number[slot], flight_segment[slot], flight_half[slot]);
    endfunction

    function automatic void take_descriptor();
        int slot;
        if (held[block_half]) begin
            fail($sformatf("bench dispatcher gave a descriptor for half %0d, which is not released", block_half));
            return;
        end
        if (flight_count >= IN_FLIGHT) begin
            fail("more blocks in flight than the bench tracks");
            return;
        end
        slot = flight_count;
        flight_segment[slot]    = descriptor_segment;
        flight_number[slot]     = block_number;
        flight_half[slot]       = block_half;
        flight_passes[slot]     = block_passes;
        flight_words_out[slot]  = 0;
        flight_error_seen[slot] = 1'b0;
        flight_last_offer[slot] = 1'b0;
        flight_isolated[slot]   = isolate_blocks;
        flight_described[slot]  = cycle;
        flight_count++;
        held[block_half] = 1'b1;
        descriptors++;
        if (edges_after_reset == 1)
            first_cycle_descriptors++;
        progress_cycle = cycle;
    endfunction

    // Words leave block by block in descriptor order, and within a block in
    // scan order of the patches, rows 0 to 3 of each patch.
    function automatic void take_word();
        int           slot;
        int           index;
        int           beat;
        int           row;
        int           segment;
        logic [23:0]  tag;
        logic [31:0]  expected;

        slot = flight_sending();
        if (slot < 0) begin
            fail($sformatf("word taken with tag %h while no block is in flight", out_tag));
            return;
        end
        index   = flight_words_out[slot];
        beat    = index / 4;
        row     = index % 4;
        segment = flight_segment[slot];
        tag     = {flight_number[slot], beat[6:0]};
        expected = expect_memory[segment * BEATS + beat][32 * row +: 32];
        if (out_tag != tag)
            fail($sformatf("%s word %0d: tag %h, expected %h (stripe %0d, pair %0d)",
                           block_name(slot), index, out_tag, tag, beat / 16, beat % 16));
        else if ((segment_flags[segment] & FLAG_CHECKED) != 0 && out_data != expected)
            fail($sformatf("%s stripe %0d pair %0d row %0d: got %h, expected %h",
                           block_name(slot), beat / 16, beat % 16, row, out_data, expected));

        if (words_out == 0)
            first_word_cycle = cycle;
        last_word_cycle = cycle;
        words_out++;
        progress_cycle = cycle;
        flight_words_out[slot]++;
        if (flight_words_out[slot] == BLOCK_WORDS) begin
            blocks_done++;
            if (flight_isolated[slot]) begin
                isolated_blocks++;
                // from the edge that registered the last payload word
                if (cycle - flight_described[slot] + 1 > longest_isolated) begin
                    longest_isolated         = cycle - flight_described[slot] + 1;
                    longest_isolated_segment = segment;
                end
            end
        end
    endfunction

    // A block is released after its last word has left, in descriptor
    // order, and a block with a DECODE error has raised block_error by then.
    function automatic void take_release();
        if (flight_count == 0 || !held[block_release_half]) begin
            fail($sformatf("block_release for half %0d, which holds no block", block_release_half));
            return;
        end
        if (flight_half[0] != block_release_half) begin
            fail($sformatf("block_release for half %0d while the older %s is not released",
                           block_release_half, block_name(0)));
            return;
        end
        if (flight_words_out[0] < BLOCK_WORDS - 1 ||
            (flight_words_out[0] == BLOCK_WORDS - 1 && !flight_last_offer[0]))
            fail($sformatf("%s released after %0d of its %0d words", block_name(0), flight_words_out[0], BLOCK_WORDS));
        if ((segment_flags[flight_segment[0]] & FLAG_DECODE) != 0 && !flight_error_seen[0])
            fail($sformatf("%s has a DECODE error but raised no block_error", block_name(0)));
        held[flight_half[0]] = 1'b0;
        for (int i = 1; i < flight_count; i++) begin
            flight_segment[i - 1]    = flight_segment[i];
            flight_number[i - 1]     = flight_number[i];
            flight_half[i - 1]       = flight_half[i];
            flight_passes[i - 1]     = flight_passes[i];
            flight_words_out[i - 1]  = flight_words_out[i];
            flight_error_seen[i - 1] = flight_error_seen[i];
            flight_last_offer[i - 1] = flight_last_offer[i];
            flight_isolated[i - 1]   = flight_isolated[i];
            flight_described[i - 1]  = flight_described[i];
        end
        flight_count--;
        releases++;
        progress_cycle = cycle;
    endfunction

    function automatic void take_error();
        error_strobes++;
        for (int i = 0; i < flight_count; i++)
            if ((segment_flags[flight_segment[i]] & FLAG_DECODE) != 0 && !flight_error_seen[i]) begin
                flight_error_seen[i] = 1'b1;
                return;
            end
        for (int i = 0; i < flight_count; i++)
            if ((segment_flags[flight_segment[i]] & FLAG_DECODE) != 0)
                return;
        fail("block_error while no block in flight has a DECODE error");
    endfunction

    // Segment reads stay inside a half that holds a block, and a block with
    // PASSES 0 reads no byte.
    function automatic void take_segment_read();
        int slot;
        segment_reads++;
        if (!held[segmem_rd_addr[8]]) begin
            fail($sformatf("segment SRAM read of word %0d of half %0d, which holds no block",
                           segmem_rd_addr[7:0], segmem_rd_addr[8]));
            return;
        end
        slot = flight_of_half(segmem_rd_addr[8]);
        if (flight_passes[slot] == 2'd0)
            fail($sformatf("segment SRAM read of word %0d of %s, whose PASSES is 0",
                           segmem_rd_addr[7:0], block_name(slot)));
    endfunction

    // The unpacker writes a word of the next block only after the
    // refinement has read that word of the block before, and never in the
    // cycle in which it is read.
    function automatic void take_coefficient_access();
        if (coefmem_wr_en && coefmem_rd_en && coefmem_wr_addr == coefmem_rd_addr)
            fail($sformatf("coefficient SRAM word %0d written and read in one cycle", coefmem_wr_addr));
        if (coefmem_rd_en) begin
            coefficient_reads++;
            coefficient_unread[coefmem_rd_addr] = 1'b0;
        end
        if (coefmem_wr_en) begin
            coefficient_writes++;
            if (coefficient_unread[coefmem_wr_addr])
                fail($sformatf("coefficient SRAM word %0d written again before the refinement read it",
                               coefmem_wr_addr));
            coefficient_unread[coefmem_wr_addr] = 1'b1;
        end
    endfunction

    always @(posedge clk_core) begin
        int slot;
        if (bench_started) begin
            if (!rst_core_n) begin
                // nothing is offered or taken while reset holds the partition
                if (out_valid)
                    fail("out_valid high during reset");
                if (block_release)
                    fail("block_release high during reset");
                if (block_error)
                    fail("block_error high during reset");
                if (!check_in_reset)
                    clear_scoreboard();
                check_in_reset = 1'b1;
            end else begin
                if (check_in_reset && (out_valid || block_release || block_error))
                    fail("out_valid, block_release or block_error high in the first cycle after reset");
                edges_after_reset = check_in_reset ? 0 : edges_after_reset + 1;
                check_in_reset    = 1'b0;

                // an offered word stays until taken
                if (offer_waiting) begin
                    if (!out_valid)
                        fail($sformatf("out_valid fell before the word with tag %h was taken", waiting_tag));
                    else if (out_data != waiting_data || out_tag != waiting_tag)
                        fail($sformatf("offered word changed from %h tag %h to %h tag %h before it was taken",
                                       waiting_data, waiting_tag, out_data, out_tag));
                end
                offer_waiting = out_valid && !out_ready;
                waiting_data  = out_data;
                waiting_tag   = out_tag;

                if (out_valid) begin
                    slot = flight_sending();
                    if (slot < 0)
                        fail($sformatf("out_valid high with tag %h while no block is in flight", out_tag));
                    else begin
                        if (flight_words_out[slot] == BLOCK_WORDS - 1)
                            flight_last_offer[slot] = 1'b1;
                        if (!out_ready) begin
                            ready_low_offers++;
                            if (flight_words_out[slot] % 4 != 0)
                                ready_low_in_beat++;
                        end
                    end
                end
                if (out_valid && out_ready)
                    take_word();
                if (segmem_rd_en)
                    take_segment_read();
                take_coefficient_access();
                if (block_error)
                    take_error();
                if (block_release)
                    take_release();
                if (block_valid)
                    take_descriptor();
            end
            partition_idle <= flight_count == 0;
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    // The top's reset stage asserts at any time and releases just after a
    // rising edge, so the partition and the top's own flops leave reset at
    // the next edge. Header-only segments may be announced in the first
    // cycle after that, since they need no payload write.
    task automatic pulse_reset(input int edges, input bit header_only_next);
        @(negedge clk_core);
        #(period_ns * (0.05 + 0.4 * real'(reset_random() % 100) / 100.0));
        rst_core_n = 1'b0;
        reset_junk = 1'b1;
        if (header_only_next)
            urgent_segment = header_only_first + int'(reset_random() % header_only_count);
        repeat (edges) @(posedge clk_core);
        @(negedge clk_core);
        reset_junk = 1'b0;
        @(posedge clk_core);
        @(posedge clk_core);
        #(period_ns * 0.1);
        rst_core_n = 1'b1;
        resets_done++;
    endtask

    // Each reset waits for one kind of moment: any cycle, a word held by
    // out_ready low, a descriptor, a release, a segment read, a
    // coefficient write.
    task automatic reset_injector(input int count, input int min_gap, input int max_gap);
        int kind;
        int waited;
        for (int i = 0; i < count; i++) begin
            repeat (min_gap + int'(reset_random() % (max_gap - min_gap))) @(posedge clk_core);
            kind = int'(reset_random() % 6);
            waited = 0;
            while (kind != 0 && waited < 3000) begin
                @(negedge clk_core);
                waited++;
                if ((kind == 1 && out_valid && !out_ready) || (kind == 2 && block_valid) ||
                    (kind == 3 && block_release) || (kind == 4 && segmem_rd_en) ||
                    (kind == 5 && coefmem_wr_en))
                    break;
            end
            pulse_reset(int'(reset_random() % 6), reset_random() % 2 == 0);
        end
    endtask

    int injector_resets;

    initial begin
        injector_resets = 0;
        wait (injector_resets > 0);
        reset_injector(injector_resets, 150, 2500);
        injector_resets = 0;
    end

    initial begin
        wait (bench_started);
        #(period_ns * 2000000.0);
        fatal("watchdog: run exceeded 2,000,000 cycles");
    end

    // ========================================================================
    // Run control
    // ========================================================================

    task automatic wait_done(input longint limit, input int quiet_limit);
        longint start;
        start = cycle;
        progress_cycle = cycle;
        forever begin
            @(negedge clk_core);
            if (stopping)
                return;
            if (dispatch_done() && flight_count == 0 && rst_core_n)
                return;
            if (cycle - start > limit) begin
                fatal($sformatf("run not finished after %0d cycles: %0d of %0d segments sent, %0d blocks in flight",
                                limit, schedule_position, schedule_length, flight_count));
                return;
            end
            if (cycle - progress_cycle > quiet_limit) begin
                fatal($sformatf("no descriptor, word or release for %0d cycles: %0d blocks in flight, oldest %s with %0d words out",
                                quiet_limit, flight_count, flight_count > 0 ? block_name(0) : "none",
                                flight_count > 0 ? flight_words_out[0] : 0));
                return;
            end
        end
    endtask

    // After the last release nothing more may leave the partition.
    task automatic check_quiet(input int cycles);
        repeat (cycles) begin
            @(negedge clk_core);
            if (out_valid || block_release || block_error || segmem_rd_en || coefmem_wr_en)
                fail("partition active after its last block was released");
        end
    endtask

    function automatic void report_counts();
        $display("INFO %0d descriptors (%0d in the first cycle after reset), %0d blocks done, %0d discarded by %0d resets, %0d releases, %0d block_error strobes",
                 descriptors, first_cycle_descriptors, blocks_done, blocks_discarded, resets_done, releases, error_strobes);
        $display("INFO %0d words out, %0d offers held by out_ready low (%0d inside a patch), %0d segment reads, %0d coefficient writes, %0d reads",
                 words_out, ready_low_offers, ready_low_in_beat, segment_reads, coefficient_writes, coefficient_reads);
    endfunction

    function automatic void settings_full_rate();
        gap_percent         = 0;
        start_delay_max     = 0;
        announce_delay_max  = 0;
        isolate_blocks      = 1'b0;
        number_jumps        = 1'b0;
        ready_low_percent   = 0;
        stretch_percent     = 0;
        stretch_max         = 1;
        long_stall_permille = 0;
        pattern_period      = 0;
    endfunction

    function automatic void settings_stalls();
        gap_percent         = 5 + int'(dispatch_random() % 40);
        start_delay_max     = 1 + int'(dispatch_random() % 700);
        announce_delay_max  = int'(dispatch_random() % 3) * 20;
        number_jumps        = 1'b1;
        ready_low_percent   = 10 + int'(sink_random() % 50);
        stretch_percent     = 1 + int'(sink_random() % 4);
        stretch_max         = 2 + int'(sink_random() % 60);
        long_stall_permille = 1;
        $display("INFO write gaps %0d%%, header delay up to %0d, descriptor delay up to %0d, out_ready low %0d%%, stretches %0d%% up to %0d cycles",
                 gap_percent, start_delay_max, announce_delay_max, ready_low_percent, stretch_percent, stretch_max);
    endfunction

    // ========================================================================
    // Runs
    // ========================================================================

    // workload: typical blocks back to back at full rate, with block numbers
    // that wrap
    task automatic run_workload();
        int     first;
        longint start;
        longint window;
        real    samples_per_cycle;

        load_case("workload", first);
        schedule_segments(first, segment_count - first);
        settings_full_rate();
        first_number = 17'h1FFE0;
        pulse_reset(4, 1'b0);
        start = cycle;
        wait_done(longint'(schedule_length) * 700 + 5000, 4000);
        check_quiet(32);

        // A decoder gives a word per cycle once its first block is out.
        window = last_word_cycle - first_word_cycle + 1;
        samples_per_cycle = 2.0 * real'(words_out) / real'(window);
        $display("INFO %0d words in %0d cycles from the first word to the last", words_out, window);
        $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
        $display("FIGURE cycles %0d", cycle - start);
        if (window > longint'(blocks_done) * BLOCK_CYCLES + 64)
            fail($sformatf("%0d blocks took %0d cycles from the first word to the last, above one block per %0d cycles",
                           blocks_done, window, BLOCK_CYCLES));
    endtask

    // stalls: out_ready low at random, inside patches and for stretches,
    // payload written with gaps and headers at random times
    task automatic run_stalls();
        int first;
        int count;

        if (seed % 2 == 1) begin
            load_case("small", first);
            load_case("refine", count);
            load_case("sparse", count);
            schedule_segments(first, segment_count - first);
        end else begin
            load_case("corners", first);
            load_case("workload", count);
            schedule_segments(first, count - first + 24);
        end
        settings_stalls();
        if (seed == 3) begin
            long_stall_permille = 0;
            stretch_percent     = 0;
            ready_low_percent   = 0;
            pattern_period      = 1;
            $display("INFO out_ready low one cycle in 2, 3, 5, 6 or 7");
        end
        first_number = 17'(dispatch_random());
        pulse_reset(3, 1'b0);
        wait_done(longint'(schedule_length) * 5000 + 20000, 6000);
        check_quiet(32);
    endtask

    // resets: core resets at random moments and at chosen ones, with an
    // access in the first cycle after each
    task automatic run_resets();
        int first;
        int count;

        load_case("refine", first);
        load_case("small", count);
        if (seed % 2 == 0)
            load_case("sparse", count);
        add_header_only_set();
        schedule_segments(first, segment_count - first);
        schedule_segments(first, header_only_first - first);
        settings_stalls();
        long_stall_permille = 0;
        first_number = 17'd0;
        pulse_reset(2, 1'b1);
        injector_resets = 14;
        wait_done(longint'(schedule_length) * 5000 + 60000, 6000);
        wait (injector_resets == 0);
        wait_done(longint'(schedule_length) * 5000 + 20000, 6000);
        check_quiet(32);
        if (resets_done < 15)
            fail($sformatf("only %0d resets applied", resets_done));
    endtask

    // malformed: blocks that the dispatcher clamps and cuts, and blocks
    // with DECODE errors, among good ones
    task automatic run_malformed();
        int first;
        load_case("malformed", first);
        add_header_only_set();
        schedule_segments(first, segment_count - first);
        settings_stalls();
        long_stall_permille = 0;
        first_number = 17'd5;
        pulse_reset(3, 1'b0);
        wait_done(longint'(schedule_length) * 5000 + 20000, 6000);
        check_quiet(32);
    endtask

    // dense: each dense block alone on an idle partition for its cycles,
    // then all back to back at full rate with the corner blocks
    task automatic run_dense();
        int first;
        int count;

        load_case("dense", first);
        schedule_segments(first, segment_count - first);
        settings_full_rate();
        isolate_blocks = 1'b1;
        first_number = 17'd100;
        pulse_reset(3, 1'b0);
        wait_done(longint'(schedule_length) * 3000 + 5000, 4000);
        $display("FIGURE dense_block_cycles %0d", longest_isolated);
        $display("INFO slowest block: segment %0d, %0d cycles from its last payload word to its last word out",
                 longest_isolated_segment, longest_isolated);
        if (isolated_blocks != segment_count - first)
            fail($sformatf("%0d of %0d dense blocks measured", isolated_blocks, segment_count - first));
        if (longest_isolated > DENSE_CYCLES)
            fail($sformatf("a dense block took %0d cycles from its last payload word, above %0d",
                           longest_isolated, DENSE_CYCLES));

        load_case("corners", count);
        isolate_blocks = 1'b0;
        schedule_segments(first, segment_count - first);
        wait_done(longint'(schedule_length) * 3000 + 5000, 4000);
        check_quiet(32);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        name_hash = 0;
        for (int i = 0; i < test_name.len(); i++)
            name_hash = name_hash * 31 + 32'(test_name[i]);

        error_count       = 0;
        cycle             = 0;
        segment_count     = 0;
        word_count        = 0;
        header_only_first = 0;
        header_only_count = 0;
        schedule_length   = 0;
        schedule_position = 0;
        urgent_segment    = -1;
        reset_junk        = 1'b0;
        resets_done       = 0;
        first_number      = 17'd0;
        settings_full_rate();

        dispatch_random_state = 32'h1234_5678 ^ name_hash ^ (32'(seed) * 32'h9E37_79B9);
        sink_random_state     = 32'h0BAD_F00D ^ name_hash ^ (32'(seed) * 32'h85EB_CA6B);
        junk_random_state     = 32'h2545_F491 ^ name_hash ^ (32'(seed) * 32'hC2B2_AE35);
        reset_random_state    = 32'h6A09_E667 ^ name_hash ^ (32'(seed) * 32'h27D4_EB2F);
        for (int i = 0; i < 8; i++) begin
            void'(dispatch_random());
            void'(sink_random());
            void'(reset_random());
        end

        block_valid              = 1'b0;
        block_half               = 1'b0;
        block_number             = '0;
        block_lcup               = '0;
        block_lref               = '0;
        block_planes             = '0;
        block_passes             = '0;
        block_words              = '0;
        out_ready                = 1'b0;
        test_mode                = 1'b0;
        test_se                  = 1'b0;
        scan_in                  = 2'b00;
        segment_write            = 1'b0;
        segment_write_address    = '0;
        segment_write_data       = '0;
        segment_read_taken       = 1'b0;
        coefficient_read_taken   = 1'b0;
        segmem_rd_data           = '0;
        coefmem_rd_data          = '0;
        dispatch_state           = WAITING;
        dispatch_delay           = 0;
        dispatch_announce        = 1'b0;
        dispatch_announce_wait   = 0;
        dispatch_next_half       = 1'b0;
        dispatch_busy[0]         = 1'b0;
        dispatch_busy[1]         = 1'b0;
        dispatch_number          = '0;
        dispatch_segment         = 0;
        descriptor_segment       = 0;
        partition_idle           = 1'b1;
        ready_hold               = 0;
        ready_level              = 1'b1;
        pattern_count            = 0;
        pattern_now              = 3;
        dispatch_block_number    = '0;
        dispatch_described       = 1'b0;
        sink_in_reset            = 1'b1;
        check_in_reset           = 1'b1;
        edges_after_reset        = 0;
        first_cycle_descriptors  = 0;
        flight_count             = 0;
        held[0]                  = 1'b0;
        held[1]                  = 1'b0;
        offer_waiting            = 1'b0;
        waiting_data             = '0;
        waiting_tag              = '0;
        descriptors              = 0;
        blocks_done              = 0;
        blocks_discarded         = 0;
        releases                 = 0;
        error_strobes            = 0;
        words_out                = 0;
        ready_low_offers         = 0;
        ready_low_in_beat        = 0;
        segment_reads            = 0;
        coefficient_writes       = 0;
        coefficient_reads        = 0;
        progress_cycle           = 0;
        first_word_cycle         = 0;
        last_word_cycle          = 0;
        longest_isolated         = 0;
        longest_isolated_segment = -1;
        isolated_blocks          = 0;
        for (int i = 0; i < BLOCK_WORDS; i++)
            coefficient_unread[i] = 1'b0;

        // SRAMs start with random contents, as after power-up
        for (int i = 0; i < 512; i++) begin
            u_segmem.memory[i]  = junk();
            u_coefmem.memory[i] = junk();
        end

        // reset before the first edge
        #(period_ns / 4.0);
        rst_core_n = 1'b0;
        #(period_ns / 8.0);
        bench_started = 1'b1;

        case (test_name)
            "workload":  run_workload();
            "stalls":    run_stalls();
            "resets":    run_resets();
            "malformed": run_malformed();
            "dense":     run_dense();
            default:     fatal({"unknown +test=", test_name});
        endcase

        if (!stopping) begin
            report_counts();
            if (descriptors == 0 || blocks_done == 0)
                fail("no block was decoded");
            if (blocks_done + blocks_discarded != descriptors)
                fail($sformatf("%0d descriptors, but %0d blocks done and %0d discarded",
                               descriptors, blocks_done, blocks_discarded));
            if (error_count == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        end
        $finish;
    end

endmodule
