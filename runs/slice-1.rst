slice-1: first placement of tcu_slice
=====================================

The first synthesis of ``tcu_slice`` with the miss-merge table at 24 entries
gave 16,982 cells (plan: about 22,000), of which 4,948 are flops and 76 are
clock gates. Cell area is 2,659 um2 before scan and 3,020 um2 with every flop
swapped for ``SDFHx1``. SLVT is 13.5% of the cells after synthesis and 10.0%
after placement.

The core was sized for 52% of the rows and came out at 106.16 x 86.40 um
(die 108.32 x 88.56 um). The line memories stand at the west and east edges
of the core, so the core height follows from their 84 um and the halo.

Placed timing at SS, ideal clocks, 5% derates and 27 ps of setup
uncertainty:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - -25.5 ps (target -45 ps or better)
   * - Total negative slack
     - -36.9 ps, 2 endpoints
   * - Worst hold slack at FF
     - 4.0 ps
   * - Global placement overflow
     - 0.195
   * - Cells after repair
     - 16,722
   * - Row utilization after repair
     - 51.8%

Both failing endpoints are output ports that the partition budget leaves
245 ps inside the block::

   Startpoint: lkc_busy_reg
   Endpoint: lkc_busy (output port clocked by clk_core)
     107.9  lkc_busy_reg/QN (SDFHx1_ASAP7_75t_L)     fanout 3, 9.7 fF
      40.9  _16185_/Y (INVx1_ASAP7_75t_R)
      50.7  place1058/Y (BUFx5_ASAP7_75t_L)          fanout 10
      69.2  output1486/Y (BUFx4_ASAP7_75t_L)
     -25.5  slack (VIOLATED)

   Startpoint: res_addr[7]_reg
   Endpoint: res_addr[7] (output port clocked by clk_core)
     -11.5  slack (VIOLATED)

``SDFHx1`` has only an inverted output, so every port register costs an
inverter, and ``lkc_busy_reg`` also drives ten loads inside the slice. These
are fixed in the RTL by a flop that drives the port alone, not in the flow.
Every register-to-register path inside the slice met the 909 ps period at
this stage.

A rerun of every stage, after edits to shared scripts that did not change
the result, gave the same figures at six threads.

Not checked here: clock tree, routing, hold after the tree, the shift mode's
timing and the IR drop. The memory models have a typical view only, so their
paths are estimates.
