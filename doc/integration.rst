Integration notes
=================

These notes are for the team that places the engine in the camera ISP. The block is one
hard macro, dfd_top, delivered as GDS, a LEF abstract, Liberty timing views, a netlist,
SPEF and its SDC. Its ports and registers are specified in the interface specification.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Neighbour
     - Clock
   * - Tile stream (AXI4-Stream in)
     - west
     - front end (shading correction and downscaler)
     - core_clk
   * - Depth stream (AXI4-Stream out)
     - east
     - depth refinement
     - core_clk
   * - AHB-Lite slave
     - south
     - fabric interconnect
     - fab_clk
   * - core_clk, core_rst_n
     - southwest corner
     - camera clock controller
     -
   * - Scan ports, scan_en, test_mode
     - south
     - test controller
     - both

Clocks and port timing
----------------------

``core_clk`` is 1.125 GHz and ``fab_clk`` 500 MHz, asynchronous to each other. The port
budgets (356 ps on the tile stream, 444 ps on the depth stream, 1.0 ns each way on AHB)
count from the mean clock arrival at the block's port registers, not from the clock pin.
The front end and depth refinement must therefore clock their own port registers with the
same latency from the camera clock controller's output as the engine's port registers
have from ``core_clk``. The table gives that latency
from the flat timing of the finished levels (run k6 on the top's t19), as the mean of the
early and late arrival at each register, from the ``core_clk`` pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile port registers (68), mean and range (ps)
     - Depth port registers (34), mean and range (ps)
   * - SS, 0.63 V, 100 C
     - 421.8 (411.4 to 435.3)
     - 414.8 (411.7 to 438.0)
   * - FF
     - 255.2 (246.2 to 264.0)
     - 269.1 (267.0 to 281.3)

These figures come from an ECO on the top's clock tree (t19), and a rebuild of the top
repeats them only as long as the flow and its inputs stay as they are.

Resets
------

Both clocks must run during either reset. ``core_rst_n`` may be asserted and released at
any time, for at least 16 ``core_clk`` cycles. ``ahb_hresetn`` is released on a rising
``fab_clk`` edge, as AHB-Lite requires, and is held for at least 4 ``fab_clk`` cycles.
What each reset does alone is in the interface specification.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The static IR budget is 3% a
rail, of which 0.5% is used inside the partitions and 2.5% in the top, so the SoC grid must
deliver the supply at the block's top straps with no further drop. The feed points are
given in the floorplan document.
