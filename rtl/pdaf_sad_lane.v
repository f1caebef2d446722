// SAD lane

module pdaf_sad_lane (
    input  wire        clk,
    input  wire        pair_valid,
    input  wire        sum_valid,
    input  wire        sum_first,
    input  wire [71:0] minuend,
    input  wire [71:0] subtrahend,
    output reg  [15:0] sum
);

    // Add the row magnitudes in pairs
    // A negative difference enters as its ones' complement, which is one
    // short of its magnitude. The lower row of a pair gets the one back as
    // the carry into the pair's adder, and the upper row's one is kept as a
    // separate bit for the next stage.
    wire [39:0] pair_sums;
    wire [3:0]  pair_carries;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            wire [9:0] diff_low = {1'b0, minuend[18*pair +: 9]} - {1'b0, subtrahend[18*pair +: 9]};
            wire [9:0] diff_high = {1'b0, minuend[18*pair+9 +: 9]} - {1'b0, subtrahend[18*pair+9 +: 9]};
            wire [8:0] ones_low = diff_low[8:0] ^ {9{diff_low[9]}};
            wire [8:0] ones_high = diff_high[8:0] ^ {9{diff_high[9]}};

            assign pair_sums[10*pair +: 10] = {1'b0, ones_low} + {1'b0, ones_high} + {9'd0, diff_low[9]};
            assign pair_carries[pair] = diff_high[9];
        end
    endgenerate

    reg [39:0] pairs;
    reg [3:0]  carries;

    always @(posedge clk) begin
        if (pair_valid) begin
            pairs <= pair_sums;
            carries <= pair_carries;
        end
    end

    // Start or extend the block sum
    wire [15:0] base = sum_first ? 16'd0 : sum;
    wire [15:0] pair_total = {6'd0, pairs[9:0]} + {6'd0, pairs[19:10]} + {6'd0, pairs[29:20]} + {6'd0, pairs[39:30]};
    wire [15:0] carry_total = {15'd0, carries[0]} + {15'd0, carries[1]} + {15'd0, carries[2]} + {15'd0, carries[3]};

    always @(posedge clk) begin
        if (sum_valid) begin
            sum <= base + pair_total + carry_total;
        end
    end

endmodule
