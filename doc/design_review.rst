Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and who worked concrete cases through it. A second set of cases was raised later
by reading the plan and requirements. Each fault that held is listed here with its fix and
the test or run that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At 5 columns a clock an active bank is read every 6 or 7 clocks. A 10-beat row
       burst of the next tile into that bank meets two reads in most alignments, so a
       single skid register either loses a beat or stalls TREADY with a slot free.
     - serious
     - Reads are issued just in time, at least 6 clocks apart, and each bank has a write
       queue.
     - Bench ``workload``: front end at one beat a clock with no gaps over several tiles,
       every tile checked against the model. RTL assertions in the tile input: no queue
       overflows, and TREADY is high whenever a slot is free.
   * - R2
     - A registered ``depth_tready`` repeats a word in the cycle after a stall ends. A
       registered ``scan_en`` sits in a chain and shifts with it.
     - serious
     - ``depth_tready`` drives the output register's load enable directly. ``scan_en``
       and ``test_mode`` reach their loads unregistered.
     - Bench ``stalls`` (random and long stalls, 225 words a tile, no repeat). Scan shift
       simulation through every chain (with the first full layout pass).
   * - R3
     - Software disables the engine and writes a zone threshold while a tile still runs.
       A core that reads the fabric registers directly uses a torn value.
     - serious
     - Configuration writes get ERROR unless the engine is disabled and no request is
       pending. The core copies the configuration into shadows at an enable.
     - Bench ``config_while_running``. The crossing check lists the shadow load as
       qualified.
   * - R4
     - After one commit both toggles are 1. A fabric reset alone returns the request
       toggle to 0, and the core sees a commit that nobody issued. A core reset alone
       replays the last commit.
     - serious
     - Both ends of every handshake are reset by either reset, through reset
       synchronizers. A request in flight at a reset is lost. Commits during a core reset
       get ERROR.
     - Bench ``core_reset`` and ``fab_reset``: each reset alone in mid-commit and in
       mid-traffic, then results against the model with the kernels software believes
       are loaded.
   * - R5
     - ``ahb_hresetn`` rises and the master issues a write in the next cycle. Behind a
       two-stage synchronizer the address phase is captured in reset and the write is
       dropped with OKAY.
     - serious
     - ``ahb_hresetn`` is timed as a ``fab_clk`` input and passes one port register.
     - Bench ``reset_first_cycle``.
   * - R6
     - A selector that fills the core height blocks every top wire to the east I/O
       channel (depth registers, their clock, reset, scan and the credit).
     - serious
     - Selector about 55 x 176 um, with a 12 um top channel along its south edge into the
       east channel, which carries the clock branch.
     - Floorplan check of channels and pin sides, top global route with no overflow (runs
       t10, t13 and t16: none), and the flat clock report with the depth registers inside
       the skew limit (run k6 on t19: 406.5 to 438.1 ps at SS, inside the whole design's
       399.4 to 447.4 ps).
   * - R7
     - The SRAM field alone draws about 2.4 W/mm², near 1.9% drop, over a 1.5% share for
       the top.
     - serious
     - The IR budget is shared as 2.5% in the top and 0.5% in each partition. The top
       states its feed points.
     - ``signoff`` ir at every level, and the sum of the top's and the worst partition's
       drop in the README (runs s8, s9, s15 and k6: top VDD 0.77% plus the selector's
       0.46%, 1.23%; VSS 0.75% plus 0.37%, 1.12%; both pass).
   * - R8
     - A 23,000-cell slice with RVT clock buffers needs about 330 ps of insertion, not
       200 ps.
     - minor
     - Partition share 330 ps, top share 265 ps, the top balanced to the partitions'
       timing views.
     - Flat clock report across the hierarchy after the first full pass (run k6 on t19:
       insertion 447.4 ps, spread 48.0 ps, and the worst register pairs' own skews with 5%
       OCV and CRPR 92.9 and -87.3 ps, all within the budget).
   * - C1
     - Software commits kernel 5 and writes word 0 of kernel 6 in the next transfer. The
       engine is still disabled and idle, so the write is accepted while the core is still
       sending kernel 5, and every slice stores a mixed kernel. Enable, disable and a
       configuration write in successive transfers race the shadow copy the same way.
     - serious
     - From an accepted CTRL change or commit until the core's acknowledge returns,
       PENDING is 1, and writes to staging, configuration, CTRL and KERNEL_COMMIT get
       ERROR.
     - Bench ``config_while_running`` (commit then a staging write in the next transfer;
       enable then a configuration write).
   * - C2
     - Port delays need a clock reference. Counted from the ``core_clk`` pin, the depth
       register clocked up to 595 ps late misses the 418 ps that the output budget leaves.
       Counted from the block's own latency, timing closes but integration is not told
       that the neighbours must be clocked to match.
     - serious
     - Port budgets count from the mean clock arrival at the port registers, as the
       sign-off constraints define them. The integration notes give that arrival at each
       corner as the latency that the front end and depth refinement must match.
     - Integration notes, section Clocks and port timing: the port registers' arrival at
       SS and FF from the flat run k10 on t25. Sign-off's clock check holds the port
       registers' skew against their mean (s38, s41).
   * - C3
     - With HSEL, HTRANS and HREADY behind port registers, HREADYOUT is loaded before any
       logic has seen the transfer, so either a read ends with old data and a forbidden
       write gets OKAY, or an IDLE transfer gets a wait state.
     - serious
     - HSEL, HTRANS[1] and HREADY are decoded directly into the HREADYOUT register, which
       rests high and falls only for an accepted transfer.
     - Bench: IDLE transfers with HSEL high get no wait state, in every run that uses
       the AHB master.
   * - C4
     - Nothing realigns the tile input after a core reset in mid-tile. A front end that
       keeps its place sends beat 701 as the first beat of a tile, and every later tile
       mixes two tiles while the depth stream still looks healthy.
     - serious
     - ``tile_tuser`` marks a frame's first beat and ``tile_tlast`` a tile's last. After a
       reset or an enable the input discards beats until ``tile_tuser``.
     - Bench ``realign``.
   * - T1
     - Found by a test after the review. A fabric reset alone acts as a disable, and the
       tile in progress finishes with ENABLE and PENDING at 0. A commit written in the
       first transfer after the reset is accepted, reaches the core while the tile still
       sends columns, and its kernel beats are launched over pixel columns. An enable at
       that point reloads the shadows under the finishing tile.
     - serious
     - The core takes an enable or a commit only while it is idle (no tile in progress and
       every depth word gone), and holds one that arrives earlier, with PENDING at 1,
       until then. The software rule to wait for BUSY = 0 after a fabric reset is gone.
     - Bench ``fab_reset_commit``: a commit or an enable at offsets from the first
       transfer after the reset to after the tile's last column, each followed by a tile
       checked against the model with the kernels software believes are loaded.
   * - J1
     - Found in the review of the release 1.1 job. A clock branch for each bank cannot hold
       the tile input's write bus, which feeds every bank, or the word registers, which
       all feed one launch register, so the worst pairs of the earlier builds (write
       address to banks 1 and 6, 148.2 and 120.7 ps) would stay where they are.
     - serious
     - One field branch below one root for the memories, the write bus, the queues, the
       address and word registers, the column reader and the launch register; each memory
       takes only its own last stage, hung on its bank's window-gate clock.
     - Flat timing k12 on t31, after the ECO, with the pairs from the write bus to each
       memory, from the memories to the word registers, from the word registers to the
       launch register and from the launch register to the stations.
   * - J2
     - Found in the same review. The ECO's memory rule brought each memory to 20 ps before
       its latest register, which undoes a lead designed at the clock tree stage, and the
       job was to be judged on estimates that missed extraction by 20 to 70 ps.
     - serious
     - The ECO's rule takes the designed lead and the pair-skew and spread limits, on the
       extraction (``flow/dfd_top/memory_clock.tcl``, shared with the clock tree stage).
       Hold buffers and pair skew are judged on the extracted flat run.
     - ``flow/report_cells.py`` on t31, t37 and t26; flat timing k12 and k17 (t37, whose
       ECO puts its delay on each cell's short side, so that its estimates stay near the
       extraction).
   * - J3
     - Found in the same review. The targets took 1,687 as the whole count though the tree
       stage had left 1,062 more, the spread over every sink was not judged though an
       early memory raises it, a lead at FF is 0.58 of its size at SS, and the release's
       setup came from a 5 ps finish threshold.
     - serious
     - t25's build counted by kind (t26); the floor of padding derived from the hold, the
       FF lead and both limits (floorplan document, section Field clock); the spread held
       by the memory rule; the ECO's hold margin (15 ps) and the finish threshold (7.0 ps)
       set from release 1.0's margins.
     - ``flow/report_cells.py`` on t26 and t31; k12's spread; sign-off s45 and s46 (t36, with the finish stage timed as sign-off).
   * - J4
     - Found in the same review. ``write_timing_model`` drops derating factors; a clock
       transition in the views would make the hand-off port check, which times the netlist
       with an ideal clock port, miss by 11 to 13 ps; no slew target governs the trunk at
       the partitions' clock pins.
     - serious
     - Views stay underated and the integration notes say which derates to apply; the port
       check takes the view's clock transition; a slope budget at each partition pin, which
       the top's tree keeps with a driver of its own at each pin (BUFx4f at a slice,
       BUFx16f at the selector); the latencies stated.
     - ``make handoff`` (h6, and h7 and h8 on t37); the flat check's comparison of each
       level's registers with its pin plus its view, at SS and FF (k12, k17).
   * - J5
     - Found in the same review. The record check holds the main figures within 2% of
       ``runs/signoff.csv``, and the job moves the top's cell area by about 3%; placing
       ``ahb_hresetn`` once changes the pin spreading step.
     - serious
     - The record is renewed with ``--record --only`` from the build before the clean run;
       the AHB group is spread in two calls with its second slot left free, so every pin
       keeps release 1.0's position.
     - Pin map of t31 against t26 (p10: 221 pins at the floorplan, none moved), and of t37
       (p11). The record renewed from t37's build (s48) before the clean make signoff of the
       release commit (t38, s52 to s54, k18).
