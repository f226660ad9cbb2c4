top-12: the top on slice-13's views and the channel-halo grid
=============================================================

``tcu_top`` was built again on the routed views of slice-13 and order-12
(``make -f flow/flow.mk LEVEL=tcu_top PARTITION_VIEWS=views``, in a build
folder of its own whose ``tcu_slice`` links to slice-13's and whose
``tcu_order`` links to the main build's), with the grid's 0.9 um halo on
channel-facing partition edges (review row R14). The slice's views have
the same pins as slice-11's. Every stage ran on ten threads (cores 0 to 9),
beside the slice's sign-off run and a trial of the late change on cores 10
to 14.

First attempt: a 12 ps hold margin
----------------------------------

The first build repaired hold to 12 ps and setup to 5 ps at the top, to
cover the 6.7 ps by which flat timing of top-10b read hold worse at
``u_order``'s outputs than the top's own timing (review row R13). It cost
too much:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup SS (TNS)
     - Hold SS / FF
     - Hold buffers
   * - cts
     - 9.7
     - -69.1 ps (-73.4)
     - +12.5 / -4.0 ps
     - 55
   * - grt (overflow 0)
     - 21.3
     - -35.8 ps (-308.7)
     - -9.6 / -6.2 ps
     - 451 more, 16 taken out

At the tree stage 1,519 endpoints lay within the 12 ps margin at FF, and
the resizer gave up on most of them (RSZ-0064). At global route the worst
setup paths were the NoC read data inputs, each behind up to nine hold
buffers::

   546.0 1275.8 ^ input external delay
    31.4 1322.8 ^ hold8056/Y (BUFx2_ASAP7_75t_L)
   ...
    33.2 1614.0 ^ hold5833/Y (BUFx2_ASAP7_75t_L)
   -35.8   slack (VIOLATED)       m_axi_rdata[59] to nr_data[59]_reg

These inputs sit between two limits. At FF they need hold delay, because
the 5% derate on the top's ~700 ps insertion opens about 40 ps between the
reference pin's early arrival and the register's late one (review row R4);
at SS the same buffers take about twice their FF delay out of the setup
budget. Seven more picoseconds of hold at FF took about fifteen from setup
at SS. The route was stopped after its first minute, since setup was far
outside the 10 ps within which the top's detailed route may start.

An early derate of 0.925 on the partition instances alone, tried on the
global route database as a narrower margin, moved the ``rd_data`` paths of
R13 by 6.9 ps but the ``nar_valid`` paths into ``u_ar_buffer`` by more
than 20 ps, since a derate scales with each output arc's delay. It was not
used. The build went back to the flow's margins (hold 5 ps, setup 0), and
R13 is left to flat timing of the routed top.
