First whole sign-off run
========================

The layout was taken through clock tree, global and detailed routing, fill
and the GDS merge, from the RTL of commit bdbd0cc (H_RANGE = 6, before the
formatter's tlast reset) with the clock-tree and routing scripts as they
stood before they were committed, and the whole sign-off ran once on it in
both modes at the slow and fast corners (``signoff run signoff/pdaf.toml
--out build/signoff/full -j 8``, about 52 minutes).

Verdict: SIGNOFF FAIL, 23 checks passed, 6 failed.

.. code-block:: text

   FAIL  structure    unread_input: reg_wdata[28], reg_wdata[29], reg_wdata[30], reg_wdata[31]
   FAIL  electrical   port_buffers: scan_out[0] meets logic with no buffer
   FAIL  slack        hold/func/SS: -0.011199 ns, scan_in[10] to u_in.wr_addr[5]$_DFF_P_/SI
   FAIL  slack        hold/shift/SS: -0.011199 ns, the same path
   FAIL  gatesim      synth/test=workload and final/test=workload, from every
                      random start: 504 records but 505 line SRAM read bursts
   FAIL  rtl          u_fmt.m_axis_tlast next state differs from the RTL
   ERROR record       runs/signoff.csv has no row yet
   figures: setup_slack_ns=0.015427 hold_slack_ns=-0.011199 power_mw=110.49
            core_area_um2=71431 cell_area_um2=10737 synth_cells=59657

Passed: lock, placement, size, coverage, design, grid, bench, macros, equiv,
crossings, lvs, parasitics, corners, routing, power, exceptions, clocks,
constrained, sdc, ir, mutants, drc, goals.

Diagnosis and fixes
-------------------

- ``rtl``: the layout was older than the RTL. The four-state simulation had
  found m_axis_tlast unknown after reset, and its reset (commit dd5644b)
  landed while this layout was being built. A layout from the current RTL
  removes it.
- ``structure``: no register has a field in bits 31 to 28, so those write
  data bits are read by nothing. They are listed under ``[[allow]]`` with
  that reason.
- ``electrical``: the flow buffers every port; scan_out[0] had lost its
  buffer when the stitch connected it to its chain's last flop. The layout
  flow now buffers the scan outputs after the stitch.
- ``slack``: one hold miss of 11 ps from the scan_in[10] port into the first
  flop of its chain, after routing. Hold is repaired again on the routed
  database.
- ``gatesim``: from a random start state the slices' macro pin flops, which
  have no reset, can read a macro before the core reset acts. The bench
  counted that read as a burst. The bench now records bursts only after the
  core reset has acted, as the gate-level rules require.

The second run (runs/004) was made after these fixes.
