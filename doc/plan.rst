Tangerine-PDAF plan
===================

Tangerine-PDAF measures phase-detect autofocus shifts for a sensor whose
microlenses each cover 2x2 photodiodes. It is one flat ASAP7 block clocked at
1.06 GHz (943 ps). Lens data enters at the west edge and is written into a
ring of 20 line SRAMs. Sixteen lines are read back together for each 16x8-lens
block, correlated and reduced to a gradient tensor, and a sequenced solve turns
each block into one 64-bit record that leaves at the east edge. The ports and
registers are given in the interface specification. This page is the specification of
everything behind them.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Unit
     - Modules
     - Job
   * - input
     - ``pdaf_in``
     - Port flops, ``s_axis_tready``, line and frame tracking, packing,
       slot claims, frame descriptors
   * - line buffer
     - ``pdaf_linebuf``, ``pdaf_sram_slice`` x20, ``pdaf_sram``
     - Write staging, per-macro address and enables, read capture and lens
       select at each macro
   * - rotation
     - ``pdaf_rotate``
     - Slot-to-row selection, 512 bits out
   * - sequencer
     - ``pdaf_seq``
     - Block row and column order, read addresses, row release, frame
       hand-over, credits
   * - correlator
     - ``pdaf_corr``, ``pdaf_sad_lane``, ``pdaf_minsearch``
     - Column window, 2 H_RANGE + 1 horizontal and 9 vertical lanes,
       minimum search
   * - tensor
     - ``pdaf_tensor``
     - Gradients and the sums Jxx, Jxy, Jyy
   * - solve
     - ``pdaf_solve``, ``pdaf_mul``, ``pdaf_div``
     - Fixed 64-cycle sequence on one multiplier and one divider
   * - formatter
     - ``pdaf_fmt``
     - Record packing, two-entry queue, ``m_axis_``
   * - registers
     - ``pdaf_regs``, ``pdaf_reg_port``
     - Register file on ``clk``, port and handshake on ``ctl_clk``
   * - wrappers
     - ``pdaf_sync``, ``pdaf_rst_sync``, ``pdaf_clkgate``
     - Synchronizers, reset synchronizers, clock gates

The top module ``pdaf`` has one parameter, ``H_RANGE``, the horizontal search
range in lenses (6 to 12). Its connections between units are the unit
boundaries below.

Geometry
--------

A frame is a sequence of lines of lenses. Line y, lens x has four 8-bit
photodiode values TL, TR, BL and BR. The engine forms

- L = TL + BL and R = TR + BR (9 bits)
- T = TL + TR and B = BL + BR (9 bits)
- I = TL + TR + BL + BR (10 bits)

Block (bx, by), with 0 <= bx < BX and 0 <= by < BY, covers lenses X0 + 16 bx
to X0 + 16 bx + 15 of lines Y0 + 8 by to Y0 + 8 by + 7. Its correlation reads
lenses up to H_RANGE columns to either side and lines up to four above and
below, which the geometry rules of the register file keep inside the line.

Arithmetic
----------

Every step below is exact integer arithmetic. The reference model in model/
follows it line for line, and the RTL must give the same bits.

SAD lanes
~~~~~~~~~

For each block, with x and y over its 16 columns and 8 lines:

- SH[d] = sum of abs(L(x, y) - R(x + d, y)) for d = -H_RANGE to H_RANGE
- SV[d] = sum of abs(T(x, y) - B(x, y + d)) for d = -4 to 4

Each sum has 128 terms of at most 510, so it fits in 16 bits.

Minimum search
~~~~~~~~~~~~~~

mx is the d with the smallest SH[d]. Among equal sums the lowest d (the most
negative shift) wins. my is found from SV the same way. The search also gives
the sums on either side of each minimum, S[m - 1] and S[m + 1]. At a range
end (mx = -H_RANGE or +H_RANGE, my = -4 or +4) the missing side is not used,
and END_X or END_Y is set.

Sub-lens fit
~~~~~~~~~~~~

For each axis with its minimum m inside the range, a parabola through
S[m - 1], S[m] and S[m + 1] gives the fraction f in 1/256 lens:

- a = S[m - 1] - S[m] and b = S[m + 1] - S[m]
- f = sign(a - b) * floor(abs(a - b) * 128 / (a + b))

By the tie rule a >= 1 and b >= 0, so a + b >= 1 and 0 <= abs(f) <= 128.
At a range end f = 0. The measured shifts in 1/256 lens are dx = 256 mx + fx
and dy = 256 my + fy.

Tensor
~~~~~~

For each of the 128 lenses of the block

- Ix = I(x + 1, y) - I(x - 1, y) and Iy = I(x, y + 1) - I(x, y - 1)
- Jxx = sum of Ix Ix, Jxy = sum of Ix Iy, Jyy = sum of Iy Iy

Jxx and Jyy fit in 27 bits, Jxy in 28 bits signed. The solve scales them to
16 bits:

- a = Jxx >> 11 and c = Jyy >> 11
- bxy = sign(Jxy) * (abs(Jxy) >> 11), which rounds toward zero

Edge test
~~~~~~~~~

The eigenvalue ratio test needs no square root. With the committed K and P:

- tr = a + c
- det = max(0, a c - bxy bxy)
- edge = tr tr > K det
- REJECT_X = edge and (a << P) < c
- REJECT_Y = edge and (c << P) < a

An axis is removed only when the ratio test fires and its own diagonal term
is below the other's by a factor of 2^P. A diagonal edge, whose two diagonal
terms are close, keeps both axes. The two flags are never both set.

Solve
~~~~~

The shift u solves (J + MU I) u = J d on the scaled tensor, with a removed
axis taken out of d and J. Division q = n / m truncates toward zero.

- REJECT_X: ux = 0 and uy = c dy / (c + MU)
- REJECT_Y: uy = 0 and ux = a dx / (a + MU)
- otherwise, with r1 = a dx + bxy dy, r2 = bxy dx + c dy and
  D = (a + MU)(c + MU) - bxy bxy:

  - ux = ((c + MU) r1 - bxy r2) / D
  - uy = ((a + MU) r2 - bxy r1) / D

A divisor of zero or less gives 0 and sets SATURATED. A quotient outside
-32,767 to 32,767 is clamped there and sets SATURATED. SHIFT_X = ux and
SHIFT_Y = uy.

Confidence
~~~~~~~~~~

CONFIDENCE = min(1023, a + c), the block's gradient energy in units of 2,048.
A block without texture has a small confidence, and MU then pulls its shift
toward zero.

Widths
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Value
     - Range
   * - dx, dy
     - abs at most 256 x 12 + 128 = 3,200 (13 bits signed)
   * - a, c
     - 0 to 65,025 (16 bits)
   * - bxy
     - abs at most 65,025 (17 bits signed)
   * - r1, r2
     - abs below 2^29 (30 bits signed)
   * - D
     - below 2^35
   * - numerators of ux and uy
     - abs below 2^47 (48 bits signed)
   * - K det
     - below 2^40

Records
-------

The formatter packs SHIFT_X, SHIFT_Y, CONFIDENCE, the flags and the block's
column and row as the interface specification's Records section gives. The last block of a complete frame
(bx = BX - 1, by = BY - 1) carries ``m_axis_tlast``. A void record has only
VOID set and carries ``m_axis_tlast``. When INVALID is set, bits [46:0] are
undefined and the reference model does not predict them.

The ring
--------

Slot k of the ring is macro k (``u_linebuf``'s slice k). A frame stores lines
Y0 - 4 to Y0 + 8 BY + 3 as stored rows 0 to 8 BY + 7. Block row j reads stored
rows 8 j to 8 j + 15.

The input claims slots in ring order with a write pointer ``wp`` and frees
them with a release pointer ``rp``. Both count modulo 40 (two laps of the
ring), so that their difference tells full from empty. Slot ``wp mod 20`` may
be claimed while ``(wp - rp) mod 40 < 20``. A line is claimed at its first
stored beat. When a frame ends, for any reason, ``wp`` is rounded up to the
next multiple of 4. Every frame's first stored row therefore lands in a slot
that is a multiple of 4 (the frame's base).

Block row j's first slot is (base + 8 j) mod 20, one of five values, and
logical row r (0 to 15) of the block row comes from slot (base + 8 j + r)
mod 20. Slot r mod 4 + 4 g, for g = 0 to 4, holds the residue class of r,
so the rotation is a 5-to-1 choice per logical row, fixed for the block row:
``rot_sel`` = ((base + 8 j) mod 20) / 4, and logical row 4 q + c reads slot
c + 4 ((rot_sel + q) mod 5).

The sequencer releases slots through ``rp``:

- 8 slots after the last read of block row j, when j < BY - 1
- 16 slots after the last read of block row BY - 1 of a complete frame
- for a frame that was cut, what remains of its claimed rows rounded up to
  a multiple of 4, once its last block row with all 16 rows stored is done
  (at once if it has none)

A slot is therefore written only after the block row that last reads its
old row has read it. Writes and reads never meet on one macro, because the
sequencer reads only complete rows that the writer has left.

Frames
~~~~~~

At a frame's first beat the input takes a copy of the committed settings and
pushes a frame descriptor (base, X0, BX, BY, K, P, MU) into a two-entry queue.
The descriptor also counts the frame's complete rows (written into their
macros) and claimed rows, and is marked closed when the frame ends. A frame
ends when its last stored row completes, at the next frame start, or when
ENABLE is cleared. The sequencer works on the queue's head:

- block row j starts when rows_done >= 8 j + 16
- if the frame is closed and rows_done < 8 j + 16, the frame is cut: its
  other block rows are dropped, its slots released, and a void token is
  issued if any block of the frame was issued
- after the last block row, or the cut, the descriptor is popped

A stored line counts toward rows_done once it has ended with
``s_axis_tlast`` and its last word is in its macro. A line cut by a frame
start or by clearing ENABLE keeps its claimed slot but never completes its
row, so no block row uses it.

A frame start waits while the queue is full. That happens only after a frame
was cut before any of its block rows ran, while an older frame is still being
processed.

Short lines
~~~~~~~~~~~

The input keeps one short bit per slot. It is set when the line stored there
ends with fewer than W lenses (at ``s_axis_tlast``, a frame start or a
disable) and cleared when a full line is stored there. At the start of a
block row the sequencer ORs the short bits of its 16 slots into the INVALID
flag of all its blocks.

Packing
~~~~~~~

An SRAM word holds four neighbouring lenses of one line: lens 4 a + i is in
bits [32 i + 31:32 i] of word a. The packer restarts at every line and writes
a word every fourth lens. At ``s_axis_tlast`` a partial word is written with
zeros in its empty lenses. Lenses past 1,024 are dropped.

Read schedule
-------------

The sequencer streams the lens columns of a block row through the correlator,
one column of 16 lenses per cycle. Block column bx's burst brings columns
X0 + 16 bx + H_RANGE to X0 + 16 bx + 15 + H_RANGE. The first burst of a block
row also brings the 2 H_RANGE columns before those (from X0 - H_RANGE), to
fill the window. Column c is lens c mod 4 of word c / 4. The sequencer reads
all 16 macros of the block row at the word address when c mod 4 = 0, or at
the first column of the block row. Each slice holds its word until its next
read, so a burst may start inside a word that the previous burst read.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step (for a column issued by the sequencer in cycle t)
   * - t
     - The sequencer's registered outputs: ``rd_valid``, ``rd_addr``,
       ``rd_mask``, ``col_lane``, ``rot_sel``
   * - t + 1
     - Each slice's address and enable flops drive its macro
   * - t + 2
     - Macro output (218 ps after the edge that ends t + 1)
   * - t + 3
     - Slice word register, lens select by ``col_lane``, rotation mux
   * - t + 4
     - Rotation output register ``col_lens`` (logical row r in bits
       [32 r + 31:32 r]), with the sequencer's column flags delayed to
       match

A burst's last column is issued at least 64 cycles after the previous
burst's, so results reach the solve at most once every 64 cycles. Bursts of
one block row follow each other at exactly 64 cycles while the output is not
stalled.

Correlator
~~~~~~~~~~

The correlator keeps a window of the last 2 H_RANGE + 1 columns. When column
c arrives, its centre column is x = c - H_RANGE, and every lane adds its
eight terms at x (block lines 0 to 7, logical rows 4 to 11). Columns flagged
``col_acc`` (x inside a block) accumulate. ``blk_first`` marks the first
column of a block, whose sums replace the accumulators, and ``blk_last`` its
last, which starts the minimum search. The tensor uses I at the centre
column and its two neighbours, logical rows 3 to 12.

The minimum search is a four-way tournament over three cycles. The
correlator's result (``res_valid``) comes 6 cycles after the ``blk_last``
column is at its input. A void token (``blk_last`` with ``meta_void`` and no
``col_valid``) passes through the same pipeline.

Solve schedule
~~~~~~~~~~~~~~

The solve starts on ``res_valid`` and gives ``sol_valid`` exactly 64 cycles
later. It shares one two-stage pipelined multiplier (18 x 34 bits signed)
and one radix-2 divider that gives one quotient bit a cycle. The schedule:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycles
     - Work
   * - 0 to 9
     - fx divide (8 quotient bits). Multiplier: tr tr, a c, bxy bxy
   * - 10 to 19
     - fy divide. Multiplier: K det, (a + MU)(c + MU), a dx, bxy dx
   * - 20 to 27
     - Multiplier: bxy dy, c dy, then r1 and r2; then (c + MU) r1, bxy r2,
       (a + MU) r2, bxy r1
   * - 28 to 61
     - ux and uy divides (16 quotient bits each, with overflow)
   * - 62 to 63
     - Clamp, flags, result register

That is 14 multiplies and four divides, with two cycles spare.

Flow control
~~~~~~~~~~~~

The formatter has a two-entry queue ahead of its output register. The
sequencer holds three credits. Issuing a block or a void token takes one, and
each record that leaves through ``m_axis`` returns one. At most three blocks
are then between the sequencer and the east port, which the queue and the
output register can always hold, so the correlator and the solve never stall.
When ``m_axis_tready`` stays low the sequencer stops, no slot is released, and
the ring then stops the input.

Latency and throughput
----------------------

A block's record must reach the east port within 80 cycles of its last lens
leaving the line SRAMs. Counting from the clock edge at which the macros
read the block's last word (edge 0), with k the lens position of the block's
last column in that word (k = 3 when H_RANGE is a multiple of 4):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - 0
     - Macro read of the last word
   * - 1
     - Slice captures it
   * - k + 2
     - The block's last column enters the rotation register
   * - k + 8
     - ``res_valid`` rises and the solve starts
   * - k + 72
     - ``sol_valid`` rises
   * - k + 73
     - ``m_axis_tvalid`` rises with the record, which passes the empty
       queue straight into the output register

The testbench measures ``record_latency_cycles`` as the number of cycles from
edge 0 to the first edge at which it samples ``m_axis_tvalid`` = 1 with the
record, k + 74, that is 75 at H_RANGE = 6 (77 at 8), against the limit of 80. A record
that waits in the queue behind a stalled output leaves later, which the limit
does not count because it holds without backpressure. A new
pipeline stage on this path must be paid for elsewhere.

A block row needs 8 new lines, that is 8 W input cycles, and its bursts take
2 H_RANGE + 16 + 64 (BX - 1) cycles plus about 8 for the first read and the
release. At W = 1,024 with the widest window (X0 = H_RANGE rounded up to a
multiple of 4, BX = 63) the writer claims row 8 j + 20 about 4 W = 4,096
cycles after block row j could start, while block row j releases its slots
after about 4,000 cycles. The margin is about 90 cycles at H_RANGE = 8.

Cell budget
~~~~~~~~~~~

The first synthesis replaced the plan's estimate of about 45,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells at H_RANGE 6
     - Cells at H_RANGE 8
   * - line buffer with slices
     - 16,357
     - 16,722
   * - correlator without tensor
     - 14,404
     - 19,478
   * - tensor
     - 8,201
     - 8,290
   * - solve
     - 4,402
     - 4,341
   * - input, sequencer, rotation, formatter, registers
     - 6,313
     - 6,391
   * - total
     - 59,677
     - 65,222

Each step of H_RANGE adds two lanes and two window columns, about 2,800
cells. The line buffer holds 5,120 flops in its slices (a word register and
a write-data register of 128 bits at each macro). H_RANGE is 6, the value
inside 6 to 12 that comes nearest 50,000 cells. Nothing was added to or
taken out of the design to reach a figure. At H_RANGE = 6 the last column of
a block is lens 1 of its word, so the record latency is 75 cycles, and the
slot margin at W = 1,024 is about 30 cycles more than at 8.

Input port
----------

``s_axis_tready`` is a flop. Its next state depends only on the input's own
registered state, not on ``s_axis_tvalid``, so the port path inside the block
is one flop to the pin. A two-entry skid buffer behind the port flops takes
the beat that is in flight when ``s_axis_tready`` falls. The rest of the
input (packer, slot claims) runs one stage behind and can stall the skid
buffer.

Each beat carries a copy of the committed settings from the port flops
through the skid buffer, taken in the cycle in which the beat is accepted.
A frame start uses its beat's copy, so a commit while the first beat waits
for a cut, a full descriptor queue or a full ring does not reach that
frame.

Registers and crossing
----------------------

``pdaf_reg_port`` registers ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` on ``ctl_clk`` and drives ``xreq`` to the core. ``pdaf_regs``
synchronizes ``xreq`` with two flops, performs the access once per request,
puts read data into ``xrdata`` and raises ``xack``. ``pdaf_reg_port``
synchronizes ``xack`` with two flops, captures ``xrdata`` into ``reg_rdata``,
raises ``reg_ack`` and lowers ``xreq`` in the same cycle, so the handshake
with the core does not wait for ``reg_req`` to fall. ``xaddr``, ``xwrite``,
``xwdata`` and ``xrdata`` are held stable by the protocol while they are
sampled, so they cross as qualified data under a maximum delay of one core
period. The ``ctl_clk``
side takes a new request only when the synchronized ``xack`` is low.

Resets
------

Each reset pin feeds a reset synchronizer in its own domain: two flops, then
one distribution stage, giving an active-high reset that every flop of the
domain takes synchronously. Every flop has a synchronous reset or none,
because the ASAP7 scan flops have no asynchronous reset. Every clock gate's
enable is ORed with its domain's reset at the gate, so gated flops are reset
too.

The core reset reaches the logic at the third edge after ``rst_n`` falls.
The longest chain that it must clear is the reset distribution stage, the
clock gates (one cycle) and the pipelines, which all clear in one cycle under
reset, so 4 cycles would do. The specified minimum of 16 ``clk`` cycles
(15 ns) leaves margin for the distribution tree that the layout builds.
The reset must also last 3 ``ctl_clk`` cycles, so that an acknowledge that
the core raised before the reset reaches ``reg_ack`` before the release. The
control reset clears ``xreq`` and ``reg_ack`` in the same way. The port's
input flops and the ``xack`` synchronizer have no reset. The core side needs
nothing from the control reset: after it the port waits for the
synchronized ``xack`` to fall before it takes a request. Its minimum is 4
``ctl_clk`` cycles (20 ns).

What a reset of one domain alone does is given in the interface specification's Resets section.

Clock gates
-----------

``pdaf_clkgate`` wraps the kit's ICG cell, whose test enable is ``scan_en``.
Gates switch the correlator and tensor between bursts, each slice between its
loads, the solve between blocks and the input packer while no data arrives.
The macro clock pins are never gated.

Scan
----

Full scan uses sixteen chains (``scan_in[15:0]``, ``scan_out[15:0]``,
``scan_en``). Chains 0 to 14 hold the core-clock flops, balanced in length,
and chain 15 the control-clock flops. The flops are swapped to scan flops
after the floorplan and stitched by location after the first global
placement. Once the clock tree is built the chains are ordered again leaf
by leaf: each chain keeps its clock and its length, the leaves of a clock
are taken west to east by their centroid and cut into its chains, and the
flops of one leaf follow each other. A link between two leaves carries their
skew into the scan flop's SI hold check, so only the links from one leaf to
the next need hold padding (500 of 12,924 links on release 1.2, against
5,026 with the order by location; runs/010). No chain ends on a
synchronizer's first stage. In the RTL ``scan_out`` is tied to 0.

Floorplan
---------

The core area is the macro area plus the synthesized cell area after the
scan swap, divided by the starting utilization of 53%. The first plan had
(28,090 + 7,800) / 0.53 = 67,700 um2. The first synthesis at H_RANGE = 6
gives 8,689 um2 of cells, 9,632 um2 after the scan swap (scan flops are about
11% larger), so the core is (28,090 + 9,632) / 0.53 = 71,430 um2, which the
floorplan script snaps to 337.4 x 211.7 um at 1.6:1 with the wide side north
and south. The floorplan script computes these figures from the netlist on
every run.

The RTL is frozen from the commit that the README names. The outline at
freeze is a die of 341.7 x 216.0 um with a core of 337.4 x 211.7 um (2.16 um
core margin), and it stays fixed for the ECO.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - south band, 84 um
     - Ten macros flush with the core edge (residue classes 2 and 3)
   * - north band, 84 um
     - Ten macros flush with the core edge (residue classes 0 and 1)
   * - centre band, west to east
     - Packer and slot claims, correlator lanes, tensor, solve, with the
       rotation muxes and the write staging at the mouths of the channels
   * - channels between macro pairs
     - Slices, the macros' clock buffers and the write-data fan-out
   * - west region, 45 um
     - Input flops and ``s_axis_tready``'s flop in a strip at the pins
   * - east region, 45 um
     - Formatter and output flops at the pins, register file and port
       under their north pins

The units lie in the centre band in the order of the data flow, because each
connects only to its neighbours in the band and to the macro channels. The
packer sits at the band's west end, where its 128-bit write data reaches the
staging register and the channels, rather than in the west region, which
would lengthen that bus by about 40 um for no gain on any named path. The
west region therefore holds only the port strip, and both side regions are
mostly empty. Their area comes from the starting utilization of 53%, which
fixed the outline at freeze. The routed picture in the README shows the
units in colour.

Each port group's flops are held from global placement on in a strip 15 um
deep along their edge, spanning their pins with 5 um to spare each side. A
flop can land at the strip's far corner from its own pin, so the depth, the
group's span and the spare length add up to the worst distance, 31.5 um for
the register port's 11.5 um span.
These are the flops right behind the ports (through buffers and inverters
only) and, for ``s_axis_tvalid`` and ``m_axis_tready``, the gate that they
meet first with the flops that it feeds. Every port flop must lie within
40 um of its pin, counted as x plus y from the pin to the flop's centre. The
layout check fails a placed design that misses this, and the own targets
check repeats it on the routed design.

In each band the macros stand in five mirrored pairs (MY then R0) with their
pins facing a shared channel of about 16 um, and the pairs abut back to back.
Each channel holds the two slices, the macros' clock buffers and the
write-data fan-out. Hold padding is 1,534 buffers (122 um2) on release 1.2,
against 8,178 (672 um2) on release 1.1, and the routed utilization 54.2%
against 55.0% (runs/010). Release 1.3, with spares, has 2,005 buffers
(161 um2) at 54.5% (runs/012, runs/013). Each residue class's five macros sit together, so each
class's rotation mux sits in the centre band beside its macros.

Pin plan
~~~~~~~~

The pins are laid out for the wires that the top level brings to them. The
pixel input crosses the ISP and its route takes 613 ps of the 943 ps period,
so the top routes it on the lowest-resistance signal layers, M6 across the
west edge and M7 along the north edge (about 12 ohm/um, against 20 on M4 and
M5; M8 and M9 carry the supplies). These layers allow no width between the
least (0.032 um) and 0.16 um, so such a bus is routed at least width with a
free track between its wires, which cuts each wire's coupling to its
neighbours to about a third of that at least spacing. Its wires are then
0.128 um apart. Each pin takes the layer of the wire that arrives at it and
that wire's pitch, so a bus meets its pins in one layer, in bit order and
without jogs. The result output and the register port take the same rule,
so the top meets one pin rule at every edge. Clock pins keep the slot on
each side free.

The supply straps close some tracks near the edge: an M6 pair of 0.672 um
every 5.4 um on the sides, an M7 strap of 0.544 um every 5.4 um on the north
edge. A pin keeps 0.096 um from them, the spacing of its free track. A group
of n pins therefore spans (n - 1) x 0.128 um plus about 0.8 um for each
strap that it crosses, and the layout check holds each group to the span in
the table. Each group is centred on its stretch of the edge.

.. list-table::
   :header-rows: 1
   :widths: 17 13 22 30 18

   * - Group
     - Layer
     - Stretch
     - Order
     - Span, designed (limit)
   * - Pixel input, west edge
     - M6
     - centre band
     - south to north: ``s_axis_tdata[0]`` to ``[31]``, then ``s_axis_tvalid``,
       ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tready``
     - 36 pins, 5.4 um (6.0 um)
   * - Result output, east edge
     - M6
     - centre band
     - south to north: ``m_axis_tdata[0]`` to ``[63]``, then ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tready``
     - 67 pins, 10.2 um (11.0 um)
   * - Scan, north edge
     - M7
     - over the west region
     - west to east: ``scan_in[0]`` to ``[15]``, ``scan_en``, ``scan_out[0]``
       to ``[15]``
     - 33 pins, 4.9 um (5.5 um)
   * - Core clock, north edge
     - M7
     - over the middle channel
     - west to east: free slot, ``clk``, free slot, ``rst_n``
     - 2 pins, 0.4 um (1.0 um)
   * - Register port, north edge
     - M7
     - over the east region
     - west to east: free slot, ``ctl_clk``, free slot, ``ctl_rst_n``,
       ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr[0]`` to ``[7]``,
       ``reg_wdata[0]`` to ``[31]``, ``reg_rdata[0]`` to ``[31]``
     - 77 pins, 11.5 um (12.0 um)

The centre band spans 86.2 to 129.8 um, the west region 2.2 to 47.3 um and
the east region 294.5 to 339.6 um. Every pin is 0.032 um wide and 0.5 um
long, at the die edge. The pin script places the groups by query and fails
when a port belongs to no group or a group leaves its stretch.

Signal routing uses M1 to M7, and M8 and M9 carry only power. Macros are
placed R0 or MY, never R90.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails and one mesh of M5, M6, M7, M8 and M9 straps
over the whole core, macro bands included. Over each macro the M5 straps land
on its M4 rails and every M5 and M6 crossing has vias, because a macro fed
only through 84 um of M5 from the centre band would drop about 380 mV. M7
straps are about 11 um apart, and M8 and M9 straps are wide, with the block's
supply pins on M9. The SoC joins the M9 straps, so the block's static drop of
3% per rail is its own share. The SRAMs are counted at 5 mW each, an
estimate, so 100 mW of about 150 mW at the typical corner.

Clocking
~~~~~~~~

The macros' clock pins hang on their own branch, launched ahead of the
register sinks to cover the 50 ps macro hold and to give the read path the
same time. The lead is aimed at SS, and at FF, where hold binds, it is
about half as long: release 1.1 aimed at 40 ps and led by 39.6 ps at SS but
18.4 ps at FF, and the paths into the macros then took half of its 8,178
hold buffers. The aim is 85 ps at SS, about 40 ps at FF. The cost falls on
the write paths into the macros, which have several hundred ps of setup to
spare. Timing that rests on the macro's typical-only view is an estimate
and carries a 10% derate.

The tree stage gives each macro a clock buffer of its own beside its clock
pin and feeds it from the tree net nearest in time and place, through a tap
buffer at that net's nearest pin. The tap carries the feed wire, up to
about 130 um, so that the tree net sees one buffer input. Without it the
feed wires delayed the registers below the fed nets by up to 60 ps on the
repaired RTL's first layout (runs/017). A macro's lead is only as good as
the nets within reach. On the current layout the macros lead by 57.4 ps on
average at SS (29.1 ps at FF), from 93.7 ps down to 39.5 ps, and the 1,516
hold buffers on macro inputs are most of the 2,267 in all (runs/017). On
release 1.3's layout the lead was 69.0 ps, and the six macros that led by
46 ps or less carried 954 of the 1,261 hold buffers on macro inputs
(``make report-sram-hold``, runs/013). A feed of their own for such macros,
from an earlier net, is the remedy that runs/013 names. A trial of it
(runs/014, in no release) brought the hold buffers to 1,479 and the lead to
77.7 ps at SS, but the flow's setup slack at SS fell by 11.9 ps; it is not
in the layout.

Hold repair keeps 5 ps in hand on estimated wires, at the clock tree and
at global routing, and the repair on the routed extraction takes what the
estimate missed. On release 1.1's layout without padding, the clock tree
stage's estimate gave 5 ps or more to 25 endpoints at FF that missed on the
routed extraction, all scan links, and to no macro or flop D endpoint
(runs/010). Repair keeps 20 ps of setup in hand on estimated wires, since
hold padding on ports' fan-out can take setup that the estimate shows.

Designed tree (trial)
^^^^^^^^^^^^^^^^^^^^^

Release 1.3.1 takes the tree builder's tree above. A tree designed for the
floorplan is built by the same flow with ``CLOCK_TRUNK=1`` and is on trial
for release 1.4 (runs/016). It is not in the layout yet: it meets the
insertion delay, skew and SRAM lead, but misses the hold-buffer bounds,
sign-off's setup slack at the input ports and the clock power (4.40 mW
against 2.71), and the metal-only fix does not map onto it yet. The picture shows the trial tree as built, with the root in
black, the spine drivers in red, the correlator's gate and spine in purple,
the taps in blue and the SRAM branch in green (``make clock-picture`` on a
``CLOCK_TRUNK=1`` build).

.. image:: images/clock_tree.svg
   :width: 100%

``clk`` enters at the north edge over the middle channel. A root buffer
under the pin drives 103 um down the middle channel to the junction in the
centre band, right below the pin. The trunk is the root, the spine drivers,
the correlator's gate and spine drivers, the taps and the SRAM taps. Their
nets carry the rule ``clock_trunk``, each layer's least width at twice its
spacing, and the router takes them on M6 and M7 within the clock's layer
range of M4 to M7. Every cell of the designed tree is LVT, which is
unrestricted: trunk, gates, group and leaf buffers, balance buffers and the
SRAM branch. The clock gates are the kit's ICG sized up from ICGx1 (RVT) to
ICGx5 (LVT). ``ctl_clk`` keeps the tree builder's tree in RVT.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Stage
     - Cell
     - Place and loads
   * - Root
     - BUFx24
     - under the ``clk`` pin; the three spine drivers and the correlator's
       gate at the junction
   * - Spine drivers
     - BUFx24
     - at the junction, one each for the west channels, the middle channel
       and the east channels; the taps and the SRAM taps of their side, and
       the tensor's and the solve's gates
   * - Taps
     - BUFx24
     - in the centre band at each channel (72.0, 121.4, 170.8, 220.3 and
       269.7 um) and in each side region; the slices' gates of the channel,
       the groups of registers on no gate and the packer's gate
   * - Correlator's gate and spine
     - ICGx5, BUFx24
     - the gate at the junction on the root, with five spine drivers beside
       it, each for a fifth of the correlator's groups from west to east
   * - Groups
     - BUFx24
     - at the centre of their registers, which take the nearest of these
       points: each tap and correlator point in the band, both ends and
       both halves of each channel, and the north of each side region.
       A group over 192 registers is split, and the tensor's and the
       solve's gates drive their 1,010 and 590 registers through such
       groups
   * - Leaves
     - BUFx12f
     - at the centre of at most 24 registers of one group or gate
   * - SRAM branch
     - BUFx24, BUFx12f
     - a tap for each channel's four SRAMs on the spine driver of its side,
       and a buffer beside each SRAM's clock pin, which loads 25 fF, so
       that the long wire up the channel is the tap's

The slices', the tensor's, the solve's and the packer's gates stand at the
centre of their registers, and the correlator's gate at the junction ahead
of its own spine. A gate's enable has less time the earlier its clock
arrives. The correlator's gate now sees its clock about 40 ps after the pin
instead of about 130 ps, and the gates' worst enable setup slack at SS falls
from +143.4 ps to +114.9 ps, at that gate. A register added by the ECO or
the metal-only fix takes the leaf of the nearest register on the same gated
clock, since both stages match the clock and its gates, so it never lands
behind another unit's gate.

Every path from the pin to a register passes five stages of the design and
a leaf: root, spine driver or the correlator's gate, tap or correlator spine
driver, gate or group buffer, and leaf. The SRAM branch has one stage
fewer, root, spine driver, SRAM tap and the SRAM's buffer, so the SRAMs
mostly lead by more than the aim before any padding, and padding only
lowers the lead.
The paths still differ by their wires and loads. The clock tree stage puts
buffers ahead of every group that is early by 12 ps or more on the latest
group, round by round on wires estimated from the placement. That estimate
prices the long clock wires in the channels high, so the routing stage trims
on the extracted wires before its hold repair: it aims every group at 8 ps
below the latest and puts one BUFx12f ahead of the group for each 16 ps it
is early, counting from 11 ps, and puts such buffers ahead of each SRAM's
own buffer until the SRAM leads the register mean by 94 ps in the flow's
timing. That timing carries the 5% late derate on both arrivals, so 94 ps
there is 89.5 ps on the underated arrivals by which the lead is defined:
the register mean less the SRAM's clock pin, at SS. The trim's nets are
routed and extracted again, and then the routed hold repair runs as in
release 1.3.1. The SRAM branch's delay buffers are counted as hold buffers,
because the lead that they set serves the macros' hold.

The estimate below adds up each path from the cells' Liberty tables at SS
and an Elmore delay for each wire at the kit's layer values
(``scripts/clock_estimate.py``). It leaves out the balance buffers and the
groups' spread, so it gives the paths' order rather than the built figures.
The built figures are the trial's on the routed extraction (runs/016).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure at SS
     - Estimate
     - Trial, routed
   * - Insertion delay
     - 267 ps, the slices' path, with the correlator's at 226 ps and the
       registers on no gate at 249 ps
     - 288.7 ps (383.7 on release 1.3.1)
   * - Skew
     - 41 ps before the balance
     - 22.4 ps (35.8)
   * - Line SRAM lead on the register mean
     - 49 ps before the SRAM branch's padding
     - 75.7 to 89.5 ps (33.2 to 103.3)

The estimate's SRAM lead is well below the trial's, which led by 81 to
129 ps in the flow's timing before its padding: the balance lifts the
register mean above the latest path's estimate, and the estimate prices the
SRAM tap's long channel wire at M5's resistance where the router puts it on
M7.

Spares
------

The layout carries spare cells, so that a fault found once the base layers
are made can be fixed in metal alone. They stand in clusters of 16 cells,
added after the scan stitch at the first global placement
(``flow/spares.tcl``) and legalized with the logic by the detailed placement
that follows. A cluster's cells stand side by side in two neighbouring
rows, 3.51 x 0.54 um, so that one fix finds them together.

The mix is sized by the fixes that each region must allow. A gate on a few
record bits at the formatter, such as a field forced to 0 by a flag, takes
up to ten two-input gates and an inverter. A cluster holds eight two-input
gates of six functions, both polarities of AND and OR among them, and two
inverters, so two or three clusters hold the gates of such a fix. Their
place matters as much as their number: a record bit leaves its port flop
through an inverter and the port buffer, and the output budget leaves that
path about 0.5 ns at SS. A first layout with only the grid's cluster in the
result port strip placed the gates 10 to 40 um from the port flops, and the
fix missed setup at the ports by 94 ps. The result port strip therefore
holds four clusters beyond the grid's, next to the flops that they would
gate. A sticky status bit in the register file takes a flop, an
AOI21 or OAI21 that holds the bit until a clearing write, a NAND2 or NOR2
that decodes the write and an inverter, all in one cluster. A changed
compare in the solve takes an XOR2 or XNOR2 for each bit and a NAND2 and
NOR2 tree to join them. Buffers come in two strengths, BUFx2 to pad a new
path's hold and BUFx4 to drive a longer wire or a larger load. The flop is
the block's own scan flop, so a flop added by a fix can join a chain as the
ECO's new flop does. Every spare is RVT, the flavour of 80% of the routed
cells.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - In a cluster
     - For
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating, decoding, compare trees
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - gating of either polarity without an inverter
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - compares and parity
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - hold and set terms of a sticky bit, a mux half
   * - ``INVx1``
     - 2
     - polarity
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - hold padding, drive
   * - ``SDFHx1``
     - 1
     - a new register bit
   * - ``TIELOx1``
     - 1
     - ties the cluster's inputs
   * - Total
     - 16
     - 1.78 um2

Every standard cell that is neither a spare nor fill, taps, tie cells and
clock buffers included, must have a spare of each kind within 30 um, x plus
y from cell centre to cell centre. The clusters therefore stand on a square
grid: the point of a square grid of pitch p farthest from every grid point
lies half a pitch off in x and in y, p away, so the pitch is the 30 um less
the cluster's own extent (a cell centre lies up to 1.73 um from the cluster's
centre) and 4 um for legalization moves, 24.0 um once rounded down to half a
micron. The grid has 15 x 9 points centred on the core. The 48 points that
fall in a macro or its keep-out move to the nearest row area, the macro
channels and the edges of the centre band, and 24 pairs that then stand
within half a pitch of each other merge into one. Any cell still farther
than the pitch from every cluster gets a cluster of its own at the nearest
free row spot; 16 were added, all in the macro channels, 11 of them at the
channels' ends. A cluster in a port strip joins the strip's group, since
legalization keeps every other cell out of a group's region. The west and
north strips hold one each, and the result port strip five, the four beyond
the grid's placed as close as the strip allows to the centre of its flops.
That makes 131 clusters, 2,096 cells, over the centre band, every macro
channel, the west and east regions and the port strips. On the routed
layout every cell has a spare of each kind within 24.0 um (runs/012).

The spares take 233.0 um2, 2.26% of the placed layout's 10,329 um2 of
standard cells (every standard cell but the spares and fill) and 2.19% of the
routed layout's 10,634 um2. The layout check holds this share between 1%
and 3%.

Each cluster's ``TIELOx1`` drives the net ``spare_cNNN_tie`` (``NNN`` the
cluster's number), which ties every input of the cluster, the flop's D, SI,
SE and CLK included, and every output is left open. The gates, the tie cell
and the tie net are dont_touch, so that no repair step sizes, removes or
buffers them. The flop is not, because the clock tree builder stops on a
dont_touch flop; with its clock tied it is no sink of the tree. It is in no
scan chain: the scan stitch, the chains' second order after the clock tree
and the layout check's scan checks pass over the cells named ``spare_*``,
and the clock check leaves them out when it holds scan enable in the shift
mode. A fix takes a spare by moving its inputs off the tie net in metal.

The layout check (``make check-layout`` on the placed layout,
``make check-layout-final`` on the routed one) prints the worst distance of
each kind and the spares' count and area, and fails on a cell without a
spare of some kind within 30 um or on a share outside 1% to 3%.
``make check-layout-spares-fault`` removes the cluster at the core's
south-west corner from a copy of the layout and fails unless the check then
fails. A cluster inside the grid can be missing without a miss, since the
grid keeps the legalization allowance in hand.

ECO
---

The revised sensor part reads out the bottom photodiode pair exchanged on odd
frame lines, so on those lines bits [23:16] of each lens carry BR and bits
[31:24] carry BL. Frame line 0 is the line that starts with the
``s_axis_tuser`` beat, and it is even. The ECO exchanges the two bytes back in
the line SRAM write data, so that the revised part's frames give the same
stored words and records as the original part's frames on the frozen design.
The exchange is unconditional: it has no register bit and no port.

The packer forms the parity from the line's own count, as
``~start & line_count[0]``. At a frame's first beat ``line_count`` still holds
the old frame's count, which is why ``start`` gates it. A word takes the parity
of its last lens, so the gate matters only for a one-lens line 0 that is
stored (Y0 = 4). The new register ``wr_odd`` in ``pdaf_in`` takes the parity
in the same cycle as ``wr_slot`` and ``wr_addr`` and reaches ``pdaf_linebuf``
with ``wr_valid`` and ``wr_data``. The write slot's bit 0 XOR Y0's bit 0
gives the same parity, because a frame's first stored row is line Y0 - 4 and
lands in a slot that is a multiple of 4 in a ring of 20, but it needs one more
gate and Y0 would still have to travel with the word.

The parity travels with the word because the next frame's settings load at
its first beat. That can be the cycle in which the previous frame's last word
enters the staging register, two cycles before the word is written into its
macro, so a parity read from the frame registers at a later stage would be
wrong for that word (review row S3).

The swap is a 2-to-1 mux on each of the 64 bottom-pair bits ahead of
``stage_data``, the one staging register from which all twenty slices load.
There it takes 64 muxes, against 1,280 at the slices' ``ram_wdata``
registers. It adds no cycle, so the read schedule and the record latency stay
as frozen.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Added logic
     - Cells
   * - Parity register ``u_in.wr_odd``
     - 1
   * - Parity gate
     - 1
   * - Swap muxes
     - 64
   * - Select inverters
     - 2
   * - Total
     - 68

Synthesis of the patched RTL keeps every register of the frozen netlist under
its name and adds only ``u_in.wr_odd``. A fresh synthesis of the whole design
also resizes and restructures cells elsewhere (59,973 cells against 59,499),
so the ECO copies only the fan-in cones of ``u_in.wr_odd`` and of the 64
changed ``stage_data`` bits into the routed database. The new flop is swapped
to a scan flop and joins the shortest chain of its clock, in front of the
nearest flop there. The 64 new paths into ``stage_data`` replace the old
ones, so the hold buffers on the old paths are removed, and the repair on
the routed wires pads the new ones at the frozen flow's 5 ps hold margin.
The counts follow the frozen layout's hold repair: 16 removed buffers on the
layout of release 1.0, 52 on that of release 1.1 (with about 70 cells of
repair) and 4 on that of release 1.2 (with 29). On the layout of release
1.3, whose hold repair differs around the line SRAMs, it removes 129. The
ECO's own targets therefore allow 68 to 150 added cells (the patch's 68 and
the repair) and at most 200 removed cells. Filler cells are not counted.

The ECO is a scripted stage on the signed-off routed database with its RTL
and testbench changes as patches in eco/. It keeps the outline, the pins, the
macro placement, every placed cell and the clock tree.

Metal-only fix
--------------

The ``pdaf_meco`` build gives an INVALID record a CONFIDENCE of 0 and adds
the sticky status bit STATUS[4] INVALID_BLOCK (the interface's Metal-only fix
build). It is made on the signed-off routed layout of ``pdaf`` with spare
cells and metal alone, so that only masks M1 to M5 and V1 to V4 would be
made again.

The RTL change (``meco/10-rtl.patch``) clears the record's bits [41:32]
after the output register, at the top level, whenever bit 47 of that
register is set. Every register of the frozen netlist then keeps its
function, and the fix on the record costs one two-input gate for each of the
ten bits, against a copy of the multiplexed D inputs of the ten registers
with the ``m_axis_tready`` enable in them. The gate stands between the
register and the port buffer, so the record bits' output paths gain a gate
and its wire. The event ``m_axis_tvalid & m_axis_tready & m_axis_tdata[47]``
sets ``status[4]`` in the register file, next to the other sticky bits, and
the read multiplexer returns it at bit 4.

The stage (``make meco``) synthesizes the patched RTL with the frozen
script, then maps the change onto spares with an own script
(``scripts/meco_map.py``). It simulates the layout netlist and the new
netlist on the same 4,096 random values of every register, input and macro
output, and takes as changed every register input, macro input or output
port whose values differ, and every register that only the new netlist has.
Walking back from each changed point in the new netlist, it stops at the
first net whose values equal those of a layout net or of its complement. The
gates in between form the patch, which synthesis maps again onto the spare
kinds alone, in both polarities of its inputs and with three cell sets; the
smallest mapping that finds its spares within 50 um is taken. A net of the
patch with more than four loads gets spare BUFx4 buffers for shares of them,
because the record bits' ten gates load INVALID's net, which a weak inverter
drives, and unbuffered that path missed setup at the ports by 287 ps. A
layout net that is wired above M5 is never read or changed, because its
wires would have to move. The map then writes the connections as an
OpenROAD script and the list of nets whose pins change.

The new register takes the spare flop nearest its gates, and its clock from
the leaf net of the nearest register of the core clock. The spare keeps its
own instance name (``spare_c097_sdff``): a metal-only change changes no
cell, and the instance name belongs to the netlist that goes to the SoC
team. The spare map gives the register that it implements, in
``build/meco/map/map.csv`` (the row whose gate is
``u_regs.status[4]$_SDFF_PP0_``, the name that synthesis gives the register)
and ``build/meco/map/map.txt``, and the stage prints it. The spare joins the
chain of that register by one link: the flop ahead of it now feeds the
spare's SI, and the spare's QN feeds the next flop. That chain gains a flop
and an inversion, and the map writes the chain list again with the spare
under its own name. The own checks find the new register through the map:
the scan flush walks the map's chain list, the map's simulation check reads
the spare under the register's name, and the clock check and the views take
every sink and cell of the netlist as it stands. Sign-off's equivalence and
RTL checks handle a register under another name, as their documentation says.

The connections change only nets: no cell is added, removed or moved, which
the stage checks by master and place before it writes the database. The
changed nets are then routed alone on M2 to M5, with every other net held:
in a scratch layout read from DEF every other net becomes special wiring,
the router routes the changed nets, and their wiring alone goes back into
the layout. The router would otherwise move neighbours and the clock
wiring, which a held wire type does not stop.

Held nets lose their non-default rules as special wiring, so the stage
carries the clock rule into the scratch layout. The 14 clock nets with the
tree's rule (``CTS_NDR_0``, the layer's width at double spacing) are the
upper levels of the tree; the leaf nets, the changed one among them, have
the default rule in ``pdaf`` too. Each wire and each via pad of a ruled net on M2 to M5
becomes a routing blockage that reaches beyond the shape by the rule's
spacing less the layer's (18 nm on M2 and M3, 24 nm on M4 and M5), so a
changed wire that keeps the layer's spacing to the blockage keeps the rule's
spacing to the clock wire. A changed net keeps its own rule in the scratch
layout. The router reports the held wires and pads inside those blockages,
the clock wires' own among them; the stage counts a report apart only when
it names no changed net and its box touches a blockage on its layer, since
the blockages never reach the layout, and fails on any other violation.
``make check-clock-spacing`` (``scripts/check_clock_spacing.py``) then reads
the final DEF and lists every wire of a changed net that runs parallel to a
ruled clock wire on the same layer closer than the rule's spacing, every via
pad of a changed net closer than that to a ruled wire or pad (and every
ruled pad that close to a changed wire), and every changed clock net whose
rule differs from the start or whose wires lack the rule's width or
spacing. ``make check-clock-spacing-fault`` shows it failing on a wire put
one track beside a clock wire, on a via pad put there, and on the changed
clock net given the rule. The rule's widths equal the layers' minimum
widths, so no wire can be narrower than the rule here.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Change
     - Spares
     - Kinds
   * - Record bits [41:32] at the port buffers
     - 13
     - 10 NOR2, 3 BUFx4
   * - Sticky bit ``u_regs.status[4]`` and read data ``u_regs.xrdata[4]``
     - 12
     - SDFH, 4 AOI21, 2 OAI21, 2 INV, AND2, NAND2, NOR2
   * - Total
     - 25
     - 24 gates and 1 flop

The map creates 25 nets and changes the pins of 53 layout nets, the tie nets
of the clusters used among them, so sign-off's frozen check allows 78
rerouted nets. Its other targets are no cell added, removed or moved, and
M6 to M9 and V5 to V9 unchanged. Sign-off's clock-tree comparison lists
the spare flop as the one new sink.

