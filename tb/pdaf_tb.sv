// Tangerine-PDAF top-level testbench

module pdaf_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import pdaf_bench_pkg::*;

    // Command stream opcodes
    localparam logic [3:0] OP_BEAT    = 4'd0;
    localparam logic [3:0] OP_WRITE   = 4'd1;
    localparam logic [3:0] OP_READ    = 4'd2;
    localparam logic [3:0] OP_DRAIN   = 4'd3;
    localparam logic [3:0] OP_IDLE    = 4'd4;
    localparam logic [3:0] OP_SEGMENT = 4'd5;
    localparam logic [3:0] OP_OUTPUT  = 4'd6;
    localparam logic [3:0] OP_STALLED = 4'd7;
    localparam logic [3:0] OP_POST    = 4'd8;
    localparam logic [3:0] OP_END     = 4'd15;

    localparam int STIM_DEPTH   = 1 << 18;
    localparam int EXP_DEPTH    = 1 << 16;
    localparam int MAX_SEGMENTS = 64;
    localparam logic [79:0] EXP_END = '1;

    // Registers
    localparam logic [7:0]  REG_CTRL    = 8'h00;
    localparam logic [7:0]  REG_STATUS  = 8'h01;
    localparam logic [7:0]  REG_FRAME   = 8'h02;
    localparam logic [7:0]  REG_ORIGIN  = 8'h03;
    localparam logic [7:0]  REG_BLOCKS  = 8'h04;
    localparam logic [7:0]  REG_MU      = 8'h06;
    localparam logic [7:0]  REG_ID      = 8'h07;
    localparam logic [31:0] FRAME_RESET = 32'h0010_0400;
    localparam logic [31:0] ORIGIN_HELD = 32'h0004_0018;
    localparam logic [31:0] MU_RESET    = 32'h0000_0008;
    localparam logic [23:0] BLOCK_ID    = 24'h504441;
    localparam int          STATUS_REFUSED = 0;
    localparam int          STATUS_RUNNING = 8;
    localparam int          STATUS_BUSY = 9;

    // Resets and their synchronizer delay
    localparam int CORE_RESET_CYCLES = 16;
    localparam int CTL_RESET_CYCLES  = 4;
    localparam int RESET_ACTS_EDGE   = 4;
    localparam int RESET_LEAVES_EDGE = 4;

    // Limits of the bench
    localparam int     REG_TIMEOUT_CYCLES = 4000;
    localparam int     DRAIN_POLL_LIMIT   = 2000;
    localparam int     START_RUN_READS    = 24;
    localparam longint WATCHDOG_CYCLES    = 200000;
    localparam longint RUN_LIMIT_CYCLES   = 8000000;
    localparam int     ERROR_LIMIT        = 10;

    // Offsets of timed first beats in clk cycles after the reference edge of
    // a commit, the longest extra hold of reg_req after reg_ack in ctl_clk
    // cycles, and the frame that a disabled engine must drop after a reset
    localparam int TIMED_FIRST   = 4;
    localparam int TIMED_LAST    = 48;
    localparam int ACK_HOLD_LAST = 8;
    localparam int LOOSE_LINES   = 16;
    localparam int LOOSE_LENSES  = 40;
    localparam int LOOSE_IDLE    = 500;

    // Workload limits from the latency and throughput targets
    localparam int MIN_LENS_PER_KCYCLE = 1000;
    localparam int MAX_BLOCK_PERIOD    = 64;
    localparam int MAX_RECORD_LATENCY  = 80;

    // Ports
    logic        clk;
    logic        rst_n;
    logic        ctl_clk;
    logic        ctl_rst_n;
    logic [31:0] s_axis_tdata;
    logic        s_axis_tvalid;
    wire         s_axis_tready;
    logic        s_axis_tlast;
    logic        s_axis_tuser;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    logic        m_axis_tready;
    wire         m_axis_tlast;
    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    wire  [31:0] reg_rdata;
    wire         reg_ack;
    logic        scan_en;
    logic [15:0] scan_in;
    wire  [15:0] scan_out;

    pdaf dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .ctl_clk      (ctl_clk),
        .ctl_rst_n    (ctl_rst_n),
        .s_axis_tdata (s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tlast (s_axis_tlast),
        .s_axis_tuser (s_axis_tuser),
        .m_axis_tdata (m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tlast (m_axis_tlast),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .reg_ack      (reg_ack),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Run options
    string test_name;
    string test_list [$];
    string case_name;
    string case_dir;
    int    seed;
    real   period_ns;
    int    expected_h_range;

    // Clock timing in ps. Inputs change a quarter period after the rising
    // edge and outputs are sampled at the falling edge, so the bench never
    // races the design.
    int clk_low_ps;
    int clk_high_ps;
    int clk_skew_ps;
    int ctl_offset_ps;
    int ctl_skew_ps;

    // Case contents
    logic [95:0] stim_mem [STIM_DEPTH];
    logic [79:0] exp_mem  [EXP_DEPTH];
    int stim_count;
    int exp_count;
    int segment_count;
    int seg_stim_start [MAX_SEGMENTS];
    int seg_exp_start  [MAX_SEGMENTS];
    int seg_beats      [MAX_SEGMENTS];
    int seg_records    [MAX_SEGMENTS];

    // Record checking
    int  exp_ptr;
    bit  discard_records;
    int  records_checked;
    int  records_discarded;
    int  frames_out;
    int  frame_records;
    bit  presented;
    longint first_valid_edge;

    // Figures
    bit     measure_figures;
    longint stream_first_edge;
    longint stream_last_edge;
    longint stream_beats;
    bit     stream_started;
    int     block_period_max;
    int     latency_max;
    int     nonvoid_records;
    bit     previous_valid;
    int     previous_bx;
    int     previous_by;
    longint previous_first_valid;

    // Traffic statistics
    longint beats_accepted;
    longint input_stall_cycles;
    longint output_stall_cycles;
    int     frames_in;
    int     reg_transfers;
    int     errors;
    longint last_progress_edge;

    // Modes of the input and output ports
    bit input_gaps;
    int ready_mode;
    int ready_hold;
    bit ready_level;
    int heavy_phases;
    bit spell_done;

    // Reset state as seen at the rising edges
    bit     start_done;
    bit     core_reset_acted;
    int     core_low_edges;
    int     core_high_edges;
    int     ctl_low_edges;
    int     ctl_high_edges;
    bit     port_busy;
    bit     side_busy;
    int     burst_faults_seen;
    int     transfer_cycles;
    int     transfer_length;

    // Held output and timed commits
    bit             ready_held;
    bit             capture_records;
    logic [64:0]    captured [$];
    int             timed_offset;
    bit             timed_done;
    longint         timed_origin_ps;
    localparam int  OUTCOME_NEITHER = 0;
    localparam int  OUTCOME_OLD     = 1;
    localparam int  OUTCOME_NEW     = 2;

    // Pseudo-random streams, independent of the simulator
    localparam int RNG_INPUT  = 0;
    localparam int RNG_OUTPUT = 1;
    localparam int RNG_EVENTS = 2;
    int unsigned rng_state [3];

    function automatic int unsigned random_next(input int stream);
        int unsigned x;
        x = rng_state[stream];
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        rng_state[stream] = x;
        return x;
    endfunction

    function automatic int random_range(input int stream, input int low, input int high);
        return low + int'(random_next(stream) % (high - low + 1));
    endfunction

    // Report and count a failure
    task automatic fail(input string what);
        errors++;
        $display("%t BENCH FAIL %s", $realtime, what);
        if (errors >= ERROR_LIMIT) begin
            $display("BENCH FAIL stopped after %0d errors", errors);
            $fatal(1, "bench stopped on errors");
        end
    endtask

    // Fail and stop at once
    task automatic fail_stop(input string what);
        errors++;
        $display("%t BENCH FAIL %s", $realtime, what);
        $display("BENCH FAIL stopped after %0d errors", errors);
        $fatal(1, "bench stopped");
    endtask

    function automatic void note_progress();
        last_progress_edge = edge_now();
    endfunction

    // Clock phases
    task automatic clk_drive();
        @(posedge clk);
        #(clk_skew_ps * 1ps);
    endtask

    task automatic ctl_drive();
        @(posedge ctl_clk);
        #(ctl_skew_ps * 1ps);
    endtask

    // Clocks from time 0
    task automatic start_clocks();
        clk = 1'b0;
        ctl_clk = 1'b0;
        fork
            forever begin
                #(clk_low_ps * 1ps) clk = 1'b1;
                #(clk_high_ps * 1ps) clk = 1'b0;
            end
            begin
                #(ctl_offset_ps * 1ps);
                forever begin
                    ctl_clk = 1'b1;
                    #(2500ps) ctl_clk = 1'b0;
                    #(2500ps);
                end
            end
        join_none
    endtask

    // Reset windows, counted in rising edges of each clock
    always @(posedge clk) begin
        if (!rst_n) begin
            core_low_edges <= core_low_edges + 1;
            core_high_edges <= 0;
        end else begin
            core_high_edges <= core_high_edges + 1;
            if (core_high_edges >= RESET_LEAVES_EDGE)
                core_low_edges <= 0;
        end
    end

    always @(posedge ctl_clk) begin
        if (!ctl_rst_n) begin
            ctl_low_edges <= ctl_low_edges + 1;
            ctl_high_edges <= 0;
        end else begin
            ctl_high_edges <= ctl_high_edges + 1;
            if (ctl_high_edges >= RESET_LEAVES_EDGE)
                ctl_low_edges <= 0;
        end
    end

    wire core_in_reset = core_low_edges >= RESET_ACTS_EDGE && core_high_edges < RESET_LEAVES_EDGE;
    wire ctl_in_reset  = ctl_low_edges >= RESET_ACTS_EDGE && ctl_high_edges < RESET_LEAVES_EDGE;
    wire core_settled  = start_done && rst_n && core_high_edges >= 8;
    wire ctl_settled   = start_done && ctl_rst_n && ctl_high_edges >= 8;

    // Record line SRAM reads only while the core runs: once a core reset has
    // acted, and not from the fall of rst_n to the fourth edge after its
    // release. From a random start the macro pins can show a read before the
    // first reset has acted, and that read belongs to no block.
    always @(negedge clk) begin
        if (core_in_reset)
            core_reset_acted = 1'b1;
        record_reads(core_reset_acted && rst_n && core_high_edges >= RESET_LEAVES_EDGE);
    end

    // Check outputs held by a reset
    always @(negedge clk) begin
        if (core_in_reset && s_axis_tready !== 1'b0)
            fail($sformatf("s_axis_tready is %b after edge %0d of a core reset",
                           s_axis_tready, core_low_edges));
        if (core_in_reset && m_axis_tvalid !== 1'b0)
            fail($sformatf("m_axis_tvalid is %b after edge %0d of a core reset",
                           m_axis_tvalid, core_low_edges));
        if (core_settled && $isunknown({s_axis_tready, m_axis_tvalid}))
            fail("unknown s_axis_tready or m_axis_tvalid");
    end

    always @(negedge ctl_clk) begin
        if (ctl_in_reset && reg_ack !== 1'b0)
            fail($sformatf("reg_ack is %b after edge %0d of a control reset", reg_ack, ctl_low_edges));
        if (ctl_settled && $isunknown(reg_ack))
            fail("unknown reg_ack");
    end

    // Line SRAM bursts with the wrong number of reads
    task automatic report_burst_faults();
        if (burst_faults != burst_faults_seen) begin
            burst_faults_seen = burst_faults;
            fail(burst_fault);
        end
    endtask

    always @(negedge clk)
        report_burst_faults();

    // AXI4-Stream rules
    m_axis_hold: assert property (@(negedge clk) disable iff (!core_settled)
        m_axis_tvalid && !m_axis_tready |=>
            m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast))
        else fail("m_axis record changed or withdrawn before it was accepted");

    s_axis_hold: assert property (@(negedge clk) disable iff (!core_settled)
        s_axis_tvalid && !s_axis_tready |=>
            s_axis_tvalid && $stable({s_axis_tdata, s_axis_tlast, s_axis_tuser}))
        else fail("bench withdrew an s_axis beat before it was accepted");

    // Register port handshake
    reg_ack_rise: assert property (@(negedge ctl_clk) disable iff (!ctl_settled)
        $rose(reg_ack) |-> $past(reg_req))
        else fail("reg_ack rose without reg_req");

    reg_ack_hold: assert property (@(negedge ctl_clk) disable iff (!ctl_settled)
        reg_req && reg_ack |=> reg_ack)
        else fail("reg_ack fell while reg_req was high");

    reg_rdata_hold: assert property (@(negedge ctl_clk) disable iff (!ctl_settled)
        reg_ack && $past(reg_ack) && !reg_write |-> $stable(reg_rdata))
        else fail("reg_rdata changed while reg_ack was high");

    // Register transfer
    task automatic reg_access(input bit write, input logic [7:0] address,
                              input logic [31:0] data, output logic [31:0] rdata);
        int cycles;
        wait (!port_busy);
        port_busy = 1'b1;

        ctl_drive();
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = write ? data : 32'h0;

        // Wait for the acknowledge
        cycles = 0;
        transfer_cycles = 0;
        do begin
            @(negedge ctl_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < REG_TIMEOUT_CYCLES);
        if (reg_ack !== 1'b1)
            fail($sformatf("no reg_ack for %s of register %02h", write ? "write" : "read", address));
        rdata = reg_rdata;
        transfer_cycles = cycles;

        // Release and wait for the acknowledge to fall
        ctl_drive();
        reg_req = 1'b0;
        cycles = 0;
        do begin
            @(negedge ctl_clk);
            cycles++;
        end while (reg_ack !== 1'b0 && cycles < REG_TIMEOUT_CYCLES);
        if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack stuck after access to register %02h", address));
        transfer_cycles += cycles + 1;

        reg_transfers++;
        note_progress();
        port_busy = 1'b0;
    endtask

    task automatic reg_write_data(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    task automatic reg_read_data(input logic [7:0] address, output logic [31:0] data);
        reg_access(1'b0, address, 32'h0, data);
    endtask

    task automatic reg_check(input logic [7:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read_data(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: register %02h reads %h, expected %h under mask %h",
                           what, address, data, expected, mask));
    endtask

    // ID register and the search range of the cases
    task automatic check_id();
        logic [31:0] id;
        reg_read_data(REG_ID, id);
        if (id[31:8] !== BLOCK_ID || id[7:0] !== expected_h_range[7:0])
            fail($sformatf("ID reads %h, expected %h%02h", id, BLOCK_ID, expected_h_range[7:0]));
        else
            $display("%t ID %h, H_RANGE %0d", $realtime, id, id[7:0]);
    endtask

    // Offer one beat and hold it until it is accepted
    task automatic send_beat(input logic [33:0] beat);
        bit     accepted;
        longint edge_index;
        s_axis_tdata = beat[31:0];
        s_axis_tlast = beat[32];
        s_axis_tuser = beat[33];
        s_axis_tvalid = 1'b1;
        do begin
            @(negedge clk);
            accepted = s_axis_tready === 1'b1;
            edge_index = edge_now() + 1;
            if (!accepted)
                input_stall_cycles++;
            clk_drive();
        end while (!accepted);

        beats_accepted++;
        note_progress();
        if (beat[33]) begin
            frames_in++;
            $display("%t frame %0d starts, %0d beats sent", $realtime, frames_in, beats_accepted);
        end
        if (beat[33] && !stream_started) begin
            stream_started = 1'b1;
            stream_first_edge = edge_index;
            stream_beats = 0;
        end
        if (stream_started) begin
            stream_last_edge = edge_index;
            stream_beats++;
        end
    endtask

    task automatic input_idle(input int cycles);
        s_axis_tvalid = 1'b0;
        repeat (cycles) begin
            clk_drive();
            note_progress();
        end
    endtask

    // Wait for every expected record up to the next segment end
    task automatic wait_segment_records(input string what);
        longint start_edge;
        start_edge = edge_now();
        while (exp_mem[exp_ptr] !== EXP_END && !exp_mem[exp_ptr][66]) begin
            clk_drive();
            if (edge_now() - start_edge > WATCHDOG_CYCLES)
                fail_stop($sformatf("%s: record %0d never arrived", what, exp_ptr));
        end
    endtask

    // Drain: all records out and the engine idle
    task automatic drain();
        logic [31:0] status;
        int polls;
        s_axis_tvalid = 1'b0;
        wait_segment_records("drain");
        polls = 0;
        do begin
            reg_read_data(REG_STATUS, status);
            polls++;
        end while (status[STATUS_BUSY] !== 1'b0 && polls < DRAIN_POLL_LIMIT);
        if (status[STATUS_BUSY] !== 1'b0)
            fail("STATUS.BUSY stays set after the last record");
        $display("%t drained, %0d records checked", $realtime, records_checked);
        clk_drive();
    endtask

    // Frame starts back to back, each cutting the one before. Some frame is
    // in the engine throughout, so every STATUS read in between must show
    // RUNNING and BUSY. The sequencer idles for a cycle between the cut
    // frames, which a BUSY taken from the sequencer alone would show.
    task automatic status_under_frame_starts();
        logic [31:0] status;
        bit          reads_done;
        bit          accepted;
        int          starts;
        int          polls;

        $display("%t STATUS reads under back-to-back frame starts", $realtime);
        reg_write_data(REG_CTRL, 32'h1);
        reads_done = 1'b0;
        starts = 0;
        fork
            begin
                clk_drive();
                s_axis_tdata = 32'h0;
                s_axis_tlast = 1'b0;
                s_axis_tuser = 1'b1;
                s_axis_tvalid = 1'b1;
                do begin
                    @(negedge clk);
                    accepted = s_axis_tready === 1'b1;
                    if (accepted)
                        starts++;
                    clk_drive();
                end while (!(reads_done && accepted));
                s_axis_tvalid = 1'b0;
                s_axis_tuser = 1'b0;
            end
            begin
                wait (starts > 0);
                for (int read = 0; read < START_RUN_READS; read++) begin
                    reg_read_data(REG_STATUS, status);
                    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_RUNNING] !== 1'b1)
                        fail($sformatf("STATUS reads %h during back-to-back frame starts, RUNNING and BUSY expected",
                                       status));
                end
                reads_done = 1'b1;
            end
        join
        $display("%t %0d frame starts under %0d STATUS reads", $realtime, starts, START_RUN_READS);

        // Disable, wait for the cut frames to leave, clear their events
        reg_write_data(REG_CTRL, 32'h0);
        polls = 0;
        do begin
            reg_read_data(REG_STATUS, status);
            polls++;
        end while (status[STATUS_BUSY] !== 1'b0 && polls < DRAIN_POLL_LIMIT);
        if (status[STATUS_BUSY] !== 1'b0)
            fail("STATUS.BUSY stays set after the frame starts");
        reg_write_data(REG_STATUS, 32'hf);
        reg_check(REG_STATUS, '1, 32'h0, "STATUS after the frame starts");
    endtask

    // Core reset of the minimum length
    task automatic core_reset_pulse();
        count_bursts(1'b0);
        s_axis_tvalid = 1'b0;
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) clk_drive();
        rst_n = 1'b1;
    endtask

    task automatic ctl_reset_pulse();
        reg_req = 1'b0;
        ctl_rst_n = 1'b0;
        repeat (CTL_RESET_CYCLES) ctl_drive();
        ctl_rst_n = 1'b1;
    endtask

    // Core reset inside a segment, whose remaining records are dropped
    task automatic core_reset_in_segment(input int segment);
        $display("%t core reset in segment %0d after %0d beats", $realtime, segment, beats_accepted);
        discard_records = 1'b1;

        // Raise a write of ORIGIN just ahead of the reset. It waits for the
        // core through the whole reset and must land after the release.
        fork
            reg_write_data(REG_ORIGIN, ORIGIN_HELD);
            begin
                wait (reg_req === 1'b1);
                clk_drive();
                core_reset_pulse();
            end
        join

        // Check the reset values and the held write
        reg_check(REG_FRAME, '1, FRAME_RESET, "FRAME after a core reset");
        reg_check(REG_ORIGIN, '1, ORIGIN_HELD, "ORIGIN written while the core was in reset");
        check_id();

        repeat (RESET_LEAVES_EDGE + 2) clk_drive();
        count_bursts(1'b1);
        $display("%t core reset done, %0d records dropped", $realtime, records_discarded);
        exp_ptr = seg_exp_start[segment + 1];
        presented = 1'b0;
        previous_valid = 1'b0;
        discard_records = 1'b0;
    endtask

    // Control reset in the middle of a transfer while beats flow
    task automatic ctl_reset_in_transfer(input int cycle);
        side_busy = 1'b1;
        wait (!port_busy);
        port_busy = 1'b1;

        $display("%t control reset %0d cycles into a read of ID", $realtime, cycle);
        ctl_drive();
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = REG_ID;
        repeat (cycle) ctl_drive();
        ctl_reset_pulse();
        port_busy = 1'b0;

        check_id();
        side_busy = 1'b0;
    endtask

    // Both resets applied at one cycle of a register write
    task automatic both_resets_in_transfer(input int cycle);
        port_busy = 1'b1;
        ctl_drive();
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = REG_CTRL;
        reg_wdata = 32'h0;
        repeat (cycle) ctl_drive();

        // Assert both, the core reset at the next clk drive point
        discard_records = 1'b1;
        fork
            ctl_reset_pulse();
            begin
                clk_drive();
                core_reset_pulse();
            end
        join
        port_busy = 1'b0;

        reg_check(REG_FRAME, '1, FRAME_RESET, "FRAME after both resets");
        check_id();
        repeat (RESET_LEAVES_EDGE + 2) clk_drive();
        count_bursts(1'b1);
        presented = 1'b0;
        previous_valid = 1'b0;
        discard_records = 1'b0;
    endtask

    // Resets at the start of a run
    task automatic initial_reset(input bit exact);
        int core_cycles;
        int ctl_cycles;
        core_cycles = exact ? CORE_RESET_CYCLES : 3 * CORE_RESET_CYCLES;
        ctl_cycles = exact ? CTL_RESET_CYCLES : 2 * CTL_RESET_CYCLES;
        fork
            begin
                repeat (core_cycles) clk_drive();
                rst_n = 1'b1;
            end
            begin
                repeat (ctl_cycles) ctl_drive();
                ctl_rst_n = 1'b1;
            end
        join
        repeat (8) clk_drive();
        start_done = 1'b1;
        count_bursts(1'b1);
        $display("%t reset released (core %0d cycles, control %0d cycles)",
                 $realtime, core_cycles, ctl_cycles);
    endtask

    // Output ready for the next edge
    function automatic logic next_ready();
        case (ready_mode)
            1: begin
                // Random stalls of up to 300 cycles. Spells of long stalls
                // with one ready cycle between them let out fewer records
                // than the input makes, so the line buffer fills and stops
                // the input.
                if (ready_hold == 0) begin
                    ready_level = !ready_level;
                    if (heavy_phases > 0) begin
                        ready_hold = ready_level ? 1 : random_range(RNG_OUTPUT, 150, 300);
                        if (!ready_level)
                            heavy_phases--;
                    end else if (ready_level) begin
                        ready_hold = random_range(RNG_OUTPUT, 1, 200);
                        if (random_range(RNG_OUTPUT, 0, 9) == 0)
                            heavy_phases = random_range(RNG_OUTPUT, 8, 20);
                        if (!spell_done && records_checked > 0) begin
                            spell_done = 1'b1;
                            heavy_phases = 20;
                        end
                    end else begin
                        case (random_range(RNG_OUTPUT, 0, 3))
                            0, 1: ready_hold = random_range(RNG_OUTPUT, 1, 8);
                            2: ready_hold = random_range(RNG_OUTPUT, 9, 64);
                            default: ready_hold = random_range(RNG_OUTPUT, 65, 300);
                        endcase
                    end
                end
                ready_hold--;
                return ready_level;
            end
            2: return random_range(RNG_OUTPUT, 0, 15) != 0;
            default: return 1'b1;
        endcase
    endfunction

    // Compare one record with the next expected one
    task automatic check_record(input logic [63:0] data, input logic last, input longint valid_edge);
        logic [79:0] expected;
        bit          mismatch;
        longint      latency;

        if (discard_records) begin
            records_discarded++;
            return;
        end

        expected = exp_mem[exp_ptr];
        if (expected === EXP_END || expected[66]) begin
            fail($sformatf("extra record %h (last %b) after expected record %0d", data, last, exp_ptr));
            return;
        end

        // Keep the record for a compare against either of two segments
        if (capture_records) begin
            captured.push_back({last, data});
            exp_ptr++;
            records_checked++;
            return;
        end

        if (expected[65])
            mismatch = data[63:47] !== expected[63:47] || last !== expected[64];
        else
            mismatch = data !== expected[63:0] || last !== expected[64];
        if (mismatch && expected[65])
            fail($sformatf("record %0d is %h last %b, expected %h last %b in bits 63:47", exp_ptr,
                           data, last, expected[63:0], expected[64]));
        else if (mismatch)
            fail($sformatf("record %0d is %h last %b, expected %h last %b", exp_ptr, data, last,
                           expected[63:0], expected[64]));

        exp_ptr++;
        records_checked++;
        frame_records++;

        // Figures from non-void records
        if (!data[48]) begin
            if (measure_figures) begin
                if (nonvoid_records >= burst_end.size()) begin
                    fail($sformatf("no line SRAM burst recorded for record %0d", nonvoid_records));
                end else begin
                    latency = valid_edge - burst_end[nonvoid_records];
                    if (latency > longint'(latency_max))
                        latency_max = int'(latency);
                end
            end
            if (previous_valid && int'(data[63:55]) == previous_by && int'(data[54:49]) == previous_bx + 1)
                if (valid_edge - previous_first_valid > longint'(block_period_max))
                    block_period_max = int'(valid_edge - previous_first_valid);
            previous_valid = 1'b1;
            previous_bx = int'(data[54:49]);
            previous_by = int'(data[63:55]);
            previous_first_valid = valid_edge;
            nonvoid_records++;
        end else begin
            previous_valid = 1'b0;
        end

        if (last) begin
            frames_out++;
            if (data[48])
                $display("%t frame %0d out, %0d records, cut", $realtime, frames_out, frame_records);
            else
                $display("%t frame %0d out, %0d records", $realtime, frames_out, frame_records);
            frame_records = 0;
            previous_valid = 1'b0;
        end
    endtask

    // Record monitor and output ready
    task automatic record_monitor();
        longint edge_index;
        forever begin
            @(negedge clk);
            edge_index = edge_now() + 1;
            // Valid before the first core reset has acted is the start state
            if (m_axis_tvalid === 1'b1 && !presented && core_reset_acted && !core_in_reset) begin
                presented = 1'b1;
                first_valid_edge = edge_index;
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && start_done) begin
                check_record(m_axis_tdata, m_axis_tlast, first_valid_edge);
                presented = 1'b0;
                note_progress();
            end
            clk_drive();
            m_axis_tready = ready_held ? 1'b0 : next_ready();
            if (!m_axis_tready)
                output_stall_cycles++;
        end
    endtask

    // Watchdog on progress and on the length of the run
    task automatic watchdog();
        forever begin
            repeat (1000) @(posedge clk);
            if (edge_now() - last_progress_edge > WATCHDOG_CYCLES) begin
                $display("BENCH FAIL watchdog: no beat, record or register transfer for %0d cycles",
                         WATCHDOG_CYCLES);
                $display("%0d beats accepted, beat offered %b, s_axis_tready %b, m_axis_tvalid %b, next record %0d",
                         beats_accepted, s_axis_tvalid, s_axis_tready, m_axis_tvalid, exp_ptr);
                $fatal(1, "watchdog");
            end
            if (edge_now() > RUN_LIMIT_CYCLES) begin
                $display("BENCH FAIL watchdog: run longer than %0d cycles", RUN_LIMIT_CYCLES);
                $fatal(1, "watchdog");
            end
        end
    endtask

    // Search range named in a header comment of a stimulus file, or -1
    function automatic int parse_h_range(input string line);
        string upper;
        int    position;
        int    value;
        bit    digits;
        upper = line.toupper();
        if (upper.len() < 2 || upper.substr(0, 1) != "//")
            return -1;
        for (position = 0; position + 7 <= upper.len(); position++)
            if (upper.substr(position, position + 6) == "H_RANGE")
                break;
        if (position + 7 > upper.len())
            return -1;
        value = 0;
        digits = 1'b0;
        for (position = position + 7; position < upper.len(); position++) begin
            if (upper[position] >= "0" && upper[position] <= "9") begin
                value = value * 10 + int'(upper[position]) - int'("0");
                digits = 1'b1;
            end else if (digits) begin
                break;
            end
        end
        return digits ? value : -1;
    endfunction

    // Load a case and index its segments
    task automatic load_case(input string name);
        string stim_path;
        string exp_path;
        string line;
        int    file;
        int    index;
        logic [3:0] opcode;

        stim_path = {case_dir, "/", name, ".stim.hex"};
        exp_path = {case_dir, "/", name, ".exp.hex"};

        // Take H_RANGE from the first two header lines, else 8
        file = $fopen(stim_path, "r");
        if (file == 0) begin
            $display("BENCH FAIL cannot open %s", stim_path);
            $fatal(1, "missing case");
        end
        expected_h_range = -1;
        for (int header = 0; header < 2 && expected_h_range < 0; header++) begin
            line = "";
            void'($fgets(line, file));
            expected_h_range = parse_h_range(line);
        end
        $fclose(file);
        if (expected_h_range < 0)
            expected_h_range = 8;
        file = $fopen(exp_path, "r");
        if (file == 0) begin
            $display("BENCH FAIL cannot open %s", exp_path);
            $fatal(1, "missing case");
        end
        $fclose(file);

        // Fill with end marks, then read
        for (index = 0; index < STIM_DEPTH; index++)
            stim_mem[index] = '1;
        for (index = 0; index < EXP_DEPTH; index++)
            exp_mem[index] = '1;
        $readmemh(stim_path, stim_mem);
        $readmemh(exp_path, exp_mem);

        // Index the command stream
        segment_count = 1;
        seg_stim_start[0] = 0;
        seg_beats[0] = 0;
        stim_count = -1;
        for (index = 0; index < STIM_DEPTH; index++) begin
            opcode = stim_mem[index][95:92];
            if ($isunknown(stim_mem[index])) begin
                $display("BENCH FAIL unreadable command %0d in %s", index, stim_path);
                $fatal(1, "bad case");
            end
            if (opcode == OP_END) begin
                stim_count = index;
                break;
            end
            if (opcode == OP_BEAT)
                seg_beats[segment_count - 1]++;
            if (opcode == OP_SEGMENT) begin
                if (segment_count == MAX_SEGMENTS) begin
                    $display("BENCH FAIL more than %0d segments in %s", MAX_SEGMENTS, stim_path);
                    $fatal(1, "bad case");
                end
                seg_stim_start[segment_count] = index + 1;
                seg_beats[segment_count] = 0;
                segment_count++;
            end
        end
        if (stim_count < 0) begin
            $display("BENCH FAIL no end of stream in %s", stim_path);
            $fatal(1, "bad case");
        end

        // Index the expected records
        exp_count = -1;
        seg_exp_start[0] = 0;
        seg_records[0] = 0;
        index = 0;
        begin
            int segment;
            segment = 0;
            for (index = 0; index < EXP_DEPTH; index++) begin
                if ($isunknown(exp_mem[index])) begin
                    $display("BENCH FAIL unreadable record %0d in %s", index, exp_path);
                    $fatal(1, "bad case");
                end
                if (exp_mem[index] === EXP_END) begin
                    exp_count = index;
                    break;
                end
                if (exp_mem[index][66]) begin
                    segment++;
                    if (segment < MAX_SEGMENTS) begin
                        seg_exp_start[segment] = index + 1;
                        seg_records[segment] = 0;
                    end
                end else begin
                    seg_records[segment]++;
                end
            end
            if (exp_count < 0) begin
                $display("BENCH FAIL no end mark in %s", exp_path);
                $fatal(1, "bad case");
            end
            if (segment + 1 != segment_count) begin
                $display("BENCH FAIL %s has %0d segments, %s has %0d", stim_path, segment_count,
                         exp_path, segment + 1);
                $fatal(1, "bad case");
            end
        end

        $display("case %s: %0d commands, %0d records, %0d segments, H_RANGE %0d",
                 name, stim_count, exp_count - segment_count + 1, segment_count, expected_h_range);
    endtask

    // Run one segment of the command stream. A reset event is armed at
    // beat event_beat of the segment and fires at the next beat that meets
    // a record on m_axis, or at the last beat, so that it lands mid-traffic
    // on both ports.
    localparam int EVENT_NONE = 0;
    localparam int EVENT_CORE = 1;
    localparam int EVENT_CTL  = 2;

    task automatic run_segment(input int segment, input int event_kind, input int event_beat);
        int          ptr;
        int          beat_index;
        bit          event_done;
        logic [95:0] command;

        ptr = seg_stim_start[segment];
        exp_ptr = seg_exp_start[segment];
        beat_index = 0;
        event_done = event_kind == EVENT_NONE;
        $display("%t segment %0d: %0d beats, %0d records", $realtime, segment,
                 seg_beats[segment], seg_records[segment]);
        clk_drive();

        forever begin
            command = stim_mem[ptr];
            ptr++;
            case (command[95:92])
                OP_BEAT: begin
                    if (!event_done && beat_index >= event_beat &&
                        (m_axis_tvalid === 1'b1 || beat_index == seg_beats[segment] - 1)) begin
                        event_done = 1'b1;
                        if (event_kind == EVENT_CORE) begin
                            core_reset_in_segment(segment);
                            return;
                        end
                        side_busy = 1'b1;
                        fork
                            ctl_reset_in_transfer(random_range(RNG_EVENTS, 1, transfer_length));
                        join_none
                    end
                    if (timed_offset >= 0 && command[33] && stim_mem[ptr][95:92] == OP_POST) begin
                        timed_start(command[33:0], stim_mem[ptr], timed_offset);
                        ptr++;
                    end else begin
                        if (input_gaps && random_range(RNG_INPUT, 0, 3) == 0)
                            input_idle(random_range(RNG_INPUT, 1, 6));
                        send_beat(command[33:0]);
                    end
                    beat_index++;
                end

                OP_WRITE: begin
                    s_axis_tvalid = 1'b0;
                    reg_write_data(command[71:64], command[31:0]);
                    clk_drive();
                end

                // A posted write that is not timed waits for its transfer
                OP_POST: begin
                    s_axis_tvalid = 1'b0;
                    reg_write_data(command[71:64], command[31:0]);
                    clk_drive();
                end

                OP_OUTPUT: begin
                    wait (!port_busy);
                    ready_held = !command[0];
                    clk_drive();
                end

                OP_STALLED: begin
                    s_axis_tvalid = 1'b0;
                    wait (!port_busy);
                    @(negedge clk);
                    if (s_axis_tready !== 1'b0)
                        fail($sformatf("s_axis_tready is %b after the first beat of a frame that started behind two frames in the engine",
                                       s_axis_tready));
                    clk_drive();
                end

                OP_READ: begin
                    s_axis_tvalid = 1'b0;
                    reg_check(command[71:64], command[63:32], command[31:0],
                              $sformatf("command %0d", ptr - 1));
                    clk_drive();
                end

                OP_DRAIN:
                    drain();

                OP_IDLE:
                    input_idle(command[31:0]);

                OP_SEGMENT, OP_END: begin
                    s_axis_tvalid = 1'b0;
                    wait (!side_busy);
                    wait_segment_records($sformatf("segment %0d", segment));
                    $display("%t segment %0d done, %0d records checked", $realtime, segment,
                             records_checked);
                    return;
                end

                default: begin
                    $display("BENCH FAIL unknown opcode %h at command %0d", command[95:92], ptr - 1);
                    $fatal(1, "bad case");
                end
            endcase
        end
    endtask

    // Quiet period at the end: nothing more may arrive
    task automatic finish_run();
        logic [31:0] status;
        repeat (2000) clk_drive();
        if (exp_mem[exp_ptr] !== EXP_END && !exp_mem[exp_ptr][66])
            fail($sformatf("expected record %0d never arrived", exp_ptr));
        close_burst();
        report_burst_faults();
        reg_read_data(REG_STATUS, status);
        if (status[STATUS_BUSY] !== 1'b0)
            fail("STATUS.BUSY set at the end of the run");
        $display("%0d beats, %0d records checked, %0d dropped by resets, %0d register transfers",
                 beats_accepted, records_checked, records_discarded, reg_transfers);
        $display("%0d line SRAM bursts checked for their read count", bursts_checked);
        $display("s_axis_tready low for %0d cycles of offered beats, m_axis_tready low for %0d cycles",
                 input_stall_cycles, output_stall_cycles);
    endtask

    // Workload figures
    task automatic report_figures();
        longint cycles;
        int     lens_per_kcycle;
        if (!stream_started || stream_beats == 0) begin
            fail("no frame start in the workload");
            return;
        end
        cycles = stream_last_edge - stream_first_edge + 1;
        lens_per_kcycle = int'(stream_beats * 1000 / cycles);
        if (nonvoid_records != burst_end.size())
            fail($sformatf("%0d records but %0d line SRAM read bursts", nonvoid_records, burst_end.size()));
        if (block_period_max == 0)
            fail("no two records of one block row");
        $display("FIGURE lens_per_kcycle %0d", lens_per_kcycle);
        $display("FIGURE block_period_cycles %0d", block_period_max);
        $display("FIGURE record_latency_cycles %0d", latency_max);
        if (lens_per_kcycle < MIN_LENS_PER_KCYCLE)
            fail($sformatf("%0d lenses per 1000 cycles, below %0d", lens_per_kcycle, MIN_LENS_PER_KCYCLE));
        if (block_period_max > MAX_BLOCK_PERIOD)
            fail($sformatf("block period %0d cycles, above %0d", block_period_max, MAX_BLOCK_PERIOD));
        if (latency_max > MAX_RECORD_LATENCY)
            fail($sformatf("record latency %0d cycles, above %0d", latency_max, MAX_RECORD_LATENCY));
    endtask

    // Segment with the fewest beats
    function automatic int shortest_segment();
        int best;
        best = 0;
        for (int segment = 1; segment < segment_count; segment++)
            if (seg_beats[segment] < seg_beats[best])
                best = segment;
        return best;
    endfunction

    initial begin
        // Options
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.943;
        if (!$value$plusargs("case_dir=%s", case_dir))
            case_dir = "tests/cases";

        // Bench state
        rng_state[RNG_INPUT] = 32'h2545f491 ^ (seed * 32'h9e3779b9);
        rng_state[RNG_OUTPUT] = 32'h6c8e9cf5 ^ (seed * 32'h85ebca6b);
        rng_state[RNG_EVENTS] = 32'h3c6ef372 ^ (seed * 32'hc2b2ae35);
        for (int stream = 0; stream < 3; stream++)
            if (rng_state[stream] == 0)
                rng_state[stream] = 1;
        exp_ptr = 0;
        discard_records = 1'b0;
        records_checked = 0;
        records_discarded = 0;
        frames_out = 0;
        frame_records = 0;
        presented = 1'b0;
        first_valid_edge = 0;
        measure_figures = 1'b0;
        stream_started = 1'b0;
        stream_first_edge = 0;
        stream_last_edge = 0;
        stream_beats = 0;
        block_period_max = 0;
        latency_max = 0;
        nonvoid_records = 0;
        previous_valid = 1'b0;
        previous_bx = 0;
        previous_by = 0;
        previous_first_valid = 0;
        beats_accepted = 0;
        input_stall_cycles = 0;
        output_stall_cycles = 0;
        frames_in = 0;
        reg_transfers = 0;
        errors = 0;
        last_progress_edge = 0;
        input_gaps = 1'b0;
        ready_mode = 0;
        ready_hold = 0;
        ready_level = 1'b0;
        heavy_phases = 0;
        spell_done = 1'b0;
        start_done = 1'b0;
        core_reset_acted = 1'b0;
        core_low_edges = 0;
        core_high_edges = 0;
        ctl_low_edges = 0;
        ctl_high_edges = 0;
        port_busy = 1'b0;
        side_busy = 1'b0;
        burst_faults_seen = 0;
        ready_held = 1'b0;
        capture_records = 1'b0;
        timed_offset = -1;
        timed_done = 1'b0;
        timed_origin_ps = -1;

        // Inputs at time 0
        rst_n = 1'b0;
        ctl_rst_n = 1'b0;
        s_axis_tdata = 32'h0;
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = 1'b0;
        m_axis_tready = 1'b1;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'h0;
        reg_wdata = 32'h0;
        scan_en = 1'b0;
        scan_in = 16'h0;

        // Clocks
        $timeformat(-9, 3, " ns", 14);
        clk_low_ps = $rtoi(period_ns * 500.0 + 0.5);
        clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_low_ps;
        clk_skew_ps = clk_high_ps / 2;
        ctl_offset_ps = 300 + (seed * 1117) % 4000;
        ctl_skew_ps = 1250;
        set_clock(real'(clk_low_ps + clk_high_ps) / 1000.0, real'(clk_low_ps) / 1000.0);
        clear_bursts();
        start_clocks();
        $display("test %s, seed %0d, clk %0d ps, ctl_clk 5000 ps", test_name, seed,
                 clk_low_ps + clk_high_ps);

        // Tests in turn, each on its own case and from both resets
        split_tests(test_name);
        foreach (test_list[index]) begin
            select_case(test_list[index]);
            load_case(case_name);
            expect_burst_reads(expected_h_range);
            if (index == 0) begin
                fork
                    record_monitor();
                    watchdog();
                join_none
                initial_reset(test_list[index] == "reset_both");
            end else begin
                restart(test_list[index] == "reset_both");
            end
            start_test();
            $display("%t test %s on case %s", $realtime, test_list[index], case_name);

            check_id();
            transfer_length = transfer_cycles;
            $display("%t a register transfer takes %0d control cycles", $realtime, transfer_length);
            run_test(test_list[index]);
        end

        if (errors > 0) begin
            $display("BENCH FAIL %0d errors", errors);
            $fatal(1, "bench failed");
        end
        $display("BENCH PASS");
        $finish(0);
    end

    // Split a comma-separated list of tests
    function automatic void split_tests(input string list);
        int start;
        start = 0;
        test_list.delete();
        for (int position = 0; position <= list.len(); position++)
            if (position == list.len() || list[position] == ",") begin
                test_list.push_back(list.substr(start, position - 1));
                start = position + 1;
            end
    endfunction

    // Case of a test
    task automatic select_case(input string test);
        case (test)
            "workload", "backpressure", "registers", "malformed", "settings",
            "narrow", "cut", "short", "edges", "commit_wait":
                case_name = test;
            "reset_core", "reset_ctl", "reset_both", "reset_ack":
                case_name = "reset";
            default: begin
                $display("BENCH FAIL unknown test '%s'", test);
                $fatal(1, "unknown test");
            end
        endcase
    endtask

    // Both resets between two tests of one run
    task automatic restart(input bit exact);
        $display("%t both resets before the next test", $realtime);
        count_bursts(1'b0);
        s_axis_tvalid = 1'b0;
        reg_req = 1'b0;
        rst_n = 1'b0;
        ctl_rst_n = 1'b0;
        initial_reset(exact);
    endtask

    // Clear the state of the test before
    task automatic start_test();
        exp_ptr = 0;
        discard_records = 1'b0;
        records_checked = 0;
        records_discarded = 0;
        frames_out = 0;
        frame_records = 0;
        presented = 1'b0;
        measure_figures = 1'b0;
        stream_started = 1'b0;
        stream_beats = 0;
        block_period_max = 0;
        latency_max = 0;
        nonvoid_records = 0;
        previous_valid = 1'b0;
        beats_accepted = 0;
        input_stall_cycles = 0;
        output_stall_cycles = 0;
        frames_in = 0;
        reg_transfers = 0;
        input_gaps = 1'b0;
        ready_mode = 0;
        ready_hold = 0;
        ready_level = 1'b0;
        heavy_phases = 0;
        spell_done = 1'b0;
        ready_held = 1'b0;
        capture_records = 1'b0;
        timed_offset = -1;
        clear_bursts();
        bursts_checked = 0;
    endtask

    // Run one test on its loaded case
    task automatic run_test(input string test);
        case (test)
            "workload": begin
                measure_figures = 1'b1;
                for (int segment = 0; segment < segment_count; segment++)
                    run_segment(segment, EVENT_NONE, -1);
                finish_run();
                report_figures();
            end

            "backpressure": begin
                input_gaps = 1'b1;
                ready_mode = 1;
                for (int segment = 0; segment < segment_count; segment++)
                    run_segment(segment, EVENT_NONE, -1);
                finish_run();
                if (input_stall_cycles == 0)
                    fail("output backpressure never stopped the input");
            end

            "registers": begin
                for (int segment = 0; segment < segment_count; segment++)
                    run_segment(segment, EVENT_NONE, -1);
                status_under_frame_starts();
                finish_run();
            end

            "reset_core": begin
                ready_mode = 2;
                if (segment_count < 2)
                    fail("the reset case needs two segments");
                for (int segment = 0; segment < segment_count; segment++)
                    if (segment < segment_count - 1)
                        run_segment(segment, EVENT_CORE,
                                    random_range(RNG_EVENTS, seg_beats[segment] / 2,
                                                 3 * seg_beats[segment] / 4));
                    else
                        run_segment(segment, EVENT_NONE, -1);
                finish_run();
            end

            "reset_ctl": begin
                ready_mode = 2;
                for (int segment = 0; segment < segment_count; segment++)
                    run_segment(segment, EVENT_CTL,
                                random_range(RNG_EVENTS, seg_beats[segment] / 2,
                                             3 * seg_beats[segment] / 4));
                finish_run();
            end

            "reset_both": begin
                int segment;
                ready_mode = 2;
                segment = shortest_segment();
                for (int cycle = 0; cycle < transfer_length; cycle++) begin
                    $display("%t both resets at cycle %0d of a write", $realtime, cycle);
                    both_resets_in_transfer(cycle);
                    run_segment(segment, EVENT_NONE, -1);
                end
                exp_ptr = exp_count;
                finish_run();
            end

            "commit_wait": begin
                if (segment_count != 6)
                    fail_stop($sformatf("the commit_wait case has %0d segments, expected 6", segment_count));
                for (int segment = 0; segment < 2; segment++)
                    run_segment(segment, EVENT_NONE, -1);
                commit_timing(2, 4);
                exp_ptr = exp_count;
                finish_run();
            end

            "reset_ack": begin
                int segment;
                resets_after_ack();
                segment = shortest_segment();
                $display("%t segment %0d of the reset case after the last reset", $realtime, segment);
                run_segment(segment, EVENT_NONE, -1);
                exp_ptr = exp_count;
                finish_run();
            end

            default: begin
                for (int segment = 0; segment < segment_count; segment++)
                    run_segment(segment, EVENT_NONE, -1);
                finish_run();
            end
        endcase
    endtask

    // Time in ps, and the interval after which both clocks repeat their
    // phase. Take $realtime into a real first: Verilator 5.046 gives whole
    // ns when it is cast straight to an integer.
    function automatic longint now_ps();
        real now_ns;
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    function automatic longint clock_repeat_ps();
        longint a;
        longint b;
        longint rest;
        a = longint'(clk_low_ps) + longint'(clk_high_ps);
        b = 5000;
        while (b != 0) begin
            rest = a % b;
            a = b;
            b = rest;
        end
        return (longint'(clk_low_ps) + longint'(clk_high_ps)) * 5000 / a;
    endfunction

    // Offer a frame's first beat offset cycles after the reference edge of
    // a commit's request. Every request starts at the same phase of both
    // clocks, so its write lands the same number of cycles after that edge.
    task automatic timed_start(input logic [33:0] beat, input logic [95:0] post, input int offset);
        longint period;
        longint target;
        longint reference;

        s_axis_tvalid = 1'b0;
        period = clock_repeat_ps();
        if (timed_origin_ps < 0) begin
            @(posedge ctl_clk);
            timed_origin_ps = now_ps();
        end
        target = timed_origin_ps + (now_ps() + 2000 - timed_origin_ps + period - 1) / period * period;
        #((target - 1000 - now_ps()) * 1ps);
        reference = edge_now();

        fork
            reg_write_data(post[71:64], post[31:0]);
            begin
                clk_drive();
                while (edge_now() < reference + longint'(offset) - 1)
                    clk_drive();
                send_beat(beat);
                s_axis_tvalid = 1'b0;
                if (edge_now() != reference + longint'(offset))
                    fail($sformatf("first beat of the timed frame taken at offset %0d, not at %0d",
                                   edge_now() - reference, offset));
            end
        join
        timed_done = 1'b1;
    endtask

    // Captured records against those of a segment
    function automatic bit captured_match(input int segment);
        logic [79:0] expected;
        if (captured.size() != seg_records[segment])
            return 1'b0;
        foreach (captured[index]) begin
            expected = exp_mem[seg_exp_start[segment] + index];
            if (expected[65]) begin
                if (captured[index][63:47] !== expected[63:47] || captured[index][64] !== expected[64])
                    return 1'b0;
            end else if (captured[index] !== expected[64:0]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // One timed commit on the stimulus of segment late, whose posted commit
    // follows the first beat. The records must be those of segment late
    // (settings from before the commit) or of the segment after it (the
    // committed settings).
    task automatic timed_probe(input int late, input int offset, output int outcome);
        string settings;
        timed_offset = offset;
        timed_done = 1'b0;
        capture_records = 1'b1;
        captured.delete();
        run_segment(late, EVENT_NONE, -1);
        capture_records = 1'b0;
        timed_offset = -1;
        if (!timed_done)
            fail_stop($sformatf("segment %0d has no first beat followed by a posted write", late));
        if (captured_match(late)) begin
            outcome = OUTCOME_OLD;
            settings = "the settings from before the commit";
        end else if (captured_match(late + 1)) begin
            outcome = OUTCOME_NEW;
            settings = "the committed settings";
        end else begin
            outcome = OUTCOME_NEITHER;
            settings = "neither settings";
        end
        $display("%t first beat at offset %0d: %0d records with %s", $realtime, offset, captured.size(), settings);
        if (outcome == OUTCOME_NEITHER)
            fail($sformatf("records of segment %0d with its first beat at offset %0d match neither the settings before nor after the commit",
                           late, offset));
    endtask

    // Commits timed against first beats. A frame that starts at once gives
    // the last offset at which the frame keeps the settings from before the
    // commit, which is the cycle in which a commit of this phase lands. A
    // frame whose first beat then waits behind two frames must keep them at
    // that offset and one cycle before, and take the commit one cycle after.
    task automatic commit_timing(input int start_late, input int wait_late);
        int first;
        int last;
        int middle;
        int outcome;
        int landing;

        $display("%t commits timed against a frame that starts at once", $realtime);
        first = TIMED_FIRST;
        last = TIMED_LAST;
        timed_probe(start_late, first, outcome);
        if (outcome != OUTCOME_OLD) begin
            fail($sformatf("a frame whose first beat came long before the commit landed took its settings (offset %0d)",
                           first));
            return;
        end
        timed_probe(start_late, last, outcome);
        if (outcome != OUTCOME_NEW) begin
            fail($sformatf("a frame whose first beat came long after the commit landed kept the settings from before it (offset %0d)",
                           last));
            return;
        end
        while (last - first > 1) begin
            middle = (first + last) / 2;
            timed_probe(start_late, middle, outcome);
            if (outcome == OUTCOME_NEITHER)
                return;
            if (outcome == OUTCOME_OLD)
                first = middle;
            else
                last = middle;
        end
        landing = first;
        $display("%t a commit of this phase lands in the cycle of a first beat at offset %0d", $realtime, landing);

        $display("%t the same commits against a frame whose first beat waits", $realtime);
        for (int offset = landing - 1; offset <= landing + 1; offset++) begin
            timed_probe(wait_late, offset, outcome);
            if (offset < landing && outcome != OUTCOME_OLD)
                fail($sformatf("a waiting frame took the settings of a commit that landed one cycle after its first beat (offset %0d)",
                               offset));
            else if (offset == landing && outcome != OUTCOME_OLD)
                fail($sformatf("a waiting frame took the settings of a commit that landed in the cycle of its first beat (offset %0d)",
                               offset));
            else if (offset > landing && outcome != OUTCOME_NEW)
                fail($sformatf("a waiting frame kept the old settings after a commit that landed one cycle before its first beat (offset %0d)",
                               offset));
        end
    endtask

    // Write a register and reset the core once reg_ack has risen. reg_req
    // is held for hold more ctl_clk cycles, and rst_n falls reset_point
    // ctl_clk cycles after reg_ack is seen, for the minimum length.
    task automatic write_then_reset(input logic [7:0] address, input logic [31:0] data,
                                    input int hold, input int reset_point);
        int cycles;
        wait (!port_busy);
        port_busy = 1'b1;

        ctl_drive();
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        cycles = 0;
        do begin
            @(negedge ctl_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < REG_TIMEOUT_CYCLES);
        if (reg_ack !== 1'b1)
            fail_stop($sformatf("no reg_ack for the write of register %02h", address));

        fork
            begin
                repeat (hold + 1) ctl_drive();
                reg_req = 1'b0;
            end
            begin
                repeat (reset_point) ctl_drive();
                clk_drive();
                core_reset_pulse();
            end
        join

        cycles = 0;
        while (reg_ack !== 1'b0 && cycles < REG_TIMEOUT_CYCLES) begin
            @(negedge ctl_clk);
            cycles++;
        end
        if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack stuck after the write of register %02h and a core reset", address));
        reg_transfers++;
        note_progress();
        port_busy = 1'b0;

        repeat (RESET_LEAVES_EDGE + 2) clk_drive();
        count_bursts(1'b1);
    endtask

    // Send a frame of short lines, which a disabled engine must drop
    task automatic disabled_frame(input string what);
        logic [31:0] status;
        for (int line = 0; line < LOOSE_LINES; line++)
            for (int lens = 0; lens < LOOSE_LENSES; lens++)
                send_beat({line == 0 && lens == 0, lens == LOOSE_LENSES - 1, {4{8'(line * LOOSE_LENSES + lens)}}});
        input_idle(LOOSE_IDLE);
        reg_read_data(REG_STATUS, status);
        if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_BUSY] !== 1'b0)
            fail($sformatf("%s: STATUS reads %h after a frame, so the engine took it without a new enable",
                           what, status));
    endtask

    // Core resets after the acknowledge of a write to MU, CTRL and STATUS.
    // The reset clears the register, and the write must not be performed
    // again after the release. A refused commit sets REFUSED after the
    // reset, which a repeated STATUS write would clear.
    task automatic resets_after_ack();
        logic [7:0]  addresses [3];
        logic [31:0] values [3];
        string       what;

        addresses = '{REG_MU, REG_CTRL, REG_STATUS};
        values = '{32'h1234, 32'h1, 32'hf};
        exp_ptr = exp_count;
        foreach (addresses[which])
            for (int hold = 0; hold <= ACK_HOLD_LAST; hold++) begin
                $display("%t write of %h to register %02h, reg_req held %0d more ctl_clk cycles, rst_n asserted 0 to %0d ctl_clk cycles after reg_ack",
                         $realtime, values[which], addresses[which], hold, hold + 3);
                for (int point = 0; point <= hold + 3; point++) begin
                    what = $sformatf("write of %h to register %02h, reg_req held %0d more ctl_clk cycles, rst_n asserted %0d ctl_clk cycles after reg_ack",
                                     values[which], addresses[which], hold, point);
                    write_then_reset(addresses[which], values[which], hold, point);
                    case (addresses[which])
                        REG_MU:
                            reg_check(REG_MU, '1, MU_RESET, what);
                        REG_CTRL: begin
                            reg_check(REG_CTRL, '1, 32'h0, what);
                            disabled_frame(what);
                        end
                        default: begin
                            reg_write_data(REG_BLOCKS, 32'h0);
                            reg_write_data(REG_CTRL, 32'h2);
                            reg_check(REG_STATUS, 32'h1 << STATUS_REFUSED, 32'h1 << STATUS_REFUSED,
                                      {what, ", then a refused commit"});
                        end
                    endcase
                end
            end
    endtask

endmodule
