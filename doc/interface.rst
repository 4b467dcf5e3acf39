Interface specification
=======================

The engine takes the two half-images of a dual-pixel sensor as tiles, tries sixteen
candidate blur kernels on the left half of each tile and reports, for every 4x4 window of
output pixels, the candidate that best reproduces the right half and how clearly it won.
This document gives everything that can be seen at the ports and registers, and is
complete enough to build a testbench and a reference model from. All sizes are those of
``dfd_pkg``. The RTL that it describes is frozen (design plan, section RTL freeze), so a
change to what is written here now needs a reason from a report, a review or a failing
test.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz (889 ps)
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core reset, active low, no defined phase
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - fab_clk
     - AHB reset, active low, released on a ``fab_clk`` edge
   * - ``tile_tdata``
     - in
     - 64
     - core_clk
     - Tile stream data
   * - ``tile_tvalid``, ``tile_tready``
     - in, out
     - 1
     - core_clk
     - Tile stream handshake
   * - ``tile_tlast``
     - in
     - 1
     - core_clk
     - Last beat of a tile
   * - ``tile_tuser``
     - in
     - 1
     - core_clk
     - First beat of a frame
   * - ``depth_tdata``
     - out
     - 32
     - core_clk
     - Depth word, one a window
   * - ``depth_tvalid``, ``depth_tready``
     - out, in
     - 1
     - core_clk
     - Depth stream handshake
   * - ``depth_tlast``
     - out
     - 1
     - core_clk
     - Last window of a tile
   * - ``ahb_*``
     - 
     - 
     - fab_clk
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in; ``hreadyout``,
       ``hrdata[31:0]``, ``hresp`` out
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - none
     - Scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13
     - both
     - Scan chains (``SCAN_CHAINS``)

Both streams follow AXI4-Stream: a beat is transferred at a rising ``core_clk`` edge at
which TVALID and TREADY are both high.

Tile stream
-----------

A frame is 34 x 26 tiles in raster order, 884 tiles. A tile is the 64x64 left half-tile
followed by the 64x64 right half-tile, each row of 64 pixels of 10 bits. Pixel ``x`` of a
row occupies bits ``[10x+9:10x]`` of the 640-bit row, and beat ``b`` (0 to 9) of the row
carries row bits ``[64b+63:64b]``, so a row is exactly 10 beats. The left half-tile's
rows 0 to 63 come first (beats 0 to 639), then the right half-tile's (beats 640 to 1279).

Tile ``(tx, ty)`` is the tile with 0 <= tx < 34 and 0 <= ty < 26. Neighbouring tiles
overlap by four pixels, so output tile ``(tx, ty)`` is the tile's pixels 2 to 61 in both
directions. In the frame's output coordinates, the output tile covers columns ``60 tx`` to
``60 tx + 59`` and rows ``60 ty`` to ``60 ty + 59``.

``tile_tuser`` is 1 on the first beat of a frame (beat 0 of tile (0, 0)), and
``tile_tlast`` is 1 on beat 1279 of every tile. The engine counts beats and tiles. A beat
whose ``tile_tuser`` or ``tile_tlast`` disagrees with the count sets ``FRAME_ERROR``, and
counting goes on as if the flags were right.

After reset, and after every enable, the input accepts and discards beats until one with
``tile_tuser`` = 1. That beat is beat 0 of tile (0, 0). While the engine is disabled,
``tile_tready`` is 1 and every beat is discarded. While ``core_rst_n`` is in effect
``tile_tready`` is 0.

The engine holds two tiles (one being processed, one being received). ``tile_tready``
falls only while both tile slots are full, or for a bank write queue that is full. With
the front end at one beat a clock, the queues never fill, so ``tile_tready`` is high
whenever a slot is free.

Depth stream
------------

Each output tile gives 225 depth words, one for each 4x4 window, in raster order of
windows: window row ``wrow`` 0 to 14, and in each row window column ``wcol`` 0 to 14.
Window ``(wrow, wcol)`` covers output pixels ``4 wrow`` to ``4 wrow + 3`` and ``4 wcol`` to
``4 wcol + 3`` of the output tile. ``depth_tlast`` is 1 on window (14, 14).

.. list-table:: Depth word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - CONFIDENCE
     - Runner-up total minus the minimum total, saturated to 65,535
   * - 19:16
     - CANDIDATE
     - Winning candidate, ``4 x focus + radius``
   * - 23:20
     - WCOL
     - Window column in the tile
   * - 27:24
     - WROW
     - Window row in the tile
   * - 28
     - LEFT_USED
     - The left neighbour's term was added
   * - 29
     - UPPER_USED
     - The upper neighbour's term was added
   * - 30
     - FRAME_FIRST
     - First window of a frame: tile (0, 0), window (0, 0)
   * - 31
     - LOW_CONFIDENCE
     - ``min(CONFIDENCE, 4095) < CONF_THRESHOLD``

The engine never lets the depth stream back up into its pipeline. It starts the last pass
of a window row only when the depth buffer (32 words) has room for the results of every
window row in flight, and otherwise waits. A stalled sink therefore slows the engine
down, loses nothing and repeats nothing.

Computation
-----------

Candidates
~~~~~~~~~~

A kernel is 5x5 unsigned 8-bit coefficients ``K[i][j]`` (row ``i``, column ``j``, 0 to 4).
Kernel memory address ``k = 16 zone + 4 focus + radius`` holds the kernel for that zone,
focus position and radius. Candidate ``n = 4 focus + radius`` (0 to 15) of a tile uses
kernel ``16 zone + n``.

Zone
~~~~

The zone is chosen once a tile. With the tile centre at output coordinates
``cx = 60 tx + 30`` and ``cy = 60 ty + 30``, and the optical centre ``(OX, OY)``,

``d2 = (cx - OX)^2 + (cy - OY)^2``

and the zone is the number of thresholds ``ZONE0``, ``ZONE1`` and ``ZONE2`` with
``d2 >= threshold`` (0 to 3).

Cost
~~~~

With ``L`` the left half-tile and ``R`` the right half-tile, for each output pixel
``(x, y)`` of the tile (tile coordinates, 2 to 61) and candidate kernel ``K``:

``S(x, y) = sum over i, j of K[i][j] x L[y - 2 + i][x - 2 + j]``

``D(x, y) = | S(x, y) - 256 x R[y][x] |``

The cost of window ``(wrow, wcol)`` is the sum of ``D`` over its 16 pixels, a 27-bit value
with 8 fraction bits. The selector uses ``C = min(cost >> 8, 65535)``.

Decision
~~~~~~~~

For each window, with radius ``s`` of candidate ``n`` and weight ``W``:

``T[n] = C[n] + W x |s - sL| x useL + W x |s - sU| x useU``

where ``sL`` and ``sU`` are the radii (CANDIDATE bits 1:0) chosen for the left and upper
windows. The left window of ``(wrow, 0)`` is window ``(wrow, 14)`` of tile ``(tx - 1, ty)``,
and the upper window of ``(0, wcol)`` is window ``(14, wcol)`` of tile ``(tx, ty - 1)``.
``useL`` is 1 unless the window is at the frame's left edge (``tx = 0`` and ``wcol = 0``)
or the left window's ``min(CONFIDENCE, 4095)`` is below ``CONF_THRESHOLD``. ``useU`` is
the same for the upper window and the frame's top edge (``ty = 0`` and ``wrow = 0``).

The winner is the candidate with the least ``T``, the lowest ``n`` on a tie. The runner-up
total is the least ``T`` of the other fifteen candidates. CONFIDENCE is the runner-up
total minus the winner's, saturated to 65,535.

Tiles are processed in arrival order. After an enable, the first tile is tile (0, 0) of a
frame, and ``useL`` and ``useU`` are never taken from before the enable.

Throughput
~~~~~~~~~~

A tile takes four passes of 60 x 64 columns, 15,360 core clocks, with ``COLUMNS_PER_CLOCK``
= 5 (30,720 at 3 or 4). Passes and tiles follow each other with no gap while the next tile
is in and the depth sink keeps up, so output tiles are 15,360 clocks apart.

Registers
---------

The registers sit on AHB-Lite in the ``fab_clk`` domain. Addresses are byte offsets in a
4 KB region. Only word transfers (``hsize`` = 2, ``haddr[1:0]`` = 0) are accepted.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] ENABLE, [1] PENDING, [2] CORE_RESET, [3] RUNNING, [4] BUSY, [5] FRAME_ERROR,
       [6] TAG_ERROR, [31:16] TILE_COUNT
   * - 0x008
     - CENTRE
     - RW
     - 0
     - [11:0] OX, [27:16] OY
   * - 0x00C, 0x010, 0x014
     - ZONE0 to ZONE2
     - RW
     - 0
     - [23:0] threshold on ``d2``
   * - 0x018
     - PENALTY
     - RW
     - 0
     - [7:0] WEIGHT, [27:16] CONF_THRESHOLD
   * - 0x020 to 0x038
     - KERNEL_DATA0 to KERNEL_DATA6
     - RW
     - 0
     - Staging buffer. Byte ``m`` of KERNEL_DATA\ ``w`` is coefficient ``4w + m``,
       coefficient ``5i + j`` being ``K[i][j]``. KERNEL_DATA6 holds only byte 0.
   * - 0x040
     - KERNEL_COMMIT
     - RW
     - 0
     - [5:0] kernel address. A write commits the staging buffer to that address in every
       slice. A read gives the last address committed.

Unlisted bits read as 0 and are ignored on a write. STATUS fields:

* ENABLE is CTRL.ENABLE. PENDING is 1 from an accepted CTRL change or commit until the
  core acknowledges it.
* CORE_RESET is 1 while the core is in reset, as seen in the fabric domain.
* RUNNING, BUSY, FRAME_ERROR, TAG_ERROR and TILE_COUNT are a snapshot from the core (see
  Response times for its age). RUNNING: the core is enabled. BUSY: a tile is being
  processed or its depth words have not all left. FRAME_ERROR: the tile stream's flags
  disagreed with the count. TAG_ERROR: the four slices' cost beats of a window disagreed.
  TILE_COUNT: tiles whose last depth word has been taken since the last enable, wrapping.
  The core clears the two error flags and the count at each enable. After a fabric reset
  the snapshot fields read 0 until the core's first snapshot arrives, so a read in the
  first cycle after a fabric reset alone sees the whole register at 0. When the core is in
  reset too, that read gives CORE_RESET = 1 and every other bit 0. While CORE_RESET is 1
  the snapshot fields read 0, except in the first ``fab_clk`` cycle in which CORE_RESET
  reads 1, when they may still show the last snapshot from before the reset. They stay 0
  until the core's first snapshot after the reset arrives.

Transfers
~~~~~~~~~

``ahb_hreadyout`` rests high. A transfer is accepted when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are 1 at a ``fab_clk`` edge (A). The engine then
always inserts one wait state: ``ahb_hreadyout`` is 0 in cycle A and, for OKAY, 1 in cycle
A+1, which ends the transfer at edge A+2 with read data on ``ahb_hrdata``. A write takes
effect at edge A+2, so a read whose address phase follows it sees the new value. An ERROR
response is ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0 in cycle A+1, then
``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 1 in cycle A+2. An IDLE or BUSY transfer, or one
without ``ahb_hsel``, gets no wait state and an OKAY response.

A transfer gets ERROR, and changes nothing, when:

* its size is not a word, its address is not word-aligned, or the address is unlisted;
* it writes STATUS;
* it writes CENTRE, ZONE0 to ZONE2, PENALTY or KERNEL_DATA while ENABLE or PENDING is 1;
* it writes KERNEL_COMMIT while ENABLE, PENDING or CORE_RESET is 1;
* it writes CTRL while PENDING or CORE_RESET is 1.

A CTRL write of the value that CTRL already holds, while PENDING and CORE_RESET are 0, is
accepted and sends nothing to the core. Reads never wait for the core and always get OKAY at a listed address.

Enable, disable and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each accepted CTRL change or commit is a request to the core, and PENDING stays 1 until
the core acknowledges it. Software cannot change the configuration, the staging buffer or
CTRL while a request is pending, so the core reads them as static data.

* Enable: the core copies CENTRE, ZONE0 to ZONE2 and PENALTY into its own registers,
  clears its error flags and tile count, starts discarding input until ``tile_tuser``,
  and acknowledges. These copies are used until the next enable.
* Disable: the core stops taking tiles at once and drops any tile not yet started. It
  finishes the tile in progress, lets its depth words leave, and then acknowledges. A sink
  that never takes those words keeps PENDING at 1.
* Commit: the core sends the kernel to all four slices, which write it at the address,
  and acknowledges. A kernel written while the engine runs is therefore impossible.

The core performs an enable or a commit only while it is idle, that is with no tile in
progress and every depth word gone (the condition that BUSY reports and under which a
disable acknowledges). A request that reaches the core while it is busy is held there, and
performed and acknowledged once the core is idle, so PENDING stays 1 meanwhile. In normal
operation the core is already idle, because both requests are accepted only while ENABLE
is 0 and a disable acknowledges only after the last tile has left. Only a fabric reset
alone can leave a tile running with ENABLE at 0 (see Resets).

Kernels are used from the next tile that starts after the commit is acknowledged. A
commit in flight at either reset is lost, and the kernel at its address may hold a mix of
old and new coefficients, so software must commit that kernel again after the reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* Two requests never overlap: the second gets ERROR while PENDING is 1.
* A configuration or staging write and a request: the write gets ERROR while ENABLE or
  PENDING is 1, so the core never sees a register change while it copies it.
* A commit and traffic: commits are accepted only while the engine is disabled, and the
  core performs them only while it is idle, so no tile sees a kernel change.
* A commit or an enable and a tile still finishing after a fabric reset: the core holds the
  request until the tile's last depth word has left. A commit's kernel beats therefore
  follow the tile's last column, and an enable copies the configuration, clears the error
  flags and the tile count and starts discarding input only after that tile.
* All four slices receive every kernel beat in the same cycle, so all four hold the same
  kernels.
* In the bank array, a read and a queued write to the same bank in the same cycle: the
  read goes first and the write waits in the bank's queue. They are always to different
  tile slots, so the order changes no data.
* In the selector's upper-row memory, a read of a tile's first window row and the
  read-modify-write of the same words by the tile's last window row: the read comes first
  (it belongs to an earlier window), so the tile below always sees the tile above.

Response times
~~~~~~~~~~~~~~

These bounds let a testbench tell a slow answer from a lost one. Edge A+2 is the end of
the write's transfer (see Transfers).

.. list-table::
   :header-rows: 1

   * - Event
     - Bound
   * - STATUS snapshot
     - Taken at most 12 ``fab_clk`` cycles before the read's address phase
   * - Disable
     - No beat is taken later than 16 ``core_clk`` cycles after edge A+2
   * - Enable or commit to an idle core
     - PENDING reads 0 within 64 ``fab_clk`` cycles of edge A+2
   * - Disable acknowledge
     - PENDING reads 0 within 64 ``fab_clk`` cycles of the last depth word being taken
   * - Core reset asserted
     - CORE_RESET reads 1 within 10 ``fab_clk`` cycles of the first ``core_clk`` edge at
       which ``core_rst_n`` is low
   * - Core reset released
     - CORE_RESET reads 0 within 32 ``fab_clk`` cycles, and ``tile_tready`` is 1 again
       within 40 ``core_clk`` cycles, of the release

Resets
------

Both clocks must run while either reset is held. Every register is reset synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Any time. It passes a two-stage synchronizer.
   * - ``ahb_hresetn``
     - 4 ``fab_clk`` cycles
     - Launched from a ``fab_clk`` rising edge (AHB-Lite).

The lengths cover the synchronizer, the two-cycle pipeline to the partitions, and the
other domain's reset synchronizer, which must see the reset for at least one of its
clocks (16 x 0.889 ns = 14.2 ns, seven ``fab_clk`` cycles; 4 x 2 ns = 8 ns, nine
``core_clk`` cycles).

``ahb_hresetn`` passes one port register. If it is first sampled high at edge N, the
AHB block is out of reset from edge N + 1, and an address phase sampled at edge N + 1
(the earliest that an AHB-Lite master reset by the same signal can issue) is accepted.

A core reset alone:

* clears the core: tile slots, pipelines, partitions and the depth buffer. A tile on the
  depth stream is cut short, without ``depth_tlast``. The kernel memories keep their
  contents.
* holds ``tile_tready`` and ``depth_tvalid`` at 0 from the fifth ``core_clk`` edge at
  which ``core_rst_n`` is sampled low. Before that the reset is still in its synchronizer,
  and a word taken from the depth stream is undefined (at power-up, so is the state);
* in the fabric domain, clears CTRL.ENABLE and PENDING (a request in flight is lost,
  although the core may already have carried it out) and sets CORE_RESET until the core is
  out of reset. Commits and CTRL writes get ERROR
  meanwhile. The configuration and staging registers keep their values.

A fabric reset alone:

* resets every AHB register and the fabric end of the handshakes (a request in flight is
  lost, although the core may already have carried it out);
* in the core, resets the core end of the handshakes and acts as a disable: the tile in
  progress finishes and the engine stays idle until software enables it again.

ENABLE and PENDING read 0 after a fabric reset while that tile may still be running, so
software can commit or enable at once. The core holds such a request until the tile's
depth words have all left, and PENDING reads 1 until then. A sink that never takes those
words keeps PENDING at 1, as for a disable.

Test mode
---------

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) the chains shift at up to 100 MHz on
both clocks. Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 7 run
through the slices (two each, slice 0 first), 8 and 9 through the selector, 10 and 11
through the top's core registers and 12 through the top's fabric registers. No chain mixes
the clocks. ``test_mode`` passes the reset pins straight to the logic.

Partition ports
---------------

These are internal, but they are the hardened blocks' pins and are fixed here.

Broadcast column
~~~~~~~~~~~~~~~~

``col_data[71:0]`` reaches every slice in the same cycle.

.. list-table:: Pixel column (KIND = 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 49:0
     - LEFT
     - ``L[y - 2 + k][x]`` at bits ``[10k+9:10k]``, k = 0 to 4
   * - 59:50
     - RIGHT
     - ``R[y][x - 2]`` for ``x >= 2``, unspecified for ``x < 2``
   * - 60
     - VALID
     - The beat carries a column or a kernel beat
   * - 61
     - KIND
     - 0 pixel column, 1 kernel beat
   * - 63:62
     - PASS
     - Pass, which is the focus position
   * - 65:64
     - ZONE
     - The tile's zone
   * - 66
     - ROW_FIRST
     - ``x = 0``
   * - 67
     - BAND_LAST
     - ``(y - 2) mod 4 = 3``, on every column of the row
   * - 68
     - BAND_FIRST
     - ``(y - 2) mod 4 = 0``, on every column of the row
   * - 69
     - PASS_FIRST
     - ``x = 0`` and ``y = 2``: the first column of a pass
   * - 70
     - FRAME_FIRST
     - With PASS_FIRST, in every pass of tile (0, 0)
   * - 71
     - TILE_ROW_FIRST
     - With PASS_FIRST, in every pass of a tile with ``tx = 0``

In each pass the columns come for output rows ``y`` = 2 to 61 and, in each row, ``x`` = 0
to 63, one a clock (one every second clock at 3 or 4 columns a clock). Between them
VALID may be 0, and all other bits are then unspecified.

A kernel beat (VALID = 1, KIND = 1) carries bits ``[50b+49:50b]`` of the 200-bit kernel
word in bits 49:0, the kernel address in bits 55:50 and ``b`` in bits 57:56. The word
holds ``K[i][j]`` at bits ``[8(5i+j)+7:8(5i+j)]``. The four beats come in order ``b`` = 0 to
3 on consecutive clocks, and only while no pixel columns are sent. Bits 59:58 and 71:62
are 0.

Cost beat
~~~~~~~~~

A slice sends one cost beat per window with ``cost_valid``. All four slices send the
same window in the same cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 26:0
     - COST
     - Window cost at full precision
   * - 28:27
     - RADIUS
     - The slice's ``slice_id``
   * - 30:29
     - PASS
     - Pass (focus position)
   * - 32:31
     - ZONE
     - Zone
   * - 36:33
     - WCOL
     - Window column
   * - 40:37
     - WROW
     - Window row
   * - 46:41
     - TILE_X
     - ``tx``
   * - 51:47
     - TILE_Y
     - ``ty``
   * - 63:52
     - FRAME
     - Frames started since the core reset, the first being 0, wrapping at 4,096

The slice derives WCOL and WROW from the column tags, and TILE_X, TILE_Y and FRAME from
PASS_FIRST with PASS = 0: FRAME_FIRST starts a frame at (0, 0), TILE_ROW_FIRST starts a
new tile row, and any other tile is the next in its row. The selector takes the beats of
a window together and checks that bits 63:29 agree and that the beat on ``costN`` has
RADIUS = N; a mismatch pulses ``stat_tag_error``.

Result
~~~~~~

The selector sends each window's depth word on ``res_data`` with ``res_valid`` and
``res_last`` (the tile's last window), in raster order within the tile.
