slice-10: tcu_slice rebuilt with the partition input budget, the calibrated root pad and the ECO repair round
=============================================================================================================

.. image:: tcu_slice.png
   :width: 400

``tcu_slice`` was rebuilt from synthesis on branch ``slice-closure`` with the
RTL of main at 99c75aa, on 7 pinned threads (``make slice-route THREADS=7``,
then ``slice-views``). The route used commits bfe07f0 (minimum input delay of
20 ps, RVT buffers barred from repair, root pad offset, setup margin of
10 ps), b574673 (constraints read after the wires) and e131c6e (tree nets
split at the memories), and the repair round the stage of 3687887. The
outline, pins and tree settings are those of slice-9. The routed database
passed sign-off, and so did the database that the repair round made of it,
which is the slice's database now.

Tree nets across the memories
-----------------------------

The first global route of this build ended with -60.5 ps of hold at FF on the
registers of one gated leaf::

   13    33.7   10.3   21.2  239.3 ^ clkbuf_2_3__f_u_waiters.g_waiter[22].u_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
                246.8   82.1  321.4 ^ u_waiters.g_waiter[22].word[11]_reg/CLK (SDFHx1_ASAP7_75t_L)

The leaf's driver stood above the way 1 address tag memory and its
registers above and below it. Only M5 passes over the memory, and the signal
nets fill it there, so the router took the leaf 191 um around the memory for
an HPWL of 37 um. The leaf of ``g_waiter[17]`` was routed the same way. Slice-9's clock slew
miss was also on a gated leaf of ``u_waiters`` (``g_waiter[14]``). The slice's
tree step (``flow/tcu_slice.cts.tcl``) now gives the sinks that lie across a
memory from their buffer a copy of that buffer, fed from the same net. It
split 14 nets. The next global route had no clock net longer than twice its
HPWL except one trunk net of ``u_fill`` (186 um for an HPWL of 62 um).

Flow against sign-off
---------------------

The flow read its constraints before the parasitics, so ``at_mean_arrival``
took as the port reference the register nearest the mean of a tree without
wires (``mq_line[10]_reg``). Sign-off reads its parasitics first and takes
``e4_addr[38]_reg`` at SS. Sign-off extracts with the same rules and via
resistances as the flow, and its SS, TT and FF files are the same. The route
stage, the repair stage and the late change's route step now read the
constraints again after the wires. On the routed database, with the flow's
own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, constraints first
     - Flow, wires first
     - Sign-off
   * - Worst input path, setup at SS (``fill_slot[2]``)
     - +80.3 ps
     - +69.9 ps
     - +69.7 ps
   * - Worst input path, hold at FF (``fill_data[126]``)
     - +5.2 ps
     - +11.7 ps
     - +10.3 ps
   * - Setup at SS, hold at SS
     - +41.1 ps, +11.2 ps
     - +41.1 ps, +21.8 ps
     - +41.1 ps, +21.8 ps
   * - Setup at FF, hold at FF
     - +140.0 ps, +3.4 ps
     - +146.0 ps, +3.4 ps
     - +146.4 ps, +3.4 ps

The 10.6 ps on the input path is the gap that slice-8 and slice-9 showed. The
rest, up to 1.4 ps, comes from the reference at FF, which the flow picks
nearest the mean at both corners and sign-off at FF alone. The setup margin
of 10 ps stays for the estimated nets of a repair round.

Partition input budget
----------------------

With a minimum input delay of 20 ps and no RVT buffer, ``fill_data[102]``
met setup at SS by +98.6 ps (slice-9: -0.5 ps behind four ``BUFx2`` RVT
buffers) and hold at FF by +14.0 ps. The worst input path held by +10.3 ps at
FF. No RVT buffer was placed, and the slice has 18,949 cells against 19,252.

Clock insertion
---------------

The root was padded to 356.7 ps on the tree step's estimate (358.5 ps
reached) and the routed tree reached its registers at 350.5 ps at SS and
209.7 ps at FF. ``make slice-clock CLOCK_STAGE=route`` passed on the routed
database::

   clock: tcu_slice route slow clk_core 4951 registers, mean 350.5 ps, from 322.3 to 397.8 ps, skew 75.6 ps
   clock: tcu_slice route slow clk_core 297 port registers from -12.0 to +6.8 ps of the mean
   clock: tcu_slice route fast clk_core 4951 registers, mean 209.7 ps, from 192.9 to 234.4 ps, skew 41.4 ps
   clock: PASS tcu_slice route fast

The repair round left the insertion at 350.5 and 209.7 ps.

Repair round
------------

The first repair stage (55cd603) extracted the routed database in its own
session to judge it, and then edited and routed that same database.
Extraction rewrites the routed wires. On this build's routed database it
changed the wires of all 19,133 routed nets, the DEF written after it had 310
``RECT`` patches against 32,867 before, and a bare ``drt::check_drc`` found at
least 70,302 markers (10,000 of each of six rules) against 216 before. That
is what the first version's router met (898,473 violations). The stage now
reads the route stage's or a sign-off run's parasitics and extracts only
after the new routes are saved. It also locks only the unchanged cells
around the legalizer, strips every net whose pins changed or moved, and
routes in sessions of its own.

The first round ran on the signed-off routed database with that run's own
parasitics (``make slice-repair PARASITICS_FROM=build/signoff/tcu_slice/parasitics``,
stage of e1b3d26), since hold at FF (+3.4 ps on the line memory's ``wd_in``
pins) was under the flow's 5 ps hold margin::

   repair: routed: setup_func_slow 41.1, hold_func_slow 21.8, setup_func_fast 146.0, hold_func_fast 3.4, ...
   repair: 11 cells added, 0 resized, 0 removed
   repair: wires of 22 nets with changed pins stripped
   [ERROR DRT-1231] Pin u_queue.fifo_word\[433\]_reg/SI does not have access point
   repair: router found no access to 1 pins, 35 nets around them stripped, routing again
   repair: 0 violations left by the router

The first route kept the old wires of the other nets through its first three
passes (522 and 498 violations) and stopped in the third on DRT-1231. A
second route in the same session had started from 1,020 violations, so the
retry runs in a new session from the saved database. It ended at 0 after
seven passes (784, 499, 504, 15, 8, 8, 0), 57.0 min for the stage. Two earlier
tries of this round were stopped: one with the retry in the same session, and
one that also stripped the nets of every cell beside a new one (221 nets,
1,527 violations after the first pass and the same DRT-1231 stop).

That round did not leave the clock nets alone. Compared as shapes
(``flow/clock_wires.py`` on the DEF of each database before extraction), 199
of the 738 clock nets were rewired, 156 of them among the 165 that carry the
tree's non-default rule. The router redoes every wire of a net with a rule.
The route step now takes the rule off the clock nets for the route and puts
it back before the database is saved (3687887). The round was then run again
from the routed database on the route stage's parasitics (``make
slice-views``)::

   repair: rule taken off 165 clock nets for the route
   repair: 0 violations left by the router
   repair: route and fill took 6.5 min
   report: clock_nets_rewired 0

The router left 24 and then 0 violations, and no clock net was rewired. This
database is the slice's database now. The 11 hold buffers of both rounds are
``BUFx2_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - First round, rule on
     - Second round, rule off
   * - Setup at SS, flow and sign-off
     - +41.1, +41.1 ps
     - +40.7, +40.7 ps
     - +41.2, +41.2 ps
   * - Hold at FF, flow and sign-off
     - +3.4, +3.4 ps
     - +4.7, +4.7 ps
     - +5.1, +5.1 ps
   * - Clock slew at TT (sign-off)
     - 39.9 ps
     - 40.0 ps
     - 39.9 ps
   * - Clock nets rewired
     -
     - 199 of 738
     - 0 of 738
   * - Router passes (violations)
     -
     - 522, 498, stop; 784, 499, 504, 15, 8, 8, 0
     - 24, 0
   * - Minutes
     - 55.4 (route)
     - 57.0
     - 8.4 (0.2 of edits, 6.5 of route and fill)

Signoff
-------

``make slice-signoff SIGNOFF_ARGS="-j 7 --record"`` on the routed database
failed only on the slice's two pending rows, under which nothing failed any
more. With them dropped, the second run ended::

   PASS  slack        36 of 36 items passed, 72 s
   PASS  clocks       10 of 10 items passed, 178 s
   SIGNOFF PASS tcu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The first round's database passed too, in its own folder without
``--record`` (28 passed, ``record`` within 2% of the routed run's figures).
The second round's database passed in ``build/signoff/tcu_slice`` with
``--record`` (27 passed), whose figures are now in ``runs/signoff.csv``, and
``make slice-clock CLOCK_STAGE=route`` passed on it (350.5 ps at SS, 209.7 ps
at FF, port registers from -12.0 to +6.8 ps of the mean at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-9
     - slice-10 routed
     - slice-10 repaired
   * - Verdict
     - FAIL (slack, clocks)
     - PASS
     - PASS
   * - Setup at SS, func
     - -0.5 ps (``fill_data[102]``)
     - +41.1 ps (``u_queue.g_fifo[5].u_gate.u_icg/ENA``)
     - +41.2 ps
   * - Hold at FF
     - +2.3 ps
     - +3.4 ps
     - +5.1 ps
   * - Clock slew at TT (limit 60 ps)
     - 158.4 ps
     - 39.9 ps
     - 39.9 ps
   * - Clock insertion SS, FF
     - 344.3 ps, not recorded
     - 350.5 ps, 209.7 ps
     - 350.5 ps, 209.7 ps
   * - Register clock skew, port register skew
     - 88.5 ps (flow), not recorded
     - 75.6 ps, 12.0 ps
     - 75.6 ps, 12.0 ps
   * - DRC, LVS, equivalence, gate level
     - 0, pass, pass, 24 of 24
     - 0, pass, pass, 24 of 24
     - 0, pass, pass, 24 of 24
   * - Static IR drop (typical corner)
     - 0.85%
     - 0.85% (5.9 mV)
     - 0.85%
   * - Cells, cell area
     - 19,252, 3,332.4 um2
     - 18,949, 3,320.7 um2
     - 18,960, 3,321.5 um2
   * - Wire, vias
     - 153.5 mm
     - 152.0 mm, 233,003
     - 152.0 mm, 233,048
   * - Power in the workload (typical)
     - 24.7 mW
     - 24.8 mW
     - 24.8 mW

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes (7 threads)
   * - synth, floorplan, scan, pdn
     - 0.6, 0.3, 0.3, 0.6
   * - gplace, place
     - 1.5, 0.4
   * - cts
     - 3.2
   * - grt
     - 4.5
   * - route (detailed route to 0 violations in 6 passes)
     - 55.4
   * - repair (second round)
     - 8.4
   * - final, views
     - 0.6, 1.0
   * - sign-off runs (``-j 7``)
     - 9 each

IR drop at SS
-------------

These sign-off runs judged the drop at the typical corner, since the
branch's configuration predated the specification's choice of SS. On the
routed database of 9538f8f, ``signoff run signoff/tcu_slice.toml --only
power,ir`` with main's configuration (SS corner) read 24.2 mW and::

   fail drop/VDD: 1.0067 % (at most 1), 6.34 mV at g_way[0].u_atag.u_macro (40.741, 44.448)
   fail drop/VSS: 1.0484 % (at most 1), 6.6 mV at g_way[0].u_atag.u_macro (40.741, 44.064)

so the slice is not signed off at the landed configuration. The miss is in
``signoff/pending``.

Not done
--------

The setup margin stays at 10 ps for the estimated nets of a repair round,
although the flow and sign-off now agree within 0.4 ps. Flat timing of the
routed hierarchy, which must show hold across every partition boundary with
the 20 ps input budget, was not run, since the top is not routed. The
``tcu_order`` budget was changed alike but not built. The order's root pad
has no routed calibration yet (``CTS_ROUTED_OFFSET = 0``). The late change's
route step got the same retry, clock net count and rule handling, but it was
not run, since the top is not routed. ``make signoff``'s other slice steps (scan shift on the
routed netlist, floorplan check) were not run on this database. Of ``make
ci``, only ``make ci-flow`` was run on the branch (4d43054, a fresh build
folder, 4 threads, 7.5 min): it passed, with the early runs of all three
levels passing ``sdc`` with the new budgets.
