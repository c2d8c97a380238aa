Partition testbench
===================

The camera partition (``sigchk_cam``) is signed off on its own testbench,
``tb/sigchk_cam_tb.sv``, which is the design bench in ``designs/sigchk_cam.json``. The top's bench
cannot see what the top discards (the raw sum and square words and ``rec_last``), so at a release
the partition needs a bench that reads the record link itself. The bench drives both taps from the
ISP stimulus package, feeds every beat that the partition takes into the reference model, and
compares every word of every pair on the link with the pair that the model sends, ``rec_last``
included. It also counts the ``sts_*`` events and compares ``sts_raw_frame`` and ``sts_out_frame``
with the model's frame numbers at the end of each step.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Seconds
   * - ``workload``
     - One 1920 x 1280 frame with no blanking, both taps at two pixels per cycle and ``rec_ready``
       always high. All 300 pairs must match, with no event. Prints ``FIGURE pixels_per_clock``,
       the lower of the two taps (2.000), and 0 if any check failed.
     - 7.4
   * - ``link``
     - A raw frame of 192 pixels (format event, no pair), then widths 384, 128 and 1920, with
       one-line rows queued behind their row's pair, under a ready that is high 60% of cycles.
     - 0.2
   * - ``limits``
     - The smallest frame (128 x 1), then a frame of 1281 lines on both taps, which must raise
       exactly the format event and still send the pairs of its first 20 rows. Since the second bench patch the
       same at 256 pixels, where only the raw tracker's line limit keeps row 19 from being sent.
     - 1.9
   * - ``lag``
     - Frames of 720 lines with the output 48 lines behind, first with the 34 lines of blanking
       that the short last row needs, then without. The raw double buffer is overwritten, so
       ``sts_overrun`` must rise and the pair must be invalid.
     - 0.8
   * - ``resets``
     - ``rst_pix_n`` alone at line 40 of frame 1 and ``rst_chk_n`` alone at line 40 of frame 3,
       each for 100 ns, with the taps still sending and ``rec_ready`` high in the first cycle
       after the release. The link and status outputs must be low during ``rst_chk_n``, the frame
       counters 0 after it, and the next frames must be paired exactly.
     - 0.4
   * - ``config``
     - Seven frames with ``cfg_enable`` and ``cfg_bayer`` changed between frames, two of them
       disabled (no pair), each phase in turn.
     - 0.4
   * - ``scan``
     - ``scan_mode`` high with ``scan_en`` low and random ``scan_in``. Both resets pulse with their
       synchronizers bypassed, then one frame must be paired exactly.
     - 0.1
   * - ``stall``
     - ``rec_ready`` held low from the first beat of a 1920 x 128 frame until raw line 100, past
       the end of output row 0: a pair must be waiting and no word taken, and once the link runs
       all 30 pairs must match with no overflow or overrun, because the tap FIFOs drain in every
       checker cycle. Since 8370394 the link is held off through the whole frame. Then a 12 ns checker clock under full-rate beats of a disabled camera: the
       FIFOs overflow (334 ``sts_overflow`` pulses) and no pair is sent. Back at 7.692 ns, both
       resets and one clean frame, whose two pairs must match.
     - 0.7
   * - ``overwrite``
     - ``rec_ready`` held low past overwrites, as the interface specification's Record pair on
       the link gives them. A 256 x 192 frame at a lag of 48 is held to raw line 150, after raw
       row 2 has passed row 0, then a 384 x 320 frame at a lag of 8 is held to raw line 232, after
       output row 2 has been queued behind rows 0 and 1. The model judges every pair from the
       link's timing and the bench checks its mark, its exact words, the dropped pairs and the
       ``sts_overrun`` pulses. Failed on release 1.1's partition (see below).
     - 0.8
   * - ``overwrite_again``
     - The link stopped word by word, so that pairs whose header already has the overrun bit are
       overwritten again before their last word is read, and rows are queued behind a held pair
       (see Pairs overwritten again and dropped rows).
     - 0.7
   * - ``drop``
     - The first pair of a 1920 x 64 frame held while the rows of a 1920 x 192 frame are queued,
       so that 14 and then 15 unstarted pairs are dropped.
     - 2.0
   * - ``lag_first_line``
     - Output start of frame in cycle 4 and in cycle 56 of raw line 0, between frames at lags of
       4 lines and 1 line. Runs behind ``lag`` in one simulation (see Lag, layouts, short rows and
       narrow rows).
     - 0.3
   * - ``overwrite_narrow``
     - A pair held on the link while narrower rows three and four ahead write both raw memories.
       Runs behind ``overwrite_again``.
     - 0.5
   * - ``overwrite_queued_late``
     - Rows queued after two later raw rows of their memory have started, the later one
       narrower, so that the first of them sets which tiles are marked. Runs behind
       ``overwrite_narrow`` (see Survivors of the mended partition).
     - 1.0
   * - ``layout_change``
     - Rows of the one-row and the two-row output layout over held pairs, then in turn at full
       rate. At 32 bins only (``make bench-bins32``).
     - 2.4
   * - ``short_row_rate``
     - Short last tile rows of one-row frames back to back at full rate. At 32 bins only.
     - 2.7
   * - ``wide_then_narrow``
     - A one-row frame, then a two-row frame whose output follows at once, with ``rec_ready``
       always high: 14 x 64 then 9 x 60 tiles, then 15 x 60 then 1 x 64. Every pair exact. At 32
       bins only (see Layout changes at 32 bins).
     - 2.0
   * - ``alternate_widths``
     - Frames of 15, 5, 10, 7, 12, 9, 11 and 6 tiles back to back at full rate. Every pair exact.
       At 32 bins only.
     - 3.9
   * - ``narrow_then_wide_lower``, ``narrow_then_wide_upper``
     - A one-tile frame with its row at word 0 or word 256, then 15 tiles back to back at full
       rate. Every pair exact. At 32 bins only.
     - 0.7, 1.2
   * - ``held_width_change``
     - 9, 15 and 9 tiles with each row held on the link while the next passes it. The model
       judges every pair. At 32 bins only.
     - 1.3

Times are wall-clock seconds of each run alone in the simulator on 76755dd, while three sign-off
runs shared the machine, so they are upper bounds. Those of ``limits``, ``overwrite_again`` and
``drop`` come from the bench check of the second bench patch (``build/signoff/b3``), at a load average near 13. The
``overwrite`` run took 0.8 to 0.9 s alone on 829b42b. The sign-off bench check gave
``rtl_simulation_s`` 6.8 s for the six runs of ed39b81, 7.4 s for the seven runs of 76755dd and
10.2 s for the nine runs of 829b42b (with other sessions loading the machine), well under the 40 s
limit. The workload takes most of it, because a full frame is 12.4 ms of simulated time. The
times of ``lag_first_line``, ``overwrite_narrow``, ``layout_change`` and ``short_row_rate`` are
those of each run alone on 8793078's partition, the last two at 32 bins, and that of
``overwrite_queued_late`` is its run alone on 08d77aa.

A pair marked invalid is checked as far as the specification allows. Its header must match the
model apart from the overrun bit, and the overrun must show either in that bit or as the late
mark (bit 16 of the last word). The output histogram, sum and CRC words must match, because only
the raw record can have been overwritten in these runs. The raw words are not checked.

Link held off past an overwrite
-------------------------------

The ``overwrite`` run (829b42b) checks the rule of the interface specification, Record pair on
the link, for a link held off until records are overwritten. The model follows the link's timing
in this run. It notes when the first line of each raw and output row reaches each tile. A raw
record is taken as overwritten by each later raw row of the same memory at its tile, and an output
record by each later output row at any tile whose words overlap its own, from that tile's first
beat at the tap until 2 us after its last beat. The bench gives it the cycle in which each header and each last word were
presented and the cycle in which word 15 was taken, after which the last word may be read. From
these the model gives each pair's form (overrun bit, late mark or none) and which of its records
must be exact, drops the unstarted pairs of the oldest row when a third row is queued, and counts
one ``sts_overrun`` pulse for each marked or dropped pair. An overwrite whose window straddles one
of those cycles fails the run as too close to call, and none did.

The run failed on release 1.1's partition and stood as a listed miss in ``signoff/pending`` until
release 1.2 fixed the pairing unit. The table gives that outcome.

.. list-table:: Outcome on 829b42b
   :header-rows: 1

   * - Pair or event
     - Expected by the rule
     - Came
   * - Frame 0 (256 x 192, lag 48, held to raw line 150), row 0 tile 0
     - Header presented at raw line 111, raw record overwritten at raw line 128, so the late
       mark, with the output words exact
     - Miss: neither mark. The output words are exact, and raw words 5, 6, 9, 10, 13 to 15 and
       19 come from raw row 2's partial record (pixel count 0x0b00 for 0x2000)
   * - Frame 0, row 0 tile 1
     - Overrun bit, output words exact
     - As expected
   * - Frame 0, rows 1 and 2
     - Exact
     - Exact
   * - Frame 0, ``sts_overrun``
     - 2 pulses
     - 2 pulses
   * - Frame 1 (384 x 320, lag 8, held to raw line 232), row 0 tile 0
     - Header presented before raw row 2 reached it, so the late mark, with both records undefined
     - Miss: neither mark
   * - Frame 1, row 0 tiles 1 and 2
     - Dropped when output row 2 is queued (raw line 199)
     - Dropped
   * - Frame 1, row 1 tiles 0 to 2
     - Overrun bit, both records undefined
     - As expected
   * - Frame 1, rows 2 to 4
     - Exact
     - Exact
   * - Frame 1, ``sts_overrun``
     - 6 pulses (1 for the marked pair in progress, 2 for the dropped pairs, 3 for row 1)
     - Miss: 12 pulses, at raw lines 128, 136, 192, 192, 193, 199, 200, 200, 201, 232, 232 and 232

The failing lines of the run::

  [192536.9 ns] ERROR pair of frame 0 row 0 tile 0: late mark 0 in the last word, expected 1
  [757529.7 ns] ERROR pair of frame 1 row 0 tile 0: late mark 0 in the last word, expected 1
  [945845.2 ns] ERROR 384 x 320 held to raw line 232: 12 sts_overrun pulses, expected 6

Both misses were traced in ``sigchk_pairing.v`` and with a local, uncommitted print of its
signals. The register that carries a late overwrite to the last word (``pair_hit``) is cleared by
the next pair's ``pair_start``. When the link resumes, the next pair is already due and starts in
the cycle after the last read is issued, two cycles before that word is written into the link
buffer, so the mark is lost and the top would compare a pair with overwritten words::

  PEEK 192.5 us pair_start 1 tile 1 live_hit 0 pair_hit 1 tag_last2 0 busy 0
  PEEK 192.5 us pair_start 0 tile 2 live_hit 0 pair_hit 0 tag_last2 1 busy 1

The extra pulses come from ``live_hit``, which raises the event at every overwrite that matches
the pair in progress (its own tile from the row two ahead, and every tile from rows three and four
ahead, of both streams), and from the drop, which raises one pulse for the row whatever the number
of pairs it loses. The fix, a later RTL change of its own, is to hold the mark until the pair's
last word is buffered, to raise the event once for a pair (at its first mark) and once for each
dropped pair. From reading the same code, a pair whose header already has the overrun bit also
gets the late mark at a later overwrite, against the rule that a pair never carries both. No run
reaches that case.

Bad input
~~~~~~~~~

The new checks were seen to fail on four local, uncommitted edits of the model, each a wrong
expectation, on 829b42b:

.. list-table::
   :header-rows: 1

   * - Edit
     - First failing lines
   * - Overrun bit and late mark swapped in the judgement
     - ``pair of frame 0 row 0 tile 1: overrun bit 1 in the header, expected 0`` and
       ``384 x 320 held to raw line 232: 13 pairs, 1 with the overrun bit, 3 with the late mark,
       2 dropped, where the stall is set up for 13, 3, 1 and 2`` (12 errors)
   * - No drop when a third row is queued
     - ``pair of frame 1 row 0 tile 1: header 0101084020000000, expected 010100c000000000`` and
       ``pair of frame 1 row 2 tile 0, raw word 1: 00000000027f00bc, expected 0000000000000000``
   * - Raw record always taken as exact
     - ``pair of frame 0 row 0 tile 0, raw word 5: 0000000001f90089, expected 0000000000000000``
       (40 errors printed)
   * - Records overwritten one row later instead of two
     - ``pair of frame 0 row 1 tile 0: overrun bit 0 in the header, expected 1`` and
       ``256 x 192 held to raw line 150: 2 sts_overrun pulses, expected 4`` (13 errors)

Pairs overwritten again and dropped rows
----------------------------------------

These runs were written for release 1.2 against the first version of the fix, the one reviewed in
the design review (Review of the overwrite handling in the pairing unit), in two bench patches on
a working branch. Both patches and the fixes of that review now stand in the ECO's patch
(``eco/sigchk_cam.patch``), whose results are in the release 1.2 record. The figures below are
those of the working versions, as their runs gave them.

The ``overwrite_again`` and ``drop`` runs check the cases of the rule in the interface
specification, Record pair on the link, that the ``overwrite`` run does not reach. They hold
``rec_ready`` low and then take a set number of words, so that the partition stops with a chosen
word presented. Each step compares the ``sts_overrun`` pulses since the step before with the
count that the rule gives, so that a pulse is tied to its pair. Each run also checks with the
model that it reached its cases, so that it cannot pass on a stall that missed them: the marked
pairs whose records were overwritten again between the presented header and the read of the last
word, the unmarked pairs overwritten after their last read, and the pairs dropped each time a row
is queued behind a held pair. The RTL is the first version of the fix throughout.

.. list-table:: ``overwrite_again``, 384 x 320 at a lag of 8, then 256 x 256 with the output paused
   :header-rows: 1

   * - Pair or event
     - How the link holds it
     - Expected and checked
   * - Row 0 tile 0
     - Last word presented about 0.5 us before raw row 2 reaches row 0 (raw line 128), taken at
       raw line 131
     - Exact and unmarked, although overwritten while its last word was on the link
   * - Row 0 tile 1
     - Started, with its header in the link buffer when raw row 2 passes it. Header presented at
       raw line 131 and held to 203, past output row 2, raw row 3 and output row 3
     - Overrun bit, no late mark, one pulse (at raw line 128) and none while its header is held
   * - Row 0 tile 2
     - Not started when output row 2 is queued at raw line 199
     - Dropped, one pulse
   * - Row 1 tile 0
     - Starts with the overrun bit (raw row 3). Header held from raw line 203 to 260, past raw
       row 4
     - Overrun bit, no late mark, one pulse at its start
   * - Row 1 tile 2
     - Header held from raw line 260 to 267, while output row 3 is queued behind it (row 1's
       last pair in progress) and output row 4 passes
     - Overrun bit, no late mark, one pulse, and no pulse for the queueing
   * - Rows 2 to 4
     - Sent after raw line 267
     - Row 2 with the overrun bit (both records overwritten), rows 3 and 4 exact
   * - 256 x 256, row 0 tile 1
     - The output stream pauses for 140 lines after row 0, so this is the last pair queued.
       Marked in the buffer by raw row 2, header presented at raw line 132 and held past raw
       row 3, then taken with no pair after it
     - Overrun bit, no late mark, one pulse

.. list-table:: ``drop``, 1920 x 64 then 1920 x 192 at a lag of 8
   :header-rows: 1

   * - Pair or event
     - How the link holds it
     - Expected and checked
   * - Row 0 tile 0
     - Header presented from raw line 71 and held into the last output line of the second frame
     - Late mark (both records overwritten), one pulse
   * - Row 0 tiles 1 to 14
     - Not started when output row 2 is queued
     - Dropped, 14 pulses
   * - Row 1, all 15 tiles
     - Not started when output row 3 is queued, with row 0 tile 0 still on the link
     - Dropped, 15 pulses
   * - Rows 2 and 3
     - Sent after the release
     - Exact, no pulse

The reached counts as the runs print them with the second bench patch (``build/signoff/b3``)::

  [634.3 us] 384 x 320 stopped word by word: 8 sts_overrun pulses (model 8), 7 overrun bits, 0 late marks, 1 dropped
  [634.3 us] 384 x 320 stopped word by word: 3 marked pairs overwritten again, 1 unmarked pairs overwritten after the last read, drops (1 0)
  [1155.8 us] 256 x 256 with the output paused: 3 sts_overrun pulses (model 3), 3 overrun bits, 0 late marks, 0 dropped
  [1155.8 us] 256 x 256 with the output paused: 1 marked pairs overwritten again, 1 unmarked pairs overwritten after the last read, drops ()
  [2539.9 us] 1920 x 64 and 1920 x 192 held: 30 sts_overrun pulses (model 30), 0 overrun bits, 1 late marks, 29 dropped
  [2539.9 us] 1920 x 64 and 1920 x 192 held: 0 marked pairs overwritten again, 0 unmarked pairs overwritten after the last read, drops (14 15)

``drops (1 0)`` means one pair dropped at the first row queued behind a held pair and none at the
second.

To see that the runs are not passed by any pairing, the bench was also run on a scratch copy
outside the repository with ``sigchk_pairing.v`` of 8821eb6, the pairing before the fix
(``signoff run signoff/sigchk_cam.toml --only bench``, out folders ``build/signoff/old1`` on
the first and ``old2`` on the second bench patch in that copy).

.. list-table::
   :header-rows: 1

   * - Run
     - First version of the fix (``b2`` and ``b3``, first and second bench patch)
     - 8821eb6's pairing (``old1``, ``old2``)
   * - ``overwrite``
     - Pass
     - Fail, as recorded above
   * - ``overwrite_again``
     - Pass
     - Fail, 8 errors
   * - ``drop``
     - Pass
     - Fail, 5 errors
   * - The other eight runs
     - Pass
     - Pass

Some of the failing lines on 8821eb6's pairing::

  [380336.7 ns] ERROR output row 2 and raw row 3 over row 0 tile 1: 4 sts_overrun pulses, expected 0
  [499376.7 ns] ERROR raw row 4 over row 1 tile 0: 3 sts_overrun pulses, expected 0
  [512816.7 ns] ERROR output row 3 queued behind the last pair of row 1, output row 4 over row 1 tile 2: 4 sts_overrun pulses, expected 0
  [885378.4 ns] ERROR pair of frame 1 row 0 tile 1: late mark 1 in the last word, expected 0
  [2208176.7 ns] ERROR output row 2 queued: 31 sts_overrun pulses, expected 14
  [2528051.2 ns] ERROR output row 3 queued: 1 sts_overrun pulses, expected 15
  [2528251.2 ns] ERROR pair of frame 0 row 0 tile 0: late mark 0 in the last word, expected 1

In the 384 x 320 step the old pairing gives no late mark to the pairs that already have the
overrun bit, because the next pair starts before their last word is buffered and clears the mark.
The paused step, where no pair follows, shows the pair with both marks that reading the old code
had predicted (frame 1 above).

The new checks were seen to fail on three local, uncommitted edits of the first bench patch: the paused step's
hold ended at raw line 140 instead of 196 (``0 marked pairs overwritten again ... expected 1``),
the model's count of overwrites between two times held at zero (both steps of
``overwrite_again`` fail their reached counts), and the ``drop`` run released before output row 3
is queued (``drops (14), expected 0, 0 and (14 15)``, with the pulse counts of the last two
steps wrong).

The bench check gave ``rtl_simulation_s`` 14.4 s for the eleven runs with the first bench patch
(``b2``, 30 s for the whole check) and 18.5 s with the second (``b3``, 31 s, at a load average near 13), within the
40 s of the design's bench settings.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sigchk_cam.toml --only coverage,mutants -j 4`` with the first bench patch (``cm1``) reached
every line and branch and caught 28 of 30 and 18 of 20 mutants. Mutants 4, 95 and 109, survivors
since ed39b81, are caught by ``overwrite_again``. Of the four survivors, mutant 94 was given a
better test: the ``limits`` run now adds a 256 x 1281 frame (second bench patch), where tile 0 of row 19 is
final before the output tracker's own fault at the end of its line 1279, so only the raw
tracker's line limit keeps that row from being sent. With the limit cleared, the row's pairs
reach the link, which then never goes quiet, and the run ends at its watchdog. The re-run on
second bench patch (``cm2``) has the same draw, with mutant 94 caught by ``limits``.

Both checks pass their bars. The rows of the ``overwrite`` run, coverage and mutants that stood
in ``signoff/pending`` then had nothing failing under them, and release 1.3 removed them.

Reading the mutated lines shows that the other three survivors cannot change an output:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test can catch it
   * - 20 (all)
     - ``u_out_tracker.ref_height`` never reset
     - Every read of ``ref_height`` is gated by ``ref_ended`` (``too_high`` needs it, and
       ``wrong_height`` is true on ``~ref_ended`` alone), which is reset, and both are written
       in the same statements, at the output start of frame and while the raw frame is followed
   * - 26 (all)
     - ``step < LAST_WRITE`` stuck at 1 in the raw RMW's word step
     - ``word`` also steps after the last write (steps 21, 23 and 25 at ``BINS = 8``). That only
       changes the drained word, which reaches nothing but the write data, taken by the memory
       at write steps alone, and ``close_valid`` clears ``word`` before the next segment's first
       write
   * - 100 (control)
     - ``pair_start`` inverted as the load of ``u_pairing.pair_double``
     - At ``BINS = 8`` two output rows fit in the output memory at every width (15 tiles of 10
       words in 256), so every descriptor has ``desc_double`` set, and ``pair_double``, read
       only while a pair is sent, is 1 whether it is loaded at the pair's start or in every other
       cycle. Another ``BINS`` would show it, and the bench does not override parameters

Pair started in the cycle of its overwrite
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the fix broke the rule when an overwrite event of a pair came in the cycle
in which the pair started. A run holds row 0 of a 128 x 256 frame (lag 8) on the link, takes its
first 16 words a set number of checker cycles after raw line 192 begins (row 0's last word is then
read and row 1 starts), and releases the link at raw line 197, after raw row 3 has overwritten row 1
and before output row 3 does. The model calls every pair of it. Over delays of 0 to 160 cycles the
run passed at every delay but 68. There, a local print showed ``pair_start`` and the raw record's
overwrite event in the same cycle (123.747 us) with ``busy``, ``live_hit`` and ``pair_overrun`` all
0, and row 1 went out with neither mark, with raw words from raw row 3's partial record (pixel
count 0x0280 for 0x2000) and without a pulse::

  [126662.6 ns] ERROR pair of frame 0 row 1 tile 0: overrun bit 0 in the header, expected 1
  [173491.5 ns] ERROR 128 x 256, row 1 started near its overwrite: 1 sts_overrun pulses, expected 2

``live_hit`` needs ``busy``, and ``pair_overrun`` was taken from the registered counts of
overwritten tiles, so neither saw an event in the start cycle. 8821eb6's pairing misses it at the
same delay. The design review found the same fault (P1), and a row queued in the cycle of a raw
overwrite event (P3). The ECO's patch fixes both and adds this run as ``overwrite_at_start`` at
delays 64 to 72, one run each. With the fixed pairing all nine pass, and with the first version of
the fix the run at delay 68 fails as above (a scratch copy, ``signoff run ... --only bench``). It
hits the start cycle through that one delay, so a change of the pairing's latency can move it off
the window, and the run would then pass without testing the case.

Lag, layouts, short rows and narrow rows
----------------------------------------

Four runs check rules of the interface specification that release 1.2 broke. Each was run on
release 1.2 (f6ca78d) and on the partition's mended RTL, a copy of its ``rtl/`` outside the tree
at the commit named. The bench holds twelve runs at most, so ``lag_first_line`` and
``overwrite_narrow`` run in one simulation behind ``lag`` and ``overwrite_again``
(``+test=lag,lag_first_line`` and ``+test=overwrite_again,overwrite_narrow``). You can run any
test alone with ``tb/run_cam_bench.sh NAME``.

``lag_first_line`` (Tap streams) sends four 128 x 64 frames, each after the previous output has
ended. The output start of frame of the second and the third comes in cycle 4 and in cycle 56 of
raw line 0, each with 70 lines of blanking after it. The lag is judged at the output start of
frame, when 1 to 48 raw lines must have completed, so each of them must raise exactly one
``sts_format`` and send no pair. The first and the last frame, at lags of 4 lines and 1 line, must
send their pair exactly with no event.

``overwrite_narrow`` (Record pair on the link) sends frame A of 6 tiles and 70 lines, then C of
1 tile and D of 2 tiles, 62 lines each, at a lag of 6. The link takes A's row 0 up to word 8 of
tile 4 and is held until 500 checker cycles after D's first raw line has passed tile 1. C passes
only tile 0 of A's row 0, and D, in the other raw memory, only tiles 0 and 1 of A's row 1. Tile 4
must go out exact with no mark, tile 5 is dropped when C's row is queued, and A's row 1 goes out
with the overrun bit on tiles 0 and 1. The pulses are checked step by step (0, 1, then 2).

``layout_change`` and ``short_row_rate`` need 32 bins, where a record has 28 words. Rows of up to
9 tiles then take two rows in the output memory, at word 0 or 256 by the row count, and wider
rows take one, from word 0. The partition is built at 8 bins and the bench does not override
parameters, so you build them by hand, for example
``BENCH_BINS=32 BENCH_SOURCES=DIR tb/run_cam_bench.sh layout_change short_row_rate``. The script
sets the default of ``BINS`` in a copy of the partition's sources and the model's bin count with
it. At 8 or 16 bins both runs fail at once, because every width takes the two-row layout there.

``layout_change`` first sends frames of 9, 9 and 12 tiles at a lag of 4 and holds the second
frame's first header on the link until the third frame's first line has overwritten all of its
records. Tile 0 must come with the late mark and tiles 1 to 8 with the overrun bit. It then sends
frames of 10, 5, 12 and 7 tiles back to back at full rate, where the first tiles of each two-row
frame, at word 256, overwrite the last tiles of the one-row frame before it (tile 9 and tiles 9 to
11) before their pairs start. Each step checks every pair against the model's call, one pulse for
each marked pair, and that it reached its pairs overwritten by the other layout (9 and 4).
``short_row_rate`` sends 15 x 127, 10 x 114 and 12 x 120 tiles back to back at full rate with the
link always ready, and all 74 pairs must be exact with no mark and no pulse.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 (f6ca78d)
     - Mended RTL
   * - ``lag_first_line``, 8 and 32 bins
     - Fails: no ``sts_format`` for either early frame
     - Passes on 20a3f6e and later
   * - ``overwrite_narrow``, 8 and 32 bins
     - Fails: tile 4 with the late mark, 4 pulses for 3
     - Passes on 3300877 and later
   * - ``layout_change``, 32 bins
     - Fails: no pair of either step marked, the held pair's output words all from the third
       frame, 0 pulses for 9 and 4
     - Passes on 8793078
   * - ``short_row_rate``, 32 bins
     - Fails: 20 of 74 pairs with the late mark, all in the short rows, 20 pulses
     - Passes on 70fedc3 and later

Some of the failing lines on release 1.2::

  ERROR output start of frame in cycle 4 of raw line 0: 0 pairs and 0 sts_format pulses, expected 0 and 1
  ERROR pair of frame 2 row 0 tile 4: late mark 1 in the last word, expected 0
  ERROR 6, 1 and 2 tiles with A row 0 tile 4 held: 4 sts_overrun pulses, expected 3
  ERROR pair of frame 1 row 0 tile 0: late mark 0 in the last word, expected 1
  ERROR pair of frame 1 row 0 tile 0, output word 9: 00540000005c001c, expected 0050000000000000
  ERROR pair of frame 0 row 1 tile 0: overrun bit 0 and late mark 1, expected neither

The sign-off bench check (``signoff run signoff/sigchk_cam.toml --only bench -j 4``) on a copy of
the tree with 8793078's ``rtl/`` passed all twelve runs of the list, with ``rtl_simulation_s``
14.3 s (27 s for the whole check). On release 1.2 it failed exactly the two lists above, at
16.6 s. In both it also failed the row for the ``overwrite`` run that then stood in
``signoff/pending``, under which nothing failed any more. The top's bench check passed 18 of 18 items with the same model.

The model now takes a row three ahead as the other raw memory and a row of the other output half
as no overwrite, so ``overwrite_again`` reaches one marked pair overwritten again in its first
step (row 0 tile 1, by output row 2) where the counts above give three, and none in the paused
step, whose pair is held past raw row 3 in the other memory. Its stimulus and pulse counts are
unchanged. To see the word overlap matter, the model was run with output overwrites taken only at
the same tile and half (a local edit). ``layout_change`` then failed on 8793078 with
``pair of frame 3 row 0 tile 9: overrun bit 1 in the header, expected 0``.

Results
-------

Both figures were taken with
``signoff run signoff/sigchk_cam.toml --only design,bench,coverage,mutants -j 6``. The same form
with ``--release`` is refused by the command together with ``--only`` ("a release runs every
check"). The bench has no extra bench any more, so the mutant draw counts the same runs that a
release counts.

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs
     - Lines
     - Branches
     - Mutants (all)
     - Mutants (control)
   * - ed39b81
     - 6
     - 96.29% (674 of 700)
     - 97.64% (289 of 296)
     - 27 of 30
     - 16 of 20
   * - 76755dd
     - 7
     - 96.29% (674 of 700)
     - 97.64% (289 of 296)
     - 27 of 30
     - 16 of 20
   * - d37959a
     - 8
     - 96.57% (676 of 700)
     - 97.97% (290 of 296)
     - 27 of 30
     - 16 of 20
   * - 8370394
     - 8
     - 98.86% (692 of 700)
     - 98.31% (291 of 296)
     - 27 of 30
     - 16 of 20

   * - 829b42b
     - 9
     - not run
     - not run
     - not run
     - not run
   * - First bench patch
     - 11
     - 100% (708 of 708)
     - 100% (300 of 300)
     - 28 of 30
     - 18 of 20
   * - Second bench patch
     - 11
     - 100% (708 of 708)
     - 100% (300 of 300)
     - 28 of 30
     - 19 of 20

The bars are 90% of lines and branches, and 26 of 30 and 14 of 20 mutants. The rows of the two
bench patches were taken with ``--only coverage,mutants -j 4`` on the first version of the fix (out folders
``build/signoff/cm1`` and ``cm2``, see Coverage and mutants above).

On 829b42b neither check can run, because the ``overwrite`` run fails with no mutant on
(``signoff run signoff/sigchk_cam.toml --only coverage,mutants -j 4``, out folder
``build/so_cam_covmut``, verdict SIGNOFF FAIL, "with no mutant on, run test=overwrite of
sigchk_cam_tb does not pass"). Both stand in ``signoff/pending`` with the figures of 8370394. To
see what the run reaches, the same command was run on a local, uncommitted copy of the bench that
lets the two misses pass (a lost late mark, and more pulses than the model counts) and checks the
rest as committed (out folder ``build/so_cam_covmut_tolerant``). It gave 99.43% of lines (696 of
700), 98.99% of branches (293 of 296), 28 of 30 and 17 of 20 mutants. Mutants 4 and 109 are
caught there, and the lines not reached are those that set the overrun bit of a header still in
the link buffer (``sigchk_pairing.v`` lines 459 to 463) and line 123. These figures are not
those of any commit.

``signoff run signoff/sigchk_cam.toml --only design,bench -j 4`` on 829b42b (out folder
``build/so_cam_bench``) gave SIGNOFF FAIL with the ``overwrite`` run as the only failed item (12 of
13), and with the pending row (``build/so_cam_bench_pending``) bench OPEN and SIGNOFF PARTIAL.

Survivors
---------

The same seven survived on ed39b81 and on 76755dd (the ``resets`` run caught none of them), and
were not given a test within the time of this work:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 4 (all)
     - ``u_pairing.pop`` stuck at 1 in ``~pop`` (``queue_full``)
   * - 20 (all)
     - ``u_out_tracker.ref_height`` never reset
   * - 26 (all)
     - ``step < LAST_WRITE`` stuck at 1 in the raw RMW's word step
   * - 94 (control)
     - ``~in_eof`` stuck at 0 in ``too_many_lines`` of the raw tracker
   * - 95, 100 (control)
     - ``pair_start`` stuck at 0 and inverted in the pairing's raw sequence and double-row logic
   * - 109 (control)
     - ``push_second`` stuck at 0 in the pairing's ``row_double``

With the ``overwrite`` run on the uncommitted copy described under Results, mutants 4 and 109
were caught and the other five survived.

Most sit in the pairing's queue for a second pending row and in the height limit, which the
runs reach only in the short cases above. The uncovered branches point the same way
(``sigchk_pairing.v`` lines 123, 277, 380, 452, 459 and 462, and the tap FIFO's overflow at
line 55).

Survivors of the mended partition
---------------------------------

Sign-off's mutant draw on the mended partition (e870d7c, whose RTL has the lag judged before raw
line 0 ends, short last rows queued at their last line and overwrites judged by memory, tile and
word) left four survivors. Mutant 98 now has a run that catches it. The other three change a
register but no output under any input that the interface specification allows, as the RTL lines
below show.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 21 (all)
     - ``u_out_tracker.ref_height`` never reset (``sigchk_out_tracker.v`` line 174)
     - No output can change (below)
   * - 27 (all)
     - ``step < LAST_WRITE`` stuck at 1 in the step of ``u_raw_rmw.word``
       (``sigchk_record_rmw.v`` line 98)
     - No output can change (below)
   * - 98 (control)
     - ``gap != 3'd0`` inverted in ``next_row`` of ``u_pairing.g_memory[0]``
       (``sigchk_pairing.v`` line 157)
     - Caught by ``overwrite_queued_late``
   * - 109 (control)
     - ``u_raw_tracker.bank`` never reset (``sigchk_raw_tracker.v`` line 96)
     - No output can change (below)

Mutant 98
~~~~~~~~~

The pairing keeps, for each raw memory, the tiles passed by the last three raw rows of that
memory (``latest``, ``prior`` and ``oldest``), and a row queued after them starts with the largest
count of the rows after it. With the mutation, every later tile of the same raw row clears
``prior`` and ``oldest``, and a new row never moves ``latest`` into them, so only the newest row
counts. That differs from the RTL only when a row is queued after rows ``r + 2`` and ``r + 4`` of
its memory have started and row ``r + 4`` has passed fewer tiles. No run queued a row that late.

``overwrite_queued_late`` sends frame A (384 x 256) and then B (128 x 128, with 128 beats of
horizontal blanking, so that its lines last as long as A's). A's output pauses for 40128 pixel
cycles before its line 63, so A's rows 0 and 1 are queued at raw lines 24 and 88 of B, inside B's
rows 0 and 1, and the run checks that they are. By the rule of Record pair on the link, A's rows
2 and 3 have overwritten every tile of rows 0 and 1, and B's rows, one tile wide, pass only tile 0
of each row of A. So every pair of rows 0 and 1 and tile 0 of rows 2 and 3 must carry the overrun
bit, with 8 ``sts_overrun`` pulses, and the other pairs must be exact. B's output follows A's and
comes too late for the lag rule, so it raises one ``sts_format`` and sends no pair. Rows 0 and 1
of A lie in different raw memories, so the run catches the mutation in either.

The mutation was made by hand in a scratch copy of ``rtl/`` outside the tree and run with
``BENCH_SOURCES``, alone and behind ``overwrite_again`` and ``overwrite_narrow`` as in the bench
list.

.. list-table::
   :header-rows: 1

   * - Sources
     - ``overwrite_queued_late``
   * - e870d7c
     - Pass, 12 pairs, 8 with the overrun bit, 8 pulses, 1 ``sts_format``, also at 32 bins
   * - Mutant 98 (``g_memory[0]``)
     - Fail, tiles 1 and 2 of A's row 1 without the overrun bit, raw words from A's row 3
   * - The same change in ``g_memory[1]``
     - Fail, tiles 1 and 2 of A's row 0

Some of the failing lines with mutant 98::

  [662579.6 ns] ERROR pair of frame 0 row 1 tile 1: overrun bit 0 in the header, expected 1
  [662579.6 ns] ERROR pair of frame 0 row 1 tile 1, raw word 1: 0515000000000000, expected 010c06c000340000
  [663079.6 ns] ERROR pair of frame 0 row 1 tile 2: overrun bit 0 in the header, expected 1

The check of where A's rows are queued was seen to fail on the run's first version, whose wait for
A's line 63 did not count the pause and returned at raw line 71 of A.

``signoff run signoff/sigchk_cam.toml --only bench,coverage,mutants -j 3`` on b5c6064 (out folder
``build/so_mut``) drew the same mutants and caught mutant 98 in the entry
``test=overwrite_again,overwrite_narrow,overwrite_queued_late``. It caught 28 of 30 and 19 of 20
mutants, the survivors being 21, 27 and 109, and reached 100% of lines (732 of 732) and 99.41% of
branches (337 of 339). ``rtl_simulation_s`` was 19.7 s for the twelve entries at a load average
near 11, and 24.7 s in the bench check of 08d77aa (``build/so_bench_1``) at a load average near 12.

Mutants that change no output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 21. ``ref_height`` is read in three places, and each needs ``ref_ended``: ``too_high``
includes it, ``wrong_height`` is true on ``~ref_ended`` without reading the height, and
``final_start`` needs ``height_known``, which is ``ref_ended`` outside the start cycle (where
``raw_lines`` is used instead). ``ref_ended`` is reset, and it is written only in the statements
that also write ``ref_height`` (lines 210 to 212 and 224 to 226). After a reset, the height is
therefore written before any read can see it.

Mutant 27. With the mutation, ``word`` also steps after the last write (steps 21, 23 and 25 at
``BINS = 8``). ``word`` is read as the write address, on write steps only, which end at
``LAST_WRITE``. It is also read as ``drain_index``, which selects ``drain_word``, and by
``kind_histogram`` and ``kind_crc``. All three reach only ``mem_write_data``, which the memory
takes on write steps alone (``raw0_write`` and ``raw1_write`` in ``sigchk_cam.v``).
``close_valid`` clears ``word`` at each segment's step 0, so steps 0 to ``LAST_WRITE`` see the
same values as in the RTL, and ``drain_word`` at the first write (step 3) comes from word 0 in
both.

Mutant 109. The raw tracker's ``bank`` only chooses which of two identical statistics banks
(``u_bank0`` and ``u_bank1``, ``crc0`` and ``crc1``) a segment uses, and it reaches the raw
record update as ``drain_bank`` and ``preload_bank``. Both banks reset to the same state and are
used alike, and the one-tile CRC start takes the other bank in either case. ``bank`` changes only
at each segment's last beat, so the mutant's bank is the RTL's or its complement for ever, and a
run with the banks exchanged writes the same records.

To show the outputs equal, each mutant was run beside the RTL in a scratch copy of the bench
outside the tree: both partitions (the mutant's modules renamed) take the same inputs, and every
output is compared at each falling edge of clk_chk, while the mutated register is compared as
well. The runs were the twelve entries of the bench list, in Verilator with random initial values
(``+verilator+rand+reset+2``), on 08d77aa's bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Checker cycles compared
     - Cycles with the register different
     - Cycles with an output different
   * - 21, ``u_out_tracker.ref_height``
     - 3,592,275
     - 58,352 (8,687 of them in ``resets``)
     - 0
   * - 27, ``u_raw_rmw.word``
     - 3,592,275
     - 2,718,906
     - 0
   * - 109, ``u_raw_tracker.bank``
     - 3,592,275
     - 3,592,275 (the mutant's bank started at 1)
     - 0

The comparison was seen to fail on mutant 98 in ``overwrite_queued_late``, where the outputs first
differ at 662.2 us, the missing ``sts_overrun`` pulse of A's row 1 tile 1. Mutant 27 was compared
at ``BINS = 8`` only, and the argument above does not depend on ``BINS``.

Layout changes at 32 bins
-------------------------

Release 1.3 (41949a3) still broke the rule of Record pair on the link where the output layout
changes at 32 bins. The first row of a two-row frame took word 256 when the row count was odd, so
after a one-row row its tile 0 overwrote tiles 9 and 10 of the held row about one segment into
the new row, before the pairs at full rate had reached them. Those pairs went out with the overrun
bit and an ``sts_overrun`` pulse although ``rec_ready`` was always high. A pair marked in its
header could also carry bit 16 of its last word, because that bit was passed from the word read,
which across layouts can be a histogram count of the overwriting row.

The mended partition (ec17519) places a row at the other half after a row of the two-row layout
and at the same base after a row of the one-row layout, from word 256 after a reset, with records
wrapping at word 512. The model follows this rule, and at 8 and 16 bins its placement is
unchanged. ``layout_change`` now expects tiles 0 to 2 of its held row to be overwritten (3 pulses
instead of 9) and no mark at full rate (instead of 4).

Five runs were added to ``make bench-bins32``. The full-rate runs need no model of the timing,
since every pair must be exact with no pulse, and they check that each output frame starts in the
cycle after the previous one ends. Short frames ahead of each run set the base and the row parity
that it needs, so each reaches its case alone or in a list. Their frames use the stimulus dither,
because without it every bin count of a tile is even and bit 16 of a histogram word is never set.
Whether a pair of ``wide_then_narrow`` shows both marks on 1.3 depends on the data. Of 31 seeds
tried, 3 gave it, and the run uses one of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3 (41949a3)
     - Mended partition (ec17519)
   * - ``layout_change``
     - Fails: the held row's tiles 3 to 8 with the overrun bit, 9 pulses for 3, then 4 pulses at
       full rate
     - Passes, 3.1 s
   * - ``short_row_rate``
     - Passes
     - Passes, 2.7 s
   * - ``wide_then_narrow``
     - Fails: tiles 9 to 13 of the 14-tile row and 2 pairs of the 15-tile row with the overrun
       bit, tile 10 also with the late mark
     - Passes, 2.0 s
   * - ``alternate_widths``
     - Fails: 7 of 82 pairs with the overrun bit
     - Passes, 3.9 s
   * - ``narrow_then_wide_lower``, ``narrow_then_wide_upper``
     - Fail: the one-tile pair with the late mark, because 1.3 places both rows at word 0
     - Pass, 0.7 and 1.2 s
   * - ``held_width_change``
     - Fails: tiles 2 and 3 of the held narrow row with both marks, then the wide row marked on
       other tiles than the model gives, because 1.3 places the next narrow row by the row count
     - Passes, 15 pulses (model 15), 1.3 s

The first failing line of each run on 1.3::

  layout_change:          ERROR pair of frame 1 row 0 tile 3: overrun bit 1 in the header, expected 0
  wide_then_narrow:       ERROR pair of frame 1 row 0 tile 9: overrun bit 1 and late mark 0, expected neither
  alternate_widths:       ERROR pair of frame 1 row 0 tile 9: overrun bit 1 and late mark 0, expected neither
  narrow_then_wide_lower: ERROR pair of frame 1 row 0 tile 0: overrun bit 0 and late mark 1, expected neither
  narrow_then_wide_upper: ERROR pair of frame 1 row 0 tile 0: overrun bit 0 and late mark 1, expected neither
  held_width_change:      ERROR pair of frame 0 row 0 tile 2: both the overrun bit and the late mark

``wide_then_narrow`` also gives
``ERROR pair of frame 1 row 0 tile 10: both the overrun bit and the late mark``.

The times are those of ``make bench-bins32`` with ``BENCH_SOURCES`` set to a copy of ec17519's
``rtl/``, at a load average near 5. The same seven runs also pass as one list, and the twelve
8-bin entries of the bench list pass on both partitions. With only bit 16 of the last word put back
to release 1.3's form in a scratch copy of ec17519's ``rtl/``, ``held_width_change`` fails with
``pair of frame 0 row 0 tile 2: both the overrun bit and the late mark`` and the six other runs
pass. ``layout_change``, whose frames have no dither, does not catch that change.

Gate-level simulation
---------------------

With the ``stall`` run (d37959a), ``signoff run signoff/sigchk_cam.toml --only
design,bench,coverage,mutants,gatesim -j 7`` gave ``rtl_simulation_s`` 11.5 s for the eight runs,
the figures in the last row above, the same seven survivors, and gate-level simulation passing on
both netlists (16 of 16 items). The stall run reached the tap FIFO's overflow branch and one more
line of the pairing.

After release 1.0.1, whose bench is that of d37959a, the ``stall`` run holds the link off
through its whole frame of two tile rows (8370394), so that the second row's descriptor queues
behind the first in the pairing. That reached the pairing's second queue entry (line 277 and 16
more lines) with the same command, and gate-level simulation passed again (16 of 16 items), but
no survivor was caught. Mutant 109 (``push_second`` stuck at 0) survives with its branch now
reached, so the pairing recovers the lost descriptor in some other way, which was not traced.

``signoff run signoff/sigchk_cam.toml --only gatesim -j 6`` passed all seven runs on the
synthesized and the final netlist of 76755dd, built with ``make final LEVEL=sigchk_cam
NUM_CORES=6`` (14 of 14 items, 80 s).

Not checked
-----------

- The ``overwrite`` run's two misses (above) on 829b42b, in the frozen RTL. The run passes on the ECO's RTL.
- An overwrite event in the cycle in which its pair starts, which the partition misses (see Pair
  started in the cycle of its overwrite), and a row queued in the cycle of a raw overwrite event.
- ``rec_ready`` held low until the tap FIFOs overflow. The FIFOs are read in every checker
  cycle and have no ready, so the link cannot back them up (the interface specification, Tap
  streams, now says so). The ``stall`` run holds the link off for 100 lines and shows that no
  FIFO overflows, and overflows them with a slow checker clock instead. The ``overwrite`` run holds
  it long enough to overwrite records.
- The cycle in which a short last tile row is queued on a held link. ``overwrite_narrow`` queues
  two short rows behind a held pair, and the second drops a pair, but the hold spans both the start
  of the row's last line and the end of its frame, so either would pass. ``short_row_rate`` shows
  the queueing time only through full-rate throughput.
- Raw rows overwritten while their raw frame waits for an output frame that never comes. The
  model counts an ``sts_overrun`` pulse for each such overwrite at once, but the partition never
  queues those rows and raises none, so a run with that case fails on the model (a first version
  of ``overwrite_queued_late`` with B of three rows and no output frame gave 8 pulses for the
  model's 9). The model
  drops the rows only at the next output start of frame. ``overwrite_queued_late`` therefore gives
  B two rows, which lie in different raw memories, and an output frame of its own.
- The per-memory summary for a row queued with rows ``r + 2``, ``r + 4`` and ``r + 6`` of its
  memory all started, and a row four after the last one of its memory (``oldest``).
  ``overwrite_queued_late`` reaches ``prior`` only, and sign-off's coverage lists these two as the
  only branches not reached (``sigchk_pairing.v`` lines 164 and 174).
- The 32-bin runs (``layout_change``, ``short_row_rate`` and the five runs of Layout changes at 32
  bins) in sign-off. They need the partition at 32 bins, which the bench cannot set, so coverage,
  mutants and gate-level simulation never run them.
- A change between layouts at full rate with a narrow frame of 2 to 4 tiles before a wide one. The
  runs send narrow frames of 1 tile and of 5 to 9 tiles. Held pairs at a layout change are run
  only with 9-tile and 12- or 15-tile rows.
- The raw words of an invalid pair in the ``lag`` run, and which of the header bit or the late
  mark shows it there. The ``overwrite`` run checks both, with the model following the link.
- The scan chains themselves (``scan_en`` high), because the RTL drives ``scan_out`` low and the
  chains exist only in the stitched netlist. The project's scan shift simulation covers them.
- Resets together, from a random start and in each cycle of a transfer between clocks, which the
  top's bench covers on the partition where it stands.
