t25: the release run
====================

``make -j3 signoff`` ran in a fresh clone of commit b3901f7 with an empty build folder.
It built every level from the RTL to GDS (slice r12, selector r13, top t25), ran the
sign-off command at every level inside the make (s36 to s38), with the top's sign-off
started after the partitions' as the Makefile now orders it, and then ran the project's
own checks (k10). The clone had the locked limits beside it, so every sign-off compared
the lock. Each level was then signed off with ``--release`` on the same build (s39 to
s41), ``make handoff`` ran on it (h5), and the record was renewed from it (s42). The make
took 4 h 4 min at 4 threads a stage, of which the top's route took 66 min and its ECO
51 min.

This build is release 1.0, which is commit 0929b04, and the commits after b3901f7 up to
it change only documents and run records. It holds the RTL and its reference model, the
top-level testbench, the constraints for both modes, the flow from synthesis to the ECO and
finish stages, the sign-off configurations, the own checks, the documents and the run
records, and ``make handoff`` builds each level's hand-off views. The outline is fixed at
375.84 x 187.92 um, and ``signoff/pending`` is empty.

The rebuild repeats t24 exactly. Every database from synthesis to the top's
``6_final.odb``, and the top's final netlist, DEF and layout picture, have the same
content as in the build that t24 came from; the GDS and SPEF files differ only in the
dates that they carry. The finish stage made the same two swaps:

::

    finish: setup -2.277289477210721 ps, hold5705 to BUFx2_ASAP7_75t_SL
    finish: setup -0.24191759803247662 ps, clone5974 to BUFx4_ASAP7_75t_SL
    finish: worst setup 6.963096793667218 ps after 2 Vt swaps

So the figures that earlier documents give from t24, k9 and h4 stand for t25, k10 and h5.

Results
-------

The last lines of the sign-off runs inside the make:

::

    SIGNOFF PASS dfd_selector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS dfd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: bench_tile_cycles=15360 synth_cells=14399 die_area_um2=70628 core_area_um2=68211 cell_area_um2=3659.8 wire_length_um=2.6631e+05 power_mw=179.33 period_ns=0.889 setup_slack_ns=0.006963 hold_slack_ns=0.007614 timed_endpoints=24959 exceptions=15 excepted_endpoints=995 max_delays_ns=0.889
    SIGNOFF PASS dfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run includes the lock, levels (both partitions' sign-off read as PASS on the same
GDS and RTL), the die-area goal, LVS, and DRC on 145 of the die's 722 windows. The release
runs gave the same verdicts and figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Make / release
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - dfd_selector
     - s36 / s39
     - SIGNOFF PASS
     - +16.67
     - +1.79
     - 32.10
   * - dfd_slice
     - s37 / s40
     - SIGNOFF PASS
     - +8.95
     - +4.40
     - 16.57
   * - dfd_top
     - s38 / s41
     - SIGNOFF PASS
     - +6.96
     - +7.61
     - 179.33

The project's own checks in k10, as the make printed them:

::

    scan-shift: pass, SCAN SHIFT PASS
    xcheck: pass, XCHECK PASS
    flat-timing: pass, flat timing: PASS
    bus-latency: pass, bus latency: PASS
    targets: pass, TARGETS PASS: dfd_top, 0 misses
    ir-budget: pass, IR BUDGET PASS: 0 misses

Flat timing on the extracted netlists of all three levels:

::

    Slack (ps)                             func:SS          func:FF          shift:SS         shift:FF
                                           setup    hold    setup    hold    setup    hold    setup    hold
    whole design, worst                   7.0      29.5     215.9    2.8      65.0     34.0     474.0    2.8
    insertion 471.5 ps (limit 595), latest late arrival 510.5 ps, spread 55.7 ps (limit 100)
    setup skew on the worst path into a register: 82.5 ps (limit 100), g_cost[1].u_cost_station.data_out[12]_reg to u_selector/u_input.beat_q[76]_reg
    hold skew on the worst path into a register: -93.2 ps (limit 100), u_column_source.u_bank_array.g_bank[3].u_bank.u_sram.u_ram to u_column_source.u_bank_array.g_bank[3].u_bank.word[24]_reg

Bus latency is 2 cycles on the broadcast and 2 on the cost buses, equal at all four slices
and aligned at the selector. The scan shift simulation passes through all 13 chains. The
IR budget, top plus the worst partition, is 1.218% on VDD and 1.145% on VSS (top alone
0.762% and 0.772%). SLVT is 4.01% of the top's cells and 1.94% of the whole design.

``make handoff`` (h5) passed its 27 SDC and view checks at every level, mode and corner,
with the same worst differences as h4 (the top's ``tile_tready`` within 0.043 ps at TT).
The record was renewed with ``--record --only`` on the size, placement, routing, slack,
power, exception and bench checks at each level (s42). The top's figures came out as t24's
had recorded them. The partitions' rows still held the figures of r6 and r7 (slice setup
+5.61 ps and hold +1.92 ps, selector +18.45 ps and +1.61 ps), which had stayed within the
record's 2% since, and now hold the release build's.

``make bench-columns`` ran on the release commit (b1). Every run of the top-level
testbench passes at ``COLUMNS_PER_CLOCK`` 3 and at 4, each with a tile interval of 30,720
clocks:

::

    COLUMNS_PER_CLOCK 3: tile interval 30720 clocks
    COLUMNS_PER_CLOCK 4: tile interval 30720 clocks

Not run or not judged
---------------------

DRC ran the kit's deck on a sample of windows (145 of 722 at the top), as the sign-off
command does. The antenna check has no rules in the kit. These weaknesses of release 1.0
fail no check:

- The top's margins are +6.96 ps (setup) and +7.61 ps (hold) at sign-off, and flat timing
  leaves +7.0 ps and +2.8 ps.
- The hold pair at bank 3's memory is -93.2 ps, 6.8 ps from the skew limit.
- The partitions' views measure their clock latency with an ideal clock port, so their
  registers clock about 11.5 ps (slices) and 12.6 ps (selector) later than the top's tree
  assumes (v1). The views carry no derates, and their output tables leave out the port
  wire.
- The tile banks' memory inputs carry 1,687 hold buffers, because the memories clock late
  to meet the pair-skew limit.
- All bench runs together take about 44 s, against the 40 s that the sign-off command asks
  for, and ``COLUMNS_PER_CLOCK`` 3 and 4 are simulated only outside CI.
