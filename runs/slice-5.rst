slice-5: tcu_slice through the clock tree and global route
==========================================================

``tcu_slice`` was taken from placement through the new ``cts`` and ``grt``
stages (committed in 55b3e0f), with the RTL of run slice-3 and the chains
stitched band by band, but before the chains were made to end at their scan
pins (63c35b6). The
first global route did not converge. It was stopped after 30 minutes, and the
fast router (``global_route -use_cugr``) was used to read the overflow of the
clock tree database in 13 s::

   Nets with overflow: 15965.
   Total wire overflow:   54910
   [INFO GRT-0018] Total wirelength: 353986 um

The placed design had 209,321 um of half-perimeter wire length, against about
80,600 um at the end of global placement. A count of the scan nets showed
137,131 um on the 4,949 nets that reach an ``SI`` pin. The chain order in
``flow/stitch.tcl`` sorted the flops by their position along the band last,
which discarded the band order, so each shift link jumped between bands across
the block. With the flops ordered band by band (the fix that has since been
committed), the scan nets fell to the expected length and the placed wire
length to 96,383 um.

Two clock tree problems were found and fixed in the same run. The tree builder
put the 76 clock gates on a macro tree of their own, and a memory clock pin
(25 fF) hung on a shared leaf was clocked 45 ps after the mean register
arrival at the fast corner, which left 120 memory inputs up to 43 ps short of
their 50 ps hold time::

   198.7  198.7   clock network delay (propagated)
          206.7 ^ g_way[1].u_line.u_macro/clk (fakeram_256x128)
   50.0   256.7   library hold time
                  -43.2   slack (VIOLATED)

Each memory now gets its own ``BUFx12`` clock buffer, fed from the level above
the leaf nearest in time and place. The scan enable tree had 4,862 ``SE`` pins
at 1,870 ps of slew, because the repairs pass over a net that case analysis
holds constant. The flow now lifts the case analysis on ``scan_en`` for
``repair_design`` and hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, old chain order
     - Placed, band order
     - After the tree and repair
   * - Worst setup slack, SS
     - -10.5 ps
     - 6.9 ps
     - 8.5 ps
   * - Worst hold slack, FF (scan enable free)
     - not read
     - not read
     - 2.3 ps
   * - Half-perimeter wire length
     - 209,321 um
     - 96,383 um
     -
   * - Cells
     - 16,792
     - 16,788
     - 20,840
   * - Row utilization
     - 51.9%
     - 51.9%
     - 59.5%
   * - SLVT share
     - 9.8%
     - 9.8%
     - 8.4%
   * - Slew violations
     - 4,862
     - 4,862
     - 0

The tree reaches the registers at a mean of 263.6 ps at SS and 153.6 ps at FF,
and 272.2 ps and 159.5 ps on the global routes. That is the insertion that
``tcu_order`` and the top balance to until the routed figure is read. Hold repair
with a 5 ps margin added 3,010 buffers for 1,814 endpoints, most of them shift
links between flops on branches that arrive up to 42 ps apart, and these
buffers take 3.5 points of the utilization.

With the band order the global route of the flow converged with no overflow::

   [INFO GRT-0096] Final congestion report:
   Total           709303        235025           33.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 173495 um

Repair on the global routes added 384 hold buffers and left the figures below.
The stage took 18.5 minutes, 12 of them in pin access on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - Worst setup slack, SS
     - 8.5 ps
     - 12.1 ps
   * - Worst hold slack, FF (scan enable free)
     - 2.3 ps
     - 3.7 ps
   * - Mean register clock arrival, SS / FF
     - 263.6 / 153.6 ps
     - 272.2 / 159.5 ps
   * - Cells
     - 20,840
     - 21,225
   * - Row utilization
     - 59.5%
     - 60.0%
   * - SLVT share
     - 8.4%
     - 8.3%
   * - Slew violations
     - 0
     - 14

The 14 slew violations (up to 342 ps against the 320 ps limit of the library)
led to a second slew repair on the final global routes (d04f4d0).

.. image:: slice-5-grt.png
   :width: 400

Detailed routing of this database ended with no violations, but it took 2
hours 11 minutes on 5 threads, with the first two passes at about 33 minutes
each and 8 to 10 GB of memory::

   Completing 100% with 6265 violations.    (0th pass)
   Completing 100% with 1130 violations.    (1st pass)
   Completing 100% with 800 violations.     (2nd pass)
   route: 0 violations left by the router
   [ERROR DPL-0050] No fillers found for RVTN.

The stage then stopped in filler placement, which needs fillers of every
threshold voltage, before it wrote the database, so the route was lost. The
stage now fills with fillers of every flavour ahead of the router (d04f4d0).
The time of the router is not explained yet. Its shape count is highest on
M1 and V1 (536,060 and 673,524 shapes), where the rails and their vias lie,
and that is where to look first.

No GDS, routed view or sign-off run exists for this database.
