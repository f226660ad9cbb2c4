top-17: the top on the new RTL, placed and routed on slice-14 and order-16, not finished
=========================================================================================

The top was built from a fresh clone of the commits named below on the routed views of slice-14 and the
tree views of order-16 (runs/order-16.rst), stage by stage with ``flow/flow.mk`` on 14 threads. It is the
first top on the RTL of commit 158ba0a (review rows T1 and T2). Its global route stage ran three times, each
on the same tree database, as the findings below changed the flow; the route then ended clean, and the repair
stage did not end. No sign-off run, flat timing, clock check or late change ran on it.

Global route stage
------------------

.. list-table::
   :header-rows: 1

   * - Try (commit)
     - What it did
     - Result
   * - 1 (158ba0a)
     - port register moves, then the resize of their leaf feeds
     - stopped at its setup repair: the resizes took the NoC read data feed from BUFx16f to BUFx2 and three
       balance pads to BUFx24, port registers within 86.6 ps of the mean against 82.9 before, setup -95.9 ps
       inside the top (R30)
   * - 2 (f6f5d22)
     - no resize; pads above early port registers; parallel copies of clock buffers with a pin over 250 ps
     - setup -23.5 ps, hold -59.0 ps at FF: the copies moved a 120 um feed's wire to their own inputs
       (533 ps) and clocked ``u_aw_buffer`` 114 ps after the mean at FF (R31)
   * - 3 (8508e0d)
     - a repeater midway on the two clock nets over 200 ps at SS, 12 port registers moved, 19 pads in 10
       chains above early port registers (R29)
     - setup -12.5 ps at SS, hold -26.1 ps at FF, no overflow, no slew violation; 9.2 min

The third try's worst hold paths were the NoC ready inputs into ``u_w_buffer.credit_reg`` and
``u_aw_buffer``, whose clock the tree brings about 45 ps after the port registers' mean at both corners,
with no leaf within reach:

::

   grt: port register u_w_buffer.credit_reg at +44.9/+46.6 ps from the mean, no leaf within reach
   Endpoint: u_w_buffer.credit_reg        -26.1   slack (VIOLATED)

Route
-----

The route ended with 0 violations after 5 passes in 39.3 min, so the bound of 30 passes (R32) was not
reached. It read setup -31.3 ps at SS, hold -14.4 ps at FF, and nine data pins over the slew limit (none on a
clock net). The worst setup paths are the NoC read data inputs, counted from the reference register that the
global route had put nearest the mean and the route clocked about 63 ps after it; on the routed parasitics
the 128 ``nr_data`` registers lie from -35.2 to +6.1 ps of the mean at SS (a probe with
``port_registers::pad`` at ``APPLY`` 0, which found one leaf of 20 that two more pads would bring within
8.3 ps).

Repair
------

The first repair round read the routed database at setup -31.3 ps and hold -29.8 ps at FF, took one balance
pad out above each of two late groups of port registers (4 registers up to 62.7 ps from the mean, predicted
18.3 ps after, and 36 up to 49.1 ps, predicted 22.2 ps),
put repeaters on 10 nets of one load, and read setup -6.8 ps and hold -14.4 ps at FF before its route. Its
route first stopped on the output net of a removed pad (R33, mended in 1fe89cf); run again, it routed clean
in 12.3 min, but the routed database read setup -45.7 ps at SS and hold -26.0 ps at FF. Its worst paths after that route were again the NoC read
data inputs (-45.7 ps on ``nr_data[70]``, the reference register clocked at 705.1 ps and ``nr_data`` at
606.8 ps) and, inside the top, ``u_aw_slice.out_valid_reg`` to ``u_router.g_slice[1].u_credit.taken_reg``
(-30.6 ps), launched at 742.4 ps and captured at 585.0 ps: the register tree spreads over about 160 ps at
SS, and the NoC master's registers alone over about 100 ps. The second round's
setup repair then stopped with RSZ-0074 on ``u_aw_buffer``'s output gate enable, whose global route reached
one of its two pins. The top now runs one round (336da60). Changing the round count started the top's tree
stage again, because the repair command was an exported ``REPAIR_`` variable and so a setting of the earlier
stages (mended in e451f87); that rebuild was stopped.

.. image:: top-17.png
   :alt: tcu_top of top-17 after its route, drawn by the route stage (flow/layout_image.py)

Not run on top-17: the final stage, views, sign-off, flat timing, ``make top-clock``, scan shift, the
floorplan and SLVT checks, and the late change. The top's misses in ``signoff/pending`` are still those of
release-2, the last top that a sign-off run judged.
