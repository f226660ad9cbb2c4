top-2: first floorplan of tcu_top
=================================

The top was floorplanned with the partitions as abstract views: the slice
views of run slice-2 and the ``tcu_order`` views written from the database of
run order-3. The floorplan stage was run by hand with the settings of
``flow/tcu_top.mk``, since a ``make top-floorplan`` would have placed
``tcu_order`` again after the change to its floorplan script.

The core is 225.28 x 336.42 um. Its width is two slice dies (108.32 um) and
one channel, and its height is two slice dies (88.56 um), the die of
``u_order`` (131.22 um), two channels and a south strip of 10.8 um. The channels came out between
8.62 and 8.66 um wide, against the specification's 10 um::

   [INFO MPL-0035] Macro u_slice0 placed. Bounding box (1.104um, 248.940um), (109.428um, 337.500um). Orientation R0
   [INFO MPL-0035] Macro u_slice1 placed. Bounding box (118.080um, 248.940um), (226.404um, 337.500um). Orientation R0
   [INFO MPL-0035] Macro u_slice2 placed. Bounding box (1.104um, 11.880um), (109.428um, 100.440um). Orientation MX
   [INFO MPL-0035] Macro u_slice3 placed. Bounding box (118.080um, 11.880um), (226.404um, 100.440um). Orientation MX
   [INFO MPL-0035] Macro u_order placed. Bounding box (32.688um, 109.056um), (194.850um, 240.276um). Orientation R0
   floorplan: core 225.29 x 336.42 um, rows 14348.6 um2, utilization 24.6%

The top's own cells (3,525 um2 with scan flops) fill 24.6% of the rows that
remain, and the regions west and east of ``u_order`` are 31.6 um wide.

Not done: the picture of this floorplan drew only three of the five blocks,
the scan, power grid and placement stages of the top, and the floorplan check.
The ``tcu_order`` views carry the pin sides that run order-3 got wrong, so
some of its slice 2 and 3 pins face north.
