p3: slice placement
===================

dfd_slice (15,891 cells after synthesis, one fakeram7_64x256) placed on a 96.3 x 79.9 um
die at 52% utilisation meets setup at SS with 4.6 ps to spare:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 4.62
   worst slack min -13.31
   cells 15993  RVT 14101  LVT 1860  SLVT 32  SLVT share 0.2%
   Design area 3840 um^2 52% utilization.

The worst path is the carry chain of ``S - 256 R`` and its magnitude, from
``u_conv.sum_rows[27]_reg`` to ``u_conv.result_magnitude[19]_reg``, 17 cell levels and
826 ps of arrival. Synthesis maps this adder as a ripple of MAJ and OA211 cells. The
margin is too thin to survive the clock tree, so the next pass should split the add and
the magnitude over two stages (one more clock of latency, the same in all four slices) or
map the adder for speed.

Hold at FF is -13.3 ps with ideal clocks, left for the clock tree stage. The placement
stage's IR figure is 0.37% on VDD, with the timer's default activity (an estimate). The
picture is ``p3-slice-place.png``.
