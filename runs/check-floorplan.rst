check-floorplan: the floorplan check on a bad settings file
===========================================================

``scripts/check_floorplan.py`` was run on the placed ``tcu_slice`` of run
slice-1, once with the real settings and once with a copy of
``flow/tcu_slice.mk`` whose ``FLOORPLAN_UTILIZATION`` was changed to 60. The
copy lived outside the repository and was deleted after the run.

.. list-table::
   :header-rows: 1

   * - Settings
     - Result
     - Exit status
   * - ``flow/tcu_slice.mk``
     - 22 passed, 0 failed
     - 0
   * - copy with 60% utilization
     - 21 passed, 1 failed
     - 1

The failing line::

   FAIL settings utilization: FLOORPLAN_UTILIZATION 60, target 52

The check did not yet run on ``tcu_order`` or ``tcu_top`` in this run, and
the chain rule for synchronizers was exercised only on the slice, which has
none.
