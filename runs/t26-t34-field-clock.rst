t26 to t34: the field's clock as one branch, and views at a stated clock slope
==============================================================================

Release 1.1's job: clock the tile-bank field from one branch, with each memory at a
designed lead on its bank's clock, cut the memories' input hold padding, write the
partitions' views at a stated clock slope, and give no margin back. The runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Where
   * - t26
     - release 1.0's top rebuilt from commit 0929b04 (design of b3901f7) with its own
       flow, on the partitions of r14 and r15, to count its cells by kind
     - a work tree of that commit
   * - r14, r15
     - the slice and the selector rebuilt from an empty build folder; their flow and RTL
       are those of release 1.0, so their databases are r12's and r13's
     - the build of t31
   * - t27 to t30, t32 to t34
     - trials of the top's clock tree stage on views from the partitions' clock tree
       databases, judged at the clock tree stage on placement parasitics
     - a scratch build folder
   * - k11
     - the flat timing check on t29's clock tree database, with placement estimates for
       every level (``FLAT_ESTIMATE=1``), functional mode at SS and FF
     - the same
   * - t31
     - the new design built through route, ECO and finish
     - the build folder

Trials at the clock tree stage
------------------------------

Each trial placed the top once (the same placement for all) and ran the clock tree stage
of the flow as it stood, at 4 threads. Counts are hold buffers that the stage's repair
inserted (hold margin 12 ps), split by ``flow/report_cells.py``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - t27
     - memories on the field's root behind chains of up to 15 SLVT delay buffers
     - leads of 41 to 59 ps at SS, but each memory 36 ps late at FF (SLVT keeps 0.69 of
       its SS delay at FF, the register paths' RVT 0.45 to 0.55); 2,741 hold buffers, of
       them 1,918 at ``wd_in``, 213 at ``addr_in``, 265 tile port to tile input and 134
       launch register to west station
   * - t28
     - each memory's buffer on its bank's window-gate clock net, RVT trims to a 55 ps lead
       before its registers' mean; the launch register on a field tap
     - leads 42 to 66 ps, 6 hold buffers at the memories; but 375 from the launch register
       to the west station, which clocked 45 ps later at FF than the launch register (the
       spine's trunk is mostly wire and SLVT, the field's delay RVT); the selector's branch
       overshot its target by 29 ps on one 54 ps delay buffer; 840 hold buffers in all
   * - t29
     - a BUFx4f of its own on each partition clock pin; the launch register on a tap of
       its own with SLVT trims
     - branches within 10 ps of their target; launch register to west station 184; 739 hold
       buffers in all
   * - k11
     - flat check on t29
     - setup skew 137.5 ps (tile input's ``write_select[10]`` to bank 10's memory) and
       spread 135.7 ps (top memories at 404 to 441 ps, the slices' memories at 540 ps),
       both over 100: the 55 ps lead breaks both limits
   * - t30
     - memories delayed until each keeps the pair-skew and spread limits, with 10 ps of
       room at this stage
     - the pair-skew limit binds on every memory and leaves leads of -13 to +4 ps; 2,640
       hold buffers, 1,905 of them at the memories' inputs (1,722 ``wd_in``, 183
       ``addr_in``)

In t30 the registers that bound each memory were those that share only the field's root
with it: the tile input's write bus and other banks' pending-address and count registers.
Their pairs carry 46 ps of derate against 20 ps for the bank's own word registers
(floorplan document, section Field clock, which derives the padding from these figures).
The room kept at the clock tree stage was then cut to 5 ps, the same as the ECO's, because
the ECO measures again on the extraction and can delay a memory but cannot speed one up.

Three more trials followed t31's tree and are not in the build:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - t32
     - field leaves earlier than the field's 85th percentile delayed by SLVT buffers, the
       percentile taken again each round
     - the target climbed each round; 708 leaf buffers and 2,244 hold buffers
   * - t33
     - each memory's buffer hung on its window gate's net before any branch is measured
     - on the field's root, the memories' twelve buffers had slowed the field by about
       33 ps until they moved, after the branches were aligned, so t31's tree left the
       field about 15 ps early against the partitions (the ECO brings it back). Hung
       first, the field stands where the alignment puts it; 2,083 hold buffers
   * - t34
     - t33 with the field's leaves brought to its 80th percentile, taken once
     - the field's registers within 18 ps of each other, 331 leaf buffers, leads 8 to
       30 ps, 1,516 hold buffers (1,847 with the leaf buffers); every memory still bound by
       the pair-skew limit against the banks' pending-address registers, which were the
       late end of the field

These trials ran on views from the partitions' clock tree databases, so their absolute
arrivals differ from t31's, and only their differences are read here.

t26: release 1.0 counted
------------------------

Release 1.0's commit, built with its own flow on the same partitions, repeats t25: its
finish stage made the same two Vt swaps and ended at +6.963 ps, and its routed top has the
cell area that the record holds for t25 (3,659.8 um²). ``flow/report_cells.py`` on it:

::

    hold buffers                     cts     1475      107.5
    hold buffers                     route    170       12.4
    hold buffers                     eco     1687      123.0
    tile banks        -> memory wd_in                   978      3  1495   2476      180.5
    tile banks        -> memory addr_in                  81      0   184    265       19.3
    total routed                            20492     3659.8

The memories' inputs carry 2,741 hold buffers, 1,059 from the clock tree stage, 3 from the
route and 1,679 from the ECO; half of that is 1,371, the target (the floor that the limits
allow is 0; floorplan document, section Field clock). Its top's own power, with the
sign-off's power check alone (``--only power``, PARTIAL), is 80.94 mW, of which 36.0 mW is
the memories' stated 3 mW each; its cells take 44.94 mW, 1.574 mW of it leakage (TT).

t31: the new design built
-------------------------

The partitions were rebuilt from an empty build folder (r14, r15) and their views written
with the slope budget; then the top ran from synthesis to finish at the flow's pinned
thread counts (route and ECO at 12). The top's route took 1 h 26 min and its ECO 59 min,
both beside t26's on the same machine.

The clock tree stage (hold margin 12 ps) put every memory 5 to 23 ps before its registers'
mean, each held by the pair-skew limit, and inserted 1,860 hold buffers. The ECO found the
field's root 18.8 ps early against the partitions' 475.9 ps on the extraction (the memories'
buffers had left the field's root after its branch was aligned; t33), brought it back, and
delayed four memories by one to three SLVT buffers where their pair skew or spread had moved
over the limits; the others stood at leads of 2 to 31 ps. Its hold repair at 15 ps added 674
hold buffers. The finish stage found +8.21 ps of setup on the ECO's extraction and made no Vt
swap.

``flow/report_cells.py`` on t31 (the full tables of both runs are in ``runs/t26-cells.txt`` and ``runs/t31-cells.txt``):

::

    clock: delay buffers             cts      204       23.8
    clock: delay buffers             eco       38        4.4
    hold buffers                     cts     1860      135.6
    hold buffers                     route     38        2.8
    hold buffers                     eco      674       49.1
    broadcast column  launch register -> west station    183      0    2    185       13.5
    scan chains       all hops                           192      3   58    253       18.5
    tile banks        -> memory wd_in                   1008     14  463   1485      108.3
    tile banks        -> memory addr_in                  116      1   52    169       12.3
    other             tile port -> tile input            213      0   24    237       17.3
    other             tile input -> tile input            64      2   63    129        9.4
    total                                               1860     38  674   2572      187.5
    total routed                            19751     3613.3

Flat timing on t31 (k12, ``make check-flat-timing``, all four sessions):

::

    whole design, worst                   8.2      21.9     206.3    2.8      78.1     18.6     476.5    2.8
    top memories                  12    449.9    457.8    469.3     19.4
    top registers               5003    450.4    474.0    503.5     53.1
    insertion 503.5 ps (limit 595), latest late arrival 543.4 ps, spread 57.2 ps (limit 100)
    setup skew on the worst path into a register: 93.5 ps (limit 100), u_core_reset_sync.second_stage_reg to u_depth_output.u_read_pointer.data_out[0]_reg
    hold skew on the worst path into a register: -87.4 ps (limit 100), u_selector/u_decision.res_data[2]_reg to u_result_station0.data_out[2]_reg

    core_clk registers against the views, func:SS
    Level           flat    view      pin   slope     view pin+view     flat     less
    dfd_top         5003    5003      0.0    21.2    468.9    468.9    474.0     +5.1
    u_slice0        2126    2126    250.0    38.2    231.4    481.4    480.3     -1.1
    u_slice2        2126    2126    240.7    38.2    231.4    472.2    471.1     -1.0
    u_selector      3166    3166    218.7    77.1    234.4    453.1    458.2     +5.1
    core_clk registers against the views, func:FF
    dfd_top         5003    5003      0.0    10.9    284.2    284.2    286.9     +2.6
    u_slice0        2126    2126    172.1    19.2    128.0    300.1    300.5     +0.4
    u_selector      3166    3166    156.5    33.4    141.0    297.4    302.0     +4.6

    flat timing: FAIL (the selector's and the top's registers against their views, over 2 ps)

The pairs that the job names, taken with the flat check's own procedures on the extracted
netlists of t31 and of t26 at SS in functional mode (k13; for each group, the worst pair of
the worst path into each endpoint, setup and hold skew as the flat check defines them):

.. list-table::
   :header-rows: 1

   * - Pairs
     - t26 setup / hold (ps)
     - t31 setup / hold (ps)
   * - write bus to the memories (888 endpoints)
     - 81.6 / -56.8
     - 81.1 / -37.2
   * - banks' registers to the memories
     - 70.0 / -56.7
     - 67.5 / -41.8
   * - memories to the word registers (768)
     - 54.4 / -93.2
     - 13.5 / -56.6
   * - word registers to the launch register (60)
     - 79.6 / -71.4
     - 73.4 / -58.5
   * - launch register to the stations (157 in t31, 161 in t26)
     - 41.7 / -37.6
     - 69.7 / -65.5

Every field pair is within 90 ps; the launch register's pairs with the stations grew, as the
launch register now clocks with the field and the stations with the spine.

The views' check fails on two levels. The selector's pin reaches 77.1 ps of slope (late) and
its registers clock 5.1 ps (SS) and 4.6 ps (FF) after the pin plus its view. The slope budget
does not account for that: writing the selector's view with other transitions on its clock
port (v2, on r15's finished database) moved its mean latency by only about 0.2 ps (SS) and
0.1 ps (FF) for each ps of transition (SS: 49.5, 60, 70 and 80 ps gave 234.43, 236.58,
238.62 and 240.66 ps; FF: 17.4, 25, 32 and 40 ps gave 140.96, 141.96, 142.65 and
143.37 ps). A transition that matched at SS would be about 75 ps, and at FF about 60 ps,
which no driver gives at FF. So the rest comes from the BUFx4f's resistance into the
selector's long clock wire (16.8 fF, the first buffers behind 16 ps of wire), which a
transition on an ideal port does not model; the slices, whose first buffers sit near their
pin, come out within 1.2 ps. The top's own view reads its registers 5.1 ps (SS) and 2.6 ps
(FF) early: it is written with the SDC driving cell's slope on ``core_clk`` but without that
cell's own delay, which the flat design, timed with the driving cell, includes. Neither is
fixed in t31.

A planted input was seen to fail the new comparison (k14): the slice's SS view with its mean
latency raised by 5 ps, in a scratch build folder of links to t31's files, took the four
slices from -1.1 to -6.2 ps and the check failed on each. The hand-off check's two new rules
were seen to fail the same way on the selector's hand-off (h6): a Liberty view without its
second line (the output tables' note) gave ``MISS the Liberty view's output tables are not
timed through the port wire``, and one whose first line gives no slope stopped
``checks/handoff_ports.tcl`` with an error.

The pin map of t31's floorplan and placement equals t26's (p10): 221 pins at the floorplan
and 223 at placement, none moved.

Sign-off of t31 (s45)
---------------------

The top gives SIGNOFF PASS with all 30 checks (DRC on its sample of windows and LVS
among them; the record check passes, as no main figure moved by 2%):

::

    figures: ... cell_area_um2=3613.3 wire_length_um=2.6703e+05 power_mw=179.56 period_ns=0.889 setup_slack_ns=0.005493 hold_slack_ns=0.009171 ...
    SIGNOFF PASS dfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its setup margin, though, is +5.49 ps against release 1.0's +6.96 ps: the worst path is the
input ``depth_tready`` to the depth output's read-pointer clock gate, at SS. The finish stage
read +8.21 ps as its worst setup on the ECO's extraction and swapped no cell, where t25's
finish had read its worst path to the femtosecond of sign-off. For a port path the two
differ, so a threshold on the finish stage's figure does not hold the sign-off margin: a
miss of item 3, to be met by a finish stage that times the ports as sign-off does. Hold is
+9.17 ps (FF, bank 6's entry register to its memory's ``wd_in``), above release 1.0's +7.61 ps.
The top's own power is 81.16 mW (45.16 mW of cells, of it 1.570 mW leakage, and the 36 mW
stated for the memories), against t26's 80.94 mW.

The partitions, rebuilt unchanged, pass again (s43 selector, s44 slice). The mutant check's
survivors at the top (as listed in its log) were left alone: the testbench is locked as
released for this job.

t36: t31 finished again, and k15
--------------------------------

The finish stage's figure for t31 was not sign-off's: in a trial on a scratch copy of t31's
ECO database, its session (SS and FF loaded, constraints read before the extraction) read
+8.21 ps; re-reading the constraints after the extraction gave +6.15 ps; a session with SS
alone and the extraction read first gave +5.4929 ps, sign-off's figure. With two corners
loaded, the port budgets' reference is the register nearest the mean at both corners, and
sign-off takes it at one. The finish stage now times every step in such a session
(``flow/dfd_top/finish.tcl``). t36 is t31's ECO database finished again with it:

::

    finish: setup 5.492939458584128 ps, hold6719 to BUFx2_ASAP7_75t_SL
    finish: worst setup 8.21354099129906 ps after 1 Vt swaps

One hold buffer on the ``depth_tready`` path went to SLVT, as in t25's finish. The flat
check counted the top's driving cell's delay inside the top (its port reads 0 and the
driver's delay lies on the edge to the root buffer); it now takes the top's pin at its
loads less the wire. On t36 (k15, ``make check-flat-timing``, all four sessions):

::

    whole design, worst                   8.2      21.9     209.8    2.8      78.1     18.6     476.5    2.8
    insertion 503.5 ps (limit 595), latest late arrival 543.4 ps, spread 57.2 ps (limit 100)
    setup skew on the worst path into a register: 93.5 ps (limit 100), u_core_reset_sync.second_stage_reg to u_depth_output.u_read_pointer.data_out[0]_reg
    dfd_top         5003    5003      5.3    21.2    468.9    474.2    474.0     -0.2     (func:SS)
    dfd_top         5003    5003      2.6    11.0    284.2    286.9    286.9     +0.0     (func:FF)
    FAIL: func:SS: u_selector registers clock at 458.2 ps, +5.1 ps from the pin (218.7) plus the view's mean latency (234.4), limit 2
    FAIL: func:FF: u_selector registers clock at 302.0 ps, +4.6 ps from the pin (156.5) plus the view's mean latency (141.0), limit 2

Sign-off of t36 (s46): SIGNOFF PASS with all 30 checks, setup +8.21 ps and hold +9.17 ps, both above release 1.0's (setup_slack_ns=0.008214, hold_slack_ns=0.009171); cell area, wire and power as s45.

t35: second attempt
-------------------

t35 is the code of 34bc67f: t31's design with each memory hung on its bank's window gate
before any branch is measured (t33) and the field's leaves earlier than its 80th percentile
delayed (t34), on the same partitions, built through finish at the same thread counts. Its
clock tree stage put the field on the partitions' target (497.2 against 499.5 ps) with 252
leaf delay buffers, and inserted 1,592 hold buffers (924 at the memories' inputs, against
t31's 1,124 at that stage). The ECO found the field's root 10.8 ps early on the extraction
(465.5 against 476.3 ps), added no memory delay (leads 3 to 23 ps, pair skews 57 to 80 ps),
and its hold repair added 557 hold buffers. The finish stage, timed as sign-off, read
+4.25 ps and made two Vt swaps to +11.94 ps.

``flow/report_cells.py`` (``runs/t35-cells.txt``):

::

    clock: delay buffers             cts      494       57.6
    hold buffers                     cts     1592      116.1
    hold buffers                     route    189       13.8
    hold buffers                     eco      557       40.6
    tile banks        -> memory wd_in                    845    119  424   1388      101.2
    tile banks        -> memory addr_in                   79     20   53    152       11.1
    broadcast column  launch register -> west station    141      1    2    144       10.5
    total                                               1592    189  557   2338      170.5
    total routed                            19790     3625.5

So the memories' inputs carry 1,540 hold buffers (114 fewer than t31, still above 1,371),
but the leaf delay buffers (261 more clock delay buffers than t31) take the routed cells
to 19,790, 39 more than t31, and cell area to 3,625.5 um² (+12.2). The leaves were
aligned to the field's upper end, and the late registers that bind each memory's window
(the banks' pending-address registers) stay where they were, so the window did not open as
far as t34 suggested. Flat timing on t35 (k16, ``checks/flat_timing.tcl`` with
``FLAT_BUILD`` on its build folder, the top's views written by ``flow/abstract.tcl``):
::

    whole design, worst                   11.6     8.1      214.3    2.8      67.5     4.2      470.7    2.8
    insertion 498.4 ps (limit 595), latest late arrival 538.6 ps, spread 49.9 ps (limit 100)
    setup skew on the worst path into a register: 101.8 ps (limit 100), u_core_reset_sync.second_stage_reg to u_depth_output.u_read_pointer.data_out[0]_reg
    hold skew on the worst path into a register: -94.6 ps (limit 100), u_depth_output.u_port.data_out[24]_reg to g_cost[0].u_cost_station.data_out[16]_reg
    FAIL: setup skew 101.8 ps from u_core_reset_sync.second_stage_reg to u_depth_output.u_read_pointer.data_out[0]_reg, over 100.0
    FAIL: func:SS and func:FF: u_selector registers +5.1 and +4.6 ps from the pin plus the view's mean latency, limit 2
    flat timing: FAIL

The spread fell to 49.9 ps, but the depth output's pair with the reset synchronizer, already
the worst in t31 (93.5 ps), went over the limit: the depth output registers in the east
channel clock early against the top's root-side reset synchronizer, and nothing in either
attempt aims at that pair. t35 was not signed off. It is the second of the attempts that the
job allows; it is not better than t31/t36, whose design (983ebdf) is the best so far.

Not run or not judged
---------------------

The top's hand-off (``make handoff`` at the top) was not run on t31 or t36; the partitions'
was (h6). t35 (below) was not signed off. The record was not renewed and no clean run was made, because the build misses
targets and one margin, so it is not the release. The flat check was run once on t31 (k12)
and failed on the view comparison; the pair groups of k13 were taken at SS in functional
mode only. The trials t32 to t34 were judged at the clock tree stage only.
