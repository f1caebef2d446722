// Tangerine-PDAF bench package

package pdaf_bench_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // Core clock as the bench generates it, in this package's time unit
    real clk_period = 0.0;
    real clk_first_rise = 0.0;

    // Line SRAM reads grouped into bursts
    localparam int BURST_GAP = 8;

    longint burst_end[$];
    longint last_read_edge = 0;
    longint read_edges = 0;
    bit     reads_recorded = 1'b0;

    // Read edges per burst. The macros are read at every fourth column and
    // at the first column of a block row, so a burst has 4 reads, or
    // 2 ceil(H_RANGE / 4) + 4 when it opens its block row.
    int    first_burst_reads = 0;
    bit    burst_counting = 1'b0;
    bit    burst_counted = 1'b0;
    int    burst_reads = 0;
    int    bursts_checked = 0;
    int    burst_faults = 0;
    string burst_fault = "";

    // Set the clock once, before the first rising edge
    function automatic void set_clock(real period_ns, real first_rise_ns);
        clk_period = period_ns * 1ns;
        clk_first_rise = first_rise_ns * 1ns;
    endfunction

    // Index of the latest rising edge of clk at or before now
    function automatic longint edge_now();
        if (clk_period <= 0.0)
            return -1;
        return longint'($floor(($realtime - clk_first_rise) / clk_period + 0.25));
    endfunction

    // Set the read count of a block row's first burst
    function automatic void expect_burst_reads(input int h_range);
        first_burst_reads = 2 * ((h_range + 3) / 4) + 4;
    endfunction

    // Check the read count of the burst that has just ended
    function automatic void close_burst();
        if (burst_counted)
            bursts_checked++;
        if (burst_counted && burst_reads != 4 && burst_reads != first_burst_reads) begin
            burst_faults++;
            burst_fault = $sformatf("line SRAM burst ending at edge %0d has %0d reads, expected 4 or %0d",
                                    last_read_edge, burst_reads, first_burst_reads);
        end
        burst_counted = 1'b0;
        burst_reads = 0;
    endfunction

    // Count bursts from the next one on, or stop. A reset cuts the burst
    // in progress, which is then left unchecked.
    function automatic void count_bursts(input bit on);
        burst_counting = on && first_burst_reads > 0;
        burst_counted = 1'b0;
        burst_reads = 0;
    endfunction

    // Record reads from the next edge on, or stop. Reads are not recorded
    // until the bench turns this on.
    function automatic void record_reads(input bit on);
        reads_recorded = on;
    endfunction

    // Record a read edge. The macros of one block row read on the same edge,
    // so a repeated edge is counted once.
    function automatic void note_read();
        longint edge_index;
        edge_index = edge_now();
        if (!reads_recorded || edge_index < 0 || (read_edges > 0 && edge_index == last_read_edge))
            return;
        if (read_edges > 0 && edge_index - last_read_edge < longint'(BURST_GAP)) begin
            if (burst_end.size() > 0)
                burst_end[burst_end.size() - 1] = edge_index;
            burst_reads++;
        end else begin
            burst_end.push_back(edge_index);
            close_burst();
            burst_counted = burst_counting;
            burst_reads = 1;
        end
        last_read_edge = edge_index;
        read_edges++;
    endfunction

    // Forget recorded bursts
    function automatic void clear_bursts();
        burst_end.delete();
        read_edges = 0;
        burst_counted = 1'b0;
        burst_reads = 0;
    endfunction

endpackage
