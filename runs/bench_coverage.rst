Bench coverage and mutants
==========================

The testbench of the checker is judged by two checks of the sign-off command besides its pass:
coverage of the RTL's lines and branches over all runs together, which must reach 90 % at each
level, and the share of mutants that the runs catch, at least 26 of 30 drawn over all modules and
14 of 20 in control logic. This record gives both for the top (``sigchk_top``) and the partition
(``sigchk_cam``) before and after the bench work of commits 8f3a253 to the one that adds this file.

How the figures were taken
--------------------------

Each figure comes from ``signoff run signoff/sigchk_top.toml --only coverage`` (or
``--only mutants``, and the same for ``sigchk_cam.toml``) with three cores, on a copy of the
committed RTL and the bench files. A copy was used because the RTL in the working tree was being
changed by others at the same time. Until commit 706ffdf the ``tall`` run failed, and the coverage
and mutants checks give no figures while any run fails. The first figures were therefore taken
from a configuration that left ``tall`` out, and are marked so in the tables.

Coverage
--------

.. list-table:: Coverage over all runs
   :header-rows: 1

   * - Level
     - RTL
     - Bench
     - Lines
     - Branches
   * - top
     - ff1013b
     - ten runs less ``tall``
     - 97.37 %
     - 96.19 %
   * - partition
     - ff1013b
     - ten runs less ``tall``
     - 98.54 %
     - 97.89 %
   * - top
     - 827b62f
     - ten runs, as committed
     - 98.45 %
     - 97.67 %
   * - partition
     - 827b62f
     - ten runs, as committed
     - 98.57 %
     - 97.97 %
   * - top
     - 827b62f
     - twelve runs
     - 99.10 %
     - 98.58 %
   * - partition
     - 827b62f
     - twelve runs and the partition's bench
     - 98.86 %
     - 98.65 %
   * - top
     - 72e4ea8
     - twelve runs
     - 99.12 %
     - 98.48 %
   * - partition
     - 72e4ea8
     - twelve runs and the partition's bench
     - 98.86 %
     - 98.65 %
   * - top
     - 78873e7
     - twelve runs, shortened
     - 99.12 %
     - 98.48 %

The rows of 72e4ea8 come from ``signoff run signoff/sigchk_top.toml --only bench,coverage -j 4``
and the same for ``sigchk_cam.toml``, on the committed tree. Every run passed at both levels. The
top covers 1578 of 1592 lines and 778 of 790 branches, and the partition 692 of 700 lines and 292
of 296 branches, with 98.9 % of lines and 98.6 % of branches by the top's bench alone.

Two runs were added. ``events`` drains pairs without a comparison (a lost output frame, so the
frame numbers of a pair differ, and a camera disabled in mid-frame), queues a one-line row behind
a row still being paired, sends one line past the 1280-line limit, gives every camera a frozen
output, a pair whose raw row completes after its output row and a raw frame cut short, and lets
the tap FIFOs overflow on a 92.9 MHz checker clock (dividers 26 and 7). ``scan`` powers up in scan
mode, where the PLL enable reads 0, the resets bypass their synchronizers and the fault outputs
follow the flags without the lock term, and then checks a frame after scan mode. The partition
is signed off on a bench of its own (``tb/sigchk_cam_tb.sv``), its design bench, which checks every
word of the record link, because the top ignores ``rec_last`` and compares neither raw sums nor raw
CRCs. Its runs and figures are in the record of the partition testbench.

The ``faults`` run also holds the log bursts, which ``+test=log_burst`` runs alone. Each burst
is made of one-beat frames two pixels wide, and every such frame breaks the width rule and owes
one format entry. Six frames per camera three clk_pix cycles apart must give exactly 24 entries
and ``LOG_OVERFLOW`` 0. Seventeen back to back from camera 2 must give 17 entries, because the
queue of 16 and one pending slot hold them even if the log writes nothing meanwhile. Forty per
camera back to back (about three events per clk_chk cycle) must lose events. The entries written
plus ``LOG_OVERFLOW`` must equal the 160 events, the events without an entry must be exactly the
ones counted, at most 52 entries may be written (the write rate over the burst, the queue and one
pending slot per camera, with four entries of margin), and the cameras' counts may differ by at
most 3. Which events are lost depends on cycle timing that the specification does not fix, so
only these totals are checked. The trackers are then restarted and a clean frame is compared. On
7b2f21b the dense burst wrote 45 entries (11 or 12 per camera) with ``LOG_OVERFLOW`` 115.

The ``events`` run then checks the frame number of an overflow entry that waits in its pending
slot, from the top's ports alone. The checker clock is set to 46.4 MHz (dividers 13 and 7), and
camera 2 sends 40 one-beat frames back to back, 80 frames one beat every three clk_pix cycles and
40 more back to back. Only the back-to-back frames can overflow the tap FIFO, because one beat
every three cycles is below the reader's rate. The other cameras send one such frame every three
cycles throughout, so the event queue stays full and every camera has a format event pending
when its turn comes. Camera 2's overflow slot therefore waits through both windows. After the
first window the bench reads ``FAULT_FLAGS``, whose overrun bit shows that an overflow has been
logged, and then ``FRAMES``. The first overflow entry of camera 2 must carry a frame number no
higher than that ``FRAMES`` value, since its event came before the flag was read. The frames of
the second window are numbered higher, because the slow frames between them are all taken.

The specification fixes neither the beat at which a FIFO overflows nor how many events a run of
lost beats raises. The bench therefore bounds the total. The frame counts after the burst give
the frames each tracker took, each of which owes one format event, and camera 2 adds at least
one overflow event and at most one per beat lost. The entries written plus ``LOG_OVERFLOW`` must
lie within these bounds. On 8133138 camera 2 read frame 37 after the first window, its first
overflow entry carried frame 4, the trackers took 106, 106, 126 and 106 frames, and 93 entries
with ``LOG_OVERFLOW`` 377 gave 470 events against the bounds 445 and 478. Format entries of the
burst are checked for kind, camera and frame range only, because the model cannot follow the
beats that the FIFO drops.

Each of these checks was seen to fail on a hand-made copy of the log writer, run as
``log_burst`` for the bursts of ``faults`` and as ``events`` for the last two:

.. list-table:: Log writer copies
   :header-rows: 1

   * - Change in the copy
     - Checks that failed
   * - Lost events not added to ``LOG_OVERFLOW``
     - Dense burst: 45 written and 0 counted of 160
   * - Cameras always taken from camera 0
     - Dense burst: 1 to 35 entries per camera
   * - Queue full at four events
     - Six per camera: 17 of 24 entries, ``LOG_OVERFLOW`` 7. Seventeen: 15 of 17 entries
   * - Queue of 32 events
     - Dense burst: 55 entries written against at most 52
   * - A format slot kept pending after its move while the queue is empty
     - Six per camera: every entry written, but ``LOG_OVERFLOW`` 1. The dense burst then fails on
       the same count, which is not cleared in between
   * - The writer before commit 903966a
     - Six per camera: 14 of 24 entries. Seventeen: 12 of 17. Dense burst: 30 written and 0 counted
   * - Camera 2's pending overflow frame overwritten by a later event
     - Overflow windows: first overflow entry of camera 2 in frame 121, at most 37 allowed
   * - Lost events not added to ``LOG_OVERFLOW``, run as ``events``
     - Overflow windows: 93 entries and ``LOG_OVERFLOW`` 0, expected 445 to 478 events

No exclusion was added. Every point still uncovered can be reached by some input, so none
qualifies:

.. list-table:: Points left uncovered
   :header-rows: 1

   * - Place
     - What reaches it
   * - ``sigchk_pairing.v``, ``live_hit`` (four branches)
     - A raw or output record overwritten while its pair is on the link. No run hits that window.
   * - ``sigchk_predictor.v``, late overwrite mark (two branches)
     - The same event, seen at the top through bit 16 of the last word.
   * - ``sigchk_predictor.v``, word waits in ``F_OUT`` and ``F_RSUM``, ``F_DONE`` waiting
     - A gap on the link in mid-pair, or the log writer still busy with the pair's entries.
   * - ``sigchk_ahb.v:148``, a request held behind an aborted one
     - The aborted request must be acknowledged after the checker is up again. At the lowest
       divider ratio (1 and 7) the acknowledge of an aborted curve read still came 380 ns before
       the lock, because the PLL model runs its clock 62 reference cycles before it locks. A log
       read held up by pending entries would reach it.
   * - ``sigchk_frozen.v:61``, the frozen run count at 255
     - 256 frozen frames in a row, at least 8 ms of simulated time.
   * - ``sigchk_log_writer.v:337``, ``LOG_OVERFLOW`` held at 65535
     - 65536 lost entries or events without a clear, far more than any run loses.

Mutants
-------

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - Bench
     - All modules
     - Control logic
   * - top
     - as at ff1013b
     - not run: with no mutant on, ``reset_sweep`` failed
     - not run
   * - top
     - twelve runs, 792cb48
     - 26 of 30
     - 11 of 20
   * - top
     - c217c63
     - 27 of 30
     - 14 of 20
   * - top
     - 72e4ea8
     - 29 of 30
     - 16 of 20
   * - top
     - 78873e7
     - 29 of 30
     - 16 of 20
   * - partition
     - as at ff1013b, less ``tall``
     - 25 of 30
     - 13 of 20
   * - partition
     - twelve runs, 792cb48
     - 25 of 30
     - 15 of 20
   * - partition
     - 34a551f, with the partition's bench
     - 26 of 30
     - 15 of 20
   * - partition
     - c217c63, with the partition's bench
     - 26 of 30
     - 15 of 20
   * - partition
     - 72e4ea8, with the partition's bench
     - 26 of 30
     - 17 of 20

The rows of 72e4ea8 come from ``signoff run signoff/sigchk_top.toml --only mutants -j 4`` and the
same for ``sigchk_cam.toml``, run on the committed tree with the default draw. The top run took
1345 s and the partition's 1312 s. The row of 78873e7 is the same command's run ``mutants_2``,
which took 879 s, with the bench shortened as described under Run time. At the partition the
top's bench alone catches 25 of 30 and 16 of 20 (the command's note gives 83.3 % and 80.0 %),
which is what binds at a release.

Before any mutant could be judged at the top, ``reset_sweep`` failed on the RTL as synthesis reads
it, from a random start::

    [256.7 ns] ERROR fault outputs 0011/1 before the PLL first locks

The fault output flops are set asynchronously, and from a random start the simulator may show them
no edge of that set before the first clock edge. The bench now checks the outputs 500 ns after the
PLL is enabled, while its clock runs and before lock. The other gains came from faulting every
camera, since each mutant sits in one camera's instance, and from the partition's bench, which
alone sees ``rec_last`` and the raw sums (at a release only the top's bench counts, which catches
25 of the partition's 30).

.. list-table:: Survivors at the top (c217c63)
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``sigchk_regfile.v:222``, ``writing`` stuck at 1 for ``acknowledge_data``
     - The read state writes ``acknowledge_data`` again before it is sent, so no output changes.
   * - ``sigchk_ahb.v:201``, ``send`` inverted for ``request_data``
     - The master holds HWDATA through the wait states, as AHB-Lite requires, so the word sent is
       the same.
   * - ``sigchk_predictor.v:519``, ``tol_arrives`` stuck at 1 for the bin tolerance
     - The last capture while the count is 1 is the arriving word itself.
   * - ``sigchk_pairing.v:113``, ``raw_clobber_valid`` inverted for the overwrite count
     - The clobbered tile holds between pulses, so the count differs for one cycle only.
   * - ``sigchk_record_rmw.v:193``, clobber marked at every close
     - An output row two ahead of a pair still waiting never occurs while the link keeps up.
   * - ``sigchk_predictor.v:1066``, ``~emit_entry`` stuck at 1
     - Needs a frozen frame of camera 2 closing while its previous pair's entries are logged; the
       frozen frames of camera 2 did not meet that window.
   * - ``acc_valid`` never reset, ``live_hit`` term inverted, ``frozen_tile`` bit 19
     - A datapath reset inside a pair, an overwrite during a pair, and a frozen frame of camera 2
       ending on a tile with bit 1 set; none of the runs hits them on that instance.

At the partition (c217c63) the survivors were the queue-full term with ``pop`` stuck at 1, the scan
bypass of the FIFO reset inverted, ``ref_height`` and the record update's word step, which no
output shows, the two height-limit mutants, and three pairing conditions that act only on an
overwrite during a pair.

The height-limit mutants (``sigchk_raw_tracker.v:73``, ``~in_eof`` inverted or stuck at 0 in
``too_many_lines``, numbers 91 and 94 of the draw) did not survive because the 1281-line frame
missed the mutated copy. The sign-off command writes the mutated partition as the module
``sigchk_cam`` itself and renames the RTL's own, so all four copies in the top's bench carry the
mutant at once. They survived because the output tracker raises the same format event eight lines
later, with the same frame number. Since ab246e2 every camera sends the 1281-line frame and the
next frame follows at once, so an event left to the output tracker carries the next frame's
number. The sign-off draw on 72e4ea8 counts both as caught by ``events``, and hand-made copies of
the raw tracker with each change fail ``events`` with the same line::

    [1294086.7 ns] ERROR output count behind, camera disabled in mid-frame, queued rows, 1281
    lines: log incomplete: camera 0 owes an entry of kind 4 (frame 0, tile 0); camera 1 owes an
    entry of kind 4 (frame 3, tile 0); ...

No test was added for them. On 72e4ea8 the partition's survivors are 4 (``pop`` stuck at 1 in
``queue_full``), 11 (the scan bypass of the FIFO reset), 20 (``ref_height`` never reset) and 26
(``step < LAST_WRITE`` stuck at 1 in the raw record update) of the whole draw, and 95, 100 and 109
(``pair_start`` and ``push_second`` of the pairing) of the control draw. Their reasons were not
examined again.

The sign-off draw on 9c9b730 left seven control mutants of the top alive, and the draw on
72e4ea8 also left mutant 0 of the whole draw. They were tried as hand-made copies of the RTL where
a check was added, and judged from the RTL and the specification otherwise. The draw on 8821eb6
(run ``mutants_1``) gave the same numbers and places for the five that still survive:

.. list-table:: Survivors of the top's sign-off draw
   :header-rows: 1

   * - Mutant
     - Place
     - Result
   * - 0
     - ``sigchk_predictor.v:856``, ``acc_valid`` of camera 3's predictor never reset
     - Survives, and no output can change. ``acc_valid`` takes ``acc_enable`` at every clk_chk
       edge, and ``acc_enable`` is 0 while ``mul_valid`` is held in reset, so the mutant differs
       from the RTL only from a datapath reset to the next clock edge. In that time it can open
       only the clock gates of ``hist_largest``, the three histogram results and the six sum and
       square results, which have no reset. ``failed`` takes nothing, because ``tol_enables`` is
       reset too, and ``front`` is back at the header, so no verdict is due. Each of these
       registers is written again in the next pair before it is read:
       ``hist_largest`` by the bin-0 pass of each color, and a color's result register by the pass
       that sets its failed bit.
   * - 96
     - ``sigchk_log_writer.v:184``, ``config_pending[2]`` inverted in ``config_open``
     - Caught by ``faults`` since ad681ad, which writes into camera 2's active bank in raw frames
       3 and 5. On 8133138 the copy logs both entries with frame 0.
   * - 97
     - ``sigchk_record_rmw.v:193``, clobber marked at every close of camera 2's output records
     - Survives, and no test was found. The first line of row ``r + 2`` has already marked every
       tile that a later line reaches, so the queued rows see no change. An output changes only
       if a pair of row ``r`` is still being read when a later line of row ``r + 2``, or any line
       of rows ``r + 3`` and ``r + 4``, closes a segment, which pulses ``sts_overrun`` once more.
       The link must then be more than two output rows behind the stream. Rows that keep the
       format rule come at least 50 lines apart, and no run of the bench comes near that.
   * - 99
     - ``sigchk_log_writer.v:183``, ``overflow_taken[2]`` inverted in ``overflow_open``
     - Caught by ``events`` since 8133138. The overflow windows above log frame 121 for camera
       2's first overflow, which came by frame 37.
   * - 100
     - ``sigchk_predictor.v:519``, ``tol_arrives`` stuck at 1 for the bin tolerance
     - Survives, and no output can change. The count is 1 only from the class word to the bin
       word, and the gate's last edge at count 1 takes the bin word itself, so ``tol_bin`` is the
       same from count 2 on. Only a limit pass reads it, and that waits for count 3. ``op_x_b``
       takes the other value meanwhile, but only in cycles that issue nothing.
   * - 101
     - ``sigchk_regfile.v:222``, ``writing`` stuck at 1 for ``acknowledge_data``
     - Survives, and no output can change. A read then clears ``acknowledge_data`` at its memory
       grant, and ``S_READ`` always writes the memory word before ``S_DONE`` flips the toggle. The
       bus side takes ``acknowledge_data`` only in ``S_WAIT`` once the synchronized toggle equals
       its own, and the word holds until the next request. Either reset clears both halves at
       once, and a lock loss ends ``S_WAIT`` with ERROR.
   * - 106
     - ``sigchk_pairing.v:113``, ``raw_clobber_valid`` inverted for the overwrite count
     - Caught by ``tall`` since 02ba7ff, in the draw on 72e4ea8 (in ``u_cam0``). The one-line
       row of two tiles lets the next frame overwrite both raw records of row 0, and both pairs
       must then be invalid.
   * - 108
     - ``sigchk_predictor.v:1066``, ``~emit_entry`` stuck at 1 (camera 2)
     - Survives, and no output changes from reset on. The previous pair's entries are always
       logged before the output CRC word is in front, as shown below.

The sign-off draw on 78873e7 (run ``mutants_2``, after the bench was shortened) leaves the same
five, 0 of the whole draw and 97, 100, 101 and 108 of the control draw, and catches 29 of 30 and
16 of 20 as on 8821eb6. No test was added. Four of them cannot change any output, and 97 needs a
link that is more than two output rows behind.

Copies of the RTL for the survivors
-----------------------------------

Each survivor was also put into a copy of the RTL outside the repository, and every top output
(``HRDATA``, ``HRESP``, ``HREADYOUT``, ``fault_cam`` and ``fault_any``) was written at every
hclk and clk_pix edge and compared with the RTL's. The copies apply 97 to the output records of
all four cameras, which is the stronger test.

.. list-table:: Survivors in copies of the RTL
   :header-rows: 1

   * - Mutant
     - Runs
     - Result
   * - 0, in all four predictors
     - A test that asserts ``rst_chk_n`` (eight times) or disables the PLL (eight times) in a
       cycle when camera 3's accumulator holds a result, of each of the seven kinds in turn
     - The same 266,913 output samples as the RTL. No run of the bench reaches a datapath reset
       with ``acc_valid`` set, except the random start of ``reset_sweep`` before the PLL runs
   * - 97, 100, 101, 108
     - The twelve runs of the bench on 78873e7
     - The same verdicts and output samples as the RTL in every run, although the mutated
       terms act in most of them. A later line closes camera 2's output records 63 to 2764 times
       a run, camera 0's bin tolerance gate opens 3 to 102 cycles more, and in seven runs 26 to
       850 reads clear a non-zero acknowledge word. Camera 2's output CRC word was never in front
       with entries waiting, in any run
   * - 97
     - Camera 2 sends 6 to 30 one-line frames back to back, then a 64-line frame, at 100 to
       130 MHz on the checker clock (95 MHz and less overflow the tap FIFO)
     - The same log, flags and ``LOG_OVERFLOW`` as the RTL. The link stayed within one row of the
       stream. At 100 to 115 MHz the RTL itself pulsed ``sts_overrun`` 29 times for 11 to 19
       marked pairs, the partition's fault that ``signoff/pending`` lists, so a count from the
       interface specification fails on the RTL wherever the link falls behind

Output CRC hold of camera 2
---------------------------

The predictor holds the output CRC word of a pair (``front`` at ``F_OCRC``) until the previous
pair's entries are logged, so that the frame and tile fields of a frozen-frame event belong to the
closing pair. Mutant 108 drops that hold. It can change an output only if ``emitting`` is non-zero
while the word is in front, and that never happens:

- ``emitting`` is loaded only at a verdict, which needs it to be zero, and between verdicts its
  bits are only cleared, lowest first, as the log writer takes the entries.
- Each of the nine checks of the next pair waits while the previous pair's entry from the same
  result register is waiting (``slot_busy``: the bin limit on bit ``3c``, the sum and square steps
  on bits ``3c + 1`` and ``3c + 2``). All nine pass before ``F_RCRC``, so every bit has been seen
  clear, and stays clear, by the time the output CRC word arrives.

The log writer alone would not hold the entries that long either. It takes one entry every two
cycles, reads of ``u_log_mem`` over AHB get only the cycles in which no entry word is written, and
cameras 0 and 1 give at most nine entries each per pair. In a scratch test of three frozen frames
of three tiles, with cameras 0 to 2 failing all nine checks of every pair and the pairs queued at
the link, camera 2's entries were taken 35 to 47 cycles after its verdict. The next pair needed 78
cycles from its header to its output CRC word.

What was tried, on copies of the RTL in a scratch folder:

.. list-table:: Copies for mutant 108
   :header-rows: 1

   * - Copy
     - Runs
     - Result
   * - A display whenever ``front`` is ``F_OCRC`` with ``emitting`` non-zero, in every predictor
     - The twelve runs and the scratch test
     - All pass, and the display never fired
   * - The mutant itself (``out_crc_open`` without ``~emit_entry``)
     - The twelve runs and the scratch test
     - All pass
   * - The ``slot_busy`` holds removed
     - The scratch test
     - The display never fired. The run fails on log entries whose bin and difference are
       overwritten by the next pair

No test was added, because none can show this mutant. The sign-off prover does not decide it
within its time, so it stays a survivor of the draw.

Run time
--------

All twelve runs of the top's bench took 35.2 s one after another in the simulator on an idle
share of the machine, and the partition's own bench, then one run, 0.3 s. Under the load of other jobs the
sign-off command measured 41 s to 47 s for the same runs, with the note that over 40 s slows
gate-level simulation and mutants.

On 7b2f21b, under a load average of about 7 from other jobs, the twelve runs took 76.5 s one after
another, about as long as the 79.7 s of the same runs on 903966a just before. The simulator's
own CPU time for each run was within 0.03 s of its wall time:

.. list-table:: Run times on 7b2f21b
   :header-rows: 1

   * - Run
     - Result
     - Seconds
     - Simulated
   * - ``workload``
     - pass
     - 26.54
     - 3802 us
   * - ``reset_alone``
     - pass
     - 3.24
     - 390 us
   * - ``reset_sweep``
     - pass
     - 3.49
     - 448 us
   * - ``restart``
     - pass
     - 4.21
     - 538 us
   * - ``lock_fault``
     - pass
     - 2.92
     - 400 us
   * - ``ahb``
     - pass
     - 0.63
     - 97 us
   * - ``narrow``
     - pass
     - 5.95
     - 872 us
   * - ``tall``
     - pass
     - 7.40
     - 1042 us
   * - ``commit``
     - pass
     - 2.38
     - 336 us
   * - ``faults``
     - pass
     - 3.23
     - 420 us
   * - ``events``
     - pass
     - 16.09
     - 2240 us
   * - ``scan``
     - pass
     - 0.45
     - 63 us

The log bursts add 94 us of simulated time and about 0.1 s to ``faults``. The total is over the
40 s that the sign-off command allows, on this load, before and after the change.

The twelve runs were timed on ad681ad and on 8133138 one after another, under a load average
of about 9 and then 13 from other jobs. They took 71.47 s and 80.50 s. Only ``events`` changed,
from 2240 us to 2310 us of simulated time. The other runs simulate the same time on both, so
their spread comes from the load. ``events`` run alone on 8133138 took 16.05 s and 16.37 s.

.. list-table:: Run times on ad681ad and 8133138 (seconds)
   :header-rows: 1

   * - Run
     - ad681ad
     - 8133138
     - Simulated (us)
   * - ``workload``
     - 24.57
     - 29.71
     - 3802
   * - ``reset_alone``
     - 2.61
     - 2.79
     - 390
   * - ``reset_sweep``
     - 2.97
     - 2.98
     - 448
   * - ``restart``
     - 3.69
     - 3.72
     - 538
   * - ``lock_fault``
     - 2.65
     - 3.16
     - 400
   * - ``ahb``
     - 0.62
     - 0.70
     - 97
   * - ``narrow``
     - 5.66
     - 6.51
     - 872
   * - ``tall``
     - 6.96
     - 7.58
     - 1042
   * - ``commit``
     - 2.22
     - 2.28
     - 336
   * - ``faults``
     - 3.09
     - 2.95
     - 420
   * - ``events``
     - 15.97
     - 17.59
     - 2240 and 2310
   * - ``scan``
     - 0.45
     - 0.54
     - 63

The sign-off bench check on 72e4ea8 measured 114 s for the twelve runs at the top and 119 s with
the partition's bench, under a load average of about 15 from other jobs. Only ``tall`` changed
since the tables above. The two frames of 02ba7ff (256 pixels wide, 65 and 8 lines) take it from
1042 us to 1158 us of simulated time, about 0.8 s at its earlier rate. Every other run simulates
the same time as on 8133138.

Shorter runs on 78873e7
~~~~~~~~~~~~~~~~~~~~~~~

Commit 78873e7 takes the bench from 10.8 ms to 7.4 ms of simulated time. The simulator spends
nearly all of its time evaluating the design at each clock edge (the stimulus and the model take
about 4 % in a profile of ``workload``), so only a shorter stimulus could help. Three runs were
shortened:

- ``workload`` sends two 1920 x 64 frames instead of two 1920 x 192 frames. Tile rows alternate
  in the record memories on a count that runs on across frames, so a row change between frames
  loads the memories as one inside a frame. The run still checks every pair compared at two
  pixels per clk_pix cycle with no overrun, now 30 pairs per camera instead of 90.
- ``tall`` sends frames of 80 lines (one full row and a short row of 16 lines) instead of 720
  lines, with and without the 34 lines of blanking. The rule depends only on the short row and
  the row before it. Both heights pass at 34 and 33 lines of blanking, and both fail on the raw
  signature at 31. On a copy of the partition before 706ffdf the 80-line frames fail as the
  720-line frames did, with ``FAULT_FLAGS`` 0x13 for 0x10 and an overrun entry for the short
  row's pair.
- ``events`` no longer leaves 49 lines of blanking after camera 2's last frame of the first part,
  since the next frames wait for the check anyway. That blanking held the frozen-output frames of
  camera 2 back by 108 us.

Coverage stays at 1578 of 1592 lines and 778 of 790 branches (``--only coverage``, run
``coverage_1``), and the mutant draw catches the same mutants (run ``mutants_2``).

The shorter ``workload`` was taken back before release 1.2. With one tile row per frame the run no
longer changes rows inside a full-width frame, and it is the sustained run that gives the power
figures, so the argument above was not judged enough to drop two full tile rows of it. The
committed bench keeps the two 1920 x 192 frames and takes the shorter ``tall`` and ``events``,
which saves about 1 ms of the 3.4 ms. The timings below are those of 78873e7, with the shorter
workload, and the bench stays above 40 s (release 1.2 record).

The load of other jobs moves the measured time by a third from one run to the next, so the old
and the new bench were measured in turn on four cores, the old one from a copy of 8821eb6:

.. list-table:: Sign-off bench check, seconds for the twelve runs
   :header-rows: 1

   * - Run
     - Bench
     - Load average
     - Seconds
     - Simulated (ms)
   * - ``bench_1``
     - 8821eb6
     - 0.5 to 2.4
     - 52.6
     - 10.8
   * - ``bench_old_1``
     - 8821eb6
     - 7.6 to 9.0
     - 54.9
     - 10.8
   * - ``bench_new_1``
     - 78873e7
     - 9.0 to 9.4
     - 40.5
     - 7.4
   * - ``bench_old_2``
     - 8821eb6
     - 9.4 to 7.7
     - 66.9
     - 10.8
   * - ``bench_new_2``
     - 78873e7
     - 7.7 to 6.3
     - 37.1
     - 7.4
   * - ``bench_final``
     - 080efe9, the bench of 78873e7
     - 3.6 to 5.8
     - 38.8
     - 7.4

Each run is ``signoff run signoff/sigchk_top.toml --only bench -j 4`` with its own ``--out``
(``bench_final`` also with ``design``), and every one passed. The new bench is at the 40 s of the sign-off command rather than clearly under
it. What remains is mostly stimulus that a check needs: the 1281-line frame of ``events`` (820 us
at the smallest width of 128 pixels), the two full-width frames of ``workload``, and 64-line
frames, each a whole tile row, for the resets, restarts and faults.

.. list-table:: Simulated time by run (us)
   :header-rows: 1

   * - Run
     - 8821eb6
     - 78873e7
   * - ``workload``
     - 3802
     - 1346
   * - ``events``
     - 2310
     - 2204
   * - ``tall``
     - 1158
     - 331
   * - ``narrow``
     - 872
     - 872
   * - ``restart``
     - 538
     - 538
   * - ``reset_sweep``
     - 448
     - 448
   * - ``faults``
     - 420
     - 420
   * - ``lock_fault``
     - 400
     - 400
   * - ``reset_alone``
     - 390
     - 390
   * - ``commit``
     - 336
     - 336
   * - ``ahb``
     - 97
     - 97
   * - ``scan``
     - 63
     - 63

What was not run
----------------

Gate-level simulation was not run, and the mutants check was run with its default draw only.
The runs on 72e4ea8 confirm that the sign-off command catches mutants 96, 99 and 106 of the top
(by ``faults``, ``events`` and ``tall``) and the two height-limit mutants of the partition (by
``events``). The copies for mutant 108 show only that no run reaches the state in which it acts.
The argument above, not a proof, says that no input does, and the same holds for the arguments
for mutants 0, 100 and 101. No proof was run for them. The partition's own bench and its
mutants were not run after 78873e7, because that commit changes only the top's bench.

A copy of ``tall`` run below the blanking rule shows a fault that the bench does not check.
With 30 lines of blanking after a 720-line frame (four lines short of the rule), camera 0
compared the pair of row 10 with raw words that the next frame had begun to overwrite, and
logged histogram, sum and square failures for tile 150 where the rule asks for an overrun
(``PAIRS`` 0xc for 0xb, ``FAULT_FLAGS`` 0x3 for 0x10). The next frame's first line reaches that
record about when row 10 is queued. The cause was not traced further. The bench sends 34 lines
of blanking or none, so no run reaches this case.
