// Block sequencer

module pdaf_seq #(
    parameter H_RANGE = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,
    input  wire        fd_valid,
    input  wire [4:0]  fd_base,
    input  wire [9:0]  fd_x0,
    input  wire [5:0]  fd_bx,
    input  wire [8:0]  fd_by,
    input  wire [7:0]  fd_k,
    input  wire [3:0]  fd_p,
    input  wire [15:0] fd_mu,
    input  wire [12:0] fd_rows_done,
    input  wire [12:0] fd_rows_claimed,
    input  wire        fd_closed,
    output reg         fd_pop,
    input  wire [19:0] slot_short,
    output reg         rel_valid,
    output wire [4:0]  rel_count,
    output reg         rd_valid,
    output reg  [7:0]  rd_addr,
    output reg  [19:0] rd_mask,
    output reg  [1:0]  col_lane,
    output reg  [2:0]  rot_sel,
    output wire        col_valid,
    output wire        col_acc,
    output wire        blk_first,
    output wire        blk_last,
    output reg         meta_void,
    output reg         meta_last,
    output reg         meta_invalid,
    output reg  [5:0]  meta_bx,
    output reg  [8:0]  meta_by,
    output reg  [7:0]  meta_k,
    output reg  [3:0]  meta_p,
    output reg  [15:0] meta_mu,
    input  wire        rec_sent,
    output wire        st_busy
);

    // One flop per state keeps the decode off the column path
    localparam IDLE    = 0;
    localparam START   = 1;
    localparam GAP     = 2;
    localparam BURST   = 3;
    localparam RELEASE = 4;
    localparam VOID    = 5;

    // Wait after a block's last column before a burst may begin, so that
    // the burst's own last column lands 64 cycles after it
    localparam [6:0] BLOCK_WAIT   = 7'd48;
    localparam [6:0] FIRST_WAIT   = 7'd48 - 2 * H_RANGE;
    localparam [4:0] FILL_COLUMNS = 2 * H_RANGE;
    localparam [9:0] LEFT_EDGE    = H_RANGE;

    reg [5:0]   state;
    reg [1:0]   credits;
    reg [6:0]   gap;
    reg [8:0]   row;
    reg [9:0]   need_groups;
    reg [9:0]   need_next;
    reg         row_ready;
    reg         row_dead;
    reg         row_last;
    reg         row_invalid;
    reg         cut;
    reg [9:0]   col;
    reg         first_col;
    reg [4:0]   fill_left;
    reg         acc;
    reg [3:0]   pos;
    reg [5:0]   blk;
    reg         last_block;
    reg [19:0]  flag_line;
    reg [2:0]   release_quads;
    reg [19:0]  row_mask;

    wire [2:0]  claimed_quads;
    wire [2:0]  cut_quads;
    wire [2:0]  rot_next;
    wire        next_row;
    wire        row_start;
    wire        at_first;
    wire        at_last;
    wire        block_done;
    wire        burst_go;
    wire        void_go;

    // Block row j needs stored rows up to 8 j + 16, counted in groups of eight
    assign next_row = state[RELEASE] & ~cut & ~row_last;

    always @(*) begin
        if (state[IDLE]) begin
            need_next = 10'd2;
        end else if (next_row) begin
            need_next = need_groups + 10'd1;
        end else begin
            need_next = need_groups;
        end
    end

    // Compare against the need of the coming cycle, so that both flags are
    // registered and at most one cycle late
    always @(posedge clk) begin
        need_groups <= need_next;
        row_ready <= fd_rows_done >= {need_next, 3'b000};
        row_dead <= fd_closed & (fd_rows_done < {need_next, 3'b000});
    end

    assign row_start = state[START] & row_ready;

    // Release the claimed rows, rounded up to 4, that no block row took
    assign claimed_quads = fd_rows_claimed[4:2] + {2'b00, |fd_rows_claimed[1:0]};
    assign cut_quads = claimed_quads - {row[1:0], 1'b0};

    // Slots of the block row
    always @(*) begin
        case (rot_sel)
            3'd0:    row_mask = 20'h0ffff;
            3'd1:    row_mask = 20'hffff0;
            3'd2:    row_mask = 20'hfff0f;
            3'd3:    row_mask = 20'hff0ff;
            default: row_mask = 20'hf0fff;
        endcase
    end

    assign rot_next = (rot_sel >= 3'd3) ? rot_sel - 3'd3 : rot_sel + 3'd2;

    // Releases come in whole groups of four slots
    assign rel_count = {release_quads, 2'b00};

    // Column position
    assign at_first = acc & (pos == 4'd0);
    assign at_last = acc & (pos == 4'd15);
    assign block_done = state[BURST] & at_last;
    assign burst_go = state[GAP] & (credits != 2'd0) & (gap >= ((blk == 6'd0) ? FIRST_WAIT : BLOCK_WAIT));
    assign void_go = state[VOID] & (credits != 2'd0) & gap[6];

    // Control
    always @(posedge clk) begin
        if (rst) begin
            state <= 6'd1 << IDLE;
            fd_pop <= 1'b0;
            rel_valid <= 1'b0;
        end else begin
            fd_pop <= 1'b0;
            rel_valid <= 1'b0;
            case (1'b1)
                state[IDLE]: begin
                    if (fd_valid & ~fd_pop) begin
                        state <= 6'd1 << START;
                    end
                end
                state[START]: begin
                    if (row_ready) begin
                        state <= 6'd1 << GAP;
                    end else if (row_dead) begin
                        state <= 6'd1 << RELEASE;
                    end
                end
                state[GAP]: begin
                    if (burst_go) begin
                        state <= 6'd1 << BURST;
                    end
                end
                state[BURST]: begin
                    if (at_last) begin
                        state <= last_block ? (6'd1 << RELEASE) : (6'd1 << GAP);
                    end
                end
                state[RELEASE]: begin
                    rel_valid <= (release_quads != 3'd0);
                    if (cut & (row != 9'd0)) begin
                        state <= 6'd1 << VOID;
                    end else if (cut | row_last) begin
                        fd_pop <= 1'b1;
                        state <= 6'd1 << IDLE;
                    end else begin
                        state <= 6'd1 << START;
                    end
                end
                state[VOID]: begin
                    if (void_go) begin
                        fd_pop <= 1'b1;
                        state <= 6'd1 << IDLE;
                    end
                end
                default: begin
                    state <= 6'd1 << IDLE;
                end
            endcase
        end
    end

    // Block row setup and release count
    always @(posedge clk) begin
        if (state[IDLE]) begin
            row <= 9'd0;
            rot_sel <= fd_base[4:2];
        end

        if (row_start) begin
            rd_mask <= row_mask;
            row_invalid <= |(slot_short & row_mask);
            row_last <= (row == fd_by - 9'd1);
            cut <= 1'b0;
        end

        if (state[START] & row_dead) begin
            release_quads <= cut_quads;
            cut <= 1'b1;
        end

        if (block_done & last_block) begin
            release_quads <= row_last ? 3'd4 : 3'd2;
        end

        if (next_row) begin
            row <= row + 9'd1;
            rot_sel <= rot_next;
        end
    end

    // Column counters
    always @(posedge clk) begin
        if (row_start) begin
            col <= fd_x0 - LEFT_EDGE;
            first_col <= 1'b1;
            fill_left <= FILL_COLUMNS;
            acc <= 1'b0;
            pos <= 4'd0;
            blk <= 6'd0;
            last_block <= (fd_bx == 6'd1);
        end

        if (state[BURST]) begin
            col <= col + 10'd1;
            first_col <= 1'b0;
            if (acc) begin
                pos <= pos + 4'd1;
            end else begin
                fill_left <= fill_left - 5'd1;
                acc <= (fill_left == 5'd1);
            end
            if (at_last) begin
                blk <= blk + 6'd1;
                last_block <= ({1'b0, blk} + 7'd2 == {1'b0, fd_bx});
            end
        end
    end

    // Read request
    always @(posedge clk) begin
        if (rst) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= state[BURST] & (first_col | (col[1:0] == 2'd0));
        end
        rd_addr <= col[9:2];
        col_lane <= col[1:0];
    end

    // Delay the column flags to meet the lenses from the rotation register
    always @(posedge clk) begin
        if (rst) begin
            flag_line <= 20'd0;
        end else begin
            flag_line <= {flag_line[15:0], state[BURST], state[BURST] & acc, state[BURST] & at_first, block_done | void_go};
        end
    end

    assign col_valid = flag_line[19];
    assign col_acc = flag_line[18];
    assign blk_first = flag_line[17];
    assign blk_last = flag_line[16];

    // Load the metadata with the last column and hold it for the next 64
    // cycles, which covers the four cycles that blk_last takes to follow
    always @(posedge clk) begin
        if (block_done) begin
            meta_void <= 1'b0;
            meta_last <= row_last & last_block;
            meta_invalid <= row_invalid;
            meta_bx <= blk;
            meta_by <= row;
            meta_k <= fd_k;
            meta_p <= fd_p;
            meta_mu <= fd_mu;
        end else if (void_go) begin
            meta_void <= 1'b1;
            meta_last <= 1'b1;
            meta_invalid <= 1'b0;
            meta_bx <= 6'd0;
            meta_by <= 9'd0;
            meta_k <= 8'd0;
            meta_p <= 4'd0;
            meta_mu <= 16'd0;
        end
    end

    // Spacing between last columns
    always @(posedge clk) begin
        if (rst) begin
            gap <= 7'd64;
        end else if (block_done | void_go) begin
            gap <= 7'd1;
        end else if (~gap[6]) begin
            gap <= gap + 7'd1;
        end
    end

    // Record credits
    always @(posedge clk) begin
        if (rst) begin
            credits <= 2'd3;
        end else if ((burst_go | void_go) & ~rec_sent) begin
            credits <= credits - 2'd1;
        end else if (rec_sent & ~(burst_go | void_go)) begin
            credits <= credits + 2'd1;
        end
    end

    assign st_busy = ~state[IDLE] | (credits != 2'd3);

endmodule
