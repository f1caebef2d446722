// Tangerine-PDAF four-state bench

module pdaf_fourstate_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Resets at their minimum lengths
    localparam int CORE_RESET_CYCLES = 16;
    localparam int CTL_RESET_CYCLES  = 4;

    // Checked window, counted in clk cycles after both releases
    localparam int SETTLE_CYCLES = 4;
    localparam int CHECK_CYCLES  = 2000;

    localparam int REG_TIMEOUT_CYCLES = 400;
    localparam int RECORD_TIMEOUT     = 1500;
    localparam int ERROR_LIMIT        = 10;

    // Registers
    localparam logic [7:0] REG_CTRL   = 8'h00;
    localparam logic [7:0] REG_STATUS = 8'h01;
    localparam logic [7:0] REG_FRAME  = 8'h02;
    localparam logic [7:0] REG_ORIGIN = 8'h03;
    localparam logic [7:0] REG_BLOCKS = 8'h04;
    localparam logic [7:0] REG_ID     = 8'h07;

    // Frame geometry: one block, Y0 = 4, BY = 1
    localparam int LINES = 16;
    localparam int FIRST_LINE = 4;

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

    int     errors;
    bit     checking;
    int     checked_cycles;
    int     records;
    bit     reading;
    int     h_range;
    int     width;
    int     x0;
    logic [31:0] lfsr;

    // Report and count a failure
    task automatic fail(input string what);
        errors++;
        $display("%t BENCH FAIL %s", $realtime, what);
        if (errors >= ERROR_LIMIT) begin
            $display("BENCH FAIL stopped after %0d errors", errors);
            $fatal(1, "four-state bench stopped");
        end
    endtask

    // Clocks: clk 943 ps, ctl_clk 5 ns with an offset
    initial begin
        clk = 1'b0;
        forever begin
            #472ps clk = 1'b1;
            #471ps clk = 1'b0;
        end
    end

    initial begin
        ctl_clk = 1'b0;
        #1300ps;
        forever begin
            ctl_clk = 1'b1;
            #2500ps ctl_clk = 1'b0;
            #2500ps;
        end
    end

    // Drive a quarter period after each rising edge
    task automatic clk_drive();
        @(posedge clk);
        #236ps;
    endtask

    task automatic ctl_drive();
        @(posedge ctl_clk);
        #1250ps;
    endtask

    // Control outputs are never unknown in the checked window
    always @(negedge clk) begin
        if (checking) begin
            checked_cycles++;
            if ($isunknown(s_axis_tready))
                fail($sformatf("s_axis_tready is %b", s_axis_tready));
            if ($isunknown(m_axis_tvalid))
                fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
            if ($isunknown(m_axis_tlast))
                fail($sformatf("m_axis_tlast is %b", m_axis_tlast));
            if ($isunknown(reg_ack))
                fail($sformatf("reg_ack is %b", reg_ack));
            if ($isunknown(scan_out))
                fail($sformatf("scan_out is %h", scan_out));

            // Data outputs only while their valid is 1
            if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
                fail($sformatf("m_axis_tdata is %h with m_axis_tvalid", m_axis_tdata));
            if (reg_ack === 1'b1 && reading && $isunknown(reg_rdata))
                fail($sformatf("reg_rdata is %h with reg_ack after a read", reg_rdata));
        end
    end

    // Count records
    always @(negedge clk) begin
        if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            records++;
            $display("%t record %h, last %b", $realtime, m_axis_tdata, m_axis_tlast);
        end
    end

    // Register transfer with the four-phase handshake
    task automatic reg_access(input bit write, input logic [7:0] address,
                              input logic [31:0] data, output logic [31:0] rdata);
        int cycles;
        ctl_drive();
        reading = !write;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = write ? data : 32'hx;
        cycles = 0;
        do begin
            @(negedge ctl_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < REG_TIMEOUT_CYCLES);
        if (reg_ack !== 1'b1)
            fail($sformatf("no reg_ack for register %02h", address));
        rdata = reg_rdata;

        // Release, with the request fields unknown again
        ctl_drive();
        reg_req = 1'b0;
        reg_write = 1'bx;
        reg_addr = 8'hx;
        reg_wdata = 32'hx;
        cycles = 0;
        do begin
            @(negedge ctl_clk);
            cycles++;
        end while (reg_ack !== 1'b0 && cycles < REG_TIMEOUT_CYCLES);
        if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack stuck after register %02h", address));
        reading = 1'b0;
    endtask

    task automatic reg_write_data(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    // Lens data from a 32-bit LFSR
    function automatic logic [31:0] next_lens();
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        return lfsr;
    endfunction

    // Send one frame, with the beat fields unknown between beats
    task automatic send_frame();
        for (int line = 0; line < LINES; line++) begin
            for (int lens = 0; lens < width; lens++) begin
                s_axis_tdata = next_lens();
                s_axis_tlast = lens == width - 1;
                s_axis_tuser = line == 0 && lens == 0;
                s_axis_tvalid = 1'b1;
                do
                    @(negedge clk);
                while (s_axis_tready !== 1'b1);
                clk_drive();
                s_axis_tvalid = 1'b0;
                s_axis_tdata = 32'hx;
                s_axis_tlast = 1'bx;
                s_axis_tuser = 1'bx;
            end
            $display("%t line %0d sent", $realtime, line);
        end
    endtask

    initial begin
        logic [31:0] value;
        int          waited;

        errors = 0;
        checking = 1'b0;
        checked_cycles = 0;
        records = 0;
        reading = 1'b0;
        lfsr = 32'h1d87_2b41;
        $timeformat(-9, 3, " ns", 12);

        // Start with both resets low and unqualified inputs unknown
        rst_n = 1'b0;
        ctl_rst_n = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 32'hx;
        s_axis_tlast = 1'bx;
        s_axis_tuser = 1'bx;
        m_axis_tready = 1'b1;
        reg_req = 1'b0;
        reg_write = 1'bx;
        reg_addr = 8'hx;
        reg_wdata = 32'hx;
        scan_en = 1'b0;
        scan_in = 16'hx;
        $display("four-state start, resets for %0d clk and %0d ctl_clk cycles", CORE_RESET_CYCLES,
                 CTL_RESET_CYCLES);

        // Release each reset after its minimum length
        fork
            begin
                repeat (CORE_RESET_CYCLES) clk_drive();
                rst_n = 1'b1;
            end
            begin
                repeat (CTL_RESET_CYCLES) ctl_drive();
                ctl_rst_n = 1'b1;
            end
        join
        repeat (SETTLE_CYCLES) clk_drive();
        checking = 1'b1;
        $display("%t resets released, checking outputs for %0d cycles", $realtime, CHECK_CYCLES);

        // Window for this build's search range
        reg_access(1'b0, REG_ID, 32'h0, value);
        h_range = value[7:0];
        x0 = (h_range + 3) / 4 * 4;
        width = x0 + 16 + h_range;
        $display("%t ID %h, W %0d, X0 %0d", $realtime, value, width, x0);

        // Commit a one-block window and enable
        reg_write_data(REG_FRAME, {4'd0, 12'(LINES), 5'd0, 11'(width)});
        reg_write_data(REG_ORIGIN, {4'd0, 12'(FIRST_LINE), 6'd0, 10'(x0)});
        reg_write_data(REG_BLOCKS, {7'd0, 9'd1, 10'd0, 6'd1});
        reg_write_data(REG_CTRL, 32'h3);
        reg_access(1'b0, REG_STATUS, 32'h0, value);
        if (value[0] !== 1'b0)
            fail($sformatf("commit refused, STATUS %h", value));

        send_frame();

        // Stall the output for a while, then wait for the record
        m_axis_tready = 1'b0;
        repeat (100) clk_drive();
        m_axis_tready = 1'b1;
        waited = 0;
        while (records == 0 && waited < RECORD_TIMEOUT) begin
            clk_drive();
            waited++;
        end
        if (records != 1)
            fail($sformatf("%0d records, expected 1", records));

        // Idle to the end of the window
        while (checked_cycles < CHECK_CYCLES)
            clk_drive();
        checking = 1'b0;
        $display("%t %0d cycles checked, %0d record", $realtime, checked_cycles, records);

        if (errors > 0) begin
            $display("BENCH FAIL %0d errors", errors);
            $fatal(1, "four-state bench failed");
        end
        $display("BENCH PASS");
        $finish(0);
    end

endmodule
