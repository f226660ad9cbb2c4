eco-trial-1: the late change's scripts on a routed top
======================================================

The late change had only been run on a tree database. This run takes it,
for the first time, through ``make top-eco`` on a routed top. It ran on
top-10b (``build/tcu_top/final/final.odb``: top-10's grid and RTL with the
second repair round), not on the base that ships, which is being rebuilt
with the current grid and RTL. The run is a trial of the scripts and a
measure of what they give, and its database is not for hand-off.

The build folder was a folder of its own whose ``tcu_top``, ``tcu_slice``
and ``tcu_order`` link to the main build's, so that the change wrote only
under its ``eco/``::

   make -f flow/flow.mk -f flow/eco.mk LEVEL=tcu_top PARTITION_VIEWS=views BUILD=<folder> THREADS=4 eco_final

Every stage ran on four threads (cores 11 to 14) beside other builds.

What broke, and the fixes
-------------------------

Four traps that the repair round had met on top-10 were in the ECO's
scripts and were mended before the first run. The placement step read the
extraction after the constraints, so the port budgets counted from a tree
without wires. It gave the resizer no parasitics source (EST-0027), and
its setup repair could remove buffers on a routed database (GRT-0703).
The route step, on a pin without access point (DRT-1231), started its
second try inside the first session, which would have held two copies of
the top in memory. The placement step now reads the extraction, the
constraints and the extraction again, sets the source to placement and
repairs setup with ``-skip_buffer_removal``. The route step ends with
status 3 for ``flow/eco.mk`` to start the next try, as the repair round
does. That try was needed once in the last run::

   [ERROR DRT-1231] Pin wd_data\[43\]_reg/SE does not have access point
   eco: router found no access to 1 pins, 23 nets around them stripped, routing again

The runs found the rest:

- The moved pin nets stayed dont_touch after the move, so no repair
  could buffer them along their new route. They are now left free, and
  repair_design put 126 buffers on 163 nets (177 slew violations).
- Nothing kept the repairs off the clock sinks. The sinks are now held
  through the design and setup repairs, and released for the hold repair,
  which held sinks stopped (RSZ-3009 on a flop's QN). The check that no
  clock net changed its pins looked at signal nets alone, and a probe
  that resized a flop passed it. It now takes every net.
- A swap of threshold voltage was counted as a change of pins, and its
  nets torn up. The kit draws every flavour alike, so the step now
  compares footprints, and such a cell keeps its wires.
- Hold was repaired to the flow's 12 ps, where top-10b was closed to
  4.9 ps, and 625 endpoints lay under the margin. The step now repairs to
  the base's own worst hold where that is lower (4.8 ps here).
- The incremental global route sent 30 of the moved pin nets east round
  slice 2 through the channel. It warned of congestion (GRT-0115) but
  wrote no report, and the stage printed 0 congested edges. The step now
  routes the nets without wires in a plain global route, deletes the old
  report before it and counts the one the router leaves.
- The router rewired clock nets. ``scripts/check_eco.py clock``
  compares the clock nets' wires in the base's and the ECO's DEF. It
  passes on the base against itself and on the ECO's DEF before its
  route, and fails on the last run.
- ``signoff/tcu_top_eco.toml`` lacked the partitions' views, the ring
  crossings and the constant outputs that ``signoff/tcu_top.toml`` lists,
  and kept an allowance for scan inputs that the base had removed.

Runs
----

Run 1 routed with the incremental global route. Runs 2 and 3 used the
plain route with the flow's 50 congestion passes. Run 2 stopped after its
detailed route on a guard for rewired clock nets, which became the check
above. Run 3 is the same database carried to GDS. A run with 10 passes
sent 41 pin nets down the margin and was stopped during its route.

.. list-table::
   :header-rows: 1

   * - Run
     - Minutes (eco, route, final)
     - Violations after each detailed-route pass
     - Clock nets rewired
   * - 1: incremental global route
     - 6.6, 60.5, not run
     - 9251, 831, 469, 116, 57, 26, 6, 2, 2, 0
     - 18
   * - 3: plain global route
     - 3.9, 99.2, 1.9
     - 7229, 440, then DRT-1231 and a new session: 7265, 442, 219, 40, 33, 23, 23, 0
     - 5

The placement step of run 3 took 9 pin repeaters off, moved 204 pins,
and added 128 cells and resized 451 (348 of its 636 resizes were swaps of
flavour). Setup repair reached -26.0 ps on its estimates and stopped at
the AW buffer's clock gate::

   base: m_axi_ inputs worst setup slack -46.8 ps at SS, m_axi_awready to u_aw_buffer.g_out_gated.u_out_gate.u_icg/ENA
   repaired: m_axi_ inputs worst setup slack -26.0 ps at SS, m_axi_awready to u_aw_buffer.g_out_gated.u_out_gate.u_icg/ENA
   repaired: worst setup -26.0 ps, worst hold -4.1 ps

The step printed 7 congested edges, which it read from the report that
the stopped 10-pass run had left; its own route warned of none. The
report is now deleted before the route.

Results against the base
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-10b, its repair round
     - top-10b with the 65% budget
     - ECO, run 1
     - ECO, run 3
   * - Setup at SS (worst path)
     - -1.8 ps
     - -46.8 ps (``m_axi_awready``)
     - -432.8 ps (``tf_axi_rdata[35]``)
     - -146.4 ps (``tf_axi_rdata[63]``), 168 endpoints
   * - Tag-fetch inputs / outputs at SS
     -
     - +44.2 / +50.8 ps
     - -432.8 / -159.8 ps
     - -150.1 / -78.8 ps
   * - NoC inputs / outputs at SS
     -
     - -46.8 / +26.3 ps
     - -39.7 / +29.3 ps
     - -41.6 / +30.4 ps
   * - Hold at FF
     - +4.9 ps
     - +4.9 ps
     - -3.5 ps
     - -3.7 ps (``m_axi_wready`` to ``u_w_buffer.credit_reg``)
   * - Pins over the 320 ps slew limit at SS
     - 0
     -
     - 71 (1,371 ps at most)
     - 38 (785 ps at most)

The base's figures are the repair round's own extraction, and top-10b
with the 65% budget is its own extraction timed by the ECO's placement
step. Run 1's figures are the route stage's; run 3's setup and hold are
sign-off's, its port groups and slew the route stage's (sign-off read the
same 38 pins).

The tag-fetch misses come from the routes. The slowest pin nets went
west from their cells to the 1.1 um margin beside slice 2, down it and
back east along the south strip (33 of them in run 3's guides). Their
input nets reach the input buffers unbuffered with up to 63 fF, where the
base's north nets had 47 fF at most. A plain global route of that
database in a fresh session, with 10 passes, sent none down the margin.
With ``pin_access`` run first it sent 41, as the stage's own 10-pass
route had, and a region adjustment on the margin changed nothing. The NoC misses do not come from the routes: ``m_axi_awready``
reaches the AW buffer's clock gate, whose clock comes early, and
``u_w_buffer.credit_reg`` is clocked 86 ps after the mean at FF, so the
65% budget leaves that path no window for both setup and hold while the
tree is frozen.

Late change checks
------------------

``scripts/check_eco.py`` as ``make eco-check`` runs it, with the clock
check beside it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - budget, both modes
     - PASS: 450 ``m_axi_`` ports at 65% of the period
   * - pins
     - PASS: 204 ``tf_axi_`` pins on the west half of the south edge, in the base's order, x unchanged
   * - count
     - PASS: 588 cells, 2.00% of 29,376 (128 added, 9 removed, 451 resized, 0 moved)
   * - latency
     - PASS: +0 cycles (AR 1 to 1, R 1 to 1)
   * - clock
     - FAIL: 5 of 1,578 clock nets rewired

Sign-off
--------

``signoff run signoff/tcu_top_eco.toml --only function,logic,timing,layout,lvs,project -j 4``
on run 3 (its first attempt was stopped from outside after 3 minutes and
was run again)::

   SIGNOFF FAIL tcu_top_eco (not signed off): 22 passed; failed: rtl, structure, crossings, ir, slack, electrical, constrained, record; not applicable: antenna, rebuilt, faults; not run: drc

Passed: frozen (ports, clock tree, outline and logic unchanged; it counts
128 added, 9 removed, 451 resized, 147 moved and 1,010 nets rerouted),
goals (``eco_disturbance_pct`` 2.50, at most 4), equiv, routing, LVS,
placement, grid, macros, clocks, sdc, exceptions, parasitics, power
(160 mW), bench, gatesim (24 of 24), mutants, coverage, levels, size,
design and lock.

Failed:

- slack: setup -146.4 ps at SS on 168 endpoints, output setup -82.5 ps
  on 21, hold -3.7 ps at FF on 2, as above.
- electrical: 38 pins over the slew limit at SS, 785 ps at most.
- rtl, structure, crossings and constrained: top-10b's netlist predates
  the RTL change of review row R11, so ``tf_axi_araddr[5:0]`` differ from
  the RTL, six listed constant outputs are not constant, and u_order's
  address bits 5:0 reach registers (24 crossings, 18 unconstrained
  endpoints). These are top-10b's, not the change's.
- ir: 11.2% on VDD and 16.2% on VSS, on top-10's grid, fed at the single
  bump points that ``signoff/tcu_top_eco.toml`` lists, where
  ``signoff/tcu_top.toml`` now feeds pads on the straps.
- record: ``runs/signoff.csv`` has no row for ``tcu_top_eco``, since a
  trial is not recorded.

Not run: DRC, and the ECO steps of ``make signoff`` beyond the checks
above (scan shift, ``top-clock``, summed IR drop); the ECO's SLVT share
was checked alone (18.3%, at most 35%). The flow's repair round, which
puts repeaters on pin nets over the slew limit, was not run on the ECO's
routed database. ``make eco-check`` does not call the clock check yet,
and CI has no case for it.
