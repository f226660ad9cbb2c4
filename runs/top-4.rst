top-4: tcu_top placed on the placed partition views
===================================================

.. image:: tcu_top.png
   :width: 400

``tcu_top`` was placed with ``make top-place THREADS=4`` on commit 83314f4
and the changes below. The make target first took both partitions from
synthesis through placement and wrote their placed views in the same build
folder. ``tcu_slice`` placed at +35.6 ps on a die of 108.11 x 88.56 um, and
``tcu_order`` at +17.2 ps on a die of 162.16 x 134.46 um, as in run order-4.
No endpoint of the top fails setup at SS with ideal clocks, and the worst
slack is +3.5 ps.

Floorplan
---------

``u_order`` is 3.24 um taller than in run top-3, and each slice is 0.22 um
narrower. The core is sized from the partition dies as before:

- width: 2 x 108.11 + 8.64 = 224.86 um, snapped to 224.91 um on the site grid
- height: 2 x 88.56 + 134.46 + 2 x 8.64 + 10.8 = 339.66 um

Both channels around ``u_order`` came out at 8.64 um, and the die is 227.07
x 341.82 um::

   floorplan: u_order at 32.45 109.08, channels 8.64 and 8.64 um
   floorplan: core 224.91 x 339.66 um, rows 14485.7 um2, utilization 24.3%

Hit latency
-----------

The first fix tried was a register on the ``s_axi_`` address fields ahead of
the decode, which gives the decode a whole cycle from flops. It adds one edge
to every lookup, and the bench then measured::

   workload: one-beat hitting write loads m_axi_awvalid 10 cycles after its handshake
   workload: 4 KB hitting write loads m_axi_awvalid 13 cycles after its handshake

The bench passed, because it allowed 13 cycles: 10 to the table and three
fixed stages after it. The RTL has only two registers between the table and
``m_axi_awvalid``. ``naw_valid`` enters ``u_aw_buffer``, whose output register
is loaded straight from it when the buffer is empty, so there is no separate
top input flop. A 4 KB write therefore already reached its table entry at
E10, on the bound, and the extra register moved it to E11. That fix was
dropped. The bench now allows 12 cycles, and it fails the version with the
extra register::

   %Error: tcu_top_tb.sv:841: Assertion failed in tcu_top_tb.test_workload:
   workload: hitting write reached m_axi AW 13 cycles after its handshake, limit 12

The fixed-stage and read-staging tables of the specification were corrected
to the same count. The AR loop is now 2 registers instead of 3, so read
staging keeps one beat per cycle up to 91 cycles of NoC read latency.

RTL changes
-----------

The decode stays in the handshake cycle. Three changes were kept:

#. The window compare is made from 7-bit parts, which the lane finishes as
   before. In run top-3, ABC had mapped each 14-bit half as one chain of
   ``MAJx2`` cells (``ar_window[5]`` at -46.3 ps).
#. Both data registers of the ``s_axi_`` AW, AR and W register slices load
   through clock gates. The decode results then meet one select ahead of the
   output register and none ahead of the skid register.
#. The router picks the lookup fields for a slice by the request of the lane
   that the round-robin flag favours, or by the other lane's when the favoured
   one has none. The fields no longer wait for both lanes' requests
   (``ar_sum_carry`` to ``lk_ptag[5]`` at -42.8 ps in run top-3).

Two forms of the INCR sum were tried in synthesis alone and dropped, since
ABC did not map them faster. The worst unplaced slack of the sum registers was
27.5 ps with the plain sum, 13.1 ps with 3-bit carry-select parts and 30.8 ps
with one sum for each size picked last.

Placement before repair, legalized, had 16 endpoints left, all in the write
address decode:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst slack (ps)
   * - ``s_axi_awsize``, ``s_axi_awlen``
     - ``aw_sum_high_carried``, ``aw_sum_high``, ``aw_sum_low``, ``aw_sum_carry``
     - 11
     - -53.4
   * - ``s_axi_awsize``, ``s_axi_awlen``
     - ``u_aw_slice.skid_data``
     - 5
     - -33.7

The worst path spends 107 ps from the ``s_axi_awsize[0]`` pin to the first
gate, in the port buffer and two ``BUFx2`` that fan the size out to the
shifter::

   s_axi_awsize[0] (in)                     411.8
   input3048/Y (BUFx4_ASAP7_75t_L)          449.4
   _27161_/Y (BUFx2_ASAP7_75t_SL)           483.8
   _27166_/Y (BUFx2_ASAP7_75t_SL)           519.0
   ...
   aw_sum_high_carried[5]_reg/D             906.9   slack -53.4

Setup repair at placement
-------------------------

``flow/tcu_top.place.tcl`` now runs ``repair_timing -setup`` at the slow
corner after it has moved the cells off the partitions, and moves any new
cell off them again before legalizing. It changed 11 cells::

   worst slack max -53.4
   tns max -402.2
   [INFO RSZ-0094] Found 16 endpoints with setup violations.
   [INFO RSZ-0059] Removed 1 buffers.
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 8 instances: 3 up, 0 up match, 0 down, 5 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   place: 0 cells moved off the partitions after repair

The worst endpoints after legalization are the same decode registers, at
+3.5 ps (``aw_sum_high_carried[5]``) and +4.0 ps (``ar_sum_high_carried[5]``).

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack (ps)
     - Total negative slack (ps)
     - Failing endpoints
     - Cells
     - Row utilization
     - SLVT cells
   * - top-3 (final)
     - -63.8
     - -1,029.0
     - 34
     - 23,249
     - 26.0%
     - 4.8%
   * - top-4, before repair
     - -53.4
     - -402.2
     - 16
     - 22,894
     - 25.4%
     - 7.1%
   * - top-4, after repair
     - +3.5
     - 0.0
     - 0
     - 22,894
     - 25.4%
     - 7.1%

Worst slack of each group, before and after the changes:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - top-3 (ps)
     - top-4 before repair (ps)
   * - Decode registers (``aw_sum_*``, ``ar_sum_*``)
     - -63.8
     - -53.4
   * - Window registers (``aw_window``, ``ar_window``)
     - -46.3
     - +25.6
   * - ``s_axi_`` skid registers
     - -52.6
     - -33.7
   * - Lookup registers (``lk_``)
     - -42.8
     - +49.3
   * - ``tf_axi_ar`` outputs
     - -45.3
     - +203.5

Nothing was changed for the ``tf_axi_ar`` outputs. Their port flops now sit
beside the port buffers, and the flop of the worst path drives 3.9 fF against
22.0 fF in run top-3.

Hold at SS is +19.8 ps. Global placement ended at an overflow of 0.194, with
28.1% of the routability tiles overflowed, as in run top-3. The top stages
took 14 minutes (global placement 9.0) and the partitions 32 minutes, with
other jobs on the same cores.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make top-check``
     - 43 passed, 0 failed
   * - ``signoff run --only design,bench``
     - pass, 16 runs, ``hit_latency_cycles`` 12, ``hit_beat_pct`` 100
   * - ``signoff run --only mutants -j 3``
     - 30 of 30 and 20 of 20 control mutants caught
   * - ``signoff run --only coverage -j 3``
     - lines 99.87%, branches 99.44%
   * - ``tests/fourstate/run.sh``
     - 12 passed, 0 failed
   * - ``tests/scan/shift.py`` on the placed top and partitions
     - SCAN PASS, 16 chains, 6,019 flops of the top's own

Not done
--------

- The 16 decode endpoints meet setup only after sizing. The sum is unsized
  after synthesis because ABC sees no input delay.
- Hold was read at the slow corner only. The clock tree, routing and the
  shift mode were not run, and ``signoff run --early`` was not run on this
  database.
- The ``scan_en`` tree carries 5,456 slew violations, which the constraints
  hold constant until the clock tree stage repairs them.
- The README still gives the hit latency as the table by E9 plus three fixed
  stages.
