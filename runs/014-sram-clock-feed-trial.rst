Trial: a feed buffer for late line SRAM clocks
==============================================

A trial of the remedy that runs/013 names for the line SRAMs' hold
padding. It is in no release: the layout of release 1.3 and every
committed view, record and frozen table stay those of runs/012 and
runs/013. The trial's change is ``runs/014-sram-clock-feed.patch``
(``flow/cts.tcl`` only), applied to a clone of commit 716608f and built
with ``make gds NUM_CORES=12`` in a folder of its own; sign-off was not
run on it.

The change
----------

After the tree stage has fed each line SRAM's clock buffer from a nearby
tree net (as in release 1.3), every SRAM whose clock pin still lands more
than 15 ps after the aim on estimated wires gets a second buffer, a
BUFx8, placed at the pin of an earlier tree net that lies nearest to the
SRAM's buffer. The earlier net is the one closest in time to the aim less
the SRAM buffer's own stage and 45 ps taken for the feed, with distance
weighed at 0.1 ps a micron. The long wire to the SRAM then hangs on the
feed buffer, not on the tree net. Ten SRAMs got one, each fed from one
of three tree nets near the root that arrive at 234 to 245 ps, 15 to 58 um
away.

A first build named each feed net as its feed buffer. ``make
check-clocks`` then failed: the extracted parasitics left the ten feed
nets partially unannotated (each net's load pin, the SRAM buffer's input),
and the check stops on an annotation count that it cannot match. With the
nets named apart from the instances (``sram_clock_fed_N``) the check
passed. The figures below are from that second build.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (own scripts on the routed layout)
     - release 1.3 (runs/013)
     - trial
   * - SRAM clock pins on estimated wires at the tree stage
     - 319.9 to 411.9 ps (aim 353.9)
     - 327.7 to 376.2 ps
   * - Hold buffers inserted at the tree stage
     - 47 + 1,079
     - 47 + 690
   * - Hold buffers in the final netlist (``make check-hold-buffers``)
     - 2,005 (161.1 um2)
     - 1,479 (117.6 um2)
   * - of them on SRAM inputs (``make report-sram-hold``)
     - 1,261
     - 768
   * - SRAMs at SS: latency range, lead on the register mean (``make check-clocks``)
     - 280.4 to 350.5 ps, 69.0 ps
     - 284.0 to 324.0 ps, 77.7 ps
   * - SRAM lead at FF
     - 33.7 ps
     - 37.4 ps
   * - ``clk`` skew at SS
     - 35.8 ps
     - 27.9 ps
   * - Cells after layout
     - 69,130
     - 68,597
   * - The flow's last report: setup at SS, hold at FF
     - +38.3 ps, +7.4 ps
     - +26.4 ps, +8.6 ps

At the tree stage the six SRAMs that had been latest (slices 2, 3, 5, 6,
9 and 18) came 30 to 39 ps earlier. On the routed layout that group, which
carried 954 buffers in runs/013, leads by 60 to 73 ps and carries 476. Five SRAMs still
take 119 to 160 buffers each (slices 0, 5, 6, 7 and 9, leading by 60 to
64 ps), so a lead of about 65 ps at SS is still short for their write
data; the feed's 45 ps guess left them 16 to 22 ps later than aimed at the
tree stage.
Setup at SS in the flow's own report fell by 11.9 ps. A scratch timing
session at SS on each routed layout and its extraction (the functional
constraints, propagated clocks, none of sign-off's derates; not committed)
read the worst ``clk`` path of the trial as ``s_axis_tdata[10]`` ->
``u_in.port_beat[10]``, +29.0 ps through three hold buffers, then a
correlation lane, ``u_corr.g_vlane[2].u_lane.pairs[29]``, +33.6 ps; on the
release layout the same session read +40.9 ps (``u_fmt.queue_tail[64]``).
Neither of the trial's paths runs through a line SRAM: the loss is at an
input port's hold padding and in the core, where the changed tree moved
the repair.

Not done
--------

No sign-off run, scan flush, layout check or ECO and metal-only stage on
this layout; why the port path took three hold buffers was not examined. Taking the change into
the frozen layout would move every cell of ``pdaf`` and so needs the ECO's
and the fix's stages again, their frozen tables, the views and a new
release run.
