Release 1.1
===========

A clean clone of commit ce1dbbc, with ``build/`` linked to an empty folder,
ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--release``. It built the
frozen design to GDS with the pin plan of runs/008, the ECO stage on its
routed database, and the views of both designs, then ran for each level
the whole sign-off with the release bars and the project's own scripts.
Every step passed, so release 1.1 is commit ce1dbbc.

.. code-block:: text

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pdaf_eco: 31 passed; not applicable: antenna, levels, faults

Both release runs compared their figures with runs/signoff.csv as recorded
in runs/008 (record passed, 18 of 18 items each) and the committed views,
the shift models among them, with the ones just built (rebuilt passed, 10
of 10 items each). Each level's sign-off took about 34 minutes, and the
whole make run 111 minutes on 12 cores.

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
   * - Clock check, SS and FF in ``func``, SS in ``shift``
     - pass
     - pass
   * - Layout check, pin plan included
     - pass
     - pass
   * - View check, both modes, SS, TT and FF
     - pass, within 10 ps
     - pass, within 10 ps

The figures equal those of runs/008, whose layouts were built from the same
inputs. Release 1.0 remains commit 465bf73 (runs/007).
