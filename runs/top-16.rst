top-16: the top's global route stage and first repair round with the closure margins (probe)
==========================================================================================

Probes of the top's changes for its three misses on top-15 (runs/top-15.rst): port skew 51.8 ps from the
``tf_address_n`` registers, setup -2.4 ps at SS on ``s_axi_`` inputs, and flat hold -5.2 ps across
``u_order``'s read data. Each probe ran at four threads at the lowest priority beside the release run,
on top-15's databases in the rehearsal folder (review rows R26 to R28). The fourth run of the repair
round below ran the scripts of commit b21f6b1; the others ran the intermediate versions that they name. None of the probes was routed, so no figure here is a routed or
sign-off figure.

The tree and global route stages
--------------------------------

The tree stage and the global route stage from top-15's placement, with the closure constraints' 3%
early derate on the partitions' arcs and a setup margin of 5 ps (R27), and a first version of the pad
removal at the global route stage, which commit b21f6b1 does not keep (the scripts of 36a9d40 with those
changes; runs.csv names them so):

.. list-table::
   :header-rows: 1

   * - Figure at the stage's end
     - top-15
     - top-16 (probe)
   * - Tree stage: setup at SS, hold at FF
     - -38.8, -6.9 ps
     - -24.3, -6.9 ps
   * - Global route stage: setup at SS, hold at FF (the probe's hold with the derate)
     - -11.9, -13.0 ps
     - -7.3, -6.5 ps
   * - Global route stage: overflow, cells
     - 0, 28,330
     - 0, 28,487
   * - Minutes
     - 6.1 and 6.9 (14 threads)
     - 10.3 for the global route stage (4 threads)

At the global route stage the pad removal took two pads out above the ``tf_address_n`` registers
(predicted 51.1 to 8.1 ps from the mean) and two each above two other chains (42.2 to 20.7 ps, 43.5 to
22.4 ps). On the second of those, ``u_r_buffer.out_valid_reg``, the global routes' estimate had the
register 42 ps late, where top-15's route clocked it 5.6 ps early; ``make top-clock CLOCK_STAGE=grt`` on
the probe then put it 94.4 ps early. The estimate of the top's long clock wires at that stage is no guide
for a pad, so the removal moved to the repair round, on the routed parasitics (R26).

The first repair round
----------------------

Five runs of the first round's edits (``flow/repair.tcl``, ``REPAIR_ROUND=1``), each stopping before the
route session:

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Outcome
   * - 1
     - top-15's final database on its sign-off run's parasitics (``PARASITICS_FROM``)
     - pads out; the trim took out ``hold4831`` after the round's full estimate, and the hold repair
       stopped with EST-0104 (the same without the pad removal)
   * - 2
     - the same, with the estimate made again after the trim
     - the setup repair stopped with RSZ-0074 on ``u_w_buffer.g_out_gated.u_out_gate.enable`` (its global
       route reached one of two pins); the same without the trim, and with a setup margin of 0
   * - 3
     - top-15's routed database on its route stage's extraction, as the release run's first round,
       with a global route of the changed nets between the hold and setup repairs
     - the round's clock check stopped: three branch buffers of ``clknet_branch3565`` turned from R180
       to MX in that global route (found by printing their orientation after each step)
   * - 4
     - the same without that global route
     - ran through its edits in 1.2 min
   * - 5
     - the pad removal alone on the routed database and sign-off's parasitics, in a session of its own
     - two pads out, 36 registers predicted within 8.4 ps of the mean

The fourth run's figures, the round's own view (extracted wires on unchanged nets, placement estimates on
changed ones), against top-15's first round on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-15, round 1 (no derate, margin 0)
     - top-16, run 4 (derate, margin 5)
   * - Routed before: setup at SS, hold at SS, hold at FF
     - -11.5, -16.9, -16.1 ps
     - -11.5, -31.0, -24.5 ps
   * - Edits
     - 258 cells added, 41 resized
     - 432 added (11 repeaters, 33 shift and 386 functional hold buffers, 1 setup buffer), 101 resized,
       3 removed (two pads and one hold buffer); RSZ-0064 (hold not repaired to its margin everywhere)
   * - Before the route: setup at SS, hold at FF, shift hold at FF
     - +0.3, +0.2, +5.9 ps
     - +1.8, +0.1, +5.6 ps

With the derate the top's own figures read hold about 8 ps lower at FF on the partitions' edges than
sign-off does, so +0.1 ps there stands for about +8 ps without it. On sign-off's parasitics the closure
constraints read hold -4.9 ps at FF on top-15, against the -5.2 ps that flat timing read.

Not run: the round's route session (about 20 GB, which did not fit beside the release run's top route),
the second round, the final stage, sign-off, flat timing and ``make top-clock`` on the result.
