# Tangerine-PDAF

Tangerine-PDAF is the cross-type phase-detect autofocus engine of the camera
SoC's ISP, for sensors whose microlenses each cover 2x2 photodiodes. It takes
one lens per cycle on an AXI4-Stream input at the west edge, keeps a ring of
20 line SRAMs (`fakeram_256x128`), correlates left against right and top
against bottom for every 16x8-lens block, reduces the block to a gradient
tensor, solves for a 2-D shift with one shared multiplier and divider, and
sends one 64-bit record per block at the east edge. It is one flat ASAP7
block clocked at 1.06 GHz (943 ps), with a register port on a 200 MHz control
clock. The specification is [doc/plan.rst](doc/plan.rst), and the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![Routed layout of runs/008, cells coloured by unit: pixels enter at the west edge, the input, correlation, tensor, solve and formatter follow each other along the centre band between the two SRAM bands, and records leave at the east edge](doc/images/routed.png)

The picture is the routed layout of [runs/008](runs/008-pin-plan.rst), fill hidden, drawn by `make picture-routed`. Units: input orchid, line buffer slices blue, rotation lime, sequencer yellow-green, correlation gold, tensor orange, solve crimson, formatter green, registers and port cyan, clock and repair buffers violet.

## Status

Two designs are built from this repository: the frozen design `pdaf`,
whose RTL is frozen from commit aa2589d (H_RANGE = 6, die 341.7 x 216.0 um,
core 337.4 x 211.7 um), and the ECO `pdaf_eco` for the sensor's revised
part, which swaps the bottom photodiode pair back on odd frame lines
([the plan's ECO section](doc/plan.rst)). The ECO is a scripted stage on the
routed database of `pdaf` with its RTL and testbench changes as patches in
`eco/`.

**Release 1.1 is commit ce1dbbc.** A clean checkout of it, built and signed
off by `make signoff` with `--release`, gives SIGNOFF PASS for `pdaf` and
`pdaf_eco` with every own script passing on both layouts
([runs/009](runs/009-release.rst)). Both designs were first signed off with
their figures recorded on the layouts of commit b7ec48c
([runs/008](runs/008-pin-plan.rst)), and the release run repeated those
figures. `signoff/pending` is empty.

Release 1.1 differs from release 1.0 in the layout and the hand-off, not in
the RTL, the outline or the macro placement:

- Every bus lies in bit order at 0.128 um on M6 (west and east edges) and
  M7 (north edge), with the handshake pins beside it, as the plan's Pin
  plan section derives. Release 1.0 had its pins in name order, 96 nm apart
  on M4 and M5. The layout check in CI holds each group to its edge, layer,
  stretch, order, pitch and span.
- Clock figures (insertion delay, skew, port-flop skew, line SRAM lead) are
  measured by `make check-clocks` on the extracted layout at SS and FF in
  `func` and SS in `shift`.
- The views include timing models of the scan shift mode at SS, TT and FF.
- The ECO was taken again on the new routed database: 136 cells added, 52
  hold buffers removed (16 in release 1.0), none moved.

The figures below come from the sign-off runs of commit b7ec48c and its ECO
([runs/008](runs/008-pin-plan.rst)), which the release run of ce1dbbc
repeated ([runs/009](runs/009-release.rst)).

| Target | Limit | `pdaf` | `pdaf_eco` |
|---|---|---|---|
| Sustained input, `lens_per_kcycle` | at least 1000 | 1000 | 1000 |
| Block period, `block_period_cycles` | at most 64 | 64 | 64 |
| Record latency, `record_latency_cycles` | at most 80 | 75 | 75 |
| Cells after synthesis | about 50,000 (H_RANGE 6 to 12) | 59,479 | 59,953 (resynthesized; 68 cells patched in) |
| Die area, outline at freeze | 73,800 to 73,820 um2 | 73,810 | 73,810 |
| Starting utilization | 53% | 52.8% at the floorplan, 55.0% routed | unchanged floorplan |
| Setup slack, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | at least 0 | +25.4 ps (`func`), +268.6 ps (`shift`) | +25.3 ps, +268.6 ps |
| Hold slack, SS and FF | at least 0 | +16.8 ps (FF), +29.7 ps (SS) | +16.8 ps (FF), +29.7 ps (SS) |
| Clock `clk` at SS: insertion delay, skew (`make check-clocks`) | reported | 373.6 ps, 24.4 ps | 373.7 ps, 23.9 ps |
| Clock `clk` at FF: insertion delay, skew | reported | 208.2 ps, 29.4 ps | 208.3 ps, 29.4 ps |
| Line SRAM clock lead on the register mean, SS and FF | aim 40 ps | 39.6 ps, 18.4 ps | 39.6 ps, 18.5 ps |
| Port-flop skew at SS: `s_axis`, `m_axis`, `reg` | reported | 6.3, 1.5, 2.7 ps | 6.3, 1.5, 2.7 ps |
| Port skew (sign-off) | reported | 11.6 ps | 11.7 ps |
| Clock-pin slew at typical | at most 60 ps | 41.0 ps | 41.0 ps |
| SLVT share | at most 25% of cells | 12.6% | 12.6% |
| Static IR drop | 3% per rail | 0.82% | 0.82% |
| Power on the workload (SRAMs at 5 mW each, an estimate) | reported | 110.6 mW | 110.6 mW |
| Router violations, DRC beyond stock, LVS | clean | 0, 0, pass | 0, 0, pass |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 |
| Pins in bit order at their pitch, layer and span | all groups | all 5 groups | the same pins |
| Scan chains flushed | 16 of 16 | 16 of 16 | 16 of 16 |
| No unknown control output after reset | none | none | none |
| Port flops within 40 um of their pins | all | west 22.3, east 24.1, north 23.1 um | the same |
| Mutants caught, control mutants | 85% and 70% | 96.7%, 100% | 93.3%, 100% |
| ECO cells added, removed, moved | 68 to 150, at most 60, none | | 136, 52, 0 |

Timing of the line SRAMs rests on their typical-only view with a 10% derate,
so those paths are estimates. The hand-off views of both designs are built
by `make views` and checked by `make check-views` (port slacks of each
corner's timing model of each mode within 10 ps of the routed netlist); the
chip team's guide is [doc/integration.rst](doc/integration.rst).

**Release 1.0 is commit 465bf73.** It is built by `make signoff` from a
checkout of that commit, which gave SIGNOFF PASS for both levels with every
own script passing ([runs/007](runs/007-release.rst)).

What is open: nothing in `signoff/pending`. Known weaknesses are listed in
the run records: no designed clock trunk was built and the LVT tree was
dropped (runs/005); the line SRAM branch leads the registers by 39.6 ps at
SS but only 18.4 ps at FF (runs/008); the clock and shift-model checks hold
`scan_en` at the scan flops rather than at its port, because the timer
blocks the kit's clock gate with its test enable held high (runs/008); the
ECO's frozen table names hold buffers of this frozen layout (runs/006,
runs/008); and two mutants survive that the testbench README argues cannot
be seen at any port.

## Building

The project needs these installed tools: the sign-off command `signoff`,
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Verilator, Yosys, KLayout, Python 3 with NumPy, and the synthesis,
place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and the steps
each one runs. Everything tool-specific is in `tools/`.

Make `build/` a link to a folder outside the checkout before a long run, so
that results survive a fresh clone:

    ln -s /var/cache/pdaf-build build

| Command | What it does |
|---|---|
| `make model` | Regenerates `tests/cases/` from the reference model and runs its self-test |
| `make sim SIM_TEST=workload` | Runs one testbench run in the simulator |
| `make synth` | Synthesis at the slow corner, with the count by unit |
| `make floorplan` | Outline, macros, taps and power grid |
| `make place` | Global placement, scan stitch, repair and detailed placement |
| `make picture` | The placed layout as a PNG |
| `make picture-routed` | The routed layout, cells coloured by unit |
| `make views` | Hand-off views of both designs into `build/views/` |
| `make check-views` | Own check of the views against each other and the routed netlist |
| `make equivalence` | Proves the placed netlist equal to the RTL |
| `make check-layout` | Holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed DEF |
| `make scan-sim` | Flushes every scan chain of the last layout netlist |
| `make fourstate` | Four-state simulation of the RTL through both resets |
| `make check-targets` | Targets that sign-off does not measure |
| `make check-clocks` | Clock figures of a final layout on its extracted parasitics |
| `make port-paths` | Worst port path of each interface at SS and FF |
| `make eco` | The ECO stage on the routed frozen database, to GDS |
| `make eco-sim SIM_TEST=workload` | One run of the ECO's testbench |
| `make signoff` | Both designs to GDS and their views, then the whole sign-off and the own checks of each |
| `make ci` | What CI runs: sign-off's RTL groups of both designs, four-state simulation, placement, equivalence, layout check, scan flush, early sign-off |

The test command is `bash .ci/run`, which runs `make ci`: the sign-off groups
lock, design, bench, mutants and coverage of `pdaf` and of `pdaf_eco`; the flow through detailed
placement, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply; the equivalence
proof of the placed netlist; the layout check; and `signoff run --early`.
Each layout stage is redone only when the content of its inputs changes.
A dry run of `bash .ci/run` on a clean clone of 1139f03 passed in 8.9 minutes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | The Verilog of every unit, one module per file |
| `tb/` | The self-checking testbench and its SRAM and clock-gate models |
| `model/` | The reference model and the case generator |
| `tests/cases/` | Generated stimulus and expected records, the ECO's in `tests/cases/eco/` |
| `eco/` | The ECO's RTL and testbench patches and its testbench notes |
| `views/` | Committed hand-off views (abstract, timing models, constraints, pin order) of both designs |
| `flow/` | Constraints by mode, layout settings and hook scripts; `flow/eco/` the ECO stage, `flow/views/` the view writers |
| `scripts/` | The layout, targets and view checks |
| `tools/` | Tool-specific make includes, synthesis script and notes |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, review table, integration guide |
| `runs/` | The table of runs and a record of each run that decided something |
