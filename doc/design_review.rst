Tangerine-PDAF design review
============================

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported only faults that they could show. A second reading of the plan
and the requirements added the cases S1 to S5, again by reasoning alone. Each
finding below has its failing case, its severity, the fix that the plan and
the specification now carry, and the test or run that covers it. The status
column says whether that test or run exists and passes at the commit named in
the README, where "passes" means that the named run or check passed there.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Back-to-back frames at W = 1,024, BX = 63. The last block row of one
       frame runs for about 4,000 cycles after the next frame starts, so
       settings loaded at the frame start would apply to the old frame's
       last block row, lose records and put tlast on the wrong one.
     - serious
     - Every frame takes a copy of all committed settings at its first beat
       and carries it in its frame descriptor to the sequencer, and each
       block carries what the solve and formatter need.
     - Bench runs ``settings`` and ``commit_wait`` (a commit while a
       frame's first beat waits behind a full frame queue)
     - passes
   * - R2
     - The packer is clock-gated while no data arrives. A reset in mid-line
       would leave its gate shut and its position stale, and from a random
       start state the solve's valid flop could send a record no block made.
     - serious
     - Each clock gate's enable is ORed with its domain's reset at the gate.
       The minimum reset length counts the gate's cycle.
     - Bench runs ``reset_core`` and ``reset_both`` (random start state),
       and the four-state bench after both resets (``make fourstate``),
       which found m_axis_tlast unknown until it was given a reset.
     - passes
   * - R3
     - A frame start after stored row 41 with BY = 10 leaves rows that are
       never released, so ``s_axis_tready`` stays low until reset. A line
       over 1,024 lenses would wrap the word address.
     - serious
     - A frame that ends early is cut: block rows without all their lines
       are dropped and all its slots released, with a sticky flag. Lenses
       past 1,024 and beats before the first frame start are dropped.
     - Bench runs ``malformed`` and ``cut``
     - passes
   * - R4
     - BY = 0 stores rows that no block row reads, so none is freed and the
       input stops for good. Reset values of zero would be an illegal window.
     - serious
     - BX and BY are at least 1, the reset values are a legal set, and a
       commit checks the whole set. While disabled, ``s_axis_tready`` is 1
       and beats are dropped.
     - Bench run ``registers``
     - passes
   * - R5
     - With Y0 = 5 the first stored row is frame line 1 on an even slot, so
       an ECO swap selected by slot parity alone swaps the wrong lines.
     - serious
     - The ECO's select is the frame line's parity, formed from the line's
       own count where the word is packed and carried with it (see S3).
     - ECO bench runs ``settings``, ``parity,original`` and
       ``reset_frame`` at even and odd Y0, with the write check on every
       stored word
     - passes on the ECO's RTL, and the ECO signs off (runs/006)
   * - R6
     - The kit's macro model ORs a write into the old word. With BY = 2,
       slots are reused and hold the OR of two rows, so every record of a
       later block row differs from the model.
     - serious
     - The project's own macro model overwrites and drives X in cycles
       without a read. It is named as the macro's model for sign-off.
     - Every bench run. The ``workload`` run stores 96 rows in 20 slots, so
       every slot is reused.
     - passes
   * - R7
     - H_RANGE = 6, W = 1,022, X0 = 8, BX = 63 is legal, and lenses 1,020 and
       1,021 sit in word 255, which a packer without a line restart never
       writes.
     - serious
     - The packer restarts at every line and writes a zero-padded partial
       word at tlast.
     - Bench run ``narrow`` (W = 1,022). At H_RANGE = 6 the window's last
       column is lens 1,021, in the zero-padded word 255.
     - passes
   * - R8
     - Each macro draws 7.1 mA along 84 um of M5 fed only from the centre
       band, about 380 mV of drop against a limit of 21 mV.
     - serious
     - One mesh of M5 to M9 straps over the whole core, macro bands
       included, with M5 to M6 vias over every macro and M7 straps about
       11 um apart.
     - Sign-off IR drop on each rail (runs/003 to runs/005)
     - passes, 0.91% drop (runs/005)
   * - R9
     - A binary minimum search over 17 lanes needs five compare levels, but
       only two fit in a cycle at the slow corner.
     - minor
     - A four-way tournament over three cycles. Latency becomes 78 of 80
       cycles.
     - ``record_latency_cycles`` of the ``workload`` run, and placed timing
     - passes, 75 cycles
   * - R10
     - 24 gradient products per cycle cost about 9,000 cells against 5,000
       planned, and the centre band would reach 60% density.
     - minor
     - Tensor planned at 8,000 cells in the east region. The core is sized
       from the area after the scan swap.
     - The first synthesis count by unit and the placed density
     - recorded
   * - R11
     - The macro view already charges about 2.9 mW per macro at 1.06 GHz, so
       adding 5 mW on top would count 8 mW per macro.
     - minor
     - Macro clocks are never gated, and the limits add 2.1 mW per macro.
     - Sign-off power on the workload's activity (runs/003 to runs/005)
     - 110.7 mW in all (runs/005)
   * - R12
     - The slot margin at W = 1,024 was first quoted as 40 cycles at
       H_RANGE = 8.
     - minor
     - Derived again in the plan (Latency and throughput), and the widest
       window is a required bench case.
     - ``lens_per_kcycle`` of the ``workload`` run
     - passes, 1000
   * - S1
     - BY written after a frame's first beat and before its first block row
       would make the sequencer wait for rows the input never stores, and
       ``s_axis_tready`` would stay 0.
     - serious
     - A commit checks the whole set, and each frame carries its own copy of
       the committed settings from its first beat (as R1).
     - Bench runs ``settings`` (a commit after four lines of a frame) and
       ``commit_wait`` (a commit while the first beat waits)
     - passes
   * - S2
     - A 45-degree edge (Jxx = 1,000, Jyy = 1,001, Jxy = 990) fires the ratio
       test, and the plan removed one axis, chosen by noise.
     - serious
     - An axis is removed only if the ratio test fires and its diagonal
       term is below the other's by a factor of 2^P. Otherwise both are
       kept.
     - Bench run ``edges``
     - passes
   * - S3
     - With back-to-back frames and Y0 changing from 4 to 5, the old frame's
       last word reaches the staging register after the new Y0 is loaded, so
       an ECO parity formed there is inverted for that word.
     - serious
     - The ECO forms the parity where the word is packed and carries it with
       the word and its slot (plan, ECO).
     - ECO bench run ``parity,original``: back-to-back frames whose Y0
       goes from 4 to 5, the window ending on the frame's last line, with
       the write check on every stored word
     - passes on the ECO's RTL, and the ECO signs off (runs/006)
   * - S4
     - A frame cut after 30 stored rows has already sent records with
       tlast = 0, and no later record of it carries tlast, so two frames
       merge at the statistics writer.
     - serious
     - A cut frame that has sent records gets one void record with tlast.
     - Bench run ``cut`` (cut by a frame start and by clearing ENABLE)
     - passes
   * - S5
     - After a line that ends at lens 511, later words of its slot hold an
       older row, and blocks that read them look valid.
     - serious
     - One short bit per slot, and INVALID on every record whose 16 lines
       include a short one. Such records' shift and confidence are
       undefined.
     - Bench run ``short``
     - passes

The designed clock tree of the plan's Clocking section was reviewed in the
same way before its trial was recorded, in two independent readings that
had only the plan and the interface specification. Their findings overlap,
and are merged below.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Padding the SRAM branch can only lower an SRAM's lead, and the
       estimate gives 49 ps before that padding, below the 75 ps floor, so
       the trim would have nothing to work with.
     - serious
     - The SRAM branch has one stage fewer than the registers' paths and
       mostly leads by more than the aim before padding. The plan says that
       padding only lowers the lead, and why the estimate's lead is low.
     - ``make check-clocks``: each SRAM's lead at SS within 75 to 100 ps,
       on the routed extraction (runs/016)
     - passes on the trial layout: 75.7 to 89.5 ps
   * - C2
     - A flop added by the metal-only fix or the ECO could take the leaf of
       a nearby register behind the correlator's gate, and then load only
       during bursts.
     - serious
     - Both stages take the leaf of the nearest register on the same gated
       clock; the plan says so.
     - The spare map's clock match, the ECO patch's clock match, and both
       levels' sign-off (equiv, rtl, gatesim)
     - open: neither level is retaken on the trial tree yet
   * - C3
     - One SRAM tap feeds two north SRAMs over about 105 um and two south
       ones over about 35 um; padding the tap would move all four together.
     - serious
     - The trim pads ahead of each SRAM's own buffer, one SRAM at a time.
     - ``make check-clocks``: the lead of each SRAM by instance at SS and FF
     - passes on the trial layout: 75.7 to 89.5 ps at SS, 37.3 to 56.2 ps
       at FF
   * - C4
     - The trim's aim of 94 ps does not follow from the 5% late derate
       unless the plan says on which arrivals the lead is defined.
     - moderate
     - The lead is defined on underated arrivals at SS; the flow's timing
       derates both arrivals, so 94 ps there is 89.5 ps underated.
     - ``make check-clocks`` on underated arrivals
     - passes on the trial layout
   * - C5
     - The lead is taken on the register mean, while hold at an SRAM's
       inputs depends on its own slice's launching registers.
     - moderate
     - The plan keeps the mean, as the requirement states it, and the hold
       padding on each SRAM's inputs is reported by ``make
       report-sram-hold``.
     - ``make check-hold-buffers``: at most 400 hold buffers on SRAM pins
     - missed on the trial layout: 512
   * - C6
     - The rule's name, its nets and their layers did not match what the
       metal-only fix protects, and unruled clock nets run where the fix
       reroutes.
     - moderate
     - The plan names the rule and its nets. The fix's blockages and the
       clock-rule check take every ruled net whatever its rule's name, and
       the check fails when no net carries a rule.
     - ``make check-clock-spacing`` on the trial's metal-only fix
     - open: the spare map refuses the trial layout (runs/016)
   * - C7
     - The routed trim's rule and its place against the routed hold repair
       were not stated; padding after the repair would undo its margin.
     - moderate
     - The plan gives the trim's aims and steps, and the trim runs before
       the routed hold repair, with its nets routed and extracted first.
     - Sign-off timing after the last clock edit (runs/016)
     - passes for hold on the trial layout; setup at SS is +14.6 ps
       against the 40 ps aimed at
   * - C8
     - "All trunk cells are LVT" left the other clock cells open.
     - minor
     - Every cell of the designed tree is LVT, ``ctl_clk``'s tree RVT.
     - ``make check-targets``: SLVT share
     - passes on the trial layout

