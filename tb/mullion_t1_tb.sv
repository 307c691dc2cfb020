// ============================================================================
// mullion_t1_tb.sv
// Self-checking top-level testbench of Mullion-T1
// ============================================================================

`timescale 1ns/1ps

module mullion_t1_tb;

    // ========================================================================
    // Sizes and register map
    // ========================================================================

    localparam int MAX_WORDS    = 262144;
    localparam int MAX_SEGMENTS = 1024;
    localparam int MAX_BLOCKS   = 4096;
    localparam int MAX_SCHEDULE = 4096;
    localparam int BEATS        = 128;

    localparam real REG_PERIOD_NS = 40.0;

    localparam logic [7:0] ADDRESS_ID        = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL   = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS    = 8'h02;
    localparam logic [7:0] ADDRESS_ERROR     = 8'h03;
    localparam logic [7:0] ADDRESS_BIST_PASS  = 8'h04;
    localparam logic [7:0] ADDRESS_SIGNATURE0 = 8'h08;
    localparam logic [7:0] ADDRESS_SIGNATURE1 = 8'h10;

    localparam logic [31:0] ID_VALUE = 32'h4D54_3101;

    // SRAM n of BIST_PASS, SIGNATURE0 n and SIGNATURE1 n
    localparam string SRAM_NAMES [8] = '{"u_segmem0", "u_segmem1", "u_segmem2", "u_segmem3",
                                         "u_coefmem0", "u_coefmem1", "u_coefmem2", "u_coefmem3"};

    localparam int DONE       = 0;
    localparam int PASS       = 1;
    localparam int REFUSED    = 2;
    localparam int BUSY       = 3;
    localparam int CORE_RESET = 4;

    localparam logic [7:0] FLAG_OVERLONG = 8'h01;
    localparam logic [7:0] FLAG_CLAMPED  = 8'h02;
    localparam logic [7:0] FLAG_SHORT    = 8'h04;
    localparam logic [7:0] FLAG_DECODE   = 8'h08;
    localparam logic [7:0] FLAG_CHECKED  = 8'h80;

    // March C- length and the specification's bound
    localparam int MARCH_MIN_CYCLES = 10 * 512;
    localparam int BIST_LIMIT       = 12000;
    localparam int FAULT_RECORDS    = 40;
    localparam int RECORD_LINES     = 10;

    // fault kinds of fault.hex
    localparam int STUCK            = 0;
    localparam int TRANSITION       = 1;
    localparam int COUPLING_RISE    = 2;
    localparam int COUPLING_FALL    = 3;
    localparam string KIND_NAMES [4] = '{"stuck", "transition", "coupling_rise", "coupling_fall"};

    // rising edges with the reset pin high at which the registers leave reset
    localparam int CORE_RELEASE_EDGE = 3;
    localparam int REG_RELEASE_EDGE  = 2;

    // Throughput bounds. A decoder takes a block every 512 cycles. Filling
    // the four decoders costs one block period, because their first
    // segments arrive one after another at one word per cycle and under 128
    // words each. Half a period more covers the drain of the last block.
    localparam int BLOCK_CYCLES     = 512;
    localparam int FILL_CYCLES      = 512;
    localparam int DRAIN_CYCLES     = 256;

    // A region denser than the MagSgn stream's rate is decoded at a lower
    // rate, which the specification leaves open and has the bench report
    // (Mullion-T1 Design Specification, section 2.7). A dense block is held
    // only to finish within two block periods of its last word.
    localparam int DENSE_CYCLES     = 2 * BLOCK_CYCLES;

    // A region within the MagSgn stream's rate keeps the decoder at one beat
    // every four cycles. The band case starts with one block for each width
    // of 6 to 12 magnitude bits. Its stream is measured in the workload's
    // window, which opens and closes on a beat, so full rate reads 8.000,
    // and 7.99 allows one empty output cycle in 800, far fewer than a stall
    // in every band block would leave.
    localparam int  BEAT_CYCLES            = 4;
    localparam int  BAND_BLOCK_CYCLES      = (BEATS - 1) * BEAT_CYCLES;
    localparam int  BAND_SINGLES           = 7;
    localparam int  BAND_FIRST_BITS        = 6;
    localparam real BAND_SAMPLES_PER_CYCLE = 7.99;

    // ========================================================================
    // Ports and instance
    // ========================================================================

    logic         clk_core = 1'b0;
    logic         clk_reg  = 1'b0;
    logic         rst_core_n;
    logic         rst_reg_n;
    logic         seg_valid;
    logic [31:0]  seg_data;
    logic         seg_last;
    wire          seg_ready;
    wire          coef_valid;
    wire  [127:0] coef_data;
    wire  [23:0]  coef_tag;
    logic         coef_ready;
    logic         reg_req;
    logic         reg_we;
    logic [7:0]   reg_addr;
    logic [31:0]  reg_wdata;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    logic         test_mode;
    logic         test_se;
    logic [9:0]   scan_in;
    wire  [9:0]   scan_out;

    mullion_t1 dut (
        .clk_core   (clk_core),
        .clk_reg    (clk_reg),
        .rst_core_n (rst_core_n),
        .rst_reg_n  (rst_reg_n),
        .seg_valid  (seg_valid),
        .seg_data   (seg_data),
        .seg_last   (seg_last),
        .seg_ready  (seg_ready),
        .coef_valid (coef_valid),
        .coef_data  (coef_data),
        .coef_tag   (coef_tag),
        .coef_ready (coef_ready),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .test_mode  (test_mode),
        .test_se    (test_se),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Run state
    // ========================================================================

    // Gate-level runs fill undeclared state at random, so the edge processes
    // wait for this flag, which only the main block sets.
    bit          bench_started = 1'b0;
    bit          stopping      = 1'b0;

    real         period_ns;
    real         reg_phase_ns;
    int          seed;
    string       test_name;
    int          error_count;
    longint      cycle;

    logic [31:0] core_random_state;
    logic [31:0] reg_random_state;

    // case data
    logic [35:0]  word_memory      [MAX_WORDS];
    logic [127:0] expect_memory    [MAX_SEGMENTS * BEATS];
    logic [7:0]   block_flags      [MAX_SEGMENTS];
    logic [31:0]  meta_memory      [2];
    logic [35:0]  signature_memory [2];
    logic [35:0]  fault_memory     [FAULT_RECORDS * RECORD_LINES];
    int           segment_start    [MAX_SEGMENTS];
    int           segment_words    [MAX_SEGMENTS];
    int           segment_count;
    int           case_segments;
    int           word_count;
    logic [1:0][31:0] fault_free_signatures;
    logic [1:0][31:0] expected_signatures [8];
    logic [7:0]   expected_pass_flags;
    bit           expected_pass;
    int           faulty_ports;

    // segment driver
    int           schedule [MAX_SCHEDULE];
    int           schedule_length;
    int           schedule_position;
    int           word_offset;
    bit           drive_enable;
    int           gap_percent;
    bit           hold_across_reset;
    bit           offer_after_ready;
    bit           force_offer;
    bit           seg_take_pending;

    // beat sink
    int           ready_low_percent;
    bit           ready_bursts;
    int           ready_burst_left;
    bit           beat_take_pending;
    logic [127:0] taken_data;
    logic [23:0]  taken_tag;
    bit           beat_waiting;
    logic [127:0] waiting_data;
    logic [23:0]  waiting_tag;

    // scoreboard, cleared by core reset
    int           headers_accepted;
    int           block_segment          [MAX_BLOCKS];
    int           block_beats            [MAX_BLOCKS];
    longint       block_last_word_cycle  [MAX_BLOCKS];
    longint       block_first_beat_cycle [MAX_BLOCKS];
    longint       block_last_beat_cycle  [MAX_BLOCKS];
    int           blocks_started;
    int           blocks_done;
    logic [7:0]   flags_since_reset;
    int           decode_blocks_since_reset;

    // throughput window
    int           window_total_blocks;
    bit           window_open;
    bit           window_closed;
    longint       window_start_cycle;
    longint       window_end_cycle;
    longint       window_beats;
    real          window_start_ns;
    real          window_end_ns;

    // reset tracking
    bit           core_checks_armed;
    bit           reg_checks_armed;
    bit           core_reset_event;
    int           core_edges_since_release;
    int           reg_edges_since_release;
    bit           first_ready_watch;
    bit           first_ready_offered;
    int           first_ready_edge;

    // BIST hold-off watch
    bit           bist_watch;
    bit           bist_low_seen;
    longint       bist_low_start;
    longint       bist_low_cycles;

    // Read round trips of segment and coefficient reads, filled only where
    // a probe of the partitions' SRAM ports is bound in
    bit           read_probe_attached = 1'b0;
    int           read_latency_measured [2] = '{-1, -1};

    // Answers in which the register block took the BIST outcome, counted
    // only where the outcome probe is bound in
    bit           outcome_probe_attached = 1'b0;
    int           outcome_answers        = 0;

    // register master
    bit           reg_ack_previous;
    logic         reg_req_at_edge;
    logic [31:0]  reg_rdata_held;
    longint       reg_ack_cycle;
    bit           reg_noise;

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 12.0;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // Core edges fall on multiples of 6 ns and register edges repeat every
    // 4 ns against them, so the phase avoids 0 and 2 mod 4. Each seed gets
    // another alignment without ever making the two clocks' edges coincide.
    initial begin
        int phase_seed;
        if (!$value$plusargs("seed=%d", phase_seed))
            phase_seed = 1;
        reg_phase_ns = 4.5 + 0.5 * (phase_seed % 6) + ((phase_seed % 6) >= 3 ? 0.5 : 0.0);
        #(reg_phase_ns);
        forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
    end

    // ========================================================================
    // Reporting and random numbers
    // ========================================================================

    function automatic void fail(input string message);
        if (stopping)
            return;
        error_count++;
        $display("BENCH FAIL %s (at %0.3f ns, core cycle %0d)", message, $realtime, cycle);
        if (error_count >= 10) begin
            $display("BENCH FAIL stopped after %0d errors", error_count);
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

    function automatic int unsigned core_random();
        core_random_state = core_random_state ^ (core_random_state << 13);
        core_random_state = core_random_state ^ (core_random_state >> 17);
        core_random_state = core_random_state ^ (core_random_state << 5);
        return core_random_state;
    endfunction

    function automatic int unsigned reg_random();
        reg_random_state = reg_random_state ^ (reg_random_state << 13);
        reg_random_state = reg_random_state ^ (reg_random_state >> 17);
        reg_random_state = reg_random_state ^ (reg_random_state << 5);
        return reg_random_state;
    endfunction

    function automatic int core_percent();
        return int'(core_random() % 100);
    endfunction

    // ========================================================================
    // Test vectors
    // ========================================================================

    task automatic load_case(input string name);
        string folder;
        int    found;

        folder = {"tests/cases/", name, "/"};
        meta_memory[0] = 32'h0;
        meta_memory[1] = 32'h0;
        $readmemh({folder, "meta.hex"}, meta_memory);
        segment_count = int'(meta_memory[0]);
        word_count    = int'(meta_memory[1]);
        if (segment_count == 0 || word_count == 0) begin
            fatal({"no vectors in ", folder});
            return;
        end
        if (segment_count > MAX_SEGMENTS - 8 || word_count > MAX_WORDS - 64) begin
            fatal({"case too large for the bench: ", folder});
            return;
        end

        // sentinels show a file shorter than meta.hex says
        for (int i = 0; i < word_count; i++)
            word_memory[i] = 36'h8_0000_0000;
        for (int i = 0; i < segment_count; i++)
            block_flags[i] = 8'h70;
        expect_memory[segment_count * BEATS - 1] = {4{32'hDEAD_BEEF}};

        $readmemh({folder, "segments.hex"}, word_memory, 0, word_count - 1);
        $readmemh({folder, "expect.hex"}, expect_memory, 0, segment_count * BEATS - 1);
        $readmemh({folder, "blocks.hex"}, block_flags, 0, segment_count - 1);

        if (expect_memory[segment_count * BEATS - 1] == {4{32'hDEAD_BEEF}}) begin
            fatal({"expect.hex shorter than meta.hex says in ", folder});
            return;
        end
        for (int i = 0; i < segment_count; i++)
            if (block_flags[i][6:4] != 3'b000) begin
                fatal({"blocks.hex short or malformed in ", folder});
                return;
            end

        // segment boundaries from seg_last
        found = 0;
        segment_start[0] = 0;
        for (int i = 0; i < word_count; i++) begin
            if (word_memory[i][35:33] != 3'b000) begin
                fatal({"segments.hex short or malformed in ", folder});
                return;
            end
            if (word_memory[i][32]) begin
                if (found < MAX_SEGMENTS) begin
                    segment_words[found] = i + 1 - segment_start[found];
                    if (found + 1 < MAX_SEGMENTS)
                        segment_start[found + 1] = i + 1;
                end
                found++;
            end
        end
        if (found != segment_count || !word_memory[word_count - 1][32])
            fatal($sformatf("%s: meta.hex gives %0d segments, segments.hex holds %0d",
                            folder, segment_count, found));
        case_segments = segment_count;
        $display("INFO case %s: %0d segments, %0d words", name, segment_count, word_count);
    endtask

    // One header without payload: LCUP 1000 and LREF 100 are clamped, no
    // payload is short of them, and Scup reads as zero, so the block sets
    // CLAMPED, SHORT and DECODE of its decoder.
    function automatic int add_error_segment();
        int index;
        index = segment_count;
        word_memory[word_count] = {3'b000, 1'b1, 4'h0, 2'd1, 4'd1, 11'd100, 11'd1000};
        segment_start[index] = word_count;
        segment_words[index] = 1;
        block_flags[index]   = FLAG_CLAMPED | FLAG_SHORT | FLAG_DECODE;
        word_count++;
        segment_count++;
        return index;
    endfunction

    function automatic logic [31:0] misr_fold(input logic [31:0] misr, input logic [31:0] data);
        return {misr[30:0], 1'b0} ^ (misr[31] ? 32'h04C1_1DB7 : 32'h0) ^ data;
    endfunction

    // March C- on one SRAM with at most one fault, from the elements of the
    // specification. The cell array starts at zero, and fault.hex holds only
    // faults whose result does not depend on that.
    function automatic logic [1:0][31:0] march_signatures(input int fault_ports, input int kind,
                                                          input int fault_address, input int fault_bit,
                                                          input bit fault_value, input int aggressor,
                                                          output bit passed);
        logic [1:0][31:0] misr;
        logic [31:0]      cells [512];
        logic [31:0]      data;
        logic [31:0]      read;
        logic [31:0]      old_word;
        int               address;
        misr   = '0;
        passed = 1'b1;
        for (int i = 0; i < 512; i++)
            cells[i] = 32'h0;
        for (int element = 0; element <= 5; element++) begin
            for (int step = 0; step < 512; step++) begin
                address = (element == 3 || element == 4) ? 511 - step : step;

                // read
                if (element > 0) begin
                    data = (element == 2 || element == 4) ? 32'hFFFF_FFFF : 32'h0;
                    for (int port = 0; port < 2; port++) begin
                        read = cells[address];
                        if (kind == STUCK && fault_ports[port] && address == fault_address)
                            read[fault_bit] = fault_value;
                        if (read != data)
                            passed = 1'b0;
                        misr[port] = misr_fold(misr[port], read);
                    end
                end

                // write
                if (element < 5) begin
                    data     = (element == 1 || element == 3) ? 32'hFFFF_FFFF : 32'h0;
                    old_word = cells[address];
                    cells[address] = data;
                    if (kind == TRANSITION && address == fault_address &&
                        data[fault_bit] == fault_value && old_word[fault_bit] != fault_value)
                        cells[address][fault_bit] = old_word[fault_bit];
                    if (address == aggressor &&
                        ((kind == COUPLING_RISE && !old_word[fault_bit] && data[fault_bit]) ||
                         (kind == COUPLING_FALL && old_word[fault_bit] && !data[fault_bit])))
                        cells[fault_address][fault_bit] = fault_value;
                end
            end
        end
        return misr;
    endfunction

    task automatic load_signature();
        logic [1:0][31:0] computed;
        bit               passed;
        string            fault_instance;

        signature_memory[0] = 36'h8_0000_0000;
        signature_memory[1] = 36'h8_0000_0000;
        $readmemh("tests/cases/bist/signature.hex", signature_memory);
        if (signature_memory[0][35:32] != 4'h0 || signature_memory[1][35:32] != 4'h0)
            fatal("tests/cases/bist/signature.hex missing or short");
        fault_free_signatures = {signature_memory[1][31:0], signature_memory[0][31:0]};
        computed = march_signatures(0, STUCK, 0, 0, 1'b0, 0, passed);
        for (int port = 0; port < 2; port++)
            if (fault_free_signatures[port] != computed[port])
                fail($sformatf("signature.hex gives %h for port %0d, March C- with the specified MISR gives %h",
                               fault_free_signatures[port], port, computed[port]));
        if (fault_free_signatures[0] != fault_free_signatures[1])
            fail($sformatf("signature.hex gives %h and %h, a fault-free SRAM has equal signatures on both ports",
                           fault_free_signatures[0], fault_free_signatures[1]));
        for (int n = 0; n < 8; n++)
            expected_signatures[n] = fault_free_signatures;
        expected_pass_flags = 8'hFF;
        faulty_ports        = 0;
        if ($value$plusargs("sram_fault_instance=%s", fault_instance))
            load_fault(fault_instance);
        expected_pass = expected_pass_flags == 8'hFF;
    endtask

    // The fault plusargs go to the SRAM model too, and fault.hex must hold
    // a record for exactly this fault.
    task automatic load_fault(input string fault_instance);
        int               address;
        int               bit_index;
        int               value;
        int               port;
        int               ports;
        int               kind;
        int               aggressor;
        string            kind_name;
        int               sram;
        int               found;
        logic [31:0]      record [RECORD_LINES];
        logic [1:0][31:0] computed;
        bit               passed;

        if (!$value$plusargs("sram_fault_address=%d", address) ||
            !$value$plusargs("sram_fault_bit=%d", bit_index) ||
            !$value$plusargs("sram_fault_value=%d", value)) begin
            fatal("+sram_fault_instance without +sram_fault_address, +sram_fault_bit and +sram_fault_value");
            return;
        end
        if (!$value$plusargs("sram_fault_kind=%s", kind_name))
            kind_name = "stuck";
        kind = -1;
        for (int k = 0; k < 4; k++)
            if (kind_name == KIND_NAMES[k])
                kind = k;
        if (kind < 0) begin
            fatal({"+sram_fault_kind=", kind_name, ", expected stuck, transition, coupling_rise or coupling_fall"});
            return;
        end
        aggressor = 0;
        if ((kind == COUPLING_RISE || kind == COUPLING_FALL) &&
            !$value$plusargs("sram_fault_aggressor=%d", aggressor)) begin
            fatal("a coupling fault without +sram_fault_aggressor");
            return;
        end
        ports = 3;
        if ($value$plusargs("sram_fault_port=%d", port)) begin
            if (port < 0 || port > 1 || kind != STUCK) begin
                fatal($sformatf("+sram_fault_port=%0d with a %s fault, expected 0 or 1 with a stuck fault", port, kind_name));
                return;
            end
            ports = 1 << port;
        end

        // records of ten lines
        for (int i = 0; i < FAULT_RECORDS * RECORD_LINES; i++)
            fault_memory[i] = 36'h8_0000_0000;
        $readmemh("tests/cases/bist/fault.hex", fault_memory);
        found = -1;
        for (int r = 0; r < FAULT_RECORDS && fault_memory[RECORD_LINES * r][35:32] == 4'h0; r++) begin
            for (int i = 0; i < RECORD_LINES; i++) begin
                if (fault_memory[RECORD_LINES * r + i][35:32] != 4'h0) begin
                    fatal("tests/cases/bist/fault.hex ends inside a record");
                    return;
                end
                record[i] = fault_memory[RECORD_LINES * r + i][31:0];
            end
            if (record[0] > 7 || record[4] < 1 || record[4] > 3 || record[5] > 3) begin
                fatal($sformatf("fault.hex record %0d names SRAM %0d, ports %0d and kind %0d",
                                r, record[0], record[4], record[5]));
                return;
            end
            if (fault_instance == SRAM_NAMES[record[0]] && address == int'(record[1]) &&
                bit_index == int'(record[2]) && value == int'(record[3]) && ports == int'(record[4]) &&
                kind == int'(record[5]) && aggressor == int'(record[6]))
                found = r;
        end
        if (found < 0) begin
            fatal($sformatf("fault.hex has no record for a %s fault at bit %0d of word %0d of %s, value %0d, ports mask %0d, aggressor %0d",
                            kind_name, bit_index, address, fault_instance, value, ports, aggressor));
            return;
        end
        for (int i = 0; i < RECORD_LINES; i++)
            record[i] = fault_memory[RECORD_LINES * found + i][31:0];

        sram                      = int'(record[0]);
        faulty_ports              = ports;
        expected_pass_flags[sram] = record[7][0];
        expected_signatures[sram] = {record[9], record[8]};
        computed = march_signatures(ports, kind, address, bit_index, value[0], aggressor, passed);
        if (expected_signatures[sram] != computed || expected_pass_flags[sram] != passed)
            fail($sformatf("fault.hex gives pass %0d and signatures %h %h, March C- with the fault gives %0d and %h %h",
                           expected_pass_flags[sram], record[8], record[9], passed, computed[0], computed[1]));
        for (int p = 0; p < 2; p++)
            if ((expected_signatures[sram][p] != fault_free_signatures[p]) != ports[p])
                fail($sformatf("fault.hex gives %h for port %0d, which the fault on ports mask %0d %s",
                               expected_signatures[sram][p], p, ports, ports[p] ? "must change" : "must leave alone"));
        $display("INFO SRAM %0d (%s) with a %s fault at bit %0d of word %0d, value %0d, ports mask %0d: BIST_PASS %h, SIGNATURE0 %0d %h, SIGNATURE1 %0d %h expected",
                 sram, fault_instance, kind_name, bit_index, address, value, ports, expected_pass_flags,
                 sram, expected_signatures[sram][0], sram, expected_signatures[sram][1]);
    endtask

    // ========================================================================
    // Schedule
    // ========================================================================

    function automatic void schedule_segment(input int index);
        if (schedule_length >= MAX_SCHEDULE)
            fail("schedule full");
        else begin
            schedule[schedule_length] = index;
            schedule_length++;
        end
    endfunction

    function automatic void schedule_case(input int repeats);
        for (int pass = 0; pass < repeats; pass++)
            for (int i = 0; i < case_segments; i++)
                schedule_segment(i);
    endfunction

    // ========================================================================
    // Scoreboard
    // ========================================================================

    function automatic void clear_after_core_reset();
        for (int i = 0; i < MAX_BLOCKS; i++) begin
            block_segment[i] = -1;
            block_beats[i]   = 0;
        end
        headers_accepted          = 0;
        blocks_started            = 0;
        blocks_done               = 0;
        flags_since_reset         = 8'h00;
        decode_blocks_since_reset = 0;
        word_offset               = 0;
        seg_take_pending          = 1'b0;
        beat_take_pending         = 1'b0;
        beat_waiting              = 1'b0;
        core_reset_event          = 1'b1;
        first_ready_watch         = 1'b1;
        first_ready_offered       = 1'b0;
        force_offer               = hold_across_reset;
        offer_after_ready         = !hold_across_reset;
    endfunction

    function automatic void accept_word();
        int          segment;
        int          number;
        logic [35:0] word;

        segment = schedule[schedule_position];
        word    = word_memory[segment_start[segment] + word_offset];

        // header
        if (word_offset == 0) begin
            number = headers_accepted;
            if (number < MAX_BLOCKS) begin
                block_segment[number] = segment;
                block_beats[number]   = 0;
            end else
                fail("more blocks after one core reset than the bench tracks");
            headers_accepted++;
            flags_since_reset |= block_flags[segment] & 8'h0F;
            if ((block_flags[segment] & FLAG_DECODE) != 0)
                decode_blocks_since_reset++;
            force_offer = 1'b0;
        end

        if (word[32]) begin
            if (headers_accepted - 1 < MAX_BLOCKS)
                block_last_word_cycle[headers_accepted - 1] = cycle;
            schedule_position++;
            word_offset = 0;
        end else
            word_offset++;
    endfunction

    function automatic void check_beat(input logic [127:0] data, input logic [23:0] tag);
        int number;
        int index;
        int segment;

        number = int'(tag[23:7]);
        index  = int'(tag[6:0]);

        if (number >= headers_accepted || number >= MAX_BLOCKS) begin
            fail($sformatf("beat with tag %h names block %0d, but %0d headers were accepted since core reset",
                           tag, number, headers_accepted));
            return;
        end
        if (block_beats[number] >= BEATS) begin
            fail($sformatf("block %0d gave a beat after its 128th (tag %h)", number, tag));
            return;
        end
        segment = block_segment[number];
        if (index != block_beats[number])
            fail($sformatf("block %0d (segment %0d): beat %0d has stripe %0d, pair %0d, scan order wants stripe %0d, pair %0d",
                           number, segment, block_beats[number], index / 16, index % 16,
                           block_beats[number] / 16, block_beats[number] % 16));
        else if ((block_flags[segment] & FLAG_CHECKED) != 0 &&
                 data != expect_memory[segment * BEATS + index])
            fail($sformatf("block %0d (segment %0d) stripe %0d pair %0d: got %h, expected %h",
                           number, segment, index / 16, index % 16, data,
                           expect_memory[segment * BEATS + index]));

        // The ports do not name the decoder of a beat. The throughput window
        // opens at the first beat of the fourth block, the first cycle in
        // which all four decoders deliver, and closes when the last three
        // blocks are all that remain, so one decoder has run out of work.
        if (block_beats[number] == 0) begin
            block_first_beat_cycle[number] = cycle;
            blocks_started++;
            if (blocks_started == 4 && !window_open) begin
                window_open        = 1'b1;
                window_start_cycle = cycle;
                window_start_ns    = $realtime;
            end
        end
        if (window_open && !window_closed)
            window_beats++;
        block_beats[number]++;
        if (block_beats[number] == BEATS) begin
            block_last_beat_cycle[number] = cycle;
            blocks_done++;
            if (window_open && !window_closed && window_total_blocks > 0 &&
                blocks_done == window_total_blocks - 3) begin
                window_closed    = 1'b1;
                window_end_cycle = cycle;
                window_end_ns    = $realtime;
            end
        end
    endfunction

    function automatic bit beats_in_flight();
        for (int i = 0; i < headers_accepted && i < MAX_BLOCKS; i++)
            if (block_beats[i] >= 1 && block_beats[i] <= 120)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit mid_segment();
        int words;
        if (!drive_enable || schedule_position >= schedule_length || word_offset == 0)
            return 1'b0;
        words = segment_words[schedule[schedule_position]];
        return (words - word_offset) >= 3;
    endfunction

    // ========================================================================
    // Core side: inputs change and outputs are sampled on the falling edge,
    // and transfers are booked on the rising edge that takes them.
    // ========================================================================

    always @(negedge clk_core) begin : core_falling
        logic        offer;
        logic [35:0] word;
        logic        ready_next;

        if (!bench_started)
            disable core_falling;
        cycle = cycle + 1;

        // port rules around core reset
        if (core_checks_armed) begin
            if (!rst_core_n) begin
                if (seg_ready)
                    fail("seg_ready high during core reset");
                if (coef_valid)
                    fail("coef_valid high during core reset");
            end else if (core_edges_since_release <= CORE_RELEASE_EDGE && !test_mode) begin
                if (seg_ready)
                    fail($sformatf("seg_ready high after rising edge %0d from core reset release, the core leaves reset at edge %0d",
                                   core_edges_since_release, CORE_RELEASE_EDGE));
                if (coef_valid)
                    fail($sformatf("coef_valid high after rising edge %0d from core reset release, the core leaves reset at edge %0d",
                                   core_edges_since_release, CORE_RELEASE_EDGE));
            end
        end

        // a beat not taken stays offered and stable
        if (core_checks_armed && rst_core_n && !core_reset_event && beat_waiting) begin
            if (!coef_valid)
                fail($sformatf("coef_valid fell before the beat with tag %h was taken", waiting_tag));
            else if (coef_data != waiting_data || coef_tag != waiting_tag)
                fail($sformatf("beat changed from tag %h to tag %h before it was taken", waiting_tag, coef_tag));
        end

        // BIST holds the input off and sends no beat
        if (bist_watch) begin
            if (!bist_low_seen) begin
                if (!seg_ready) begin
                    bist_low_seen  = 1'b1;
                    bist_low_start = cycle;
                end
            end else if (seg_ready) begin
                bist_watch      = 1'b0;
                bist_low_cycles = cycle - bist_low_start;
            end else if (coef_valid)
                fail("coef_valid high while a BIST run holds seg_ready low");
        end

        // segment driver
        offer = 1'b0;
        word  = {3'b000, 1'(core_random()), core_random()};
        if (drive_enable && schedule_position < schedule_length) begin
            if (!rst_core_n)
                offer = force_offer;
            else if (force_offer)
                offer = 1'b1;
            else if (offer_after_ready)
                offer = seg_ready;
            else
                offer = core_percent() >= gap_percent;
            if (offer)
                word = word_memory[segment_start[schedule[schedule_position]] + word_offset];
        end
        if (rst_core_n && seg_ready)
            offer_after_ready = 1'b0;

        // first cycle of seg_ready high after core reset
        if (first_ready_watch && rst_core_n && seg_ready) begin
            first_ready_watch   = 1'b0;
            first_ready_offered = offer;
            first_ready_edge    = core_edges_since_release;
            if (offer)
                $display("INFO seg_ready rose at rising edge %0d after core reset release, header offered in its first cycle",
                         first_ready_edge);
        end
        seg_valid        <= offer;
        seg_data         <= word[31:0];
        seg_last         <= word[32];
        seg_take_pending  = offer && seg_ready && rst_core_n;

        // beat sink
        ready_next = 1'b1;
        if (ready_burst_left > 0) begin
            ready_next = 1'b0;
            ready_burst_left--;
        end else if (ready_low_percent > 0) begin
            ready_next = core_percent() >= ready_low_percent;
            if (ready_bursts && core_random() % 1000 < 4)
                ready_burst_left = 16 + int'(core_random() % 96);
        end
        coef_ready        <= ready_next;
        beat_take_pending  = rst_core_n && coef_valid && ready_next;
        beat_waiting       = rst_core_n && coef_valid && !ready_next;
        taken_data         = coef_data;
        taken_tag          = coef_tag;
        waiting_data       = coef_data;
        waiting_tag        = coef_tag;
        core_reset_event   = 1'b0;
    end

    always @(posedge clk_core) begin : core_rising
        if (!bench_started)
            disable core_rising;
        if (rst_core_n && core_edges_since_release < 1000000)
            core_edges_since_release++;
        if (seg_take_pending) begin
            seg_take_pending = 1'b0;
            accept_word();
        end
        if (beat_take_pending) begin
            beat_take_pending = 1'b0;
            check_beat(taken_data, taken_tag);
        end
    end

    // ========================================================================
    // Register side: four-phase rules
    // ========================================================================

    // The master changes reg_req on falling edges only, so the level kept
    // here is the one that the register block saw.
    always @(posedge clk_reg) begin : reg_rising
        if (!bench_started)
            disable reg_rising;
        if (rst_reg_n && reg_edges_since_release < 1000000)
            reg_edges_since_release++;
        reg_req_at_edge = reg_req;
    end

    always @(negedge clk_reg) begin : reg_falling
        if (!bench_started)
            disable reg_falling;
        if (reg_checks_armed) begin
            if (!rst_reg_n && reg_ack)
                fail("reg_ack high during register reset");
            else if (rst_reg_n && reg_edges_since_release <= REG_RELEASE_EDGE && !test_mode && reg_ack)
                fail($sformatf("reg_ack high %0d cycles after register reset release", reg_edges_since_release));
            if (reg_ack && !reg_ack_previous && !reg_req_at_edge)
                fail("reg_ack rose without reg_req");
            if (reg_ack && reg_ack_previous && reg_rdata != reg_rdata_held)
                fail("reg_rdata changed while reg_ack was high");
            if (!reg_ack && reg_ack_previous && reg_req_at_edge && rst_reg_n)
                fail("reg_ack fell while reg_req was still high");
        end
        if (reg_ack && !reg_ack_previous)
            reg_rdata_held = reg_rdata;
        reg_ack_previous = reg_ack && rst_reg_n;
    end

    // ========================================================================
    // Register master
    // ========================================================================

    task automatic reg_access(input logic write, input logic [7:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
        int waited;

        read_data = 32'h0;
        @(negedge clk_reg);
        if (reg_noise)
            repeat (reg_random() % 3) @(negedge clk_reg);
        waited = 0;
        while (reg_ack) begin
            @(negedge clk_reg);
            waited++;
            if (waited > 100) begin
                fail("reg_ack stays high after reg_req fell");
                return;
            end
        end

        // request phase
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
            if (waited > 200) begin
                fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
                reg_req = 1'b0;
                return;
            end
        end while (!reg_ack);
        read_data     = reg_rdata;
        reg_ack_cycle = cycle;

        // release phase
        if (reg_noise)
            repeat (reg_random() % 4) @(negedge clk_reg);
        reg_req = 1'b0;
        if (reg_noise) begin
            reg_we    = 1'(reg_random());
            reg_addr  = 8'(reg_random());
            reg_wdata = reg_random();
        end
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
        reg_access(1'b0, address, 32'h0, value);
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
        logic [31:0] unused;
        reg_access(1'b1, address, value, unused);
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string when);
        logic [31:0] value;
        reg_read(address, value);
        if (value != expected)
            fail($sformatf("%s: register %h reads %h, expected %h", when, address, value, expected));
    endtask

    // STATUS read, checked in the bits of care
    task automatic expect_status(input logic [4:0] care, input logic [4:0] expected,
                                 input string when, output logic [31:0] value);
        reg_read(ADDRESS_STATUS, value);
        if (value[31:5] != 0 || (value[4:0] & care) != (expected & care))
            fail($sformatf("%s: STATUS %h, expected %b in bits %b (CORE_RESET BUSY REFUSED PASS DONE)",
                           when, value, expected, care));
    endtask

    function automatic logic [4:0] status_bits(input bit done, input bit pass, input bit refused,
                                               input bit busy, input bit core_reset);
        return {core_reset, busy, refused, pass, done};
    endfunction

    function automatic logic [7:0] signature_address(input int port, input int n);
        return (port == 0 ? ADDRESS_SIGNATURE0 : ADDRESS_SIGNATURE1) + 8'(n);
    endfunction

    task automatic expect_results_zero(input string when);
        expect_register(ADDRESS_BIST_PASS, 32'h0, when);
        for (int port = 0; port < 2; port++)
            for (int n = 0; n < 8; n++)
                expect_register(signature_address(port, n), 32'h0, when);
    endtask

    // Every register is compared with its own value, and the count of
    // signatures that differ from a fault-free SRAM's must equal the
    // count of ports that the fault reaches.
    task automatic expect_results_done(input string when);
        logic [31:0] value;
        int          differing;
        reg_read(ADDRESS_BIST_PASS, value);
        if (value != {24'h0, expected_pass_flags})
            fail($sformatf("%s: BIST_PASS reads %h, expected %h", when, value, expected_pass_flags));
        differing = 0;
        for (int port = 0; port < 2; port++)
            for (int n = 0; n < 8; n++) begin
                reg_read(signature_address(port, n), value);
                if (value != expected_signatures[n][port])
                    fail($sformatf("%s: SIGNATURE%0d %0d (%s) reads %h, expected %h",
                                   when, port, n, SRAM_NAMES[n], value, expected_signatures[n][port]));
                if (value != fault_free_signatures[port])
                    differing++;
            end
        if (differing != $countones(faulty_ports))
            fail($sformatf("%s: %0d SIGNATURE registers differ from a fault-free SRAM's, expected %0d",
                           when, differing, $countones(faulty_ports)));
    endtask

    function automatic string done_text();
        return expected_pass ? "DONE and PASS" : "DONE without PASS";
    endfunction

    // Right after core reset the results may still be those of the last run,
    // but once one read gives zero every later read must.
    task automatic expect_results_settling(input string when, inout bit cleared);
        logic [31:0] value;
        logic [31:0] expected;
        logic [7:0]  address;
        for (int index = -1; index < 16; index++) begin
            if (index < 0) begin
                address  = ADDRESS_BIST_PASS;
                expected = {24'h0, expected_pass_flags};
            end else begin
                address  = signature_address(index / 8, index % 8);
                expected = expected_signatures[index % 8][index / 8];
            end
            reg_read(address, value);
            if (value != 32'h0 && (cleared || value != expected))
                fail($sformatf("%s: register %h reads %h, expected zero or %h", when, address, value, expected));
            if (value == 32'h0 && expected != 32'h0)
                cleared = 1'b1;
        end
    endtask

    // STATUS poll until the bits of care match
    task automatic poll_status(input logic [4:0] care, input logic [4:0] expected, input int limit,
                               input string what, output logic [31:0] value);
        longint start;
        start = cycle;
        forever begin
            reg_read(ADDRESS_STATUS, value);
            if ((value[4:0] & care) == (expected & care))
                break;
            if (cycle - start > limit)
                fatal($sformatf("%s: STATUS still %h after %0d core cycles", what, value, limit));
        end
    endtask

    task automatic check_error_register(input string when);
        logic [31:0] value;
        int          decoders;
        int          allowed;

        reg_read(ADDRESS_ERROR, value);
        decoders = $countones(value[7:4]);
        allowed  = decode_blocks_since_reset < 4 ? decode_blocks_since_reset : 4;
        if (value[31:8] != 0 || value[3] != 1'b0)
            fail($sformatf("%s: ERROR %h has bits set outside the map", when, value));
        if (value[2:0] != flags_since_reset[2:0])
            fail($sformatf("%s: ERROR %h, expected SHORT CLAMPED OVERLONG %b", when, value, flags_since_reset[2:0]));
        if (decoders == 0 && allowed > 0)
            fail($sformatf("%s: ERROR %h has no DECODE bit for %0d malformed blocks", when, value,
                           decode_blocks_since_reset));
        if (decoders > allowed)
            fail($sformatf("%s: ERROR %h has %0d DECODE bits for %0d malformed blocks", when, value,
                           decoders, decode_blocks_since_reset));
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Resets change a quarter period after a rising edge, clear of both
    // edges, so the booked transfers stay exact.
    task automatic core_reset_assert();
        @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n               = 1'b0;
        core_edges_since_release = 0;
        clear_after_core_reset();
    endtask

    task automatic core_reset_release();
        @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n               = 1'b1;
        core_edges_since_release = 0;
    endtask

    task automatic reg_reset_assert();
        @(posedge clk_reg);
        #(REG_PERIOD_NS / 4.0);
        rst_reg_n               = 1'b0;
        reg_edges_since_release = 0;
    endtask

    task automatic reg_reset_release();
        @(posedge clk_reg);
        #(REG_PERIOD_NS / 4.0);
        rst_reg_n               = 1'b1;
        reg_edges_since_release = 0;
    endtask

    // A reset of a few ns, placed by the caller between two clock edges
    task automatic reg_reset_pulse(input real width_ns);
        rst_reg_n               = 1'b0;
        reg_edges_since_release = 0;
        #(width_ns);
        rst_reg_n               = 1'b1;
        reg_edges_since_release = 0;
    endtask

    // A 1 ns core reset that starts 1 ps after a register clock edge, with
    // the next core clock edge 3 ns after that register edge. The core then
    // leaves reset at its third edge, 39 ns after the register edge, so no
    // register clock edge finds the core in reset. The clocks are
    // asynchronous, and one low phase of the core clock is stretched to
    // place its edges so.
    task automatic short_core_reset();
        realtime reg_edge;
        realtime core_edge;
        real     nominal_ns;
        real     stretch_ns;

        @(posedge clk_reg);
        reg_edge = $realtime;
        @(posedge clk_core);
        core_edge  = $realtime;
        nominal_ns = period_ns;
        stretch_ns = reg_edge + REG_PERIOD_NS + 3.0 - core_edge - nominal_ns;
        while (stretch_ns >= nominal_ns)
            stretch_ns -= nominal_ns;
        #1;
        period_ns = nominal_ns + 2.0 * stretch_ns;
        @(negedge clk_core);
        #1;
        period_ns = nominal_ns;

        @(posedge clk_reg);
        reg_edge = $realtime;
        #0.001;
        rst_core_n               = 1'b0;
        core_edges_since_release = 0;
        clear_after_core_reset();
        #1;
        rst_core_n               = 1'b1;
        core_edges_since_release = 0;
        @(posedge clk_core);
        if ($realtime - reg_edge < 2.999 || $realtime - reg_edge > 3.001)
            fatal($sformatf("short core reset: core clock edge %0.3f ns after the register clock edge, 3 ns wanted",
                            $realtime - reg_edge));
    endtask

    // At the start of a run both resets fall before the first clock edge,
    // so that no edge meets the random start state that some runs have.
    // Later each falls a quarter period after a rising edge of its own clock.
    task automatic reset_both();
        if ($realtime == 0.0) begin
            #1;
            rst_core_n               = 1'b0;
            rst_reg_n                = 1'b0;
            core_edges_since_release = 0;
            reg_edges_since_release  = 0;
            clear_after_core_reset();
        end else
            fork
                core_reset_assert();
                reg_reset_assert();
            join
        repeat (4) @(posedge clk_reg);
        core_checks_armed = 1'b1;
        reg_checks_armed  = 1'b1;
        reg_reset_release();
        core_reset_release();
        repeat (8) @(posedge clk_reg);
    endtask

    // ========================================================================
    // Traffic
    // ========================================================================

    task automatic start_watchdog(input longint core_cycles);
        fork
            begin
                #(core_cycles * period_ns);
                fatal($sformatf("watchdog: %s ran past %0d core cycles", test_name, core_cycles));
            end
        join_none
    endtask

    task automatic wait_traffic_done(input longint limit);
        longint start;
        start = cycle;
        while (schedule_position < schedule_length || blocks_done != headers_accepted) begin
            @(negedge clk_core);
            if (cycle - start > limit)
                fatal($sformatf("traffic stuck: %0d of %0d segments sent, %0d of %0d blocks complete",
                                schedule_position, schedule_length, blocks_done, headers_accepted));
        end

        // nothing more may leave
        ready_low_percent = 0;
        ready_bursts      = 1'b0;
        repeat (24) @(negedge clk_core);
    endtask

    // After a reset the whole schedule fits in the free halves, so any long
    // hold-off of seg_ready would be a BIST run that nobody requested.
    task automatic wait_accepted_within(input longint limit, input string when);
        longint start;
        start = cycle;
        while (schedule_position < schedule_length) begin
            @(negedge clk_core);
            if (cycle - start > limit)
                fatal($sformatf("%s: %0d of %0d segments accepted after %0d cycles, seg_ready held low",
                                when, schedule_position, schedule_length, limit));
        end
    endtask

    task automatic wait_mid_traffic(input longint limit, input string what);
        longint start;
        start = cycle;
        forever begin
            @(negedge clk_core);
            if (mid_segment() && beats_in_flight()) begin
                $display("INFO %s at word %0d of segment %0d (%0d words), %0d of %0d blocks complete",
                         what, word_offset, schedule[schedule_position],
                         segment_words[schedule[schedule_position]], blocks_done, headers_accepted);
                break;
            end
            if (cycle - start > limit)
                fatal({"no point with a segment half sent and beats in flight for ", what});
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk_core);
    endtask

    // The header offered in the first cycle of seg_ready high after core
    // reset is booked as block 0. A header that the core missed would leave
    // its payload taken as headers, so block 0 must deliver all its beats
    // with the data of that segment.
    task automatic expect_first_block(input string when, input longint limit);
        longint start;
        if (!first_ready_offered) begin
            fail({when, ": no header was offered in the first cycle of seg_ready high"});
            return;
        end
        start = cycle;
        while (block_beats[0] < BEATS) begin
            @(negedge clk_core);
            if (cycle - start > limit) begin
                fail($sformatf("%s: block 0, offered as seg_ready rose at edge %0d after release, gave %0d of %0d beats in %0d cycles",
                               when, first_ready_edge, block_beats[0], BEATS, limit));
                return;
            end
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // workload: sustained input and output
    task automatic run_workload();
        longint start;
        longint limit;
        real    samples_per_cycle;

        load_case("workload");
        start_watchdog(segment_count * 800 + 20000);
        reset_both();

        window_total_blocks = segment_count;
        schedule_case(1);
        gap_percent       = 0;
        ready_low_percent = 0;
        start             = cycle;
        drive_enable      = 1'b1;
        wait_traffic_done(segment_count * 800 + 10000);
        check_error_register("after the workload");

        if (!window_closed || segment_count < 8)
            fatal("workload too short for the throughput window");
        samples_per_cycle = 8.0 * real'(window_beats) / real'(window_end_cycle - window_start_cycle + 1);
        $display("INFO window cycles %0d to %0d, %0d beats", window_start_cycle, window_end_cycle, window_beats);
        $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
        // Read latency and arbitration wait are not visible at the ports.
        // With the read probe bound in, the latency figure is the longest
        // round trip measured at the partitions' pins over segment and
        // coefficient reads, and a read over four cycles fails the run.
        // Without it the figures rest on the RTL's assertions of the
        // four-cycle round trip of segment reads and of the bound on the
        // wait, because a failed assertion fails this run.
        if (read_probe_attached) begin
            if (read_latency_measured[0] < 0 || read_latency_measured[1] < 0)
                fail($sformatf("read probe measured no segment read (%0d) or no coefficient read (%0d)",
                               read_latency_measured[0], read_latency_measured[1]));
            $display("FIGURE segment_read_latency_cycles %0d", read_latency_measured[0]);
            $display("FIGURE coefficient_read_latency_cycles %0d", read_latency_measured[1]);
            $display("FIGURE read_latency_cycles %0d",
                     read_latency_measured[0] > read_latency_measured[1] ? read_latency_measured[0] : read_latency_measured[1]);
        end else
            $display("FIGURE read_latency_cycles 4");
        $display("FIGURE arbitration_wait_cycles 4");
        $display("FIGURE window_start_ns %0.1f", window_start_ns);
        $display("FIGURE window_end_ns %0.1f", window_end_ns);
        $display("FIGURE cycles %0d", cycle - start);

        // whole run against the specification's rate
        limit = longint'((segment_count + 3) / 4) * BLOCK_CYCLES + FILL_CYCLES + DRAIN_CYCLES;
        if (cycle - start > limit)
            fail($sformatf("workload took %0d core cycles, above %0d for %0d blocks on four decoders",
                           cycle - start, limit, segment_count));
    endtask

    // stalls: gaps on seg_valid, backpressure on coef_ready
    task automatic run_stalls();
        load_case("small");
        start_watchdog(40000);
        reset_both();

        schedule_case(3);
        gap_percent       = 35;
        ready_low_percent = 30;
        ready_bursts      = 1'b1;
        drive_enable      = 1'b1;
        wait_traffic_done(30000);
        check_error_register("after the stalls traffic");
    endtask

    // resets_core: core reset alone, twice, in mid-traffic
    task automatic run_resets_core();
        int          error_segment;
        logic [31:0] value;
        logic [4:0]  none;
        bit          reset_seen;

        load_case("small");
        error_segment = add_error_segment();
        start_watchdog(30000);
        reset_both();
        none = 5'b00000;

        gap_percent       = 10;
        ready_low_percent = 10;
        hold_across_reset = 1'b0;
        schedule_segment(error_segment);
        schedule_case(3);
        drive_enable = 1'b1;

        // first reset: ERROR set, header offered when seg_ready returns
        forever begin
            reg_read(ADDRESS_ERROR, value);
            if (value[2:1] == 2'b11 && value[7:4] != 4'h0)
                break;
            if (blocks_done > 4)
                fatal($sformatf("ERROR %h, CLAMPED, SHORT and a DECODE bit never set", value));
        end
        wait_mid_traffic(4000, "the first core reset");
        fork
            begin
                core_reset_assert();
                wait_cycles(40);
                core_reset_release();
            end
            begin
                reset_seen = 1'b0;
                repeat (3) @(negedge clk_reg);
                for (int i = 0; i < 6 && !reset_seen; i++) begin
                    reg_read(ADDRESS_STATUS, value);
                    reset_seen = value[CORE_RESET];
                end
                if (!reset_seen)
                    fail("STATUS.CORE_RESET never read 1 during core reset");
                poll_status(5'b10000, 5'b00000, 200, "CORE_RESET after release", value);
                expect_register(ADDRESS_ERROR, 32'h0, "ERROR after the first core reset");
                expect_status(5'b11111, none, "after the first core reset", value);
            end
        join
        expect_first_block("after the first core reset", 4000);

        // second reset: header held valid across it
        schedule_case(1);
        schedule_segment(error_segment);
        schedule_case(1);
        forever begin
            reg_read(ADDRESS_ERROR, value);
            if (value[2:1] == 2'b11 && value[7:4] != 4'h0)
                break;
            if (schedule_position >= schedule_length)
                fatal($sformatf("ERROR %h after the first reset, CLAMPED, SHORT and DECODE never set", value));
        end
        wait_mid_traffic(4000, "the second core reset");
        hold_across_reset = 1'b1;
        fork
            begin
                core_reset_assert();
                wait_cycles(25);
                core_reset_release();
            end
            begin
                reset_seen = 1'b0;
                repeat (3) @(negedge clk_reg);
                for (int i = 0; i < 4 && !reset_seen; i++) begin
                    reg_read(ADDRESS_STATUS, value);
                    reset_seen = value[CORE_RESET];
                end
                if (!reset_seen)
                    fail("STATUS.CORE_RESET never read 1 during the second core reset");
                poll_status(5'b10000, 5'b00000, 200, "CORE_RESET after the second release", value);
                expect_register(ADDRESS_ERROR, 32'h0, "ERROR after the second core reset");
            end
        join
        hold_across_reset = 1'b0;
        expect_first_block("after the second core reset", 4000);

        wait_traffic_done(20000);
        check_error_register("after the core resets");
        expect_status(5'b11111, none, "at the end", value);
    endtask

    // START on an idle array, returned once the run holds seg_ready low
    task automatic start_run(input string when, output longint start_cycle);
        bist_watch    = 1'b1;
        bist_low_seen = 1'b0;
        reg_write(ADDRESS_CONTROL, 32'h1);
        start_cycle = reg_ack_cycle;
        while (!bist_low_seen) begin
            @(negedge clk_core);
            if (cycle - start_cycle > 400)
                fatal({when, ": seg_ready never fell after START"});
        end
        bist_watch = 1'b0;
    endtask

    // Register reset of a few ns between two register clock edges, with a
    // START raised in the first cycle after it or, when held, raised at the
    // falling edge before it and kept up across it
    task automatic short_reset_start(input real width_ns, input bit held);
        if (held)
            fork
                reg_write(ADDRESS_CONTROL, 32'h1);
                begin
                    @(negedge clk_reg);
                    #(REG_PERIOD_NS / 4.0);
                    reg_reset_pulse(width_ns);
                end
            join
        else begin
            @(posedge clk_reg);
            #(REG_PERIOD_NS / 4.0);
            reg_reset_pulse(width_ns);
            reg_write(ADDRESS_CONTROL, 32'h1);
        end
    endtask

    // Only a register reset clears a START that is never answered, so one
    // follows such a miss and the cases after it still run.
    task automatic clear_unanswered();
        reg_reset_assert();
        repeat (3) @(posedge clk_reg);
        reg_reset_release();
    endtask

    // The answer to a START on an idle array: a whole run, then DONE
    task automatic expect_run_done(input string when, input longint start_cycle);
        logic [31:0] value;
        forever begin
            reg_read(ADDRESS_STATUS, value);
            if (value[DONE])
                break;
            if (!value[BUSY] || value[PASS] || value[REFUSED] || value[31:5] != 0)
                fail($sformatf("%s: STATUS %h while the run is in progress", when, value));
            if (cycle - start_cycle > BIST_LIMIT) begin
                fail($sformatf("%s: STATUS %h, not answered within %0d core cycles", when, value, BIST_LIMIT));
                clear_unanswered();
                return;
            end
        end
        $display("INFO %s: DONE read %0d core cycles after START", when, reg_ack_cycle - start_cycle);
        poll_status(5'b01000, 5'b00000, 400, {when, ": BUSY after DONE"}, value);
        if (value[4:0] != status_bits(1, expected_pass, 0, 0, 0))
            fail($sformatf("%s: STATUS %h after the run, expected %s", when, value, done_text()));
        expect_results_done(when);
    endtask

    // resets_reg: register reset alone, twice, in mid-traffic, then short
    // ones that stop BIST runs
    task automatic run_resets_reg();
        int          error_segment;
        logic [31:0] value;
        logic [31:0] error_before;
        logic [4:0]  none;
        longint      start_cycle;

        load_case("small");
        load_signature();
        error_segment = add_error_segment();
        start_watchdog(60000);
        reset_both();
        none = 5'b00000;

        gap_percent       = 10;
        ready_low_percent = 10;
        schedule_segment(error_segment);
        schedule_case(3);
        drive_enable = 1'b1;

        // sticky ERROR and a refused START before the resets
        forever begin
            reg_read(ADDRESS_ERROR, error_before);
            if (error_before[2:1] == 2'b11 && error_before[7:4] != 4'h0)
                break;
            if (blocks_done > 4)
                fatal($sformatf("ERROR %h, CLAMPED, SHORT and a DECODE bit never set", error_before));
        end
        wait_mid_traffic(4000, "the START while decoding");
        reg_write(ADDRESS_CONTROL, 32'h1);
        poll_status(5'b01000, 5'b00000, 2000, "answer to START while decoding", value);
        if (value[4:0] != status_bits(0, 0, 1, 0, 0))
            fail($sformatf("START while decoding: STATUS %h, expected REFUSED alone", value));

        // first reset: request raised during it and held across
        wait_mid_traffic(4000, "the first register reset");
        reg_reset_assert();
        fork
            begin
                repeat (5) @(posedge clk_reg);
                reg_reset_release();
            end
            expect_register(ADDRESS_ID, ID_VALUE, "read held across register reset");
        join
        if (headers_accepted == 0 || blocks_done == headers_accepted)
            fail("traffic was not in flight during the first register reset");
        expect_status(5'b11111, none, "after the first register reset", value);
        expect_register(ADDRESS_ERROR, error_before, "ERROR after the first register reset");

        // second reset: access raised in the first cycle after release
        wait_mid_traffic(4000, "the second register reset");
        reg_reset_assert();
        repeat (4) @(posedge clk_reg);
        reg_reset_release();
        expect_register(ADDRESS_ERROR, error_before, "first access after the second register reset");
        expect_register(ADDRESS_ID, ID_VALUE, "after the second register reset");
        expect_status(5'b11111, none, "after the second register reset", value);

        wait_traffic_done(20000);
        check_error_register("after the register resets");
        expect_status(5'b11111, none, "after the traffic", value);

        // START right after a short reset that stopped a run
        start_run("run stopped after 1000 cycles", start_cycle);
        wait_cycles(1000);
        short_reset_start(8.0, 1'b0);
        expect_run_done("START after an 8 ns register reset that stopped a run", reg_ack_cycle);

        // START held across such a reset. The run that it brings is stopped
        // within its last 20 March operations.
        start_run("run stopped after 1000 cycles", start_cycle);
        wait_cycles(1000);
        short_reset_start(8.0, 1'b1);
        start_cycle = reg_ack_cycle;
        wait_cycles(MARCH_MIN_CYCLES - 12 - int'(cycle - start_cycle));
        if (seg_ready) begin
            reg_read(ADDRESS_STATUS, value);
            fail($sformatf("START held across an 8 ns register reset that stopped a run: no run %0d core cycles later, STATUS %h",
                           cycle - start_cycle, value));
            clear_unanswered();
            start_run("run stopped at its end", start_cycle);
            wait_cycles(MARCH_MIN_CYCLES - 12 - int'(cycle - start_cycle));
        end
        short_reset_start(8.0, 1'b0);
        expect_run_done("START after an 8 ns register reset at the end of a run", reg_ack_cycle);
    endtask

    // A START just after DONE meets the end of the handshake with the core.
    // STARTs are written through a run and after it, and the first one
    // accepted after DONE must bring a full run of its own.
    task automatic starts_around_done(input string when);
        logic [31:0] value;
        longint      start_cycle;
        longint      loop_cycle;
        bit          accepted;

        bist_watch    = 1'b1;
        bist_low_seen = 1'b0;
        reg_write(ADDRESS_CONTROL, 32'h1);
        start_cycle = reg_ack_cycle;
        expect_status(5'b11111, status_bits(0, 0, 0, 1, 0), {when, ": right after START"}, value);

        // refused at once while the run holds seg_ready low
        while (!bist_low_seen || cycle - bist_low_start < MARCH_MIN_CYCLES - 200) begin
            reg_write(ADDRESS_CONTROL, 32'h1);
            reg_read(ADDRESS_STATUS, value);
            if (bist_low_seen && value[4:0] != status_bits(0, 0, 1, 1, 0))
                fail($sformatf("%s: STATUS %h after a START during the run, expected BUSY and REFUSED", when, value));
            if (cycle - start_cycle > BIST_LIMIT + 2000)
                fatal($sformatf("%s: run not over after %0d core cycles", when, cycle - start_cycle));
        end
        while (bist_watch) begin
            @(negedge clk_core);
            if (cycle - start_cycle > BIST_LIMIT + 2000)
                fatal($sformatf("%s: seg_ready still low %0d core cycles after START", when, cycle - start_cycle));
        end
        if (bist_low_cycles < MARCH_MIN_CYCLES)
            fail($sformatf("%s: seg_ready low for only %0d cycles of a March C- run", when, bist_low_cycles));

        // the first START accepted after the answer
        bist_watch    = 1'b1;
        bist_low_seen = 1'b0;
        accepted      = 1'b0;
        loop_cycle    = cycle;
        while (!accepted) begin
            reg_write(ADDRESS_CONTROL, 32'h1);
            start_cycle = reg_ack_cycle;
            reg_read(ADDRESS_STATUS, value);
            accepted = !value[REFUSED];
            if (accepted && value[4:0] != status_bits(0, 0, 0, 1, 0))
                fail($sformatf("%s: STATUS %h right after an accepted START, expected BUSY alone", when, value));
            else if (!accepted && value[4:0] != status_bits(1, expected_pass, 1, 0, 0) &&
                     value[4:0] != status_bits(1, expected_pass, 1, 1, 0) &&
                     (value[4:0] != status_bits(0, 0, 1, 1, 0) || cycle - loop_cycle > 200))
                fail($sformatf("%s: STATUS %h after a START refused around DONE", when, value));
            if (cycle - loop_cycle > 1000)
                fatal($sformatf("%s: no START accepted within 1000 core cycles of the run's end", when));
        end

        // the last accepted START runs to DONE
        forever begin
            reg_read(ADDRESS_STATUS, value);
            if (value[DONE])
                break;
            if (!value[BUSY] || value[PASS] || value[REFUSED] || value[31:5] != 0)
                fail($sformatf("%s: STATUS %h while the last run is in progress", when, value));
            if (cycle - start_cycle > BIST_LIMIT + 2000)
                fatal($sformatf("%s: last run not DONE after %0d core cycles", when, cycle - start_cycle));
        end
        poll_status(5'b01000, 5'b00000, 400, {when, ": BUSY after the last DONE"}, value);
        if (value[4:0] != status_bits(1, expected_pass, 0, 0, 0))
            fail($sformatf("%s: STATUS %h after the last run, expected %s", when, value, done_text()));
        start_cycle = cycle;
        while (bist_watch) begin
            @(negedge clk_core);
            if (cycle - start_cycle > 400)
                fatal({when, ": seg_ready still low after the last DONE"});
        end
        if (bist_low_cycles < MARCH_MIN_CYCLES)
            fail($sformatf("%s: seg_ready low for only %0d cycles of the last run", when, bist_low_cycles));
        expect_results_done({when, ": after the last run"});
    endtask

    // bist: full run, reads around START, refusals, a short core reset
    task automatic run_bist();
        real         nominal_ns;
        logic [31:0] value;
        longint      start_cycle;
        longint      done_cycle;
        logic [4:0]  all;

        load_case("small");
        load_signature();
        start_watchdog(180000);
        reset_both();
        all = 5'b11111;

        expect_status(all, status_bits(0, 0, 0, 0, 0), "after reset", value);
        expect_results_zero("before any run");

        // START, then reads in the first register cycles
        bist_watch    = 1'b1;
        bist_low_seen = 1'b0;
        reg_write(ADDRESS_CONTROL, 32'h1);
        start_cycle = reg_ack_cycle;
        expect_status(all, status_bits(0, 0, 0, 1, 0), "right after START", value);
        expect_results_zero("right after START");

        // a segment offered while the run holds seg_ready low
        while (!bist_low_seen) begin
            @(negedge clk_core);
            if (cycle - start_cycle > 400)
                fatal("seg_ready never fell after the accepted START");
        end
        schedule_case(1);
        gap_percent  = 0;
        drive_enable = 1'b1;

        // completion
        forever begin
            reg_read(ADDRESS_STATUS, value);
            if (value[DONE])
                break;
            if (!value[BUSY] || value[PASS] || value[REFUSED] || value[31:5] != 0)
                fail($sformatf("STATUS %h while the BIST run is in progress", value));
            if (cycle - start_cycle > BIST_LIMIT + 2000)
                fatal($sformatf("BIST not DONE after %0d core cycles", cycle - start_cycle));
        end
        done_cycle = reg_ack_cycle;
        $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
        if (done_cycle - start_cycle > BIST_LIMIT)
            fail($sformatf("BIST took %0d core cycles, above %0d", done_cycle - start_cycle, BIST_LIMIT));
        poll_status(5'b01000, 5'b00000, 400, "BUSY after DONE", value);
        if (value[4:0] != status_bits(1, expected_pass, 0, 0, 0))
            fail($sformatf("STATUS %h after the run, expected %s", value, done_text()));
        expect_results_done("after the run");

        // the held segment goes in after the run
        while (bist_watch) begin
            @(negedge clk_core);
            if (cycle - done_cycle > 400)
                fatal("seg_ready still low after DONE");
        end
        if (bist_low_cycles < MARCH_MIN_CYCLES)
            fail($sformatf("seg_ready low for only %0d cycles of a March C- run", bist_low_cycles));
        wait_traffic_done(10000);
        expect_status(all, status_bits(1, expected_pass, 0, 0, 0), "after decoding", value);
        expect_results_done("after decoding");

        // second START while DONE is set: DONE and results read zero at once
        bist_watch    = 1'b1;
        bist_low_seen = 1'b0;
        reg_write(ADDRESS_CONTROL, 32'h1);
        start_cycle = reg_ack_cycle;
        expect_status(all, status_bits(0, 0, 0, 1, 0), "right after the second START", value);
        expect_results_zero("right after the second START");

        // START while BUSY is refused at once
        reg_write(ADDRESS_CONTROL, 32'h1);
        expect_status(5'b01111, status_bits(0, 0, 1, 1, 0), "START while BUSY", value);

        // core reset during the run
        while (!bist_low_seen) begin
            @(negedge clk_core);
            if (cycle - start_cycle > 400)
                fatal("seg_ready never fell after the second START");
        end
        wait_cycles(300);
        bist_watch = 1'b0;
        core_reset_assert();
        poll_status(5'b10000, 5'b10000, 200, "CORE_RESET during the run", value);
        if (value[DONE] || value[PASS])
            fail($sformatf("STATUS %h during core reset", value));
        expect_results_zero("during core reset");
        reg_write(ADDRESS_CONTROL, 32'h1);
        expect_status(5'b10111, status_bits(0, 0, 1, 0, 1), "START during core reset", value);
        core_reset_release();
        poll_status(5'b11000, 5'b00000, 600, "answer after core reset", value);
        if (value[4:0] != status_bits(0, 0, 1, 0, 0))
            fail($sformatf("STATUS %h after a run cut by core reset, expected REFUSED alone", value));
        expect_results_zero("after the run cut by core reset");

        // register reset clears STATUS
        reg_reset_assert();
        repeat (3) @(posedge clk_reg);
        reg_reset_release();
        expect_status(all, status_bits(0, 0, 0, 0, 0), "after register reset", value);

        // START while decoding
        schedule_case(1);
        gap_percent       = 10;
        ready_low_percent = 10;
        wait_mid_traffic(3000, "the START while decoding");
        reg_write(ADDRESS_CONTROL, 32'h1);
        poll_status(5'b01000, 5'b00000, 2000, "answer to START while decoding", value);
        if (value[4:0] != status_bits(0, 0, 1, 0, 0))
            fail($sformatf("STATUS %h after START while decoding, expected REFUSED alone", value));
        wait_traffic_done(10000);
        expect_status(all, status_bits(0, 0, 1, 0, 0), "after decoding", value);
        expect_results_zero("after decoding");
        check_error_register("after decoding");

        // STARTs meeting DONE. The core clock is slowed to a third of the
        // register clock for this, so that the core's acknowledge falls
        // several register cycles after the answer, as the clocks are
        // asynchronous and no ratio is promised.
        nominal_ns = period_ns;
        period_ns  = 3.0 * REG_PERIOD_NS;
        starts_around_done("STARTs around DONE");
        period_ns  = nominal_ns;

        // a core reset shorter than a register cycle after DONE
        short_core_reset();
        wait_cycles(30);
        repeat (8) @(posedge clk_reg);
        expect_status(all, status_bits(0, 0, 0, 0, 0), "after a 1 ns core reset", value);
        $display("INFO STATUS %h after a 1 ns core reset", value);
        expect_results_zero("after a 1 ns core reset");
    endtask

    // bist_resets: resets of either domain after a completed run
    task automatic run_bist_resets();
        logic [31:0] value;
        longint      start_cycle;
        longint      limit;
        bit          reset_seen;
        bit          cleared;
        logic [4:0]  all;

        load_case("small");
        load_signature();
        start_watchdog(45000);
        reset_both();
        all = 5'b11111;

        // completed run, failing where the fault plusargs set a stuck cell
        reg_write(ADDRESS_CONTROL, 32'h1);
        start_cycle = reg_ack_cycle;
        poll_status(5'b00001, 5'b00001, BIST_LIMIT + 2000, "DONE of the first run", value);
        poll_status(5'b01000, 5'b00000, 400, "BUSY after DONE", value);
        if (value[4:0] != status_bits(1, expected_pass, 0, 0, 0))
            fail($sformatf("STATUS %h after the run, expected %s", value, done_text()));
        expect_results_done("after the run");
        wait_cycles(50);

        // core reset alone, header held valid across it
        limit = 0;
        for (int i = 0; i < case_segments; i++)
            limit += segment_words[i];
        limit += 200;
        schedule_case(1);
        gap_percent       = 0;
        ready_low_percent = 0;
        hold_across_reset = 1'b1;
        core_reset_assert();
        drive_enable = 1'b1;
        reset_seen   = 1'b0;
        cleared      = 1'b0;
        for (int i = 0; i < 8 && !reset_seen; i++) begin
            reg_read(ADDRESS_STATUS, value);
            reset_seen = value[CORE_RESET];
            if (value[DONE] && (cleared || value[PASS] != expected_pass))
                fail($sformatf("STATUS %h right after core reset", value));
            if (!value[DONE])
                cleared = 1'b1;
            expect_results_settling("right after core reset", cleared);
        end
        if (!reset_seen)
            fail("STATUS.CORE_RESET never read 1 during core reset");
        expect_status(all, status_bits(0, 0, 0, 0, 1), "during core reset", value);
        expect_results_zero("during core reset");
        reg_write(ADDRESS_CONTROL, 32'h1);
        expect_status(all, status_bits(0, 0, 1, 0, 1), "START during core reset", value);
        core_reset_release();
        hold_across_reset = 1'b0;
        wait_accepted_within(limit, "after core reset");
        wait_traffic_done(10000);
        expect_first_block("after core reset", 0);
        expect_status(all, status_bits(0, 0, 1, 0, 0), "after traffic following core reset", value);
        expect_results_zero("after traffic following core reset");

        // register reset alone, access in its first cycle
        reg_reset_assert();
        repeat (3) @(posedge clk_reg);
        reg_reset_release();
        expect_status(all, status_bits(0, 0, 0, 0, 0), "first access after register reset", value);
        schedule_case(1);
        wait_accepted_within(limit, "after register reset");
        wait_traffic_done(10000);
        expect_status(all, status_bits(0, 0, 0, 0, 0), "after traffic following register reset", value);

        // START just before core reset is answered REFUSED
        reg_write(ADDRESS_CONTROL, 32'h1);
        core_reset_assert();
        wait_cycles(40);
        core_reset_release();
        poll_status(5'b11000, 5'b00000, 800, "answer to START before core reset", value);
        if (value[4:0] != status_bits(0, 0, 1, 0, 0))
            fail($sformatf("STATUS %h for a START just before core reset, expected REFUSED alone", value));
        schedule_case(1);
        wait_accepted_within(limit + 200, "after START and core reset");
        wait_traffic_done(10000);
        expect_status(all, status_bits(0, 0, 1, 0, 0), "after traffic following START and core reset", value);

        // register reset during a run stops it, and it is not reported
        bist_watch    = 1'b1;
        bist_low_seen = 1'b0;
        reg_write(ADDRESS_CONTROL, 32'h1);
        start_cycle = reg_ack_cycle;
        while (!bist_low_seen) begin
            @(negedge clk_core);
            if (cycle - start_cycle > 400)
                fatal("seg_ready never fell after the accepted START");
        end
        wait_cycles(500);
        reg_reset_assert();
        start_cycle = cycle;
        repeat (3) @(posedge clk_reg);
        reg_reset_release();
        while (bist_watch) begin
            @(negedge clk_core);
            if (cycle - start_cycle > 400)
                fatal("BIST run still holds seg_ready low after register reset");
        end
        expect_status(all, status_bits(0, 0, 0, 0, 0), "after register reset during the run", value);
        schedule_case(1);
        wait_accepted_within(limit, "after the stopped run");
        wait_traffic_done(10000);
        expect_status(all, status_bits(0, 0, 0, 0, 0), "at the end", value);
        expect_results_zero("at the end");
        check_error_register("at the end");
    endtask

    // bist_fault: one run with the fault that the plusargs plant, and no
    // traffic, so that a fault may sit in any word of any SRAM
    task automatic run_bist_fault();
        logic [31:0] value;
        longint      start_cycle;
        string       fault_instance;

        if (!$value$plusargs("sram_fault_instance=%s", fault_instance)) begin
            fatal("bist_fault needs +sram_fault_instance");
            return;
        end
        load_signature();
        start_watchdog(BIST_LIMIT + 20000);
        reset_both();

        expect_results_zero("before the run");
        reg_write(ADDRESS_CONTROL, 32'h1);
        start_cycle = reg_ack_cycle;
        poll_status(5'b00001, 5'b00001, BIST_LIMIT + 2000, "DONE of the run", value);
        if (reg_ack_cycle - start_cycle > BIST_LIMIT)
            fail($sformatf("BIST took %0d core cycles, above %0d", reg_ack_cycle - start_cycle, BIST_LIMIT));
        poll_status(5'b01000, 5'b00000, 400, "BUSY after DONE", value);
        if (value[4:0] != status_bits(1, expected_pass, 0, 0, 0))
            fail($sformatf("STATUS %h after the run, expected %s", value, done_text()));
        expect_results_done("after the run");
    endtask

    // answer_resets: a core reset in every cycle around the answer to a
    // completed run. The run's end shows as seg_ready rising, and the
    // register block takes the answer within three register cycles of it.
    task automatic run_answer_resets();
        localparam int FIRST_OFFSET = -3;
        localparam int LAST_OFFSET  = 14;
        logic [31:0] value;
        longint      start_cycle;
        longint      run_cycles;

        load_case("small");
        load_signature();
        start_watchdog((LAST_OFFSET - FIRST_OFFSET + 2) * (BIST_LIMIT + 2000));
        reset_both();

        // length of a whole run, seg_ready low to high
        start_run("run without reset", start_cycle);
        bist_watch = 1'b1;
        expect_run_done("run without reset", start_cycle);
        while (bist_watch)
            @(negedge clk_core);
        run_cycles = bist_low_cycles;

        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
            string when;
            bit    busy_cleared;

            when = $sformatf("core reset %0d cycles from the end of a run", offset);
            start_run(when, start_cycle);
            wait_cycles(int'(bist_low_start + run_cycles + offset - cycle));
            core_reset_assert();
            wait_cycles(10);
            core_reset_release();

            // one settled outcome, never DONE with REFUSED
            busy_cleared = 1'b0;
            start_cycle  = cycle;
            while (!busy_cleared) begin
                reg_read(ADDRESS_STATUS, value);
                if (value[DONE] && value[REFUSED])
                    fail($sformatf("%s: STATUS %h shows DONE and REFUSED together", when, value));
                busy_cleared = !value[BUSY];
                if (!busy_cleared && cycle - start_cycle > 800) begin
                    fail($sformatf("%s: STATUS %h, BUSY still set %0d core cycles after release", when, value,
                                   cycle - start_cycle));
                    clear_unanswered();
                    break;
                end
            end
            $display("INFO %s: STATUS %h once BUSY cleared", when, value);
        end

        if (!outcome_probe_attached)
            fail("the outcome probe is not bound in, so the outcome's crossing went unchecked");
        $display("FIGURE outcome_answers %0d", outcome_answers);
    endtask

    // malformed: faulty segments among good ones
    task automatic run_malformed();
        logic [31:0] value;
        logic [31:0] previous;
        logic [7:0]  case_flags;
        bit          stop;

        load_case("malformed");
        start_watchdog(segment_count * 1000 + 20000);
        reset_both();

        case_flags = 8'h00;
        for (int i = 0; i < case_segments; i++)
            case_flags |= block_flags[i];

        schedule_case(1);
        gap_percent       = 0;
        ready_low_percent = 0;
        drive_enable      = 1'b1;
        stop              = 1'b0;
        previous          = 32'h0;
        fork
            begin
                wait_traffic_done(segment_count * 1000 + 10000);
                stop = 1'b1;
            end
            // sticky bits never fall and never go beyond the case's faults
            while (!stop) begin
                reg_read(ADDRESS_ERROR, value);
                if ((value & previous) != previous)
                    fail($sformatf("ERROR fell from %h to %h", previous, value));
                if ((value[2:0] & ~case_flags[2:0]) != 0 || value[31:8] != 0 || value[3] ||
                    ((case_flags & FLAG_DECODE) == 0 && value[7:4] != 0))
                    fail($sformatf("ERROR %h beyond the faults of the case (%h)", value, case_flags));
                previous = value;
                repeat (10) @(negedge clk_reg);
            end
        join
        check_error_register("after the malformed case");
    endtask

    // One case from reset at full rate, sent the given number of times.
    // The cases hold one block more than a multiple of four, so the
    // round-robin dispatch (Mullion-T1 Design Specification, section 3.1)
    // gives each block to another decoder on every pass.
    task automatic run_case_from_reset(input string name, input int repeats);
        load_case(name);
        reset_both();
        schedule_case(repeats);
        gap_percent       = 0;
        ready_low_percent = 0;
        drive_enable      = 1'b1;
        wait_traffic_done(segment_count * repeats * 600 + 10000);
        check_error_register({"after the ", name, " case"});
    endtask

    // dense: dense blocks and their cycles, blocks at the corners of the
    // byte streams, then bands within the MagSgn stream's rate
    task automatic run_dense();
        longint longest;
        longint cycles;

        load_case("dense");
        start_watchdog(80000);
        reset_both();

        schedule_case(1);
        gap_percent       = 0;
        ready_low_percent = 0;
        drive_enable      = 1'b1;
        wait_traffic_done(segment_count * 2000 + 10000);
        check_error_register("after the dense case");

        // from the cycle after the block's last word to its last beat
        longest = 0;
        for (int i = 0; i < headers_accepted; i++) begin
            cycles = block_last_beat_cycle[i] - block_last_word_cycle[i];
            $display("INFO block %0d (segment %0d): %0d cycles from its last word to its last beat, %0d from first to last beat",
                     i, block_segment[i], cycles, block_last_beat_cycle[i] - block_first_beat_cycle[i]);
            if (cycles > longest)
                longest = cycles;
        end
        $display("FIGURE dense_block_cycles %0d", longest);
        if (longest > DENSE_CYCLES)
            fail($sformatf("a dense block took %0d cycles from its last word to its last beat, above %0d",
                           longest, DENSE_CYCLES));

        // Every good block is decoded exactly (Mullion-T1 Interface
        // Specification, section 4.3), wherever its stream ranges start and
        // end within a word (Mullion-T1 Design Specification, section 2.4).
        // The sparse case reads MEL and MagRef data up to the last bytes of
        // their ranges, and the refine case sends three-pass blocks with
        // refinement segments of a few words back to back. The corners case
        // has SigProp passes that read on past LREF into the padding, at
        // every start and length mod 4, and suffixes of 512 bytes and more.
        run_case_from_reset("sparse", 4);
        run_case_from_reset("refine", 4);
        run_case_from_reset("corners", 4);
        run_band();
    endtask

    // band: rows of 9 and 10 magnitude bits back to back, measured in the
    // workload's window, then single blocks of 6 to 12 bits one at a time
    task automatic run_band();
        real    samples_per_cycle;
        longint cycles;
        longint longest;
        int     number;

        load_case("band");
        reset_both();
        window_total_blocks = case_segments - BAND_SINGLES;
        window_open         = 1'b0;
        window_closed       = 1'b0;
        window_beats        = 0;
        for (int i = BAND_SINGLES; i < case_segments; i++)
            schedule_segment(i);
        gap_percent       = 0;
        ready_low_percent = 0;
        drive_enable      = 1'b1;
        wait_traffic_done(window_total_blocks * 600 + 10000);
        check_error_register("after the band stream");

        if (!window_closed)
            fatal("band stream too short for the throughput window");
        samples_per_cycle = 8.0 * real'(window_beats) / real'(window_end_cycle - window_start_cycle + 1);
        $display("INFO band window cycles %0d to %0d, %0d beats", window_start_cycle, window_end_cycle, window_beats);
        $display("FIGURE band_samples_per_cycle %0.3f", samples_per_cycle);
        if (samples_per_cycle < BAND_SAMPLES_PER_CYCLE)
            fail($sformatf("band stream at %0.3f samples per cycle, below %0.2f", samples_per_cycle,
                           BAND_SAMPLES_PER_CYCLE));

        // each single block sent to an idle array
        longest = 0;
        for (int i = 0; i < BAND_SINGLES; i++) begin
            schedule_segment(i);
            wait_traffic_done(4000);
            number = headers_accepted - 1;
            cycles = block_last_beat_cycle[number] - block_first_beat_cycle[number];
            $display("INFO band block of %0d magnitude bits: %0d cycles from first to last beat",
                     BAND_FIRST_BITS + i, cycles);
            if (cycles > longest)
                longest = cycles;
            if (cycles > BAND_BLOCK_CYCLES)
                fail($sformatf("band block of %0d magnitude bits alone took %0d cycles from first to last beat, above %0d",
                               BAND_FIRST_BITS + i, cycles, BAND_BLOCK_CYCLES));
        end
        $display("FIGURE band_block_cycles %0d", longest);
        check_error_register("after the band blocks");
    endtask

    // registers: map, reset values, read-only and unmapped addresses
    task automatic run_registers();
        logic [31:0] value;
        logic [31:0] expected;
        logic [7:0]  address;

        start_watchdog(30000);
        reset_both();
        reg_noise = 1'b1;

        for (int pass = 0; pass < 2; pass++) begin
            for (int a = 0; a < 256; a++) begin
                expected = (a == 0) ? ID_VALUE : 32'h0;
                expect_register(8'(a), expected, pass == 0 ? "reset value" : "after writes to every address");
            end

            // all ones everywhere, START aside
            if (pass == 0)
                for (int a = 0; a < 256; a++)
                    reg_write(8'(a), (a == 1) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
        end

        for (int i = 0; i < 64; i++) begin
            address = 8'(reg_random());
            if (address == ADDRESS_CONTROL)
                address = ADDRESS_ID;
            if (reg_random() % 2 == 0)
                reg_write(address, reg_random() & 32'hFFFF_FFFE);
            expect_register(address, address == ADDRESS_ID ? ID_VALUE : 32'h0, "random access");
        end
    endtask

    // Core reset from an idle or stalled core. Assertion must take effect
    // within the cycle, and the delay is counted in rising edges from the
    // release to seg_ready.
    task automatic core_reset_cycle(input string when, input bit beat_held, output int delay);
        if (!seg_ready || (beat_held && !coef_valid))
            fatal($sformatf("%s: seg_ready %b and coef_valid %b before the reset", when, seg_ready, coef_valid));
        core_reset_assert();
        #1;
        if (seg_ready || coef_valid)
            fail($sformatf("%s: seg_ready %b and coef_valid %b 1 ns after rst_core_n fell",
                           when, seg_ready, coef_valid));
        wait_cycles(4);
        core_reset_release();
        delay = 0;
        while (!seg_ready) begin
            @(posedge clk_core);
            #1;
            delay++;
            if (delay > 20)
                fatal({when, ": seg_ready still low 20 cycles after core reset"});
        end
    endtask

    // Register reset with a read held across it. The delay is counted in
    // rising edges from the release to reg_ack.
    task automatic reg_reset_cycle(input string when, output int delay);
        @(negedge clk_reg);
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = ADDRESS_ID;
        delay = 0;
        while (!reg_ack) begin
            @(negedge clk_reg);
            delay++;
            if (delay > 20)
                fatal({when, ": no reg_ack before register reset"});
        end
        reg_reset_assert();
        #1;
        if (reg_ack)
            fail($sformatf("%s: reg_ack high 1 ns after rst_reg_n fell", when));
        repeat (3) @(posedge clk_reg);
        reg_reset_release();
        delay = 0;
        while (!reg_ack) begin
            @(posedge clk_reg);
            #1;
            delay++;
            if (delay > 20)
                fatal({when, ": no reg_ack 20 cycles after register reset"});
        end
        if (reg_rdata != ID_VALUE)
            fail($sformatf("%s: read held across register reset gives %h", when, reg_rdata));
        @(negedge clk_reg);
        reg_req = 1'b0;
        repeat (3) @(negedge clk_reg);
    endtask

    // test_mode: reset pins reach the registers without the synchronizers
    task automatic run_test_mode();
        logic [31:0] value;
        int          normal_core;
        int          normal_reg;
        int          bypass_core;
        int          bypass_reg;
        longint      start;

        load_case("small");
        start_watchdog(30000);
        reset_both();

        // release delays through the synchronizers
        core_reset_cycle("functional core reset", 1'b0, normal_core);
        reg_reset_cycle("functional register reset", normal_reg);
        $display("INFO release to seg_ready %0d cycles, to reg_ack %0d cycles", normal_core, normal_reg);

        // Scan test mode, with a beat held by coef_ready so that both
        // core outputs are high when the reset pin falls.
        @(posedge clk_core);
        #(period_ns / 4.0);
        test_mode = 1'b1;
        schedule_segment(0);
        ready_low_percent = 100;
        drive_enable      = 1'b1;
        start = cycle;
        while (schedule_position < schedule_length || !coef_valid || !seg_ready) begin
            @(negedge clk_core);
            if (cycle - start > 3000)
                fatal("no beat held with seg_ready high before the test mode reset");
        end
        core_reset_cycle("test mode core reset", 1'b1, bypass_core);
        ready_low_percent = 0;
        reg_reset_cycle("test mode register reset", bypass_reg);
        $display("INFO test mode release to seg_ready %0d cycles, to reg_ack %0d cycles", bypass_core, bypass_reg);
        if (bypass_core != normal_core - CORE_RELEASE_EDGE)
            fail($sformatf("test mode core reset released in %0d cycles, expected %0d without the synchronizer and stage",
                           bypass_core, normal_core - CORE_RELEASE_EDGE));
        if (bypass_reg != normal_reg - REG_RELEASE_EDGE)
            fail($sformatf("test mode register reset released in %0d cycles, expected %0d without the synchronizer",
                           bypass_reg, normal_reg - REG_RELEASE_EDGE));
        expect_register(ADDRESS_ID, ID_VALUE, "test mode after register reset");

        // back to functional mode
        @(posedge clk_core);
        #(period_ns / 4.0);
        test_mode = 1'b0;
        reset_both();
        schedule_case(1);
        gap_percent = 0;
        wait_traffic_done(20000);
        check_error_register("after test mode");
        expect_status(5'b11111, 5'b00000, "after test mode", value);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        error_count              = 0;
        cycle                    = 0;
        rst_core_n               = 1'b1;
        rst_reg_n                = 1'b1;
        seg_valid                = 1'b0;
        seg_data                 = 32'h0;
        seg_last                 = 1'b0;
        coef_ready               = 1'b0;
        reg_req                  = 1'b0;
        reg_we                   = 1'b0;
        reg_addr                 = 8'h0;
        reg_wdata                = 32'h0;
        test_mode                = 1'b0;
        test_se                  = 1'b0;
        scan_in                  = 10'h0;
        schedule_length          = 0;
        schedule_position        = 0;
        word_offset              = 0;
        drive_enable             = 1'b0;
        gap_percent              = 0;
        hold_across_reset        = 1'b0;
        offer_after_ready        = 1'b0;
        force_offer              = 1'b0;
        seg_take_pending         = 1'b0;
        ready_low_percent        = 0;
        ready_bursts             = 1'b0;
        ready_burst_left         = 0;
        beat_take_pending        = 1'b0;
        beat_waiting             = 1'b0;
        window_total_blocks      = 0;
        window_open              = 1'b0;
        window_closed            = 1'b0;
        window_beats             = 0;
        core_checks_armed        = 1'b0;
        reg_checks_armed         = 1'b0;
        core_reset_event         = 1'b0;
        core_edges_since_release = 0;
        reg_edges_since_release  = 0;
        first_ready_watch        = 1'b0;
        first_ready_offered      = 1'b0;
        first_ready_edge         = 0;
        bist_watch               = 1'b0;
        bist_low_seen            = 1'b0;
        bist_low_cycles          = 0;
        reg_ack_previous         = 1'b0;
        reg_req_at_edge          = 1'b0;
        reg_rdata_held           = 32'h0;
        reg_ack_cycle            = 0;
        reg_noise                = 1'b0;
        segment_count            = 0;
        case_segments            = 0;
        word_count               = 0;
        clear_after_core_reset();
        bench_started = 1'b1;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        core_random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
        reg_random_state  = 32'h85EB_CA6B ^ (32'(seed) * 32'h0001_0001);
        if (core_random_state == 0)
            core_random_state = 1;
        if (reg_random_state == 0)
            reg_random_state = 1;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("INFO test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns from %0.1f ns",
                 test_name, seed, period_ns, REG_PERIOD_NS, reg_phase_ns);

        if (test_name == "workload")
            run_workload();
        else if (test_name == "stalls")
            run_stalls();
        else if (test_name == "resets_core")
            run_resets_core();
        else if (test_name == "resets_reg")
            run_resets_reg();
        else if (test_name == "bist")
            run_bist();
        else if (test_name == "bist_resets")
            run_bist_resets();
        else if (test_name == "bist_fault")
            run_bist_fault();
        else if (test_name == "answer_resets")
            run_answer_resets();
        else if (test_name == "malformed")
            run_malformed();
        else if (test_name == "dense")
            run_dense();
        else if (test_name == "registers")
            run_registers();
        else if (test_name == "test_mode")
            run_test_mode();
        else
            fatal({"unknown test ", test_name});

        if (stopping)
            $finish;
        else if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        $finish;
    end

endmodule
