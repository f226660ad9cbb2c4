order-4: tcu_order placed with shorter RTL paths
================================================

.. image:: tcu_order.png
   :width: 400

The flow placed ``tcu_order`` from the RTL changes below, on commit 63c35b6
with its settings unchanged, at four threads (``make order-place``). At that
commit the scan chains are stitched band by band and end at the flop nearest
their ``scan_out`` pin. No endpoint fails setup at SS with ideal clocks, and
the worst slack is 17.2 ps.

Cause
-----

Two things lengthened the paths of run order-3. The first was the scan chain
order, which run slice-3 found and fixed in the flow. In order-3 the port flop
of ``tf_araddr[33]`` stood about 4 um from its pin, but its ``QN`` also drove the
scan input of a flop 119 um further south::

   tf_araddr[33]_reg/QN                      x 36.4 um, y 128.2 um
   u_write.g_strobe[39].row_strobe[5]_reg/SI x 36.3 um, y   9.2 um

   Fanout    Cap   Slew  Delay   Time   Description
        2   21.9  191.8  153.2  153.2 ^ tf_araddr[33]_reg/QN (SDFHx2_ASAP7_75t_R)

Such hops raised clock-to-output from about 60 ps to between 107 ps and
155 ps at the start of every path in the order-3 table. The RTL of order-3,
placed again in a copy of the flow with the fixed chain order, loses all its
register-to-register misses but keeps 49 port misses:

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - order-3
     - order-3 RTL, chains fixed
   * - Worst setup slack
     - -136.9 ps
     - -66.0 ps (``rd_data``)
   * - Total negative slack
     - -21.0 ns
     - -1.05 ns
   * - Failing register endpoints
     - 515
     - 0 (worst 9.2 ps, ``pop_select`` to ``u_retire.waiting``)
   * - Failing output ports
     - 209
     - 49 (41 ``rd_data``, 4 ``tf_``, 4 ``scan_out``)

The second cause is in the RTL. Read staging sits at the east end and the
``rd_`` pins on the west edge, so one flop cannot be close to both. The
``tf_`` pins keep only 20% of the cycle inside, which the inverter behind a
flop's ``QN`` and the port buffer nearly use up. Several register paths also
ran through two 32-way selects in one cycle.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Paths in order-3
     - Change
   * - ``u_read_stage.pop_select`` to ``u_read_stage.head`` (224)
     - The link read of the popped list ends in ``pop_head`` (7 flops), and
       the head register of that entry is written back a cycle later. The
       list length of that entry is judged from ``pop_head`` and its tail. A
       copy of the pick, held inverted so that synthesis keeps it, drives the
       head select alone.
   * - ``pop_select`` to ``u_retire.waiting`` and ``predecessor`` (56)
     - Each entry compares its own beat count with zero, so ``read_free`` is
       one gate per entry and needs no 32-way select.
   * - ``entry_resp_ready`` and ``entry_live`` to ``u_retire.predecessor``
       (103)
     - The predecessor number is taken from the youngest entry of the ID
       before the retires of the cycle are known. A predecessor that retires
       in the same cycle still clears the new entry's waiting bit. The write
       retire request masks the entry granted in the last cycle instead of
       reading ``entry_live`` and ``entry_resp_ready`` again.
   * - ``u_write.job_write`` to ``entry_resp_ready`` and ``entry_resp`` (60)
     - ``drop_done`` is registered in ``u_write``. A dropped write retires
       one cycle later.
   * - ``u_write.issue_entry`` to ``naw_`` (3), and the same select in
       ``u_read_issue``
     - The head entry of each issue queue is also held one-hot, and both
       queue states that the head load depends on are compared ahead of the
       issue decision.
   * - ``event_entry`` to ``u_fault.queue_entry`` (46)
     - The table decides each fault push, including the test for a burst
       named by two slices, and registers it as ``event_push``. The fault
       report selects its entry with a registered one-hot vector.
   * - ``rd_data`` and the other ``rd_`` ports (57)
     - A second register stage carries the beat across the partition. The
       ``rd_`` port flops load nothing but these registers.
   * - ``tf_araddr``, ``tf_arid``, ``tf_arvalid``, ``tf_rready`` (37)
     - The tag base is added in the cycle before the port register, which is
       now a copy of ``fetch_address``. Every ``tf_`` port flop holds its
       value inverted, so that its ``QN`` drives the pin without an inverter.

Paths to ``entry_addr`` from ``alloc_write_entry`` were left as they were.
They pass once the chains are fixed (38.1 ps in the first placement of the
new RTL).

Results
-------

You can repeat the run with ``make order-place THREADS=4``. Global placement
took 16.3 minutes and ended at an overflow of 0.195, and the place stage took
3.0 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - order-3
     - order-4
   * - Worst setup slack
     - -136.9 ps (``tf_araddr[33]``)
     - 17.2 ps (``tf_arvalid``)
   * - Total negative slack
     - -21.0 ns
     - 0
   * - Failing endpoints
     - 724 (515 register, 209 output)
     - 0
   * - Worst input to register
     - 24.8 ps (``tf_arcredit``)
     - 29.2 ps (``tf_arcredit``)
   * - Worst register to register
     - -52.0 ps
     - 53.4 ps (``alloc_write_entry`` to ``entry_fail_offset``)
   * - Worst ``scan_out``
     - -69.9 ps
     - 52.9 ps
   * - Cells in the netlist
     - 62,864
     - 64,703
   * - Logic cells (``signoff ... --only size``, limit 60,000)
     - 57,091
     - 58,978
   * - Flops
     - 15,169
     - 15,523
   * - Cells after placement
     - 65,994
     - 64,937
   * - Cell area after placement
     - 10,832.8 um2
     - 10,807.3 um2
   * - Row utilization after repair
     - 56.1%
     - 54.5%
   * - Die
     - 162.16 x 131.22 um
     - 162.16 x 134.46 um
   * - SLVT cells
     - 8.4%
     - 12.4%

The worst path is a ``tf_`` port, whose flop's ``QN`` drives the pin
through one repair buffer and the port buffer::

   Startpoint: u_fetch.arvalid_n_reg
   Endpoint: tf_arvalid (output port clocked by clk_core)
        2    1.7   34.5   61.5   61.5 v u_fetch.arvalid_n_reg/QN (SDFHx1_ASAP7_75t_L)
        1    1.0   11.7   30.0   91.5 v place3551/Y (BUFx2_ASAP7_75t_L)
        1   10.6   34.5   43.8  135.3 v output9269/Y (BUFx4_ASAP7_75t_L)
                       -728.0  154.0   output external delay
                                17.2   slack (MET)

The same RTL was first placed on commit c2670d5, whose chains still ended in
the middle of the core. Every functional endpoint met setup there as well,
and the only three failing endpoints were the chain ends::

   Startpoint: u_fault.queue_entry[41]_reg
   Endpoint: scan_out[3] (output port clocked by clk_core)
        3   14.1   91.3  102.8  102.8 v u_fault.queue_entry[41]_reg/QN (SDFHx2_ASAP7_75t_L)
        1   13.9   35.8   75.1  177.9 v wire9279/Y (BUFx5_ASAP7_75t_L)
        1   13.7   33.5   66.9  244.8 v wire9278/Y (BUFx5_ASAP7_75t_L)
        1   10.3   34.4   73.4  318.1 v output9232/Y (BUFx4_ASAP7_75t_L)
                                -74.0   slack (VIOLATED)

The chains are stitched after global placement, which ended at the same
iteration and HPWL in both runs. The chain ends at their pins were the only
change, and they brought the worst slack from -74.0 ps to 17.2 ps and the
total from -173.2 ps to 0.

Two earlier placements of the new RTL led to the last two changes. The first
had neither the head select copy nor the one-hot load select, and its worst
functional path was 5.8 ps (``pop_select`` to ``pop_head``). The second
compared the write queue pointers after adding ``issue_take``, and its worst
functional path was 3.7 ps (``u_write.job_write`` to ``issue_select``).

Latency
-------

Read data reaches the ``rd_`` ports one cycle later. Two rows of the
specification's table of fixed stages to the ports grow by one: a beat from
the ``m_axi_`` R handshake to ``s_axi_rvalid`` takes 7 cycles, and a read
whose table entry is updated with a beat already in staging shows its first
``s_axi_rvalid`` after 5. The top testbench's ``hit_read_latency_cycles``
went from 15 to 16, and ``hit_beat_pct`` stays at 100, because the credit loop
of the R buffer is now 8 cycles long against 8 credits. A dropped write
retires one cycle later. No latency of the partition ports or the interface
changed.

Bench and mutants
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/tcu_order.toml --only design,bench``
     - PASS, 13 of 13 runs, ``bench_order_beat_pct`` 100
   * - ``--only mutants -j 4``
     - PASS, 30 of 30 and 20 of 20 caught
   * - ``--only coverage``
     - PASS, 100% of lines and branches
   * - ``signoff run signoff/tcu_top.toml --only design,bench``
     - PASS, ``bench_hit_beat_pct`` 100, ``bench_hit_latency_cycles`` 12,
       ``bench_hit_read_latency_cycles`` 16
   * - ``make order-check``
     - PASS, 24 of 24

The extra read cycle shifted the random draws of the bench's reads test, and
its sequence of reads of one ID drew a 40-beat read at ``0x70dc0``, which
crosses 4 KB and is not a legal AXI4 burst. The bench now fails any INCR
burst that it builds across 4 KB, and that sequence shortens each read to
its page. The new check failed on the old sequence before the sequence was
changed. A mutant draw taken during the work left one survivor, an age-matrix
bit of ``u_retire`` that only changes which of two ready entries of different
IDs retires first. It is the survivor that run ci-2 lists, and the final draw
does not contain it.

Not checked
-----------

Hold was read at the slow corner alone (18.6 ps). The clock tree, routing,
the shift mode, gate-level simulation, equivalence and the early sign-off
were not run, and the views were not written. The placement report lists
15,877 max-slew violations, all on the ``scan_en`` split buffers and the
``SE`` pins behind them, as run slice-3 found for the slice. The logic cell
count is 1,022 below its limit.
