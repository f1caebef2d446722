// Line buffer

module pdaf_linebuf (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         wr_valid,
    input  wire [4:0]   wr_slot,
    input  wire [7:0]   wr_addr,
    input  wire [127:0] wr_data,
    input  wire         wr_row_end,
    output reg          wr_row_done,
    input  wire         rd_valid,
    input  wire [7:0]   rd_addr,
    input  wire [19:0]  rd_mask,
    input  wire [1:0]   col_lane,
    input  wire [2:0]   rot_sel,
    output wire [511:0] col_lens
);

    wire [19:0]  slot_hit;
    reg  [19:0]  stage_sel;
    reg  [7:0]   stage_addr;
    reg  [127:0] stage_data;
    reg          stage_row_end;
    reg          row_end_pending;
    reg  [5:0]   lane_pipe;
    reg  [8:0]   rot_pipe;
    wire [639:0] slot_lens;

    // Decode the slot ahead of the staging register, so that the long run
    // to each slice's clock gate starts at a flop
    always @(posedge clk) begin
        if (rst) begin
            stage_sel <= 20'd0;
        end else begin
            stage_sel <= slot_hit;
        end
    end

    // Write staging
    always @(posedge clk) begin
        stage_addr <= wr_addr;
        stage_data <= wr_data;
    end

    // Report a row once its last word is in the macro
    always @(posedge clk) begin
        if (rst) begin
            stage_row_end <= 1'b0;
            row_end_pending <= 1'b0;
            wr_row_done <= 1'b0;
        end else begin
            stage_row_end <= wr_row_end;
            row_end_pending <= stage_row_end;
            wr_row_done <= row_end_pending;
        end
    end

    // Delay lens and row selects to the capture cycle
    always @(posedge clk) begin
        lane_pipe <= {lane_pipe[3:0], col_lane};
        rot_pipe <= {rot_pipe[5:0], rot_sel};
    end

    // Slices, one per ring slot
    genvar slot;
    generate
        for (slot = 0; slot < 20; slot = slot + 1) begin : u_slice
            localparam [4:0] INDEX = slot;

            wire         rd_sel;
            wire         ram_ce;
            wire         ram_we;
            wire [7:0]   ram_addr;
            wire [127:0] ram_wdata;
            wire [127:0] ram_rdata;

            assign slot_hit[slot] = wr_valid & (wr_slot == INDEX);
            assign rd_sel = rd_valid & rd_mask[slot];

            pdaf_sram_slice u_ctrl (
                .clk      (clk),
                .rst      (rst),
                .scan_en  (scan_en),
                .wr_sel   (stage_sel[slot]),
                .wr_addr  (stage_addr),
                .wr_data  (stage_data),
                .rd_sel   (rd_sel),
                .rd_addr  (rd_addr),
                .lane     (lane_pipe[5:4]),
                .ram_ce   (ram_ce),
                .ram_we   (ram_we),
                .ram_addr (ram_addr),
                .ram_wdata(ram_wdata),
                .ram_rdata(ram_rdata),
                .lens     (slot_lens[32 * slot +: 32])
            );

            pdaf_sram u_sram (
                .clk  (clk),
                .ce   (ram_ce),
                .we   (ram_we),
                .addr (ram_addr),
                .wdata(ram_wdata),
                .rdata(ram_rdata)
            );
        end
    endgenerate

    // Rotation to logical rows
    pdaf_rotate u_rotate (
        .clk      (clk),
        .rot_sel  (rot_pipe[8:6]),
        .slot_lens(slot_lens),
        .col_lens (col_lens)
    );

endmodule
