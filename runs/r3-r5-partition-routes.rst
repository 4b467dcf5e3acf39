r3 to r5: the resized partitions routed
========================================

r3 (slice) and r4 and r5 (selector) route the partitions after the changes of s1 and
c3 to c6: cores sized for the routed utilisation, ``scan_en`` buffered, port buffers,
memories on their own clock buffers. Detailed routing ran on 6 threads, next to other
runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Global route WNS / TNS / hold (ps)
     - Detailed route
     - Final WNS / hold (ps), extracted
     - Clock max / spread (ps)
     - Utilisation
     - Time
   * - r3
     - slice
     - -3.9 / -15.9 / +6.1
     - 0 violations, 86,773 um
     - +2.05 / +2.47
     - 261.2 / 31.2
     - 53%
     - 59 min, 8.3 GB
   * - r4
     - selector
     - not kept
     - 1 violation, database lost
     - -
     - -
     - -
     - 66 min
   * - r5
     - selector
     - +8.5 / 0 / +6.1
     - 0 violations, 113,286 um
     - +18.45 / +1.61
     - 271.1 / 27.8
     - 55%
     - 51 min, 8.6 GB

r4 ended with one violation, and the route stage stopped before it saved the database:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:candidate_costs\[128\] inst:u_context.u_upper_memory.u_ram
     bbox = (37.4760, 23.7600) - (37.5000, 23.8080) on Layer M4
   Error: route.tcl, 70 routing checks failed:

The upper-row memory (2.16 to 23.76 um) and the pass-2 cost memory (from 23.76 um) were
abutted, and the router left a wire at their shared corner. The selector's memories are
now a macro halo (2.16 um) apart, the route stage saves its database before its checks,
and it runs the detailed router again, up to twice, when violations remain. r5 got to 0
violations in its own passes (4, 3, 3, then 0).

The first final report of r3 read -26.8 ps, on the flow-only ``scan_en`` bound (0 ps
after the mean register arrival) at the clock gates. The finish stage now puts
``scan_en`` back under case analysis for its reports, as sign-off reads the constraints,
and the same database reads +2.05 ps.

Stage stamps were rewritten by hand twice in this pass, where a change could not alter a
database that existed: the slice's route stamp after the route stage gained its
save-before-check and repair passes (the slice routed with no violation), and every stamp
of both partitions when the stamps stopped hashing ``flow/flow.mk``. The clock tree stage
was rerun after its memory-port change, and its database came out byte for byte the same
(sha256 d933f193...). A clean ``make signoff`` rebuilds all of it.
