order-15: the order's global route stage with the clock slew split at TT (probe)
================================================================================

A probe of the global route stage alone, on order-14's tree database (``build/tcu_order/cts/cts.odb``
of the rehearsal folder, the same tree that the release run's order rebuilt from a clean checkout: its
tree stage's report lines and figures matched order-14's), with the scripts of commit 36a9d40: the stage
times the typical corner as well and splits the clock nets whose pins the global routes give more than
50 ps there (``GRT_CLOCK_SLEW``, ``flow/clock_slew.tcl``, review row R25). Four threads at the lowest
priority beside the release run; 24.4 min. Not routed.

Why the global route
--------------------

Sign-off failed order-14 on clock pin slew at TT alone (66.7 ps, 60 allowed, runs/order-14.rst). The
same STA of the order at TT, run by hand on order-14's databases at three stages, gave:

.. list-table::
   :header-rows: 1

   * - Net (worst pin)
     - Tree stage, placement estimate
     - Global route stage's end, its estimate
     - Routed, extracted
   * - ``clknet_1_0__leaf_u_write.g_strobe[84].strobe_clock`` (``row_strobe[13]_reg``)
     - under 40 ps
     - 59.9 ps
     - 66.7 ps
   * - ``clknet_1_1__leaf_u_write.g_strobe[95].strobe_clock``
     - under 40 ps
     - 64.8 ps
     - 63.6 ps
   * - ``clknet_1_0__leaf_u_write.g_strobe[31].strobe_clock``
     - under 40 ps
     - 62.2 ps
     - 59.3 ps
   * - ``delaynet_42_clk_core`` (the slice-3 fetch row gates)
     - 55.2 ps
     - 62.9 ps
     - 59.2 ps

The routed extraction named eight nets over 50 ps at TT, and the global route's estimate named the
same eight. The write strobe leaves are eight registers over 20 by 32 um, which the router lays as one
chain from the registers nearest the BUFx12 to the farthest (about 2.0 kohm to ``row_strobe[13]_reg``
in the TT extraction); the placement estimate's trees do not show it. ``delaynet_42_clk_core`` is a
BUFx12 with 30 loads (24 clock gates) and 55 ps at its own output.

The split
---------

.. code-block:: text

   grt: clknet_2_2__leaf_u_fetch.g_slice\[0\].g_row\[1\].row_clock (55.7 ps in typical, 9 sinks over 30.5 x 14.6 um): 4 sinks to clkbuf_slew_0 at 123.6 95.3 um
   grt: delaynet_42_clk_core (65.7 ps in typical, 24 sinks over 6.8 x 7.8 um): 12 sinks to clkbuf_slew_1 at 129.3 97.7 um
   grt: clknet_2_0__leaf_u_read_issue.current_clock (50.7 ps in typical, 12 sinks over 13.6 x 29.7 um): 6 sinks to clkbuf_slew_2 at 141.4 78.4 um
   grt: clknet_1_0__leaf_u_write.g_strobe\[25\].strobe_clock (52.6 ps in typical, 7 sinks over 25.6 x 25.9 um): 3 sinks to clkbuf_slew_3 at 128.0 13.8 um
   grt: clknet_1_0__leaf_u_write.g_strobe\[31\].strobe_clock (53.8 ps in typical, 8 sinks over 16.2 x 26.7 um): 4 sinks to clkbuf_slew_4 at 125.7 10.9 um
   grt: delaynet_11_clk_core (50.1 ps in typical, 16 sinks over 10.3 x 10.8 um): 8 sinks to clkbuf_slew_5 at 131.2 28.7 um
   grt: clknet_1_1__leaf_u_write.g_strobe\[72\].strobe_clock (53.9 ps in typical, 9 sinks over 18.4 x 34.6 um): 4 sinks to clkbuf_slew_6 at 139.7 9.0 um
   grt: clknet_1_0__leaf_u_write.g_strobe\[89\].strobe_clock (51.1 ps in typical, 9 sinks over 33.6 x 15.1 um): 4 sinks to clkbuf_slew_7 at 114.0 19.5 um
   grt: 8 clock nets with a pin over 50 ps in typical, 8 buffers copied
   grt: clknet_1_0__leaf_u_write.g_strobe\[84\].strobe_clock (55.5 ps in typical, 8 sinks over 20.4 x 31.9 um): 4 sinks to clkbuf_slew_8 at 124.6 30.2 um
   grt: 1 clock nets with a pin over 50 ps in typical, 1 buffers copied
   grt: 0 clock nets with a pin over 50 ps in typical, 0 buffers copied
   grt: worst clock pin slew 48.7 ps at u_write.g_strobe[72].row_strobe[3]_reg/CLK in typical, over 15940 clock pins

The first global route gave other nets than the end of order-14's stage did: ``g_strobe[84]`` came over
50 ps only after the first pass's incremental route, which is why the split runs up to three passes.

Figures at the stage's end
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - order-14's global route stage
     - order-15 (probe)
   * - Worst clock pin slew at TT (the stage's estimate)
     - 64.8 ps (by hand)
     - 48.7 ps
   * - Setup at SS, hold at FF, hold at SS
     - +38.6, +5.1, +7.7 ps
     - +40.1, +5.4, +8.5 ps
   * - Setup repair: endpoints, buffers, resized
     - 250, 129, 42
     - 223, 94, 63
   * - Hold buffers (shift, func)
     - 4, 25
     - 10, 13
   * - Planar overflow in the last congested route
     - 0
     - 4 (one track each on four grid edges at x 90.6 um, y 73.5 to 76 um, vertical)
   * - Cells, cell area
     - 71,243, 11,734.0 um2
     - 71,209, 11,730.3 um2
   * - Minutes
     - 11.0 (10 threads)
     - 24.4 (4 threads, lowest priority beside the release run)

The overflow lies 30 um from the nearest new buffer, on a column that carries ``clknet_0_clk_core``;
whether the split caused it was not separated. The stage's setup, hold and cell count stayed where
order-14's were. Not run: the detailed route and sign-off of this database, so the routed slew at TT is
not measured.
