slice-7: where the detailed router's time goes on tcu_slice
===========================================================

The first complete route of ``tcu_slice`` (slice-5) took 2 h 11 min of
detailed routing on 5 threads, and slice-6 was stopped in its second pass by
the end of a session. This run reads the router's log of slice-5
iteration by iteration and repeats the first passes on the slice-6 global
route database with one suspect removed at a time. Every trial ran on 6
threads with other jobs on the machine (load average 12 to 22), so elapsed
times compare only within this record, and CPU time is the better measure.

Where the time goes
-------------------

Pin access and track assignment take a few minutes. The three passes over
the whole die (iterations 0 to 2) take 85% of the route, and the tail of few
violations runs on one thread, since only a handful of workers have work::

   [INFO DRT-0199]   Number of violations = 8844.
   [INFO DRT-0267] cpu time = 02:05:08, elapsed time = 00:33:30, ... peak = 8379.80 (MB)
   [INFO DRT-0199]   Number of violations = 1408.
   [INFO DRT-0267] cpu time = 02:30:38, elapsed time = 00:32:02, ... peak = 9586.97 (MB)
   [INFO DRT-0199]   Number of violations = 1011.
   [INFO DRT-0267] cpu time = 02:13:14, elapsed time = 00:27:31, ...
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0267] cpu time = 01:20:17, elapsed time = 00:17:01, ...
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0267] cpu time = 00:12:52, elapsed time = 00:11:58, ...
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0267] cpu time = 00:05:08, elapsed time = 00:05:08, ...

Within the first pass, the ten progress steps are uneven: three of them
took 5.8 to 6.3 minutes each and the rest 0.3 to 3.3. A profile of the
router during a full pass (``perf record`` for 25 s on slice-8) puts 20% of
the samples in ``drt::frLayer::getMinSpacingValue``, called from the
spacing cost updates of vias and wires, and the rest spread over the maze
search, so the cost is the rule checking of a dense layout rather than one
slow step.

Trials
------

Each trial starts from ``build/flow_be/tcu_slice/grt/grt.odb`` (slice-6).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Pin access (cpu)
     - First pass
     - Memory at 20% of the first pass
   * - slice-6
     - as built, fill before routing, 5 threads
     - 17:54
     - 26:04, cpu 2:07:52, 9,003 violations
     - 5.8 GB
   * - A, D
     - no fill before routing
     - 26:05
     - 26:10, cpu 2:24:47, 9,008 violations
     - 5.3 GB
   * - E
     - no fill, M1 to M2 rail vias removed (V1 shapes 673,524 to 74,631)
     - 23:33
     - 3:14 to 20%, against 3:07 for D (stopped at 40%)
     - 3.7 GB
   * - C
     - no fill, global route again with adjustments 0.55, 0.4, 0.25 and 0.15 on M2 to M5
     - 26:50
     - 27:05 to 80%, against 16:18 for D (stopped)
     - 5.7 GB

Fill ahead of the router and the rail vias cost memory but not time, so the
fill stays where it is. The per-layer adjustments moved a third of the M2
demand to M4 and M5 (M2 63,313 to 43,591, M5 20,293 to 41,991) and made
the first pass slower, since the wires grew from 173.5 to 183.6 mm, so the
flat 0.25 stays.

D's second pass ended with 1,336 violations (cpu 3:15:19). Most are M2 end
of line and M3 spacing spread over the logic between the line memories.
Two 12 um squares at the south edge hold 20% of them: the ``fill_`` pins
(x 72 to 84 um) and the ``lk_`` pins (x 24 to 36 um), where the pins stand
at 0.25 and 0.43 um. The line memories' M4 pins have few (12 and 38 in the
6 um columns beside them).

Cause and fix
-------------

The time follows the amount of routing that four layers must carry at the
slice's density (60% of the rows after the tree, 21,234 cells, 173.5 mm of
global route), not a setting of the flow. Slice-6's tree stage added 3,007
hold buffers, 2,107 of them on scan shift links between clock leaves. The
flow now restitches the chains along the tree (b2b4649), which leaves 1,023
hold buffers and 57.5% of the rows after global route (run slice-8). The
south pin strips are left for the next floorplan change, since the top's
channels fix the order of those pins.

Slice-8 is the route that followed, on 7 pinned threads with the order's
global route and three smaller jobs beside it. It routed to 0 violations in
1 h 49 min (cpu 11:52), against 2 h 11 min on 5 threads for slice-5:

.. list-table::
   :header-rows: 1

   * - Iteration
     - slice-5, 5 threads
     - slice-8, 7 threads
   * - pin access
     - 6:52
     - 2:29
   * - 0
     - 33:30 (8,844)
     - 21:31 (10,025)
   * - 1
     - 32:02 (1,408)
     - 31:19 (1,495)
   * - 2
     - 27:31 (1,011)
     - 25:49 (1,202)
   * - 3
     - 17:01 (58)
     - 15:52 (54)
   * - tail to 0
     - 21:16
     - 14:09
   * - total
     - 2:11:24
     - 1:48:43

Fewer cells did not shorten a pass: the restitched chains lengthened the
global routes from 173.5 to 183.2 mm, and a pass still costs 2.4 to 3.5 CPU
hours. At that rate ``tcu_order`` (about 70,000 cells, with global route
overflow to clear, run order-6) needs more than an hour a pass on 7 threads,
so its route does not fit beside other work in one session. The final pass
of slice-8 also took 13.8 GB, against 7.9 GB for the passes before it.

Not checked
-----------

The trials ran under load and only through the first one or two passes, so
their elapsed times have a spread of perhaps 20%. Pin spacing at the south
edge and a lower global-route density were not tried.
