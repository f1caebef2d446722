// Gradient tensor

module pdaf_tensor (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        col_valid,
    input  wire        col_acc,
    input  wire        blk_first,
    input  wire        blk_last,
    input  wire [79:0] inten_next,
    input  wire [99:0] inten_centre,
    input  wire [79:0] inten_prev,
    output reg  [26:0] jxx,
    output reg  [27:0] jxy,
    output reg  [26:0] jyy
);

    // Stage flags
    reg grad_valid;
    reg grad_acc;
    reg grad_first;
    reg grad_last;
    reg product_valid;
    reg product_acc;
    reg product_first;
    reg product_last;
    reg half_valid;
    reg half_acc;
    reg half_first;
    reg half_last;
    reg column_acc;
    reg column_first;
    reg column_last;
    reg sum_last;

    always @(posedge clk) begin
        if (rst) begin
            grad_valid <= 1'b0;
            grad_acc <= 1'b0;
            grad_first <= 1'b0;
            grad_last <= 1'b0;
            product_valid <= 1'b0;
            product_acc <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            half_valid <= 1'b0;
            half_acc <= 1'b0;
            half_first <= 1'b0;
            half_last <= 1'b0;
            column_acc <= 1'b0;
            column_first <= 1'b0;
            column_last <= 1'b0;
            sum_last <= 1'b0;
        end else begin
            grad_valid <= col_valid;
            grad_acc <= col_valid & col_acc;
            grad_first <= blk_first;
            grad_last <= blk_last;
            product_valid <= grad_valid;
            product_acc <= grad_acc;
            product_first <= grad_first;
            product_last <= grad_last;
            half_valid <= product_valid;
            half_acc <= product_acc;
            half_first <= product_first;
            half_last <= product_last;
            column_acc <= half_acc;
            column_first <= half_first;
            column_last <= half_last;
            sum_last <= column_last;
        end
    end

    // Gate the datapath between bursts
    wire busy;
    wire gclk;

    assign busy = col_valid | grad_valid | product_valid | half_valid | column_acc | sum_last;

    pdaf_clkgate u_clkgate (
        .clk        (clk),
        .rst        (rst),
        .enable     (busy),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // Gradients and products per row
    wire [159:0] squares_x;
    wire [167:0] products_xy;
    wire [159:0] squares_y;

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row
            reg signed  [10:0] grad_x;
            reg signed  [10:0] grad_y;
            wire signed [21:0] full_xx;
            wire signed [21:0] full_xy;
            wire signed [21:0] full_yy;
            reg         [19:0] square_x;
            reg         [20:0] product_xy;
            reg         [19:0] square_y;

            // Take the central differences
            always @(posedge gclk) begin
                if (col_valid) begin
                    grad_x <= {1'b0, inten_next[10*row +: 10]} - {1'b0, inten_prev[10*row +: 10]};
                    grad_y <= {1'b0, inten_centre[10*(row+2) +: 10]} - {1'b0, inten_centre[10*row +: 10]};
                end
            end

            // Multiply
            assign full_xx = grad_x * grad_x;
            assign full_xy = grad_x * grad_y;
            assign full_yy = grad_y * grad_y;

            always @(posedge gclk) begin
                if (grad_valid) begin
                    square_x <= full_xx[19:0];
                    product_xy <= full_xy[20:0];
                    square_y <= full_yy[19:0];
                end
            end

            assign squares_x[20*row +: 20] = square_x;
            assign products_xy[21*row +: 21] = product_xy;
            assign squares_y[20*row +: 20] = square_y;
        end
    endgenerate

    // Add logical rows 4 to 7 and 8 to 11
    wire [43:0] halves_xx;
    wire [45:0] halves_xy;
    wire [43:0] halves_yy;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            wire [20:0] product0 = products_xy[21*(4*half) +: 21];
            wire [20:0] product1 = products_xy[21*(4*half+1) +: 21];
            wire [20:0] product2 = products_xy[21*(4*half+2) +: 21];
            wire [20:0] product3 = products_xy[21*(4*half+3) +: 21];
            reg  [21:0] half_xx;
            reg  [22:0] half_xy;
            reg  [21:0] half_yy;

            always @(posedge gclk) begin
                if (product_valid) begin
                    half_xx <= {2'd0, squares_x[20*(4*half) +: 20]} + {2'd0, squares_x[20*(4*half+1) +: 20]} + {2'd0, squares_x[20*(4*half+2) +: 20]} + {2'd0, squares_x[20*(4*half+3) +: 20]};
                    half_xy <= {{2{product0[20]}}, product0} + {{2{product1[20]}}, product1} + {{2{product2[20]}}, product2} + {{2{product3[20]}}, product3};
                    half_yy <= {2'd0, squares_y[20*(4*half) +: 20]} + {2'd0, squares_y[20*(4*half+1) +: 20]} + {2'd0, squares_y[20*(4*half+2) +: 20]} + {2'd0, squares_y[20*(4*half+3) +: 20]};
                end
            end

            assign halves_xx[22*half +: 22] = half_xx;
            assign halves_xy[23*half +: 23] = half_xy;
            assign halves_yy[22*half +: 22] = half_yy;
        end
    endgenerate

    // Add the halves
    reg [22:0] column_xx;
    reg [23:0] column_xy;
    reg [22:0] column_yy;

    always @(posedge gclk) begin
        if (half_valid) begin
            column_xx <= {1'b0, halves_xx[21:0]} + {1'b0, halves_xx[43:22]};
            column_xy <= {halves_xy[22], halves_xy[22:0]} + {halves_xy[45], halves_xy[45:23]};
            column_yy <= {1'b0, halves_yy[21:0]} + {1'b0, halves_yy[43:22]};
        end
    end

    // Start or extend the block sums
    reg [26:0] sum_xx;
    reg [27:0] sum_xy;
    reg [26:0] sum_yy;

    always @(posedge gclk) begin
        if (column_acc) begin
            if (column_first) begin
                sum_xx <= {4'd0, column_xx};
                sum_xy <= {{4{column_xy[23]}}, column_xy};
                sum_yy <= {4'd0, column_yy};
            end else begin
                sum_xx <= sum_xx + {4'd0, column_xx};
                sum_xy <= sum_xy + {{4{column_xy[23]}}, column_xy};
                sum_yy <= sum_yy + {4'd0, column_yy};
            end
        end
    end

    // Hold the result for the solve
    always @(posedge gclk) begin
        if (sum_last) begin
            jxx <= sum_xx;
            jxy <= sum_xy;
            jyy <= sum_yy;
        end
    end

endmodule
