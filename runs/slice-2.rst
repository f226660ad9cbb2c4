slice-2: tcu_slice placed with the new placement settings
=========================================================

``tcu_slice`` was placed again from the same RTL as slice-1 to see what the
placement changes of run order-2 do to a block that already closed. With the
slow corner alone, the ``scan_en`` split and a fanout limit of 24, the worst
setup slack fell from -25.5 ps to -491.5 ps. The repair had met the limit
with chains of ``BUFx2`` cells on the lookup address::

   Startpoint: e3_addr[9]_reg
   Endpoint: e4_word0[38]_reg
     11   25.6   43.1   43.9  115.8 ^ place1217/Y (BUFx10_ASAP7_75t_L)
     17   15.5  123.6   87.5  203.3 ^ fanout1945/Y (BUFx2_ASAP7_75t_R)
     24   21.3  165.2  125.7  329.0 ^ fanout1943/Y (BUFx2_ASAP7_75t_R)
     ...
     24   20.4  159.1  122.9 1100.6 ^ fanout1711/Y (BUFx2_ASAP7_75t_R)
                             -491.5   slack (VIOLATED)

The fanout limit was removed from the flow and the place stage run again. The
``scan_en`` split gave 22 groups on the slice.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - slice-1
     - With fanout limit
     - slice-2
   * - Worst setup slack
     - -25.5 ps
     - -491.5 ps
     - -12.1 ps
   * - Total negative slack
     - -36.9 ps
     - -22,446.5 ps
     - -45.5 ps
   * - Cells after repair
     - 16,722
     - 17,161
     - 16,748
   * - Row utilization
     - 51.8%
     - 52.4%
     - 51.9%
   * - Global placement overflow
     - 0.195
     - 0.195
     - 0.195

The six failing endpoints are output ports (``res_addr[7]``,
``res_addr[18]``, ``mq_valid`` and three more) that the partition budget leaves
245 ps inside the block, as in slice-1. The fix for them belongs in the RTL.
Hold was not read, since the placement stages now load the slow corner alone.
The views (``make slice-views``) were written from the database with the
fanout limit, so they must be written again.
