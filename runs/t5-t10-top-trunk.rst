t5 to t10: the top's own clock trunk
====================================

The stock tree of t4 rooted the top's clock at the centroid of its sinks, in the middle of
the slice quad, and wired it back to the port in the southwest corner and out again to
the field. The partitions' pins came 430 ps after the port and the top's registers up to
879 ps. From t5 on, the top's clock tree hook (``flow/dfd_top/cts.tcl``) builds a trunk by
hand and the tree builder only builds the register trees below its taps.

Trunk as built
--------------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place
     - Drives
   * - root, BUFx16f
     - 3 um from the ``core_clk`` pin
     - the three buffers below and the west I/O channel's tap
   * - to_centre, to_south (BUFx24), to_field (BUFx16f)
     - field's east channel, in the channel south of the field
     - the spine, the selector's branch and the field's taps
   * - spine_entry, centre (BUFx24)
     - west end of the spine, then the quad's centre
     - the two slice branches and the spine's outer east tap
   * - slices_west, slices_east (BUFx16f)
     - spine, under the slices' clock pins
     - two slice pins each and the spine's taps
   * - south, to_east (BUFx16f)
     - channel south of the selector, under its clock pin
     - the selector's pin, and the taps of the south and east channels

Every direction has its own net, so that each long wire is point to point: to the
selector 213 um along the south edge, over the south slices. The trunk is not repaired by
the tree builder, because its wire repair would place buffers on that line, over the
partitions. Taps go by region (west I/O channel, each channel of the field, four quarters
of the spine, the channels north and south of the quad, the east channel), with the
clock gates on a tap apart from the plain registers. After the tree, the hook

1. moves each tap that the tree builder cloned (for registers far from the rest) to the
   trunk buffer nearest to it,
2. puts a BUFx12f beside each clock gate, in front of its own tree,
3. aligns the clock gates under each tap by delay buffers (BUFx4f) in front of the early
   ones, and then
4. aligns every tap and every partition to the latest of them. A partition counts at its
   pin plus the view's ``max_clock_tree_path`` (245.3 ps for the slice and 257.4 ps for the
   selector at SS), which came within 2 ps of their mean register arrival.

Runs
----

t5 to t8 ran on t4's placement, t9 and t10 on a new one with the SDC changes below.
Figures are the top's registers at SS after the clock tree stage, on placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Latest (ps)
     - Mean
     - Spread
     - Hold buffers
   * - t4
     - stock tree
     - 878.7
     - 789.0
     - 207.9
     - 7,836
   * - t5
     - trunk through the spine on shared nets
     - not reached
     -
     -
     -
   * - t6
     - trunk along the south channel, a net for each direction, no trunk repair
     - 678.0
     - 573.8
     - 141.0
     - 8,208
   * - t7
     - taps for the channels north and south of the quad
     - 700.1
     - 603.3
     - 134.8
     - 8,612
   * - t8
     - spine entry buffer, clock gates aligned, cloned taps moved, gate buffers
     - 678.6
     - 602.9
     - 114.6
     - 9,490
   * - t9
     - taps by field channel and spine quarter
     - 675.3
     - 609.2
     - 102.5
     - 130 (stopped)
   * - t10 trial
     - outer east quarter fed from the centre
     - 626.8
     - 563.5
     - 100.6
     - 3,344

t5 showed two faults. With the centre and the selector's branch on one net, the router's
tree took the selector's branch round through the spine (377 um of wire for 213 um of
distance), and the tree builder's wire repair buffered the trunk where it pleased:

.. code-block:: text

   clknet_trunk_south_west loads: clkbuf_delay_1_0_wire3949_A3965/A
   net3946 <- wire3949(BUFx16f_ASAP7_75t_SL 93,12)
   net3945 <- wire3948(BUFx12f_ASAP7_75t_SL 150,89)
   net3944 <- wire3947(BUFx16f_ASAP7_75t_SL 249,89)

It also hung delay buffers beside the trunk buffer instead of the tap, so that a BUFx4f
drove the 140 um wire to the east channel (106 ps slew). And the balancing chased its own
target, because delaying one branch unloaded the others: the latest branch went from 653
to 738 ps in three rounds. The target is now fixed at the first round.

From t6 on, the slices' pins come about 300 ps after the port and the selector's 259 ps.
The top's own trees then set the level: a 250-register tap takes 175 to 335 ps below its
buffer on placement parasitics (M5 wire estimate), and an ICGx1 driving the root of its
own tree gave 84 ps and a 156 ps slew before it got a buffer beside it. In t9 the spine's
outer east quarter, with the cost stations in the corner between slice 2 and the
selector, came out 55 to 60 ps later than any other branch (600 ps against 545), and every
other branch was delayed to it. Feeding that tap from the centre, one stage up, brought
the target to 554 ps and the latest register to 627 ps.

t9's hold repair stopped after 130 buffers with hold at -34 ps ("Unable to repair all
hold checks within margin"), while the t10 trial fixed all of it with 3,344. The
difference was not traced.

SDC changes with this trunk
---------------------------

In the flow, ``test_mode`` is free (for its port buffer) and reached the fabric
registers through the synchronizers' test bypass with a bound from the core clock's mean
arrival, which made t4's worst paths (-546 ps). It now has no timing in the flow. The same
bypass let ``core_rst_n`` reach every core register and clock gate enable, so only its
path to the synchronizers' first stages stays timed in the flow. ``scan_en`` no longer
reaches the fabric registers under the core-to-fabric bound. Sign-off holds ``test_mode``
and ``scan_en`` by case analysis, so none of these paths exist there. The flow-only hold
exception at the top's scan inputs is gone, so shift paths get hold repair again.

t10 routed
----------

t10 runs the last trial's code through make on t9's placement. Its tree came out as the
trial's (627 ps latest, 100.6 ps spread, 3,348 hold buffers), and its global route had no
overflow:

.. code-block:: text

   Total          4189827        486055           11.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 319942 um
   [INFO RSZ-0032] Inserted 2441 hold buffers.
   worst slack max -74.51        (depth_tready to u_depth_output.tile_sent_reg)
   worst slack min 3.64

The route stage's hold repair added 2,441 buffers, mostly on the cost buses, where on
global-route parasitics the slices' outputs reached the stations up to 196 ps early at FF
(65 ps after the tree). The long trunk wires go to M6 and M7 there and get faster than
the M5 estimate that the balance used, while the partitions' own trees do not change.

The worst setup path starts at ``depth_tready`` on the east edge and ends at
``u_depth_output.tile_sent_reg``, which the placer put in the spine's west half, about
250 um away. Its 444 ps input budget leaves too little for that wire. Registering the flag
next to the depth port, or fencing the depth output's flags into the east channel, would
cure it.

Detailed routing was slow: 8,453 violations after the first pass (about 60 minutes on 6
threads), 1,011 after the second (45 minutes) and 803 after the third, at 13.8 GB. It then
came down to 24 and stayed at 25 from the 10th to the 25th pass, when it was stopped. All
25 are shorts and end-of-line keep-outs on M5 between pins of the north slices and the
top's VDD straps:

.. code-block:: text

   violation type: Short
     srcs: net:cost_data\[135\] net:VDD
     bbox = (155.0400, 94.9330) - (155.0640, 94.9440) on Layer M5
   violation type: Short
     srcs: net:col_west\[39\] net:VDD
     bbox = (138.7910, 94.9330) - (138.7930, 94.9440) on Layer M5

The top's M5 straps stand every 5.4 um, on the same x as a row of the slices' M5 pins,
and in the spine they ran up to 94.944 um, 0.096 um short of the north slices' edge at
95.04 um, where those pins sit (the south end already stopped 1.3 um short). The router
cannot reach such a pin past the strap's end. The partitions' macro grids at the top now
carry a halo of 1.08 um, so that the top's straps stop short of every partition; the power
grid stage with that change ends the same strap at 93.713 um and reports every shape
connected.

t11 rebuilds the top from its floorplan with that grid and the slice's views from its ECO
(e1). Its tree: registers at 622.2 ps latest, 561.9 ps mean, 94.8 ps spread, with 2,139 hold
buffers, setup -14.6 ps and hold -45.8 ps after the stage, on placement parasitics. Its
global route had no overflow (317,696 um); timing repair and detailed routing were
under way when this record was written.

Misses
------

The last trial is over the 595 ps insertion target by about 32 ps and on the 100 ps skew
limit, on placement parasitics; the figures across the hierarchy after routing are in the
runs table and the flat timing record. The trunk is estimated with the kit's M5 wire
resistance (19.3 ohm/um), while long wires route on M6 and M7 (11.9 and 12.5 ohm/um), so
extraction should read lower. Not tried: double-width rules on the trunk, the tree
builder's automatic clustering for the top, and ICGs larger than ICGx1.
