t39 to t41: the tile-slot repair, built as a new run of the top
===============================================================

A disable or a fabric reset that reached the core's sequencer in the cycle that issues a
tile's last column left that tile's slot full with no tile active. The tile input kept the
slot being read whenever ``tile_active`` was 1 under a drop, without looking at
``release_slot``, while the sequencer, seeing ``release_slot`` = 1 and ``tile_next`` = 0 in
the same cycle, ended the tile and moved ``read_slot`` on. After the next enable
``tile_tready`` fell after one tile, the stale slot's bank contents came out as an extra
tile with FRAME_FIRST set, and only a core reset cleared the state. The disable crosses from
``fab_clk``, so about one disable in 15,360 that arrives while a second tile waits lands in
that cycle, and a fabric reset does the same in its last cycle.

Fix and test
------------

The tile input now keeps a slot under a drop only while its tile is still being read after
that cycle (``tile_active && !release_slot && read_slot == slot``), in b75437a. ``fill_slot``
already followed the sequencer's next ``read_slot``. The other places where the slot
bookkeeping meets two events in one cycle were read in the RTL: a release and a tile's last
beat in the same cycle both apply, a drop gates ``take`` and ``tile_start``, and an enable
reaches an idle core whose slots are free.

The new top-level run ``slot_handover`` sends tiles (0, 0) and (1, 0) back to back and puts
a disable, then in a second sweep a minimum-length fabric reset, at a ``fab_clk`` edge
inside one chosen core cycle, one clock further in each of 25 trials (offsets -18 to 6 from
``CLOCKS_PER_TILE`` after tile (0, 0)'s last beat), with no core reset between trials. Each
trial is followed by an enable and a new frame of two tiles that must enter on 2,560
consecutive clocks and leave alone and in order. On the RTL before the fix it fails at 5
columns a clock:

::

    [673610.603 ns] disable at offset -3, in core cycle 15357 after tile (0, 0)'s last beat: tile (1, 0) dropped
    BENCH FAIL at 674792.339 ns: after the disable at offset -3: tile_tready was low for beat 1 of the new frame's tile 1

and with ``+handover=fab_reset`` at the reset at offset -9. At 3 and 4 columns a clock it
fails at offsets -4 and -10. After the fix it passes at 5, 3 and 4 (``make bench-columns``,
b2, every run of the list at both settings), and the sign-off command's top-level bench,
mutant and coverage checks pass with twelve runs (78 s of runs, 817 s of mutants; the
survivors are 27, 95 and 107 as before).

The top, built again
--------------------

The tile input is in the top, so the top was built again from its RTL by a new run, with
the partitions as they were (r18 and r19 repeat r16 and r17, and their sign-off gives the
same figures, s55 and s56). Synthesis gives 14,458 cells against 14,399, and every stage
after it places and routes a different netlist, so t39 is a layout of its own, not a copy
of t37 with one gate more.

t39 reached the finish stage at -7.5 ps of setup after its ECO and took it to +15.9 ps with
four Vt swaps. Its sign-off (s57) passed every check but one:

::

    FAIL  clocks       14 of 16 items passed, 358 s
            fail slew/func/TT: 78.121 ps (at most 60), u_control.u_request_sync.u_shadows.data_out[2]_reg/CLK; 18 of 5443 pins over

The 18 registers are the request synchronizer's shadows of PENALTY and part of CENTRE, which
t39 placed in the spine near the selector. Four leaves of their clock gate stand at x = 198
um, and each drives 3 to 6 of these registers at x = 260 to 274 um over 15 to 23 fF of
wire. The leaves are BUFx16f already, so the ECO's leaf sizing passed them by:

::

    clkbuf_4_11__f_u_control.u_request_sync.u_shadows.gated_clk/Y (BUFx16f_ASAP7_75t_R) (198, 93)
     Wire capacitance: 15.89
     u_control.u_request_sync.u_shadows.data_out[2]_reg/CLK (274, 89)     82.1 ps at SS, 78.1 ps at TT

The top's ECO now splits such a leaf: a register clock pin that sees more than 55 ps at SS
behind a BUFx16f gets, with the registers within 20 um of it, a BUFx4f of its own at their
centre (``flow/dfd_top/eco.tcl``, section Clock leaves). t40 is t39 with that ECO, from the
same route database:

::

    eco: clock leaf clkbuf_4_10__f_u_control.u_request_sync.u_shadows.gated_clk split, 5 of its registers behind clkbuf_split_eco_0, 80.6 ps at u_control.u_request_sync.u_shadows.data_out[0]_reg/CLK, then 22.5 ps
    eco: clock leaf clkbuf_4_11__f_u_control.u_request_sync.u_shadows.gated_clk split, 6 of its registers behind clkbuf_split_eco_1, 77.5 ps at u_control.u_request_sync.u_shadows.data_out[10]_reg/CLK, then 26.2 ps
    eco: clock leaf clkbuf_4_9__f_u_control.u_request_sync.u_shadows.gated_clk split, 3 of its registers behind clkbuf_split_eco_2, 67.4 ps at u_control.u_request_sync.u_shadows.data_out[11]_reg/CLK, then 16.9 ps
    eco: clock leaf clkbuf_4_8__f_u_control.u_request_sync.u_shadows.gated_clk split, 4 of its registers behind clkbuf_split_eco_3, 65.1 ps at u_control.u_request_sync.u_shadows.data_out[17]_reg/CLK, then 17.1 ps

The slopes after the split are the ECO's estimates on the new nets.

That fixed the slope, and t40's sign-off passes the clocks check (s60), but the split
registers clock about 55 ps after the rest of their gate: the BUFx4f sees the slow edge at
the end of the long wire, and its delay comes on top of the wire's. Flat timing (k20)
shows it at once:

::

    insertion 526.0 ps (limit 595), latest late arrival 564.7 ps, spread 74.5 ps (limit 100)
    setup skew on the worst path into a register: 126.1 ps (limit 100), u_control.u_request_sync.u_shadows.data_out[5]_reg to u_selector/conf_threshold[5]_reg
    hold skew on the worst path into a register: -116.5 ps (limit 100), u_core_reset_sync.second_stage_reg to u_control.u_request_sync.u_shadows.data_out[10]_reg

where t39 (k19, the same check run by hand on t39's build) gave:

::

    insertion 502.0 ps (limit 595), latest late arrival 541.2 ps, spread 49.9 ps (limit 100)
    setup skew on the worst path into a register: 87.3 ps (limit 100), u_core_reset_sync.second_stage_reg to u_control.u_request_sync.u_shadows.data_out[18]_reg
    hold skew on the worst path into a register: -85.8 ps (limit 100), u_control.u_request_sync.u_shadows.data_out[18]_reg to u_selector/weight[6]_reg

The leaf moved, not split (t41)
-------------------------------

The ECO now moves such a leaf to the centre of its registers within 20 um of the worst one,
so that the long wire feeds the leaf's input and its output stays short, and swaps it to
SLVT so that the ECO's legalisation takes it with the cells that it adds. A register of the
leaf that is further away moves first to the nearest other leaf of its clock gate within
25 um (shadow register 19, 130 um west of the others, from leaf 4_9 to leaf 4_14). t41 is
t39's route database with that ECO. The slope that the ECO prints after each move is read
before the moved nets are estimated again, so it is not the result:

::

    eco: u_control.u_request_sync.u_shadows.data_out[19]_reg/CLK from clock leaf clkbuf_4_9__f_u_control.u_request_sync.u_shadows.gated_clk to clkbuf_4_14__f_u_control.u_request_sync.u_shadows.gated_clk
    eco: clock leaf clkbuf_4_9__f_u_control.u_request_sync.u_shadows.gated_clk moved beside 3 registers, 67.4 ps at u_control.u_request_sync.u_shadows.data_out[11]_reg/CLK, then 61.3 ps

Flat timing on t41 (k21) gives the listed miss of the selector's view and passes the rest:

::

    whole design, worst                   8.1      24.6     226.9    2.8      103.7    15.4     493.1    1.1
    insertion 501.7 ps (limit 595), latest late arrival 540.8 ps, spread 49.5 ps (limit 100)
    setup skew on the worst path into a register: 96.1 ps (limit 100), u_control.u_request_sync.u_shadows.data_out[0]_reg to u_selector/conf_threshold[0]_reg
    hold skew on the worst path into a register: -87.6 ps (limit 100), u_core_reset_sync.second_stage_reg to u_control.u_request_sync.u_shadows.data_out[13]_reg
    FAIL: func:SS: u_selector registers clock at 473.0 ps, +4.1 ps from the pin (243.0) plus the view's mean latency (225.8), limit 2
    FAIL: func:FF: u_selector registers clock at 318.8 ps, +2.5 ps from the pin (177.0) plus the view's mean latency (139.3), limit 2

The worst setup pair now starts at a moved shadow register (96.1 ps), where t39's worst
pair (87.3 ps) ended at a shadow register that the ECO does not touch.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (t37, t38)
     - t39
     - t40
     - t41
   * - Top sign-off
     - PASS (s54)
     - FAIL, clock slope 78.1 ps at TT (s57)
     - PASS (s60)
     - PASS (s61)
   * - Top setup / hold at sign-off (ps)
     - +8.72 / +12.96
     - +15.89 / +13.19
     - +12.12 / +7.95
     - +8.07 / +13.51
   * - Flat setup / hold (ps)
     - +8.7 / +2.8
     - +11.6 / +1.2
     - +11.6 / +1.1
     - +8.1 / +1.1
   * - Register-pair skew, setup / hold (ps)
     - 100.7 / -87.8
     - 87.3 / -85.8
     - 126.1 / -116.5
     - 96.1 / -87.6
   * - Insertion, spread (ps)
     - 503.0, 50.7
     - 502.0, 49.9
     - 526.0, 74.5
     - 501.7, 49.5
   * - Selector against pin plus view, SS / FF (ps)
     - +4.2 / +2.5
     - +4.2 / +2.5
     - +4.2 / +2.5
     - +4.1 / +2.5
   * - Routed top cells, cell area
     - 18,926, 3,590.1 um²
     - 19,067, 3,601.9 um²
     - 19,070, 3,602.3 um²
     - 19,067, 3,601.9 um²
   * - Hold cells at the memories' inputs
     - 1,352, 138.0 um²
     - 1,394, 142.2 um²
     - 1,394, 142.2 um²
     - 1,394, 142.2 um²
   * - Vt swaps at finish
     - 0
     - 4
     - 4
     - 3
   * - Top static IR drop, VDD / VSS
     - 0.84% / 0.79%
     - 0.74% / 0.71%
     - 0.74% / 0.71%
     - 0.74% / 0.71%

The flat hold margin is lower than release 1.1's in every rebuild: +1.1 ps in shift mode at
FF on t40 and t41 (+1.2 ps on t39) against +2.8 ps, and t41's flat setup margin is 0.6 ps
lower than release 1.1's. The hold cells at the memories' inputs are 42 more than release
1.1's, so that count is now above the 1,371 that release 1.1's job asked for. The counts by
kind are in ``runs/t41-cells.txt``.

t41 gives SIGNOFF PASS at the top (s61), with the slack, clock and electrical checks at
every corner and both modes:

::

    figures: bench_tile_cycles=15360 synth_cells=14458 die_area_um2=70628 core_area_um2=68211 cell_area_um2=3601.9 wire_length_um=2.6573e+05 power_mw=179.38 period_ns=0.889 setup_slack_ns=0.008065 hold_slack_ns=0.013506 timed_endpoints=24959 exceptions=15 excepted_endpoints=995 max_delays_ns=0.889
    SIGNOFF PASS dfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The other own checks pass on t41 (k21): scan shift, four-state, bus latency, targets (SLVT
3.29% of the top's cells, 1.79% of the whole design) and the IR budget (top plus selector
1.194% on VDD and 1.083% on VSS). ``make handoff-dfd_top`` passes every SDC and view check
on t41 (h10), and the record was renewed from t41 with ``--record --only`` (s62).

How it was run
--------------

No build of the mended top has been through ``make signoff`` as one run. The partitions were
built with ``make signoff-built-dfd_slice signoff-built-dfd_selector`` and the top with
``make VIEW_STAGE=final dfd_top-finish``, in one checkout from an empty build folder. t40
reran the top's ECO there from t39's route database, and t41 reran it in a second checkout
on a copy of that build folder, so its stages before the ECO are t39's. Sign-off and the
own checks ran one by one with the commands that ``make signoff`` runs. The release bars
(``--release``) pass on the partitions (s58, s59) and on t41 (s63).
``make handoff`` passed on r18, r19 and t39 (h9), and on t41's top (h10).

Release 1.2 is commit 8ff1f1e, with t41 as its top. Its design and flow are those of
6205d5b, and the commits after it up to 8ff1f1e change only documents and run records. The
ECO that split the leaves (t40) stays in the history and runs at commit 13c4c2f. With the
repair, the interface specification gained a table of response times and closed five gaps,
and the plan's scan sentence was corrected (b95be6b).
