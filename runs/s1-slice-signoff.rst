s1: first full sign-off run of the slice
=========================================

s1 is ``signoff run signoff/dfd_slice.toml -j 4`` on the finished r2 database (fill, GDS
and extraction added by the finish stage, 2 min 11 s). It took 29 minutes and ended in
SIGNOFF FAIL with 25 checks passed and three failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   6 of 13 items passed
           fail slew/shift/SS: 2148 pins over; worst u_kernel_store.kernel[41]_reg/SE 17.87 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=stalls,seed=2: fails from seed1, seed2, seed3, ones: BENCH FAIL at 0.445 ns:
                unexpected depth word 00000000
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dfd_slice: run once with --record, and commit it
   setup_slack_ns=0.007805 hold_slack_ns=0.002466 wire_length_um=85207 power_mw=16.628

With extracted parasitics the slice meets setup by 7.8 ps at SS and hold by 2.5 ps at FF,
against -4.8 ps at global route. The flow's own final report gives the same figures and a
register clock spread of 31.7 ps (max 266.1 ps).

Causes and fixes:

* ``scan_en`` had no buffer at all. The flow read the functional SDC, where ``scan_en`` is
  held at 0 by case analysis, so neither ``buffer_ports`` nor ``repair_design`` touched
  the net, and 2,148 SE pins hung on one wire. The flow now reads the functional SDC with
  ``scan_en`` free (``flow_scan_free``), bounded from the mean register arrival and with
  no hold check. Sign-off still reads the file with the case analysis. A first bound of
  444 ps put the clock-gate enable checks 22 ps short, because the gates are clocked about
  150 ps ahead of the registers, and repair spent SLVT buffers on them. The bound is now
  0 ps.
* ``scan_out[1]`` was driven straight by the last flop of its chain, which also feeds
  logic. Placement now runs ``buffer_ports`` at every level after the chains are
  stitched, where before only the top did.
* Every gate-level run failed in its first half cycle. The gate-level runs start with
  random or all-ones registers, so ``depth_tvalid`` can be 1 before the reset has passed
  its synchronizer, and the testbench checked that word. The specification now states
  that ``depth_tvalid`` is held at 0 from the fifth ``core_clk`` edge of a core reset and
  that a word taken before then is undefined. The testbench checks no word while
  ``core_rst_n`` is low, and still checks ``depth_tvalid`` from that edge on. All eleven
  RTL runs pass after the change (46.6 s).
* ``record`` needs ``runs/signoff.csv``, written by a run with ``--record``.

The routed utilisation came out at 55.6% (the placed database had 52.7%), because the
clock tree and the hold repair add about 5.5% to the cell area. The specification's 53% is
read as the routed figure, so the slice's floorplan is now sized at 50.5%, and the
selector's at 52% for its 55%.

Not judged by this run: antennas (the kit has no rules), the ``levels`` check (the slice
holds no hardened block), and the DRC deck's 11 rules that stock blocks break too (21,715
markers on 36 of 80 windows).
