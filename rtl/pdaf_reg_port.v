// Register port

module pdaf_reg_port (
    input  wire        ctl_clk,
    input  wire        ctl_rst,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_ack,
    output reg         xreq,
    output reg         xwrite,
    output reg  [7:0]  xaddr,
    output reg  [31:0] xwdata,
    input  wire        xack,
    input  wire [31:0] xrdata
);

    // Register the port
    reg        req_in;
    reg        write_in;
    reg [7:0]  addr_in;
    reg [31:0] wdata_in;

    always @(posedge ctl_clk) begin
        req_in <= reg_req;
        write_in <= reg_write;
        addr_in <= reg_addr;
        wdata_in <= reg_wdata;
    end

    // Synchronize the core acknowledge
    wire xack_sync;

    pdaf_sync u_xack_sync (
        .clk(ctl_clk),
        .d  (xack),
        .q  (xack_sync)
    );

    // Run the four-phase handshake
    // xreq falls as reg_ack rises, not when reg_req falls. A core reset
    // clears xack, and a request still held after the acknowledge would then
    // be performed again.
    wire idle;
    wire start;
    wire done;

    assign idle = ~xreq & ~reg_ack;
    assign start = idle & req_in & ~xack_sync;
    assign done = xreq & xack_sync;

    always @(posedge ctl_clk) begin
        if (ctl_rst) begin
            xreq <= 1'b0;
            reg_ack <= 1'b0;
        end else if (start) begin
            xreq <= 1'b1;
        end else if (done) begin
            xreq <= 1'b0;
            reg_ack <= 1'b1;
        end else if (reg_ack & ~req_in) begin
            reg_ack <= 1'b0;
        end
    end

    // Hold the request fields for the whole transfer
    always @(posedge ctl_clk) begin
        if (start) begin
            xwrite <= write_in;
            xaddr <= addr_in;
            xwdata <= wdata_in;
        end
    end

    // Capture read data with the acknowledge
    always @(posedge ctl_clk) begin
        if (done & ~xwrite)
            reg_rdata <= xrdata;
    end

endmodule
