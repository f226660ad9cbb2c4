top-15: the top placed and routed on the order's tree views, the release schedule's rehearsal
==========================================================================================

This run rehearses the release run's new critical path in one fresh clone and build folder: the order
from a clean checkout on ten threads (order-14), and beside it the top, floorplanned, placed, clocked
and routed on the routed slice's views and order-14's tree views (``ORDER_EARLY_VIEWS=cts_views``),
then repaired and finished on order-14's routed views. The slice was release-1's (08e3a2f, SIGNOFF
PASS), copied into the folder, so the slice's build is not part of the rehearsal. The steps were
started by hand in the order that the release graph starts them, except that the top's route began
when the order's route ended (19:36), not when the order's build ended, as the graph now has it.
The top's stages to its route read the content of commit 3730cf3, with the closure constraints
(``constraints/tcu_top.closure.sdc``, the NoC master at 65%).

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Wall clock
     - Minutes
     - Beside it
   * - order synth to tree stage
     - 18:13 to 18:42
     - 16.5 of work (12.3 of synth to place, then the tree stage on 10 threads, run again after its
       fix, 7.7)
     - a repair probe on release-1's order (5 threads)
   * - order tree views
     - 18:42 to 18:43
     - 1.5
     -
   * - top synth to global route (14 threads)
     - 18:43 to 19:02
     - 18.8 (synth 0.5, floorplan 0.2, scan 0.2, pdn 1.3, gplace 2.8, place 0.8, cts 6.1, grt 6.9)
     - the order's global route and route
   * - order global route and route
     - 18:42 to 19:36
     - 11.0 and 43.6
     - the top's stages to its global route, a CI rehearsal
   * - top route (14 threads)
     - 19:37 to 20:29
     - 52.5
     - the order's two repair rounds
   * - order repair, final, views
     - 19:37 to 20:40
     - 59.0, 1.7, 3.0
     - the top's route
   * - order sign-off (5 jobs)
     - 20:41 to 21:09
     - 28
     - the top's repair

The top's global route stage read setup -11.9 ps at SS and hold -13.0 ps at FF with no overflow; its
route ended with 0 violations after 7 passes (pass 0 10.3 min with 12,118 violations, passes 0 to 3
44.3 min, the guides and stubborn passes 6.0 min; 7.4 CPU hours; 19.7 GB peak), with setup -11.5 ps at
SS and hold -4.3 ps at FF on the order's tree views. Release-1's top route took 79.1 min on 10 threads
with a tail on u_order's west M6 pins; this one, on the order's pins three tracks apart, had none.

The abstracts
-------------

The top's repair stage compared the abstracts that its floorplan loaded with the routed ones before it
started:

.. code-block:: text

   abstracts: build/tcu_slice/views/tcu_slice.lef is the final abstract
   abstracts: build/tcu_order/cts_views/tcu_order.lef is the same as build/tcu_order/views/tcu_order.lef (14582 content lines)

Its first round then read the routed top on order-14's routed views at setup -11.5 ps at SS, the same
worst path as on the tree views.

Memory
------

A sample every 30 s of the machine's used memory peaked at 47,986 of 48,327 MB at 20:00, with the
order's second repair round routing (28.3 GB) beside the top's route (19.7 GB peak). Nothing was
killed, but the margin was 0.3 GB. The release graph's top route therefore now waits for the order's
whole build (commit e03d7b4).

The top's repair
----------------

The first attempt of the repair stage ran with ``ECO_PORT_WINDOW = 30``. Its first round resized the
feed of the 128 NoC read data leaves (``wire3576``, BUFx16f to BUFx3) and moved five AW buffer
registers to a copy of a leaf below a BUFx2 balance buffer, which it judged within 4.6 ps of the mean,
and read setup +1.1 ps at SS and hold +3.1 ps at FF before its route (12.0 min). Routed, the balance
buffer took 103.5 ps, the moved registers came about 145 ps after the mean, and the extraction read
setup -4.5 ps at SS and hold -33.4 ps at SS and -14.6 ps at FF (worst ``u_aw_buffer.out_valid_reg``
from ``m_axi_awready``, -35.3 ps at SS). The top's rounds move no port register again (commit e8be66d).

Its second round stopped OpenROAD with signal 11 in
``est::EstimateParasitics::computeAverageCutResistance``, at the hold trim's single-net estimate. A run
of the stage with port moves in the first round only stopped the same way in its second round, after
no tree edit at all. The estimator reads the block's routing layers there, and it learns the block only
when a resizer command or a full estimate runs first; in a second round nothing had. A third attempt made
one full placement estimate at the round's start, before the extracted wires were read again (commit
2e4f814): the estimator then tracked the filler removal's database edits, and the round's first
``insert_buffer`` stopped with ``[ERROR EST-0104] inconsistent parasitics state``. The full estimate now
runs just before the hold trim and only where the round has inserted no buffer yet, followed by the
extracted wires again and a single-net estimate of any clock net that the port moves changed (commit
4a2c2d6). This is also the crash of top-12r's third round, whose cause had not been found.

The fourth attempt (commit 4a2c2d6) ran through: two rounds in 46.6 min on 14 threads.

.. list-table::
   :header-rows: 1

   * - Round
     - Routed before (closure constraints)
     - Edits
     - Estimate before its route
     - Route session
   * - 1
     - setup -11.5 ps at SS, hold -16.9 ps at SS and -16.1 ps at FF, 16 pins over a limit
     - 258 cells added, 41 resized (0.9 min)
     - setup +0.3 ps, hold +0.2 ps at FF
     - 14.6 min, 0 violations
   * - 2
     - setup -3.9 ps at SS, hold +0.9 ps at FF
     - 28 cells added, 17 resized (1.5 min), after the full estimate before the hold trim
     - setup +0.1 ps, hold +0.9 ps
     - two sessions: DRT-1231 on ``u_aw_buffer.g_entry[1].value[10]_reg/D`` in the first, 23 nets stripped
       and routed again

The repaired database read setup -0.5 ps at SS and hold +1.0 ps at FF in the flow, against the closure
constraints (the NoC master at 65%). The final stage took 1.8 min, so the top's repair and final ended
at 22:48, 128 minutes after the order's views and 4 h 35 min after the rehearsal began, including 66
minutes of failed repair attempts.

Sign-off and the project's checks
---------------------------------

``make top-signoff SIGNOFF_ARGS="-j 10"`` on this folder (commit 2c29c26), with order-14's sign-off run
and release-1's slice run beside it:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 109 s
           fail setup/func/SS: -0.002414 ns (at least 0), s_axi_araddr[8] to u_ar_slice.out_data[4]_reg/D; 6 of 13772 endpoints miss, by 0.008731 ns in all
   FAIL  clocks       15 of 16 items passed, 350 s
           fail port_skew/func/SS/clk_core: 0.051824 ns (at most 0.04545), tf_address_n[30]_reg/CLK at 0.7019, mean 0.6501; 36 of 1563 port registers over

The run ended with ``SIGNOFF FAIL tcu_top (not signed off): 25 passed; failed: slack, clocks, levels,
record``. Levels failed because order-14's run failed (clock slew), and record because the run was not
made with ``--record`` and its figures differ from top-12r's rows (cell area 4,380 against 4,487.9 um2).
Its figures: setup -2.4 ps at SS, hold +0.04 ps at FF, port skew 51.8 ps, clock slew 33.3 ps at TT,
static IR drop 1.88%, 159.88 mW, DRC 0 in the 161 windows drawn, LVS, equivalence and 24 of 24
gate-level runs pass.

The project's checks on the same folder: flat timing fails (func: hold -5.2 ps at SS and FF, from
``u_order/rd_data`` registers into ``u_r_buffer`` entries, 656 endpoints between registers within 5 ps
of hold at FF; shift: hold -0.8 ps at FF; setup +8.0 ps at SS); ``make top-clock`` fails (110 port
registers outside 30 ps at SS, from -31.4 to +51.8 ps); the floorplan check, the SLVT share and scan
shift through every chain pass.

So the top on the current scripts is not signed off. Its misses: setup -2.4 ps on six ``s_axi_`` input
paths into the AR slice; port skew 51.8 ps from the 36 ``tf_address_n`` registers under the gated
tag-fetch clock, which no stage moves (no leaf of their gate within reach, and the rounds move none at
the top); and flat hold across u_order's read data boundary, where the top's own timing on the order's
views read hold +1.0 ps. The flow has a means for the last (``ECO_FLAT_HOLD``, a round fed with flat
timing's hold ends) that was not run here. The late change was not run on this base.
