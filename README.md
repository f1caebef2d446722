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

![Routed layout of runs/005, cells coloured by unit: pixels enter at the west edge, the input, correlation, tensor, solve and formatter follow each other along the centre band between the two SRAM bands, and records leave at the east edge](doc/images/routed.png)

The picture is the routed layout of [runs/005](runs/005-port-flops-and-clock-tree.rst), fill hidden, drawn by `make picture-routed`. Units: input orchid, line buffer slices blue, rotation lime, sequencer yellow-green, correlation gold, tensor orange, solve crimson, formatter green, registers and port cyan, clock and repair buffers violet.

## Status

The RTL is frozen from commit aa2589d, at H_RANGE = 6, with a die of
341.7 x 216.0 um (core 337.4 x 211.7 um). `pdaf` is **signed off**: a clean
checkout of commit b47233a, built with `make signoff`, gives SIGNOFF PASS
with the die-area goal, and the scan shift simulation, the four-state
simulation, the targets check and the layout check all pass on that layout
([runs/005](runs/005-port-flops-and-clock-tree.rst)). `signoff/pending` is
empty.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained input, `lens_per_kcycle` | at least 1000 | 1000 | b47233a, runs/005 |
| Block period, `block_period_cycles` | at most 64 | 64 | b47233a, runs/005 |
| Record latency, `record_latency_cycles` | at most 80 | 75 | b47233a, runs/005 |
| Cells after synthesis | about 50,000 (H_RANGE 6 to 12) | 59,479 at H_RANGE 6 | b47233a, runs/005; choice in [runs/001](runs/001-first-synthesis.rst) |
| Die area (outline at freeze) | 73,800 to 73,820 um2 | 73,810 um2 | b47233a, runs/005 |
| Starting utilization | 53% | 52.8% at the floorplan, 54.6% routed | b47233a, runs/005 |
| Setup slack, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | at least 0 | +19.0 ps (`func`), +274.9 ps (`shift`) | b47233a, runs/005 |
| Hold slack, SS and FF | at least 0 | +16.4 ps (FF), +40.1 ps (SS) | b47233a, runs/005 |
| Clock skew, insertion delay (SS) | reported | 36.7 ps, 359 ps | b47233a, runs/005 |
| Port skew | reported | 19.8 ps | b47233a, runs/005 |
| Clock-pin slew at typical | at most 60 ps | 39.6 ps | b47233a, runs/005 |
| SLVT share | at most 25% of cells | 5.9% | b47233a, runs/005 |
| Static IR drop | 3% per rail | 0.91% | b47233a, runs/005 |
| Power on the workload (SRAMs at 5 mW each, an estimate) | reported | 110.7 mW | b47233a, runs/005 |
| Router violations, DRC beyond stock, LVS | clean | 0, 0, pass | b47233a, runs/005 |
| Signal layers | M1 to M7 | M1 to M7 | b47233a, runs/005 |
| Scan chains flushed | 16 of 16 | 16 of 16 on the routed netlist | b47233a, runs/005 |
| No unknown control output after reset | none | none | b47233a, runs/005 |
| Port flops within 40 um of their pins | all | west 23.9, east 35.5, north 31.4 um | b47233a, runs/005 |
| Mutants caught | 85% and 70% | 93.3%, 100% (control) | b47233a, runs/005 |
| Coverage | 90% lines and branches | passing | b47233a, runs/005 |

Timing of the line SRAMs rests on their typical-only view with a 10% derate,
so those paths are estimates.

What is closed: the specification, review table, reference model, RTL,
testbench, mutants and coverage, floorplan with port strips, power grid,
scan, clock tree, routing, GDS and the whole sign-off of `pdaf` with the
project's own checks; the ECO's RTL patch and its testbench (passing on the
patched RTL); the hand-off views of `pdaf` (`make views`, own check
`make check-views`).

What is open: the ECO's layout stage and the sign-off of `pdaf_eco`; the
release.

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
| `make signoff` | Layout to GDS, then the whole sign-off run |
| `make ci` | What CI runs: sign-off's RTL groups, four-state simulation, placement, equivalence, layout check, scan flush, early sign-off |

The test command is `bash .ci/run`, which runs `make ci`: the sign-off groups
lock, design, bench, mutants and coverage; the flow through detailed
placement, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply; the equivalence
proof of the placed netlist; the layout check; and `signoff run --early`.
Each layout stage is redone only when the content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | The Verilog of every unit, one module per file |
| `tb/` | The self-checking testbench and its SRAM and clock-gate models |
| `model/` | The reference model and the case generator |
| `tests/cases/` | Generated stimulus and expected records |
| `flow/` | Constraints by mode, layout settings and hook scripts |
| `scripts/` | The layout check |
| `tools/` | Tool-specific make includes, synthesis script and notes |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, review table |
| `runs/` | The table of runs and a record of each run that decided something |
