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

The picture is the placed design of run 002, drawn by `make picture`.

## Status

The design is at the trial-netlist stage: full RTL at H_RANGE = 6, placed on
its floorplan at the real clock. It is not routed and not signed off.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained input, `lens_per_kcycle` | at least 1000 | 1000 | bdbd0cc, bench `+test=workload` |
| Block period, `block_period_cycles` | at most 64 | 64 | bdbd0cc, bench `+test=workload` |
| Record latency, `record_latency_cycles` | at most 80 | 75 | bdbd0cc, bench `+test=workload` |
| Bench runs on the RTL | 12 of 12 | 12 of 12 pass | bdbd0cc, `signoff run --only design,bench` |
| Cells after synthesis | about 50,000 (H_RANGE 6 to 12) | 59,677 at H_RANGE 6 | bdbd0cc, [runs/001](runs/001-first-synthesis.rst) |
| Starting utilization | 53% | 52.8% at the floorplan, 53.4% placed | 8899830, [runs/002](runs/002-first-placement.rst) |
| Setup slack after placement, SS, `func` | at least -47 ps (5% of the period) | +31.3 ps (ideal clocks) | 8899830, [runs/002](runs/002-first-placement.rst) |
| SLVT share | at most 25% of cells | 6.0% placed | 8899830, [runs/002](runs/002-first-placement.rst) |
| Signal layers | M1 to M7 | M7 top routing layer set, not routed | 8899830 |
| Setup and hold at SS and FF, routed | no negative slack | not run | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

What is closed: the specification and review table, the reference model, the
RTL of every unit, the testbench with all twelve runs passing, mutants and
coverage above their bars, the first synthesis and the choice of H_RANGE, the
floorplan, macro placement, pins, power grid, scan swap and stitch, and
placement with timing inside 5% of the period.

What is open: clock tree, routing, GDS and the whole sign-off run in both
modes; the scan shift simulation; the four-state simulation after reset; the
ECO. The review table ([doc/design_review.rst](doc/design_review.rst)) lists
the findings that still wait for those steps (R2 in part, R5, R8, R11, S3).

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
| `make ci` | All of the above that CI runs |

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
