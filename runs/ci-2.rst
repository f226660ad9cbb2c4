ci-2: continuous integration at e71dcf7
=======================================

``bash .ci/run`` was run in a fresh clone of commit e71dcf7 with an empty
build folder, an empty home folder and the locked limits beside the clone,
as CI runs it. It passed in 847 s (``make -j2 ci``, mutants on 12 cores).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - Reference model tests
     - 2
     - 40 passed
   * - ``tcu_slice`` lock, design and bench
     - 68
     - PASS, ``bench_lookup_pct`` 100, ``bench_slice_hit_cycles`` 4
   * - ``tcu_order`` lock, design and bench
     - 48
     - PASS, ``bench_order_beat_pct`` 100
   * - ``tcu_top`` lock, design and bench
     - 75
     - PASS, ``bench_hit_beat_pct`` 100, ``bench_hit_latency_cycles`` 12,
       ``bench_hit_read_latency_cycles`` 15
   * - ``tcu_slice`` mutants
     - 141
     - 30/30 and 19/20
   * - ``tcu_order`` mutants
     - 162
     - 29/30 and 20/20
   * - ``tcu_top`` mutants
     - 353
     - 30/30 and 19/20
   * - ``tcu_slice`` through global placement
     - 286
     - done
   * - Floorplan and scan check of the slice
     - 3
     - 22 passed
   * - ``tcu_slice`` early sign-off
     - 60
     - PARTIAL (best verdict)
   * - ``tcu_order`` and ``tcu_top`` synthesis
     - 255
     - done
   * - ``tcu_order`` and ``tcu_top`` early sign-off
     - 121 and 79
     - PARTIAL (best verdict)

The survivors, each still to be answered by a better test::

   tcu_slice  109 (control): tcu_slice_tag_stage.sv:126, lost reset of e4_hit
   tcu_order  28: tcu_order_retire.sv:133, one age-matrix bit stuck at 1
   tcu_top    94 (control): tcu_order_fetch.sv:348, a fill-credit term of tf_rready

Survivor 109 only changes an LRU bit while both ways of every set are still
invalid after reset. Survivor 28 only changes which of two ready entries of
different IDs retires first, which the bench does not check. Survivor 94
lets more beats into the tag-fetch return buffer, whose own limit still
lowers ``tf_rready``, so the slices see the same fills.
