// Two-stage Booth multiplier

module pdaf_mul (
    input  wire        clk,
    input  wire [17:0] a,
    input  wire [33:0] b,
    output reg  [47:0] product
);

    // The product is cut to 48 bits, because every product that the solve forms
    // is below 2^47 in size
    wire [18:0] a_pairs;
    wire [47:0] row [0:8];
    wire [8:0]  negative;

    assign a_pairs = {a, 1'b0};

    // Recode a into radix-4 digits and form one row per digit
    genvar i;
    generate
        for (i = 0; i < 9; i = i + 1) begin : g_row
            wire [2:0]  digit;
            wire        one;
            wire        two;
            wire [34:0] magnitude;
            wire [47:0] term;

            assign digit = a_pairs[2*i+2:2*i];
            assign one = digit[1] ^ digit[0];
            assign two = (digit == 3'b011) | (digit == 3'b100);
            assign magnitude = one ? {b[33], b} : (two ? {b, 1'b0} : 35'd0);
            assign term = {{13{magnitude[34]}}, magnitude} ^ {48{digit[2]}};
            assign negative[i] = digit[2];

            // Place the previous row's +1 in the two free bits below this row
            if (i == 0) begin : g_first
                assign row[i] = term;
            end else begin : g_next
                assign row[i] = (term << (2 * i)) | ({47'd0, negative[i-1]} << (2 * i - 2));
            end
        end
    endgenerate

    // Reduce nine rows to two with four levels of 3:2 compressors
    function [47:0] csa_sum;
        input [47:0] x;
        input [47:0] y;
        input [47:0] z;
        csa_sum = x ^ y ^ z;
    endfunction

    function [47:0] csa_carry;
        input [47:0] x;
        input [47:0] y;
        input [47:0] z;
        csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    wire [47:0] sum_1a = csa_sum(row[0], row[1], row[2]);
    wire [47:0] carry_1a = csa_carry(row[0], row[1], row[2]);
    wire [47:0] sum_1b = csa_sum(row[3], row[4], row[5]);
    wire [47:0] carry_1b = csa_carry(row[3], row[4], row[5]);
    wire [47:0] sum_1c = csa_sum(row[6], row[7], row[8]);
    wire [47:0] carry_1c = csa_carry(row[6], row[7], row[8]);

    wire [47:0] sum_2a = csa_sum(sum_1a, carry_1a, sum_1b);
    wire [47:0] carry_2a = csa_carry(sum_1a, carry_1a, sum_1b);
    wire [47:0] sum_2b = csa_sum(carry_1b, sum_1c, carry_1c);
    wire [47:0] carry_2b = csa_carry(carry_1b, sum_1c, carry_1c);

    wire [47:0] sum_3 = csa_sum(sum_2a, carry_2a, sum_2b);
    wire [47:0] carry_3 = csa_carry(sum_2a, carry_2a, sum_2b);

    wire [47:0] sum_4 = csa_sum(sum_3, carry_3, carry_2b);
    wire [47:0] carry_4 = csa_carry(sum_3, carry_3, carry_2b);

    reg  [47:0] partial_sum;
    reg  [47:0] partial_carry;
    reg         last_negative;

    always @(posedge clk) begin
        partial_sum <= sum_4;
        partial_carry <= carry_4;
        last_negative <= negative[8];
    end

    // Add the carry-save pair and the last row's +1, which has no free bit in the tree
    always @(posedge clk) begin
        product <= partial_sum + partial_carry + {31'd0, last_negative, 16'd0};
    end

endmodule
