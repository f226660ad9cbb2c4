release-1: the first release run from a clean checkout
======================================================

``make signoff`` ran once from a fresh clone of commit 08e3a2f into an empty
build folder, as the release run must (started 12:49 UTC, on the 15-core,
47 GB machine). Beside it ran the experiments top-14 and top-13r2 (3 to 8
threads), top-13r2's sign-off run (4 jobs) and two CI rehearsals (4 cores). The graph was the one of that
commit: the slice on 5 threads and the order on 8 at once, the top on 10,
each ``signoff`` with 5 jobs and 4 steps at once.

The session ended before the run did, so this record holds the steps that
ended before it closed. The top's sign-off and the late change (started
17:47) were still running; their figures are not known.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tcu_slice`` (5 threads), min
     - ``tcu_order`` (8 threads), min
   * - synth to place
     - 3.6
     - 23.5
   * - cts
     - 3.4
     - 11.1
   * - grt
     - 8.8
     - 22.7
   * - route
     - 88.5
     - 76.0
   * - repair (one round)
     - 13.0
     - 30.1
   * - final and views
     - 1.6
     - 6.4
   * - build step
     - 119
     - 170
   * - ``signoff`` step
     - 11 (SIGNOFF PASS)
     - 25 (SIGNOFF FAIL)

The slice gave SIGNOFF PASS: setup +36.5 ps at SS, hold +5.2 ps at FF,
24.27 mW, 24 of 24 gate-level runs, and its clock, scan and floorplan steps
passed. Its route peaked at 9.5 GB on 5 threads.

The order's route, with the graded track reserve (M2 0.4, M3 0.35) of
order-13, took 76.0 minutes, 12 fewer than order-12's, for 8.2 CPU hours
against 9.4. Its passes left 31,578, 6,251, 5,066, 245, 12, 1, 1 and 0
violations, against 40,307, 9,058 and 7,355 in order-12's first three
passes, and it peaked at 28.2 GB. The route left setup at -5.0 ps at SS,
hold at -6.1 ps at FF and 18 pins over their slew limit, and the repair
round then read::

   repair: edited, before the route: setup_func_slow 11.1, hold_func_slow 15.9, setup_func_fast 83.1, hold_func_fast 5.1, ...
   repair: route and fill took 21.8 min

After its route the extraction gave setup -26.3 ps at SS on a single
endpoint, and ``signoff`` agreed to the picosecond::

   fail output_setup/func/SS: -0.026288 ns (at least 0), nw_data[9]_reg/QN to nw_data[9]; 1 of 821 endpoints miss
   SIGNOFF FAIL tcu_order (not signed off): 26 passed; failed: slack, record

The round had sized up the port buffer ``output10469`` from BUFx6f to
BUFx12f, and the rerouted wire into it took the buffer's stage from 95.0
to 138.9 ps. Every other check of the order passed, DRC, LVS, IR drop and
24 gate-level runs among them. Its own clock step failed: 18 ``nw_data``
port registers lie up to +38.0 ps from the mean at FF and +37.4 ps at SS
(review row R22), where order-12, built on order-11's placement, passed.
At global route the same group read -34.5 to +20.5 ps at SS, so the route
moves these registers' clock by tens of picoseconds.

Top
---

The top built on this run's routed partition views from 15:42, on 10
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup SS (TNS)
     - Hold SS / FF
   * - synth to place
     - 8.5
     -
     -
   * - cts
     - 7.3
     - -17.2 ps (-72.8)
     - +0.8 / +0.8 ps
   * - grt (overflow 0)
     - 11.1
     - -12.0 ps (-71.2)
     - +5.6 / +3.4 ps
   * - route (0 violations, 29 passes)
     - 79.1
     - -33.9 ps (-188.5)
     - -1.8 / -4.9 ps

The router took 77.3 minutes and 8.4 CPU hours (top-13: 93 minutes on 7
threads, 9.6 CPU hours) and peaked at 19.0 GB. Its passes left 12,022,
2,696, 1,802, 247 and 64 violations. After pass 10, 10 of its 12 markers,
and after pass 20 all 10, stood at ``u_order``'s west edge: shorts and
end-of-line keep-outs on M6 between ``rd_id[0]``, ``rd_data[77]`` and
``al_rd_addr[4]`` at x 44.35 um, where the partition's pins stand two
tracks apart. top-12's and top-13's tails
stood at the same edge, so the order's pins now keep three tracks apart
(commit 0fa4e78). The route's extraction finds 11 pins over their slew
limit.

Its single repair round (17.0 minutes, 14.0 of them routing) read +0.7 ps
before its route and -14.6 ps at SS after it (TNS -15.0), with hold +4.6 ps
at FF, one pin over its slew limit and 2 clock nets rewired; the build
step ended at 125 minutes (17:47). The project's steps on it then ended::

   clock_top        OPEN     1 min
   floorplan_top    PASS     0 min
   slvt             PASS     0 min
   scan_top         PASS     3 min
   flat             FAIL     4 min

Flat timing failed at SS in ``func`` (setup -14.6 ps, TNS -27.3) and at FF
(hold -0.4 ps); ``shift`` passed at both corners. This is the fourth case
of review row R21, and the reason the top now runs two rounds.

Where the time went
-------------------

The order's build set the run's pace. Its first 56 minutes (synthesis to
global route) ran mostly on one thread, and the machine's load averaged
7.6 in the first hour and 6.9 during the order's repair round. The
route-time changes of the release schedule (commit 8f72c54) put the order
on 10 threads, the top and the late change on 14, and every step off the
path of order, top, late change and its sign-off under ``nice``. Each repair
round's route costs 18 to 30 minutes whatever its size, since the router
sweeps the whole die twice before it works on the changed nets.

Not run
-------

The top's sign-off, the steps that read it (summed IR drop, hit latency,
the top's views), the late change, its sign-off and the ECO's own checks
had not ended when the session closed, so the run's wall time is not
known. It was more than 4 hours 58 minutes, the time at which the late
change's build began. The next
release run starts from the schedule and the two repair rounds of the
later commits.
