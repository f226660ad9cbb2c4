# Chittoor-TCU

Chittoor-TCU is the DMA memory-tag check unit of a mobile SoC. It sits
between one DMA master cluster's AXI4 port and the NoC, and checks every burst
against the 4-bit allocation tags of the 16-byte granules that it touches. A
failing write is dropped and a failing read returns SLVERR, or the master's
mode passes the access and logs a fault. The unit is built in ASAP7 for
1.1 GHz at the SS corner (0.63 V, 100 C): a top level, four copies of a
hardened tag-cache slice (`tcu_slice`, 4 SRAMs each) and a hardened ordering
partition (`tcu_order`, 4 register files).

![tcu_top placed with its four slices and u_order as hardened blocks, run top-4](runs/tcu_top.png)

## Status

This is the trial netlist of the base revision (README figures as of commit 7bf01a4, CI runs ci-3 and ci-4). Every level is written at
full size, passes its testbench with mutants and coverage in CI, and is
placed within the timing target at SS. The clock tree and global route run
on the partitions, but no level is routed to the end yet, so nothing is
signed off: `signoff run` has been run only with `--only` and `--early`. The
known misses stand in `signoff/pending`. Figures come from the run and
commit named in each row, and each run's record is in `runs/`.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| One 128-bit beat per cycle each way on hits (`bench_hit_beat_pct` at least 100) | 100 | ci-3, `tcu_top_tb +test=workload` | 27b847c |
| One lookup per slice per cycle (`bench_lookup_pct` at least 100) | 100 | ci-3, `tcu_slice_tb +test=workload` | 27b847c |
| Hit result in the ordering table within 10 cycles of address accept, bursts up to 4 KB | 4 KB hitting write: AW on `m_axi_` 12 cycles after `s_axi_`, which is the table at E10 plus 2 fixed stages (the bench fails it above 12) | ci-3, `tcu_top_tb +test=workload` | 27b847c |
| First access after core reset within 96 cycles (interface) | 71 cycles | ci-3, `tcu_top_tb +test=reset` | 27b847c |
| Benches pass; mutants 85% of 30 and 70% of 20 | all benches pass (slice 13 runs, order 13, top 16); mutants caught: slice 100% and 95%, order 100% and 100%, top 100% and 100% | ci-3 | 27b847c |
| Coverage 90% of lines and branches | slice 100% / 100%, order 100% / 100%, top 99.87% / 99.44% | ci-3 | 27b847c |
| Four-state reset check (no unknown control output) | 12 passed, 0 failed | `tests/fourstate/run.sh` | 27b847c |
| Scan shift through every chain | SCAN PASS on all 16 chains of run top-4's placed top and partitions; the slice's chains shift in CI on every run, and a cut link fails | `tests/scan/shift.py`, top-4, ci-3 | 27b847c |
| `tcu_top` own cells, about 10,000 | 21,841 synthesized, 22,894 placed | top-4 | 27b847c |
| `tcu_slice` cells, about 22,000 each | 17,012 synthesized, 16,788 placed (MMT of 24) | slice-4 | 83314f4 |
| `tcu_order` cells, about 20,000 | 64,707 synthesized (size check passes at 60,000 logic cells), 64,937 placed | order-4 | 08420a5 |
| All placed cells, about 118,000, and 20 SRAMs | about 155,000 placed (4 x 16,788 + 64,937 + 22,894), 20 SRAMs | slice-4, order-4, top-4 | 27b847c |
| Placed worst setup slack at SS at least -45 ps (ideal clocks, 5% OCV, 27 ps uncertainty) | slice +35.6 ps, order +17.2 ps, top +3.5 ps (-53.4 ps from the RTL alone, before an 8-cell setup repair in placement) | slice-4, order-4, top-4 | 27b847c |
| Row utilization 52% (slice), 54% (order) at the floorplan | 52.0%, 54.0% (51.9% and 54.5% after placement repair) | slice-4, order-4 (top-4 build) | 27b847c |
| SLVT at most 35% of cells | slice 9.8%, order 12.4%, top 7.1% | slice-4, order-4, top-4 | 27b847c |
| Setup and hold after the clock tree and global route | slice: +17.9 ps setup at SS, +1.9 ps hold at FF, no overflow (slice-6; slice-5 gave +12.1 and +3.7); order after the tree: -9.0 ps setup, -20.0 ps hold at FF, both on the `tf_rdata` capture registers (order-5) | slice-6, slice-5, order-5 | d04f4d0, 55b3e0f |
| Routing, GDS, IR drop, DRC, LVS, flat timing, full sign-off | not run to the end | | |

Closed: the specification, interface and review table; the reference and
Murphi models; the RTL of every level; the three testbenches with their
mutant bars and coverage in CI; placement of every level within the timing
target; the scan shift simulation and the floorplan check; CI.

Open: routing and everything after it. The first complete detailed route of
`tcu_slice` (0 violations after 2.4 hours on 5 threads) was lost when filler
placement stopped on a missing filler flavour before the database was
written; the route stage now fills first, and run slice-6 was on its detailed route when this README was written. `tcu_order` after its tree misses
hold by 20 ps at FF, and its global route needs many extra passes. The clock
insertion of the partitions differs (272 ps for the slice, 349 ps for the
order at SS) and must reach one common target before the top's tree.

A gate-level run of the bench (`signoff run --only gatesim`) passes on the
synthesized slice and order netlists, but the synthesized top fails the
`entries` run on the allocation tag that the fault record holds, while the
RTL passes it. This is not traced yet.

The top and `tcu_order` are well above their planned cell counts and
`tcu_slice` below, so the die is larger than planned (see the
specification's Trial synthesis section).

## Using the repository

You need the tools that this machine provides on its PATH: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog 13, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` also needs
the Debian package `rumur`, which its own target installs.

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, `signoff run --only lock,design,bench`, mutants and coverage on every level, the flow of `tcu_slice` through global placement with the floorplan check and the scan shift simulation (and a cut chain that must fail it), and `signoff run --early` on every level |
| `make bench` | The benches of every level through `signoff` |
| `make model` | The two Murphi models and their broken variants (outside CI) |
| `make slice-place`, `make order-place`, `make top-place` | A level through placement, stage by stage under `build/` (the top first writes the partitions' placed views) |
| `make slice-final`, `make order-final`, `make slice-views` | A partition through the clock tree, global and detailed route, fill and GDS, and its routed hand-off views (LEF, Liberty a corner, GDS, netlist, SPEF, SDC) |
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
| `doc/` | Specification, interface, partitions, review table and integration notes |
| `runs/` | Run table, run records and layout pictures |
