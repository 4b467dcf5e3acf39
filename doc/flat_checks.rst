Flat checks across the hierarchy
================================

Each level is signed off on its own, and the top reads the partitions through their timing
views, so nothing in sign-off times a path that crosses a partition edge with both ends'
real clock arrivals, or sees the whole clock tree at once. Three project scripts fill that
gap. They read the final netlists of the top and both partitions and judge the targets of
the plan that only the assembled design shows: slack across the hierarchy, clock insertion
and skew from the clock pin to every sink, and the bus latencies.

Flat timing
-----------

``checks/flat_timing.tcl`` runs in OpenSTA. It reads the top's netlist and each
partition's netlist, links ``dfd_top`` with ``u_slice0`` to ``u_slice3`` and
``u_selector`` as hierarchical instances, and reads the top's SPEF at the top and each
partition's SPEF under its instance (``read_spef -path``). OpenSTA joins the parasitics of
a net that crosses a partition edge, so a bus wire is timed with the top's route and the
partition's route to its first cell. The session loads one corner and reads the top's
constraints for one mode with propagated clocks, so the periods, uncertainties and derates
are those of the top. The memories inside the partitions get the 10% derate of their own
constraints, which the script takes from the partitions' SDC files.

Every combination of mode (func, shift) and corner (SS, FF) is a session of its own, two
at a time, because with several corners in one session OpenSTA mixes them. A session
reports:

* worst and total negative slack, setup and hold, over the whole design;
* the worst slack at the endpoints of each level, to compare with the level's own run;
* the worst setup and hold slack of every hop of the top-level buses listed below.

.. list-table::
   :header-rows: 1

   * - Bus
     - Hops, each timed from register to register
   * - Broadcast
     - launch register to each station, station to the input register of each of its two
       slices (through the slice's ``col_data`` pins)
   * - Cost 0 to 3
     - slice output register to its station, station to the selector's input register
   * - Result
     - selector to the first station, first to second station, second station to the
       depth output
   * - Partition reset
     - launch to the three stations, each station to the reset register of its
       partitions

The check fails on any negative slack, and on any hop or check type for which no timed path
is found, since that means a renamed register, a false path or a broken link. It also
fails when a level has no netlist or no extracted parasitics. For development before the
finish stage, ``FLAT_ESTIMATE=1`` writes a netlist and placement estimates from a level's
latest database, and the results are then marked as estimates.

Note that the top's port budgets count from the mean clock arrival at all registers, and
flat that mean takes in the partitions' registers. Port slacks here can therefore differ
from the top's own sign-off by a few picoseconds, and are not the figures that count.

Clock across the hierarchy
--------------------------

In the SS session of functional mode the script takes the ``core_clk`` arrival at the
clock pin of every register and memory at every level. A pin's arrival is the midpoint of
its early and late arrival, as in the flow's own clock reports, so the 5% derate does not
count as skew. The late arrival is about 5% higher. The insertion is the latest arrival,
and the spread is the latest minus the earliest. Both are listed for each level, for the
memories apart from the registers, and for the depth output registers in the east channel
(``u_depth_output``). The arrival at the first cells behind each partition's clock pin is
listed too, as the top's share of the insertion (265 ps in the plan, with 330 ps inside a
partition).

The skew between the clocks of a launch and a capture register is taken for the register
pair of the worst path into every endpoint, with the 5% derate. For setup it is the launch
clock's late arrival less the capture clock's early one, for hold the early launch less the
late capture, and each gets back the pessimism at the last pin that both clock paths share
(CRPR). Only pairs of registers and memories on ``core_clk`` count. The path ends' own
``clk_skew`` is not used, because it adds the clock uncertainty, which is a margin on slack
and not a difference in arrival, and on hold paths it subtracts the CRPR where it should add
it. On t17 (run k4) it gave -168.9 ps for a pair whose arrivals differ by 107.2 ps with
53.7 ps of shared pessimism, and 146.3 ps for a setup pair of 119.3 ps. ``report_clock_skew``
also counts the enable check at each clock gate, where the gate sits early in the tree on
purpose, so its figure is printed for the record and not judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (ps)
   * - Insertion, latest arrival at any sink
     - 595
   * - Spread of arrivals over all sinks
     - 100
   * - Setup and hold skew on the worst path into a register
     - 100

Registers against the views
---------------------------

The top balances its tree against each partition's registers, which it takes at the
partition's clock pin plus the mean latency that the partition's view measured
(``views/LEVEL_CORNER.clock``), and the SoC takes the top's own view the same way. In each
functional session (SS and FF) the script compares, for each level, the mean arrival of its
registers in the flat design (flops and latches, without clock gates and memories, as the
view counts them) with the pin's arrival plus the view's mean. The check fails on a
difference over 2 ps, on a level whose register count differs from its view's, and on a
view with no measured latency.

OpenSTA times no hierarchical pin, so the pin's arrival is taken from the first cells behind
it. For each first load, the wire from the top's driver to that load is split at the pin by
the Elmore delay on either side (the partition's share from its own SPEF, the whole from the
joined parasitics), and the arrival at the pin is the driver's plus the top's share of the
delay to the load. Each first load gives its own figure, weighted by the registers behind
it, so the partition's internal wire is counted once, inside the view's latency. The slope
at the pin is interpolated the same way on the squares of the slews, and is printed with
each level as the slope that the top's tree gives the pin, against the budget that the view
was written with (integration notes, section Clock slope and latency of the views). Release
1.0's column "flat less view" added the view's latency to the later first load's arrival,
after the partition's internal wire, and so counted that wire twice and took one load for
both (run v1).

Bus latency in netlist simulation
---------------------------------

The broadcast must reach every slice's input register at most three cycles after the launch
register, in the same cycle at all four, and the cost beats must reach the selector's input
registers at most three cycles after the slice output registers, aligned across the four.
The plan gives two cycles for each.

``checks/bus_latency/bus_latency.py`` simulates the top's netlist with both partitions'
netlists in Verilator, driven by the project testbench in its ``workload`` run. The gate
models are the kit's RVT Verilog models, with the LVT and SLVT cells as aliases of them, our
own ICGx1 model and the SRAM models. Verilator makes a process of every UDP that wakes on
any input, the timing checks' notifier included, which made the build run for hours, so
the flop and latch UDPs are replaced by two-state modules that do the same on a clock
edge.

A monitor samples, once a clock, the launch register, each slice's ``col_data`` pins and
input register, each slice's cost output register, the selector's cost pins and its input
registers. It stops once the selector has seen 45 beats from every slice, about 8,000
clocks into the run. A flop may hold its bit inverted behind QN, so each bit is matched up
to inversion. The latency is the lag at which every bit that changes at the source
reappears at the destination, and the check fails if no lag up to eight cycles fits, if
more than one does, if fewer than eight bits change, if the lags differ between slices or
exceed three, or if the selector's four valid pins differ in any cycle. With
``--extra-station SLICE`` it adds one register to the broadcast of that slice in a copy of
the top's netlist, which must fail.

Running them
------------

.. code-block:: text

   sta -no_init -exit checks/flat_timing.tcl
   python3 checks/bus_latency/bus_latency.py

Both read ``build/LEVEL/6_final.v``, and the flat timing also ``build/LEVEL/6_final.spef``.
``FLAT_NETLIST_LEVEL`` and ``FLAT_SPEF_LEVEL`` (LEVEL is ``dfd_top``, ``dfd_slice`` or
``dfd_selector``), ``FLAT_SESSIONS`` and ``FLAT_OUT`` change that for the timing, and
``--top``, ``--slice``, ``--selector`` and ``--out`` for the simulation. The timing writes a
report, a log and a summary for each session, and the arrival of every clock sink, to
``build/flat_checks``. Both exit with 0 when every figure is met, 1 on a miss and 2 when
they cannot run.

Results
-------

Both checks ran on the final netlists and SPEF of t24 (the top rebuilt by a new ECO on t22's
route database, with the partitions of r10 and r11) as run k9. The flat timing passes. The
release run rebuilt the same databases from an empty build folder (t25, with r12 and r13), and
its checks (k10) gave the same results.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (k9)
   * - Bus latency, broadcast
     - 2 cycles to every slice's input register (1 to its pins), equal at all four: pass
   * - Bus latency, cost beats
     - 2 cycles to the selector's input registers (1 to its pins), equal and aligned: pass
   * - Flat slack, SS and FF, both modes
     - worst setup +7.0 ps (func SS) and hold +2.8 ps (FF, in the selector), no negative
       slack: pass
   * - Clock insertion
     - 471.5 ps against 595 ps: pass
   * - Clock spread over every sink
     - 55.7 ps against 100 ps (top registers 416.7 to 456.2 ps, top memories 415.8 to
       431.5 ps, slices' registers up to 471.5 ps): pass
   * - Register-pair skew
     - setup 82.5 ps (``g_cost[1]`` station to the selector's input register) and hold
       -93.2 ps (bank 3's memory to its ``word[24]`` register) against 100 ps: pass

The hold pair at bank 3's memory leaves 6.8 ps to the limit. On t22 (k8) the same check
failed with pairs of 120.7 and -115.1 ps, because the tile banks' memories clocked up to
65 ps before the registers that they exchange data with. The run record of t23 and t24 gives
the cause and the change.

A flat timing session takes 1.2 to 4 minutes and 1.4 to 1.8 GB, and all four sessions about
5 minutes. The simulation's Verilator build takes 10 to 12 minutes and 1.9 GB.
