# Dual-pixel depth-from-defocus engine

This is the depth-from-defocus engine of a phone camera ISP, in ASAP7 at 1.125 GHz. It
takes both half-images of a dual-pixel sensor as 64x64 tiles on a 64-bit AXI4-Stream,
tries sixteen candidate blur kernels (four radii at four focus positions, chosen by field
zone) on the left half of every tile, and reports for each 4x4 window the candidate that
best reproduces the right half, penalised against its left and upper neighbours, with a
confidence, on a 32-bit AXI4-Stream. It is one top level (dfd_top) with twelve tile-bank
SRAMs, four identical slice partitions (dfd_slice) and a selector partition
(dfd_selector), controlled over AHB-Lite on a 500 MHz fabric clock.

![dfd_top placed: tile banks (green) at the west, four slices and the selector as abstracts (red), top logic in the channels](runs/p8-top-place.png)

**Status: not signed off.** Every level is synthesized at full size and placed on its
floorplan, and the slice has its first clock tree and a detailed route with no
violations. GDS, the other levels' trees and routes, and the full sign-off run are the
next pass, so several targets below are not measured yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 889 ps, 27/8 ps uncertainty | placed WNS: slice +4.7 ps, selector +37.3 ps, top +2.1 ps (ideal clocks); slice after its clock tree -4.4 ps | p10, p2, p8, c2 |
| Hold | met at FF | not repaired before the clock tree (placed, ideal clocks: slice -13.3 ps, selector -6.6 ps, top +4.6 ps) | p3, p2, p8 |
| Throughput | 15,360 clocks a tile (82 frames/s) | 15,360 (`bench_tile_cycles`) | signoff bench, dfd_top |
| Cells (plan: slice 23,000, selector 19,000, top 12,000) | at most 1.5 x the limits' figure | first synthesis: slice 15,891, selector 13,586, top 14,411; slice 16,051 after its adder split | p3, p2, p8, p10 |
| COLUMNS_PER_CLOCK | 3 to 5, planned 5 | 5; a trial synthesis of the slice gave 10,768 cells at 3 and 13,025 at 4, further from the plan | first synthesis |
| SLVT share | at most 32% | slice 0.2%, selector 0.0%, top 0.2% | p3, p2, p8 |
| Utilisation | slice 53%, selector 55% | 52%, 55% | p3, p2 |
| Plain top channels | at most 12 um | spine and channel under the selector 10.8 um; the I/O channels (15.1 um) and the bank logic channels (16.5 um) hold logic and are not plain | p8 |
| Clock insertion and skew | 595 ps, 100 ps across the hierarchy | slice's own tree: 280 ps latest arrival, 32 ps spread at SS (budget 330 and 40); top and flat not built yet | c2 |
| Static IR drop | 3% a rail: 2.5% top, 0.5% a partition | placement estimates with default activity: slice 0.37%, selector 0.25%, top 0.50% (without the partitions' current) | p3, p2, p8 |
| Bus latency | broadcast and cost at most 3 cycles, equal | 2 and 2 by construction; netlist simulation not run yet | |
| I/O budgets | tile 356 ps, depth 444 ps, AHB 1.0 ns | in the constraints; held by `signoff --early` at every level | CI |
| Die | 2:1, long side east-west | 364.6 x 183.6 um from the present partitions; the outline is fixed at RTL freeze | p8 |

Figures marked "placement" come from the flow's own reports with ideal clocks and
placement parasitics. The partitions' timing views used at the top come from their placed
databases and are estimates. The runs are listed in [runs/README.rst](runs/README.rst).

## What is checked

`make -j6 test` is the test command, and `.ci/run` calls it. It runs:

- the reference model's tests (pytest);
- `signoff run --only lock,design,bench,mutants` on every level (the top-level testbench
  has eleven runs against the model's cases, and mutants are drawn at each level);
- the flow of both partitions through placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
  followed by `flow/check_floorplan.py` (utilisation, halos, pin sides, macro
  orientation, routing layers, scan chains);
- `signoff run --early` on each partition's placed database and on the top's netlist.

Coverage (90% of lines and branches) passes on the top level but is not run in CI until
RTL freeze. Open items stand in `signoff/pending` and `tb/pending`.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off; only
SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7` (read in place), and Python 3 with numpy and pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `dfd_pkg`, the three levels, their units, and wrappers in `rtl/lib/` |
| `macros/` | simulation models of the three SRAM macros |
| `model/` | Python reference model and the case generator |
| `tb/` | top-level testbench |
| `tests/` | model tests, and generated cases in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and `flow/flow.mk` |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | plan, interface specification, floorplan, bus plan, integration notes, design review, verification |
| `runs/` | the runs table, run records and layout pictures |

`make LEVEL-place` (LEVEL is dfd_slice, dfd_selector or dfd_top) builds a level through
placement in `build/LEVEL/`, and `make views` writes the partitions' abstracts for the
top. A stage reruns when the content of its inputs changes.
