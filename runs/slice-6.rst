slice-6: tcu_slice rebuilt from global placement for the routed database
=========================================================================

``tcu_slice`` was rebuilt from global placement with the flow of d04f4d0:
chains that end at their scan pins (63c35b6), a second slew repair on the
final global routes, and fill of every threshold voltage ahead of the
router. The run continues through detailed routing, the GDS and the routed
views, and the sign-off run starts when the views are written. This record
covers it up to the start of detailed routing.

Slew after global route
-----------------------

The 14 slew violations of slice-5 were the far loads of one net,
``net1028``. The placement buffer ``place1028`` (``BUFx2_ASAP7_75t_L``)
drives 18 loads over about 25 um, 14 of them ``OR3x1`` inputs at the south
end. The edge left the buffer at 215 ps and reached those pins at up to
342 ps::

   Pin                                    Limit    Slew   Slack
   _23392_/A                             320.00  341.69  -21.69 (VIOLATED)

The first repair on the global routes had seen no violation there, and the
net reached the limit only after hold repair and the reroutes that followed
it. A second ``repair_design`` on the slice-5 database found 2 violating
nets, inserted 4 buffers and left none. In this run the first pass found one
net and the second found none, and the stage ended with no slew violation.

Fill
----

Filler placement with the new list was first tried on the slice-5 global
route database. It placed 81,718 fillers and ``check_placement`` was clean.
In this run 81,693 fillers went in ahead of the router.

.. list-table::
   :header-rows: 1

   * - Filler
     - LVT
     - RVT
     - SLVT
   * - ``FILLER``
     - 34,550
     - 34,473
     - 6,075
   * - ``FILLERxp5``
     - 2,432
     - 3,566
     - 622

The fillers add their rails to the router's first metal layer (699,564 M1
shapes against 536,060 in slice-5), so the route time must be compared with
slice-5 before this order is kept.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-5, global route
     - Placed
     - After the tree
     - Global route
   * - Worst setup slack, SS
     - 12.1 ps
     - 35.6 ps
     - 26.9 ps
     - 17.9 ps
   * - Worst hold slack, FF (scan enable free)
     - 3.7 ps
     -
     - 2.3 ps
     - 1.9 ps
   * - Mean register clock arrival, SS / FF
     - 272.2 / 159.5 ps
     -
     - 263.6 / 153.6 ps
     - 272.3 / 159.6 ps
   * - Slew violations
     - 14
     - 4,862
     - 0
     - 0
   * - Global route overflow
     - 0
     -
     -
     - 0
   * - Cells
     - 21,225
     - 16,788
     - 20,837
     - 21,234
   * - Row utilization
     - 60.0%
     - 51.9%
     - 59.5%
     - 60.0%
   * - SLVT share
     - 8.3%
     - 9.8%
     - 8.4%
     - 8.3%
   * - Stage time
     - 18.5 min
     - 3.2 min
     - 4.0 min
     - 10.8 min

The placed slew figure is the ``SE`` pins of the scan enable tree, which the
placement repair passes over while case analysis holds the enable. Hold
repair at global route added 382 buffers and ended at 5.0 ps, but the
incremental route after it left 1.9 ps at FF. The routed hold figure must
therefore be read before the 5 ps margin is taken as enough.

.. image:: slice-6-grt.png
   :width: 400

Not checked
-----------

Detailed routing was still running when this record was committed, so its
result is not part of it. This level
has no routed timing, DRC, LVS, power or IR figure and no routed layout
picture yet. The stage writes the picture to
``tcu_slice/final/tcu_slice.png``.
