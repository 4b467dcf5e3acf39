t43: the functional ECO routed with every other wire held, and the selector's branch one flavour slower
=======================================================================================================

t42 built the tile input's repair into release 1.1's routed top by a functional ECO, but its
detailed route drew every signal wire again (11,298 nets rerouted), and the register-pair
skew came out 101.1 ps against release 1.1's 100.7 ps and the specification's 100 ps (run
record of t42). t43 keeps release 1.1's wires but the patch's, and clocks the selector a
little later. It is the third attempt at the issue's "no figure worse" (t39 to t41, t42,
t43), and release 1.3's top.

The route with every other wire held
------------------------------------

``flow/dfd_top/feco.tcl`` patches the ECO stage's database as in t42, then routes in rounds.
Each round writes the database's DEF with the nets to route unwired, and
``flow/dfd_top/feco_route.tcl`` reads it in a session of its own, turns every other routed
signal net into special wiring with the same shapes (19,736 nets), and routes the listed
nets. Their wires come back as steps that name layers, vias and pins
(``flow/dfd_top/feco_procs.tcl``), are drawn into the database, and are read back and
compared step by step. ``flow/dfd_top/feco_check.tcl`` then runs the router's checker in a
third session over the box of the routed wires, 2 um wider on each side, with every net a
signal net, and the nets that a violation names are routed too in the next round.

- From the .odb, with the held nets made special in the same session, the router ran and
  then stopped at its end in ``dbITerm::setAccessPoint`` (signal 6). From the DEF it ends
  normally. In the router's session the held nets lose their wires, which does not matter
  there, since that database is thrown away.
- The steps were tried on every routed net of the ECO stage's database (19,742 nets):
  decoded, drawn again and read back, each wire came out with the same opcodes and data.
  The stage's read-back comparison was seen to stop on a bad input: a path with one point
  given twice reads back with other junction ids. The
  wires hold only path, point, point_ext, tech_via and rect steps; the junction, short,
  vwire and via steps were not met and are untried. The decoder's ``getRect`` takes
  references, which Tcl cannot pass, so a patch is read from the wire's own data.
- The first build (first t43) routed the seven nets in one round with no violation in the
  router's own passes (5, then 0). Sign-off's routing check on it (s70) failed on two corner
  spacings between routed and held nets::

      fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _10545_ and net2987 at 97.803 108.405 um
      fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: feco_slot1_keep_net and net2291 at 97.767 106.746 um

  The router does not hold its wires to the corner spacing rule against special wiring.
  s70 and the release run beside it (s71) were stopped there. Their other checks up to then
  had passed.
- The checker, run in the router's session after the route, found nothing: it keeps the
  data of the route before it. In a session of its own it found both. With the database's
  gcell grid it also found 23 more violations on gcell lines, where it cuts shapes, none of
  them with a routed net; the checker now runs with one gcell as wide as the box, and found
  the two alone.

In t43 the first round routed the seven nets, the checker named ``_10545_`` and
``net2291``, and the second round routed nine nets with no violation from the router or
the checker. The changes report gives the two new cells, the removed OR3, the swapped trunk
buffer (below), and 8 nets whose wires changed: the patch's six with a wire before, and
the two that the checker named. The new NOR2's net had no wire before. The stage took
27 min at 12 threads, most of it in the checker, which runs single-threaded on one gcell.

The selector's branch
---------------------

On release 1.1's layout the worst register pair, cost station 3 into the selector's input
register, has 100.7 ps of setup skew (k18). ``clkbuf_trunk_south``, a BUFx16f of the trunk,
drives the selector's branch alone: two delay buffers, then the selector's pin driver.
Probe f2 timed the top's t42 extraction with it swapped in place, the same footprint and
pins: to RVT it delays the selector's clock pin by 31.4 ps at SS, to LVT by 9.7 ps at SS
and 3.0 ps at FF, with the slope at the pin unchanged (28.64 ps at SS). Flat timing on t42's
netlist with the LVT buffer gave 92.4 ps for that pair in place of 101.1, a spread of 44.4
ps in place of 50.3, the same insertion (502.8 ps) and the same worst slack in each of its
four sessions but func:FF setup (227.7 in place of 229.3 ps). The functional ECO stage now
makes that swap, and checks first that the buffer drives the selector's clock pin through
three buffers alone. Swapped inside the incremental global route, its two nets came out
with no wires (a first try of t43), so the swap comes ahead of it and the two wires are
drawn again from their steps. [frozen] lists the buffer under except.

The result
----------

The finish stage read +8.67 ps of setup on its extraction and swapped no Vt (the first t43
build, with the seven nets alone, read +8.72 ps, release 1.1's figure). The routed top has
t42's cells: 18,927 routed cells, 3,590.2 um², 1,352 hold cells at the memories' inputs
(``runs/t43-cells.txt``, the same kinds and counts as ``runs/t42-cells.txt``). SLVT is
3.56% of the top's cells (674 of 18,927; release 1.1 3.57%) and 1.84% of the whole design.

t43 gives SIGNOFF PASS at the top with 31 checks (s72), and with the release bars (s73):

::

    PASS  frozen       6 of 6 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  routing      5 of 5 items passed, 363 s
    PASS  rtl          6 of 6 items passed, 1670 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tile_cycles=15360 synth_cells=14458 die_area_um2=70628 core_area_um2=68211 cell_area_um2=3590.2 wire_length_um=2.6597e+05 power_mw=179.45 period_ns=0.889 setup_slack_ns=0.008667 hold_slack_ns=0.012963 timed_endpoints=24959 exceptions=15 excepted_endpoints=995 max_delays_ns=0.889
    SIGNOFF PASS dfd_top: 31 passed; not applicable: antenna, rebuilt, faults

frozen counts 2 cells added, 1 removed, 1 resized (the trunk buffer), none moved, and 9 nets
rerouted (the stage's own report, which leaves out the new NOR2's net, counts 8). The wire
length is 265,972 um, the power 179.45 mW, and the static IR drop at the top 0.84% on VDD
and 0.79% on VSS, release 1.1's. The worst setup path, from the column reader's
``row_bank[2][5]`` to ``launch_low[54]``, has none of the rerouted nets on it; its 0.05 ps
against release 1.1 came with the two nets that the checker had routed again, through their
wires' neighbourhood, which was not traced further. The record was then renewed from t43
with ``--record --only`` on the size, placement, routing, slack, power, exception and bench
checks (s74).

The own checks on t43 (k23): scan shift, four-state, bus latency, targets and the IR budget
(top plus selector 1.296% on VDD and 1.164% on VSS) pass. Flat timing fails on the
selector's view alone:

::

    insertion 503.0 ps (limit 595), latest late arrival 543.4 ps, spread 44.6 ps (limit 100)
    setup skew on the worst path into a register: 92.0 ps (limit 100), g_cost[3].u_cost_station.data_out[61]_reg to u_selector/u_input.beat_q[253]_reg
    hold skew on the worst path into a register: -87.8 ps (limit 100), u_credit_station1.data_out[0]_reg to u_column_source.u_sequencer.credit[0]_reg
    FAIL: func:SS: u_selector registers clock at 473.3 ps, +4.2 ps from the pin (243.3) plus the view's mean latency (225.8), limit 2
    FAIL: func:FF: u_selector registers clock at 313.7 ps, +2.5 ps from the pin (171.9) plus the view's mean latency (139.3), limit 2

Flat setup is +8.7 ps (func SS) and hold +2.8 ps (func FF and shift FF), release 1.1's. The
selector's pin is 9.0 ps later at SS than in t42 (243.3 against 234.3 ps), and its
registers' offset from the pin plus the view stays +4.2 / +2.5 ps. ``make handoff`` passes
at every level (h12): every SDC within 0.001 ps of the constraints, and every view's ports
within its check.

Against release 1.1 (t37), three figures moved the wrong way: one cell more (+0.1 um²), 5 um
more wire, both the repair's own, and the top's setup margin at sign-off (+8.67 against
+8.72 ps). The register-pair skew (92.0 against 100.7 ps) and the spread (44.6 against 50.7
ps) improved, the power came out 0.02 mW lower, and every other figure of the README's
table of releases is release 1.1's. Against release 1.2 (t41), t43 is worse in the insertion, the
hold-side pair skew (-87.8 against -87.6 ps), the selector's SS figure, the top's hold
margin at sign-off, the SLVT share, the wire length, the power and the IR drop, and better
in the setup margins, flat hold, the register-pair skew, the spread, the cells and area,
the hold cells at the memories and the Vt swaps.

How it was run
--------------

The partitions are r18 and r19, unchanged since t42 (s64, s65; release bars s68, s69). The
top ran ``make VIEW_STAGE=final dfd_top-views`` in one checkout on t42's build folder, which
reran the functional ECO, finish and views stages (the stages before them were up to date).
The comment-only changes made after the first t43 build reran the functional ECO stage,
whose database came out the same byte for byte as a scratch run's, so the finish stage was
up to date. Sign-off (s72, and s73 with ``--release``, side by side at -j 5 each), the own
checks (k23) and ``make handoff`` (h12) ran one by one with make's commands, not as one
``make signoff``.

Release 1.3 is commit 1514b63, with t43 as its top. Its design and flow are those of
21eddca, and the commits after it up to 1514b63 change only documents and run records.

After release 1.3 the functional ECO's scripts were tidied (shared LEF and file reading in
``flow/dfd_top/feco_procs.tcl``, shorter comments). The stage ran again on the same build in
31 min and wrote the same database byte for byte, so the finish and views stages stayed up
to date.

What is open
------------

- The selector's view: its registers clock 4.2 ps (SS) and 2.5 ps (FF) after its pin plus
  its view, against 2 ps, the miss that releases 1.1 and 1.2 list (``signoff/pending``).
- The top's setup margin at sign-off is 0.05 ps below release 1.1's.
- The functional ECO stage's extra rounds for router violations, and the junction, short,
  vwire and via steps of the wire copy, did not run in t43.
