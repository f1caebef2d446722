// Lens input

module pdaf_in (
    input  wire         clk,
    input  wire         rst,
    input  wire [31:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tuser,
    input  wire         scan_en,
    input  wire         enable,
    input  wire [10:0]  cfg_w,
    input  wire [9:0]   cfg_x0,
    input  wire [11:0]  cfg_y0,
    input  wire [5:0]   cfg_bx,
    input  wire [8:0]   cfg_by,
    input  wire [7:0]   cfg_k,
    input  wire [3:0]   cfg_p,
    input  wire [15:0]  cfg_mu,
    output reg          wr_valid,
    output reg  [4:0]   wr_slot,
    output reg  [7:0]   wr_addr,
    output reg  [127:0] wr_data,
    output reg          wr_row_end,
    input  wire         wr_row_done,
    output wire         fd_valid,
    output wire [4:0]   fd_base,
    output wire [9:0]   fd_x0,
    output wire [5:0]   fd_bx,
    output wire [8:0]   fd_by,
    output wire [7:0]   fd_k,
    output wire [3:0]   fd_p,
    output wire [15:0]  fd_mu,
    output wire [12:0]  fd_rows_done,
    output wire [12:0]  fd_rows_claimed,
    output wire         fd_closed,
    input  wire         fd_pop,
    output reg  [19:0]  slot_short,
    input  wire         rel_valid,
    input  wire [4:0]   rel_count,
    output reg          ev_short,
    output reg          ev_long,
    output reg          ev_early,
    output reg          st_running,
    output wire         st_busy
);

    // Register the port
    reg        port_valid;
    reg [33:0] port_beat;

    always @(posedge clk) begin
        if (rst)
            port_valid <= 1'b0;
        else
            port_valid <= s_axis_tvalid & s_axis_tready;
    end

    always @(posedge clk) begin
        port_beat <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end

    // Copy the committed settings beside the beat
    // The copy loads every cycle, as the beat does, so a frame start keeps
    // the settings of the cycle in which it was accepted. The settings change
    // only at a commit, and a load enable from s_axis_tuser would put 78
    // loads on an input path that has 330 ps. The Y0 tests are made here to
    // keep them off the stall path.
    wire [77:0] cfg_now;
    reg  [77:0] port_cfg;

    assign cfg_now = {(cfg_y0 == 12'd4), (cfg_y0 == 12'd5), cfg_w, cfg_x0, cfg_y0,
                      cfg_bx, cfg_by, cfg_k, cfg_p, cfg_mu};

    always @(posedge clk) begin
        port_cfg <= cfg_now;
    end

    // Hold beats while the processor stalls
    // Beats pass straight from the port flops to the beat processor while
    // the skid buffer is empty. It fills only when the processor stalls.
    reg  [1:0]  skid_count;
    reg  [33:0] skid_first;
    reg  [33:0] skid_second;
    reg  [77:0] skid_first_cfg;
    reg  [77:0] skid_second_cfg;
    wire        pop;
    wire        skid_empty;
    wire        skid_take;
    wire        port_keep;
    wire [1:0]  skid_left;
    wire [1:0]  skid_count_next;

    assign skid_empty = (skid_count == 2'd0);
    assign skid_take = pop & ~skid_empty;
    assign port_keep = port_valid & ~(pop & skid_empty);
    assign skid_left = skid_count - {1'b0, skid_take};
    assign skid_count_next = skid_left + {1'b0, port_keep};

    always @(posedge clk) begin
        if (rst)
            skid_count <= 2'd0;
        else
            skid_count <= skid_count_next;
    end

    always @(posedge clk) begin
        if (port_keep & (skid_left == 2'd0)) begin
            skid_first <= port_beat;
            skid_first_cfg <= port_cfg;
        end else if (skid_take & (skid_count == 2'd2)) begin
            skid_first <= skid_second;
            skid_first_cfg <= skid_second_cfg;
        end
    end

    always @(posedge clk) begin
        if (port_keep & (skid_left == 2'd1)) begin
            skid_second <= port_beat;
            skid_second_cfg <= port_cfg;
        end
    end

    // Keep ready only while the buffer will be empty
    // A beat can still arrive in the cycle this flop is computed, and the
    // buffer must then take it together with the one already in the port.
    always @(posedge clk) begin
        if (rst)
            s_axis_tready <= 1'b0;
        else
            s_axis_tready <= (skid_count_next == 2'd0);
    end

    // Select the head beat
    wire        head_valid;
    wire [31:0] head_data;
    wire        head_last;
    wire        head_user;

    assign head_valid = port_valid | ~skid_empty;
    assign {head_user, head_last, head_data} = skid_empty ? port_beat : skid_first;

    // Select the head beat's settings
    wire [77:0] head_cfg;
    wire        head_y0_is_4;
    wire        head_y0_is_5;
    wire [10:0] head_w;
    wire [9:0]  head_x0;
    wire [11:0] head_y0;
    wire [5:0]  head_bx;
    wire [8:0]  head_by;
    wire [7:0]  head_k;
    wire [3:0]  head_p;
    wire [15:0] head_mu;

    assign head_cfg = skid_empty ? port_cfg : skid_first_cfg;
    assign {head_y0_is_4, head_y0_is_5, head_w, head_x0, head_y0,
            head_bx, head_by, head_k, head_p, head_mu} = head_cfg;

    // Frame state
    reg        frame_open;
    reg        tracking;
    reg        line_stored;
    reg        full_line;
    reg [10:0] lens_count;
    reg [11:0] line_count;
    reg [10:0] frame_w;
    reg [11:0] frame_first;
    reg [11:0] frame_last;
    reg [4:0]  line_slot;
    reg        frame_entry;

    // Ring pointers
    reg       wp_lap;
    reg [4:0] wp_slot;
    reg       rp_lap;
    reg [4:0] rp_slot;

    // Descriptor queue control
    reg       queue_head;
    reg [1:0] queue_count;
    wire      queue_tail;

    assign queue_tail = queue_head ^ queue_count[0];

    // Classify the head beat
    wire enabled_beat;
    wire tuser_cut;
    wire disable_cut;
    wire cut;
    wire start_try;
    wire line_beat_try;
    wire first_line_stored;
    wire claim_try;
    wire ring_full;
    wire stall;

    assign enabled_beat = head_valid & enable;
    assign tuser_cut = enabled_beat & head_user & frame_open;
    assign disable_cut = ~enable & frame_open;
    assign cut = tuser_cut | disable_cut;
    assign start_try = enabled_beat & head_user & ~frame_open;
    assign line_beat_try = enabled_beat & ~head_user & tracking;
    assign first_line_stored = head_y0_is_4;

    assign claim_try = (start_try & first_line_stored) |
                       (line_beat_try & frame_open & line_stored & (lens_count == 11'd0));

    assign ring_full = (wp_slot == rp_slot) & (wp_lap != rp_lap);

    // Stall on a cut, a full queue or a full ring
    // A frame start that cuts the open frame is held for one cycle, so that
    // the next frame starts from the rounded write pointer.
    assign stall = tuser_cut |
                   (start_try & queue_count[1]) |
                   (claim_try & ring_full);

    assign pop = head_valid & ~stall;

    wire start;
    wire line_beat;
    wire beat;
    wire claim;

    assign start = start_try & ~stall;
    assign line_beat = line_beat_try & ~stall;
    assign beat = start | line_beat;
    assign claim = claim_try & ~stall;

    // Count lenses in the line
    wire [10:0] lens;
    wire [10:0] lens_next;
    wire        stored_beat;
    wire        full_now;
    wire        pack_beat;
    wire        row_end;
    wire        line_end;

    assign lens = start ? 11'd0 : lens_count;
    assign lens_next = lens + 11'd1;
    assign stored_beat = start ? first_line_stored : (frame_open & line_stored);

    // Legal settings give W of 28 or more, so one lens never fills a line.
    assign full_now = ~start & (full_line | (lens_next == frame_w));

    assign pack_beat = beat & stored_beat & ~lens[10];
    assign row_end = beat & stored_beat & head_last;
    assign line_end = beat & head_last;

    always @(posedge clk) begin
        if (beat) begin
            if (head_last) begin
                lens_count <= 11'd0;
                full_line <= 1'b0;
            end else begin
                if (lens != 11'h7ff)
                    lens_count <= lens_next;
                full_line <= full_now;
            end
        end
    end

    // Follow lines through the window
    wire complete;
    wire [11:0] line_next;

    assign line_next = line_count + 12'd1;
    assign complete = line_beat & frame_open & line_stored & head_last & (line_count == frame_last);

    always @(posedge clk) begin
        if (start) begin
            line_count <= head_last ? 12'd1 : 12'd0;
            line_stored <= first_line_stored | (head_last & head_y0_is_5);
            frame_w <= head_w;
            frame_first <= head_y0 - 12'd4;
            frame_last <= head_y0 + {head_by, 3'b011};
        end else if (line_end & frame_open) begin
            line_count <= line_next;
            line_stored <= line_stored | (line_next == frame_first);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            frame_open <= 1'b0;
            tracking <= 1'b0;
        end else begin
            frame_open <= start | (frame_open & ~cut & ~complete);
            tracking <= start | (tracking & enable & ~tuser_cut);
        end
    end

    // Claim a slot at the first stored beat of a line
    wire [4:0] slot;

    assign slot = claim ? wp_slot : line_slot;

    always @(posedge clk) begin
        if (claim)
            line_slot <= wp_slot;
    end

    always @(posedge clk) begin
        if (start)
            frame_entry <= queue_tail;
    end

    // Advance the write pointer
    // A frame end rounds wp up to a multiple of 4. A claim by the one-lens
    // last line of a frame lands in the same cycle and is rounded with it.
    wire       round;
    wire [2:0] wp_group_next;
    wire       wp_wrap;
    wire       wp_to_group;

    assign round = cut | complete;
    assign wp_group_next = wp_slot[4:2] + 3'd1;
    assign wp_wrap = (wp_group_next == 3'd5);
    assign wp_to_group = (round & (claim | (wp_slot[1:0] != 2'b00))) |
                         (claim & (wp_slot[1:0] == 2'b11));

    always @(posedge clk) begin
        if (rst) begin
            wp_lap <= 1'b0;
            wp_slot <= 5'd0;
        end else if (wp_to_group) begin
            wp_lap <= wp_lap ^ wp_wrap;
            wp_slot <= wp_wrap ? 5'd0 : {wp_group_next, 2'b00};
        end else if (claim) begin
            wp_slot[1:0] <= wp_slot[1:0] + 2'd1;
        end
    end

    // Advance the release pointer
    // The sequencer never releases more than the ring holds, so one wrap is
    // enough.
    wire [5:0] rp_sum;
    wire [5:0] rp_wrapped;

    assign rp_sum = {1'b0, rp_slot} + {1'b0, rel_count};
    assign rp_wrapped = rp_sum - 6'd20;

    always @(posedge clk) begin
        if (rst) begin
            rp_lap <= 1'b0;
            rp_slot <= 5'd0;
        end else if (rel_valid) begin
            if (rp_sum >= 6'd20) begin
                rp_lap <= ~rp_lap;
                rp_slot <= rp_wrapped[4:0];
            end else begin
                rp_slot <= rp_sum[4:0];
            end
        end
    end

    // Pack lenses into words
    wire       pack_clk;
    wire [1:0] lane;
    wire [3:0] lane_above;

    assign lane = lens[1:0];
    assign lane_above = {(lane != 2'd3), ~lane[1], (lane == 2'd0), 1'b0};

    pdaf_clkgate u_pack_gate (
        .clk        (clk),
        .rst        (rst),
        .enable     (pack_beat),
        .test_enable(scan_en),
        .gclk       (pack_clk)
    );

    // Fill lanes and pad at tlast
    genvar lane_index;

    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : pack_lane
            always @(posedge pack_clk) begin
                if (pack_beat & (lane == lane_index))
                    wr_data[32 * lane_index +: 32] <= head_data;
                else if (pack_beat & head_last & lane_above[lane_index])
                    wr_data[32 * lane_index +: 32] <= 32'd0;
            end
        end
    endgenerate

    always @(posedge clk) begin
        wr_slot <= slot;
        wr_addr <= lens[9:2];
    end

    always @(posedge clk) begin
        if (rst) begin
            wr_valid <= 1'b0;
            wr_row_end <= 1'b0;
        end else begin
            wr_valid <= pack_beat & ((lane == 2'd3) | head_last);
            wr_row_end <= row_end;
        end
    end

    // Mark short lines per slot
    // Only a line that ends with tlast is marked. A line cut by a frame start
    // or a disable is never counted as done, so no block row reads its bit.
    always @(posedge clk) begin
        if (row_end)
            slot_short[slot] <= ~full_now;
    end

    // Tag row completions and closes with their queue entry
    // wr_row_done follows wr_row_end by exactly 3 cycles. A close travels the
    // same stages, so a frame is closed only after its last row is counted.
    reg [3:0] tag_entry;
    reg [3:0] tag_close;
    wire      done_entry;
    wire      done_close;

    always @(posedge clk) begin
        tag_entry <= {tag_entry[2:0], start ? queue_tail : frame_entry};
    end

    always @(posedge clk) begin
        if (rst)
            tag_close <= 4'd0;
        else
            tag_close <= {tag_close[2:0], round};
    end

    assign done_entry = tag_entry[3];
    assign done_close = tag_close[3];

    // Keep two frame descriptors
    wire [169:0] entry_word;

    genvar entry_index;

    generate
        for (entry_index = 0; entry_index < 2; entry_index = entry_index + 1) begin : entry
            reg [4:0]  base;
            reg [9:0]  x0;
            reg [5:0]  bx;
            reg [8:0]  by;
            reg [7:0]  k;
            reg [3:0]  p;
            reg [15:0] mu;
            reg [12:0] rows_done;
            reg [12:0] rows_claimed;
            reg        closed;

            wire push_here;
            wire claim_here;
            wire done_here;

            assign push_here = start & (queue_tail == entry_index);
            assign claim_here = claim & ~start & (frame_entry == entry_index);
            assign done_here = done_entry == entry_index;

            // Keep the frame start's copy of the settings
            always @(posedge clk) begin
                if (push_here) begin
                    base <= wp_slot;
                    x0 <= head_x0;
                    bx <= head_bx;
                    by <= head_by;
                    k <= head_k;
                    p <= head_p;
                    mu <= head_mu;
                end
            end

            // Count claimed and completed rows
            always @(posedge clk) begin
                if (push_here)
                    rows_claimed <= {12'd0, claim};
                else if (claim_here)
                    rows_claimed <= rows_claimed + 13'd1;
            end

            always @(posedge clk) begin
                if (push_here)
                    rows_done <= 13'd0;
                else if (wr_row_done & done_here)
                    rows_done <= rows_done + 13'd1;
            end

            always @(posedge clk) begin
                if (push_here)
                    closed <= 1'b0;
                else if (done_close & done_here)
                    closed <= 1'b1;
            end

            assign entry_word[85 * entry_index +: 85] =
                {base, x0, bx, by, k, p, mu, rows_done, rows_claimed, closed};
        end
    endgenerate

    // Present the head descriptor
    assign {fd_base, fd_x0, fd_bx, fd_by, fd_k, fd_p, fd_mu,
            fd_rows_done, fd_rows_claimed, fd_closed} = entry_word[85 * queue_head +: 85];

    assign fd_valid = (queue_count != 2'd0);
    assign st_busy = fd_valid;

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            queue_head <= queue_head ^ fd_pop;
            queue_count <= queue_count + {1'b0, start} - {1'b0, fd_pop};
        end
    end

    // Report events and state
    wire line_break;

    assign line_break = tracking & (~enable | tuser_cut | start);

    always @(posedge clk) begin
        if (rst) begin
            ev_short <= 1'b0;
            ev_long <= 1'b0;
            ev_early <= 1'b0;
            st_running <= 1'b0;
        end else begin
            ev_short <= (line_end & ~full_now) |
                        (line_break & (lens_count != 11'd0) & ~full_line);
            ev_long <= line_beat & (lens_count == frame_w);
            ev_early <= tuser_cut;
            st_running <= enable & (st_running | start);
        end
    end

endmodule
