Runs
====

One row per run that decided something. Figures at the slow corner in
``func``; area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 10 10 10 10 8 12

   * - Run
     - Stage reached
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - synthesis
     - e499882, H_RANGE 8 and 6
     - met
     - 0
     - not run
     - not run
     - not run
     - 9,489 (H 8), 8,689 (H 6)
   * - 002
     - detailed placement
     - 8899830
     - +31.3
     - 0
     - not run
     - not run
     - not run
     - 9,632 after scan swap
   * - 003
     - sign-off, GDS
     - bdbd0cc RTL, flow before 24f5a48
     - +15.4
     - 0
     - -11.2
     - 0
     - 0
     - 10,737
   * - 004
     - sign-off, GDS
     - aa2589d
     - +22.7
     - 0
     - +15.0
     - 0
     - 0
     - 10,765
   * - 005
     - sign-off, GDS, from a clean checkout
     - b47233a
     - +19.0
     - 0
     - +16.4
     - 0
     - 0
     - 10,923
   * - 006
     - ECO sign-off, GDS
     - 4f3237a
     - +19.3
     - 0
     - +16.6
     - 0
     - 0
     - 10,934
   * - 007
     - release, both levels from a clean checkout
     - 465bf73
     - +19.0, +19.3 (ECO)
     - 0
     - +16.4, +16.6 (ECO)
     - 0
     - 0
     - 10,923, 10,934 (ECO)
   * - 008
     - sign-off and ECO sign-off, GDS, new pin plan
     - b7ec48c
     - +25.4, +25.3 (ECO)
     - 0
     - +16.8, +16.8 (ECO)
     - 0
     - 0
     - 10,897, 10,905 (ECO)
   * - 009
     - release, both levels from a clean checkout
     - ce1dbbc
     - +25.4, +25.3 (ECO)
     - 0
     - +16.8, +16.8 (ECO)
     - 0
     - 0
     - 10,897, 10,905 (ECO)
   * - 010
     - sign-off groups that moved, both levels; hold repair at its cause
     - 1cadcd8, figures d63749c
     - +47.9, +48.4 (ECO)
     - 0
     - +6.6, +6.6 (ECO)
     - 0
     - not run
     - 10,277, 10,287 (ECO)
   * - 011
     - release, both levels from a clean checkout
     - d63749c
     - +47.9, +48.4 (ECO)
     - 0
     - +6.6, +6.6 (ECO)
     - 0
     - 0
     - 10,277, 10,287 (ECO)
   * - 012
     - sign-off of ``pdaf`` with spares and ``pdaf_eco`` (pass), ``pdaf_meco`` (two goals open)
     - cb326f5
     - +44.3, +44.1 (ECO), +44.4 (fix)
     - 0
     - +7.4, +8.2 (ECO), +7.4 (fix)
     - 0
     - 0
     - 10,553, 10,553 (ECO), 10,553 (fix)
   * - 013
     - release 1.3: ``pdaf`` and ``pdaf_eco`` pass with the release bars, ``pdaf_meco`` open only on the two 'tool:' goals
     - 67ec938
     - +44.3, +44.1 (ECO), +44.4 (fix)
     - 0
     - +7.4, +8.2 (ECO), +7.4 (fix)
     - 0
     - 0
     - 10,553, 10,553 (ECO), 10,553 (fix)
   * - 014
     - trial of a feed buffer for late line SRAM clocks, to GDS, in no release (hold buffers 1,479 against 2,005; no sign-off)
     - 716608f with runs/014-sram-clock-feed.patch
     - +26.4 (the flow's last report)
     - not read
     - +8.6 (the flow's last report, FF)
     - not read
     - not run
     - not read
   * - 015
     - release 1.3.1: ``pdaf``, ``pdaf_eco`` and ``pdaf_meco`` pass with the release bars, ``signoff/pending`` empty; the spare flop under its own name, the reroute under the clock rule
     - b317602
     - +44.3, +44.1 (ECO), +44.4 (fix)
     - 0
     - +7.4, +8.2 (ECO), +7.4 (fix)
     - 0
     - 0
     - 10,553, 10,553 (ECO), 10,553 (fix)
   * - 016
     - trial, not a release: the designed clock tree of ``clk`` (``CLOCK_TRUNK=1``), routed, sign-off timing only; meets insertion delay, skew and SRAM lead, misses the hold-buffer bounds and setup at SS
     - a819e74
     - +14.6
     - 0
     - +6.8 (FF)
     - 0
     - not run
     - not read
   * - 017
     - sign-off, GDS, the three designs: RTL repairs laid out again, with the SRAM clock feed tapped and the outline held; SIGNOFF PASS at every level, own clock and hold-buffer bounds pending
     - c89291e
     - +23.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 10,707
   * - 018
     - bench only: the cut run's stall checks of the ring, on the RTL and on a one-line fault in the cut's release count, which they catch; no RTL or layout changed, so the figures of 017 stand
     - e4eee00
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
