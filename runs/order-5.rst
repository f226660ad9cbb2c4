order-5: tcu_order through the clock tree
=========================================

.. image:: order-5-cts.png
   :width: 400

The placed database of run order-4 was taken through the ``cts`` stage on 5
threads (11.8 minutes), in the build folder of order-4, with the flow scripts
of the work tree at the time. Their change for the register files' two clock
pins was committed afterwards in d04f4d0.
Each register file's write and read clock pins get a clock buffer of their
own, hung from the register tree's leaf level nearest in time and place::

   cts: 8 memory clock pins held out of the tree
   cts: u_write.u_stage.u_high clocked by clkbuf_u_write_u_stage_u_high_wclk from clknet_5_10_0_clk_core_regs, leaf at 352.8 ps against a mean of 349.2 ps
   cts: insertion at slow 349.3 ps before repair

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (order-4, ideal clocks)
     - After the tree and repair
   * - Worst setup slack, SS
     - 17.2 ps
     - -9.0 ps (23 endpoints, TNS -89.7 ps)
   * - Worst hold slack, FF (scan enable free)
     - not read
     - -20.0 ps (10 endpoints)
   * - Mean register clock arrival, SS / FF
     - ideal
     - 349.2 / 211.1 ps
   * - Cells
     - 64,937
     - 76,363
   * - Row utilization
     - 54.5%
     - 60.9%
   * - SLVT share
     - 12.4%
     - 10.7%

Every failing endpoint, setup and hold, is a ``u_fetch.beat_data`` register
loaded from a ``tf_rdata`` input. These registers are clocked about 39 ps
after the mean arrival that the port budget counts from, so the input path
has too little time at SS and too much at FF, and hold repair cannot add
delay without breaking setup::

   195.7  195.7   clock network delay (propagated)
          228.1   data arrival time          (tf_rdata[46] at FF)
   234.7  234.7   clock network delay (propagated)
                  -20.0   slack (VIOLATED)

The fix belongs to the tree: the ``tf_rdata`` capture registers must be
clocked near the mean arrival, as the port registers of the slice are.

The mean insertion of 349 ps is 77 ps above the slice's 272 ps (run slice-5),
so the partitions do not yet share one insertion target. The global route
stage was started on this database and was still in its extra passes for
overflow after 40 minutes when this record was written; it is not judged
here.
