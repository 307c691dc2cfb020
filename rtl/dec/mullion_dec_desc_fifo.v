// ============================================================================
// mullion_dec_desc_fifo.v
// Two-entry block descriptor FIFO to the back end
// ============================================================================

module mullion_dec_desc_fifo (
    input  wire        clk_core,
    input  wire        rst_core_n,

    input  wire        push,
    input  wire [16:0] push_number,
    input  wire        push_half,
    input  wire [3:0]  push_planes,
    input  wire [1:0]  push_passes,
    input  wire        push_error,
    output wire        space,

    output wire        desc_valid,
    input  wire        desc_ready,
    output wire [16:0] desc_number,
    output wire        desc_half,
    output wire [3:0]  desc_planes,
    output wire [1:0]  desc_passes,
    output wire        desc_error
);

    reg  [1:0]  valid;
    reg         read_pointer;
    reg         write_pointer;
    reg  [24:0] entry [0:1];

    wire pop = desc_valid && desc_ready;

    assign space      = !valid[write_pointer];
    assign desc_valid = valid[read_pointer];

    assign {desc_number, desc_half, desc_planes, desc_passes, desc_error} = entry[read_pointer];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            valid         <= 2'b00;
            read_pointer  <= 1'b0;
            write_pointer <= 1'b0;
        end else begin
            if (pop) begin
                valid[read_pointer] <= 1'b0;
                read_pointer        <= !read_pointer;
            end
            if (push) begin
                valid[write_pointer] <= 1'b1;
                write_pointer        <= !write_pointer;
            end
        end
    end

    always @(posedge clk_core) begin
        if (push) begin
            entry[write_pointer] <= {push_number, push_half, push_planes, push_passes, push_error};
        end
    end

endmodule
