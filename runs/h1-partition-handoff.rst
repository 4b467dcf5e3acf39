h1: the partitions' hand-off checks
===================================

The hand-off constraints used to source ``/opt/signoff/sdc.tcl`` and call
``at_mean_arrival``, which needs the block's layout and a file that the SoC team does not
have. ``make handoff`` now writes an SDC for each mode and corner with the reference
register's clock arrival resolved to numbers (``flow/handoff_sdc.tcl``), and checks the
SDC, the LEF and the Liberty views of every level (integration notes, section Hand-off
files).

Run h1 was ``make handoff-dfd_slice handoff-dfd_selector`` on the finished slice and
selector databases in ``build/``, with ``FLOW_BUILD`` set to a folder that links them,
because the top was being rebuilt in ``build/`` at the time. It took 14 min 32 s on 4
threads. Both partitions pass.

.. code-block:: text

   handoff sdc dfd_slice func SS: 146 ports, worst difference setup 0.001 ps (col_data[24]), hold 0.001 ps (col_data[55]), 0 over 1.0 ps: PASS
   handoff views dfd_slice SS: 146 pins, 145 ports timed, worst difference inputs setup 0.001 ps (col_data[20]), hold 0.000 ps (-), outputs setup 0.593 ps (cost_data[60]); outputs' hold up to 26.019 ps better in the view (cost_data[28]); 0 misses: PASS
   handoff views dfd_selector SS: 322 pins, 321 ports timed, worst difference inputs setup 0.001 ps (cost0_data[14]), hold 0.001 ps (cfg_weight[0]), outputs setup 0.504 ps (res_data[8]); outputs' hold up to 42.410 ps better in the view (res_data[23]); 0 misses: PASS

.. list-table::
   :header-rows: 1

   * - Figure, worst over func and shift at SS, FF and TT
     - dfd_slice
     - dfd_selector
   * - Port slack, hand-off SDC against the project's (ps)
     - 0.001
     - 0.001
   * - Input setup and hold, view against netlist (ps)
     - 0.001
     - 0.001
   * - Output setup, view against netlist (ps)
     - 0.594
     - 0.504
   * - Output hold, view better than netlist, SS / FF / TT (ps)
     - 26.0 / 12.3 / 16.9
     - 42.4 / 20.6 / 27.9
   * - LEF pins off their edge or layer, Liberty pins without limits
     - 0
     - 0

Each SDC's reference register differs by mode and corner, as at sign-off, which reads
each corner in a session of its own. The slice's in functional mode at SS is
``column[70]_reg/CLK`` (222.8 ps early, 264.4 ps late), and the selector's is
``u_decision.res_data[24]_reg/CLK`` (236.9 ps early, 278.8 ps late).

The port slack is taken from the worst path from each input and to each output. OpenSTA's
own slack property of a port gave the selector's unconnected inputs ``cost0_data[0]`` to
``cost3_data[7]`` a setup slack of -478.8 ps at SS with no path behind it, and the view
check first failed on those 32 inputs for that reason.

Both checks were seen to fail. The slice's functional SDC at SS with the ``-max`` input
delay of ``col_data[5]`` moved by 10 ps:

.. code-block:: text

   col_data[5]      setup hand-off    473.927  project    483.927
   handoff sdc dfd_slice func SS: 146 ports, worst difference setup 10.000 ps (col_data[5]), hold 0.001 ps (col_data[55]), 1 over 1.0 ps: FAIL

The slice's SS view with the rise setup constraint of ``col_data[3]`` raised by 20 ps
(-87.31 to -67.31 ps), and its LEF with ``slice_id[1]`` moved from M5 to M4:

.. code-block:: text

   MISS pin slice_id[1] is on M4, not M5
   MISS col_data[3] setup slack: view 464.945 ps, netlist 484.123 ps
   handoff views dfd_slice SS: 146 pins, 145 ports timed, ... 2 misses: FAIL

The views carry no derates, which ``write_timing_model`` leaves out. Timed with the
project's 5% derates, the slice's view read its inputs up to 22.9 ps better in setup
(``slice_id[0]``) and 18.7 ps in hold (``slice_id[1]``) than the netlist at SS, because a
setup or hold constraint is not derated. That figure comes from one timing of the view with
derates in the same run and is not part of the check.

Not run: the top's hand-off, which waits for the top's rebuild, and ``make handoff`` in one
piece.
