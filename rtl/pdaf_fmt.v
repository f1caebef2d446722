// Record formatter

module pdaf_fmt (
    input  wire        clk,
    input  wire        rst,
    input  wire        sol_valid,
    input  wire [15:0] sol_shift_x,
    input  wire [15:0] sol_shift_y,
    input  wire [9:0]  sol_conf,
    input  wire [6:0]  sol_flags,
    input  wire [5:0]  sol_bx,
    input  wire [8:0]  sol_by,
    input  wire        sol_last,
    output reg  [63:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready,
    output reg         m_axis_tlast,
    output reg         rec_sent
);

    // Pack the record with its last flag on top
    wire [64:0] record;

    assign record = {sol_last, sol_by, sol_bx, sol_flags, sol_conf, sol_shift_y, sol_shift_x};

    // Count queued records
    reg [64:0] queue_head;
    reg [64:0] queue_tail;
    reg [1:0]  queue_count;

    wire output_free;
    wire pop;
    wire push;

    assign output_free = ~m_axis_tvalid | m_axis_tready;
    assign pop = output_free & (queue_count != 2'd0);
    assign push = sol_valid & ~(output_free & (queue_count == 2'd0));

    always @(posedge clk) begin
        if (rst)
            queue_count <= 2'd0;
        else
            queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end

    // Shift the tail forward when the head leaves
    always @(posedge clk) begin
        if (pop) begin
            if (queue_count == 2'd2)
                queue_head <= queue_tail;
            else
                queue_head <= record;
        end else if (push & (queue_count == 2'd0)) begin
            queue_head <= record;
        end
    end

    always @(posedge clk) begin
        if (push & (queue_count == (pop ? 2'd2 : 2'd1)))
            queue_tail <= record;
    end

    // Load the output from the queue, or straight from the solve
    always @(posedge clk) begin
        if (rst)
            m_axis_tvalid <= 1'b0;
        else if (output_free)
            m_axis_tvalid <= (queue_count != 2'd0) | sol_valid;
    end

    // Reset tlast, a control output, so that it is never unknown
    always @(posedge clk) begin
        if (rst)
            m_axis_tlast <= 1'b0;
        else if (output_free) begin
            if (queue_count != 2'd0)
                m_axis_tlast <= queue_head[64];
            else if (sol_valid)
                m_axis_tlast <= record[64];
        end
    end

    always @(posedge clk) begin
        if (output_free) begin
            if (queue_count != 2'd0)
                m_axis_tdata <= queue_head[63:0];
            else if (sol_valid)
                m_axis_tdata <= record[63:0];
        end
    end

    // Return a credit for each record sent
    // The pulse comes one cycle after the handshake, which keeps the
    // m_axis_tready input off the sequencer's credit logic.
    always @(posedge clk) begin
        if (rst)
            rec_sent <= 1'b0;
        else
            rec_sent <= m_axis_tvalid & m_axis_tready;
    end

endmodule
