// Reset synchronizer

module pdaf_rst_sync (
    input  wire clk,
    input  wire rst_n_in,
    output reg  rst_out
);

    reg stage1;
    reg stage2;

    // Sample the asynchronous pin twice, then drive the domain's reset
    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
        rst_out <= ~stage2;
    end

endmodule
