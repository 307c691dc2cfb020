// ============================================================================
// mullion_dec_unpack.v
// MagSgn unpacker and coefficient SRAM writer
// ============================================================================

module mullion_dec_unpack (
    input  wire        clk_core,
    input  wire        rst_core_n,

    // quads from the VLC decoder
    input  wire        quad_valid,
    output wire        quad_ready,
    input  wire [3:0]  quad_rho,
    input  wire [3:0]  quad_emb_k,
    input  wire [3:0]  quad_emb_1,
    input  wire [4:0]  quad_u,
    input  wire        quad_first,
    input  wire        quad_last,

    // block descriptor
    input  wire        desc_valid,
    output wire        desc_ready,
    input  wire [16:0] desc_number,
    input  wire        desc_half,
    input  wire [3:0]  desc_planes,
    input  wire [1:0]  desc_passes,
    input  wire        desc_error,

    // MagSgn stream
    input  wire [31:0] magsgn_word,
    input  wire        magsgn_valid,
    output wire        magsgn_take,
    output wire        magsgn_next,

    // coefficient SRAM port 0, and port 1 for the collision check
    output reg         coefmem_wr_en,
    output reg  [8:0]  coefmem_wr_addr,
    output reg  [31:0] coefmem_wr_data,
    input  wire        coefmem_rd_en,
    input  wire [8:0]  coefmem_rd_addr,

    // refinement link
    output reg  [3:0]  unpack_stripes,
    input  wire [3:0]  refine_stripes,
    output wire [16:0] link_number,
    output wire        link_half,
    output wire [3:0]  link_planes,
    output wire [1:0]  link_passes,
    output wire        link_error
);

    // ========================================================================
    // Quad input buffer
    // ========================================================================

    localparam QUAD_BITS = 19;

    reg  [1:0]           held;
    reg  [QUAD_BITS-1:0] slot0;
    reg  [QUAD_BITS-1:0] slot1;
    wire [QUAD_BITS-1:0] arriving = {quad_last, quad_first, quad_u, quad_emb_1, quad_emb_k, quad_rho};
    wire                 quad_push = quad_valid && quad_ready;
    wire                 quad_pop;

    assign quad_ready = held != 2'd2;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            held <= 2'd0;
        end else begin
            held <= held + {1'b0, quad_push} - {1'b0, quad_pop};
        end
    end

    always @(posedge clk_core) begin
        if (quad_pop) begin
            slot0 <= (held == 2'd2) ? slot1 : arriving;
            if (held == 2'd2) begin
                slot1 <= arriving;
            end
        end else if (quad_push) begin
            if (held == 2'd0) begin
                slot0 <= arriving;
            end else begin
                slot1 <= arriving;
            end
        end
    end

    wire       head_valid = held != 2'd0;
    wire [3:0] head_rho   = slot0[3:0];
    wire [3:0] head_emb_k = slot0[7:4];
    wire [3:0] head_emb_1 = slot0[11:8];
    wire [4:0] head_u     = slot0[16:12];
    wire       head_first = slot0[17];
    wire       head_last  = slot0[18];

    // ========================================================================
    // Block descriptors
    // ========================================================================

    // next descriptor
    reg        pending_valid;
    reg [16:0] pending_number;
    reg        pending_half;
    reg [3:0]  pending_planes;
    reg [1:0]  pending_passes;
    reg        pending_error;

    assign desc_ready = !pending_valid;

    wire block_start = quad_pop && head_first;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pending_valid <= 1'b0;
        end else if (desc_valid && !pending_valid) begin
            pending_valid <= 1'b1;
        end else if (block_start) begin
            pending_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (desc_valid && !pending_valid) begin
            pending_number <= desc_number;
            pending_half   <= desc_half;
            pending_planes <= desc_planes;
            pending_passes <= desc_passes;
            pending_error  <= desc_error;
        end
    end

    // Descriptors of the blocks in flight, indexed by block parity. An entry
    // is rewritten two blocks later, after the refinement has sampled it.
    reg [16:0] store_number [0:1];
    reg [1:0]  store_half;
    reg [3:0]  store_planes [0:1];
    reg [1:0]  store_passes [0:1];
    reg [1:0]  store_error;

    // ========================================================================
    // Quad position and exponent bound
    // ========================================================================

    reg       parity;
    reg [7:0] position;
    reg [3:0] position_ahead;

    wire [7:0] load_position = head_first ? 8'd0 : position;
    wire       load_parity   = head_first ? !parity : parity;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            parity         <= 1'b1;
            position       <= 8'd0;
            position_ahead <= 4'd1;
        end else if (quad_pop) begin
            parity         <= load_parity;
            position       <= load_position + 8'd1;
            position_ahead <= load_position[3:0] + 4'd2;
        end
    end

    always @(posedge clk_core) begin
        if (block_start) begin
            store_number[load_parity] <= pending_number;
            store_half[load_parity]   <= pending_half;
            store_planes[load_parity] <= pending_planes;
            store_passes[load_parity] <= pending_passes;
        end
    end

    // Exponents of the last row written, column 2k in even[k] and 2k+1 in
    // odd[k]. The columns still hold the row above the quads ahead.
    // An exponent E is kept as max(E, 2) - 2, which fits four bits because
    // E is at most 17, and the bound only needs max(E) - 1 floored at 1.
    reg [3:0] exponent_even [0:15];
    reg [3:0] exponent_odd  [0:15];

    // The maximum above the next quad is read when this quad is taken,
    // while those columns still hold the row above. After a first quad the
    // next one is in the initial line pair, whose bound ignores the row
    // above, so position_ahead serves both cases.
    wire [3:0] ahead_quad   = position_ahead;
    wire [3:0] above_left   = (ahead_quad == 4'd0)  ? 4'd0 : exponent_odd[ahead_quad - 4'd1];
    wire [3:0] above_even   = exponent_even[ahead_quad];
    wire [3:0] above_odd    = exponent_odd[ahead_quad];
    wire [3:0] above_right  = (ahead_quad == 4'd15) ? 4'd0 : exponent_even[ahead_quad + 4'd1];
    wire [3:0] above_max01  = (above_left > above_even) ? above_left : above_even;
    wire [3:0] above_max23  = (above_odd > above_right) ? above_odd : above_right;
    wire [3:0] above_max    = (above_max01 > above_max23) ? above_max01 : above_max23;

    reg  [3:0] exponent_above;

    always @(posedge clk_core) begin
        if (quad_pop) begin
            exponent_above <= above_max;
        end
    end

    // kappa and U_q of the head quad
    wire       initial_pair = load_position[7:4] == 4'd0;
    wire       gamma        = (head_rho[0] && (head_rho[1] || head_rho[2] || head_rho[3])) ||
                              (head_rho[1] && (head_rho[2] || head_rho[3])) ||
                              (head_rho[2] && head_rho[3]);
    wire [4:0] above_less   = {1'b0, exponent_above} + 5'd1;
    wire [4:0] kappa        = (initial_pair || !gamma) ? 5'd1 : above_less;
    wire [5:0] bound        = {1'b0, head_u} + {1'b0, kappa};
    wire       bound_error  = (head_rho != 4'd0) && (bound > 6'd16);

    // MagSgn bits of each sample, held to 16 in a block already in error
    reg [4:0] sample_bits [0:3];
    reg [5:0] bits_wide;
    integer   lane;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            bits_wide = bound - {5'd0, head_emb_k[lane]};
            if (!head_rho[lane]) begin
                sample_bits[lane] = 5'd0;
            end else if (bits_wide > 6'd16) begin
                sample_bits[lane] = 5'd16;
            end else begin
                sample_bits[lane] = bits_wide[4:0];
            end
        end
    end

    // ========================================================================
    // Bound stage
    // ========================================================================

    reg       k_valid;
    reg [4:0] k_bits [0:3];
    reg [3:0] k_rho;
    reg [3:0] k_emb_1;
    reg [7:0] k_position;
    reg       k_parity;
    reg       k_first;
    reg       k_last;
    reg       k_error;

    // The bound stage takes a quad only when empty, which keeps the
    // extraction stall out of the quad and descriptor handshakes. Two
    // cycles per quad still leave no bubble.
    wire      n_load;

    assign quad_pop = head_valid && !k_valid && (!head_first || pending_valid);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            k_valid <= 1'b0;
        end else if (quad_pop) begin
            k_valid <= 1'b1;
        end else if (n_load) begin
            k_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (quad_pop) begin
            k_bits[0]  <= sample_bits[0];
            k_bits[1]  <= sample_bits[1];
            k_bits[2]  <= sample_bits[2];
            k_bits[3]  <= sample_bits[3];
            k_rho      <= head_rho;
            k_emb_1    <= head_emb_1;
            k_position <= load_position;
            k_parity   <= load_parity;
            k_first    <= head_first;
            k_last     <= head_last;
            k_error    <= bound_error;
        end
    end

    // ========================================================================
    // Count stage
    // ========================================================================

    // The bit count of a quad is registered here, one stage ahead of the
    // extraction, so the block change can be decided from registers.
    reg       n_valid;
    reg [4:0] n_bits [0:3];
    reg [3:0] n_rho;
    reg [3:0] n_emb_1;
    reg [7:0] n_position;
    reg       n_parity;
    reg       n_first;
    reg       n_error;
    reg [5:0] n_need_a;
    reg [5:0] n_need_b;
    reg [6:0] n_need;

    wire      x_load;
    wire      n_accept = !n_valid || x_load;

    assign n_load = k_valid && n_accept;

    wire [5:0] k_need_a = {1'b0, k_bits[0]} + {1'b0, k_bits[1]};
    wire [5:0] k_need_b = {1'b0, k_bits[2]} + {1'b0, k_bits[3]};
    wire [6:0] k_need   = {1'b0, k_need_a} + {1'b0, k_need_b};

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            n_valid <= 1'b0;
        end else if (n_accept) begin
            n_valid <= n_load;
        end
    end

    always @(posedge clk_core) begin
        if (n_load) begin
            n_bits[0]  <= k_bits[0];
            n_bits[1]  <= k_bits[1];
            n_bits[2]  <= k_bits[2];
            n_bits[3]  <= k_bits[3];
            n_rho      <= k_rho;
            n_emb_1    <= k_emb_1;
            n_position <= k_position;
            n_parity   <= k_parity;
            n_first    <= k_first;
            n_error    <= k_error;
            n_need_a   <= k_need_a;
            n_need_b   <= k_need_b;
            n_need     <= k_need;
        end
    end

    // ========================================================================
    // Extraction stage
    // ========================================================================

    // Phase A takes samples 0 and 1 (left column), phase B samples 2 and 3.
    reg       x_valid;
    reg       x_phase;
    reg [4:0] x_bits [0:3];
    reg [3:0] x_rho;
    reg [3:0] x_emb_1;
    reg [5:0] x_need_b;
    reg [5:0] x_take;
    reg [7:0] x_position;
    reg       x_parity;
    reg       x_first;
    reg       x_error;

    wire [31:0] window;
    wire [6:0]  count;
    reg         need_finish;

    // ring rule: stripe G of block k+1 only once stripe G of block k is read
    wire [3:0] x_stripe  = {x_parity, x_position[7:5]};
    wire [3:0] ring_lead = x_stripe - refine_stripes;
    wire       ring_free = ring_lead < 4'd8;

    // x_take holds the bit count of the current phase
    wire enough  = count >= {1'b0, x_take};
    wire go_a    = x_valid && !x_phase && enough && ring_free && !(x_first && need_finish);
    wire go_b    = x_valid && x_phase && enough;
    wire advance = go_a || go_b;

    assign x_load = n_valid && (!x_valid || go_b);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            x_valid <= 1'b0;
            x_phase <= 1'b0;
        end else if (x_load) begin
            x_valid <= 1'b1;
            x_phase <= 1'b0;
        end else if (go_b) begin
            x_valid <= 1'b0;
            x_phase <= 1'b0;
        end else if (go_a) begin
            x_phase <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (x_load) begin
            x_bits[0]  <= n_bits[0];
            x_bits[1]  <= n_bits[1];
            x_bits[2]  <= n_bits[2];
            x_bits[3]  <= n_bits[3];
            x_rho      <= n_rho;
            x_emb_1    <= n_emb_1;
            x_need_b   <= n_need_b;
            x_take     <= n_need_a;
            x_position <= n_position;
            x_parity   <= n_parity;
            x_first    <= n_first;
            x_error    <= n_error;
        end else if (go_a) begin
            x_take <= x_need_b;
        end
    end

    // two fields from the head of the window
    wire [4:0]  first_bits   = x_phase ? x_bits[2] : x_bits[0];
    wire [4:0]  second_bits  = x_phase ? x_bits[3] : x_bits[1];
    wire [15:0] second_field = window[first_bits +: 16];
    wire [15:0] first_mask   = (first_bits[4])  ? 16'hffff : ((16'd1 << first_bits[3:0]) - 16'd1);
    wire [15:0] second_mask  = (second_bits[4]) ? 16'hffff : ((16'd1 << second_bits[3:0]) - 16'd1);

    // ========================================================================
    // MagSgn reader and block change
    // ========================================================================

    // The stream moves to the next block as soon as the window holds every
    // bit of the block's remaining quads, which is known once its last quad
    // has reached the bound stage. tail holds those bits, the shares of the
    // extraction, count and bound stages, as of this cycle.
    reg  [6:0] x_left;
    reg  [6:0] n_left;

    wire [6:0] x_left_next = x_load ? (n_first ? 7'd0 : n_need) :
                             go_a ? {1'b0, x_need_b} :
                             go_b ? 7'd0 :
                             x_left;
    wire [6:0] n_left_next = n_load ? (k_last ? k_need : 7'd0) :
                             x_load ? 7'd0 :
                             n_left;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            x_left <= 7'd0;
            n_left <= 7'd0;
        end else begin
            x_left <= x_left_next;
            n_left <= n_left_next;
        end
    end

    // n_left is zero while the last quad is still in the bound stage.
    // Dense last quads make tail far longer than the 120-bit window, so it
    // is summed in nine bits. It fits the window's count once finish rises.
    wire [8:0] k_left      = (k_valid && k_last) ? {2'd0, k_need} + {2'd0, n_valid ? n_need : 7'd0} : 9'd0;
    wire [8:0] tail        = {2'd0, x_left} + {2'd0, n_left} + k_left;
    wire       finish      = need_finish && ({2'd0, count} >= tail);
    wire [6:0] tail_taken  = tail[6:0] - {1'b0, x_take};
    wire [6:0] finish_keep = advance ? tail_taken : tail[6:0];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            need_finish <= 1'b0;
        end else if (finish) begin
            need_finish <= 1'b0;
        end else if (quad_pop && head_last) begin
            need_finish <= 1'b1;
        end
    end

    // A dense band takes up to 0.8 words per cycle, and the other streams'
    // reads delay this one's. The 120-bit window, the widest that the 7-bit
    // count can hold, carries the band across those gaps at full rate.
    mullion_dec_bitbuf #(
        .WIDTH      (120),
        .VIEW       (32),
        .SHIFT_BITS (6),
        .AHEAD      (0),
        .REVERSE    (0)
    ) u_magsgn (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .stream_word  (magsgn_word),
        .stream_valid (magsgn_valid),
        .stream_take  (magsgn_take),
        .stream_next  (magsgn_next),
        .amount       (x_take),
        .advance      (advance),
        .switch       (1'b0),
        .finish       (finish),
        .keep         (finish_keep),
        .window       (window),
        .level        (count)
    );

    // ========================================================================
    // Sample stage
    // ========================================================================

    reg        y_valid;
    reg        y_phase;
    reg [15:0] y_field [0:1];
    reg [4:0]  y_bits  [0:1];
    reg [1:0]  y_rho;
    reg [1:0]  y_emb_1;
    reg [7:0]  y_position;
    reg        y_parity;
    reg        y_error;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= go_a || go_b;
        end
    end

    always @(posedge clk_core) begin
        if (go_a || go_b) begin
            y_field[0] <= window[15:0] & first_mask;
            y_field[1] <= second_field & second_mask;
            y_bits[0]  <= first_bits;
            y_bits[1]  <= second_bits;
            y_rho      <= x_phase ? x_rho[3:2] : x_rho[1:0];
            y_emb_1    <= x_phase ? x_emb_1[3:2] : x_emb_1[1:0];
            y_phase    <= x_phase;
            y_position <= x_position;
            y_parity   <= x_parity;
            y_error    <= x_error;
        end
    end

    // magnitude, sign and exponent of both samples
    wire [3:0]  y_planes = store_planes[y_parity];
    wire [16:0] high_mask;

    genvar mask_index;
    generate
        for (mask_index = 0; mask_index < 17; mask_index = mask_index + 1) begin : g_high
            assign high_mask[mask_index] = ({1'b0, y_planes} + mask_index) >= 15;
        end
    endgenerate

    reg [16:0] value      [0:1];
    reg [16:0] magnitude  [0:1];
    reg [3:0]  exponent   [0:1];
    reg [15:0] sample     [0:1];
    reg [1:0]  overflow;
    integer    side;
    integer    bit_index;

    always @(*) begin
        for (side = 0; side < 2; side = side + 1) begin
            value[side]     = {1'b0, y_field[side]} | ({16'd0, y_emb_1[side]} << y_bits[side]);
            magnitude[side] = {1'b0, value[side][16:1]} + 17'd1;
            exponent[side]  = 4'd0;
            for (bit_index = 2; bit_index < 17; bit_index = bit_index + 1) begin
                if (value[side][bit_index]) begin
                    exponent[side] = bit_index[3:0] - 4'd1;
                end
            end
            if (y_rho[side]) begin
                sample[side]   = {value[side][0], magnitude[side][14:0]};
                overflow[side] = (magnitude[side] & high_mask) != 17'd0;
            end else begin
                sample[side]   = 16'd0;
                exponent[side] = 4'd0;
                overflow[side] = 1'b0;
            end
        end
    end

    wire fault = y_valid && (y_error || (overflow != 2'b00));

    // ========================================================================
    // Exponent row and coefficient writes
    // ========================================================================

    reg [15:0] hold_top;
    reg [15:0] hold_bottom;
    reg [3:0]  hold_exponent;
    reg        second_pending;
    reg [7:0]  second_position;
    reg        second_parity;

    wire       write_first   = y_valid && y_phase;
    wire [3:0] y_quad        = y_position[3:0];
    wire [3:0] second_quad   = second_position[3:0];
    wire [3:0] second_line   = second_position[7:4];
    wire       stripe_done   = second_pending && (second_quad == 4'd15) && second_line[0];

    always @(posedge clk_core) begin
        if (y_valid && !y_phase) begin
            hold_top      <= sample[0];
            hold_bottom   <= sample[1];
            hold_exponent <= exponent[1];
        end
        if (write_first) begin
            exponent_even[y_quad] <= hold_exponent;
            exponent_odd[y_quad]  <= exponent[1];
            second_position       <= y_position;
            second_parity         <= y_parity;
        end
    end

    // Row 2j is written with the second phase, row 2j+1 in the next cycle.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            coefmem_wr_en   <= 1'b0;
            coefmem_wr_addr <= 9'd0;
            second_pending  <= 1'b0;
            unpack_stripes  <= 4'd0;
        end else if (write_first) begin
            coefmem_wr_en   <= 1'b1;
            coefmem_wr_addr <= {y_position[7:4], 1'b0, y_quad};
            second_pending  <= 1'b1;
        end else if (second_pending) begin
            coefmem_wr_en   <= 1'b1;
            coefmem_wr_addr <= {second_line, 1'b1, second_quad};
            second_pending  <= 1'b0;
            if (stripe_done) begin
                unpack_stripes <= unpack_stripes + 4'd1;
            end
        end else begin
            coefmem_wr_en <= 1'b0;
        end
    end

    reg [15:0] hold_right_bottom;

    always @(posedge clk_core) begin
        if (write_first) begin
            coefmem_wr_data   <= {sample[0], hold_top};
            hold_right_bottom <= sample[1];
        end else if (second_pending) begin
            coefmem_wr_data <= {hold_right_bottom, hold_bottom};
        end
    end

    // ========================================================================
    // DECODE errors and link
    // ========================================================================

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            store_error <= 2'b00;
        end else begin
            if (block_start) begin
                store_error[load_parity] <= pending_error;
            end
            if (fault) begin
                store_error[y_parity] <= 1'b1;
            end
        end
    end

    assign link_number = store_number[refine_stripes[3]];
    assign link_half   = store_half[refine_stripes[3]];
    assign link_planes = store_planes[refine_stripes[3]];
    assign link_passes = store_passes[refine_stripes[3]];
    assign link_error  = store_error[refine_stripes[3]];

    // ========================================================================
    // Checks
    // ========================================================================

    wire [3:0] write_stripe = write_first ? {y_parity, y_position[7:5]} : {second_parity, second_line[3:1]};
    wire [3:0] write_lead   = write_stripe - refine_stripes;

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

    always @(posedge clk_core) if (checks_armed && coefmem_wr_en && coefmem_rd_en) assert (coefmem_wr_addr != coefmem_rd_addr);

    always @(posedge clk_core) if (checks_armed && (write_first || second_pending)) assert ((write_lead < 4'd8) && (write_stripe == unpack_stripes));

endmodule
