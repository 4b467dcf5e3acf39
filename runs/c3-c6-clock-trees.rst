c3 to c6: the selector's first clock tree and the memory and early-leaf buffers
=============================================================================

c3 is the selector's first tree, with the slice's settings (clusters of 10 sinks within
30 um, memories hung on the nearest ungated leaf after the build). It failed the
partition's skew budget:

.. code-block:: text

   core_clk at ss, 3166 registers: max 310.8 ps  mean 292.0 ps  min 257.5 ps  spread 53.4 ps
   Error: cts.tcl, 115 clock tree checks failed:
   clock skew 53.4 ps is over the budget of 40 ps

We dumped each register's arrival with its leaf net. Two causes stood out:

* The four leaves that took a memory's clock pin were the latest of all, 20 to 25 ps after
  the other leaves (``clknet_leaf_198``: 330 ps against 306 ps for a plain leaf). The SRAM
  pin and its wire load the leaf buffer.
* A few small branches were far ahead: one register on an upper level of the tree
  (``clknet_5_0__leaf``, 277 ps) and the three-register gated nets of
  ``u_context.g_column[11]`` (281 ps).

The tree stage now gives every memory a buffer of its own, a copy of the leaf's buffer
driven from the leaf buffer's input, so that the memory is clocked with the leaf and the
leaf keeps its load. After that, every leaf net whose registers are more than a third of
the skew budget ahead of the median register gets a clock buffer in front of them, for up
to three rounds (``insert_buffer -load_pins``). c4 is the selector with both:

.. code-block:: text

   cts: u_cost_store.g_pass\[0\].u_memory.u_ram/clk beside clknet_leaf_198_core_clk_regs
   cts: clknet_5_0__leaf_core_clk_regs at 258.3 ps, median 293.6 ps, one buffer added
   cts: clknet_1_0__leaf_u_context.g_column\[11\].gated_clk at 259.4 ps, median 293.6 ps, one buffer added
   core_clk at ss, 3166 registers: max 301.9 ps  mean 292.3 ps  min 284.1 ps  spread 17.8 ps
   worst slack max 15.88
   worst slack min 3.86

c5 and c6 are the trees of the resized partitions (slice 50.5%, selector 52%, see s1), with
``scan_en`` free in the flow:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Max arrival (ps)
     - Spread (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - c3
     - selector
     - 310.8
     - 53.4
     - (stopped)
     -
     -
   * - c4
     - selector
     - 301.9
     - 17.8
     - +15.9
     - 0
     - +3.9
   * - c5
     - slice
     - 272.5
     - 25.2
     - -14.0
     - -27.4
     - +4.5
   * - c6
     - selector
     - 308.4
     - 31.8
     - +1.5
     - 0
     - +3.1

Every figure is at SS with placement parasitics, and hold is the worst over SS and FF.
The slice's worst path is still the kernel register to the first multiplier stage
(``u_kernel_store.kernel[156]_reg`` to ``u_conv.column_rows[635]_reg``). In r2 the same
path went from -4.8 ps at global route to +7.8 ps after extraction, so the slice was
routed as it stands.

The selector's ``scan_en`` tree came out as a chain of 14 buffers (740 ps) rather than a
tree, because ``repair_design`` builds it for slew alone. It meets its bound and shift runs
at 100 MHz, so it was left as it is.
