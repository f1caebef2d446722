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

![Routed layout of runs/012, cells coloured by unit, spares in magenta: pixels enter at the west edge, the input, correlation, tensor, solve and formatter follow each other along the centre band between the two SRAM bands, and records leave at the east edge](doc/images/routed.png)

The picture is the routed layout of `pdaf` in [runs/012](runs/012-spares-and-metal-fix.rst), fill hidden, drawn by `make picture-routed`. Units: input orchid, line buffer slices blue, rotation lime, sequencer yellow-green, correlation gold, tensor orange, solve crimson, formatter green, registers and port cyan, clock and repair buffers violet, spare cells magenta.

## Status

Three designs are built from this repository: the frozen design `pdaf`
(H_RANGE = 6, die 341.712 x 216.000 um, core 337.392 x 211.680 um), whose
RTL was frozen at commit aa2589d and repaired at a16237a; the ECO
`pdaf_eco` for the sensor's revised part, which swaps the bottom photodiode
pair back on odd frame lines ([the plan's ECO section](doc/plan.rst)); and
the metal-only fix `pdaf_meco`, which gives INVALID records a CONFIDENCE of
0 and adds the sticky bit STATUS[4] INVALID_BLOCK with spare cells and metal
alone ([the plan's Metal-only fix section](doc/plan.rst)). The ECO and the
fix are scripted stages on the routed database of `pdaf`, with their RTL,
testbench and model changes as patches in `eco/` and `meco/`.

**The current layout is that of commit c89291e** ([runs/017](runs/017-repairs-and-relayout.rst)):
`make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` at that commit gave
SIGNOFF PASS for `pdaf`, `pdaf_eco` and `pdaf_meco`, and every own script
passed, with the own clock and hold-buffer bounds that the layouts miss
listed in `signoff/pending`. The design is therefore not signed off, and
no release was cut from this layout. It carries two RTL repairs, in all
three designs:

- A frame keeps the committed settings of the cycle in which its first beat
  was accepted, also while that beat waits behind a cut, a full frame queue
  or a full ring (the interface specification's Commit and enable section).
- A core reset no longer performs again a register write whose `reg_ack`
  has risen: the register port lowers its request to the core as it raises
  `reg_ack` (the interface specification's Resets section).

The bench runs `commit_wait` and `reset_ack` check them; both fail on the
earlier RTL. The layout was built again from the repaired RTL, with a tap
buffer on each line SRAM's clock feed and the core held at the frozen
outline, and the ECO and the fix were retaken on it with their patches
unchanged (runs/017). `make check-clocks` and `make check-hold-buffers` now
fail on a run that stops before its verdict, which their new fault cases
show.

After runs/017 the `cut` case gained two stall checks of the ring
([runs/018](runs/018-cut-release-test.rst)): a one-line fault in the
sequencer's count of the slots that a cut frame releases had passed every
run, and it now fails `cut`. No RTL, constraint or layout changed, so the
layout figures below still come from runs/017.

Open, in `signoff/pending` (runs/017): the own bounds of the clock tree
that the designed tree aims at, for each of the three designs. `pdaf`
has 368.9 ps of `clk` insertion delay at SS (at most 300 ps), line SRAM
leads of 39.5 to 93.7 ps with 17 of 20 outside 75 to 100 ps, 2,267 hold
buffers (at most 1,200) and 1,516 on SRAM pins (at most 400); the skew
bound is met with 27.0 ps. The designed tree itself is a trial
([runs/016](runs/016-clock-tree-trial.rst)) that met the clock bounds but
missed the hold-buffer bounds, the setup aim of +40 ps and the clock
power of release 1.3.1, and the metal-only fix's spare map refused its
routing. Its return is deferred; with `CLOCK_TRUNK=1` the flow still builds
it.

**Release 1.3.1 is commit b317602** ([runs/015](runs/015-release.rst)),
the last release: a clean checkout's `make signoff NUM_CORES=12
SIGNOFF_ARGS=--release` gave SIGNOFF PASS for the three designs with
`signoff/pending` empty and every own script passing under the bounds of
that time. It has both RTL defects above. Earlier releases, each built the
same way from a checkout of its commit: **release 1.3 is commit 67ec938**
([runs/013](runs/013-release.rst)), with SIGNOFF PASS for `pdaf` and
`pdaf_eco` and `pdaf_meco` open on the two goals `cells_added` and
`cells_removed`; **release 1.2 is commit d63749c**
([runs/011](runs/011-release.rst)), **release 1.1 is commit ce1dbbc**
([runs/009](runs/009-release.rst)) and **release 1.0 is commit 465bf73**
([runs/007](runs/007-release.rst)), each with SIGNOFF PASS for `pdaf` and
`pdaf_eco` and no `pdaf_meco`.

The figures below come from the sign-off run of runs/017 at commit
c89291e, with release 1.3.1's in brackets where the row is about the
layout.

| Target | Limit | `pdaf` | `pdaf_eco` | `pdaf_meco` |
|---|---|---|---|---|
| Sustained input, `lens_per_kcycle` | at least 1000 | 1000 | 1000 | 1000 |
| Block period, `block_period_cycles` | at most 64 | 64 | 64 | 64 |
| Record latency, `record_latency_cycles` | at most 80 | 75 | 75 | 75 |
| Cells after synthesis | about 50,000 (H_RANGE 6 to 12) | 60,134 (59,479) | 60,507 (resynthesized; 68 cells patched in) | 60,581 (resynthesized; 24 spare gates and a spare flop connected) |
| Cells after layout (sign-off), spares among them | reported | 70,153, 2,112 (69,130, 2,096) | 70,230, 2,112 | 70,153, 2,112 (25 in use) |
| Hold buffers (`make check-hold-buffers`), on line SRAM pins | at most 1,200 and 400 | 2,267, 1,516 (2,005, 1,261), pending | 2,264, 1,543, pending | 2,267, 1,516, pending |
| Die area, outline at freeze | 73,800 to 73,820 um2 | 73,810 | 73,810 | 73,810 |
| Utilization, routed | 53% at the floorplan | 54.8% (54.5%) | 54.8% | 54.8% |
| Setup slack, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty (`func`, `shift`) | at least 0 | +23.8 ps, +276.3 ps (+44.3, +243.5) | +22.5 ps, +276.3 ps | +20.2 ps, +232.3 ps |
| Hold slack, FF and SS | at least 0 | +8.8 ps (FF), +24.1 ps (SS) (+7.4, +20.7) | +8.8 ps, +24.1 ps | +8.8 ps, +24.1 ps |
| Clock `clk` at SS: insertion delay, skew (`make check-clocks`) | at most 300 ps, at most 35 ps | 368.9 ps (383.7), pending; 27.0 ps (35.8) | 369.0 ps, pending; 28.4 ps | 368.9 ps, pending; 27.0 ps |
| Clock `clk` at FF: insertion delay, skew | reported | 208.1 ps, 23.8 ps (212.8, 24.0) | 208.2 ps, 23.8 ps | 208.2 ps, 23.8 ps |
| Line SRAM clock lead on the register mean at SS, each SRAM; mean at SS and FF | 75 to 100 ps | 39.5 to 93.7 ps, pending; 57.4 ps, 29.1 ps (69.0, 33.7) | 39.6 to 93.7 ps, pending; 57.4 ps, 29.1 ps | 39.5 to 93.7 ps, pending; 57.4 ps, 29.1 ps |
| Port skew (sign-off, scan ports' registers included) | 5% of the period | 10.8 ps (14.7) | 10.9 ps | 10.8 ps |
| Clock-pin slew at typical | at most 60 ps | 35.8 ps (41.6) | 35.8 ps | 35.8 ps |
| SLVT share | at most 25% of cells | 8.2% (9.4%) | 8.2% | 8.2% |
| Static IR drop | 3% per rail | 0.81% (0.84%) | 0.81% | 0.81% |
| Power on the workload (SRAMs at 5 mW each, an estimate); clock | reported | 110.9 mW (110.5); 2.69 mW (2.71) | 110.9 mW; 2.69 mW | 110.9 mW; 2.69 mW |
| Router violations, DRC beyond stock, LVS | clean | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7; the fix on M1 to M5 |
| Spares: each kind within 30 um, area 1% to 3% | all cells | 23.9 um, 2.18% | the same | the same |
| Scan chains flushed | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 |
| Mutants caught, control mutants | 85% and 70% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% |
| Cells added, removed, moved (sign-off) | ECO 68 to 150, at most 200, none; fix none |  | 120, 43, 0 | 0, 0, 0 |
| Nets rerouted, masks changed | fix: the map's connections, M1 to M5 and V1 to V4 |  |  | 78, M1 to M5 and V1 to V4 |
| Rerouted wires beside a ruled clock wire, closer than the rule (`make check-clock-spacing`) | none |  |  | none (closest 0.696 um on M5; rule 0.048 um) |

Timing of the line SRAMs rests on their typical-only view with a 10% derate,
so those paths are estimates. The hand-off views of the three designs are
built by `make views` and checked by `make check-views` (port slacks of
each corner's timing model of each mode within 10 ps of the routed
netlist); the chip team's guide is [doc/integration.rst](doc/integration.rst).

Known weaknesses, each in its run record:

- A frame start's copy of the settings and a commit that lands in the same
  cycle can be told apart at the ports only through a register write's
  landing cycle, which `commit_wait` finds from a fixed phase of the two
  clocks; a design that took the copy one cycle late for every frame would
  pass (the bench README's Timed commits section).
- No run covers the Resets row in which a core reset overtakes an
  acknowledge; `reset_ack` resets only after `reg_ack` has risen. A sweep
  outside the project, with a reset at every core cycle of a write, found
  no miss at 16 and 15 cycles of reset and acknowledges after the release
  for writes that then read their reset value at 14 cycles, below the
  specified minimum (runs/017). The bench runs `ctl_clk` at 5 ns only, where
  16 `clk` cycles are the longer part of the core reset's minimum, so no run
  covers the 3 `ctl_clk` cycles that a slower control clock needs.
- The frozen testbench has one message for a failed stall check, written
  for `commit_wait` ("after the first beat of a frame that started behind
  two frames in the engine"), so a failed stall check of `cut` prints that
  text too, and the bench's table of runs describes `cut` by its records
  and register checks only; the model's notes describe its stall checks
  (runs/018).
- The SRAM clock leads follow from the tree nets within reach of each
  macro, so the hold padding on SRAM inputs moves from layout to layout
  (1,261 on release 1.3.1, 1,516 now; `make report-sram-hold`, runs/013).
  A trial feed buffer for late SRAMs (runs/014, in no release) cut the hold
  buffers to 1,479 but took 11.9 ps of the flow's setup slack.
- The router's reports of held wires and pads inside the clock rule's
  blockages are counted apart when they name no rerouted net and touch a
  blockage, rather than judged (runs/015, runs/016).
- The spare map may take a spare up to 50 um from where a gate is wanted,
  beyond the spare grid's 30 um (runs/012); the ECO's target for removed
  cells was raised to 200 because it follows the frozen layout's hold
  repair (runs/012); the repair takes one hold margin for every endpoint
  class (runs/010); the clock and shift-model checks hold `scan_en` at the
  scan flops rather than at its port, because the timer blocks the kit's
  clock gate with its test enable held high (runs/008).
- The mutant score moves between 93.3% and 96.7% across runs of the same
  inputs, because the mutant `pdaf_solve.v:429 sol_by[8] stuck at 1` is in
  the draw or not by the sign-off tool's hash order (runs/012, runs/015).
  That mutant and the clock-gate test-enable mutant survive; the testbench
  README argues that no port shows either. The better test that they call
  for, a bench probe on `u_solve.sol_by` and the gate's test enable inside
  the block, is not written yet.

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
| `make views` | Hand-off views of the three designs into `build/views/` |
| `make check-views` | Own check of the views against each other and the routed netlist |
| `make equivalence` | Proves the placed netlist equal to the RTL |
| `make check-layout` | Holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed DEF |
| `make scan-sim` | Flushes every scan chain of the last layout netlist |
| `make fourstate` | Four-state simulation of the RTL through both resets |
| `make check-targets` | Targets that sign-off does not measure |
| `make check-clocks` | Clock figures of a final layout on its extracted parasitics |
| `make port-paths` | Worst port path of each interface at SS and FF |
| `make check-hold-buffers` | Hold buffers of a final netlist by the class of endpoint they pad, at most 1,200 and 400 on line SRAM pins |
| `make check-clocks-stop-fault`, `make check-hold-buffers-stop-fault` | Those two checks on a run that stops before its verdict, with every bound pending, which must both fail |
| `make report-sram-hold` | Hold buffers on each line SRAM's inputs beside its clock latency at SS, after `make check-clocks` |
| `make hold-by-class` | Hold slack of the endpoints near a miss by class, on extracted or estimated wires |
| `make check-restitch` | The scan chains' order by clock leaf applied to the placed database: equivalence proof and scan flush |
| `make eco` | The ECO stage on the routed frozen database, to GDS |
| `make eco-sim SIM_TEST=workload` | One run of the ECO's testbench |
| `make check-layout-spares-fault` | The layout check on a copy without the corner spare cluster, which must fail |
| `make meco` | The metal-only fix on the routed database of `pdaf`: synthesis, spare map, connections, reroute on M2 to M5, final database, GDS |
| `make meco-sim SIM_TEST=invalid_sticky` | One run of the metal-only fix's testbench (`make meco-model` writes its cases) |
| `make check-masks MASKS_FINAL=build/meco/results/6_final.def` | The masks that a layout changed against `pdaf`'s, failing on M6 to M9 or V5 to V9 |
| `make check-masks-fault`, `make meco-edit-fault` | The mask comparison on a moved M6 wire, and the fix's edit step on a moved spare, which must both fail |
| `make check-clock-spacing` | Wires of the nets that the metal-only fix rerouted against the clock tree's non-default rule: spacing beside ruled clock wires, and each rerouted clock net's rule |
| `make check-clock-spacing-fault` | That check on a wire put one track beside a clock wire and on the clock leaf given the rule, which must both fail |
| `make signoff` | The three designs to GDS and their views, then the whole sign-off and the own checks of each |
| `make ci` | What CI runs: sign-off's RTL groups of the three designs, four-state simulation, placement, equivalence, the restitch check, layout check and its spare-rule failure, scan flush, early sign-off |

The test command is `bash .ci/run`, which runs `make ci`: the sign-off groups
lock, design, bench, mutants and coverage of `pdaf`, `pdaf_eco` and `pdaf_meco`; the flow through detailed
placement, spares included, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply; the equivalence
proof of the placed netlist; the scan chains' order by clock leaf applied
to the placed database, proved equal to the RTL and flushed; the layout
check and its failure on a layout without one spare cluster; and
`signoff run --early`.
Each layout stage is redone only when the content of its inputs changes.
A dry run of `bash .ci/run` on a clean clone of 346e606 (CI=true, empty HOME) passed in 10.2 minutes;
its mutant check caught 28 of 30 mutants (93.3%) at each of the three levels, with the two survivors
named under known weaknesses.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | The Verilog of every unit, one module per file |
| `tb/` | The self-checking testbench and its SRAM and clock-gate models |
| `model/` | The reference model and the case generator |
| `tests/cases/` | Generated stimulus and expected records, the ECO's in `tests/cases/eco/` |
| `eco/` | The ECO's RTL and testbench patches and its testbench notes |
| `meco/` | The metal-only fix's RTL, testbench and model patches and its testbench notes; its cases are in `tests/cases/meco/` |
| `views/` | Committed hand-off views (abstract, timing models, constraints, pin order) of both designs |
| `flow/` | Constraints by mode, layout settings and hook scripts; `flow/spares.tcl` the spare clusters, `flow/eco/` the ECO stage, `flow/meco/` and `flow/meco_route.tcl` the metal-only fix, `flow/views/` the view writers |
| `scripts/` | The layout, targets and view checks, the spare map and the mask comparison |
| `tools/` | Tool-specific make includes, synthesis script and notes |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, review table, integration guide |
| `runs/` | The table of runs and a record of each run that decided something |
