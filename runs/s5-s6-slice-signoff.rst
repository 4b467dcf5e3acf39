s5 and s6: the slice signed off
===============================

s5 and s6 are ``signoff run signoff/dfd_slice.toml -j 4`` on the slice after its ECO (run
e1), in a separate checkout of the same commit. Its ECO database is the one that the ECO
stage wrote in a scratch folder, from the committed scripts and r3's routed database, and
make ran the finish and views stages on it there. s5
passed 26 checks and failed ``electrical`` only on the pending row for the slew item,
which had nothing left under it:

.. code-block:: text

   pending/slew/*: nothing fails under the pending row dfd_slice:electrical:slew/*: remove the row
   SIGNOFF FAIL dfd_slice (not signed off): 26 passed; failed: electrical

With the row removed, s6 (with ``--record``) gives:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 412 s
   PASS  electrical   13 of 13 items passed, 412 s
   PASS  ir           2 of 2 items passed, 979 s
   PASS  drc          3 of 3 items passed, 1216 s
   PASS  gatesim      22 of 22 items passed, 1244 s
   PASS  mutants      2 of 2 items passed, 1444 s
   figures: ... setup_slack_ns=0.005608 hold_slack_ns=0.001915 wire_length_um=86841 ...
   SIGNOFF PASS dfd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s4 (r3)
     - s6 (e1)
   * - Setup, SS (ps)
     - +2.05
     - +5.61
   * - Hold (ps)
     - +2.47
     - +1.92
   * - Worst slew, SS / FF (ps)
     - 364.7 / 380.3
     - 211.6 / 202.7
   * - IR drop, VSS / VDD
     - 0.18%
     - 0.176% / 0.139%
   * - Clock port skew, SS (ps)
     - -
     - 17.2 (at most 44.5)

``record`` was not compared in s6, because that run wrote the figures, and
``runs/signoff.csv`` carries them now. The top's sign-off and flat timing still read the
slice's views from r3, because the top was built on them; its next build takes the
views of e1.
