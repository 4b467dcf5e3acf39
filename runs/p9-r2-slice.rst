p9 to r2: slice timing fix, clock trees and routes
==================================================

p3 left the slice 4.6 ps of setup slack on the ripple adder of ``S - 256 R`` and its
magnitude, too little for the clock tree. We split the add over two register stages
(low 12 bits and carry first, then the high half, sign and magnitude), one more clock of
latency in every slice, and the bench still passes every run. Placement (p9) then gave:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 8.77
   cells 16051 (synthesis), 2126 flops

The worst path moved to the window unit (``u_window.row_sum[0]_reg`` to
``u_window.cost_data[26]_reg``).

c1 is the first clock tree of the slice. The SRAM's clock pin is taken off before the
tree is built and hung on the nearest ungated leaf afterwards. Clusters of 10 sinks within
30 um gave the smallest spread of eight settings tried (39 to 71 ps for the others).

.. code-block:: text

   core_clk at ss, 2126 registers: max 280.6 ps  mean 264.4 ps  min 245.4 ps  spread 35.2 ps
   tns max -0.76
   wns max -0.76
   worst slack min 3.72

Insertion (281 ps) and spread (35 ps) are inside the partition's 330 ps and 40 ps.
Repair added 1,292 hold buffers and 65 for setup, and utilisation rose to 55%. Note that
OpenSTA's ``report_clock_skew`` reads 238 ps here, from the clock-gate enable checks whose
gates sit near the root, so the flow judges skew by the spread of register arrivals.

r1, the first route, was clean at global route (overflow 0, 106,926 um of wire, setup
-1.6 ps after repair) but detailed routing stopped at 70% of its first pass:

.. code-block:: text

   [WARNING DRT-0418] ... has no access point on the routing grid   (521 times)
   [ERROR DRT-0255] cannot find path

The SRAM stood on the first row (y = 1.08 um), half an M4 track (48 nm pitch) off the grid
that its M4 pins need. It now stands four rows up, at 2.16 um, where the row and track
grids meet. The selector's memories at 1.08, 22.68 and 83.16 um have the same fault and must
move before the selector is routed.

p10 and c2 repeat placement and the clock tree with the SRAM on the track grid. The
placement lost the 4 ps that p9 had gained (the SRAM's new place moves the logic), and
after the tree and repair the slice misses by 4.4 ps, on the kernel register feeding the
multiplier array's first stage:

.. code-block:: text

   core_clk at ss, 2126 registers: max 279.6 ps  mean 263.3 ps  min 247.6 ps  spread 32.1 ps
   tns max -11.34
   wns max -4.40
   worst slack min 3.22
   Startpoint: u_kernel_store.kernel[157]_reg
   Endpoint: u_conv.column_rows[633]_reg
   cells 18013  RVT 15976  LVT 1939  SLVT 98  SLVT share 0.5%
   Design area 4058 um^2 55% utilization.

In r2 the detailed router found an access point for every SRAM pin (no DRT-0418 warning)
and converged in five passes, with 6 threads, in 48 minutes and 8.2 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4345.
   [INFO DRT-0199]   Number of violations = 598.
   [INFO DRT-0199]   Number of violations = 441.
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 85207 um.

At global route, after repair, setup was -4.75 ps (TNS -24.2 ps) and hold +6.1 ps. The
routed database has not been timed with extracted parasitics yet, and the finish stage
(fill, GDS) has not run on it.
