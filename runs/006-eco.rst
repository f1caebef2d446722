ECO of the revised sensor part on the signed-off database
=========================================================

The ECO (plan, ECO section) was taken on the routed database of runs/005.
Its RTL and testbench changes are the patches in eco/, which ``make
eco-src`` applies to copies in ``build/eco/src``. ``make eco`` synthesizes
the patched RTL with the frozen script and settings, finds by simulation of
both netlists which register and macro inputs changed, copies those cones
into the routed database, places the new cells with every other cell
locked, routes the touched nets incrementally, repairs the new paths, and
writes fill, the final database and the GDS (flow/eco/). The whole stage
takes about 2 minutes.

Patch
-----

Synthesis of the patched RTL keeps every frozen register name and adds one,
``u_in.wr_odd``. The comparison of the two netlists on 512 random patterns
a net found 64 changed inputs (the ``stage_data`` D pins) and the new
register, and nothing removed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Cells
   * - Added by the patch (68)
     - 64 AO32x1 (the swap), 1 AND2x2 (parity gate), 1 INVx2 and 1 INVx1
       (select), 1 SDFHx1 (``u_in.wr_odd``, on the leaf clock net of a flop
       3.5 um away and on scan chain 8)
   * - Added by repair (69)
     - 68 HB1xp67 hold buffers on the new staging paths, 1 BUFx2 for slew
   * - Resized
     - the select inverter, INVx1 to INVx4
   * - Removed (16)
     - the BUFx2 hold buffers of the old staging paths
   * - Moved
     - none

Sign-off's frozen check counts 137 cells added, 16 removed, none moved and
304 nets rerouted, within the ECO's goals of 68 to 150 added and at most 20
removed. Outline, pins, pin order and macro placement are unchanged, and the
clock tree differs only by the new sink.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - Frozen layout, flow's final report
     - +14.6
     - +15.3
   * - After incremental routing, before repair
     - -59.4 (the 64-load select)
     - +16.0
   * - After repair (flow's estimate)
     - +14.6
     - +16.0

The select net from ``wr_odd`` drives 64 mux inputs and missed setup by
59 ps before repair, which buffered and resized it. The new paths keep at
least 312 ps of setup slack after repair. Every detailed route ended with
no violation, and no antenna violation was left.

Checks
------

- Equivalence of the ECO's final netlist with the patched RTL (scan outputs
  removed, ``scan_en`` at 0): equivalent. The same check on the unpatched
  frozen netlist fails at ``wd_in[30]``, as it should.
- Layout check on the final DEF: pass, chains of 856, 855 (14 of them) and
  114 flops.
- ECO testbench (eco/README.rst) on the patched RTL: all twelve runs pass,
  with the bench figures of the frozen design (1000 lenses a kilocycle, a
  64-cycle block period, 75 cycles of record latency).

Whole sign-off
--------------

``signoff run signoff/pdaf_eco.toml --record`` on the ECO's layout of
commit 4f3237a (the same frozen layout as runs/005) wrote the ECO's rows of
runs/signoff.csv:

.. code-block:: text

   PASS  lock, rebuilt, placement, size, structure, design, coverage, bench,
         grid, macros, parasitics, electrical, crossings, slack, corners,
         equiv, mutants, frozen, lvs, exceptions, constrained, clocks, sdc,
         power, routing, gatesim, ir, drc, rtl, goals
   N/A   antenna, levels, faults, record (recorded)
   figures: synth_cells=59953 die_area_um2=73810 cell_area_um2=10934
            power_mw=110.7 setup_slack_ns=0.019307 hold_slack_ns=0.016596
   SIGNOFF PASS pdaf_eco: 30 passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pdaf`` (runs/005)
     - ``pdaf_eco``
   * - Setup slack, SS, ``func``
     - +19.0 ps
     - +19.3 ps
   * - Hold slack, FF
     - +16.4 ps
     - +16.6 ps
   * - Clock skew, insertion delay at SS
     - 36.7 ps, 359 ps
     - 37.0 ps, 359 ps
   * - Port skew
     - 19.8 ps
     - 20.1 ps
   * - Static IR drop, power
     - 0.91%, 110.7 mW
     - 0.91%, 110.7 mW
   * - Placed cells, cell area
     - 74,027, 10,923 um2
     - 74,148, 10,934 um2
   * - Mutants caught, control mutants
     - 93.3%, 100%
     - 93.3%, 100%

The two surviving mutants are the frozen design's (eco/README.rst gives
the argument for each). The rtl check proves 41,027 of 41,703 compare
points and rests the other 676, in the SAD lanes' adders, on 20,000 random
cycles, as it does for the frozen design. The project's own scripts pass on
the ECO's layout: the scan shift simulation on all 16 chains (chain 8 now
856 flops long), the four-state simulation of the patched RTL, the targets
check (port flops within 23.9, 35.5 and 31.4 um of their pins) and the
layout check.

The hold buffer names in the frozen table's ``except`` list belong to the
frozen layout of this flow. A change of the frozen layout renames them, and
the list must then be taken again from ``build/eco/reports/2_patch.txt``.
