// Block solve

module pdaf_solve #(
    parameter H_RANGE = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        res_valid,
    input  wire [4:0]  res_hx_idx,
    input  wire [15:0] res_hx_m1,
    input  wire [15:0] res_hx_0,
    input  wire [15:0] res_hx_p1,
    input  wire [3:0]  res_vy_idx,
    input  wire [15:0] res_vy_m1,
    input  wire [15:0] res_vy_0,
    input  wire [15:0] res_vy_p1,
    input  wire [26:0] res_jxx,
    input  wire [27:0] res_jxy,
    input  wire [26:0] res_jyy,
    input  wire        res_void,
    input  wire        res_last,
    input  wire        res_invalid,
    input  wire [5:0]  res_bx,
    input  wire [8:0]  res_by,
    input  wire [7:0]  res_k,
    input  wire [3:0]  res_p,
    input  wire [15:0] res_mu,
    output reg         sol_valid,
    output reg  [15:0] sol_shift_x,
    output reg  [15:0] sol_shift_y,
    output reg  [9:0]  sol_conf,
    output reg  [6:0]  sol_flags,
    output reg  [5:0]  sol_bx,
    output reg  [8:0]  sol_by,
    output reg         sol_last
);

    // Schedule, by the step in which the work is done. Products are read
    // three steps after their operands are chosen.
    localparam [5:0] ISSUE_AC       = 6'd1;
    localparam [5:0] ISSUE_BB       = 6'd2;
    localparam [5:0] ISSUE_AMU_CMU  = 6'd3;
    localparam [5:0] ISSUE_BB_AGAIN = 6'd4;
    localparam [5:0] ISSUE_K_DET    = 6'd6;
    localparam [5:0] ISSUE_TR_TR    = 6'd7;
    localparam [5:0] ISSUE_A_DX     = 6'd18;
    localparam [5:0] ISSUE_B_DY     = 6'd19;
    localparam [5:0] ISSUE_B_DX     = 6'd20;
    localparam [5:0] ISSUE_C_DY     = 6'd21;
    localparam [5:0] ISSUE_CMU_R1   = 6'd23;
    localparam [5:0] ISSUE_B_R2     = 6'd25;
    localparam [5:0] ISSUE_AMU_R2   = 6'd26;
    localparam [5:0] ISSUE_B_R1     = 6'd27;

    localparam [5:0] HOLD_AC        = 6'd4;
    localparam [5:0] HOLD_AMU_CMU   = 6'd6;
    localparam [5:0] HOLD_K_DET     = 6'd9;
    localparam [5:0] HOLD_A_DX      = 6'd21;
    localparam [5:0] HOLD_B_DX      = 6'd23;
    localparam [5:0] HOLD_CMU_R1    = 6'd26;
    localparam [5:0] HOLD_AMU_R2    = 6'd29;

    localparam [5:0] TAKE_DET       = 6'd5;
    localparam [5:0] TAKE_DENOM     = 6'd7;
    localparam [5:0] TAKE_EDGE      = 6'd10;
    localparam [5:0] TAKE_R1        = 6'd22;
    localparam [5:0] TAKE_R2        = 6'd24;
    localparam [5:0] TAKE_NUM_X     = 6'd28;
    localparam [5:0] TAKE_NUM_Y     = 6'd30;

    localparam [5:0] LOAD_FY        = 6'd9;
    localparam [5:0] TAKE_DX        = 6'd9;
    localparam [5:0] TAKE_DY        = 6'd18;
    localparam [5:0] LOAD_UX        = 6'd29;
    localparam [5:0] LOAD_UY        = 6'd46;
    localparam [5:0] TAKE_UX        = 6'd46;
    localparam [5:0] TAKE_UY        = 6'd63;

    localparam [4:0] HX_END = H_RANGE[4:0];

    // Count the steps of a block, 1 to 63
    reg  [5:0] step;
    wire       busy;
    wire       gclk;

    assign busy = (step != 6'd0);

    pdaf_clkgate u_clkgate (
        .clk        (clk),
        .rst        (rst),
        .enable     (res_valid | busy),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    always @(posedge gclk) begin
        if (rst) begin
            step <= 6'd0;
        end else if (res_valid | busy) begin
            step <= step + 6'd1;
        end
    end

    // Raise sol_valid on the free clock so that the pulse ends while the gate is shut
    always @(posedge clk) begin
        if (rst) begin
            sol_valid <= 1'b0;
        end else begin
            sol_valid <= (step == TAKE_UY);
        end
    end

    // Read the correlator's result in place. It is held until the next res_valid,
    // at least 64 cycles later, so nothing is copied.
    wire [15:0] a;
    wire [15:0] c;
    wire [16:0] bxy;
    wire [16:0] trace;
    wire [16:0] a_mu;
    wire [16:0] c_mu;

    assign a = res_jxx[26:11];
    assign c = res_jyy[26:11];
    assign bxy = res_jxy[27:11] + {16'd0, res_jxy[27] & (res_jxy[10:0] != 11'd0)};
    assign trace = {1'b0, a} + {1'b0, c};
    assign a_mu = {1'b0, a} + {1'b0, res_mu};
    assign c_mu = {1'b0, c} + {1'b0, res_mu};

    // Find the range ends
    wire end_x;
    wire end_y;

    assign end_x = (res_hx_idx == HX_END) | (res_hx_idx == (5'd0 - HX_END));
    assign end_y = (res_vy_idx == 4'd4) | (res_vy_idx == 4'd12);

    // Multiplier operands
    reg         issue;
    reg  [17:0] next_a;
    reg  [33:0] next_b;
    reg  [17:0] operand_a;
    reg  [33:0] operand_b;
    wire [47:0] product;

    reg  [34:0] denominator;
    reg  [12:0] dx;
    reg  [12:0] dy;
    reg  [29:0] r1;
    reg  [29:0] r2;
    reg         reject_x;
    reg         reject_y;

    wire [17:0] a_op;
    wire [17:0] c_op;
    wire [17:0] bxy_op;
    wire [33:0] c_wide;
    wire [33:0] bxy_wide;
    wire [33:0] dx_wide;
    wire [33:0] dy_wide;
    wire [33:0] r1_wide;
    wire [33:0] r2_wide;

    assign a_op = {2'b00, a};
    assign c_op = {2'b00, c};
    assign bxy_op = {bxy[16], bxy};
    assign c_wide = {18'd0, c};
    assign bxy_wide = {{17{bxy[16]}}, bxy};
    assign dx_wide = {{21{dx[12]}}, dx};
    assign dy_wide = {{21{dy[12]}}, dy};
    assign r1_wide = {{4{r1[29]}}, r1};
    assign r2_wide = {{4{r2[29]}}, r2};

    // Choose the operands. When an axis is removed, the remaining axis takes its
    // numerator (a dx or c dy) and a zero in place of its pair of products.
    always @(*) begin
        issue = 1'b1;
        next_a = 18'd0;
        next_b = 34'd0;
        case (step)
            ISSUE_AC: begin
                next_a = a_op;
                next_b = c_wide;
            end
            ISSUE_BB, ISSUE_BB_AGAIN: begin
                next_a = bxy_op;
                next_b = bxy_wide;
            end
            ISSUE_AMU_CMU: begin
                next_a = {1'b0, a_mu};
                next_b = {17'd0, c_mu};
            end
            ISSUE_K_DET: begin
                next_a = {10'd0, res_k};
                next_b = {2'b00, denominator[31:0]};
            end
            ISSUE_TR_TR: begin
                next_a = {1'b0, trace};
                next_b = {17'd0, trace};
            end
            ISSUE_A_DX: begin
                next_a = a_op;
                next_b = dx_wide;
            end
            ISSUE_B_DY: begin
                next_a = bxy_op;
                next_b = dy_wide;
            end
            ISSUE_B_DX: begin
                next_a = bxy_op;
                next_b = dx_wide;
            end
            ISSUE_C_DY: begin
                next_a = c_op;
                next_b = dy_wide;
            end
            ISSUE_CMU_R1: begin
                if (reject_y) begin
                    next_a = a_op;
                    next_b = dx_wide;
                end else begin
                    next_a = {1'b0, c_mu};
                    next_b = r1_wide;
                end
            end
            ISSUE_B_R2: begin
                if (!reject_y) begin
                    next_a = bxy_op;
                    next_b = r2_wide;
                end
            end
            ISSUE_AMU_R2: begin
                if (reject_x) begin
                    next_a = c_op;
                    next_b = dy_wide;
                end else begin
                    next_a = {1'b0, a_mu};
                    next_b = r2_wide;
                end
            end
            ISSUE_B_R1: begin
                if (!reject_x) begin
                    next_a = bxy_op;
                    next_b = r1_wide;
                end
            end
            default: begin
                issue = 1'b0;
            end
        endcase
    end

    always @(posedge gclk) begin
        if (issue) begin
            operand_a <= next_a;
            operand_b <= next_b;
        end
    end

    pdaf_mul u_mul (
        .clk    (gclk),
        .a      (operand_a),
        .b      (operand_b),
        .product(product)
    );

    // Combine each product with the one held before it
    reg  [47:0] held;
    reg  [47:0] numerator;
    wire        take_held;
    wire        add_mode;
    wire [47:0] combined;
    wire        edge_found;

    assign take_held = (step == HOLD_AC) | (step == HOLD_AMU_CMU) | (step == HOLD_K_DET) |
                       (step == HOLD_A_DX) | (step == HOLD_B_DX) | (step == HOLD_CMU_R1) |
                       (step == HOLD_AMU_R2);
    assign add_mode = (step == TAKE_R1) | (step == TAKE_R2);
    assign combined = add_mode ? (held + product) : (held - product);
    assign edge_found = combined[47];

    always @(posedge gclk) begin
        if (take_held) begin
            held <= product;
        end
    end

    // Hold det until the K det product is issued, then D
    always @(posedge gclk) begin
        if (step == TAKE_DET) begin
            denominator <= combined[47] ? 35'd0 : {3'b000, combined[31:0]};
        end else if (step == TAKE_DENOM) begin
            denominator <= combined[34:0];
        end
    end

    // Apply the edge test
    always @(posedge gclk) begin
        if (step == TAKE_EDGE) begin
            reject_x <= edge_found & (({15'd0, a} << res_p) < {15'd0, c});
            reject_y <= edge_found & (({15'd0, c} << res_p) < {15'd0, a});
        end
    end

    always @(posedge gclk) begin
        if (step == TAKE_R1) begin
            r1 <= combined[29:0];
        end
        if (step == TAKE_R2) begin
            r2 <= combined[29:0];
        end
    end

    always @(posedge gclk) begin
        if ((step == TAKE_NUM_X) | (step == TAKE_NUM_Y)) begin
            numerator <= combined;
        end
    end

    // Form a - b and a + b of the sub-lens fit
    wire        fit_on_y;
    wire [15:0] fit_m1;
    wire [15:0] fit_0;
    wire [15:0] fit_p1;
    wire [16:0] fit_diff;
    wire [15:0] fit_size;
    wire [16:0] fit_sum;

    assign fit_on_y = (step == LOAD_FY);
    assign fit_m1 = fit_on_y ? res_vy_m1 : res_hx_m1;
    assign fit_0 = fit_on_y ? res_vy_0 : res_hx_0;
    assign fit_p1 = fit_on_y ? res_vy_p1 : res_hx_p1;
    assign fit_diff = {1'b0, fit_m1} - {1'b0, fit_p1};
    assign fit_size = fit_diff[16] ? (fit_p1 - fit_m1) : fit_diff[15:0];
    assign fit_sum = {1'b0, fit_m1} + {1'b0, fit_p1} - {fit_0, 1'b0};

    // Divide by D, or by a + MU or c + MU when the other axis is removed
    wire        solve_load;
    wire [47:0] numerator_negated;
    wire [46:0] numerator_size;
    wire [34:0] solve_divisor;
    wire        solve_divisor_bad;

    assign solve_load = (step == LOAD_UX) | (step == LOAD_UY);
    assign numerator_negated = 48'd0 - numerator;
    assign numerator_size = numerator[47] ? numerator_negated[46:0] : numerator[46:0];
    assign solve_divisor = ((step == LOAD_UX) & reject_y) ? {18'd0, a_mu} :
                           ((step == LOAD_UY) & reject_x) ? {18'd0, c_mu} : denominator;
    assign solve_divisor_bad = solve_divisor[34] | (solve_divisor == 35'd0);

    // Share the divider. A fit reads 8 quotient bits and a solve reads 16, of which
    // bit 15 flags an overflow.
    wire        div_load;
    wire [46:0] div_dividend;
    wire [33:0] div_divisor;
    wire [15:0] quotient;
    reg         quotient_negative;
    reg         divisor_bad;

    assign div_load = res_valid | fit_on_y | solve_load;
    assign div_dividend = solve_load ? numerator_size : {16'd0, fit_size, 15'd0};
    assign div_divisor = solve_load ? solve_divisor[33:0] : {17'd0, fit_sum};

    pdaf_div u_div (
        .clk     (gclk),
        .load    (div_load),
        .run     (busy),
        .dividend(div_dividend),
        .divisor (div_divisor),
        .quotient(quotient)
    );

    always @(posedge gclk) begin
        if (div_load) begin
            quotient_negative <= solve_load ? numerator[47] : fit_diff[16];
            divisor_bad <= solve_load & solve_divisor_bad;
        end
    end

    // Form dx and dy, with no fraction at a range end
    wire        take_dy;
    wire [4:0]  fit_index;
    wire        fit_end;
    wire [8:0]  fraction_size;
    wire [8:0]  fraction;
    wire [12:0] measured;

    assign take_dy = (step == TAKE_DY);
    assign fit_index = take_dy ? {res_vy_idx[3], res_vy_idx} : res_hx_idx;
    assign fit_end = take_dy ? end_y : end_x;
    assign fraction_size = fit_end ? 9'd0 : {1'b0, quotient[7:0]};
    assign fraction = quotient_negative ? (9'd0 - fraction_size) : fraction_size;
    assign measured = {fit_index, 8'd0} + {{4{fraction[8]}}, fraction};

    always @(posedge gclk) begin
        if (step == TAKE_DX) begin
            dx <= measured;
        end
        if (take_dy) begin
            dy <= measured;
        end
    end

    // Apply the sign, zero a removed axis and saturate
    wire        axis_removed;
    wire        overflow;
    wire [15:0] shift_size;
    wire [15:0] shift;
    wire        shift_saturated;
    reg  [15:0] shift_x;
    reg         saturated_x;

    assign axis_removed = (step == TAKE_UX) ? reject_x : reject_y;
    assign overflow = quotient[15];
    assign shift_size = (axis_removed | divisor_bad) ? 16'd0 :
                        overflow ? 16'd32767 : {1'b0, quotient[14:0]};
    assign shift = quotient_negative ? (16'd0 - shift_size) : shift_size;
    assign shift_saturated = ~axis_removed & (divisor_bad | overflow);

    always @(posedge gclk) begin
        if (step == TAKE_UX) begin
            shift_x <= shift;
            saturated_x <= shift_saturated;
        end
    end

    // Register the result. A void token clears every field except VOID and sol_last.
    always @(posedge gclk) begin
        if (step == TAKE_UY) begin
            if (res_void) begin
                sol_shift_x <= 16'd0;
                sol_shift_y <= 16'd0;
                sol_conf <= 10'd0;
                sol_flags <= 7'b1000000;
                sol_bx <= 6'd0;
                sol_by <= 9'd0;
                sol_last <= 1'b1;
            end else begin
                sol_shift_x <= shift_x;
                sol_shift_y <= shift;
                sol_conf <= (trace[16:10] != 7'd0) ? 10'd1023 : trace[9:0];
                sol_flags <= {1'b0, res_invalid, saturated_x | shift_saturated, end_y, end_x, reject_y, reject_x};
                sol_bx <= res_bx;
                sol_by <= res_by;
                sol_last <= res_last;
            end
        end
    end

endmodule
