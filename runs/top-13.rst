top-13: the top on the current scripts, with the route-time changes
====================================================================

``tcu_top`` was built from synthesis through detailed route on the
current scripts at commit 72bb226, on slice-13's and order-12's routed
views (``make -f flow/flow.mk LEVEL=tcu_top PARTITION_VIEWS=views
THREADS=7 route`` on cores 8 to 14, beside the late change's runs on
cores 0 to 7). It is the first build of the top with the grid stage's own
via mend and the global route stage's feed resize, and it carries four
changes aimed at the detailed route's time. It had one repair round and
was not streamed or signed off: the run answers whether the route's time has a cause in the
design that the flow can remove.

.. image:: top-13.png
   :alt: tcu_top placed and routed, run top-13

Cause
-----

Run top-12's detailed route took 189 minutes on ten threads (17.3 CPU
hours, 43 passes). Passes 0 to 10 took 100 minutes and the violations
from 17,224 to 79; passes 11 to 43 took 85 minutes on a few, every one of
them in one spot of the west region, 22.5 to 23.5 um by 102 to 109 um:
shorts and spacing on M2 to M4 between signal wires and the vias of the M5
strap at x = 23.1 um (``drc.rpt-20`` to ``drc.rpt-40`` of the route
stage). That spot is the band that ``flow/tcu_top.place.tcl`` reserves for
``u_slice3``'s router cells, sized for them at 50%; the rows there held
42 um2 of cells in a 3.5 x 9.5 um window. In 5 um bins by cell centres,
42 bins of top-12's placement held cell area over 80% of their rows, most
of them in the router bands and the tag-fetch fence, while the top as a
whole was at 32%. The global route used 30% of M2 to M5 and 7% of M6 and
M7 (reserve 0.25 on every layer).

Changes
-------

- ``PAD_SITES = 1`` for the top: one site kept free each side of every
  cell in global placement and in every legalization (``flow/open.tcl``,
  ``flow/gplace.tcl``).
- Graded track reserve, ``GRT_LAYER_ADJUSTMENTS = M2 0.45 M3 0.35 M6-M7
  0.1`` over the flat 0.25 (``flow/grt.tcl``, ``flow/repair.tcl``).
- The tag-fetch fence sized at 45% and the router bands at 35% (60% and
  50% before).
- The tree stage moves repair cells off the partitions before its last
  legalization, as the global route stage does (``flow/partitions.tcl``).
  The first try of this run stopped there with DPL-0036 on ``wire4469``,
  a long-wire buffer that ``repair_design`` had put over a partition.

At placement, 32 bins held cell area over 80% of their rows (42 in
top-12); the hottest bins are still the fence and the bands.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes (7 threads)
     - Setup SS (TNS)
     - Hold SS / FF
     - top-12 (10 threads)
   * - cts
     - 9.5
     - -20.7 ps (-90.1)
     - -4.9 / -13.4 ps
     - 9.2 min, -69.1 ps, hold FF +4.5 ps
   * - grt (overflow 0)
     - 15.4
     - -80.8 ps (-851.7)
     - +5.2 / +0.9 ps
     - 25.7 min, -61.0 ps (-346.6), hold FF -1.6 ps
   * - route (0 violations)
     - 95.5
     - -99.8 ps (-1,683.4)
     - +16.0 / -3.9 ps
     - 189.2 min, -67.5 ps (-702.0), hold FF -7.6 ps

The global route used 36% of M2, 34% of M3, 31% of M4 and M5, and 10% and
8% of M6 and M7. The route stage's extraction finds two pins over their
slew limit (321.3 ps against 320 on ``_24966_/Y``).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - top-12: violations, CPU, wall (10 threads)
     - top-13: violations, CPU, wall (7 threads)
   * - 0
     - 17,224, 2:44 h, 19.0 min
     - 11,826, 2:12 h, 19.7 min
   * - 1
     - 5,154, 3:25 h, 23.3 min
     - 2,256, 2:58 h, 26.3 min
   * - 2
     - 4,215, 1:48 h, 14.4 min
     - 1,678, 1:36 h, 15.1 min
   * - 3
     - 1,211, 1:25 h, 14.8 min
     - 89, 0:57 h, 9.7 min
   * - 4 to the end
     - 595 down to 0 in 39 passes, 104 min
     - 26 down to 0 in 26 passes, 24 min (a stubborn pass of 11.7 min
       among them)
   * - Whole route
     - 17:16 CPU hours, 184 min
     - 9:35 CPU hours, 93 min

The route took half the wall time on 70% of the threads, 44% less CPU.
Its wires are 4% longer (446,951 against 428,276 um) with 3% fewer vias.

Timing
------

Setup at SS is worse than top-12's at every stage after the tree. The
misses at the route are of two kinds:

- The NoC read data inputs (``m_axi_rdata`` to ``nr_data``), up to
  -99.8 ps (top-12: -67.5 ps), each behind up to nine hold buffers that FF
  hold asks for and SS setup pays for, the class of review row R4. On the
  worst path at global route (-80.8 ps) the capture clock arrives at 682.8 ps against the reference
  register's 731.7 ps, with the 5% derates taken early and late. The
  global route stage had moved 48 port registers to copies of leaves near
  the mean, 37 of them ``nr_data`` registers, the worst ones among them.
- Register paths in the west region, ``u_read_lane.busy_reg`` to
  ``u_read_lane.chunk`` (-51.5 ps) and ``state_mask`` (-34.6 ps), and
  ``u_router.g_slice[*].prefer_read_reg`` to ``state_mask`` (-25.1 ps).
  On the worst one the capture register is clocked 92 ps before the launch
  register, across 870 ps of logic with two nets of 39 and 55 loads. These
  paths met timing in top-12; the taller bands and the padding moved the
  west region's cells and its tree.

Repair round
------------

One repair round ran on the routed database at the end of the session,
at commit 79d6ab8 on three threads (cores 12 to 14), beside the late
change's sign-off run (``make -f flow/flow.mk LEVEL=tcu_top THREADS=3 -o
... -o route repair``)::

   repair: routed: setup_func_slow -99.8, hold_func_slow 16.0, setup_func_fast 121.3, hold_func_fast -3.9, ...
   repair: 2 repeaters on nets of one load
   repair: 27 of 400 hold buffers on setup paths removed
   repair: 37 cells added, 34 resized, 27 removed
   repair: edited, before the route: setup_func_slow 0.1, hold_func_slow 16.0, setup_func_fast 139.7, hold_func_fast 3.7, ...
   repair: 0 violations left by the router
   repair: route and fill took 58.7 min

On the round's new extraction setup is -11.1 ps at SS (TNS -97.7), hold
+4.5 ps at FF and +15.3 ps at SS, no pin over its slew or capacitance
limit, and no clock net rewired. The round took 63.7 minutes; its route
ran on three threads.

Second repair round, final stage and sign-off (top-13r2)
--------------------------------------------------------

.. image:: top-13r2.png
   :width: 400

A second round ran on the first round's routed database and extraction, in
a copy of the build folder, with the stage's own commands and
``REPAIR_ROUND=2`` on 8 threads (commit 1c977f3's scripts, the round that
``ECO_ROUNDS = 2`` now runs), beside release-1's top build::

   repair: round 2 from .../build_top13r2/tcu_top/repair/final.odb
   repair: routed: setup_func_slow -11.1, hold_func_slow 15.3, setup_func_fast 141.4, hold_func_fast 4.5, ...
   repair: 0 of 362 hold buffers on setup paths removed
   repair: 4 cells added, 25 resized, 0 removed
   repair: edited, before the route: setup_func_slow 0.3, hold_func_slow 15.3, setup_func_fast 141.4, hold_func_fast 5.0, ...
   repair: 0 violations left by the router
   repair: route and fill took 17.9 min

On its new extraction setup was +0.3 ps at SS and hold +4.8 ps at FF, no
pin over its limit and no clock net rewired. The final stage took 1.3
minutes. ``signoff run signoff/tcu_top.toml -j 4`` on that folder (at
commit 268a55c, without ``--record``, 76 minutes beside the release run)
ended::

   fail port_skew/func/SS/clk_core: 0.048236 ns (at most 0.04545), u_ar_buffer.credit_reg/CLK at 0.6936, mean 0.6454; 17 of 1563 port registers over
   fail wire_length_um: 4.47e+05, recorded as 4.2728e+05 (within 8.55e+03)
   SIGNOFF FAIL tcu_top (not signed off): 28 passed; failed: clocks, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12r (sign-off run d)
     - top-13r2
   * - Setup at SS, hold at FF
     - +0.2 ps, +2.9 ps
     - +0.4 ps, +5.0 ps
   * - Port skew at SS (at most 45.45 ps)
     - 35.6 ps
     - 48.2 ps, 17 registers over
   * - Port registers outside 30 ps (``make top-clock``), SS / FF
     - 22 / 1
     - 41 / 43 (+48.1 / +45.9 ps)
   * - Static drop, VDD
     - 1.88%
     - 1.88%
   * - Power
     - 160.06 mW
     - 160.43 mW
   * - DRC, LVS, gate-level runs
     - pass, pass, 24 of 24
     - pass, pass, 24 of 24

The record check compares the figures with top-12r's row and fails on the
wire length, 4.6% longer, as the route-time settings made it. The port
skew miss is the class of ``clock_top``. The late registers are the NoC
read data registers and the AR buffer's, 37 of which the global route stage
had moved to copies of leaves it judged within 15 ps of the mean. After
the detailed route they lie 46 to 48 ps after it, so the stage's estimate
of those copies' wires is off by 30 ps or more.

Not done
--------

top-13r2 is not signed off, so top-12r stays the base revision. Flat
timing, scan shift and the late change were not run on it. Which of the
four route-time changes gives how much of the gain was not separated.
