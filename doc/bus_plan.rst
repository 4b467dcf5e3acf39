Top-level bus plan
==================

Every bus between the partitions is registered at both ends and crosses the die in one
or two clocks. The partitions have no feedthroughs, so a top wire either stays in a top
channel or passes over a partition on M6 and M7, which the slices leave free (they route
up to M5). Repeaters and stations are placed only in the top channels: the spine between
the two slice rows, the logic channel on the east side of the SRAM field, the channel
under the slices and the selector, and the two I/O channels. The selector routes up to M6,
so over it the top has M7 alone and no top wire crosses it east to west.

The lengths below were taken from the first floorplan, with slices of 108 x 88 um: the
launch register in the reader channel beside the slices at the height of the spine
(x = 92 um), the slice columns' centres at x = 155 um and x = 263 um, and the selector's
west edge at x = 317 um. The present partitions are smaller (slices of 94.6 um), which
shortens every east-west hop by up to 27 um, so the figures are kept as a margin.
The selector has its cost and configuration pins on its west edge, its result and tag
error pins on its east edge, and clock, reset and scan on its south edge.

Wire and repeater delay
-----------------------

Wire estimates use the kit's layer values that the flow also uses for placement:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - M5
     - vertical
     - 19.3
     - 0.172
   * - M6
     - horizontal
     - 11.9
     - 0.176
   * - M7
     - vertical
     - 12.5
     - 0.147

A repeated M6 wire was timed in OpenSTA with the SS Liberty (RVT, 0.63 V, 100 C) and a
distributed RC for each segment. The delay per 100 um falls as the repeaters move apart,
and it is nearly flat beyond 100 um, because the wire's own RC delay over 100 um is only
about 10 ps:

.. list-table::
   :header-rows: 1

   * - Repeater
     - Input cap (fF)
     - 50 um apart
     - 100 um apart
     - 150 um apart
   * - BUFx4
     - 0.51
     - 65 ps
     - 95 ps
     - 128 ps
   * - BUFx8
     - 0.80
     - 52 ps
     - 72 ps
     - 96 ps
   * - BUFx12f
     - 2.18
     - 35 ps
     - 52 ps
     - 73 ps

On M7 each figure is 3 to 10% lower. We therefore plan one repeater every 100 to 150 um,
which means at most one or two on any top bus. A DFFHQNx1 output has a clock-to-output
of 68 ps unloaded, 109 ps into 30 um and 144 ps into 60 um, and its setup time is 30 ps,
so a station register should be placed within about 30 um of the pins it drives or be
followed by a buffer.

Buses
-----

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Route
     - Layers
     - Stations and repeaters
     - Estimated use of the 889 ps cycle
   * - Broadcast (``col_data``)
     - 72
     - launch register, then along the spine to one station at each slice column, then
       to the north and south slice of that column
     - M6 in the spine, M5 to the slice pins
     - two stations (``u_broadcast_station_west``, ``u_broadcast_station_east``), one
       BUFx8 near the west station on the way east
     - 292 ps to the east station (175 um), 151 ps from a station to a slice pin
   * - Partition reset
     - 1
     - as the broadcast, and a third station in the channel under the selector, reached
       along the spine and over slice 2
     - M6, M7 over slice 2
     - ``u_reset_launch``, then ``u_reset_station_west``, ``_east`` and ``_selector``
     - 400 ps to the selector station (325 um)
   * - Cost 0 to 3
     - 64 + 1 each
     - slice output pins at the spine, east along the spine to a station next to the
       selector, then into its west edge
     - M6 in the spine and over the slices beside it, M5 at the ends
     - one station each (``g_cost[N].u_cost_station``), one BUFx8 for slices 0 and 1
     - 215 ps from slice 0 or 1 (165 um), 192 ps from slice 2 or 3, 122 ps from a
       station to the selector
   * - Result
     - 32 + 2
     - selector east edge to the depth output in the east I/O channel
     - M5, M6
     - ``u_result_station0`` at the selector, ``u_result_station1`` beside the depth
       buffer
     - 131 ps a hop
   * - Credit return
     - 2
     - depth output, west through the channel under the selector, north over slice 2
       into the spine, west along the spine to the sequencer
     - M6 in channels, M7 over slice 2
     - ``u_credit_station0`` in the channel under the selector, ``u_credit_station1`` at
       the east end of the spine
     - 215 ps for the 90 um hop over slice 2, 324 ps along the spine
   * - Selector configuration
     - 8 + 12
     - core shadow registers to the selector's west edge
     - M6
     - none, repeaters in the field's east channel and in the spine
     - 386 ps over 345 um
   * - Tag error
     - 1
     - selector east edge, through the channel under the selector, over slice 2 into
       the spine, west along the spine and south through the reader channel to the
       status snapshot
     - M6 in channels, M7 over slice 2
     - none, four repeaters in the channels
     - 514 ps over 510 um

The broadcast takes two clocks from the launch register to every slice input register
and the cost beats two clocks from every slice output register to the selector input
register, so all four slices see the same column and the selector sees the four beats of
a window in the same cycle. The two result hops and the credit's two hops are counted in
the depth buffer's credit, so they do not have to match anything.

Every figure above is from an RVT DFFHQNx1 and unsized repeaters, so placement repair has
at least 500 ps of margin on every broadcast and cost hop, 460 ps on the reset to the
selector, and 350 ps on the tag error, the longest single-cycle wire. The estimates leave out crosstalk and the via stacks from M2
to M6 at each end, which add a few picoseconds a hop.

Clock
-----

``core_clk`` enters at the southwest corner. The top trunk runs east along the south end
of the SRAM field, north through the field's east channel to the spine and east along the
spine to the centre of the slice quad, about 295 um in all, and branches there to the four
slices, the selector, the channel under the selector (on to the east I/O channel) and back
to the SRAM field. With BUFx12f clock buffers on M5 and above, about 100 um apart, the
trunk costs about 170 ps and the branch to a slice's clock pin another 40 to 60 ps, which
is within the top's 265 ps to a partition clock pin. Inside a partition the tree may take
330 ps with 40 ps of skew, so the insertion across the hierarchy stays within 595 ps. The
top's own sinks are balanced to the partitions' clock latency as given by their timing
views.

Partition port budgets
----------------------

These are the input and output delays for the partitions' constraints and sign-off
configurations, counted from the partition's mean clock arrival at its registers, as at
the top. Each is the top's share of the cycle from the table above, plus 40 ps for clock
skew between a top station and the partition's registers, rounded up. The minimum delays
are 0, because hold across the boundary is checked at the top with the real clock
arrivals.

.. list-table:: dfd_slice, functional mode
   :header-rows: 1

   * - Pins
     - Direction
     - Max delay (ps)
     - Derivation
   * - ``col_data[71:0]``
     - in
     - 200
     - station clock-to-output into 30 um and two pins (121 ps), plus skew
   * - ``core_rst_n``
     - in
     - 200
     - as ``col_data``
   * - ``slice_id[1:0]``
     - in
     - 200
     - tied at the top, timed like ``col_data``
   * - ``cost_valid``, ``cost_data[63:0]``
     - out
     - 250
     - 165 um with one repeater to the station, and its setup (145 ps), plus skew

.. list-table:: dfd_selector, functional mode
   :header-rows: 1

   * - Pins
     - Direction
     - Max delay (ps)
     - Derivation
   * - ``costN_valid``, ``costN_data[63:0]``
     - in
     - 200
     - station clock-to-output into 15 um (92 ps), plus skew, rounded as for the slice
   * - ``core_rst_n``
     - in
     - 200
     - from the reset station in the channel under the selector, 20 um (101 ps), plus
       skew
   * - ``cfg_weight[7:0]``, ``cfg_conf_threshold[11:0]``
     - in
     - 450
     - shadow registers in the control block, 345 um with two repeaters (356 ps), plus
       skew
   * - ``res_valid``, ``res_data[31:0]``, ``res_last``
     - out
     - 150
     - 20 um to the first result station and its setup (61 ps), plus skew
   * - ``stat_tag_error``
     - out
     - 500
     - 510 um with four repeaters to the status snapshot and its setup (444 ps), plus
       skew

The selector's configuration inputs leave it only 412 ps. ``cfg_weight`` feeds the
penalty adders without a register, so the selector should register both configuration
buses at its pins. They change only at an enable, while no window is in flight.

In shift mode every clock is 10 ns and the top's scan ports have 3.0 ns outside. A scan
input reaches a partition pin over at most 400 um of repeated wire (about 300 ps), so the
partitions take 3500 ps on ``scan_in`` and ``scan_en`` and give 3500 ps on ``scan_out``.

Measured after routing
----------------------

This section sets the routed buses beside the plan above. Each table names the runs its
figures come from. The figures were taken as follows:

- Width, stations and wire come from ``flow/report_buses.py`` on the top's ``6_final.odb``.
  It follows every net at a partition pin back to its driver, or forward to its loads, through
  buffers and inverters, and on through the registers of the top's ``dfd_station`` instances,
  then adds up each net's routed segments by layer. A net that also feeds a scan input is
  counted whole. The buffer counts include the inverter behind every station register,
  because the scan flops have a QN output only.
- Slack is the flat timing check's worst setup and hold slack over the paths of each hop. The
  shift-mode figures are against the 10 ns shift clock.
- Pin timing comes from ``flow/report_pin_budgets.tcl``, because the flat check prints no pin
  arrivals. It is an OpenSTA session that loads the flat netlists and parasitics as the check
  does, in functional mode at SS. For an input it takes the latest and earliest arrival at
  the first cells behind the pin, and for an output the required time at the last cell
  before it. Both are counted from the partition's mean register clock arrival in the flat
  design, which is where the partitions' constraints put their port delays. An output's
  figure is the output delay that gives the same required time, so it is the period less the
  27 ps setup uncertainty less the required time. A figure at or below the plan's maximum
  means the top leaves the partition at least the share it was timed with.
- Latency comes from the bus latency check, which simulates the top and partition netlists.
  It covers the broadcast and cost buses only.

Every figure below is from t24, the top of the clean build, and its flat run k9. t24 is t22's
routed database after a second ECO (t23) and two Vt swaps in the finish stage. t23 changed the
clocks at the tile banks' memories and at some of the top's registers, so the cost stations, the
result stations and the selector's reset station now clock 10 to 21 ps later than in t22. It
also added about 1,500 hold buffers at the memories' inputs and routed the design again. The
partitions are t22's, and no station moved. The pin timing was taken on the views that k9 read.
The release run rebuilt every database from an empty build folder with the same content (t25),
and its flat run k10 gives the same figures.

k9 passes. Its worst slack is 7.0 ps for setup at SS and 2.8 ps for hold at FF, with a clock
spread of 55.7 ps and register-pair skews of 82.5 ps for setup and 93.2 ps for hold against the
100 ps limit. Every bus hop below meets setup and hold in all four sessions. The latency is
from the bus latency check run after k9 on the same netlists.

As a check on the wire figures, the report's sum over every net of t24 is 266,311 um with
240,175 vias, and the detail router's own totals for t23's route, which t24 kept, are 266,310 um
and 240,175 vias. The nets of this section take 66,142 um of it, a quarter.

Broadcast
~~~~~~~~~

Both stations were placed together beside the launch register, at the west end of the spine (x
126 to 156 um, y 86 to 93 um), and not one at each slice column as planned. The launch hop is
therefore short (about 16 um a bit), and the east station drives about 104 um a bit to slices 2
and 3 through one buffer a bit. The wire stays on M2 to M5, with 329 um on M6 and none on M7,
where the plan had M6 along the spine.

The east hop reaches slices 2 and 3 up to 299 ps after their mean clock, which is 99 ps more
than the slices' 200 ps budget. The east hop still has 386.9 ps of setup slack in k9, because
the slices' input registers sit only a few buffers behind the pins.

.. list-table:: Broadcast (``col_data``), plan against t24
   :header-rows: 1

   * - Item
     - Plan
     - Measured
   * - Width (bits)
     - 72
     - 72
   * - Stations
     - ``u_broadcast_station_west``, ``u_broadcast_station_east``
     - ``u_broadcast_station_east`` (72), ``u_broadcast_station_west`` (72)
   * - Launch register to stations
     - M6 in the spine, one BUFx8 near the west station, 292 ps to the east station
     - M2 426, M3 208, M4 465, M5 2, M6 34 (1134 um, 72 buffers)
   * - West station to slices 0 and 1
     - M5 to the slice pins, 151 ps
     - M2 74, M3 324, M4 72, M5 587 (1057 um, 72 buffers)
   * - East station to slices 2 and 3
     - M5 to the slice pins, 151 ps
     - M2 3495, M3 196, M4 2718, M5 773, M6 296 (7477 um, 144 buffers)
   * - Latency, launch register to the input registers of slices 0/1/2/3 (cycles)
     - 2
     - 2/2/2/2
   * - ``col_data`` at slices 0 and 1 (ps after the slice's mean clock)
     - 200 max, 0 min
     - 160.5 latest, 50.3 earliest
   * - ``col_data`` at slices 2 and 3
     - 200 max, 0 min
     - 298.5 latest, 128.0 earliest

.. list-table:: Broadcast slack (ps, setup / hold), k9
   :header-rows: 1

   * - Hop
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Launch register to west station
     - 628.7 / 48.5
     - 753.3 / 13.9
     - 9739.7 / 48.5
     - 9864.3 / 13.9
   * - Launch register to east station
     - 628.3 / 44.8
     - 752.8 / 19.8
     - 9739.3 / 44.8
     - 9863.8 / 19.8
   * - West station to slice 0
     - 541.0 / 121.6
     - 709.4 / 50.4
     - 9652.0 / 121.6
     - 9820.4 / 50.4
   * - West station to slice 1
     - 541.5 / 121.0
     - 709.8 / 49.9
     - 9652.5 / 121.0
     - 9820.8 / 49.9
   * - East station to slice 2
     - 386.9 / 210.5
     - 608.6 / 90.0
     - 9497.9 / 210.5
     - 9719.6 / 90.0
   * - East station to slice 3
     - 387.6 / 209.6
     - 609.1 / 89.3
     - 9498.6 / 209.6
     - 9720.1 / 89.3

Partition reset
~~~~~~~~~~~~~~~

The reset launch register and the west station were placed at x 158 um in the spine and the east
station at x 250 um. The selector station stayed in the spine too (x 271 um, y 89 um) instead of
the channel under the selector, so its last hop is 120 um, on M6 and M7, and the selector sees
its reset 245 ps after its mean clock, 45 ps over the 200 ps budget. The slices see theirs
within about 160 ps.

.. list-table:: Partition reset, plan against t24
   :header-rows: 1

   * - Item
     - Plan
     - Measured
   * - Width (bits)
     - 1
     - 1
   * - Stations
     - ``u_reset_launch``, then ``u_reset_station_west``, ``_east`` and ``_selector``
     - ``u_reset_launch`` (1), ``u_reset_station_east`` (1), ``u_reset_station_selector`` (1), ``u_reset_station_west`` (1)
   * - Synchronizer to ``u_reset_launch``
     - not planned
     - M2 127, M3 52, M4 66, M5 67 (313 um, 3 buffers)
   * - ``u_reset_launch`` to the three stations
     - M6, M7 over slice 2, 400 ps to the selector station
     - M2 113, M3 4 (117 um, 2 buffers)
   * - West station to slices 0 and 1
     - as the broadcast
     - M2 7, M3 1, M4 2, M5 11 (20 um, 1 buffer)
   * - East station to slices 2 and 3
     - as the broadcast
     - M2 1, M3 4, M5 11 (16 um, 1 buffer)
   * - Selector station to the selector
     - 20 um, 101 ps
     - M2 1, M3 4, M4 2, M5 2, M6 34, M7 77 (120 um, 2 buffers)
   * - ``core_rst_n`` at the slices (ps after the mean clock)
     - 200 max, 0 min
     - 160.1 latest, 60.2 earliest
   * - ``core_rst_n`` at the selector
     - 200 max, 0 min
     - 244.5 latest, 152.1 earliest

.. list-table:: Partition reset slack (ps, setup / hold), k9
   :header-rows: 1

   * - Hop
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Launch to stations
     - 562.7 / 82.5
     - 698.5 / 35.6
     - 9673.7 / 82.5
     - 9809.5 / 35.6
   * - West station to slice 0
     - 548.2 / 154.8
     - 721.4 / 57.6
     - 9659.2 / 154.8
     - 9832.4 / 57.6
   * - West station to slice 1
     - 548.9 / 154.1
     - 722.0 / 57.0
     - 9659.9 / 154.1
     - 9833.0 / 57.0
   * - East station to slice 2
     - 562.0 / 142.6
     - 728.3 / 51.9
     - 9673.0 / 142.6
     - 9839.3 / 51.9
   * - East station to slice 3
     - 562.6 / 141.9
     - 728.8 / 51.4
     - 9673.6 / 141.9
     - 9839.8 / 51.4
   * - Selector station to selector
     - 234.4 / 230.8
     - 536.8 / 86.0
     - 9345.4 / 230.8
     - 9647.8 / 86.0

Cost buses
~~~~~~~~~~

Station 2 was placed in the spine beside the selector as planned, and station 1 along the spine
(x 153 to 288 um). The registers of stations 0 and 3 were spread from the spine to the
selector's north end (cost 0) or down to y 46 um beside it (cost 3), and into the channel east
of the selector (x up to 355 um), so their hops to the selector are 117 to 131 um a bit and
carry most of the M7 in this section. Every cost bus reaches the selector later than its 200 ps
budget, cost 0 by 263 ps, and slice 0 gets an output delay of 392 ps against 250. The cost hops
keep at least 174.6 ps of setup slack in k9, because the partitions' own paths behind those pins
are short. The single BUFx8 planned on the way from slices 0 and 1 became 89 and 21 buffers.

.. list-table:: Cost buses, plan against t24
   :header-rows: 1

   * - Item
     - Plan
     - Cost 0
     - Cost 1
     - Cost 2
     - Cost 3
   * - Width (bits)
     - 64 + 1
     - 65
     - 65
     - 65
     - 65
   * - Stations
     - ``g_cost[N].u_cost_station``
     - ``g_cost[0].u_cost_station`` (65)
     - ``g_cost[1].u_cost_station`` (65)
     - ``g_cost[2].u_cost_station`` (65)
     - ``g_cost[3].u_cost_station`` (65)
   * - Slice to station
     - M6 in the spine and over the slices, M5 at the ends, one BUFx8 for slices 0 and 1, 215 ps from slices 0 and 1, 192 ps from slices 2 and 3
     - M2 3360, M3 495, M4 2544, M5 203, M6 2164, M7 932 (9699 um, 89 buffers)
     - M2 871, M3 107, M4 3242, M5 142, M6 1421 (5782 um, 21 buffers)
     - M2 119, M3 105, M4 400, M5 78, M6 77 (778 um, 0 buffers)
     - M2 200, M3 206, M4 200, M5 241, M6 36, M7 242 (1125 um, 6 buffers)
   * - Station to selector
     - 122 ps
     - M2 742, M3 861, M4 698, M5 459, M6 1276, M7 4446 (8482 um, 139 buffers)
     - M2 1123, M3 465, M4 1144, M5 294, M6 1213, M7 1464 (5703 um, 102 buffers)
     - M2 607, M3 280, M4 786, M5 90, M6 358, M7 497 (2619 um, 97 buffers)
     - M2 668, M3 1332, M4 1330, M5 581, M6 926, M7 2750 (7587 um, 109 buffers)
   * - Latency, slice output register to selector input register (cycles)
     - 2
     - 2
     - 2
     - 2
     - 2
   * - ``cost_valid``, ``cost_data`` out of the slice (output delay, ps)
     - 250 max, 0 min
     - 391.7
     - 187.1
     - 80.3
     - 221.7
   * - ``costN_valid``, ``costN_data`` into the selector (ps after the mean clock)
     - 200 max, 0 min
     - 462.7 latest, 93.8 earliest
     - 367.6 latest, 100.2 earliest
     - 262.9 latest, 99.4 earliest
     - 430.0 latest, 95.1 earliest

.. list-table:: Cost bus slack (ps, setup / hold), k9
   :header-rows: 1

   * - Hop
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Cost 0, slice to station
     - 243.5 / 146.4
     - 516.3 / 74.5
     - 9627.6 / 151.8
     - 9787.1 / 86.8
   * - Cost 1, slice to station
     - 435.3 / 72.8
     - 634.3 / 39.3
     - 9749.6 / 72.8
     - 9856.1 / 39.3
   * - Cost 2, slice to station
     - 532.2 / 65.5
     - 699.5 / 29.3
     - 9706.7 / 89.9
     - 9835.6 / 45.9
   * - Cost 3, slice to station
     - 438.8 / 58.5
     - 637.4 / 26.2
     - 9748.1 / 58.5
     - 9858.2 / 26.2
   * - Cost 0, station to selector
     - 174.6 / 174.8
     - 490.6 / 50.2
     - 9285.6 / 174.8
     - 9601.6 / 50.2
   * - Cost 1, station to selector
     - 322.9 / 177.7
     - 595.5 / 49.5
     - 9433.9 / 177.7
     - 9706.5 / 49.5
   * - Cost 2, station to selector
     - 383.9 / 167.1
     - 642.3 / 47.1
     - 9494.9 / 167.1
     - 9753.3 / 47.1
   * - Cost 3, station to selector
     - 274.0 / 174.0
     - 524.9 / 47.3
     - 9385.0 / 174.0
     - 9635.9 / 47.3

Result
~~~~~~

Both result stations were placed in the east I/O channel beside the selector's east edge (x 355
to 359 um), so the result stays on M2 to M4, with about 50 um on the planned M5 and M6. Station
1 fans every bit out to the 32 depth words, which makes its hop the longest of the three. The
selector's result pins get 77 ps of output delay against the 150 ps budget.

.. list-table:: Result, plan against t24
   :header-rows: 1

   * - Item
     - Plan
     - Measured
   * - Width (bits)
     - 32 + 2
     - 34
   * - Stations
     - ``u_result_station0`` at the selector, ``u_result_station1`` beside the depth buffer
     - ``u_result_station0`` (34), ``u_result_station1`` (34)
   * - Selector to station 0
     - M5, M6, 131 ps a hop
     - M2 31, M3 165, M4 36 (232 um, 1 buffer)
   * - Station 0 to station 1
     - M5, M6, 131 ps
     - M2 43, M3 145 (188 um, 34 buffers)
   * - Station 1 to the depth output
     - M5, M6, 131 ps
     - M2 392, M3 739, M4 178, M5 46, M6 5 (1361 um, 64 buffers)
   * - ``res_valid``, ``res_data``, ``res_last`` out of the selector (output delay, ps)
     - 150 max, 0 min
     - 76.5

.. list-table:: Result slack (ps, setup / hold), k9
   :header-rows: 1

   * - Hop
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Selector to station 0
     - 425.9 / 62.6
     - 644.2 / 14.8
     - 9536.9 / 62.6
     - 9755.2 / 14.8
   * - Station 0 to station 1
     - 666.8 / 63.6
     - 769.0 / 22.4
     - 9777.8 / 63.6
     - 9880.0 / 22.4
   * - Station 1 to the depth output
     - 397.3 / 65.0
     - 639.2 / 21.4
     - 9508.3 / 65.0
     - 9750.2 / 21.4

Other nets into the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These nets have no hop in the flat timing check, so they have no slack rows.

The configuration buses reach the selector 421 ps (``cfg_weight``) and 447 ps
(``cfg_conf_threshold``) after its mean clock, both within the 450 ps budget, although the
threshold has only 3 ps to spare. The tag error gets 417 ps of its 500 ps. The slice numbers come from two tie cells,
each shared by several slices.

.. list-table:: Other nets into the partitions, plan against t24
   :header-rows: 1

   * - Nets
     - Plan
     - Width (bits)
     - Stations
     - Wire
     - Pin timing (ps)
   * - Selector configuration
     - 8 + 12, M6, no station, 450 max in
     - 20
     - none
     - M2 1572, M3 490, M4 1295, M5 172, M6 1334, M7 1771 (6634 um, 89 buffers)
     - 421.4 latest, 249.5 earliest (``cfg_weight``), 447.3 latest, 222.2 earliest (``cfg_conf_threshold``)
   * - Tag error
     - 1, M6 and M7, four repeaters, 500 max out
     - 1
     - none
     - M2 10, M3 79, M4 102, M5 13, M6 139, M7 84 (426 um, 5 buffers)
     - 417.4 output delay
   * - Slice number (``slice_id``)
     - 2, tied, 200 max in
     - 2
     - none
     - M3 14, M4 2, M5 23, M6 197 (237 um, 0 buffers)
     - constant
   * - Scan in
     - 2 a partition, 3500 in shift
     - 2
     - none
     - M2 133, M3 57, M4 436, M5 36, M6 328, M7 664 (1654 um, 32 buffers)
     - not measured
   * - Scan out
     - 2 a partition, 3500 in shift
     - 2
     - none
     - M2 550, M3 107, M4 328, M5 53, M6 83, M7 622 (1743 um, 30 buffers)
     - not measured
   * - Scan enable
     - 1, 3500 in shift
     - 1
     - none
     - M2 305, M3 103, M4 133, M5 45, M6 10, M7 45 (641 um, 8 buffers)
     - not measured
   * - Clock, last net into each partition
     - branch of the top's tree
     - 1
     - none
     - M3 19, M4 1, M5 7 (27 um, 0 buffers)
     - in the flat clock report
   * - Credit return (top only)
     - 2, M6 in channels, M7 over slice 2
     - 2
     - ``u_credit_station0`` (2), ``u_credit_station1`` (2)
     - M2 442, M3 193, M4 146, M5 6, M6 14, M7 168 (968 um, 24 buffers)
     - no partition pin
