Release 1.5
===========

Release 1.5 is commit d02c8bc. It mends one fault that a check of release 1.4 against the
Interface found: a bridged write into ``u_tol_mem`` or a tone-curve memory could be taken at a
wrong address when ``rst_chk_n`` or a loss of lock reset the logic that shares the memory's pins.
The top is laid out again from the sources. The partition's sources and flow did not change for
it, and it comes out the same as in release 1.4. Sign-off, flat timing and the project's own
checks were run again at both levels.

Cause and mend
--------------

The pins of each tone-curve memory were chosen between a lookup and a waiting bridged access by
``lut_issue``, ``busy`` and ``bank`` in the predictor, and those of ``u_tol_mem`` by the
arbiter's ``slot`` and the predictors' ``tol_request``. These come from flops that ``rst_chk_n``
clears at once through the configuration and datapath resets, and that a loss of lock clears
through the datapath reset. Since release 1.4 the clk_chk half of the bridge holds its request
for two to three edges after ``rst_chk_n`` falls, so a reset in a cycle in which a write waited
behind a lookup turned the pins from the lookup's read to the write some nanoseconds before the
next edge. A macro whose setup window that change meets can store the word at an address that
is partly the read's and partly the write's, in the tone-curve case a word of an enabled
camera's active bank.

The access is now granted one cycle ahead into a flop without a reset (``access_go``), and only
for a cycle that can hold no lookup. In the predictor that is a cycle whose front is not in
``F_RAW`` and cannot enter it, since it enters only from ``F_HEAD`` or ``F_OUT`` with a word
waiting. In the arbiter it is a slot whose predictor cannot raise a request in the next cycle,
which each predictor states on ``tol_soon``. The write enable, read enable and write data then
come from ``access_go`` and the bridge's registers alone, and ``access_go`` also chooses the
address, so a reset can only end a lookup's read. Lookups keep their priority, and a bridged
access takes one cycle longer.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4 (d653293)
     - Release 1.5
   * - ``memory_pins`` (forcing bench), ``rst_chk_n`` and LOCK falling 3 ns after the edge in a
       cycle with a write held behind a lookup, on ``u_lut_mem3`` and ``u_tol_mem``
     - fails, 4 pin changes to a write between edges in 62 writes
     - passes, 0 in 60 writes, each write made on the next edge and answered ERROR
   * - ``make memory-writes``, registers behind the write enable, read enable and write data of
       the five bridged memories on the routed top
     - fails all five (10 registers with a reset behind each tone-curve memory, 6 behind
       ``u_tol_mem``)
     - passes all five (18 and 34 registers, none with a reset)

The run was written against release 1.4 by an engineer who did not write the mend
(``runs/bench_bridge_resets.rst``). Its lines on release 1.4::

    [53484.9 ns] ERROR pins of u_lut_mem3 turned from read 090 to write 155 (data 5b87) 3.00 ns after the clk_chk edge
    [217216.8 ns] ERROR pins of u_tol_mem turned from read c3 to write c8 (data 1e3c5a96) 3.00 ns after the clk_chk edge

Layout
------

The first layout of the mend, built with release 1.4's flow, signed off with setup at +0.081 ns
(against +0.491 ns in release 1.4), on the read path of ``u_log_mem``, whose clock pin came 0.36
ns after the early arrival of the registers that capture its read data. Two faults in the choice
of the memory clock taps caused it, and both were fixed in the clock tree stage:

- The flow leaves ``scan_mode`` free, so the test clock's way through the clock multiplexers set
  the latest arrival that the taps, the early branch of the fault outputs and the bus tree's
  match read. That run read the capture registers at 7.65 ns, where the checker clock reaches
  them at 3.31 ns. The arrivals are now read with the free test inputs at their functional
  value.
- The advance of 0.3 ns was counted from the capture registers' late arrival, while a setup
  check takes their early arrival, which is 5% of OCV lower (0.33 ns at 3.4 ns). At the top it
  now counts from the early arrival.

The partition has no clock multiplexer and keeps the late arrival of its signed-off layout, and
its ``final.def`` and ``fill.gds`` came out the same as release 1.4's, byte for byte
(5ded2e37896c50f3 and 34b1de59e62d553e). The flow's final report of the top then read setup
+0.150 ns (the fault outputs) and hold +0.100 ns, at 68.9% of the rows.

.. image:: sigchk_top_final.png
   :width: 600
   :alt: The routed top

Before and after
----------------

.. list-table:: Release 1.4 against release 1.5 (sign-off, flat timing and own checks)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Partition setup, hold (sign-off, worst mode and corner)
     - +0.388, +0.068 ns
     - the same layout, +0.388, +0.068 ns
   * - Top setup, hold (sign-off)
     - +0.491, +0.079 ns
     - +0.354, +0.082 ns
   * - Flat setup, hold
     - +0.169 (fault outputs), +0.084 ns
     - +0.156 (fault outputs), +0.058 ns (clk_test, shift mode), +0.085 ns functional
   * - Fault outputs, setup and hold (flat)
     - +0.169, +1.483 ns
     - +0.156, +1.515 ns
   * - clk_chk insertion, slow corner
     - 2.854 to 3.683 ns over 21,657 sinks
     - 2.661 to 3.672 ns over 21,662 sinks
   * - Grounded fill: flat setup, hold, fault outputs
     - +0.372, +0.087, +0.139 ns
     - +0.272, +0.050 (shift mode), +0.122 ns
   * - Top synthesized cells, cell area, rows used
     - 41,341, 956,599 um2, 68.3%
     - 41,258, 963,945 um2, 68.9%
   * - Top workload power
     - 165.98 mW
     - 166.60 mW
   * - Top IR drop, VDD and VDDA
     - 0.045%, 0.092%
     - 0.040%, 0.092%
   * - Top coverage, mutants
     - 99.08%, 98.35%, 29 of 30, 16 of 20
     - 99.21% (1,627 of 1,640), 98.47% (834 of 847), 29 of 30, 16 of 20
   * - hclk insertion in the top's views, slow corner
     - 3.94 to 3.95 ns
     - 3.63 to 3.64 ns

Steps and verdicts
------------------

The top's normal run in the main checkout wrote its record, and the partition's ``--release``
run compared with its release 1.4 record on the same layout::

    SIGNOFF PASS sigchk_cam: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sigchk_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Some lines of the top's run::

    PASS  crossings    12 of 12 items passed, 147 s
    PASS  slack        45 of 45 items passed, 169 s
    PASS  mutants      2 of 2 items passed, 1957 s
            note: survivor 108 (control): rtl/top/sigchk_ahb.v:244: u_ahb.send inverted as the condition of 'if (send) begin', in the logic of u_ahb.request_data
    PASS  drc          3 of 3 items passed, 3138 s

The survivors are those of release 1.4 (0 of the whole draw, 99, 103, 106 and 108 of the control
draw). The kit's density deck on the filled top gave no marker::

    Activ      Density % = 37.73%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 36.81%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 43.39%  [Min = 25.00%,  Max = 70.00%]

The project's own checks on the same layout, run with ``make``: ``memory-writes`` (5 of 5),
``flat-timing`` and ``fill-timing`` (none failing), ``scan-shift`` (29 top chains),
``xcheck-netlist``, ``equiv`` of the top, ``bench-forced`` (3 runs), ``xcheck`` and the top's
bench (12 runs) passed. The function checks of the top on the mended RTL (lock, design, bench,
coverage and mutants) passed before the layout. ``make handoff`` and ``make handoff-check``
passed on the layout. CI from a fresh clone of 8e4b895, which holds the mend and the checks but
release 1.4's flow, with an empty ``HOME``: ``.ci/run`` passed all 13 steps in 15.4 minutes. From a
fresh clone of 5486021 (release 1.5 and its documents) it passed all 13 in 17.4 minutes, beside
the run below.

A fresh clone of d02c8bc, run with an empty ``HOME`` through ``make signoff``, built both levels
to the same ``final.def`` and ``fill.gds`` as the main checkout, byte for byte (top ``final.def``
eb06816b439d1b23, ``fill.gds`` 31acafe6a731bcbd), passed every own check and ended ``14 passed, 0
failed`` in 98.2 minutes. Its four sign-off runs::

    SIGNOFF PASS sigchk_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sigchk_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sigchk_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS sigchk_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone has no locked limits beside it, so the lock check was not applicable there. Its top
runs compared with the committed record (``PASS  record       18 of 18 items passed``) and gave
setup +0.354 ns and hold +0.082 ns, as the main checkout did.

Not checked or still open
-------------------------

- ``memory_pins`` drops each reset at one point of the cycle, 3 ns after the edge, and its LOCK
  trials keep clk_chk running. Its monitor judges when a pin changes in a zero-delay simulation,
  not against the macro's setup window. ``make memory-writes`` sees the write enable, read enable
  and write data alone. Both assume cells whose output stays steady while an input that they do
  not select changes.
- In ``u_log_mem``, which no bridged write reaches, ``rst_chk_n`` can still cut a log write. It
  also empties the log, so no entry that software can read is affected.
- The open items of release 1.4 other than the memory pins stay open as the README lists them.
