top-19t: top-19 with its port-register clock leaves trimmed
===========================================================

top-19t is top-19's repaired and routed database (runs/top-19.rst) after the new trim stage
(``flow/clock_trim.tcl``, commit 324808e) and the final stage again, in top-19's clone, with
``flow/flow.mk LEVEL=tcu_top PARTITION_VIEWS=views THREADS=14 trim final``. Nothing was placed or routed
again: the stages up to the repair reported up to date by content, and the trim stage read the repair
stage's last extraction (its third round's).

The trim stage answers ``make top-clock`` on top-19, which failed at FF: ``u_r_buffer.out_valid_reg``
(``s_axi_rvalid``) at +30.5 ps from the mean against the window of 30 ps. The repair stage's second and
third rounds route their windows again, clock nets included, after the first round's pad removals have
been judged, so no round was left to catch it.

Trim
----

On the repair stage's extraction, with both corners loaded, five port registers lay outside the stage's
window of 27 ps (``TRIM_WINDOW``, 3 ps inside the check's): four below ``clkbuf_leaf_74_clk_core_regs``
(``u_r_buffer.out_valid_reg``, ``credit_reg``, ``head_pointer[0]_reg`` and ``head_pointer[2]_reg``, +23.9 to
+24.0 ps at SS and +30.5 to +30.6 ps at FF) and one below ``clkbuf_leaf_86_clk_core_regs``
(``u_r_buffer.popped_reg``, +28.9 ps at FF). The stage swapped both leaves from ``BUFx8_ASAP7_75t_L`` to
``BUFx8_ASAP7_75t_SL``, the same layout with a lower threshold, which changes no wire. Its own timing
left every mode's worst setup and hold at both corners as before (setup +5.4 ps at SS and hold +5.2 ps at
FF on its own engine). The four registers on leaf 74 came to 28.5 ps and ``popped_reg`` to 27.4 ps, so
the stage ended with five port registers still outside its own 27 ps, all inside the check's 30 ps: a
faster flavor was the only step that it tries, and the leaf was at the fastest. The stage took 1.9
minutes and the final stage 1.7.

Sign-off and the project's checks
---------------------------------

``make top-signoff SIGNOFF_ARGS="-j 5 --record"`` ran once on the final database at 324808e, in 62 minutes
beside the late change's build, with the specification's lock in reach of the clone:
**SIGNOFF PASS tcu_top, 29 checks** (lock included; frozen, antenna, rebuilt, faults and record not
applicable). It wrote the ``tcu_top`` rows of ``runs/signoff.csv``; against top-19's, setup and power
changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-19t
     - top-19
   * - Setup at SS, hold at FF
     - +10.8 ps (``s_axi_bready`` to ``u_b_queue.out_data[8]_reg``), +5.2 ps
     - +7.8 ps, +5.2 ps
   * - Port skew (FF, the worst corner), clock slew at TT
     - 28.5 ps (``u_r_buffer.head_pointer[2]_reg``), 34.8 ps
     - 30.6 ps, 34.8 ps
   * - Static drop (VDD, VSS), power
     - 1.883%, 1.604%, 160.10 mW
     - 1.883%, 1.604%, 160.09 mW
   * - DRC, LVS, equivalence, bench, gate-level runs (24 of 24), mutants, coverage
     - pass
     - pass

The project's own checks on the same database, in the same clone:

- ``make top-clock CLOCK_STAGE=route PARTITION_VIEWS=views``: at SS the 1,065 port registers lie from -23.1
  to +18.5 ps of the mean and at FF from -10.4 to +28.4 ps: **passes** (top-19: +30.5 ps at FF).
- Flat timing (``make flat``): func setup +33.2 ps at SS and hold +4.3 ps at FF between registers, shift
  hold +5.1 ps at FF: passes, as on top-19. With ports included, func setup reads +0.5 ps at SS (top-19:
  -0.8 ps), outside the check, which judges paths between registers.
- Scan shift through 16 chains (6,162 own flops), floorplan, SLVT share (16.7%, 5,024 of 30,144 cells),
  summed static drop (at most 2.549%, VDD with the slice) and hit latency (12 cycles): pass.

The top's hand-off views were written by the views stage's own commands (``flow/views.tcl``, one session
a corner and the shift view) run outside ``flow/stage.py``, because the stage chain of this clone was broken:
the project's checks ran ``make -f flow/flow.mk LEVEL=tcu_top views`` after ``flow/repair.tcl`` had changed
(commit c2a605b), which made the repair stage stale, and it ran the repair stage again on 4 threads for 62
minutes before it was stopped. Its rounds one and two overwrote the repair folder's database, logs and
extraction; the trim and final folders, which top-19t's sign-off read, were not touched. The repair
folder therefore no longer holds top-19's repair outputs, and a rebuild of this clone through the flow
would run the repair stage again. The rerun's first round made the same edits as top-19's (194 cells
added, 9 resized, 2 removed; estimated setup +7.8 ps at SS and hold -2.3 ps at FF before its route).
