Top-level floorplan
===================

The top is a 375.84 x 187.92 um rectangle, long side east to west, that follows the data.
Tiles enter at the west edge, are written into twelve SRAM banks, and leave the bank field
as columns on the broadcast, which runs east along a spine between two rows of slices. The
slices' costs run east along the same spine into the selector, and the depth words leave
at the east edge. AHB, the clock entry and the test ports are on the south edge. The
design plan (section Outline) derives the outline, which is fixed at RTL freeze.

.. list-table:: West to east
   :header-rows: 1

   * - Region
     - x (um)
     - Width (um)
     - Contents
   * - West I/O channel
     - 2.16 to 17.28
     - 15.12
     - tile pins and their input registers
   * - West bank column
     - 17.28 to 34.00
     - 16.72
     - banks 8 to 11 (R2 to R5), MY, pins east
   * - Bank channel
     - 34.00 to 50.54
     - 16.54
     - write queues and hold buffers of eight banks
   * - Middle bank column
     - 50.54 to 67.26
     - 16.72
     - banks 4 to 7 (L4, L5, R0, R1), R0, pins west
   * - East bank column
     - 67.39 to 84.11
     - 16.72
     - banks 0 to 3 (L0 to L3), MY, pins east
   * - Reader channel
     - 84.11 to 100.66
     - 16.54
     - queues of banks 0 to 3, column reader, launch register
   * - Slice quad
     - 100.66 to 298.51
     - 197.86
     - slices 0 and 1 (west), 2 and 3 (east), around the spine
   * - Selector
     - 298.51 to 353.81
     - 55.30
     - the selector partition, R0
   * - East I/O channel
     - 353.81 to 373.68
     - 19.87
     - result stations, depth buffer, depth pins

.. list-table:: South to north in the slice quad and the selector
   :header-rows: 1

   * - Region
     - y (um)
     - Height (um)
   * - South slice row (slices 0 and 2, R0)
     - 2.16 to 84.24
     - 82.08
   * - Spine
     - 84.24 to 95.04
     - 10.80
   * - North slice row (slices 1 and 3, MX)
     - 95.04 to 177.12
     - 82.08
   * - Strip over the north slices
     - 177.12 to 185.76
     - 8.64
   * - Channel under the selector
     - 2.16 to 12.96
     - 10.80
   * - Selector
     - 12.96 to 185.76
     - 172.80

The SRAM field is 83.4 um wide. Its banks hang from the core's top edge at a pitch of
43.2 um, so the four rows sit at y = 142.56, 99.36, 56.16 and 12.96 um with 1.2 um between
them. The AHB block, the control block and the clock-domain crossings are placed in the
field's south end (2.16 to 12.96 um) and in the bank channels above it.

The south slices sit on the core's south edge, because the selector's column (172.8 um and
its 10.8 um channel) is taller than the slice quad by less than a channel. The channel
under the selector therefore opens only to the east I/O channel, and top wires that go
from the west to the east I/O channel cross the south slices on M6.

Sizes
-----

The partitions' sizes come from their own floorplans, and the script reads them from the
partitions' views. A slice is 98.93 x 82.08 um and the selector 55.30 x 172.80 um, each
sized below its utilisation target (50.5% and 52% placed) so that the routed partition
lands on the specification's 53% and 55% (r3: 53%, r5: 55%).

The regions above and a core margin of 2.16 um on each side need 371.7 um of width. The
height is set by the selector with its channel (10.8 + 172.8 = 183.6 um, against
2 x 82.08 + 10.8 = 174.96 um for the slice quad), so the die is 2.16 + 183.6 + 2.16 =
187.92 um high and, at 2:1, 375.84 um wide. The 4.1 um of width left over goes to the east
I/O channel.

The die is 0.0706 mm2. The placed top (t3) fills 79% of its own rows, partitions and
SRAMs counted as placed area.

Grid and spacing rules
~~~~~~~~~~~~~~~~~~~~~~

Every macro's lower left corner is on a 0.432 um grid in x (eight sites and nine M5
tracks) and a 2.16 um grid in y (eight rows and 45 M4 tracks). On that grid a mirrored
slice keeps its pins (M5, on its north edge) on track, and an SRAM keeps its M4 pins on
track in either orientation. The SRAMs are R0 or MY and the slices R0 or MX.

Each macro has a 1.08 um halo without rows. The flow's tap step removes rows shorter than
14 um, so every channel that must hold cells is at least 14 um wide inside the halos:
15.12 um for the I/O channels and 16.54 um for the bank channels. The spine and the
channel under the selector carry only stations, repeaters and the clock, and are 10.8 um
wide, the largest step of the 2.16 um grid under the 12 um limit for plain
channels. Their rows run the full length of the channel, so the tap rule does not remove
them.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um)
     - Layer
   * - South, southwest corner
     - ``core_clk``, ``core_rst_n``
     - 2.2 to 16.3
     - M5
   * - South
     - ``fab_clk``, ``ahb_hresetn``, ``ahb_*``
     - 17.3 to 100.7
     - M5
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - under the selector, 298.5 to 353.8
     - M5
   * - West
     - ``tile_*``
     - from the field's south end to 2 um under the top
     - M4
   * - East
     - ``depth_*``
     - 60 um centred on the spine
     - M4

The north edge has no pins. Pins are spread evenly over their span in port order. The
depth pins are kept within 60 um, because ``depth_tready`` loads every depth port register
and read pointer directly and leaves them only 390 ps after its 444 ps outside, so the
depth buffer must sit close to these pins, in the east I/O channel.

Partition orientation and pins
------------------------------

Each slice has all its pins in the middle half of its north edge, with ``col_data`` in
the west part, clock and reset at the centre and the cost pins in the east part. The south
slices are R0 and the north slices MX, so all four face the spine, and the station for a
slice column sits in the spine between the north and south slice of that column. The
selector is R0, with its cost and configuration pins on its west edge, its result and tag
error pins on its east edge facing the east I/O channel, and its clock, reset and scan pins
on its south edge. Its cost pins should sit at the spine's height; in the present view they
are about 50 um higher, so the last hop of each cost bus climbs over slice 3.

The slices route up to M5 and the selector up to M6, so the top crosses the slices on M6 and
M7 and the selector on M7 only. No top wire crosses the selector east to west, which is why
the clock branch, reset, test signals and credit reach the east I/O channel over the south
slices on M6 and through the channel under the selector. The bus plan gives each bus's route, stations
and delay.

Clock entry
-----------

``core_clk`` enters at the southwest corner. Its trunk runs east along the field's south
end to the reader channel, north through that channel and east along the spine to the
centre of the slice quad (about 290 um), where it splits to a buffer under each pair of
slice clock pins. A second branch runs from the reader channel east along the south edge,
over the south slices, to the selector's clock pin in the channel under the selector, and
on to the east I/O channel. A third feeds the taps of the field's channels. The design plan
(section Clock tree and power) describes the taps and the balancing, and the run record
of t5 to t10 the buffers as placed. ``fab_clk`` enters beside the AHB pins and only clocks
the AHB block.

Field clock
-----------

Every sink of the tile-bank field hangs below one root buffer, ``clkbuf_trunk_field``, in
the field's middle channel and fed from the trunk's root: the memories, the tile input's
write bus, every bank's queue, address and word registers, the column reader and the launch
register. The delay that balances the field against the partitions stands in front of that
root, so that all the field's sinks share it. Below the root, each field channel has a tap
for its plain registers and one for its clock gates, and the launch register has a tap of
its own. Each memory's own clock buffer hangs on the net that clocks its bank's window
gate, so that it shares every stage but its last with the bank's word registers. Delay
buffers in front of that buffer set the memory's lead (``flow/dfd_top/memory_clock.tcl``,
used by the clock tree stage and again by the ECO on the extracted parasitics).

Least padding at a memory input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory model holds every input 50 ps past its clock at every corner, and the
constraints add 8 ps of hold uncertainty. A register *r* that launches into a memory *m*
meets hold at FF when

    *A*\ :sub:`r,early` + *t*\ :sub:`CQ` + *t*\ :sub:`logic` + *p* ≥ *A*\ :sub:`m,late` + 50 + 8 − *c*

where *A* are the clock arrivals with the 5% derates, *c* the pessimism that the two clock
paths share (late less early at their last common pin), *t*\ :sub:`logic` the gates on the
path and *p* the padding. Writing the memory's lead as *ℓ* (the register's arrival less the
memory's, each midway between early and late) and *o* for the derate on the paths that the
two do not share (half of late less early on each, less *c*), the least padding is

    *p* = 58 − *t*\ :sub:`CQ` − *t*\ :sub:`logic` − *ℓ*\ :sub:`FF` + *o*\ :sub:`FF`

The lead is bounded at SS by the flat check's limits, of which the design keeps 10 ps:

* pair skew: *ℓ*\ :sub:`SS` + *o*\ :sub:`SS` ≤ 90 ps against the latest register that the
  memory exchanges data with, and the earliest register's own figure the other way
  (the memory later than it) ≤ 90 ps;
* spread: the memory's arrival no more than 90 ps before the latest sink of the design,
  which is a partition's memory, up to 15 ps after that partition's latest register (k11).

A lead at FF is about 0.58 of its size at SS (the field's clock path is mostly RVT and LVT
cells, whose delay at FF is 0.45 to 0.6 of that at SS), and so is the derate term.

The figures, from the clock tree database of t30 (placement parasitics), with bank 0's
memory and three of its registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Shared to
     - *o* at SS (ps)
     - *o* at FF (ps)
     - Lead allowed at SS (ps)
   * - word register (read data)
     - the window gate's clock net
     - 20.3
     - 9.6
     - 69.7
   * - entry data register (write data)
     - the gated tap's tree
     - 31.1
     - 15.5
     - 58.9
   * - tile input's write address (write bus)
     - the field's root
     - 45.8
     - 24.4
     - 44.2

The clock-to-output of the launching scan flop (SDFHx1, RVT) is 37.7 to 38.9 ps at FF
with the early derate, and the gates in front of a memory input (an OA222 and an inverter
or an OAI21 between the bank's entries and the write bus) take 23 to 25 ps.

With the field's registers clocked alike, the limits leave a lead of 44 ps at SS against
the write bus, whose pairs share only the field's root (90 − 45.8), and more against the
bank's own registers. At FF that is about 0.58 × 44 ≈ 25 ps, and the least padding is

* the write bus into ``wd_in``, ``addr_in`` or ``we_in``: 58 − 38 − 25 − 25 + 24.4 ≈ −6 ps;
* an entry data register into ``wd_in``: 58 − 38 − 23 − 25 + 15.5 ≈ −13 ps;
* a read into the word registers: none at the memory (its clock-to-output is 218 ps).

So the limits allow a memory input without padding: the floor is 0, and the target for the
memories' input hold buffers is half of release 1.0's count: 2,741 in t26 (release 1.0's
build, counted by ``flow/report_cells.py``), so 1,371.

The field's registers are not clocked alike, though. In t30 the tile input's write bus
clocked at 458 to 469 ps and the banks' pending-address registers, which also reach other
banks' memories, at up to 499 ps, against a mean of about 480 ps for a memory's 293
registers. The latest of them allows the memory no more than 44 ps before it, and the
earliest no more than 44 ps after it, which leaves each memory a window of about 35 ps
centred within a few ps of its registers' mean: a lead of 0 to 10 ps at SS, and 0 to 6 ps at
FF. There the least padding is about 9 ps on an entry data register's path and 16 ps on the
write bus's, one or two BUFx2 at FF (11 to 15 ps each), before the repair's margin. What
keeps the design above the floor is this spread of the field's registers against one
another, not the memories.

The first build on this field clock, t31, ends with 1,654 hold buffers at the memories'
inputs (1,485 at ``wd_in``, 169 at ``addr_in``), 40% fewer than t26's but above the target.
Its memories lead their registers by 2 to 31 ps after the ECO, and the worst field pair is
81.1 ps (the write bus to bank 0's memory, setup; run k13). Aligning the field's leaves
brought its registers within 18 ps of one another at the clock tree stage (t34), but in a
full build (t35) it saved only 114 hold buffers for 261 more delay buffers, and it was
dropped.

Since t37 the top's hold repair uses the kit's hold delay cells. One HB4xp67 adds about
38 ps at FF, more than the 9 to 16 ps of padding that a memory input needs at the leads
above, so an input that took one or two BUFx2 takes one cell. t37 ends with 1,352 of them
at the memories' inputs (1,240 at ``wd_in``, 112 at ``addr_in``), within the target as
counted. The padding is not half of release 1.0's, though: its area is 138.0 um² against
199.8 um² in t26 (-31%) and 120.6 um² of BUFx2 in t31, and the memories' leads after the
ECO are 5 to 21 ps at SS, still bound by the pair skew against the field's registers on
other taps (67 to 77 ps before their limit of 85 ps).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails in the top's rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - channels and over the SRAMs (joined to their M4 supply bars)
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - everywhere but the selector; joined to the slices' M5 straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - everywhere; joined to the selector's M6 straps; the block's supply pins

The top's M5 straps stop 1.08 um short of a partition in x and 0.81 um in y. With the full
halo in y the last via of each strap fell one rail short of the row-cut boundary, so the
ground rail on each boundary had no via (run t13: 50 mV at the spine's east end).

Vias between M6 and M7 are placed at a cut pitch of 78 nm, because the default array
breaks the kit's V6 spacing rule. The top's grid ends on M7, the top routing layer, so
nothing of the block lies above M7.

The SoC feeds VDD and VSS from its own M8 straps, which cross the block at a pitch of
21.6 um in y. The feed points are therefore every M7 strap of a net at y = 10.8 + 21.6 j um
(j = 0 to 7 on the present die), and these are the power sources for the IR analysis.

The highest current density is in the SRAM field, with 36 mW from twelve banks on
0.0150 mm2 (2.4 W/mm2). An M7 strap of 0.544 um has 0.74 ohm/um, and between two feed
points it carries at most 0.8 mA over 21.6 um, which drops 1.6 mV (0.23% of 0.7 V). The
M6 and M5 straps and the rails add less than that again, so the top is expected to stay
well under its 2.5% budget, with the partitions' 0.5% on top. If the SoC can feed the
block only at bumps 50 um apart, the same grid is expected to drop about 1.5%, and M8 and
M9 straps would then be added over the block.
