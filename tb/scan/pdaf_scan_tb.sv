// Tangerine-PDAF scan shift bench

module pdaf_scan_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int  CHAINS = 16;
    localparam int  CORE_CHAINS = 15;
    localparam real SHIFT_PERIOD_NS = 10.0;

    // Zeros shifted ahead of the pattern, beyond the longest chain
    localparam int FILL_MARGIN = 4;

    // Pattern bits shifted beyond the longest chain
    localparam int PATTERN_MARGIN = CHAINS + 12;

    logic        clk = 1'b0;
    logic        ctl_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ctl_rst_n = 1'b0;
    logic [31:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tuser = 1'b0;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    wire         m_axis_tlast;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire  [31:0] reg_rdata;
    wire         reg_ack;
    logic        scan_en = 1'b1;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    pdaf dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ctl_clk       (ctl_clk),
        .ctl_rst_n     (ctl_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_ack       (reg_ack),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both shift clocks, rising together
    always #(SHIFT_PERIOD_NS / 2) clk = ~clk;
    always #(SHIFT_PERIOD_NS / 2) ctl_clk = ~ctl_clk;

    // Chain table: {invert, length[15:0]} per chain
    logic [16:0] table_word [0:CHAINS-1];
    int          chain_length [CHAINS];
    bit          chain_invert [CHAINS];
    int          longest;

    // Results per chain
    logic        fill_value [CHAINS];
    int          measured_length [CHAINS];
    int          mismatches [CHAINS];
    int          first_mismatch [CHAINS];
    logic        first_expected [CHAINS];
    logic        first_seen [CHAINS];

    // Pattern bit j of chain k: a walking 1 at j = k, three zeros, then 0110 repeated
    function automatic logic pattern_bit(int chain, int j);
        if (j <= chain)
            return j == chain;
        if (j < chain + 4)
            return 1'b0;
        return (j - chain - 4) % 4 inside {1, 2};
    endfunction

    function automatic string clock_name(int chain);
        return chain < CORE_CHAINS ? "clk" : "ctl_clk";
    endfunction

    // Stop at once where going on is pointless
    task automatic abort(string what);
        $display("BENCH FAIL %s", what);
        $fatal(1, "scan bench stopped");
    endtask

    // Read the chain table that the flow's chain file gives
    task automatic read_table();
        string path;

        if (!$value$plusargs("chain_table=%s", path))
            abort("no chain table given (+chain_table=FILE)");
        for (int k = 0; k < CHAINS; k++)
            table_word[k] = 'x;
        $readmemh(path, table_word);

        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if ($isunknown(table_word[k]))
                abort($sformatf("%s has no word for chain %0d", path, k));
            chain_length[k] = table_word[k][15:0];
            chain_invert[k] = table_word[k][16];
            if (chain_length[k] == 0)
                abort($sformatf("%s gives chain %0d no flops", path, k));
            if (chain_length[k] > longest)
                longest = chain_length[k];
        end
        $display("scan: chain table %s, longest chain %0d flops", path, longest);
    endtask

    // Shift one bit into every chain per cycle and sample scan_out at the falling edge
    task automatic shift(int cycles, bit pattern);
        for (int n = 0; n < cycles; n++) begin
            for (int k = 0; k < CHAINS; k++)
                scan_in[k] = pattern ? pattern_bit(k, n) : 1'b0;

            @(posedge clk);
            @(negedge clk);
            if (pattern)
                compare(n);
        end
    endtask

    // Compare the pattern cycle n of every chain with the table's length and inversion
    task automatic compare(int n);
        for (int k = 0; k < CHAINS; k++) begin
            int   j = n - chain_length[k] + 1;
            logic expected = (j >= 0 ? pattern_bit(k, j) : 1'b0) ^ chain_invert[k];
            logic seen = scan_out[k];

            if (measured_length[k] < 0 && !$isunknown(fill_value[k]) && seen !== fill_value[k])
                measured_length[k] = n - k + 1;
            if (seen !== expected) begin
                if (mismatches[k] == 0) begin
                    first_mismatch[k] = n;
                    first_expected[k] = expected;
                    first_seen[k] = seen;
                end
                mismatches[k]++;
            end
        end
    endtask

    initial begin
        int fill_cycles;
        int pattern_cycles;
        int passed;

        read_table();
        fill_cycles = longest + FILL_MARGIN;
        pattern_cycles = longest + PATTERN_MARGIN;

        // Fill every chain with zeros
        $display("scan: scan_en = 1, clk and ctl_clk at %0.1f ns", SHIFT_PERIOD_NS);
        $display("scan: shifting %0d zeros", fill_cycles);
        shift(fill_cycles, 1'b0);
        for (int k = 0; k < CHAINS; k++) begin
            fill_value[k] = scan_out[k];
            measured_length[k] = -1;
            mismatches[k] = 0;
        end

        // Flush the marker and pattern
        $display("scan: shifting %0d pattern bits (walking 1, then 0110)", pattern_cycles);
        shift(pattern_cycles, 1'b1);

        // Report each chain
        passed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            string faults;

            faults = "";
            if ($isunknown(fill_value[k])) begin
                faults = {faults, "; scan_out unknown after the zero fill"};
            end else begin
                if (fill_value[k] !== chain_invert[k])
                    faults = {faults, $sformatf("; zeros leave as %b, expected %b", fill_value[k], chain_invert[k])};
                if (measured_length[k] < 0)
                    faults = {faults, "; the walking 1 never leaves"};
                else if (measured_length[k] != chain_length[k])
                    faults = {faults, $sformatf("; the walking 1 leaves after %0d shifts", measured_length[k])};
            end
            if (mismatches[k] != 0)
                faults = {faults, $sformatf("; %0d bits differ, the first at shift %0d (expected %b, saw %b)",
                                            mismatches[k], first_mismatch[k] + 1, first_expected[k],
                                            first_seen[k])};

            if (faults == "") begin
                $display("scan: chain %2d  length %4d  invert %0d  %s  pass", k, chain_length[k],
                         chain_invert[k], clock_name(k));
                passed++;
            end else begin
                $display("scan: chain %2d  length %4d  invert %0d  %s  FAIL", k, chain_length[k],
                         chain_invert[k], clock_name(k));
                $display("BENCH FAIL chain %0d: %s", k, faults.substr(2, faults.len() - 1));
            end
        end

        $display("scan: %0d of %0d chains pass", passed, CHAINS);
        if (passed != CHAINS)
            $fatal(1, "scan chains fail");
        $display("BENCH PASS");
        $finish;
    end

endmodule
