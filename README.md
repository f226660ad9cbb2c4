# Chittoor-TCU

Chittoor-TCU is the DMA memory-tag check unit of a mobile SoC. It sits
between one DMA master cluster's AXI4 port and the NoC, and checks every burst
against the 4-bit allocation tags of the 16-byte granules that it touches. A
failing write is dropped and a failing read returns SLVERR, or the master's
mode passes the access and logs a fault. The unit is built in ASAP7 for
1.1 GHz at the SS corner (0.63 V, 100 C): a top level, four copies of a
hardened tag-cache slice (`tcu_slice`, 4 SRAMs each) and a hardened ordering
partition (`tcu_order`, 4 register files).

![tcu_top routed, with its four slices and u_order, run top-12 after its repair round](runs/top-12.png)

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
- `tcu_order` is signed off: rebuilt from its tree stage (run order-12),
  its full `signoff run` gave SIGNOFF PASS at commit 9da94c9 (setup +6.6 ps
  at SS, hold +4.0 ps at FF, no pin over its slew limit, static drop 0.531%
  at SS, clock slew 46.1 ps at TT, 24 of 24 gate-level runs), and
  `make order-clock CLOCK_STAGE=route` passes. The repair round now splits a
  routed net with a pin over its slew limit; order-12's route left none.
- `tcu_top` (run top-12, on slice-13's and order-12's routed views, with
  the channel-halo grid) routed to 0 violations in 43 passes, where top-11
  stalled at 131 next to the partitions' M5 pin edges (R14). After one
  repair round its sign-off run (at commit f56bf70's configuration) passed
  structure, equiv, electrical, crossings, constrained, grid, power,
  mutants and static IR drop (1.00% on VDD, 1.13% on VSS), and failed
  setup at SS (-15.4 ps, 8 endpoints), hold at FF (-5.3 ps, 4 endpoints)
  and port skew at SS (100 port registers over 45.45 ps, the NoC read
  data registers up to 60 ps late), DRC on two rules (M6.W.2 and M7.W.2,
  at the grid's via stacks), and levels (the slice's own run lies in
  another build folder); runs/top-12.rst. The misses stand in
  `signoff/pending`. A second repair round, which puts hold delay on the
  flops' own D pins, was stopped unrouted at the session's end.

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
| Setup at SS and hold at FF, func and shift, on extracted parasitics | slice +34.2 ps and +5.0 ps; order +6.6 ps and +4.0 ps; top -15.4 ps (8 endpoints) and -5.3 ps (4 endpoints) in sign-off after one repair round | slice-13, order-12, top-12 | 3e77145, 9da94c9, f56bf70 |
| Data slew, capacitance and fanout | slice: no pin over; order: no pin over; top: no pin over | slice-13, order-12, top-12 | 3e77145, 9da94c9, f56bf70 |
| Static IR drop at SS, 1% in a partition, 2% at the top, 3% summed | slice 0.665% (4.19 mV); order 0.531% (3.35 mV); top 1.00% (VDD, 6.29 mV) and 1.13% (VSS, 7.11 mV) with bumps as 16 um pads; sum not run | slice-13, order-12, top-12 | 3e77145, 9da94c9, f56bf70 |
| Flat timing of the routed hierarchy, paths between registers (`make flat`) | func: setup +84.8 ps at SS, hold +12.7 ps at SS and -1.8 ps at FF (`u_order` `rd_data` to `u_r_buffer`, 3 endpoints, -3.8 ps in all); shift: hold +12.7 / +4.9 ps. Port paths, judged by each level's sign-off, read +0.2 ps setup and -4.5 ps hold flat | top-10b with slice-11 and order-12 | 72cc207 |
| Clock insertion, one target for the partitions, 350 ps at SS and 211 ps at FF | slice 348.2 / 208.0 ps routed; order 352.0 / 214.1 ps (`make order-clock CLOCK_STAGE=route` passes) | slice-13, order-12 | 72cc207, 9da94c9 |
| Port registers within 30 ps of the mean | slice: none outside; order: none outside (-27.1 to +23.8 ps at SS); top routed: 29 outside at SS (-39.5 to +36.3 ps) and 1 at FF (`make top-clock` fails, top-10); sign-off's port skew on top-12 100 of 1,563 over 45.45 ps at SS (59.8 ps at most) | slice-13, order-12, top-10, top-12 | 3e77145, 9da94c9, b432977, f56bf70 |
| Clock slew at TT at most 60 ps | slice 48.0 ps; order 46.1 ps | slice-13, order-12 | 3e77145, 9da94c9 |
| `tcu_top` own cells, about 10,000 | 22,512 synthesized, 29,925 routed | top-12 | 172143d |
| `tcu_slice` cells, about 22,000 each | 17,222 synthesized, 19,343 routed | slice-13 | 72cc207 |
| `tcu_order` cells, about 20,000 (60,000 planned from trial synthesis) | 65,325 synthesized, 71,516 routed | order-12 | 9da94c9 |
| All placed cells, about 118,000, and 20 SRAMs | about 178,813 (4 x 19,343 + 71,516 + 29,925, routed), 20 SRAMs | slice-13, order-12, top-12 | |
| Die area goals: slice 9,670, order 22,030, top 78,400 um2 | slice 9,574 um2; order and top at their fixed outlines (162.16 x 134.46 and 227.07 x 341.82 um) | slice-11 | cac5666 |
| Row utilization 52% (slice), 54% (order) at the floorplan | fixed outlines; 57.5% and 59.2% routed | slice-11, order-12 | 18e36cf, 9da94c9 |
| SLVT at most 35% of cells | slice 7.3%, order 10.8%, top 16.7% at global route | slice-11, order-12, top-10 | |
| Routing time | top 189 min of detailed routing on 10 threads (43 passes) and a repair round of 22 min (top-12); slice 47 min on 11 threads (slice-13), 95 min on 5 threads (8 passes) beside the order's on 8 (slice-11); order 88 min on 8 threads (7 passes) and a repair round of 49 min, beside the top's route on 6 (order-12) | top-12, slice-13, slice-11, order-12 | 172143d, 72cc207, 18e36cf, 9da94c9 |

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
argued unobservable. In this session: the top's 31 constant outputs and
its ring crossings listed with their reasons (structure passes on top-10,
and the crossings left only the address bits that R11 removes); the top's
power check with the partitions' Liberty (159.86 mW on top-10); the repair
round's model of the nets that it changes (R7) and the removal of hold
buffers that setup paths pay for and hold no longer needs (R8), which took
top-10 from -35.4 to -1.8 ps setup in one round (top-10b); the top grid's
unstrapped channel rows and single-point bumps (R9, R10), whose solver
probes fell from 52 mV to 11.2 mV at worst; the flat timing script's
reference clock (R12).

Open:

- The top's timing after one repair round (top-12): setup -15.4 ps on
  `u_read_lane.busy_reg` to `lk_addr` and on the NoC ready inputs into
  the AR and AW buffers' clock gates, hold -5.3 ps at FF on the AW ready
  input into the buffer's flops, and port skew at SS on the NoC read data
  registers, which the routed tree clocks up to 60 ps late. The 5% derate
  on the top's 640 ps insertion costs each input path about 65 ps and
  needs hold delay at FF (R4); the global router's use of M2, M3, M6 and
  M7 for clock nets (R2). The second round (load-side hold buffers, with
  sign-off's parasitics) has not been routed.
- Flat timing of top-12 and its boundary hold (R13) were not run; the
  repair round can now take flat timing's hold list (`ECO_FLAT_HOLD`).
- The top's DRC: M6 and M7 wider than 640 nm at the grid's via stacks
  (1,131 markers on 161 of 805 windows, top-12).
- The order's next build runs again from its global route stage, since
  the flow's scripts changed after order-12 (the global route stage's hold
  trim, the repair round); it has not been run.
- The routed hand-off views of the top, and the late change on a routed
  base. A first try of its scripts on top-10b's routed database ran the
  ECO stage, and its route had not finished; those script changes are on
  the branch `eco-trial`, not on main.
- The release run (`make signoff` from a clean checkout within six hours)
  has not been run. The top's detailed route took 189 minutes on ten
  threads (top-12), the order's 88 on eight (order-12), so one build of
  the levels in sequence does not fit in six hours yet.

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
| `make slice-final`, `make order-final`, `make slice-views` | A partition through the clock tree, global and detailed route, fill, the repair stage (an ECO round on the routed database where setup or hold misses on extracted parasitics, or on a sign-off run's own with `PARASITICS_FROM`), GDS, and its routed hand-off views (LEF, Liberty a corner, GDS, netlist, SPEF, SDC); `make slice-cts_views` writes views with the clock tree for the top's early work |
| `make top-eco`, `make eco-signoff`, `make eco-check` | The late change on the routed base top (`tf_axi_` pins to the west half of the south edge, `m_axi_` at 65%), its sign-off with `signoff/tcu_top_eco.toml`, and its own checks (NoC budget, pin sites, disturbance against 4%, tag-fetch latency); `make signoff` runs the ECO's steps after the base's |
| `make slice-check`, `make order-check`, `make top-check` | Holds a placed level to its floorplan and scan targets |
| `make scan-shift` | Scan shift simulation through every chain of the placed levels (`SCAN_STAGE` picks another database) |
| `make flat` | Flat timing of the routed hierarchy at SS and FF, func and shift, one `sta` session each |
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
