order-13: the order's route with a graded track reserve (stopped)
=================================================================

``tcu_order``'s global route and detailed route were run again from
order-12's tree database (its stages through the tree hard-linked into
``/var/cache/chittoor/build_order13``, ``make -f flow/flow.mk
LEVEL=tcu_order THREADS=7 -o synth ... -o cts route`` on cores 8 to 14),
with ``GRT_LAYER_ADJUSTMENTS = M2 0.4 M3 0.35`` over the flat 0.25, at
commit 72bb226. The question was whether the order's detailed route (88
minutes on eight threads in order-12, 66 of them in its first three
passes) has a cause that the track reserve removes.

The global route (23.9 min) had no overflow and used 66% of M2, 65% of
M3, 56% of M4, 45% of M5 and 43% of M6 (order-12: 62%, 59%, 50%, 36%,
36%); setup +15.8 ps at SS and hold -1.3 ps at FF against order-12's
+28.9 and +4.6 ps.

.. list-table::
   :header-rows: 1

   * - Detailed route pass
     - order-12 (8 threads)
     - order-13 (7 threads)
   * - 0
     - 40,307 violations, 2:51 CPU hours, 22.8 min
     - 31,675 violations, 2:27 CPU hours, 22.3 min
   * - 1, at 60% of its tiles
     - 23,506 violations, 14.0 min
     - 17,631 violations, 15.6 min

The route was killed for memory 46.7 minutes in, in pass 1, at 27.7 GB
(``dmesg``: out of memory, ``openroad.bin``), while the late change's
``signoff`` run and a CI run shared the 47 GB machine. Pass 0 left 21%
fewer violations for 14% less CPU; whether the whole route gets shorter was
not measured. The route has to be run again alone, or beside runs that
leave it 28 GB.
