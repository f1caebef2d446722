Tangerine-PDAF interface
========================

Tangerine-PDAF takes one microlens per cycle from the ISP front end on its
west edge and returns one 64-bit record per 16x8-lens block on its east edge.
Software sets the window and the solve's thresholds through a register port
on the ISP control clock. This page gives what you see at the ports and in
the registers. The plan explains how the engine works inside.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 943 ps or slower.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin.
   * - ``ctl_clk``
     - in
     - 1
     - Control clock, 5 ns or slower, asynchronous to ``clk``.
   * - ``ctl_rst_n``
     - in
     - 1
     - Control reset, active low, asynchronous at the pin.
   * - ``s_axis_tdata``
     - in
     - 32
     - One lens: [7:0] top left, [15:8] top right, [23:16] bottom left,
       [31:24] bottom right photodiode.
   * - ``s_axis_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - Beat accepted when both are 1. Driven by a flop.
   * - ``s_axis_tlast``
     - in
     - 1
     - Last lens of a line.
   * - ``s_axis_tuser``
     - in
     - 1
     - First lens of a frame.
   * - ``m_axis_tdata``
     - out
     - 64
     - One record, see Records.
   * - ``m_axis_tvalid``
     - out
     - 1
     - Record valid. Held with its data until accepted.
   * - ``m_axis_tready``
     - in
     - 1
     - Record accepted when both are 1.
   * - ``m_axis_tlast``
     - out
     - 1
     - Last record of a frame.
   * - ``reg_req``
     - in
     - 1
     - Register request, on ``ctl_clk``.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - Register index.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is 1 after a read.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge, on ``ctl_clk``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Hold at 0 in functional mode.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs. Chains 0 to 14 are on ``clk``, chain 15 on
       ``ctl_clk``.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. The RTL ties them to 0, and the layout's scan
       stitch connects each to the last flop of its chain.

Both AXI4-Stream ports keep to the usual rules: a source holds its data and
valid until the transfer, and valid never waits for ready. Timing budgets
at the ports are in the constraints (``flow/pdaf_func.sdc``).

Pixel input
-----------

Each accepted beat carries one lens. You mark the first lens of a frame with
``s_axis_tuser`` and the last lens of each line with ``s_axis_tlast``. The
engine counts lines from the frame start (line 0) and lenses from each line
start (lens 0).

Of each frame the engine stores the lines y0 - 4 to y0 + 8 BY + 3, which are
the lines that some block reads, and drops the rest. While it is enabled the
input keeps ``s_axis_tready`` at 1 unless the line buffer has no free row.
With the settings that the register checks allow, a sustained stream of one
lens per cycle never sees ``s_axis_tready`` fall.

Irregular input is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Beats after enable and before the first frame start
     - Accepted and dropped.
   * - A line shorter than W
     - The word that holds its last lens is padded with zeros, and later
       words of that line keep old contents. STATUS.SHORT_LINE is set, and
       every record whose block reads that line has the INVALID flag.
   * - A line longer than W
     - Lenses up to 1,024 are stored and the rest are dropped.
       STATUS.LONG_LINE is set. Records are not affected.
   * - Lines past the window's last stored line
     - Accepted and dropped.
   * - A frame start in mid-line
     - Ends that line (STATUS.SHORT_LINE if it had fewer than W lenses)
       and starts the new frame with this beat as lens 0 of line 0. The
       cut line never counts as a stored line, so no block reads it.
   * - A frame start before line y0 + 8 BY + 3 has ended
     - STATUS.EARLY_FRAME is set. Block rows of the old frame whose 16
       lines were all stored still send their records. The rest are
       dropped, and if the old frame has sent any record, one void record
       with ``m_axis_tlast`` = 1 follows its last record.
   * - The engine is disabled
     - ``s_axis_tready`` is 1 and every beat is dropped.

A frame may need to wait for the line buffer when it starts while two older
frames are still being processed, which only happens after a frame that was
cut short. ``s_axis_tready`` is then 0 until the older frame finishes.

Revised sensor part
~~~~~~~~~~~~~~~~~~~

The ECO build is for the sensor's revised part, which reads out the bottom
photodiode pair exchanged on odd frame lines. On those lines bits [23:16] of
``s_axis_tdata`` carry the bottom right photodiode and bits [31:24] the bottom
left. Lines are counted from the frame start, so the line that begins with the
``s_axis_tuser`` beat is line 0 and is even. The engine exchanges the two
bytes back on every odd line before it stores them, so a frame from the
revised part gives exactly the records that the same frame from the original
part gives on the frozen design. The exchange is always on, and no port,
register, timing budget or other behaviour changes. Note that the original
part fed to the ECO build has its odd lines exchanged, which gives wrong
shifts.

Result output
-------------

The engine sends one record for each block, in block-row order and, within a
block row, from the west column to the east. The last record of a frame has
``m_axis_tlast`` = 1. A two-entry queue and the output register hold records
while ``m_axis_tready`` is 0. After that the engine stops taking new blocks,
and the line buffer then stops the input. No record is dropped.

With ``m_axis_tready`` at 1 and no earlier block row in the engine, the first
record of a block row is transferred 112 ``clk`` cycles after the beat that
ends the block row's last line (H_RANGE = 6), and each further record of the
row 64 cycles after the one before.

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - SHIFT_X
     - Horizontal shift, two's complement, in 1/256 lens.
   * - [31:16]
     - SHIFT_Y
     - Vertical shift, two's complement, in 1/256 lens.
   * - [41:32]
     - CONFIDENCE
     - Gradient energy of the block, saturated at 1,023 (see the plan).
   * - [42]
     - REJECT_X
     - The horizontal axis runs along a dominant edge and was removed.
   * - [43]
     - REJECT_Y
     - The vertical axis runs along a dominant edge and was removed.
   * - [44]
     - END_X
     - The horizontal minimum lies at -H_RANGE or +H_RANGE, with no
       sub-lens fit.
   * - [45]
     - END_Y
     - The vertical minimum lies at -4 or +4, with no sub-lens fit.
   * - [46]
     - SATURATED
     - A division by zero or a shift that did not fit was saturated.
   * - [47]
     - INVALID
     - One of the 16 lines that the block reads was short.
   * - [48]
     - VOID
     - Ends a frame that was cut short. All other bits are 0.
   * - [54:49]
     - BLOCK_X
     - Block column, 0 to BX - 1.
   * - [63:55]
     - BLOCK_Y
     - Block row, 0 to BY - 1.

When INVALID is 1, bits [46:0] are undefined. The plan gives the arithmetic
that makes SHIFT_X, SHIFT_Y, CONFIDENCE and the flags.

Metal-only fix build
~~~~~~~~~~~~~~~~~~~~

The ``pdaf_meco`` build is the frozen design with a fix made in metal alone,
for AF statistics that weight each block's shift by its CONFIDENCE. It makes
two changes, and the ports, timing budgets and every other field and register
stay as described here.

- A record with INVALID = 1 carries CONFIDENCE = 0. Bits [31:0] and [46:42]
  of such a record stay undefined, and a record with INVALID = 0 is sent
  unchanged.
- STATUS[4] INVALID_BLOCK (W1C, reset 0) is set at the clock edge at which a
  record with INVALID = 1 leaves on the result output, that is with
  ``m_axis_tvalid`` and ``m_axis_tready`` both 1. Like the other status bits
  it stays set until you write 1 to it or the core is reset. A record that
  leaves in the same cycle as a clearing write sets the bit again, so the
  event is never lost.

On the frozen design and the ECO build, STATUS[4] reads 0 and ignores writes.

In the ``pdaf_meco`` netlist, STATUS[4] is held by the spare flop
``spare_c097_sdff``, which keeps its instance name because a metal-only fix
changes no cell. The RTL names the register ``u_regs.status[4]``. The spare
map of the build (``build/meco/map/map.csv``, row ``u_regs.status[4]$_SDFF_PP0_``)
gives the pairing, and the build's scan chain list names the spare in
chain 14. The views model the block as one cell and name no internal
register.

Register port
-------------

The port uses a four-phase handshake on ``ctl_clk``.

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   and hold all four.
2. The block raises ``reg_ack``. After a read, ``reg_rdata`` is valid from
   then until ``reg_ack`` falls.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack``. You may raise the next request in the
   cycle after ``reg_ack`` is seen at 0.

A transfer takes about 12 cycles of ``ctl_clk``. The register file is in the
core domain, and a request is not acknowledged while the core is in reset.

Registers
---------

Addresses are register indices. An address that is not listed reads 0 and
ignores writes. The window and solve settings are written to a staged copy
and only take effect through a commit.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 10 10 46

   * - Addr
     - Name
     - Field
     - Access
     - Reset
     - Function
   * - 0x00
     - CTRL
     - [0] ENABLE
     - RW
     - 0
     - Runs the engine.
   * -
     -
     - [1] COMMIT
     - W
     - 0
     - Writing 1 checks the staged settings and commits them. Reads 0.
   * - 0x01
     - STATUS
     - [0] REFUSED
     - W1C
     - 0
     - A commit was refused.
   * -
     -
     - [1] SHORT_LINE
     - W1C
     - 0
     - A line in a frame ended before W lenses. Every line from a frame
       start to the next frame start or to the clearing of ENABLE counts,
       stored or not.
   * -
     -
     - [2] LONG_LINE
     - W1C
     - 0
     - A line in a frame ran past W lenses. Set when lens W of the line
       arrives, counting from 0. Lines count as for SHORT_LINE.
   * -
     -
     - [3] EARLY_FRAME
     - W1C
     - 0
     - A frame started before the last stored line of the previous one.
   * -
     -
     - [8] RUNNING
     - R
     - 0
     - ENABLE is 1 and the engine has taken a frame start since ENABLE
       was last 0. A frame start that waits for the line buffer is taken
       when an older frame leaves.
   * -
     -
     - [9] BUSY
     - R
     - 0
     - A frame is in the engine, or a record is still queued. A frame is
       in the engine from its first beat until its last record or void
       record has left, or until its cut if it sent none. Lines after its
       last stored line do not count.
   * - 0x02
     - FRAME
     - [10:0] W
     - RW
     - 1024
     - Line width in lenses, at most 1,024.
   * -
     -
     - [27:16] H
     - RW
     - 16
     - Frame height in lines.
   * - 0x03
     - ORIGIN
     - [9:0] X0
     - RW
     - 12
     - First block column, a multiple of 4.
   * -
     -
     - [27:16] Y0
     - RW
     - 4
     - First block line.
   * - 0x04
     - BLOCKS
     - [5:0] BX
     - RW
     - 1
     - Blocks per block row.
   * -
     -
     - [24:16] BY
     - RW
     - 1
     - Block rows.
   * - 0x05
     - EDGE
     - [7:0] K
     - RW
     - 16
     - Eigenvalue ratio threshold.
   * -
     -
     - [11:8] P
     - RW
     - 2
     - Dominance shift: an axis is removed only if its diagonal term is
       below the other's by a factor of 2^P.
   * - 0x06
     - MU
     - [15:0] MU
     - RW
     - 8
     - Regularization of the solve.
   * - 0x07
     - ID
     - [7:0] H_RANGE
     - R
     - H_RANGE
     - Horizontal search range of this build.
   * -
     -
     - [31:8]
     - R
     - 0x504441
     - Block identifier.

Reading FRAME, ORIGIN, BLOCKS, EDGE or MU returns the staged value. Bits not
listed read 0.

Commit and enable
~~~~~~~~~~~~~~~~~

A write to CTRL with COMMIT = 1 checks the staged settings against these
rules:

- X0 >= H_RANGE, X0 is a multiple of 4, and X0 + 16 BX + H_RANGE <= W <= 1024
- Y0 >= 4 and Y0 + 8 BY + 4 <= H
- BX >= 1 and BY >= 1

If they hold, all staged settings (W, H, X0, Y0, BX, BY, K, P, MU) become the
committed settings together, and ENABLE takes bit 0 of the write. If any rule
fails, the committed settings do not change, REFUSED is set, and ENABLE is
cleared. A write to CTRL with COMMIT = 0 only sets ENABLE. The committed
settings are therefore always legal, and the reset values are a legal set.

At the first beat of every frame the input takes a copy of all committed
settings, and that frame is processed with its copy to the end. A commit
therefore changes nothing in a frame that has started. A frame starts when
its first beat is accepted at the port. A start that then waits for the
line buffer has already ended the previous frame, status bits included.

Clearing ENABLE cuts the frame that the input is receiving, exactly as an
early frame start does, but EARLY_FRAME is not set. A line that the clear
cuts sets SHORT_LINE if it had fewer than W lenses. From then on every beat
is dropped. This includes a beat that was accepted earlier and still waits
for the line buffer. Frames already complete in the engine are processed in
full. When ENABLE is set again the input waits for a frame start. Writing
ENABLE = 1 while it is 1 changes nothing. Because the write crosses from the
control clock, the beat at which it takes effect is known only to within a
few cycles, so stop the input stream before you clear ENABLE if you need an
exact cut.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A commit in the cycle of a frame's first beat
     - The frame takes the committed settings from before the commit.
   * - A status event in the cycle of a write that clears the same bit
     - The bit stays set.
   * - A write to a staged register while a commit is refused
     - The write lands in the staged copy. The committed settings do not
       change.
   * - A write to a staged register while frames are running
     - No effect on them until a later commit and a later frame start.
   * - ``m_axis_tready`` at 0 as a frame ends
     - The frame's records wait in the queue with ``m_axis_tlast`` on the
       last. The next frame's input goes on until the line buffer is full.
   * - Equal SAD minima
     - The lowest shift (most negative) wins.
   * - Division by zero in the solve
     - The quotient is 0 and SATURATED is set.
   * - A shift outside 16 bits
     - Saturated to -32,767 or 32,767, and SATURATED is set.

Resets
------

Each reset pin goes through its own synchronizer, so you may assert and
release either one at any time while both clocks run.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 cycles of ``clk`` and 3 cycles of ``ctl_clk``, whichever is
       longer
     - Clears the engine and the register file to their reset values.
       Records in flight are lost and ``m_axis_tvalid`` falls during the
       reset. ``s_axis_tready`` is 0 from the fourth ``clk`` edge of the
       reset until the fourth edge after its release. A register transfer
       that is waiting for the core is acknowledged after the reset ends,
       against the reset register values. A transfer whose acknowledge the
       reset overtakes is performed again after the release.
   * - ``ctl_rst_n``
     - 4 cycles of ``ctl_clk``
     - Clears the control-clock side of the register port. ``reg_ack``
       is 0 from the fourth ``ctl_clk`` edge of the reset. A transfer that
       the reset interrupts may land not at all, once, or twice if
       ``reg_req`` is still held after the release, so repeat the transfer
       after a reset. After the release a new request is taken once the
       core side has finished the old one.
   * - both
     - both lengths
     - All of the above. The two may start and end in any order.

The line SRAMs keep their contents through a reset. A block reads only lines
stored in its own frame, and a word that a short line left unwritten only
reaches records that carry INVALID.
