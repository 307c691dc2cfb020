// ============================================================================
// mullion_dec_vlc.v
// CxtVLC and U-VLC decoder, one quad per cycle
// ============================================================================

module mullion_dec_vlc (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        test_se,

    // VLC stream
    input  wire [31:0] vlc_word,
    input  wire        vlc_valid,
    output wire        vlc_take,
    output wire        vlc_next,

    // block of the VLC stream
    input  wire        front_valid,
    input  wire        front_skip,
    input  wire        front_error,
    input  wire [16:0] front_number,
    input  wire        front_half,
    input  wire [3:0]  front_planes,
    input  wire [1:0]  front_passes,

    // MEL events
    output wire        block_end,
    input  wire        event_valid,
    input  wire        event_bit,
    output wire        event_take,

    // line-pair context
    output wire        advance,
    output wire [3:0]  advance_rho,
    input  wire        advance_ready,
    input  wire [3:0]  quad_column,
    input  wire [3:0]  line_pair,
    input  wire [1:0]  above,

    // quad FIFO, two entries at a time
    output wire        quad_push,
    output wire [18:0] quad_first_entry,
    output wire [18:0] quad_second_entry,
    input  wire        quad_space,

    // descriptor FIFO
    output wire        desc_push,
    output wire [16:0] desc_push_number,
    output wire        desc_push_half,
    output wire [3:0]  desc_push_planes,
    output wire [1:0]  desc_push_passes,
    output wire        desc_push_error,
    input  wire        desc_space
);

    // ========================================================================
    // U-VLC prefix code
    // ========================================================================

    // The functions are automatic because several processes call them. A
    // static argument is one variable, which synthesis sees as multi-driven.

    // {prefix length, suffix length} and prefix value for the next three bits
    function automatic [4:0] prefix_length;
        input [2:0] head;
        begin
            if (head[0]) begin
                prefix_length = {2'd1, 3'd0};
            end else if (head[1]) begin
                prefix_length = {2'd2, 3'd0};
            end else if (head[2]) begin
                prefix_length = {2'd3, 3'd1};
            end else begin
                prefix_length = {2'd3, 3'd5};
            end
        end
    endfunction

    function automatic [2:0] prefix_value;
        input [2:0] head;
        begin
            if (head[0]) begin
                prefix_value = 3'd1;
            end else if (head[1]) begin
                prefix_value = 3'd2;
            end else if (head[2]) begin
                prefix_value = 3'd3;
            end else begin
                prefix_value = 3'd5;
            end
        end
    endfunction

    // bits taken by the U-VLC of one quad
    function automatic [4:0] single_length;
        input [2:0] head;
        reg   [4:0] code;
        begin
            code          = prefix_length(head);
            single_length = {3'd0, code[4:3]} + {2'd0, code[2:0]};
        end
    endfunction

    // bits taken by the U-VLC of both quads of a pair. In the initial line
    // pair without a MEL event, a first prefix above 2 leaves one bit for u
    // of the second quad.
    function automatic [4:0] double_length;
        input [5:0] head;
        input       short_second;
        reg   [4:0] first_code;
        reg   [4:0] second_code;
        reg   [2:0] second_head;
        begin
            first_code = prefix_length(head[2:0]);
            case (first_code[4:3])
                2'd1:    second_head = head[3:1];
                2'd2:    second_head = head[4:2];
                default: second_head = head[5:3];
            endcase
            second_code = prefix_length(second_head);
            if (short_second && (first_code[4:3] == 2'd3)) begin
                double_length = 5'd4 + {2'd0, first_code[2:0]};
            end else begin
                double_length = {3'd0, first_code[4:3]} + {3'd0, second_code[4:3]} +
                                {2'd0, first_code[2:0]} + {2'd0, second_code[2:0]};
            end
        end
    endfunction

    // ========================================================================
    // Block control
    // ========================================================================

    localparam WAIT   = 2'd0;
    localparam ACTIVE = 2'd1;
    localparam FINISH = 2'd2;

    reg  [1:0] state;
    reg        skip;

    wire initial_pair = line_pair == 4'd0;
    wire second_quad  = quad_column[0];
    wire block_last   = (quad_column == 4'd15) && (line_pair == 4'd15);
    wire block_first  = (quad_column == 4'd0) && (line_pair == 4'd0);
    wire start        = (state == WAIT) && front_valid && desc_space;

    assign desc_push        = start;
    assign desc_push_number = front_number;
    assign desc_push_half   = front_half;
    assign desc_push_planes = front_planes;
    assign desc_push_passes = front_passes;
    assign desc_push_error  = front_error;

    // ========================================================================
    // Bit buffer
    // ========================================================================

    // The reverse stream is read from bit 0 of each byte. After a byte above
    // 0x8F a byte whose low seven bits are all ones carries seven bits. The
    // first byte of a block keeps Scup in its low nibble, which is skipped.
    reg  [63:0] bits;
    reg  [6:0]  bit_count;
    reg  [31:0] staged_bits;
    reg  [5:0]  staged_count;
    reg         staged_valid;
    reg         above_8f;
    reg         first_word;

    reg  [7:0]  segment [0:3];
    reg  [3:0]  segment_length [0:3];
    reg  [3:0]  previous_large;
    reg  [7:0]  byte_value;
    reg  [31:0] word_bits;
    reg  [5:0]  word_count;
    integer     byte_index;

    always @(*) begin
        previous_large[0] = above_8f || first_word;
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
            byte_value = vlc_word[8 * byte_index +: 8];
            if ((byte_index == 0) && first_word) begin
                byte_value = byte_value | 8'h0f;
            end
            if (byte_index < 3) begin
                previous_large[byte_index + 1] = byte_value > 8'h8f;
            end
            if (previous_large[byte_index] && (byte_value[6:0] == 7'h7f)) begin
                segment[byte_index]        = {1'b0, byte_value[6:0]};
                segment_length[byte_index] = 4'd7;
            end else begin
                segment[byte_index]        = byte_value;
                segment_length[byte_index] = 4'd8;
            end
            if ((byte_index == 0) && first_word) begin
                segment[byte_index]        = {4'd0, segment[byte_index][7:4]};
                segment_length[byte_index] = segment_length[byte_index] - 4'd4;
            end
        end
        // packed from the last byte down
        word_bits  = {24'd0, segment[3]};
        word_count = {2'd0, segment_length[3]};
        for (byte_index = 2; byte_index >= 0; byte_index = byte_index - 1) begin
            case (segment_length[byte_index])
                4'd3:    word_bits = word_bits << 3;
                4'd4:    word_bits = word_bits << 4;
                4'd7:    word_bits = word_bits << 7;
                default: word_bits = word_bits << 8;
            endcase
            word_bits  = word_bits | {24'd0, segment[byte_index]};
            word_count = word_count + {2'd0, segment_length[byte_index]};
        end
    end

    // ========================================================================
    // Quad decoding
    // ========================================================================

    // The second quad of a pair leaves the pair's U-VLC bits in the buffer.
    // The next first quad reads its window past them and drops them with
    // its own codeword, which keeps the U-VLC decode out of the table loop.
    reg  [3:0]  last_rho;
    reg  [4:0]  pending_shift;

    reg  [3:0]  first_rho;
    reg  [3:0]  first_e_k;
    reg  [3:0]  first_e_1;
    reg         first_u_off;
    reg         first_of_block;
    reg  [3:0]  second_rho;
    reg  [3:0]  second_e_k;
    reg  [3:0]  second_e_1;
    reg         second_u_off;
    reg         last_of_block;
    reg         pair_initial;
    reg         pair_event;
    reg         pair_pending;

    // context of ITU-T T.814 clause 7 from the left quad and the row above
    wire [3:0]  left_rho     = (quad_column == 4'd0) ? 4'd0 : last_rho;
    wire [2:0]  quad_context = initial_pair ?
                               {left_rho[3], left_rho[2], left_rho[0] | left_rho[1]} :
                               {above[1], left_rho[2] | left_rho[3], above[0]};
    wire        context_zero = quad_context == 3'd0;

    wire [63:0] kept_bits = (bit_count == 7'd0) ? 64'd0 : bits;
    wire [63:0] aligned   = kept_bits >> pending_shift;
    wire [6:0]  window    = second_quad ? kept_bits[6:0] : aligned[6:0];
    wire [15:0] table_entry;

    mullion_dec_vlc_table u_table (
        .index ({initial_pair, quad_context, window}),
        .entry (table_entry)
    );

    // A quad in context 0 is coded only after a MEL event of 1.
    wire        quad_zero   = skip || (context_zero && !event_bit);
    wire [15:0] quad_entry  = quad_zero ? 16'd0 : table_entry;
    wire [2:0]  quad_length = quad_entry[15:13];
    wire        quad_u_off  = quad_entry[12];
    wire [3:0]  quad_rho    = quad_entry[11:8];

    // MEL event of the pair's U-VLC. The second quad of a pair whose first
    // quad has u_off set has a significant left neighbour, so it takes no
    // event of its own.
    wire        short_second = initial_pair && !event_bit;

    // U-VLC length for each codeword length of the second quad, found while
    // the table is read
    reg  [4:0]  length_if_coded [0:7];
    reg  [4:0]  length_if_not   [0:7];
    reg  [5:0]  head;
    integer     offset;

    always @(*) begin
        for (offset = 0; offset < 8; offset = offset + 1) begin
            head = kept_bits[offset +: 6];
            if (first_u_off) begin
                length_if_coded[offset] = double_length(head, short_second);
                length_if_not[offset]   = single_length(head[2:0]);
            end else begin
                length_if_coded[offset] = single_length(head[2:0]);
                length_if_not[offset]   = 5'd0;
            end
        end
    end

    wire [4:0]  uvlc_length = quad_u_off ? length_if_coded[quad_length] : length_if_not[quad_length];

    // ------------------------------------------------------------------------
    // Commit conditions
    // ------------------------------------------------------------------------

    wire       second_event = context_zero || (initial_pair && first_u_off);
    wire [7:0] first_needed = {3'd0, pending_shift} + 8'd7;

    wire first_go  = (state == ACTIVE) && !second_quad && advance_ready &&
                     (!pair_pending || quad_space) &&
                     (skip || (({1'b0, bit_count} >= first_needed) && (event_valid || !context_zero)));
    wire second_go = (state == ACTIVE) && second_quad && advance_ready &&
                     (skip || ((bit_count >= 7'd23) && (event_valid || !second_event)));
    wire finish_go = (state == FINISH) && quad_space;

    assign advance     = first_go || second_go;
    assign advance_rho = quad_rho;

    wire second_pair_event = !skip && initial_pair && first_u_off && quad_u_off;

    assign event_take = !skip && ((first_go && context_zero) || (second_go && (context_zero || second_pair_event)));

    assign block_end = finish_go;
    assign vlc_next  = finish_go;

    // ------------------------------------------------------------------------
    // Buffer update
    // ------------------------------------------------------------------------

    wire        refill      = staged_valid && (bit_count <= 7'd32) && (state == ACTIVE) && !first_go;
    wire [63:0] refilled    = kept_bits | (refill ? ({32'd0, staged_bits} << bit_count[5:0]) : 64'd0);
    wire [6:0]  refill_count = bit_count + (refill ? {1'b0, staged_count} : 7'd0);

    assign vlc_take = vlc_valid && (state == ACTIVE) && !skip && (!staged_valid || refill);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state         <= WAIT;
            skip          <= 1'b0;
            bit_count     <= 7'd0;
            staged_valid  <= 1'b0;
            above_8f      <= 1'b0;
            first_word    <= 1'b0;
            pending_shift <= 5'd0;
            pair_pending  <= 1'b0;
        end else begin
            case (state)
                WAIT: begin
                    if (start) begin
                        state         <= ACTIVE;
                        skip          <= front_skip;
                        first_word    <= 1'b1;
                        above_8f      <= 1'b0;
                        bit_count     <= 7'd0;
                        staged_valid  <= 1'b0;
                        pending_shift <= 5'd0;
                        pair_pending  <= 1'b0;
                    end
                end
                ACTIVE: begin
                    if (vlc_take) begin
                        staged_valid <= 1'b1;
                        above_8f     <= vlc_word[31:24] > 8'h8f;
                        first_word   <= 1'b0;
                    end else if (refill) begin
                        staged_valid <= 1'b0;
                    end
                    if (first_go) begin
                        bit_count     <= bit_count - {2'd0, pending_shift} - {4'd0, quad_length};
                        pending_shift <= 5'd0;
                        pair_pending  <= 1'b0;
                    end else if (second_go) begin
                        bit_count     <= refill_count - {4'd0, quad_length};
                        pending_shift <= uvlc_length;
                        pair_pending  <= 1'b1;
                        if (block_last) begin
                            state <= FINISH;
                        end
                    end else begin
                        bit_count <= refill_count;
                    end
                end
                default: begin
                    if (finish_go) begin
                        state        <= WAIT;
                        pair_pending <= 1'b0;
                        bit_count    <= 7'd0;
                    end
                end
            endcase
        end
    end

    wire staged_clock;

    mullion_clock_gate u_staged_gate (
        .clk       (clk_core),
        .enable    (vlc_take),
        .test_se   (test_se),
        .gated_clk (staged_clock)
    );

    always @(posedge staged_clock) begin
        staged_bits  <= word_bits;
        staged_count <= word_count;
    end

    always @(posedge clk_core) begin
        if (advance) begin
            bits <= (first_go ? aligned : refilled) >> quad_length;
        end else begin
            bits <= refilled;
        end
        if (advance) begin
            last_rho <= quad_rho;
        end
        if (first_go) begin
            first_rho      <= quad_rho;
            first_e_k      <= quad_entry[7:4];
            first_e_1      <= quad_entry[3:0];
            first_u_off    <= quad_u_off;
            first_of_block <= block_first;
        end
        if (second_go) begin
            second_rho    <= quad_rho;
            second_e_k    <= quad_entry[7:4];
            second_e_1    <= quad_entry[3:0];
            second_u_off  <= quad_u_off;
            last_of_block <= block_last;
            pair_initial  <= initial_pair;
            pair_event    <= event_bit;
        end
    end

    // ========================================================================
    // U-VLC values of the pending pair
    // ========================================================================

    // The pair's U-VLC bits lead the buffer until the next first quad.
    wire [15:0] pair_head  = kept_bits[15:0];
    wire [4:0]  code_one   = prefix_length(pair_head[2:0]);
    wire [2:0]  value_one  = prefix_value(pair_head[2:0]);
    reg  [2:0]  code_two_head;
    reg  [4:0]  code_two;
    reg  [2:0]  value_two;
    reg  [3:0]  suffix_base;
    reg  [15:0] suffix_bits;
    reg  [4:0]  suffix_after;
    reg  [5:0]  u_first;
    reg  [5:0]  u_second;
    reg  [5:0]  suffix_one;
    reg  [5:0]  suffix_two;
    wire        both_u      = first_u_off && second_u_off;
    wire        short_pair  = both_u && pair_initial && !pair_event && (code_one[4:3] == 2'd3);
    wire [5:0]  event_bonus = (both_u && pair_initial && pair_event) ? 6'd2 : 6'd0;

    always @(*) begin
        case (code_one[4:3])
            2'd1:    code_two_head = pair_head[3:1];
            2'd2:    code_two_head = pair_head[4:2];
            default: code_two_head = pair_head[5:3];
        endcase
        code_two  = prefix_length(code_two_head);
        value_two = prefix_value(code_two_head);

        if (short_pair) begin
            suffix_base = 4'd4;
        end else if (both_u) begin
            suffix_base = {2'd0, code_one[4:3]} + {2'd0, code_two[4:3]};
        end else begin
            suffix_base = {2'd0, code_one[4:3]};
        end
        suffix_bits  = pair_head >> suffix_base;
        suffix_after = suffix_bits[{1'b0, code_one[2:0]} +: 5];
        suffix_one   = {1'b0, suffix_bits[4:0]} & ~(6'h3f << code_one[2:0]);
        suffix_two   = {1'b0, suffix_after} & ~(6'h3f << code_two[2:0]);

        if (short_pair) begin
            u_first  = {3'd0, value_one} + suffix_one;
            u_second = 6'd1 + {5'd0, pair_head[3]};
        end else if (both_u) begin
            u_first  = {3'd0, value_one} + suffix_one + event_bonus;
            u_second = {3'd0, value_two} + suffix_two + event_bonus;
        end else if (first_u_off) begin
            u_first  = {3'd0, value_one} + suffix_one;
            u_second = 6'd0;
        end else if (second_u_off) begin
            u_first  = 6'd0;
            u_second = {3'd0, value_one} + suffix_one;
        end else begin
            u_first  = 6'd0;
            u_second = 6'd0;
        end
    end

    // A u of 32 or more only arises in a block whose exponents exceed the
    // output, which the unpacker flags, so it saturates at 31.
    wire [4:0] u_first_out  = u_first[5]  ? 5'd31 : u_first[4:0];
    wire [4:0] u_second_out = u_second[5] ? 5'd31 : u_second[4:0];

    assign quad_push         = (first_go && pair_pending) || finish_go;
    assign quad_first_entry  = {first_of_block, 1'b0, u_first_out, first_e_1, first_e_k, first_rho};
    assign quad_second_entry = {1'b0, last_of_block, u_second_out, second_e_1, second_e_k, second_rho};

endmodule
