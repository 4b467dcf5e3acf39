Runs
====

One row for each run that reached a stage worth recording. Timing is at SS (0.63 V,
100 C) in functional mode with 5% OCV and 27 ps setup uncertainty. Before clock tree
synthesis the clocks are ideal, so hold (the worst over the SS and FF corners) is
reported but not repaired. Area is the placed instance area, macros included. Overflow
and DRC count are blank where the run stopped before global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - p1
     - dfd_selector
     - placement
     - -24.9
     - -43.1
     - -10.2
     -
     -
     - 4,728
     - `p1-p2 selector placement <p1-p2-selector-place.rst>`_
   * - p2
     - dfd_selector
     - placement
     - +37.3
     - 0
     - -6.6
     -
     -
     - 4,728
     - `p1-p2 selector placement <p1-p2-selector-place.rst>`_
   * - p3
     - dfd_slice
     - placement
     - +4.6
     - 0
     - -13.3
     -
     -
     - 3,840
     - `p3 slice placement <p3-slice-place.rst>`_
   * - p4
     - dfd_top
     - placement
     - about -118
     - -
     - -
     - -
     - -
     - -
     - `p4 to p8 top placement <p4-p8-top-place.rst>`_
   * - p5
     - dfd_top
     - placement
     - -0.7
     - -0.8
     - -
     - -
     - -
     - -
     - `p4 to p8 top placement <p4-p8-top-place.rst>`_
   * - p6
     - dfd_top
     - placement
     - -458.6
     - -7,937
     - -
     - -
     - -
     - 51,399
     - `p4 to p8 top placement <p4-p8-top-place.rst>`_
   * - p7
     - dfd_top
     - placement
     - -42.4
     - -1,353
     - -
     - -
     - -
     - 51,412
     - `p4 to p8 top placement <p4-p8-top-place.rst>`_
   * - p8
     - dfd_top
     - placement
     - +2.1
     - 0
     - +4.6
     - -
     - -
     - 51,400
     - `p4 to p8 top placement <p4-p8-top-place.rst>`_
   * - p9
     - dfd_slice
     - placement
     - +8.8
     - 0
     - -13.2
     - -
     - -
     - 3,863
     - `p9 to r2 slice <p9-r2-slice.rst>`_
   * - c1
     - dfd_slice
     - clock tree
     - -0.8
     - -0.8
     - +3.7
     - -
     - -
     - 4,042
     - `p9 to r2 slice <p9-r2-slice.rst>`_
   * - r1
     - dfd_slice
     - global route (detailed route stopped)
     - -1.6
     - -4.4
     - +6.0
     - 0
     - -
     - -
     - `p9 to r2 slice <p9-r2-slice.rst>`_
   * - p10
     - dfd_slice
     - placement
     - +4.7
     - 0
     - -9.2
     - -
     - -
     - 3,863
     - `p9 to r2 slice <p9-r2-slice.rst>`_
   * - c2
     - dfd_slice
     - clock tree
     - -4.4
     - -11.3
     - +3.2
     - -
     - -
     - 4,058
     - `p9 to r2 slice <p9-r2-slice.rst>`_
   * - r2
     - dfd_slice
     - detailed route
     - -4.8 (global route)
     - -24.2
     - +6.1
     - 0
     - 0
     - -
     - `p9 to r2 slice <p9-r2-slice.rst>`_
   * - s1
     - dfd_slice
     - sign-off run on r2 (FAIL: gatesim, electrical, record)
     - +7.8 (extracted)
     - 0
     - +2.5
     - 0
     - 0
     - 4,075
     - `s1 slice sign-off <s1-slice-signoff.rst>`_
   * - c3
     - dfd_selector
     - clock tree (stopped: spread 53.4 ps)
     - -
     - -
     - -
     - -
     - -
     - -
     - `c3 to c6 clock trees <c3-c6-clock-trees.rst>`_
   * - c4
     - dfd_selector
     - clock tree
     - +15.9
     - 0
     - +3.9
     - -
     - -
     - 4,941
     - `c3 to c6 clock trees <c3-c6-clock-trees.rst>`_
   * - p11
     - dfd_slice
     - placement, core at 50.5%
     - +2.7
     - 0
     - -5.4
     - -
     - -
     - 3,906
     - `s1 slice sign-off <s1-slice-signoff.rst>`_
   * - c5
     - dfd_slice
     - clock tree
     - -14.0
     - -27.4
     - +4.5
     - -
     - -
     - 4,085
     - `c3 to c6 clock trees <c3-c6-clock-trees.rst>`_
   * - r3
     - dfd_slice
     - finish (GDS)
     - +2.05 (extracted; -3.9 at global route)
     - 0
     - +2.47
     - 0
     - 0
     - 4,107
     - `r3 to r5 partition routes <r3-r5-partition-routes.rst>`_
   * - p12
     - dfd_selector
     - placement, core at 52%
     - -0.4
     - -1.8
     - -5.9
     - -
     - -
     - 4,800
     - `c3 to c6 clock trees <c3-c6-clock-trees.rst>`_
   * - c6
     - dfd_selector
     - clock tree
     - +1.5
     - 0
     - +3.1
     - -
     - -
     - -
     - `c3 to c6 clock trees <c3-c6-clock-trees.rst>`_
   * - r4
     - dfd_selector
     - detailed route (stopped: 1 violation)
     - -
     - -
     - -
     - 0
     - 1
     - -
     - `r3 to r5 partition routes <r3-r5-partition-routes.rst>`_
   * - p13
     - dfd_selector
     - placement, memories a halo apart
     - +39.3
     - 0
     - -5.9
     - -
     - -
     - 4,759
     - `r3 to r5 partition routes <r3-r5-partition-routes.rst>`_
   * - c7
     - dfd_selector
     - clock tree
     - +10.8
     - 0
     - +3.2
     - -
     - -
     - 4,974
     - `r3 to r5 partition routes <r3-r5-partition-routes.rst>`_
   * - r5
     - dfd_selector
     - finish (GDS)
     - +18.45 (extracted; +8.5 at global route)
     - 0
     - +1.61
     - 0
     - 0
     - 4,976
     - `r3 to r5 partition routes <r3-r5-partition-routes.rst>`_
   * - s2
     - dfd_slice
     - sign-off run on r3 (FAIL: gatesim, electrical)
     - +2.05
     - 0
     - +2.47
     - 0
     - 0
     - 4,107
     - `s1 slice sign-off <s1-slice-signoff.rst>`_
   * - t1
     - dfd_top
     - clock tree on placed views (SRAMs on fab_clk)
     - -5,166
     - -617,056
     - -
     - -
     - -
     - -
     - `t1 to t4 top clock trees <t1-t3-top-clock-tree.rst>`_
   * - t2
     - dfd_top
     - clock tree on placed views (trace limit)
     - -
     - -
     - -
     - -
     - -
     - -
     - `t1 to t4 top clock trees <t1-t3-top-clock-tree.rst>`_
   * - t3
     - dfd_top
     - clock tree on clock tree views (RSZ-0060)
     - -
     - -
     - -116.9
     - -
     - -
     - 53,617
     - `t1 to t4 top clock trees <t1-t3-top-clock-tree.rst>`_
   * - s3
     - dfd_selector
     - sign-off run on r5: SIGNOFF PASS
     - +18.45
     - 0
     - +1.61
     - 0
     - 0
     - 4,976
     - `s3 and s4 partition sign-off <s3-s4-partition-signoff.rst>`_
   * - s4
     - dfd_slice
     - sign-off run on r3 (FAIL: electrical)
     - +2.05
     - 0
     - +2.47
     - 0
     - 0
     - 4,107
     - `s3 and s4 partition sign-off <s3-s4-partition-signoff.rst>`_
   * - t4
     - dfd_top
     - clock tree on the finished views, routed past its budgets
     - -546.6 (flow-only test_mode paths)
     - -427,705
     - -159.1
     - -
     - -
     - 54,526
     - `t1 to t4 top clock trees <t1-t3-top-clock-tree.rst>`_
   * - k1
     - all
     - scan shift and bus latency on r3, r5 and t4: both PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - `k1 netlist checks <k1-netlist-checks.rst>`_
   * - t6
     - dfd_top
     - clock tree, own trunk on t4's placement (trial)
     - -222.9 (flow-only core_rst_n to a clock gate enable)
     - -1,171
     - -60.7
     - -
     - -
     - 54,494
     - `t5 to t10 top trunk <t5-t10-top-trunk.rst>`_
   * - t7
     - dfd_top
     - clock tree, taps north and south of the quad (trial)
     - -233.0 (same path)
     - -1,216
     - -60.7
     - -
     - -
     - 54,538
     - `t5 to t10 top trunk <t5-t10-top-trunk.rst>`_
   * - t8
     - dfd_top
     - clock tree, gates aligned, gate buffers (trials)
     - -221.3 (same path)
     - -2,273
     - -17.7
     - -
     - -
     - 54,622
     - `t5 to t10 top trunk <t5-t10-top-trunk.rst>`_
   * - t9
     - dfd_top
     - clock tree on a new placement; route stopped for t10
     - -11.1
     - -167
     - -69.8
     - -
     - -
     - 54,338
     - `t5 to t10 top trunk <t5-t10-top-trunk.rst>`_
   * - t10
     - dfd_top
     - clock tree with the outer east tap on the centre
     - -17.3
     - -45
     - -65.0 (FF, slice outputs to cost stations)
     - -
     - -
     - 54,298
     - `t5 to t10 top trunk <t5-t10-top-trunk.rst>`_
   * - e1
     - dfd_slice
     - ECO on r3: scan_en leaf split, detailed route again
     - +5.61
     - 0
     - +1.92
     - -
     - 0
     - 4,107
     - `e1 slice ECO <e1-slice-eco.rst>`_
   * - s5
     - dfd_slice
     - sign-off run on e1 (FAIL: stale pending row only)
     - +5.61
     - 0
     - +1.92
     - 0
     - 0
     - 4,107
     - `s5 and s6 slice sign-off <s5-s6-slice-signoff.rst>`_
   * - s6
     - dfd_slice
     - sign-off run on e1: SIGNOFF PASS
     - +5.61
     - 0
     - +1.92
     - 0
     - 0
     - 4,107
     - `s5 and s6 slice sign-off <s5-s6-slice-signoff.rst>`_
   * - t10r
     - dfd_top
     - detailed route on t10, stopped at 25 M5 shorts to the top's VDD straps
     - -74.5 (global route)
     - -9,969
     - +3.64 (global route)
     - 0
     - 25
     - -
     - `t5 to t10 top trunk <t5-t10-top-trunk.rst>`_
   * - t11
     - dfd_top
     - clock tree on the new grid and the slice's e1 views (622.2 ps latest, 94.8 ps spread); global route with no overflow (317,696 um), stopped in its repair
     - -14.6
     - -140
     - -45.8
     - 0
     - -
     - -
     - `t11 to t13 top clock <t11-t13-top-clock.rst>`_
   * - t12
     - dfd_top
     - SLVT trunk and depth flags in the east channel: clock tree 553.3 ps latest, 113.1 ps spread; stopped at global route
     - -8.1
     - -8.1
     - -55.4
     - -
     - -
     - -
     - `t11 to t13 top clock <t11-t13-top-clock.rst>`_
   * - t13
     - dfd_top
     - tree buffers without the tree builder's obstruction handling: clock tree 514.6 ps latest, 74.4 ps spread; routed with 0 violations after 4 passes of the detailed router, finished with the partitions' layouts merged (flow's extracted report)
     - -42.3
     - -121.9
     - -7.2
     - 0
     - 0
     - 54,295
     - `t11 to t13 top clock <t11-t13-top-clock.rst>`_, `s7 and k2 top sign-off <s7-k2-top-signoff.rst>`_
   * - s7
     - dfd_top
     - sign-off run on t13: SIGNOFF FAIL (slack, electrical, ir; structure, crossings and levels since mended)
     - -42.3
     - -121.9
     - -40.4
     - 0
     - 0
     - 54,295
     - `s7 and k2 top sign-off <s7-k2-top-signoff.rst>`_
   * - k2
     - all
     - flat timing (FAIL), bus latency, scan shift and four-state check (PASS) on the final netlists of s6, s3 and t13
     - -132.9 (flat)
     - -1,040.7 (flat)
     - -56.8 (flat)
     - -
     - -
     - -
     - `s7 and k2 top sign-off <s7-k2-top-signoff.rst>`_
   * - r6
     - dfd_slice
     - rebuilt from a clean checkout on a new machine: routed (0 violations after 8 router iterations) and the scan-enable ECO (0 after 9), 26 and 23 min on 6 threads
     - +5.61
     - 0
     - +1.92
     - 0
     - 0
     - 4,107
     - `Rebuild and top sign-off <t15-t16-rebuild.rst>`_
   * - r7
     - dfd_selector
     - rebuilt from a clean checkout on a new machine: routed, 0 violations after 7 router iterations, 26 min on 6 threads
     - +18.45
     - 0
     - +1.61
     - 0
     - 0
     - 4,976
     - `Rebuild and top sign-off <t15-t16-rebuild.rst>`_
   * - s8
     - dfd_slice
     - sign-off run on r6: SIGNOFF PASS, every figure as in s6
     - +5.61
     - 0
     - +1.92
     - 0
     - 0
     - 4,107
     - `Rebuild and top sign-off <t15-t16-rebuild.rst>`_
   * - s9
     - dfd_selector
     - sign-off run on r7: SIGNOFF PASS, every figure as in s3
     - +18.45
     - 0
     - +1.61
     - 0
     - 0
     - 4,976
     - `Rebuild and top sign-off <t15-t16-rebuild.rst>`_
   * - t15
     - dfd_top
     - first top of the rebuild, on the partitions' clock-tree views; global route with no overflow (306,886 um), stopped in detailed routing on a 545 ps slope into u_slice1/scan_in[0]
     - -55.1 (global route)
     - -92
     - +10.73 (global route)
     - 0
     - -
     - -
     - `Rebuild and top sign-off <t15-t16-rebuild.rst>`_
   * - t16
     - dfd_top
     - rebuild on the partitions' final views, with the flat branch offsets, the 0.81 um grid halo in y and the selector's input drivers in the spine: clock tree 436.0 ps target, 31 ps spread on the offsets; global route with no overflow (305,917 um); routed, 0 violations after 7 router iterations in 1 h 36 min on 6 threads (flow's extracted report)
     - -8.97
     - -11.3
     - -6.36
     - 0
     - 0
     - 54,513
     - `Rebuild and top sign-off <t15-t16-rebuild.rst>`_
   * - s10
     - dfd_top
     - sign-off run on t16 with s8 and s9: SIGNOFF FAIL (slack and electrical open; ir only on its stale pending row)
     - -8.97
     - -11.3
     - +1.14
     - 0
     - 0
     - 54,513
     - `Rebuild and top sign-off <t15-t16-rebuild.rst>`_
   * - k3
     - all
     - flat checks on the final netlists of r6, r7 and t16: flat timing FAIL (setup -10.7 ps, shift hold -9.3 ps, path skews 145.6 and -167.7 ps), clock spread 78.2 ps and insertion 481.3 ps (pass), bus latency, scan shift, four-state check and targets PASS
     - -10.7 (flat)
     - -15.7 (flat)
     - -9.3 (flat)
     - -
     - -
     - -
     - `Rebuild and top sign-off <t15-t16-rebuild.rst>`_
   * - t17
     - dfd_top
     - ECO on t16 (flow/dfd_top/eco.tcl): 9 slew buffers with scan_en free, 1 setup and 15 hold buffers on extracted parasitics, detailed route again to 0 violations in 1 h 12 min on 6 threads (flow's extracted report)
     - -6.23
     - -10.0
     - +2.20
     - 0
     - 0
     - 54,516
     - `Rebuild and top sign-off <t15-t16-rebuild.rst>`_
   * - s11
     - dfd_top
     - sign-off run on t17 with s8 and s9: SIGNOFF FAIL on slack (open) and on the electrical check's stale pending row only; every pin within the slew limit
     - -6.23
     - -10.0
     - +6.65
     - 0
     - 0
     - 54,516
     - `Rebuild and top sign-off <t15-t16-rebuild.rst>`_
   * - k4
     - all
     - flat checks on the final netlists of r6, r7 and t17: flat timing FAIL (setup -8.0 ps, path skews 146.3 and -168.9 ps), hold, clock spread 78.5 ps and insertion 482.1 ps pass; bus latency, scan shift, four-state check PASS
     - -8.0 (flat)
     - -14.2 (flat)
     - +1.6 (flat)
     - -
     - -
     - -
     - `Rebuild and top sign-off <t15-t16-rebuild.rst>`_
   * - t18
     - dfd_top
     - ECO on t16 (flow/dfd_top/eco.tcl): 13 delay buffers of the tile-bank field's taps to SLVT against the partitions' flat clock arrival, 9 slew and 224 hold buffers (hold with scan_en free), no setup move; detailed route to 0 violations in 1 h 12 min on 6 threads (flow's extracted report)
     - +10.83
     - 0
     - +4.74
     - 0
     - 0
     - 54,531
     - `Field clock ECO <t18-t19-field-clock-eco.rst>`_
   * - s12
     - dfd_top
     - sign-off run on t18 with s8 and s9: every check passes but slack, which fails only on the stale pending row of the setup miss that t18 closed
     - +10.83
     - 0
     - +4.74
     - 0
     - 0
     - 54,531
     - `Field clock ECO <t18-t19-field-clock-eco.rst>`_
   * - s13
     - dfd_top
     - sign-off run on t18 with s8 and s9 after the stale pending row was removed: SIGNOFF PASS, 30 checks passed
     - +10.83
     - 0
     - +4.74
     - 0
     - 0
     - 54,531
     - `Field clock ECO <t18-t19-field-clock-eco.rst>`_
   * - k5
     - all
     - flat checks on the final netlists of r6, r7 and t18: flat timing FAIL on the pair skews only (setup 101.0 ps, hold -103.3 ps, with 5% OCV and CRPR); setup +8.6 ps, hold +1.6 ps, spread 58.5 ps and insertion 453.1 ps pass
     - +8.6 (flat)
     - 0 (flat)
     - +1.6 (flat)
     - -
     - -
     - -
     - `Field clock ECO <t18-t19-field-clock-eco.rst>`_
   * - t19
     - dfd_top
     - ECO on t16 with the field's clock balanced in closed loop: 12 tap, 12 gate and 9 memory clock buffers to SLVT, 5 delay buffers added at early clock gates, 9 slew and 22 hold buffers, no setup move; detailed route to 0 violations in 1 h 16 min on 6 threads (flow's extracted report)
     - +20.0
     - 0
     - +3.64
     - 0
     - 0
     - 54,517
     - `Field clock ECO <t18-t19-field-clock-eco.rst>`_
   * - s14
     - dfd_top
     - sign-off run on t19 with s8 and s9, from a second checkout of the same commit with the new ECO hook, whose folder had no locked copy to compare against (lock not applicable): SIGNOFF PASS, 29 checks passed
     - +20.00
     - 0
     - +3.64
     - 0
     - 0
     - 54,517
     - `Field clock ECO <t18-t19-field-clock-eco.rst>`_
   * - s15
     - dfd_top
     - sign-off run on t19 with s8 and s9 from the project's checkout: SIGNOFF PASS, 30 checks passed (lock included)
     - +20.00
     - 0
     - +3.64
     - 0
     - 0
     - 54,517
     - `Field clock ECO <t18-t19-field-clock-eco.rst>`_
   * - k6
     - all
     - flat checks on the final netlists of r6, r7 and t19: flat timing PASS (setup +8.6 ps, hold +1.6 ps, spread 48.0 ps, insertion 447.4 ps, pair skews 92.9 and -87.3 ps); bus latency, scan shift, four-state check, targets and IR budget PASS
     - +8.6 (flat)
     - 0 (flat)
     - +1.6 (flat)
     - -
     - -
     - -
     - `Field clock ECO <t18-t19-field-clock-eco.rst>`_
   * - r8
     - dfd_slice
     - rebuilt with the scan chains stitched clock gate by clock gate, slew repaired again after timing repair at global route, and views with pin limits and the measured clock latency: 1,033 hold buffers at the tree (1,326 in r6), routed and the scan-enable ECO to 0 violations
     - +8.95
     - 0
     - +6.76
     - 0
     - 0
     - 4,086
     - `Closure rebuild <t20-closure-rebuild.rst>`_
   * - r9
     - dfd_selector
     - rebuilt as r8: 825 hold buffers at the tree (837 in r7), routed to 0 violations
     - +16.67
     - 0
     - +2.79
     - 0
     - 0
     - 4,974
     - `Closure rebuild <t20-closure-rebuild.rst>`_
   * - s16
     - dfd_slice
     - sign-off run on r8: SIGNOFF PASS, 28 checks passed
     - +8.95
     - 0
     - +4.40
     - 0
     - 0
     - 4,086
     - `Closure rebuild <t20-closure-rebuild.rst>`_
   * - s17
     - dfd_selector
     - sign-off run on r9: SIGNOFF PASS, 28 checks passed
     - +16.67
     - 0
     - +1.79
     - 0
     - 0
     - 4,974
     - `Closure rebuild <t20-closure-rebuild.rst>`_
   * - t20a
     - dfd_top
     - clock tree on r8 and r9 with the held-request RTL, memories on their taps and no typed-in branch offsets: 1,655 hold buffers, but bank 3's entry gate clocked 100 ps late (spread 110.3 ps), so the stage was run again
     - -7.93
     - -19.3
     - -14.32
     - -
     - -
     - -
     - `Closure rebuild <t20-closure-rebuild.rst>`_
   * - h1
     - dfd_slice, dfd_selector
     - hand-off SDC, LEF and Liberty checks at SS, FF and TT: port slack within 0.001 ps of the project's constraints in both modes, views within 0.6 ps of the netlist except outputs' hold (26.0 and 42.4 ps better in the view at SS)
     - -
     - -
     - -
     - -
     - -
     - -
     - `Partition hand-off <h1-partition-handoff.rst>`_
   * - h2
     - dfd_top
     - hand-off view check on a copy of t20-eco1, which now lists the ports it can't compare. The views as written miss by up to 30.6 ps on inputs and 37.9 ps on outputs at SS, because their arcs hold the driving cell. Written without it, they miss by 2.3 ps on tile_tready only
     - -
     - -
     - -
     - -
     - -
     - -
     - `Top view check <h2-top-view-check.rst>`_
   * - t20
     - dfd_top
     - rebuild from synthesis with the held-request RTL on r8 and r9: clock gates moved to their registers and every added clock buffer legalised before measuring (spread 41.5 ps, 1,475 hold buffers at the tree); global route with no overflow (305,155 um); routed to 0 violations in 1 h 22 min on 12 threads; ECO with 14 swaps to SLVT, 37 delay buffers and 8 hold buffers, detailed route again to 0 violations in 56 min; 18,760 routed cells against t19's 24,272 (flow's extracted report)
     - +0.77
     - 0
     - -1.08
     - 0
     - 0
     - 54,121
     - `Closure rebuild <t20-closure-rebuild.rst>`_
   * - s18
     - dfd_top
     - sign-off run on t20 with s16 and s17: SIGNOFF FAIL on slack (hold -1.08 ps at FF on five tile-input paths), clocks (61.7 ps of clock slope at TT at seven registers of one leaf, against 60) and record (figures changed from t19's); the other 27 checks pass, DRC and LVS included, and the die-area goal is met (70,628 um2)
     - +0.77
     - 0
     - -1.08
     - 0
     - 0
     - 54,121
     - `Closure rebuild <t20-closure-rebuild.rst>`_
   * - k7
     - all
     - flat checks on the final netlists of r8, r9 and t20: flat timing FAIL (setup -3.7 ps at SS on depth_tready, hold -1.1 ps at FF, clock spread 116.5 ps and pair skews 148.2 and -139.7 ps, all set by the memories clocking 60 to 85 ps ahead); insertion 468.5 ps passes
     - -3.7 (flat)
     - -5.4 (flat)
     - -1.1 (flat)
     - -
     - -
     - -
     - `Closure rebuild <t20-closure-rebuild.rst>`_
   * - t21
     - dfd_top
     - second ECO round on t20's routed database: memories brought to 30 ps before the partitions' registers, two clock leaves sized up, hold margin 10 ps; routed to 0 violations in 53 min. The flow's final report read hold -6.69 ps at FF on bank 2's memory inputs, because the ECO had read every edited net without its wire (memories 4 to 32 ps later than it measured). Not signed off
     - +4.80
     - 0
     - -6.69
     - 0
     - 0
     - 54,130
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - r10
     - dfd_slice
     - clean build: `make signoff` from a fresh clone with an empty build folder, same figures as r8 (its ECO reads edited nets from placement estimates now, and made the same edits)
     - +8.95
     - 0
     - +6.76
     - 0
     - 0
     - 4,086
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - r11
     - dfd_selector
     - clean build as r10; netlist identical to r9's
     - +16.67
     - 0
     - +2.79
     - 0
     - 0
     - 4,974
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - s19
     - dfd_slice
     - sign-off run of the clean build on r10: SIGNOFF PASS, 27 checks passed, record within its bounds
     - +8.95
     - 0
     - +4.40
     - 0
     - 0
     - 4,086
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - s20
     - dfd_selector
     - sign-off run of the clean build on r11: SIGNOFF PASS, 27 checks passed, record within its bounds
     - +16.67
     - 0
     - +1.79
     - 0
     - 0
     - 4,974
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - t22
     - dfd_top
     - clean build from synthesis on r10 and r11 (tree as t20: spread 41.5 ps, 1,475 hold buffers; routed to 0 violations in 1 h 10 min on 12 threads). The first ECO stopped at GRT-0703 in its setup repair; with buffer removal skipped and a 10 ps setup margin it added 45 delay buffers, 14 SLVT swaps, 2 leaf buffers sized up, 70 cells resized and 201 hold buffers, and routed to 0 violations in 63 min; 18,966 cells; memories within 12 ps of the ECO's reading
     - +0.58
     - 0
     - +5.75
     - 0
     - 0
     - 54,136
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - s21
     - dfd_top
     - sign-off with --record and --only on the timing, size, placement, routing, power and exception checks of t22: every check met, and slack, clocks and record failed only on pending rows under which nothing failed any more; the record in runs/signoff.csv renewed
     - +0.58
     - 0
     - +5.75
     - 0
     - 0
     - 54,136
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - s22
     - dfd_top
     - sign-off inside the clean `make signoff`, stopped after 18 minutes: it read the pending list from before s21, so slack and clocks failed on those stale rows; s25 replaces it
     - -
     - -
     - -
     - -
     - -
     - -
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - k8
     - all
     - own checks of the clean build: scan shift through 13 chains, four-state check, bus latency (2 and 2 cycles) and targets pass; flat timing fails on register-pair skew at the tile banks' memories (120.7 and -115.1 ps against 100) with slack met (setup +0.6, hold +2.8 ps), insertion 470.7 ps and spread 81.8 ps; the IR budget could not read s22 and was run on s25's report
     - +0.6 (flat)
     - 0 (flat)
     - +2.8 (flat)
     - -
     - -
     - -
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - h3
     - all
     - `make handoff` on the clean build: SDC read back within 0.001 ps at every level, mode and corner; partitions' views pass; the top's view misses on tile_tready's setup by 2.0 to 2.4 ps at each corner
     - -
     - -
     - -
     - -
     - -
     - -
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - s23
     - dfd_slice
     - sign-off with --release on r10: SIGNOFF PASS
     - +8.95
     - 0
     - +4.40
     - 0
     - 0
     - 4,086
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - s24
     - dfd_selector
     - sign-off with --release on r11: SIGNOFF PASS
     - +16.67
     - 0
     - +1.79
     - 0
     - 0
     - 4,974
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - s25
     - dfd_top
     - sign-off with --release on t22 after the record was renewed and the stale rows removed: SIGNOFF PASS, 29 checks passed, DRC and LVS included, die-area goal met; the IR budget check on the three release reports passes (top plus worst partition 1.12% VDD, 1.09% VSS)
     - +0.58
     - 0
     - +5.75
     - 0
     - 0
     - 54,136
     - `t21 and t22 <t21-t22-eco-parasitics.rst>`_
   * - t23
     - dfd_top
     - new ECO on t22's route database: each tile-bank memory 20 ps before its latest register, five east-channel cost station bits delayed by the pessimism they lose, SLVT delay buffers; 1,687 hold buffers, 20,490 cells; detailed route clean; flat pair skew at most 93.2 ps in a trial session
     - -0.24
     - -0.24
     - +7.61
     - 0
     - 0
     - 54,249
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - s26
     - dfd_slice
     - sign-off inside the first `make -j3 signoff` of t23: SIGNOFF PASS
     - +8.95
     - 0
     - +4.40
     - 0
     - 0
     - 4,086
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - s27
     - dfd_selector
     - sign-off inside the first `make -j3 signoff` of t23: SIGNOFF PASS
     - +16.67
     - 0
     - +1.79
     - 0
     - 0
     - 4,974
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - s28
     - dfd_top
     - sign-off of t23: slack failed on one setup path (-0.24 ps, column reader to launch register), LVS and every other check that ran passed; stopped after coverage
     - -0.24
     - -0.24
     - +7.61
     - 0
     - -
     - 54,249
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - t24
     - dfd_top
     - t23's ECO database finished with a last setup repair: two buffers to SLVT on the worst path, no wire changed (fourth try)
     - +6.96
     - 0
     - +7.61
     - 0
     - 0
     - 54,249
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - s29
     - dfd_slice
     - sign-off inside the `make -j3 signoff` of t24: SIGNOFF PASS
     - +8.95
     - 0
     - +4.40
     - 0
     - 0
     - 4,086
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - s30
     - dfd_selector
     - sign-off inside the `make -j3 signoff` of t24: SIGNOFF PASS
     - +16.67
     - 0
     - +1.79
     - 0
     - 0
     - 4,974
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - s31
     - dfd_top
     - sign-off of t24 inside that make: every design check passed, DRC and LVS included; failed levels and counted the partitions' power as nothing, because it ran alongside their sign-off (make now orders them); record open on its pending row
     - +6.96
     - 0
     - +7.61
     - 0
     - 0
     - 54,249
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - k9
     - all
     - own checks of the `make -j3 signoff` of t24, every one PASS: flat timing (setup +7.0 ps, hold +2.8 ps, pair skew 82.5 and -93.2 ps, spread 55.7 ps, insertion 471.5 ps), bus latency (2 and 2 cycles), scan shift (13 chains), four-state, targets and IR budget (top plus selector 1.22% VDD, 1.15% VSS)
     - +7.0
     - 0
     - +2.8
     - -
     - -
     - -
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - s32
     - dfd_top
     - --record --only on the timing, size, placement, routing, power and exception checks of t24: record renewed; failed only on the record's pending row, which then went
     - +6.96
     - 0
     - +7.61
     - 0
     - -
     - 54,249
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - h4
     - all
     - `make handoff` on t24 with the hand-off views' output tables timed through the port wire: every SDC and view check passes at every level and corner (tile_tready within 0.07 ps)
     - -
     - -
     - -
     - -
     - -
     - -
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - s33
     - dfd_slice
     - sign-off with --release: SIGNOFF PASS
     - +8.95
     - 0
     - +4.40
     - 0
     - 0
     - 4,086
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - s34
     - dfd_selector
     - sign-off with --release: SIGNOFF PASS
     - +16.67
     - 0
     - +1.79
     - 0
     - 0
     - 4,974
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - s35
     - dfd_top
     - sign-off with --release on t24 after the record was renewed: SIGNOFF PASS, 29 checks passed, levels, DRC and LVS included, die-area goal met
     - +6.96
     - 0
     - +7.61
     - 0
     - 0
     - 54,249
     - `t23 and t24 <t23-t24-memory-skew.rst>`_
   * - v1
     - all
     - trace of the partitions' clock latency, views against flat timing, on t24 at SS: the views' ideal clock port leaves the first buffer 11 to 12 ps fast; registers clock 11.5 ps (slices) and 12.6 ps (selector) later than the top assumes
     - -
     - -
     - -
     - -
     - -
     - -
     - `v1 view clock latency <v1-view-clock-latency.rst>`_
   * - r12
     - dfd_slice
     - release run: clean build in a fresh clone with an empty build folder; every database as in the build of s29
     - +8.95
     - 0
     - +4.40
     - 0
     - 0
     - 4,086
     - `t25 release run <t25-release-run.rst>`_
   * - r13
     - dfd_selector
     - release run: clean build as r12; every database as in the build of s30
     - +16.67
     - 0
     - +1.79
     - 0
     - 0
     - 4,974
     - `t25 release run <t25-release-run.rst>`_
   * - t25
     - dfd_top
     - release run: clean build from synthesis on r12 and r13, routed, ECO and finish; every database to 6_final.odb as t24's, same two finish swaps; make took 4 h 4 min
     - +6.96
     - 0
     - +7.61
     - 0
     - 0
     - 54,249
     - `t25 release run <t25-release-run.rst>`_
   * - s36
     - dfd_selector
     - sign-off inside the release run's make, lock compared: SIGNOFF PASS
     - +16.67
     - 0
     - +1.79
     - 0
     - 0
     - 4,974
     - `t25 release run <t25-release-run.rst>`_
   * - s37
     - dfd_slice
     - sign-off inside the release run's make, lock compared: SIGNOFF PASS
     - +8.95
     - 0
     - +4.40
     - 0
     - 0
     - 4,086
     - `t25 release run <t25-release-run.rst>`_
   * - s38
     - dfd_top
     - sign-off inside the release run's make, after the partitions': SIGNOFF PASS, 30 checks passed, lock, levels, goals, DRC and LVS included
     - +6.96
     - 0
     - +7.61
     - 0
     - 0
     - 54,249
     - `t25 release run <t25-release-run.rst>`_
   * - k10
     - all
     - own checks of the release run's make, every one PASS: flat timing (setup +7.0 ps, hold +2.8 ps, pair skew 82.5 and -93.2 ps, spread 55.7 ps, insertion 471.5 ps), bus latency (2 and 2 cycles), scan shift (13 chains), four-state, targets and IR budget (top plus selector 1.22% VDD, 1.15% VSS)
     - +7.0
     - 0
     - +2.8
     - -
     - -
     - -
     - `t25 release run <t25-release-run.rst>`_
   * - s39
     - dfd_selector
     - sign-off with --release on the release run's build: SIGNOFF PASS
     - +16.67
     - 0
     - +1.79
     - 0
     - 0
     - 4,974
     - `t25 release run <t25-release-run.rst>`_
   * - s40
     - dfd_slice
     - sign-off with --release on the release run's build: SIGNOFF PASS
     - +8.95
     - 0
     - +4.40
     - 0
     - 0
     - 4,086
     - `t25 release run <t25-release-run.rst>`_
   * - s41
     - dfd_top
     - sign-off with --release on the release run's build: SIGNOFF PASS, 30 checks passed, die-area goal met
     - +6.96
     - 0
     - +7.61
     - 0
     - 0
     - 54,249
     - `t25 release run <t25-release-run.rst>`_
   * - h5
     - all
     - `make handoff` on the release run's build: all 27 SDC and view checks pass at every level, mode and corner
     - -
     - -
     - -
     - -
     - -
     - -
     - `t25 release run <t25-release-run.rst>`_
   * - s42
     - all
     - --record --only on the size, placement, routing, slack, power, exception and bench checks of the release run's build at every level: record renewed
     - -
     - -
     - -
     - -
     - -
     - -
     - `t25 release run <t25-release-run.rst>`_
   * - b1
     - dfd_top
     - `make bench-columns` on the release commit: the seven runs pass at `COLUMNS_PER_CLOCK` 3 and at 4, tile interval 30,720 clocks at both
     - -
     - -
     - -
     - -
     - -
     - -
     - `t25 release run <t25-release-run.rst>`_
   * - t26
     - dfd_top
     - finish: release 1.0 (0929b04) rebuilt to count its cells by kind; repeats t25 (2 Vt swaps, +6.96 ps at finish, 20,492 routed cells, 2,741 hold buffers at the memories' inputs)
     - +6.96
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - r14, r15
     - dfd_slice, dfd_selector
     - finish and views: partitions rebuilt from an empty build folder (same design as r12, r13); views written with the clock slope budget
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - t27
     - dfd_top
     - clock tree trial: memories on the field's root behind SLVT chains; 2,741 hold buffers, memories 36 ps late at FF
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - t28
     - dfd_top
     - clock tree trial: memories on their window gates' clock, 55 ps lead; 840 hold buffers, 375 of them launch register to west station
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - t29
     - dfd_top
     - clock tree trial: a BUFx4f on each partition pin, SLVT trims on the launch register's tap; 739 hold buffers
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - k11
     - all
     - flat check with placement estimates on t29: pair skew 137.5 ps and spread 135.7 ps, both over 100
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - t30
     - dfd_top
     - clock tree trial: memories held to the pair-skew and spread limits (10 ps room); leads -13 to +4 ps, 2,640 hold buffers
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - t31
     - dfd_top
     - finish: the field as one branch, memories held to their lead and limits, views at the slope budget; 19,751 routed cells, 1,654 hold buffers at the memories' inputs, 0 Vt swaps at finish
     - +8.21
     - -
     - -
     - -
     - 0
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - t32 to t34
     - dfd_top
     - clock tree trials after t31: field leaves aligned; memories hung on their banks before alignment (t34: 1,516 hold buffers and 331 leaf buffers)
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - s43, s44
     - dfd_selector, dfd_slice
     - sign-off of r15 and r14: SIGNOFF PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - k12
     - all
     - flat timing on t31: setup +8.2 ps, hold +2.8 ps, spread 57.2 ps, pair skew 93.5 / -87.4 ps; FAIL on the selector's and the top's registers against their views (+5.1 ps)
     - +8.2
     - -
     - +2.8
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - k13
     - all
     - register-pair skew by group on t31 and t26 (field pairs within 90 ps on t31)
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - k14
     - all
     - flat check on a planted slice view (+5 ps): fails as it should
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - h6
     - dfd_selector, dfd_slice
     - `make handoff` of both partitions: every SDC and view check passes with the views' clock slope; the new rules seen to fail on a planted view
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - p10
     - dfd_top
     - pin map of t31 against t26: 221 pins, none moved
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - s45
     - dfd_top
     - sign-off of t31: SIGNOFF PASS, 30 checks; setup +5.49 ps (under release 1.0's +6.96), hold +9.17 ps
     - +5.49
     - -
     - +9.17
     - -
     - 0
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - v2
     - dfd_selector
     - the selector's view written with four clock transitions at SS and FF: 0.2 and 0.1 ps of latency a ps of transition
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - t36
     - dfd_top
     - finish: t31's ECO database finished again with the finish stage timed as sign-off does; 1 Vt swap, +8.21 ps
     - +8.21
     - -
     - -
     - -
     - 0
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - k15
     - all
     - flat timing on t36 with the top's pin taken after its driving cell: setup +8.2 ps, hold +2.8 ps, top within 0.2 ps of its view; FAIL on the selector (+5.1 / +4.6 ps)
     - +8.2
     - -
     - +2.8
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - s46
     - dfd_top
     - sign-off of t36: SIGNOFF PASS, 30 checks; setup +8.21 ps, hold +9.17 ps
     - +8.21
     - -
     - +9.17
     - -
     - 0
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - t35
     - dfd_top
     - finish: second attempt (memories hung before alignment, field leaves aligned); 1,540 hold buffers at the memories' inputs, 19,790 routed cells, 2 Vt swaps to +11.94 ps; flat check k16 fails (pair skew 101.8 ps, selector's view); not signed off
     - -
     - -
     - -
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - k16
     - all
     - flat timing on t35: setup +11.6 ps, hold +2.8 ps, spread 49.9 ps; FAIL on pair skew 101.8 ps (reset synchronizer to depth output) and the selector's view (+5.1 / +4.6 ps)
     - +11.6
     - -
     - +2.8
     - -
     - -
     - -
     - `t26 to t34 field clock <t26-t34-field-clock.rst>`_
   * - v3
     - dfd_selector
     - first-buffer slope behind a BUFx16f and 2.5 fF against an ideal edge (SS, FF, TT): clock slope budget 13.4, 5.9 and 8.3 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - `t37 third attempt <t37-third-attempt.rst>`_
   * - h7
     - dfd_slice, dfd_selector
     - hand-off of the partitions with the selector's new views: PASS at SS, FF and TT
     - -
     - -
     - -
     - -
     - -
     - -
     - `t37 third attempt <t37-third-attempt.rst>`_
   * - t37
     - dfd_top
     - finish: third attempt (ECO delay on the short side, hold delay cells, BUFx16f at the selector, no leaf alignment); 1,352 hold cells at the memories' inputs, 18,926 routed cells, 0 Vt swaps at +8.72 ps
     - +8.72
     - -
     - -
     - 0
     - 0
     - 3590.1
     - `t37 third attempt <t37-third-attempt.rst>`_
   * - p11
     - dfd_top
     - pin map of t37's floorplan and placement equals t26's
     - -
     - -
     - -
     - -
     - -
     - -
     - `t37 third attempt <t37-third-attempt.rst>`_
   * - k17
     - all
     - flat timing on t37: setup +8.7 ps, hold +2.8 ps, spread 50.7 ps; FAIL on pair skew 100.7 ps (cost station 3 to the selector's input register) and the selector's view (+4.2 / +2.5 ps)
     - +8.7
     - -
     - +2.8
     - -
     - -
     - -
     - `t37 third attempt <t37-third-attempt.rst>`_
   * - s47
     - dfd_top
     - sign-off of t37: SIGNOFF PASS, 30 checks; setup +8.72 ps, hold +12.96 ps; 179.47 mW
     - +8.72
     - -
     - +12.96
     - -
     - 0
     - 3590.1
     - `t37 third attempt <t37-third-attempt.rst>`_
   * - h8
     - dfd_top
     - hand-off of t37: SDCs within 0.001 ps, views' ports within 0.08 ps, PASS at SS, FF and TT
     - -
     - -
     - -
     - -
     - -
     - -
     - `t37 third attempt <t37-third-attempt.rst>`_
   * - s48
     - all
     - --record --only on the size, placement, routing, slack, power, exception and bench checks of t37's build at every level: record renewed (top cell area 3,590.1 um², setup +8.72 ps, hold +12.96 ps)
     - -
     - -
     - -
     - -
     - -
     - -
     - `t38 release run <t38-release-run.rst>`_
   * - s49
     - dfd_slice
     - sign-off with --release on t37's build: SIGNOFF PASS
     - +8.95
     - 0
     - +4.40
     - 0
     - 0
     - -
     - `t38 release run <t38-release-run.rst>`_
   * - s50
     - dfd_selector
     - sign-off with --release on t37's build: SIGNOFF PASS
     - +16.67
     - 0
     - +1.79
     - 0
     - 0
     - -
     - `t38 release run <t38-release-run.rst>`_
   * - s51
     - dfd_top
     - sign-off with --release on t37's build: SIGNOFF PASS, 30 checks, die-area goal met
     - +8.72
     - 0
     - +12.96
     - 0
     - 0
     - 3590.1
     - `t38 release run <t38-release-run.rst>`_
   * - f1
     - dfd_top
     - probes on t37's extraction: the selector's pin driver within its budget's conditions (13.9 ps in, 0.49 fF of wire, SS); 12 ps more delay in front of it would take the worst register pair from 100.7 to 89.6 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - `t38 release run <t38-release-run.rst>`_
   * - r16, r17
     - dfd_slice, dfd_selector
     - release run (make -j3 signoff, fresh clone of 113b5c3, empty build): to GDS, the same databases as before
     - -
     - -
     - -
     - -
     - -
     - -
     - `t38 release run <t38-release-run.rst>`_
   * - t38
     - dfd_top
     - release run: to GDS in 4 h 59 min with the partitions, the same netlist, DEF and extraction as t37; 0 Vt swaps
     - +8.72
     - 0
     - +12.96
     - 0
     - 0
     - 3590.1
     - `t38 release run <t38-release-run.rst>`_
   * - s52
     - dfd_slice
     - sign-off inside the release run: SIGNOFF PASS
     - +8.95
     - 0
     - +4.40
     - 0
     - 0
     - -
     - `t38 release run <t38-release-run.rst>`_
   * - s53
     - dfd_selector
     - sign-off inside the release run: SIGNOFF PASS
     - +16.67
     - 0
     - +1.79
     - 0
     - 0
     - -
     - `t38 release run <t38-release-run.rst>`_
   * - s54
     - dfd_top
     - sign-off inside the release run: SIGNOFF PASS, 30 checks
     - +8.72
     - 0
     - +12.96
     - 0
     - 0
     - 3590.1
     - `t38 release run <t38-release-run.rst>`_
   * - k18
     - all
     - own checks of the release run: scan shift, four-state, bus latency, targets and IR budget (1.30% VDD, 1.16% VSS) pass; flat timing FAIL on pair skew 100.7 ps and the selector's view (+4.2 / +2.5 ps), as listed in signoff/pending
     - +8.7
     - -
     - +2.8
     - -
     - -
     - -
     - `t38 release run <t38-release-run.rst>`_
   * - r18, r19
     - dfd_slice, dfd_selector
     - rebuilt from an empty build folder for release 1.2 (b75437a): to GDS, the same figures as r16 and r17
     - -
     - -
     - -
     - -
     - -
     - -
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - s55
     - dfd_slice
     - sign-off of r18: SIGNOFF PASS
     - +8.95
     - 0
     - +4.40
     - 0
     - 0
     - -
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - s56
     - dfd_selector
     - sign-off of r19: SIGNOFF PASS
     - +16.67
     - 0
     - +1.79
     - 0
     - 0
     - -
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - b2
     - dfd_top
     - `make bench-columns`, default and whole list, on b75437a: every run passes at `COLUMNS_PER_CLOCK` 3 and at 4, slot_handover included; tile interval 30,720 clocks at both
     - -
     - -
     - -
     - -
     - -
     - -
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - t39
     - dfd_top
     - finish: the tile-slot repair built as a new run of the top from its RTL; 19,067 routed cells, 1,394 hold cells at the memories' inputs, 4 Vt swaps at finish to +15.89 ps
     - +15.89
     - 0
     - +13.19
     - 0
     - 0
     - 3601.9
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - s57
     - dfd_top
     - sign-off of t39: SIGNOFF FAIL on clocks, slope 78.1 ps at TT against 60 ps at 18 of the request synchronizer's shadow registers; every other check passes
     - +15.89
     - 0
     - +13.19
     - 0
     - 0
     - 3601.9
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - k19
     - all
     - flat timing on t39: register-pair skew 87.3 ps (setup), selector +4.2 / +2.5 ps against its view (FAIL), setup +11.6 ps, hold +1.2 ps (shift FF)
     - +11.6
     - -
     - +1.2
     - -
     - -
     - -
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - s58, s59
     - dfd_slice, dfd_selector
     - sign-off with the release bars on r18 and r19: SIGNOFF PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - h9
     - all
     - hand-off of r18, r19 and t39: PASS at SS, FF and TT at every level
     - -
     - -
     - -
     - -
     - -
     - -
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - t40
     - dfd_top
     - finish: t39's route database with the ECO's leaf split (13c4c2f); 19,070 routed cells, 4 Vt swaps at finish to +12.12 ps
     - +12.12
     - 0
     - +7.95
     - 0
     - 0
     - 3602.3
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - s60
     - dfd_top
     - sign-off of t40: SIGNOFF PASS, 30 checks
     - +12.12
     - 0
     - +7.95
     - 0
     - 0
     - 3602.3
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - k20
     - all
     - own checks on t40: scan shift, four-state, bus latency, targets and IR budget (1.19% VDD, 1.08% VSS) pass; flat timing FAIL on pair skew 126.1 ps (setup) and -116.5 ps (hold) at the split registers and the selector's view (+4.2 / +2.5 ps)
     - +11.6
     - -
     - +1.1
     - -
     - -
     - -
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - t41
     - dfd_top
     - finish: release 1.2's top, t39's route database with the ECO's leaf move (6205d5b); 19,067 routed cells, 3 Vt swaps at finish to +8.07 ps
     - +8.07
     - 0
     - +13.51
     - 0
     - 0
     - 3601.9
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - k21
     - all
     - own checks on t41: scan shift, four-state, bus latency, targets and IR budget (1.19% VDD, 1.08% VSS) pass; flat timing FAIL only on the selector's view (+4.1 / +2.5 ps), as listed; register-pair skew 96.1 ps (setup) and -87.6 ps (hold), insertion 501.7 ps, spread 49.5 ps
     - +8.1
     - -
     - +1.1
     - -
     - -
     - -
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - s61
     - dfd_top
     - sign-off of t41: SIGNOFF PASS, 30 checks
     - +8.07
     - 0
     - +13.51
     - 0
     - 0
     - 3601.9
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - h10
     - dfd_top
     - hand-off of t41: SDCs within 0.001 ps, views' ports PASS at SS, FF and TT
     - -
     - -
     - -
     - -
     - -
     - -
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - s62
     - dfd_top
     - --record --only on the size, placement, routing, slack, power, exception and bench checks of t41: record renewed
     - -
     - -
     - -
     - -
     - -
     - -
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
   * - s63
     - dfd_top
     - sign-off of t41 with the release bars: SIGNOFF PASS, 30 checks
     - +8.07
     - 0
     - +13.51
     - 0
     - 0
     - 3601.9
     - `t39 to t41 tile-slot repair <t39-t41-slot-repair.rst>`_
