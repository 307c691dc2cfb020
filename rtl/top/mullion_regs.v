// ============================================================================
// mullion_regs.v
// Register block on the register clock
// ============================================================================

module mullion_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        test_mode,

    // register port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // core domain
    input  wire        core_active,
    input  wire [6:0]  error_flags,
    output reg         start_request,
    input  wire        start_acknowledge,
    input  wire        start_completed,
    input  wire [7:0]  bist_pass,

    // read-back lanes
    output wire [3:0]  signature_select,
    output reg  [1:0]  signature_byte,
    input  wire [7:0]  signature_segment,
    input  wire [7:0]  signature_coefficient
);

    localparam [31:0] ID_VALUE = 32'h4D543101;

    localparam [7:0] ADDRESS_ID        = 8'h00;
    localparam [7:0] ADDRESS_CONTROL   = 8'h01;
    localparam [7:0] ADDRESS_STATUS    = 8'h02;
    localparam [7:0] ADDRESS_ERROR     = 8'h03;
    localparam [7:0] ADDRESS_BIST_PASS = 8'h04;

    reg         access_pending;
    reg         signature_reading;
    reg         signature_valid;
    reg  [7:0]  access_addr;
    reg         access_write;
    reg         access_start;
    reg         done;
    reg         refused;
    reg         busy;
    reg         request_reset;

    wire        acknowledge_sync;
    wire        core_active_sync;
    wire        core_reset_caught_n;
    wire        core_reset_seen_n;
    wire [6:0]  error_sync;
    wire        core_reset;
    wire        access_new;
    wire        signature_address;
    wire        signature_start;
    wire        signature_step;
    wire        signature_last;
    wire [7:0]  signature_lane;
    wire [7:0]  signature_part;
    wire        start_write;
    wire        start_accept;
    wire        start_refuse;
    wire        answer;
    wire        all_passed;
    wire [31:0] status_value;
    wire [31:0] error_value;
    reg  [31:0] read_value;

    // crossings from the core
    mullion_sync u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (start_acknowledge),
        .data_out (acknowledge_sync)
    );

    // Status synchronizers have no reset, so that they hold valid levels at
    // the first access after a register reset.
    mullion_sync u_core_active_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (core_active),
        .data_out (core_active_sync)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_error
            mullion_sync u_error_sync (
                .clk      (clk),
                .rst_n    (1'b1),
                .data_in  (error_flags[bit_index]),
                .data_out (error_sync[bit_index])
            );
        end
    endgenerate

    // A core reset shorter than a clk_reg cycle can fall between two samples
    // of core_active, so the reset is also caught by its assertion, held for
    // two clk_reg edges after it ends, and synchronized before it is used.
    mullion_reset_sync u_core_reset_catch (
        .clk       (clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_caught_n)
    );

    mullion_sync u_core_reset_seen_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (core_reset_caught_n),
        .data_out (core_reset_seen_n)
    );

    assign core_reset = ~core_active_sync | ~core_reset_seen_n;

    // access
    assign access_new = reg_req & ~reg_ack & ~access_pending & ~signature_reading;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_pending <= 1'b0;
            reg_ack        <= 1'b0;
        end else begin
            access_pending <= access_new;
            if ((access_pending & ~signature_start) | signature_last) begin
                reg_ack <= 1'b1;
            end else if (!reg_req) begin
                reg_ack <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (access_new) begin
            access_addr  <= reg_addr;
            access_write <= reg_we;
            access_start <= reg_wdata[0];
        end
    end

    // BIST start and its outcome. The outcome is taken without a
    // synchronizer, because the core holds it stable while a request is up.
    // An answer given during or after a core reset that met the request is
    // taken as a refusal, whatever the outcome shows.
    assign start_write  = access_pending & access_write & (access_addr == ADDRESS_CONTROL) & access_start;
    assign start_refuse = start_write & (busy | core_reset);
    assign start_accept = start_write & ~busy & ~core_reset;
    assign answer       = start_request & acknowledge_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_request <= 1'b0;
            busy          <= 1'b0;
            request_reset <= 1'b0;
            done          <= 1'b0;
            refused       <= 1'b0;
        end else begin
            if (start_accept) begin
                start_request <= 1'b1;
                busy          <= 1'b1;
            end else if (answer) begin
                start_request <= 1'b0;
            end else if (busy & ~start_request & ~acknowledge_sync) begin
                busy <= 1'b0;
            end

            if (start_accept) begin
                request_reset <= 1'b0;
            end else if (start_request & core_reset) begin
                request_reset <= 1'b1;
            end

            if (start_accept | core_reset) begin
                done <= 1'b0;
            end else if (answer & start_completed & ~request_reset) begin
                done <= 1'b1;
            end

            if (start_accept) begin
                refused <= 1'b0;
            end else if (start_refuse | (answer & (~start_completed | request_reset | core_reset))) begin
                refused <= 1'b1;
            end
        end
    end

    // A signature read takes one byte of the selected checker in each of
    // four cycles and acknowledges after the last one.
    assign signature_address = (access_addr[7:3] == 5'b00001) | (access_addr[7:3] == 5'b00010);
    assign signature_start   = access_pending & ~access_write & signature_address;
    assign signature_step    = signature_start | signature_reading;
    assign signature_last    = signature_reading & (signature_byte == 2'd3);
    assign signature_select  = {access_addr[4], access_addr[2:0]};
    assign signature_lane    = access_addr[2] ? signature_coefficient : signature_segment;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            signature_reading <= 1'b0;
            signature_byte    <= 2'd0;
        end else begin
            if (signature_start) begin
                signature_reading <= 1'b1;
            end else if (signature_last) begin
                signature_reading <= 1'b0;
            end
            if (signature_step) begin
                signature_byte <= signature_byte + 2'd1;
            end
        end
    end

    // Pass flags and signatures cross without synchronizers. They change
    // only during a run, and DONE masks them until it has completed. A
    // signature reads zero unless DONE held for all four bytes.
    assign signature_part = done ? signature_lane : 8'd0;

    always @(posedge clk) begin
        if (signature_start) begin
            signature_valid <= done;
        end else if (signature_reading) begin
            signature_valid <= signature_valid & done;
        end
    end

    assign all_passed   = &bist_pass;
    assign status_value = {27'd0, core_reset, busy, refused, done & all_passed, done};
    assign error_value  = {24'd0, error_sync[6:3], 1'b0, error_sync[2:0]};

    always @(*) begin
        read_value = 32'd0;
        if (access_addr == ADDRESS_ID) begin
            read_value = ID_VALUE;
        end
        if (access_addr == ADDRESS_STATUS) begin
            read_value = status_value;
        end
        if (access_addr == ADDRESS_ERROR) begin
            read_value = error_value;
        end
        if ((access_addr == ADDRESS_BIST_PASS) & done) begin
            read_value = {24'd0, bist_pass};
        end
    end

    always @(posedge clk) begin
        if (signature_last) begin
            reg_rdata <= (signature_valid & done) ? {signature_part, reg_rdata[23:0]} : 32'd0;
        end else if (signature_step) begin
            case (signature_byte)
                2'd0:    reg_rdata[7:0]   <= signature_part;
                2'd1:    reg_rdata[15:8]  <= signature_part;
                default: reg_rdata[23:16] <= signature_part;
            endcase
        end else if (access_pending) begin
            reg_rdata <= access_write ? 32'd0 : read_value;
        end
    end

endmodule
