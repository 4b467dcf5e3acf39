# Dual-pixel depth-from-defocus engine

This is the depth-from-defocus engine of a phone camera ISP, in ASAP7 at 1.125 GHz. It
takes both half-images of a dual-pixel sensor as 64x64 tiles on a 64-bit AXI4-Stream,
tries sixteen candidate blur kernels (four radii at four focus positions, chosen by field
zone) on the left half of every tile, and reports for each 4x4 window the candidate that
best reproduces the right half, penalised against its left and upper neighbours, with a
confidence, on a 32-bit AXI4-Stream. It is one top level (dfd_top) with twelve tile-bank
SRAMs, four identical slice partitions (dfd_slice) and a selector partition
(dfd_selector), controlled over AHB-Lite on a 500 MHz fabric clock.

![dfd_top routed in release 1.3 (run t43): tile banks at the west, four slices and the selector as abstracts (red), top cells in the channels and the spine (blue)](runs/t43-top-route.png)

## Status

Release 1.3 is the current release and is commit 1514b63. Its top is t43 and its
partitions are r18 (slice) and r19 (selector). Every level gives SIGNOFF PASS (s64, s65,
s72), also with the release bars (s68, s69, s73), and passes `make handoff` (h12), but
release 1.3 is not signed off:

- Flat timing fails on the selector's view (k23). Its registers clock 4.2 ps (SS) and
  2.5 ps (FF) after its clock pin plus its view, where the check allows 2 ps. The miss
  stays in `signoff/pending` with its best figure, +4.1 / +2.5 ps (release 1.2).
- The memories' input hold padding, which release 1.1's job asked to halve, is met by
  count (1,352 cells against 1,371) but not in area (138.0 um², 31% below release 1.0's
  199.8 um²).

Release 1.3's stages, sign-off and own checks ran one by one with the commands that
`make signoff` runs, not as one `make signoff`. The last release built by one
`make -j3 signoff` from an empty build folder is release 1.1 (t38).

## Targets and results

Release 1.3's figures come from its partitions' sign-off (r18 and r19, s64 and s65), t43's
sign-off (s72) and the own checks on t43 (k23).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 889 ps, 27/8 ps uncertainty | extracted, sign-off: slice +8.95 ps, selector +16.67 ps, top +8.67 ps | s64, s65, s72 |
| Hold | met at every corner | slice +4.40 ps, selector +1.79 ps, top +12.96 ps (FF) | s64, s65, s72 |
| Slew, capacitance, fanout | the kit's limits (320 ps slew), clock slope 60 ps at TT | met at every level | s64, s65, s72 |
| Flat timing, SS and FF, both modes | met | setup +8.7 ps (func SS), hold +2.8 ps (func FF and shift FF); every bus hop meets setup and hold | k23 |
| Throughput | 15,360 clocks a tile (82 frames/s) | 15,360 (`bench_tile_cycles`); 30,720 at `COLUMNS_PER_CLOCK` 3 and 4 (`make bench-columns`) | s64, s65, s72; b2 |
| Cells (plan: slice 16,050, selector 13,600, top 14,400) | at most 1.5 x the limits' figure | synthesis: slice 16,050, selector 13,582, top 14,458; top 18,927 routed (t43) | s64, s65, s72 |
| SLVT share | at most 32% | slice 1.8%, selector 0.1%, top 3.6%, whole design 1.8% | k23 |
| Utilisation | slice 53%, selector 55% | 52.8%, 54.9% routed (floorplans sized at 50.5% and 52%) | k23 |
| Plain top channels | at most 12 um | spine and channel under the selector 10.8 um, strip over the north slices 8.64 um; I/O (15.1 and 19.9 um) and bank channels (16.5 um) hold logic | k23 |
| Clock insertion and skew | 595 ps, 100 ps across the hierarchy | extracted, flat: insertion 503.0 ps; spread 44.6 ps over every sink; register-pair skew 92.0 ps (setup, cost station 3 to the selector's input register) and -87.8 ps (hold, a credit station to the sequencer's credit register) | k23 |
| Static IR drop | 3% a rail: 2.5% top, 0.5% a partition | top 0.84% VDD, 0.79% VSS; slice 0.16%, 0.13%; selector 0.46%, 0.37%; top plus worst partition 1.30% VDD, 1.16% VSS | s64, s65, s72, k23 |
| Bus latency | broadcast and cost at most 3 cycles, equal | 2 and 2, equal at all four and aligned, in a netlist simulation of the final netlists | k23 |
| Scan | full scan, chains by clock gate, 100 MHz shift | 13 chains, shift simulation of the final netlists passes | k23 |
| Four-state reset | no control output unknown | XCHECK PASS on the final netlists | k23 |
| I/O budgets | tile 356 ps, depth 444 ps, AHB 1.0 ns | in the constraints; met at sign-off at every level | s64, s65, s72 |
| Die | 2:1, long side east-west, at most 70,628 um2 | 375.84 x 187.92 um (70,628 um2), fixed at RTL freeze, held by the floorplan check and the die-area goal | s72 |

Sign-off figures use extracted parasitics. Figures from the flow's own reports use
placement or global-route parasitics and are estimates. The figures that rest on the SRAMs'
typical-only views, and the checks that were not run, are listed in the integration notes
(section Estimates and checks not run). The runs are listed in
[runs/README.rst](runs/README.rst), and `signoff/pending` lists what fails with its figure.

## Releases

- **Release 1.0** is commit 0929b04, with the design and figures of b3901f7. It is the first
  full build (top t25, partitions r12 and r13), and one `make -j3 signoff` gave SIGNOFF PASS
  at every level and passed every own check of its time (s36 to s38, k10). Run record
  [runs/t25-release-run.rst](runs/t25-release-run.rst).
- **Release 1.1** is commit 3384617, with the design and flow of 113b5c3. It clocks the tile
  banks' field from one branch with each memory at a designed lead, cuts the memories' input
  hold padding, and writes the partitions' views at a stated clock slope (top t37, repeated
  by one `make -j3 signoff` as t38, partitions r16 and r17). It missed the register-pair
  skew (100.7 ps) and the selector's view after three attempts. Run records
  [runs/t26-t34-field-clock.rst](runs/t26-t34-field-clock.rst),
  [runs/t37-third-attempt.rst](runs/t37-third-attempt.rst) and
  [runs/t38-release-run.rst](runs/t38-release-run.rst).
- **Release 1.2** is commit 8ff1f1e, with the design and flow of 6205d5b. It mends the tile
  input's slot hand-over under a disable or a fabric reset (b75437a), with the top built
  again from its RTL (t39) and its ECO moving a far clock leaf (t41), on partitions r18 and
  r19. The register-pair skew came within 100 ps (96.1 ps). Run record
  [runs/t39-t41-slot-repair.rst](runs/t39-t41-slot-repair.rst).
- **Release 1.3** is commit 1514b63, with the design and flow of 21eddca. It builds the same
  repair into release 1.1's routed top as a functional ECO that routes only the nets that it
  touches, and makes the selector's trunk buffer LVT (t43, partitions r18 and r19). The
  register-pair skew is 92.0 ps. Run records
  [runs/t42-functional-eco.rst](runs/t42-functional-eco.rst) and
  [runs/t43-held-route.rst](runs/t43-held-route.rst).

Three stages that a later one replaced run at their own commits: release 1.2's top build
(t41) at 8ff1f1e, the ECO that split a clock leaf (t40) at 13c4c2f, and the functional ECO
that routed every signal net again (t42) at 27d9ffe.

Each column's figures come from its top's sign-off and own checks (release 1.1 s54 and
k18, release 1.2 s61 and k21, release 1.3 s72 and k23), and the cell counts from
`flow/report_cells.py` (`runs/t37-cells.txt`, `runs/t41-cells.txt`, `runs/t43-cells.txt`).

| Figure | Release 1.1 (t37) | Release 1.2 (t41) | Release 1.3 (t43) |
|---|---|---|---|
| Top setup / hold at sign-off | +8.72 / +12.96 ps | +8.07 / +13.51 ps | +8.67 / +12.96 ps |
| Flat setup / hold | +8.7 / +2.8 ps | +8.1 / +1.1 ps | +8.7 / +2.8 ps |
| Register-pair skew, setup / hold | 100.7 / -87.8 ps | 96.1 / -87.6 ps | 92.0 / -87.8 ps |
| Insertion, spread | 503.0, 50.7 ps | 501.7, 49.5 ps | 503.0, 44.6 ps |
| Selector against pin plus view, SS / FF | +4.2 / +2.5 ps | +4.1 / +2.5 ps | +4.2 / +2.5 ps |
| Routed top cells, cell area | 18,926, 3,590.1 um² | 19,067, 3,601.9 um² | 18,927, 3,590.2 um² |
| Hold cells at the memories' inputs | 1,352, 138.0 um² | 1,394, 142.2 um² | 1,352, 138.0 um² |
| Vt swaps at finish | 0 | 3 | 0 |
| SLVT share, top / whole design | 3.57% / 1.84% | 3.29% / 1.79% | 3.56% / 1.84% |
| Wire length, top power | 265,967 um, 179.47 mW | 265,730 um, 179.38 mW | 265,972 um, 179.45 mW |
| Static IR drop, top / top plus selector (VDD) | 0.84% / 1.30% | 0.74% / 1.19% | 0.84% / 1.30% |
| Throughput | 15,360 clocks a tile | 15,360 clocks a tile | 15,360 clocks a tile |

Against release 1.1, three figures of release 1.3 moved the wrong way: one cell more
(+0.1 um²) and 5 um more wire, which are the repair's own, and the top's setup margin at
sign-off, +8.67 against +8.72 ps. The 0.05 ps came with the two nets that the functional
ECO's checker had routed again, on a path that none of the rerouted nets joins, and was not
traced further.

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
every level from a clean checkout to GDS, the slice's and the top's ECO stages and the
top's functional ECO included, with the partitions' views from their finished databases,
runs the sign-off command at every level and then the project's own checks: the scan shift
simulation, the four-state check, flat timing, bus latency, the utilisation, channel and
SLVT targets (`checks/targets.py`) and the IR budget shared between the levels
(`checks/ir_budget.py`). It takes several hours and is not run in CI.
`make bench-columns`, also outside CI, runs the top-level testbench at `COLUMNS_PER_CLOCK`
3 and 4 from a patched copy of `dfd_pkg` under `build/` (see Verification, section Other
column settings).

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
