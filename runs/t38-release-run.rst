t38: the release run of release 1.1
===================================

Three attempts at the field clock missed two of the job's targets, the register-pair skew
and the selector's view (run record of t37), so release 1.1 is cut from the best routed
design, t37, with the misses listed in ``signoff/pending`` and the README saying that it is
not signed off. The record was renewed from t37's build first (s48) and committed with the
pending list (113b5c3). ``make -j3 signoff`` then ran on that commit in a fresh clone with
an empty build folder. It built every level from the RTL to GDS (slice r16, selector r17,
top t38), ran the sign-off command at every level inside the make (s52 to s54) and then the
project's own checks (k18). Release 1.1 is commit 3384617, and the commits after 113b5c3 up to
it change only documents and run records. The clone had the locked limits beside it, so
every sign-off compared the lock. The make took 4 h 59 min at the flow's pinned thread
counts (4 a stage, 6 for a partition's route, 12 for the top's route and ECO), of which the
top's route took 83 min and its ECO 51 min.

The release bars ran on t37's build while the make ran (s49 to s51): every level gives
SIGNOFF PASS with ``--release``.

The rebuild repeats t37
-----------------------

Every level came out as in t37's build. The partitions' final databases, netlists, DEF,
extraction and views have the same content. At the top the placement after every stage
has the same cells at the same places (compared instance by instance on the placed, clock
tree and routed databases), and the final netlist, DEF, hand-off LEF and SS Liberty are the
same files. The SPEF files differ only in their header dates. The GDS differs in 972 bytes,
all of them in the library and structure header records, where GDS keeps its dates. The
finish stage read the same slack and swapped no cell:

::

    finish: worst setup 8.716249978858057 ps after 0 Vt swaps

So the figures that the README and the run records give from t37, s47, k17, h7 and h8
stand for t38 as well.

Results
-------

The last lines of the sign-off runs inside the make:

::

    SIGNOFF PASS dfd_selector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS dfd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: bench_tile_cycles=15360 synth_cells=14399 die_area_um2=70628 core_area_um2=68211 cell_area_um2=3590.1 wire_length_um=2.6597e+05 power_mw=179.47 period_ns=0.889 setup_slack_ns=0.008716 hold_slack_ns=0.012963 timed_endpoints=24959 exceptions=15 excepted_endpoints=995 max_delays_ns=0.889
    SIGNOFF PASS dfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Make / release
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - dfd_selector
     - s53 / s50
     - SIGNOFF PASS
     - +16.67
     - +1.79
     - 32.10
   * - dfd_slice
     - s52 / s49
     - SIGNOFF PASS
     - +8.95
     - +4.40
     - 16.57
   * - dfd_top
     - s54 / s51
     - SIGNOFF PASS
     - +8.72
     - +12.96
     - 179.47

The project's own checks in k18, as the make printed them:

::

    scan-shift: pass, SCAN SHIFT PASS
    xcheck: pass, XCHECK PASS
    flat-timing: FAIL, see build/checks/flat-timing.log
    bus-latency: pass, bus latency: PASS
    targets: pass, TARGETS PASS: dfd_top, 0 misses
    ir-budget: pass, IR BUDGET PASS: 0 misses

Flat timing on the extracted netlists of all three levels:

::

    Slack (ps)                             func:SS          func:FF          shift:SS         shift:FF
                                           setup    hold    setup    hold    setup    hold    setup    hold
    whole design, worst                   8.7      22.4     228.0    2.8      70.6     22.4     472.4    2.8
    insertion 503.0 ps (limit 595), latest late arrival 543.4 ps, spread 50.7 ps (limit 100)
    setup skew on the worst path into a register: 100.7 ps (limit 100), g_cost[3].u_cost_station.data_out[61]_reg to u_selector/u_input.beat_q[253]_reg
    hold skew on the worst path into a register: -87.8 ps (limit 100), u_credit_station1.data_out[0]_reg to u_column_source.u_sequencer.credit[0]_reg
    FAIL: func:SS: u_selector registers clock at 464.2 ps, +4.2 ps from the pin (234.2) plus the view's mean latency (225.8), limit 2
    FAIL: setup skew 100.7 ps from g_cost[3].u_cost_station.data_out[61]_reg to u_selector/u_input.beat_q[253]_reg, over 100.0
    FAIL: func:FF: u_selector registers clock at 311.0 ps, +2.5 ps from the pin (169.1) plus the view's mean latency (139.3), limit 2
    flat timing: FAIL

The flat check fails on the two misses that ``signoff/pending`` lists, with t37's
figures, and passes the rest: slack at both corners in both modes, every bus hop,
insertion and spread, and the slices (within 1.0 ps) and the top (within 0.2 ps) against
their views. The make therefore ends with an error, as it must while an own check fails.

Bus latency is 2 cycles on the broadcast and 2 on the cost buses, equal at all four slices
and aligned at the selector (7,924 cycles traced). The scan shift simulation passes through
all 13 chains (17,113 scan flops). The IR budget, top plus the worst partition (the
selector), is 1.296% on VDD and 1.164% on VSS, the top alone 0.841% and 0.791%, against
release 1.0's 1.218% and 1.145%. SLVT is 3.57% of the top's cells and 1.84% of the whole
design.

Release 1.1 against release 1.0
-------------------------------

What release 1.1 changed:

- The field's memories, write bus, bank registers, column reader and launch register hang
  below one field root. Each memory's buffer hangs on its bank's window-gate clock, and its
  delay is set by its designed lead, the register-pair skew and the spread
  (``flow/dfd_top/memory_clock.tcl``, in the clock tree stage and again in the ECO). The
  floorplan document (section Field clock) derives the least padding that the limits allow.
- Every partition clock pin has a driver of its own (a BUFx4f at a slice, a BUFx16f at the
  selector). The partitions' views are written with a clock slope budget at that pin and
  their output tables through the port wire, and the flat check compares each level's
  registers with pin plus view at SS and FF (integration notes, section Clock slope and
  latency of the views).
- The ECO puts its clock delay on each cell's short side, where the estimate of the net that
  it splits stays close to the extraction. Its hold margin is 15 ps, and the finish stage
  swaps Vt below +7.0 ps, timed as sign-off times it.
- Hold repair at the top uses the kit's hold delay cells (HB4xp67), with a second ECO pass in
  the kit's buffers for paths whose setup slack a delay cell does not fit.
- ``ahb_hresetn`` is placed once, and every pin keeps its place (p10, p11).

Release 1.0 (t26, the same build as t25) against release 1.1 (t37, which t38 repeats), with
t36 from the first attempt where it holds the best figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (t26)
     - t36
     - Release 1.1 (t37)
     - Target
   * - Hold cells at the memories' inputs
     - 2,741 (2,476 ``wd_in``, 265 ``addr_in``), 199.8 um²
     - 1,654 (1,485, 169), 120.6 um²
     - 1,352 (1,240, 112) HB4xp67, 138.0 um²
     - 1,371 (half; the limits' floor is 0): met by count, not in area
   * - Hold cells, all
     - 3,332 BUFx2
     - 2,572 BUFx2
     - 1,735 (1,730 HB4xp67)
     -
   * - of them launch register to stations
     - 0
     - 197
     - 71
     -
   * - of them scan chains
     - 57
     - 253
     - 109
     -
   * - of them tile port and tile input
     - 373
     - 366
     - 132
     -
   * - Clock tree cells (taps, trunk, memory, gate, tree buffers, dummy loads)
     - 1,269
     - 1,288
     - 1,288
     -
   * - Clock delay buffers
     - 213
     - 242
     - 258
     -
   * - Setup and slew repair (rebuffering, buffers, clones)
     - 1,822
     - 1,820
     - 1,803
     -
   * - Port and scan-enable buffers
     - 466
     - 439
     - 452
     -
   * - Routed top cells
     - 20,492
     - 19,751 (-741)
     - 18,926 (-1,566)
     - at least the 1,389 cells saved at the memories fewer: met
   * - Top cell area
     - 3,659.8 um²
     - 3,613.3 um²
     - 3,590.1 um²
     -
   * - Wire length
     - 266,310 um (t25)
     - 267,029 um (s45)
     - 265,967 um (s51)
     -
   * - Top sign-off power
     - 179.33 mW (t25)
     - 179.56 mW (s45)
     - 179.47 mW (s51)
     -
   * - Top's own power (of it 36 mW stated for the 12 SRAMs), cells' leakage
     - 80.94 mW, 1.574 mW
     - 81.16 mW, 1.570 mW (s45)
     - 81.07 mW, 1.572 mW (s47)
     -
   * - Top setup / hold at sign-off
     - +6.96 / +7.61 ps
     - +8.21 / +9.17 ps (s46)
     - +8.72 / +12.96 ps (s51)
     - at least release 1.0's: met
   * - Flat setup / hold
     - +7.0 / +2.8 ps
     - +8.2 / +2.8 ps (k15)
     - +8.7 / +2.8 ps (k18)
     - at least release 1.0's: met
   * - Register-pair skew, setup / hold
     - 82.5 / -93.2 ps
     - 93.5 / -87.4 ps (k15)
     - 100.7 / -87.8 ps (k18)
     - 90 ps: **missed**, and over the specification's 100 ps in release 1.1
   * - Spread over every sink
     - 55.7 ps
     - 57.2 ps
     - 50.7 ps
     - 90 ps: met
   * - Vt swaps at finish
     - 2
     - 1
     - 0
     -
   * - Registers against their views, SS / FF
     - not checked
     - slices within 1.2 ps, top within 0.2 ps, selector +5.1 / +4.6 ps (k15)
     - slices within 1.0 ps, top within 0.2 ps, selector +4.2 / +2.5 ps (k18)
     - 2 ps: **missed** on the selector

Open in release 1.1, each after three attempts:

- The register-pair skew. Best 93.5 ps (t36, the reset synchronizer to the depth output's
  read pointer), against 90 ps. In t37 a cost station into the selector's input register
  reaches 100.7 ps, over the specification's 100 ps, because the selector's registers clock
  13 to 25 ps before the slices' and the ECO aligns the top's taps and gates to the
  partitions' mean but never a partition's pin (run record of t37). The second probe below
  gives the delay in front of the selector's pin driver that would meet it.
- The selector's view. Best +4.2 ps (SS) and +2.5 ps (FF) in t37, against 2 ps. The first
  probe below shows where the extra slope arises.
- The memories' padding, in area. The count is met with delay cells, one to an input where
  one or two BUFx2 went before. The area is 31% below release 1.0's, not half, because the
  memories' leads stay at 5 to 21 ps, bound by the pair skew against field registers on
  other taps that share only the field's root with them.

Probes on t37's flat timing (f1)
--------------------------------

Two probes read t37's extraction without changing it. The first timed the top alone at SS
and FF to see the selector's pin driver as the flat timing does. The BUFx16f sees 13.9 ps
of slope at its input (7.1 ps at FF) and drives 0.49 fF of top wire and the view's 16.76 fF
pin, so the top keeps within the conditions of the selector's slope budget (30 ps and
2.5 fF). On the selector alone behind the same driver with those conditions the pin's slope
is 22.2 ps and its first buffers' 67.7 ps (SS); in flat timing the pin sees 24.9 ps and the
first buffers 74.9 ps. The 7 ps arise between the pin and the first buffers, where flat
timing joins the two levels' parasitics, and were not traced further.

The second probe asked what the worst register pair would be if the selector's pin clocked
N ps later. It loaded the flat design at SS as the flat check does and assigned the pin
driver's arc its own delay plus N (``set_assigned_delay -cell``; the derates still apply, so
the selector's 3,170 clock pins moved by 1.05 N late and 0.95 N early and no other pin
moved). It then searched every register pair as the flat check does:

.. list-table:: Worst register-pair skew at SS (ps)
   :header-rows: 1

   * - N (ps)
     - Setup side
     - Hold side
     - Worst pair
   * - 0
     - 100.7
     - -87.8
     - cost station 3 into the selector's input register
   * - 8
     - 93.1
     - -87.8
     - the same
   * - 12
     - 89.6
     - -88.1
     - the reset synchronizer to the depth output's read pointer (setup)
   * - 13
     - 89.6
     - -89.2
     - the same
   * - 16
     - 89.6
     - -92.3
     - the request synchronizer's shadow register into the selector's weight (hold)
   * - 24
     - 90.6
     - -100.7
     - the same

At 12 ps the boundary keeps its slack: paths into the selector have 144.6 ps of hold slack
at SS and, with the delay taken at the buffer's FF ratio, 36.5 ps at FF, and paths out of it
179.1 ps of setup slack. A delay of about 12 ps in front of the selector's pin driver would
therefore meet the specification's 100 ps and the job's 90 ps, with about 0.4 ps to spare
on the latter. Release 1.1 does not carry it: it came after the three attempts, and a
change to the top's clock needs its own build and sign-off.

Not run or not judged
---------------------

- The release bars (s49 to s51) and the hand-off (h7, h8) ran on t37's build, not on
  t38's, because the release run repeats it.
- ``make bench-columns`` was not run again. The RTL, the testbench, the model, the cases
  and the constraints are those of release 1.0, on which it passed (b1).
- The pair-skew change that the probe suggests was not built or signed off, and the
  cause of the selector's 7 ps of extra slope in flat timing was not traced past the pin.
- The mutant survivors that sign-off lists were left alone, since the testbench is locked
  as released for this job.
