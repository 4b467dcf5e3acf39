Depth-from-defocus engine: design plan
======================================

The engine estimates depth from the blur difference between the two half-images of a
dual-pixel sensor. For every 4x4 window of output pixels it finds which of sixteen
candidate blur kernels, applied to the left half-image, best reproduces the right
half-image. The winner's radius and focus position give the depth, and its margin over the
runner-up gives the confidence. It runs on the core clock at 1.125 GHz in ASAP7 and is
built as one top level with twelve SRAMs, four identical slice partitions and one selector
partition. What the ports and registers do is specified in the interface specification;
this document explains how the design does it.

Data flow
---------

A 2016x1512 frame arrives as 34 x 26 tiles of 64x64 pixels of each half. Neighbouring
tiles overlap by four pixels, which gives a two-pixel halo around a 60x60 output tile. A
row of 64 packed 10-bit pixels is 640 bits, exactly 10 beats of the 64-bit tile stream, so
a tile is 1,280 beats.

The tile input writes a tile into the bank array while the previous tile is processed
(ping-pong). Each tile is processed in four passes. In a pass the column reader scans
output rows 2 to 61 and sends 64 columns a row, one a clock, so a pass is
60 x 64 = 3,840 clocks and a tile 15,360. With 884 tiles a frame that is 82.8 frames/s at
1.125 GHz. A column is 72 bits: the five left pixels of rows y-2 to y+2 at column x, the
right pixel of row y at column x-2, and 12 tag bits.

Each slice shifts the columns into a 5x5 window, multiplies it by its current kernel,
takes the absolute difference from 256 times the right pixel, and sums it over 4x4
windows. A window completes every 4 clocks along a window row, so a slice sends a burst of
15 window costs every 256 clocks. In pass p, slice s uses kernel (zone, focus p, radius s),
so four passes of four slices give the sixteen candidates. The zone is chosen once a tile
from the tile centre's squared distance to the optical centre, against three programmed
thresholds.

The selector keeps each window's four costs of passes 0 to 2 in three cost memories. In
pass 3 it reads the three stored words of the window, adds the four live costs, and adds to
each candidate a penalty of the programmed weight times the radius distance to the radius
chosen for the left window, and the same for the upper window. A neighbour's term is left
out at a frame edge and when the neighbour's confidence is below a programmed threshold.
The minimum wins, and the confidence is the runner-up total minus the minimum. Results
leave on the 32-bit depth stream, 225 a tile. The upper-row memory keeps the results of the
bottom window row of every tile in the tile row above (34 x 15 = 510 entries, four to a
64-bit word).

Kernels are loaded over AHB into a staging buffer in the fabric domain and committed. The
commit crosses to the core, which sends the kernel on the broadcast as four kernel beats of
50 bits while the engine is idle. All four slices write it at the same address, so every
slice holds all 64 kernels.

The depth stream can stall. The sequencer starts a pass-3 window row only when the 32-word
depth buffer has room for the 15 results of every window row in flight, so a stall never
reaches the slices or the selector.

Sizing parameter
----------------

``COLUMNS_PER_CLOCK`` in ``dfd_pkg`` is the number of kernel columns a slice evaluates each
clock. At 5 a slice takes one column a clock. At 3 or 4 it needs two clocks a column, the
sequencer sends a column every second clock, and the engine gives 41 frames/s. The setting
is 5, the planned value and the largest that the package accepts. It is the one that gives
the 82.8 frames/s worked out under Data flow, and the planned cell counts below are taken at
this setting.

Levels, units and memories
--------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Units
     - Cells, first estimate
     - Cells, planned
     - Macros
     - Routing up to
   * - dfd_top
     - tile input, bank array, column reader and launch register, sequencer, bus
       stations, depth output, AHB register block, clock-domain crossings, reset
       synchronizers
     - 12,000
     - 14,400
     - 12 x fakeram_256x64
     - M7
   * - dfd_slice (4 instances)
     - kernel store and kernel register, convolution array, difference and window
       accumulators, cost output
     - 23,000 each
     - 16,050 each
     - fakeram7_64x256
     - M5
   * - dfd_selector
     - cost store, penalty, minimum and runner-up, neighbour context, result output
     - 19,000
     - 13,600
     - 3 x fakeram_256x64, fakeram7_128x64
     - M6

The first estimates are those of the statement of work. The planned sizes are the flat
synthesis counts of the frozen RTL at ``COLUMNS_PER_CLOCK`` = 5 (top 14,416, slice 16,051
and selector 13,586 cells, with every memory and partition instance counted as one cell),
rounded to 50.
Nothing was added to or removed from any level to reach a size. Where the cells go was
measured by synthesis without flattening (``flow/unit_cells.tcl``), in the table below. In
the slice, the convolution array takes most of the cells, while the 64 kernels sit in the
SRAM, so the kernel store is small. In the selector, the five cases take most of the cells.
Each case adds one penalty to each radius group rather than to each candidate, and the
stored costs sit in SRAM. The top comes in above its estimate mainly through its
registers, 5,443 flops of its 14,416 cells. The twelve bank queues, with their two-entry
write queues and read word windows, hold 2,697 of them and the 32-word depth buffer 1,056.
The AHB register block, the crossings and the bus stations add most of the rest.

.. table:: Cells by unit, synthesis without flattening

   ========================================================  ======
   Unit                                                      Cells
   ========================================================  ======
   dfd_slice, flat count 16,051
   ----------------------------------------------------------------
   convolution array                                         12,911
   window accumulators and cost output                        1,911
   kernel store and kernel register                             732
   input register and column position                           203
   sum of units                                              15,757
   dfd_selector, flat count 13,586
   ----------------------------------------------------------------
   cases, 5 x 2,322 to 2,394                                 11,760
   radius groups, 4 x 564                                     2,256
   input and tag check                                          812
   neighbour context                                            632
   settings, weight multiples and tag pipelines                 550
   decision and result output                                   360
   cost store                                                   139
   sum of units                                              16,509
   dfd_top, flat count 14,416
   ----------------------------------------------------------------
   bank array, 12 x 526 with the SRAMs                        6,312
   column reader                                              2,368
   depth output                                               2,158
   AHB register block                                         1,370
   bus stations                                                 960
   zone                                                         816
   tile input                                                   705
   clock-domain crossings                                       570
   sequencer                                                    429
   launch register                                              362
   control, reset synchronizers and partition instances         121
   sum of units                                              16,171
   ========================================================  ======

The script keeps every unit as a module of its own and flattens only the building blocks
(clock gates, synchronizers, SRAM wrappers, gated registers, carry-save trees and the
selector's order and pick) into the unit that uses them. Its sums differ from the flat
counts because constants, registers held in common and the inverters behind QN flop
outputs no longer cross between units. The five cases, for example, keep 2,475 flops on
their own against 1,915 in the flat netlist, which merges the registers they hold in
common. The units give the split, and the flat counts give the size.

Every SRAM sits behind a wrapper, and we use our own simulation models, because the kit
ships empty stubs for fakeram7_64x256 and fakeram7_128x64 and its fakeram_256x64 model ORs
each write into the old word.

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Contents
   * - Tile banks, fakeram_256x64
     - 12
     - Left banks L0 to L5 and right banks R0 to R5. Row r of a half-tile lives in bank
       r mod 6, so any five consecutive left rows are in five different banks. Address is
       the slot, then (r div 6) x 10 + word, at most 110 words a slot.
   * - Kernel store, fakeram7_64x256
     - 1 a slice
     - Word k is kernel (zone, focus, radius), 25 coefficients of 8 bits.
   * - Cost store, fakeram_256x64
     - 3
     - Word w is window w (0 to 224) of pass p, four 16-bit costs.
   * - Upper row, fakeram7_128x64
     - 1
     - Results of the window row above, across the frame.

A word of a tile bank is 6.4 pixels, so each active bank is read about once every 6.4
clocks. The reader issues each bank's reads just in time, at least 6 clocks apart. A
10-beat row burst of the next tile into a bank that is being read can meet two reads, so
each bank has a write queue that drains before the bank is written again 50 beats later.

Outline
-------

The outline is fixed at RTL freeze as a 2:1 rectangle of 375.84 x 187.92 um, long side
east to west, with the tile stream on the west edge, the depth stream on the east edge and
AHB on the south edge. It follows from the partitions' areas and the top's SRAM field and
channels, as below. Every size is a multiple of the placement grid (0.432 um across, 2.16
um up), so that macros and mirrored partitions keep their pins on the routing tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Rule
   * - Slice
     - 98.928 x 82.08
     - cell area after the scan swap at 50.5%, aspect 88:108, a 1.08 um margin. The
       tree and repair add 5 to 6% of area, so the routed slice lands near 53%
   * - Selector
     - 55.296 x 172.8
     - the same at 52% for 55% routed, aspect 176:55
   * - Core height
     - 183.6
     - the selector and the 10.8 um channel under it (the slice quad, 2 x 82.08 + 10.8 =
       174.96, is lower and leaves an 8.64 um strip over the north slices)
   * - Die height
     - 187.92
     - core height and a 2.16 um margin on each side
   * - Fixed columns, west to east
     - 371.7
     - I/O channel 15.12, three bank columns of 16.72 with two logic channels of 16.54,
       two slices, the selector, an east I/O channel of at least 15.12, and the margins
   * - Die width
     - 375.84
     - twice the height. The 4.1 um left over widens the east I/O channel to 19.87 um

A wider row of blocks would raise the core instead, so the ratio holds whichever way the
partitions grow. ``flow/dfd_top/floorplan.tcl`` computes these sizes from the partitions'
abstracts, and the floorplan check holds the channels to the plan.

RTL freeze
----------

The RTL is frozen at the first full pass, whose runs called for two last changes. The depth
port's ``depth_tlast`` is cleared at reset (found by the four-state check), and the top's
assertions wait until ``core_rst_n`` has been released at the pin, because gate-level runs
of a partition start the top's RTL from random state (found by the slice's gate-level
runs). From here
on, an RTL change needs a reason from a report, a review or a failing test, and the outline
above stays as it is.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Domain
   * - core_clk
     - core_clk
     - 0.889 ns
     - 10 ns
     - everything but the AHB block
   * - fab_clk
     - fab_clk
     - 2.0 ns
     - 10 ns
     - AHB register block and its side of the crossings

The two clocks are asynchronous. The kit's scan flops have no asynchronous reset, so every
register is reset synchronously and both clocks run during reset. ``core_rst_n`` has no
defined phase and passes a two-stage reset synchronizer. ``ahb_hresetn`` is released on a
``fab_clk`` edge, as AHB-Lite defines it, so it is timed as a ``fab_clk`` input under the
AHB budget and passes one port register only; the block leaves reset in the cycle in which
the first address phase can arrive. The partitions take a registered reset from the top,
pipelined with the broadcast.

Three things cross between the clocks:

* Configuration is written only while the engine is disabled and no request is pending.
  At an enable the core copies it into shadow registers, so no tile sees a mix of old and
  new settings.
* Enable, disable and kernel commit requests use one request and acknowledge handshake of
  toggle synchronizers. The payload is held static while the request is pending.
* Status is a snapshot that crosses by its own request and acknowledge handshake.

Both ends of every handshake are reset by either reset, each side taking the other
domain's reset through a reset synchronizer. A request in flight at a reset is lost.

The modes are ``func`` and ``shift``. In shift, ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 100 MHz. Scan is full: the scan step puts every flop on a chain,
synchronizer first stages included, and keeps a first stage only off the end of a chain.
ATPG must mask the values that first stages capture, because they sample the other clock
domain. No chain mixes the clocks, and every level has its own chains, stitched to the
top's scan ports. Clock gates are ICGx1 cells behind a wrapper, with their test enable on
``scan_en``.

Ports at the top
----------------

Every top-level port is registered at the top next to its pin, with these exceptions:

* ``depth_tready`` drives the depth output register's load enable directly, because a
  registered ready would repeat a word when a stall ends.
* ``scan_en`` and ``test_mode`` reach their loads unregistered, because a scan flop on them
  would shift with the chains.
* ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are decoded directly into the
  HREADYOUT register, so that HREADYOUT rests high and falls only for an accepted
  transfer. With those inputs behind a port register, HREADYOUT would have to be loaded
  before any logic had seen the transfer, and either an IDLE transfer would get a wait
  state (which AHB-Lite forbids) or a read would end with old data.

Top-level buses
---------------

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Path
     - Stations
     - Latency
   * - Broadcast
     - 72
     - launch register to the four slices
     - one in the spine at each slice column
     - 2 cycles to the slice input register, equal at all four
   * - Cost 0 to 3
     - 64 + valid
     - slice output register to selector input register
     - one each, next to the selector
     - 2 cycles, equal for all four
   * - Partition reset
     - 1
     - top synchronizer to the partitions
     - as the broadcast
     - 2 cycles
   * - Result
     - 34
     - selector to the depth output buffer at the east edge
     - as needed
     - counted in the credit

The bus plan gives each bus its layers, stations and expected delay, and the partitions'
port budgets.

Clock tree and power
--------------------

``core_clk`` enters at the southwest corner. The top's trunk is built by its clock tree
hook. From a root buffer next to the pin, one branch runs up the field's east channel and
along the spine to the centre of the slice quad, where it splits to a buffer under each
pair of slice clock pins. A second branch runs east along the south edge, over the south
slices, to a buffer under the selector's clock pin in the channel south of the selector,
and goes on from there to the east I/O channel. A third feeds the taps of the field's
channels. The top's own registers hang on taps by region, with clock gates on taps of
their own, and the tree builder builds only below the taps. The trunk's buffers are SLVT,
which brought the slices' pins about 90 ps sooner than RVT buffers did (run t12), but for
the one that drives the selector's branch alone: the functional ECO makes it LVT, of the
same footprint, which clocks the selector 9.7 ps later at SS and takes the worst register
pair, a cost station into the selector's input register, from 100.7 to 92.0 ps (t43).
The tree builder places the taps' buffers among their registers without its own macro
avoidance, because that avoidance counted the spine as blocked and put the spine taps'
buffers outside the quad (runs t11 and t12).

The budget across the hierarchy is 595 ps of insertion and 100 ps of skew, shared as
330 ps and 40 ps inside a partition and 265 ps in the top to a partition's clock pin. The
top balances its branches against the partitions' registers, which it takes at the clock
pin plus the mean register latency that each partition's view measured on its finished
database with the clock slope that the top gives their pins (about 231 ps in a slice and
234 ps in the selector at SS). Liberty's own clock
tree paths give the earliest and the latest register, and balancing to the latest one put
the top's registers about 20 ps late against flat timing. Delay buffers at
the root of each early branch do the balancing. The clock tree stage works on placement
estimates and legalises every buffer it adds before it measures again. Those estimates
run 20 to 70 ps late against extraction, by a different amount on each branch (most on the
east channel's and the selector's), so the top's ECO stage measures every tap and clock
gate once more on the extracted parasitics of the routed top. It swaps delay buffers from
RVT to SLVT of the same footprint on late branches and adds delay buffers on early ones,
measuring after each edit.

A clock gate that the placer leaves more than 20 um from its registers is moved to them
before the tree is built, because a gate on the far side of a memory from its registers
set the whole field 100 ps late in a first tree (t20). The top's ECO moves a leaf buffer to its registers in
the same way when they see more than 55 ps of slope at SS behind a BUFx16f, because the
tree left four leaves 60 to 76 um from their registers in t39. The tile-bank field (memories, the
tile input's write bus, the banks' queue, address and word registers, the column reader and
the launch register) hangs below one field root, in front of which the field's balancing
delay stands, so that all its sinks share it. Each memory's own buffer hangs on the net that
clocks its bank's window gate, and delay buffers in front of it set its lead before its
registers: up to a designed lead, and no further than the flat check's limits on register-pair
skew and on the spread over every sink allow, with 10 ps of each kept (floorplan document,
section Field clock). The memories' model holds every input 50 ps past the clock at every
corner, and on the register tree that took 3,247 hold buffers (t19). Every partition's clock
pin has a driver of its own as its last stage (a BUFx4f for a slice, a BUFx16f for the
selector, whose long clock wire hid a weak driver from its views), the driver that the
partitions' views take for their clock slope (integration notes, section Clock slope and
latency of the views). Hold repair at the top uses the kit's hold delay cells (HB1xp67 to
HB4xp67), which the platform keeps out with its other weak cells: an HB4xp67 gives about
twice a BUFx2's delay at FF for 40% more area, so the memories' inputs take fewer cells. Scan chains are
stitched clock gate by clock gate, since a hop between two gates' registers needs hold
buffers in shift mode and a hop within one gate needs none.

The static IR budget of 3% a rail is shared as 2.5% in the top and 0.5% in each partition,
because the top carries every level's current across the die and its SRAM field draws
about 2.4 W/mm² on its own. Each partition's grid reaches its top routing layer, where its
supply pins are straps, and the top joins them from the layers above.

Vt
--

RVT is the first flavour and sets flops and clock buffers, except the top's trunk and the
delay buffers that its ECO swaps. LVT and SLVT are for speed, and SLVT stays at most 32% of
cells at each level and overall.
