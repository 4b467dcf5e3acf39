t1 to t4: the top's clock trees
==================================

The top's tree was first built on interim partition views, to find its faults before the
partitions were routed. None of these runs reached routing.

t1 used views written from the partitions' placed databases. The tile banks' clock pins
went onto a ``fab_clk`` leaf, because the stage hung each memory on the nearest ungated
register leaf of any clock:

.. code-block:: text

   cts: u_column_source.u_bank_array.g_bank\[0\].u_bank.u_sram.u_ram/clk beside clknet_4_14__leaf_fab_clk_regs
   [INFO RSZ-0094] Found 7854 endpoints with setup violations.
          0* | ... | -5166.312 |  -617055.8 | ...

The stage now takes a memory's clock port before the build and hangs it only on a leaf that
reaches the same port. The placed views also gave the slice a clock tree path of 820 ps
(its unbuffered clock net), so the tree builder delayed the top's registers by a chain of
delay buffers longer than the old 32-stage trace limit. Views for the top now come from
the partitions' clock tree stage (``VIEW_STAGE=cts``, 256 ps for the slice and 273 ps for
the selector at SS) or from the finished databases.

t2 and t3 used the clock tree views. The tree met every partition's clock pin late, and
the top's registers were delayed to match:

.. code-block:: text

   PIN u_slice3/core_clk 436.95        (port 47, wire buffers 64, H-tree 108, leaf 65, wire buffers 120 ps)
   PIN u_selector/core_clk 439.87
   REGS n=5003 min=606.7 med=670.2 max=789.7
   [INFO CTS-0036]  inserted 77 delay buffers
   [INFO RSZ-0032] Inserted 4217 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The stock tree puts the partitions' clock pins on its macro tree together with 73 clock
gates, clustered four at a time over 346 um, and its long-wire repair adds about 120 ps of
buffers ahead of each pin. With the partitions' own 245 to 275 ps, their registers sit at
about 690 ps, over the 595 ps across the hierarchy, and the gated registers of the top
spread from 607 to 790 ps. Macro clusters of one crashed the tree builder (segmentation
fault), so that setting was dropped.

Most hold repair went to the scan inputs of the top's chains, which are stitched by
location across leaves 180 ps apart. For the flow, hold at the scan inputs of the top is
now left to the shift-mode sign-off (a flow-only exception in the top's functional SDC).

What the top needs, and did not get in this pass, is a trunk of its own from the
southwest corner to the partitions' clock pins, with the register tree delayed to match,
as the plan describes. The partitions' pins face the spine, but the selector's clock pin
is on its south edge, which no channel reaches while the south slices sit on the core's
edge. The final top was therefore built with the stock tree, and its insertion stands as
a listed miss.

t4 is the top on the partitions' finished views, with hold repair allowed 60% of the
instances and the tree's budget check reporting instead of stopping
(``clock_budgets_stop 0``), so that the top could be routed and measured:

.. code-block:: text

   core_clk at ss, 5003 registers: max 878.7 ps  mean 789.0 ps  min 670.7 ps  spread 207.9 ps
   cts: not stopping: clock insertion 878.7 ps is over the budget of 595 ps
   cts: not stopping: clock skew 207.9 ps is over the budget of 100 ps
   [INFO RSZ-0032] Inserted 7836 hold buffers.
   worst slack max -546.55        (test_mode to u_control.u_ahb_regs.ahb_hrdata[1]_reg)
   worst slack min -159.07
   cells 24488  SLVT share 1.9%, 80% of the top's rows

The worst setup paths start at ``test_mode``, whose flow-only bound is taken from the
core clock's mean arrival (789 ps) and which then crosses into the fabric domain. They do
not exist for sign-off, where ``test_mode`` is held at 0, but the repair spent its effort
on them. The flow should give ``test_mode`` no timing at all.

The first route of t4 stopped at legalisation after the repair on global-route parasitics
(177 slew and 9 capacitance violations, 255 buffers):

.. code-block:: text

   [INFO DPL-0035]  wire12301
   [ERROR DPL-0036] Detailed placement failed.

A repair buffer on a net that crosses a partition lands over it, and the nearest row can
be half a slice away, beyond the default reach of 27 um. The top's route hook now lets
legalisation move cells up to 108 um, and the route was restarted from the same tree.
