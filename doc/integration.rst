Tangerine-PDAF integration guide
================================

Tangerine-PDAF is delivered as one hard block, the cell ``pdaf``: a flat
ASAP7 macro of 341.712 x 216.000 um that contains 20 line SRAMs and runs at
1.06 GHz. The SoC carries three instances, one for each rear camera. Lens
data from the ISP front end enters at the west edge, one 64-bit record per
block leaves at the east edge towards the AF statistics writer, and the
register port, clocks, resets and scan ports are on the north edge. This
guide gives what you need to place, connect, power and time an instance. The
ports and registers are specified in the interface specification, and the
design behind them in the plan.

Hand-off views
--------------

``make views`` writes the views of the frozen design to
``build/views/pdaf/`` and, once the routed databases of the ECO and of the
metal-only fix exist, theirs to ``build/views/pdaf_eco/`` and
``build/views/pdaf_meco/``. The small text views are committed in
``views/pdaf/``, ``views/pdaf_eco/`` and ``views/pdaf_meco/``. The GDS, both netlists and the
parasitics are large and are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Contents
     - Committed
   * - ``pdaf.lef``
     - Abstract with outline, signal pins, supply pins and obstructions
     - yes
   * - ``pdaf_ss.lib``, ``pdaf_tt.lib``, ``pdaf_ff.lib``
     - Timing model of the functional mode, one per corner
     - yes
   * - ``pdaf_shift_ss.lib``, ``pdaf_shift_tt.lib``, ``pdaf_shift_ff.lib``
     - Timing model of the scan shift mode (``scan_en`` high), one per
       corner, with the arcs of ``scan_in``, ``scan_out`` and ``scan_en``
     - yes
   * - ``pdaf_func.sdc``, ``pdaf_shift.sdc``
     - Constraints of the functional and the scan shift mode
     - yes
   * - ``pdaf_pins.csv``
     - Pin order with name, direction, edge, layer, centre and place along
       the edge
     - yes
   * - ``pdaf.gds``
     - Layout with the standard cells, where each SRAM is an empty cell
     - no
   * - ``pdaf.v``
     - Netlist for timing and simulation, without supplies
     - no
   * - ``pdaf_pg.v``
     - Netlist for LVS, with every cell and its ``VDD`` and ``VSS``
       connections
     - no
   * - ``pdaf_ss.spef``, ``pdaf_tt.spef``, ``pdaf_ff.spef``
     - Parasitics of the routed block (identical, because the kit has one
       set of extraction rules)
     - no

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
To rebuild the views from a checkout, run:

.. code-block:: sh

   make gds            # routed frozen design
   make eco            # routed ECO, if you need its views
   make views          # both sets into build/views/
   make views-update   # copy the text views into views/
   make check-views    # models against the abstract, netlist and SPEF

The hand-off views guide describes how each view is made and what the views
leave out. Note in particular that the LEF carries no antenna data. The
shift models hold ``scan_en`` high for every arc except its own setup and
hold checks, so your timer must not hold ``scan_en`` constant when it times
the entry to and exit from shift.

Outline and orientation
-----------------------

The die is 341.712 x 216.000 um, and the core is 337.4 x 211.7 um, inset
2.16 um on each side. The outline was fixed at RTL freeze and the ECO keeps
it, so one reserved area fits both builds.

The instance must keep its M9 supply straps running north to south, which is
the preferred direction of M9 in the kit. Only R0, MX, MY and R180 do that.
A rotation by 90 degrees would turn the straps across M9's direction and put
the M6 side pins on the north and south edges. The pixel input must face the
front end, which lies to the west of the block in the ISP, and the result
output must face the AF statistics writer to the east. That leaves R0, and
MX where the register, clock and scan pins are better reached from the
south.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 26 30

   * - Orientation
     - Pixel input
     - Result output
     - Register, clock, reset and scan pins
     - Use
   * - R0
     - west
     - east
     - north
     - yes
   * - MX
     - west
     - east
     - south
     - yes
   * - MY
     - east
     - west
     - north
     - only for an instance whose front end lies to its east
   * - R180
     - east
     - west
     - south
     - only for an instance whose front end lies to its east

The abstract has no SYMMETRY statement, so set the orientation of each
instance explicitly in your floorplan. Inside the block the 20 SRAMs stand
in R0 and MY. A flip of the whole block carries them with it, which the
kit's SRAM abstract allows.

Pins
----

Every signal pin is on the die edge, 0.032 um wide (the layer's least
width) and 0.5 um long. The pins of a group lie on every second track of
their layer, 0.128 um apart, so that you can route each bus at least width
with a free track between its wires and meet its pins in one layer without
jogs. Where a supply strap of the block crosses the edge, the group skips
the strap and keeps 0.096 um from it. Within a group every bus runs in bit
order from bit 0, from south to north on the west and east edges and from
west to east on the north edge, and the handshake and sideband pins follow
the bus. A clock pin has a free track on each side. The table gives the
groups in R0, with positions in um from the block's origin.
``views/pdaf/pdaf_pins.csv`` lists every pin with its centre.

.. list-table::
   :header-rows: 1
   :widths: 20 8 44 28

   * - Edge
     - Layer
     - Pins, in order
     - Position
   * - west, centre band
     - M6
     - ``s_axis_tdata[0]`` to ``[31]``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tready``
     - y = 104.784 to 110.160
   * - east, centre band
     - M6
     - ``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - y = 102.864 to 113.104
   * - north, over the west region
     - M7
     - ``scan_in[0]`` to ``[15]``, ``scan_en``, ``scan_out[0]`` to ``[15]``
     - x = 22.288 to 27.152
   * - north, over the middle channel
     - M7
     - ``clk``, ``rst_n``
     - x = 170.768 and 171.024
   * - north, over the east region
     - M7
     - ``ctl_clk``, ``ctl_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
       ``reg_addr[0]`` to ``[7]``, ``reg_wdata[0]`` to ``[31]``,
       ``reg_rdata[0]`` to ``[31]``
     - x = 311.376 to 322.768

Bits 31 to 28 of the registers ignore writes, so ``reg_wdata[31:28]`` have
no load inside the block. You must still drive them.

Supplies and routing over the block
-----------------------------------

``VDD`` and ``VSS`` are pins on the block's M9 straps. Each rail has 31
straps, 1.6 um wide, from y = 2.151 to 213.849 um and 10.8 um apart, with
``VDD`` 5.4 um east of each ``VSS``. The top must land its M9 straps on
these pins, and only there.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Orientation
     - First strap from the west edge
     - Centre of that strap
   * - R0, MX
     - ``VSS``
     - 7.560 um, then ``VDD`` at 12.960 um
   * - MY, R180
     - ``VDD``
     - 4.752 um, then ``VSS`` at 10.152 um

The strap pattern of a mirrored instance is offset by 2.592 um against that
of an unmirrored one, which matters if you run one strap grid across
instances of both kinds.

The block's share of the static IR drop is 3% per rail. Your drop down to
the M9 straps adds to it and must fit in the rest of the SoC's budget.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (runs/017)
     - SS
     - FF
   * - ``clk`` insertion delay
     - 368.9 ps
     - 208.1 ps
   * - ``ctl_clk`` insertion delay
     - 91.0 ps
     - 50.5 ps
   * - ``clk`` skew between registers
     - 27.0 ps
     - 23.8 ps
   * - ``clk`` port registers (``s_axis``, ``m_axis``), earliest to latest
     - 364.2 to 369.9 ps
     - 213.0 to 216.3 ps
   * - ``ctl_clk`` port registers (``reg``), earliest to latest
     - 90.2 to 91.6 ps
     - 49.6 to 51.3 ps
   * - Line SRAM clock pins ahead of the ``clk`` register mean
     - 57.4 ps
     - 29.1 ps

None of these figures rests on the SRAM's timing view, which is typical
only. Paths that touch an SRAM are estimates inside the block, but no port
path passes through one.

Port budgets
------------

The block was closed against the budgets below, with each input driven by
a ``BUFx2_ASAP7_75t_L`` and each output loaded with 5 fF. The minimum input
and output delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 24 26

   * - Ports
     - Clock
     - Input and output delay
     - Left inside the block
   * - ``s_axis_*``
     - ``clk``
     - 613 ps
     - 330 ps
   * - ``m_axis_*``
     - ``clk``
     - 424 ps
     - 519 ps
   * - ``reg_*``
     - ``ctl_clk``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]`` in functional mode
     - ``clk``
     - 471 ps
     - 472 ps
   * - ``scan_in[15]``, ``scan_out[15]`` in functional mode
     - ``ctl_clk``
     - 2.5 ns
     - 2.5 ns
   * - every port in scan shift
     - both, at 10 ns
     - 4.0 ns
     - 6.0 ns

The time left inside the block is further reduced by the 30 ps setup
uncertainty. ``s_axis_tready`` comes straight from a flop at the west edge.
``rst_n`` and ``ctl_rst_n`` have no budget. Their wire to the first
synchronizer stage is bounded at 943 ps inside the block.

The constraints set each input and output delay against a
``-reference_pin``, the clock pin of the register whose arrival is nearest
the mean clock arrival of its clock at all three corners. A budget therefore
counts from the moment the clock edge reaches the block's registers, not from
the edge at the ``clk`` pin. The port registers arrive within 4.7 ps of that
mean at SS and 8.2 ps at FF.

For the top this means that the 613 ps of ``s_axis_*`` belong to the path
outside the block, from the clock edge at your launching register to the
block's input pin, or from the block's output pin to your capturing
register. That holds when your tree delivers the edge to your registers at
the same time as to the block's registers, which is the case when the
``clk`` pin is fed earlier by the block's insertion delay (368.9 ps at SS). If
you balance the ``clk`` pin against the clock pins of your registers
instead, the block's registers run late by the insertion delay. Inputs then
gain that time for setup, but the block's hold checks, which assume that no
input changes before the edge reaches its registers, can fail. Outputs lose
the time, so at SS the ``m_axis_*`` outputs would keep 424 - 369 = 55 ps
outside the block. The same applies to ``ctl_clk`` with its 91.0 ps of
insertion delay. Because the timing models count from the clock pins,
timing the top with them gives the right result in either case.

Resets and the register port
----------------------------

Each reset pin is asynchronous at the pin and feeds its own synchronizer, so
you can drive it from any domain. Both clocks must run while a reset is
asserted, because all flops take their reset synchronously. Each domain may
be reset alone, and the two resets may start and end in any order. The
interface specification's Resets section gives the minimum lengths and what
each reset does to the ports and to traffic in flight.

The register port's four-phase handshake on ``ctl_clk``, the registers and
the outcome of requests that meet are in the interface specification's
Register port and Registers sections.

Three instances
---------------

Each instance has its own clocks, resets, register port, scan ports and
supply connections, and the instances share nothing. You can therefore
clock, reset and program each instance independently. The ID register reads
the same value in all three, so software tells the instances apart by the
address at which your bus places each register port.

Scan
----

The block has full scan with 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``, ``scan_en``). The test enable of each clock gate is
``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Mode
     - ``scan_en``
     - Clocks and budgets
   * - functional
     - 0
     - ``clk`` at 943 ps and ``ctl_clk`` at 5 ns, with the budgets above
   * - shift
     - 1
     - Both clocks at 10 ns (100 MHz), 4.0 ns on every port

Every scan flop has an inverting output only, and each flop feeds the next
through it, so a chain inverts when its length is odd.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain (runs/017)
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 9
     - ``clk``
     - 871
     - inverted
   * - 10 to 14
     - ``clk``
     - 870
     - true
   * - 15
     - ``ctl_clk``
     - 114
     - true

The chains are ordered by clock leaf once the clock tree is built, so that
neighbours in a chain share their clock. The layout flow writes the order of
each chain and its inversion to ``scan_chains.txt`` beside the final
database (``build/flow/results/asap7/pdaf/base/``). To time scan shift at the top,
use the shift-mode timing models (``pdaf_shift_ss.lib`` and the others).

ECO build
---------

The ECO build is for the sensor's revised part, which delivers the bottom
photodiode pair exchanged on odd frame lines, in bits [23:16] and [31:24] of
``s_axis_tdata``. The block swaps them back
before storing the line, so the revised part gives the same records on the
ECO build as the original part on the frozen design. The pins, the outline,
the macro placement, the timing budgets and the registers are unchanged. The
interface specification's Revised sensor part section gives the exact rule.
Note that the original part fed to the ECO build gives wrong shifts, so the
build must match the sensor of each camera.

Use the views in ``views/pdaf_eco/`` and ``build/views/pdaf_eco/``. Their
files are named ``pdaf_eco``, but the LEF macro, the Liberty cell and the
netlist module are all still ``pdaf``, so they replace the frozen views
without a change to your netlist. For the same reason one SoC netlist cannot
hold both builds side by side. The ECO's clock figures (``make
check-clocks``, runs/017) are 369.0 ps of insertion delay and 28.4 ps of
skew at SS, 208.2 ps and 23.8 ps at FF, and the line SRAMs lead by 57.4 ps
at SS and 29.1 ps at FF.
Its timing models were written from its own routed layout.

The ECO adds one scan flop to one of the shortest ``clk`` chains, which then
has 871 flops and inverts. The ECO's chain order is in
``build/eco/results/scan_chains.txt``.

Metal-only fix build
--------------------

The ``pdaf_meco`` build sends INVALID records with CONFIDENCE 0 and adds
STATUS[4] INVALID_BLOCK (the interface specification's Metal-only fix build
section). It is the frozen layout with spare cells connected in metal: the
cells, their places, the pins, the outline, the macro placement and masks
M6 to M9 and V5 to V9 are those of ``pdaf``, and only M1 to M5 and V1 to V4
differ. The views in ``views/pdaf_meco/`` and ``build/views/pdaf_meco/``
again describe a LEF macro, a Liberty cell and a netlist module named
``pdaf``, so they replace the frozen views without a change to your netlist.

Two things change at the ports. Bits [41:32] of ``m_axis_tdata`` now pass a
spare NOR2 gate between their register and the port buffer, so their clock-to-output
delay is longer than that of the other record bits; the models give it, and
the port budgets still hold. The new register, ``u_regs.status[4]`` in the
RTL, is the spare flop ``spare_c097_sdff`` under its own instance name: a
metal-only fix changes no cell, so the netlist you receive keeps every cell
name of the frozen netlist (its new nets are named ``meco_*``). Look for
``spare_c097_sdff`` in the netlists (``build/meco/results/6_final.v``,
``build/views/pdaf_meco/pdaf_meco.v`` and ``pdaf_meco_pg.v``), in the scan
chain list and in the layout; the spare map (``build/meco/map/map.csv`` and
``map.txt``) pairs it with the RTL register. The LEF and Liberty views model
the block as one cell and name no internal register. The spare is a sink of
the ``clk`` tree on an existing leaf, which leaves the clock figures
(``make check-clocks``) equal to the frozen design's within 0.1 ps.

The spare joins scan chain 14 in front of the register whose clock leaf it
shares. That chain then has 871 flops and inverts. The chain
order of the build, with the spare under its own name, is in
``build/meco/results/scan_chains.txt``.

The fix rerouted 78 nets on M2 to M5. None of their wires runs beside a
clock wire of the tree's non-default rule closer than that rule's spacing
(``make check-clock-spacing``), and the changed clock leaf keeps the default
rule that every leaf net has in ``pdaf``.

