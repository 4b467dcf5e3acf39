t37: third attempt at the field clock
=====================================

t37 is the third and last attempt that the release 1.1 job allows. It starts from t31's
design (983ebdf), drops the field-leaf alignment of t35, and changes four things, each from
a cause found on t36 and t35.

ECO delay on a cell's short side
--------------------------------

On t36 the depth output's registers clocked 18 ps earlier after the ECO's detailed route
than the ECO had measured, and the pair from the reset synchronizer (a field register) to
the depth output's read pointer came out at 93.5 ps. The ECO had put three delay buffers
in front of the east channel's gated tap, on the trunk's net from ``clkbuf_trunk_to_east``.
A net that a buffer splits loses its extraction and is estimated again, and that trunk net
read 25.0 fF of wire where the extraction had 12.2 fF (a replay of the ECO's edit on t36's
route database against its final extraction):

::

    after clkbuf_delay_eco_0_clkbuf_trunk_tap_east_gates/Y late 229.2     (ECO session)
    final clkbuf_delay_eco_0_clkbuf_trunk_tap_east_gates/Y late 211.1     (t36, extracted)

Every clock gate of that tap came out 18 ps early, and the window gates of banks 6 and 7,
whose leaf nets the memories' delay had split, 19 to 29 ps late. Every tap, clock gate and
memory buffer drives one load close by (0.1 to 0.9 fF of wire on t36), so the ECO now puts
its delay between the cell and that load, where the estimate of the split net is close to
its extraction (``short_side`` in ``flow/dfd_top/eco.tcl``).

Hold delay cells
----------------

The kit's hold delay cells (HB1xp67 to HB4xp67) were kept out with the platform's other
weak cells. At FF an HB4xp67 adds about 38 ps for 0.102 um², a BUFx2 17 ps for 0.073 um²,
so one delay cell does what took one or two buffers at a memory input. Hold repair after
the tree, at the route stage and in the ECO takes them (``hold_delay_cells`` in the top's
config). The repair takes one cell for all its buffers, and an HB4xp67 adds about 75 ps
at SS, so a path with less setup slack than that is passed by: at t37's route stage the
depth output's valid register was left 24.5 ps short. The ECO therefore repairs hold a
second time with the delay cells barred, which takes those paths with the kit's buffers.

Selector clock driver
---------------------

Behind a BUFx4f the selector's registers clocked 5.1 ps (SS) and 4.6 ps (FF) after its pin
plus its view (k15). Timing the selector's finished database alone with a driving cell on
``core_clk`` and 2.5 fF of top wire, and with an ideal edge of each transition, gives the
first buffers' slope and arrival (v3, SS):

::

    RESULT SS BUFx4f_ASAP7_75t_R drive slew 105.25 reg 282.65 first 47.00
    RESULT SS BUFx16f_ASAP7_75t_R drive slew 67.74 reg 252.07 first 25.54
    RESULT SS ideal 13.4 slew 67.78 reg 244.56 first 18.01

Behind the BUFx4f the flat timing put 21.3 ps of wire between the selector's pin and its
first buffers, where the view's ideal edge puts 18.0 ps, because the weak driver's slow
edge meets the selector's 16 ps of clock wire. The selector's pin now has a BUFx16f, and
its budget is 13.4, 5.9 and 8.3 ps (SS, FF, TT), taken the same way (first-buffer slopes
67.7, 63.9 and 64.1 ps behind the driver, 54.4, 58.0 and 55.8 ps behind an ideal edge).
Delay for the selector's branch now goes in front of the pin's driver, so that the pin
keeps it. The selector's views were written again (225.83, 139.32 and 171.24 ps mean
latency), and its hand-off passes with them (h7).

Field leaves
------------

t35's field-leaf alignment cost 261 delay buffers for 114 fewer hold buffers at the
memories, and with delay cells a saved hold cell is worth less than a buffer, so it is
dropped (its code stays at 34bc67f).

Results
-------

The clock tree stage inserted 1,173 hold cells (all HB4xp67), against t31's 1,860 BUFx2,
and the route stage 127. The ECO found the field's root 4.2 ps late against the partitions'
477.2 ps (within its 7 ps), put 2 delay buffers after the east channel's gated tap (448.5 to
476.2 ps, about 13.9 ps each, as on the other taps), and added no delay at the memories:

::

    eco: clkbuf_trunk_tap_east_gates, 1127 pins from 448.5 to 476.2 ps against 477.2 ps, 2 delay buffers added
    eco: 0 delay buffers: memory ...g_bank[0]..., lead 15.3 ps (design 55.0), pair skew 73.8 ps with ...g_bank[5].u_bank.pending_address[0]_reg/CLK (limit 85.0), spread 44.3 ps (limit 70.0)

The memories' leads after the ECO are 5.4 to 20.6 ps and their pair skews 66.9 to 77.1 ps.
Its hold repair took 433 delay cells in its first pass and two buffers in the second (the
core reset's first synchronizer stage, 11.7 ps short, whose setup slack no delay cell
fits). The finish stage, timed as sign-off, read +8.72 ps and swapped no cell.

``flow/report_cells.py`` (``runs/t37-cells.txt``):

::

    hold buffers                     cts     1173      119.7
    hold buffers                     route    127       13.0
    hold buffers                     eco      435       44.3
    tile banks        -> memory wd_in                   780     87  373   1240      126.6
    tile banks        -> memory addr_in                  90      9   13    112       11.4
    broadcast column  launch register -> west station    70      0    1     71        7.2
    total                                              1173    127  435   1735      177.0
    total routed                            18926     3590.1

Of the 1,735 hold cells, 1,730 are HB4xp67 and 5 are buffers. The memories' inputs carry
1,352 (target 1,371: met as counted), and the routed top has 18,926 cells, 1,566 fewer than
t26, where the target asks for at least the 1,389 saved at the memories: met. The padding
at the memories' inputs is 138.0 um², against 199.8 um² in t26 and 120.6 um² (BUFx2) in
t31, so in area the cut is 31%, not half; the cells are fewer because each does more.

Flat timing (k17, ``make check-flat-timing``, all four sessions):

::

    whole design, worst                   8.7      22.4     228.0    2.8      70.6     22.4     472.4    2.8
    insertion 503.0 ps (limit 595), latest late arrival 543.4 ps, spread 50.7 ps (limit 100)
    setup skew on the worst path into a register: 100.7 ps (limit 100), g_cost[3].u_cost_station.data_out[61]_reg to u_selector/u_input.beat_q[253]_reg
    hold skew on the worst path into a register: -87.8 ps (limit 100), u_credit_station1.data_out[0]_reg to u_column_source.u_sequencer.credit[0]_reg
    u_selector      3166    3166    234.2    24.9    225.8    460.0    464.2     +4.2     (func:SS)
    u_selector      3166    3166    169.1    11.1    139.3    308.5    311.0     +2.5     (func:FF)
    FAIL: setup skew 100.7 ps from g_cost[3].u_cost_station.data_out[61]_reg to u_selector/u_input.beat_q[253]_reg, over 100.0
    flat timing: FAIL

The reset synchronizer's pair with the depth output is no longer the worst. The selector's
wire part now agrees with its view (19 ps from pin to first buffers, against 18.0 ps), but
its first buffers see 74.9 ps of slope in flat timing where the budget's derivation gives
67.7 ps, and its registers clock 4.2 ps (SS) and 2.5 ps (FF) after pin plus view. The
selector itself clocks early against the slices: its pin plus view comes to 460.0 ps at
SS, where the ECO's target, the partitions' mean, is 477.2 ps. Neither the clock tree
stage's estimate (which put it on the target) nor the ECO, which aligns the top's own taps
and gates but not the partitions' pins, corrects that, and the cost station's pair into
the selector's input register then reaches 100.7 ps, over the flat check's 100 ps limit
and the job's 90 ps. In t36 the selector's pin plus view was 453.1 ps against 481.4 ps for
the slices, so this pair was already close there.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - t26 (release 1.0)
     - t36 (first attempt)
     - t37 (third attempt)
   * - Hold cells at the memories' inputs, area
     - 2,741, 199.8 um²
     - 1,654, 120.6 um²
     - 1,352, 138.0 um²
   * - Hold cells, all
     - 3,332
     - 2,572
     - 1,735
   * - Routed top cells, cell area
     - 20,492, 3,659.8 um²
     - 19,751, 3,613.3 um²
     - 18,926, 3,590.1 um²
   * - Top setup / hold at sign-off (ps)
     - +6.96 / +7.61
     - +8.21 / +9.17
     - +8.72 / +12.96
   * - Flat setup / hold (ps)
     - +7.0 / +2.8
     - +8.2 / +2.8
     - +8.7 / +2.8
   * - Pair skew, setup / hold (ps)
     - 82.5 / -93.2
     - 93.5 / -87.4
     - 100.7 / -87.8
   * - Selector against its view, SS / FF (ps)
     - not checked
     - +5.1 / +4.6
     - +4.2 / +2.5
   * - Top sign-off power, top's own (mW)
     - 179.33, 80.94
     - 179.56, 81.16
     - 179.47, 81.07

Sign-off of t37 (s47)
---------------------

The top gives SIGNOFF PASS with all 30 checks, DRC on its sample of windows and LVS among
them. The record check passes, as no main figure moved by 2% from ``runs/signoff.csv``:

::

    figures: ... cell_area_um2=3590.1 wire_length_um=2.6597e+05 power_mw=179.47 period_ns=0.889 setup_slack_ns=0.008716 hold_slack_ns=0.012963 ...
    SIGNOFF PASS dfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +8.72 ps and hold +12.96 ps, both above release 1.0's +6.96 and +7.61 ps, with no
Vt swap at finish. The top's own power is 81.07 mW (45.07 mW of cells, of it 1.572 mW
leakage, and the 36 mW stated for the memories), against t26's 80.94 mW and t36's 81.16 mW.
The partitions are unchanged from s43 and s44 (same databases); only the selector's views
were written again. The scan shift check (``SCAN SHIFT PASS``), the X-propagation check
(``XCHECK PASS``), the bus-latency check (``bus latency: PASS``, 7,924 cycles traced), the
targets check (``TARGETS PASS``) and the IR budget check (``IR BUDGET PASS``) pass on t37
with the delay cells in its netlist.

Hand-off and pins
-----------------

The partitions' hand-off passes with the selector's new views (h7: every SDC within 0.001
ps, every view's ports within 0.03 ps, no miss, at SS, FF and TT). The top's hand-off passes
too (h8, ``make handoff-dfd_top``, its first run in this job): every SDC within 0.001 ps of
the project's constraints, and its views' ports within 0.08 ps of the netlist at SS, FF and
TT, with no miss. The pin map of t37's floorplan and placement equals t26's (p11: 221 and
223 pins, none moved).

Not run or not judged
---------------------

t37 is the third attempt, and it misses the pair-skew target and the selector's view (and
the flat check fails on its own 100 ps limit), so the record was not renewed, no clean run
was made and no release bar was run. The selector's slope budget (v3) was derived on the
selector alone with 2.5 fF of top wire and 30 ps at the driver's input; the flat timing's
74.9 ps at its first buffers was not traced further. The mutant survivors that sign-off
lists were left alone, since the testbench is locked as released for this job.
