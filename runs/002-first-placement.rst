First placement on the designed floorplan
=========================================

The flow ran from an empty build folder on a clean clone of commit 8899830
(H_RANGE = 6), exactly as CI runs it (``bash .ci/run``), with 8 threads. It
took 10.5 minutes in all, of which the placement flow was about 2.

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Cell area after synthesis, after the scan swap
     - 8,689 um2, 9,632 um2 (x 1.113 estimated)
   * - Core
     - 337.4 x 211.7 um (71,431 um2), die 341.8 x 216.0 um
   * - Utilization at the floorplan, after placement
     - 52.8%, 53.4% (layout check)
   * - Scan chains
     - 15 chains of 855 or 856 flops on ``clk``, chain 15 with 114 on
       ``ctl_clk``
   * - Worst setup slack at SS, ``func``, after repair
     - +31.3 ps (ideal clocks, estimated wires)
   * - Worst setup slack at FF
     - +204.6 ps
   * - TNS
     - 0
   * - Flavours after repair
     - LVT 27.5%, RVT 66.5%, SLVT 6.0%

Synthesis's own estimate met the clock with 1 ps to spare. Global placement
reported a worst slack of -33 ps at its last timing-driven iteration, and
repair removed 1,384 buffers, inserted 886 and resized 22,890 cells (18,000
of them Vt swaps) to reach +31.3 ps. The bar for this stage is -47 ps
(5% of the period), so no RTL path had to be changed.

The picture (doc/images/placed.png) shows the two macro bands, the dense
centre band, the channels filled with slice logic, and west and east regions
that hold little beyond the port logic. The east region is lightly used
because the tensor and solve sit in the centre band next to the correlator.

Checks in the same run
----------------------

- Sign-off groups lock, design, bench, mutants and coverage: PASS. Mutants
  28 of 30 and 17 of 20 caught in the first CI draw; the survivors are
  listed in tb/README.rst.
- Equivalence of the placed netlist with the RTL: PASS.
- Layout check (utilization, keep-outs, pin sides, macro orientation,
  chains, routing layers): PASS.
- ``signoff run --early`` on the placed DEF: lock, placement (taps),
  exceptions, constrained and sdc pass in both modes (57,590 timed
  endpoints, 14 exceptions, longest maximum delay 0.943 ns).

Not run: clock tree, hold repair, routing, and every check that needs them.
