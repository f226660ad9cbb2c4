order-16 and slice-14: both partitions from a clean checkout, signed off
=========================================================================

Both partitions were built from a fresh clone of commit 5edbf04 into an empty build folder by the release
run's own steps (``make signoff-step-...`` for the slice's and the order's builds, sign-off runs and checks),
started at 18:48. The top of this build is run top-17 (runs/top-17.rst). The order carries the global route
stage's clock slew split at TT (``GRT_CLOCK_SLEW`` 50 ps, review row R25), which order-14 and release-2
lacked. Beside the builds ran the top's placement on the slice's views, a CI rehearsal and the top's bench
work, so the times are an upper bound for an idle machine. The machine peaked at 39.8 GB used (20:04, both
routes).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - slice build on 7 threads (synth to cts 5.8, grt 6.1, route 85.8, repair 10.4, final 0.6, views 1.0)
     - 110
     - PASS
   * - order tree stage on 10 threads (synth 2.3, gplace 12.9, place 1.9, cts 11.1)
     - 30
     - PASS
   * - order global route and route (grt 17.4, route 60.1)
     - 78
     - PASS
   * - order repair (one round of 32.5 min and a round that passed the database on), final 2.0, views 4.2
     - 39
     - PASS
   * - slice sign-off, scan shift, clock, floorplan
     - 14, 0, 1, 0
     - PASS
   * - order sign-off, scan shift, clock, floorplan
     - 51, 2, 3, 0
     - PASS

Clock slew at TT
----------------

The global route stage split 12 clock nets in two passes, 7 and then 5, each with a pin over 50 ps at TT on
the global routes (the worst 65.9 ps on ``delaynet_42_clk_core`` and 65.0 ps on the write strobe leaf
``g_strobe[84]``, the net that failed in release-2), and a third pass found none:

::

   grt: 7 clock nets with a pin over 50 ps in typical, 7 buffers copied
   grt: 5 clock nets with a pin over 50 ps in typical, 5 buffers copied
   grt: 0 clock nets with a pin over 50 ps in typical, 0 buffers copied
   grt: worst clock pin slew 47.6 ps at u_read_issue.current_page[31]_reg/CLK in typical, over 15940 clock pins
   grt: planar overflow 0 on 0 grid edges in the last congested route

Sign-off read 52.4 ps at TT on the routed order (60 allowed), where order-14 and release-2 read 66.7 and
66.2 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-14
     - order-16
     - release-2 (slice, order)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - PASS, FAIL (clock slew)
   * - Setup at SS, hold at FF
     - +36.5 ps, +5.2 ps
     - +9.9 ps, +4.9 ps
     - +34.2 and +5.0 ps, +10.3 and +3.7 ps
   * - Clock slew at TT, port skew
     - 37.8 ps, 31.3 ps
     - 52.4 ps, 23.7 ps
     - 48.0 and 30.8 ps, 66.2 and 24.7 ps
   * - Port registers at SS (``make LEVEL-clock``)
     - -10.0 to +9.8 ps
     - -19.6 to +23.7 ps
     - not recorded, -19.6 to +24.7 ps
   * - Static drop at SS, power
     - 0.665%, 24.27 mW
     - 0.895%, 50.42 mW
     - 0.665% and 24.28 mW, 0.894% and 50.43 mW
   * - Placed cells (sign-off's count)
     - 19,101
     - 71,278
     - not compared

The order's route read setup -6.4 ps at SS and hold +2.2 ps at FF; its repair round split two data nets
over their slew limit and took setup to +10.2 ps before its route and +9.9 ps after, and the second round
found nothing to repair. The slice's round changed only hold at FF (+1.8 to +5.1 ps).

Not run here: the four-state reset simulation and the partitions' parts of flat timing, which belong to
the top's steps (runs/top-17.rst). A CI rehearsal beside this build failed once in the slice's mutant run
with "Text file busy" from the sign-off command's launcher (its run script written and started at once,
under a load of about 30 threads on 15 cores); the same mutant run alone then passed.
