Rebuild and top sign-off: r6, r7, t15 to t17, s8 to s11, k3 and k4
=====================================================================

Every level was built again from an empty build folder on a new machine, with the
top's fixes for the misses of s7 and k2. The partitions came out exactly as before, and
after an ECO the top misses only setup, by 6 ps on two paths.

Partitions
----------

r6 (slice, with its scan-enable ECO) and r7 (selector) ran the committed flow from
synthesis. Their sign-off runs s8 and s9 gave SIGNOFF PASS with every figure in
runs/signoff.csv unchanged from s6 and s3 (setup +5.61 and +18.45 ps, hold +1.92 and
+1.61 ps), so the flow repeats exactly at its pinned thread counts. Both were run again
after the bench gained its ``late_tiles`` run, and passed again.

::

    SIGNOFF PASS dfd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dfd_selector: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top changes
-----------

.. list-table::
   :header-rows: 1

   * - Miss in s7 or k2
     - Cause
     - Change
   * - VSS drop 7.11% at the spine's east end
     - The top's M5 straps stopped a full 1.08 um halo short of each partition, one rail
       short of the row-cut boundary, so three ground rails had no via (50, 29 and 17 mV)
     - The grid's partition halo is 0.81 um in y and stays 1.08 um in x
   * - Flat clock spread 110.6 ps
     - The tree step's placement estimate runs late against flat timing by 7.6 to 78.5 ps,
       differently on each branch
     - Each root's offset from t13 and k2 is added before the branches are balanced, and
       the selector's delay buffer counts 54 ps
   * - Flat setup -132.9 ps from cost station 0 into the selector
     - 70 drivers of the selector's west-edge pins stood in the east I/O channel, and their
       wires went round the selector
     - Every driver outside the spine's last 40 um moves to the spine's east end
   * - Slew 608 ps at ``word_sent_reg/SE``
     - The depth flags moved into the east channel kept their place on a spine net
     - Their scan enables get a buffer beside them, and electrical repair has a 20% slew
       and 10% capacitance margin
   * - Hold -40.4 ps from ``core_rst_n`` in shift mode
     - Functional mode drops that hold check, so the flow never saw it
     - The flow keeps the check, and the top's hold margin is 12 ps

t15 was the first top of the rebuild, on the partitions' clock-tree views. Its global
route had no overflow but left a 545 ps slope at ``u_slice1/scan_in[0]``::

    wire513/Y (BUFx16f_ASAP7_75t_SL)      44.08 fF   15.85 ps
    u_slice1/scan_in[0] (dfd_slice)                  544.86 ps  181.02 ps

The partitions' views carry no slew limit on their pins, so repair did not see it. The
top's placement and routing hooks now set the kit's 320 ps on the design. t15 was stopped
in detailed routing, and t16 was built on the partitions' final views instead, because
they were done by then.

t16
---

The tree step balanced the branches to 414.1 to 445.4 ps with the offsets added. The
global route had no overflow (305,917 um), with WNS -51.6 ps on flow-only paths from the
scan inputs into slice 1. The detailed route ended with no violation after seven
iterations (8,405, 1,146, 667, 19, 12, 12, 0), in 1 h 36 min on six threads and 14.4 GB.

s10 is ``signoff run signoff/dfd_top.toml -j 8 --record`` on t16 with s8 and s9::

    SIGNOFF FAIL dfd_top (not signed off): 26 passed; failed: ir; open: slack, electrical
    OPEN  slack        35 of 36 items passed, 114 s
          fail setup/func/SS: -0.008968 ns (at least 0), u_column_source.u_column_reader.row_bank[2][2]_reg/QN
          to u_column_source.launch_low[50]_reg/D; 2 of 12399 endpoints miss, by 0.01126 ns in all
    OPEN  electrical   7 of 13 items passed, 112 s
          fail slew/func/SS: 75 pins over; worst load_slew718/A 0.4635 ns (at most 0.32)
    FAIL  ir           2 of 3 items passed, 631 s
          fail pending/*: nothing fails under the pending row dfd_top:ir: remove the row
    PASS  drc          3 of 3 items passed, 2003 s

The ir failure is only the stale pending row, which is removed. The drop is 0.77% on VDD
and 0.70% on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - s7 on t13
     - s10 on t16
   * - Setup at SS
     - -42.3 ps, 6 endpoints
     - -8.97 ps, 2 endpoints
   * - Hold, worst over modes and corners
     - -40.4 ps
     - +1.14 ps
   * - Pins over the slew limit at SS
     - 37, worst 608 ps
     - 75, worst 464 ps
   * - VDD and VSS drop
     - 0.73% and 7.11%
     - 0.77% and 0.70%
   * - Flat setup and hold (k2, k3)
     - -132.9 and -56.8 ps
     - -10.7 and -9.3 ps
   * - Flat clock spread and insertion
     - 201.8 (110.6 without the banks) and 466.6 ps
     - 78.2 and 481.3 ps
   * - Power (sign-off estimate)
     - 112.7 mW
     - 179.1 mW

The slew misses are on the scan-enable tree to the depth output's SE pins in the east
channel. In the route stage, timing repair saw the flow's scan_en to SE paths as its
worst and removed 20 buffers and cloned 10 cells, and no electrical repair ran after it.
The flow's own check on the final database listed 86 pins in 9 nets. The power figure
rose by 66 mW against s7, and its cause was not looked into.

k3 on the final netlists of r6, r7 and t16::

    whole design, worst                   -10.7    18.5     220.6    1.1      120.8    -9.3     499.3    1.6
    cost 0: station to selector           139.4    198.2    479.3    64.9     9250.4   198.2    9590.3   64.9
    insertion 481.3 ps (limit 595), latest late arrival 521.1 ps, spread 78.2 ps (limit 100)
    setup skew on the worst path into a register: 145.6 ps (limit 100)
    hold skew on the worst path into a register: -167.7 ps (limit 100)

The clock spread and insertion now pass. The path skews include 5% OCV on both clocks and
fail. Bus latency (2 cycles on the broadcast and on every cost bus), scan shift, the
four-state check, the targets (SLVT 548 of 24,236 top cells, 1,873 of 112,768 in all) and
the IR budget (VDD 1.23%, VSS 1.08% across the levels) pass.

t17: ECO on t16
---------------

The ECO stage (``flow/dfd_top/eco.tcl``) repairs slew on extracted parasitics and then
setup and hold. The flow's ECO holds scan_en at 0, and with that hold the first try
repaired 6 nets and no SE pin, because a constant net carries no transition. The hold is
now lifted for the electrical repair alone, which inserted 9 buffers in 9 nets. Timing
repair then added 1 buffer for setup and 15 for hold. The detailed route ended with no
violation after seven iterations (8,518, 1,112, 891, 42, 4, 4, 0), in 1 h 12 min.

s11 on t17::

    SIGNOFF FAIL dfd_top (not signed off): 27 passed; failed: electrical; open: slack
    FAIL  electrical   13 of 14 items passed, 105 s
          fail pending/*: nothing fails under the pending row dfd_top:electrical: remove the row
    OPEN  slack        35 of 36 items passed, 107 s
          fail setup/func/SS: -0.006231 ns (at least 0), u_column_source.u_column_reader.left_shift[2]_reg/QN
          to u_column_source.launch_low[11]_reg/D; 2 of 12399 endpoints miss, by 0.009989 ns in all

Every pin is now within the slew limit, and the electrical row is removed from the
pending list. Setup misses by 6.23 and 3.8 ps on two paths from the column reader into
the launch register, which repair on extracted parasitics had brought to +4.6 ps before
the route was redone. Hold is +6.65 ps. k4 on the same netlists gives flat setup -8.0 ps
(TNS -14.2 ps), hold met in both modes (shift hold +24.1 ps), clock spread 78.5 ps and
insertion 482.1 ps, and path skews of 146.3 and -168.9 ps. Bus latency, scan shift and
the four-state check pass again.

Next
----

The column reader's paths into the launch register need a few picoseconds more, from
sizing or a move of the launch register's low half towards the reader. The path skews
come from the reset synchronizer's and the tile input's branches against the depth
output and the tile banks, and need those branches balanced per path, not only by mean.
The route stage should also repair slew again after timing repair. That changes a file
that every level shares, so it waits for the next rebuild, and the ECO does it until
then.
