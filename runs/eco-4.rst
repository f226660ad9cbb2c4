eco-4: the late change on top-19, not finished
==============================================

eco-4 is the late change built by ``make top-eco`` on top-19's final database (runs/top-19.rst, commit
2143340), on 10 threads, in top-19's clone, beside top-19's sign-off run and the project's checks. It is the
first late change on the RTL of 6b48ac6. It has no sign-off run; its second repair round stopped with an error, and the session ended.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - ECO step
     - 2.9
     - pins moved and pin repeaters placed as on eco-3
   * - Route
     - 31.2
     - 0 violations; setup -35.4 ps at SS on the moved tag-fetch outputs (``slack_tf_axi_out``), tag-fetch inputs
       -3.3 ps, NoC inputs -1.8 ps, hold 0.0 ps at FF; 7 clock nets rewired
   * - Repair round 1
     - not recorded
     - routed setup -22.4 ps at SS, hold +0.4 ps at FF
   * - Repair round 2
     - stopped
     - its setup repair stopped with RSZ-0074 (net ``_09106_``, three pins in two neighbouring routing
       cells, on its stored global route) before any edit, as its log (saved in the next session) shows

eco-3's route on top-18 read -84.3 ps and its two repair rounds ended at +4.5 ps. The base must change again for
its own clock check (``clock_top``), so the change is to be built again on that base and then signed off with
``signoff/tcu_top_eco.toml`` (``eco_signoff`` in signoff/pending).
