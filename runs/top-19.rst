top-19: the top on the RTL with the lane limit of the transaction table
=======================================================================

The top was built from synthesis on the RTL of commit 6b48ac6 (review row T5: each lane holds at most 27 of the
32 table entries), with ``flow/flow.mk`` on 14 threads, in a fresh clone, on the routed views of slice-14 and the
tree and routed views of order-16 (runs/order-16.rst), the same partition builds as top-18. The partitions' RTL
is unchanged. The stages up to the route ran at 6b48ac6, the repair stage at d180a19 (two rounds) and 2143340
(three rounds); the flow scripts of the stages up to the route are those of top-18 (64cf900) by content.

The clone's partition folders are links to the build of slice-14 and order-16. A first start through the
project's ``make top-final`` found the slice's placement stage stale (the stage keys changed with commit e451f87,
after that build, which took ``REPAIR_COMMAND`` out of the exported settings) and ran the slice's placement and
tree stages again before it was stopped; their outputs were not used. The top was then built with
``flow/flow.mk LEVEL=tcu_top`` alone, whose stages key on the partitions' views by content, and the views are
slice-14's and order-16's.

.. image:: top-19.png
   :alt: tcu_top of top-19 after its repair stage, drawn by the repair stage (flow/layout_image.py)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 0.5
     - 23,228 cells (top-18: 23,022)
   * - Placement
     - 0.8 (global 1.5)
     - setup +1.0 ps at SS, 24,663 cells, row utilization 27.5%
   * - Tree
     - 6.3
     - register tree balanced with 685 pads, 594.7 to 622.9 ps at SS; setup -22.3 ps at SS, hold -11.2 ps at FF
   * - Global route
     - 7.9
     - no overflow; setup -32.7 ps at SS, hold -18.1 ps at FF (``tf_axi_rdata[127]``), 27 data pins over the
       slew limit; no port register moves, pads or clock repeaters needed
   * - Route
     - 52.8
     - 0 violations after 8 passes (11,310 after pass 0); setup -26.5 ps at SS (``m_axi_awready`` to
       ``u_aw_buffer``'s output gate, then ``u_router`` credit to ``u_write_lane``), hold -14.1 ps at FF
       (``tf_axi_rdata[127]``), 76 data pins over the slew limit

top-18's route took 38 minutes on the same threads (8 passes).

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - Round
     - Route (min)
     - Edits
     - Estimated before its route
     - Routed
   * - 1 (on the route's extraction)
     - 18.0
     - 194 cells added, 9 resized, 2 removed: D-pin delay at 139 endpoints within the hold margin, 2 balance
       pads out above a late port register, 3 nets split for slew, pin repeaters on the tag-fetch pin nets
     - setup +7.8 ps, hold -2.3 ps at FF
     - setup +7.8 ps at SS, hold -6.2 ps at FF (``tf_axi_rdata[108]`` to ``tf_rdata[108]_reg``)
   * - 2
     - 11.2
     - 25 cells added
     - hold +5.0 ps
     - setup +7.8 ps, hold +5.0 ps; ``tf_axi_arlen[6]``, a constant output whose pin net stays bare for the late
       change, at 321.3 ps of slew at SS against 320
   * - 3
     - 10.9
     - 2 cells added: ``pin_repeater_0`` midway on the 176.8 um pin net of ``tf_axi_arlen[6]``
     - hold +5.2 ps
     - setup +7.8 ps at SS, hold +5.2 ps at FF, no pin over its limit, 0 routing violations, no clock net rewired

The stage took 51.8 minutes (first run with one round: 21.6; the commits d180a19 and 2143340 raised
``ECO_ROUNDS`` to two and three, and each run repeated the earlier rounds with the same figures). The second
round's first run, at two rounds, ended as above, and its database gave sign-off's ``electrical`` check its
only failure (the 321.3 ps pin); that run's sign-off was stopped. The final database has 30,144 cells
(top-18: 29,805), cell area 4,594.2 um2, SLVT 16.7%, insertion 629.5 ps at SS and 383.0 ps at FF. The worst
paths after the third round::

   setup +7.8 slow s_axi_bready                u_b_queue.out_data[8]_reg
   hold  +5.2 fast m_axi_rdata[1]              nr_data[1]_reg

Sign-off and the project's checks
---------------------------------

``signoff run signoff/tcu_top.toml --record`` ran once on the final database at 2143340, on 5 jobs, beside the
late change's build and the project's checks, in 53 minutes (DRC 53 of them): **SIGNOFF PASS tcu_top, 28
checks** (lock, frozen, antenna, rebuilt, faults and record not applicable). It wrote the figures that
``runs/signoff.csv`` now holds for ``tcu_top``. A first sign-off run on the two-round database failed
``electrical`` on the 321.3 ps pin above and was stopped before its DRC.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-19
     - top-18
   * - Setup at SS, hold at FF
     - +7.8 ps, +5.2 ps
     - +5.0 ps, +4.1 ps
   * - Port skew, clock slew at TT, clock skew at SS
     - 30.6 ps, 34.8 ps, 85.8 ps
     - 29.5 ps, 36.4 ps, not compared
   * - Static drop (VDD, VSS), power
     - 1.883%, 1.604%, 160.09 mW
     - 1.883%, 1.604%, 160.22 mW
   * - Placed cells, cell area, wire length
     - 30,144, 4,594.2 um2, 431,074 um
     - 29,805, 4,540.3 um2, 433,789 um
   * - Bench, gate-level runs, mutants, coverage
     - all pass (gate-level 24 of 24); the goal ``bench_max_last_entry_wait_cycles`` reads 44
     - all pass; 56

The project's own checks on the same database:

- Flat timing (``make flat``): func setup +33.2 ps at SS and hold +4.3 ps at FF between registers, shift hold
  +5.1 ps at FF: passes. With ports included, func setup reads -0.8 ps at SS, outside the check, which judges
  paths between registers (top-18: +4.0 ps).
- ``make top-clock``: at SS the 6,056 registers lie from 606.2 to 691.9 ps (mean 629.5 ps) and the 1,065 port
  registers from -23.1 to +23.9 ps of the mean; at FF from -10.4 to +30.5 ps, and
  ``u_r_buffer.out_valid_reg`` (``s_axi_rvalid``) at +30.5 ps is outside 30 ps: **fails** (``clock_top`` in
  signoff/pending).
- Scan shift through 16 chains (6,162 own flops), floorplan, SLVT share (16.7%), summed static drop (at most
  2.549%, VDD with the slice) and hit latency (12 cycles): pass.
- The four-state reset simulation (RTL, ``tests/fourstate/run.sh``) passes 12 of 12.
