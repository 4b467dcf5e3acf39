t23 and t24: memory and station clocks for pair skew
=====================================================

After t22 the flat check k8 met slack, insertion and spread, and failed only on
register-pair skew: 120.7 ps for setup from ``u_tile_input.write_address[7]_reg`` to bank
6's memory and -115.1 ps for hold from bank 8's memory to its ``word[0]`` register,
against 100 ps. t23 is a new ECO on t22's routed database (``6_route.odb`` unchanged), with
the clock edits of ``flow/dfd_top/eco.tcl`` changed as below, and the same repairs and
detailed route.

Cause
-----

We timed t22's final netlists flat at SS (functional mode) and listed the skew of every
register pair on the worst path into each endpoint, not only the worst one. A pair's skew
is the launch clock's late arrival less the capture clock's early one, less the pessimism
at the last shared pin. At SS the early arrival of a register is about 0.92 of its mean and
the late about 1.08, so two registers at 450 ps whose clocks part at the root, where only
11 ps of pessimism is shared, already show about 63 ps of skew. That leaves about 37 ps for
a real difference in arrival.

The tile banks' memories clocked 30 ps before the partitions' mean on purpose, for hold
margin at their inputs. Their mean arrival was 397 ps, and the registers that write and
read them reached 457 ps, so the memory pairs came out at 98 to 121 ps, all twelve banks
near or over the limit, and 419 pairs were over 100 ps. The latest of those registers were
the tile input's write registers, whose clock gate had been 12 ps early in the ECO and got one RVT delay buffer of
23 ps, which left it 13 ps late.

Past the memories, the next pairs were five cost station bits placed in the east channel
(``g_cost[0]`` bits 6 and 8, ``g_cost[3]`` bits 60 to 62). They hang on the east channel's
tap, whose clock parts from the slices' at the root, while the rest of each station hangs
below the trunk's centre buffer with the slices. They got back 4.3 ps of pessimism in place
of 21.5 ps, and their pairs from the slices' cost registers read 102 to 106 ps.

Changes
-------

* Each memory now clocks 20 ps before the latest register on its inputs or outputs (found
  by the timer's fan-in and fan-out of the memory's pins), in place of 30 ps before the
  partitions' mean. The memories move later by about 24 ps on average (flat mean 397.2 to
  421.5 ps), and hold repair pads their inputs.
* A register that takes data from a slice's output pin and whose clock does not pass the
  centre buffer is delayed, per leaf, until it clocks later than its station's other
  registers by the pessimism that it loses, measured in the ECO at SS (17.0 ps).
* Delay buffers are SLVT (12.5 to 13 ps each) and are added while a group is more than 7 ps
  early, so a gate lands within about 7 ps of its target instead of 12.

A first version also slowed each new buffer to LVT or RVT where that came nearer the
target. A trial of the ECO's clock edits on t22's route database, without the detailed
route, showed that ``replace_cell`` leaves the nets at the swapped cell's pins without
their wire: after one swap in front of the east channel's tap, its registers read 40 to
50 ps early, and the loop then added buffers that the route would have made too many. We
saw it directly in a session that inserted a buffer in front of the tap (the channel's
registers moved by +4.5 ps) and then swapped it to LVT (-38 ps) and back (-42 ps). The
ECO now never resizes a new buffer. The older swaps of RVT delay buffers to SLVT on late
branches are unchanged; on t22 their groups came out within a few ps of the ECO's reading.

t23
---

The ECO added 55 delay buffers on the clock (43 in t22), two of them in front of the east
channel's station bits (17.0 ps of pessimism lost, measured) and one to five in front of
each memory. Hold repair then padded the memories' inputs with 1,687 buffers, against 201
in t22, and the top routed to 20,490 cells (18,964). The detailed route ended with no
violation.

We timed t23's final netlists flat at SS again and listed every pair as before:

.. list-table::
   :header-rows: 1

   * - Figure (flat, SS, func)
     - t22 (k8)
     - t23
   * - Worst pair with a memory
     - 120.7 ps
     - -93.2 ps (bank 3's memory to its ``word[24]`` register)
   * - Worst pair from a slice to a cost station
     - 105.7 ps
     - 81.9 ps
   * - Worst pair elsewhere
     - -90.7 ps (tile input)
     - -89.1 ps (request shadows to the selector's weights)
   * - Pairs over 100 ps
     - 419
     - 0
   * - Top memories' mean arrival
     - 397.2 ps
     - 421.5 ps (415.8 to 431.5)
   * - Spread over every sink
     - 81.8 ps
     - 55.7 ps
   * - Insertion
     - 470.7 ps
     - 471.5 ps

The top's sign-off of t23 (s28) failed on one setup path, by 0.24 ps at SS in functional
mode, from ``u_column_reader.left_shift[4]_reg`` to ``launch_low[25]_reg``. Its launch
register clocks 56 ps after the capture register, and no hold buffer lies on the path, so
the detailed route after the ECO's setup repair (10 ps margin) took it over. Every other
check that ran passed, LVS included. The run was stopped after its coverage check to start
t24.

t24
---

t24 finishes t23's ECO database with a last setup repair in the top's finish stage. While
the worst setup path is within 5 ps of its limit, its slowest RVT or LVT cell goes to SLVT
with ``replace_cell``, on an extraction of the ECO database. The kit's Vt variants of a
cell differ only in their implant layer, so the wires stay where they are. It took three
tries to get there:

.. list-table::
   :header-rows: 1

   * - Try
     - What it did
     - Outcome
   * - 1
     - ``repair_timing -sequence vt_swap`` with the global router opened, then closed, and
       the nets at the swapped cells routed again
     - closing the router dropped those nets' wires, and the detailed router's first pass
       with every other wire in place reached 503,016 violations at 50%; stopped
   * - 2
     - the same repair without closing the router
     - ``repair_timing`` itself dropped the four nets' wires; the finish stage stopped on
       unrouted nets
   * - 3
     - ``replace_cell`` on the worst path, router opened and never closed, extraction in
       the finish session
     - two buffers to SLVT (``hold5705`` and ``clone5974``), setup -2.28 to +6.96 ps in the
       flow's report, hold 7.61 ps, every net routed; sign-off's LVS then failed on 8
       database wires missing from the GDS (M2), because extracting in the finish session
       drops the router's patches before the layout is written
   * - 4
     - as 3, with the extraction in a session of its own
     - the same two swaps and figures, and LVS passes

Without the router opened, a swap crashed in its callback for changed nets (signal 11 in
``GlobalRouter::addDirtyNet``).

Results
-------

t24 was built by ``make -j3 signoff`` in the clean clone, which rebuilt only the top's finish
stage (every earlier stage of every level was up to date by content). The partitions signed
off again (s29, s30: SIGNOFF PASS). The top's sign-off in that run (s31) passed every check
of the design, slack, LVS and DRC included, and failed on levels, with the record open on
its pending row. Under ``make -j3`` it ran alongside the partitions' sign-off, found their
output folders emptied at the start and so saw no run that had judged their GDS, and it
counted their power as nothing (80.94 mW in place of 179.33 mW). ``make signoff`` now starts
the top's sign-off only after the partitions'. The record was renewed from t24 with
``--record`` on the timing, size, placement, routing, power and exception checks (s32), and
the slice, the selector and the top gave SIGNOFF PASS with the release bars (s33, s34, s35).
s35 passed 29 checks, levels, DRC and LVS included, so the top fails nothing once its
sign-off follows the partitions'.

.. list-table::
   :header-rows: 1

   * - Figure
     - t22 (s25, k8)
     - t24 (s31, k9)
   * - Setup, sign-off, SS
     - +0.58 ps
     - +6.96 ps
   * - Hold, sign-off, FF
     - +5.75 ps
     - +7.61 ps
   * - Top cells, routed
     - 18,964
     - 20,490
   * - Top cell area
     - 3,546.8 um²
     - 3,659.8 um²
   * - Flat setup and hold
     - +0.6 / +2.8 ps
     - +7.0 / +2.8 ps
   * - Register-pair skew, setup and hold
     - 120.7 / -115.1 ps
     - 82.5 / -93.2 ps
   * - Clock spread, insertion
     - 81.8 ps, 470.7 ps
     - 55.7 ps, 471.5 ps
   * - Flat timing check
     - FAIL (pair skew)
     - PASS

The project's own checks in the same ``make signoff`` (k9) all pass: scan shift through
the 13 chains, the four-state check, flat timing, bus latency (2 and 2 cycles), the targets
and the IR budget (top plus selector 1.22% on VDD and 1.15% on VSS). The hand-off (h4)
passes every SDC and view check at every level and corner.

What was not checked: the 5 station bits' pairs with the selector's input registers were
read only in the flat check's worst-pair figure, and the margin left to the pair-skew limit
is 6.8 ps (hold pair at bank 3's memory). The memories' inputs now carry 1,687 hold buffers,
which were not weighed against a cheaper way to meet their 50 ps hold time.
