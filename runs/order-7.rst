order-7: tcu_order pins kept clear of the staging pairs
========================================================

.. image:: order-7-cts.png
   :width: 400

The flow took ``tcu_order`` from synthesis towards global route on 5 threads
(``make order-grt BUILD=build THREADS=5``), with the pin placement below. The
outline (162.16 x 134.46 um), the macro positions and every setting are those
of run order-6, whose tree was built to 350 ps.

Cause
-----

The global route of the trial's tree did not converge. After its three
congestion iterations it left 2,759 overflow (M4 888, M5 1,033, M6 654), and
three rounds of 50 extra iterations did not clear it. The congested edges of
that report, counted in squares of 20 um, all lie on the two edges that the
staging pairs stand against:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 0 to 20
     - x 20 to 40
     - x 140 to 160
     - x 160 to 162
   * - 80 to 100
     - 130 (165)
     - 5 (5)
     - 42 (60)
     - 21 (43)
   * - 60 to 80
     - 418 (777)
     - 0
     - 213 (308)
     - 32 (68)
   * - 40 to 60
     - 197 (430)
     - 0
     - 5 (5)
     - 3 (3)

Each cell gives the congested edges and, in parentheses, their overflow.
Every other square is clear. Most entries are M6 edges over a register file
with a capacity of 6 and a usage of 9 or 10::

   violation type: Horizontal congestion
   	srcs: net:rd_data[98] net:rd_valid net:rd_entry[3] net:rd_data[96] ...
   	comment: capacity:6 usage:10 overflow:4
   	bbox = (2.8500, 72.3900) - (3.4200, 72.9600) on Layer -

The pin plan allowed the west and east pins anywhere from 5% to 95% of the
edge, but ``place_pins`` runs before any cell is placed and packs each group
into the slots nearest the middle of the core. All 574 west pins stood at
y 51.0 to 87.7 um and all 436 east pins at y 57.9 to 83.5 um (besides one
``nr_`` pin), so every one of them stood behind a register file (y 32.69 to
101.95 um). A ``fakeregfile_128x64`` blocks M1 to M4 over its outline, so
these nets could only climb to M6 in the 1.08 um margin and cross the macro
there, at about 16 nets per um against a capacity of about 10.

Fix
---

The west and east pins now stand in two stretches of each edge, from 3% of
the die height to the halo of ``u_low`` (4.03 to 31.61 um) and from the halo
of ``u_high`` to 97% (103.03 to 130.43 um). The write interfaces take the
south stretches (``flt_``, ``fe_``, ``al_wr_``, ``wd_`` on the west,
``naw_``, ``nb_``, ``nw_`` on the east) and the read interfaces the north
ones (``rd_``, ``al_rd_``, ``cfg_`` and ``nr_``, ``nar_``). Each stretch is
cut into runs of 24 pins in bus and bit order, and each run gets its own
region, so the pins are spread evenly and no longer packed.

A first placement of this kind (run order-7a) put the low 64 bits of each
data bus in the south stretch and the high bits in the north, next to the
staging half that holds them. That split the gated register banks behind the
buses between the stretches. The 16-bit strobe banks of ``u_write`` got clock
subtrees about 100 um long, and the tree came out at 380.7 ps with 88.6 ps of
skew and 210 port registers more than 30 ps from the mean. Setup at the tree
was -32.1 ps (TNS -799 ps) on ``al_wr_`` and ``wd_`` inputs, each with up to
five hold buffers. Keeping every bus whole in one stretch fixed most of it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - order-7a (buses split)
     - order-7
   * - Pins behind a register file, west / east
     - 574 / 435
     - 0 / 0
     - 0 / 0
   * - Placement overflowed tiles (first routability pass)
     - 882
     - 414
     - 643
   * - Setup after placement, SS, ideal clocks
     - 17.2 ps
     - 15.7 ps
     - 4.5 ps (``nar_addr[11]``)
   * - Global route of the placed database, 3 iterations
     - not run
     - 0 overflow
     - 0 overflow
   * - Insertion after the tree, SS / FF
     - 349.3 / 211.1 ps
     - 380.7 / 227.7 ps
     - 362.8 / 218.6 ps
   * - Register skew after the tree, SS
     - 39.3 ps
     - 88.6 ps
     - 66.4 ps
   * - Port registers beyond 30 ps of the mean, SS
     - 0
     - 210
     - 1
   * - Setup after the tree, SS
     - -5.5 ps (TNS -30.4 ps)
     - -32.1 ps (TNS -799 ps)
     - -9.5 ps (TNS -100.9 ps)
   * - Hold after the tree, FF
     - -21.0 ps
     - -15.5 ps
     - -18.0 ps
   * - Cells after the tree
     - 70,417
     - 70,789
     - 70,603
   * - Row utilization after the tree
     - 58.7%
     - 58.9%
     - 58.9%
   * - Global route of the tree database, 3 iterations
     - 2,759 (M4 888, M5 1,033, M6 654)
     - not run
     - 203 (M3 1, M4 158, M5 44), without pin access
   * - Global route in the flow
     - overflow after three rounds of 50 extra iterations
     - not run
     - overflow left after the first round of 50, second round running

The worst setup and hold paths after the tree are ``tf_rdata`` inputs, as in
order-6, and then the ``tf_`` outputs (-4.0 ps at ``tf_arvalid``). The
``make order-check`` run on the placed database passed 24 of 24.

Global route
------------

The global route stage of order-7 had not finished when this record was
written. Its first 50 extra iterations did not clear the overflow, and it
disabled the non-default rule of 39 clock nets before the second round. A
global route of the same tree database in a separate session, without pin
access and with 3 iterations, left 203 overflow, against 2,759 before::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              544621        284913           52.31%             5 /  0 / 158
   M5              535660        163780           30.58%             1 /  4 / 44

Its report keeps two congested edges, both at x 0 to 40 um and y 20 to
40 um, on nets of ``u_write.stage_data``, ``u_write.g_strobe`` and their
clock nets. The placed database, without the tree, routed with no overflow
in the same way. The remaining congestion is therefore in the south-west
corner, where the 2,048 strobe registers of ``u_write`` and their 128 clock
gates stand beside the 306 pins of the south-west stretch. Setup, hold and
the cell count after global route were not reached.

Open
----

The south-west corner still overflows in global route. Moving ``flt_`` and
``fe_`` (71 pins) to the north-west stretch, or a partial placement blockage
over the corner, are the next trials.

The tree of order-7 is 13.5 ps above the common insertion target of 350 +/-
5 ps, and its skew rose from 39.3 to 66.4 ps, so ``make order-clock
CLOCK_STAGE=cts`` fails at SS (``u_table.result_info[13]``, the register of
``res_fetch_error[1]``, at -41.6 ps). The strobe registers of ``u_write`` are
the latest registers of the tree, 24.5 ps after the mean on average against
8.8 ps in order-6, although they now stand next to the clock pin
(x 16.27 um). The tree builder balances gated against free branches
coarsely, and this needs a fix in the tree or a new common target.

The order of the pins along the west and east edges changed. It was never
set before, and it is now the order of the table above. The top must be
placed again on new views. The south-west and north-west stretches each
carry about 10 to 11 pins per um.

The flow's global route of this run was still in its second round of extra
iterations (97 in all) when the session ended, so its figures are not in the
run table.
