Interface
=========

The checker takes the raw and the processed tap of four ISP camera pipes, builds statistics of
both for every 128 x 64 tile, predicts the processed statistics from the raw ones and raises a
sticky fault when they disagree beyond the tile's tolerance. This page gives what is seen at the
ports and registers of both levels, fully enough to write a testbench and a reference model from
it. Sizes below are for the built value ``BINS = 8`` unless a formula is given. The plan gives the
reason for that value.

Notation: ``W = BINS / 4`` is the number of histogram words per color and stream, and
``RECORD = 3 * W + 4`` is the number of words of one record (10 at ``BINS = 8``).

Top-level ports (``sigchk_top``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``camN_raw_valid``, ``camN_raw_sof``, ``camN_raw_eol``, ``camN_raw_eof``
     - in
     - 1 each
     - clk_pix
     - Raw tap beat of camera N (N = 0 to 3)
   * - ``camN_raw_data``
     - in
     - 24
     - clk_pix
     - Two 12-bit Bayer pixels, pixel 0 in bits 23:12
   * - ``camN_out_valid``, ``camN_out_sof``, ``camN_out_eol``, ``camN_out_eof``
     - in
     - 1 each
     - clk_pix
     - Processed tap beat of camera N
   * - ``camN_out_data``
     - in
     - 60
     - clk_pix
     - Two RGB pixels of 3 x 10 bits, pixel 0 in bits 59:30, red in the upper bits of each
   * - ``clk_pix``, ``rst_pix_n``
     - in
     - 1
     -
     - Pixel clock (100 MHz) and its reset, asserted low
   * - ``clk_ref``
     - in
     - 1
     -
     - PLL reference (25 MHz)
   * - ``rst_chk_n``
     - in
     - 1
     -
     - Checker reset, asserted low
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - AHB-Lite clock (100 MHz) and reset, asserted low
   * - ``ahb_hsel``, ``ahb_haddr[13:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite subordinate inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite subordinate outputs, each from a flop
   * - ``fault_cam[3:0]``, ``fault_any``
     - out
     -
     - clk_chk
     - Fault outputs, asserted high, each from a flop that holds the inverted value
   * - ``clk_test``, ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - Scan clock (25 MHz), test mode and shift enable
   * - ``scan_in[S-1:0]``, ``scan_out[S-1:0]``
     -
     - S
     - clk_test
     - Scan chains, ``S = 29``
   * - ``VDDA``, ``VSSA``
     - supply
     -
     -
     - PLL supply, south edge, created by the floorplan (not an RTL port)

Partition ports (``sigchk_cam``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``raw_valid``, ``raw_sof``, ``raw_eol``, ``raw_eof``, ``raw_data[23:0]``
     - in
     -
     - clk_pix
     - Raw tap, as at the top
   * - ``out_valid``, ``out_sof``, ``out_eol``, ``out_eof``, ``out_data[59:0]``
     - in
     -
     - clk_pix
     - Processed tap, as at the top
   * - ``clk_pix``, ``rst_pix_n``
     - in
     - 1
     -
     - Pixel clock and reset
   * - ``clk_chk``, ``rst_chk_n``
     - in
     - 1
     -
     - Checker clock and the checker datapath reset
   * - ``rec_valid``, ``rec_last``, ``rec_data[63:0]``
     - out
     -
     - clk_chk
     - Record-pair link to the top, from flops
   * - ``rec_ready``
     - in
     - 1
     - clk_chk
     - The top takes a word in each cycle with ``rec_valid`` and ``rec_ready`` both high
   * - ``cfg_enable``
     - in
     - 1
     - clk_chk
     - Camera enable, sampled at each raw start of frame
   * - ``cfg_bayer[1:0]``
     - in
     - 2
     - clk_chk
     - Bayer phase, sampled at each raw start of frame
   * - ``sts_overflow``, ``sts_format``, ``sts_overrun``
     - out
     - 1 each
     - clk_chk
     - One-cycle fault events (tap FIFO overflow, frame format, record overrun)
   * - ``sts_raw_frame[7:0]``, ``sts_out_frame[7:0]``
     - out
     - 8 each
     - clk_chk
     - Frame number of the last start of frame taken by each tracker
   * - ``scan_mode``, ``scan_en``, ``scan_in[P-1:0]``, ``scan_out[P-1:0]``
     -
     -
     - clk_test
     - Scan, ``P = 5``

The top connects ``cfg_enable`` and ``cfg_bayer`` from the camera's ``CAM_CTRL`` register and
drives ``rst_chk_n`` of every partition from its own checker datapath reset (see Resets).

Tap streams
-----------

A beat is taken in each clk_pix cycle with ``valid`` high. ``sof`` marks the first beat of a
frame, ``eol`` the last beat of each line and ``eof`` the last beat of the frame (``eof`` comes
with ``eol``). Markers on a cycle without ``valid`` are ignored. Beat ``i`` of a line holds
pixels ``2i`` (upper half) and ``2i + 1``.

The partition never stalls a tap. Each tap's beats cross into clk_chk through a FIFO that is read
in every clk_chk cycle, whatever the link does. A link held off by ``rec_ready`` therefore never
stops the capture or fills the FIFOs: once it is held off for longer than the two tile rows of
records can cover, records are overwritten as described under Record pair on the link. A FIFO
overflows only when clk_chk is too slow for the beat rate (for example below 100 MHz under
beats in every clk_pix cycle). A beat that arrives at a full FIFO is lost, and ``sts_overflow``
pulses for one cycle for each change of the lost-beat toggle that clk_chk sees, so two losses close
together can show as none. The count of pulses is therefore not the count of lost beats, and the
records of that frame are undefined. The record schedule needs clk_chk at 130 MHz. With a slower
checker clock, pairs can be overrun at the full beat rate.

The width is measured from the first line of the frame and must be a multiple of 128 pixels from
128 to 1920 (64 to 960 beats). Every line must have that width, and the frame has 1 to 1280
lines. The output frame must have the raw frame's width and height, and its ``sof`` must come at
least one line and at most 48 lines after the raw ``sof`` of the same frame. Each output line must
begin after the raw line of the same index has ended. A raw frame without an output frame raises
no ``sts_format``, and the pairs of later frames then carry unequal frame numbers until a reset.
After a tile row of ``h`` lines that is shorter than 64, at least ``50 - h`` lines of vertical
blanking must follow before the next raw start of frame. A breach raises no ``sts_format``. Pairs
whose records it overwrites are sent marked or dropped, as under Record pair on the link.
Blanking is counted in lines of the frame that ends, each as long as its longest line with its
horizontal blanking. A frame that starts while ``cfg_enable`` is 0 needs no blanking after it.

A stream that breaks a rule raises ``sts_format`` once for that frame. Its tracker then discards
beats until the next ``sof``, and no further pair of that frame is sent. When both streams of a
frame break a rule, ``sts_format`` pulses once or twice. A ``sof`` that arrives while a frame is
incomplete is a fault of the old frame and starts the new one. The output lag is judged at the
output ``sof``, when the raw frame must have completed 1 to 48 lines. An output ``sof`` before raw
line 0 has ended breaks this rule. Beats outside a frame are ignored, and a frame that starts while
``cfg_enable`` is 0 is ignored entirely (its frame number still counts). Output lines that do not
match the raw frame's width or height count as the same fault.

Tiles and statistics
--------------------

Tile ``(r, t)`` covers lines ``64r`` to ``64r + 63`` and pixels ``128t`` to ``128t + 127``. A tile
row has ``width / 128`` tiles (at most 15) and a frame has up to 20 tile rows. Its tile index is
``15r + t`` in every frame width, so the index ranges from 0 to 299. A segment is the 64 beats of
one line of one tile.

For each tile the partition keeps a raw and an output record. A record holds, for each of the
three colors (0 red, 1 green, 2 blue), a ``BINS``-bin histogram of 16-bit counts, the sum and the
sum of squares of the color's samples, and for the whole tile the CRC-32 of its beats and its
pixel count.

Raw colors follow the Bayer phase ``cfg_bayer`` taken at the raw ``sof``. For a pixel at line
``y`` (from 0 at ``sof``) and column ``x``, let ``p = 2 * (y mod 2) + (x mod 2)``:

.. list-table::
   :header-rows: 1

   * - ``cfg_bayer``
     - Pattern
     - Red at ``p``
     - Blue at ``p``
   * - 0
     - RGGB
     - 0
     - 3
   * - 1
     - GRBG
     - 1
     - 2
   * - 2
     - GBRG
     - 2
     - 1
   * - 3
     - BGGR
     - 3
     - 0

The two other phases are green. A raw sample of value ``v`` (12 bits) falls into bin
``v >> (12 - log2 BINS)``. An output pixel contributes one sample to each color, and a 10-bit
sample falls into bin ``v >> (10 - log2 BINS)``.

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and no
final XOR, fed with the bits of each beat's data from bit 23 (raw) or bit 59 (output) down to
bit 0. A whole beat is folded in each cycle as a parallel MISR. A tile's CRC starts at
0xFFFFFFFF with the tile's first beat and runs over the tile's beats in arrival order, segment by
segment. As a check of the definition, the bytes of the ASCII string ``123456789`` give
0x0376E6E7.

Record format
-------------

Every word is 64 bits. Fields not listed are zero.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - ``c * W + k`` (color ``c``, ``k`` from 0 to ``W - 1``)
     - ``16j + 15 : 16j``
     - Count of bin ``4k + j`` of color ``c``, ``j`` from 0 to 3
   * - ``3 * W + c``
     - 25:0
     - Sum of the samples of color ``c``
   * -
     - 63:26
     - Sum of the squares of the samples of color ``c``
   * - ``3 * W + 3``
     - 63:32
     - Tile CRC
   * -
     - 16
     - Late overwrite mark, in the last word of a pair only (see the next section)
   * -
     - 15:0
     - Pixel count of the tile

Record pair on the link
-----------------------

The partition sends the pair of tile ``(r, t)`` once the last line of output row ``r`` has been
added into its output record, without waiting for the rest of the row. A pair has
``2 * RECORD + 1`` words (21 at ``BINS = 8``), in this order, with ``rec_last`` on the last:

#. the header word
#. for each color ``c`` from 0 to 2: the raw words ``c * W`` to ``c * W + W - 1``, then the
   output words of the same indices
#. the raw words ``3 * W`` to ``3 * W + 2``, then the output words ``3 * W`` to ``3 * W + 2``
#. the raw CRC word, then the output CRC word

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - Raw frame number
   * - 55:48
     - Output frame number
   * - 47:43
     - Tile row ``r``
   * - 42:39
     - Tile column ``t``
   * - 38:32
     - Lines in the tile row (1 to 64)
   * - 31
     - Last tile of the frame
   * - 30
     - First tile of the frame
   * - 29
     - Overrun: a record of this pair was overwritten or never completed, and the pair is invalid
   * - 28:27
     - ``cfg_bayer`` of the raw frame
   * - 26:0
     - Zero

Frame numbers count the ``sof`` taken by each tracker since its reset, from 0, modulo 256. The
first frame after a reset has number 0.
After either reset the output tracker is armed only when the raw tracker takes a ``sof``, and its
first output frame then takes that raw frame's number.

Raw tile rows alternate between ``u_raw_mem0`` and ``u_raw_mem1`` on a count of tile rows that
runs on across frames, so that a frame's first row never reuses the memory of the previous frame's
last row. The count is odd for the first row after a reset, which therefore takes ``u_raw_mem1``.

Each output tile row starts at word 0 or word 256 of ``u_out_mem`` (its base ``B``). A row takes
the other base than the row before it if that row's frame uses the two-row layout, and the same
base otherwise. The first row after a reset takes base 256. A frame uses the two-row layout
whenever ``2 * tiles * RECORD`` fits in 512 words, which holds for every width at ``BINS = 8`` and
``BINS = 16``. Its rows then alternate between the two halves and records are kept for two tile
rows at once, so a pair can wait for up to one tile row, for example while the top holds
``rec_ready`` low. In the one-row layout every row of a frame keeps one base.

A raw record of tile ``(r, t)`` is overwritten when the first line of a later raw row of the same
memory (``r + 2``, ``r + 4`` and so on) passes tile ``t``. A row of the other memory never
overwrites it, and a narrower row passes only its own tiles. The output record of tile ``t`` of a
row is held at words ``(B + t * RECORD) mod 512`` of ``u_out_mem``. It is overwritten when the first
line of any later output row passes a tile whose words overlap it. A row with the same base
overwrites it from tile ``t``, and a row with the other base from tiles ``t +/- 256 / RECORD`` and
``t +/- (256 / RECORD + 1)``, which exist only at ``BINS = 32`` (9 and 10 tiles apart). Within one
layout the first overwrite comes from tile ``t`` of row ``r + 2`` (``r + 1`` in the one-row layout).
When the layout changes between frames at ``BINS = 32``, the first row of the new layout overwrites
a held record of row ``r`` from tile ``t`` (after a one-row row) or from tile ``t + 9`` or
``t + 10`` (after a two-row row), never sooner than a row of the one-row layout would. The
partition reads the words of a pair from the record memories into a buffer just ahead of the link,
at most five words ahead of the word being taken, the header counting as a word. A word on the link
does not change while ``rec_valid`` is high and ``rec_ready`` is low. A pair whose record is
overwritten while it waits is therefore sent in one of the forms below, decided by the first
overwrite of either record.

.. list-table:: Pair whose record is overwritten
   :header-rows: 1

   * - The overwrite comes
     - The pair is sent with
   * - before the header is presented on the link (``rec_valid`` high with the header)
     - the overrun bit (bit 29) set in the header and bit 16 of the last word clear
   * - after the header is presented and before the pair's last word is read
     - the header as it was presented, and the late overwrite mark (bit 16) set in the last word
   * - after the pair's last word is read
     - no mark, and every word exact

The last word is read after word ``2 * RECORD - 5`` of the pair (word 15 at ``BINS = 8``, the
header being word 0) has been taken, and before the last word is presented. A pair never carries
both marks. In a marked pair the header is exact apart from bit 29, and so are the words of a
record that was overwritten only after the pair's last word was presented. The words of a record
overwritten earlier are undefined, because some of them are read before the overwrite and some
after. A pair without a mark is always exact.

The partition holds the pairs of two output rows at most. A row's pairs are queued when its last
line begins. A short last tile row is queued at the end of the frame instead when the raw frame has
not ended by the time its last line begins. A pair starts when the partition reads its header,
which is after the previous pair's last word has been read. If a row is queued while the pairs of
two earlier rows are still held, the pairs of the oldest row that have not started are dropped and
never sent. A pair that has started is always sent to its last word.

``sts_overrun`` pulses exactly once for each marked pair and once for each dropped pair, however
many of its records are overwritten and however often. Once ``rec_ready`` is high again, the pairs
still held are sent in order, each marked or exact as above, and the rows after them are sent
exact with no further event, without a reset. The top treats a pair with the late overwrite mark
exactly as one whose header has the overrun bit.

Prediction and comparison
-------------------------

The top checks each valid pair of an enabled camera against the tile's tolerance class. All
arithmetic is exact integer arithmetic on the fields above.

For each color ``c``, with raw counts ``R[b]`` and output counts ``M[b]``:

#. ``Nr = sum of R[b]`` and ``No = sum of M[b]`` over all bins.
#. For each raw bin ``b``: the bin centre is ``v = b * (4096 / BINS) + 2048 / BINS``, the gained
   value is ``g = min(4095, (v * gain[c]) >> 8)``, the tone-curve value is
   ``T = curve[bank][g >> 4]`` (bits 9:0 of the entry) and the output bin is
   ``o = T >> (10 - log2 BINS)``. Then ``P[o] += R[b]``, ``PS += R[b] * T`` and
   ``PQ += R[b] * T * T``.
#. The measured sums are ``MS`` and ``MQ`` from the output record's word ``3 * W + c``.
#. If ``Nr = 0``, the color is not predicted and none of its checks is made.
#. Histogram check: for each output bin ``o``, ``D[o] = |M[o] * Nr - P[o] * No|``. The check
   fails if any ``D[o] > Tbin * Nr``.
#. Sum check: ``D = |MS * Nr - PS * No|`` fails if ``D > Tsum * Nr``.
#. Square check: ``D = |MQ * Nr - PQ * No|`` fails if ``D > Tsq * 256 * Nr``.

The top counts the words of a pair from its header and does not use ``rec_last``. Every word is
taken from the link, and the table below gives the unit that reads each field. The raw sums and
squares and both pixel counts are read by no unit, so the predictor takes those words and drops
them. A pair that is not compared (see below) is dropped in the same way, except its header and
its two CRC words.

.. list-table:: Use of the pair's words at the top
   :header-rows: 1

   * - Word
     - Bits
     - Read by
     - Use
   * - Header
     - 63:56
     - predictor
     - Raw frame number, compared with the output frame number. A new value starts a frame for
       the shadowed configuration. It is the frame number of the pair's log entries.
   * -
     - 55:48
     - predictor
     - Output frame number, compared with the raw frame number only
   * -
     - 47:39
     - predictor
     - Tile row and column, giving the tile index ``15r + t`` for the tolerance class and the log
   * -
     - 38:32
     - none
     - Lines in the tile row, dropped
   * -
     - 31
     - frozen-frame detector
     - Last tile, closes the frame
   * -
     - 30
     - frozen-frame detector
     - First tile, restarts both frame signatures
   * -
     - 29
     - predictor
     - Overrun, sets the overrun flag and stops the comparison
   * -
     - 28:27
     - none
     - ``cfg_bayer``, dropped
   * - Raw histogram, ``c * W + k``
     - 63:0
     - predictor
     - ``R[b]`` and ``Nr``
   * - Output histogram, ``c * W + k``
     - 63:0
     - predictor
     - ``M[o]`` and ``No``
   * - Raw sums, ``3 * W + c``
     - 63:0
     - none
     - Dropped by the predictor
   * - Output sums, ``3 * W + c``
     - 25:0, 63:26
     - predictor
     - ``MS`` and ``MQ`` of the sum and square checks
   * - Raw CRC, ``3 * W + 3``
     - 63:32
     - frozen-frame detector
     - Raw frame signature
   * -
     - 15:0
     - none
     - Pixel count, dropped
   * - Output CRC, ``3 * W + 3``
     - 63:32
     - frozen-frame detector
     - Output frame signature
   * -
     - 16
     - predictor
     - Late overwrite mark, treated as the header's overrun bit
   * -
     - 15:0
     - none
     - Pixel count, dropped

The log takes no word of the record directly. Its entries get the camera, the raw frame number
and the tile index of the pair from the predictor (see Failure log).

``gain[c]`` is the camera's active gain, 12 bits with 8 fraction bits (0x100 is 1.0). ``bank`` is
the camera's active tone-curve bank. The tolerance class of tile index ``i`` of camera ``n`` is
bits ``4 * (i mod 8) + 3 : 4 * (i mod 8)`` of ``u_tol_mem`` word ``38 * n + i / 8``. Class ``k``
gives ``Tbin`` (bits 15:0 of word ``192 + 4k``), ``Tsum`` (word ``193 + 4k``), ``Tsq`` (word
``194 + 4k``) and the check enables in word ``195 + 4k`` (bit 0 histogram, bit 1 sum, bit 2
square).

A failed histogram check sets the camera's histogram flag, and a failed sum or square check its
sum flag. Each failed check writes one log entry for that color with the largest ``D`` (for the
histogram, over all bins, the lowest bin on a tie). A pair whose raw and output frame numbers
differ sets the format flag and is not compared. A pair with the overrun bit sets the overrun flag
and is not compared. A pair that has both sets both flags. The enable that counts is the
camera's ``CAM_CTRL`` enable when the header arrives, and a pair that arrives while the camera is
disabled is not compared and sets no flag. The top processes a pair within 140 clk_chk cycles
from its header.

Shadowed configuration
----------------------

Software writes the shadow gains and the inactive tone-curve bank of a camera at any time, then
writes 1 to ``CAM_CTRL.commit``. The camera switches to the shadow gains and flips its active
bank at the first pair whose raw frame number differs from that of the camera's previous pair
(that is, at the first tile of a new frame; the first pair after a reset counts as one), before
that pair is predicted, and clears ``commit``. A write into the active bank of an enabled camera is not performed and sets the
camera's configuration flag. While the camera is disabled both banks and the gains can be written
freely, and a commit then takes effect at once. Writing 0 to ``commit`` leaves a pending commit
pending. A commit that is pending when the camera is disabled takes effect at once.

Frozen-frame detection
----------------------

For each camera the top folds the raw and the output tile CRCs (bits 63:32 of the two CRC words)
of every pair, compared or not, in link order, into a raw and an output frame signature (CRC-32
as above over the 32-bit CRC values, from 0xFFFFFFFF at the frame's first tile). The pixel counts
are not used. At the pair with the last-tile bit, the frame closes. A closing frame is compared
with the previous frame if it is clean and the previous frame is still its reference. If its
output signature equals the previous frame's and its raw signature differs from the previous
frame's, the frozen run count rises by one (it stays at 255), otherwise it returns to 0. A frame
that is not compared also returns the count to 0.

While the count is at least ``CAM_CTRL.frozen_limit`` (1 to 255), every frozen frame sets the
frozen flag and writes a frozen log entry, so a flag that software clears is set again at the
next frozen frame. A limit of 0 turns the flag and the entries off, and the count still runs.

A frame is clean when it begins with its first tile, every one of its pairs is compared (see
Prediction and comparison), and no ``sts_format`` event arrives from the output CRC word of its
first pair until before that of its last. A clean frame becomes the reference when it closes. It
stops being one at an ``sts_format`` event, and when a first tile arrives while a frame is still
open, which abandons the open frame. A frame that follows one that was not clean is therefore
compared with none.

A frame's signatures are stored in ``RAW_SIGNATURE`` and ``OUT_SIGNATURE`` when it closes,
whether or not it is compared. A checker datapath reset clears the run count and the reference.
The two registers keep their values through a loss of lock and clear only with ``rst_chk_n``.

Fault flags and outputs
-----------------------

Each camera has six sticky flags in ``FAULT_FLAGS``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set by
   * - 0
     - histogram
     - a failed histogram check
   * - 1
     - sum
     - a failed sum or square check
   * - 2
     - frozen
     - the frozen run count reaching its limit
   * - 3
     - format
     - ``sts_format``, or a pair with unequal frame numbers
   * - 4
     - overrun
     - ``sts_overrun``, ``sts_overflow``, or a pair with the overrun bit
   * - 5
     - configuration
     - a write into the active tone-curve bank of an enabled camera

A flag is cleared by writing 1 to it. If an event sets the flag in the same cycle, the flag stays
set. ``fault_cam[n]`` is the OR of camera n's flags under ``FAULT_MASK``, ORed with the lock-lost
flag, which is synchronized from hclk into clk_chk. ``fault_any`` is the OR of the four. Both
come from flops and follow a flag change within two clk_chk cycles. While the PLL is not locked (and not in scan mode) or ``rst_chk_n`` is asserted,
the output flops are set asynchronously, so the outputs read 1 even while clk_chk is stopped.
They therefore read 1 from power-up until the PLL has locked and ``rst_chk_n`` has been
released.

Failure log
-----------

``u_log_mem`` holds 256 entries of two words, entry ``e`` in words ``2e`` and ``2e + 1``, written as
a ring. An entry is written only if the ring is not full (``LOG_WPTR + 1 = LOG_RPTR`` modulo 256),
otherwise ``LOG_OVERFLOW`` rises by one (it saturates at 65535). ``LOG_WPTR`` advances once both
words are written, so the log writes one entry every two clk_chk cycles at most.

Check results wait at their predictor until the log takes them, and so do the format and overrun
entries of a pair (unequal frame numbers, the overrun bit or the late overwrite mark), the format
entry first. Every other event is held with its fields in a pending slot of its own (frozen,
``sts_format``, ``sts_overrun``, ``sts_overflow`` and configuration, for each camera), and one
slot a cycle moves into a queue of 16 events shared by the four cameras. The cameras are taken in
turn, and within a camera the slots in the order listed. The log writes check results first,
then the queue in order. An event that arrives while its slot is still full is lost and counted
in ``LOG_OVERFLOW``. That happens only when the queue is full or when events keep arriving faster
than one a cycle.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:30
     - Camera
   * -
     - 29:27
     - Kind: 0 histogram, 1 sum, 2 square, 3 frozen, 4 format, 5 overrun or tap FIFO overflow,
       6 configuration
   * -
     - 26:19
     - Raw frame number
   * -
     - 18:10
     - Tile index (0 to 299)
   * -
     - 9:8
     - Color (3 where the kind has none)
   * -
     - 7:0
     - Bin of the largest difference (histogram), else 0
   * - 1
     - 31:0
     - Largest difference ``D``, saturated at 0xFFFFFFFF (0 where the kind has none)

Every flag event writes one entry, unless it is lost ahead of the queue or dropped at a full ring,
and both count in ``LOG_OVERFLOW``. An event that is not tied to a pair (``sts_*`` and
configuration events) has tile index 0, color 3 and the camera's ``sts_raw_frame`` in the cycle of
the event as frame number. The format and overrun entries of a pair have color 3 and the pair's raw
frame number and tile index. A frozen entry has color 3 and the raw frame number and tile index of
the pair that closed the frame. Entries of one pair are written in the order histogram, sum, square
for color 0, then color 1 and color 2.

AHB-Lite and registers
----------------------

The subordinate decodes a 16 KB window on ``ahb_haddr[13:0]``. Only 32-bit accesses
(``hsize = 2``, aligned) are supported. Any other size is answered with a two-cycle ERROR
response and has no effect. An address that holds nothing reads 0, and a write to it is ignored.
``HREADYOUT``, ``HRESP`` and ``HRDATA`` come from flops. Registers in the hclk domain answer with
one wait state. Everything at 0x0100 and above is in the clk_chk domain and is reached through a
request and acknowledge bridge, which adds wait states (about 10 hclk cycles). Bits that the
tables do not list read 0, and writes to them are ignored.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Domain
     - Content
   * - 0x0000 to 0x00FF
     - hclk
     - PLL and reset registers
   * - 0x0100 to 0x0FFF
     - clk_chk
     - Checker registers
   * - 0x1000 to 0x13FF
     - clk_chk
     - ``u_tol_mem``, word ``a`` at ``0x1000 + 4a``
   * - 0x1800 to 0x1FFF
     - clk_chk
     - ``u_log_mem``, word ``a`` at ``0x1800 + 4a``, read only
   * - 0x2000 to 0x3FFF
     - clk_chk
     - ``u_lut_memN``, entry ``a`` (bank ``a / 256``) at ``0x2000 + 0x800 * N + 4a``, bits 15:0

.. list-table:: hclk registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - 31:0
     - R
     - 0x5347_4331
     - Identification
   * - 0x004
     - ``PLL_CTRL``
     - 0
     - RW
     - 0
     - PLL enable (``EN``)
   * -
     -
     - 13:8
     - RW
     - 26
     - Feedback divider ``NDIV``
   * -
     -
     - 18:16
     - RW
     - 5
     - Reference divider ``MDIV``
   * - 0x008
     - ``PLL_STATUS``
     - 0
     - R
     - 0
     - Lock, synchronized to hclk
   * -
     -
     - 1
     - W1C
     - 0
     - Lock lost: lock fell while ``EN`` was 1
   * - 0x00C
     - ``RESET_STATUS``
     - 0
     - R
     -
     - Checker down
   * -
     -
     - 1
     - R
     -
     - ``rst_chk_n`` asserted (synchronized)

The divider fields are written only when ``EN`` is 0 before the write, so they never change
while the PLL runs. ``EN`` reads and drives 0 in scan mode. Entering scan mode with ``EN`` at 1
sets ``lock_lost``. CLK runs at ``25 MHz * NDIV / MDIV``.

.. list-table:: Checker registers (camera ``N`` at ``0x200 + 0x40 * N``)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x100
     - ``LOG_WPTR``
     - 7:0
     - R
     - 0
     - Next entry to be written
   * - 0x104
     - ``LOG_RPTR``
     - 7:0
     - RW
     - 0
     - Next entry software will read
   * - 0x108
     - ``LOG_OVERFLOW``
     - 15:0
     - R, write clears
     - 0
     - Entries dropped while the ring was full, and events lost ahead of the event queue
   * - 0x10C
     - ``FAULT_SUMMARY``
     - 4:0
     - R
     - 0
     - ``fault_cam[3:0]`` in bits 3:0 and ``fault_any`` in bit 4, as driven
   * - +0x00
     - ``CAM_CTRL``
     - 0
     - RW
     - 0
     - Camera enable
   * -
     -
     - 2:1
     - RW
     - 0
     - Bayer phase
   * -
     -
     - 3
     - RW
     - 0
     - Commit: write 1 to request, reads 1 while pending
   * -
     -
     - 4
     - R
     - 0
     - Active tone-curve bank
   * -
     -
     - 15:8
     - RW
     - 0
     - Frozen limit
   * - +0x04, +0x08, +0x0C
     - ``GAIN_R``, ``GAIN_G``, ``GAIN_B``
     - 11:0
     - RW
     - 0x100
     - Shadow gains
   * - +0x10
     - ``FAULT_FLAGS``
     - 5:0
     - W1C
     - 0
     - Sticky flags
   * - +0x14
     - ``FAULT_MASK``
     - 5:0
     - RW
     - 0x3F
     - Flags that drive ``fault_cam[N]``
   * - +0x18
     - ``FRAMES``
     - 15:0
     - R
     - 0
     - ``sts_raw_frame`` (7:0) and ``sts_out_frame`` (15:8)
   * - +0x1C
     - ``PAIRS``
     - 31:0
     - R
     - 0
     - Pairs compared, wrapping
   * - +0x20, +0x24, +0x28
     - ``ACTIVE_GAIN_R``, ``_G``, ``_B``
     - 11:0
     - R
     - 0x100
     - Gains in use
   * - +0x2C
     - ``RAW_SIGNATURE``
     - 31:0
     - R
     - 0
     - Raw signature of the camera's last closed frame
   * - +0x30
     - ``OUT_SIGNATURE``
     - 31:0
     - R
     - 0
     - Output signature of the camera's last closed frame
   * - +0x34
     - ``FROZEN_RUN``
     - 7:0
     - R
     - 0
     - Frozen run count

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A predictor lookup and an AHB access to ``u_tol_mem`` or ``u_lut_memN``
     - The lookup goes first and the AHB access waits. A lookup sees the word either before or
       after a write of the same cycle, and the order is free.
   * - A log write and an AHB read of ``u_log_mem``
     - The log write goes first. Entries between ``LOG_RPTR`` and ``LOG_WPTR`` are complete.
   * - Two cameras' failures in one cycle
     - Entries are written one at a time, the lower camera first.
   * - A flag clear and a new event on the same flag
     - The flag stays set.
   * - A clear of ``LOG_OVERFLOW`` and a lost or dropped entry in the same cycle
     - The clear goes first, and that entry is not counted.
   * - A commit and a new frame's first pair
     - The switch happens at that pair if the commit write completed first, else at the next frame.
   * - An AHB access to clk_chk space while the checker is down
     - Two-cycle ERROR, no effect.

Resets
------

Each domain has an asynchronous reset, asserted low, whose release is synchronized inside. Each
must stay low for at least 100 ns, and every clock that the reset reaches (its own, and clk_chk
or clk_pix for the tap FIFOs and the bridge) must run during the release. The taps are taken
from the third clk_pix cycle after the release of ``rst_pix_n`` or ``rst_chk_n``. A frame whose
``sof`` comes earlier may be ignored entirely, its number uncounted. The subordinate takes a
transfer from the first hclk cycle after ``hresetn`` is released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_pix_n``
     - Tap capture and both pointers of each tap FIFO. The checker side of the FIFOs is reset with
       it. The trackers discard beats until the next raw ``sof``. Taps are not taken while it is
       asserted. A frame in progress ends without ``sts_format``, and the pairs of its output frame
       that have not started are not sent.
   * - ``rst_chk_n``
     - The checker datapath (trackers, statistics, record memories' controllers, pairing,
       predictors), the configuration registers, the flags and the log pointers, at once. It also
       resets the clk_pix side of the tap FIFOs. The clk_chk half of the AHB bridge enters reset on
       the second or third clk_chk edge after ``rst_chk_n`` falls, so that a bridged write into the
       tolerance or tone-curve memories is either made or not made.
   * - ``hresetn``
     - The AHB subordinate, the hclk registers (``PLL_CTRL`` included, so the PLL and clk_chk stop)
       and the hclk half of the bridge. The clk_chk half keeps its state. A write that it has
       taken either completes or is not made, and a request that it has not taken is dropped when
       clk_chk runs again, before the bridge takes a new request. Configuration, flags and
       memories are kept.
   * - PLL lock lost
     - The checker datapath only (which includes the clk_pix side of the tap FIFOs), asynchronously.
       Configuration, flags, the log, ``PAIRS`` and the clk_chk half of the bridge are kept.
       ``PLL_STATUS.lock_lost`` is set and the fault outputs are set at once.

The checker is down while the synchronized lock is 0 or the hclk-synchronized ``rst_chk_n`` is 0,
which follows ``rst_chk_n`` after two to three hclk cycles. While it is down every AHB access to
clk_chk space ends with ERROR, and a request that is waiting for the checker is ended with ERROR.
While the clk_chk half is in reset, it answers every request with an error and does not perform
it, so a waiting access ends with ERROR or with its own answer. The bridge sends a request only
once the previous one has been answered and the clk_chk half is out of reset, and after
``hresetn`` only once the clk_chk half has answered the bus reset, which takes clk_chk running.
Until then an access into clk_chk space waits, or ends with ERROR while the checker is down. An
access that ended with ERROR may or may not have been performed, and software must repeat it. An
access into clk_chk space before ``RESET_STATUS`` shows the checker up ends with ERROR or
completes.

Scan
----

Every flop is a scan flop, and every clock gate takes ``scan_en`` as its test enable. Each chain
holds the flops of one functional clock domain. A partition has ``P = 5`` chains (chain 0 on
clk_pix, chains 1 to 4 on clk_chk). The top has ``S = 29`` chains: ``scan_in[5N + k]`` and
``scan_out[5N + k]`` are chain ``k`` of partition ``N``, chain 20 is on hclk and chains 21 to 28
are the top's clk_chk flops. In the RTL the scan outputs are driven low, and the chains are
stitched after placement.

In scan mode (``scan_mode = 1``) the PLL enable is held at 0, the lock term of the datapath reset
is bypassed and every reset synchronizer is bypassed.
