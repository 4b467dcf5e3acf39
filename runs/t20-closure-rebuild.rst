Closure rebuild: r8, r9, s16, s17, t20a, t20, s18 and k7
=========================================================

Every level was built again after five changes that reach the layout: the core holds an
enable or a commit until it is idle (interface specification, section Resets), the
partitions' views carry pin limits and their registers' measured clock latency, the top
balances its clock against that latency with no offsets typed in from earlier runs, the
tile banks' memories take their clock from their taps, and the scan chains are stitched
clock gate by clock gate. The route stage also repairs slew once more after its timing
repair, at every level.

Partitions
----------

The partitions were rebuilt from their floorplans, because the scan order changed at
every level (r8 and r9). Both sign off.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers at the tree, before and after
     - Setup, sign-off (ps)
     - Hold, sign-off (ps)
     - Run
   * - dfd_slice
     - 1,326 (r6), 1,033
     - +5.61 (s8), +8.95
     - +1.92 (s8), +4.40
     - r8, s16
   * - dfd_selector
     - 837 (r7), 825
     - +18.45 (s9), +16.67
     - +1.61 (s9), +1.79
     - r9, s17

::

    SIGNOFF PASS dfd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS dfd_selector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Views and the partitions' clock latency
---------------------------------------

The top used to take a partition's registers at its clock pin plus the view's
``max_clock_tree_path``. That attribute is the clock path to the latest register (245.0 ps
in a slice at SS), while the flow and the port budgets take the mean of the registers,
each midway between its early and late arrival. The views are already written without a driving
cell, so the 25 ps that ``write_timing_model`` would add was not the cause here. The views
stage now measures the registers' mean latency from the clock pin at each corner and
writes it beside the Liberty file (``views/LEVEL_CORNER.clock``). At SS it is 218.1 ps
in a slice and 222.0 ps in the selector. The clock tree and ECO stages read that figure,
and the ECO's typed-in 19.1 ps is gone.

The flat check now prints, for each partition, the flat mean of its registers against its
pin plus the view's latency. On the new partitions with the t19 top (a trial of the check
before t20 was finished) the views came within 3.8 ps of the selector and 7.3 to 11.7 ps of
the slices:

::

    partitions' registers against their views (ps): pin, view's mean latency, pin plus view, flat mean, flat less view
      u_slice0      192.5   218.1   410.5   417.9   +7.3
      u_slice1      192.4   218.1   410.4   417.7   +7.3
      u_slice2      196.9   218.1   415.0   426.6  +11.7
      u_slice3      195.6   218.1   413.7   424.8  +11.1
      u_selector    200.2   222.0   422.2   418.4   -3.8

What remains is most likely the slope at the partitions' clock pins. The views are
measured with an ideal edge at the pin, and the top's trunk delivers a real one, which
slows the first buffer inside. It was not measured further. The views also carry the
kit's 320 ps slew limit on every signal pin and, on every output, the load limit of the
cell that drives it, so the top's repair no longer needs a design-wide slew limit (it was
set in the top's place, route and ECO stages and is gone from all three).

How far the estimates are off
-----------------------------

The clock tree stage used to add per-branch offsets from runs t13 and k2. To see what a
measurement at the tree or at global route can give, the routed t16 was measured three
ways at SS: on placement estimates of its tree database, on global-route estimates of the
same database, and on extracted parasitics of the routed database. Both estimates run 20
to 25 ps late on most branches and 45 to 70 ps late on the east channel's, the south
channel's and the selector's. Global routing brings nothing over the placement estimate.

.. list-table::
   :header-rows: 1

   * - Branch (mean register or pin arrival, ps)
     - Placement estimate
     - Global-route estimate
     - Extracted
   * - spine, west outer
     - 454.5
     - 460.5
     - 434.0
   * - field 1, gated
     - 478.3
     - 483.2
     - 453.5
   * - east channel, gated
     - 485.7
     - 487.6
     - 418.0
   * - south channel
     - 486.7
     - 483.6
     - 434.2
   * - selector clock pin
     - 235.2
     - 226.5
     - 189.4
   * - slice 0 clock pin
     - 211.8
     - 213.1
     - 191.1

So the tree stage balances on its own estimate and the partitions' measured latency, and
the ECO stage measures every tap and clock gate on the extracted parasitics of the routed
database and corrects them in both directions: late branches get their RVT delay buffers
swapped to SLVT, early ones get delay buffers added, one at a time with a measurement after
each.

Clock tree: t20a and t20
------------------------

The first tree (t20a) balanced every branch within 8 ps on its estimate, but one clock
gate's registers clocked 100 ps after the rest of the field (spread 110.3 ps):

::

    core_clk at ss, 5003 registers: max 557.1 ps  mean 464.4 ps  min 446.9 ps  spread 110.3 ps

Bank 3's entry gate stood east of its memory, by its enable logic, with 66 of its 73
registers west of the memory. Its gate buffer and delay buffer, placed beside it on a full
row, were legalised 37 um away, and the gate drove that wire with a 125 ps slope (73 ps in
the gate). The balance had measured them before legalisation. For t20 every clock gate
more than 20 um from its registers' centre moves there before the tree is built (11 gates,
21 to 67 um), and every buffer that the balance adds is legalised before the next
measurement.

::

    core_clk at ss, 5003 registers: max 482.7 ps  mean 460.7 ps  min 441.1 ps  spread 41.5 ps
    [INFO RSZ-0046] Found 568 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1475 hold buffers.

The top's added cells
---------------------

``flow/report_cells.py`` breaks a level's routed cells down by kind, by the stage that
added them and, for hold buffers, by bus and hop. On t19 the top synthesised to 14,372
cells and routed to 24,272. Of the 10,894 cells added, 7,312 were hold buffers, 6,904 of
them at the tree stage. None was on the cost buses or the broadcast column:

.. list-table::
   :header-rows: 1

   * - Hold buffers in t19
     - Count
   * - Scan chains (shift mode), hops between different clock gates of one tap
     - 2,659
   * - Scan chains, hops between taps
     - 873
   * - Scan chains, other hops
     - 44
   * - Tile banks, at the memories' ``wd_in`` and ``addr_in``
     - 3,246
   * - Tile ports to the tile input registers, and between them
     - 392
   * - AHB, resets and the rest
     - 98

Two causes account for nine tenths of them. The memories' model holds every input 50 ps
past the clock at every corner, and on the register leaf the memories clocked after their
write-data registers. The chains were stitched by location, so a hop ran between registers
under different clock gates 30 to 70 ps apart at FF, and hold repair, which runs with
``scan_en`` free, padded those shift paths (no hop within one gate needed a buffer). The
design-plan's earlier reading, that the cost buses took them at FF, did not hold.

The fixes are the memories on their taps and the chains by clock gate (flow/scan.tcl, at
every level). At the clock tree stage the top needed 1,475 hold buffers in t20 against
6,905 in t16, with 568 endpoints short of the margin against 3,164.

Route, ECO and sign-off of t20
------------------------------

Global routing had no overflow (305,155 um), and the route stage's timing repair on
global-route parasitics started from -112.5 ps at the depth output, about as t16 did
(-151.9 ps). Detailed routing ended with 0 violations after 1 h 22 min on 12 threads. On the
extracted parasitics the ECO found every tap within 25 ps of the partitions' 436.3 ps and
most clock gates within 20 ps. It swapped 14 delay buffers to SLVT and added 37, and the
east channel's branches, which both estimates had put 45 to 70 ps late, came out within
11 ps. The routed top has 18,760 cells against t19's 24,272, and ``flow/report_cells.py``
counts 1,653 hold buffers against 7,312: 55 on the scan chains (3,576 in t19), 1,062 at the
memories' inputs (3,247), none on the broadcast and 52 on the cost buses.

Sign-off (s18) failed on three checks, with the other 27 passing (DRC and LVS among them,
and the die-area goal):

::

    fail hold/func/FF: -0.001081 ns (at least 0), u_column_source.u_tile_input.pin_data[53]_reg/QN to u_column_source.u_tile_input.write_data[53]_reg/D; 5 of 12390 endpoints miss, by 0.003371 ns in all
    fail slew/func/TT: 61.678 ps (at most 60), u_column_source.u_bank_array.g_bank[8].u_bank.previous_top[7]_reg/CLK; 7 of 5443 pins over
    fail setup_slack_ns: 0.000772, recorded as 0.020002 (within 0.0178)
    SIGNOFF FAIL dfd_top (not signed off): 27 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

The hold miss is the tile input's data register behind its clock gate, which the ECO had
delayed by a buffer, against a hold margin of 6 ps that the detailed route then ate. The
slope is one leaf of bank 8's window gate (67 ps at SS, where no other register pin passes
40 ps). The record check compares with t19's figures, which t20 was expected to change.

The flat checks (k7) failed on the memories:

::

    top memories                  12    351.9    376.5    396.8     44.9
    top registers               5003    418.3    436.5    456.8     38.5
    insertion 468.5 ps (limit 595), latest late arrival 507.3 ps, spread 116.5 ps (limit 100)
    setup skew on the worst path into a register: 148.2 ps (limit 100), u_column_source.u_tile_input.write_address[7]_reg to u_column_source.u_bank_array.g_bank[1].u_bank.u_sram.u_ram
    hold skew on the worst path into a register: -139.7 ps (limit 100), u_column_source.u_bank_array.g_bank[1].u_bank.u_sram.u_ram to u_column_source.u_bank_array.g_bank[1].u_bank.word[10]_reg

On their taps the memories clocked 60 ps ahead of the registers on average and 85 ps at
most, more than the 40 to 50 ps that their hold needs, and the clock budget counts them
as sinks. The flat setup miss (-3.7 ps, ``depth_tready`` to ``tile_sent``) comes from the
port budget's reference register, which flat timing takes among every register of the
design, later than among the top's alone; the top's own sign-off met the same path.

The next ECO round (t21) therefore brings each memory to 30 ps ahead of the partitions'
registers by delay buffers in front of its clock buffer, sizes up a clock leaf whose
registers see more than 50 ps at SS, and repairs hold with a 10 ps margin.

t21 (the next ECO round) was built: the ECO stage on t20's route with the changes above
added 29 delay buffers in front of the memories' clock buffers (each memory now 399.6 to
411.7 ps against a target of 406.3 ps), sized up two leaves of bank 8's window gate and
added 84 hold buffers, and the finish stage wrote its database and GDS. No sign-off or flat
check has been run on t21. Its own final report reads setup +4.80 ps and hold -6.69 ps (extracted, the flow's report), so the hold misses are not closed there.
