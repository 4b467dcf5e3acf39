Field clock ECO and top sign-off: t18, s12, s13 and k5
=======================================================

After t17 the top missed setup by 6.23 ps on two paths from the column reader into the
launch register (s11), and flat timing (k4) missed setup by 8.0 ps and the path skew
limit. All of these came from one cause: the tile-bank field clocked late.

Cause
-----

k4's clock arrivals, grouped by the trunk tap above each top register (midway between
early and late, SS, functional mode), against the partitions' registers:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Registers
     - Mean arrival (ps)
   * - field taps (field_1 and field_2, plain and gated)
     - 3,176
     - 442.1 to 453.7
   * - spine, east, south and north taps
     - 1,827
     - 418.4 to 441.5
   * - slices and selector
     - 11,670
     - 416.0 to 426.6, 420.6 over the five

The clock tree stage balances the branches on placement estimates plus per-branch offsets
taken from t13 and k2, and those offsets no longer fitted the field on t16. The column
reader (field_2_plain, late arrival 483 ps at sign-off) launches into the launch
register's low half (spine, early arrival 402 ps), so that path lost about 80 ps to skew.
The same branch held the reset synchronizer, which set the worst setup pair skew against
the depth output.

Fix
---

The top's ECO hook (``flow/dfd_top/eco.tcl``) now starts on the routed t16 with extracted
parasitics by measuring each tap's mean register arrival against the partitions' mean. The
partitions are seen through their views, whose clock pin arrival plus clock tree path came
out 19.1 ps later than flat timing showed (439.7 against 420.6 ps), and the target takes
that off. Each field tap then gets its RVT delay buffers swapped for SLVT ones of the same
footprint, one for each 8.85 ps of lateness (the gain of one swap, measured on all ten of
field_2_plain's buffers: 88.5 ps). The other taps stay as they were, since they lie within
16 ps of the partitions and one of them clocks the launch register.

::

    eco: clkbuf_trunk_tap_field_2_plain, 281 registers at 443.7 ps against the partitions' 420.6 ps, 3 of 10 delay buffers to SLVT
    eco: clkbuf_trunk_tap_field_2_gates, 1056 registers at 447.9 ps against the partitions' 420.6 ps, 3 of 3 delay buffers to SLVT
    eco: clkbuf_trunk_tap_field_1_plain, 107 registers at 440.5 ps against the partitions' 420.6 ps, 2 of 9 delay buffers to SLVT
    eco: clkbuf_trunk_tap_field_1_gates, 1728 registers at 453.5 ps against the partitions' 420.6 ps, 4 of 4 delay buffers to SLVT
    eco: clone_1_clkbuf_trunk_tap_field_2_gates, 8 registers at 429.4 ps against the partitions' 420.6 ps, 1 of 6 delay buffers to SLVT

Hold repair now runs with scan_en free, as in the route stage. The field's earlier clock
takes up to 35 ps off the hold of paths from its registers into the rest of the top, and
s11 had only 6.7 ps of shift-mode hold at FF between the banks.

Two tries failed before this one and were not kept:

* Removing delay buffers instead of resizing them. ``remove_buffers`` given one Tcl list
  instead of separate names found no instance and then removed every buffer in the design
  (10,476 in a trial on the clock tree database). Given the names, it removed the three
  buffers, but the incremental global route then stopped with GRT-0703 (no segment
  connects to the pin position). The hook now resizes only, and fails if no field tap is
  late.
* The first ECO with resizing repaired hold with scan_en held at 0. It was stopped after
  its timing repair, before the detailed route, because that leaves the scan paths that
  shift mode times out of the hold repair.

t18
---

The ECO swapped 13 delay buffers, inserted 9 buffers for slew and 224 for hold, and found
no setup violation on extracted parasitics. The detailed route ended with no violation
after seven iterations (8,485, 1,093, 793, 16, 3, 3, 0) in 1 h 12 min on 6 threads. The
flow's extracted report after the finish stage gives setup +10.83 ps and hold +4.74 ps,
with the top's registers spread over 52.4 ps.

.. image:: t18-top-route.png
   :alt: dfd_top after the ECO t18, tile banks at the west, slices and selector as abstracts

s12 and s13
-----------

s12 on t18 with the partitions' s8 and s9 views::

    FAIL  slack        36 of 37 items passed, 84 s
            fail pending/*: nothing fails under the pending row dfd_top:slack: remove the row
    SIGNOFF FAIL dfd_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults
    figures: ... setup_slack_ns=0.010825 hold_slack_ns=0.00474 timed_endpoints=24961 ...

Setup and hold are met in both modes at both corners, and the only failure was the
pending row of the miss that this run closed. With the row removed, s13 repeated the full
run::

    SIGNOFF PASS dfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A run of the slack and power checks with ``--record`` then renewed the top's slack and
power figures in runs/signoff.csv.

k5: flat checks
---------------

The flat timing check (``checks/flat_timing.tcl``) changed with this run. Its path skew
was the path ends' own ``clk_skew``, which adds the clock uncertainty and, on hold paths,
subtracts the CRPR instead of adding it. It now takes the register pair of the worst path
into each endpoint and computes the skew from the pins' early and late arrivals and the
pessimism at the last shared clock pin (Flat checks, Clock across the hierarchy). Run
again on t17, the new figures still fail: setup 119.3 ps (146.3 ps before), on the same
pair, and hold -100.3 ps (-168.9 ps before), on a pair between banks 4 and 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - k4 on t17
     - k5 on t18
   * - Top sign-off setup, SS
     - -6.23 ps (s11)
     - +10.83 ps (s12)
   * - Top sign-off hold
     - +6.65 ps (s11)
     - +4.74 ps (s12)
   * - Flat setup, worst of four sessions
     - -8.0 ps
     - +8.6 ps
   * - Flat hold, worst of four sessions
     - +1.6 ps
     - +1.6 ps
   * - Clock insertion
     - 482.1 ps
     - 453.1 ps
   * - Clock spread, all 16,693 sinks
     - 78.5 ps
     - 58.5 ps
   * - Setup pair skew, as now computed
     - 119.3 ps
     - 101.0 ps
   * - Hold pair skew, as now computed
     - -100.3 ps
     - -103.3 ps

The pair skews still miss, by 1.0 and 3.3 ps. In k5, 359 setup pairs lie over 85 ps. They
run from the spine's launch register and west station into the configuration shadows
(u_control.u_request_sync.u_shadows, early behind their clock gate), from bank 1's entry
registers into bank 5, and from bank 3's SRAM into its word registers. The worst hold pair
runs from bank 2's entry register into bank 2's SRAM, whose clock buffer stands apart on
the leaf. No one branch sets them, so they need the leaf trees inside the field balanced
per clock gate and per memory, which this ECO does not do.
