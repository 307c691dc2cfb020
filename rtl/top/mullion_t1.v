// ============================================================================
// mullion_t1.v
// Mullion-T1 decoder array top level
// ============================================================================

module mullion_t1 (
    // clocks and resets
    input  wire         clk_core,
    input  wire         clk_reg,
    input  wire         rst_core_n,
    input  wire         rst_reg_n,

    // segment input
    input  wire         seg_valid,
    input  wire [31:0]  seg_data,
    input  wire         seg_last,
    output wire         seg_ready,

    // coefficient output
    output wire         coef_valid,
    output wire [127:0] coef_data,
    output wire [23:0]  coef_tag,
    input  wire         coef_ready,

    // register port
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    // test
    input  wire         test_mode,
    input  wire         test_se,
    input  wire [9:0]   scan_in,
    output wire [9:0]   scan_out
);

    // resets
    wire         core_rst_n;
    wire [3:0]   dec_rst_n;
    wire         top_rst_n;
    wire         reg_rst_n;

    // dispatcher
    wire         dispatch_idle;
    wire         bist_hold;
    wire [3:0]   segmem_wr_en;
    wire [8:0]   segmem_wr_addr;
    wire [31:0]  segmem_wr_data;
    wire [6:0]   error_flags;

    // descriptors
    wire [3:0]   block_valid;
    wire         block_half;
    wire [16:0]  block_number;
    wire [10:0]  block_lcup;
    wire [10:0]  block_lref;
    wire [3:0]   block_planes;
    wire [1:0]   block_passes;
    wire [8:0]   block_words;
    wire [3:0]   block_release;
    wire [3:0]   block_release_half;
    wire [3:0]   block_error;

    // decoder memory ports
    wire [3:0]   segmem_rd_en;
    wire [35:0]  segmem_rd_addr;
    wire [3:0]   coefmem_wr_en;
    wire [35:0]  coefmem_wr_addr;
    wire [127:0] coefmem_wr_data;
    wire [3:0]   coefmem_rd_en;
    wire [35:0]  coefmem_rd_addr;

    // decoder words
    wire [3:0]   out_valid;
    wire [127:0] out_data;
    wire [95:0]  out_tag;
    wire [3:0]   out_ready;
    wire         merge_empty;

    // SRAM pins after the collars, SRAM n in slice n
    wire [7:0]   sram_enable0;
    wire [7:0]   sram_write0;
    wire [71:0]  sram_addr0;
    wire [255:0] sram_din0;
    wire [7:0]   sram_enable1;
    wire [71:0]  sram_addr1;
    wire [255:0] sram_rd_data1;

    // BIST and registers
    wire         start_request;
    wire         start_acknowledge;
    wire         start_completed;
    wire         core_active;
    wire [7:0]   check_clear;
    wire [7:0]   check_read;
    wire [7:0]   check_expected;
    wire [7:0]   bist_pass;

    // signature read-back lanes
    wire [3:0]   signature_select;
    wire [1:0]   signature_byte;
    wire [39:0]  segment_lane;
    wire [39:0]  coefficient_lane;

    // reset synchronizers
    mullion_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    mullion_reset_sync u_reg_reset_sync (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_n)
    );

    // The core reset's release is a timed path across the whole strip, so it
    // passes one more stage for each partition and one, mid-strip, for the
    // top's own core logic. All five stages release at the same edge.
    mullion_reset_stage u_dec_reset_stage0 (
        .clk       (clk_core),
        .rst_in_n  (core_rst_n),
        .rst_pin_n (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (dec_rst_n[0])
    );

    mullion_reset_stage u_dec_reset_stage1 (
        .clk       (clk_core),
        .rst_in_n  (core_rst_n),
        .rst_pin_n (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (dec_rst_n[1])
    );

    mullion_reset_stage u_dec_reset_stage2 (
        .clk       (clk_core),
        .rst_in_n  (core_rst_n),
        .rst_pin_n (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (dec_rst_n[2])
    );

    mullion_reset_stage u_dec_reset_stage3 (
        .clk       (clk_core),
        .rst_in_n  (core_rst_n),
        .rst_pin_n (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (dec_rst_n[3])
    );

    mullion_reset_stage u_top_reset_stage (
        .clk       (clk_core),
        .rst_in_n  (core_rst_n),
        .rst_pin_n (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (top_rst_n)
    );

    // dispatcher
    mullion_dispatch u_dispatch (
        .clk                (clk_core),
        .rst_n              (top_rst_n),
        .seg_valid          (seg_valid),
        .seg_data           (seg_data),
        .seg_last           (seg_last),
        .seg_ready          (seg_ready),
        .hold               (bist_hold),
        .idle               (dispatch_idle),
        .segmem_wr_en       (segmem_wr_en),
        .segmem_wr_addr     (segmem_wr_addr),
        .segmem_wr_data     (segmem_wr_data),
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
        .error_flags        (error_flags)
    );

    // decoders
    mullion_dec u_dec0 (
        .clk_core           (clk_core),
        .rst_core_n         (dec_rst_n[0]),
        .block_valid        (block_valid[0]),
        .block_half         (block_half),
        .block_number       (block_number),
        .block_lcup         (block_lcup),
        .block_lref         (block_lref),
        .block_planes       (block_planes),
        .block_passes       (block_passes),
        .block_words        (block_words),
        .block_release      (block_release[0]),
        .block_release_half (block_release_half[0]),
        .block_error        (block_error[0]),
        .segmem_rd_en       (segmem_rd_en[0]),
        .segmem_rd_addr     (segmem_rd_addr[8:0]),
        .segmem_rd_data     (sram_rd_data1[31:0]),
        .coefmem_wr_en      (coefmem_wr_en[0]),
        .coefmem_wr_addr    (coefmem_wr_addr[8:0]),
        .coefmem_wr_data    (coefmem_wr_data[31:0]),
        .coefmem_rd_en      (coefmem_rd_en[0]),
        .coefmem_rd_addr    (coefmem_rd_addr[8:0]),
        .coefmem_rd_data    (sram_rd_data1[159:128]),
        .out_valid          (out_valid[0]),
        .out_data           (out_data[31:0]),
        .out_tag            (out_tag[23:0]),
        .out_ready          (out_ready[0]),
        .test_mode          (test_mode),
        .test_se            (test_se),
        .scan_in            (scan_in[1:0]),
        .scan_out           (scan_out[1:0])
    );

    mullion_dec u_dec1 (
        .clk_core           (clk_core),
        .rst_core_n         (dec_rst_n[1]),
        .block_valid        (block_valid[1]),
        .block_half         (block_half),
        .block_number       (block_number),
        .block_lcup         (block_lcup),
        .block_lref         (block_lref),
        .block_planes       (block_planes),
        .block_passes       (block_passes),
        .block_words        (block_words),
        .block_release      (block_release[1]),
        .block_release_half (block_release_half[1]),
        .block_error        (block_error[1]),
        .segmem_rd_en       (segmem_rd_en[1]),
        .segmem_rd_addr     (segmem_rd_addr[17:9]),
        .segmem_rd_data     (sram_rd_data1[63:32]),
        .coefmem_wr_en      (coefmem_wr_en[1]),
        .coefmem_wr_addr    (coefmem_wr_addr[17:9]),
        .coefmem_wr_data    (coefmem_wr_data[63:32]),
        .coefmem_rd_en      (coefmem_rd_en[1]),
        .coefmem_rd_addr    (coefmem_rd_addr[17:9]),
        .coefmem_rd_data    (sram_rd_data1[191:160]),
        .out_valid          (out_valid[1]),
        .out_data           (out_data[63:32]),
        .out_tag            (out_tag[47:24]),
        .out_ready          (out_ready[1]),
        .test_mode          (test_mode),
        .test_se            (test_se),
        .scan_in            (scan_in[3:2]),
        .scan_out           (scan_out[3:2])
    );

    mullion_dec u_dec2 (
        .clk_core           (clk_core),
        .rst_core_n         (dec_rst_n[2]),
        .block_valid        (block_valid[2]),
        .block_half         (block_half),
        .block_number       (block_number),
        .block_lcup         (block_lcup),
        .block_lref         (block_lref),
        .block_planes       (block_planes),
        .block_passes       (block_passes),
        .block_words        (block_words),
        .block_release      (block_release[2]),
        .block_release_half (block_release_half[2]),
        .block_error        (block_error[2]),
        .segmem_rd_en       (segmem_rd_en[2]),
        .segmem_rd_addr     (segmem_rd_addr[26:18]),
        .segmem_rd_data     (sram_rd_data1[95:64]),
        .coefmem_wr_en      (coefmem_wr_en[2]),
        .coefmem_wr_addr    (coefmem_wr_addr[26:18]),
        .coefmem_wr_data    (coefmem_wr_data[95:64]),
        .coefmem_rd_en      (coefmem_rd_en[2]),
        .coefmem_rd_addr    (coefmem_rd_addr[26:18]),
        .coefmem_rd_data    (sram_rd_data1[223:192]),
        .out_valid          (out_valid[2]),
        .out_data           (out_data[95:64]),
        .out_tag            (out_tag[71:48]),
        .out_ready          (out_ready[2]),
        .test_mode          (test_mode),
        .test_se            (test_se),
        .scan_in            (scan_in[5:4]),
        .scan_out           (scan_out[5:4])
    );

    mullion_dec u_dec3 (
        .clk_core           (clk_core),
        .rst_core_n         (dec_rst_n[3]),
        .block_valid        (block_valid[3]),
        .block_half         (block_half),
        .block_number       (block_number),
        .block_lcup         (block_lcup),
        .block_lref         (block_lref),
        .block_planes       (block_planes),
        .block_passes       (block_passes),
        .block_words        (block_words),
        .block_release      (block_release[3]),
        .block_release_half (block_release_half[3]),
        .block_error        (block_error[3]),
        .segmem_rd_en       (segmem_rd_en[3]),
        .segmem_rd_addr     (segmem_rd_addr[35:27]),
        .segmem_rd_data     (sram_rd_data1[127:96]),
        .coefmem_wr_en      (coefmem_wr_en[3]),
        .coefmem_wr_addr    (coefmem_wr_addr[35:27]),
        .coefmem_wr_data    (coefmem_wr_data[127:96]),
        .coefmem_rd_en      (coefmem_rd_en[3]),
        .coefmem_rd_addr    (coefmem_rd_addr[35:27]),
        .coefmem_rd_data    (sram_rd_data1[255:224]),
        .out_valid          (out_valid[3]),
        .out_data           (out_data[127:96]),
        .out_tag            (out_tag[95:72]),
        .out_ready          (out_ready[3]),
        .test_mode          (test_mode),
        .test_se            (test_se),
        .scan_in            (scan_in[7:6]),
        .scan_out           (scan_out[7:6])
    );

    // SRAMs
    mullion_sram #(
        .INDEX (3'd0)
    ) u_segmem0 (
        .clk              (clk_core),
        .rst_n            (top_rst_n),
        .test_se          (test_se),
        .enable0          (sram_enable0[0]),
        .write0           (sram_write0[0]),
        .addr0            (sram_addr0[8:0]),
        .din0             (sram_din0[31:0]),
        .enable1          (sram_enable1[0]),
        .addr1            (sram_addr1[8:0]),
        .rd_data1         (sram_rd_data1[31:0]),
        .check_clear      (check_clear[0]),
        .check_read       (check_read[0]),
        .check_expected   (check_expected[0]),
        .pass             (bist_pass[0]),
        .signature_select (signature_select),
        .signature_byte   (signature_byte),
        .signature_in     (segment_lane[15:8]),
        .signature_out    (segment_lane[7:0])
    );

    mullion_sram #(
        .INDEX (3'd1)
    ) u_segmem1 (
        .clk              (clk_core),
        .rst_n            (top_rst_n),
        .test_se          (test_se),
        .enable0          (sram_enable0[1]),
        .write0           (sram_write0[1]),
        .addr0            (sram_addr0[17:9]),
        .din0             (sram_din0[63:32]),
        .enable1          (sram_enable1[1]),
        .addr1            (sram_addr1[17:9]),
        .rd_data1         (sram_rd_data1[63:32]),
        .check_clear      (check_clear[1]),
        .check_read       (check_read[1]),
        .check_expected   (check_expected[1]),
        .pass             (bist_pass[1]),
        .signature_select (signature_select),
        .signature_byte   (signature_byte),
        .signature_in     (segment_lane[23:16]),
        .signature_out    (segment_lane[15:8])
    );

    mullion_sram #(
        .INDEX (3'd2)
    ) u_segmem2 (
        .clk              (clk_core),
        .rst_n            (top_rst_n),
        .test_se          (test_se),
        .enable0          (sram_enable0[2]),
        .write0           (sram_write0[2]),
        .addr0            (sram_addr0[26:18]),
        .din0             (sram_din0[95:64]),
        .enable1          (sram_enable1[2]),
        .addr1            (sram_addr1[26:18]),
        .rd_data1         (sram_rd_data1[95:64]),
        .check_clear      (check_clear[2]),
        .check_read       (check_read[2]),
        .check_expected   (check_expected[2]),
        .pass             (bist_pass[2]),
        .signature_select (signature_select),
        .signature_byte   (signature_byte),
        .signature_in     (segment_lane[31:24]),
        .signature_out    (segment_lane[23:16])
    );

    mullion_sram #(
        .INDEX (3'd3)
    ) u_segmem3 (
        .clk              (clk_core),
        .rst_n            (top_rst_n),
        .test_se          (test_se),
        .enable0          (sram_enable0[3]),
        .write0           (sram_write0[3]),
        .addr0            (sram_addr0[35:27]),
        .din0             (sram_din0[127:96]),
        .enable1          (sram_enable1[3]),
        .addr1            (sram_addr1[35:27]),
        .rd_data1         (sram_rd_data1[127:96]),
        .check_clear      (check_clear[3]),
        .check_read       (check_read[3]),
        .check_expected   (check_expected[3]),
        .pass             (bist_pass[3]),
        .signature_select (signature_select),
        .signature_byte   (signature_byte),
        .signature_in     (segment_lane[39:32]),
        .signature_out    (segment_lane[31:24])
    );

    mullion_sram #(
        .INDEX (3'd4)
    ) u_coefmem0 (
        .clk              (clk_core),
        .rst_n            (top_rst_n),
        .test_se          (test_se),
        .enable0          (sram_enable0[4]),
        .write0           (sram_write0[4]),
        .addr0            (sram_addr0[44:36]),
        .din0             (sram_din0[159:128]),
        .enable1          (sram_enable1[4]),
        .addr1            (sram_addr1[44:36]),
        .rd_data1         (sram_rd_data1[159:128]),
        .check_clear      (check_clear[4]),
        .check_read       (check_read[4]),
        .check_expected   (check_expected[4]),
        .pass             (bist_pass[4]),
        .signature_select (signature_select),
        .signature_byte   (signature_byte),
        .signature_in     (coefficient_lane[15:8]),
        .signature_out    (coefficient_lane[7:0])
    );

    mullion_sram #(
        .INDEX (3'd5)
    ) u_coefmem1 (
        .clk              (clk_core),
        .rst_n            (top_rst_n),
        .test_se          (test_se),
        .enable0          (sram_enable0[5]),
        .write0           (sram_write0[5]),
        .addr0            (sram_addr0[53:45]),
        .din0             (sram_din0[191:160]),
        .enable1          (sram_enable1[5]),
        .addr1            (sram_addr1[53:45]),
        .rd_data1         (sram_rd_data1[191:160]),
        .check_clear      (check_clear[5]),
        .check_read       (check_read[5]),
        .check_expected   (check_expected[5]),
        .pass             (bist_pass[5]),
        .signature_select (signature_select),
        .signature_byte   (signature_byte),
        .signature_in     (coefficient_lane[23:16]),
        .signature_out    (coefficient_lane[15:8])
    );

    mullion_sram #(
        .INDEX (3'd6)
    ) u_coefmem2 (
        .clk              (clk_core),
        .rst_n            (top_rst_n),
        .test_se          (test_se),
        .enable0          (sram_enable0[6]),
        .write0           (sram_write0[6]),
        .addr0            (sram_addr0[62:54]),
        .din0             (sram_din0[223:192]),
        .enable1          (sram_enable1[6]),
        .addr1            (sram_addr1[62:54]),
        .rd_data1         (sram_rd_data1[223:192]),
        .check_clear      (check_clear[6]),
        .check_read       (check_read[6]),
        .check_expected   (check_expected[6]),
        .pass             (bist_pass[6]),
        .signature_select (signature_select),
        .signature_byte   (signature_byte),
        .signature_in     (coefficient_lane[31:24]),
        .signature_out    (coefficient_lane[23:16])
    );

    mullion_sram #(
        .INDEX (3'd7)
    ) u_coefmem3 (
        .clk              (clk_core),
        .rst_n            (top_rst_n),
        .test_se          (test_se),
        .enable0          (sram_enable0[7]),
        .write0           (sram_write0[7]),
        .addr0            (sram_addr0[71:63]),
        .din0             (sram_din0[255:224]),
        .enable1          (sram_enable1[7]),
        .addr1            (sram_addr1[71:63]),
        .rd_data1         (sram_rd_data1[255:224]),
        .check_clear      (check_clear[7]),
        .check_read       (check_read[7]),
        .check_expected   (check_expected[7]),
        .pass             (bist_pass[7]),
        .signature_select (signature_select),
        .signature_byte   (signature_byte),
        .signature_in     (coefficient_lane[39:32]),
        .signature_out    (coefficient_lane[31:24])
    );

    // lane ends in slice 3
    assign segment_lane[39:32]     = 8'd0;
    assign coefficient_lane[39:32] = 8'd0;

    // BIST sequencer and collars
    mullion_bist u_bist (
        .clk               (clk_core),
        .rst_n             (top_rst_n),
        .start_request     (start_request),
        .start_acknowledge (start_acknowledge),
        .start_completed   (start_completed),
        .core_active       (core_active),
        .dispatch_idle     (dispatch_idle),
        .merge_empty       (merge_empty),
        .hold              (bist_hold),
        .func_enable0      ({coefmem_wr_en, segmem_wr_en}),
        .func_write0       (8'hFF),
        .func_addr0        ({coefmem_wr_addr, {4{segmem_wr_addr}}}),
        .func_din0         ({coefmem_wr_data, {4{segmem_wr_data}}}),
        .func_enable1      ({coefmem_rd_en, segmem_rd_en}),
        .func_addr1        ({coefmem_rd_addr, segmem_rd_addr}),
        .sram_enable0      (sram_enable0),
        .sram_write0       (sram_write0),
        .sram_addr0        (sram_addr0),
        .sram_din0         (sram_din0),
        .sram_enable1      (sram_enable1),
        .sram_addr1        (sram_addr1),
        .check_clear       (check_clear),
        .check_read        (check_read),
        .check_expected    (check_expected)
    );

    // output merger
    mullion_merge u_merge (
        .clk        (clk_core),
        .rst_n      (top_rst_n),
        .test_se    (test_se),
        .out_valid  (out_valid),
        .out_data   (out_data),
        .out_tag    (out_tag),
        .out_ready  (out_ready),
        .coef_valid (coef_valid),
        .coef_data  (coef_data),
        .coef_tag   (coef_tag),
        .coef_ready (coef_ready),
        .empty      (merge_empty)
    );

    // register block
    mullion_regs u_regs (
        .clk                   (clk_reg),
        .rst_n                 (reg_rst_n),
        .core_rst_n            (core_rst_n),
        .test_mode             (test_mode),
        .reg_req               (reg_req),
        .reg_we                (reg_we),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_ack               (reg_ack),
        .reg_rdata             (reg_rdata),
        .core_active           (core_active),
        .error_flags           (error_flags),
        .start_request         (start_request),
        .start_acknowledge     (start_acknowledge),
        .start_completed       (start_completed),
        .bist_pass             (bist_pass),
        .signature_select      (signature_select),
        .signature_byte        (signature_byte),
        .signature_segment     (segment_lane[7:0]),
        .signature_coefficient (coefficient_lane[7:0])
    );

    // The top chains are stitched by the scan flow.
    assign scan_out[9:8] = 2'b00;

endmodule
