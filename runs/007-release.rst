Release 1.0
===========

A clean clone of commit 465bf73, with ``build/`` linked to an empty
folder, ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--release``. It built
the frozen design to GDS, the ECO stage on its routed database, and the
views of both designs, then ran for each level the whole sign-off with the
release bars and the project's own scripts. Every step passed, so release
1.0 is commit 465bf73.

.. code-block:: text

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pdaf_eco: 31 passed; not applicable: antenna, levels, faults

Both release runs compared their figures with runs/signoff.csv (record
passed, 18 of 18 items each) and the committed views with the ones just
built (rebuilt passed, 7 of 7 items each). The pdaf run took 34 minutes and
the pdaf_eco run 38.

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
   * - Targets check
     - pass
     - pass
   * - Layout check
     - pass
     - pass
   * - View check, SS, TT and FF
     - pass, within 10 ps
     - pass, within 10 ps

The figures equal those of runs/005 and runs/006, whose layouts were built
from the same inputs.
