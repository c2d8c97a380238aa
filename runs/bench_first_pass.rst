Bench on the first complete RTL
===============================

The first run of the sign-off command's bench check on the whole design (both levels' RTL,
BINS = 8, the ten bench runs in Verilator) failed every run at its first AHB access. The runs
enable the PLL over AHB while ``rst_chk_n`` is held, as the interface's power-up order asks, and
the subordinate made even its hclk registers wait for the bridge's reset, which ``rst_chk_n``
holds::

    [50161.7 ns] ERROR AHB hang: HREADYOUT low for 5000 cycles
    [50161.7 ns] ERROR ID: read of 0000 answered ERROR

Local registers now wait only for the hclk reset. The runs then stopped at 256.7 ns, because
the fault outputs read 0 before the PLL first locked. Their flops were set asynchronously, and in
two-state simulation the set never saw an edge at power-up. The flops now hold the inverted value,
so their asynchronous clear reads as a fault from power-up, and the clear is also asserted while
``rst_chk_n`` is. A configuration event was also logged with frame 0 instead of the camera's
frame number, which the ``faults`` run showed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs passed
     - First failure
   * - 29fa5dc
     - 0 of 10
     - AHB hang at the first register read
   * - 03919ce
     - 0 of 10
     - fault outputs 0 before the first lock
   * - dd387cf
     - 9 of 10
     - ``tall``: FAULT_FLAGS 0x13 for 0x10 at tile 150
   * - after 81133a6
     - 9 of 10 (both levels' bench checks)
     - ``tall``, as above
   * - aacf0f9
     - 9 of 10 (both levels' bench checks)
     - ``tall``, as above, caused in the partition

The workload run prints ``FIGURE pixels_per_clock 2`` on every one of these commits once it
passes its power-up.

The predictor now honours the late overwrite mark. It keeps the histogram, sum and square
difference of each color with one failed bit per check, lets the checks run to the end, and
raises flags and writes log entries only after the pair's last word has arrived without bit 16.
A marked pair sets the overrun flag, writes one overrun entry and is neither compared nor judged
for frozen frames, as for the overrun bit in a header. The two earlier attempts stopped because
a check waited for its own pair's entries, which could only leave after the last word. No check
waits for that any more. The entries are logged while the next pair starts, and a check of that
pair that would overwrite an unlogged difference waits for it. To test the mark, the partition's
header overrun bit was moved into bit 16 of the last word in a copy of the sources. The ``tall``
run then gave the same flags, PAIRS and log entries as with the header bit, while the previous
predictor compared those pairs (``camera 0 PAIRS: read 00000019 from 021c, expected 00000018``).

The ``tall`` run still fails, and the mark plays no part in it, because no pair of the bench
carries the mark. The fault is in the partition. A trace of camera 0 shows two wrong pairs in the
720-line frame that is followed at once by the next frame:

* Tile 150 (row 10, raw sequence 7) is sent without the overrun bit. The next frame's row 0
  (sequence 1) writes into row 10's raw memory at 962.6 us, but row 10 is queued for pairing only
  at 981.8 us. Overwrites are applied only to rows already in the queue, and a row up to three
  sequences behind the last finished raw row still counts as complete, so the pair goes out with
  mixed raw data and is compared.
* Tile 165 (the 16-line row 11, raw sequence 0) is sent with the overrun bit although its records
  are intact. Its output row starts 48 lines after the raw row, 32 lines into the next raw frame,
  so the output tracker takes that frame's sequence for it and marks the row bad.

The bench's model expects the reverse, tile 150 invalid and tile 165 compared::

    ERROR 720 lines without blanking: camera 0 FAULT_FLAGS: read 00000013 from 0210, expected 00000010
    ERROR 720 lines without blanking: log 39: unexpected entry (camera 0 kind 5 frame 1 tile 165 color 3 bin 0 D 0)
    ERROR 720 lines without blanking: log incomplete: camera 0 owes an entry of kind 5 (frame 1, tile 150); ...

A copy of the partition that applies the last raw overwrite to a row when it is queued, and takes
the raw sequence of a row from the one held at the output start of frame plus the row number,
passes all ten runs with this predictor and also with the previous one. That change belongs to
the partition's RTL and is not part of this record, so the run stays in ``signoff/pending``.

.. list-table:: Top before and after the mark
   :header-rows: 1

   * - Figure
     - 81133a6
     - aacf0f9
   * - Synthesized cells of the top
     - 37,425
     - 39,541
   * - clk_chk flops
     - 6,079
     - 6,779
   * - Cycles of a pair with no failed check
     - 80
     - 80
   * - Longest pair in the bench, in cycles (``narrow``)
     - 131
     - 104

The cycles were counted from the header to the pair's end in a copy of the predictor. The worst
setup estimate of synthesis moved from -1.85 ns on the multiplier to -1.93 ns on the new
difference registers, which the placed design must still confirm. The four-state check of the
control outputs passes on the new RTL.

Not run: coverage, mutants and gate-level simulation, which follow once every run passes.
