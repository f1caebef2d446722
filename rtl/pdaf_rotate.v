// Slot to row rotation

module pdaf_rotate (
    input  wire         clk,
    input  wire [2:0]   rot_sel,
    input  wire [639:0] slot_lens,
    output wire [511:0] col_lens
);

    // Row 4 q + c takes slot c + 4 ((rot_sel + q) mod 5)
    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : u_row
            localparam CLASS = row % 4;
            localparam GROUP = row / 4;

            reg [31:0] lens;

            always @(posedge clk) begin
                case (rot_sel)
                    3'd0:    lens <= slot_lens[32 * (CLASS + 4 * ((GROUP + 0) % 5)) +: 32];
                    3'd1:    lens <= slot_lens[32 * (CLASS + 4 * ((GROUP + 1) % 5)) +: 32];
                    3'd2:    lens <= slot_lens[32 * (CLASS + 4 * ((GROUP + 2) % 5)) +: 32];
                    3'd3:    lens <= slot_lens[32 * (CLASS + 4 * ((GROUP + 3) % 5)) +: 32];
                    default: lens <= slot_lens[32 * (CLASS + 4 * ((GROUP + 4) % 5)) +: 32];
                endcase
            end

            assign col_lens[32 * row +: 32] = lens;
        end
    endgenerate

endmodule
