// Clock gate

module pdaf_clkgate (
    input  wire clk,
    input  wire rst,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    // Open the gate during reset so that gated flops are reset too
    wire open_gate;

    assign open_gate = enable | rst;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK (clk),
        .ENA (open_gate),
        .SE  (test_enable),
        .GCLK(gclk)
    );

endmodule
