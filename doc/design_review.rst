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
       row of h lines, and a frame that breaks it raises the overrun. A pair whose record is
       overwritten after its header has left is marked in bit 16 of its last word.
     - ``tall``: 720-line frames with and without that blanking. Passes since the predictor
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
     - After an abort no new request is sent until the old handshake has finished. ``hresetn``
       and ``rst_chk_n`` each reset both bridge halves, released in order, and ``hresetn`` is in
       the reset table of the Interface.
     - ``ahb``: lock lost only briefly under a read, then a new access. ``reset_sweep``:
       ``hresetn`` swept across a bridged read. Both pass.
   * - S5
     - Frames of odd height give tiles in which the ratio of a color's output to raw samples is
       wrong, or undefined where a color has no raw samples.
     - minor
     - The prediction takes each color's raw and output sample counts from the histograms (Nr
       and No) and compares by cross-multiplication, so every ratio is exact. A color with no
       raw samples is not predicted, and its other checks go on.
     - ``commit``: frames of 65 and 67 lines. Passes.
