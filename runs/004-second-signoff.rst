Second whole sign-off run: SIGNOFF PASS
=======================================

The layout of commit aa2589d (RTL with the formatter's tlast reset, the
clock tree with the early SRAM branch, port buffers after the stitch, hold
repair on the routed database) was built to GDS by the flow and signed off
whole, in both modes at the slow, typical and fast corners, with
``signoff run signoff/pdaf.toml --out build/signoff/full -j 10 --record``
(46 minutes). The run wrote runs/signoff.csv.

.. code-block:: text

   PASS  lock, coverage, size, design, placement, structure, bench, grid,
         crossings, equiv, parasitics, electrical, slack, corners, macros,
         lvs, exceptions, constrained, clocks, sdc, power, routing, gatesim,
         ir, mutants, drc, rtl, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record (first recording)
   SIGNOFF PASS pdaf: 28 passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - run 003
     - run 004
   * - Setup slack, SS, ``func``
     - +15.4 ps
     - +22.7 ps
   * - Hold slack, worst corner
     - -11.2 ps (SS)
     - +15.0 ps (FF)
   * - Clock skew, insertion delay at SS
     - not read
     - 61.8 ps, 383 ps
   * - Port skew
     - not read
     - 24.8 ps
   * - Clock-pin slew at typical
     - not read
     - 38.1 ps (limit 60)
   * - Power on the workload, IR drop
     - 110.5 mW
     - 110.5 mW, 0.73% (5.1 mV)
   * - Router violations, DRC beyond stock
     - 0, 0
     - 0, 0 (99,865 stock markers)
   * - Cell area, utilization
     - 10,737 um2
     - 10,765 um2, 54.8%
   * - Cells after synthesis
     - 59,657
     - 59,479

The project's own scripts on the same layout: the scan shift simulation
passes on all 16 chains of the routed netlist, the four-state bench passes,
the layout check passes. The targets check fails on one item, the distance
of port flops from their edges: three west-edge flops lie beyond 40 um
(tlast's input flop 63.9 um, tuser's 42.3 um, ``s_axis_tready``'s 41.3 um),
while the east and north port flops are within 7.8 um. It stands in
signoff/pending. The SRAM clock pins arrive 48.6 ps ahead of
the flops on average, as the plan asks.

The block is therefore not signed off yet: the sign-off command passes, and
one target of the project's own checks is missed. The next layout run pulls
the port flops to their pins.

CI duration
-----------

``bash .ci/run`` on a clean clone of commit 99fb6c0 with an empty build
folder, as CI runs it, passed in 10.0 minutes (47 minutes of CPU): sign-off
groups lock, design, bench, mutants and coverage in 3.5 minutes, the
four-state bench, synthesis and placement in about 3, equivalence, the
layout check, the scan flush of the placed netlist, and the early sign-off
run in about 4.

Picture
-------

doc/images/routed.png is the routed and filled layout of this run, drawn
from its final DEF by flow/picture.tcl. At this scale the fill covers the
rows and the signal wires do not show; doc/images/placed.png shows the cell
placement.
