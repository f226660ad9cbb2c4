order-1: first synthesis and global placement of tcu_order
==========================================================

The first synthesis of ``tcu_order`` gave 74,947 cells and 9,852 um2, against
about 20,000 cells in the plan and a planned size of 40,000 in the
specification's limits, of which the synthesized netlist may hold 1.5 times.
The netlist is therefore over the limit by itself. It holds 14,332 flops and
242 clock gates, and SLVT is 18% of the cells. The largest groups of flops
are:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
   * - ``u_fetch.g_slice`` (per-slice fetch state)
     - 2,176
   * - ``u_write.g_strobe`` (write strobes of 128 staging beats)
     - 2,048
   * - ``u_fetch.fifo_data``
     - 1,280
   * - ``entry_addr`` (32 entries of 40 bits)
     - 1,280
   * - ``u_read_stage.slot_next`` (read staging links)
     - 896

These sizes come from the RTL and are for its authors to reduce. The flow was
run unchanged on this netlist to see whether it closes. At 54% of the rows
and the plan's width of 160 um, the core came out at 160.00 x 135.00 um
(53.8%), three times the plan's 44 um height. Global placement finished at
an overflow of 0.193 with a weighted congestion of 1.12, and its
timing-driven repair raised the cell area to 12,032 um2, so the density
target of 0.62 is just above the minimum feasible 0.60.

``repair_design`` after global placement ran single-threaded at this size,
with both corners loaded, and was stopped unfinished after 29 minutes. No
placed timing exists for this run.

Not run: detailed placement, the floorplan check and the early sign-off on
the placed database. The early sign-off on the synthesized netlist passed
(SIGNOFF PARTIAL).
