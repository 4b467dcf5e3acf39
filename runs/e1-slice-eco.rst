e1: the slice's scan_en slew ECO
================================

Sign-off run s4 failed the slice on one item of ``electrical``:

.. code-block:: text

   slew/func/SS: 58 pins over; worst u_kernel_store.g_beat[0].part[22]_reg/SE 0.3647 ns (at most 0.32)
   slew/func/FF: 60 pins over; worst u_kernel_store.g_beat[0].part[22]_reg/SE 0.3803 ns (at most 0.32)

All of them hang on one leaf of the ``scan_en`` buffer tree (net55). Its BUFx16f stands at
the north end of a 14 um column of kernel store registers and drives 129 loads (127 SE
pins and two buffers) through 82.4 um of wire, mostly M3 and M2. The driver's own output
slew is 104 ps at SS, so the far pins' slew comes from about 1 kOhm of wire in front of
120 to 135 fF of pins. FF is worse than SS because the SE pins are heavier there (1.02 fF
against 0.77 fF) while the wire is the same. A larger driver would not help.

Fix
---

The routed database gets an ECO stage (``flow/eco.tcl``, with the slice's edit in
``flow/dfd_slice/eco.tcl``), which make runs between route and finish for a level that has
such a hook. The edit moves the 61 loads in the far half of the net's reach to a new
BUFx16f at their centroid, legalised 3.5 um away. Only new and resized cells are
legalised. The stage then routes the whole slice again in detail from the global route's
guides. An earlier attempt, after s4, kept the other nets' wires and rerouted only the
touched ones: the detailed router's first pass rips up every net in its window, drew
523,652 violations and crashed. Keeping the wires but clearing their guides drew 202,423
at 30% of the first pass and was stopped.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, scan_en at 0)
     - Before (r3)
     - After (e1)
   * - Pins over 0.32 ns, SS / FF
     - 58 / 60
     - 0 / 0
   * - Worst slew, SS / FF (ps)
     - 364.7 / 380.3
     - 211.6 / 202.7
   * - Worst slew on the split net / the new net, FF (ps)
     - 380.3 / -
     - 149.6 / 179.5
   * - Setup, SS (ps)
     - +2.05
     - +5.61
   * - Hold, FF (ps)
     - +2.47
     - +1.92
   * - Wire length (um)
     - 86,773
     - 86,840

The ECO stage took 46 minutes on 6 threads and 8.5 GB, about as long as the slice's first
route, with the violations going from 4,247 to 0 in nine passes. The stage was seen to
fail without a routed database, with a hook that makes no edit, and with the slice's hook
on the selector's database. Sign-off of the result is run s5.
