s7 and k2: the top's first full sign-off and flat checks
========================================================

t13 is the first top to reach GDS. Its detailed route ended with no violation after four
passes (7,869, 1,011, 620 and 10 violations, then 0), in 2 h 26 min on six threads. The
finish stage first failed in its GDS merge, because the top's finish gave the merge only
the kit's cell layouts::

    [ERROR] LEF Cell 'dfd_selector' has no matching GDS/OAS cell. Cell will be empty.
    [ERROR] LEF Cell 'dfd_slice' has no matching GDS/OAS cell. Cell will be empty.

The top's finish hook now names the partitions' layouts (``block_gds``), and the finish
stage reruns when they change.

s7 is ``signoff run signoff/dfd_top.toml -j 8 --record`` on t13, with the slice's s6 and
the selector's s3. It wrote the top's figures to runs/signoff.csv. k2 is the project's own
checks on the same three final netlists (``make check-flat-timing check-bus-latency
check-scan-shift check-xcheck``).

Verdicts
--------

::

    SIGNOFF FAIL dfd_top (not signed off): 23 passed; failed: structure, crossings, ir, slack, electrical, levels
    PASS  drc          3 of 3 items passed, 3379 s
    PASS  lvs          7 of 7 items passed, 1312 s

.. list-table::
   :header-rows: 1

   * - Check
     - s7
     - Cause and state
   * - structure
     - FAIL: one unread input, ``ahb_htrans[0]``
     - An AHB-Lite slave needs HTRANS[1] only. Listed under [[allow]] with its reason;
       ``--only crossings,structure`` then passed.
   * - crossings
     - FAIL: 355 crossings with no entry
     - The top's configuration had no [[crossing]] entry. Six entries now list the toggles
       as synchronizers, the two resets, and the status snapshot, the configuration and
       the kernel staging as qualified data; that run passed 8 of 8.
   * - levels
     - FAIL: no PASS run of the slice on its GDS in ``build/signoff``
     - s6 had run in a second checkout. Its output folder, for the same GDS, was put in
       place, and ``--only levels`` then passed.
   * - slack
     - FAIL: setup -42.3 ps (6 endpoints), hold -40.4 ps in shift, -9.9 ps and -7.2 ps in
       functional mode
     - Open. The setup misses are the configuration shadows and cost station 0 into the
       selector's pins.
   * - electrical
     - FAIL: 37 pins over 320 ps at SS, worst ``u_depth_output.word_sent_reg/SE`` at 608 ps
     - Open. The placement hook moved the depth handshake flags 110 to 200 um east into the
       east channel, and the scan_en net to word_sent_reg was not buffered again.
   * - ir
     - FAIL: VSS 7.11% at (296.2, 94.0) um, VDD 0.73%
     - Open. The worst point is the spine's east end, between the east slices and the
       selector, where the top's straps stop a halo short of three partitions.
   * - everything else
     - PASS (design, bench, coverage, mutants, gatesim, equiv, rtl, placement, macros,
       grid, routing, power, drc, lvs, corners, parasitics, clocks, sdc, constrained,
       exceptions, goals)
     -

Flat checks (k2)
----------------

::

    whole design, worst                   -132.9   -17.3    213.2    -8.0     121.7    -56.8    501.2    -0.1
    cost 0: station to selector           -132.9   203.1    317.9    87.3     8978.1   203.1    9428.9   87.3
    insertion 466.6 ps (limit 595), latest late arrival 502.8 ps, spread 201.8 ps (limit 100)

* Setup: the worst flat path runs from ``g_cost[0].u_cost_station.data_out[12]_reg``
  through a top INVx2 that drives the long wire to the selector's pin (335 ps), and then
  through the selector's hold buffers, which take 290 ps behind that slope. The selector's
  view gave the top -40.9 ps on the same path.
* Clock: the top's registers spread over 76.7 ps and each partition's over 31.3 ps or
  less, but three tile banks (3, 4 and 6) clock at 264.8 ps and later, because the flow hung
  their clock pins on the nets in front of clock gates. The flow now takes register leaves
  only. Without the banks the registers still spread 110.6 ps, from the selector's
  earliest (356.0 ps) to the top's latest (466.6 ps): the selector's branch was 17.9 ps
  short at the tree stage, which rounds to no delay buffer. A tree built with the bank
  change (t14) gave 508.6 ps latest and 68.4 ps spread on
  placement parasitics, with every bank on a register leaf. Its route was started at the
  end of this session and was not judged.
* IR budget (``make check-ir-budget``): VSS 7.49% across the levels against 3% (a miss),
  VDD 1.19%. Targets (``make check-targets``) pass at every level: utilisation 53.11% and
  54.87%, every plain top channel 12 um or less, SLVT 613 of 21,306 cells at the top and
  1,938 of 109,838 in the whole design.
* Bus latency: broadcast 2 cycles to every slice input and cost 2 cycles to every selector
  input, equal at all four. Scan shift and the four-state check pass.

Next
----

* An ECO on t13 or a route of t14: buffer the long nets into the selector's pins and the
  moved flags' scan_en and reset nets, and repair hold.
* The top's grid at the spine's east end needs straps across the spine that reach the M7
  straps beside the selector, or M6 straps over the partitions.
* Flat timing then has to be met with the selector's input slopes as routed.
