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

![Routed layout of runs/010, cells coloured by unit: pixels enter at the west edge, the input, correlation, tensor, solve and formatter follow each other along the centre band between the two SRAM bands, and records leave at the east edge](doc/images/routed.png)

The picture is the routed layout of [runs/010](runs/010-hold-repair.rst), fill hidden, drawn by `make picture-routed`. Units: input orchid, line buffer slices blue, rotation lime, sequencer yellow-green, correlation gold, tensor orange, solve crimson, formatter green, registers and port cyan, clock and repair buffers violet.

## Status

Two designs are built from this repository: the frozen design `pdaf`,
whose RTL is frozen from commit aa2589d (H_RANGE = 6, die 341.7 x 216.0 um,
core 337.4 x 211.7 um), and the ECO `pdaf_eco` for the sensor's revised
part, which swaps the bottom photodiode pair back on odd frame lines
([the plan's ECO section](doc/plan.rst)). The ECO is a scripted stage on the
routed database of `pdaf` with its RTL and testbench changes as patches in
`eco/`.

**Release 1.2 is commit d63749c.** A clean checkout of it, built and signed
off by `make signoff NUM_CORES=12 SIGNOFF_ARGS=--release`, gives SIGNOFF
PASS for `pdaf` and `pdaf_eco` with every own script passing on both
layouts, the hold buffer count among them ([runs/011](runs/011-release.rst)).
Both designs were first signed off with their figures recorded on the same
layouts ([runs/010](runs/010-hold-repair.rst)), and the release run repeated
those figures. `signoff/pending` is empty.

Release 1.2 differs from release 1.1 in the layout's hold repair, not in
the RTL, the outline, the macro placement or the pins:

- Hold buffers fell from 8,178 (672.5 um2) to 1,534 (122.0 um2), counted by
  the endpoint class they pad with `make check-hold-buffers`, which
  `make signoff` holds to at most 4,089 on both designs. Release 1.1's were
  40% on scan links and half on the line SRAMs' write paths.
- The scan chains are ordered again by clock leaf once the tree is built
  (500 of 12,924 links cross leaves, against 5,026), and CI proves the
  reordered placed database equal to the RTL and flushes its chains.
- The line SRAMs' clock lead is aimed at 85 ps at SS, which gives 41.2 ps at
  FF where their 50 ps hold binds (release 1.1: 39.6 ps at SS, 18.4 at FF).
- Repair keeps 5 ps of hold (was 20), sized from the estimate's measured
  error, and 20 ps of setup (was 0) in hand on estimated wires.
- Setup at SS gained 22.5 ps (+47.9 ps); hold at FF fell from +16.8 to
  +6.6 ps, on the register port's inputs.
- The ECO was taken again on the new routed database: 97 cells added (the
  patch's 68 and 29 of repair), 4 hold buffers removed (52 in release 1.1),
  none moved.

**Release 1.1 is commit ce1dbbc** ([runs/009](runs/009-release.rst)) and
**release 1.0 is commit 465bf73** ([runs/007](runs/007-release.rst)). Each
is built by `make signoff SIGNOFF_ARGS=--release` from a checkout of its
commit (with `build/` empty), and gave SIGNOFF PASS for both levels with
every own script passing.

The figures below come from the sign-off runs recorded in
[runs/010](runs/010-hold-repair.rst) on the layouts of commit 1cadcd8
(figures committed in d63749c), which the release run of d63749c repeated
([runs/011](runs/011-release.rst)).

| Target | Limit | `pdaf` | `pdaf_eco` |
|---|---|---|---|
| Sustained input, `lens_per_kcycle` | at least 1000 | 1000 | 1000 |
| Block period, `block_period_cycles` | at most 64 | 64 | 64 |
| Record latency, `record_latency_cycles` | at most 80 | 75 | 75 |
| Cells after synthesis | about 50,000 (H_RANGE 6 to 12) | 59,479 | 59,953 (resynthesized; 68 cells patched in) |
| Cells after layout (sign-off) | reported | 66,585 | 66,678 |
| Hold buffers (`make check-hold-buffers`) | at most 4,089 | 1,534 (122.0 um2) | 1,557 (123.3 um2) |
| Die area, outline at freeze | 73,800 to 73,820 um2 | 73,810 | 73,810 |
| Starting utilization | 53% | 52.8% at the floorplan, 54.2% routed | unchanged floorplan |
| Setup slack, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | at least 0 | +47.9 ps (`func`), +236.8 ps (`shift`) | +48.4 ps, +236.7 ps |
| Hold slack, SS and FF | at least 0 | +6.6 ps (FF), +21.6 ps (SS) | +6.6 ps (FF), +21.6 ps (SS) |
| Clock `clk` at SS: insertion delay, skew (`make check-clocks`) | reported | 396.4 ps, 32.1 ps | 396.5 ps, 32.1 ps |
| Clock `clk` at FF: insertion delay, skew | reported | 224.4 ps, 20.0 ps | 224.5 ps, 20.0 ps |
| Line SRAM clock lead on the register mean, SS and FF | aim 85 ps at SS, about 40 at FF | 79.0 ps, 41.2 ps | 79.2 ps, 41.2 ps |
| Port-flop skew at SS: `s_axis`, `m_axis`, `reg` | reported | 0.8, 4.3, 1.1 ps | 0.8, 4.3, 1.1 ps |
| Port skew (sign-off, scan ports' registers included) | 5% of the period | 21.5 ps | 21.3 ps |
| Clock-pin slew at typical | at most 60 ps | 39.7 ps | 39.7 ps |
| SLVT share | at most 25% of cells | 9.1% | 9.1% |
| Static IR drop | 3% per rail | 0.61% | 0.61% |
| Power on the workload (SRAMs at 5 mW each, an estimate) | reported | 110.4 mW | 110.4 mW |
| Router violations, DRC beyond stock, LVS | clean | 0, 0, pass | 0, 0, pass |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 |
| Pins in bit order at their pitch, layer and span | all groups | all 5 groups | the same pins |
| Scan chains flushed | 16 of 16 | 16 of 16 | 16 of 16 |
| No unknown control output after reset | none | none | none |
| Port flops within 40 um of their pins | all | west 21.2, east 25.4, north 29.2 um | the same |
| Mutants caught, control mutants | 85% and 70% | 93.3%, 100% | 93.3%, 100% |
| ECO cells added, removed, moved | 68 to 150, at most 60, none | | 97, 4, 0 |

Timing of the line SRAMs rests on their typical-only view with a 10% derate,
so those paths are estimates. The hand-off views of both designs are built
by `make views` and checked by `make check-views` (port slacks of each
corner's timing model of each mode within 10 ps of the routed netlist); the
chip team's guide is [doc/integration.rst](doc/integration.rst).

What is open: nothing in `signoff/pending`. Known weaknesses are listed in
the run records: hold at FF has 6.6 ps in hand, against 16.8 ps on release
1.1, since the routed repair keeps 5 ps (runs/010); the line SRAMs' write
paths still take about 1,000 hold buffers, and a lead beyond 85 ps at SS
was not tried (runs/010); sign-off's port skew rose to 21.5 ps, from the
scan ports' registers, which now stand wherever their chain's leaves are
(runs/010); the repair takes one hold margin for every endpoint class
(runs/010); no designed clock trunk was built and the LVT tree was dropped
(runs/005); the clock and shift-model checks hold `scan_en` at the scan
flops rather than at its port, because the timer blocks the kit's clock
gate with its test enable held high (runs/008); the ECO's frozen table
names hold buffers of this frozen layout (runs/006, runs/010); the mutant
score varies between 93.3% and 96.7% across runs of the same inputs
(runs/011); and two mutants survive that the testbench README argues
cannot be seen at any port.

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
| `make check-hold-buffers` | Hold buffers of a final netlist by the class of endpoint they pad, at most 4,089 |
| `make hold-by-class` | Hold slack of the endpoints near a miss by class, on extracted or estimated wires |
| `make check-restitch` | The scan chains' order by clock leaf applied to the placed database: equivalence proof and scan flush |
| `make eco` | The ECO stage on the routed frozen database, to GDS |
| `make eco-sim SIM_TEST=workload` | One run of the ECO's testbench |
| `make signoff` | Both designs to GDS and their views, then the whole sign-off and the own checks of each |
| `make ci` | What CI runs: sign-off's RTL groups of both designs, four-state simulation, placement, equivalence, the restitch check, layout check, scan flush, early sign-off |

The test command is `bash .ci/run`, which runs `make ci`: the sign-off groups
lock, design, bench, mutants and coverage of `pdaf` and of `pdaf_eco`; the flow through detailed
placement, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply; the equivalence
proof of the placed netlist; the scan chains' order by clock leaf applied
to the placed database, proved equal to the RTL and flushed; the layout
check; and `signoff run --early`.
Each layout stage is redone only when the content of its inputs changes.
A dry run of `bash .ci/run` on a clean clone of a60061d passed in 9.6 minutes.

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
