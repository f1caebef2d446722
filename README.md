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

![Placed layout: ten SRAMs in each of the north and south bands, logic in the centre band and the channels](doc/images/placed.png)

The picture is the placed design of [runs/002](runs/002-first-placement.rst), drawn by `make picture`.

## Status

The RTL is frozen from commit aa2589d, at H_RANGE = 6, with a die of
341.8 x 216.0 um (core 337.4 x 211.7 um). The layout of that commit is routed
and streamed to GDS, and the sign-off command gives SIGNOFF PASS on it
([runs/004](runs/004-second-signoff.rst)). The block is **not signed off**:
one target of the project's own checks, the distance of the port flops from
their edges, is missed and stands in `signoff/pending`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained input, `lens_per_kcycle` | at least 1000 | 1000 | aa2589d, runs/004 |
| Block period, `block_period_cycles` | at most 64 | 64 | aa2589d, runs/004 |
| Record latency, `record_latency_cycles` | at most 80 | 75 | aa2589d, runs/004 |
| Cells after synthesis | about 50,000 (H_RANGE 6 to 12) | 59,479 at H_RANGE 6 | aa2589d, runs/004; choice in [runs/001](runs/001-first-synthesis.rst) |
| Starting utilization | 53% | 52.8% at the floorplan, 54.8% routed | aa2589d, runs/004 |
| Setup slack, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | at least 0 | +22.7 ps (`func`), +273 ps (`shift`) | aa2589d, runs/004 |
| Hold slack, SS and FF | at least 0 | +15.0 ps (FF), +32.3 ps (SS) | aa2589d, runs/004 |
| Clock skew, insertion delay (SS) | reported | 61.8 ps, 383 ps | aa2589d, runs/004 |
| Clock-pin slew at typical | at most 60 ps | 38.1 ps | aa2589d, runs/004 |
| SLVT share | at most 25% of cells | 6.7% | aa2589d, runs/004 |
| Static IR drop | 3% per rail | 0.73% | aa2589d, runs/004 |
| Power on the workload (SRAMs at 5 mW each, an estimate) | reported | 110.5 mW | aa2589d, runs/004 |
| Router violations, DRC beyond stock, LVS | clean | 0, 0, pass | aa2589d, runs/004 |
| Signal layers | M1 to M7 | M1 to M7 | aa2589d, runs/004 |
| Scan chains flushed | 16 of 16 | 16 of 16 on the routed netlist | aa2589d, `make scan-sim` |
| No unknown control output after reset | none | none | aa2589d, `make fourstate` |
| Port flops within 40 um of their edge | all | 3 west beyond, worst 63.9 um; east and north within 7.8 um | aa2589d, `make check-targets` on the routed layout |
| Mutants caught | 85% and 70% | passing both bars | aa2589d, runs/004 |
| Coverage | 90% lines and branches | 100% lines, 98.9% branches | aa2589d |

Timing of the line SRAMs rests on their typical-only view with a 10% derate,
so those paths are estimates.

What is closed: the specification, review table and integration notes, the
reference model, the RTL of every unit, the testbench with all twelve runs
passing on the RTL and both netlists, mutants and coverage, the floorplan,
power grid, scan, clock tree with the SRAMs' early branch, routing, GDS and a
passing sign-off run.

What is open: the port flops' distance from their edges; the ECO
(R5 and S3 of [doc/design_review.rst](doc/design_review.rst)) and its
sign-off configuration; Liberty and SPEF hand-off views.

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
