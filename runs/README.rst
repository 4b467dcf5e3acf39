Runs
====

One row for each run that reached a stage worth recording. Timing is at SS (0.63 V,
100 C) in functional mode with 5% OCV and 27 ps setup uncertainty. Before clock tree
synthesis the clocks are ideal, so hold is reported but not repaired. Area is the placed
instance area, macros included. Overflow and DRC count are blank where the run stopped
before global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - p1
     - dfd_selector
     - placement
     - -24.9
     - -43.1
     - -10.2
     -
     -
     - 4,728
     - `p1-p2 selector placement <p1-p2-selector-place.rst>`_
   * - p2
     - dfd_selector
     - placement
     - +37.3
     - 0
     - -6.6
     -
     -
     - 4,728
     - `p1-p2 selector placement <p1-p2-selector-place.rst>`_
   * - p3
     - dfd_slice
     - placement
     - +4.6
     - 0
     - -13.3
     -
     -
     - 3,840
     - `p3 slice placement <p3-slice-place.rst>`_
