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

    // Record a read edge. The macros of one block row read on the same edge,
    // so a repeated edge is counted once.
    function automatic void note_read();
        longint edge_index;
        edge_index = edge_now();
        if (edge_index < 0 || (read_edges > 0 && edge_index == last_read_edge))
            return;
        if (read_edges > 0 && burst_end.size() > 0 && edge_index - last_read_edge < longint'(BURST_GAP))
            burst_end[burst_end.size() - 1] = edge_index;
        else
            burst_end.push_back(edge_index);
        last_read_edge = edge_index;
        read_edges++;
    endfunction

    // Forget recorded bursts
    function automatic void clear_bursts();
        burst_end.delete();
        read_edges = 0;
    endfunction

endpackage
