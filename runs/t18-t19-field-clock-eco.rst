Field clock ECO and top sign-off: t18, t19, s12 to s15, k5 and k6
=================================================================

After t17 the top missed setup by 6.23 ps on two paths from the column reader into the
launch register (s11), and flat timing (k4) missed setup by 8.0 ps and the path skew
limit. All of these came from one cause: the tile-bank field clocked late. t18 moved the
field's taps and closed the top's sign-off, and t19 also balanced the clock gates and
memories inside the field, which brought the flat checks to a pass.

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

t19: clock gates and memories in the field
------------------------------------------

The ECO hook now works in closed loop, and goes down to the clock gates and the memories.
After each edit it updates the timing on the extracted parasitics and measures again.

* Each field tap swaps its delay buffers to SLVT one at a time while its registers clock
  after the target, and undoes a swap that leaves them further from it. The gain of one
  swap came out between 8 and 17 ps, so the fixed 8.85 ps step of t18 over-corrected the
  gated taps (field_1_gates at 407.2 ps in k5).
* Each clock gate in the field with delay buffers in front of it does the same.
* A clock gate whose registers clock more than half a delay buffer early gets one more
  delay buffer in front of it. The configuration shadows' gate was 17 ps early in k5.
* Each tile bank's memory, whose clock buffer stands apart from its leaf, gets that buffer
  swapped to SLVT of the same size in the same way.

::

    eco: tap clkbuf_trunk_tap_field_1_gates, 1728 pins from 453.6 to 428.1 ps against 420.6 ps, 3 of 4 buffers to SLVT
    eco: gate u_column_source.u_bank_array.g_bank\[1\].u_bank.g_entry\[1\].u_entry_gate.u_icg, 72 pins from 442.2 to 417.1 ps against 420.6 ps, 1 of 1 buffers to SLVT
    eco: gate u_control.u_request_sync.u_shadows.u_clock_gate.u_icg, 108 pins from 402.5 to 422.7 ps against 420.6 ps, a delay buffer added
    eco: memory clkbuf_memory_u_column_source_u_bank_array_g_bank_3__u_bank_u_sram_u_ram, 1 pins from 452.1 to 431.0 ps against 420.6 ps, 1 of 1 buffers to SLVT

In all, 12 tap delay buffers, 12 gate delay buffers and 9 memory clock buffers went to
SLVT, and 5 delay buffers were added. Before the ECO ran, the change was tried on t18's
final netlists in flat timing with OpenSTA's ``replace_cell``: with the SLVT swaps alone
the worst pairs stayed at 101.1 and -100.6 ps, both at the shadows, and with the shadows
and field_2_gates one buffer later they came to 91.7 and -84.5 ps. Downsizing an early
gate's output buffer instead was tried in the ECO's own timing and moved nothing. With
the tree balanced, hold repair needed 22 buffers (224 in t18), and the ECO added 9 for
slew and none for setup. The detailed route ended with no violation after seven
iterations (8,696, 1,062, 736, 23, 9, 9, 0) in 1 h 16 min on 6 threads. The flow's
extracted report gives setup +20.0 ps and hold +3.64 ps, with the top's registers spread
over 43.6 ps.

k6 on the final netlists of r6, r7 and t19::

    whole design, worst                   8.6      26.1     226.5    1.6      125.1    23.6     501.8    1.6
    insertion 447.4 ps (limit 595), latest late arrival 481.3 ps, spread 48.0 ps (limit 100)
    setup skew on the worst path into a register: 92.9 ps (limit 100), u_core_reset_sync.second_stage_reg to u_depth_output.u_read_pointer.data_out[4]_reg
    hold skew on the worst path into a register: -87.3 ps (limit 100), u_column_source.u_bank_array.g_bank[0].u_bank.g_entry[0].data[59]_reg to g_cost[3].u_cost_station.data_out[62]_reg
    flat timing: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - k5 on t18
     - k6 on t19
   * - Flat setup, worst of four sessions
     - +8.6 ps
     - +8.6 ps
   * - Flat hold, worst of four sessions
     - +1.6 ps
     - +1.6 ps
   * - Clock insertion
     - 453.1 ps
     - 447.4 ps
   * - Clock spread, all 16,693 sinks
     - 58.5 ps
     - 48.0 ps
   * - Setup pair skew
     - 101.0 ps
     - 92.9 ps
   * - Hold pair skew
     - -103.3 ps
     - -87.3 ps

The flat worst setup (+8.6 ps) and hold (+1.6 ps) lie inside the slices and the selector,
as in k5. The flat-timing row leaves signoff/pending, which is now empty. Bus latency,
scan shift, the four-state check, the targets (SLVT 581 of 24,272 top cells, 1,906 of
112,804 in all) and the IR budget pass again on t19.

s14 ran the full sign-off on t19 from a second checkout of the same commit with the new
hook, in whose folder the lock check had no locked copy to compare against::

    SIGNOFF PASS dfd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    figures: ... setup_slack_ns=0.020002 hold_slack_ns=0.003642 ...

s15 repeated it from the project's own checkout, where the lock check runs::

    SIGNOFF PASS dfd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The IR budget on s15 reads top VDD 0.77% and VSS 0.75%, 1.23% and 1.12% with the selector.
A run of the slack and power checks with ``--record`` renewed the top's figures in
runs/signoff.csv (setup +20.00 ps, hold +3.64 ps, 179.1 mW).

Not done: the hook still builds a table of every tap's arrivals that the closed-loop step
no longer reads. It stays in the file that t19 ran, so that the build repeats, and goes at
the next change to that stage. The clock gates' and the taps' walks up the tree share their
shape, for the same reason.

.. image:: t19-top-route.png
   :alt: dfd_top after the ECO t19, tile banks at the west, slices and selector as abstracts

