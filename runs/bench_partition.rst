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
       exactly the format event and still send the pairs of its first 20 rows.
     - 0.8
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

Times are wall-clock seconds of each run alone in the simulator on 76755dd, while three sign-off
runs shared the machine, so they are upper bounds. The sign-off bench check gave
``rtl_simulation_s`` 6.8 s for the six runs of ed39b81 and 7.4 s for the seven runs of 76755dd
on the same machine, well under the 40 s limit. The workload takes most of it, because a full frame is 12.4 ms of simulated time.

A pair marked invalid is checked as far as the specification allows. Its header must match the
model apart from the overrun bit, and the overrun must show either in that bit or as the late
mark (bit 16 of the last word). The output histogram, sum and CRC words must match, because only
the raw record can have been overwritten in these runs. The raw words are not checked.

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

The bars are 90% of lines and branches, and 26 of 30 and 14 of 20 mutants.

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

Most sit in the pairing's queue for a second pending row and in the height limit, which the
runs reach only in the short cases above. The uncovered branches point the same way
(``sigchk_pairing.v`` lines 123, 277, 380, 452, 459 and 462, and the tap FIFO's overflow at
line 55).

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

- ``rec_ready`` held low until the tap FIFOs overflow. The FIFOs are read in every checker
  cycle and have no ready, so the link cannot back them up (the interface specification, Tap
  streams, now says so). The ``stall`` run holds the link off for 100 lines and shows that no
  FIFO overflows, and overflows them with a slow checker clock instead. A stall long enough to
  overwrite records was not run: which pairs it overwrites depends on the link's timing, which
  the reference model does not follow. The ``lag`` run covers the overrun itself.
- The raw words of an invalid pair, and which of the header bit or the late mark shows it.
- The scan chains themselves (``scan_en`` high), because the RTL drives ``scan_out`` low and the
  chains exist only in the stitched netlist. The project's scan shift simulation covers them.
- Resets together, from a random start and in each cycle of a transfer between clocks, which the
  top's bench covers on the partition where it stands.
