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

This section sets the routed buses beside the plan above. The figures are from the routed top
of run t20, the flat timing run k7 on it and the partitions that k7 read, and
each table names its runs. They were taken as follows:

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

Broadcast
~~~~~~~~~

.. list-table:: Broadcast (``col_data``), plan against t20 and k7
   :header-rows: 1

   * - Item
     - Plan
     - Measured
   * - Width (bits)
     - 72
     - pending
   * - Stations
     - ``u_broadcast_station_west``, ``u_broadcast_station_east``
     - pending
   * - Launch register to stations
     - M6 in the spine, one BUFx8 near the west station, 292 ps to the east station
     - pending
   * - West station to slices 0 and 1
     - M5 to the slice pins, 151 ps
     - pending
   * - East station to slices 2 and 3
     - M5 to the slice pins, 151 ps
     - pending
   * - Latency, launch register to slice input registers (cycles)
     - 2
     - pending/pending/pending/pending
   * - ``col_data`` at slices 0 and 1 (ps after the slice's mean clock)
     - 200 max, 0 min
     - pending
   * - ``col_data`` at slices 2 and 3
     - 200 max, 0 min
     - pending

.. list-table:: Broadcast slack (ps, setup / hold), k7
   :header-rows: 1

   * - Hop
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Launch register to west station
     - pending
     - pending
     - pending
     - pending
   * - Launch register to east station
     - pending
     - pending
     - pending
     - pending
   * - West station to slice 0
     - pending
     - pending
     - pending
     - pending
   * - West station to slice 1
     - pending
     - pending
     - pending
     - pending
   * - East station to slice 2
     - pending
     - pending
     - pending
     - pending
   * - East station to slice 3
     - pending
     - pending
     - pending
     - pending

Partition reset
~~~~~~~~~~~~~~~

.. list-table:: Partition reset, plan against t20 and k7
   :header-rows: 1

   * - Item
     - Plan
     - Measured
   * - Width (bits)
     - 1
     - pending
   * - Stations
     - ``u_reset_launch``, then ``u_reset_station_west``, ``_east`` and ``_selector``
     - pending
   * - Synchronizer to ``u_reset_launch``
     - not planned
     - pending
   * - ``u_reset_launch`` to the three stations
     - M6, M7 over slice 2, 400 ps to the selector station
     - pending
   * - West station to slices 0 and 1
     - as the broadcast
     - pending
   * - East station to slices 2 and 3
     - as the broadcast
     - pending
   * - Selector station to the selector
     - 20 um, 101 ps
     - pending
   * - ``core_rst_n`` at the slices (ps after the mean clock)
     - 200 max, 0 min
     - pending
   * - ``core_rst_n`` at the selector
     - 200 max, 0 min
     - pending

.. list-table:: Partition reset slack (ps, setup / hold), k7
   :header-rows: 1

   * - Hop
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Launch to stations
     - pending
     - pending
     - pending
     - pending
   * - West station to slice 0
     - pending
     - pending
     - pending
     - pending
   * - West station to slice 1
     - pending
     - pending
     - pending
     - pending
   * - East station to slice 2
     - pending
     - pending
     - pending
     - pending
   * - East station to slice 3
     - pending
     - pending
     - pending
     - pending
   * - Selector station to selector
     - pending
     - pending
     - pending
     - pending

Cost buses
~~~~~~~~~~

.. list-table:: Cost buses, plan against t20 and k7
   :header-rows: 1

   * - Item
     - Plan
     - Cost 0
     - Cost 1
     - Cost 2
     - Cost 3
   * - Width (bits)
     - 64 + 1
     - pending
     - pending
     - pending
     - pending
   * - Stations
     - ``g_cost[N].u_cost_station``
     - pending
     - pending
     - pending
     - pending
   * - Slice to station
     - M6 in the spine and over the slices, M5 at the ends, one BUFx8 for slices 0 and 1, 215 ps from slices 0 and 1, 192 ps from slices 2 and 3
     - pending
     - pending
     - pending
     - pending
   * - Station to selector
     - 122 ps
     - pending
     - pending
     - pending
     - pending
   * - Latency, slice output register to selector input register (cycles)
     - 2
     - pending
     - pending
     - pending
     - pending
   * - ``cost_valid``, ``cost_data`` out of the slice (output delay, ps)
     - 250 max, 0 min
     - pending
     - pending
     - pending
     - pending
   * - ``costN_valid``, ``costN_data`` into the selector (ps after the mean clock)
     - 200 max, 0 min
     - pending
     - pending
     - pending
     - pending

.. list-table:: Cost bus slack (ps, setup / hold), k7
   :header-rows: 1

   * - Hop
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Cost 0, slice to station
     - pending
     - pending
     - pending
     - pending
   * - Cost 1, slice to station
     - pending
     - pending
     - pending
     - pending
   * - Cost 2, slice to station
     - pending
     - pending
     - pending
     - pending
   * - Cost 3, slice to station
     - pending
     - pending
     - pending
     - pending
   * - Cost 0, station to selector
     - pending
     - pending
     - pending
     - pending
   * - Cost 1, station to selector
     - pending
     - pending
     - pending
     - pending
   * - Cost 2, station to selector
     - pending
     - pending
     - pending
     - pending
   * - Cost 3, station to selector
     - pending
     - pending
     - pending
     - pending

Result
~~~~~~

.. list-table:: Result, plan against t20 and k7
   :header-rows: 1

   * - Item
     - Plan
     - Measured
   * - Width (bits)
     - 32 + 2
     - pending
   * - Stations
     - ``u_result_station0`` at the selector, ``u_result_station1`` beside the depth buffer
     - pending
   * - Selector to station 0
     - M5, M6, 131 ps a hop
     - pending
   * - Station 0 to station 1
     - M5, M6, 131 ps
     - pending
   * - Station 1 to the depth output
     - M5, M6, 131 ps
     - pending
   * - ``res_valid``, ``res_data``, ``res_last`` out of the selector (output delay, ps)
     - 150 max, 0 min
     - pending

.. list-table:: Result slack (ps, setup / hold), k7
   :header-rows: 1

   * - Hop
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Selector to station 0
     - pending
     - pending
     - pending
     - pending
   * - Station 0 to station 1
     - pending
     - pending
     - pending
     - pending
   * - Station 1 to the depth output
     - pending
     - pending
     - pending
     - pending

Other nets into the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These nets have no hop in the flat timing check, so they have no slack rows.

.. list-table:: Other nets into the partitions, plan against t20 and k7
   :header-rows: 1

   * - Nets
     - Plan
     - Width (bits)
     - Stations
     - Wire
     - Pin timing (ps)
   * - Selector configuration
     - 8 + 12, M6, no station, 450 max in
     - pending
     - pending
     - pending
     - pending (``cfg_weight``), pending (``cfg_conf_threshold``)
   * - Tag error
     - 1, M6 and M7, four repeaters, 500 max out
     - pending
     - pending
     - pending
     - pending output delay
   * - Slice number (``slice_id``)
     - 2, tied, 200 max in
     - pending
     - pending
     - pending
     - constant
   * - Scan in
     - 2 a partition, 3500 in shift
     - pending
     - pending
     - pending
     - not measured
   * - Scan out
     - 2 a partition, 3500 in shift
     - pending
     - pending
     - pending
     - not measured
   * - Scan enable
     - 1, 3500 in shift
     - pending
     - pending
     - pending
     - not measured
   * - Clock, last net into each partition
     - branch of the top's tree
     - pending
     - pending
     - pending
     - in the flat clock report
   * - Credit return (top only)
     - 2, M6 in channels, M7 over slice 2
     - pending
     - pending
     - pending
     - no partition pin
