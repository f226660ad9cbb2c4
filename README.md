# Chittoor-TCU

Chittoor-TCU is the DMA memory-tag check unit of a mobile SoC. It sits
between one DMA master cluster's AXI4 port and the NoC, and checks every burst
against the 4-bit allocation tags of the 16-byte granules that it touches. A
failing write is dropped and a failing read returns SLVERR, or the master's
mode passes the access and logs a fault. The unit is built in ASAP7 for
1.1 GHz at the SS corner (0.63 V, 100 C): a top level, four copies of a
hardened tag-cache slice (`tcu_slice`, 4 SRAMs each) and a hardened ordering
partition (`tcu_order`, 4 register files).

![tcu_slice placed, run slice-2](runs/tcu_slice.png)

## Status

This is the trial netlist of the base revision. Every level is written at
full size and passes its testbench with mutants in CI. `tcu_slice` and
`tcu_order` are placed; the top has a first floorplan only. Nothing is
routed, so nothing is signed off: `signoff run` has been run only with
`--only` and `--early`. The known misses stand in `signoff/pending`.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| One 128-bit beat per cycle each way on hits (`bench_hit_beat_pct` at least 100) | 100, with NoC read latency up to 90 cycles | ci-2, `tcu_top_tb +test=workload` | e71dcf7 |
| One lookup per slice per cycle (`bench_lookup_pct` at least 100) | 100 | ci-2, `tcu_slice_tb +test=workload` | e71dcf7 |
| Hit result in the table within 10 cycles, bursts up to 4 KB | 4 KB hitting write: AW on `m_axi_` 12 cycles after `s_axi_` (table by E9 plus 3 fixed stages) | ci-2, `tcu_top_tb +test=workload` | e71dcf7 |
| First access after core reset within 96 cycles (interface) | 71 cycles | ci-2, `tcu_top_tb +test=reset` | e71dcf7 |
| Benches pass, mutants 26/30 and 14/20 | all benches pass; mutants caught: slice 30/30 and 19/20, order 29/30 and 20/20, top 30/30 and 19/20 | ci-2 | e71dcf7 |
| Coverage 90% of lines and branches (from RTL freeze) | slice 99.3% / 99.2%, order 100% / 100%, top 99.87% / 99.4% | `--only coverage`, not in CI | slice c7834db, order 9fc150c, top 4f67776 |
| Four-state reset check (no unknown control output) | 12 passed, 0 failed | `tests/fourstate/run.sh` | 9fc150c |
| `tcu_top` own cells, about 10,000 | 22,684 synthesized | top-1 | 1c24b43 |
| `tcu_slice` cells, about 22,000 each | 16,982 synthesized, 16,748 placed (MMT of 24) | slice-1, slice-2 | 1c24b43, 9fc150c |
| `tcu_order` cells, about 20,000 | 62,864 synthesized (57,091 without buffers, size check passes at 60,000), 65,994 placed | order-3 | 9fc150c |
| Placed worst setup slack at SS at least -45 ps | slice -12.1 ps, order -136.9 ps, top not placed | slice-2, order-3 | 9fc150c |
| Row utilization 52% (slice), 54% (order) at the floorplan | 52.0%, 53.9% | slice-2, order-3 | 9fc150c |
| SLVT at most 35% of cells | slice 9.9%, order 8.4% | slice-2, order-3 | 9fc150c |
| Clock trees, routing, IR drop, DRC, LVS, full sign-off | not run | | |

Closed: the specification, interface and review table; the reference and
Murphi models; the RTL of every level; the three testbenches with their
mutant bars; placement of the slice within the timing target; CI.

Open: `tcu_order` misses placed timing by 137 ps (output ports and the read
staging pop select, listed in `runs/order-3.rst`) and its pins must be placed
again; the top is not placed; the top and `tcu_order` are well above their
planned cell counts and `tcu_slice` below, so the die is larger than planned
(see the specification's Trial synthesis section); scan chains are swapped
and stitched in the partitions but not simulated; everything after placement.
Figures marked with a run come from that run's record in `runs/`. The runs
slice-2 and order-3 used the flow edits that were committed afterwards in
ea1f77a.

## Using the repository

You need the tools that this machine provides on its PATH: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog 13, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` also needs
the Debian package `rumur`, which its own target installs.

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, `signoff run --only lock,design,bench` and mutants on every level, the flow of `tcu_slice` through global placement with the floorplan check, and `signoff run --early` on every level |
| `make bench` | The benches of every level through `signoff` |
| `make model` | The two Murphi models and their broken variants (outside CI) |
| `make slice-place`, `make order-place` | A partition through placement, stage by stage under `build/` |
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
