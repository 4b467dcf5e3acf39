Verification
============

Reference model and test data
-----------------------------

The reference model in ``model/dfd_model.py`` is written from the interface specification
alone (sections Tile stream, Depth stream and Computation). It takes a frame's tiles in
stream order from tile (0, 0), each as a 64x64 left and a 64x64 right half-tile, together
with the 64 kernels and the configuration (OX, OY, ZONE0 to ZONE2, WEIGHT and
CONF_THRESHOLD). It returns the 225 depth words of every tile in output order. The window
costs are computed with numpy for a whole tile at once. The decision then walks the windows
in raster order, because each window needs the radius and confidence of its left and upper
neighbours, which may sit in the previous tile or in the tile row above.

Every tile result also keeps its zone and the 27-bit costs of all 16 candidates, and can
pack the 64-bit cost beat that slice ``s`` sends for a window in pass ``p`` of a given
frame. We read the slice id as the radius, so that beat carries the cost of candidate
``4 p + s``. Slice and selector testbenches can therefore check their own ports against the
same model.

Generators
~~~~~~~~~~

The testbench and the model make the same pixels and kernels from a few seeds, so a case
file needs to carry only the configuration and the expected depth words. All arithmetic is
on unsigned 32-bit words, modulo 2^32.

.. code-block:: text

   mix(x):        x ^= x >> 16; x *= 0x7FEB352D; x ^= x >> 15; x *= 0x846CA68B; x ^= x >> 16
   pixel(seed, tile, half, row, col)
                = mix(seed ^ mix(tile*131072 + half*65536 + row*256 + col)) >> 22
   coefficient(kseed, kshift, k, n)
                = mix(kseed ^ (k*32 + n)) >> kshift

``tile`` counts tiles from the frame's first, ``half`` is 0 for the left half-tile and 1 for
the right, and ``row`` and ``col`` index the 64x64 half-tile. ``k`` is the kernel address
and ``n = 5 i + j`` the tap. A ``kshift`` of 24 gives full 8-bit coefficients and larger
shifts give smaller ones. For example, ``mix(1)`` is 0x688990C0 and
``pixel(0x1234, 0, 0, 0, 0)`` is 865.

Case files
~~~~~~~~~~

A case is a file ``tests/cases/NAME.hex`` that ``$readmemh`` reads directly, with one
32-bit word per line in hex and no comments. The testbench loads every kernel through
KERNEL_DATA and KERNEL_COMMIT, writes the configuration, enables the engine and sends
tiles 0 to N-1 of one frame, then compares every depth word with the file.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0, 1, 2
     - seed, kseed, kshift
   * - 3, 4
     - OX, OY
   * - 5, 6, 7
     - ZONE0, ZONE1, ZONE2
   * - 8, 9
     - WEIGHT, CONF_THRESHOLD
   * - 10
     - Number of tiles N
   * - 11 to 15
     - 0
   * - 16 onwards
     - 225 N depth words, tile by tile in output order

The cases are written by ``python3 model/make_cases.py``, which also prints a summary of
each one. Apart from ``zones``, the cases put the optical centre at the frame centre
(OX = 1020, OY = 780). Thresholds ZONE0 to ZONE2 are 1,300,000, 1,500,000 and 2,000,000
in ``workload`` and ``saturate``, and 600,000, 1,000,000 and 1,400,000 in ``frame_edge``.

.. list-table::
   :header-rows: 1

   * - Case
     - Tiles
     - Seeds and kshift
     - WEIGHT, CONF_THRESHOLD
     - Purpose
   * - workload
     - 4
     - 0x1234, 0x1, 29
     - 96, 250
     - General traffic. LEFT_USED, UPPER_USED and LOW_CONFIDENCE are each set on 43 to
       54 % of the windows, five candidates win at least a dozen windows, and the tiles
       fall in zones 2, 1, 1 and 0.
   * - saturate
     - 2
     - 0xBEEF, 0x1, 24
     - 64, 20
     - Full-range coefficients. C saturates at 65,535 on 96 % of the candidate costs,
       which leaves many ties, and cost bits 0 to 25 all toggle.
   * - frame_edge
     - 36
     - 0x5A5A, 0x5EED, 29
     - 160, 120
     - The first tile row and tiles (0, 1) and (1, 1), which take their upper neighbours
       from the row above (24 of their 30 top windows use that term). The tiles cover all
       four zones.
   * - zones
     - 4
     - 0x0F0F, 0xC0FFEE, 29
     - 80, 100
     - Centre (30, 30) gives d2 = 0, 3600, 14400 and 32400 on tiles 0 to 3. ZONE0 to ZONE2
       are 32400, 14400 and 3600, so every threshold is met with equality and the list is
       in descending order. The tiles land in zones 0, 1, 2 and 3 only if each threshold
       is counted with ``>=``.

No case sets bit 26 of a window cost, because uniform 10-bit pixels keep every window
below 2^26 (the largest in ``saturate`` is about 37.5 million). CONFIDENCE reaches at most
17,065 in the cases, so its saturation is checked only by the model tests.

Model tests
~~~~~~~~~~~

``tests/test_model.py`` pins the model to small examples worked by hand: the generators
against reference values, a centre tap of 128 that halves the left half-tile, the filter
orientation, a window cost and its C, the kernel address of each zone, saturation of C,
the penalty terms, ties (the lowest candidate wins), saturation of CONFIDENCE, the
threshold at equality, neighbours at the frame edges and across tile boundaries, zone
thresholds at equality and out of order, and the bit layouts of the depth word and the
cost beat. It also regenerates every case from its header, compares the result with the
file, and checks that each case still covers what the table above claims.

Top-level testbench
-------------------

``tb/dfd_tb.sv`` drives dfd_top through its ports only, as the front end, the depth sink
and an AHB-Lite master would, and checks every depth word against a case file. It was
written from the interface specification. The sign-off tool builds it with Verilator and
runs it once for each run below (``design.json``), and ``tb/run_bench.sh`` does the same
by hand. A run passes when its last line is ``BENCH PASS``. RTL assertions in the tile
input (no write queue overflows, and ``tile_tready`` is high whenever a slot is free) and
in the depth output (no buffer overflow) fail a run too. They check only once
``core_rst_n`` has been released at the pin, because a partition's gate-level runs start
the top's RTL from random state. For the same reason the testbench checks no depth word
taken while ``core_rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - workload
     - workload
     - Front end at one beat a clock with no gaps and the sink always ready. Every tile
       must end exactly 15,360 clocks after the one before, and the run prints
       ``FIGURE tile_cycles``. It gives the activity for power.
   * - stalls
     - workload
     - Random and long ``depth_tready`` stalls and random ``tile_tvalid`` gaps. Exactly
       225 words a tile, ``depth_tlast`` on the last, nothing repeated or lost.
   * - config_while_running
     - workload
     - Configuration, staging and commit writes while enabled get ERROR and change
       nothing. A staging write right after a commit, and a configuration write right
       after an enable, get ERROR.
   * - core_reset
     - workload
     - ``core_rst_n`` alone in mid-tile and in mid-commit. Port behaviour in reset, the
       ERROR answers while the core is in reset, then results after re-commit and
       re-enable.
   * - fab_reset
     - zones
     - ``ahb_hresetn`` alone in mid-traffic and in mid-commit. The tile in progress
       finishes, the engine then stays idle, and the registers read their reset values.
       While the finishing tile waits in its last pass (the sink holds its first word),
       different kernels are committed after the reset. The tile must still match the
       case file, because kernels apply from the next tile.
   * - reset_first_cycle
     - workload
     - An AHB write and a read in the first cycle after each reset ends, and STATUS at 0
       in the first cycle after a fabric reset.
   * - reset_min
     - zones
     - Both resets at their minimum length, alone and together, at every other cycle
       offset of an enable's and a commit's handshake, each followed by a checked tile.
   * - realign
     - workload
     - A core reset after beat 700 while the front end keeps its place. The input discards
       until ``tile_tuser``. A misplaced ``tile_tlast`` and a stray ``tile_tuser`` set
       FRAME_ERROR without losing the count.
   * - saturate
     - saturate, margins
     - Saturated costs, then a second frame without a reset on new settings and kernels
       whose candidates score close together (median confidence 132), so that the
       runner-up's low bits decide the confidence.
   * - frame_edge, zones
     - as named
     - Upper neighbours from the tile row above, and four zones.

Known gaps
~~~~~~~~~~

* ``reset_min`` covers the even or the odd handshake offsets, depending on its seed; the
  registered run covers one set only, to keep all runs under 40 seconds.
* TAG_ERROR cannot be provoked from the ports, because all four slices see the same
  columns, so the selector's tag check and the cost beat's FRAME and TILE_Y fields are
  not exercised. The mutant runs leave survivors there (``dfd_selector_input``
  ``tags_differ``, ``dfd_slice_window`` ``frame`` and ``tile_y``). A selector bench that
  injects disagreeing beats would close this.
* Two mutants of the top's draw survive with no effect at the ports, by the following
  reasoning and a scratch simulation that counted the changed internal values. Neither
  argument is a proof.

  - The pass-0 cost memory's enable stuck at 1 (``dfd_selector_cost_store``) adds reads in
    passes 1 and 2. Its read data is used only in the clock after a pass-3 read, and the
    passes run in order, so an extra read never lands there (1,350 to 1,800 extra reads a
    run, none next to a pass-3 read).
  - The sequencer's pass bit inverted except at column 63 (``dfd_sequencer``) is wrong only
    on columns where nothing reads it. The sequencer reads the pass at the first column
    of a pass and at the last column of its last row, and the slices read the PASS tag
    only on a pass's first column.

* After a fabric reset, ENABLE and PENDING read 0 while the core may still finish its
  tile, so a commit is accepted then. A commit while that tile still sends columns
  stopped the simulation on the column source's assertion (kernel beats launched over
  pixel columns), in a scratch run outside the bench. The bench commits only while the
  tile waits for depth buffer room, where the design meets the specification. The
  interface specification now tells software to wait for BUSY at 0 after a fabric reset
  before it commits. The RTL is frozen and is not changed for this, and no bench run
  follows that rule through to a commit.
* ``COLUMNS_PER_CLOCK`` of 3 or 4 is not simulated at the top. The slice's 3 and 4 column
  modes were checked only in a unit bench that is not part of the repository.
* All runs together take 32 to 49 seconds depending on the machine's load, against the
  40 seconds that the sign-off tool asks for.

Checks on the netlists
----------------------

Four of the project's own scripts cover what the sign-off command does not. Each was seen
to fail on a damaged copy of its input, and each fails when it cannot run.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
   * - ``tb/scan/run_scan_shift.py``
     - Traces all 13 chains through the three levels' final netlists (length, clock,
       polarity, no chain mixing the clocks or ending on a synchronizer's first stage,
       every scan flop on a chain, each chain through the partition that the
       specification names), then shifts twice the longest chain through all of them at
       100 MHz in Verilator and compares every ``scan_out`` bit.
   * - ``tb/xcheck/run_xcheck.py``
     - Icarus, four-state, from all registers and memories at X: both resets at their
       minimum length, then ``tile_tready``, ``depth_tvalid``, ``depth_tlast``,
       ``ahb_hreadyout`` and ``ahb_hresp`` must be known in every cycle, and two STATUS
       reads must have no X bit. It runs on netlists, because the selector's RTL uses
       forms that Icarus 13 does not compile.
   * - ``checks/flat_timing.tcl``
     - Flat timing across the hierarchy and the clock report (see Flat checks).
   * - ``checks/bus_latency/bus_latency.py``
     - The bus latencies in a netlist simulation (see Flat checks).

The four-state check found ``depth_tlast`` unknown after reset until the first word, and
the depth port now clears it at reset. The first gate-level runs of the slice found the
RTL assertions firing on random state, which led to the pin-reset guard above.

Coverage of lines and branches (at least 90%) runs in CI at every level from RTL freeze on,
with the mutants.
