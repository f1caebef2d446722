// Line SRAM slice

module pdaf_sram_slice (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         wr_sel,
    input  wire [7:0]   wr_addr,
    input  wire [127:0] wr_data,
    input  wire         rd_sel,
    input  wire [7:0]   rd_addr,
    input  wire [1:0]   lane,
    output reg          ram_ce,
    output reg          ram_we,
    output reg  [7:0]   ram_addr,
    output reg  [127:0] ram_wdata,
    input  wire [127:0] ram_rdata,
    output wire [31:0]  lens
);

    wire        pin_load;
    wire        pin_clk;
    wire        word_clk;
    reg         capture;
    reg [127:0] word;

    // Macro pin flops
    assign pin_load = wr_sel | rd_sel;

    pdaf_clkgate u_pin_gate (
        .clk        (clk),
        .rst        (rst),
        .enable     (pin_load),
        .test_enable(scan_en),
        .gclk       (pin_clk)
    );

    // Give a write priority over a read of the same cycle
    always @(posedge pin_clk) begin
        if (pin_load) begin
            ram_addr <= wr_sel ? wr_addr : rd_addr;
        end
        if (wr_sel) begin
            ram_wdata <= wr_data;
        end
    end

    // Flag the read for capture in the cycle after the macro edge
    always @(posedge clk) begin
        if (rst) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
            capture <= 1'b0;
        end else begin
            ram_ce <= pin_load;
            ram_we <= wr_sel;
            capture <= ram_ce & ~ram_we;
        end
    end

    // Word register
    pdaf_clkgate u_word_gate (
        .clk        (clk),
        .rst        (rst),
        .enable     (capture),
        .test_enable(scan_en),
        .gclk       (word_clk)
    );

    always @(posedge word_clk) begin
        if (capture) begin
            word <= ram_rdata;
        end
    end

    // Lens select
    assign lens = word[32 * lane +: 32];

endmodule
