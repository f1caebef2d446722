// Tangerine-PDAF top

module pdaf #(
    parameter H_RANGE = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ctl_clk,
    input  wire        ctl_rst_n,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,

    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    output wire        reg_ack,

    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Reset synchronizers
    wire rst;
    wire ctl_rst;

    pdaf_rst_sync u_rst_sync (
        .clk     (clk),
        .rst_n_in(rst_n),
        .rst_out (rst)
    );

    pdaf_rst_sync u_ctl_rst_sync (
        .clk     (ctl_clk),
        .rst_n_in(ctl_rst_n),
        .rst_out (ctl_rst)
    );

    // Register port, control clock side
    wire        xreq;
    wire        xwrite;
    wire [7:0]  xaddr;
    wire [31:0] xwdata;
    wire        xack;
    wire [31:0] xrdata;

    pdaf_reg_port u_reg_port (
        .ctl_clk  (ctl_clk),
        .ctl_rst  (ctl_rst),
        .reg_req  (reg_req),
        .reg_write(reg_write),
        .reg_addr (reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .reg_ack  (reg_ack),
        .xreq     (xreq),
        .xwrite   (xwrite),
        .xaddr    (xaddr),
        .xwdata   (xwdata),
        .xack     (xack),
        .xrdata   (xrdata)
    );

    // Register file, core clock side
    wire        enable;
    wire [10:0] cfg_w;
    wire [11:0] cfg_h;
    wire [9:0]  cfg_x0;
    wire [11:0] cfg_y0;
    wire [5:0]  cfg_bx;
    wire [8:0]  cfg_by;
    wire [7:0]  cfg_k;
    wire [3:0]  cfg_p;
    wire [15:0] cfg_mu;
    wire        ev_short;
    wire        ev_long;
    wire        ev_early;
    wire        in_running;
    wire        in_busy;
    wire        seq_busy;

    pdaf_regs #(
        .H_RANGE(H_RANGE)
    ) u_regs (
        .clk       (clk),
        .rst       (rst),
        .xreq      (xreq),
        .xwrite    (xwrite),
        .xaddr     (xaddr),
        .xwdata    (xwdata),
        .xack      (xack),
        .xrdata    (xrdata),
        .enable    (enable),
        .cfg_w     (cfg_w),
        .cfg_h     (cfg_h),
        .cfg_x0    (cfg_x0),
        .cfg_y0    (cfg_y0),
        .cfg_bx    (cfg_bx),
        .cfg_by    (cfg_by),
        .cfg_k     (cfg_k),
        .cfg_p     (cfg_p),
        .cfg_mu    (cfg_mu),
        .ev_short  (ev_short),
        .ev_long   (ev_long),
        .ev_early  (ev_early),
        .st_running(in_running),
        .st_busy   (in_busy | seq_busy)
    );

    // Input: port flops, line and frame tracking, packing, slot claims
    wire         wr_valid;
    wire [4:0]   wr_slot;
    wire [7:0]   wr_addr;
    wire [127:0] wr_data;
    wire         wr_row_end;
    wire         wr_row_done;
    wire         fd_valid;
    wire [4:0]   fd_base;
    wire [9:0]   fd_x0;
    wire [5:0]   fd_bx;
    wire [8:0]   fd_by;
    wire [7:0]   fd_k;
    wire [3:0]   fd_p;
    wire [15:0]  fd_mu;
    wire [12:0]  fd_rows_done;
    wire [12:0]  fd_rows_claimed;
    wire         fd_closed;
    wire         fd_pop;
    wire [19:0]  slot_short;
    wire         rel_valid;
    wire [4:0]   rel_count;

    pdaf_in u_in (
        .clk            (clk),
        .rst            (rst),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tuser   (s_axis_tuser),
        .scan_en        (scan_en),
        .enable         (enable),
        .cfg_w          (cfg_w),
        .cfg_x0         (cfg_x0),
        .cfg_y0         (cfg_y0),
        .cfg_bx         (cfg_bx),
        .cfg_by         (cfg_by),
        .cfg_k          (cfg_k),
        .cfg_p          (cfg_p),
        .cfg_mu         (cfg_mu),
        .wr_valid       (wr_valid),
        .wr_slot        (wr_slot),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .wr_row_end     (wr_row_end),
        .wr_row_done    (wr_row_done),
        .fd_valid       (fd_valid),
        .fd_base        (fd_base),
        .fd_x0          (fd_x0),
        .fd_bx          (fd_bx),
        .fd_by          (fd_by),
        .fd_k           (fd_k),
        .fd_p           (fd_p),
        .fd_mu          (fd_mu),
        .fd_rows_done   (fd_rows_done),
        .fd_rows_claimed(fd_rows_claimed),
        .fd_closed      (fd_closed),
        .fd_pop         (fd_pop),
        .slot_short     (slot_short),
        .rel_valid      (rel_valid),
        .rel_count      (rel_count),
        .ev_short       (ev_short),
        .ev_long        (ev_long),
        .ev_early       (ev_early),
        .st_running     (in_running),
        .st_busy        (in_busy)
    );

    // Sequencer: block order, read addresses, row release
    wire         rd_valid;
    wire [7:0]   rd_addr;
    wire [19:0]  rd_mask;
    wire [1:0]   col_lane;
    wire [2:0]   rot_sel;
    wire         col_valid;
    wire         col_acc;
    wire         blk_first;
    wire         blk_last;
    wire         meta_void;
    wire         meta_last;
    wire         meta_invalid;
    wire [5:0]   meta_bx;
    wire [8:0]   meta_by;
    wire [7:0]   meta_k;
    wire [3:0]   meta_p;
    wire [15:0]  meta_mu;
    wire         rec_sent;

    pdaf_seq #(
        .H_RANGE(H_RANGE)
    ) u_seq (
        .clk            (clk),
        .rst            (rst),
        .enable         (enable),
        .fd_valid       (fd_valid),
        .fd_base        (fd_base),
        .fd_x0          (fd_x0),
        .fd_bx          (fd_bx),
        .fd_by          (fd_by),
        .fd_k           (fd_k),
        .fd_p           (fd_p),
        .fd_mu          (fd_mu),
        .fd_rows_done   (fd_rows_done),
        .fd_rows_claimed(fd_rows_claimed),
        .fd_closed      (fd_closed),
        .fd_pop         (fd_pop),
        .slot_short     (slot_short),
        .rel_valid      (rel_valid),
        .rel_count      (rel_count),
        .rd_valid       (rd_valid),
        .rd_addr        (rd_addr),
        .rd_mask        (rd_mask),
        .col_lane       (col_lane),
        .rot_sel        (rot_sel),
        .col_valid      (col_valid),
        .col_acc        (col_acc),
        .blk_first      (blk_first),
        .blk_last       (blk_last),
        .meta_void      (meta_void),
        .meta_last      (meta_last),
        .meta_invalid   (meta_invalid),
        .meta_bx        (meta_bx),
        .meta_by        (meta_by),
        .meta_k         (meta_k),
        .meta_p         (meta_p),
        .meta_mu        (meta_mu),
        .rec_sent       (rec_sent),
        .st_busy        (seq_busy)
    );

    // Line buffer: write staging, twenty slices and macros, rotation
    wire [511:0] col_lens;

    pdaf_linebuf u_linebuf (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .wr_valid   (wr_valid),
        .wr_slot    (wr_slot),
        .wr_addr    (wr_addr),
        .wr_data    (wr_data),
        .wr_row_end (wr_row_end),
        .wr_row_done(wr_row_done),
        .rd_valid   (rd_valid),
        .rd_addr    (rd_addr),
        .rd_mask    (rd_mask),
        .col_lane   (col_lane),
        .rot_sel    (rot_sel),
        .col_lens   (col_lens)
    );

    // Correlator and tensor
    wire         res_valid;
    wire [4:0]   res_hx_idx;
    wire [15:0]  res_hx_m1;
    wire [15:0]  res_hx_0;
    wire [15:0]  res_hx_p1;
    wire [3:0]   res_vy_idx;
    wire [15:0]  res_vy_m1;
    wire [15:0]  res_vy_0;
    wire [15:0]  res_vy_p1;
    wire [26:0]  res_jxx;
    wire [27:0]  res_jxy;
    wire [26:0]  res_jyy;
    wire         res_void;
    wire         res_last;
    wire         res_invalid;
    wire [5:0]   res_bx;
    wire [8:0]   res_by;
    wire [7:0]   res_k;
    wire [3:0]   res_p;
    wire [15:0]  res_mu;

    pdaf_corr #(
        .H_RANGE(H_RANGE)
    ) u_corr (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .col_valid   (col_valid),
        .col_acc     (col_acc),
        .blk_first   (blk_first),
        .blk_last    (blk_last),
        .col_lens    (col_lens),
        .meta_void   (meta_void),
        .meta_last   (meta_last),
        .meta_invalid(meta_invalid),
        .meta_bx     (meta_bx),
        .meta_by     (meta_by),
        .meta_k      (meta_k),
        .meta_p      (meta_p),
        .meta_mu     (meta_mu),
        .res_valid   (res_valid),
        .res_hx_idx  (res_hx_idx),
        .res_hx_m1   (res_hx_m1),
        .res_hx_0    (res_hx_0),
        .res_hx_p1   (res_hx_p1),
        .res_vy_idx  (res_vy_idx),
        .res_vy_m1   (res_vy_m1),
        .res_vy_0    (res_vy_0),
        .res_vy_p1   (res_vy_p1),
        .res_jxx     (res_jxx),
        .res_jxy     (res_jxy),
        .res_jyy     (res_jyy),
        .res_void    (res_void),
        .res_last    (res_last),
        .res_invalid (res_invalid),
        .res_bx      (res_bx),
        .res_by      (res_by),
        .res_k       (res_k),
        .res_p       (res_p),
        .res_mu      (res_mu)
    );

    // Solve: sub-lens fits, edge test and the 2x2 solve
    wire         sol_valid;
    wire [15:0]  sol_shift_x;
    wire [15:0]  sol_shift_y;
    wire [9:0]   sol_conf;
    wire [6:0]   sol_flags;
    wire [5:0]   sol_bx;
    wire [8:0]   sol_by;
    wire         sol_last;

    pdaf_solve #(
        .H_RANGE(H_RANGE)
    ) u_solve (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .res_valid  (res_valid),
        .res_hx_idx (res_hx_idx),
        .res_hx_m1  (res_hx_m1),
        .res_hx_0   (res_hx_0),
        .res_hx_p1  (res_hx_p1),
        .res_vy_idx (res_vy_idx),
        .res_vy_m1  (res_vy_m1),
        .res_vy_0   (res_vy_0),
        .res_vy_p1  (res_vy_p1),
        .res_jxx    (res_jxx),
        .res_jxy    (res_jxy),
        .res_jyy    (res_jyy),
        .res_void   (res_void),
        .res_last   (res_last),
        .res_invalid(res_invalid),
        .res_bx     (res_bx),
        .res_by     (res_by),
        .res_k      (res_k),
        .res_p      (res_p),
        .res_mu     (res_mu),
        .sol_valid  (sol_valid),
        .sol_shift_x(sol_shift_x),
        .sol_shift_y(sol_shift_y),
        .sol_conf   (sol_conf),
        .sol_flags  (sol_flags),
        .sol_bx     (sol_bx),
        .sol_by     (sol_by),
        .sol_last   (sol_last)
    );

    // Formatter and output queue
    pdaf_fmt u_fmt (
        .clk          (clk),
        .rst          (rst),
        .sol_valid    (sol_valid),
        .sol_shift_x  (sol_shift_x),
        .sol_shift_y  (sol_shift_y),
        .sol_conf     (sol_conf),
        .sol_flags    (sol_flags),
        .sol_bx       (sol_bx),
        .sol_by       (sol_by),
        .sol_last     (sol_last),
        .m_axis_tdata (m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tlast (m_axis_tlast),
        .rec_sent     (rec_sent)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

endmodule
