order-2: repair_design stall in the tcu_order placement
=======================================================

The place stage of run order-1 stopped in ``repair_design``, which sat at its
first progress line for 29 minutes on one thread::

   [INFO RSZ-0027] Inserted 866 BUFx4_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 686 BUFx4_ASAP7_75t_L output buffers.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     74952

The global placement log of that run names the only signal net of unusual
size::

   [WARNING GRT-0281] Net clk_core has a large fanout of 5851 terminals.
   [WARNING GRT-0281] Net scan_en has a large fanout of 14575 terminals.

``scan_en`` reaches the SE pin of every ``SDFHx1`` and every clock gate, 14,574
loads, and after ``buffer_ports`` a single ``BUFx4`` drives all of them. The
stall was reproduced on order-1's placed database with the slow corner alone
and a fanout limit of 24: the repair passed 55,000 of its 75,000 nets in about
a minute and then stopped at that net. The fast corner was not the cause, but
it did not help either. Its Liberty files lack some arcs that the slow ones
have (``STA-1111`` warnings for every ``XOR2`` and ``HAxp5`` cell), and hold is
not repaired before the clock tree. A second attempt with ``-buffer_gain 4``
printed that the option is deprecated and made no progress in seven minutes.

The flow now does two things in the placement stages:

- ``flow/place.tcl`` splits ``scan_en`` ahead of the repair, with one
  ``BUFx4`` for each 20 um bin of its loads (57 groups on this database), so
  that the repair sees nets of a few hundred loads.
- Global placement and placement load the slow corner alone
  (``PLACE_CORNERS``).

The trial below also set a fanout limit of 24. Run slice-2 showed that the
limit builds chains of small buffers on select nets, so the flow sets none.

.. list-table::
   :header-rows: 1

   * - Figure on order-1's database
     - Before
     - After
   * - ``repair_design`` time
     - stopped after 29 min, unfinished
     - 284 s (and 79 s for the split)
   * - Buffers inserted, cells resized
     - none
     - 4,041 and 2,101
   * - Slew and fanout violations found
     - not reported
     - 1,755 and 956, all repaired
   * - Worst setup slack at SS, before legalization
     - none
     - -664.6 ps (TNS -773.5 ns)

The slack belongs to the older RTL of order-1 (16 miss-merge entries), was
read before detailed placement and includes the fanout chains. It only shows
that the repair now ends. The
current RTL's figures are in run order-3. The shift mode's timing of the split
enable was not checked.
