p1 and p2: selector placement
=============================

The first placement of dfd_selector (p1) missed setup by 24.9 ps at SS. Every failing
path started at a configuration input and ended in a decision register:

.. code-block:: text

   tns max -43.07
   wns max -24.86
   Startpoint: cfg_conf_threshold[0] (input port clocked by core_clk)
   Endpoint: g_case[0].u_case.low_confidence_reg
        444.00  444.00 v input external delay
       134.24  578.24 v _18901_/Y (OA211x2_ASAP7_75t_SL)

At that time the constraints gave every partition input half the period (444 ps), and
the threshold compare hung straight off the pins. The configuration is static while the
engine runs, so we registered ``cfg_weight`` and ``cfg_conf_threshold`` at the selector's
pins rather than ask for an exception. The bus plan then set the partition budgets from
the top's wires (200 ps on the cost inputs, 450 ps on the configuration, 150 ps on the
result), and the constraints take those values.

p2 is the same floorplan with the registered inputs and the bus-plan budgets. The worst
path is now inside the decision logic, from a radius group's runner-up to the
left-radius case's runner-up (12 levels, 783 ps arrival):

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 37.28
   worst slack min -6.64
   cells 13454  RVT 12290  LVT 1164  SLVT 0  SLVT share 0.0%
   Design area 4728 um^2 55% utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - p1
     - -24.9
     - -43.1
     - cfg_conf_threshold to low_confidence
   * - p2
     - +37.3
     - 0
     - group runner-up to case runner-up

Hold at FF is -6.6 ps with ideal clocks and is left for the clock tree stage. The IR
figure of the placement stage (0.25% on VDD) uses the timer's default activity, not the
workload, so it is an estimate. The picture is ``p2-selector-place.png``.
