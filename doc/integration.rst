Integration
===========

Chittoor-TCU is placed once for each DMA cluster, between the cluster's AXI4
master port and its NoC node. This page lists what the unit needs from the
blocks around it and what you receive with it. The ports and registers are
specified in :doc:`interface`.

What the unit needs
-------------------

AXI4 neighbours
~~~~~~~~~~~~~~~

The cluster, the NoC port and the tag-storage port must be reset with
``rst_core_n``. Every transfer in flight is lost in a core reset, so a far end
that kept its own state across it would wait for responses that never come.

The cluster must keep to AXI4: no burst crosses a 4 KB boundary, WRAP bursts
have 2, 4, 8 or 16 beats and an aligned start, FIXED bursts have at most 16
beats, and write data follows the order of the write addresses. The pointer
tag goes on ``s_axi_awuser[3:0]`` and ``s_axi_aruser[3:0]``. The cluster sizes
its outstanding depth on the hit latency of 10 cycles from address handshake
to check result.

The NoC must return ``m_axi_bid`` and ``m_axi_rid`` unchanged, since they
carry the unit's table entry numbers. The unit never lowers ``m_axi_bready``
or ``m_axi_rready`` outside reset. Reads keep one beat per cycle while the
NoC's read latency, from AR handshake to the first R beat, is at most about
90 cycles.

Tag storage
~~~~~~~~~~~

Tag storage must answer 64-byte reads (ARLEN 3, ARSIZE 4, INCR) at
``TAG_BASE`` + 64 x L for each line number L = address[39:11]. It may
interleave the beats of lines with different ARIDs but must return the lines
of one ARID in order, as AXI4 requires. It must hold a beat while
``tf_axi_rready`` is low. Beat k of a line holds bytes 16k to 16k+15, and the
tag of granule g = address[10:4] is bits 4g+3:4g of the line, with byte b in
bits 8b+7:8b. ``TAG_BASE`` is 64-byte aligned.

When the software changes tags that may be cached, it must write
``COMMAND.INVALIDATE`` after the change and wait for the write's answer.
Bursts accepted after that are checked against the new tags.

Register ring
~~~~~~~~~~~~~

The node ID strap ``ring_node_id[3:0]`` must be unique on its ring and stay
constant outside ``rst_ring_n``. The ring must carry one transaction at a
time, since the node drops a packet that arrives while it holds one.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk_core``
     - 1.1 GHz (0.909 ns) in functional mode, 10 ns in scan shift
   * - ``clk_ring``
     - 100 MHz, asynchronous to ``clk_core``, 10 ns in scan shift
   * - ``rst_core_n``
     - At least 6 ``clk_ring`` periods (60 ns), with both clocks running
   * - ``rst_ring_n``
     - At least 4 ``clk_ring`` periods (40 ns), with both clocks running

Either reset may be asserted alone, or both together in any order. After
``rst_core_n`` the slave port's address readies rise within 96 ``clk_core``
cycles, while every slice clears its address tags.

Physical view
~~~~~~~~~~~~~

The block is a rectangle of 227.07 x 341.82 um. Signals use M1 to M7, and M8 and M9 carry power. Place bumps on M9 at a
50 um pitch for each rail; the block's drop figures assume both rails in
columns at x = 25 + 50i um from the block's west edge, VDD in rows at
y = 25 + 50j um and VSS at y = 50 + 50j um, each a 16 um pad on the M9
straps under it. The static drop in the chip grid up to the block's
M9 must stay within what the chip allows for its own level, since the block
takes 2% of the 3% for its top grid and 1% inside each partition.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision
     - ECO revision
   * - ``s_axi_``
     - west edge
     - west edge
   * - ``m_axi_``
     - east edge
     - east edge
   * - ``tf_axi_``
     - north edge, west part
     - south edge, west half
   * - ``ring_``, ``fault_irq``, clocks, resets, scan
     - south edge, east half
     - south edge, east half

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load.
The budgets you must meet outside the block are the input and output delays
in the specification's port budget table: 45% on ``s_axi_``, 60% on
``m_axi_`` (65% in the ECO revision), 50% on ``tf_axi_``, and 40% in and 50%
out of the ring period on ``ring_`` and ``fault_irq``.

The scan ports are timed in both modes. While shifting they keep 70% of the
10 ns period outside. In functional mode they carry no data, and you only
need to hold ``scan_en`` low; the block times them there against a budget
of 20% outside, which its chains meet, rather than under an exception.

Hand-off views
--------------

Both revisions are delivered. Each has the same set of views, built from a
clean checkout by ``make views`` at the repository root, which writes each
level's routed views into ``$BUILD/LEVEL/views`` and the ECO revision's
into ``$BUILD/eco/tcu_top/views`` (Liberty one corner a session). ``make
slice-views``, ``make order-views``, ``make top-views
PARTITION_VIEWS=views`` and ``make eco-views`` write one level's each, and
the release run writes them all. The design is not signed off (see the
README's status and ``signoff/pending``). The newest views of the base
revision are those of slice-14 and order-16, built from a clean checkout,
and of top-19t on them (top-19, built from synthesis on the current RTL,
with its clock leaves trimmed on the routed database): all three give
SIGNOFF PASS and pass the project's own checks. The ECO revision has no
judged views on top-19t yet; its newest judged views are those of eco-3,
built on top-18, the RTL before the transaction table's lane limit, which
gives SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Layout for chip assembly, with the partitions and macros merged
   * - LEF
     - Abstract of the block: size, pins and obstructions
   * - Liberty
     - Timing model of the block at the sign-off corners
   * - Verilog netlist
     - Gate-level netlist of the top with the partitions as modules
   * - SPEF
     - Extracted parasitics of each level
   * - SDC
     - Constraints of each mode, ``LEVEL.sdc`` for ``func`` and
       ``LEVEL.shift.sdc`` for ``shift``

The figures that go with each revision (timing, IR drop and ECO disturbance
for every level) are in ``runs/`` and in the README's table of targets.

Revisions
---------

The base revision is the design as frozen. The ECO revision adds the two late
changes on the routed base database: the NoC budget of 65% and the tag-fetch
port on the west half of the south edge. The partitions and the clock tree
are the same in both. The ECO may add one register stage on the tag-fetch AR
channel, which adds one cycle to each tag fetch; run eco-1 needed none, and
its netlist keeps the base's tag-fetch latency. Everything seen at the other
ports is the same in both revisions.

Fit the revision that matches your floorplan: the base if the NoC node for
tag storage lies north of the block, the ECO if it lies to the south.

Sign-off
--------

The block is signed off when ``make signoff`` passes on one build folder.
From a clean checkout it builds every level to GDS, the late change from
the routed base, runs ``signoff`` on every level and revision, and runs the
project's own checks on the routed databases. The whole run takes hours, so
it is kept out of CI.

.. code-block:: sh

   make signoff BUILD=build

The steps form a graph that make runs side by side (``RELEASE_JOBS``, 6):
the slice and the order build at once, and each partition's ``signoff``
starts when its own build ends. The top is floorplanned, placed and clocked
on the routed slice's views and the order's views of its tree stage
(``order_cts_views``) while the order routes, and routed on the same views
once the order is built; the order's abstract is the same at its tree stage as routed (its
blockages cover its whole die on M1 to M6 and its pins are placed at its
floorplan), and the top's repair stage first proves the two abstracts the
same (``flow/same_abstracts.py``). The top's repair rounds and final stage
then time it on the order's routed views. The top's ``signoff`` starts once
both partitions' runs exist (the top's run reads them in the same folder),
and the late change builds from the routed base while the base's
``signoff`` runs. The order's build, the top's route and repair, the
late change and its ``signoff``
follow each other and set the run's length, so every other step runs under
``nice`` and takes only the cores that they leave idle. Each build runs at
a pinned thread count, ``SLICE_THREADS`` (7), ``ORDER_THREADS`` (10) and
``TOP_THREADS`` (14, the late change too), so that the builds repeat
exactly. Each ``signoff`` run takes ``SIGNOFF_JOBS`` (5) jobs, and the late
change's, which runs last, ``ECO_SIGNOFF_JOBS`` (10). Memory bounds the
overlap more than cores do: the detailed route peaked at 27.8 GB for the
order on eight threads (order-12), 9.5 GB for the slice on five
(release-1) and 22.9 GB for the top on seven (top-13), and an order route
that ran beside a ``signoff`` run and a CI run was killed for memory on the
47 GB machine (order-13). The router's memory hardly grows with its
threads, so the top's route waits for the order's whole build: beside the
order's repair rounds (28.3 GB) it took the machine to 47,986 of 48,327 MB
in the rehearsal top-15. Every step
runs even when an earlier one fails. Each step writes its log to
``$BUILD/signoff/logs/STEP.log``, and the run ends with its wall time and
one line for each step, in the order the steps ended:

.. code-block:: text

   slice_build      PASS    95 min  build/signoff/logs/slice_build.log
   slice_signoff    OPEN    48 min  build/signoff/logs/slice_signoff.log
   ir               FAIL     0 min  build/signoff/logs/ir.log

A step is OPEN when ``signoff`` ends with SIGNOFF OPEN, or when the step
failed and its name stands as a key in ``signoff/pending``. The target
fails unless every step passes.

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
     - Target
   * - ``slice_build``
     - ``make slice-views``
     - Every stage completes
   * - ``order_cts``, ``order_cts_views``, ``order_route``, ``order_build``
     - ``make order-cts``, ``make order-cts_views``, ``make order-route``
       and ``make order-views``
     - Every stage completes
   * - ``top_place``, ``top_route``, ``build``
     - ``make top-grt``, ``make top-route`` and ``make top-final``, each
       with ``PARTITION_VIEWS=views``, which reads the order's tree views
       up to the route (``ORDER_EARLY_VIEWS=cts_views``)
     - Every stage completes, and the early and routed abstracts are the
       same
   * - ``slice_signoff``, ``order_signoff``, ``top_signoff``
     - ``make slice-signoff`` and the others, into ``$BUILD/signoff/LEVEL``
     - SIGNOFF PASS, which includes the hit latency check of the top's
       testbench
   * - ``scan_slice``, ``scan_order``, ``scan_top``
     - ``tests/scan/shift.py`` on each ``route/final.odb``, the top with both
       partitions
     - SCAN PASS on every chain
   * - ``fourstate``
     - ``tests/fourstate/run.sh``
     - No control output unknown after reset
   * - ``flat``
     - ``make flat``, then ``scripts/check_targets.py flat``
     - Setup and hold slack of at least 0 ps in ``func`` and ``shift`` at SS
       and FF
   * - ``clock_slice``, ``clock_order``, ``clock_top``
     - ``make slice-clock CLOCK_STAGE=route`` and the others
     - The clock targets of the specification (Clocking, Targets)
   * - ``floorplan_slice``, ``floorplan_order``, ``floorplan_top``
     - ``scripts/check_floorplan.py`` on each ``route/final.odb``
     - The floorplan and scan targets, with a starting utilization of 52%
       for ``tcu_slice`` and 54% for ``tcu_order`` within 1 point
   * - ``slvt``
     - ``scripts/check_targets.py slvt``
     - At most 35% SLVT cells at each level
   * - ``ir``
     - ``scripts/check_targets.py ir``
     - Static drop of at most 2% on the top grid and 1% in each partition,
       and at most 3% for the top and any partition together, on each rail
   * - ``hit_latency``
     - ``scripts/check_targets.py latency``
     - A hitting write at most 12 cycles from ``s_axi_`` to ``m_axi_`` AW
   * - ``top_views``, ``eco_views``
     - ``make top-views PARTITION_VIEWS=views`` and ``make eco-views``
     - The hand-off views of each revision are written
   * - ``eco_build``
     - ``make top-eco``, the late change on the routed base, under
       ``$BUILD/eco``
     - Every stage completes
   * - ``eco_signoff``
     - ``signoff run signoff/tcu_top_eco.toml`` into
       ``$BUILD/signoff/tcu_top_eco``
     - SIGNOFF PASS, with the ``[frozen]`` figures against the base
   * - ``eco_scan``, ``eco_clock``, ``eco_slvt``, ``eco_ir``,
       ``eco_hit_latency``
     - The base's steps of the same name on the ECO revision
     - As for the base
   * - ``eco_budget``, ``eco_pins``, ``eco_disturbance``,
       ``eco_clock_wires``, ``eco_latency``
     - ``scripts/check_eco.py`` (``make eco-check``)
     - NoC budget at 65%, tag-fetch pins on the west half of the south edge,
       at most 4% of the top's cells added or moved, no clock net rewired,
       the tag-fetch path at most one cycle longer

Figures of the project's checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_targets.py`` reads figures that other tools have written
and holds them to the specification's limits. It prints a PASS or FAIL line
for each figure and exits with 1 when any fails or when an input is missing
or cannot be read.

The SLVT share is counted in the final netlist of each level
(``$BUILD/LEVEL/final/final.v``, written from the routed database). Every
ASAP7 standard cell counts, and tap, filler and decap cells, memories and
the partitions at the top are left out. The limit is in the specification's
Threshold voltage section.

The static drop of each rail comes from the items ``drop/VDD`` and
``drop/VSS`` of the ``ir`` check in each level's ``report.json``. The top is
fed at its M9 bumps and each partition at its own power pins. The figures
``ir_drop_pct`` and ``ir_drop_mv`` give only the worst rail, so they are not
used. ``signoff`` states each drop as a share of the supply of its power
corner, and the shares of two levels are added only when both were taken at
the same supply. The split of the 3% between the levels is in the
specification's Power grid and IR drop section.

The hit latency is the figure ``bench_max_hit_latency_cycles`` of the top's
run. The ordering table must see a hit by edge E10, and two fixed stages
lead from it to ``m_axi_``, so the limit at the port is 12 cycles.

Checking the checks
~~~~~~~~~~~~~~~~~~~

``make ci-scripts``, which is part of ``make ci``, runs
``check_targets.py`` on the hand-made inputs in ``tests/cases`` and needs no
routed data. Each check must pass on the good input and fail, for the reason
expected, on each bad one.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``slvt``
     - ``slvt_netlist.v`` (33.3% SLVT) with ``--limit 30``
     - FAIL at 33.3%
   * - ``slvt``
     - ``slvt_truncated.v``, a netlist cut off before ``endmodule``
     - FAIL, unreadable
   * - ``ir``
     - ``ir_tcu_order_over.json``, 1.08% on VDD
     - FAIL on the partition's 1%
   * - ``ir``
     - the good reports with ``--sum-limit 2.5``
     - FAIL on the sum of 2.55% on VDD
   * - ``ir``
     - ``ir_tcu_slice_cut.json``, an ``ir`` item that could not run
     - FAIL, unparsed
   * - ``ir``
     - a report that does not exist
     - FAIL
   * - ``flat``
     - ``flat_func.fast.hold_miss.csv``, -6.7 ps hold
     - FAIL
   * - ``flat``
     - three of the four tables
     - FAIL, a table is missing
   * - ``latency``
     - the good report with ``--limit 11``, and a report without the figure
     - FAIL
