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

The Liberty views carry no path exceptions. Inside the block, ``core_rst_n`` is bounded to
one ``core_clk`` period from the pin to the first stage of its synchronizer, without clock
latency. The view gives the pin an ordinary setup arc to ``core_clk`` instead, which reads
about 420 ps better at SS (run h2), so the SoC constraints must bound the pin as the
block's own do.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The static IR budget is 3% a
rail, of which 0.5% is used inside the partitions and 2.5% in the top, so the SoC grid must
deliver the supply at the block's top straps with no further drop. The feed points are
given in the floorplan document.

Timing exceptions
-----------------

The hand-off SDC carries the exceptions below and no others. Every one of them is also in
the sign-off constraints, where its reason is given next to it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - func
     - ``scan_en``, ``test_mode`` and ``scan_in`` held at 0
     - functional mode has no scan
   * - func
     - no timing to ``scan_out``
     - the chains carry no data while ``scan_en`` is 0
   * - func
     - ``core_rst_n`` bounded to 889 ps without clock latency, no hold check
     - the pin has no defined phase and only feeds the first stage of the core's reset
       synchronizer
   * - func
     - ``core_clk`` to ``fab_clk`` and back bounded to 889 ps without clock latency, no
       hold check
     - every crossing is a toggle handshake or a synchronizer whose payload is held while
       the toggle travels
   * - shift
     - ``scan_en`` and ``test_mode`` held at 1
     - shift opens the clock gates and bypasses the reset synchronizers
   * - shift
     - register to register between the two clocks bounded to 889 ps without clock
       latency, no hold check
     - no chain mixes the clocks, and the functional crossings keep their bound

Inside the partitions the only exception is the case analysis on ``scan_en`` (0 in
functional mode, 1 in shift mode).

Estimates and checks not run
----------------------------

Some figures rest on models that are not silicon-calibrated, and should be read as
estimates:

* The SRAMs (fakeram_256x64, fakeram7_64x256, fakeram7_128x64) have one Liberty view,
  which serves every corner, with their cell delay derated by 10% each way at sign-off.
  Every path to or from an SRAM, and the SRAMs' clock latency, are estimates.
* The SRAMs' power is what their Liberty and the sign-off configuration state (6 mW per
  64x256, 3 mW per 256x64, 2 mW per 128x64), so total power and IR drop are estimates.
* Power activity comes from a simulation without cell delays, so glitch power is left out.

The following were not run: timing with crosstalk, dynamic IR drop, electromigration, an
LVS with device extraction (the kit has no LVS deck, so sign-off traces metal and vias to
the cells' pins), and antenna checks (the kit has no antenna rules). Sign-off's DRC runs
the kit's deck on a sample of the die's windows, not on all of them. The TT corner is used
for the clock slope check and for power, and is not timed for setup and hold.

Hand-off files
--------------

``make handoff`` collects each level's files in ``build/handoff/LEVEL`` and checks them.
It needs the finished databases (``make signoff`` or ``make dfd_top-finish``) and rebuilds
only the views. Each Liberty view is written in an OpenROAD session of its own for its
corner, because with several corners loaded the fast view would get the slow corner's
clock to output delay.
For the top these are the files delivered to the SoC team. The partitions' are what the
top was built and timed with.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``6_final.gds``, ``6_final.v``
     - layout, and the netlist without fill and tap cells
   * - ``6_final.spef``
     - extracted parasitics, for every corner
   * - ``LEVEL.lef``
     - abstract, pins on the edges and layers of the floorplan
   * - ``LEVEL_SS.lib``, ``LEVEL_FF.lib``, ``LEVEL_TT.lib``
     - timing views with pin limits
   * - ``LEVEL.MODE.CORNER.sdc``
     - constraints of ``func`` and ``shift`` at SS, FF and TT
   * - ``checks/``
     - the checks' logs and the slack tables they compare

The project's own constraints count every port budget from the register whose clock arrives
nearest the mean of the block's registers, and they find that register by timing the
layout. The hand-off SDC does without that step. It is written at each corner from the
finished database and its SPEF, read as sign-off reads it, and the reference is then
replaced by numbers. OpenSTA counts a ``-max`` delay from the reference pin's late clock
arrival and a ``-min`` delay from its early one, so an input delay is the budget plus that
arrival and an output delay is the budget less it. For example, the slice's column inputs
in functional mode at SS have a 200 ps budget. Their reference register clocks at 264.4 ps
late and 222.8 ps early, so the file sets 464.4 ps ``-max`` and 222.8 ps ``-min``, and the
cost outputs' 250 ps budget becomes -14.4 ps ``-max`` and -222.8 ps ``-min``. The
register and its two arrivals are given at the head of each file. The clocks are
propagated, scan_en is held at 0 in functional mode, and the inputs have the BUFx4 driving
cell and the outputs a 10 fF load, as at sign-off.

Extraction has one process corner, because the ASAP7 kit has one set of RC rules. The same
SPEF is read at SS, FF and TT, so the corners differ only in the cells' Liberty and in the
SDC's reference arrivals. The SRAMs have one Liberty view for every corner.

The Liberty views are the block's own timing without derates, because
``write_timing_model`` leaves them out. Timed in a design with 5% derates, the clock to
output arcs are derated but the setup and hold constraints at the inputs are not, so the
inputs read up to 23 ps better in setup and 19 ps in hold than the netlist does at SS (the
slice's, in run h1). Each output also has one clock to output arc, taken from its latest
path, so even without derates its hold is read up to 26 ps better for the slice and 42 ps
for the selector at SS.
The top's sign-off times its partitions' netlists flat, which covers both.

Hand-off checks
~~~~~~~~~~~~~~~

Each check starts a session of its own and fails ``make handoff`` on a miss.

* ``checks/handoff_sdc.tcl`` reads the hand-off SDC in OpenSTA with the hand-off netlist,
  SPEF and the kit's Liberty (the partitions' hand-off Liberty for the top). Every port's
  worst setup and hold slack must be within 1 ps of its slack under the project's
  constraints, taken when the SDC was written. Both sides time the same netlist and
  parasitics, so only the SDC's rounding to 1 fs should part them.
* ``checks/handoff_views.tcl`` reads the LEF and the Liberty view at one corner. Every
  signal pin must lie on the die edge that ``pin_sides`` in the level's config gives it, on
  M5 on the north and south edges and M4 on the east and west edges (as
  ``flow/floorplan.tcl`` places them), and no higher than ``top_layer``. Every Liberty pin
  must carry a max_transition, and every output a max_capacitance. The view is then timed
  in a wrapper with the functional SDC, without driving cells and derates, because the
  views are written without them, against the netlist timed the same way
  (``checks/handoff_ports.tcl``). Inputs' setup and hold and outputs' setup must agree
  within 1 ps. An output's table is read at the 10 fF load between two of its indices, which
  parts the two by up to 0.6 ps. An output's hold is reported and not held to a limit,
  for the reason above. A port that can't be compared is listed on an ``UNCOMPARED`` line
  with the reason. These are the clock sources, whose netlist slack is that of the
  registers inside, any inout, a side that neither the view nor the netlist times (with the
  SDC command that removes it, such as the case analysis on ``scan_en`` or the false path
  to ``scan_out``), and a side under a ``-ignore_clock_latency`` bound, which the view can't
  carry because its arcs include the block's clock latency. A side that only one of the two
  times, a slack that is not a number and a port missing from either side are misses, and
  so is a view on which no port could be compared.
