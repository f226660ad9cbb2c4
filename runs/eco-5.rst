eco-5: the late change on top-19t, three builds, none signed off
================================================================

eco-5 is the late change built by ``make top-eco`` on top-19t's final database (runs/top-19t.rst) in
top-19t's clone, on 8 threads, three times with different pin repeaters. None reached a routed database
that meets setup, so none was signed off. Each build ran its ECO step, its route and one or two repair
rounds; the figures are the flow's own (setup at SS, hold at FF, on the route's or the round's extraction).

.. list-table::
   :header-rows: 1

   * - Build (commit)
     - Pin repeaters, setup target of the rounds
     - Route
     - Repair round 1 (estimated before its route; routed)
     - Repair round 2
   * - 1 (c2a605b)
     - BUFx4 on all 198 moved pin nets; 25 ps
     - 42.8 min; tag-fetch outputs -35.4 ps (``tf_axi_araddr[23]``), inputs -3.3 ps, NoC inputs -1.8 ps
     - 41 cells added, 439 resized; +3.1 ps and hold -4.1 ps; routed -21.6 ps (``tf_axi_araddr[23]``:
       its BUFx4 repeater took 151.1 ps at SS to drive 34.2 fF to the pin), hold -3.6 ps, route 20.3 min
     - 16 cells added, 149 resized; estimated -1.4 ps, hold -0.1 ps; stopped during its route
   * - 2 (da3e026)
     - BUFx12f on all pin nets; 25 ps
     - 24.1 min; inputs -351.0 ps (``tf_axi_rdata[37]``: 76.1 fF behind its repeater, whose wire took
       569.5 ps), outputs -235.6 ps (``tf_axi_arid[1]``: 77.8 fF from the output buffer to the repeater)
     - stopped at its start
     -
   * - 3 (b6dcb4f)
     - BUFx4 on the inputs, BUFx8 on the 63 outputs; 25 ps
     - 18.8 min; outputs -53.9 ps (``tf_axi_araddr[20]``: 43.8 fF from its BUFx4 output buffer to the
       repeater), inputs -6.4 ps, NoC inputs -2.1 ps
     - 35 cells added, 437 resized; +2.6 ps and hold -4.5 ps; routed -44.1 ps, hold -2.4 ps, route 14.7 min
     - 23 cells added, 197 resized; estimated -3.1 ps, hold -5.6 ps; stopped during its route

The rounds judge the nets that they change on their placement estimate, and the moved tag-fetch nets
route longer than that estimate: each first round's figure before its route was 25 and 47 ps better
than its route gave. A target of 25 ps did not help: the resizer stopped at +3.1 ps and +2.6 ps on its estimate
(its worst endpoints then on the NoC ready paths, ``u_ar_buffer.head_pointer[1]_reg`` and
``u_aw_buffer``'s output gate enable), the first rounds resized 437 and 439 cells, and hold
at FF went from +1.7 ps after the route to -3.6 ps after the first build's round. eco-4 (runs/eco-4.rst, target 5 ps, on top-19) had routed -22.4 ps after its first
round with hold +0.4 ps, and its second round stopped with RSZ-0074; the repair stage now repairs
again without rebuffering on that error (c2a605b), which a run of eco-4's second round on its saved
database took (setup -22.4 ps before, +0.2 ps estimated after, 1 cell added and 5 resized; not routed).

The cause of the second build's long wires behind the BUFx12f repeaters was not found. The repeaters stood
where the ECO step puts them (198 of them between x 11.7 and 50.6 um and y 99.1 and 127.4 um, the repeater
of ``tf_axi_rdata[37]`` at 48.8, 101.5 um, its pin at 53.7, 0 um).

The flow now goes back to BUFx4 on every pin net and the flow's setup margin, and runs up to three
repair rounds for the change (6ef697a); eco-6 is the build with that setting (runs/eco-6.rst).
