// ============================================================================
// mullion_dec_bitbuf.v
// Stream reader with bit unstuffing and a shift window
// ============================================================================

module mullion_dec_bitbuf #(
    parameter WIDTH      = 64,
    parameter VIEW       = 32,
    parameter SHIFT_BITS = 6,
    parameter AHEAD      = 0,
    parameter REVERSE    = 0
) (
    input  wire                  clk_core,
    input  wire                  rst_core_n,

    // byte stream
    input  wire [31:0]           stream_word,
    input  wire                  stream_valid,
    output wire                  stream_take,
    output wire                  stream_next,

    // consumer
    input  wire [SHIFT_BITS-1:0] amount,
    input  wire                  advance,
    input  wire                  switch,
    input  wire                  finish,
    input  wire [6:0]            keep,
    output wire [VIEW-1:0]       window,
    output wire [6:0]            level
);

    // A reverse stream starts as if the byte before it exceeded 0x8F.
    localparam STUFF_RESET = (REVERSE != 0) ? 1'b1 : 1'b0;

    // ========================================================================
    // Unstuffing of one word
    // ========================================================================

    reg        stuff;
    reg  [3:0] short_byte;
    reg  [4:0] previous_above;
    reg  [7:0] byte_value [0:3];
    integer    index;

    always @(*) begin
        previous_above[0] = stuff;
        for (index = 0; index < 4; index = index + 1) begin
            byte_value[index] = stream_word[8*index +: 8];
            if (REVERSE != 0) begin
                short_byte[index]         = previous_above[index] && (byte_value[index][6:0] == 7'h7f);
                previous_above[index + 1] = byte_value[index] > 8'h8f;
            end else begin
                short_byte[index]         = previous_above[index];
                previous_above[index + 1] = byte_value[index] == 8'hff;
            end
            if (short_byte[index]) begin
                byte_value[index][7] = 1'b0;
            end
        end
    end

    wire [3:0]  offset1     = 4'd8 - {3'd0, short_byte[0]};
    wire [4:0]  offset2     = {1'b0, offset1} + 5'd8 - {4'd0, short_byte[1]};
    wire [4:0]  offset3     = offset2 + 5'd8 - {4'd0, short_byte[2]};
    wire [5:0]  word_count  = {1'b0, offset3} + 6'd8 - {5'd0, short_byte[3]};
    wire [31:0] word_bits   = {24'd0, byte_value[0]} |
                              ({24'd0, byte_value[1]} << offset1) |
                              ({24'd0, byte_value[2]} << offset2) |
                              ({24'd0, byte_value[3]} << offset3);

    // ========================================================================
    // Staged word
    // ========================================================================

    reg  [6:0]       count;
    reg              early;
    reg              staged_valid;
    reg [31:0]       staged_bits;
    reg [5:0]        staged_count;
    reg [WIDTH-1:0]  bits;

    // A word placed in the cycle of a finish lies above keep and is masked
    // later, so the append does not wait for the finish decision. After an
    // early switch the staged word belongs to the next block and waits for
    // the finish.
    wire room   = count <= (WIDTH - 32);
    wire append = staged_valid && room && !early;
    wire want   = !staged_valid || append;

    // The stream moves on at a switch, once the window holds every bit the
    // block can still need, or else at the finish. next is registered, so
    // the fetch unit sees it early in the cycle, and no word is taken while
    // it is high, because the old block still shows.
    reg  next_pending;
    wire move_on = !early && (switch || finish);

    assign window      = bits[VIEW-1:0];
    assign stream_take = stream_valid && want && !next_pending;
    assign stream_next = next_pending;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            next_pending <= 1'b0;
            early        <= 1'b0;
        end else begin
            next_pending <= move_on;
            early        <= !finish && (early || switch);
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            staged_valid <= 1'b0;
            stuff        <= STUFF_RESET;
        end else if (move_on) begin
            staged_valid <= 1'b0;
            stuff        <= STUFF_RESET;
        end else if (stream_take) begin
            staged_valid <= 1'b1;
            stuff        <= previous_above[4];
        end else if (append) begin
            staged_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (stream_take) begin
            staged_bits  <= word_bits;
            staged_count <= word_count;
        end
    end

    // ========================================================================
    // Window
    // ========================================================================

    // Bits at and above count are stale after a finish, so they are masked
    // before a word is placed behind the valid bits.
    wire [WIDTH-1:0] valid_mask;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_mask
            assign valid_mask[bit_index] = bit_index < count;
        end
    endgenerate

    wire [WIDTH-1:0] placed = {{(WIDTH-32){1'b0}}, staged_bits} << count;
    wire [WIDTH-1:0] merged = append ? ((bits & valid_mask) | placed) : bits;

    // The shift is built from amount alone and advance picks it at the end,
    // because advance is the late signal in every consumer.
    always @(posedge clk_core) begin
        bits <= advance ? (merged >> amount) : merged;
    end

    wire [6:0] base    = count + (append ? {1'b0, staged_count} : 7'd0);
    wire [6:0] reduced = base - {{(7-SHIFT_BITS){1'b0}}, amount};

    wire [6:0] count_next = advance ? reduced : base;

    // valid bits now, or with AHEAD set as they will be after this cycle
    assign level = (AHEAD != 0) ? count_next : count;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            count <= 7'd0;
        end else if (finish) begin
            count <= keep;
        end else begin
            count <= count_next;
        end
    end

endmodule
