// ============================================================================
// mullion_merge.v
// Output merger from decoder words to sample beats
// ============================================================================

module mullion_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_se,

    // decoder words, decoder n at word n
    input  wire [3:0]   out_valid,
    input  wire [127:0] out_data,
    input  wire [95:0]  out_tag,
    output wire [3:0]   out_ready,

    // coefficient output
    output reg          coef_valid,
    output reg  [127:0] coef_data,
    output reg  [23:0]  coef_tag,
    input  wire         coef_ready,

    output reg          empty
);

    reg  [1:0]   last_lane;

    wire [3:0]   take;
    wire [3:0]   front_full;
    wire [3:0]   lane_busy;
    wire [3:0]   pick;
    wire [3:0]   drain;
    wire         advance;
    wire         load;
    wire         output_clk;

    // front beat of each lane
    wire [511:0] front_data;
    wire [95:0]  front_tag;
    wire [127:0] beat_data;
    wire [23:0]  beat_tag;

    // Lane with a full beat, round-robin from the last one sent.
    function [3:0] choose;
        input [3:0] ready_lanes;
        input [1:0] last;
        reg   [1:0] candidate;
        integer     step;
        begin
            choose = 4'd0;
            for (step = 4; step >= 1; step = step - 1) begin
                candidate = last + step[1:0];
                if (ready_lanes[candidate]) begin
                    choose = 4'd1 << candidate;
                end
            end
        end
    endfunction

    // output handshake
    assign advance = ~coef_valid | coef_ready;
    assign pick    = choose(front_full, last_lane);
    assign load    = advance & (|front_full);
    assign drain   = load ? pick : 4'd0;

    genvar lane;
    genvar slot;
    genvar word;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            // lane state, two beat slots per decoder
            reg  [1:0]   row;
            reg          write_slot;
            reg          read_slot;
            reg  [1:0]   full;
            reg          ready;

            wire [1:0]   full_set;
            wire [1:0]   full_clear;
            wire [1:0]   full_next;
            wire         write_slot_next;
            wire [255:0] slot_data;
            wire [47:0]  slot_tag;

            assign take[lane]       = out_valid[lane] & ready;
            assign out_ready[lane]  = ready;
            assign front_full[lane] = full[read_slot];
            assign lane_busy[lane]  = (|full) | (row != 2'd0);

            // fill and drain
            assign full_set        = (take[lane] & (row == 2'd3)) ? (2'd1 << write_slot) : 2'd0;
            assign full_clear      = drain[lane] ? (2'd1 << read_slot) : 2'd0;
            assign full_next       = (full | full_set) & ~full_clear;
            assign write_slot_next = write_slot ^ (take[lane] & (row == 2'd3));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    row        <= 2'd0;
                    write_slot <= 1'b0;
                    read_slot  <= 1'b0;
                    full       <= 2'd0;
                    ready      <= 1'b0;
                end else begin
                    if (take[lane]) begin
                        row <= row + 2'd1;
                    end
                    write_slot <= write_slot_next;
                    read_slot  <= read_slot ^ drain[lane];
                    full       <= full_next;
                    ready      <= ~full_next[write_slot_next];
                end
            end

            // slot words, each behind its own clock gate
            for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
                for (word = 0; word < 4; word = word + 1) begin : g_word
                    wire       word_enable;
                    wire       word_clk;
                    reg [31:0] word_data;

                    assign word_enable = take[lane] & (write_slot == slot) & (row == word);

                    mullion_clock_gate u_word_gate (
                        .clk       (clk),
                        .enable    (word_enable),
                        .test_se   (test_se),
                        .gated_clk (word_clk)
                    );

                    always @(posedge word_clk) begin
                        word_data <= out_data[32 * lane +: 32];
                    end

                    assign slot_data[128 * slot + 32 * word +: 32] = word_data;

                    // the tag comes with row 0
                    if (word == 0) begin : g_tag
                        reg [23:0] tag_data;

                        always @(posedge word_clk) begin
                            tag_data <= out_tag[24 * lane +: 24];
                        end

                        assign slot_tag[24 * slot +: 24] = tag_data;
                    end
                end
            end

            assign front_data[128 * lane +: 128] = read_slot ? slot_data[255:128] : slot_data[127:0];
            assign front_tag[24 * lane +: 24]    = read_slot ? slot_tag[47:24] : slot_tag[23:0];
        end
    endgenerate

    // beat selection
    assign beat_data = ({128{pick[0]}} & front_data[127:0])
                     | ({128{pick[1]}} & front_data[255:128])
                     | ({128{pick[2]}} & front_data[383:256])
                     | ({128{pick[3]}} & front_data[511:384]);
    assign beat_tag  = ({24{pick[0]}} & front_tag[23:0])
                     | ({24{pick[1]}} & front_tag[47:24])
                     | ({24{pick[2]}} & front_tag[71:48])
                     | ({24{pick[3]}} & front_tag[95:72]);

    // output register beside the pins
    mullion_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (load),
        .test_se   (test_se),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk) begin
        coef_data <= beat_data;
        coef_tag  <= beat_tag;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_valid <= 1'b0;
            last_lane  <= 2'd3;
            empty      <= 1'b0;
        end else begin
            coef_valid <= load | ~advance;
            if (load) begin
                last_lane <= {pick[3] | pick[2], pick[3] | pick[1]};
            end
            empty <= ~coef_valid & ~(|lane_busy);
        end
    end

endmodule
