// Correlator

module pdaf_corr #(
    parameter H_RANGE = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         col_valid,
    input  wire         col_acc,
    input  wire         blk_first,
    input  wire         blk_last,
    input  wire [511:0] col_lens,
    input  wire         meta_void,
    input  wire         meta_last,
    input  wire         meta_invalid,
    input  wire [5:0]   meta_bx,
    input  wire [8:0]   meta_by,
    input  wire [7:0]   meta_k,
    input  wire [3:0]   meta_p,
    input  wire [15:0]  meta_mu,
    output reg          res_valid,
    output wire [4:0]   res_hx_idx,
    output wire [15:0]  res_hx_m1,
    output wire [15:0]  res_hx_0,
    output wire [15:0]  res_hx_p1,
    output wire [3:0]   res_vy_idx,
    output wire [15:0]  res_vy_m1,
    output wire [15:0]  res_vy_0,
    output wire [15:0]  res_vy_p1,
    output wire [26:0]  res_jxx,
    output wire [27:0]  res_jxy,
    output wire [26:0]  res_jyy,
    output reg          res_void,
    output reg          res_last,
    output reg          res_invalid,
    output reg  [5:0]   res_bx,
    output reg  [8:0]   res_by,
    output reg  [7:0]   res_k,
    output reg  [3:0]   res_p,
    output reg  [15:0]  res_mu
);

    localparam SPAN = 2 * H_RANGE;
    localparam H_LANES = 2 * H_RANGE + 1;

    // Stage flags
    reg diff_valid;
    reg diff_acc;
    reg diff_first;
    reg diff_last;
    reg pair_acc;
    reg pair_first;
    reg pair_last;
    reg sum_last;
    reg level1_last;
    reg level2_last;

    always @(posedge clk) begin
        if (rst) begin
            diff_valid <= 1'b0;
            diff_acc <= 1'b0;
            diff_first <= 1'b0;
            diff_last <= 1'b0;
            pair_acc <= 1'b0;
            pair_first <= 1'b0;
            pair_last <= 1'b0;
            sum_last <= 1'b0;
            level1_last <= 1'b0;
            level2_last <= 1'b0;
            res_valid <= 1'b0;
        end else begin
            diff_valid <= col_valid;
            diff_acc <= col_valid & col_acc;
            diff_first <= blk_first;
            diff_last <= blk_last;
            pair_acc <= diff_acc;
            pair_first <= diff_first;
            pair_last <= diff_last;
            sum_last <= pair_last;
            level1_last <= sum_last;
            level2_last <= level1_last;
            res_valid <= level2_last;
        end
    end

    // Gate the window, lanes and search between bursts
    wire busy;
    wire gclk;

    assign busy = col_valid | blk_last | diff_valid | pair_acc | sum_last | level1_last | level2_last;

    pdaf_clkgate u_clkgate (
        .clk        (clk),
        .rst        (rst),
        .enable     (busy),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // Row sums of the arriving column
    wire [71:0]  right_input;
    wire [89:0]  top_input;
    wire [143:0] bottom_input;

    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : g_input
            wire [31:0] lens = col_lens[32*row +: 32];

            assign bottom_input[9*row +: 9] = {1'b0, lens[23:16]} + {1'b0, lens[31:24]};

            if (row >= 3 && row <= 12) begin : g_top
                assign top_input[9*(row-3) +: 9] = {1'b0, lens[7:0]} + {1'b0, lens[15:8]};
            end

            if (row >= 4 && row <= 11) begin : g_right
                assign right_input[9*(row-4) +: 9] = {1'b0, lens[15:8]} + {1'b0, lens[31:24]};
            end
        end
    endgenerate

    // Column window
    // Place q holds the column that arrived q + 1 columns before the input
    // column. The vertical lanes and the tensor take the centre column x at
    // place H_RANGE - 1 while x + H_RANGE is at the input. The horizontal
    // lanes take x a cycle later at place H_RANGE, once R(x + H_RANGE) is
    // registered. Only R, T and B are carried up to x, and the place beyond
    // holds just L = I - R and I(x - 1).
    reg [72*(SPAN+1)-1:0] right_window;
    reg [90*H_RANGE-1:0]  top_window;
    reg [144*H_RANGE-1:0] bottom_window;
    reg [79:0]            inten_prev;
    reg [71:0]            left_centre;

    wire [89:0]  top_next = top_window[90*(H_RANGE-2) +: 90];
    wire [143:0] bottom_next = bottom_window[144*(H_RANGE-2) +: 144];
    wire [89:0]  top_centre = top_window[90*(H_RANGE-1) +: 90];
    wire [143:0] bottom_centre = bottom_window[144*(H_RANGE-1) +: 144];
    wire [71:0]  right_centre = right_window[72*(H_RANGE-1) +: 72];

    // Form I and L around the centre
    wire [79:0] inten_next;
    wire [99:0] inten_centre;
    wire [71:0] left_entering;

    generate
        for (row = 3; row <= 12; row = row + 1) begin : g_centre
            assign inten_centre[10*(row-3) +: 10] = {1'b0, top_centre[9*(row-3) +: 9]} + {1'b0, bottom_centre[9*row +: 9]};

            if (row >= 4 && row <= 11) begin : g_inner
                wire [9:0] left_full = inten_centre[10*(row-3) +: 10] - {1'b0, right_centre[9*(row-4) +: 9]};

                assign inten_next[10*(row-4) +: 10] = {1'b0, top_next[9*(row-3) +: 9]} + {1'b0, bottom_next[9*row +: 9]};
                assign left_entering[9*(row-4) +: 9] = left_full[8:0];
            end
        end
    endgenerate

    // Shift the window by one column
    always @(posedge gclk) begin
        if (col_valid) begin
            right_window <= {right_window[72*SPAN-1:0], right_input};
            top_window <= {top_window[90*(H_RANGE-1)-1:0], top_input};
            bottom_window <= {bottom_window[144*(H_RANGE-1)-1:0], bottom_input};
            inten_prev <= inten_centre[10 +: 80];
            left_centre <= left_entering;
        end
    end

    // Horizontal lanes, d = -H_RANGE to H_RANGE, one cycle behind the input
    wire [16*H_LANES-1:0] h_sums;

    genvar lane;
    generate
        for (lane = 0; lane < H_LANES; lane = lane + 1) begin : g_hlane
            pdaf_sad_lane u_lane (
                .clk       (gclk),
                .pair_valid(diff_valid),
                .sum_valid (pair_acc),
                .sum_first (pair_first),
                .minuend   (left_centre),
                .subtrahend(right_window[72*(SPAN-lane) +: 72]),
                .sum       (h_sums[16*lane +: 16])
            );
        end
    endgenerate

    // Vertical lanes, d = -4 to 4, in step with the input
    wire [16*9-1:0] v_sums;

    generate
        for (lane = 0; lane < 9; lane = lane + 1) begin : g_vlane
            pdaf_sad_lane u_lane (
                .clk       (gclk),
                .pair_valid(col_valid),
                .sum_valid (diff_acc),
                .sum_first (diff_first),
                .minuend   (top_centre[9 +: 72]),
                .subtrahend(bottom_centre[9*lane +: 72]),
                .sum       (v_sums[16*lane +: 16])
            );
        end
    endgenerate

    // Minimum searches
    pdaf_minsearch #(
        .LANES      (H_LANES),
        .OFFSET     (H_RANGE),
        .INDEX_WIDTH(5)
    ) u_hx_search (
        .clk        (gclk),
        .load_level1(sum_last),
        .load_level2(level1_last),
        .load_result(level2_last),
        .sums       (h_sums),
        .index      (res_hx_idx),
        .sum_minus  (res_hx_m1),
        .sum_centre (res_hx_0),
        .sum_plus   (res_hx_p1)
    );

    pdaf_minsearch #(
        .LANES      (9),
        .OFFSET     (4),
        .INDEX_WIDTH(4)
    ) u_vy_search (
        .clk        (gclk),
        .load_level1(sum_last),
        .load_level2(level1_last),
        .load_result(level2_last),
        .sums       (v_sums),
        .index      (res_vy_idx),
        .sum_minus  (res_vy_m1),
        .sum_centre (res_vy_0),
        .sum_plus   (res_vy_p1)
    );

    // Tensor on the centre column and its neighbours
    pdaf_tensor u_tensor (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .col_valid   (col_valid),
        .col_acc     (col_acc),
        .blk_first   (blk_first),
        .blk_last    (blk_last),
        .inten_next  (inten_next),
        .inten_centre(inten_centre),
        .inten_prev  (inten_prev),
        .jxx         (res_jxx),
        .jxy         (res_jxy),
        .jyy         (res_jyy)
    );

    // Carry the block's metadata to the result
    reg [45:0] meta_hold;

    always @(posedge gclk) begin
        if (blk_last) begin
            meta_hold <= {meta_void, meta_last, meta_invalid, meta_bx, meta_by, meta_k, meta_p, meta_mu};
        end
    end

    always @(posedge gclk) begin
        if (level2_last) begin
            {res_void, res_last, res_invalid, res_bx, res_by, res_k, res_p, res_mu} <= meta_hold;
        end
    end

endmodule
