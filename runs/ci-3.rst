ci-3: continuous integration at 27b847c
=======================================

``bash .ci/run`` was run in a fresh clone of commit 27b847c with an empty
build folder, an empty home folder, a bare environment (``env -i`` with the
tool path only) and the locked limits beside the clone, as CI runs it. It
passed in 1002 s (``make -j2 ci``, mutants on 12 cores, coverage on 4),
while placement and routing runs shared the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - Reference model tests
     - 2
     - passed
   * - ``tcu_slice`` lock, design and bench
     - 65
     - PASS, 13 runs, ``bench_lookup_pct`` 100
   * - ``tcu_order`` lock, design and bench
     - 50
     - PASS, 13 runs, ``bench_order_beat_pct`` 100
   * - ``tcu_top`` lock, design and bench
     - 63
     - PASS, 16 runs, ``bench_hit_beat_pct`` 100, ``bench_hit_latency_cycles`` 12,
       ``bench_hit_read_latency_cycles`` 16
   * - Mutants: slice, order, top
     - 151, 122, 272
     - 100% and 95%, 100% and 100%, 100% and 100%
   * - Coverage: slice, order, top (lines and branches)
     - 99, 71, 109
     - 100% / 100%, 100% / 100%, 99.87% / 99.44%
   * - ``tcu_slice`` through global placement
     - 249
     - done
   * - Floorplan and scan check of the slice
     - 3
     - passed
   * - ``signoff run --early``: slice, order, top
     - 60, 110, 76
     - PARTIAL (no failure)
   * - Scan shift of the slice, then a cut link that must fail
     - 136
     - SCAN PASS, then SCAN FAIL with exit 1 as required
   * - Synthesis of ``tcu_order`` and ``tcu_top``
     - 302
     - done

The top bench's reset run reports the first read and write accepted 71
cycles after the core reset and after both resets.

ci-4: the same at 7bf01a4
-------------------------

The same run on commit 7bf01a4, which adds the routing-stage fixes of
d04f4d0, the run records and the README, passed in 1121 s with the same
figures: every bench passes, mutants 100% and 95% (slice), 100% and 100%
(order and top), coverage 100% / 100%, 100% / 100% and 99.87% / 99.44%.
A detailed route of the slice and a global route of ``tcu_order`` shared
the machine.
