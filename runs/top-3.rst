top-3: tcu_top placed with partition abstracts
==============================================

.. image:: tcu_top.png
   :width: 400

``tcu_top`` was taken through scan, power grid and placement on the
floorplan of run top-2, with the four slices and ``u_order`` as hardened
blocks. The slice views are those of run slice-2. The ``u_order`` views were
written by the flow's views stage from the database of run order-3, and came
out byte for byte the same as the views that run top-2 used. That database
predates the fix to the ``u_order`` pin split, so 72 of its ``mq_`` pins for
slices 2 and 3 still stand on its north edge.

The top stages were run with ``make -f flow/flow.mk LEVEL=tcu_top place``
and the partition views held as they were, on 4 threads. ``make top-place``
would have placed both partitions again, because every stage key holds the
build folder (``SYNTH_NETLIST``) and the partition RTL was being changed in
the work tree at the time. The stage keys hash only the shared scripts, so
``flow/tcu_top.mk`` now carries digests of the top's two hook scripts and of
the partition views as settings, and a new view reruns every top stage.

Power grid
----------

The top's own rows have M1 and M2 rails and M5 straps, as the partitions
do. M8 (horizontal) and M9 (vertical) straps of 1.6 um run over the whole die
at a pitch of 10.8 um for each rail, and the supply pins are on M9. Each
slice's M5 pins are joined to M8, and the M6 pins of ``u_order`` to M9, by
via stacks with a cut pitch of 0.114 um. pdngen clears M8 over ``u_order`` to
make room for those stacks, so M8 straps stop at its edges::

   [INFO PDN-0001] Inserting grid: slices - u_slice0
   [INFO PDN-0001] Inserting grid: order - u_order
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Each slice is reached by 176 via stacks for each rail and ``u_order`` by 360.
The bumps stand in ``signoff/tcu_top.toml`` as feed points on M9, 50 um
apart for each rail, each on the nearest strap of its rail. No drop was
computed.

Cells over the partitions
-------------------------

The first place stage stopped in legalization::

   [INFO DPL-0034] Detailed placement failed on the following 134 instances:
   [INFO DPL-0035]  input4530
   [ERROR DPL-0036] Detailed placement failed.

``buffer_ports`` puts each port buffer at its pin. The ``tf_axi_`` pins stand
on the north edge over ``u_slice0``, and the nearest row is 88 um away, beyond
the legalizer's reach of 27 um. The place stage now sources
``flow/tcu_top.place.tcl`` ahead of legalization, which moves every cell
that lies over a partition to the nearest side of it inside the core. It
moved between 528 and 1,438 cells in the runs below (661 in the final one), most of them port and
repair buffers.

Timing
------

The first placement that legalized missed setup by 260 ps. The failing paths
ran from the address register slices through the splitter lanes and the
router to the lookup registers (``lk_``), which sit beside the slices'
pins, up to 120 um from the router. Grouped by start and end registers:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst slack (ps)
   * - ``aw_addr``
     - ``u_write_lane`` state (``busy``, ``chunk``, ``low``, ``pending``)
     - 17
     - -260.3
   * - ``master_mode``, ``check_limit``, ``aw_addr``, ``aw_size``, ``ar_size``
     - ``lk_mask``, ``lk_addr``, ``lk_ptag``, ``lk_entry``, ``lk_valid``
     - 179
     - -151.5
   * - ``nr_data``, ``u_entries.free``, ``u_r_buffer``
     - ``scan_out``
     - 3
     - -145.3
   * - ``scan_in``
     - ``u_slice0/scan_in``, ``u_order/scan_in``
     - 5
     - -94.7

The RTL of the top was changed in five steps. After each, the bench passed
with a hit latency of 12 cycles and a beat rate of 100%, and every mutant
and control mutant was caught:

#. The window compare, the master mode and the burst extent are decoded at
   the address handshake, ahead of the register slice
   (``tcu_top_decode``), so the lane starts from registered results. The
   registers still apply to every burst whose handshake comes after a write,
   as the interface requires.
#. The decode is split across the register: the window compare in two
   halves, and the last INCR byte as two 6-bit sums with the upper one
   formed both ways. The lane keeps the granule mask of a split burst in
   flops and selects it late, and the wide output registers of the NoC,
   tag-fetch and response buffers load through a clock gate, so a port's
   ready drives one gate enable instead of a select on every bit.
#. The lane works out the fresh granule masks and the line crossing for both
   values of the INCR carry, and picks one last.
#. The tag-fetch address buffer holds the address inverted, so each
   ``tf_axi_ar`` port is driven by the scan flop's inverting output.
#. The burst type joins the late pick, so a FIXED or WRAP burst's last
   granule is a third candidate.

The scan ports now have half the cycle outside in functional mode, in the
constraints and in ``signoff/tcu_top.toml``. Chains 0 to 11 pass from the
south-east scan pins straight to partition pins across the die, and each
partition keeps 30% of the cycle inside, so 70% outside could never be met.
Shift mode keeps 70%.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup slack (ps)
     - Total negative slack (ps)
     - Failing endpoints
     - Cells after repair
     - Row utilization
     - SLVT cells
   * - First placement
     - -260.3
     - -18,895.7
     - 229
     - 24,898
     - 26.5%
     - 4.7%
   * - Decode at handshake
     - -230.3
     - -10,400.7
     - 231
     - 23,788
     - 25.8%
     - 2.5%
   * - Split decode, held masks, gated outputs
     - -70.0
     - -1,422.0
     - 56
     - 23,753
     - 26.2%
     - 4.4%
   * - Late carry pick
     - -55.3
     - -1,123.5
     - 59
     - 23,303
     - 26.1%
     - 4.7%
   * - Inverted tag-fetch address
     - -64.0
     - -807.7
     - 38
     - 23,571
     - 26.2%
     - 4.8%
   * - Burst type picked late too (final)
     - -63.8
     - -1,029.0
     - 34
     - 23,249
     - 26.0%
     - 4.8%

Between the last two steps the worst path moved between the lookup registers
and the decode inputs, by placement alone. The final database misses by up
to 64 ps on 34 endpoints, all in the cycle of the address handshake or at a
``tf_axi_`` pin:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst slack (ps)
   * - ``s_axi_awsize``
     - ``aw_sum_high_carried``, ``aw_sum_high``, ``aw_sum_low``, ``aw_sum_carry``
     - 15
     - -63.8
   * - ``s_axi_awsize``, ``s_axi_awaddr``, ``s_axi_araddr``
     - ``u_aw_slice.skid_data``, ``u_ar_slice.skid_data``
     - 10
     - -52.6
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - ``aw_window``, ``ar_window``
     - 4
     - -46.3
   * - ``tf_address_n``
     - ``tf_axi_araddr``
     - 1
     - -45.3
   * - ``ar_sum_carry``
     - ``lk_ptag``
     - 2
     - -42.8
   * - ``s_axi_arid``, ``s_axi_arsize``
     - ``ar_enforce``, ``ar_sum_high_carried``
     - 2
     - -10.6

The worst path is unsized: ABC mapped the 6-bit sum as a chain of
``MAJx2`` cells, because synthesis sees no input delay::

   s_axi_awsize[0] (in)                     411.9
   input3329/Y (BUFx4_ASAP7_75t_L)          447.7
   _29284_/Y (OA211x2_ASAP7_75t_R)          552.5
   _29346_/Y (MAJx2_ASAP7_75t_SL)           692.7
   _29420_/Y (MAJx2_ASAP7_75t_SL)           742.1
   aw_sum_high_carried[4]_reg/D             917.1   slack -63.8

``repair_timing -setup``, run on a copy of the final database outside the
flow, closed every endpoint to -0.8 ps by resizing 44 cells (32 of them to a
faster flavour) and adding 6 buffers.

Congestion
----------

Global placement took 6.1 minutes on 4 threads in the final run and up to
10.8 while other jobs shared the cores, the power grid 1.1 to 2.5 minutes and
the place stage 1.0 to 2.2. The density overflow ended at 0.193 to
0.195. The placer's routability estimate marked 27.6% of its tiles as
overflowed in every run and did not improve over 18 routability passes.
Most of the die lies under the partitions, where the top has only M6 and M7
over a slice and M7 over ``u_order``.

A global route of the database of the inverted tag-fetch step (M2 to M7,
adjustment 0.25, 10 congestion passes, outside the flow) did not converge::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              627833        153586           24.46%             0 /  1 / 5656
   M5              459411        110069           23.96%             3 /  2 / 805
   M6              654372        134914           20.62%            18 /  0 / 47283
   M7             1025726         78568            7.66%             2 /  2 / 34
   [WARNING GRT-0115] Global routing finished with congestion.

Of its congestion report, 6,210 of the 6,513 overflowed gcells lie over
``u_order``. They are 29 nets that cross it north to south, each in a column
of gcells that the router gives no vertical capacity over the whole height
of ``u_order``. The reason for those columns is not known yet.

Clock tree
----------

The flow's cts stage was run once on the placement of the last step (``make
-f flow/flow.mk LEVEL=tcu_top -o place cts``), with
``CTS_MEMORY_CLOCK_PIN`` set to ``clk_core`` so that the five partition
clock pins are held out of the tree and each is clocked by a buffer of its
own, as the memories of a partition are. The tree came out at 390 ps of
insertion at SS and 251 ps at FF, and the partition pins were hung on leaves
between 366 and 414 ps. Timing against the built tree then failed far beyond
what placement showed, and hold repair stopped at its buffer limit::

   [INFO RSZ-0094] Found 4342 endpoints with setup violations.
       final |       0 |     862 |       77 |     23 |    13 |    +0.0% | -1804.895 |   -14804.8 | -5271121.0 |   4342 | scan_out[9]
   [INFO RSZ-0046] Found 3850 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -1745.362 | -1448881.625 | u_order/al_wr_lookups[1]
   [INFO RSZ-0032] Inserted 5764 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints are partition pins and the scan outputs of the
partition chains. The placed views have no clock tree inside, so each
partition's ``clk_core`` pin carries its whole clock net as load: 574 fF for
a slice and 3,431 fF for ``u_order`` in the SS views. One ``BUFx12`` at each
pin cannot drive that within a cycle. The top's tree can only be judged
against partition views written after their own clock trees, with the
common insertion target set.

Not done
--------

- No timing repair runs at placement, as for the partitions. The remaining
  misses are unsized paths, and the ``scan_en`` tree, which the functional
  constraints hold constant, carries 5,400 slew violations until the clock
  tree stage repairs it.
- Hold was read at the slow corner only. Routing, the IR drop and the shift
  mode were not run, and the clock tree stage failed as above.
- ``signoff run --early`` passes on the synthesized netlist with the new
  constraints (SIGNOFF PARTIAL). On the placed database it fails
  ``constrained``, because ``scan_in[0]`` to ``scan_in[11]`` reach only
  partition pins and the configuration names no partition Liberty.
- ``make top-check`` passes on the final database (43 checks), and fails
  with exit status 1 on a copy with ``u_slice2`` turned to R0 and ``u_order``
  moved 4 um (5 failures).
- The floorplan stage draws no picture. The picture of run top-2 lost two
  blocks because ``flow/layout_image.py`` matches an unplaced cell's name
  to the next placed cell's location. With its component pattern kept inside
  one component (``[^;]*?`` in place of ``.*?``), a copy of the script drew
  all five blocks from the floorplan of run top-2. The placed picture above
  is not affected, since every cell is placed there.
