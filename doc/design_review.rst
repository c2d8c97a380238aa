Design review
=============

The plan was reviewed twice before design work, with only the requirements and the plan at hand.
Each case below was worked through the plan step by step and showed a fault, and the plan was
then fixed. Rows R1 to R13 come from the first review and S1 to S5 from the second. The last
column names the testbench run (``+test=...``), check or flow step that covers the case, with
its status on release 1.0 (a864599). The runs are those of the sign-off command's bench check,
in which all twelve runs of the top's bench pass.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - 1920-pixel frames with no blanking. Pairing waited for the whole output row, which is
       complete about 60 cycles into the next row, while tile 0 is rewritten from cycle 83. Every
       pair overran and no tile was compared. Fifteen pairs of 140 cycles also exceed a
       1248-cycle line.
     - serious
     - Each tile is paired as soon as its own last-line RMW lands, which gives it one line
       (Plan, Record memories and their schedule). The predictor is held to 140 cycles.
     - ``workload``: 1920-pixel frames with every tap valid on every cycle, no overrun and every
       pair compared. Passes.
   * - R2
     - ``rst_pix_n`` alone with both FIFO pointers at 5. The write pointer jumps to 0, three Gray
       bits change at once, and the reader sees 11 entries in an 8-entry FIFO and replays old
       beats.
     - serious
     - Each side's reset also resets the other side's pointer, and the trackers discard beats
       until the next ``sof``.
     - ``reset_alone``: each reset alone in mid-traffic. ``reset_sweep``: ``rst_pix_n`` and
       ``rst_chk_n`` swept across the first beats of a frame. Both pass.
   * - R3
     - A fault is latched, then PLL lock is lost. The checker reset clears flags and outputs, so
       ``fault_any`` reads 0 while nothing is checked. With clk_chk stopped, a lock synchronizer
       on clk_chk never changes.
     - serious
     - Lock loss resets only the datapath, asynchronously, and keeps flags, configuration and
       log. A sticky lock-lost flag in hclk and an asynchronous set of the fault outputs report
       the loss. The output flops hold the inverted value, so that their asynchronous clear
       reads as a fault from power-up.
     - ``lock_fault``: the PLL disabled and the reference stopped in mid-frame with a fault
       latched, outputs set at once, flags and log kept after relock. Passes.
   * - R4
     - Reset released 20 lines into raw frame n + 1 at a 48-line lag. The raw tracker waits for
       ``sof`` of frame n + 2 while the output tracker takes output ``sof`` of frame n + 1, and
       different frames are paired.
     - serious
     - The output tracker is armed only by the raw ``sof`` of the same frame. Pairs carry both
       frame numbers, and unequal numbers are a format fault.
     - ``restart``: release at raw lines 4, 20, 47 and 50 at a 48-line lag. Passes.
   * - R5
     - One FIFO overflow at frame 10 holds a partition status line high, so a write-1-to-clear
       in the top is undone a cycle later, or a second event is lost.
     - serious
     - Partition causes cross as one-cycle events and only the top's flags are sticky. A new
       event wins over a clear in the same cycle.
     - ``lock_fault``: fault, clear, second fault, and clears swept from one cycle before to two
       after a new event. ``faults``: every flag clears and stays clear. Both pass.
   * - R6
     - ``EN`` is written 0 with a bridged read pending. The PLL stops, the checker never enters
       reset, the read is never acknowledged and ``HREADYOUT`` stays low, so the PLL can never be
       enabled again. ``rst_chk_n`` during a pending request hangs the bus the same way.
     - serious
     - The hclk side decides that the checker is down from the synchronized LOCK and from
       ``rst_chk_n``. While it is down, accesses into clk_chk space and a pending request end
       with ERROR.
     - ``ahb``: PLL disabled with a read pending, lock lost under a read, ``rst_chk_n`` during a
       bridged write and read. ``reset_alone``: an access in the first cycle after each reset.
       Both pass.
   * - R7
     - Top registers clocked near 3.0 ns and partition sinks at 4.8 ns. ``rec_ready`` into
       ``u_cam3`` misses hold at the fast corner by about 0.7 ns.
     - serious
     - The top's registers are balanced to the partitions' internal sinks within the 5.1 ns
       insertion, and each partition budget states a minimum input delay.
     - Flat timing with hold at the fast corner on every link, insertion at most 5.1 ns. Passes
       on the release run: worst link hold +0.326 ns (out of ``u_cam0``), clk_chk insertion at
       most 3.515 ns at the slow corner.
   * - R8
     - Width 128, one tile per line. The next segment needs the CRC of the line just closed,
       which reaches memory only during that segment, so the tile CRC chains alternate lines. At
       width 256 the result depended on the access order.
     - serious
     - The CRC comes from the closing bank when the next segment is the same tile, and a write in
       the prefetch's window is forwarded to it.
     - ``narrow``: widths 128 and 256 against the reference model, every check logging its exact
       difference. Passes.
   * - R9
     - 1280 x 720 frames back to back at a 48-line lag. The next frame's row 0 reuses the raw
       memory of row 10 after 80 lines, but row 10 is paired only after 112.
     - minor
     - A format rule asks for at least 50 - h lines of vertical blanking after a short last tile
       row of h lines, and a frame that breaks it can overrun pairs. A pair whose record is
       overwritten after its header has left is marked in bit 16 of its last word.
     - ``tall``: 80-line frames (one full row and a short row of 16 lines) with and without
       that blanking, the same geometry at the short row as 720 lines. Passes since the predictor
       honours the late-overwrite mark (Plan, RTL freeze).
   * - R10
     - In shift, ``EN`` and the dividers come from scan flops, so the PLL runs on shifted values
       and LOCK toggles.
     - minor
     - ``EN`` is forced low and the lock term of the checker reset is bypassed while
       ``scan_mode`` is 1.
     - ``make scan-shift`` on the routed top, with the PLL model: ``EN``, ``LOCK`` and ``CLK``
       stay 0 and each partition's ``rst_chk_n`` stays high on every test clock cycle. Passes
       (run record Scan shift and control outputs of the netlists).
   * - R11
     - A 784.48 um macro with 8.7 um halos on both sides and the 100 um column needs 901.9 um of
       the 897.6 um partition width.
     - minor
     - No halo on the partition-edge side and 8 um on the column side.
     - Floorplan check and the placement runs. Passes on every placement since run
       cam-place-6, the release run included.
   * - R12
     - At 32 bins about 5000 flops per partition, as scan flops, take 0.32 mm2, and the cells
       need more than 62% of the placeable area.
     - minor
     - BINS is 8, 16 or 32, set at the first synthesis and lowered until the cells fit at 62%.
       BINS = 8 is built, because 16 did not fit (Plan, Histogram size).
     - Floorplan check and the placement runs. Passes on run cam-place-6 at 56.7%, and on the
       release run at 61.6% of the rows, routed.
   * - R13
     - Fault outputs miss their 3.1 ns once the top's registers are balanced late.
     - serious
     - First judged no fault, on the ground that port budgets count from the mean clock arrival at
       the port registers, so the insertion cancels. Overturned by S3.
     - See S3
   * - S1
     - Narrow frames always overrun. With one output row per memory the pair limit falls with
       the number of tiles per line and drops below the predictor's 140 cycles at narrow widths
       (Plan, Record memories and their schedule).
     - serious
     - Output tile rows alternate between two halves of ``u_out_mem`` whenever two rows fit,
       which at BINS = 8 is every width.
     - ``narrow``: widths 384 to 640 without blanking. Passes.
   * - S2
     - A gain or tone-curve update lands in the middle of a frame, so white-balance changes raise
       false faults.
     - serious
     - Shadow gains and two 256-entry curves per tone-curve memory, switched by a commit bit at
       the first pair of the next frame number.
     - ``commit``: gains and curve committed in mid-stream. Passes.
   * - S3
     - With clk_chk balanced to about 4.8 ns at every sink, fault data must reach the port by
       7.692 - 0.231 - 3.1 = 4.36 ns after the PLL edge, before a balanced output flop is even
       clocked. The mean-arrival argument of R13 does not hold for flops whose clock arrives
       after the data deadline.
     - serious
     - The five fault output flops (``u_fault_out``) take an early branch of the clk_chk tree,
       0.85 ns ahead of the other registers' mean arrival at most, and are fenced with their
       output logic beside the east-edge ports. They are fed from flag registers on the balanced
       tree.
     - Flat timing of the fault outputs from the clk_chk edge at ``u_pll/CLK``
       (``outputs_from_source``). On the routed layout of top-final-10, with the flops on the
       balanced tree 1.6 mm from their ports, setup at the slow corner missed by 0.625 ns on
       ``fault_cam[3]`` (Flat timing on bad inputs, Fault outputs from the PLL edge). On
       top-final-11, with the branch at 2.77 ns and the fence, all five ports pass: setup
       +0.186 ns at the slow corner, hold +1.497 ns at the fast corner (``make flat-timing`` on
       abe2a09).
   * - S4
     - A bridge request is aborted while the checker is down. Its late acknowledge completes the
       next AHB access with the wrong data.
     - serious
     - No new request is sent until the old handshake has finished. The clk_chk half never clears
       its toggles: in reset it takes up the hclk half's toggle and answers with an error, and
       after ``hresetn`` it does so before the hclk half sends again. Both resets are in the reset
       table of the Interface.
     - ``ahb``: lock lost only briefly under a read, then a new access. ``reset_sweep``:
       ``hresetn`` swept across a bridged read. ``reset_alone``: ``hresetn`` after a last
       bridged write. ``reset_skew`` (forcing bench): ``rst_chk_n`` resolved late in hclk. All
       pass on release 1.4.
   * - S5
     - Frames of odd height give tiles in which the ratio of a color's output to raw samples is
       wrong, or undefined where a color has no raw samples.
     - minor
     - The prediction takes each color's raw and output sample counts from the histograms (Nr
       and No) and compares by cross-multiplication, so every ratio is exact. A color with no
       raw samples is not predicted, and its other checks go on.
     - ``commit``: frames of 65 and 67 lines. Passes.

Review of the overwrite handling in the pairing unit
----------------------------------------------------

The first version of the release 1.2 fix in the pairing unit, which marks each overwritten pair
once and owes one ``sts_overrun`` pulse for each marked or dropped pair, was reviewed against the
Interface, Record pair on the link, by a reviewer who had not written it. Each case was worked
through the RTL cycle by cycle and then run in a directed testbench around the pairing unit, with
both record update units and the memory pin registers as in the partition. Where a fault showed
there, it was also run in the partition testbench with the link held and released at a chosen
checker cycle. Those directed runs are not part of the bench. Rows P1 to P6 are faults and P7 to
P13 are cases that hold.

P1 to P3 are fixed in the pairing unit since release 1.2, P1 as proposed below, P2 with the dropped
count kept a cycle in a register before it is added, and P3 by taking the queued row's raw count
with the event of the queueing cycle included. P1 was found by the bench's author as well, and the
``overwrite_at_start`` runs now hold the link so that a pair starts in each of the cycles around
its overwrite. The old pairing unit fails one of them (delay 68) and the fixed one passes all nine.
P4 concerns the cancel of a frame, not the overwrite rule, and stays open for a later RTL change.
P5, P6, P11 and P13 are gaps in the Interface or the bench's model, and stay open.

In the directed runs the overwrite event is the cycle in which ``raw_clobber_valid`` or
``out_clobber_valid`` is high. It comes one cycle after the overwriting segment closes. The
update unit issues the record's first write three cycles after the event, and every read issued
before that write returns the old word.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - An overwrite event in the cycle in which a pair starts is lost. The start takes the overrun
       bit from the registered overwrite counts, and the live check is gated by ``busy``, which
       rises a cycle later. A 256 x 192 frame at a lag of 48, with the link held and released 62
       checker cycles after raw row 2 overwrites the raw record of row 0 tile 0: pair (0, 1) starts
       in the cycle in which raw row 2 overwrites its raw record. It is sent with neither mark, its
       raw CRC word holds a pixel count of 128 instead of 8192, and ``sts_overrun`` pulses once for
       two invalid pairs. Released one cycle earlier, the same pair carries the overrun bit. The
       fault was present before this change.
     - serious
     - Fixed: the overrun bit at the start is taken from the counts that include this cycle's
       events (``out_gone_next[0]`` and ``raw_gone_next[0]``). In a start cycle these belong to
       the entry that the pair comes from, also when that entry is dropped in the same cycle (P2).
     - ``overwrite_at_start`` at delays 64 to 72: the old pairing unit fails at 68, the fixed one
       passes all nine.
   * - P2
     - A row dropped in the cycle in which a pair of that row starts counts that pair twice. The
       pair is sent, with its own pulse when it is marked, and it is also counted among the
       dropped pairs. A 384 x 320 frame at a lag of 8 with 40 pixel cycles of horizontal blanking
       and the link released at checker cycle 60029: row 2 is queued in the cycle in which pair
       (0, 1) starts, and 15 pairs queued, 14 started, 5 sent marked and 1 dropped give 7 pulses
       where the rule gives 6. Released one cycle later, the pair is dropped and 6 pulses are
       given.
     - minor
     - Fixed: the starting pair is left out of the count (``row_tiles[0] - tile - pair_start``),
       which is kept a cycle in ``dropped_pairs`` before it is added to the pulses owed.
     - ``drop`` and ``overwrite_again`` check the pulses of drops of 0, 1, 14 and 15 pairs. No run
       reaches a drop in the start cycle itself.
   * - P3
     - A raw overwrite event in the cycle in which a row is queued is lost for that row, because
       the row takes its raw count from the registered last overwrite. The next tile's overwrite
       repairs the count before the next tile's pair can start, so only the last tile of a row
       escapes. A 256 x 192 frame at a lag of 48 whose output stalls for 2304 pixel cycles at
       output line 40, with a 10.05 ns pixel clock: row 0 is queued in the cycle in which raw row 2
       overwrites the raw record of tile 1. Pair (0, 1) is sent with neither mark and a raw pixel
       count of 256, and one pulse is given for two invalid pairs. It needs an output more than 64
       lines behind its raw input, which the Interface does not forbid after the output
       ``sof``. The fault was present before this change.
     - minor
     - Fixed otherwise: the queued row takes its raw count from the latest raw overwrite with this
       cycle's event included, which is the next state of the registers that hold it. Rows overwrite
       their tiles in order and later rows come later, so the latest overwrite gives the highest
       count.
     - No run reaches it. The ECO's netlist is proved equal to the patched RTL.
   * - P4
     - A cancel in the cycle in which a row of the same frame is queued is lost, because the push
       clears ``row_cancel``. The output tracker raises the cancel for a lost raw frame and the
       push for the first beat of a row's last line from the same cycle, so the two can meet. In
       the directed testbench the three pairs of the row are sent, while a cancel one cycle later
       stops all of them.
     - minor
     - Open: at a push, set ``row_cancel`` from a cancel of the same cycle whose frame matches. Not
       part of this ECO, which keeps to the overwrite rule.
     - Not covered
   * - P5
     - The Interface does not tie the overwrite to a cycle. The RTL decides the form by the
       overwrite event. An event in the cycle in which the header moves from the buffer to the
       link register gives the late mark, although the header is presented only in the next
       cycle. An event in the cycle of the last read gives the late mark with every word exact.
       The bench judges the form from pixel times with a margin, so it cannot check this
       boundary.
     - minor
     - None needed in the RTL, whose choice keeps one mark per pair. The Interface should say
       that the form is decided by the cycle of the overwrite event, and that a header loaded into
       the link register in that cycle counts as presented.
     - To be covered
   * - P6
     - The partition queues a row several checker cycles after its last line begins at the tap,
       while the bench's model drops pairs at the tap time. With the link of P2 released at
       checker cycles 60026 to 60028, pair (0, 1) starts a few cycles before row 2 is queued and is
       sent, as the Interface asks of a started pair. The model has already dropped it, and the run
       then compares every later pair with the wrong one (212 errors). The pulse count is right in
       these runs.
     - minor
     - The Interface should give the queueing point at the partition, and the model should treat
       the oldest unstarted pair as undecided for that latency.
     - To be covered
   * - P7
     - The last read of a pair issued in the cycle of an overwrite event.
     - none
     - None needed. The pair gets the late mark and every word is exact, because the last read is
       issued three cycles before the first write. An event one cycle later gives no mark, since
       ``busy`` has fallen.
     - To be covered
   * - P8
     - Back-to-back pairs with an overwrite event between the last read of one pair and the
       buffer write of that word.
     - none
     - None needed, apart from P1 in the start cycle. An event for the finished pair gives no mark
       and the pair stays exact. An event for the next pair marks the next pair in its header.
       The late mark of the finished pair is kept until its last word is buffered, and the next
       pair's header cannot reach the buffer before that word.
     - ``overwrite`` for the forms, to be covered for the cycle
   * - P9
     - An overwrite event in the cycle in which the header is pushed into the buffer, while it
       waits there, and in the cycle in which it leaves for the link register.
     - none
     - None needed. The first two give the overrun bit, from the pushed word and from the
       buffer entry. The third gives the late mark (see P5). No sweep gave both marks.
     - To be covered
   * - P10
     - Drops of a row with 1 and with 15 unstarted pairs, and a drop in the cycle of a mark of the
       pair in flight.
     - none
     - None needed. The drops give 1 and 15 pulses on consecutive cycles, and the drop with a
       mark gives one pulse for each. The owed count cannot overflow its 5 bits, because rows are
       queued at least one line of 64 or more beats apart and at most 16 pulses are added in one
       cycle.
     - ``overwrite`` drops 2 pairs, to be covered for 15
   * - P11
     - A drop in the cycle in which the dropped row's frame is cancelled.
     - minor
     - None needed in the RTL. The drop is counted first, so that row's unstarted pairs each give
       a pulse, while a cancel one cycle earlier gives none. The Interface should state that
       order.
     - To be covered
   * - P12
     - Both records of one pair overwritten, in one cycle or apart, and again by the next row.
     - none
     - None needed. The first event marks the pair and sets its header's bit 29, which stops
       every later mark and pulse for that pair.
     - ``overwrite`` in part, to be covered for the same cycle
   * - P13
     - ``rst_chk_n`` while a pair waits with its late mark pending and 13 pulses owed.
     - minor
     - None needed in the RTL. The queue, the sequencer, ``header_out``, ``pair_hit`` and the owed
       count are reset. The link buffer is not, but it is never read while its count is 0, and a
       pair after the reset is exact with no mark and no pulse. The owed pulses are lost, and so
       they are after a loss of PLL lock, which keeps the top's flags. The first pulse of a drop or
       mark comes one cycle after it, so the top's overrun flag is already set unless the reset
       comes in that cycle. The Interface's reset table should say that owed pulses are lost.
     - ``resets`` with the link idle, to be covered in a pair
