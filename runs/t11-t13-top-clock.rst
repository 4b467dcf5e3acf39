t11 to t13: the top's clock insertion and spread
================================================

t11 rebuilt the top on the power grid with halos and the slice's ECO views. Its tree met
the spread but not the insertion target: the top's registers reached 622.2 ps at SS on
placement parasitics, against 595 ps. Its route was stopped during timing repair, because
the two causes below were found in its database and t12 started from them.

Insertion: the trunk's buffers
------------------------------

Arrival at each trunk buffer of t11 (SS, placement parasitics, from ``5_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Buffer
     - Input (ps)
     - Output (ps)
   * - root (BUFx16f)
     - 8.4
     - 43.3
   * - to_centre (BUFx24)
     - 63.9
     - 119.6
   * - spine_entry (BUFx24)
     - 133.3
     - 182.3
   * - centre (BUFx24)
     - 202.8
     - 260.8
   * - slices_west (BUFx16f)
     - 268.6
     - 308.8

The wires between the buffers took 8 to 20 ps each, the RVT buffers 40 to 58 ps. With
the same trunk in SLVT, in a trial on that database, slices_west's output came at
219.7 ps, 89 ps sooner. The trunk's ten buffers are SLVT from t12 on; the top's SLVT
share went from 1.5% to 2.9% (t13), mostly through repair.

Setup: the depth handshake flags
--------------------------------

In t10 the worst setup path at global route was ``depth_tready`` to
``u_depth_output.tile_sent_reg`` (-74.5 ps). The placer had put ``tile_sent_reg`` at
x = 155 um and ``word_sent_reg`` at 246 um, towards the stations that carry them west,
while the pin stands at 376 um. A placement hook (``flow/dfd_top/place.tcl``) now walks
the pin's cone up to the next registers and moves every cell of it that stands west of
the east I/O channel into the channel. In t12 it moved five cells::

    depth flags: u_depth_output.word_sent_reg moved from (246.0, 92.6) um
    depth flags: u_depth_output.tile_sent_reg moved from (155.1, 91.5) um
    depth flags: 14 cells in the cone of depth_tready, 5 moved into the east channel

Spread: tree buffers pushed out of the spine
--------------------------------------------

t12's tree came out at 553.3 ps latest, but with a spread of 113.1 ps. The 21 latest
registers (538 to 553 ps, 40 ps after the next) were cost and reset stations in the
spine, all on the tap of the spine's inner east quarter. That tap's tree buffers stood at
(299.7, 2.7) um, in the channel under the selector, 90 um from the registers, which sit
at x 233 to 250 um and y 86 to 94 um in the spine. The outer east quarter's leaf buffers
stood east of the selector, at x = 355 um. t11's tree has the same placement, and its
latest register (a cost station at 666 ps in its skew report) came from it.

The tree builder's obstruction handling had moved these buffers off what it took as
blocked, the spine between the slices' blockages, to the nearest free point outside the
quad. From t13 on the top builds its trees with ``-no_obstruction_aware``. The buffers
then stand among their registers, and legalisation moves only those that land on a
macro (37.2 um at most in t13).

t12 also showed that the branch alignment overshot. A slice branch 8 ps short got a
buffer that gave 38.6 ps. Delay buffers are now counted to the nearest, with 40 ps for a
buffer in front of a partition's pin and 23 ps in front of a tap.

Results at the clock tree stage
-------------------------------

SS, placement parasitics, the top's 5,003 core registers. The partitions' registers are
taken at their pins plus their views' tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Latest (ps)
     - Mean (ps)
     - Spread (ps)
     - Slice pins plus tree (ps)
     - Hold buffers
     - WNS / hold (ps)
   * - t11
     - 622.2
     - 561.9
     - 94.8
     - 550 to 574
     - 2,139
     - -14.6 / -45.8
   * - t12
     - 553.3
     - 473.1
     - 113.1
     - 464 to 490 (458 to 465 before its delay buffers)
     - 4,612
     - -8.1 / -55.4
   * - t13
     - 514.6
     - 467.0
     - 74.4
     - 457 to 463
     - 3,957
     - -9.7 / -16.5

t12's route was stopped at its global route, once t13's tree was seen, and t13 was routed
from its tree.
