top-12r: two more repair rounds on top-12, the grid's via stacks and the port registers' clock
==============================================================================================

Run top-12r takes top-12's final database (runs/top-12.rst) through two
more repair rounds, in a build folder of its own whose earlier stages are
copies of top-12's. Both rounds ran on ten threads (cores 0 to 9) at commit
c1d9e08's scripts::

   make -f flow/flow.mk LEVEL=tcu_top PARTITION_VIEWS=views THREADS=10 BUILD=<folder> \
     PARASITICS_FROM=<parasitics> ECO_LOAD_HOLD=1 ECO_PORT_WINDOW=35 [ECO_FLAT_HOLD=<list>] \
     -o synth -o floorplan -o scan -o pdn -o gplace -o place -o cts -o grt -o route final

Round 2 repaired against top-12's sign-off parasitics with flat timing's
hold list of top-12, and round 3 against round 2's own extraction.

Flat timing of top-12
---------------------

``make flat`` on top-12 with slice-13 and order-12 read, between
registers, setup -15.4 ps at SS (the top's own ``lk_addr`` path) and hold
+0.1 ps at FF in the functional mode, and +0.1 ps at FF in shift. Six
endpoints lay within the 5 ps hold margin at FF, two of them inside
``u_order`` (4.0 and 4.8 ps), which the round leaves alone. No boundary
path missed hold, so R13's miss of top-10b did not recur.

The grid's via stacks
---------------------

Sign-off's DRC of top-12 failed M6.W.2 and M7.W.2. The M5 to M8 stacks of
the grid left M6 pads 1.536 um tall, and the stacks from ``u_order``'s M6
pins to the M9 straps left M7 pads 1.998 um wide, where each layer allows
640 nm across its direction (review row R15). ``flow/grid_vias.tcl``
counted them on top-12's final database and replaced them in round 2::

   grid_vias: VIA56_14_1_114_114 leaves 1.536 um of M6 across its direction, at most 0.640
   grid_vias: via6_7_120_1600_14_1_114_114 leaves 1.514 um of M6 across its direction, at most 0.640
   grid_vias: via7_8_2000_288_3_18_114_114 leaves 1.970 um of M7 across its direction, at most 0.640
   grid_vias: via6_7_2000_288_3_16_114_114 leaves 1.998 um of M7 across its direction, at most 0.640
   grid_vias: 10596 placed vias over a maximum width, 4 via kinds, replaced

The copies keep 6 of 14 cut rows on the M5 to M8 stacks and 4 and 6 of 16
and 18 columns on the order's stacks, at the same origins. That was not
enough. Sign-off of round 3's database still found M6.W.2 at all 977
stacks, and 151 markers of a new rule::

   rule/M6.W.2 fail 977 of 'Max. vertical width of M6 : 640nm' at (33.78, 165.78) ...
   rule/V7.M7.EN.1 fail 151 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (39.18, 166.52) ...

pdngen had also filled the middle of each M5 to M8 stack with an M6
rectangle as tall as the M8 strap (3,823 of them), and the M7 to M8 vias
above the narrowed ones kept 14 rows of V7 cuts, whose end cuts lost the
M7 enclosure that the old 14-row pad below had given. The mend now clips
those rectangles to the stack's pads, gives the vias above a narrowed one
the same cut array (5,744 vias), and runs in the final stage, since no
signal wire needs a new route for it::

   grid_vias: 3823 rectangles over a maximum width, clipped
   grid_vias: 5744 vias of the same stacks given the same cut array

For the next build the top's grid script limits the same connections in
pdngen (six rows, four columns). Its pdn stage on top-12's floorplan left
no via and no rectangle over the limit, since pdngen sizes its fill to the
limited stack.

The port registers' clock
-------------------------

Sign-off's port skew of top-12 failed at SS: 100 of 1,563 port registers
lay more than 45.45 ps from the mean, ``nr_data[23]_reg`` at +59.8 ps. The
late registers all hung below one BUFx2 balance buffer
(``clkbalance_0_593470``), on whose net the global route stage had put five
copies of a leaf buffer for the registers it moved (review row R16)::

   7   17.2  112.6   62.2  669.6 ^ clkbalance_0_593470/Y (BUFx2_ASAP7_75t_L)
  20   18.9   43.4   69.3  738.9 ^ clkbuf_port_2/Y (BUFx8_ASAP7_75t_L)

Round 3 resized it on the routed parasitics::

   repair: clkbalance_0_593470 (BUFx2_ASAP7_75t_L) feeds the leaves of 122 port registers outside 35 ps;
     as BUFx5_ASAP7_75t_L the port registers' largest offset is 35.0 ps (u_w_buffer.credit_reg), against 59.8 ps

No register was moved, since none was left outside 35 ps. The buffer's
input and output nets were routed again with their rule, and the router
rewired three more clock nets (``clknet_0_u_ar_slice.skid_clk``,
``clknet_3_6__leaf_clk_core_regs``, ``clknet_leaf_65_clk_core_regs``).

The global route stage now resizes the same buffer after its moves. Run
on top-12's tree database (five threads), it picked a BUFx12f, which took
the largest offset on its estimate from 64.8 to 25.7 ps, and the stage
ended at -53.7 ps setup (TNS -100.5) and +4.4 ps hold at FF, where
top-12's global route stage had ended at -61.0 ps (TNS -346.6) and
-1.6 ps.

The rounds
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12 (round 1)
     - Round 2 edits, own view
     - Round 2 routed
     - Round 3 edits, own view
     - Round 3 routed
   * - Setup at SS (TNS)
     - -15.4 ps (-53.5)
     - +0.2 ps
     - -5.4 ps (-7.6)
     - +0.2 ps
     - +0.2 ps (0)
   * - Hold at SS / FF
     - +7.3 / -9.8 ps
     - +8.4 / +3.1 ps
     - +8.0 / +4.8 ps
     - +8.0 / -0.3 ps
     - +8.0 / +4.7 ps
   * - Cells added, resized, removed
     -
     - 24, 7, 7
     -
     - 1, 13, 76
     -
   * - Nets routed again
     -
     - 68
     -
     - 105
     -
   * - Route: minutes, violations after each pass
     -
     -
     - 24.2; 370, 22, 8, 7, 7, 0
     -
     - 22.7; 329, 43, 27, 6, 6, 10, 0
   * - Clock nets rewired
     -
     -
     - 0 of 1,252
     -
     - 5 of 1,252 (2 on purpose)

Round 2 put 16 hold buffers on the D pins of the top's own hold misses
and of flat timing's list (``ECO_LOAD_HOLD``, ``ECO_FLAT_HOLD``), and
passed over three endpoints whose setup slack could not pay for one,
among them ``u_ar_buffer.out_valid_reg`` (20.9 ps). Its trim took 7 of 140
hold buffers off setup paths. Round 3's resize moved the NoC read data
registers' clock about 25 ps earlier, so their hold buffers were no longer
needed, and the trim took 76 of 724 off setup paths. The flow's own
hold figure at FF read about 4.5 ps harsher than sign-off's on the same
parasitics in top-12 (-9.8 against -5.3 ps), so the round's -0.3 ps before
its route was not taken as a miss.

Sign-off runs
-------------

Four full runs of ``signoff run signoff/tcu_top.toml -j 10`` judged the
folder (cores 0 to 9), with the top's rows taken out of
``signoff/pending`` beforehand, since every listed top miss was expected
to pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Result
   * - a
     - round 3, final stage of commit c1d9e08
     - SIGNOFF FAIL, 27 passed: drc (M6.W.2 977, V7.M7.EN.1 151) and levels
   * - b
     - round 3, final stage of commit d73b2d3 (one narrowed array a stack)
     - SIGNOFF FAIL, 28 passed: levels
   * - c
     - the same
     - stopped after its IR check failed: 2.33 % on VDD, 2.08 % on VSS
   * - d
     - round 3, final stage of commit a6710a9 (as many arrays as fit)
     - SIGNOFF PASS, 29 passed, with ``--record`` (57 min, DRC 51 min of it)

Run b passed DRC (258 rules, no class beyond a stock block's), LVS,
slack, clocks and the rest. Its figures::

   slack    setup/func/SS +0.2 ps (u_aw_slice.out_data[23]_reg to lk_mask[99]_reg)
            hold/func/FF +2.9 ps (m_axi_awready to u_aw_buffer.head_pointer[1]_reg)
            setup/shift/SS +10.9 ps, hold/shift/FF +2.9 ps
   clocks   port_skew/func/SS 35.6 ps (at most 45.45), nr_data[23]_reg at 676.4 ps, mean 640.8 ps
            port_skew/func/TT 31.0 ps, FF 34.8 ps; clock slew at TT 37.0 ps (at most 60)
   ir       VDD 1.053 % (6.63 mV), VSS 1.524 % (9.60 mV), at most 2 %
   power    62.9 mW

Levels failed because the slice's own run (slice-13's) had been made with
its build folder outside the repository, so its report named no GDS among
its inputs. The slice's run was repeated on ``build/`` with
``build/tcu_slice`` linked to slice-13's folder (SIGNOFF PASS, 29 passed,
the same figures), alongside run b, whose levels check had read the
folder before that run ended. ``signoff run --only levels`` then passed
both partitions.

Run c, the same database with the slice's run in place, failed IR::

   FAIL  ir  drop/VDD: 2.3256 % (at most 2), 14.7 mV at u_slice0 (55.31, 296.46)
             drop/VSS: 2.0754 % (at most 2), 13.1 mV at u_slice2 (55.136, 53.73)

With the slice's run found, each slice draws its own run's power (24.3 mW),
so the grid carried 160 mW where runs a and b, and top-12's run, had left
the slices out. The worst points are the slices' supply pins, whose M5 to
M8 stacks the mend had cut from 14 cuts to 6. The mend now places as many
narrowed arrays as fit in each old pad, 0.1 um apart, which gives the
slices' stacks 12 cuts and ``u_order``'s stacks two arrays of four
columns::

   grid_vias: 14419 vias of 5298 stacks replaced by 28838 narrowed arrays
   grid_vias: 3823 rectangles cut into 7646 pieces over the arrays' pads

Run c was stopped during its DRC, and run d judges that database. Its IR
check passed with the slices' power::

   PASS  ir  drop/VDD 1.88 % (11.9 mV) at u_slice0 (55.31, 296.46), drop/VSS 1.60 % (10.1 mV) at u_slice2

Run d passed every check, levels and DRC included, with the figures of
run b but for IR and power, which now counts the partitions (160.06 mW).
The drop that top-12 would have read with the slices' power was not
measured. The picture is of run d's database.

Project checks
--------------

On the same folder, with slice-13 and order-12:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat``
     - PASS: func setup +10.9 ps at SS, hold +4.0 ps at FF; shift hold +5.2 ps at FF
   * - scan shift of the top (``tests/scan/shift.py``)
     - PASS, 48 checks
   * - top floorplan (``scripts/check_floorplan.py``)
     - PASS
   * - SLVT share
     - PASS: slice 7.2 %, order 10.8 %, top 17.7 %
   * - summed IR drop (``check_targets.py ir``, run d's report)
     - PASS: top and slice 2.549 % (VDD) and 2.244 % (VSS), top and order 2.392 % and 2.135 %, at most 3 %
   * - hit latency
     - PASS: 12 cycles, at most 12
   * - ``make top-clock CLOCK_STAGE=route``
     - FAIL: 22 port registers outside 30 ps at SS (-27.4 to +35.6 ps), 1 at FF (+34.0 ps)

The specification holds port registers to 30 ps of the mean, where
sign-off allows 45.45 ps. The late ones are the NoC read data registers
below the resized buffer and the AW and W buffers' flops. A fourth round
with ``ECO_PORT_WINDOW = 28`` resized the feed to a BUFx12f (those
registers within 23.5 ps of the mean on the routed parasitics) and moved
six flops of the AW and W buffers to a copy of a leaf near the mean; the
next call of the resizer's parasitics estimator then stopped OpenROAD
with signal 11 (``est::EstimateParasitics::computeAverageCutResistance``).
A probe repeated the crash with the moves alone and one
``est::estimate_parasitic_net`` after them, on any net, while round 3,
which resized without moving, estimated its nets normally. The cause
inside the estimator was not found, so the round was not routed, and the
miss stands in ``signoff/pending``.

The four-state run, the partitions' scan shift (slice 12 and order 22
checks) and floorplan checks, and their clock figures (``make
slice-clock`` and ``order-clock`` at ``CLOCK_STAGE=route``) pass on the
same folder. The project checks ran on round 3's database before the
second grid mend, which changed only grid vias and rectangles. The top's
routed views (``make ... views``: LEF, Liberty at SS, FF and TT, GDS,
netlist, SPEF, SDC) were written in 1.7 minutes from run d's database. The late change was not run on
this base.
