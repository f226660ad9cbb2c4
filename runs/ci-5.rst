ci-5: CI from a fresh clone of 0e45481
======================================

``.ci/run`` ran in a fresh clone of 0e45481 beside a read-only copy of the
shared folder, with an empty ``HOME`` and a bare environment (``PATH``,
``HOME``, ``CI``, ``FLOW_HOME``, ``PDK_ROOT``), pinned to 7 cores. It passed
in 1,040 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench runs
     - Mutants caught (all, control)
     - Coverage (lines, branches)
   * - ``tcu_slice``
     - 15 of 15
     - 100%, 95% (survivor 109)
     - 100%, 100%
   * - ``tcu_order``
     - 13 of 13
     - 100%, 100%
     - 100%, 100%
   * - ``tcu_top``
     - 16 of 16 (hit latency 12 cycles, ``hit_beat_pct`` 100)
     - 100%, 95%
     - 99.87%, 99.43%

The top's control survivor in this draw is new: ``install_first`` of the
slice sequencer stuck at 0 in the address-tag write enable of ``u_slice2``,
which the parity fix of f9ceefe added. The top bench never injects a parity
error, so it leaves the enable's ``clear_other`` term alone. The slice bench's
parity runs drive that term, but this mutant was not in the slice's draw, so
no run here shows a test that catches it. It stays open for a better test.

The sign-off target checks (``make ci-scripts``) passed on the good inputs
and failed on each bad one for the expected reason, and the slice's scan
shift passed with its chains whole and failed with one link cut.

ci-6
----

The same run on 3105779, which adds the order's pin stretches (a floorplan
script that CI does not run), records and documents, passed in 1,038 s with
the same figures and the same two control survivors.
