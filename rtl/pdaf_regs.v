// Register file

module pdaf_regs #(
    parameter H_RANGE = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        xreq,
    input  wire        xwrite,
    input  wire [7:0]  xaddr,
    input  wire [31:0] xwdata,
    output reg         xack,
    output reg  [31:0] xrdata,
    output reg         enable,
    output reg  [10:0] cfg_w,
    output reg  [11:0] cfg_h,
    output reg  [9:0]  cfg_x0,
    output reg  [11:0] cfg_y0,
    output reg  [5:0]  cfg_bx,
    output reg  [8:0]  cfg_by,
    output reg  [7:0]  cfg_k,
    output reg  [3:0]  cfg_p,
    output reg  [15:0] cfg_mu,
    input  wire        ev_short,
    input  wire        ev_long,
    input  wire        ev_early,
    input  wire        st_running,
    input  wire        st_busy
);

    localparam [7:0] ADDR_CTRL   = 8'h00;
    localparam [7:0] ADDR_STATUS = 8'h01;
    localparam [7:0] ADDR_FRAME  = 8'h02;
    localparam [7:0] ADDR_ORIGIN = 8'h03;
    localparam [7:0] ADDR_BLOCKS = 8'h04;
    localparam [7:0] ADDR_EDGE   = 8'h05;
    localparam [7:0] ADDR_MU     = 8'h06;
    localparam [7:0] ADDR_ID     = 8'h07;

    localparam [23:0] BLOCK_ID = 24'h504441;
    localparam [7:0]  RANGE_ID = H_RANGE;
    localparam [11:0] RANGE_X  = H_RANGE;

    localparam [10:0] RESET_W  = 11'd1024;
    localparam [11:0] RESET_H  = 12'd16;
    localparam [9:0]  RESET_X0 = 10'd12;
    localparam [11:0] RESET_Y0 = 12'd4;
    localparam [5:0]  RESET_BX = 6'd1;
    localparam [8:0]  RESET_BY = 9'd1;
    localparam [7:0]  RESET_K  = 8'd16;
    localparam [3:0]  RESET_P  = 4'd2;
    localparam [15:0] RESET_MU = 16'd8;

    // Synchronize the request
    wire xreq_sync;

    pdaf_sync u_xreq_sync (
        .clk(clk),
        .d  (xreq),
        .q  (xreq_sync)
    );

    // Take each request once
    wire access;
    wire write_access;

    assign access = xreq_sync & ~xack;
    assign write_access = access & xwrite;

    always @(posedge clk) begin
        if (rst)
            xack <= 1'b0;
        else if (access)
            xack <= 1'b1;
        else if (~xreq_sync)
            xack <= 1'b0;
    end

    // Write the staged settings
    reg [10:0] staged_w;
    reg [11:0] staged_h;
    reg [9:0]  staged_x0;
    reg [11:0] staged_y0;
    reg [5:0]  staged_bx;
    reg [8:0]  staged_by;
    reg [7:0]  staged_k;
    reg [3:0]  staged_p;
    reg [15:0] staged_mu;

    always @(posedge clk) begin
        if (rst) begin
            staged_w <= RESET_W;
            staged_h <= RESET_H;
            staged_x0 <= RESET_X0;
            staged_y0 <= RESET_Y0;
            staged_bx <= RESET_BX;
            staged_by <= RESET_BY;
            staged_k <= RESET_K;
            staged_p <= RESET_P;
            staged_mu <= RESET_MU;
        end else if (write_access) begin
            case (xaddr)
                ADDR_FRAME: begin
                    staged_w <= xwdata[10:0];
                    staged_h <= xwdata[27:16];
                end
                ADDR_ORIGIN: begin
                    staged_x0 <= xwdata[9:0];
                    staged_y0 <= xwdata[27:16];
                end
                ADDR_BLOCKS: begin
                    staged_bx <= xwdata[5:0];
                    staged_by <= xwdata[24:16];
                end
                ADDR_EDGE: begin
                    staged_k <= xwdata[7:0];
                    staged_p <= xwdata[11:8];
                end
                ADDR_MU: begin
                    staged_mu <= xwdata[15:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Check the staged geometry
    // Register the result to keep the adders off the commit path. A commit
    // always comes at least one handshake after the last staged write, so
    // the one-cycle lag is never seen.
    wire [11:0] x_end;
    wire [12:0] y_end;
    wire        staged_legal;
    reg         staged_ok;

    assign x_end = {2'b00, staged_x0} + {2'b00, staged_bx, 4'b0000} + RANGE_X;
    assign y_end = {1'b0, staged_y0} + {1'b0, staged_by, 3'b000} + 13'd4;

    assign staged_legal = ({2'b00, staged_x0} >= RANGE_X) &
                          (staged_x0[1:0] == 2'b00) &
                          (x_end <= {1'b0, staged_w}) &
                          (staged_w <= 11'd1024) &
                          (staged_y0 >= 12'd4) &
                          (y_end <= {1'b0, staged_h}) &
                          (staged_bx != 6'd0) &
                          (staged_by != 9'd0);

    always @(posedge clk) begin
        staged_ok <= staged_legal;
    end

    // Apply CTRL writes
    wire ctrl_write;
    wire commit;
    wire refused;

    assign ctrl_write = write_access & (xaddr == ADDR_CTRL);
    assign commit = ctrl_write & xwdata[1] & staged_ok;
    assign refused = ctrl_write & xwdata[1] & ~staged_ok;

    always @(posedge clk) begin
        if (rst)
            enable <= 1'b0;
        else if (ctrl_write)
            enable <= xwdata[0] & ~refused;
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_w <= RESET_W;
            cfg_h <= RESET_H;
            cfg_x0 <= RESET_X0;
            cfg_y0 <= RESET_Y0;
            cfg_bx <= RESET_BX;
            cfg_by <= RESET_BY;
            cfg_k <= RESET_K;
            cfg_p <= RESET_P;
            cfg_mu <= RESET_MU;
        end else if (commit) begin
            cfg_w <= staged_w;
            cfg_h <= staged_h;
            cfg_x0 <= staged_x0;
            cfg_y0 <= staged_y0;
            cfg_bx <= staged_bx;
            cfg_by <= staged_by;
            cfg_k <= staged_k;
            cfg_p <= staged_p;
            cfg_mu <= staged_mu;
        end
    end

    // Collect sticky status
    // An event in the cycle of a clearing write sets the bit again.
    reg  [3:0] status;
    wire [3:0] status_event;
    wire [3:0] status_clear;

    assign status_event = {ev_early, ev_long, ev_short, refused};
    assign status_clear = (write_access & (xaddr == ADDR_STATUS)) ? xwdata[3:0] : 4'b0000;

    always @(posedge clk) begin
        if (rst)
            status <= 4'b0000;
        else
            status <= (status & ~status_clear) | status_event;
    end

    // Return read data
    reg [31:0] read_value;

    always @(*) begin
        case (xaddr)
            ADDR_CTRL:   read_value = {31'd0, enable};
            ADDR_STATUS: read_value = {22'd0, st_busy, st_running, 4'd0, status};
            ADDR_FRAME:  read_value = {4'd0, staged_h, 5'd0, staged_w};
            ADDR_ORIGIN: read_value = {4'd0, staged_y0, 6'd0, staged_x0};
            ADDR_BLOCKS: read_value = {7'd0, staged_by, 10'd0, staged_bx};
            ADDR_EDGE:   read_value = {20'd0, staged_p, staged_k};
            ADDR_MU:     read_value = {16'd0, staged_mu};
            ADDR_ID:     read_value = {BLOCK_ID, RANGE_ID};
            default:     read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (access)
            xrdata <= read_value;
    end

endmodule
