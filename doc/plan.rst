Plan
====

The output signature checker is the safety mechanism of a four-camera automotive ISP. It watches
two taps of each camera pipe, the raw Bayer input and the processed RGB output, and builds
statistics of both streams for every 128 x 64 tile. From the raw statistics it predicts the
output statistics through the camera's white-balance gains and tone curve, and it latches a
sticky fault when prediction and measurement disagree beyond the tile's tolerance class. It is
built on IHP SG13G2 and runs at 130 MHz. The Interface specifies what you see at the ports and
registers.

The design has two levels. The camera partition is hardened once and placed four times. Keep
these names, and the clock, mode and port names below, because the sign-off limits use them.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Camera partition
     - ``sigchk_cam``
     - ``u_cam0`` to ``u_cam3``, all R0
     - Tap capture, statistics of both streams, three record memories, pairing and the link
   * - Top
     - ``sigchk_top``
     - one
     - The four partitions, the PLL ``u_pll``, six SRAMs, prediction, comparison, frozen-frame
       detection, fault flags, failure log, AHB-Lite subordinate, clocks and resets

Clocks, modes and resets
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Used by
   * - clk_chk
     - PLL output pin ``u_pll/CLK``
     - 7.692 ns (130 MHz)
     - 0.231 ns
     - Statistics, record memories, prediction, comparison, log, fault flags
   * - clk_pix
     - port ``clk_pix``
     - 10 ns
     - 0.3 ns
     - Tap capture and the write side of the tap FIFOs
   * - hclk
     - port ``hclk``
     - 10 ns
     - 0.3 ns
     - AHB-Lite subordinate, hclk registers, PLL control
   * - clk_ref
     - port ``clk_ref``
     - 40 ns
     - 1.2 ns
     - The PLL reference pin only
   * - clk_test
     - port ``clk_test``
     - 40 ns
     - 1.2 ns
     - Every flop in shift

Setup uncertainty is 3% of the period. Hold uncertainty is 50 ps for every clock, and timing
carries 5% OCV on cells and nets. In shift mode the first stages of the partition's FIFO
synchronizers take 0.35 ns more in each check (see Clock trees). The three functional clocks are
mutually asynchronous. In the top, clk_chk, clk_pix and hclk each pass a clock multiplexer
(``sigchk_clock_mux``) that selects clk_test while ``scan_mode`` is 1. A partition has only the
clock ports clk_chk and clk_pix, and both carry clk_test in shift.

Every crossing between functional clocks passes a two-flop synchronizer (``sigchk_sync``) or a
Gray-coded FIFO pointer. Each crossing is bounded to 7.692 ns with no hold check, so that the bits
of a Gray pointer always arrive within one cycle of the faster clock.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - clk_chk, clk_pix, hclk, clk_ref
   * - shift
     - 1
     - 1
     - clk_test on every register (at the partition it is created on both clock ports), and
       clk_ref at the PLL's reference pin of the top

Constraints are written per level and per mode. In shift the PLL enable is held at 0, the lock
term of the checker reset is bypassed and every reset synchronizer is bypassed, so the PLL never
runs on shifted divider values.

Resets
~~~~~~

Each functional clock has its own asynchronous reset input, asserted low. The assertion reaches
every flop at once, and the release is synchronized by a two-flop synchronizer
(``sigchk_reset_sync``) in every clock that the reset reaches. The exceptions are hclk, which takes
``rst_chk_n``, and clk_chk, which takes ``hresetn``, each as data through a two-flop synchronizer
(``sigchk_sync``), so that both the assertion and the release arrive there on a clock edge. The
Interface gives the effect of each reset on the registers under Resets. The table gives the clocks
that each reset reaches.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clocks reached
     - Logic cleared
   * - ``rst_pix_n``
     - clk_pix, clk_chk
     - Tap capture and both sides of each tap FIFO
   * - ``rst_chk_n``
     - clk_chk, clk_pix, hclk
     - The checker, the clk_pix side of the tap FIFOs and the clk_chk half of the AHB bridge
   * - ``hresetn``
     - hclk
     - The AHB-Lite subordinate, the hclk registers and the hclk half of the AHB bridge
   * - PLL lock lost
     - clk_chk
     - The checker datapath only

Each reset must stay low for at least 100 ns, with every clock that it reaches running at the
release. The slowest case is ``rst_chk_n``, which reaches hclk and the clk_chk half of the bridge
as data. Each synchronizer must take the low level on two of its own edges after one edge of
uncertainty, 3 x 10 = 30 ns in hclk and 3 x 7.692 = 23.1 ns in clk_chk, so 100 ns leaves ample
margin for the reset tree and the edges of the input. ``rst_pix_n`` needs only 20 + 15.4 =
35.4 ns.

The register accesses to ``u_tol_mem`` and the tone-curve memories share each memory's pins with
the lookups, whose logic ``rst_chk_n`` and a loss of lock clear at once. An access is therefore
granted one cycle ahead into a flop without a reset, and only for a cycle that can hold no lookup.
The write enable, the write data and the choice of address then change only on clock edges, and
a bridged write is made at its own address or not made.

Because ``rst_pix_n`` and ``rst_chk_n`` both reach clk_chk, which comes from the PLL, they are
released only after the PLL has locked. At power-up ``hresetn`` is released first, the PLL is
programmed and enabled over AHB, and the other two resets are released once LOCK has risen.

While the PLL is not locked or ``rst_chk_n`` is asserted, the fault outputs are set
asynchronously, so they read 1 from power-up until the PLL has locked and ``rst_chk_n`` has been
released. The output flops hold the inverted value, so that their asynchronous clear reads as a
fault at the port and needs no clock edge.

The hclk side decides that the checker is down while the hclk-synchronized LOCK or the
hclk-synchronized ``rst_chk_n`` is 0, so ``rst_chk_n`` sets it two to three hclk cycles after it
falls. While the checker is down, and so while ``rst_chk_n`` is held, the hclk registers answer,
and every access into clk_chk space ends with ERROR, including one that is already waiting for its
acknowledge. This keeps the bus from hanging when clk_chk stops.

The hclk half of the bridge sends a request only once the previous one has been answered and the
clk_chk half is out of reset. The clk_chk half never clears its toggles, because a toggle cleared on
one side only would be taken for a new request or for an answer. It enters reset from a synchronizer
of ``rst_chk_n``, on its own clock edges, since its decodes drive writes into the tolerance and
tone-curve memories, which ``rst_chk_n`` keeps. While in reset it takes up the hclk half's request
toggle and answers each request with an error, without performing it, so a waiting access ends with
ERROR or with its own answer.

``hresetn`` clears ``PLL_CTRL.EN`` and so stops clk_chk at once, and the clk_chk half cannot be
reset by it. The hclk half instead raises a bus reset request, which the clk_chk half answers as
soon as clk_chk runs again, after taking up the cleared request toggle. The hclk half sends nothing
until then. A write that the clk_chk half had taken before the bus reset either completes or is not
made, and a request that it had not taken is dropped. An access into clk_chk space before
``RESET_STATUS`` shows the checker up ends with ERROR or completes.

Data flow
---------

Each partition captures its camera's two taps on clk_pix, moves them into clk_chk through two
FIFOs and counts their statistics one segment (the 64 beats of one line of one tile) at a time.
A finished segment is added into the tile's record in SRAM. Once a tile's output record is
complete, the partition reads the raw and output records and sends them to the top as one pair.
The top predicts the output statistics of the pair from its raw half, compares, and sets flags.
Frame format, record and pair layouts, and the exact arithmetic are given in the Interface.

.. list-table:: Partition units (clk_pix, then clk_chk)
   :header-rows: 1

   * - Unit
     - Function
   * - Tap capture
     - Tap pins go straight to flops with no logic ahead, then into two asynchronous FIFOs with
       Gray pointers, 8 entries of 28 bits (raw) and 64 bits (output). Overflow raises
       ``sts_overflow``.
   * - Stream trackers (2)
     - Count beats, lines and tiles from the markers, check the frame format, mark tile
       boundaries and number the frames. The output tracker is armed only by the raw ``sof`` of
       the same frame.
   * - Statistics engines (2)
     - Two banks each. One bank counts the current segment while the other is drained. Every bin
       counter takes its bin match and an add of 0, 1 or 2 in one cycle. Raw pixels are split by
       the Bayer phase. Squares take two pipeline stages. The tile CRC is a parallel MISR that
       folds one beat per cycle.
   * - Record RMW (raw, output)
     - Adds a drained bank into its tile's record and prefetches the next tile's CRC word. The
       first line of a tile row writes without reading. When the next segment belongs to the tile
       just closed, its CRC is taken from the closing bank, and a prefetch that meets a write of
       the same word takes the write data.
   * - Pairing and link
     - Sends the pair of tile t as soon as tile t's last-line RMW has written its output record.
       The link is 64 bits, valid/ready, from flops on both sides.

The FIFOs only absorb synchronizer latency, because the checker takes one beat per cycle at
130 MHz against 100 MHz of arrivals. A beat waits at most three clk_chk cycles (23 ns) for its
write pointer to cross, one more to be read, and the freed entry is seen by the writer three
clk_pix cycles (30 ns) later. The writer therefore sees at most 61 ns of beats, 7 entries, in
use, within 8.

.. list-table:: Top units (clk_chk unless stated)
   :header-rows: 1

   * - Unit
     - Function
   * - Link receivers (4)
     - Registered valid/ready, one per partition. Partition fault causes arrive as one-cycle
       events, so stickiness lives only in the top's flags.
   * - Predictors (4)
     - Pass every raw bin of a color through the color's gain and the tone curve in
       ``u_lut_memN`` into a predicted histogram, sum and sum of squares. The raw and output
       sample counts of each color (Nr and No) are taken from the histograms themselves, and the
       comparison is by cross-multiplication, so every ratio is exact at any frame height. A color
       with no raw samples is not predicted, and its other checks go on. The raw sums and squares
       and both pixel counts are not used, and the predictor drops them. A pair takes at most
       140 cycles.
   * - Configuration commit
     - Shadow gains and two 256-entry tone-curve banks in each ``u_lut_memN``. A commit bit
       switches gains and bank at the first pair of the next frame number, so an update never
       meets half a frame.
   * - Tolerance lookup
     - ``u_tol_mem`` holds a class per tile and 16 classes of limits and check enables. The four
       comparators share it in a fixed round-robin order.
   * - Frozen-frame detector
     - Folds the tile CRCs of each frame into a raw and an output signature, and counts frames
       whose output repeats while the raw input changed.
   * - Fault flags and outputs
     - Sticky flags per camera and kind, cleared by writing 1, with a new event winning over a
       clear. The masked flags are OR-reduced into ``fault_cam[3:0]`` and ``fault_any``, which
       leave from the five flops of ``u_fault_out`` at the east edge.
   * - Failure log
     - ``u_log_mem`` holds 256 entries of two words in a ring with an overflow count.
   * - AHB-Lite subordinate (hclk)
     - 32-bit, 16 KB window. hclk registers answer directly, and clk_chk space is reached through
       a request and acknowledge bridge.
   * - Clocks and resets
     - The three clock multiplexers, the reset synchronizers and the LOCK synchronizers into hclk
       and clk_chk.

Record memories and their schedule
----------------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Role
   * - ``u_raw_mem0``, ``u_raw_mem1`` (partition)
     - 512x64
     - 784.48 x 191.34
     - Raw tile rows, alternating between the two
   * - ``u_out_mem`` (partition)
     - 512x64
     - 784.48 x 191.34
     - Output tile rows, alternating between two halves
   * - ``u_lut_mem0`` to ``u_lut_mem3``
     - 512x16
     - 236.8 x 191.34
     - Two tone-curve banks of 256 entries
   * - ``u_tol_mem``
     - 256x32
     - 416.64 x 118.78
     - Tolerance classes
   * - ``u_log_mem``
     - 512x32
     - 416.64 x 191.34
     - Failure log

Twelve partition macros and six top macros give the 18 SRAMs of the design. A record has
RECORD = 3 x BINS / 4 + 4 words, 10 at the built BINS = 8, and a tile row of n tiles
(n = width / 128, at most 15) takes n x RECORD words.

Segment time. A segment is 64 beats. At the 100 MHz arrival rate it lasts 640 ns, which is 83.2
checker cycles, and when the FIFO has beats waiting the checker can take them in as few as 64
cycles. Every per-segment task must therefore fit in 64 cycles.

Read-modify-write. Adding a bank into a record takes RECORD reads, RECORD writes and the CRC
prefetch, 2 x RECORD + 1 accesses, plus about 3 cycles of pipeline latency, so it takes
U = 2 x RECORD + 4 cycles. That is 24 cycles at BINS = 8 (60 at BINS = 32), within 64. Each
segment therefore leaves at least 64 - 24 = 40 free cycles of ``u_out_mem``, against the RECORD
output reads of a pair.

Pair length and the pair time. A pair has 2 x RECORD + 1 words, 21 at BINS = 8. A line of n
tiles lasts 83.2 n cycles when no horizontal blanking is present, which is the worst case. Tile
t's output record is final once segment t + 1 has started and the RMW of segment t has landed,
at most 83.2 t + F cycles into the row's last line, with F = 83.2 + U (107.2 at BINS = 8). With
pairs of P cycles each, pair t ends by F + P (t + 1) when pairs queue (P above 83.2) and earlier
when they do not. It must end before either of its records is rewritten, and the last pair
(t = n - 1) is the tightest.

* With one output row per memory, the next row rewrites tile t at 83.2 n + 83.2 (t + 1), so
  P <= 166.4 - F / n.
* With output rows in two halves, the rewrite comes from row r + 2, 64 lines later, and the output
  memory no longer limits P. At BINS = 32 a row after a two-row row takes the other half, so a
  change to the one-row layout rewrites tile t of row r from tile t + 9 of row r + 1, at
  83.2 n + 83.2 (t + 10). A row after a one-row row keeps its half, so a change to the two-row
  layout rewrites tile t as the one-row layout does. Neither comes sooner than in the one-row
  layout.
* The raw record of row r is rewritten by raw row r + 2. With the blanking rule below at its
  limit, that row starts 3 lines after the last output line of row r starts and rewrites tile t at
  3 x 83.2 n + 83.2 (t + 1), so P <= 332.8 - F / n.

.. list-table:: Largest pair time P in cycles at BINS = 8 (F = 107.2)
   :header-rows: 1

   * - Width (pixels)
     - n
     - One output row per memory
     - Raw double buffer at the blanking limit
   * - 128
     - 1
     - 59
     - 225
   * - 640
     - 5
     - 144
     - 311
   * - 1152
     - 9
     - 154
     - 320
   * - 1920
     - 15
     - 159
     - 325

A single output row per memory would hold the predictor's 140 cycles only from 640 pixels up.
Output rows therefore alternate between the two halves of ``u_out_mem`` (words 0 and 256 onward)
whenever 2 x n x RECORD <= 512. At BINS = 8 the widest row needs
2 x 15 x 10 = 300 words, so every width is double-buffered and a pair may wait up to one tile
row. The raw limit then binds, and it is lowest at a width of 128, where the 140-cycle budget
leaves 85 cycles. The top's RTL takes 79 cycles per pair at BINS = 8 in simulation, which is also
below the 83.2-cycle segment, so pairs do not queue at any width.

When a record of a pair is about to be rewritten before the pair has been sent, the partition
raises ``sts_overrun`` and sets the overrun bit of the header. When the rewrite comes after the
header has left, the partition marks the pair in bit 16 of its last word instead, and the top
must treat that pair as an overrun pair.

Raw double buffer. Raw row r must be kept until its pairs are sent. Its output row ends up to 48
lines after it, and the pairs need two more lines, so the raw row after row r, with the vertical
blanking that follows it, must last at least 50 lines. Full rows of 64 lines always do. A short
last tile row of h lines must therefore be followed by at least 50 - h lines of vertical blanking,
and so must a frame shorter than 50 lines. The Interface gives this as a format rule, and a frame
that breaks it can overrun pairs.

SRAM read timing. In the kit's slow-corner Liberty the read access time is 6.25 to 6.56 ns for the
512-word macros and 5.15 ns for the 256x32, against the 7.692 ns period. With the 5% derate the
slowest access becomes 6.89 ns, which leaves 7.692 - 0.231 - 6.89 = 0.57 ns for the capture
flop's setup, the wire and the clock skew between macro and flop. No logic fits there, so every
read is captured in a flop at the macro's pins. If the skew takes the rest, the tree may advance
the macro's clock pin by up to 0.3 ns, which the write side affords because address and data
leave flops a whole cycle ahead.

Histogram size
--------------

BINS is 8, 16 or 32, so that a bin is selected by the upper bits of a pixel. It is set at the
first synthesis to the value that comes nearest 24,000 cells per partition while the cells fit
the partition at 62% utilization (see the area budget under Floorplan). If they do not fit, BINS
is lowered to the largest value that does. Throughput does not depend on BINS.

Bin counters dominate the difference. Each stream has 2 banks x 3 colors x BINS counters. A raw
counter is 7 bits wide (at most 64 samples of a color in a segment) and an output counter 8 bits
(128 samples), so the counters of both streams take 2 x 3 x BINS x (7 + 8) = 90 x BINS flops.

The first synthesis of the partition came nearest 24,000 cells at BINS = 16 (24,291 cells), and
BINS = 16 was built first. Placed on the planned 897.6 x 1440 um partition, whose rows less the
memories and their halos give 822,760 um2, its cells filled 66.6% before the clock tree and any
hold buffer (run cam-place-5). Meeting 62% at BINS = 16 would need about 61,000 um2 more per
partition, which raises the outline above 7.0 mm2 once the south strip keeps the room the top
needs. BINS was therefore lowered to 8, which placed at 56.7% with the same floorplan (run
cam-place-6) and leaves about 5 points for the clock tree and hold repair.

.. list-table:: Partition at the first synthesis and placement (slow corner, ideal clocks)
   :header-rows: 1

   * - BINS
     - Cells after synthesis
     - Flops
     - Placed cell area (um2)
     - Utilization
     - Chosen
   * - 8
     - 20,693
     - 4,391
     - 466,165
     - 56.7%
     - yes
   * - 16
     - 24,797
     - 5,159
     - 547,689
     - 66.6%
     - no, above 62%
   * - 32
     - 32,429 (trial synthesis only)
     - 6,537
     - not placed
     - not placed
     - no

The synthesis counts at 8 and 16 come from the flow's own synthesis of those runs, and the count
at 32 from a trial synthesis of the same RTL with the same cell library.

PLL macro
---------

The PLL is the analog team's cell ``pll130``, placed as ``u_pll``. Its body is 200 x 160 um,
and every signal pin is on its north edge.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Function
     - Timing
   * - ``REF``
     - in
     - 25 MHz reference
     - Clock pin of clk_ref
   * - ``CLK``
     - out
     - ``REF x NDIV / MDIV``
     - Source of clk_chk
   * - ``EN``
     - in
     - Enable
     - Bounded to 10 ns with no hold check, because it is forced to 0 in scan and changes only
       from an hclk register
   * - ``NDIV[5:0]``, ``MDIV[2:0]``
     - in
     - Feedback and reference dividers (26 and 5 give 130 MHz)
     - Bounded to 10 ns with no hold check, because the register block writes them only while
       ``EN`` is 0
   * - ``LOCK``
     - out
     - Lock, launched by the PLL's lock detector on REF
     - Timed from REF through the views' REF to LOCK arc, bounded to 7.692 ns into its
       synchronizers in clk_chk, hclk and clk_pix, and asynchronous into the datapath reset and
       the clear of ``u_fault_out``
   * - ``VDDA``, ``VSSA``
     - supply
     - 1.2 V, 6 mA, TopMetal1 shapes at the north side of the body
     -

The project writes its views. The LEF has the signal pins on Metal2 at the north edge, the
supply pins on TopMetal1, and an obstruction over the body on Metal1 to TopMetal1 that leaves
the pins open. The Liberty has the three corners of the kit's cells. The behavioral model runs
CLK at ``REF x NDIV / MDIV`` and raises LOCK after a fixed number of reference cycles, holding it
low while EN is 0.

The PLL sits in the south-west corner of the die with its south edge on the die edge, in R0, so
its pins face the top logic. A cell keep-out of 15 um covers its north and east sides. No signal
may route over the body or the keep-out below TopMetal2, except the PLL's own nets, which cross
the north keep-out straight to their pins. A project script checks on the routed database that
the keep-out holds no cell, that no other route crosses it and that VDDA touches only PLL pins.

VDDA and VSSA enter at the south edge under the PLL and run north as two TopMetal2 straps, 10 um
wide, over the body to the supply pins. The core grid is cut back around the PLL and its
keep-out, so the two never join. Each strap carries 6 mA, and TopMetal2's DC limit of 16 mA per um
of width in the technology LEF needs 0.38 um. Over about 160 um (16 squares at 0.0145 ohm) each
strap drops 1.4 mV, so the pair drops 2.8 mV, 0.23% of 1.2 V.

Floorplan
---------

The outline is 3720 x 1880 um (6.99 mm2), fixed at RTL freeze and never above 7.0 mm2. The four
partitions sit abreast along the north edge with their tap pins on their own north edges, and the
top logic and its SRAMs run along the south. The outline was first 3720 x 1860 um. The first
routed top (top-final-1 in ``runs/runs.csv``) put 66% of its cells into a strip built for 60%, and
overflowed, so the strip took the 20 um that the 7.0 mm2 limit leaves.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - North margin
     - y = 1855 to 1880
     - Tap input buffers and the clk_pix tree
   * - Partitions
     - 897.6 x 1436.22 each, at x = 20 + 927.6 N, y = 418.78
     - ``u_camN`` under its own 92 tap pins, with 30 um channels between partitions that hold
       routes but no cells
   * - Channel
     - y = 398.78 to 418.78
     - Routes between the partitions' south pins and the strip
   * - South strip
     - y = 0 to 398.78
     - Top logic, the six top SRAMs and the PLL

The partitions end at x = 20 + 4 x 897.6 + 3 x 30 = 3700.4 um, which leaves 19.6 um on the east
side. Tap ports of camera N sit on the north edge above partition N, with ``clk_pix`` and
``rst_pix_n`` at the middle. AHB-Lite, the fault outputs, ``hclk``, ``hresetn`` and
``rst_chk_n`` are on the east edge. ``clk_ref``, ``VDDA``, ``VSSA``, ``clk_test``, ``scan_mode``,
``scan_en`` and the scan chains are on the south edge. ``clk_ref`` sits just east of the PLL's
keep-out, and each partition's ten scan pins sit under its column.

Inside a partition, tap capture and the FIFOs sit under the tap pins, with the two statistics
engines below them side by side (output west, raw east next to the column). Below them is the
memory stack, flush with the partition's west edge.

.. list-table:: Partition stack, north to south
   :header-rows: 1

   * - Item
     - Orientation
     - Note
   * - ``u_out_mem``
     - MX
     - Pins up into the output engine, 8 um halo on the pin side
   * - ``u_raw_mem1``
     - R0
     - Back to back with ``u_out_mem``, pins down
   * - Channel, 165 um
     -
     - Raw RMW, pairing and link logic, with the 8 um pin-side halos of both neighbours
   * - ``u_raw_mem0``
     - MX
     - Pins up, on the partition's south edge

A 100 um column east of the stack carries the drain and pairing buses and ends in the
partition's south-edge pins. The macros keep no halo on the partition's west edge, because the
channel keeps the neighbour away, and an 8 um halo on the column side, so 784.48 + 8 + 100 =
892.48 um fits the 897.6 um width.

The column is the only way between the channel and the logic north of the stack, because the
memories block Metal1 to Metal4 and Metal5 runs east-west. Its 113 um carry about 450 tracks on
Metal2 and Metal4. The first global routes of the partition needed 445 to 465 nets across it,
because placement had put the adders between the raw memories' read and write registers beside
the raw statistics engine, so that both memory buses ran up the column and back. The channel
therefore holds the raw record update and the pairing with all the logic ahead of their
registers, fenced there, and is 165 um tall to take them. At 150 um the pairing unit with its
overwrite masks (about 3,000 cells) overflowed the global routes at the channel's east end. The column beside
``u_raw_mem1`` and ``u_out_mem`` holds no cells, so that all its tracks carry the buses
(``runs/sigchk_cam_routing.rst``).

In the south strip every tone-curve memory sits on the south edge (MX, pins north), with
predictor N and link receiver N above ``u_lut_memN``. ``u_lut_mem0`` to ``u_lut_mem2`` are centred
under their partitions, ``u_lut_mem0`` clear of the PLL's keep-out. Partition 3 cannot hold its
tone-curve memory and the two shared memories in one row, because they need 236.8 + 2 x 416.64 =
1070 um and their gaps, against the 917 um between that partition's west edge and the die edge.
``u_lut_mem3`` is therefore placed at the east end, 40 um from the die edge under partition 3's
link pins, and ``u_log_mem`` and ``u_tol_mem`` follow it westward at 30 um gaps, the log nearer
the AHB block. ``u_tol_mem`` thus starts under partition 2, central to the four comparators that
share it. The comparators, the log, the fault flags, ``u_fault_out`` and the AHB block sit north
of the two shared memories and ``u_lut_mem3``, near the east-edge pins. The floorplan check
requires this order from west to east, gaps of at least 10 um, at most 40.5 um east of
``u_lut_mem3`` and the centre of each tone-curve memory under its own partition. The cells of
``u_fault_out`` and the logic between them and the fault pins are fenced east of ``u_lut_mem3``,
from the south edge to 40 um above those pins, so that the output wires stay short.

.. list-table:: South edge, west to east (positions on the 0.48 um grid)
   :header-rows: 1

   * - Item
     - x (um)
     - Under
   * - ``u_pll`` and its keep-out
     - 0.96 to 215.96
     - Partition 0
   * - ``u_lut_mem0``
     - 350.40 to 587.20
     - Partition 0
   * - ``u_lut_mem1``
     - 1278.24 to 1515.04
     - Partition 1
   * - ``u_lut_mem2``
     - 2205.60 to 2442.40
     - Partition 2
   * - ``clk_test``, ``scan_mode``, ``scan_en`` and chains 20 to 28
     - 2452.40 to 2540.24
     - Partition 2
   * - ``u_tol_mem``
     - 2550.24 to 2966.88
     - Partition 2, the channel and partition 3
   * - ``u_log_mem``
     - 2996.64 to 3413.28
     - Partition 3
   * - ``u_lut_mem3``
     - 3443.04 to 3679.84
     - Partition 3, under its link pins

.. list-table:: Area budget
   :header-rows: 1

   * - Item
     - Area (mm2)
     - Derivation
   * - Four partitions
     - 5.16
     - 4 x 897.6 x 1436.22 um
   * - Partition SRAM
     - 1.80
     - 12 x 784.48 x 191.34 um
   * - Partition placeable area
     - 0.815 each
     - 1.289 mm2 less 3 macros with their halos (792.48 x 199.34 um each), 0.816 mm2 of rows
   * - Partition cells at 62%
     - 0.505 each
     - 0.62 x 0.815 mm2
   * - South strip
     - 1.48
     - 3720 x 398.78 um
   * - Strip SRAM and PLL
     - 0.35
     - 4 x 236.8 x 191.34 + 416.64 x 118.78 + 416.64 x 191.34 um, and the PLL with its keep-out
       (215 x 175 um)
   * - Strip placeable area
     - 1.09
     - 1.48 less 0.35 less about 0.04 of macro halos and keep-out
   * - Channels and margins
     - 0.35
     - 3 x 30 x 1436.22, (20 + 19.6) x 1436.22, 20 x 3720 and 25 x 3720 um
   * - Outline
     - 6.99
     - 5.16 + 1.48 + 0.35

Partition utilization is the standard-cell area, tree and repair buffers included and fill
excluded, over the placeable area. The partition's height is derived from its measured cell area.
With the flow timed at sign-off's wire capacitance, the routed partition at 1440 um held 503,159
um2 of cells, 61.4% of its 379 rows. Each row north of the memory stack holds 895.68 x 3.78 = 3,386
um2, so 378 rows (1436.22 um) give 61.7% and 377 rows 61.9%. The partition has 378 rows, since 377
would leave nothing for the repair cells that a tighter placement adds. With the mended RTL of
release 1.4 the routed partition holds 504,922 um2 of cells, 61.9% of its 0.816 mm2 of rows, and
the routed top 952,250 um2, 68.3% of its rows (the flow's final reports, runs cam-release-1.4 and
top-release-1.4 in ``runs/runs.csv``). The partition reaches that only with the routed design's
hold repair aimed 0.05 ns high. At 0.1 ns it came to 62.0 to 62.3% over several runs. The floorplan check holds the placed partition to at most
62.0% and the routed one to at least 61.5%.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
     - Supply pins
   * - ``sigchk_cam``
     - Metal1 to Metal5
     - Metal5 stripes, which cross the SRAMs' Metal4 supply pins, and TopMetal1 stripes
     - The TopMetal1 stripes
   * - ``sigchk_top``
     - Metal1 to TopMetal1
     - Metal5 and TopMetal1 in the south strip, TopMetal2 over the whole die, joined to the
       partitions' TopMetal1 pins by TopVia2
     - The TopMetal2 stripes, and ``VDDA`` and ``VSSA``

The top routes no signal over a partition. Static IR drop is shared between the levels, because
their drops add. A partition may drop 1.0% and the top 2.0%, 3% in all on the core rails. VDDA
is held to 2% by its straps alone (see PLL macro). Stripe pitch and width are set by the
power-grid script and checked by the IR analysis with the activity of the sustained workload
run.

Clock trees
-----------

clk_chk leaves the PLL in the south-west corner, passes its clock multiplexer and runs as a
buffered tree along the south strip to the four partition clock pins and the top's registers.
The tree builder reads each partition's insertion from its timing view and balances the top's
registers to the partitions' internal sinks, not to their pins, so that the links into the
partitions keep their hold at the fast corner. Every tree keeps the library's fanout limit of 8
at its leaves.

.. list-table:: Trees as built, slow corner (release 1.5, ``make flat-timing``)
   :header-rows: 1

   * - Tree
     - Latency
     - Note
   * - clk_chk at the partitions' registers, from ``u_pll/CLK``
     - 2.83 to 3.32 ns
     - Measured from the PLL's pin through the top's tree
   * - clk_chk at the top's sinks, from ``u_pll/CLK``
     - 2.66 to 3.67 ns
     - Balanced to the partitions' sinks, with the memories and the fault outputs ahead
   * - Top hclk
     - 5 delay cells at its root
     - Matched to the checker registers (see below)

Every clk_chk sink of both levels thus arrives within 3.68 ns of the PLL's edge at the slow
corner, inside the 5.1 ns insertion limit, and 1.60 ns at the fast corner. The flat timing script
checks every one of the 21,662 sinks against the limit. The trees came out shorter than the
4.8 ns that the budget allowed, but the fault outputs still need the early branch (see Fault
outputs).

Each SRAM clock pin is taken off the tree while it is built and then hung on a buffer of its
own beside the pin, fed from the tree net that puts the pin about 0.3 ns ahead of the registers
that capture its read data. The read path then gains the 0.3 ns that the memory schedule allows,
and the memory inputs gain it on hold. At the top the advance counts from the capture registers'
early arrival, which a setup check takes, 5% of OCV below their late arrival. The partition's
signed-off layout counts it from the late arrival. The taps, the early branch and the bus tree's
match read the arrivals with ``scan_mode`` and ``scan_en`` at their functional value, because
the flow leaves them free and the test clock's way through the clock multiplexers would
otherwise set the latest arrival (7.65 ns against 3.31 ns in one run).

In shift mode every tree carries clk_test, so the crossings between them become timed paths. Inside
a partition the pixel tree (0.93 ns) feeds the checker tree (1.45 ns) through the FIFO pointer
synchronizers, which a second hold repair in shift mode pads. The partition's shift constraints
give the first stages of these synchronizers 0.35 ns more uncertainty than clk_test in each check
(1.55 ns for setup, 0.4 ns for hold), because the top brings clk_test to the two clock ports
through separate trees, about 0.3 ns apart. At the top the bus tree fed the checker tree through
the register bridge, 0.7 ns apart, and padding those paths broke a checker path in functional mode
by 1.69 ns. The hclk tree therefore takes delay cells at its root until, at
the tree stage and after its slew repair, its registers' mean latency reaches that of the checker
registers, which costs hclk nothing because the AHB budgets count from the mean arrival. Matched
before the slew repair, one run read the checker registers 6.8 ns late and gave the bus tree 13
delay cells. The top's repair on the routed design works in shift mode first and then in
functional mode, so that the functional repair sees the delay cells that the shift-mode repair
puts on these crossings. hresetn clears the AHB transfer state directly, and the bus registers are
clocked up to 0.37 ns after the mean that its input delay counts from, so one delay cell at the
hresetn port keeps its removal.

clk_pix runs from the middle of the north edge through the north margin to the four partitions'
clk_pix pins. clk_ref reaches only the PLL's REF pin. clk_test is routed from the south edge to
the three clock multiplexers.

Resets and ``scan_en`` reach thousands of pins. Placement buffers them, and a flow step builds a
tree of buffers by location on any such net that is left unbuffered, since repair alone strings
a chain of 50 buffers that missed recovery by 1.06 ns. Registers without a reset get their reset
pin from a tree of small buffers under one tie cell each, where a tie cell a pin took 4,887
cells at the top.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - clk_chk insertion from ``u_pll/CLK``
     - 3.0 ns to the partition pins, 1.8 ns inside
     - 4.8 ns at every sink against 5.1 ns, 0.3 ns to spare
   * - Taps at the top's ports
     - 6.5 ns input delay
     - The ISP drives them from its last stage across the die
   * - Taps inside the top
     - 0.3 ns
     - Port, input buffer in the north margin and route to the partition pin. The top has no
       clk_pix register, so its constraints count each camera's taps from the clk_pix pin of
       its partition, whose view carries the partition's internal latency.
   * - Taps at the partition pins
     - 6.8 ns input delay
     - 6.5 + 0.3 ns, leaving 10 - 6.8 - 0.3 = 2.9 ns to the first flop
   * - Link, status, configuration and ready
     - 3.85 ns each side
     - 50% of 7.692 ns, registered on both sides. Hold closes by the balanced tree, with a
       minimum input delay stated in each partition budget.
   * - AHB-Lite
     - 4.5 ns in and out
     - Leaves 10 - 4.5 - 0.3 = 5.2 ns inside, with registered outputs
   * - Fault outputs
     - 3.1 ns output delay on clk_chk
     - Counted from the edge at ``u_pll/CLK``, met by the early-branch flops of ``u_fault_out``
       (see below)

Port budgets in the sign-off constraints count from the mean clock arrival at the port
registers, so the insertion delay cancels there. The fault outputs are the exception that the chip sees,
so the flow and ``make flat-timing`` also time them from the clk_chk edge at ``u_pll/CLK``, with
the clock propagated from there.

Fault outputs
~~~~~~~~~~~~~

The 3.1 ns of the fault outputs is counted from the clk_chk edge at the PLL output, the only
edge of clk_chk that the chip outside the checker can be timed against. Data must therefore reach
the port by 7.692 - 0.231 - 3.1 = 4.36 ns after that edge. With the 4.8 ns that the budget
allows, a flop on the balanced tree would get its clock later than the deadline, so no such flop
could drive these ports. The mean-arrival budget of the sign-off constraints hides this, because there the
insertion cancels.

On the balanced tree the five output flops of ``u_fault_out`` would be clocked at about
3.3 ns, and the outputs missed the 4.36 ns by 0.63 ns on the first layout that timed them from the
PLL edge. The flops therefore take an early branch. After the tree is built their clock pins are
taken off it and hung on one ``sg13g2_buf_4`` at their centre, fed from the tree net within
600 um whose arrival puts them nearest 0.85 ns ahead of the mean arrival of the other clk_chk
registers. They are fed from the flag registers, which stay on the balanced tree, and are fenced
with their output logic at the east edge (see Floorplan). Each flop (``sg13g2_sdfrbpq_1``, a scan
flop with asynchronous clear) holds the inverted output, and an inverter and the port buffer
follow it. Estimated from the kit's slow-corner Liberty before placement, the output path is
0.35 ns of clock-to-output into the inverter, 0.08 ns for the inverter (``sg13g2_inv_1``) into the
buffer, and 0.19 ns for the buffer (``sg13g2_buf_4``) into the 20 fF port load and a short wire.
With the 5% derate that is 0.65 ns, so the branch clock, also derated by 5%, must arrive by
(4.36 - 0.65) / 1.05 = 3.53 ns. As built the branch arrives at 2.77 ns at the slow corner, and
the output path with its routed wires takes 1.17 ns. The outputs then meet the 3.1 ns counted
from the edge at ``u_pll/CLK`` by 0.186 ns at the slow corner, and hold by 1.497 ns at the fast
corner (``make flat-timing``, the check of outputs from the clock's source).

The path from the flag registers into ``u_fault_out`` launches about 0.6 ns later than its
capture clock at the slow corner. It keeps about 7.692 - 0.6 - 0.231 = 6.9 ns, less the derate,
for the mask and the OR of up to seven terms, and its hold gains the 0.6 ns. The release of the
asynchronous clear comes from the reset synchronizer ``u_fault_set`` on the balanced tree and is
timed the same way. Paths that leave ``u_fault_out`` for the balanced tree lose the 0.6 ns on
hold. The ``FAULT_SUMMARY`` read path takes hold buffering for it, and in scan the five flops end
their chain, so that they drive a ``scan_out`` pin rather than a balanced flop.

Fill
----

The block is delivered filled, so that its GDS passes the kit's density rules as a finished cell.
Each level fills its own cell after its final layout (``make fill``, ``scripts/fill.py`` with the
plan in ``flow/fill.toml``) and writes ``build/LEVEL/fill.gds``. The top takes the partition's
filled cell, so the top's density run measures every window with the partitions' fill in it.

Density limits and aims
~~~~~~~~~~~~~~~~~~~~~~~

The kit's density deck measures each layer over the whole outline (global) and in windows of
800 x 800 um stepped by 400 um. Drawn and fill shapes count alike. The aims keep at least one
point of room inside each limit, and the stage fails when a level misses one.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global limit (rule)
     - Window limit (rule)
     - Global aim
     - Window aim
   * - Activ
     - 35 to 55% (AFil.g, AFil.g1)
     - 25 to 65% (AFil.g2, AFil.g3)
     - 36 to 52%
     - 28 to 62%
   * - GatPoly
     - at least 15% (GFil.g)
     -
     - at least 16.5%
     -
   * - Metal1 to Metal5
     - 35 to 60% (M1.j, M1.k, Mn.j, Mn.k)
     - 25 to 75% (MnFil.h, MnFil.k)
     - 37 to 57%, Metal2 36 to 57%
     - 28 to 72%
   * - TopMetal1, TopMetal2
     - 25 to 70% (TM1.c, TM1.d, TM2.c, TM2.d)
     -
     - 28 to 65%
     -

Unfilled, the partition has 34.8% Activ, 32.5% Metal1, 20 to 23% on Metal2 to Metal4 and 14.2%
on Metal5, and the top 12.7% TopMetal1 and 25.1% TopMetal2 (the kit's density deck on release
1.0.1). GatPoly is 19.4% at the top from the cells alone and is not filled. Metal2 has the least
room: its free space lies between the partition's routes, and at the least spacing that the kit
allows the partition reaches 36.2%. This is why Metal2 aims at 36% and why fill stands at that
spacing beside signal wires on Metal1 to Metal3.

Shapes
~~~~~~

Fill shapes are drawn on each layer's filler datatype (22), cut from the free area by a grid of
square tiles. A tile is cut back to the free area, pieces narrower than the smallest width are
removed, and a piece that still breaks the width or the space of its layer is dropped whole.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile (um)
     - Gap (um)
     - Smallest piece
     - Rules
   * - Activ
     - 4.0
     - 1.0
     - 1.0 um wide, 1 um2
     - AFil.a (5 um at most), AFil.a1, AFil.b
   * - Metal1 to Metal4
     - 5.0
     - 0.6
     - 1.0 um wide, 4 um2
     - MFil.a1, MFil.a2 (5 um at most), MFil.b
   * - Metal5
     - 5.0
     - 1.5
     - 1.0 um wide, 4 um2
     - as Metal1, with a wider gap so that an open window stays under 60%
   * - TopMetal1, TopMetal2
     - 10.0
     - 3.0
     - 5.0 um wide, 25 um2
     - TM1Fil.a, TM1Fil.a1 (10 um at most), TM1Fil.b, and TM2Fil alike

A full tile field covers 64% of an open area on Activ, 80% on Metal1 to Metal4, 59% on Metal5
and 59% on the top metals. Only Metal5 and the top metals have open windows (over the memories
and the partitions), so the 75% window limit never binds on Metal1 to Metal4.

Keep-outs and spacing
~~~~~~~~~~~~~~~~~~~~~

Activ fill stays 1.5 um outside every cell outline, because the cells' NWell reaches 0.39 um
beyond their outline and AFil.d asks 1.0 um from NWell, and AFil.c asks 1.1 um from Cont and
GatPoly. It also stays 1.0 um from any NWell. Activ and every layer that the memories' views use
(GatPoly and Metal1 to Metal4) stay 1.0 um outside the memories. The PLL body and its 15 um
keep-out hold no fill on any layer, since the PLL's own layout will carry its density, and
``make check-pll`` checks that on the filled GDS. Fill stays 2 um inside each level's outline.

Metal fill keeps its distance from the drawn metal of its own layer by the kind of wire beside it.
The distance to supply wires, to the cells' own metal and to the memories' pins is the kit's
0.42 um (MFil.c) or 3 um on the top metals (TM1Fil.c, TM2Fil.c). Beside a signal or clock wire,
fill adds capacitance, so the distance is chosen for the coupling that the layer can afford:

.. list-table::
   :header-rows: 1

   * - Layer
     - Signal wires (um)
     - Clock wires (um)
   * - Metal1 to Metal3
     - 0.42
     - 1.0
   * - Metal4, Metal5
     - 1.0
     - 2.0
   * - TopMetal1, TopMetal2
     - 3.0
     - 4.0

Wider distances were tried on the partition and cost Metal2 its limit: 1.0 um beside every
signal wire left Metal2 at 28.7% and Metal3 at 33.5%, and 2.0 um beside clock wires on Metal1 to
Metal3 left Metal2 at 33.8%. At the top, fill also stays off the clock wires of the layers
directly above and below each filled layer, by the clock distance. Without that, the top's
clk_chk tree took fill under and over its TopMetal1 and Metal5 trunks and lost 0.15 ns of setup
slack in the grounded estimate (see Timing with the fill). The partition does not need it.

Levels over a partition
~~~~~~~~~~~~~~~~~~~~~~~

The partition fills Activ and Metal1 to Metal5, the layers that its abstract obstructs over its
whole area. The top fills the same layers in the south strip and TopMetal1 and TopMetal2 over the
whole die, over the partitions too, around its own wires and the partitions' TopMetal1 supply
pins. No fill shape of one level touches the other's metal. Partition fill stays 2 um inside the
partition's outline, the top's Metal1 to Metal5 fill 1 um outside it, and the top's TopMetal1
fill 3 um from the partitions' stripes.

Where the fill lives
~~~~~~~~~~~~~~~~~~~~

The fill is in the GDS alone, in each level's own top cell, and the routed database and its DEF
hold none. The kit's fill rules apply to the filler datatype, which the database cannot carry for
Activ. Keeping it out of the database keeps the netlist, DEF and extraction of both levels those
of release 1.0.1, and sign-off's drc holds the GDS to the database with the fill as extra shapes
of the top cell. The kit's drc rules check the fill's spacing to every drawn shape of its layer,
which also catches a short to a wire.

Sign-off's extraction reads the database and therefore does not see the fill. Its timing is the
unfilled timing, and the fill's effect is estimated separately (Timing with the fill).

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

``make fill-timing`` takes a copy of each level's final database, draws its own fill as wires of
VSS, extracts it as the final stage does, and times each level alone and both levels flat at the
slow and fast corners in both modes. Grounded fill bounds floating fill from above, so these
figures are estimates and upper bounds of the fill's cost. Activ fill is not drawn, because the
extraction has no layer for it. Sign-off's own timing groups also run on the grounded copies
(``-D routed=build/fill_timing/LEVEL/ground.def``).

.. list-table:: Slack with the fill as grounded metal (estimates; runs/fill.rst)
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Grounded fill
   * - Partition setup and hold (sign-off's timing)
     - +0.581, +0.076 ns
     - +0.580, +0.091 ns
   * - Top setup and hold (sign-off's timing)
     - +0.278, +0.099 ns
     - +0.209, +0.107 ns
   * - Flat clk_chk setup and hold (flat timing)
     - +0.199, +0.080 ns
     - +0.120, +0.096 ns
   * - Fault outputs from the PLL edge
     - +0.186 ns
     - +0.123 ns
   * - clk_chk insertion, largest
     - 3.515 ns
     - 3.528 ns

Hold improves, because the added capacitance slows data more than the balanced clock. The top
loses most setup, on paths that leave the south strip's clk_chk tree late, which is why its fill
stays off the clock wires of the neighbouring layers.


Test
----

The design has full scan with clock gating. Clock gates are the wrapper ``sigchk_clock_gate``
around ``sg13g2_slgcp_1``, with its test enable on ``scan_en``. Flops are swapped to scan flops
after the floorplan and stitched by location after global placement. Every chain stays in one
clock domain and aims at about 1000 flops, and the SRAMs are not scanned.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Domains
   * - ``sigchk_cam``
     - P = 5
     - Chain 0 on clk_pix (92 tap flops, 8 x 92 FIFO bits and 20 flops of FIFO control),
       chains 1 to 4 on clk_chk
   * - ``sigchk_top``
     - S = 29
     - The 20 partition chains, each on its own pins (chain k of partition N on
       ``scan_in[5N + k]`` and ``scan_out[5N + k]``), chain 20 on hclk and chains 21 to 28 on the
       top's clk_chk flops

Chain lengths are measured after stitching. On the routed netlists of release 1.3 the partition's
chains hold 848, three times 903 and 904 flops, and the top's own chains 117 (hclk) and 897 or 898
(clk_chk). ``make scan-shift`` shifts a walking one and a 0011 pattern through every chain of both
levels, in four-state simulation, and checks that the PLL stays off.

RTL freeze
----------

The RTL was frozen at commit 706ffdf. The last changes before it came from failing tests and
reviews of this stage: the predictor honours the late-overwrite mark, keeps its color indices in
range and checks whole count fields (the ``tall`` run and a review of the predictor), and the
partition flags raw records overwritten before their row is queued and gives each output row
the raw sequence of its own frame (the ``tall`` run). The outline of 3720 x 1880 um was fixed
with it, from the routed top.

RTL changes after the freeze came from failing tests and from checks against the Interface: the
log writer's event queue (903966a), the overwrite handling of the pairing unit (release 1.2), and
in release 1.3 the lag judged before raw line 0 ends, short last rows queued at their last line,
raw and output overwrites judged by memory, tile and word, and the bus and bridge resets
(``runs/release_1.3.rst``), and in release 1.4 the output row placement at a change of layout,
the late mark alone in bit 16, and bridge halves that never clear a toggle on one side
(``runs/release_1.4.rst``), and in release 1.5 the grant of bridged memory accesses one cycle ahead
(``runs/release_1.5.rst``). The levels that changed were laid out again from the sources for each.


Overwrite marks
---------------

The pairing unit marks each pair once. The header's overrun bit is set at the pair's first mark
while the header has not left the link buffer (``header_out``), and after that the late mark is
kept in ``pair_hit`` until the pair's last word is buffered, since the next pair may start before.
A pair is judged at its start with the overwrites of that cycle. Pulses are owed in a five-bit
count (``overrun_owed``): a new mark takes the pulse of its cycle, and a dropped row's unstarted
pairs, less a pair that starts in the drop cycle, are added from ``dropped_pairs`` a cycle later.
Rows are queued at least one line apart and at most 16 pulses are added in a cycle, so the count
cannot overflow.

Overwrites are counted tile by tile. A raw update counts against a held row only if its row writes
the same raw memory, and a queued row keeps the count of tiles passed. At the queueing of a row,
the tiles passed by the last three rows of each raw memory give its start count, which is exact
for rows up to six ahead. An output update carries the half of ``u_out_mem`` that its row uses,
and each queued row keeps a mask of 16 tiles, because across a change of layout the overwritten
tiles need not start at tile 0. In the same half an update reaches the same tile, and across
halves tiles 256 / RECORD and 256 / RECORD + 1 apart on either side, since a row wraps at word
512. Only BINS = 32 can reach them.


Sign-off
--------

Release 1.0 is commit a864599, whose layout is that of cam-final-11 and top-final-11. A fresh
clone of it rebuilt both levels to the same GDS, netlist and SPEF, and both sign-off runs ended
SIGNOFF PASS (runs cam-release-1.0 and top-release-1.0). Release 1.0.1 (c03186a) keeps that
layout byte for byte, judges the partition on its own bench, and passed the normal and the
``--release`` run at both levels (runs cam-release-1.0.1 and top-release-1.0.1). The figures
below are those of both releases. Only the power moved: the partition's workload power is
33.863 mW on its own bench and the top's 164.155 mW (33.183 and 161.433 mW in 1.0).

.. list-table:: Sign-off figures of the release runs
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, worst mode and corner
     - +0.581 ns
     - +0.278 ns
   * - Hold slack, worst mode and corner
     - +0.076 ns
     - +0.099 ns
   * - Routed utilization
     - 61.6% of the rows
     - south strip 68.3%
   * - Static IR drop, worst rail
     - 0.045%
     - 0.043%, VDDA 0.092%

Flat timing of both levels together meets setup by 0.199 ns at the slow corner and hold by
0.080 ns at the fast corner, with at most 3.515 ns of clk_chk insertion at any sink.

Release 1.1 (f244032) adds the fill and the kit's density rules at the top, with the same
netlists and layout, and gives the same sign-off figures. The top passes density, drc and lvs
with the fill. Neither level is signed off on it: the partition's new ``overwrite`` run fails on
the RTL, so the partition is SIGNOFF OPEN with that listed miss and the top is open through its
``levels`` check (runs cam-release-1.1 and top-release-1.1, ``runs/release_1.1.rst``).

Release 1.2 (7ca869e) is the overwrite ECO (``runs/release_1.2.rst``). A fresh clone rebuilt the
frozen files of release 1.1 byte for byte, ran the ECO, and both ECO configurations ended SIGNOFF
PASS in the normal and the ``--release`` run (runs cam-release-1.2 and top-release-1.2,
``runs/release_1.2.rst``). The partition's setup slack went from +0.581 to +0.530 ns and its hold
slack from +0.076 to +0.075 ns. The top's figures and flat timing are those of release 1.1: setup
+0.199 ns, hold +0.080 ns and clk_chk insertion at most 3.515 ns.

Release 1.3 (45b24f4) lays both levels out again from the sources, with the mends of six faults
found against the Interface (``runs/release_1.3.rst``). A fresh clone rebuilt both levels to the
same files as the main checkout, and both levels ended SIGNOFF PASS in the normal and the
``--release`` run (runs cam-release-1.3 and top-release-1.3). Sign-off gives setup +0.490 ns and
hold +0.108 ns at the partition, +0.363 ns and +0.096 ns at the top. Flat timing meets setup by
0.216 ns and hold by 0.100 ns, with clk_chk insertion at most 3.447 ns over 21,648 sinks.

Release 1.4 (f5effa7) lays both levels out again from the sources, with the mends of five faults
found against the Interface (``runs/release_1.4.rst``). Its sign-off runs were made in the main
checkout: the partition ended SIGNOFF PASS in the normal and the ``--release`` run, and so did the
top. Sign-off gives setup +0.388 ns and hold +0.068 ns at the partition, +0.491 ns and +0.079 ns at
the top. Flat timing meets setup by 0.169 ns (the fault outputs) and hold by 0.084 ns, with clk_chk
insertion at most 3.683 ns over 21,657 sinks.

Release 1.5 (d02c8bc) grants the bridged accesses to the tolerance and tone-curve memories from a
flop without a reset and lays the top out again, with the memory clock taps read in the functional
mode and put ahead of their capture registers' early arrival (``runs/release_1.5.rst``). The
partition comes out the same as in release 1.4. Sign-off gives setup +0.354 ns and hold +0.082 ns
at the top. Flat timing meets setup by 0.156 ns (the fault outputs) and hold by 0.058 ns (clk_test
in shift mode), with clk_chk insertion at most 3.672 ns over 21,662 sinks.
