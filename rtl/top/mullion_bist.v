// ============================================================================
// mullion_bist.v
// Memory BIST sequencer and collar chain
// ============================================================================

module mullion_bist (
    input  wire         clk,
    input  wire         rst_n,

    // start handshake
    input  wire         start_request,
    output reg          start_acknowledge,
    output reg          start_completed,
    output wire         core_active,

    // array state
    input  wire         dispatch_idle,
    input  wire         merge_empty,
    output reg          hold,

    // functional SRAM inputs, SRAM n in field n
    input  wire [7:0]   func_enable0,
    input  wire [7:0]   func_write0,
    input  wire [71:0]  func_addr0,
    input  wire [255:0] func_din0,
    input  wire [7:0]   func_enable1,
    input  wire [71:0]  func_addr1,

    // SRAM pins
    output wire [7:0]   sram_enable0,
    output wire [7:0]   sram_write0,
    output wire [71:0]  sram_addr0,
    output wire [255:0] sram_din0,
    output wire [7:0]   sram_enable1,
    output wire [71:0]  sram_addr1,

    // checkers in the SRAM wrappers
    output wire [7:0]   check_clear,
    output wire [7:0]   check_read,
    output wire [7:0]   check_expected
);

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_CHECK  = 3'd1;
    localparam [2:0] STATE_RUN    = 3'd2;
    localparam [2:0] STATE_DRAIN  = 3'd3;
    localparam [2:0] STATE_ANSWER = 3'd4;

    // The last checker folds its final read ten cycles after the sequencer
    // issues it (eight chain stages and two cycles of read latency).
    localparam [3:0] DRAIN_LAST   = 4'd11;

    localparam [2:0] ELEMENT_LAST = 3'd5;

    reg  [2:0]   state;
    reg  [2:0]   startup;
    reg          request_armed;
    reg  [1:0]   check_count;
    reg  [2:0]   element;
    reg  [8:0]   address_count;
    reg          second_operation;
    reg          clear_pending;
    reg  [3:0]   drain_count;
    reg          aborted;

    reg          issue_select;
    reg          issue_clear;
    reg          issue_read;
    reg          issue_write;
    reg          issue_data;
    reg  [8:0]   issue_addr;

    wire         request_sync;
    wire         request_valid;
    wire         request_low;
    wire         request_first;
    wire         request_new;
    wire         run_complete;
    wire         element_single;
    wire         element_descending;
    wire         operation_read;
    wire         operation_write;
    wire         operation_data;
    wire         address_last;
    wire         element_done;

    wire [8:0]   chain_select;
    wire [8:0]   chain_clear;
    wire [8:0]   chain_read;
    wire [8:0]   chain_write;
    wire [8:0]   chain_data;
    wire [80:0]  chain_addr;

    // start request
    mullion_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (start_request),
        .data_out (request_sync)
    );

    // The synchronizer output is valid two cycles after reset. A request
    // already high then is answered at once, so that a reset of either
    // domain never looks like a new request.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup <= 3'd0;
        end else begin
            startup <= {startup[1:0], 1'b1};
        end
    end

    assign core_active   = startup[0];
    assign request_valid = startup[1];
    assign request_low   = request_valid & ~request_sync;
    assign request_first = request_valid & ~startup[2] & request_sync;

    // A request can fall and rise again while a stopped run drains, so a
    // new request is a high level seen low since the last one was taken,
    // not an edge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_armed <= 1'b0;
        end else if (request_low) begin
            request_armed <= 1'b1;
        end else if ((state == STATE_IDLE) & request_new) begin
            request_armed <= 1'b0;
        end
    end

    assign request_new = startup[2] & request_sync & request_armed;

    // March C- operation
    assign element_single     = (element == 3'd0) | (element == ELEMENT_LAST);
    assign element_descending = (element == 3'd3) | (element == 3'd4);
    assign operation_read     = (element != 3'd0) & ~second_operation;
    assign operation_write    = (element == 3'd0) | ((element != ELEMENT_LAST) & second_operation);
    assign operation_data     = operation_read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
    assign address_last       = (address_count == 9'd511);
    assign element_done       = address_last & (element_single | second_operation);

    // sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= STATE_IDLE;
            hold              <= 1'b0;
            start_acknowledge <= 1'b0;
            check_count       <= 2'd0;
            element           <= 3'd0;
            address_count     <= 9'd0;
            second_operation  <= 1'b0;
            clear_pending     <= 1'b0;
            drain_count       <= 4'd0;
            aborted           <= 1'b0;
            issue_select      <= 1'b0;
            issue_clear       <= 1'b0;
            issue_read        <= 1'b0;
            issue_write       <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (request_first) begin
                        state             <= STATE_ANSWER;
                        start_acknowledge <= 1'b1;
                    end else if (request_new) begin
                        state       <= STATE_CHECK;
                        hold        <= 1'b1;
                        check_count <= 2'd0;
                    end
                end

                // Wait until the hold has stopped the input and the idle
                // flags have seen it, then decide.
                STATE_CHECK: begin
                    check_count <= check_count + 2'd1;
                    if (!request_sync) begin
                        state <= STATE_IDLE;
                        hold  <= 1'b0;
                    end else if (check_count == 2'd2) begin
                        if (dispatch_idle & merge_empty) begin
                            state            <= STATE_RUN;
                            element          <= 3'd0;
                            address_count    <= 9'd0;
                            second_operation <= 1'b0;
                            clear_pending    <= 1'b1;
                            aborted          <= 1'b0;
                        end else begin
                            state             <= STATE_ANSWER;
                            hold              <= 1'b0;
                            start_acknowledge <= 1'b1;
                        end
                    end
                end

                STATE_RUN: begin
                    if (!request_sync) begin
                        state        <= STATE_DRAIN;
                        drain_count  <= 4'd0;
                        aborted      <= 1'b1;
                        issue_select <= 1'b0;
                        issue_clear  <= 1'b0;
                        issue_read   <= 1'b0;
                        issue_write  <= 1'b0;
                    end else begin
                        issue_select  <= 1'b1;
                        issue_clear   <= clear_pending;
                        issue_read    <= operation_read;
                        issue_write   <= operation_write;
                        clear_pending <= 1'b0;
                        if (element_single | second_operation) begin
                            address_count    <= address_count + 9'd1;
                            second_operation <= 1'b0;
                        end else begin
                            second_operation <= 1'b1;
                        end
                        if (element_done) begin
                            element <= element + 3'd1;
                        end
                        if (element_done & (element == ELEMENT_LAST)) begin
                            state       <= STATE_DRAIN;
                            drain_count <= 4'd0;
                        end
                    end
                end

                STATE_DRAIN: begin
                    issue_select <= 1'b0;
                    issue_clear  <= 1'b0;
                    issue_read   <= 1'b0;
                    issue_write  <= 1'b0;
                    drain_count  <= drain_count + 4'd1;
                    if (!request_sync) begin
                        aborted <= 1'b1;
                    end
                    if (drain_count == DRAIN_LAST) begin
                        hold <= 1'b0;
                        if (aborted | ~request_sync) begin
                            state <= STATE_IDLE;
                        end else begin
                            state             <= STATE_ANSWER;
                            start_acknowledge <= 1'b1;
                        end
                    end
                end

                STATE_ANSWER: begin
                    if (!request_sync) begin
                        state             <= STATE_IDLE;
                        start_acknowledge <= 1'b0;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                    hold  <= 1'b0;
                end
            endcase
        end
    end

    // The outcome is not reset and holds through core reset. It is cleared
    // while the request is seen low and set at the end of a run, so it never
    // changes while the register block, which raises a request only after
    // it has seen the acknowledge low, waits for an answer.
    assign run_complete = (state == STATE_DRAIN) & (drain_count == DRAIN_LAST) & ~aborted & request_sync;

    always @(posedge clk) begin
        if (request_low) begin
            start_completed <= 1'b0;
        end else if (run_complete) begin
            start_completed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_RUN) begin
            issue_data <= operation_data;
            issue_addr <= element_descending ? ~address_count : address_count;
        end
    end

    // collar chain along the strip
    assign chain_select[0] = issue_select;
    assign chain_clear[0]  = issue_clear;
    assign chain_read[0]   = issue_read;
    assign chain_write[0]  = issue_write;
    assign chain_data[0]   = issue_data;
    assign chain_addr[8:0] = issue_addr;

    mullion_bist_collar u_collar_segmem0 (
        .clk              (clk),
        .rst_n            (rst_n),
        .march_select_in  (chain_select[0]),
        .march_clear_in   (chain_clear[0]),
        .march_read_in    (chain_read[0]),
        .march_write_in   (chain_write[0]),
        .march_data_in    (chain_data[0]),
        .march_addr_in    (chain_addr[8:0]),
        .march_select     (chain_select[1]),
        .march_clear      (chain_clear[1]),
        .march_read       (chain_read[1]),
        .march_write      (chain_write[1]),
        .march_data       (chain_data[1]),
        .march_addr       (chain_addr[17:9]),
        .func_enable0     (func_enable0[0]),
        .func_write0      (func_write0[0]),
        .func_addr0       (func_addr0[8:0]),
        .func_din0        (func_din0[31:0]),
        .func_enable1     (func_enable1[0]),
        .func_addr1       (func_addr1[8:0]),
        .sram_enable0     (sram_enable0[0]),
        .sram_write0      (sram_write0[0]),
        .sram_addr0       (sram_addr0[8:0]),
        .sram_din0        (sram_din0[31:0]),
        .sram_enable1     (sram_enable1[0]),
        .sram_addr1       (sram_addr1[8:0]),
        .check_clear      (check_clear[0]),
        .check_read       (check_read[0]),
        .check_expected   (check_expected[0])
    );

    mullion_bist_collar u_collar_coefmem0 (
        .clk              (clk),
        .rst_n            (rst_n),
        .march_select_in  (chain_select[1]),
        .march_clear_in   (chain_clear[1]),
        .march_read_in    (chain_read[1]),
        .march_write_in   (chain_write[1]),
        .march_data_in    (chain_data[1]),
        .march_addr_in    (chain_addr[17:9]),
        .march_select     (chain_select[2]),
        .march_clear      (chain_clear[2]),
        .march_read       (chain_read[2]),
        .march_write      (chain_write[2]),
        .march_data       (chain_data[2]),
        .march_addr       (chain_addr[26:18]),
        .func_enable0     (func_enable0[4]),
        .func_write0      (func_write0[4]),
        .func_addr0       (func_addr0[44:36]),
        .func_din0        (func_din0[159:128]),
        .func_enable1     (func_enable1[4]),
        .func_addr1       (func_addr1[44:36]),
        .sram_enable0     (sram_enable0[4]),
        .sram_write0      (sram_write0[4]),
        .sram_addr0       (sram_addr0[44:36]),
        .sram_din0        (sram_din0[159:128]),
        .sram_enable1     (sram_enable1[4]),
        .sram_addr1       (sram_addr1[44:36]),
        .check_clear      (check_clear[4]),
        .check_read       (check_read[4]),
        .check_expected   (check_expected[4])
    );

    mullion_bist_collar u_collar_segmem1 (
        .clk              (clk),
        .rst_n            (rst_n),
        .march_select_in  (chain_select[2]),
        .march_clear_in   (chain_clear[2]),
        .march_read_in    (chain_read[2]),
        .march_write_in   (chain_write[2]),
        .march_data_in    (chain_data[2]),
        .march_addr_in    (chain_addr[26:18]),
        .march_select     (chain_select[3]),
        .march_clear      (chain_clear[3]),
        .march_read       (chain_read[3]),
        .march_write      (chain_write[3]),
        .march_data       (chain_data[3]),
        .march_addr       (chain_addr[35:27]),
        .func_enable0     (func_enable0[1]),
        .func_write0      (func_write0[1]),
        .func_addr0       (func_addr0[17:9]),
        .func_din0        (func_din0[63:32]),
        .func_enable1     (func_enable1[1]),
        .func_addr1       (func_addr1[17:9]),
        .sram_enable0     (sram_enable0[1]),
        .sram_write0      (sram_write0[1]),
        .sram_addr0       (sram_addr0[17:9]),
        .sram_din0        (sram_din0[63:32]),
        .sram_enable1     (sram_enable1[1]),
        .sram_addr1       (sram_addr1[17:9]),
        .check_clear      (check_clear[1]),
        .check_read       (check_read[1]),
        .check_expected   (check_expected[1])
    );

    mullion_bist_collar u_collar_coefmem1 (
        .clk              (clk),
        .rst_n            (rst_n),
        .march_select_in  (chain_select[3]),
        .march_clear_in   (chain_clear[3]),
        .march_read_in    (chain_read[3]),
        .march_write_in   (chain_write[3]),
        .march_data_in    (chain_data[3]),
        .march_addr_in    (chain_addr[35:27]),
        .march_select     (chain_select[4]),
        .march_clear      (chain_clear[4]),
        .march_read       (chain_read[4]),
        .march_write      (chain_write[4]),
        .march_data       (chain_data[4]),
        .march_addr       (chain_addr[44:36]),
        .func_enable0     (func_enable0[5]),
        .func_write0      (func_write0[5]),
        .func_addr0       (func_addr0[53:45]),
        .func_din0        (func_din0[191:160]),
        .func_enable1     (func_enable1[5]),
        .func_addr1       (func_addr1[53:45]),
        .sram_enable0     (sram_enable0[5]),
        .sram_write0      (sram_write0[5]),
        .sram_addr0       (sram_addr0[53:45]),
        .sram_din0        (sram_din0[191:160]),
        .sram_enable1     (sram_enable1[5]),
        .sram_addr1       (sram_addr1[53:45]),
        .check_clear      (check_clear[5]),
        .check_read       (check_read[5]),
        .check_expected   (check_expected[5])
    );

    mullion_bist_collar u_collar_segmem2 (
        .clk              (clk),
        .rst_n            (rst_n),
        .march_select_in  (chain_select[4]),
        .march_clear_in   (chain_clear[4]),
        .march_read_in    (chain_read[4]),
        .march_write_in   (chain_write[4]),
        .march_data_in    (chain_data[4]),
        .march_addr_in    (chain_addr[44:36]),
        .march_select     (chain_select[5]),
        .march_clear      (chain_clear[5]),
        .march_read       (chain_read[5]),
        .march_write      (chain_write[5]),
        .march_data       (chain_data[5]),
        .march_addr       (chain_addr[53:45]),
        .func_enable0     (func_enable0[2]),
        .func_write0      (func_write0[2]),
        .func_addr0       (func_addr0[26:18]),
        .func_din0        (func_din0[95:64]),
        .func_enable1     (func_enable1[2]),
        .func_addr1       (func_addr1[26:18]),
        .sram_enable0     (sram_enable0[2]),
        .sram_write0      (sram_write0[2]),
        .sram_addr0       (sram_addr0[26:18]),
        .sram_din0        (sram_din0[95:64]),
        .sram_enable1     (sram_enable1[2]),
        .sram_addr1       (sram_addr1[26:18]),
        .check_clear      (check_clear[2]),
        .check_read       (check_read[2]),
        .check_expected   (check_expected[2])
    );

    mullion_bist_collar u_collar_coefmem2 (
        .clk              (clk),
        .rst_n            (rst_n),
        .march_select_in  (chain_select[5]),
        .march_clear_in   (chain_clear[5]),
        .march_read_in    (chain_read[5]),
        .march_write_in   (chain_write[5]),
        .march_data_in    (chain_data[5]),
        .march_addr_in    (chain_addr[53:45]),
        .march_select     (chain_select[6]),
        .march_clear      (chain_clear[6]),
        .march_read       (chain_read[6]),
        .march_write      (chain_write[6]),
        .march_data       (chain_data[6]),
        .march_addr       (chain_addr[62:54]),
        .func_enable0     (func_enable0[6]),
        .func_write0      (func_write0[6]),
        .func_addr0       (func_addr0[62:54]),
        .func_din0        (func_din0[223:192]),
        .func_enable1     (func_enable1[6]),
        .func_addr1       (func_addr1[62:54]),
        .sram_enable0     (sram_enable0[6]),
        .sram_write0      (sram_write0[6]),
        .sram_addr0       (sram_addr0[62:54]),
        .sram_din0        (sram_din0[223:192]),
        .sram_enable1     (sram_enable1[6]),
        .sram_addr1       (sram_addr1[62:54]),
        .check_clear      (check_clear[6]),
        .check_read       (check_read[6]),
        .check_expected   (check_expected[6])
    );

    mullion_bist_collar u_collar_segmem3 (
        .clk              (clk),
        .rst_n            (rst_n),
        .march_select_in  (chain_select[6]),
        .march_clear_in   (chain_clear[6]),
        .march_read_in    (chain_read[6]),
        .march_write_in   (chain_write[6]),
        .march_data_in    (chain_data[6]),
        .march_addr_in    (chain_addr[62:54]),
        .march_select     (chain_select[7]),
        .march_clear      (chain_clear[7]),
        .march_read       (chain_read[7]),
        .march_write      (chain_write[7]),
        .march_data       (chain_data[7]),
        .march_addr       (chain_addr[71:63]),
        .func_enable0     (func_enable0[3]),
        .func_write0      (func_write0[3]),
        .func_addr0       (func_addr0[35:27]),
        .func_din0        (func_din0[127:96]),
        .func_enable1     (func_enable1[3]),
        .func_addr1       (func_addr1[35:27]),
        .sram_enable0     (sram_enable0[3]),
        .sram_write0      (sram_write0[3]),
        .sram_addr0       (sram_addr0[35:27]),
        .sram_din0        (sram_din0[127:96]),
        .sram_enable1     (sram_enable1[3]),
        .sram_addr1       (sram_addr1[35:27]),
        .check_clear      (check_clear[3]),
        .check_read       (check_read[3]),
        .check_expected   (check_expected[3])
    );

    mullion_bist_collar u_collar_coefmem3 (
        .clk              (clk),
        .rst_n            (rst_n),
        .march_select_in  (chain_select[7]),
        .march_clear_in   (chain_clear[7]),
        .march_read_in    (chain_read[7]),
        .march_write_in   (chain_write[7]),
        .march_data_in    (chain_data[7]),
        .march_addr_in    (chain_addr[71:63]),
        .march_select     (chain_select[8]),
        .march_clear      (chain_clear[8]),
        .march_read       (chain_read[8]),
        .march_write      (chain_write[8]),
        .march_data       (chain_data[8]),
        .march_addr       (chain_addr[80:72]),
        .func_enable0     (func_enable0[7]),
        .func_write0      (func_write0[7]),
        .func_addr0       (func_addr0[71:63]),
        .func_din0        (func_din0[255:224]),
        .func_enable1     (func_enable1[7]),
        .func_addr1       (func_addr1[71:63]),
        .sram_enable0     (sram_enable0[7]),
        .sram_write0      (sram_write0[7]),
        .sram_addr0       (sram_addr0[71:63]),
        .sram_din0        (sram_din0[255:224]),
        .sram_enable1     (sram_enable1[7]),
        .sram_addr1       (sram_addr1[71:63]),
        .check_clear      (check_clear[7]),
        .check_read       (check_read[7]),
        .check_expected   (check_expected[7])
    );

endmodule
