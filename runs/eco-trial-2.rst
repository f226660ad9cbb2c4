eco-trial-2: moved pin nets across slice 2, and the NoC paths on the frozen tree
================================================================================

This run follows eco-trial-1 on the same base, top-10b
(``build/tcu_top/final/final.odb`` with its own extraction), after the branch
was rebased on the grid and port-register changes of main. It was judged on
the ECO's placement step and a global route of its database, not on a
detailed route: each figure below is the step's own report, with the nets
that the step routes on their global-route estimates and every other net on
top-10b's extraction, at SS for setup and FF for hold, in functional mode.
Each build folder is a folder of its own whose ``tcu_top``, ``tcu_slice``
and ``tcu_order`` link to the main build's, so that only its ``eco/`` was
written::

   make -f flow/flow.mk -f flow/eco.mk LEVEL=tcu_top PARTITION_VIEWS=views BUILD=<folder> THREADS=3 eco

Every step took 3.4 to 4.7 minutes on three threads (cores 12 to 14).

Databases
---------

.. list-table::
   :header-rows: 1

   * - Label
     - Database
   * - trial
     - eco-trial-1's run 3, ``build_ecotrial/eco/tcu_top/eco/eco.odb``, routed again in a separate session as its
       step routes it (0.25 on every layer)
   * - trial, M6-M7 at 0
     - the same database, routed with no adjustment on M6 and M7
   * - repeaters
     - the step at commit 2c6e2bc (repeaters, M6 and M7 at 0), build folder b5
   * - final
     - the step at commit be1dac7, build folder b4
   * - final, 0.25
     - the final step with ``ECO_GRT_ADJUSTMENTS="M2-M7 0.25"``, build folder b3

Timing a routed start at global route
-------------------------------------

The step could not time its own global route until now. The global route
strips the parasitics of every net that it does not route, the clock nets
among them (``clknet_leaf_0_clk_core`` read 0.00 fF of wire after it, 3.07
fF before), which gave 52 ps of false hold misses at ``u_order``'s inputs.
Reading the extraction again does not help, because the timer then ignores
the estimates of the new nets. The step now writes the global-route
estimates as SPEF, and ``flow/spef_merge.py`` puts them in place of their
nets in a copy of the base's extraction. On trial this reads the tag-fetch
inputs at -114.2 ps, the NoC inputs at -32.0 ps, hold at -4.5 ps and 34 pins
over the slew limit, where sign-off of the routed trial read -150.1 ps
(route stage), -41.6 ps, -3.7 ps and 38 pins. The tag-fetch figures are the
least faithful, since the detailed route lengthened the unbuffered lower
layer detours.

Moved pin nets
--------------

Cause. The 204 pins stand 0.096 um apart, so the nets need about six M7
tracks in every 0.57 um gcell over slice 2, the only layers there being M6
and M7. With the base's adjustment of 0.25 the global router allows about
six there, before the grid's via stacks and top-10b's own wires. Beside
this, 0.67 um at the slice's west edge is free of the abstract's
obstruction on M1 to M5, and with the 1.1 um die margin it forms a column
that the router sees as uncrowded on six layers. Of trial's 200 pin nets
with a route, 33 went down the margin and 19 down that edge on M3 or M5, and
came back east along the south strip on M2:

.. code-block:: text

   tf_axi_rdata[63]: M5 x 9.1-9.7 y 109.4-168.7, M4 to x 0, M3 x 0-0.6 y 8.0-108.3, M2 x 0-34.2 y 8.0-8.6

The top has almost nothing else on M6 and M7 over the slices (75 of the
1,690 M7 tracks across the middle of slice 2 carry a wire in top-10b). A
region adjustment only withholds capacity and cannot give it back. A
blockage on the margin column, tried on repeaters with 0.25 on every layer,
only moved the detours: 7 nets still went west, and the inputs read -70.9
ps.

Fix. ``ECO_GRT_ADJUSTMENTS`` routes the ECO with no adjustment on M6 and M7,
and each driven pin net gets a BUFx4 repeater 3 um past slice 2's north
edge, in a row that keeps the pins' order and width and is shifted west
clear of the south channel (x 21.8 to 41.3 um, y 101.0 um). The repeater
splits the 170 um route into about 110 um over the slice and 60 um to the
tag-fetch fence. Without the repeaters the adjustment alone leaves five
pins over the slew limit, and without the adjustment the repeaters alone
still send three nets down the slice's edge on M3.

NoC paths on the frozen tree
----------------------------

The tree clocks the AW, AR and W buffers' clock gates about 170 ps before
the port reference, and their flops 60 to 110 ps before it at SS and up to
85 ps after it at FF (``u_w_buffer.credit_reg``: 457.1 ps at FF against a
reference of 371.9 ps). Top-10b met FF hold on these paths with up to seven
hold buffers each. At the 65% budget 162 NoC input endpoints of top-10b miss
setup, the worst of them ``m_axi_awready`` into the AW gate's enable at
-46.8 ps, where three of those hold buffers lie on the net that the gate
shares with the flops.

A path can meet both setup at SS and a hold margin at FF only if the hold
delay that it needs at FF costs no more at SS than its setup can spare. The
best hold buffer on these paths costs 2.04 to 2.13 times its FF delay at SS
(BUFx12f SLVT; BUFx2 LVT costs 2.32). Counted so, with continuous delay and
the step's hold margin of 4.8 ps:

.. list-table::
   :header-rows: 1

   * - Database
     - NoC input endpoints under 0 ps of setup
     - With a window
     - Without (shortfall)
   * - top-10b at 65%, before any edit
     - 162
     - 153
     - 9 (AW ``head_pointer[0]`` and ``[1]`` 19.5 and 19.3 ps, W ``credit_reg`` 13.1 ps, W ``head_pointer[0]`` 9.9
       ps, five more under 7 ps)
   * - final, at global route
     - 41
     - 37
     - 4 (AW ``head_pointer[0]`` 9.7 ps and ``[1]`` 8.7 ps, W ``credit_reg`` 4.1 ps, AW ``credit_reg`` 0.7 ps)

The step now does what it can without the tree. It takes the hold buffers
off the path of each clock gate enable that misses setup and gives the
flops behind them their hold delay on their own D pins (AW gate -46.8 to
+8.4 ps, AR gate -7.3 to +15.3 ps, 4 buffers out and 15 on D pins). It takes
hold buffers off the NoC input paths within 30 ps of setup wherever FF hold
keeps the margin and 5 ps more without them, judged on top-10b's extraction
before any repair (124 of 827). The flow's own trim counts the SS delay
against FF slack there and would take none. The enables end at +14.2 (AW),
+35.4 (AR) and +21.6 ps (W) at global route. The four endpoints without a
window cannot close while the tree is frozen. With a hold target of 0 ps
instead of 4.8 the AW flops would have windows of 0.5 and 1.4 ps, too narrow
for whole buffers.

The registers behind the moved input pins get 25 ps over the hold margin
on their own D pins where setup keeps 30 ps, because the resizer times the
pin nets with the kit's average wire (32 ohm/um) and the global route puts
them on M7 (12.5 ohm/um). FF hold on ``tf_rdata[5]_reg`` read more than 20 ps worse
after the global route than the hold repair had left it. Four registers took a buffer each.

A setup repair margin of 20 ps was tried on final's scripts and dropped:
the resizer made 832 resizes instead of 196, the step counted 542 resized
cells instead of 165, and the NoC inputs read -16.9 ps at global route,
since the resizer's estimates of the nets that it changes read up to 20 ps
better than their global routes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - trial
     - trial, M6-M7 at 0
     - final, 0.25
     - repeaters
     - final
   * - Tag-fetch inputs, setup
     - -114.2 ps
     - +11.8 ps
     - -19.0 ps
     - +6.6 ps
     - +22.0 ps
   * - Tag-fetch outputs, setup
     - -45.8 ps
     - +39.0 ps
     - -27.3 ps
     - +36.7 ps
     - +23.0 ps
   * - NoC inputs, setup
     - -32.0 ps
     - -32.1 ps
     - -18.1 ps
     - -32.0 ps
     - -13.9 ps (``u_aw_buffer.head_pointer[0]``)
   * - Worst hold at FF
     - -4.5 ps
     - -12.4 ps
     - -1.8 ps
     - -2.7 ps
     - -1.8 ps (``u_w_buffer.credit_reg``)
   * - Pins over the slew limit
     - 34
     - 5
     - 0
     - 0
     - 0
   * - Pin nets down the west edge or margin
     - 52 of 200
     - 0
     - 3
     - 0
     - 0
   * - Median guide of a pin net, from the pin to its first cell
     - 181 um
     - 132 um
     - 114 um
     - 125 um
     - 125 um
   * - Cells added, removed, resized
     - 128, 9, 451
     - 128, 9, 451
     - 242, 137, 165
     - 222, 9, 452
     - 242, 137, 165

``scripts/check_eco.py count`` on a DEF of final's step database reads
544 cells, 1.85% of 29,376, with none moved. ``scripts/check_eco.py clock``
passes on it against top-10b (0 of 1,578 clock nets rewired) and fails on
trial's routed DEF (5 of 1,578). ``make eco-check`` and the ECO sign-off
steps now run the clock check, and ``make ci-scripts`` passes, with two new
inputs that must fail:

.. code-block:: text

   FAIL clock wires: 1 of 2 clock nets rewired
   FAIL clock wires: unreadable (tests/cases/eco_clock_base.def: no NETS section)

Not checked
-----------

No detailed route or sign-off ran on these databases, so none of the
figures above is a routed one. In particular, the detailed router has not
yet shown that it routes the moved pin nets over the slice with no
adjustment on M6 and M7. Global-route figures read 10 ps better than
sign-off on trial's NoC inputs and 36 ps better on its tag-fetch inputs,
and final's margins (+22.0 and +23.0 ps) may not cover that. At global
route one tag-fetch register still misses hold (``tf_rdata[74]``, -1.6 ps),
below the 30 ps of setup that its hold guard needs. The step still repairs
on placement estimates, which read the changed nets better than their
global routes, so repairs that the global route would ask for are not made.
The real ECO base is a new routed top, and these settings are top-10b's.
