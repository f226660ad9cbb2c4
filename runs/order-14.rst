order-14: the order from a clean checkout on ten threads, with the repair rounds' port moves
=========================================================================================

``make order-route THREADS=10`` and then ``make order-views THREADS=10`` ran on a fresh clone of the
project into an empty build folder, as the first part of the schedule's rehearsal (see top-15). The
clone was brought forward while the order built; every stage of the order read the content of commit
3730cf3 (each stage keys on the content of its inputs when it starts) up to its repair stage. Its final
stage, views and sign-off ran at 2f0982a, which changes only when a later repair round runs (below): a
rebuild at 2f0982a would stop after the first round. The slice was release-1's (commit 08e3a2f, SIGNOFF PASS).
Beside the order ran the top's stages to its route (14 threads), a repair-round probe on release-1's
order (5 threads, until 18:55) and a CI rehearsal (4 cores).

The tree stage on ten threads
-----------------------------

On ten threads the tree builder gave another tree than release-1's on eight (clock nets named
``clknet_2_1__leaf_...`` where release-1 had ``clknet_4_0_0_...``), and the tree stage stopped after
1.4 min with ``[ERROR EST-0104] inconsistent parasitics state`` in ``flow/tcu_order.cts.tcl``: a clock
gate's lift (a database edit) was followed by another gate's delay buffer through ``insert_buffer``,
which refuses to run while the estimator holds stale nets. The delay buffers now go in before any lift
(commit dac6e69, review row R23), and the stage then ran through (7.7 min).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes (10 threads)
     - Figures
   * - synth, floorplan, scan, pdn
     - 1.5, 0.2, 0.2, 1.0
     -
   * - gplace, place
     - 7.7, 1.5
     -
   * - cts
     - 7.7
     - 98 gates moved, 8 lifts undone, registers within 20.1 ps of the mean; 2 port registers padded;
       insertion 349.4 ps at SS and 211.9 ps at FF
   * - cts_views
     - 1.5
     - the abstract is the same as the routed one (14,582 content lines, checked by the top's repair)
   * - grt
     - 11.0
     - overflow 0, setup +38.6 ps at SS, hold +5.1 ps at FF
   * - route
     - 43.6
     - 0 violations, setup -15.2 ps at SS, hold +2.2 ps at FF
   * - repair (two rounds)
     - 59.0
     - setup +10.1 ps at SS, hold +5.0 ps at FF (flow)
   * - final, views
     - 1.7, 3.0
     -

Synth to grt took 30.8 minutes, against 57.3 in release-1, where the slice's build ran beside it and the
order had eight threads.

The detailed route (10 threads): pin access 2.3 min, pass 0 11.0 min (32,894 violations), pass 1 12.0
min (6,546), pass 2 9.5 min (5,082), pass 3 4.8 min (172), pass 4 0.6 min (4), pass 5 (guides tiles)
0.1 min (0). The router took 38.0 min and 5.7 CPU hours, and its memory peaked at 28.6 GB in pass 1.
Release-1's route took 76.0 min on eight threads beside the slice's; order-12's pass 0 left 40,307
violations and release-1's graded reserve on order-12's tree 31,675.

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - Round
     - Routed before
     - Edits
     - Estimate before its route
     - Route session
   * - 1
     - setup -15.2 ps at SS, hold +2.2 ps at FF, 24 pins over a limit, no port register outside 30 ps
     - 56 cells added, 3 resized, 3 nets split for slew, 114 nets stripped (1.5 min)
     - setup +10.2 ps, hold +5.0 ps
     - 22.7 min, 0 violations
   * - 2
     - setup +9.9 ps at SS, hold +4.8 ps at FF
     - 5 cells added, 10 nets stripped (1.8 min)
     - setup +10.1 ps, hold +5.1 ps
     - 20.4 min, 0 violations

The first round's estimate held within 0.3 ps this time. The second round ran because setup and hold
lay 0.1 and 0.2 ps inside the flow's margins (10 and 5 ps), and it cost a route session of 20.4 min for
five cells. A later round now runs only where the routed database misses sign-off's own limit (commit
2f0982a, ``ECO_LATER_SETUP_MARGIN`` and ``ECO_LATER_HOLD_MARGIN``, 0 ps), which would have ended the stage
after the first round. Its route sessions peaked at 28.3 GB; beside the top's route (19.7 GB peak) the
machine reached 47,986 of 48,327 MB in use at 20:00 (see top-15).

Port registers
--------------

The routed tree on ten threads clocked every port register within -19.6 and +24.5 ps of the mean at SS
and -12.8 and +22.0 ps at FF, so the rounds moved none (``ECO_PORT_WINDOW = 30`` counted 0 outside).
``make order-clock CLOCK_STAGE=route`` passes at both corners (clk_core mean 350.1 ps at SS, skew 66.6 ps;
213.5 ps at FF, skew 47.2 ps).

The moves themselves were run on release-1's routed order, where 18 nw_data port registers lay 36.3 to
38.0 ps late (review row R22): one round on five threads (36.5 min, 28.3 min of it the route) resized
the feed of their leaf and moved the 18 to one copy of ``clkbuf_4_9_0_u_write.data_clock``; its
``make order-clock CLOCK_STAGE=route`` then passed with the port registers within -28.3 and +23.3 ps at
SS and -19.9 and +23.3 ps at FF, and the flow read setup +0.8 ps at SS and hold +5.0 ps at FF. That
probe's database is not a release candidate.

Sign-off
--------

``make order-signoff SIGNOFF_ARGS="-j 5"`` at 2f0982a gave SIGNOFF FAIL with 27 checks passed and one
failed:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1583 s
           fail slew/func/TT: 66.699 ps (at most 60), u_write.g_strobe[84].row_strobe[13]_reg/CLK; 3 of 15658 pins over
           fail slew/shift/TT: 66.699 ps (at most 60), u_write.g_strobe[84].row_strobe[13]_reg/CLK; 3 of 15658 pins over
   PASS  slack        36 of 36 items passed, 597 s

Its figures: setup +10.1 ps at SS and hold +4.6 ps at FF (func), port skew 24.5 ps, static IR drop
0.894% (5.64 mV), 50.43 mW, DRC 0 in the 48 windows drawn, LVS, equivalence and 24 of 24 gate-level runs
pass.

The clock slew miss is one gated leaf net: ``clkbuf_1_0__f_u_write.g_strobe[84].strobe_clock``
(BUFx12_ASAP7_75t_L) drives 8 flops spread over 20 by 32 um, with 22.6 ps of slew at its output and
66.7 ps at the farthest sink after 21.1 ps of wire at TT. The tree stage's far-sink split
(``CTS_SPLIT_REACH``, 40 um) does not reach it, and no stage of the flow times the clock slew at TT.
Release-1's and order-12's trees (eight threads) stayed within 60 ps (order-12: 46.1 ps). A probe on the
routed database (STA of the final netlist with each corner's extraction) counted 66 clock pins over
45 ps at TT, the three write-strobe sinks over 60 (66.7, 66.3 and 63.6 ps) and the clock pins of the
slice-3 fetch row gates next at 59.2 ps; at SS those gates lead with 78.2 ps, and the write-strobe
sinks lie below 76.7 ps, so a fix judged at the flow's SS corner would not single them out. This is
open; no attempt has been made.

Not run: the order's own scan shift, floorplan check and SLVT share on this build.
