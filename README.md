# Chittoor-TCU

Chittoor-TCU is the DMA memory-tag check unit of a mobile SoC. It sits
between one DMA master cluster's AXI4 port and the NoC, and checks every burst
against the 4-bit allocation tags of the 16-byte granules that it touches. A
failing write is dropped and a failing read returns SLVERR, or the master's
mode passes the access and logs a fault. The unit is built in ASAP7 for
1.1 GHz at the SS corner (0.63 V, 100 C): a top level, four copies of a
hardened tag-cache slice (`tcu_slice`, 4 SRAMs each) and a hardened ordering
partition (`tcu_order`, 4 register files).

![tcu_top at global route with its four slices and u_order as hardened blocks, run top-8](runs/top-8.png)

## Status

This is the second full pass of the base revision. RTL freeze is declared
at commit 31f66d6, the last RTL change (the south fill port of `tcu_order`);
a later RTL change must name the report, review finding or failing test
that requires it. Nothing at the current commit is signed off.

- `tcu_slice` was rebuilt and routed (run slice-10). Its full `signoff run`
  gave SIGNOFF PASS on the routed database at commit 9538f8f and again after
  a repair round at 822e7ca (setup +41.2 ps at SS, hold +5.1 ps at FF),
  both with static IR drop judged at the typical corner as before. The specification now judges IR drop at SS, and
  there the slice reads 1.007% on VDD and 1.048% on VSS against 1%
  (`signoff/pending`).
- `tcu_order` was routed to 0 violations with its south fill port (run
  order-10) and judged by `signoff`: DRC, LVS, equivalence, mutants,
  coverage, routing, electrical and constraints pass; setup misses by
  37.1 ps at SS and hold by 3.1 ps at FF on the routed database, the clock
  slew by 4.4 ps at TT on one leaf, IR drop on VSS (1.25% at SS), and its
  tree lands at 368.8 ps against the common 350 ps. The gate-level runs and
  the structure check failed on the testbench and on unlisted unread inputs;
  both are fixed and were run again (see runs/order-10.rst).
- `tcu_top` reaches global route on the new floorplan with no overflow on
  any layer (run top-8; 36,051 in top-6) and one edge of the router's
  planar graph one track over in the south channel, -1.0 ps setup at SS and
  -21.0 ps hold at FF on six `m_axi_` ready paths. It is not routed.

Each figure names the run and commit that made it, and each run's record is
in `runs/`. The known misses stand in `signoff/pending`.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| One 128-bit beat per cycle each way on hits (`bench_hit_beat_pct` at least 100) | 100 | `signoff --only bench` of the top, `tcu_top_tb +test=workload` | d21858b |
| One lookup per slice per cycle (`bench_lookup_pct` at least 100) | 100 | slice-10's signoff run | 9538f8f |
| Hit result in the ordering table within 10 cycles of address accept, bursts up to 4 KB | 4 KB hitting write: AW on `m_axi_` 12 cycles after `s_axi_`, the table at E10 plus 2 fixed stages (the bench fails it above 12) | `tcu_top_tb +test=workload` | d21858b |
| Benches, mutants 85% of 30 and 70% of 20, coverage 90% | all benches pass (slice 15 runs, order 11, top 12); mutants caught at the default draw: slice 100% and 95%, order 100% and 100%, top 100% and 100%; coverage slice 100% / 100%, order 100% / 100%, top 99.87% / 99.43% | slice-10, order-10, `signoff --only mutants,coverage` of the top | 9538f8f, fa17faa, d21858b |
| Gate-level runs of the synthesized and final netlists | slice 24 of 24 (slice-10); order 22 of 22 after a testbench fix (in the full run of order-10 every run failed on a testbench flag without reset) | slice-10, order-10 | 9538f8f, e5594fe |
| Routed partitions: DRC, LVS, equivalence | slice and order: 0 violations, pass, pass | slice-10, order-10 | 9538f8f, 9ac5c52 |
| Setup at SS and hold at FF, func and shift, on extracted parasitics | slice +41.1 ps and +3.4 ps; order -37.1 ps and -3.1 ps (routed, not repaired); top at global route -1.0 ps and -21.0 ps | slice-10, order-10, top-8 | 9538f8f, 9ac5c52, 712674a |
| Flow slack against sign-off's | equal to 0.2 ps at SS on the slice's worst input path (10.6 ps before the flow read its constraints after the wires); equal on the order's worst setup and hold paths | slice-10, order-10 | 9538f8f, 9ac5c52 |
| Static IR drop at SS, 1% in a partition, 2% at the top, 3% summed | slice 1.048% (6.60 mV); order 1.246% (7.85 mV); top not routed | slice-10, order-10 | 9538f8f, 9ac5c52 |
| Clock insertion, one target for the partitions, 350 ps at SS and 211 ps at FF | slice 350.5 / 209.7 ps routed; order 368.8 / 224.8 ps routed | slice-10, order-10 | 9538f8f, 9ac5c52 |
| Port registers within 30 ps of the mean | slice passes; order: 12 outside at SS (one 42.3 ps early), 10 at FF; top after its tree: none outside | slice-10, order-10, top-8 | 9538f8f, 9ac5c52, 712674a |
| Clock slew at TT at most 60 ps | slice 39.9 ps; order 64.4 ps on one leaf | slice-10, order-10 | 9538f8f, 9ac5c52 |
| `tcu_top` own cells, about 10,000 | 22,517 synthesized, 28,324 at global route | top-8 | 712674a |
| `tcu_slice` cells, about 22,000 each | 17,226 synthesized, 18,949 routed | slice-10 | 9538f8f |
| `tcu_order` cells, about 20,000 (60,000 planned from trial synthesis) | 65,329 synthesized, 72,240 routed | order-10 | 9ac5c52 |
| All placed cells, about 118,000, and 20 SRAMs | about 176,400 (4 x 18,949 + 72,240 + 28,324), 20 SRAMs | slice-10, order-10, top-8 | |
| Die area goals: slice 9,670, order 22,030, top 78,400 um2 | slice 9,574 um2; order and top at their fixed outlines (162.16 x 134.46 and 227.07 x 341.82 um) | slice-10 | 9538f8f |
| Row utilization 52% (slice), 54% (order) at the floorplan | fixed outlines; 57.3% and 59.5% routed | slice-10, order-10 | 9538f8f, 9ac5c52 |
| SLVT at most 35% of cells | slice 7.3%, order 10.6%, top 17.5% | slice-10, order-10, top-8 | |
| Routing time | slice 55 min of detailed routing on 7 threads (6 passes); order 91 min on 8 threads (6 passes) | slice-10, order-10 | 9538f8f, 9ac5c52 |

Closed in this pass: `u_order`'s south fill port with its own registers
and clock gate, reviewed before the RTL change (rows P1 to P4 and F1 to F6
of doc/design_review.rst) and tested in the order and top benches; the
top's floorplan (u_order 11.88 um east, 9.86 um channels, router fences,
soft channel blockages, M2 to M7) with no overflow on any layer at global
route; the flow's slack equal to sign-off's; the partition inputs' minimum
delay of 20 ps, which removed the RVT hold buffers; the slice's routed
insertion on target; the functional-mode budget of the scan ports; the IR
drop corner; the order's routed database with GDS and a full sign-off run;
five mutant survivors of other draws now caught in the order bench, and
three argued unobservable.

Open:

- `tcu_order`: setup and hold on the routed database, which the repair
  round must fix (it stopped on RSZ-3009 in order-10); its root pad
  overshoot (the tree step's fix takes effect at its next build, or an ECO
  on the pad); one clock leaf's slew at TT; IR drop on VSS at SS; a
  recorded full run. Its pins were fixed on top-8's route, which has one
  planar edge one track over in the south channel where the layers hold
  19 nets for 21.
- `tcu_slice`: IR drop at SS, 0.05% over on both rails at the way 0 address
  tag memory.
- The repair stage as an ECO round, shown on the slice only: a round that added 11
  hold buffers routed to 0 violations in 37 minutes after one retry on
  DRT-1231 but changed the geometry of 199 of its 738 clock nets; with the
  tree's non-default rule taken off the clock nets for the route, a second
  round took 8.4 minutes, rewired no clock net, and sign-off passed on it
  at +41.2 ps setup and +5.1 ps hold (slice-10). The late change's route
  step has the same handling and has not run on a routed top.
- The top: hold at FF on the `m_axi_` ready paths after global route, scan
  chains 14 and 15 ending on a synchronizer's first stage after the tree,
  its detailed route, GDS and sign-off, and views of the routed order.
- Flat timing on routed data, the summed IR drop, the routed hand-off views
  of the order and the top, and the late change's run on a routed base.
- The order testbench has no reset in mid-traffic; the top bench covers
  resets at the unit's ports.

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
