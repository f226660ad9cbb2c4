slice-4: tcu_slice placed with chains that end at their scan pins
=================================================================

.. image:: tcu_slice.png
   :width: 400

The slice was placed from commit 83314f4 with ``make top-place``, which places
each partition before it writes the partition's views. The RTL is that of
run slice-3. Two flow changes lie between them: the chains are stitched
band by band (b546732) and each chain ends on the flop nearest its
``scan_out`` pin (63c35b6).

Every endpoint meets setup at SS with ideal clocks. The worst path is the
``mq_valid`` port, and the chain ends now sit next to their pins::

   0 clk_core 2474 u_queue.fifo_word\[155\]_reg res_addr\[35\]_reg
   1 clk_core 2475 u_queue.fifo_word\[94\]_reg rst_q_n_reg

   Startpoint: mq_valid_reg    Endpoint: mq_valid (output port)    35.6   slack (MET)
   Startpoint: rst_q_n_reg     Endpoint: scan_out[1] (output port) 87.5   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - slice-3
     - slice-4
   * - Worst setup slack
     - -10.5 ps
     - 35.6 ps
   * - Total negative slack
     - -13.5 ps
     - 0.0 ps
   * - Hold at SS
     - 19.5 ps
     - 19.4 ps
   * - Cells after repair
     - 16,792
     - 16,788
   * - Row utilization after repair
     - 51.9%
     - 51.9%
   * - SLVT share
     - 9.8%
     - 9.8%

Not checked here: hold at FF, the shift mode and the clock tree. The
placement still lists 4,862 slew violations on the ``scan_en`` split nets,
which the clock-tree stage repairs once it lifts the case analysis on
``scan_en``.
