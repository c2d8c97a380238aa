Release 1.3
===========

Release 1.3 is commit 45b24f4. Both levels are laid out again from the sources, which now hold the
overwrite fix of release 1.2 and the mends of six faults that a check of release 1.2 against the
Interface and the requirements found, four in the partition and two in the top's clock, reset and
bus logic. Sign-off, flat timing and the project's own checks were run again at both levels.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause in release 1.2
     - Mend
     - Run that fails on 1.2 and passes now
   * - An output ``sof`` before raw line 0 has ended raised no ``sts_format``, and the frame was
       never checked
     - The output tracker judged the lag only once the raw width was known, so the fault was
       masked and the frame dropped
     - The lag is judged whenever the raw frame is enabled and valid
     - ``lag_first_line`` (in the ``lag`` entry)
   * - At 32 bins, a change between the one-row and two-row output layouts overwrote held records,
       which went out unmarked with wrong words
     - The pairing unit judged output overwrites by row distance, and 256 is not a multiple of the
       28-word record
     - Output updates carry their half of ``u_out_mem``, and each queued row keeps a mask of the
       tiles whose words an update reached
     - ``layout_change`` (32 bins, ``make bench-bins32``)
   * - At 32 bins, a short last tile row of 10 tiles or more lost pairs to overrun at full rate
     - A short last row was queued only at the output's end of frame, a line later than the pair
       time allows
     - The row is queued when its last line begins, once the raw frame has ended
     - ``short_row_rate`` (32 bins, ``make bench-bins32``)
   * - A pair in flight took the late mark when a row three ahead wrote the next row's raw records
     - Any raw update from three or four rows ahead counted as an overwrite of every tile
     - Raw updates count tile by tile, and only from rows of the same raw memory
     - ``overwrite_narrow`` (in the ``overwrite_again`` entry)
   * - ``rst_chk_n`` reached the AHB transfer state machine as unsynchronized data, so the bus could
       hang or a bridged write land in an hclk register
     - The checker-down and bridge-ready terms came from reset synchronizers that ``rst_chk_n``
       clears asynchronously
     - hclk takes ``rst_chk_n`` through a two-flop data synchronizer, and unused state codes return
       to idle with ``HREADYOUT`` high
     - Sign-off's ``crossings`` with the corrected entry for ``rst_chk_n``
   * - ``hresetn`` cleared the clk_chk half of the bridge asynchronously under a configuration write
     - Its reset synchronizer took ``rst_chk_n & hresetn`` on its clear pins
     - clk_chk takes ``hresetn`` through a two-flop data synchronizer, and the bridge's data words
       carry no reset
     - Sign-off's ``crossings`` with the corrected entry for ``hresetn``

The four partition runs were written from the fault reports by an engineer who did not write the
mends, against the release 1.2 RTL first. Lines that they printed on release 1.2 (f6ca78d)::

    ERROR output start of frame in cycle 4 of raw line 0: 0 pairs and 0 sts_format pulses, expected 0 and 1
    ERROR pair of frame 2 row 0 tile 4: late mark 1 in the last word, expected 0
    ERROR 6, 1 and 2 tiles with A row 0 tile 4 held: 4 sts_overrun pulses, expected 3
    ERROR pair of frame 1 row 0 tile 0: late mark 0 in the last word, expected 1
    ERROR pair of frame 0 row 1 tile 0: overrun bit 0 and late mark 1, expected neither

``short_row_rate`` found 20 of its 74 pairs marked on release 1.2, and none on the mended RTL.
The bench's model follows the same rules as the mended RTL: raw records are overwritten only by
later rows of the same memory, tile by tile, output records wherever the words overlap, and short
last rows are queued at the start of their last line.

With the corrected entries for ``rst_chk_n`` and ``hresetn``, sign-off's ``crossings`` check on
release 1.2's top netlist ended::

    FAIL  crossings    9 of 12 items passed
            fail unlisted/func: 6 crossings with no [[crossing]] entry: hresetn (asynchronous) to
            u_clock_reset.u_bridge_chk_reset.stage2 (clk_chk), rst_chk_n (asynchronous) to
            u_clock_reset.u_chk_bus_reset.stage2 (hclk)

and on the mended top ``PASS  crossings    12 of 12 items passed``. With release 1.2's own entries
the same 1.2 netlist had passed 11 of 11, because they named each reset's release alone.

Layout
------

Both levels were built again from their sources with the existing flow. Three flow changes came
from reading the runs:

- Global routing of the partition failed at the channel's east end (up to 191% of capacity near
  734, 158 um), because the pairing unit grew from 2,758 to 3,044 cells with its tile masks. The
  channel between the raw memories grows from 150 to 165 um. Global routing then ends with 271
  congested edges, against 1,092 on release 1.2's RTL at 150 um, and no overflow.
- The partition came to 62.7% of its rows, above its 62% budget, because the setup repair at
  global routing sized every cell and added 829 buffers (0.7% of area) on paths that already met.
  At the partition that repair now changes the failing paths alone, which gives 61.9%. The top
  keeps the full repair, since with the failing paths alone the checker reset's buffer chain to
  the log writer missed recovery at sign-off by 7 ps.
- The partition's Metal2 fill came to 35.90% against the aim of 36%. Its gaps are 0.5 um instead
  of 0.6 um, which gives 36.58%.

.. image:: sigchk_cam_final.png
   :width: 300
   :alt: The routed partition with the 165 um channel between the raw memories

.. image:: sigchk_top_final.png
   :width: 600
   :alt: The routed top

Before and after
----------------

.. list-table:: Release 1.2 against release 1.3 (sign-off, flat timing and own checks)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Partition setup, hold (sign-off, worst mode and corner)
     - +0.530, +0.075 ns
     - +0.490, +0.108 ns
   * - Top setup, hold (sign-off)
     - +0.278, +0.099 ns
     - +0.363, +0.096 ns
   * - Flat setup, hold
     - +0.199, +0.080 ns
     - +0.216, +0.100 ns
   * - Fault outputs, setup and hold (flat)
     - +0.186, +1.497 ns
     - +0.216, +1.469 ns
   * - clk_chk insertion, slow corner
     - 2.458 to 3.515 ns over 21,460 sinks
     - 2.401 to 3.447 ns over 21,648 sinks
   * - Grounded fill: flat setup, hold, fault outputs
     - +0.120, +0.095, +0.123 ns
     - +0.203, +0.102, +0.174 ns
   * - Partition utilization (rows)
     - 61.95%
     - 61.9%
   * - Partition synthesized cells
     - 20,882
     - 21,137
   * - Partition workload power
     - 33.961 mW
     - 34.62 mW
   * - Top workload power
     - 164.546 mW
     - 166.86 mW
   * - Partition coverage, mutants
     - 100% lines, 100% branches, 28 of 30, 19 of 20
     - 100% lines, 99.41% branches, 28 of 30, 19 of 20
   * - Top coverage, mutants
     - 99.25%, 98.50%, 29 of 30, 16 of 20
     - 99.26%, 98.46%, 29 of 30, 17 of 20

Steps and verdicts
------------------

The clone was made on 2026-12-25 at 15:29 UTC from 45b24f4 and run with only ``PATH``,
``PDK_ROOT``, ``PYTHON_EXE``, ``FLOW_HOME`` and ``LANG`` set and an empty ``HOME``::

    make signoff

Its ``final.def`` and ``fill.gds`` of both levels equal those that the main checkout built from
the same sources (partition ``final.def`` 20bc4293dfd042df, ``fill.gds`` 8af6573c5e28cca1; top
``final.def`` ebef6203c88c0c5b, ``fill.gds`` 83ec5734ac9171f2), so the flow repeats byte for byte.

.. list-table:: Steps of ``make signoff`` on 45b24f4
   :header-rows: 1

   * - Step
     - Result
   * - Flow of both levels to GDS and fill, with the floorplan, layout and PLL checks
     - passed
   * - Partition runs at 32 bins (``layout_change``, ``short_row_rate``)
     - passed
   * - Flat timing, fill timing estimate, scan shift, netlist four-state check
     - passed
   * - Equivalence of both levels with their RTL
     - passed
   * - Sign-off run of ``sigchk_cam``, and its ``--release`` run beside it
     - SIGNOFF PASS and SIGNOFF PASS, 29 checks passed in each
   * - Sign-off run of ``sigchk_top``, and its ``--release`` run beside it
     - SIGNOFF PASS and SIGNOFF PASS, 30 checks passed in each (drc with the kit's extra rules and
       density, 4,176 s in the normal run)

The run ended after 103.6 minutes with::

    12 passed, 0 failed

The verdict lines::

    SIGNOFF PASS sigchk_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sigchk_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sigchk_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS sigchk_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone outside the project's folder, where the locked limits are
not at hand. The rows of ``runs/signoff.csv`` were written by sign-off's record check in SIGNOFF
PASS runs of the main checkout on the same layout (``--record``), and both release runs compare
with them. Some lines of the partition's run::

    PASS  slack        39 of 39 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 21 (all): rtl/cam/sigchk_out_tracker.v:174: u_out_tracker.ref_height is never reset
            note: survivor 27 (all): rtl/cam/sigchk_record_rmw.v:98: 'step < LAST_WRITE' stuck at 1 ...
            note: survivor 109 (control): rtl/cam/sigchk_raw_tracker.v:96: u_raw_tracker.bank is never reset
    PASS  record       16 of 16 items passed

and of the top's::

    PASS  crossings    12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed, 4176 s
    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed

The top's normal run ran the kit's density deck on the filled top with the partitions in it, with
no marker::

    Activ      Density % = 37.73%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 36.56%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 43.35%  [Min = 25.00%,  Max = 70.00%]

The top's bench runs took 69 to 70 s in these runs, with the machine fully loaded (52 s in the
main checkout's record run).

``make handoff`` (5.2 min, which rebuilt the top from its tree stage after a comment in its
settings changed, to the same DEF byte for byte) and ``make handoff-check`` (40 s) passed in the
main checkout on the same layout. The manifest gives 30 views changed since release 1.1, every
view of both levels, and 5 the same, the PLL's.

CI from a fresh clone of 2ef92e8, which differs from 45b24f4 only in the top's sign-off record
and the tools notes, with an empty ``HOME``: ``.ci/run`` passed all 11 steps in 17.5 minutes,
beside the top's record run.

Not checked or still open
-------------------------

- The partition's survivors 21, 27 and 109 are argued from their lines and shown by side-by-side
  runs not to change an output, not proved (``runs/bench_partition.rst``). The top's survivors 0, 99, 103 and 106 got no new test in this release.
- The 32-bin runs are not seen by coverage, mutants or gate-level simulation. The model counts a
  pulse for a raw frame that never gets an output frame, and no run reaches the oldest of the
  three rows that the raw summary keeps.
- The bridge weaknesses found in the mend are listed in the README: an acknowledge toggle
  cleared by ``rst_chk_n`` ahead of ``u_chk_bus_reset``, and a bridged memory write cut by
  ``rst_chk_n``.
- The hclk tree comes out about 1.1 ns ahead of the top's clk_chk registers at the slow corner
  (sign-off's mean arrivals 1.99 and 3.09 ns), where the delay cells at its root aimed to match
  them at the clock-tree stage. Timing passes in both modes.
- Review row P4 and the interface gaps P5, P6, P11 and P13 are unchanged. The PLL layout, the
  top's black boxes and the top bench time stay open as in the README.
