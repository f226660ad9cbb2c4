slice-13: the slice rebuilt with the current scripts
====================================================

``tcu_slice`` was built again in a build folder of its own
(``make -f flow/flow.mk LEVEL=tcu_slice BUILD=<folder> final``), to see that
the scripts changed since slice-11 (the tree stage's restitch, the global
route stage's hold trim, the repair round of review rows R7 and R8) still
build it. Synthesis ran again and gave the same netlist, so the floorplan
to placement stages of slice-11 stood. The tree and global route stages ran
on three threads (cores 12 to 14) beside the top's route; the detailed
route was restarted on eleven (cores 0 to 10) once the top's stopped.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup SS
     - Hold SS / FF
     - Insertion SS / FF
   * - cts
     - 3.6
     - +52.5 ps
     - +6.9 / +4.0 ps
     -
   * - grt
     - 12.4
     - +23.8 ps
     - +7.9 / +4.5 ps
     - 368.3 / 220.1 ps
   * - route (8 passes: 10321, 1500, 1126, 89, 31, 29, 6, 0)
     - 47.4
     - +34.3 ps
     - +22.2 / +1.9 ps
     - 348.1 / 208.0 ps

The repair round found hold at FF 1.9 ps, under the 5 ps margin, and
nothing else: no pin over its slew limit, no hold buffer on a setup path.
It added 19 hold buffers, and its route took 5.6 minutes to 0
violations::

   repair: routed: setup_func_slow 34.3, hold_func_slow 22.2, setup_func_fast 142.7, hold_func_fast 1.9, ...
   repair: 0 of 0 hold buffers on setup paths removed
   repair: 19 cells added, 0 resized, 0 removed
   repair: 0 violations left by the router

After it: setup +34.2 ps at SS, hold +22.2 ps at SS and +5.0 ps at FF, no
pin over its slew or capacitance limit, insertion 348.2 ps at SS and
208.0 ps at FF. The final stage took 0.7 minutes.


Sign-off
--------

``signoff run signoff/tcu_slice.toml -j 12`` on slice-13 (commit 72cc207's
scripts, without ``--record``) passed 28 checks, among them slack (setup
+34.2 ps, hold +5.0 ps), electrical, clocks, equiv, LVS, power
(24.28 mW), IR, gatesim (24 of 24), mutants and coverage, and reported
DRC as an error: the session's stop of another DRC run also killed this
run's KLayout (SIGTERM in window 4). ``signoff run --only drc -j 14`` on
the same database then passed 3 of 3 items (36 of 99 windows drawn;
13,983 markers in 12 rules that stock blocks break too, not judged). So
every check passed on slice-13, but in two runs, not in one SIGNOFF PASS;
slice-11 at cac5666 stays the slice's signed-off run, and the next full
run of slice-13 decides.

A full ``signoff run signoff/tcu_slice.toml -j 5 --record`` on slice-13
(at 3e77145, whose flow scripts are those that built slice-13) then gave
SIGNOFF PASS in 14.7 minutes on five cores: 28 checks passed, among them
slack (setup +34.2 ps, hold +5.0 ps), power (24.28 mW), IR, gatesim
(24 of 24), mutants and DRC (36 of 99 windows drawn). Its figures replace
slice-11's in runs/signoff.csv, and slice-13 is now the slice's signed-off
run. Its routed views (``make slice-views``, 1.1 minutes for three
corners) have the same pins as slice-11's and are the views of top-12.
