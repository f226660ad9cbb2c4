top-10: the top placed, tree-built and routed on the routed partitions' views
===========================================================================

.. image:: top-10.png
   :width: 400

``tcu_top`` was built from synthesis on the views that ``make slice-views``
and ``make order-views`` wrote from the routed databases of slice-11 and
order-11 (``make -f flow/flow.mk LEVEL=tcu_top PARTITION_VIEWS=views
THREADS=6``, pinned to six cores beside the order's build on eight). It is
the first build of the top past global route. The global route stage was
run four times on the way, each after reading the previous one's paths;
the figures below name the attempt.

Causes found at global route
----------------------------

The tree stage ended at -0.4 ps setup at SS and +3.3 ps hold at FF, and
the global route stage's own repairs reached +0.4 ps and +5.0 ps, yet the
stage's last report read -45.7 ps and -28.3 ps (attempt a). Three causes
stood behind the difference.

Incremental routes moved the clock. Each legalization in the stage marks
the nets of every cell that it touches, and the incremental route after it
routes those nets again. A probe on the tree database ran one full global
route, one legalization with no new cell and one incremental route: 9,280
of 29,440 nets got new guides, 870 of the 1,547 clock nets among them. The
repairs had timed one clock and the report a different one. The stage now
locks every cell of the tree database through its legalizations when
``GRT_LOCK_PLACED`` is set (the top only), so that only the repairs' new
and resized cells move; with it the stage ended at +3.1 ps hold at FF
(attempt b).

The router does not keep clock nets to M4 and M5. On the first full
global route of the tree database, clock nets that drive only buffers had
2,490 um of guides on M2, 2,490 um on M3, 6,523 um on M4, 5,141 um on M5
and 359 um on M6 and M7, although the clock's range is set to M4 to M5
(``set_routing_layers -clock``) and the router counts them as clock nets
(GRT-0019). ``clknet_branch3422``, the branch to the partitions' clock
pins, runs 65 um along M2. The tree stage times these nets on M4 and M5
wires, so registers behind them are clocked up to 60 ps from the tree
stage's estimate. The cause inside the router was not found, and the flow
does not work round it; the port registers are brought back instead.

Port registers. Each register on a port path that the first global route
clocks more than 30 ps from the mean now goes to a copy of the leaf buffer
of the same clock and gate, within 80 um, whose registers the route clocks
nearest the mean. Joined to that leaf itself, the 45 tag-fetch read
registers of attempt c all went to one leaf, which then drove 65
registers; a copy of the leaf's buffer among them, up to 20 registers to a
copy, keeps that leaf's arrival on a short net (attempt d: 6 registers of
``u_r_buffer``, 53.7 ps late at SS, on one copy).

Tie cells. Synthesis leaves one TIEHI and one TIELO for the level; the
TIELO net spread over 183 x 171 um to 21 inputs and reached them with
974 ps of slew. The top's placement step now splits them
(``repair_tie_fanout``), 2 tie cells into 25.

.. list-table::
   :header-rows: 1

   * - Global route attempt
     - Setup SS (TNS)
     - Hold SS
     - Hold FF
     - Slew pins
   * - a: as committed before this run
     - -45.7 ps (-893.2)
     - -32.2 ps
     - -28.3 ps
     - 24
   * - b: tree cells locked
     - -110.3 ps (-1473.5)
     - +18.4 ps
     - +3.1 ps
     - 28
   * - c: and port registers joined to leaves near the mean
     - -12.6 ps (-180.5)
     - -5.6 ps
     - -15.6 ps
     - 28
   * - d: leaf copies, tie cells split (tree built again)
     - -19.5 ps (-184.4)
     - +5.5 ps
     - -18.5 ps
     - 2

Attempts a to c ran on the same tree database; d placed and built the tree
again after the tie split. In b the hold repair buffered the NoC read
inputs (``m_axi_rdata`` to ``nr_data``) by up to eight BUFx2 and left setup
at -110 ps there.

What the inputs' setup costs. The input budgets count from a register
near the mean, whose clock path the analysis takes late (+5% derate) while
it takes the capturing register's early (-5%). With the top's registers
padded to the partitions' pins plus their 350 ps inside, the mean is
about 700 ps at SS, so that alone costs an input path about 70 ps:
``m_axi_rdata[40]`` launches at 742.0 ps and its register captures at
635.5 ps in attempt d. The remaining 37 ps is that register's own skew.

Detailed route
--------------

The route stage ran on attempt d's database on 6 threads (cores 8 to 13,
beside the order's repair round and sign-off on 8) in 113 minutes, with a
peak of 14.9 GB. The router took 17 passes to reach 0 violations::

   15793, 4146, 3432, 757, 307, 200, 159, 57, 26, 26, 12, 7, 6, 6, 1, 1, 0

The last six violations from pass 10 on lay in one spot, x 21 to 24 um and
y 102 to 104 um, inside the router fence of slice 3 (``router3``, a band
6 um tall). A 6 x 6 um window there holds 291 cells, so that fence is
filled past what its pins can be reached with after the repairs' buffers;
the passes of stubborn tiles cleared them.

On the extracted wires the routed top read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (attempt d)
     - Routed
   * - Setup at SS (TNS)
     - -19.5 ps (-184.4)
     - -35.9 ps (-908.5), ``m_axi_rdata[40]`` to ``nr_data[40]``
   * - Hold at SS / FF
     - +5.5 / -18.5 ps
     - -7.7 / -5.8 ps
   * - Shift: setup SS, hold FF
     - not reported
     - -4.3 / +0.7 ps
   * - Pins over their slew limit
     - 2
     - 80 (worst ``wire723/A`` at 403 ps)
   * - Mean insertion at SS / FF
     - 694.5 / 423.0 ps
     - 652.2 / 398.5 ps

The routed tree reaches the registers 42 ps earlier at SS than the
global routes' estimate. The worst setup paths are the same NoC read
inputs as at global route (R4).

The repair round on that database found the 80 pins over their limit and
split 3 nets: a 3-load net across 119 um and two nets of 90 and 95
loads. Twelve nets with a single load, among them tag-fetch read data,
were not split, since the split moves half of the loads and a single load
needs a repeater instead. It then added 41
cells and resized 138 for setup and hold.

Checks on the routed database
-----------------------------

On the route stage's database, before the repair round:

- ``scripts/check_floorplan.py tcu_top`` passes 48 of 48, with the tree
  stage's restitch of chains 14 and 15 in place (the ``floorplan_top`` row
  of ``signoff/pending`` is removed).
- ``tests/scan/shift.py --level tcu_top`` with the final databases of
  slice-11 and order-12 as partitions: ``SCAN PASS tcu_top: 16 chains, 6034
  own flops, 181 s``.

Repair round and GDS
--------------------

The repair round (30.9 minutes) routed its nets in 27.5 minutes (1,474,
103, 80, 11, 2, 2, 0 violations) and rewired 5 clock nets. On its
extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the repair round
   * - Setup at SS (TNS)
     - -35.9 ps (-908.5)
     - -35.4 ps (-256.7)
   * - Hold at SS / FF
     - -7.7 / -5.8 ps
     - +12.4 / +5.0 ps
   * - Pins over their slew limit
     - 80
     - 12
   * - Cells
     - 29,449
     - 29,490

The final stage first stopped on the partitions, which had no layout to
merge; the top's settings now name the partitions' routed GDS
(``FINAL_BLOCK_GDS``, commit b432977), and the stage wrote the top's GDS,
netlist and SPEF in 1.3 minutes. The route stage ran with the views of
slice-11 and order-11; the repair round and the final stage read the
views that ``make order-views`` wrote from order-12, whose pins come from
the same floorplan stage as order-11's.

Sign-off
--------

The top's first full ``signoff run signoff/tcu_top.toml -j 14 --record``
ran on the final database at commit b432977, on cores 0 to 13, beside the
slice's and the top's clock figures on core 14. Its checks as they ended::

   PASS  bench        16 of 16 items passed
   FAIL  structure    25 constant outputs not listed under [[allow]]; 4 allow entries for the scan inputs match nothing
   FAIL  crossings    1,079 clk_core / clk_ring crossings (func) and 65 (shift) with no [[crossing]] entry
   OPEN  electrical   9 pins over at SS, worst wire723/A 403.4 ps
   OPEN  slack        setup/func/SS -34.7 ps, m_axi_awready to u_aw_buffer.g_out_gated.u_out_gate.u_icg/ENA, 25 of 9,487 endpoints
   ERROR macros       the partitions' [[macro]] entries gave no lef and no lib
   FAIL  gatesim      24 of 25: the 24 gate-level runs pass, and the pending row for them must go
   ERROR power, ir    the corner SS has no Liberty for tcu_order, tcu_slice
   PASS  routing      6 of 6
   PASS  clocks       16 of 16
   FAIL  constrained  the partitions have no Liberty view; 2,635 endpoints unconstrained in each mode
   FAIL  lvs          u_slice2 and u_slice3, the flipped slices, are not at their place in the GDS
   FAIL  drc          2 of 61 items: the same two cells, and 42,685 markers in 11 rules in the south strip
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   PASS  mutants, coverage, equiv, rtl, sdc, exceptions, corners, parasitics, grid, placement, size, design, lock, goals
   SIGNOFF FAIL tcu_top (not signed off): 17 passed; failed: gatesim, structure, crossings, macros, power, ir, drc, lvs, constrained; open: slack, electrical

The run took 26 minutes, 1,563 seconds of them in DRC.

LVS and DRC. The GDS stream read the partitions' LEF by paths relative to
the project, which KLayout takes from the DEF's folder; it found none,
made empty stand-ins, and placed the two flipped slices a slice's height
below their place, over the top's own cells in the south strip, where the
printed DRC markers lie. The stream now makes every LEF path absolute
(commit ea39273); streamed again by hand with it, the top's GDS has the
die's proportions (the picture above), and ``signoff run --only lvs`` on
the same database with that GDS passes every LVS item (7 of 7, 1,183 s;
the partitions traced to their pins), failing only on the pending row for
the miss, which is removed. The flow's final stage and DRC were not run
again.

Hold passed at every corner in both modes. After the run the partitions'
views are named in ``signoff/tcu_top.toml``, and ``signoff run --only
macros`` passes 11 of 11 with them; power, IR and the constrained check
were not run again. The stale allow entries for ``scan_in[12..15]`` were
removed. Every other miss stands in ``signoff/pending`` with its cause as
far as it is known.

``make top-clock CLOCK_STAGE=route`` (with ``make slice-clock
CLOCK_STAGE=route`` first, whose figures the top's check reads) fails: 29
port registers at SS and 1 at FF lie outside 30 ps of the mean, from
-39.5 ps (``u_regs.armed_reg``) to +36.3 ps (``u_r_buffer.out_valid_reg``);
nine are NoC read data registers at -30.0 to -30.7 ps::

   clock: tcu_top route slow clk_core 5928 registers, mean 652.5 ps, from 612.8 to 703.2 ps, skew 90.4 ps
   clock: tcu_top route fast clk_core 5928 registers, mean 398.6 ps, from 373.4 to 458.3 ps, skew 84.9 ps

Not done
--------

- No flat timing of the routed hierarchy, no summed IR drop, no views of
  the top, and no late change on this base.
- The top's stages key on the partitions' views, which order-12's views
  replaced after the top's route started, so the next ``make top-*``
  builds the top again from synthesis.

Repair round on sign-off's parasitics (top-10b)
-----------------------------------------------

After the sign-off run, the repair round ran once more on top-10's final
database with that run's parasitics (``PARASITICS_FROM``), with the
changes of review rows R7 and R8: the resizer estimates the nets that it
changes from placement while every other net keeps its extracted wires,
hold buffers that a setup path pays for and hold no longer needs are taken
out (``flow/hold_trim.tcl``), and pin and single-load nets over their
slew limit get a repeater. It ran on six threads (cores 0 to 5) beside the
top's next build::

   repair: routed: setup_func_slow -35.4, hold_func_slow 12.4, setup_func_fast 123.1, hold_func_fast 5.0, ...
   repair: 12 repeaters on nets of one load
   repair: 101 of 625 hold buffers on setup paths removed
   repair: 12 cells added, 3 resized, 101 removed
   repair: wires of 129 nets with changed pins stripped
   repair: edited, before the route: setup_func_slow 0.0, hold_func_slow 12.4, setup_func_fast 139.0, hold_func_fast 5.0, ...
   repair: route and fill took 26.3 min

The router needed seven passes (864, 64, 24, 2, 1, 1, 0 violations). On
the extracted wires after the route:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-10 (sign-off run)
     - top-10b, the round's own view
     - top-10b, extracted after the route
   * - Setup at SS
     - -34.7 ps
     - 0.0 ps
     - -1.8 ps
   * - Hold at SS / FF
     - +12.4 / +5.0 ps
     - +12.4 / +5.0 ps
     - +11.3 / +4.9 ps
   * - Pins over their slew limit
     - 9
     - not counted
     - 0

The round's view now lies 1.8 ps from its extraction, where the first
round's lay 35 ps from it. Its first attempt stopped with GRT-0703 in the
resizer's own buffer removal, which merges the global routes of two nets;
the round now takes the buffers out by database edits and runs the setup
repair without buffer removal. The final stage and sign-off were not run
on top-10b, since its grid misses the IR limit (below).

IR drop of top-10's grid
------------------------

``signoff run --only constrained,power,ir`` on top-10 with the partitions'
Liberty named: power passes (159.86 mW), and the constrained check left 18
register inputs behind ``u_order``'s tag-fetch address bits 5:0 (review row
R11). IR missed::

   fail drop/VDD: 10.923 % (at most 2), 68.8 mV at lk_mask[66]_reg (2.619, 99.09)
   fail drop/VSS: 16.182 % (at most 2), 102 mV at lk_mask[4]_reg (2.619, 251.1)

The worst drops lay at the west ends of the channels below and above
``u_order``, and grew along them from the vertical channel between the
slices. With each bump as a 16 um pad (five points on its strap) the south
strip's VSS drop fell from 33 to 11 mV, and with both rails' bumps on
shared columns the west region's VSS drop fell from about 30 mV to 6 mV
(``--only ir``: 10.0% and 13.5%, the channels unchanged). The partitions'
own pins then read 20 to 27 mV on VDD (slices) and 14 to 17 mV (order).

Probes of the grid with OpenROAD's own solver (``analyze_power_grid``) on
the top's grid database, with each partition at its sign-off power and the
top's 13 mW spread over its tap cells, gave these worst drops (mV, VDD /
VSS); the solver's model is not sign-off's and its figures only compare
grids:

.. list-table::
   :header-rows: 1

   * - Grid
     - Channel ends
     - Slices' pins
     - ``u_order``'s pins
   * - top-10: M8 1.6 um every 10.8 um for each rail, M9 1.6 um every 10.8 um
     - 52 / 48
     - 21 / 16
     - 14 / 17
   * - halos off the edges that face a channel
     - 2 / 2
     - 22 / 16
     - 14 / 16
   * - and M9 4.0 um every 10.8 um
     - 3 / 3
     - 16 / 14
     - 3 / 13
   * - M8 0.8 um and M9 2.0 um every 5.4 um, pads on every strap under them
     - 2 / 2
     - 14 / 12
     - 3 / 7
   * - and M8 1.6 um wide (the grid of run top-11)
     - 2 / 2
     - 11.2 / 9.1
     - 2.9 / 7.1

The channel ends came from the macro grids' halo: it kept the core's M5
straps 1.08 um off each partition, and the first rows of a channel lie in
that band, so their rails met no strap and were fed along M1 and M2 from
the vertical channel (review row R9).

The final stage ran on top-10b (2.9 minutes), and ``signoff run --only drc``
on it was started with one job; sign-off cut the layout into 161 windows and
checked them one after another at about two minutes each, so the run was
stopped after 28 windows. Their raw KLayout reports held 33,377 markers,
most in rules that the partitions' own sign-off runs also meet
(V5.M6.AUX.2, V4.M5.AUX.2, M4.S.5); sign-off's verdict on them was not
reached, so DRC on the fixed stream stays unjudged. Flat timing of top-10b
is in the README.
