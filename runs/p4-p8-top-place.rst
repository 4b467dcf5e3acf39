p4 to p8: top placement
=======================

The top (dfd_top) is placed with the four slices, the selector and the twelve tile banks
fixed, scan flops swapped in and stitched, and repair at SS with 5% OCV. The partitions
are abstracts written from their placed databases, so every figure here is an estimate.

p4 placed the slice quad on the die's south edge. The depth buffer and its stations then
had no room near the east pins, global placement spread them along the spine, and the
paths from ``depth_tready`` missed by about 118 ps. For p5 the slices were lifted by
10.8 um, which opens a channel along the whole south edge into the east I/O channel. With
the partition views of that moment the top placed at -0.7 ps.

p6 used the views from the partitions' final placement (new port budgets) and missed by
458.6 ps, on the same interface:

.. code-block:: text

   Startpoint: depth_tready (input port clocked by core_clk)
   Endpoint: u_depth_output.depth_tdata[26]_reg
        444.00  444.00 v input external delay
        69.31  846.53 v _19138_/Y (AND5x2_ASAP7_75t_SL)
       180.96 1027.49 v wire3611/Y (BUFx16f_ASAP7_75t_SL)
       225.80 1253.30 v wire3610/Y (BUFx12f_ASAP7_75t_SL)
                               -458.56   slack (VIOLATED)

Synthesis had folded the port registers' load enable into the buffer's one-hot read
multiplexer (the AND5), so ``depth_tready`` ran to the buffer, wherever the placer put
it, and the result came back to the pins. The placement decides how far that is, which is
why p5 and p6 differ so much. We took the port registers onto a clock gate whose enable is
the load condition (the plan's "depth_tready drives the load enable directly", now in the
netlist too), so ``depth_tready`` ends at a gate next to the registers.

p7 kept the read pointers as they were and missed by 42.4 ps, now on the one-hot read
pointer, which also loads on ``depth_tready``. p8 puts the read pointers behind a clock
gate of their own in the same way, and the top meets setup:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 2.05
   worst slack min 4.64
   cells 15266  RVT 13005  LVT 2227  SLVT 34  SLVT share 0.2%
   Percentage drop  : 0.50 %

Note that the final slices are 2.2 um taller than those of p5, and the floorplan script,
which sizes the channels from the partitions' views, no longer finds room for the channel
under the slices (0 um in ``channels.rpt``). The depth buffer now sits in the channel under
the selector and the east I/O channel, which is where the plan wants it, but the south
channel should be made a rule of the script rather than left to what remains. The IR
figure is the placement stage's own, fed from every top strap with the timer's default
activity and without the partitions' current, so it is only an estimate. The picture is
``p8-top-place.png``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - p4
     - slices on the south edge
     - about -118
     -
     - depth port registers
   * - p5
     - slices lifted 10.8 um
     - -0.7
     - -0.8
     - depth port registers
   * - p6
     - final partition views
     - -458.6
     - -7,937
     - depth_tdata
   * - p7
     - port registers on a clock gate
     - -42.4
     - -1,353
     - read_select
   * - p8
     - read pointers on a clock gate
     - +2.1
     - 0
     - cost station 3 to the selector
