First synthesis and the choice of H_RANGE
=========================================

The whole RTL was synthesized flat at the slow corner (SS, 0.63 V, 100 C)
against the functional constraints at 943 ps, with LVT first and RVT and
SLVT allowed, once at H_RANGE = 8 (the planned value) and once at
H_RANGE = 6. Cells are counted by instance after mapping, before the scan
swap. The counts come from the synthesis report of ``make synth`` on the
RTL of commit e499882 (H_RANGE = 8) and of the same RTL with the parameter
at 6.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Unit
     - Plan at 8
     - H_RANGE = 8
     - H_RANGE = 6
   * - input (``u_in``)
     - 2,000
     - 1,948
     - 1,943
   * - line buffer with slices (``u_linebuf``, rotation excluded)
     - 6,500
     - 16,722
     - 16,357
   * - rotation (``u_linebuf.u_rotate``)
     - 1,500
     - 1,776
     - 1,779
   * - sequencer (``u_seq``)
     - 1,000
     - 743
     - 750
   * - correlator (``u_corr``, tensor excluded)
     - 17,500
     - 19,478
     - 14,404
   * - tensor (``u_corr.u_tensor``)
     - 8,000
     - 8,290
     - 8,201
   * - solve (``u_solve``)
     - 6,000
     - 4,341
     - 4,402
   * - formatter (``u_fmt``)
     - 800
     - 747
     - 749
   * - register file and port
     - 1,500
     - 1,079
     - 1,080
   * - top and wrappers
     - 300
     - 32
     - 32
   * - total
     - about 45,000
     - 65,222
     - 59,677

Each step of H_RANGE costs about 2,800 cells, against 1,500 planned. The
line buffer is the largest miss: every slice has its own 128-bit word
register and its own 128-bit write-data register at the macro pins, 5,120
flops in all, and the plan had counted neither in full. The correlator's
window and lane registers carry a load enable each, which maps to a
multiplexer in front of every flop.

H_RANGE is set to 6, the value inside 6 to 12 that comes nearest 50,000
cells. The planned size in doc/plan.rst is corrected to this count and
nothing was added or removed to reach a figure. At H_RANGE = 6 the record
latency falls to 75 cycles (the block's last column is lens 1 of its word)
and the slot margin at W = 1,024 grows, so the bench's figures were taken
again on the new cases: all twelve runs pass, with 1000 lenses per kilocycle,
a 64-cycle block period and a 75-cycle record latency.

Not done here: a clock-gating pass in synthesis, which would turn the
correlator's load-enable multiplexers into clock gates and was estimated by
a unit synthesis at about 7,000 fewer cells, and sharing one write-data
register between the two slices of a channel. Both are candidates if the
placed density calls for them.
