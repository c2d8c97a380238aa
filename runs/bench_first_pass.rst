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

The workload run prints ``FIGURE pixels_per_clock 2`` on every one of these commits once it
passes its power-up.

The ``tall`` failure is a real fault of the design. In a 720-line frame followed at once by the
next frame, the raw record of tile 150 is overwritten after the pair's header has left, so the
pair carries mixed data and the top compares it. The partition now marks such a pair in bit 16
of its last word (commit 52399c7 onward). Two changes of the predictor that waited for that word
before raising flags and log entries deadlocked every run (PAIRS read 0), and both were taken
back. The first failed because the histogram result of color 0 is held only until color 1's check
starts. The second held that result as well, and still stopped, because the sum and square
results share one register per predictor, the check sequence waits for each entry to leave before
it starts the next, and the last word arrives only after the sum words that those checks take.
Holding the sum and square results of all three colors would break the loop. The run stays in
the bench and is listed in ``signoff/pending``.

Not run: coverage, mutants and gate-level simulation, which follow once every run passes.
