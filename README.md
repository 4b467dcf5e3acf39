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

![dfd_top routed in release 1.2 (run t41): the same floorplan, placed anew](runs/t41-top-route.png)

![dfd_top routed in release 1.1 (run t37, built again by the release run t38): the same floorplan](runs/t37-top-route.png)

## Release 1.3

Release 1.3 is the current release and is commit 1514b63. Its design and flow are those of
commit 21eddca, and the commits after it up to 1514b63 change only documents and run
records.
It builds the tile input's repair of release 1.2 (b75437a) into release 1.1's layout
instead of a new one, so that the rest of the layout stays release 1.1's, and it brings the
register-pair skew within the specification's 100 ps on that layout. The top is t43:

- The top's layout is synthesised from its layout base, the RTL with
  `flow/dfd_top/layout_base.patch` taken back out of the tile input, which is release 1.1's
  tile input (checked by its sha256 in `flow/flow.mk`). The stages up to the ECO repeat
  release 1.1's t37 cell for cell. The RTL's own synthesis goes to
  `build/dfd_top/rtl/1_synth.v`, sign-off's `files.synth`.
- The functional ECO stage, `make dfd_top-feco` (`flow/dfd_top/feco.tcl`), patches the ECO
  stage's database: slot 0's keep term, an OR3, becomes an OR4 with `release_slot`, and
  slot 1's AO32 takes `tile_active && !release_slot` from a new NOR2. Only those two cells
  are legalised. Only the nets that the patch touches are routed again, in a session of
  their own from the DEF with every other signal net held as special wiring
  (`flow/dfd_top/feco_route.tcl`); the router's checker then looks at them with every net
  a signal net (`flow/dfd_top/feco_check.tcl`), and the nets that a violation names are
  routed in a further round. In t43 the checker named two, and 8 nets' wires changed in
  all (frozen counts 9 nets rerouted, the new NOR2's net among them).
- The same stage makes `clkbuf_trunk_south`, the trunk buffer that drives the selector's
  clock branch alone, LVT in place of SLVT, of the same footprint and pins. The selector's
  clock pin comes 9.7 ps later at SS, and the worst register pair, cost station 3 into the
  selector's input register, goes from 100.7 to 92.0 ps.
- Sign-off proves the routed netlist equal to the RTL's synthesis (equiv) and to the RTL
  (rtl), and holds the placement, clock tree, pins and outline to the ECO stage's database
  (frozen, with the removed OR3 and the swapped buffer listed).

t43 gives SIGNOFF PASS at the top with 31 checks (s72), and with the release bars
(s73). The partitions are release 1.2's (r18, r19), finished again when `flow/finish.tcl`
learnt to pick a functional ECO's database, with the same databases and views byte for
byte and GDS that differ in the dates only; they give SIGNOFF PASS (s64, s65) and pass the
release bars (s68, s69). Every one of the project's own checks passes but flat timing
(k23), which fails on the selector's view alone, the miss that releases 1.1 and 1.2 list.
**Release 1.3 is therefore not signed off.** The miss stays in `signoff/pending` with its
best figure: the selector's registers clock 4.2 ps (SS) and 2.5 ps (FF) after its clock pin
plus its view, where the flat check allows 2 ps (best +4.1 / +2.5 ps, release 1.2).
`make handoff` passes at every level (h12).

The tree's first functional ECO routed every signal net again (t42, not a release): its
pair skew came out 101.1 ps. That stage runs at commit 27d9ffe. The run records are
[runs/t42-functional-eco.rst](runs/t42-functional-eco.rst) and
[runs/t43-held-route.rst](runs/t43-held-route.rst).

| Figure | Release 1.1 (t37) | Release 1.2 (t41) | Release 1.3 (t43) |
|---|---|---|---|
| Top setup / hold at sign-off | +8.72 / +12.96 ps (s54) | +8.07 / +13.51 ps (s61) | +8.67 / +12.96 ps (s72) |
| Flat setup / hold | +8.7 / +2.8 ps (k18) | +8.1 / +1.1 ps (k21) | +8.7 / +2.8 ps (k23) |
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

Against release 1.1, three figures moved the wrong way, all by the repair's own gates and
wires or beside them: one cell more (18,927, +0.1 um²), 5 um more wire (265,972 um), and the
top's setup margin at sign-off, +8.67 against +8.72 ps. The first t43 build, which routed
the patch's seven nets alone, read +8.72 ps at the finish stage, as release 1.1 does; the
two nets that the checker then had routed again for corner spacing took the 0.05 ps, on a
path from the column reader to the launch register that none of the rerouted nets joins (so
through their wires' neighbourhood; not traced further). The register-pair skew and the
spread improved, the power came out a little lower (179.45 against 179.47 mW), and every
other figure of the table is release 1.1's. Against release 1.2, release 1.3 is worse in
the insertion (503.0 against 501.7 ps), the hold-side pair skew (-87.8 against -87.6 ps), the selector's
SS figure (+4.2 against +4.1 ps), the top's hold margin at sign-off (+12.96 against +13.51
ps), the SLVT share, the wire length, the power and the IR drop, which are those of release
1.1's layout, and better or the same in every other figure of the table.

## Release 1.2

Release 1.2 is commit 8ff1f1e. Its design and flow are those of
commit 6205d5b, and the commits after it up to 8ff1f1e change only documents and run
records. It mends a fault of the tile
input that release 1.1 has. A disable, or a fabric reset, that reached the core in the
cycle that issues a tile's last column left that tile's slot full with no tile active.
After the next enable `tile_tready` fell after one tile, a stale tile with FRAME_FIRST came
out, and only a core reset cleared the state. The tile input now frees that slot with the
others (`rtl/top/dfd_tile_input.sv`, b75437a). The top-level testbench has a run for it,
`slot_handover`, which sweeps a disable and then a minimum-length fabric reset one core
cycle at a time across the hand-over from one tile to the next (verification, section
Runs). It fails on release 1.1's RTL and passes on release 1.2's at 5, 4 and 3 columns a
clock (b2 and the sign-off bench). The interface specification gains a table of response
times and closes five gaps, and the plan's scan sentence is corrected (b95be6b).

The repair is in the top, so the top was built again by a new run from its RTL (t39), with
the partitions unchanged (slice r18 and selector r19 repeat r16 and r17). Its ECO then ran
twice more on t39's route database (t40, t41), and t41 is release 1.2's top. t41 gives
SIGNOFF PASS at every level (s55, s56, s61), and every one of the project's own checks
passes but flat timing (k21), which fails on the selector's view alone, the miss that
release 1.1 listed after three attempts. **Release 1.2 is therefore not signed off.** The
miss stays in `signoff/pending` with its best figure: the selector's registers clock 4.1 ps
(SS) and 2.5 ps (FF) after its clock pin plus its view, where the flat check allows 2 ps.
The register-pair skew that release 1.1 also listed is now 96.1 ps, within the
specification's 100 ps.

- **t39**, the new run: SIGNOFF FAIL at the top on the clock slope at TT, where 18 of the
  request synchronizer's shadow registers saw up to 78.1 ps against 60 ps, because four
  clock leaves stood 60 to 76 um from them (s57).
- **t40**, t39 with an ECO that split those leaves with a buffer beside the registers:
  SIGNOFF PASS (s60), but the split registers clocked about 55 ps late and the flat
  register-pair skew rose to 126.1 ps (k20). That ECO stays in the history and runs at
  commit 13c4c2f.
- **t41**, t39 with an ECO that moves each far leaf beside its registers instead
  (`flow/dfd_top/eco.tcl`, section Clock leaves).

The partitions were built with `make signoff-built-dfd_slice signoff-built-dfd_selector` and
the top with `make VIEW_STAGE=final dfd_top-finish`, in one checkout from an empty build
folder, and t41's ECO ran on a copy of that build. Sign-off and the own checks were run one
by one with the commands that `make signoff` runs, not as one `make signoff`. `make handoff`
passed on r18, r19 and t39 (h9), and on t41's top (h10). The release bars pass at every
level (s58, s59, s63).

Release 1.1 (t37, which t38 repeats) against release 1.2 (t41):

| Figure | Release 1.1 (t37) | Release 1.2 (t41) |
|---|---|---|
| Top setup / hold at sign-off | +8.72 / +12.96 ps (s54) | +8.07 / +13.51 ps (s61) |
| Flat setup / hold | +8.7 / +2.8 ps (k18) | +8.1 / +1.1 ps (k21) |
| Register-pair skew, setup / hold | 100.7 / -87.8 ps | 96.1 / -87.6 ps |
| Insertion, spread | 503.0, 50.7 ps | 501.7, 49.5 ps |
| Selector against pin plus view, SS / FF | +4.2 / +2.5 ps | +4.1 / +2.5 ps |
| Routed top cells, cell area | 18,926, 3,590.1 um² | 19,067, 3,601.9 um² |
| Hold cells at the memories' inputs | 1,352, 138.0 um² | 1,394, 142.2 um² |
| Vt swaps at finish | 0 | 3 |
| Wire length, top power | 265,967 um, 179.47 mW | 265,730 um, 179.38 mW |
| Static IR drop, top / top plus selector (VDD) | 0.84% / 1.30% | 0.74% / 1.19% |
| Throughput | 15,360 clocks a tile | 15,360 clocks a tile |

These figures are worse than release 1.1's: the top's setup margin at sign-off, flat
timing's setup and hold margins (hold is now least in shift mode at FF), the routed cells,
the hold cells at the memories' inputs (now above the 1,371 that release 1.1's job asked
for) and the Vt swaps at finish. The changed netlist gave the whole top a new placement,
and these figures moved with it. The run record is
[runs/t39-t41-slot-repair.rst](runs/t39-t41-slot-repair.rst).

## Release 1.1

Release 1.1 is commit 3384617. Its design and flow are those of
commit 113b5c3, and the commits after it up to 3384617 change only documents and run
records. `make -j3 signoff` on that
commit, in a fresh clone with an empty build folder, built every level to GDS (slice r16,
selector r17, top t38) and gave SIGNOFF PASS at every level (s52, s53, s54). Every one of
the project's own checks passes but flat timing (k18), which fails on two targets that
three attempts missed. **Release 1.1 is therefore not signed off.** Both misses are listed
in that commit's `signoff/pending` with their best figures:

- the worst register-pair skew across the hierarchy is 100.7 ps, over the specification's
  100 ps (the cost station of slice 3 into the selector's input register);
- the selector's registers clock 4.2 ps (SS) and 2.5 ps (FF) after its clock pin plus its
  view's latency, where the flat check allows 2 ps.

The release run repeats t37 exactly (the same netlists, DEF and extraction at every level),
so the runs on t37's build stand for it too. On that build the release bars pass at every
level (s49, s50, s51), `make handoff` passes at every level (h7, h8), and `runs/signoff.csv`
was renewed from it (s48). The run record is
[runs/t38-release-run.rst](runs/t38-release-run.rst), and the attempts that led to it are in [runs/t26-t34-field-clock.rst](runs/t26-t34-field-clock.rst) and
[runs/t37-third-attempt.rst](runs/t37-third-attempt.rst).

What changed against release 1.0:

- The field's memories, write bus, bank registers, column reader and launch register hang
  below one field root. Each memory's buffer hangs on its bank's window-gate clock, and its
  delay is set by its designed lead, the register-pair skew and the spread
  (`flow/dfd_top/memory_clock.tcl`, in the clock tree stage and again in the ECO). The
  floorplan document (section Field clock) derives the least padding that the limits allow.
- Every partition clock pin has a driver of its own (a BUFx4f at a slice, a BUFx16f at the
  selector). The partitions' views are written with a clock slope budget at that pin and
  their output tables through the port wire, and the flat check compares each level's
  registers with pin plus view at SS and FF (integration notes, section Clock slope and
  latency of the views).
- The ECO puts its clock delay on each cell's short side, where the estimate of the net
  that it splits stays close to the extraction. Its hold margin is 15 ps, and the finish
  stage swaps Vt below +7.0 ps, timed as sign-off times it.
- Hold repair at the top uses the kit's hold delay cells (HB4xp67), with a second ECO pass
  in the kit's buffers for paths whose setup slack a delay cell does not fit.
- `ahb_hresetn` is placed once, and every pin keeps its place (p10, p11).

Release 1.0 (t26, the same build as t25) against release 1.1 (t37, which t38 repeats), with
t36 from the first attempt where it holds the best figure:

| Figure | Release 1.0 (t26) | t36 | Release 1.1 (t37) | Target |
|---|---|---|---|---|
| Hold cells at the memories' inputs | 2,741 (2,476 `wd_in`, 265 `addr_in`), 199.8 um² | 1,654 (1,485, 169), 120.6 um² | 1,352 (1,240, 112) HB4xp67, 138.0 um² | 1,371 (half; the limits' floor is 0): met by count, not in area |
| Hold cells, all | 3,332 BUFx2 | 2,572 BUFx2 | 1,735 (1,730 HB4xp67) | |
| of them launch register to stations | 0 | 197 | 71 | |
| of them scan chains | 57 | 253 | 109 | |
| of them tile port and tile input | 373 | 366 | 132 | |
| Clock tree cells (taps, trunk, memory, gate, tree buffers, dummy loads) | 1,269 | 1,288 | 1,288 | |
| Clock delay buffers | 213 | 242 | 258 | |
| Setup and slew repair (rebuffering, buffers, clones) | 1,822 | 1,820 | 1,803 | |
| Port and scan-enable buffers | 466 | 439 | 452 | |
| Routed top cells | 20,492 | 19,751 (-741) | 18,926 (-1,566) | at least the 1,389 cells saved at the memories fewer: met |
| Top cell area | 3,659.8 um² | 3,613.3 um² | 3,590.1 um² | |
| Wire length | 266,310 um (t25) | 267,029 um (s45) | 265,967 um (s51) | |
| Top sign-off power | 179.33 mW (t25) | 179.56 mW (s45) | 179.47 mW (s51) | |
| Top's own power (of it 36 mW stated for the 12 SRAMs), cells' leakage | 80.94 mW, 1.574 mW | 81.16 mW, 1.570 mW (s45) | 81.07 mW, 1.572 mW (s47) | |
| Top setup / hold at sign-off | +6.96 / +7.61 ps | +8.21 / +9.17 ps (s46) | +8.72 / +12.96 ps (s51) | at least release 1.0's: met |
| Flat setup / hold | +7.0 / +2.8 ps | +8.2 / +2.8 ps (k15) | +8.7 / +2.8 ps (k18) | at least release 1.0's: met |
| Register-pair skew, setup / hold | 82.5 / -93.2 ps | 93.5 / -87.4 ps (k15) | 100.7 / -87.8 ps (k18) | 90 ps: **missed**, and over the specification's 100 ps in release 1.1 |
| Spread over every sink | 55.7 ps | 57.2 ps | 50.7 ps | 90 ps: met |
| Vt swaps at finish | 2 | 1 | 0 | |
| Registers against their views, SS / FF | not checked | slices within 1.2 ps, top within 0.2 ps; selector +5.1 / +4.6 ps (k15) | slices within 1.0 ps, top within 0.2 ps; selector +4.2 / +2.5 ps (k18) | 2 ps: **missed** on the selector |

Open in release 1.1, each after three attempts:

- **Register-pair skew.** Best 93.5 ps (t36, the reset synchronizer to the depth output's
  read pointer), against 90 ps. In t37 that pair is no longer the worst, but a cost station
  into the selector's input register reaches 100.7 ps, over the specification's 100 ps.
  What limits it: the selector's registers clock 13 to 25 ps before the slices' on the
  extraction (pin plus view 460.0 ps against 473.0 to 485.6 ps), and the ECO aligns the
  top's taps and gates to the partitions' mean but never a partition's pin, so pairs across
  the selector's edge carry that offset on top of about 85 ps of derate between clocks that
  part at the trunk's root. A probe on t37's flat timing (f1) delayed the selector's pin
  driver in steps: with 12 ps more in front of it, the worst pair falls to 89.6 ps (then
  the reset synchronizer's pair with the depth output's read pointer, which the selector's
  clock does not touch). Beyond about 13 ps the hold side of the pairs into the selector
  becomes the worst (-92.3 ps at 16 ps, -100.7 ps at 24 ps). Release 1.1 does not carry
  that change, which came after the three attempts.
- **The selector's view.** Best +4.2 ps (SS) and +2.5 ps (FF) in t37, against 2 ps. The
  top drives the selector's pin within the budget's conditions (13.9 ps of slope into the
  BUFx16f, where the derivation allows 30 ps, and 0.49 fF of top wire against 2.5 fF, at
  SS; f1). The pin's slope is close as well (24.9 ps in flat timing, 22.2 ps on the
  selector alone behind the same driver), but between the pin and the first buffers flat
  timing degrades the edge to 74.9 ps, where the selector alone gives 67.7 ps. That is
  where flat timing joins the top's and the selector's parasitics; the cause was not traced
  further.
- **The memories' padding, in area.** The count is met with delay cells, one to an input
  where one or two BUFx2 went before; the area is 31% below release 1.0's, not half,
  because the memories' leads stay at 5 to 21 ps, bound by the pair skew against field
  registers on other taps that share only the field's root with them.

## Release 1.0

Release 1.0 is commit 0929b04, which stays buildable with `make signoff` in its own checkout.
Its design and every figure in this section come from commit b3901f7, and the commits after
it up to 0929b04 change only documents and run records. That commit was built by
`make -j3 signoff` in a fresh clone with an empty build folder (partitions r12 and r13, top
t25). The one run gives SIGNOFF PASS at every level, the slice (s37), the selector (s36)
and the top with its die-area goal (s38), and every one of the project's own checks
passes (k10). Each level also gives SIGNOFF PASS with the release bars on the same build
(s39, s40, s41), `make handoff` on it passes every view and SDC check (h5), and
`runs/signoff.csv` was renewed from it (s42). The rebuild repeats t24 exactly, since every
database up to the top's final one has the same content as in the earlier build. The
outline is fixed at 375.84 x 187.92 um, and `signoff/pending` is empty. The run record is
[runs/t25-release-run.rst](runs/t25-release-run.rst).

Release 1.0 contains the RTL and its reference model, the top-level testbench, the
constraints for both modes, the flow from synthesis to the ECO and finish stages, the
sign-off configurations, the project's own checks, the documents in `doc/` and the run
records in `runs/`. `make handoff` builds the hand-off views (GDS, LEF, Liberty at SS, FF
and TT, netlist, SPEF and an SDC for each mode and corner) for each level. No database,
GDS or SPEF is committed.

Known weaknesses, none of which fails a check:

- The top's setup margin is +6.96 ps and its hold margin +7.61 ps at sign-off, and flat
  timing across the levels leaves +7.0 ps and +2.8 ps (k10).
- The register-pair skew at bank 3's memory is -93.2 ps against the 100 ps limit.
- The partitions' timing views measure their clock latency with an ideal clock port, so the
  partitions' registers clock about 11.5 ps (slices) and 12.6 ps (selector) later than the
  top's tree assumes (v1). Flat timing covers the difference. The views also carry no
  derates, and their output tables leave out the port wire (integration notes, section
  Hand-off files).
- The tile banks' memory inputs carry 1,687 hold buffers, because the memories clock late
  to meet the pair-skew limit.
- The SRAM views are typical-only, so every SRAM path, total power and IR drop are
  estimates. Crosstalk, dynamic IR drop and electromigration were not analysed.
- All bench runs together take about 44 s against the 40 s that the sign-off tool asks
  for, and `COLUMNS_PER_CLOCK` 3 and 4 are simulated only outside CI (verification, section
  Known gaps).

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
every level from a clean checkout to GDS, the slice's and the top's ECO stages and the
top's functional ECO included,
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
