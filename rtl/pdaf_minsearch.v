// Minimum search

module pdaf_minsearch #(
    parameter LANES = 17,
    parameter OFFSET = 8,
    parameter INDEX_WIDTH = 5
) (
    input  wire                   clk,
    input  wire                   load_level1,
    input  wire                   load_level2,
    input  wire                   load_result,
    input  wire [16*LANES-1:0]    sums,
    output reg  [INDEX_WIDTH-1:0] index,
    output reg  [15:0]            sum_minus,
    output reg  [15:0]            sum_centre,
    output reg  [15:0]            sum_plus
);

    // Groups of four per level, at most 64 lanes
    localparam GROUPS1 = (LANES + 3) / 4;
    localparam GROUPS2 = (GROUPS1 + 3) / 4;
    localparam [5:0] OFFSET_CODE = OFFSET[5:0];

    // A lane sum is at most 128 x 510 = 65,280, so an empty place in a group
    // holds 16'hffff and never wins.
    localparam [15:0] EMPTY = 16'hffff;

    // Pick the smallest of four, the lower place on a tie
    function [17:0] best_of_four;
        input [63:0] values;
        reg        second_wins;
        reg        fourth_wins;
        reg        upper_wins;
        reg [15:0] lower_best;
        reg [15:0] upper_best;
        begin
            second_wins = values[31:16] < values[15:0];
            fourth_wins = values[63:48] < values[47:32];
            lower_best = second_wins ? values[31:16] : values[15:0];
            upper_best = fourth_wins ? values[63:48] : values[47:32];
            upper_wins = upper_best < lower_best;
            best_of_four = upper_wins ? {1'b1, fourth_wins, upper_best} : {1'b0, second_wins, lower_best};
        end
    endfunction

    genvar group;
    genvar member;

    // Level 1, lanes to groups of four
    wire [16*GROUPS1-1:0] level1_values;
    wire [2*GROUPS1-1:0]  level1_places;

    generate
        for (group = 0; group < GROUPS1; group = group + 1) begin : g_level1
            wire [63:0] candidates;
            reg  [17:0] best;

            for (member = 0; member < 4; member = member + 1) begin : g_member
                if (4 * group + member < LANES) begin : g_lane
                    assign candidates[16*member +: 16] = sums[16*(4*group+member) +: 16];
                end else begin : g_empty
                    assign candidates[16*member +: 16] = EMPTY;
                end
            end

            always @(posedge clk) begin
                if (load_level1) begin
                    best <= best_of_four(candidates);
                end
            end

            assign level1_values[16*group +: 16] = best[15:0];
            assign level1_places[2*group +: 2] = best[17:16];
        end
    endgenerate

    // Level 2, groups of sixteen lanes
    wire [16*GROUPS2-1:0] level2_values;
    wire [4*GROUPS2-1:0]  level2_places;

    generate
        for (group = 0; group < GROUPS2; group = group + 1) begin : g_level2
            wire [63:0] candidates;
            wire [7:0]  candidate_places;
            wire [17:0] choice;
            reg  [15:0] best_value;
            reg  [3:0]  best_place;

            for (member = 0; member < 4; member = member + 1) begin : g_member
                if (4 * group + member < GROUPS1) begin : g_group
                    assign candidates[16*member +: 16] = level1_values[16*(4*group+member) +: 16];
                    assign candidate_places[2*member +: 2] = level1_places[2*(4*group+member) +: 2];
                end else begin : g_empty
                    assign candidates[16*member +: 16] = EMPTY;
                    assign candidate_places[2*member +: 2] = 2'd0;
                end
            end

            assign choice = best_of_four(candidates);

            always @(posedge clk) begin
                if (load_level2) begin
                    best_value <= choice[15:0];
                    best_place <= {choice[17:16], candidate_places[2*choice[17:16] +: 2]};
                end
            end

            assign level2_values[16*group +: 16] = best_value;
            assign level2_places[4*group +: 4] = best_place;
        end
    endgenerate

    // Look up each level 2 winner's neighbours
    // The lookup runs from the held lane sums in parallel with the last
    // compare, so that only a 4-to-1 choice follows the compare.
    wire [63:0] finalists;
    wire [15:0] finalist_places;
    wire [63:0] finalist_minus;
    wire [63:0] finalist_plus;

    genvar entry;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_finalist
            if (group < GROUPS2) begin : g_group
                wire [16*18-1:0] neighbourhood;
                wire [3:0]       place;

                for (entry = 0; entry < 18; entry = entry + 1) begin : g_entry
                    if (16 * group + entry >= 1 && 16 * group + entry <= LANES) begin : g_lane
                        assign neighbourhood[16*entry +: 16] = sums[16*(16*group+entry-1) +: 16];
                    end else begin : g_outside
                        assign neighbourhood[16*entry +: 16] = 16'd0;
                    end
                end

                assign place = level2_places[4*group +: 4];
                assign finalists[16*group +: 16] = level2_values[16*group +: 16];
                assign finalist_places[4*group +: 4] = place;
                assign finalist_minus[16*group +: 16] = neighbourhood[16*place +: 16];
                assign finalist_plus[16*group +: 16] = neighbourhood[16*(place+2) +: 16];
            end else begin : g_empty
                assign finalists[16*group +: 16] = EMPTY;
                assign finalist_places[4*group +: 4] = 4'd0;
                assign finalist_minus[16*group +: 16] = 16'd0;
                assign finalist_plus[16*group +: 16] = 16'd0;
            end
        end
    endgenerate

    // Level 3, the result
    wire [17:0] winner;
    wire [1:0]  winner_group;
    wire [5:0]  position;
    wire [5:0]  shift;

    assign winner = best_of_four(finalists);
    assign winner_group = winner[17:16];
    assign position = {winner_group, finalist_places[4*winner_group +: 4]};
    assign shift = position - OFFSET_CODE;

    always @(posedge clk) begin
        if (load_result) begin
            index <= shift[INDEX_WIDTH-1:0];
            sum_minus <= finalist_minus[16*winner_group +: 16];
            sum_centre <= winner[15:0];
            sum_plus <= finalist_plus[16*winner_group +: 16];
        end
    end

endmodule
