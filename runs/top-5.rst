top-5: the top's clock tree on the partitions' tree views
=========================================================

The top was built through its clock tree on the partitions' tree views
(``PARTITION_VIEWS=cts_views``, written from the slice and order tree
databases of b2b4649), with the tree hook ``flow/tcu_top.cts.tcl`` of 705f476
and the top RTL of a419359 (before the by-size write decode). Global route
was started and stopped after 12 of its 50 congestion iterations, at about
90 s each, so this record ends at the tree.

Tree
----

``clk_core`` enters a ``BUFx12`` at the south pin, runs up a trunk in the
channel between ``u_slice2`` and ``u_slice3`` to a branch buffer at
(113.5, 104.7) um in the channel south of ``u_order``, and from there reaches
each partition pin through three ``BUFx12`` stages placed along its route.
The register tree of the top starts at the same branch point and is padded
there until its mean arrival at SS equals the mean pin arrival plus the
partitions' 350 ps. The hook adds 40 buffers.

``make top-clock CLOCK_STAGE=cts PARTITION_VIEWS=cts_views`` gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - Partition clock pins
     - 294.5 to 299.0 (skew 4.5)
     - 179.8 to 193.4 (skew 13.6)
   * - Partition registers (pin plus the view's mean)
     - 645.3 to 652.1
     - 390.2 to 403.7
   * - Partition registers against the top's mean
     - -10.2 to -3.4
     - -13.1 to +0.5
   * - Top registers (5,913)
     - mean 655.5, 558.6 to 715.8, skew 157.3
     - mean 403.3, skew 120.4
   * - Top port registers outside 30 ps of the mean
     - 278 of 1,071
     - 288 of 1,071
   * - ``clk_ring`` registers (106)
     - mean 72.2, skew 2.6
     - mean 42.0, skew 2.1

The partitions are now clocked together with the top, which was the aim of
the hook. The top's own register tree, built by the tree builder below the
branch point, spreads over 157 ps, with branches that cross ``u_order`` and
are legalized beside it and clock-gate subtrees that are balanced only
coarsely. The script fails on the port registers at both corners.

Timing after the tree
---------------------

Setup at SS was -286.7 ps (TNS -11,817.5 ps), hold +19.5 ps at SS and
-8.1 ps at FF, with 156 slew violations, 3,611 hold buffers and 28,293
cells. The -286.7 ps path ran from ``scan_in[15]`` into
``ring_out_addr[7]_reg/SI``: chain 15 shifts on ``clk_ring``, but its ports
were timed against ``clk_core``. Both SDCs now time chain 15's ports on the
ring clock (705f476). The next misses, up to -153 ps, are the ``m_axi_`` and
``s_axi_`` ready inputs, which follow the register tree's skew.

Balancing the register tree leaf by leaf (one buffer on each early leaf a
pass) moved the target upwards each pass and would have needed about 2,500
buffers, so it was taken out. Pads higher in the tree against a fixed target
are the next step.

Leaves for the late change
--------------------------

In the channel south of ``u_order`` five ``BUFx8`` leaves have room for 58
more flops at 23 to 30 ps of clock slew at SS, which covers the 43-flop AR
stage of the late change but not a version with a skid buffer. No
``clk_core`` leaf stands near the south-west pin site (x 69 to 88 um).

Not done
--------

Global route, detailed route, and timing on the routed partition views.
The partitions' tree views put ``u_order``'s registers 6 to 18 ps later than
its own measurement at FF, which is not traced.
