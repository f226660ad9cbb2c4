ci-1: continuous integration from a fresh clone
===============================================

``make ci`` was run three times in a fresh clone of main with an empty build
folder and the locked limits beside the clone, as the CI machine runs it. The
flow and sign-off files of this change were copied into the clone, since they
were not yet committed.

The first run (commit 48fb56e) failed in the top's design check, after its
bench had passed::

   FAIL  design       13 of 14 items passed, 10 s
           fail macros: 2 macros of the RTL are missing from "macros": tcu_slice, tcu_order

``signoff/tcu_top.toml`` lists both partitions as ``[[macro]]`` entries, so
``designs/tcu_top.json`` must name them in its ``macros`` list as well. Runs
2 and 3 had that change in the design file of the clone and passed every
step. Run 2 ran the steps one after another. Run 3 (commit 9fc150c) ran
``bash .ci/run`` as CI does, with the flow beside the benches and mutants
(``make -j2 ci``). Both ran mutants on 4 cores to stay within the thread
budget of a shared machine, where CI uses 12.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 1 (s)
     - Run 2 (s)
     - Run 3 (s)
   * - Reference model tests
     - 2
     - 2
     - 2
   * - ``tcu_slice`` lock, design and bench
     - 61
     - 58
     - 61
   * - ``tcu_order`` lock, design and bench
     - 46
     - 48
     - 50
   * - ``tcu_top`` lock, design and bench
     - 160, design failed
     - 77
     - 76
   * - ``tcu_slice`` mutants
     - not run
     - 166
     - 157
   * - ``tcu_order`` mutants
     - not run
     - 284
     - 206
   * - ``tcu_top`` mutants
     - not run
     - 498
     - 479
   * - ``tcu_slice`` through global placement
     - 292
     - 227
     - 264
   * - Floorplan check on the placed slice
     - 3
     - 4
     - 3
   * - ``tcu_slice`` early sign-off
     - 59
     - 70
     - 62
   * - ``tcu_order`` and ``tcu_top`` synthesis
     - 244
     - 289
     - 295
   * - ``tcu_order`` early sign-off (netlist)
     - 134
     - 110
     - 115
   * - ``tcu_top`` early sign-off (netlist)
     - 97
     - 82
     - 96
   * - Whole ``make ci``
     - failed
     - 1,915
     - 1,029

In run 3 the benches and mutants took 1,029 s and the flow about 835 s beside
them, so the mutants of the top set the length. More cores for mutants
shorten it, but the flow alone takes about 14 minutes.

The global placement of the slice became faster between the runs because
placement now loads the slow corner alone (run order-2).

The mutant runs passed at every level. Their survivors in run 3, which the
benches should answer with better tests, were::

   tcu_slice  survivor 109 (control): rtl/slice/tcu_slice_tag_stage.sv:126: u_check.rst_n stuck at 1
   tcu_order  survivor 28 (all): rtl/order/tcu_order_retire.sv:133: 'age[i][j] <= 1'b1' stuck at 1
   tcu_top    survivor 94 (control): rtl/order/tcu_order_fetch.sv:348: 'fill_credits[3] != 2'd0' stuck at 1

The early sign-off of ``tcu_top`` judged no path into or out of a partition,
because the partitions' Liberty views are not built in CI. It also noted that
12 scan outputs have no driver yet. Coverage was not run in CI, but the
``[[coverage.exclude]]`` entry of the slice was checked once with
``signoff run signoff/tcu_slice.toml --only coverage`` (PASS, 1 of 180
points left out).
