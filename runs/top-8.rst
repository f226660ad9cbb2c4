top-8: the top's global route on u_order's south fill port
=============================================================

.. image:: top-8.png
   :width: 300

``tcu_top`` was taken through the flow's global route stage on the
partitions' tree views of the RTL with ``u_order``'s south fill port
(31f66d6), with the floorplan, placement and pin plan of commit 712674a. The
slice and the order were built with ``make slice-cts_views order-cts_views
THREADS=5`` and the top with ``make top-grt PARTITION_VIEWS=cts_views
THREADS=5``, every stage on 5 threads. A second build from the floorplan gave
the same figures at every stage. The stage's script has since lost an
unused option, which changes no figure. No detailed route was started.

Cause
-----

Run top-7 traced the overflow of the top's global route (36,051 in top-6) to
three causes: the router counts no M7 over ``u_order``, whose abstract blocks
M1 to M6, global placement put about 3,500 cells in the channels, and 184
nets crossed ``u_order`` north to south, 130 of them the fill bus to slices 2
and 3.

Fix
---

- ``u_order`` drives slices 2 and 3 from its own south fill port
  (``fill_south_``), and each slice's 85 pins stand over that slice on the
  north or south edge. The ``tf_`` pins moved to the west edge, level with
  the tag-fetch fence, and the ``tf_axi_`` pins to within 16 um of the same
  x.
- ``u_order`` stands 11.88 um east of centre. The strip gives 2.43 um to the
  channels above and below ``u_order``, 9.86 um each.
- Soft placement blockages cover the four channels, and the router fences
  stand in bands across the west region at the channel mouths.
- The global route stays on M2 to M7, and the nets that cross ``u_order``
  go round it. No guide lies over ``u_order``'s interior after the stage.
- The stage moves repair buffers off the partitions before each
  legalization. In top-6 it had stopped there (DPL-0036).

The order's fill flops, their output inverters and port buffers are moved
within 20 um of their own edge after global placement. A first build fenced
them there, and the legalizer pushed the port buffers 15 to 24 um out of the
fence. A three-iteration global route of that placed order then left 2,423
overflow (1,427 planar) around the fill pins, and 0 once the cells were only
moved. ``make order-check`` passes 26 of 26, with the banks at most 5.0 and
7.2 um from their edges.

Global route
------------

The stage's full route took 2 minutes 23 seconds and stopped after 16 of
its 50 congestion iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              470409        127466           27.10%             0 /  0 /  0
   M3              628746        188689           30.01%             0 /  0 /  0
   M4              472045        123720           26.21%             0 /  0 /  0
   M5              460513        129921           28.21%             0 /  0 /  0
   M6              653850         55518            8.49%             0 /  0 /  0
   M7             1025173         80929            7.89%             0 /  0 /  0
   Total          3710736        706243           19.03%             0 /  0 /  0
   grt: planar overflow 1 on 1 grid edges in the full route

The router's planar graph keeps one edge one over, in the south channel at
x 82.1 to 82.7 um, y 102.0 to 102.6 um::

   violation type: Horizontal congestion
   	srcs: net:net1340 net:clknet_branch3371 net:fill_south_data\[115\] ... net:lk_mask\[125\] net:mq_line\[61\] net:res_addr\[74\] ... net:clknet_branch_u_slice2_03389
   	comment: capacity:21 usage:22 overflow:1

Its nets are slice 3's ``lk_`` nets from the router fence, the south fill
bus, slice 2's result and request buses and two clock branch nets. The
layers carry 19 nets there (M2 8, M4 6, M6 5 in the stage's guides), and no
layer is over capacity anywhere. A full route of the stage's database from
scratch, with the same settings, gives the same edge. The same edge is in
the report that the stage's incremental routes leave.

.. list-table::
   :header-rows: 1

   * - Overflow
     - top-6, stage
     - top-7, probe as placed
     - top-8, probe as placed
     - top-8, stage
   * - Congestion iterations
     - 10
     - 3
     - 3
     - 50 (stopped at 16)
   * - Layers (3D)
     - 36,051
     - 32,379
     - 23,759
     - 0
   * - M2, M3, M4, M5
     - 5,001, 6,096, 4,298, 3,526
     - not recorded
     - 957, 832, 185, 506
     - 0
   * - M6, M7
     - 16,398, 732
     - 24,409, not recorded
     - 21,278, 1
     - 0
   * - Layers added (2D)
     - not counted
     - 21,214
     - 2,460
     - 1
   * - North channel
     - not binned
     - 6,986 (3D)
     - 0 (2D)
     - 0
   * - South channel
     - not binned
     - 7,519 (3D)
     - 5 (2D)
     - 1 (2D), 0 on every layer
   * - Over ``u_order``
     - not binned
     - not binned
     - 2,441 (2D)
     - 0

The probes ran on a copy of the placed database as in top-7: 3 iterations,
no pin access, the clock nets' rules dropped. In top-8's probe nearly all of
the planar overflow lies over ``u_order``, on about ten nets that cross it
through repair buffers placed north and south of it (a ``scan_in`` of
``u_slice1`` and a net with loads in both regions among them), which three
iterations do not take round it. The same probe with M8 in the range at no
capacity left 1,178, the nets that cross from west to east. M8 was not taken
into the flow.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Cells
     - Rows
     - Minutes
   * - place (top-6)
     - -93.7 ps
     - +19.5 ps
     - not timed
     - 24,640
     - 27.3%
     -
   * - cts (top-6)
     - -27.4 ps
     - -14.0 ps
     - -3.7 ps
     - 28,779
     - 30.6%
     -
   * - place
     - +0.6 ps
     - +19.9 ps
     - not timed
     - 23,850
     - 26.6%
     - 4.2
   * - cts
     - -4.5 ps (TNS -8.2)
     - +14.6 ps
     - +3.1 ps
     - 27,653
     - 29.7%
     - 9.3
   * - grt
     - -1.0 ps (TNS -1.3)
     - +5.5 ps
     - -21.0 ps
     - 28,324
     - 30.1%
     - 16.2

After the stage the worst hold path at FF runs from ``m_axi_wready`` into
``u_w_buffer.credit_reg``, whose clock arrives 106 ps after the port's
reference. The repair stopped with RSZ-0064, six paths from
``m_axi_awready`` and ``m_axi_wready`` stay between -9.1 and -21.0 ps, and
shift mode has -0.7 ps at FF. ``make top-clock CLOCK_STAGE=cts PARTITION_VIEWS=cts_views``
passes at both corners: partition pins within 12.9 ps at SS, no port
register outside 30 ps, and the top's registers within 54.9 ps (108 ps in
top-6). Every partition branch now has four ``BUFx12`` stages, because the
move lengthened ``u_slice1``'s to 307.6 um.

The order after its tree has -27.8 ps of setup at SS on ``wd_data`` inputs
into ``u_write.beat_data``, each with six hold buffers, and +3.5 ps of hold
at FF (order-9: +0.6 and +3.8 ps). ``make order-clock CLOCK_STAGE=cts``
misses at SS on one port register, ``alloc_read_entry[1]`` at -37.1 ps.

Not done
--------

- No detailed route of the top, so the planar edge and the 3D assignment
  are not judged by the detailed router.
- A split of 9.96 and 9.75 um between the channels, tried once, left two
  planar edges in the south channel at ``u_slice2``'s clock branch buffers
  and was dropped.
- The top's hold at FF and the order's ``wd_data`` setup were not repaired.
