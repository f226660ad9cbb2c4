order-10: tcu_order routed with its south fill port
=====================================================

.. image:: tcu_order.png
   :width: 400

``tcu_order`` was built from synthesis with the RTL of the south fill port
(31f66d6), the pin plan and fill bank placement of the top floorplan change
(dcd1f23, 00dc3a2), the partition input budget of 20 ps (bfe07f0) and a
setup margin of 10 ps, all as committed at e20d373. Placement, the tree and
global route ran on 5 pinned threads (``make order-grt THREADS=5``), and
detailed routing on 8 (``make order-route THREADS=8``), beside the slice's
sign-off run and the top's global route on the remaining cores. The repair
stage and the final stage ran from the same files with the repair stage of
slice-10 (9ac5c52).

The pins are those on which run top-8's global route stage ended with no
overflow on any layer. The router's planar graph of that route still has
one south-channel edge one track over, where the layers carry 19 nets for
21. The detailed route started on the layer figures, before that planar
edge was read, so the pins were fixed with that edge open.

Build
-----

A first build on the same pins, without the fill bank placement of
00dc3a2, reached its global route at +10.5 ps of setup. With the fill flops,
their inverters and port buffers moved within 20 um of their own edge, the
same stage read -0.6 ps, on ``nw_data[9]``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup SS
     - Hold FF
     - Cells
     - Other
   * - gplace, place
     - 14.1, 1.8
     - -21.3 ps (estimates)
     - not timed
     - 66,130
     - 55.0% rows
   * - cts
     - 10.2
     - +2.3 ps
     - +3.0 ps
     - 71,455
     - insertion 368.1 ps estimated, 2,193 hold buffers
   * - grt
     - 22.8
     - -0.6 ps
     - +4.4 ps
     - 72,240
     - 0 overflow on M2 to M6
   * - route
     - 90.8
     - -37.1 ps (TNS -931.3)
     - -3.1 ps
     - 72,240
     - 0 violations, 59.5% rows
   * - repair
     - failed after 3.6
     -
     -
     -
     - RSZ-3009
   * - final (by hand, from the route database)
     - 1.9
     -
     -
     -
     - GDS, netlist, SPEF

The detailed router took 6 passes to a clean route::

   [INFO DRT-0199]   Number of violations = 40805.
   [INFO DRT-0199]   Number of violations = 9007.
   [INFO DRT-0199]   Number of violations = 7496.
   [INFO DRT-0199]   Number of violations = 516.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Order-9 had left 30,898 violations after its first pass and was cut off in
its second, so the fill port and the pin plan roughly halved what the first
passes had to repair.

Timing after routing
--------------------

Setup misses at SS on the retire logic by up to 37.1 ps. Most of it is
clock skew: the launching register is clocked 53 ps after the capturing
one, both behind gated subtrees of ``u_retire``::

   386.0  386.0   clock network delay (propagated)
      ^ u_retire.write_ready[10]_reg/CLK (SDFHx1_ASAP7_75t_L)
   ...
   333.4 1242.4   clock network delay (propagated)
      ^ u_retire.waiting[12]_reg/CLK (SDFHx1_ASAP7_75t_L)
         -37.1   slack (VIOLATED)

Hold misses at FF by up to 3.1 ps on ``u_fetch.beat_data`` to
``u_fetch.fifo_data``, where the capturing leaf is 49 ps later. The routed
tree spreads over 80.3 ps at SS and 61.4 ps at FF, against the estimate at
global route that gave -0.6 ps of setup.

``make order-clock CLOCK_STAGE=route`` fails. The insertion is 368.8 ps at
SS and 224.8 ps at FF, against 350 +/- 5 and 211 +/- 8 ps. The tree step had
padded the root with three pads to 368.1 ps on its estimate: the second pad
left it 3.8 ps short of the 356.7 ps target, and the third, at its smallest
size, added 15.2 ps. Unlike the slice's, this tree routed no faster than its
estimate. The tree step now takes out a pad that lands farther from the
target than no pad; a trial of that step on this placement stopped at two
pads and 352.9 ps. The change takes effect at the order's next build. One
port register, ``alloc_read_entry[1]``, is 42.3 ps early at SS, and 11
``u_write.beat_data`` registers of ``wd_data`` inputs lie 30.1 to 30.4 ps
late (10 at FF, up to 30.7 ps).

Repair stage
------------

The repair stage of slice-10's first version held every cell on a clock
net, registers included, as do-not-touch. On this database its hold repair
in the functional mode found no load that it was allowed to buffer, and
stopped::

   repair: routed: setup_func_slow -37.1, hold_func_slow 19.7, setup_func_fast 84.6, hold_func_fast -3.1, ...
   repair: 18736 cells on clock nets held
   repair: 285404 fillers removed
   [INFO RSZ-0046] Found 97 endpoints with hold violations.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_084036_/Y'.

The stage's later version no longer holds those cells (slice-10).

So that sign-off could judge the routed order, the final stage was run by
hand from the route database (``FINAL_FROM=route``, with its ``--after``
pointing at the route stage), which ``make`` cannot do while the repair
stage fails. The setup and hold misses above therefore stand in the
sign-off run below.

Signoff
-------

``signoff run signoff/tcu_order.toml -j 8`` on the final database, from
main at commit 8fa2b79, took 21 minutes and ended::

   FAIL  structure    4 of 6 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 297 s
   FAIL  ir           1 of 2 items passed, 816 s
           fail drop/VSS: 1.2456 % (at most 1), 7.85 mV at u_read_stage.u_stage.u_high (156.892, 84.912)
   FAIL  gatesim      0 of 22 items passed, 816 s
   PASS  drc          3 of 3 items passed, 885 s
   FAIL  clocks       8 of 10 items passed, 1266 s
           fail slew/func/TT: 64.414 ps (at most 60), nw_data[7]_reg/CLK; 3 of 15658 pins over
   SIGNOFF FAIL tcu_order (not signed off): 23 passed; failed: gatesim, structure, ir, clocks, record; open: slack; ...

Sign-off's slack equals the flow's: -37.066 ps of setup at SS on 87
endpoints and -3.05 ps of hold at FF on 15, in both modes. Equivalence with
the RTL of the south fill port, LVS, DRC, routing, electrical, constraints,
exceptions, mutants and coverage passed.

- ``structure`` listed six constant outputs (``tf_araddr[5:0]``, zero on a
  line-aligned fetch) and 123 unread inputs: the slice bits of each
  ``mq_line``, bits 39:12 of each ``res_addr``, which the fault report takes
  from the burst's own address, and ``wd_last``, ``nr_last`` and
  ``tf_rlast``, which beat counts replace. They are now listed under
  ``[[allow]]`` with those reasons.
- ``gatesim`` failed in every run from the random starts, on the testbench's
  new compare of the two fill banks: its flag for the first fill was a
  bench variable without reset, which the random start sets, so the compare
  began before either bank had loaded. The flag now clears in reset.
- ``ir`` fails on VSS at the east register file of read staging. The drop
  is judged at SS since this pass.
- ``record`` fails because no full run of the order is recorded yet.

With the bench fix and the ``[[allow]]`` entries,
``signoff run signoff/tcu_order.toml --only design,bench,gatesim,structure``
on the same databases passed structure (7 of 7), the benches (14 of 14) and
gatesim (22 of 22 on the synthesized and the routed netlists, 202 s). The
other checks were not run again.

Not done
--------

- No repair round, so setup at SS and hold at FF are unrepaired.
- The root pad fix is not in this database; the order must be built again
  from its tree, or its pad changed by an ECO on the routed database.
- No views of the routed order, so the top has not been placed on them.
