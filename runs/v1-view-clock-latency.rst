v1: partitions' clock latency, views against flat timing
=========================================================

The flat timing check of k9 (t24) prints the partitions' registers against the pin
arrival plus the mean latency that each partition's SS view measured. The slices came
out 9.3 to 9.6 ps later than that and the selector 3.8 ps earlier, and the cause had not
been traced. In v1 we loaded each partition as ``flow/abstract.tcl`` loads it (SS, its
extracted SPEF, propagated clock, the view-writing SDC) and the whole design as
``checks/flat_timing.tcl`` loads it, on the clean clone's t24 databases, and compared the
clock paths register by register. The sessions were run by hand in a scratch folder and
are not part of ``make``. FF, TT, shift mode and the memories' and clock gates' pins were
not traced.

Cause
-----

The view measures its latency with an ideal clock port, with no driving cell and no input
transition, so the first buffer behind the port sees only the slew of the partition's own
wire. In the flat design that buffer is driven by the top's BUFx4f branch buffer. At the
slice's first buffer the slew rises from 3.3/4.0 ps (early/late) to 33.2/38.5 ps, and at
the selector's from 49.2/54.7 ps to 97.7/106.5 ps, behind its 16.4 ps internal wire:

::

    view  3.35  11.43  24.43   24.43 ^ delaybuf_4_core_clk/Y (BUFx16f_ASAP7_75t_R)
    flat  3.35  12.07  39.45  272.13 ^ u_slice0/delaybuf_4_core_clk/Y (BUFx16f_ASAP7_75t_R)
    view  2.58  12.40  58.54   58.54 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_R)
    flat  2.58  15.31  79.69  286.88 ^ u_selector/clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_R)

The first buffer is 11 to 12 ps slower in the flat design, the second 0.2 ps (slice) and
1.1 ps (selector), and every later stage matches to 0.01 ps. The check's own column also
counts two things that pull its figure down. It adds the view's latency to the arrival at
the first cell behind the pin, after the partition's internal wire, but the view's latency
already includes that wire. And it takes the later of the two first loads, while 1,025 of
the slice's 2,126 registers hang off the earlier one.

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - u_slice0
     - u_selector
   * - slew at the first loads, flat against view
     - +11.52
     - +12.63
   * - later stages
     - 0.00
     - 0.00
   * - pin taken at the later of two first loads
     - -0.58
     - -0.01
   * - internal wire to the first load counted twice
     - -1.61
     - -16.42
   * - flat less view, as the check prints it
     - +9.33
     - -3.80

u_slice1 to u_slice3 come to +9.55, +9.52 and +9.61 ps, within 0.3 ps of u_slice0's
terms. The slew was confirmed by swapping it between the sessions. With the flat slews
put on the first loads, the standalone means go from 218.05 to 229.57 ps (slice) and from
221.96 to 234.59 ps (selector). With the view's slews put on them in the flat session,
u_slice0 goes from 448.29 to 436.77 ps and the selector from 435.44 to 422.81 ps.

Ruled out, each by measurement: the check and the view both take the midway of the early
and late arrival with the 5% derates (without derates the figures are +9.31 and -3.77 ps);
the sign-off SPEF equals ``6_final.spef`` at every level and corner apart from its date;
both sessions load the same Liberty files at SS with a propagated clock, and no SDC sets a
clock latency or an input transition. The top's own driving cell on ``core_clk`` moves
the partitions' pins and registers by the same 10 ps, and it accounts for the top's own
view (426.39 ps) against its registers in the flat design (436.36 ps).

Outcome
-------

The partitions' registers clock about 11.5 ps (slices) and 12.6 ps (selector) later than
the top's tree and ECO, which balance against pin plus view, assume. The flat check, which
times the real driver and the joined parasitics, is the faithful figure, and it passes on
t24 (setup +7.0 ps, hold +2.8 ps, pair skew 82.5 and -93.2 ps, k9). Its "flat less view"
column understates the error by about 2.2 ps (slices) and 16.4 ps (selector); it is
printed for information and decides nothing.

Nothing was changed. A view written with the top's slope on the partition clock port
(an input transition of about 35 ps, measured here at the slice's first buffer) would
remove most of the error, but the top's stages take the views as inputs, so that waits for
the next rebuild of the top. It is listed under the integration notes' hand-off files.
