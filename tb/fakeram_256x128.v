// Line SRAM model, 256 x 128
`timescale 1ns/1ps

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg [127:0] mem [0:255];
    integer     word;

    // In a two-state simulator the output after an edge without a read
    // carries a changing pattern in place of X, so that a capture in the
    // wrong cycle still shows up in the records.
    reg         probe = 1'bx;
    reg         four_state;
    reg [127:0] filler;

    initial begin
        four_state = $isunknown(probe);
        filler = {4{32'h9e3779b9}};
    end

    always @(posedge clk) begin
        filler <= {filler[126:0], filler[127] ^ filler[125] ^ filler[100] ^ filler[98]};

        if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
            rd_out <= mem[addr_in];
            pdaf_bench_pkg::note_read();
        end else begin
            rd_out <= four_state ? {128{1'bx}} : filler;

            // Write the whole word. An unknown enable or address spoils the array.
            if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
                mem[addr_in] <= wd_in;
            end else if (ce_in !== 1'b0) begin
                for (word = 0; word < 256; word = word + 1)
                    mem[word] <= {128{1'bx}};
            end
        end
    end

endmodule
