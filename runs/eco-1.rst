eco-1: the late change on the routed base
=========================================

The late change (``tf_axi_`` pins to the west half of the south edge, the
NoC master's budget at 65% in and out) was run for the first time on the
routed and signed-off base, top-12r's final database, under
``/var/cache/chittoor/build_top12r/eco`` on cores 0 to 7 with eight
threads. Its steps are those of ``make top-eco``; the repair round and the
final stage were run by hand on the route's database, as described below.
Its full ``signoff run`` with ``signoff/tcu_top_eco.toml`` is in the last
section.

.. image:: eco-1.png
   :alt: tcu_top after the late change, run eco-1 (final stage of run b)

ECO step (``flow/eco_place.tcl``, commit 642921f, 4.0 min)
------------------------------------------------------------

The first try stopped in the design repair: ``repair_design`` cannot
buffer a net with a held clock sink among its loads (RSZ-3006 on
``net902``). The step now repairs with the sinks free and gives any
resized sink its master back (review row R19); none was resized. The
step's own lines, on the base's extraction merged with estimates of the
nets it changes::

   base: m_axi_ inputs worst setup slack -37.7 ps at SS, m_axi_arready to u_ar_buffer.head_pointer[0]_reg/D
   base: m_axi_ outputs worst setup slack -1.1 ps at SS, u_w_buffer.out_data[132]_reg/QN to m_axi_wdata[115]
   eco: 204 tf_axi_ pins moved to the south edge
   eco: 198 moved pin nets get a repeater at y 101.0 um, x 21.8 to 41.3 um
   eco: 7 hold buffers taken off failing clock gate enables, 19 put on the D pins behind them
   eco: 167 of 952 hold buffers on port input paths within 30 ps of setup taken off
   eco: design repaired, 0 resized clock sinks given their masters back
   repaired: worst setup -0.8 ps, worst hold 0.1 ps
   routed: worst setup -7.7 ps, worst hold -4.7 ps, 0 pins over their slew or capacitance limit
   eco: 252 cells added, 183 removed and 61 resized by the repair

The "routed" line is the step's own global route of the 266 nets whose
pins changed.

Route (``flow/eco_route.tcl``, commit 642921f, 55.5 min)
--------------------------------------------------------

The router left 0 violations in 13 passes. It rewired 17 of the 1,252
clock nets, although the change moves no clock pin (review row R20). On
the route's extraction: setup -23.3 ps at SS (TNS -148.0), hold -2.7 ps at
FF, ``tf_axi_`` inputs +14.2 ps and outputs +29.2 ps, ``m_axi_`` inputs
-8.8 ps and outputs +17.5 ps, no pin over its slew or capacitance limit.

A second route held every clock net as a special net with special-wire
copies of its shapes (commit 5c9b0d0). It reached 0 violations in 72
minutes and then died with signal 11 in ``dbITerm::setAccessPoint`` as the
router wrote its access points back; the same hold on slice-13's routed
database stopped the router at pin access (DRT-1231). The hold was taken
out again (commit 1cb3383), and its retries had removed the route stage's
record, so the repair round below was run on the first route's database
with the stage's own commands (``env BUILD=.../eco STAGE=repair
openroad flow/repair.tcl``, then ``flow/repair_route.tcl``) rather than by
``make``.

Repair round (``flow/repair.tcl``, commit 1cb3383, 23 min)
---------------------------------------------------------

The base's repair round, on the ECO's constraints and the route's
extraction::

   repair: routed: setup_func_slow -23.3, hold_func_slow 3.0, setup_func_fast 107.8, hold_func_fast -2.7, ...
   repair: 5 cells added, 16 resized, 0 removed
   repair: edited, before the route: setup_func_slow 0.1, hold_func_slow 13.6, setup_func_fast 117.5, hold_func_fast -3.4, ...
   repair: 0 violations left by the router
   clock: 0 of 1252 clock nets rewired
   repair: route and fill took 21.8 min

Its hold repair left 7 endpoints short at FF (RSZ-0064). On the round's
new extraction setup is -7.7 ps at SS (TNS -11.4) and hold -2.7 ps at FF:

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
   * - setup, SS
     - ``m_axi_arready`` to ``u_ar_buffer.head_pointer[1]_reg``
     - -7.7 ps (``head_pointer[0]`` -2.9, ``credit_reg`` -0.7)
   * - hold, FF
     - ``m_axi_wready`` to ``u_w_buffer.credit_reg``
     - -2.7 ps
   * - hold, FF
     - ``m_axi_awready`` to ``u_aw_buffer.credit_reg``, ``out_valid_reg``
       and ``head_pointer``
     - -1.0 to -0.3 ps

These are the NoC ready inputs, whose budget the change raises to 65%,
into registers that the frozen tree clocks where it did in the base; they
are the endpoints that run eco-trial-2 found without a window between
setup and hold. The round's own figure before its route (+0.1 ps) was
7.8 ps better than the extraction after it, on the same path.

Final stage and the late change's own checks
--------------------------------------------

The final stage (``flow/final.tcl`` from the repair round's database,
2.5 min) wrote the GDS, netlist, DEF and parasitics. The checks of
``scripts/check_eco.py`` and the others, run by their ``make signoff``
steps with ``ECO_ALONE=1`` on the same folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``eco_pins``
     - PASS: 204 tag-fetch pins on the west half of the south edge, order
       and spacing kept
   * - ``eco_disturbance``
     - PASS: 257 cells added, 183 removed, 76 resized and 0 moved, 516 or
       1.73% of 29,836, at most 4%
   * - ``eco_clock_wires``
     - FAIL: 17 of 1,245 clock nets rewired (all by the route, none by the
       repair round)
   * - ``eco_latency``
     - PASS: +0 cycles on the tag-fetch round trip, at most 1
   * - ``eco_slvt``
     - PASS: 17.8%
   * - ``eco_clock``
     - FAIL: the frozen tree keeps the base's port registers outside
       30 ps (``u_ar_buffer.out_valid_reg`` +30.5 ps, ``nr_data``
       registers up to +33.7 ps at SS)

The equivalence proof of the ECO netlist against the base RTL is part of
the sign-off run.

Sign-off
--------

The first ``signoff run signoff/tcu_top_eco.toml`` (run a) found two
faults of the flow, not of the change, and was stopped: sign-off's
routing check found about 1,400 spacing and short markers between signal
wires and the grid on M6, M7 and V6, and its drop check read no VDD wire
at one feed point and 6.27% on VSS. The final stage's grid mend had laid
top-12r's already mended arrays out again (28,838 arrays as 57,676) across
the wires routed since, and the ECO's configuration still named the single
bump points of an older grid plan. The mend now leaves a grid with nothing
over a limit as it is, and the ECO's configuration takes the base's 16 um
bump pads (commit aef64f8). The final stage was run again and the steps of
the late change with it (run b, ``-j 7``, at aef64f8):

.. list-table::
   :header-rows: 1

   * - Check
     - Run b
   * - slack
     - FAIL, 27 of 30: setup -10.2 ps at SS (``m_axi_arready`` to
       ``u_ar_buffer.head_pointer[1]_reg``, 23 endpoints, 42.0 ps in
       all), hold -4.1 ps at FF in both modes (``m_axi_wready`` to
       ``u_w_buffer.credit_reg``, 5 endpoints)
   * - frozen
     - PASS, 4 of 4 (ports, clock tree, outline and logic against
       top-12r's final database)
   * - equiv
     - PASS, 6 of 6: the ECO netlist against the base RTL, since the
       change adds no register stage
   * - routing, lvs
     - PASS
   * - ir
     - PASS: 1.88% on VDD (11.9 mV) and 1.60% on VSS (10.1 mV), at the
       525 and 450 feed points of the base
   * - design, bench, mutants, coverage, gatesim (24 of 24), rtl,
       structure, crossings, grid, placement, power, clocks, exceptions,
       constrained, sdc, macros, electrical, parasitics, corners, size
     - PASS
   * - drc
     - PASS, 3 of 3: the deck on 161 of the die's 805 windows, as sign-off
       draws them; 94,913 markers in 17 rules that stock blocks break too
       are not judged
   * - levels, goals
     - PASS (the partitions' runs of slice-13 and order-12)
   * - record
     - ERROR: ``runs/signoff.csv`` has no row for ``tcu_top_eco``; the
       first run with ``--record`` writes it

The run ended ``SIGNOFF FAIL tcu_top_eco (not signed off): 29 passed;
failed: slack, record`` in 63 minutes. Its slack stands in
``signoff/pending``. The late change's own steps, run on the same folder
(``make signoff-step-eco_* ECO_ALONE=1``):

.. code-block:: text

   eco_pins         PASS     0 min
   eco_disturbance  PASS     0 min
   eco_clock_wires  FAIL     0 min
   eco_latency      PASS     0 min
   eco_slvt         PASS     0 min
   eco_clock        OPEN     2 min
   eco_scan         PASS     4 min  (16 chains, 6,010 own flops)
   eco_signoff      FAIL    63 min
   eco_hit_latency  PASS     0 min
   eco_budget       PASS     0 min  (450 m_axi_ ports at 65%, both modes)
   eco_ir           PASS     0 min  (1.884% / 1.604%, summed at most 2.549%)

``eco_ir`` first failed because its step named the top ``tcu_top`` while
the report is ``tcu_top_eco``'s; the step now names it so.

Not done: a second repair round on the NoC ready inputs, the clock wires
held through the route (R20), a run with ``--record``, the ECO
revision's views, and release 1.0.
