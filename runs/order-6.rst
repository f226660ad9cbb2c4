order-6: tcu_order global route stopped on overflow behind the staging memories
==============================================================================

``tcu_order`` was built with the fixed outline (162.16 x 134.46 um die) and
the flow of b2b4649, whose tree stage restitches the chains along the tree
and pads the root to 350 ps. After the tree the block holds 70,417 cells at
58.7% of the rows (76,363 and 60.9% in order-5), with -5.5 ps setup at SS
and -21.0 ps hold at FF, both on ``tf_rdata`` inputs.

The flow's global route did not converge. Its first ``global_route`` call
ran three rounds of 50 extra iterations, disabling the non-default rule of
the tag-fetch row clocks one by one, and was stopped after 65 minutes::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_fetch.g_slice\[1\].g_row\[1\].row_clock
   [INFO GRT-0102] Start extra iteration 16/50

Where the overflow is
---------------------

A separate global route of the same tree database, with 3 congestion
iterations, took 4.6 minutes and ended with this map::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              473188        303003           64.03%             4 /  0 / 103
   M3              710339        423404           59.61%             0 /  4 / 81
   M4              544621        290780           53.39%             7 /  2 / 888
   M5              535660        184062           34.36%             0 /  5 / 1033
   M6              353070        131214           37.16%             4 /  1 / 654
   Total          2616878       1332463           50.92%            15 / 12 / 2759

.. list-table:: Congestion entries by 20 um square (x, y of the lower left corner)
   :header-rows: 1

   * - Square
     - Entries
     - What stands there
   * - 0, 60
     - 418
     - write staging memories at the west edge, west pins behind them
   * - 140, 60
     - 213
     - read staging memories at the east edge, east pins behind them
   * - 0, 40
     - 197
     - lower write staging memory
   * - 0, 80
     - 130
     - upper write staging memory
   * - 140, 80 and 160, 60 to 80
     - 95
     - read staging memories
   * - all others
     - 13
     -

The two stacked pairs of ``fakeregfile_128x64`` (8.36 x 33.6 um each) stand
against the west and east core edges at mid-height, from about y 31 to 99 um,
and the west (``al_``, ``fe_``, ``wd_``, ``rd_``, ``cfg_``, ``flt_``) and east
(``naw_``, ``nw_``, ``nb_``, ``nar_``, ``nr_``) pins are spread over 5% to
95% of those edges. About half of the pins therefore stand behind a memory,
and their nets must pass it through the 1.08 um halo or over it on M5 and
M6. The sources of the overflow entries are those pins' nets (for example
``nr_data``, ``naw_addr``) and the write strobe clock nets beside the west
memories.

Fix
---

The floorplan is changed next (run order-7): the memories leave the core
edge with a channel for the pin nets, or the pins leave the stretch of edge
behind them. The tree stage's figures above stay the reference.

Not done
--------

No detailed route. At about 2.4 CPU hours a pass for the slice (runs
slice-7 and slice-8), the order's detailed route would not have fitted in
this session even without the overflow.
