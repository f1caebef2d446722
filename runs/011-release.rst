Release 1.2
===========

A clean clone of commit d63749c, with ``build/`` linked to an empty folder,
ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--release``. It built the
frozen design to GDS with the hold repair of runs/010, the ECO stage on its
routed database, and the views of both designs, then ran for each level
the whole sign-off with the release bars and the project's own scripts.
Every step passed, so release 1.2 is commit d63749c.

.. code-block:: text

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pdaf_eco: 31 passed; not applicable: antenna, levels, faults

Both release runs compared their figures with runs/signoff.csv as recorded
in runs/010 (record passed, 18 of 18 items each) and the committed views
with the ones just built (rebuilt passed, 10 of 10 items each). The whole
make run took 102 minutes on 12 cores.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Own script on the final layout
     - ``pdaf``
     - ``pdaf_eco``
   * - Scan shift simulation
     - 16 of 16 chains
     - 16 of 16 chains
   * - Four-state simulation after both resets
     - pass
     - pass (patched RTL)
   * - Targets check (SLVT share)
     - pass (9.1%)
     - pass (9.1%)
   * - Hold buffer count, at most 4,089
     - pass, 1,534
     - pass, 1,557
   * - Clock check, SS and FF in ``func``, SS in ``shift``
     - pass
     - pass
   * - Layout check, pin plan included
     - pass
     - pass
   * - View check, both modes, SS, TT and FF
     - pass, port slacks within 1.2 ps (setup) and 0.7 ps (hold)
     - pass, the same

The figures equal those recorded in runs/010 (setup +47.9 ps at SS, hold
+6.6 ps at FF, 1,534 hold buffers, 66,585 cells, 502,278 um of wire,
110.4 mW), since the layouts were built from the same inputs. The release
run adds the checks that the record run of runs/010 left out: static IR
drop 0.61% (release 1.1: 0.82%), DRC beyond the stock markers 0, LVS pass,
the ECO's cells in sign-off's terms (97 added, 4 removed, none moved), and
the mutant score of the testbench, 93.3% for ``pdaf`` and 93.3% for
``pdaf_eco`` (control mutants 100%).

The mutant score varies between runs of the same inputs by one mutant of
30: release 1.1's release run gave 93.3% for ``pdaf`` and 96.7% for
``pdaf_eco``, where the README had given them the other way round. The
cause was not looked into; the limit is 85%.

Release 1.1 remains commit ce1dbbc (runs/009) and release 1.0 commit
465bf73 (runs/007).
