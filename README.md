# Chittoor-TCU

Chittoor-TCU is the DMA memory-tag check unit of a mobile SoC. It sits
between one DMA master cluster's AXI4 port and the NoC, and checks every burst
against the 4-bit allocation tags of the 16-byte granules that it touches. A
failing write is dropped and a failing read returns SLVERR, or the master's
mode passes the access and logs a fault. The unit is built in ASAP7 for
1.1 GHz at the SS corner (0.63 V, 100 C): a top level, four copies of a
hardened tag-cache slice (`tcu_slice`, 4 SRAMs each) and a hardened ordering
partition (`tcu_order`, 4 register files).

![tcu_top routed, with its four slices and u_order, run top-12r, the signed-off base](runs/top-12r.png)

## Status

This is the second full pass of the base revision. RTL freeze is declared
at commit 31f66d6, the last RTL change (the south fill port of `tcu_order`);
a later RTL change must name the report, review finding or failing test
that requires it. The figures below come from the commits named in the
table.

- `tcu_slice` is signed off: rebuilt with the current scripts in run
  slice-13, its full `signoff run` gave SIGNOFF PASS at commit 3e77145
  (setup +34.2 ps at SS, hold +5.0 ps at FF, power 24.28 mW, 24 of 24
  gate-level runs; runs/slice-13.rst). It replaces slice-11 (SIGNOFF PASS
  at cac5666), and its routed views are the top's from run top-12 on.
  Rebuilt again from a clean checkout on 7 threads in the release run
  release-2 (commit cab132e), it gave SIGNOFF PASS with the same figures.
- `tcu_order` is signed off: rebuilt from its tree stage (run order-12),
  its full `signoff run` gave SIGNOFF PASS at commit 9da94c9 (setup +6.6 ps
  at SS, hold +4.0 ps at FF, no pin over its slew limit, static drop 0.531%
  at SS, clock slew 46.1 ps at TT, 24 of 24 gate-level runs), and
  `make order-clock CLOCK_STAGE=route` passes. The repair round now splits a
  routed net with a pin over its slew limit; order-12's route left none.
- `tcu_top` is signed off: run top-12r (top-12's routed database, on
  slice-13's and order-12's routed views, after three repair rounds and
  the final stage's mend of the grid's via stacks) gave SIGNOFF PASS in
  its full `signoff run` with `--record` (run d, at commit a6710a9's
  final stage): setup +0.2 ps at SS, hold +2.9 ps at FF, port skew
  35.6 ps against 45.45, DRC with no class beyond a stock block's, LVS,
  static IR drop 1.88% on VDD and 1.60% on VSS with the partitions' own
  power, 160.06 mW; runs/top-12r.rst. Flat timing, scan shift, floorplan,
  SLVT share, four-state, summed IR drop and hit latency pass on the same
  folder. The project's own port-register window (30 ps, `make
  top-clock`) fails on 22 registers at SS (35.6 ps at most) and stands in
  `signoff/pending`. The database was built by the scripts of several
  commits, so a build on the current scripts has not yet shown the same.
  top-13, the top on the current scripts with settings that halve the
  detailed route's time, was routed with setup -99.8 ps at SS; two repair
  rounds took it to +0.3 ps with hold +4.8 ps at FF (top-13r2), and its
  full `signoff run` at 268a55c gave SIGNOFF FAIL with 28 checks passed
  (setup +0.4 ps, hold +5.0 ps, DRC, LVS, IR 1.88%) and the port skew at
  48.2 ps against 45.45 failed, with the record (runs/top-13.rst). The
  repair stage now runs two rounds at the top and the order
  (`ECO_ROUNDS`, review row R21).
- The release run on the new graph ran once from a clean checkout
  (release-2, commit cab132e, runs/release-2.rst), started at the session's
  start: the slice built in 100 min on 7 threads and signed off; the order
  built in 137 min on 10 threads and gave SIGNOFF FAIL on clock slew alone
  (66.2 ps at TT, as order-14); the top, whose tree came out differently on
  this run's slice views, routed in 73 min at setup -83.8 ps and hold
  -15.3 ps (the 128 NoC read data registers 60 ps early against the
  mean from which their 591 ps budget counts), and its two repair rounds
  left it failing: its sign-off run, not ended at 05:00, had failed slack
  (hold -11.9 ps at FF on `m_axi_awready`; setup passes), electrical (ten
  clock pins over the Liberty slew limit on one long leaf feed) and
  routing (one short on M6 at u_order's `tf_rdata[31]` pin), and flat
  timing failed on hold (-4.0 ps across u_order's read data, as on top-15). At its pace the whole run needs about 6.4
  hours, over the six allowed; its wall time, the top's sign-off and the
  late change had not ended when this README was written. Before it,
  release-1 (08e3a2f, the old graph) and the rehearsal order-14 and top-15
  (3730cf3) ran parts of it: the top on release-1's slice views routed at
  setup -11.5 ps in 52.5 min, repaired to -2.4 ps at sign-off
  (runs/top-15.rst).
- `tcu_order` from a clean checkout on the current scripts (run order-14,
  runs/order-14.rst) gave SIGNOFF FAIL on clock slew alone: 66.7 ps at TT
  (60 allowed) on three sinks of one gated leaf net, whose tree came out
  differently on ten threads. Setup +10.1 ps at SS, hold +4.6 ps at FF,
  static drop 0.894%, port skew 24.5 ps, and `make order-clock` passes
  (port registers within -19.6 and +24.5 ps). Its tree stage on ten
  threads had first stopped with EST-0104 (R23, fixed). The repair rounds
  now move port registers outside 30 ps of the routed mean (R22); on
  release-1's routed order one round brought its 18 late registers in
  (-28.3 to +23.3 ps at SS). order-12 stays the signed-off order.
- The late change on release-2's base (the top built by the release run,
  not signed off) routed in 34.0 min at setup -565.9 ps at SS: the moved
  tag-fetch outputs reach the west half of the south edge through their
  output buffer and one pin repeater (727.3 ps on one net); its repair
  rounds and sign-off had not ended when this README was written
  (runs/release-2.rst).
- The late change (ECO revision) ran on the routed base for the first time
  (run eco-1, runs/eco-1.rst): routed, repaired and streamed on top-12r,
  with tag-fetch pins, disturbance (1.73% of the top's cells), tag-fetch
  latency and SLVT share passing, and setup, hold, the clock wires and the
  port-register window open. Its `signoff run` with
  `signoff/tcu_top_eco.toml` (run b, at aef64f8) gave SIGNOFF FAIL with
  29 checks passed (`[frozen]`, equivalence against the base RTL, DRC,
  LVS, IR drop, routing, levels and 24 gate-level runs among them) and two
  failed: slack (setup -10.2 ps, hold -4.1 ps on the NoC ready inputs) and
  record (no row for `tcu_top_eco` in runs/signoff.csv until a run with
  `--record`). It is not signed off. Its hand-off views are written by
  `make eco-views` (from eco-1, 2.2 min).

Each figure names the run and commit that made it, and each run's record is
in `runs/`. The known misses stand in `signoff/pending`.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| One 128-bit beat per cycle each way on hits (`bench_hit_beat_pct` at least 100) | 100 | `signoff --only bench` of the top, `tcu_top_tb +test=workload` | d21858b |
| One lookup per slice per cycle (`bench_lookup_pct` at least 100) | 100 | slice-13's signoff run | 3e77145 |
| Hit result in the ordering table within 10 cycles of address accept, bursts up to 4 KB | 4 KB hitting write: AW on `m_axi_` 12 cycles after `s_axi_`, the table at E10 plus 2 fixed stages (the bench fails it above 12) | `tcu_top_tb +test=workload` | d21858b |
| Benches, mutants 85% of 30 and 70% of 20, coverage 90% | all benches pass (slice 15 runs, order 12 with the mid-traffic reset, top 12); mutants caught at the default draw: slice 100% and 95%, order 100% and 100%, top 100% and 100%; coverage slice 100% / 100%, order 100% / 100%, top 99.87% / 99.43% | slice-13, order-12, `signoff --only mutants,coverage` of the top | 3e77145, 9da94c9, d21858b |
| Gate-level runs of the synthesized and final netlists | slice 24 of 24; order 24 of 24, the mid-traffic reset run included; top 24 of 24 | slice-13, order-12, top-10 | 3e77145, 9da94c9, b432977 |
| Routed partitions: DRC, LVS, equivalence | slice and order: 0 violations, pass, pass | slice-13, order-12 | 3e77145, 9da94c9 |
| Setup at SS and hold at FF, func and shift, on extracted parasitics | slice +34.2 ps and +5.0 ps; order +6.6 ps and +4.0 ps; top +0.2 ps and +2.9 ps | slice-13, order-12, top-12r (sign-off run d) | 3e77145, 9da94c9, a6710a9 |
| Data slew, capacitance and fanout | slice: no pin over; order: no pin over; top: no pin over (318.4 ps at most, against 320) | slice-13, order-12, top-12r (sign-off run d) | 3e77145, 9da94c9, a6710a9 |
| Static IR drop at SS, 1% in a partition, 2% at the top, 3% summed | slice 0.665% (4.19 mV); order 0.531% (3.35 mV); top 1.88% (VDD, 11.9 mV) and 1.60% (VSS, 10.1 mV) with bumps as 16 um pads and the partitions' own power; summed 2.549% / 2.244% (top and slice), 2.392% / 2.135% (top and order) | slice-13, order-12, top-12r (sign-off run d) | 3e77145, 9da94c9, a6710a9 |
| Flat timing of the routed hierarchy, paths between registers (`make flat`) | func: setup +10.9 ps at SS, hold +8.0 ps at SS and +4.0 ps at FF; shift: hold +8.0 / +5.2 ps | top-12r (round 3) with slice-13 and order-12 | c1d9e08 |
| Clock insertion, one target for the partitions, 350 ps at SS and 211 ps at FF | slice 348.2 / 208.0 ps routed; order 352.0 / 214.1 ps (`make order-clock CLOCK_STAGE=route` passes) | slice-13, order-12 | 72cc207, 9da94c9 |
| Port registers within 30 ps of the mean | slice: none outside; order: none outside (-27.1 to +23.8 ps at SS; order-14 from a clean checkout -19.6 to +24.5 ps); top routed: 22 outside at SS (-27.4 to +35.6 ps) and 1 at FF (`make top-clock` fails); sign-off's port skew 35.6 ps at SS, within its 45.45 ps | slice-13, order-12, top-12r (sign-off run d) | 3e77145, 9da94c9, a6710a9 |
| Clock slew at TT at most 60 ps | slice 48.0 ps; order 46.1 ps; top 37.0 ps; the order from a clean checkout on ten threads 66.7 ps and 66.2 ps on 3 sinks of one gated leaf net (fails; the global route stage's split at TT, probe order-15, read 48.7 ps on its own estimate, not routed) | slice-13 and release-2, order-12, top-12r (sign-off run d), order-14, release-2, order-15 | 3e77145 and cab132e, 9da94c9, a6710a9, 2f0982a, cab132e, 36a9d40 |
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
| Routing time | top 189 min of detailed routing on 10 threads (43 passes) and repair rounds of 22 to 24 min (top-12, top-12r); top 95.5 min on 7 threads (31 passes) with the route-time settings (top-13); the late change's route 55.5 min on 8 threads and its repair round's 21.8 min (eco-1); slice 47 min on 11 threads (slice-13), 95 min on 5 threads (8 passes) beside the order's on 8 (slice-11); order 88 min on 8 threads (7 passes) and a repair round of 49 min, beside the top's route on 6 (order-12); from a clean checkout, slice 88.5 min on 5 threads and order 76.0 min on 8 with the graded reserve, repair rounds of 13.0 and 30.1 min (release-1); top-13's second round 17.9 min on 8 (top-13r2); order 43.6 min on 10 threads (6 passes) and repair rounds of 22.7 and 20.4 min, top 52.5 min on 14 threads (7 passes, no tail) and repair route sessions of 12.0 min, in the schedule's rehearsal (order-14, top-15); in the release run, slice 78.8 min on 7 threads (15.4 GB peak), order 54.3 min on 10 (28.5 GB) and a repair round of 41.8 min, top 72.9 min on 14 (60 stubborn-tile passes, one short left on M6 at u_order's `tf_rdata[31]` pin) (release-2) | top-12, top-12r, top-13, eco-1, slice-13, slice-11, order-12, release-1, top-13r2, order-14, top-15, release-2 | 172143d, c1d9e08, 72bb226, 642921f and 1cb3383, 72cc207, 18e36cf, 9da94c9, 08e3a2f, 1c977f3, 3730cf3, cab132e |
| Release run within six hours, SIGNOFF PASS at every level | release-2 (the new graph, from a clean checkout): slice SIGNOFF PASS (build 100 min, sign-off 20); order SIGNOFF FAIL on clock slew at TT (build 137 min, sign-off 71); top routed 73 min after the order's build, setup -83.8 ps routed; its sign-off (not ended) failing hold by 11.9 ps, clock-pin slew on one leaf feed and one short; about 6.4 h to the late change's sign-off at this pace (over six), wall time not yet measured; release-1 (old graph): slice PASS, order FAIL on one path, top not signed off | release-2, release-1 | cab132e, 08e3a2f |

Closed in this pass: `u_order`'s south fill port with its own registers
and clock gate, reviewed before the RTL change (rows P1 to P4 and F1 to F6
of doc/design_review.rst) and tested in the order and top benches; the
top's floorplan (u_order 11.88 um east, 9.86 um channels, router fences,
soft channel blockages, M2 to M7) with no overflow on any layer at global
route; the flow's slack equal to sign-off's; the partition inputs' minimum
delay of 20 ps; the functional-mode budget of the scan ports; the IR drop
corner; the slice's sign-off, with its drop at SS; the order's sign-off,
with its setup after routing (its cause was wire load, not skew, and the
global route stage now repairs to +40 ps), clock slew, tree insertion,
port registers and data slew (rows V1 to V6, R6); the top's scan restitch
(V7); the top's clock moving under its global route stage's incremental
routes (R1) and its shared tie cells (R3); a mid-traffic reset run in the
order bench, which catches 13 faulty copies that lose a reset (B1); five
mutant survivors of other draws now caught in the order bench, and three
argued unobservable; the top's 31 constant outputs and its ring
crossings listed with their reasons; the repair round's model of the nets
that it changes (R7) and the removal of hold buffers that setup paths pay
for and hold no longer needs (R8); the top grid's unstrapped channel rows
and single-point bumps (R9, R10); the flat timing script's reference
clock (R12); flat hold across the partitions' boundaries (R13, +4.0 ps at
FF on top-12r); the grid's via stacks over the M6 and M7 maximum widths
(R15, DRC passes on top-12r); the port registers that the routed tree
clocked 60 ps late behind an overloaded feed buffer (R16, sign-off's port
skew passes at 35.6 ps).

Open:

- The top's port registers against the specification's 30 ps window
  (`make top-clock`): 22 outside at SS on top-12r. The estimator crash
  that stopped the repair round's register moves on top-12r was traced on
  top-15 to the estimator not knowing the block in a session where no
  resizer command had run, and the round now makes a full estimate first
  (commit 2e4f814); the moves themselves, judged on their own estimate,
  left top-15's registers 145 ps late once routed, so the top's rounds make
  none. The global route stage resizes the feed of the leaves that its
  moves load (R16).
- The top's hold at FF is +2.9 ps and setup at SS +0.2 ps: the 5% derate
  on the top's 640 ps insertion still costs each input path about 65 ps
  and needs hold delay at FF (R4), and the global router still takes
  clock nets onto M2, M3, M6 and M7 (R2).
- top-12r's database was built by the scripts of several commits (the
  route of top-12 at 172143d, rounds 2 and 3 at c1d9e08, the final stage
  at d73b2d3 and a6710a9), and without the route-time settings below. The
  build of the top on the current scripts (top-13, commit 72bb226) is
  routed and has had one repair round (setup -11.1 ps at SS, hold +4.5 ps
  at FF); it is not signed off (R17).
- The top's detailed route: top-13's padding, graded track reserve and
  roomier router fences and bands took it from 189 minutes on ten threads
  (top-12) to 95.5 on seven, 9.6 CPU hours against 17.3, and cost setup
  at every stage after the tree (runs/top-13.rst). The share of each
  change was not separated.
- The order's clock slew at TT on a clean build (order-14, 66.7 ps on one
  gated leaf net of the write strobes, 60 allowed): the global route's
  estimate foresaw every net over 50 ps at TT where the tree stage's did
  not, so the order's global route stage now times TT and splits those
  nets (`GRT_CLOCK_SLEW`, R25, commit 36a9d40). Its probe on order-14's
  tree (order-15) ended the stage at 48.7 ps, with setup and hold where
  order-14's were and 4 grid edges over by one track; it is not routed,
  and no build from a clean checkout has run it yet.
- The top's misses on top-15 have each a change judged only on probes
  (top-16, R26 to R28, commit b21f6b1), none of them routed: the first
  repair round takes balance pads out above late port registers on the
  routed parasitics (the 36 `tf_address_n` registers predicted within
  8.4 ps of the mean, from 51.8); setup is repaired 5 ps above zero; and
  the closure constraints derate the partitions' arcs 3% earlier, which
  on top-15 read the hold at FF that flat timing read (-4.9 against
  -5.2 ps). A round that made its full estimate now skips the hold trim
  (EST-0104 after a removal), and on a sign-off run's parasitics
  (`PARASITICS_FROM`) the round's setup repair stops with RSZ-0074 on a
  clock gate's enable; the release run does not use that mode.
- The late change on the routed base (run eco-1, runs/eco-1.rst): routed
  and repaired on top-12r, pins, disturbance (1.73%), tag-fetch latency
  and SLVT pass; its route rewired 17 clock nets (R20, `eco_clock_wires`
  fails), sign-off's setup misses by 10.2 ps at SS on `m_axi_arready` and
  hold by 4.1 ps at FF on `m_axi_wready`, NoC ready inputs that have no
  window between setup and hold with the tree frozen (one repair round so
  far), and its tree keeps the base's port registers outside 30 ps
  (`eco_clock`). Holding the clock wires through the route as special
  wires crashed the router (R20). The ECO revision's views are written
  from eco-1 (`make eco-views`); release 1.0 is not declared.
- The release run (`make signoff` from a clean checkout within six hours):
  release-2 ran the new graph from a clean checkout; its critical path to
  the top's repair took 210 min (the order's build 137, the top's route
  73), and with the top's repair (about 45), the late change (about 75)
  and its sign-off (about 40) it comes to about 6.4 hours beside the
  session's probes, over the six allowed. The top's route waits for the
  order's whole build for memory (the two routes together reached 47,986
  MB in top-15), and the late change's build and sign-off follow the
  top's final stage one after the other. Not yet changed.
- The top on the release run's slice views: the 128 `nr_data` port
  registers are clocked about 60 ps before the mean at SS once routed
  (39 to 44 ps at the global route, no leaf within reach), so the NoC read
  data inputs, budgeted from the mean at 65% by the closure constraints,
  need six hold buffers each and miss setup by up to 83.8 ps (release-2).
  No stage adds delay above early port registers on the routed tree; the
  first round's pad removal (R26) works only the other way.
- The order from a clean checkout (order-14) now meets setup, hold and
  the port-register window (R22's miss answered by the repair rounds' moves,
  shown on release-1's order); only its clock slew fails (above).
- The top's port skew on the current scripts: top-13r2's NoC read data
  and AR buffer registers, which the global route stage moves to copies of
  leaves near the mean, lie up to 48.2 ps after it once routed (45.45
  allowed). On top-15 the 36 `tf_address_n` registers under the gated
  tag-fetch clock came 51 ps late at SS with no leaf of their gate within
  reach, and repair-round moves judged on their own estimate made things
  worse (runs/top-15.rst); the rounds move none at the top.
- The base now closes the NoC master's port stage against the late
  change's 65% as well as 60% in every stage up to its repair
  (`constraints/tcu_top.closure.sdc`, from the plan), so that the change
  needs no repair on the NoC ready inputs; its effect on the late change
  has not been measured.
- An even spread of the top's fenced groups (run top-14) cut the bins over
  80% at placement from 13 to 3, but the global route stage then needed
  644 more hold buffers and stalled in congestion; it was taken out
  again, and the route tails in the fences' full rows remain.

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
