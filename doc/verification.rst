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
   * - 11
     - 0, or 1 + the address of a kernel whose coefficients are all 0
   * - 12 to 15
     - 0
   * - 16 onwards
     - 225 N depth words, tile by tile in output order

The cases are written by ``python3 model/make_cases.py``, which also prints a summary of
each one. Apart from ``zones``, the cases put the optical centre at the frame centre
(OX = 1020, OY = 780). Thresholds ZONE0 to ZONE2 are 1,300,000, 1,500,000 and 2,000,000
in ``workload``, ``saturate`` and ``cleared_kernel``, and 600,000, 1,000,000 and 1,400,000
in ``frame_edge``.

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
   * - cleared_kernel
     - 1
     - 0x1234, 0x1, 29
     - 96, 250
     - The workload's first tile after kernel 45 has been committed from the staging
       buffer at its reset value, so all its coefficients are 0. Kernel 45 (candidate 13)
       wins 210 of the tile's windows in ``workload``, and 223 of the 225 depth words
       differ between the two cases.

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
by hand (given parts of run names, it runs only the runs that match one of them). A run passes when
its last line is ``BENCH PASS``. RTL assertions in the tile input (no write queue
overflows, and ``tile_tready`` is high whenever a slot is free), in the column source (no
kernel beat over a pixel column) and in the depth output (no buffer overflow) fail a run
too. They check only once ``core_rst_n`` has been released at the pin, because a
partition's gate-level runs start the top's RTL from random state. For the same reason the testbench checks no depth word
taken while ``core_rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - workload
     - workload
     - Front end at one beat a clock with no gaps and the sink always ready. Every tile
       must end exactly 15,360 clocks after the one before (15,360 times
       ``CLOCKS_PER_COLUMN``), and the run prints ``FIGURE tile_cycles``. It gives the
       activity for power.
   * - stalls
     - workload
     - Random and long ``depth_tready`` stalls and random ``tile_tvalid`` gaps. Exactly
       225 words a tile, ``depth_tlast`` on the last, nothing repeated or lost. Then a
       second frame after a disable and an enable, in which tiles 1 and 2 are held at
       their last beat until the tile before has left, tile 2 one clock longer than tile 1,
       so that tiles start after an idle gap on both clock parities. The second frame's top
       windows must take no upper term, although the first frame has left its bottom
       windows in the upper-row memory.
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
       While the finishing tile waits in its last pass (the sink holds its first word), a
       garbage kernel of its focus 3 is committed after the reset. The tile must still
       match the case file, because kernels apply from the next tile. When that commit is
       acknowledged is checked by ``fab_reset_commit``.
   * - fab_reset_commit
     - workload, cleared_kernel
     - ``ahb_hresetn`` alone 1,000 clocks into a tile (tile clocks count from its last
       input beat), then a request later in that tile while it finishes. The commits are
       written in the first transfer after the reset (fabric cycle 1, tile clock about
       1,016), at tile clocks 3,000, 7,700 and 15,000 of the column phase, and after the
       columns while the sink holds the last 25 depth words. The enables are written at tile clock 1,500 and after the columns. Each
       request must keep PENDING at 1 until every depth word of the tile has left. After an
       enable, STATUS must then show the count and the error flags cleared. After a commit
       the engine is enabled again. Either way the next tile is checked, and the commits
       move kernel 45 between the workload's coefficients and zeros (the staging buffer's
       reset value), so every tile must match ``workload`` or ``cleared_kernel`` as the
       last acknowledged commit left the kernel.
   * - reset_first_cycle
     - workload
     - An AHB write and a read in the first cycle after each reset ends, and STATUS at 0
       in the first cycle after a fabric reset.
   * - reset_min, two runs
     - zones
     - Both resets at their minimum length, alone and together, at every offset of an
       enable's and a commit's handshake, from the cycle that accepts the request to one
       cycle after PENDING is seen at 0. Each run measures both handshakes first, and
       covers the even offsets (``+offsets=even``) or the odd ones (``+offsets=odd``). Both
       take the same seed, so they measure the same spans (8 and 12 fabric cycles) and
       together cover offsets 0 to 13. Each reset kind at each offset, after one hit on an
       enable and one on a commit, is followed by a checked tile, 42 tiles in all.
   * - realign
     - workload
     - A core reset after beat 700 while the front end keeps its place. The input discards
       until ``tile_tuser``. A misplaced ``tile_tlast`` and a stray ``tile_tuser`` set
       FRAME_ERROR without losing the count.
   * - cases
     - saturate, margins, frame_edge, zones
     - One frame of each case after a single boot, each on its own settings and kernels.
       Saturated costs, then without a reset a tile on kernels whose candidates score close
       together (median confidence 132), so that the runner-up's low bits decide the
       confidence. Then upper neighbours from the tile row above, and four zones.
   * - slot_handover
     - workload
     - Tiles (0, 0) and (1, 0) back to back, then a disable that takes effect at a
       ``fab_clk`` edge inside one chosen core cycle near the end of tile (0, 0), at
       offsets -18 to 6 from ``CLOCKS_PER_TILE`` after the clock of tile (0, 0)'s last
       beat, one clock further in each trial. Then the same 25 trials with a fabric reset
       of minimum length. Fabric edges fall in only four core cycles of nine, so the source
       starts up to eight clocks late until one lies inside the target cycle, at least
       0.1 ns from both core edges. Tile (0, 0) must leave in full before the disable is
       acknowledged (before the engine reads idle, after a reset), and tile (1, 0) comes
       out only if it had started. A new frame of two tiles must then go in on 2,560
       consecutive clocks and come out alone and in order. There is no core reset between
       trials, so slot state that one trial leaves meets the next. The last offset that
       still drops tile (1, 0) marks the hand-over, and it must lie at least six offsets
       inside the sweep (for a reset, its eight clocks before it as well).
       ``+handover=disable`` or ``+handover=fab_reset`` runs one sweep.

Other column settings
~~~~~~~~~~~~~~~~~~~~~

The sign-off tool builds the RTL as it stands, so its runs cover only ``COLUMNS_PER_CLOCK``
= 5. ``make bench-columns`` (``tb/run_columns.sh``, outside CI) builds the same testbench at
3 and at 4 from a copy of ``dfd_pkg`` under ``build/columns`` in which only that line is
changed, and ``tb/run_bench.sh`` takes the copy from ``BENCH_PACKAGE``. The target fails if
the copy differs from the package in more than that line, if the built model's convolution
is not 3 or 4 columns wide (its column rows are 144 bits a column), or if ``workload``
gives no tile interval. It prints the interval for each setting. The bench itself follows
the setting through ``CLOCKS_PER_COLUMN``, so at 3 and 4 ``workload`` expects 30,720 clocks
between tiles, which is the interface specification's figure (section Throughput) and
gives 41.4 frames/s at 0.889 ns. The model does not depend on the setting.

By default the target runs ``workload``, ``stalls``, ``core_reset``, ``fab_reset``,
``realign``, ``cases``, ``fab_reset_commit`` and ``slot_handover``, which cover the
sequencer's spaced column issue, the depth credit under stalls, late tiles on both clock
parities, resets in mid-tile, the convolution on every case and the slot hand-over at the
longer tile. ``tb/run_bench.sh`` lists only the runs up to ``fab_reset_commit``, so
``tb/run_columns_extra.sh`` runs the later ones of ``design.json`` on the same two builds.
``config_while_running``, ``reset_first_cycle`` and the two ``reset_min`` runs exercise the
register block and the reset handshakes, which the setting does not change, and they run
with ``COLUMNS_RUNS=`` (empty). Results of
``make bench-columns`` and ``make bench-columns COLUMNS_RUNS=`` on this commit:

.. list-table::
   :header-rows: 1

   * - ``COLUMNS_PER_CLOCK``
     - Runs
     - Depth words checked (default runs)
     - Tile interval
     - Result
   * - 3
     - 8 by default, 12 with ``COLUMNS_RUNS=``
     - 53,550 (238 tiles)
     - 30,720 clocks
     - every run passes
   * - 4
     - 8 by default, 12 with ``COLUMNS_RUNS=``
     - 53,550 (238 tiles)
     - 30,720 clocks
     - every run passes

The default runs take about 110 s a setting and the whole list about 130 s, of which
``slot_handover`` takes 60 to 80 s, plus about 30 s to build each setting (run b2). The target was seen to fail when ``tb/run_bench.sh`` ignored the
copy: the model was then 5 columns wide (column rows 720 bits) and the interval 15,360.
A copy of the convolution (not part of the repository) that keeps the idle units'
coefficients in the second half fails ``workload`` at both settings from tile 0 window 7.

``fab_reset`` waits 1,000 clocks after the first depth word for the tile to wait in its last
pass, which is four window rows at 5 but only two at 3 or 4. The wait counts from the first
word, which leaves when the depth buffer has already filled, so the tile is waiting at both
settings as well. A probe of the sequencer in a copy of the testbench (not part of the
repository) read pass 3, the band gate closed and 30 credits at that moment at 3 as at 5,
so the run was left as it is.

Mutants
~~~~~~~

This testbench checks the mutants at all three levels. At the slice and selector levels the
sign-off tool replaces the partition's module inside the whole top, so a slice mutant is in
all four slices. At the top a mutant sits in one instance, and survivor 95 is in slice 0
alone. The sign-off mutant runs of commit 3f2ff19 (the tool's default draw) catch 29 of 30
and 18 of 20 control mutants at the top, 28 of 30 and 19 of 20 in the slice, and 29 of 30
and 14 of 20 in the selector. The survivors are listed below. None of them changes the
top's ports, so no stimulus there can catch them. Mutant 93 of the slice level, which did
change them, is caught by the late tiles of ``stalls`` and no longer survives.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Mutant
     - Verdict
   * - dfd_top
     - 27
     - ``dfd_selector_cost_store``, pass-0 cost memory enabled on every window beat
     - Power only. The extra reads are never used.
   * - dfd_top
     - 95
     - ``dfd_slice`` (slice 0 only), kernel read and kernel register loaded on every pixel
       column, not only on a pass's first
     - Power only. Each extra load rewrites the kernel that the register already holds.
   * - dfd_top
     - 107
     - ``dfd_sequencer``, ``pass[0]`` inverted on the hold path of columns 0 to 62
     - No effect at the ports. PASS is right in every column where it is read.
   * - dfd_slice
     - 4
     - ``dfd_slice_window``, clock inverted at the gate of window column 13's accumulator
     - No effect in a simulation without delays. The same value is loaded half a clock
       early.
   * - dfd_slice
     - 9
     - ``dfd_slice_window``, bit 0 of ``frame + 1`` inverted at a frame's start
     - Unreachable from the top's ports. Only the tag check reads FRAME, and the four
       slices count alike.
   * - dfd_slice
     - 99
     - ``dfd_slice_kernel_store``, beat 2's assembly register loaded on every kernel beat
     - Power only. It still holds beat 2 when beat 3 writes the kernel.
   * - dfd_selector
     - 96, 106, 110
     - ``dfd_selector_input``, tag comparison, tag result and valid comparison of the tag
       check stuck
     - Unreachable from the top's ports. The four slices' cost beats always agree.
   * - dfd_selector
     - 29
     - ``dfd_selector_context``, upper-row memory read for every window row
     - Power only. No extra read replaces a read whose data is used.
   * - dfd_selector
     - 98
     - ``dfd_selector_decision``, ``res_entry`` loaded in every clock
     - Power only. The entry is unchanged while the row-14 update reads it.
   * - dfd_selector
     - 103, 105
     - ``dfd_selector_context``, left-column registers of window rows 10 and 6 loaded
       whenever the result register holds that row
     - Power only. The last load is still the left tile's window (r, 14).

The tool proves none of them equivalent. At the top its proof did not finish on 27, 95 and
107. At the slice and selector levels it proves against the partition's own ports with free
inputs, and there each of these survivors changes an output. The arguments below therefore
rest on what the top can feed each partition. They are read from the RTL and are not formal
proofs.

* Survivor 27. The pass-0 memory then also reads in passes 1 and 2. A memory's read data
  reaches the depth word only in the clock after a pass-3 window's read, because the result
  registers load only for pass-3 windows, and every pass-3 window reads its own address
  again. One window beat comes at most each clock, so an extra read never falls in a
  pass-3 window's read clock, and only power is wasted. The same change on the pass-1
  memory is mutant 90 of the selector level, which the tool sets aside by its rule for RAM
  pins. On the whole top that analysis does not finish in time, so 27 stays.
* Survivor 95. A slice's kernel memory is written only by a commit's beat 3. The register
  block takes a commit only while ENABLE, PENDING and CORE_RESET are 0. The core's running
  flag is set only by an enable and cleared by a disable and by either reset. With ENABLE
  and PENDING at 0, every enable has been followed by a disable or a reset, so the flag is
  0 and no tile starts while a commit is carried out. The core also performs a commit only
  once BUSY is 0, that is with no tile in progress and the last tile's depth words gone,
  which is long after that tile's last column has passed the slices. The kernel memories
  therefore never change while a tile's columns are in the slices. Within a pass the read
  address (ZONE, PASS and the slice number) is the same on every column, because the
  sequencer changes PASS only after the pass's last column, and ZONE is the read slot's,
  which is not refilled while it is read. Every tile, after a reset too, starts on a pass's
  first column. Each further column of a pass therefore reads the word that the pass's
  first column read and loads it into a register that already holds it, and at a pass
  change the new kernel arrives in the same clock as before. The cost is power only, a
  256-bit read and a 200-bit register load on every pixel column. We also ran the eleven
  runs on a copy of the RTL (not part of the repository) with a model of the mutated
  register beside the real one in every slice, and the two matched in every clock after the
  first pass start. The survivor is new in the list. Before the core held a commit until it
  was idle, a commit after a fabric reset alone could change a kernel while the finishing
  tile still ran (``fab_reset`` commits one in that tile's last pass), and this mutant
  would then have loaded it in mid-pass.
* Survivor 107. The inversion sits in the branch taken by an issued column, so
  ``pass[0]`` toggles on every issued column except column 63. In row ``r`` of a pass
  (from 0) and column ``x``, PASS is therefore wrong exactly when ``r + x`` is odd, and
  the pass still advances correctly at column 63 of row 59. Every reader sees a column
  where ``r + x`` is even: the depth credit gate reads PASS at column 0 of a band's first
  row (``r`` a multiple of 4), the tile's end at column 63 of row 59, and the slices read
  the PASS tag only on a pass's first column (the kernel address, and the window stage's
  pass and tile registers). The extra toggles of the pass register and of column bit 62
  cost some power.
* Survivor 4. The accumulator then loads on the falling edge in the middle of the clock
  after its window's last pixel, not on the rising edge at its end. Its data and enable
  come from registers that change only on rising edges, so it loads the same value half a
  clock early. It is read only at the end of window column 13 in the next pixel row, at
  least 64 clocks later. The accumulator path becomes a half-cycle path, which only static
  timing can see. The gate pulses as often as before, so no power is wasted.
* Survivor 9. FRAME goes only into the cost beat, and the selector reads FRAME only in its
  tag check, which compares the four slices' beats with each other. All four slices count
  frames in the same wrong way, so their beats agree and TAG_ERROR stays 0. A bench on the
  slice's own ports would see the wrong FRAME field.
* Survivor 99. Beat 3 writes the kernel memory with the value that the beat-2 register
  held before that edge. The four beats of a kernel come on consecutive clocks (interface
  specification, section Broadcast column), and a reset only cuts the tail off the beats
  in flight, so that value is still beat 2's. Only power is wasted (three extra loads of
  50 flops a commit).
* Survivors 96, 106 and 110. TAG_ERROR is set when, in a clock with any cost beat valid,
  the four valid bits differ, or the beats differ in bits 63:29 (PASS, ZONE, WCOL, WROW,
  TILE_X, TILE_Y and FRAME), or a beat's RADIUS is not its slice's number. Mutant 96 drops
  a comparison of bits 63:29, 106 drops the tag result as a whole, and 110 the comparison
  of the valid bits. At the top none of these conditions can hold:

  - The four slices are instances of one module. Their columns come from the same launch
    register through one broadcast station each, their reset from the same register
    through one reset station each, and their cost beats reach the selector through one
    station each. ``scan_en`` is shared and ``scan_in`` is not read.
  - The slices differ only in ``slice_id``, which goes into RADIUS and into the kernel's
    read address. The kernel goes only into the convolution's datapath, whose result
    reaches bits 26:0 of the beat and nothing else.
  - Every flop of a slice that decides when a beat leaves or what its tag fields hold is
    reset, or is loaded together with a reset valid bit before a beat carries it (the
    convolution's tag stages, the window column and the band flags). These flops therefore
    depend only on the reset and on the column stream, and not on the state at power-up.

  In every clock the four valid bits are therefore equal, bits 63:29 of the four beats are
  equal and RADIUS is right, so the check never fires and the mutants only remove a term
  that is always 0. A selector bench that drives the cost ports directly would catch all
  three. The sign-off tool counts such a bench for the mutants but not at a release, so
  none was written.
* Survivor 29. The extra reads are for lookups of window rows 1 to 14 below the frame's
  top tile row. The read data is used in two places only. The upper term registers take it
  while the window register holds a row-0 window, and only a row-0 lookup uses them. That
  lookup's own read comes in the window's first clock, and the next lookup, and so the
  next extra read, comes only with the next window. The row-14 update merges the data in
  the clock after its own read, and that read wins the address over a lookup in the same
  clock. An extra read therefore never replaces a read whose data is used, and only power
  is wasted.
* Survivor 98. ``res_entry`` is read only by the row-14 update, in the two clocks after the
  window's result. The entry at the end of the tag pipeline changes only when a new cost
  beat arrives, and beats are at least four clocks apart, so in those two clocks it still
  holds the window's own entry. The extra loads only waste power.
* Survivors 103 and 105. The register of window row ``r`` then loads in every clock in
  which the result register shows row ``r``, and not only at window (r, 14). Results come
  in raster order, so after the left tile's window (r, 14) the result register shows that
  tile's rows r + 1 to 14 and the next tile's rows 0 to r - 1. The next tile's window
  (r, 0) reads the register in the clock after its lookup, ten clocks before its own
  result, when the result register still shows a window at least three windows earlier,
  in row r - 1 at the latest. The register therefore still holds the left tile's window
  (r, 14) when it is read. After a core reset the result register shows row 0 and the next
  tile starts a frame, where the left term is not used. Only power is wasted.

Known gaps
~~~~~~~~~~

* ``fab_reset_commit`` was written before the core held an enable or a commit after a
  fabric reset alone, and it failed then: both enables were acknowledged at once, with 225
  and then 25 of the tile's depth words still to leave, and TILE_COUNT read 1 once the tile
  had left. The first commit, in fabric cycle 1 after the reset (tile clock 1,016), stopped
  the run on the column source's assertion. With the core holding such requests until it is
  idle, the run passes at every level (bench runs of this landing, with coverage at 794 of
  798 lines and 296 of 302 branches, and 29 of 30 and 18 of 20 mutants caught at the top).
* ``COLUMNS_PER_CLOCK`` of 3 and 4 is simulated at the top only by ``make bench-columns``,
  outside CI and sign-off, because the sign-off tool may not override the package. Every
  run passes at both settings with a tile interval of 30,720 clocks (see Other column
  settings). Mutants, coverage, synthesis and gate-level runs have not been done at 3 or 4.
* Thirteen survivors of the default draw remain (see Mutants), and none of them changes the
  top's ports. The selector's tag check, and the cost beat's FRAME field that only this
  check reads, are never exercised, because no stimulus at the ports makes the four
  slices' cost beats disagree. Three of the selector's six control survivors are in that
  check, and its control mutants sit exactly at the tool's bar (14 of 20 caught, at least
  70 % needed), so one more survivor there fails the level. A selector bench on the cost
  ports would catch those three.
* ``slot_handover`` takes 37 to 62 s at 5 columns a clock and 63 to 95 s at 3 or 4 on a
  shared machine, and 48 to 63 s of processor time in the sign-off tool's build. Each of its
  50 trials simulates about 3.5 tiles. The tool takes at most twelve runs, so it cannot be
  split.
* All runs together are over the 40 seconds that the sign-off tool asks for. The tool
  measured 78 s for the twelve runs on the RTL of b75437a, which simulate 4,180 us, and
  ``slot_handover`` alone simulates 2,405 us (166 tiles). Before that run was added, the
  eleven runs simulated 1,774 us and took 43.8 s back to back on a loaded machine. A
  checked tile costs about 15 us of simulation, and the 42 tiles of the two ``reset_min``
  runs and the 43 of ``cases`` take most of the rest.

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

The top's routed netlist is not synthesised from the RTL alone: its layout is release 1.1's,
and the functional ECO stage (``flow/dfd_top/feco.tcl``) patches the tile input's slot keep
terms into it. The sign-off command's equiv check proves the routed netlist equal to the
RTL's own synthesis register by register, and its rtl check to the RTL (s72 on t43, release
1.3). On the layout base's synthesised netlist without the patch, the same check fails on
exactly the two slot registers, ``slot_full[0]`` and ``slot_full[1]`` (run record of t42).

The four-state check found ``depth_tlast`` unknown after reset until the first word, and
the depth port now clears it at reset. The first gate-level runs of the slice found the
RTL assertions firing on random state, which led to the pin-reset guard above.

Coverage of lines and branches (at least 90%) runs in CI at every level from RTL freeze on,
with the mutants.
