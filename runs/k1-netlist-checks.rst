k1: scan shift and bus latency on the finished partitions
==========================================================

k1 runs the project's two netlist simulations on the finished slice and selector (r3,
r5) and on the top after its clock tree (t4, netlist written from ``5_cts.odb``), because
the top's route was still running.

.. code-block:: text

   python3 tb/scan/run_scan_shift.py --top top_cts.v --jobs 2
   chain  length  clock      polarity   partition   shift                  result
       0    1063  core_clk   inverting  u_slice0    4005 cycles right      PASS
       8    1583  core_clk   inverting  u_selector  3485 cycles right      PASS
      10    2501  core_clk   inverting  dfd_top     2567 cycles right      PASS
      11    2502  core_clk   in phase   dfd_top     2566 cycles right      PASS
      12     440  fab_clk    in phase   dfd_top     4628 cycles right      PASS
   total 151 s, peak memory 308 MB here and 1302 MB in the largest tool run
   SCAN SHIFT PASS

   python3 checks/bus_latency/bus_latency.py --top top_cts.v
   broadcast  launch          slice0_input           2  70 of 72 bits change
   broadcast  launch          slice3_input           2  70 of 72 bits change
   cost       slice0_output   selector0_input        2  48 of 57 bits change
   cost       slice3_output   selector3_input        2  48 of 57 bits change
   7924 cycles traced, 591 s in all
   bus latency: PASS

All 13 chains shift (chains 1 to 7 and 9 as their twins above), and every scan flop is on
a chain. The broadcast lands 2 cycles after the launch register at all four slices' input
registers, and every cost beat reaches the selector's input registers 2 cycles after the
slice's output register, in the same cycle for all four. Both simulations have no
delays, so they measure the register stages, not the timing, which flat timing covers
and which was not run on final netlists.
