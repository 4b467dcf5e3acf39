s3 and s4: full sign-off runs of the routed partitions
=======================================================

s3 is ``signoff run signoff/dfd_selector.toml -j 4 --record`` on r5, and s4 is
``signoff run signoff/dfd_slice.toml -j 3`` on r3, after the testbench and RTL fixes of
s1 and the slice's ``--record`` run s2. Both ran next to the top's flow.

.. code-block:: text

   SIGNOFF PASS dfd_selector: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL dfd_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 58 pins over; worst u_kernel_store.g_beat[0].part[22]_reg/SE 0.3647 ns (at most 0.32)
           fail slew/func/FF: 60 pins over; worst u_kernel_store.g_beat[0].part[22]_reg/SE 0.3803 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (s4)
     - Selector (s3)
   * - Setup slack, worst corner
     - +2.05 ps
     - +18.45 ps
   * - Hold slack, worst corner
     - +2.47 ps
     - +1.61 ps
   * - Utilisation
     - 53.1%
     - 54.9%
   * - Clock latency, mean at SS
     - 243.8 ps
     - 255.5 ps
   * - Clock skew
     - 31.2 ps
     - 27.8 ps
   * - Port skew
     - 17.4 ps
     - 14.7 ps
   * - IR drop
     - 0.18% (1.23 mV)
     - 0.46% (3.19 mV)
   * - Power (workload)
     - 16.6 mW
     - 32.1 mW
   * - Wire length
     - 86,774 um
     - 113,287 um
   * - Gate-level runs
     - 22 of 22
     - 22 of 22
   * - DRC markers in rules that stock blocks break too (not judged)
     - 20,261
     - 15,642

The selector's first s3 attempt stopped at the structure check on 32 unread inputs, the
eight fraction bits of each cost beat. The specification's selector uses the cost shifted
right by 8, so they are listed under ``[[allow]]`` with that reason.

The slice's slew miss is on one leaf net of the ``scan_en`` tree, which drives 58 SE pins
of the kernel store. The flow's repair saw it at 320 ps or under with its own parasitics.
A scripted ECO on the routed database (extraction, ``repair_design`` with the placed cells
locked, incremental global route, detailed route) found the net and added one buffer, but
the incremental detailed route then rerouted the whole slice with 523,652 violations and
crashed (checkConnectivity break on ``col_data[23]``), so it was dropped. The miss stands in
``signoff/pending``. A repair margin on slew in the flow, or the ECO with the router's
guides kept, is the next step.

Both runs drew DRC windows (36 of 90 and 36 of 108) and left the SRAMs as black boxes,
since the kit has no layout for them. Antennas are not judged, because the kit has no
antenna rules. Every timing and power figure through an SRAM rests on its typical-only
view and is an estimate.
