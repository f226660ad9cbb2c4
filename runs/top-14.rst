top-14: the top's fenced groups spread evenly over their rows
==============================================================

The detailed routes of top-12, top-13 and the late change spent their last
passes in rows that the top's fences had filled well beyond their sizing.
``flow/tcu_top.place.tcl`` moves the tag-fetch group and each router group
into its fence by scaling the group's own bounding box, which keeps the
global placement's skew. On top-13's placement the tag-fetch fence, sized at
45%, held 84 to 89% of its rows' width near its bottom and 1% above
y 178 um, and the router bands, sized at 35%, held 99 to 102% at their ends.

Run top-14 tried an even spread: each group's cells filled the fence's rows
in order of their y, each row to the group's mean share, and were spaced
evenly along the row in order of their x. The 198 tag-fetch port buffers
took the rows nearest the fence's middle first. The run reused top-13's
synthesis to global placement (commit 6dc8a63, 3 threads, on slice-13's and
order-12's routed views).

Results
-------

The even spread gave a better placement:

.. code-block:: text

   place: tag-fetch fence rows filled to 45% of their width on average and 56% at most
   place: 367 router cells of u_slice0 (52.8 um2) fenced at 1.08 242.19 18.31 251.10, rows at 34% and 41% at most
   place: 609 router cells of u_slice3 (82.9 um2) fenced at 17.17 99.09 43.25 108.27, rows at 35% and 39% at most

The stages after it were worse. The global route stage's second hold repair
found 1,454 endpoints, to -106.0 ps at ``tf_rdata[8]_reg/D``, and added 644
buffers, where top-13's found 681 endpoints to -48.8 ps and added none. Its
last incremental global route took the tree's rule off two clock nets for
congestion (GRT-0273) and had printed nothing for 33 minutes when the stage
was stopped, 93 minutes in.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-13
     - top-14
   * - Bins of 5 um over 80% of their rows at placement (``scripts/row_density.tcl``)
     - 13 of 553
     - 3 of 553
   * - Setup at placement (SS)
     - +5.5 ps
     - +10.4 ps
   * - Setup after the tree (SS), TNS
     - -20.7 ps, -90.1 ps
     - -23.1 ps, -173.8 ps
   * - Hold after the tree (FF)
     - -13.4 ps
     - -2.7 ps
   * - Hold buffers of the global route stage's second hold repair
     - 0 (681 endpoints, -48.8 ps)
     - 644 (1,454 endpoints, -106.0 ps)
   * - Global route stage
     - 15.4 min on 7 threads, no overflow
     - stopped after 93 min on 3 threads

Why the tag-fetch registers read so much worse hold at global route was not
found. The tree was built on the new placement, so it differs from
top-13's everywhere, and the hold miss comes after the stage's incremental
routes, not at the tree stage. The spread was taken out again (commit
b41547b), and the fences keep the bounding-box move. The router's markers
are now written after every pass, so that the next route's tail can be
placed.
