t42: the tile-slot repair as a functional ECO on release 1.1's routed top
======================================================================

Release 1.2 built the tile input's repair (b75437a) into the top by a new run from the RTL
(t39 to t41). The new netlist placed and routed anew, and six of release 1.1's figures came
out worse (run record of t39 to t41, section Figures). t42 builds the repair into release 1.1's
layout instead, by a functional ECO on its routed database, so that the rest of the layout
stays release 1.1's.

The layout base
---------------

The top's layout is synthesised from its layout base: the RTL with
``flow/dfd_top/layout_base.patch`` taken back out of ``rtl/top/dfd_tile_input.sv``, which
gives release 1.1's tile input (commit 3384617). ``flow/flow.mk`` makes it under
``build/dfd_top/base/`` with ``patch -R --fuzz=0`` and stops unless its sha256 is release
1.1's. Seen to stop once each way on a scratch copy: a changed line inside the patch's hunk
(the hunk fails) and a changed line outside it (the checksum fails). The RTL's own synthesis
goes to ``build/dfd_top/rtl/1_synth.v``, which is sign-off's ``files.synth`` and the netlist
of the early check.

t42 ran ``make VIEW_STAGE=final dfd_top-eco`` from an empty top folder, with the partitions
of r18 and r19. The stages from synthesis to the ECO are release 1.1's, since the flow's one
change to the top's ECO after release 1.1 (6205d5b, the clock leaf move) acts only on a
register clock pin over 55 ps at SS behind a BUFx16f leaf, and it found none in t42. Its ECO
printed the same lines as t37's record gives (the east channel's gated tap from 448.5 to
476.2 ps against the partitions' 477.2 ps, for instance).

The patch
---------

Under a drop the RTL keeps a slot full only if ``tile_active && !release_slot &&
read_slot == slot``; the base leaves out ``!release_slot``. The base's netlist builds the
two slots' keep terms differently:

- slot 0: an OR3 (``_18732_``) of ``~tile_active``, ``read_slot`` and ``~slot_full[0]`` is
  the keep term's complement. It becomes an OR4 (``feco_slot0_keep``) whose fourth input is
  ``release_slot``;
- slot 1: an AO32 (``_21092_``) takes ``tile_active`` on B2 into the product drop &
  ``slot_full[1]`` & ``read_slot`` & ``tile_active``. B2 now takes ``tile_active &
  !release_slot`` from a new NOR2 (``feco_slot1_keep``) of ``~tile_active`` and
  ``release_slot``.

``release_slot`` is the sequencer's NOR3 ``_18750_`` (net ``_08991_``) of ``~pass[1]``,
``~pass[0]`` and the rest of the last-column condition. ``tile_tready`` reads both keep terms'
outputs, so it follows. ``flow/dfd_top/feco.tcl`` finds these cells by the base's
synthesised names and stops unless each is connected as above, through the repair's
buffers and inverters.

The patch was first written on the base's synthesised netlist and proved there with the
sign-off command's equiv check against the RTL's synthesis, then on a copy of t42's clock
tree database (both PASS, 6 of 6 items). The unpatched base fails the same check on exactly
the two slot registers:

::

    FAIL  equiv        5 of 6 items passed, 23 s
            fail registers: 2 of 5443 registers' next states differ from the synthesised netlist: u_column_source.u_tile_input.slot_full[0]_reg, u_column_source.u_tile_input.slot_full[1]_reg

The functional ECO stage
------------------------

``make dfd_top-feco`` runs ``flow/dfd_top/feco.tcl`` on the ECO stage's database
(``6_eco.odb``) and writes ``6_feco.odb``, from which the finish stage now runs. It
legalises the two new cells alone (0.3 um of displacement, no other cell moved), and routes
again.

The first attempt destroyed only the wires of the seven nets that the patch touches and
kept the rest. The detailed router's first pass left 744 violations among the kept wires
(metal spacing on M1 and M2: 209 and 503), its next passes did not bring them down (718,
713), and the third stopped:

::

    [ERROR DRT-1231] Pin u_column_source.u_bank_array.g_bank\[1\].u_bank.word\[26\]_reg/D does not have access point

on a net that the patch does not touch. The stage therefore destroys every signal wire after
the incremental global route, as the ECO stage does, and the detailed router follows the
global route's guides again.

The result
----------

The stage ran in 42 min at 12 threads. The detailed router's passes went from 7,999
violations to none (the ECO stage's own went from 8,361). The changes report
(``build/dfd_top/reports/feco.changes.rpt``) gives the two new cells, the removed OR3, the
seven nets whose pins changed, no cell of the base moved, and 12,072 of 19,290 nets whose
wires came out different, so t42's routing is not t37's: its parasitics, and the figures
that come from them, moved a little. The finish stage read +12.87 ps of setup on the
extraction, as sign-off times it, and swapped no Vt.

``flow/report_cells.py`` gives the same cells as t37 in every kind, with the patch's two as
``other added cells`` of the feco stage and one synthesised cell less: 18,927 routed cells,
3,590.2 um² (``runs/t42-cells.txt`` against ``runs/t37-cells.txt``). The hold cells at the
memories' inputs are 1,352 (1,240 ``wd_in``, 112 ``addr_in``), 138.0 um².

t42 gives SIGNOFF PASS at the top with 31 checks (s66), equiv, rtl and frozen among them:

::

    PASS  frozen       6 of 6 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  rtl          6 of 6 items passed, 1621 s
    figures: bench_tile_cycles=15360 synth_cells=14458 die_area_um2=70628 core_area_um2=68211 cell_area_um2=3590.2 wire_length_um=2.6595e+05 power_mw=179.47 period_ns=0.889 setup_slack_ns=0.012865 hold_slack_ns=0.012989 timed_endpoints=24959 exceptions=15 excepted_endpoints=995 max_delays_ns=0.889
    SIGNOFF PASS dfd_top: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check counts 2 cells added, 1 removed, none moved or resized, and 11,298 nets
rerouted (it compares wires in its own way; the stage's report, which compares each wire's
encoding, counts 12,072). ``synth_cells`` is the RTL's synthesis, 14,458 cells against the
layout base's 14,399. The static IR drop at the top is 0.84% on VDD and 0.81% on VSS.

The own checks on t42 (k22): scan shift, four-state, bus latency and targets pass, and so
does the IR budget (top plus selector 1.296% on VDD and 1.185% on VSS). Flat timing fails, as it did on release 1.1:

::

    FAIL: func:SS: u_selector registers clock at 464.3 ps, +4.2 ps from the pin (234.3) plus the view's mean latency (225.8), limit 2
    FAIL: setup skew 101.1 ps from g_cost[3].u_cost_station.data_out[61]_reg to u_selector/u_input.beat_q[253]_reg, over 100.0
    FAIL: func:FF: u_selector registers clock at 311.1 ps, +2.5 ps from the pin (169.2) plus the view's mean latency (139.3), limit 2

Its other figures: setup +11.6 ps (func SS), hold +2.8 ps (func FF and shift FF),
insertion 502.8 ps, spread 50.3 ps, hold-side pair skew -89.6 ps
(``u_credit_station1.data_out[0]_reg`` to the sequencer's ``credit[0]_reg``), and every bus
hop positive. The port registers clock at 476.5 ps (tile) and 475.5 ps (depth) at SS, and
271.6 and 315.6 ps at FF.

Against release 1.1 and release 1.2
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (t37)
     - Release 1.2 (t41)
     - t42
   * - Top setup / hold at sign-off
     - +8.72 / +12.96 ps (s54)
     - +8.07 / +13.51 ps (s61)
     - +12.87 / +12.99 ps (s66)
   * - Flat setup / hold
     - +8.7 / +2.8 ps (k18)
     - +8.1 / +1.1 ps (k21)
     - +11.6 / +2.8 ps (k22)
   * - Register-pair skew, setup / hold
     - 100.7 / -87.8 ps
     - 96.1 / -87.6 ps
     - 101.1 / -89.6 ps
   * - Insertion, spread
     - 503.0, 50.7 ps
     - 501.7, 49.5 ps
     - 502.8, 50.3 ps
   * - Selector against pin plus view, SS / FF
     - +4.2 / +2.5 ps
     - +4.1 / +2.5 ps
     - +4.2 / +2.5 ps
   * - Routed top cells, cell area
     - 18,926, 3,590.1 um²
     - 19,067, 3,601.9 um²
     - 18,927, 3,590.2 um²
   * - Hold cells at the memories' inputs
     - 1,352, 138.0 um²
     - 1,394, 142.2 um²
     - 1,352, 138.0 um²
   * - Vt swaps at finish
     - 0
     - 3
     - 0
   * - Wire length, top power
     - 265,967 um, 179.47 mW
     - 265,730 um, 179.38 mW
     - 265,953 um, 179.47 mW
   * - Static IR drop, top / top plus selector (VDD)
     - 0.84% / 1.30%
     - 0.74% / 1.19%
     - 0.84% / 1.30%
   * - Throughput
     - 15,360 clocks a tile
     - 15,360 clocks a tile
     - 15,360 clocks a tile

Against release 1.1, t42 is worse in the register-pair skew (101.1 against 100.7 ps on the
setup side, -89.6 against -87.8 ps on the hold side), which moved with the clock wires that
the second detailed route drew, and by the patch's own cell (18,927 cells, 3,590.2 um²).
Every other figure of the table is release 1.1's or better. Against release 1.2 it is worse
in the skew (96.1 ps there, within the specification's 100 ps), the insertion, the spread,
the selector's SS figure (+4.2 against +4.1 ps), the top's hold margin at sign-off, the wire
length, the power and the IR drop, and better in the setup margins, flat hold, cells, hold
cells at the memories and Vt swaps.

What is open
------------

- The register-pair skew is over the specification's 100 ps again, as in release 1.1. A
  route that keeps the ECO stage's wires but the patch's (the touched nets routed with every
  other net held, then spliced back) would give back t37's parasitics away from the patch;
  the probe f1 on t37 found that 12 ps more in front of the selector's clock pin driver takes
  the worst pair to 89.6 ps. Neither is done.
- t42 is not a release. Release 1.2 stays the current one. The stage that routes every
  signal net again runs at commit 27d9ffe.

How it was run
--------------

The partitions were r18 and r19's, finished again because ``flow/finish.tcl`` now also
picks a functional ECO's database: their databases and views came out the same byte for
byte, their GDS differ in the library's dates only, and their sign-off gives the same
figures (s64, s65; the release bars s68, s69). The top ran ``make VIEW_STAGE=final
dfd_top-eco``, then ``make VIEW_STAGE=final dfd_top-feco``, then ``make VIEW_STAGE=final
dfd_top-views``, in one checkout. Sign-off (s66, and s67 with ``--release``) and the own
checks (k22) ran one by one with the commands that ``make signoff`` runs, not as one ``make
signoff``.
``make handoff`` passes on r18, r19 and t42 (h11): every SDC within 0.001 ps of the
constraints, and every view's ports within its check.
