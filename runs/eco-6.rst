eco-6: the late change on top-19t with up to three repair rounds
================================================================

eco-6 is the late change built by ``make top-eco`` at 6ef697a on top-19t's final database
(runs/top-19t.rst), in top-19t's clone, on 12 threads, alone on the machine: BUFx4 repeaters on every
moved pin net, the flow's setup margin in the repair rounds, and up to three rounds. It took 78 minutes.

.. image:: eco-6.png
   :alt: tcu_top of eco-6 after its final stage, drawn by the final stage (flow/layout_image.py)

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result (the flow's figures: setup at SS, hold at FF)
   * - ECO step
     - 2.8
     - 204 tag-fetch pins moved, 198 pin repeaters; 263 cells added, 44 removed and 78 resized by its
       repairs; 1,960 clock cells unchanged
   * - Route
     - 27.2
     - 0 violations; tag-fetch outputs -35.4 ps (``tf_address_n[23]_reg`` to ``tf_axi_araddr[23]``),
       inputs -3.3 ps, NoC inputs -1.8 ps, NoC outputs +23.8 ps; hold +1.7 ps; 7 of 1,589 clock nets rewired
   * - Repair round 1
     - route 11.2
     - 27 cells added, 39 resized; +0.2 ps and hold +3.5 ps estimated before its route; routed -21.4 ps,
       hold +0.4 ps; no clock net rewired
   * - Repair round 2
     - route 13.8
     - the setup repair stopped with RSZ-0074 on net ``_09106_`` and ran again without rebuffering
       (c2a605b): 1 cell added, 4 resized; +0.2 ps estimated; routed +0.2 ps, hold +3.6 ps; 2 clock nets
       rewired
   * - Repair round 3
     - route about 14
     - set off by one hold endpoint of the top's own within the 5 ps margin; RSZ-0074 again, then 1 cell
       resized; routed setup +0.2 ps, hold +3.6 ps, 0 violations, no clock net rewired
   * - Final
     - 1.7
     - 30,391 cells, cell area 4,624.5 um2, SLVT 16.8%

The repair stage took 46.9 minutes. The first round's gain after its route (-35.4 to -21.4 ps) matches
eco-4's and eco-5's first builds; the second round, which sized four cells on the first round's
extraction, routed to what it estimated.

Sign-off
--------

``make eco-signoff ECO_ALONE=1 SIGNOFF_ARGS=--record`` was started on the final database, and its first
step (``make top-eco``) found the change's repair stage stale and started it again: ``ECO_ALONE=1`` reached
that stage's settings through the environment (its settings include every ``ECO_`` name). It was stopped
in its first round; the route and final folders were not touched. The variable is now named
``SIGNOFF_ECO_ALONE``. The change's sign-off then ran by the step's own command, ``signoff run
signoff/tcu_top_eco.toml -D build=build --out build/signoff/tcu_top_eco -j 10 --record``, with the
project's own checks of the change beside it; the views step (``make eco-views``) was not run.
The project's summed-drop and hit-latency checks (``check_targets.py ir`` and ``latency``), which read the
run's report, were not run.

The project's own checks of the change on the same database:

- NoC budget (``check_eco.py budget`` on the run's effective constraints): 450 ``m_axi_`` ports at 65%, func
  and shift: pass.
- Pin sites (``check_eco.py pins``): 204 tag-fetch pins on the west half of the south edge, order and
  spacing kept: pass.
- Disturbance (``check_eco.py count``): 291 cells added, 44 removed, 106 resized, 0 moved, 1.46% of the
  base's 30,113 cells against 4%: pass.
- Tag-fetch latency (``check_eco.py latency``): +0 cycles: pass. SLVT 16.8%: pass. Scan shift through 16
  chains: pass.
- Port registers and partition clocks (``make top-clock BUILD=build/eco CLOCK_STAGE=route
  PARTITION_VIEWS=views``): **fails** twice. At SS ``u_slice0``'s clock pin comes at 314.1 ps (top-19t:
  305.4 ps), so its registers lie +30.6 ps from the top's mean against 30; at FF
  ``u_r_buffer.out_valid_reg`` lies +31.8 ps from the mean (top-19t: +28.4 ps).
- Clock wires (``check_eco.py clock``): **fails**, 9 of 1,589 clock nets rewired by the change's routes
  (7 by its route, 2 by its second repair round), among them ``clknet_leaf_0_clk_core_regs``, four
  ``clknet_balance_0_*`` and two ``clknet_balance_1_*`` nets and a leaf of the tag-fetch buffer's output gate
  (review row R20). Whether the rewired nets lie on the clock paths of the two misses above was not traced;
  the change adds no clock cell and moves none (``[frozen]`` passes).

When this record was written the sign-off run (started at 02:46, on 10 jobs) had passed 27 checks, lock,
placement, size, structure, crossings, equiv, parasitics, electrical, slack, corners, frozen, grid, design,
bench, rtl, clocks, exceptions, constrained, macros, sdc, coverage, routing, power, gatesim, ir, mutants
and lvs (rebuilt and antenna not applicable), and its DRC had not ended, so the run has no verdict; the
figures of ``runs/signoff.csv`` for ``tcu_top_eco`` are still eco-3's. The change is not signed off in
any case while its own clock check fails.
