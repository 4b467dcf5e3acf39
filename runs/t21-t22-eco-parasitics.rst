t21 and t22: the ECO's reading of edited nets, and the clean run
=================================================================

t21 was the second ECO round on t20's routed top. It brought each tile-bank memory to
30 ps before the partitions' registers with delay buffers in front of its clock buffer,
sized up the two leaf buffers of bank 8's window gate whose registers saw more than 50 ps
of clock slope at SS, and repaired hold with a 10 ps margin. The stage ended clean, but the
flow's final report read hold at -6.69 ps at FF, on bank 2's memory inputs::

    Startpoint: u_column_source.u_bank_array.g_bank[2].u_bank.pending_address[1]_reg
    Endpoint: u_column_source.u_bank_array.g_bank[2].u_bank.u_sram.u_ram
     266.64  266.64   clock network delay (propagated)
     -24.86  249.79   clock reconvergence pessimism
      50.00  299.79   library hold time
              -6.69   slack (VIOLATED)

The ECO's own hold repair had ended at +10.0 ps on every endpoint, so the ECO and the
extraction of its result disagreed by 17 ps on these paths. t21 was not signed off.

Cause
-----

We timed t21's final database on its own extraction, one memory at a time, against what
the ECO had measured when it placed the delay buffers (SS, arrival at the memory's clock
pin, in ps):

.. list-table::
   :header-rows: 1

   * - Bank
     - Before the ECO
     - ECO's reading after its buffers
     - Extracted after the ECO
     - Difference
     - Hold at FF (ps)
   * - 0
     - 352.0
     - 411.7 (3 buffers)
     - 417.3
     - 5.6
     - +5.00
   * - 1
     - 356.1
     - 410.1 (3)
     - 421.7
     - 11.6
     - -1.81
   * - 2
     - 365.9
     - 409.2 (3)
     - 431.0
     - 21.8
     - -6.69
   * - 3
     - 365.1
     - 408.1 (3)
     - 435.3
     - 27.2
     - -3.80
   * - 6
     - 381.1
     - 403.6 (2)
     - 429.1
     - 25.5
     - +5.64
   * - 7
     - 383.1
     - 402.8 (2)
     - 434.7
     - 31.9
     - +8.12
   * - 11
     - 394.2
     - 408.6 (2)
     - 435.6
     - 27.0
     - +8.96

Every memory came out later than the ECO had read, by 4 to 32 ps. The ECO reads the
route's extraction and makes its edits on top of it. When ``insert_buffer`` puts a buffer
in front of a cell, the net that fed the cell keeps its extracted network, but the new
buffer's input is not a node of that network, so the timer sees no wire between the driver
and the buffer. The wire is still there after routing. On t21's route database, one delay
buffer in front of bank 2's memory clock buffer read +0.2 ps this way, and +33.6 ps once the
edited nets were estimated from placement. The lost delay is that of the wire from the tap
to the memory's clock buffer, so it differs from bank to bank, as the table shows. The
same loss applies to every delay buffer that the ECO puts in front of a tap or a clock gate.

Fix
---

The ECO now estimates parasitics from placement before it reads the extraction. The
extraction replaces the estimate on every net, and the timer estimates again only the nets
that an edit changes, so edited nets keep their wires. Both readings of t21's route
database were taken in scratch sessions, and before the edit they agree (370.06 ps at bank
2's memory), so the extraction still rules every net that is not edited.

The top's constraints also drop the driving cell while its hand-off views are written, as
the partitions' already did (run h2 found the views up to 30.6 ps slow at the inputs
because of it). Both changes are inputs of the top's stages, so the top was built again
from synthesis in the clean run t22.

t22: the clean build
--------------------

``make signoff`` was started in a fresh clone with an empty build folder. The partitions
came out as r8 and r9 did (same netlists, same slack), and both signed off (s19, s20). The
top's ECO then stopped in its setup repair::

    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

With the edited nets estimated, the repair tried a buffer removal for the first time, and
removing a buffer from a routed net stops the incremental global route. The repair now
skips buffer removal. Its first pass ended at +0.1 ps, which the detailed route after it
would not keep (t21 lost 1.9 ps there), so it also got a 10 ps setup margin. Both changes
touch only the top's ECO hook, so ``make signoff`` was started again in the same clone and
rebuilt the top from its ECO stage; every earlier stage was up to date by content.

The ECO read the partitions' registers at 436.3 ps (SS), added 45 delay buffers at taps,
clock gates and memories, swapped 14 delay buffers to SLVT, sized up the two leaf buffers of
bank 8's window gate, resized 70 cells and added 2 buffers for setup, and 201 hold buffers.
Its detailed route ended with 0 violations after 63 minutes on 12 threads (265,757 um).

The memories now land where the ECO put them, within 12 ps, and on the safe side for hold at
their inputs (SS arrival at the memory's clock pin in ps, hold at FF from the same session):

.. list-table::
   :header-rows: 1

   * - Bank
     - Before the ECO
     - ECO's reading after its buffers
     - Extracted after the ECO
     - Hold at FF (ps)
   * - 0
     - 352.0
     - 404.5 (2 buffers)
     - 397.8
     - +17.09
   * - 2
     - 377.6
     - 401.3 (1)
     - 388.9
     - +18.12
   * - 5
     - 375.6
     - 397.5 (1)
     - 396.1
     - +10.35
   * - 10
     - 390.2
     - 424.8 (1)
     - 415.9
     - +14.43

Banks 6, 7 and 11 needed no buffer (391.9 to 401.4 ps extracted). Extraction now reads 1 to
12 ps earlier than the ECO, because the placement estimate of an edited clock net is a
little slow, and the memories' worst hold at FF is +10.3 ps (t21: -6.7 ps).

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - t20 (s18, k7)
     - t22 (s25, k8)
   * - Setup, sign-off (ps)
     - +0.77
     - +0.58
   * - Hold, sign-off, FF (ps)
     - -1.08
     - +5.75
   * - Worst clock slope at TT (ps, limit 60)
     - 61.7
     - 59.2
   * - Routed cells of the top
     - 18,760
     - 18,966
   * - Flat setup / hold (ps)
     - -3.7 / -1.1
     - +0.6 / +2.8
   * - Flat clock spread (ps, limit 100)
     - 116.5
     - 81.8
   * - Register-pair skew, setup / hold (ps, limit 100)
     - 148.2 / -139.7
     - 120.7 / -115.1

The sign-off inside ``make signoff`` (s22) read the pending list as it was before the record
run s21, and failed its slack and clocks groups on rows under which nothing failed::

    fail pending/hold/func/FF: nothing fails under the pending row dfd_top:slack:hold/func/FF: remove the row

The rows were removed, the record renewed (s21), and the top was signed off with the release
bars in s25. The partitions were signed off the same way (s23, s24). These runs took place in
the clean clone, which has no locked limits beside it, so their lock check reads N/A; the
lock is compared in CI.

Flat timing (k8) still fails on two register-pair skews, both between a tile-bank memory and
a register of its own bank or of the tile input. The memories clock 30 ps ahead of the
partitions' registers by design, and the tile input's registers clock late in the top's
spread: bank 6's memory at 392 ps and ``write_address[7]_reg`` at 457 ps (SS, midway between
early and late). The pair's skew takes the late arrival of one against the early arrival of the
other (494.3 against 362.5 ps), and less the common path that gives 120.7 ps. Bringing the
memories later costs hold margin at their inputs (t21 went to -6.7 ps there), so a fix would rather bring the
late registers earlier. It was not tried. The hand-off view
check (h3) misses on tile_tready's setup by 2.0 to 2.4 ps; its cause was not traced.
