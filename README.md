# Dual-pixel depth-from-defocus engine

This is the depth-from-defocus engine of a phone camera ISP, in ASAP7 at 1.125 GHz. It
takes both half-images of a dual-pixel sensor as 64x64 tiles on a 64-bit AXI4-Stream,
tries sixteen candidate blur kernels (four radii at four focus positions, chosen by field
zone) on the left half of every tile, and reports for each 4x4 window the candidate that
best reproduces the right half, penalised against its left and upper neighbours, with a
confidence, on a 32-bit AXI4-Stream. It is one top level (dfd_top) with twelve tile-bank
SRAMs, four identical slice partitions (dfd_slice) and a selector partition
(dfd_selector), controlled over AHB-Lite on a 500 MHz fabric clock.

![dfd_top routed (run t22): tile banks at the west, four slices and the selector as abstracts (red), top cells in the channels and the spine (blue)](runs/t22-top-route.png)

**Status: every level gives SIGNOFF PASS with the release bars; the flat checks across the levels miss on register-pair clock skew, so the assembly is not signed off as a whole.** Every level was built by `make signoff` from a fresh clone with an
empty build folder (runs r10, r11 and t22). The top's ECO stopped once in that run (GRT-0703
in its setup repair); the fix touched only the top's ECO hook, and the same `make signoff`
was started again in the same clone, which rebuilt the top from its ECO stage. The
slice (sign-off run s19) and the selector (s20) give SIGNOFF PASS, and again with the release bars (s23, s24). The top (t22) gives SIGNOFF PASS in sign-off run s25, with the release bars and the die-area goal, after s21 renewed the record of figures. The sign-off inside that `make signoff` (s22) had read the pending list from before the record was renewed and failed on rows under which nothing failed any more, so it was stopped.
Of the project's own checks (k8), the scan shift through all 13 chains, the four-state check, bus latency, the targets and the IR budget pass. Flat timing meets setup (+0.6 ps) and hold (+2.8 ps) across the levels, but two register-pair skews at the tile banks' memories (120.7 and -115.1 ps) exceed the 100 ps limit, and the hand-off check of the top's Liberty view misses by 2.0 to 2.4 ps on one port (tile_tready), so the flat assembly is not signed off. Both misses stand in `signoff/pending` with their figures. Release 1.0 is therefore not cut: the design files of this commit are those of the clean build and its release runs, and the two misses are what stands between them and a release. The outline is fixed at 375.84 x 187.92 um.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 889 ps, 27/8 ps uncertainty | extracted, sign-off: slice +8.95 ps, selector +16.67 ps, top +0.58 ps | s23, s24, s25 |
| Hold | met at every corner | slice +4.40 ps, selector +1.79 ps, top +5.75 ps (FF) | s23, s24, s25 |
| Slew, capacitance, fanout | the kit's limits (320 ps slew), clock slope 60 ps at TT | met at every level; the top's worst clock slope is 59.2 ps at TT | s23, s24, s25 |
| Flat timing, SS and FF, both modes | met | setup +0.6 ps (func SS), hold +2.8 ps (FF); every bus hop meets setup and hold | k8 |
| Throughput | 15,360 clocks a tile (82 frames/s) | 15,360 (`bench_tile_cycles`); 30,720 at `COLUMNS_PER_CLOCK` 3 and 4 (`make bench-columns`) | s23, s24, s25 |
| Cells (plan: slice 16,050, selector 13,600, top 14,400) | at most 1.5 x the limits' figure | synthesis: slice 16,050, selector 13,582, top 14,399; top 18,966 routed | s23, s24, s25 |
| SLVT share | at most 32% | slice 1.8%, selector 0.1%, top 3.9%, whole design 1.9% | k8 |
| Utilisation | slice 53%, selector 55% | 52.8%, 54.9% routed (floorplans sized at 50.5% and 52%) | k8 |
| Plain top channels | at most 12 um | spine and channel under the selector 10.8 um, strip over the north slices 8.64 um; I/O (15.1 and 19.9 um) and bank channels (16.5 um) hold logic | k8 |
| Clock insertion and skew | 595 ps, 100 ps across the hierarchy | extracted, flat: insertion 470.7 ps; spread 81.8 ps over every sink (registers 48.9 ps); register-pair skews 120.7 and -115.1 ps at the tile banks' memories (open) | k8 |
| Static IR drop | 3% a rail: 2.5% top, 0.5% a partition | top 0.67% VDD, 0.72% VSS; slice 0.16%, 0.13%; selector 0.46%, 0.37%; top plus worst partition 1.12% VDD, 1.09% VSS (IR budget check on the release runs' reports) | s23, s24, s25 |
| Bus latency | broadcast and cost at most 3 cycles, equal | 2 and 2, equal at all four and aligned, in a netlist simulation of the final netlists | k8 |
| Scan | full scan, chains by clock gate, 100 MHz shift | 13 chains, shift simulation of the final netlists passes | k8 |
| Four-state reset | no control output unknown | XCHECK PASS on the final netlists | k8 |
| I/O budgets | tile 356 ps, depth 444 ps, AHB 1.0 ns | in the constraints; met at sign-off at every level | s23, s24, s25 |
| Die | 2:1, long side east-west, at most 70,628 um2 | 375.84 x 187.92 um (70,628 um2), fixed at RTL freeze, held by the floorplan check and the die-area goal | s25 |

Figures from the flow's own reports use placement or global-route parasitics and are
estimates; sign-off figures use extracted parasitics. Every SRAM has a typical-only timing
view, so paths through the SRAMs are estimates. The runs are listed in
[runs/README.rst](runs/README.rst), and `signoff/pending` lists what fails with its figure.

## What is checked

`make -j6 test` is the test command, and `.ci/run` calls it. It runs:

- the reference model's tests (pytest);
- `signoff run --only lock,design,bench,mutants,coverage` on every level (the top-level testbench
  has twelve runs against the model's cases, and mutants are drawn at each level);
- the flow of both partitions through placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
  followed by `flow/check_floorplan.py` (utilisation, halos, pin sides, macro
  orientation, routing layers, scan chains);
- `signoff run --early` on each partition's placed database and on the top's netlist.

Coverage (90% of lines and branches) runs in CI with the mutants. `make signoff` rebuilds
every level from a clean checkout to GDS, the slice's and the top's ECO stages included,
with the partitions' views from their finished databases, runs the sign-off command at every level and then the project's own checks:
the scan shift simulation, the four-state check, flat timing, bus latency, the
utilisation, channel and SLVT targets (`checks/targets.py`) and the IR budget shared
between the levels (`checks/ir_budget.py`). It takes several hours and is not run in CI.
`make bench-columns`, also outside CI, runs the top-level testbench at `COLUMNS_PER_CLOCK` 3
and 4 from a patched copy of `dfd_pkg` under `build/` (see Verification, section
Other column settings).

`make handoff` collects every level's GDS, netlist, SPEF, LEF and Liberty in
`build/handoff/LEVEL` with an SDC for each mode and corner whose port budgets are plain
numbers, and fails if the SDC, read back on the netlist, moves any port's slack by more
than 1 ps, or if the LEF and Liberty views do not match the level's pin plan and its own
port timing (integration notes, section Hand-off files).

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
