order-3: tcu_order synthesized and placed at 24 miss-merge entries
=================================================================

.. image:: tcu_order.png
   :width: 400

The flow synthesized ``tcu_order`` from the RTL of commit 9fc150c (24
miss-merge entries a slice, pipelined free list) and placed it with the
repair settings of run order-2.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - order-1
     - order-3
   * - Cells in the netlist
     - 74,947
     - 62,864
   * - Logic cells, buffers and ties aside (``signoff ... --only size``)
     - not measured
     - 57,091 (limit 60,000)
   * - Flops
     - 14,332
     - 15,169
   * - Clock gates
     - 242
     - 272
   * - Cell area
     - 9,852 um2
     - 9,290 um2

The size check passed::

   PASS  size         2 of 2 items passed, 39 s
   figures: synth_cells=62864, logic_cells=57091, registers=15169

Flops by module:

.. list-table::
   :header-rows: 1

   * - Module
     - Flops
     - Largest group
   * - ``u_fetch``
     - 4,719
     - ``g_slice`` (3,072), ``fifo_data`` (1,024)
   * - ``tcu_order`` itself (entry fields)
     - 4,423
     - ``entry_addr`` (1,280), ``older`` (496)
   * - ``u_write``
     - 2,483
     - ``g_strobe`` (2,048)
   * - ``u_read_stage``
     - 2,241
     - ``slot_next`` (896)
   * - ``u_read_issue``
     - 466
     -
   * - ``u_table``
     - 403
     -
   * - ``u_retire``
     - 256
     -
   * - ``u_fault``
     - 178
     -

Floorplan
---------

The plan's 160 x 44 um came from 20,000 cells at 0.15 um2 each. The width of
160 um is kept, because it is what row 2 of the top leaves between its west
and east regions under two slices side by side. The height follows from the
cell area with scan flops (10,445 um2) at 54% of the rows, plus the staging
memories and their halos. The core is 160.00 x 129.06 um (die 162.16 x
131.22 um) at 53.9%, and the two staging pairs are stacked at the ends, write
staging at the west and read staging at the east. The ``tf_`` pins lie at the
west end of the north edge.

Placement
---------

Global placement took 15.1 minutes on 4 threads and ended at an overflow of
0.194. The place stage took 5.6 minutes. It split ``scan_en`` into 58 groups,
then ``repair_design`` inserted 2,559 buffers and resized 479 cells. Row
utilization rose from 53.9% to 56.1%.

Timing at SS, ideal clocks, 5% derates, 27 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - -136.9 ps (an output port)
   * - Total negative slack
     - -21.0 ns
   * - Failing endpoints, register to register
     - 515, worst -52.0 ps
   * - Failing endpoints, register to output
     - 209
   * - Failing endpoints, input to register
     - 0

Every one of the 30 worst endpoints is an output port (``tf_araddr``,
``rd_data``, ``fill_slot``, ``fill_data``, ``tf_rready``, ``nar_addr``). The
``tf_`` outputs have only 20% of the cycle inside. Their registers lie near
the logic that loads them, far from the north-west pins.

The register-to-register misses, grouped by start and end registers:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst slack (ps)
   * - ``u_read_stage.pop_select``
     - ``u_read_stage.head``
     - 224
     - -52.0
   * - ``alloc_write_entry``
     - ``entry_addr``, ``entry_prot``, ``entry_qos``, ``entry_cache`` and five more
     - 20
     - -42.6
   * - ``u_read_stage.pop_select``
     - ``u_retire.waiting``
     - 27
     - -40.6
   * - ``u_write.job_write``
     - ``entry_resp_ready``, ``entry_resp``
     - 60
     - -34.9
   * - ``entry_resp_ready``
     - ``u_retire.predecessor``
     - 61
     - -24.6
   * - ``entry_live``
     - ``u_retire.predecessor``, ``u_retire.waiting``
     - 42
     - -22.5
   * - ``u_read_stage.pop_select``
     - ``u_retire.predecessor``
     - 29
     - -20.0
   * - ``u_write.issue_entry``
     - ``naw_addr``, ``naw_lock``
     - 3
     - -18.9
   * - ``event_entry``
     - ``u_fault.queue_entry``
     - 46
     - -17.9
   * - ``u_write.job_drop``
     - ``u_write.u_stage`` read enable, ``u_write.data_credits``
     - 3
     - -13.4

The worst path passes 14 cells after a select register of fanout 32::

   u_read_stage.pop_select[31]_reg/QN   114.4
   place7457/Y (BUFx10, fanout 21)      167.8
   ...
   _092947_/Y (NAND2x1, fanout 4)       798.9
   place4020/Y (BUFx8, fanout 13)       854.9
   u_read_stage.head[61]_reg/D          910.6   slack -52.0

These paths are for the RTL to shorten. ``repair_timing`` was not run.

Not checked: hold (the placement stages load the slow corner alone), the
clock tree, routing and the shift mode. The floorplan check failed on the
pin sides of this database::

   FAIL pin sides: 72 misplaced mq_line[58] on top mq_line[59] on top ...

The floorplan script split the slice buses by the width of everything that
one pattern matched (``mq_*`` takes ``mq_valid``, ``mq_line`` and
``mq_slot``), so some bits of slices 2 and 3 went to the north edge. The
script now splits each bus by its own width, and a new floorplan of the same
netlist passes the pin-side check (``PASS pin sides: 0 misplaced``). The
placement has not been run again on that floorplan.
