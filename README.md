# Chittoor-TCU

Chittoor-TCU is the DMA memory-tag check unit of a mobile SoC. It sits
between one DMA master cluster's AXI4 port and the NoC, and checks every burst
against the 4-bit allocation tags of the 16-byte granules that it touches. A
failing write is dropped and a failing read returns SLVERR, or the master's
mode passes the access and logs a fault. The unit is built in ASAP7 for
1.1 GHz at the SS corner (0.63 V, 100 C): a top level, four copies of a
hardened tag-cache slice (`tcu_slice`, 4 SRAMs each) and a hardened ordering
partition (`tcu_order`, 4 register files).

![tcu_top routed, with its four slices and u_order, run top-12r, the best routed base (not signed off)](runs/top-12r.png)

## Status

The design is not signed off. It is signed off when one `make signoff` run
from a clean checkout gives SIGNOFF PASS at every level and the project's
own checks pass. No such run has yet passed every level. The newest builds
of every level from a clean checkout are slice-14 and order-16 (commit
5edbf04, runs/order-16.rst) and top-17 on them (the top's RTL and flow of
commit 8508e0d with the repair route's fix of 1fe89cf, runs/top-17.rst),
run by the release run's steps rather than by one `make signoff`. Each
miss stands in `signoff/pending` with its figure.

| Level | Newest build from a clean checkout | Misses |
|---|---|---|
| `tcu_slice` | slice-14: SIGNOFF PASS, setup +36.5 ps at SS, hold +5.2 ps at FF, clock slew 37.8 ps at TT, 24.27 mW | none |
| `tcu_order` | order-16: SIGNOFF PASS, setup +9.9 ps, hold +4.9 ps, clock slew 52.4 ps at TT (60 allowed), port skew 23.7 ps, static drop 0.895%, 50.42 mW | none |
| `tcu_top` | top-17 on the RTL of 158ba0a: routed clean in 39.3 min at setup -31.3 ps at SS and hold -14.4 ps at FF; its repair stage did not end (the second round stopped with RSZ-0074), so no sign-off run judged it | not judged; the last top that sign-off judged, release-2 (cab132e, earlier RTL), failed hold (-11.9 ps at FF on `m_axi_awready`), the Liberty slew on ten clock pins of one leaf feed and one M6 short, with DRC not ended |
| Own checks | slice-14 and order-16: scan shift, clock and floorplan pass; the top's were not run on top-17 | release-2: flat hold -4.0 ps at FF (func) and -1.7 ps (shift) across u_order's read data; top port registers -31.5 to +41.3 ps of the mean at SS (`make top-clock`, 30 ps window) |
| Late change | not run on top-17; on release-2's base routed at setup -565.9 ps at SS | repair and sign-off not run to the end |

The CI rehearsals of this pass failed twice in the slice's mutant run with
"Text file busy" from the sign-off command's launcher, both under a load
of about 30 threads on 15 cores; the same run alone passed, and a whole rehearsal of
`.ci/run` from a fresh clone of e451f87 on the idle machine passed in 601 s. The
landed CI runs have not shown it.

The top's RTL changed after the freeze at commit 158ba0a for review rows T1
and T2 (the last free table entry's turn, and the NoC address buffers'
credit loop), each with a testbench run that fails before the change
(`lanes` and `rate`). The partitions' RTL is unchanged.

The earlier databases order-12 and top-12r gave SIGNOFF PASS in their own
sign-off runs (at 9da94c9 and a6710a9), but they were assembled by hand
and are not signed off: order-12 was rebuilt from its tree stage on
order-11's earlier stages with its repair started by hand
(runs/order-12.rst), and top-12r's database was built by the scripts of
several commits (runs/top-12r.rst). top-12r is on the RTL before 158ba0a.
The last whole `make signoff` run, release-2 (cab132e, runs/release-2.rst),
passed the slice and failed the order on clock slew at TT and the top on
hold, clock-pin slew and one short.

Each figure names the run and commit that made it, and each run's record is
in `runs/`. Figures of order-12 and top-12r come from the hand-assembled
databases, which are not signed off. The known misses stand in
`signoff/pending`.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| One 128-bit beat per cycle each way on hits (`bench_hit_beat_pct` at least 100) | 100 | `signoff --only bench` of the top, `tcu_top_tb +test=workload` | d21858b |
| One burst per cycle in each direction with one-beat hitting bursts (goal `bench_min_one_beat_burst_pct` at least 100) | 100 (512 of 512 in each case; 0.87 each way with one-beat reads and writes both offered every cycle, review row T3, open) | `signoff --only bench` of the top, `tcu_top_tb +test=rate` | 158ba0a |
| A burst waiting for the last free table entry is served (goal `bench_max_last_entry_wait_cycles` at most 100) | 56 cycles at most | `signoff --only bench` of the top | 158ba0a |
| One lookup per slice per cycle (`bench_lookup_pct` at least 100) | 100 | slice-13's signoff run | 3e77145 |
| Hit result in the ordering table within 10 cycles of address accept, bursts up to 4 KB | 4 KB hitting write: AW on `m_axi_` 12 cycles after `s_axi_`, the table at E10 plus 2 fixed stages (the bench fails it above 12) | `tcu_top_tb +test=workload` | d21858b |
| Benches, mutants 85% of 30 and 70% of 20, coverage 90% | all benches pass (slice 15 runs, order 12 with the mid-traffic reset, top 12 runs and 16 items with `lanes` and `rate` inside the entries run); mutants caught at the default draw: slice 100% and 95%, order 100% and 100%, top 100% and 100%; coverage slice 100% / 100%, order 100% / 100%, top 99.87% / 99.44% | slice-14, order-16, `signoff --only design,bench,mutants,coverage` of the top | 5edbf04, 5edbf04, 158ba0a |
| Gate-level runs of the synthesized and final netlists | slice 24 of 24; order 24 of 24, the mid-traffic reset run included; top 24 of 24 | slice-13, order-12, top-10 | 3e77145, 9da94c9, b432977 |
| Routed partitions: DRC, LVS, equivalence | slice and order: 0 violations, pass, pass | slice-13, order-12 | 3e77145, 9da94c9 |
| Setup at SS and hold at FF, func and shift, on extracted parasitics | slice +34.2 ps and +5.0 ps; order +6.6 ps and +4.0 ps; top +0.2 ps and +2.9 ps | slice-13, order-12, top-12r (sign-off run d) | 3e77145, 9da94c9, a6710a9 |
| Data slew, capacitance and fanout | slice: no pin over; order: no pin over; top: no pin over (318.4 ps at most, against 320) | slice-13, order-12, top-12r (sign-off run d) | 3e77145, 9da94c9, a6710a9 |
| Static IR drop at SS, 1% in a partition, 2% at the top, 3% summed | slice 0.665% (4.19 mV); order 0.531% (3.35 mV); top 1.88% (VDD, 11.9 mV) and 1.60% (VSS, 10.1 mV) with bumps as 16 um pads and the partitions' own power; summed 2.549% / 2.244% (top and slice), 2.392% / 2.135% (top and order) | slice-13, order-12, top-12r (sign-off run d) | 3e77145, 9da94c9, a6710a9 |
| Flat timing of the routed hierarchy, paths between registers (`make flat`) | func: setup +10.9 ps at SS, hold +8.0 ps at SS and +4.0 ps at FF; shift: hold +8.0 / +5.2 ps | top-12r (round 3) with slice-13 and order-12 | c1d9e08 |
| Clock insertion, one target for the partitions, 350 ps at SS and 211 ps at FF | slice 348.2 / 208.0 ps routed; order 352.0 / 214.1 ps (`make order-clock CLOCK_STAGE=route` passes) | slice-13, order-12 | 72cc207, 9da94c9 |
| Port registers within 30 ps of the mean | slice: none outside; order: none outside (-27.1 to +23.8 ps at SS; order-14 from a clean checkout -19.6 to +24.5 ps); top routed: 22 outside at SS (-27.4 to +35.6 ps) and 1 at FF (`make top-clock` fails); sign-off's port skew 35.6 ps at SS, within its 45.45 ps | slice-13, order-12, top-12r (sign-off run d) | 3e77145, 9da94c9, a6710a9 |
| Clock slew at TT at most 60 ps | slice 37.8 ps and order 52.4 ps from a clean checkout (the order's global route stage splits clock nets over 50 ps at TT, R25); top 37.0 ps on top-12r; release-2's order 66.2 ps (failed, before the split) | slice-14, order-16, top-12r (sign-off run d), release-2 | 5edbf04, a6710a9, cab132e |
| `tcu_top` own cells, about 10,000 | 22,512 synthesized, 29,867 routed | top-12r | c1d9e08 |
| `tcu_slice` cells, about 22,000 each | 17,222 synthesized, 19,343 routed | slice-13 | 72cc207 |
| `tcu_order` cells, about 20,000 (60,000 planned from trial synthesis) | 65,325 synthesized, 71,516 routed | order-12 | 9da94c9 |
| All placed cells, about 118,000, and 20 SRAMs | about 178,755 (4 x 19,343 + 71,516 + 29,867, routed), 20 SRAMs | slice-13, order-12, top-12r | |
| Die area goals: slice 9,670, order 22,030, top 78,400 um2 | slice 9,574 um2; order and top at their fixed outlines (162.16 x 134.46 and 227.07 x 341.82 um) | slice-11 | cac5666 |
| Row utilization 52% (slice), 54% (order) at the floorplan | fixed outlines; 57.5% and 59.2% routed | slice-11, order-12 | 18e36cf, 9da94c9 |
| SLVT at most 35% of cells | slice 7.3%, order 10.8%, top 16.7% at global route | slice-11, order-12, top-10 | |
| Late change: tag-fetch pins on the west half of the south edge, NoC budget 65% in and out | 204 pins moved, order and spacing kept (`eco_pins` passes); setup -10.2 ps at SS and hold -4.1 ps at FF on the NoC ready inputs after one repair round (open, `signoff/pending`) | eco-1, sign-off run b | 642921f to aef64f8 |
| Late change: at most 4% of the top's cells added or moved, clock tree frozen, partitions untouched | 1.73% (257 added, 183 removed, 76 resized, 0 moved); `[frozen]` ports, clock tree, outline and logic pass; 17 of 1,245 clock nets rewired by its route (`eco_clock_wires` fails, open) | eco-1, sign-off run b | 642921f to aef64f8 |
| Late change: tag-fetch path at most one cycle longer | +0 cycles; no register stage added, so the ECO netlist is proved against the base RTL (`equiv` passes) | eco-1, sign-off run b | aef64f8 |
| Late change: static IR drop, LVS, DRC | 1.88% (VDD) and 1.60% (VSS) at the base's bump pads; LVS and DRC (161 of 805 windows, as sign-off draws them) pass; summed with each partition at most 2.549% | eco-1, sign-off run b | aef64f8 |
| Routing time | top 189 min of detailed routing on 10 threads (43 passes) and repair rounds of 22 to 24 min (top-12, top-12r); top 95.5 min on 7 threads (31 passes) with the route-time settings (top-13); the late change's route 55.5 min on 8 threads and its repair round's 21.8 min (eco-1); slice 47 min on 11 threads (slice-13), 95 min on 5 threads (8 passes) beside the order's on 8 (slice-11); order 88 min on 8 threads (7 passes) and a repair round of 49 min, beside the top's route on 6 (order-12); from a clean checkout, slice 88.5 min on 5 threads and order 76.0 min on 8 with the graded reserve, repair rounds of 13.0 and 30.1 min (release-1); top-13's second round 17.9 min on 8 (top-13r2); order 43.6 min on 10 threads (6 passes) and repair rounds of 22.7 and 20.4 min, top 52.5 min on 14 threads (7 passes, no tail) and repair route sessions of 12.0 min, in the schedule's rehearsal (order-14, top-15); in the release run, slice 78.8 min on 7 threads (15.4 GB peak), order 54.3 min on 10 (28.5 GB) and a repair round of 41.8 min, top 72.9 min on 14 (60 stubborn-tile passes, one short left on M6 at u_order's `tf_rdata[31]` pin) (release-2); slice 85.8 min on 7 threads, order 60.1 min on 10, top 39.3 min on 14 (5 passes, clean) (slice-14, order-16, top-17) | top-12, top-12r, top-13, eco-1, slice-13, slice-11, order-12, release-1, top-13r2, order-14, top-15, release-2, slice-14, order-16, top-17 | 172143d, c1d9e08, 72bb226, 642921f and 1cb3383, 72cc207, 18e36cf, 9da94c9, 08e3a2f, 1c977f3, 3730cf3, cab132e, 5edbf04, 8508e0d |
| Release run within six hours, SIGNOFF PASS at every level | release-2 (the new graph, from a clean checkout): slice SIGNOFF PASS (build 100 min, sign-off 20); order SIGNOFF FAIL on clock slew at TT (build 137 min, sign-off 71); top routed 73 min after the order's build, setup -83.8 ps routed; its sign-off (not ended) failing hold by 11.9 ps, clock-pin slew on one leaf feed and one short; about 6.4 h to the late change's sign-off at this pace (over six), wall time not yet measured; release-1 (old graph): slice PASS, order FAIL on one path, top not signed off | release-2, release-1 | cab132e, 08e3a2f |

Closed in this pass: the order's clock slew at TT from a clean checkout
(R25, order-16); the last free table entry's turn and the NoC address
buffers' credit loop (T1, T2); the shift-mode constraints in the views
(T4); `u_order`'s south fill port with its own registers
and clock gate, reviewed before the RTL change (rows P1 to P4 and F1 to F6
of doc/design_review.rst) and tested in the order and top benches; the
top's floorplan (u_order 11.88 um east, 9.86 um channels, router fences,
soft channel blockages, M2 to M7) with no overflow on any layer at global
route; the flow's slack equal to sign-off's; the partition inputs' minimum
delay of 20 ps; the functional-mode budget of the scan ports; the IR drop
corner; the slice's sign-off, with its drop at SS; the order's setup
after routing (its cause was wire load, not skew, and the global route
stage now repairs to +40 ps), tree insertion, port registers and data
slew (rows V1 to V6, R6); the top's scan restitch
(V7); the top's clock moving under its global route stage's incremental
routes (R1) and its shared tie cells (R3); a mid-traffic reset run in the
order bench, which catches 13 faulty copies that lose a reset (B1); five
mutant survivors of other draws now caught in the order bench, and three
argued unobservable; the top's 31 constant outputs and its ring
crossings listed with their reasons; the repair round's model of the nets
that it changes (R7) and the removal of hold buffers that setup paths pay
for and hold no longer needs (R8); the top grid's unstrapped channel rows
and single-point bumps (R9, R10); the flat timing script's reference
clock (R12); the grid's via stacks over the M6 and M7 maximum widths
(R15, DRC passes on top-12r); the port registers that the routed tree
clocked 60 ps late behind an overloaded feed buffer (R16, sign-off's port
skew passes at 35.6 ps).

Open:

- The top on the RTL of 158ba0a (top-17) has no finished build: its second
  repair round stops with RSZ-0074 on `u_aw_buffer`'s output gate enable
  (the top now runs one round, untried to its end), its first round's
  route left setup -45.7 ps at SS and hold -26.0 ps at FF, and the NoC
  ready inputs' registers are clocked about 45 ps after the port
  registers' mean with no leaf within reach. The pads above early port
  registers (R29) are applied at the global route only, whose estimate of
  the clock is no guide; one leaf of 20 `nr_data` registers stayed 35 ps
  early once routed.
- The top on the earlier scripts (release-2) missed hold at FF on the NoC ready inputs,
  the Liberty slew on one long clock leaf feed that no stage after the tree
  repairs, and leaves one short at u_order's west pins. Its 128 `nr_data`
  port registers came out about 60 ps before the mean at SS (release-2), and
  no stage adds delay above early port registers on the routed tree. The
  first repair round's removal of balance pads above late port registers,
  the setup margin of 5 ps and the 3% earlier derate of the partitions'
  arcs in the closure constraints (R26 to R28) were judged on probes only
  (top-16).
- Flat hold across u_order's read data into `u_r_buffer` (-4.0 ps at FF on
  release-2, -5.2 ps on top-15), which the top's own timing on the
  partition's views reads a few ps better.
- The top's port registers against the specification's 30 ps window
  (`make top-clock`, `clock_top` in `signoff/pending`).
- The late change: on release-2's base its moved tag-fetch outputs run
  through one pin repeater (setup -565.9 ps routed); on eco-1 its setup
  and hold miss at the NoC ready inputs with the tree frozen, its route
  rewires clock nets (R20, `eco_clock_wires`) and its port registers stay
  outside 30 ps (`eco_clock`). Release 1.0 is not declared.
- One-beat reads and writes offered together every cycle reach about 0.87
  bursts a cycle each (32 table entries), and two lanes on one slice
  share its lookups (review row T3).
- The release run's length: release-2 would have needed about 6.4 hours at
  its pace, over the six allowed. The top's route waits for the order's
  whole build for memory, and the late change's build and sign-off follow
  the top's final stage one after the other.
- The route tails in the top's fenced full rows: an even spread of the
  fenced groups (run top-14) cut the bins over 80% but cost 644 hold
  buffers and stalled the global route, and was taken out.

## Using the repository

You need the tools that this machine provides on its PATH: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog 13, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` also needs
the Debian package `rumur`, which its own target installs.

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, `signoff run --only lock,design,bench`, mutants and coverage on every level, the flow of `tcu_slice` through global placement with the floorplan check and the scan shift simulation (and a cut chain that must fail it), `signoff run --early` on every level, and the sign-off target checks on the inputs in `tests/cases` (`make ci-scripts`) |
| `make bench` | The benches of every level through `signoff` |
| `make signoff` | Builds every level to GDS, runs `signoff` on the partitions and then the top, and runs the project's own checks (scan shift, four-state, flat timing, clock, floorplan, SLVT, summed IR drop, hit latency) on one build folder, ending with a table of steps (doc/integration.rst, Sign-off) |
| `make slice-signoff`, `make order-signoff`, `make top-signoff` | One level's full `signoff run` on a build folder |
| `make slice-clock`, `make order-clock`, `make top-clock` | Insertion, skew and port-register arrival of a level's tree (`CLOCK_STAGE` = cts, grt or route), one session a corner |
| `make model` | The two Murphi models and their broken variants (outside CI) |
| `make slice-place`, `make order-place`, `make top-place` | A level through placement, stage by stage under `build/` (the top first writes the partitions' placed views) |
| `make slice-final`, `make order-final`, `make slice-views` | A partition through the clock tree, global and detailed route, fill, the repair stage (up to `ECO_ROUNDS` ECO rounds on the routed database, each where setup or hold misses on the last extraction, the first on a sign-off run's own parasitics with `PARASITICS_FROM`; two at the top and the order), GDS, and its routed hand-off views (LEF, Liberty a corner, GDS, netlist, SPEF, SDC); `make slice-cts_views` writes views with the clock tree for the top's early work |
| `make views`, `make eco-views` | The hand-off views of both revisions at every level (LEF, Liberty a corner, GDS, netlist, SPEF, SDC), or of the late change alone |
| `make top-eco`, `make eco-signoff`, `make eco-check` | The late change on the routed base top (`tf_axi_` pins to the west half of the south edge, `m_axi_` at 65%), its sign-off with `signoff/tcu_top_eco.toml`, and its own checks (NoC budget, pin sites, disturbance against 4%, tag-fetch latency); `make signoff` runs the ECO's steps after the base's |
| `make slice-check`, `make order-check`, `make top-check` | Holds a placed level to its floorplan and scan targets |
| `make scan-shift` | Scan shift simulation through every chain of the placed levels (`SCAN_STAGE` picks another database) |
| `make flat` | Flat timing of the routed hierarchy at SS and FF, func and shift, one `sta` session each |
| `ODB=... openroad -exit scripts/row_density.tcl` | Cell width against row width in 5 um bins of a placed database, with the bins over 80% |
| `python3 model/make_cases.py` | Regenerates the reference-model cases in `tests/cases` |
| `tests/fourstate/run.sh` | Four-state reset simulation under Icarus |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (memory, clock-gate and synchronizer wrappers), `slice`, `order`, `top`, and `models` (simulation models of the 64x28 SRAM and the register file) |
| `tb/` | Testbenches of the three levels and a shared AXI4 protocol checker |
| `model/` | Python reference model, case generator and Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, driven by `flow/flow.mk` |
| `signoff/` | Sign-off configuration of each level; `*.limits.toml` are the specification's limits |
| `eco/` | The late change's constraint patches, which make applies to copies |
| `doc/` | Specification, interface, partitions, review table and integration notes |
| `runs/` | Run table, run records and layout pictures |
