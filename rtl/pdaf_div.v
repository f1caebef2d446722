// Restoring divider

module pdaf_div (
    input  wire        clk,
    input  wire        load,
    input  wire        run,
    input  wire [46:0] dividend,
    input  wire [33:0] divisor,
    output wire [15:0] quotient
);

    reg  [33:0] remainder;
    reg  [15:0] shifter;
    reg  [33:0] divisor_held;

    wire [34:0] trial;
    wire [35:0] difference;
    wire        fits;

    // Bring down the next dividend bit and try the subtraction
    assign trial = {remainder, shifter[15]};
    assign difference = {1'b0, trial} - {2'b00, divisor_held};
    assign fits = ~difference[35];

    // Keep the remainder below the divisor, shift the quotient bit in
    always @(posedge clk) begin
        if (load) begin
            remainder <= {3'b000, dividend[46:16]};
            shifter <= dividend[15:0];
            divisor_held <= divisor;
        end else if (run) begin
            remainder <= fits ? difference[33:0] : trial[33:0];
            shifter <= {shifter[14:0], fits};
        end
    end

    assign quotient = shifter;

endmodule
