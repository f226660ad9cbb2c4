release-2: the whole release run on the new graph, from a clean checkout
=========================================================================

``make signoff`` ran once from a fresh clone of commit cab132e into an empty build folder, with the
release graph of doc/integration.rst (slice on 7 threads, order on 10, top on 14, sign-off runs on 5
jobs, six steps at once). It started at 23:33 and had not ended when this record was written
(05:00); the late change and the top's sign-off were still to come. The commits after cab132e
(36a9d40 and b21f6b1: the order's clock slew split at TT, the top's pad removal, setup margin and
boundary derate) were written beside it and are not in it. Beside it ran, at the lowest priority, the
probes order-15 and top-16 (four threads each at most, under 6 GB) and one CI rehearsal on cores 11
to 14 (966 s); the run's stage times are therefore an upper bound for an idle machine.

Steps
-----

From the run's own table (``build/signoff/logs/summary.txt``), with start times from its log:

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Minutes
     - Result
   * - order_cts (synth 1.6, floorplan 0.2, scan 0.2, pdn 1.0, gplace 10.5, place 1.4, cts 9.1)
     - 23:33
     - 24
     - PASS
   * - slice_build (synth to cts 4.1, grt 5.8, route 78.8, repair 10.0, final 0.6, views 0.9)
     - 23:33
     - 100
     - PASS
   * - order_cts_views
     - 23:57
     - 2
     - PASS
   * - order_route (grt 12.0, route 54.3)
     - 23:57
     - 66
     - PASS
   * - order_build (repair 41.8 in one round and one check, final 1.7, views 3.9)
     - 01:03
     - 47
     - PASS
   * - top_place (synth to pdn 2.8, gplace 4.1, place 1.2, cts 11.3, grt 16.5)
     - 01:13
     - 36
     - PASS
   * - slice_signoff, and the slice's scan shift, clock and floorplan checks
     - 01:13
     - 20, 1, 1, 0
     - PASS
   * - order_signoff, and the order's scan shift, clock and floorplan checks
     - 01:50
     - 71, 3, 9, 0
     - FAIL (clock slew at TT), PASS, PASS, PASS
   * - top_route
     - 01:50
     - 73
     - PASS (one violation left by the router)
   * - build (the top's repair rounds and final stage)
     - 03:03
     - 44
     - PASS (the step builds; the figures below judge it)
   * - the top's checks: scan shift, clock (``make top-clock``), floorplan, SLVT share, views
     - 03:47
     - 3, 2, 0, 0, 2
     - PASS, OPEN (``clock_top`` stands in signoff/pending), PASS, PASS, PASS
   * - flat timing
     - 03:47
     - 6
     - FAIL (hold -4.0 ps at FF in func, -1.7 ps in shift)
   * - top_signoff, eco_build
     - 03:47
     - not ended at 05:00
     -

The critical path to the top's repair: the order's build, 137 minutes (23:33 to 01:50, against 137 in the
rehearsal order-14, whose synth to global route took 30.8 minutes where this one took 38, and whose route
took 43.6 minutes where this one took 54.3), then the top's route, 73 minutes (52.5 in top-15). At that
rate the run would need about 6.4 hours to the late change's sign-off: the top's two repair rounds (about
45 minutes), the late change (about 75) and its sign-off (about 40) follow one another after 03:03.

Memory
------

A sample of the machine's used memory every 30 s peaked at 42,668 of 48,327 MB at 00:33, with the order's
route (28.5 GB peak in its pass 1), the slice's route (15.4 GB peak on 7 threads, against 9.5 GB on 5)
and the probes (about 5 GB) together. Half-hour peaks: 42.4 GB (00:00), 42.7 (00:30), 41.1 (01:00),
34.5 (01:30), 40.3 (02:00, the top's route beside the order's sign-off), 36.0 (02:30), 28.2 (03:00).

Results
-------

- ``tcu_slice`` on 7 threads: SIGNOFF PASS with 28 checks passed; setup +34.2 ps at SS, hold +5.0 ps at
  FF, clock slew 48.0 ps at TT, port skew 30.8 ps, static drop 0.665%, 24.28 mW, the same figures as
  slice-13's on 11 threads (19,343 routed cells in both). Its scan shift, clock and floorplan checks pass.
- ``tcu_order`` on 10 threads: SIGNOFF FAIL on clocks alone (clock slew 66.2 ps at TT on
  ``u_write.g_strobe[84].row_strobe[13]_reg``, 3 of 15,658 pins over 60), with 27 checks passed; setup
  +10.3 ps at SS, hold +3.7 ps at FF, port skew 24.7 ps, static drop 0.894%, 50.43 mW. Its tree stage's
  report lines and figures were order-14's, and its repair took one round (setup -15.3 to +10.3 ps) and
  a check that passed the database on. ``make order-clock`` passes (port registers within -19.6 and
  +24.7 ps at SS). The global route stage's split at TT (commit 36a9d40, R25) is the change for this.
- ``tcu_top``: its tree differs from top-15's, since the slice's views come from this run (top-15 used
  release-1's slice): the register tree came out from 381.1 to 508.5 ps at SS against 382.6 to 541.3.
  The global route stage ended at setup -77.1 ps and hold -18.3 ps (top-15: -11.9 and -13.0) with 29,801
  cells (28,317), and the route at setup -83.8 ps at SS and hold -15.3 ps at FF, with one short left on
  M6 against u_order at the ``tf_rdata[31]`` pin and 60 stubborn-tile passes. The worst paths are the
  NoC read data inputs: ``m_axi_rdata[121]`` into ``nr_data[121]_reg``, whose clock arrives at 640.6 ps
  against the mean of 700.7 ps from which the 591 ps input budget counts, through six hold buffers; the
  global route stage found all 128 ``nr_data`` registers 39 to 44 ps early at SS with no leaf within
  reach. The first repair round read setup -10.4 ps and hold -15.3 ps at FF before its route and setup
  -40.1 ps and hold -16.6 ps after it; the second read -19.1 and -12.0 ps before its route.
  After the second round's route the flow read setup -25.0 ps at SS against the closure constraints
  (the NoC master at 65%) and hold -12.0 ps at FF, with one routing violation and three clock nets
  rewired. ``make top-clock`` put the port registers from -31.5 to +41.3 ps of the mean at SS (73
  outside 30 ps). Flat timing: func setup +47.9 ps at SS, hold -4.0 ps at FF from
  ``u_order/rd_data[120]_reg`` into ``u_r_buffer`` entries (661 endpoints within the hold margin), shift
  hold -1.7 ps at FF, the same boundary that top-15 missed by 5.2 ps. Scan shift through all 16 chains,
  the floorplan check and the SLVT share pass.
- The top's ``signoff run`` (5 jobs, beside the late change), as far as it had run at 05:00:
  slack fails on hold alone, -11.9 ps at FF from ``m_axi_awready`` to ``u_aw_buffer.out_valid_reg`` (31
  endpoints; setup passes against the specification's 60%); clocks pass (port skew within 45.45 ps);
  electrical fails on ten clock pins over the Liberty slew limit, the inputs of nine leaf buffers on
  ``net3575``, which a BUFx16f at 78.1, 106.2 um drives to leaves 90 to 120 um away in the west region
  (355.3 ps at SS, 320 allowed); routing fails on the router's one short on M6 between ``u_order`` and
  ``tf_rdata[31]`` at 44.37, 184.72 um; IR drop, LVS, equivalence, gate-level runs (24 of 24) and the
  rest pass; DRC was still running.
- The late change started from this base at 03:47: its placement step took 5.5 min (252 cells added,
  30 removed, 52 resized, 142 nets torn up, 1,807 clock cells unchanged) and its route 34.0 min. Routed,
  it read setup -565.9 ps at SS and hold -18.7 ps at FF, with one routing violation and one clock net
  rewired: the moved tag-fetch outputs, such as ``tf_address_n[29]_reg`` to ``tf_axi_araddr[29]``, run
  through their output buffer (BUFx4, 86.4 fF) and one pin repeater, which take 50.7 and 727.3 ps to the
  west half of the south edge. On eco-1 (top-12r's base) the same change read no such path. Its first
  repair round was running at 05:00.

.. image:: release-2.png
   :alt: tcu_top of release-2 after its repair rounds, drawn by the final stage (flow/layout_image.py)

Not in this record, since they had not ended at 05:00: the top's DRC and the end of its sign-off run,
the summed IR drop and hit latency (which wait for it), the late change's repair, sign-off and checks,
and the run's wall time. This record was closed with the run still going.
