// ============================================================================
// mullion_dec.v
// HTJ2K code-block decoder partition
// ============================================================================

module mullion_dec #(
    parameter PREFETCH_DEPTH = 4
) (
    input  wire        clk_core,
    input  wire        rst_core_n,

    // descriptor and half release
    input  wire        block_valid,
    input  wire        block_half,
    input  wire [16:0] block_number,
    input  wire [10:0] block_lcup,
    input  wire [10:0] block_lref,
    input  wire [3:0]  block_planes,
    input  wire [1:0]  block_passes,
    input  wire [8:0]  block_words,
    output wire        block_release,
    output wire        block_release_half,
    output wire        block_error,

    // segment SRAM port 1
    output wire        segmem_rd_en,
    output wire [8:0]  segmem_rd_addr,
    input  wire [31:0] segmem_rd_data,

    // coefficient SRAM
    output wire        coefmem_wr_en,
    output wire [8:0]  coefmem_wr_addr,
    output wire [31:0] coefmem_wr_data,
    output wire        coefmem_rd_en,
    output wire [8:0]  coefmem_rd_addr,
    input  wire [31:0] coefmem_rd_data,

    // samples to the merger
    output wire        out_valid,
    output wire [31:0] out_data,
    output wire [23:0] out_tag,
    input  wire        out_ready,

    // test
    // The scan chains are stitched by the flow, so the scan pins and
    // test_mode carry nothing in this description.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        test_mode,
    input  wire        test_se,
    input  wire [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]  scan_out
);

    assign scan_out = 2'b00;

    // ========================================================================
    // Stream fetch
    // ========================================================================

    wire [31:0] magsgn_word;
    wire        magsgn_valid;
    wire        magsgn_take;
    wire        magsgn_next;
    wire [31:0] mel_word;
    wire        mel_valid;
    wire        mel_take;
    wire        mel_next;
    wire [31:0] vlc_word;
    wire        vlc_valid;
    wire        vlc_take;
    wire        vlc_next;
    wire [31:0] sigprop_word;
    wire        sigprop_valid;
    wire        sigprop_take;
    wire        sigprop_next;
    wire [31:0] magref_word;
    wire        magref_valid;
    wire        magref_take;
    wire        magref_next;

    wire        front_valid;
    wire        front_skip;
    wire        front_error;
    wire [16:0] front_number;
    wire        front_half;
    wire [3:0]  front_planes;
    wire [1:0]  front_passes;

    mullion_dec_fetch #(
        .PREFETCH_DEPTH (PREFETCH_DEPTH)
    ) u_fetch (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .test_se        (test_se),
        .block_valid    (block_valid),
        .block_half     (block_half),
        .block_number   (block_number),
        .block_lcup     (block_lcup),
        .block_lref     (block_lref),
        .block_planes   (block_planes),
        .block_passes   (block_passes),
        .block_words    (block_words),
        .segmem_rd_en   (segmem_rd_en),
        .segmem_rd_addr (segmem_rd_addr),
        .segmem_rd_data (segmem_rd_data),
        .magsgn_word    (magsgn_word),
        .magsgn_valid   (magsgn_valid),
        .magsgn_take    (magsgn_take),
        .magsgn_next    (magsgn_next),
        .mel_word       (mel_word),
        .mel_valid      (mel_valid),
        .mel_take       (mel_take),
        .mel_next       (mel_next),
        .vlc_word       (vlc_word),
        .vlc_valid      (vlc_valid),
        .vlc_take       (vlc_take),
        .vlc_next       (vlc_next),
        .sigprop_word   (sigprop_word),
        .sigprop_valid  (sigprop_valid),
        .sigprop_take   (sigprop_take),
        .sigprop_next   (sigprop_next),
        .magref_word    (magref_word),
        .magref_valid   (magref_valid),
        .magref_take    (magref_take),
        .magref_next    (magref_next),
        .front_valid    (front_valid),
        .front_skip     (front_skip),
        .front_error    (front_error),
        .front_number   (front_number),
        .front_half     (front_half),
        .front_planes   (front_planes),
        .front_passes   (front_passes)
    );

    // ========================================================================
    // MEL and VLC decoding
    // ========================================================================

    wire block_end;
    wire event_valid;
    wire event_bit;
    wire event_take;

    mullion_dec_mel u_mel (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .mel_word      (mel_word),
        .mel_valid     (mel_valid),
        .mel_take      (mel_take),
        .mel_next      (mel_next),
        .block_end   (block_end),
        .event_valid (event_valid),
        .event_bit   (event_bit),
        .event_take  (event_take)
    );

    wire        advance;
    wire [3:0]  advance_rho;
    wire        advance_ready;
    wire [3:0]  quad_column;
    wire [3:0]  line_pair;
    wire [1:0]  above;
    wire        ring_valid;
    wire        ring_ready;
    wire [31:0] ring_sig;

    mullion_dec_context u_context (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .test_se       (test_se),
        .advance       (advance),
        .rho           (advance_rho),
        .advance_ready (advance_ready),
        .quad_column   (quad_column),
        .line_pair     (line_pair),
        .above         (above),
        .ring_valid    (ring_valid),
        .ring_ready    (ring_ready),
        .ring_sig      (ring_sig)
    );

    wire        quad_push;
    wire [18:0] quad_first_entry;
    wire [18:0] quad_second_entry;
    wire        quad_space;
    wire        desc_push;
    wire [16:0] desc_push_number;
    wire        desc_push_half;
    wire [3:0]  desc_push_planes;
    wire [1:0]  desc_push_passes;
    wire        desc_push_error;
    wire        desc_space;

    mullion_dec_vlc u_vlc (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .test_se           (test_se),
        .vlc_word          (vlc_word),
        .vlc_valid         (vlc_valid),
        .vlc_take          (vlc_take),
        .vlc_next          (vlc_next),
        .front_valid       (front_valid),
        .front_skip        (front_skip),
        .front_error       (front_error),
        .front_number      (front_number),
        .front_half        (front_half),
        .front_planes      (front_planes),
        .front_passes      (front_passes),
        .block_end         (block_end),
        .event_valid       (event_valid),
        .event_bit         (event_bit),
        .event_take        (event_take),
        .advance           (advance),
        .advance_rho       (advance_rho),
        .advance_ready     (advance_ready),
        .quad_column       (quad_column),
        .line_pair         (line_pair),
        .above             (above),
        .quad_push         (quad_push),
        .quad_first_entry  (quad_first_entry),
        .quad_second_entry (quad_second_entry),
        .quad_space        (quad_space),
        .desc_push         (desc_push),
        .desc_push_number  (desc_push_number),
        .desc_push_half    (desc_push_half),
        .desc_push_planes  (desc_push_planes),
        .desc_push_passes  (desc_push_passes),
        .desc_push_error   (desc_push_error),
        .desc_space        (desc_space)
    );

    // ========================================================================
    // Quad and descriptor FIFOs
    // ========================================================================

    wire        quad_valid;
    wire        quad_ready;
    wire [3:0]  quad_rho;
    wire [3:0]  quad_emb_k;
    wire [3:0]  quad_emb_1;
    wire [4:0]  quad_u;
    wire        quad_first;
    wire        quad_last;

    mullion_dec_quad_fifo u_quads (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .test_se     (test_se),
        .push        (quad_push),
        .push_first  (quad_first_entry),
        .push_second (quad_second_entry),
        .space       (quad_space),
        .quad_valid  (quad_valid),
        .quad_ready  (quad_ready),
        .quad_rho    (quad_rho),
        .quad_emb_k  (quad_emb_k),
        .quad_emb_1  (quad_emb_1),
        .quad_u      (quad_u),
        .quad_first  (quad_first),
        .quad_last   (quad_last)
    );

    wire        desc_valid;
    wire        desc_ready;
    wire [16:0] desc_number;
    wire        desc_half;
    wire [3:0]  desc_planes;
    wire [1:0]  desc_passes;
    wire        desc_error;

    mullion_dec_desc_fifo u_descs (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .push        (desc_push),
        .push_number (desc_push_number),
        .push_half   (desc_push_half),
        .push_planes (desc_push_planes),
        .push_passes (desc_push_passes),
        .push_error  (desc_push_error),
        .space       (desc_space),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .desc_number (desc_number),
        .desc_half   (desc_half),
        .desc_planes (desc_planes),
        .desc_passes (desc_passes),
        .desc_error  (desc_error)
    );

    // ========================================================================
    // MagSgn unpacker and refinement
    // ========================================================================

    wire [3:0]  unpack_stripes;
    wire [3:0]  refine_stripes;
    wire [16:0] link_number;
    wire        link_half;
    wire [3:0]  link_planes;
    wire [1:0]  link_passes;
    wire        link_error;

    mullion_dec_unpack u_unpack (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .quad_valid      (quad_valid),
        .quad_ready      (quad_ready),
        .quad_rho        (quad_rho),
        .quad_emb_k      (quad_emb_k),
        .quad_emb_1      (quad_emb_1),
        .quad_u          (quad_u),
        .quad_first      (quad_first),
        .quad_last       (quad_last),
        .desc_valid      (desc_valid),
        .desc_ready      (desc_ready),
        .desc_number     (desc_number),
        .desc_half       (desc_half),
        .desc_planes     (desc_planes),
        .desc_passes     (desc_passes),
        .desc_error      (desc_error),
        .magsgn_word     (magsgn_word),
        .magsgn_valid    (magsgn_valid),
        .magsgn_take     (magsgn_take),
        .magsgn_next     (magsgn_next),
        .coefmem_wr_en   (coefmem_wr_en),
        .coefmem_wr_addr (coefmem_wr_addr),
        .coefmem_wr_data (coefmem_wr_data),
        .coefmem_rd_en   (coefmem_rd_en),
        .coefmem_rd_addr (coefmem_rd_addr),
        .unpack_stripes  (unpack_stripes),
        .refine_stripes  (refine_stripes),
        .link_number     (link_number),
        .link_half       (link_half),
        .link_planes     (link_planes),
        .link_passes     (link_passes),
        .link_error      (link_error)
    );

    mullion_dec_refine u_refine (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .test_se            (test_se),
        .coefmem_rd_en      (coefmem_rd_en),
        .coefmem_rd_addr    (coefmem_rd_addr),
        .coefmem_rd_data    (coefmem_rd_data),
        .sigprop_word       (sigprop_word),
        .sigprop_valid      (sigprop_valid),
        .sigprop_take       (sigprop_take),
        .sigprop_next       (sigprop_next),
        .magref_word        (magref_word),
        .magref_valid       (magref_valid),
        .magref_take        (magref_take),
        .magref_next        (magref_next),
        .ring_valid         (ring_valid),
        .ring_ready         (ring_ready),
        .ring_sig           (ring_sig),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .out_tag            (out_tag),
        .out_ready          (out_ready),
        .block_release      (block_release),
        .block_release_half (block_release_half),
        .block_error        (block_error),
        .unpack_stripes     (unpack_stripes),
        .refine_stripes     (refine_stripes),
        .link_number        (link_number),
        .link_half          (link_half),
        .link_planes        (link_planes),
        .link_passes        (link_passes),
        .link_error         (link_error)
    );

endmodule
