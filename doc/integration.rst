Tangerine-PDAF integration notes
================================

Tangerine-PDAF is delivered as one hard block for the ISP, placed three times
in the SoC (one instance per rear camera). This page gives what you need to
place, connect and time an instance. The ports and registers are specified in
doc/interface.rst, and the design in doc/plan.rst.

Placement and outline
---------------------

The block is a rectangle of about 1.6:1 with the wide side north and south.
The outline at the current commit is 341.8 x 216.0 um (core 337.4 x
211.7 um). It becomes fixed at RTL freeze and is given in the README's status
table from then on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - west, middle
     - ``s_axis_*`` from the ISP front end
   * - east, middle
     - ``m_axis_*`` to the AF statistics writer, which should sit beside
       the east edge
   * - north, over the east region
     - ``reg_*``, ``ctl_clk``, ``ctl_rst_n``
   * - north, over the west region
     - ``scan_*``
   * - north, over the middle channel
     - ``clk``, ``rst_n``

Signals use M1 to M7 only. M8 and M9 carry the block's power straps, and
the supply pins are on M9. Join the SoC's M9 straps to them. The block's
static IR drop budget is 3% per rail, its own share of the SoC's budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 943 ps
     - Core clock. The block's own tree starts at the pin.
   * - ``ctl_clk``
     - 5 ns
     - ISP control clock, asynchronous to ``clk``.

In scan shift both clocks run at 10 ns with ``scan_en`` at 1. Each reset pin
is asynchronous at the pin and has its own synchronizer inside, so you can
drive it from any domain. The minimum lengths are 16 ``clk`` cycles for
``rst_n`` and 4 ``ctl_clk`` cycles for ``ctl_rst_n`` (doc/interface.rst,
Resets).

Port timing
-----------

The block was closed against these budgets, counted from the mean clock
arrival at the block's registers. Your top-level routes must stay within the
remainder of the period.

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - Ports
     - Clock
     - Outside delay
     - Time left inside the block
   * - ``s_axis_*`` in and out
     - ``clk``
     - 613 ps
     - 330 ps less uncertainty
   * - ``m_axis_*`` in and out
     - ``clk``
     - 424 ps
     - 519 ps less uncertainty
   * - ``reg_*`` in and out
     - ``ctl_clk``
     - 2.5 ns
     - 2.5 ns less uncertainty
   * - every port in scan shift
     - both
     - 4 ns
     - 6 ns

Every input is taken as driven by a BUFx2 cell of the kit and every output
as loaded with 5 fF. ``s_axis_tready`` comes straight from a flop at the west
edge.

Scan
----

Sixteen chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 shift on
``clk`` and are balanced (855 or 856 flops at the current commit), chain 15
shifts on ``ctl_clk`` (114 flops). The chains invert, because the kit's scan
flop has only an inverting output, and the chain file written by the layout
flow gives each chain's order and inversion. Hold ``scan_en`` at 0 in
functional mode.

Hand-off views
--------------

The layout flow builds GDS, LEF, the netlist, SDC and the pin order. Liberty
views of the block and SPEF, and the ECO's views, are not built yet.
