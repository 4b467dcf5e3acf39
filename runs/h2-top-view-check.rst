h2: the view check on the top
=============================

The hand-off view check passed on both partitions but stopped on the top at every corner:

.. code-block:: text

   Error: handoff_views.tcl, 149 can't use non-numeric string as operand of "-"

An output's hold difference was taken as the view's slack less the netlist's whenever
``slack_difference`` did not return ``Inf``, and it returns 0 when both sides are ``none``.
In functional mode the top's 13 ``scan_out`` ports are false paths, so both slacks of
``scan_out[0]`` were ``none`` and the subtraction failed. The partitions have no output
without a path, so they never reached that line. The check also counted an input that
neither side times as a difference of 0, and it dropped the clock pins without a word.

Fix
---

Each side of each port is now sorted before any arithmetic. Reasons are taken from the
SDC that both sides are timed with.

.. list-table::
   :header-rows: 1

   * - Port side
     - Result
   * - A slack on both sides
     - compared, within 1 ps (an output's hold is reported only)
   * - Untimed on both sides
     - ``UNCOMPARED``, with the SDC command that removes it, or "no timed path"
   * - Clock source or inout
     - ``UNCOMPARED``
   * - Under a ``-ignore_clock_latency`` bound
     - ``UNCOMPARED``, with both slacks
   * - Timed on one side only
     - ``MISS``
   * - Slack not a number, wrong field count, port missing from either side
     - ``MISS``
   * - No port compared at all
     - ``MISS``

``Inf`` (OpenSTA's unconstrained slack) counts as untimed. ``make handoff`` now prints the
``UNCOMPARED`` lines with the misses. A check that stops on a Tcl error still exits
non-zero, as before. The new cases were seen to work on a copy of the slice's SS table
with ``Inf``, ``abc``, an empty row, a removed port and an extra port (5 misses), with
the table emptied (146 misses) and with it deleted (Tcl error, exit 1).

Run
---

Run h2 used scratch copies of the finished top of t20-eco1 (its netlist, SPEF, views and
hand-off SDC) and of the partitions' hand-off files from h1. The partitions pass with the
same figures as in h1. The slice lists ``core_clk`` and ``scan_en`` as not comparable, and
the selector lists ``core_clk``, ``scan_en`` and its 32 unconnected ``cost*_data`` inputs.

On the top, 189 ports are compared and 32 are listed: ``core_clk`` and ``fab_clk``,
``scan_en``, ``test_mode`` and ``scan_in`` (case analysis or no timed path), ``scan_out``
(false path), ``ahb_htrans[0]`` (no timed path) and ``core_rst_n``. The top then fails on
nearly every port:

.. code-block:: text

   handoff views dfd_top SS: 221 pins, 189 ports compared, 32 listed as not comparable, worst difference
   inputs setup 30.565 ps (ahb_haddr[10]), hold 33.110 ps (ahb_haddr[2]), outputs setup 37.886 ps (ahb_hresp);
   outputs' hold up to 57.456 ps better in the view (ahb_hrdata[1]); 301 misses: FAIL

These misses are real. The top's SDC sets the BUFx4 driving cell on every input, clocks
included, even when the views are written, while the partitions' SDC leaves it out then.
``write_timing_model`` therefore put the driver into every arc. In the session that wrote
the view, the ``fab_clk`` pin itself takes 25.9 ps and ``delaybuf_0_`` after it 39.7 ps,
against 0 and 34.0 ps in the netlist timing, so the AHB registers clock about 30 ps later
in the view. To confirm this, the top's views were written again from t20-eco1's
database in a scratch folder with ``set_driving_cell`` under the same ``writing_views``
guard as the partitions', and checked again.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS as written
     - SS without driver
     - FF as written
     - FF without driver
     - TT as written
     - TT without driver
   * - Inputs' setup
     - 30.565
     - 0.001
     - 9.204
     - 0.001
     - 16.178
     - 0.001
   * - Inputs' hold
     - 33.110
     - 0.001
     - 9.998
     - 0.001
     - 17.090
     - 0.001
   * - Outputs' setup
     - 37.886
     - 2.346
     - 11.597
     - 2.033
     - 19.934
     - 2.135
   * - Outputs' hold, view better by up to
     - 57.456
     - 36.769
     - 24.741
     - 19.856
     - 33.803
     - 25.752
   * - Misses
     - 301
     - 1
     - 288
     - 1
     - 297
     - 1

The miss that remains is ``tile_tready``'s setup (view 269.475 ps, netlist 267.129 ps at
SS). A BUFx2 drives that port with a 91.6 ps slew, so its table is steep between the
indices that the load falls between (about 2.5 ps per fF), and the interpolation is more
than 1 ps off.

``core_rst_n`` is listed at every corner. Its setup is bounded by ``set_max_delay
-ignore_clock_latency`` and its hold is a false path. The view reads its setup 421.2 ps
better than the netlist at SS (655.446 against 234.267 ps), 246.9 ps at FF and 310.5 ps
at TT, because the view's arc includes the clock latency that the bound leaves out. The
integration notes now ask the SoC team to bound the pin themselves.

Not done
--------

The guard on ``set_driving_cell`` in the top's SDC is not committed. The SDC is an input of
every stage of the top, so the change would rerun the top from the floorplan. Until the
top's views are written without drivers, its hand-off fails on 288 to 301 misses. The
1 ps limit was left as it is, so ``tile_tready`` stays a miss. ``make handoff`` was not
run in one piece, and nothing in ``build/`` was changed.
