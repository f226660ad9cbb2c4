# Chittoor-TCU

Chittoor-TCU is the DMA memory-tag check unit of a mobile SoC. It sits
between one DMA master cluster's AXI4 port and the NoC, and checks every burst
against the 4-bit allocation tags of the 16-byte granules that it touches. A
failing write is dropped and a failing read returns SLVERR, or the master's
mode passes the access and logs a fault. The unit is built in ASAP7 for
1.1 GHz at the SS corner (0.63 V, 100 C): a top level, four copies of a
hardened tag-cache slice (`tcu_slice`, 4 SRAMs each) and a hardened ordering
partition (`tcu_order`, 4 register files).

![tcu_top after its repair stage, with its four slices and u_order as blocks, run top-19 (top-19t differs from it only in the threshold of two clock buffers)](runs/top-19.png)

## Status

The design is not signed off. It is signed off when one `make signoff` run
from a clean checkout gives SIGNOFF PASS at every level and the project's
own checks pass, and no such run has passed every level yet. The top's RTL
changed at commit 6b48ac6 (review row T5: each lane holds at most 27 of the
transaction table's 32 entries). The newest builds are slice-14 and
order-16, from a clean clone of commit 5edbf04 by the release run's steps
(runs/order-16.rst), and the top top-19t on them (runs/top-19t.rst):
top-19, built from synthesis on the new RTL in a fresh clone (its stages up
to the route at 6b48ac6, its repair stage at 2143340, runs/top-19.rst),
with the trim stage of 324808e on its routed database, where its sign-off
and the project's checks ran. The late change is not signed off on
top-19t: eco-6, built on it, fails its own clock check. eco-3
(runs/eco-3.rst), which gave SIGNOFF PASS, is built on top-18 and the RTL
before 6b48ac6. Each miss stands in `signoff/pending` with its figure.

| Level | Newest build | Result | Misses |
|---|---|---|---|
| `tcu_slice` | slice-14 (5edbf04, clean clone) | SIGNOFF PASS: setup +36.5 ps at SS, hold +5.2 ps at FF, clock slew 37.8 ps at TT, 24.27 mW | none |
| `tcu_order` | order-16 (5edbf04, clean clone) | SIGNOFF PASS: setup +9.9 ps, hold +4.9 ps, clock slew 52.4 ps at TT, port skew 23.7 ps, static drop 0.895%, 50.42 mW | none |
| `tcu_top` | top-19t (top-19 on the RTL of 6b48ac6, repaired at 2143340, trimmed at 324808e, on slice-14 and order-16) | SIGNOFF PASS (29 checks with the lock, one run with `--record` at 324808e): setup +10.8 ps at SS, hold +5.2 ps at FF, port skew 28.5 ps, clock slew 34.8 ps at TT, static drop 1.883%, DRC and LVS pass (run of 62 min), 160.10 mW | none |
| Own checks | top-19t | `make top-clock` (port registers -23.1 to +18.5 ps of the mean at SS, -10.4 to +28.4 ps at FF, where top-19 read +30.5 ps), flat timing (func hold +4.3 ps at FF, setup +33.2 ps at SS between registers), scan shift through 16 chains, floorplan, SLVT 16.7%, summed drop at most 2.549% and hit latency 12 cycles pass; the four-state reset simulation (RTL) passed 12 of 12 at 2143340 | none |
| Late change | eco-6 (6ef697a, on top-19t): no completed sign-off run; eco-3 (5f106f1, on top-18 and the RTL before 6b48ac6) gave SIGNOFF PASS (runs/eco-3.rst) | eco-6 (runs/eco-6.rst): BUFx4 pin repeaters and three repair rounds, setup +0.2 ps at SS and hold +3.6 ps at FF in the flow's figures; NoC budget, pins, disturbance (1.46%), tag-fetch latency, SLVT and scan pass, and its sign-off run had passed 27 checks with DRC not ended when this was written; `make top-clock` on it fails (`u_slice0` +30.6 ps at SS, `u_r_buffer.out_valid_reg` +31.8 ps at FF) and 9 clock nets are rewired by its routes. eco-5's three builds missed setup (runs/eco-5.rst) | `eco_signoff`, `eco_clock`, `eco_clock_wires` |

The top's RTL changed after the freeze at commit 158ba0a for review rows T1
and T2 (the last free table entry's turn, and the NoC address buffers'
credit loop), and at 6b48ac6 for T5 (the table's lane limit), each with a
testbench run that fails before the change (`lanes`, `rate` and `share`).
The partitions' RTL is unchanged. top-19 is the first top on the RTL of
6b48ac6.

A rehearsal of `.ci/run` from a fresh clone of 3a64a98 in a bare
environment passed in 1,036 s, at nice 19 beside eco-6's sign-off run;
the commits after it change only documents and run records. `make
ci` repeats a sign-off run once when the command's launcher could not start
a bench with "Text file busy" (ETXTBSY, seen under a load of about 30
threads on 15 cores), and fails on any other failure or on that error
twice; `.ci/run` prints the failing lines again at its end.

Each figure names the run and commit that made it, and each run's record is
in `runs/`. order-12 and top-12r, the earlier best databases, were
assembled by hand and are not signed off (runs/order-12.rst,
runs/top-12r.rst).

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| One 128-bit beat per cycle each way on hits (`bench_hit_beat_pct` at least 100) | 100 | `signoff --only bench` of the top, `tcu_top_tb +test=workload` | d21858b |
| The same with the other direction's 32-beat bursts waiting in the table for something other than an entry (review row T5) | W 8,000 beats in 8,000 cycles beside reads at a NoC read latency of 120 cycles (R 6,470, 128 per 158 cycles); R 8,000 beside writes whose W data comes on half of the cycles | `signoff --only bench` of the top, `tcu_top_tb +test=share` | 67d6747 |
| One burst per cycle in each direction with one-beat hitting bursts (goal `bench_min_one_beat_burst_pct` at least 100) | 100 (512 of 512 in each case; 0.87 each way with one-beat reads and writes both offered every cycle, review row T3, open) | `signoff --only bench` of the top, `tcu_top_tb +test=rate` | 158ba0a |
| A burst waiting for the last free table entry is served (goal `bench_max_last_entry_wait_cycles` at most 100) | 44 cycles at most, to its address on `m_axi` | `signoff --only bench` of the top | 67d6747 |
| One lookup per slice per cycle (`bench_lookup_pct` at least 100) | 100 | slice-13's signoff run | 3e77145 |
| Hit result in the ordering table within 10 cycles of address accept, bursts up to 4 KB | 4 KB hitting write: AW on `m_axi_` 12 cycles after `s_axi_`, the table at E10 plus 2 fixed stages (the bench fails it above 12) | `tcu_top_tb +test=workload` | d21858b |
| Benches, mutants 85% of 30 and 70% of 20, coverage 90% | all benches pass (slice 15 runs, order 12 with the mid-traffic reset, top 12 runs and 16 items with `lanes`, `rate` and `share` inside the entries run); mutants caught at the default draw: slice 100% and 95%, order 100% and 100%, top 100% and 100%; coverage slice 100% / 100%, order 100% / 100%, top 99.87% / 99.44% | slice-14, order-16, `signoff --only design,bench,mutants,coverage` of the top | 5edbf04, 5edbf04, 67d6747 |
| Gate-level runs of the synthesized and final netlists | slice 24 of 24; order 24 of 24, the mid-traffic reset run included; top 24 of 24 | slice-13, order-12, top-19t | 3e77145, 9da94c9, 324808e |
| DRC, LVS, equivalence | slice, order and top: 0 violations, pass, pass | slice-14, order-16, top-19t | 5edbf04, 5edbf04, 324808e |
| Setup at SS and hold at FF, func and shift, on extracted parasitics | slice +36.5 ps and +5.2 ps; order +9.9 ps and +4.9 ps; top +10.8 ps and +5.2 ps | slice-14, order-16, top-19t | 5edbf04, 5edbf04, 324808e |
| Data slew, capacitance and fanout | no pin over its limit at any level | slice-14, order-16, top-19t | 5edbf04, 5edbf04, 324808e |
| Static IR drop at SS, 1% in a partition, 2% at the top, 3% summed | slice 0.665% (VDD) and 0.639% (VSS); order 0.630% and 0.895%; top 1.883% and 1.604% with bumps as 16 um pads and the partitions' own power; summed at most 2.549% (VDD, top and slice) | slice-14, order-16, top-19t | 5edbf04, 5edbf04, 324808e |
| Flat timing of the routed hierarchy, paths between registers (`make flat`) | func: setup +33.2 ps at SS, hold +19.9 ps at SS and +4.3 ps at FF; shift: hold +24.1 / +5.1 ps (with ports, func setup +0.5 ps at SS, top-19 -0.8 ps, outside the check) | top-19t with slice-14 and order-16 | 324808e |
| Clock insertion, one target for the partitions, 350 ps at SS and 211 ps at FF | slice 348.2 / 208.0 ps routed; order 352.0 / 214.1 ps (`make order-clock CLOCK_STAGE=route` passes) | slice-13, order-12 | 72cc207, 9da94c9 |
| Port registers within 30 ps of the mean | slice -10.0 to +9.8 ps, order -19.6 to +23.7 ps at SS; top -23.1 to +18.5 ps at SS and -10.4 to +28.4 ps at FF (top-19 read +30.5 ps at FF on `u_r_buffer.out_valid_reg` before the trim stage); sign-off's port skew of the top 28.5 ps, within 45.45 ps | slice-14, order-16, top-19t | 5edbf04, 5edbf04, 324808e |
| Clock slew at TT at most 60 ps | slice 37.8 ps, order 52.4 ps (the order's global route stage splits clock nets over 50 ps at TT, R25), top 34.8 ps | slice-14, order-16, top-19t | 5edbf04, 5edbf04, 324808e |
| `tcu_top` own cells, about 10,000 | 23,223 synthesized (sign-off's count), 30,144 routed | top-19 | 2143340 |
| `tcu_slice` cells, about 22,000 each | 17,222 synthesized (slice-13), 19,068 routed | slice-13, slice-14 | 72cc207, 5edbf04 |
| `tcu_order` cells, about 20,000 (60,000 planned from trial synthesis) | 65,325 synthesized (order-12), 71,236 routed | order-12, order-16 | 9da94c9, 5edbf04 |
| All placed cells, about 118,000, and 20 SRAMs | about 177,652 (4 x 19,068 + 71,236 + 30,144, routed), 20 SRAMs | slice-14, order-16, top-19 | 5edbf04, 2143340 |
| Die area goals: slice 9,670, order 22,030, top 78,400 um2 | slice 9,574 um2; order and top at their fixed outlines (162.16 x 134.46 and 227.07 x 341.82 um) | slice-11 | cac5666 |
| Row utilization 52% (slice), 54% (order) at the floorplan | fixed outlines; 57.5% and 59.2% routed | slice-11, order-12 | 18e36cf, 9da94c9 |
| SLVT at most 35% of cells | slice 7.3%, order 10.7%, top 16.7% routed | slice-14, order-16, top-19t | 5edbf04, 324808e |
| Late change: tag-fetch pins on the west half of the south edge, NoC budget 65% in and out | 204 pins moved, order and spacing kept (`eco_pins` passes); 450 NoC ports at 65% (`eco_budget` passes); setup +4.8 ps at SS and the moved tag-fetch outputs +5.3 ps after two repair rounds (eco-2, with one round: -8.3 ps), hold +4.5 ps at FF | eco-3 | 5f106f1 |
| Late change: at most 4% of the top's cells added or moved, clock tree frozen, partitions untouched | 1.09% (325 cells of 29,774 added, removed or resized, 0 moved; sign-off's own count 1.18%); `[frozen]` ports, clock tree, outline and logic pass; port registers within 30 ps (`eco_clock` passes); 21 of 1,606 clock nets rewired by its routes (`eco_clock_wires` fails, open) | eco-3 | 5f106f1 |
| Late change: tag-fetch path at most one cycle longer | +0 cycles; no register stage added, so the ECO netlist is proved against the base RTL (`equiv` passes) | eco-3 | 5f106f1 |
| Late change: static IR drop, LVS, DRC | 1.883% (VDD) and 1.604% (VSS) at the base's bump pads, summed with a partition at most 2.549%; LVS and DRC pass | eco-3 | 5f106f1 |
| Routing time | slice 85.8 min on 7 threads and order 60.1 min on 10 (slice-14, order-16); top 52.8 min on 14 threads (8 passes, clean) and three repair rounds with routes of 18.0, 11.2 and 10.9 min (top-19; top-18's route 38 min); the late change's route 61.3 min on 8 threads in three sessions (the router found no access to two and then three pins, and the step tore up the nets round them and routed again) and its repair stage 46.8 min in two rounds (routes of 18.3 and 20.9 min, eco-3); earlier runs in `runs/` | slice-14, order-16, top-19, top-18, eco-2, eco-3 | 5edbf04, 2143340, 64cf900, 5f106f1 |
| Release run within six hours, SIGNOFF PASS at every level | release-2 (the new graph, from a clean checkout): slice SIGNOFF PASS (build 100 min, sign-off 20); order SIGNOFF FAIL on clock slew at TT (build 137 min, sign-off 71); top routed 73 min after the order's build, setup -83.8 ps routed; its sign-off (not ended) failing hold by 11.9 ps, clock-pin slew on one leaf feed and one short; about 6.4 h to the late change's sign-off at this pace (over six), wall time not yet measured; release-1 (old graph): slice PASS, order FAIL on one path, top not signed off | release-2, release-1 | cab132e, 08e3a2f |

Closed in this pass: review row T5. A lane holds at most 27 of the
transaction table's 32 entries, so bursts that wait in the table for read
staging or for their W data no longer slow the other direction (the
testbench's `share` run, which fails on the RTL before the change), and
top-19t, built from synthesis on that RTL, gives SIGNOFF PASS. The top's
own port-register clock check (`clock_top`), which top-19 missed by 0.5 ps
at FF, passes on top-19t: the new trim stage swapped the two clock leaves
above the late port registers to the SLVT flavor of the same buffer on the
routed database, with no wire changed (runs/top-19t.rst).

Open:

- The late change on the new base (`eco_signoff`, `eco_clock`,
  `eco_clock_wires`). Its repair rounds judge the moved tag-fetch nets on
  their placement estimate, which the route misses by 25 to 47 ps (review
  row R39); with BUFx4 pin repeaters, three rounds and the RSZ-0074
  fallback of c2a605b, eco-6 routed to setup +0.2 ps at SS and hold +3.6 ps
  at FF (runs/eco-6.rst). Its routes rewired 9 clock nets (review row R20),
  and its own clock check fails by 0.6 ps at SS on `u_slice0` and by 1.8
  ps at FF on `u_r_buffer.out_valid_reg`, so it is not signed off; holding
  the clock wires through the change's routes is next. Release 1.0 is not
  declared.
- top-19t's repair stage ran at 2143340; `flow/repair.tcl` changed at
  c2a605b (the RSZ-0074 fallback), so a flow run in its folder starts the
  top's repair stage again, as one did while its checks ran (its repair
  folder was overwritten; the trim and final folders that sign-off read
  were not). top-19t's hand-off views were written by the views stage's
  commands outside the stage runner for that reason (runs/top-19t.rst),
  and eco-6 has no views. The trim stage only swaps a leaf buffer's
  threshold flavor, so a port register already on the fastest leaf stays
  where it is.
- One-beat reads and writes offered together every cycle reach about 0.87
  bursts a cycle each (32 table entries), and two lanes on one slice
  share its lookups (review row T3).
- No whole `make signoff` from a clean checkout has run on the current
  flow. Its length was last measured on release-2, which needed about 6.4
  hours at its pace, over the six allowed. top-19 was built from an empty
  top folder in 125 minutes on 14 threads and judged in 53, but on
  slice-14 and order-16, which were built before commit e451f87 changed
  the stage keys: `make` from the project's root starts those partitions
  again from their placement, so the top was built with `flow/flow.mk`
  alone. A rebuild of the slice from a clean clone of 3901944 on 7
  threads (not recorded in `runs/`) gave SIGNOFF PASS but differed from
  slice-14 from its tree stage on (the detailed placer mirrored 6,093
  cells against 6,095), so a rebuild is not bit-exact.
- The port paths carry the 5% derates on the whole clock insertion,
  since the timer credits no reconvergence pessimism between the reference
  register and the capturing one (R35). It leaves the NoC inputs a few ps
  at the late change's 65% (+4.8 ps on eco-3 at sign-off).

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
| `make slice-final`, `make order-final`, `make slice-views` | A partition through the clock tree, global and detailed route, fill, the repair stage (up to `ECO_ROUNDS` ECO rounds on the routed database, each where setup or hold misses on the last extraction, the first on a sign-off run's own parasitics with `PARASITICS_FROM`; two at the order, three at the top, two for the late change), GDS, and its routed hand-off views (LEF, Liberty a corner, GDS, netlist, SPEF, SDC); `make slice-cts_views` writes views with the clock tree for the top's early work |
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
