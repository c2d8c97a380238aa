Bench runs for the bridge resets
================================

Release 1.3 left three faults in the resets of the register bridge between hclk and clk_chk
(Interface, Resets). hresetn stopped clk_chk before the checker half of the bridge could see it,
so that half kept its toggles and performed the last bridged request again once the PLL ran.
rst_chk_n cleared the checker half's acknowledge toggle at once, and the bus half, which sees
that toggle and the checker reset through two separate synchronizers, could complete a waiting
access with the previous access's answer. rst_chk_n also cleared the checker half asynchronously
while its decodes drove the pins of ``u_tol_mem`` and the tone-curve memories. Commit 46dae07
mends all three in the bridge. The runs below were written against release 1.3 (41949a3) and run
again once that commit was merged (f5beb61).

The sign-off list already holds the twelve runs that the bench may have, so the two runs that
need only the top's ports are folded into existing entries, as the log bursts are in ``faults``:
``reset_alone`` ends with the three cases of ``bus_reset``, and ``reset_sweep`` sweeps
``rst_chk_n`` across 28 writes into each memory, as ``memory_reset`` does with 52. Both also
run alone. The third run needs forces inside the design, which the sign-off bench may not use.
It runs in ``tb/sigchk_force_tb.sv``, which wraps the bench, with ``tb/run_bench.sh forced``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Release 1.3
     - After 46dae07
   * - ``bus_reset``, and the end of ``reset_alone``
     - After a checker reset, a FAULT_FLAGS clear of camera 2 is the last bridged access, after
       an odd and after an even count of served accesses, and a commit after an odd count. A raw
       line 64 pixels wide raises the format flag and ``fault_cam[2]``, or a two-line frame takes
       the commit. hresetn is low for 100 to 140 ns, then software writes the dividers and EN,
       waits for lock and the checker, and reads back.
     - fails (odd count and commit), the even count passes
     - passes
   * - ``reset_skew`` (forcing bench)
     - With an odd count and GAIN_G's value as the last answer, a read of GAIN_R is held unserved
       by forcing ``u_regfile.u_request_sync.stage2``. ``rst_chk_n`` falls 1.3 to 8.9 ns after
       an hclk edge while ``u_clock_reset.u_chk_bus_reset.stage2`` is held at 1 for 3 to 6 hclk
       cycles. The read must end with ERROR or GAIN_R's own value.
     - fails, all four reads OKAY with the previous answer
     - passes, all four ERROR
   * - ``memory_reset``, and part of ``reset_sweep``
     - ``rst_chk_n`` falls at steps of 0.7 ns (1.3 ns in ``reset_sweep``) into a write of
       ``u_tol_mem`` word 0x29 and of ``u_lut_mem3`` entry 0x121. The target must read old or
       new, an OKAY write must have been made, and no other word of a window of nine may change.
     - passes
     - passes

On release 1.3 the runs fail with these first lines::

    ERROR hresetn after a FAULT_FLAGS clear, odd count: FAULT_FLAGS after the restart: read 00000000 from 0290, expected 00000008
    ERROR hresetn after a commit: CAM_CTRL after the restart: read 0000001b from 0280, expected 00000013
    ERROR reset_skew: read of GAIN_R ended OKAY with 000001c0, expected ERROR or 000002a0 (000001c0 being the previous answer)

The commit case then predicts the next frame with the bank that the second commit switched back
to, which sets the histogram and sum flags and writes nine log entries that nothing owes.

A zero-delay simulation cannot show a pin that changes inside the macro's capture window, because
the macro model samples its pins only at the clock edge. ``memory_reset`` therefore passes on release 1.3
too. The forcing bench reports where each fall lies within a cycle whose closing edge writes the
memory. It put ``rst_chk_n`` into 22 write cycles (15 of ``u_tol_mem``, 7 of ``u_lut_mem3``), from
0.03 to 7.28 ns after the clk_chk edge of a 7.69 ns cycle:

.. list-table:: Outcomes of the 52 trials per memory in ``memory_reset``
   :header-rows: 1

   * - Design
     - Memory
     - ERROR, not made
     - ERROR, made
     - OKAY, made
     - Falls in a write cycle
   * - Release 1.3
     - ``u_tol_mem``
     - 27
     - 18
     - 7
     - 15, none made
   * -
     - ``u_lut_mem3``
     - 28
     - 18
     - 6
     - 7, none made
   * - After 46dae07
     - ``u_tol_mem``
     - 0
     - 45
     - 7
     - 15, all made
   * -
     - ``u_lut_mem3``
     - 0
     - 46
     - 6
     - 7, all made

On release 1.3 the asynchronous clear drops the write, and after the mend the checker half enters
reset two or three clk_chk edges later, so every write that it had taken is made. Neither shows
whether the macro could take a partly cleared address or data word.

Memory pins under the checker reset and loss of lock
----------------------------------------------------

The mend above left the pins of ``u_tol_mem`` and the tone-curve memories chosen by logic that
``rst_chk_n`` and a loss of lock clear at once. A bridged write that waited in ``S_MEMORY`` while a
lookup held the memory was granted by ``access_request & ~lut_issue`` in the predictor and by
``~lookup_here`` in the tolerance arbiter, and ``lut_issue`` and ``lookup_here`` come from flops
of the datapath and configuration resets. A reset in such a cycle therefore turned the pins from
the lookup's read to the write some nanoseconds before the next clk_chk edge, where the macro can
take a word that is partly one access and partly the other. Commit 6666777 grants the access one
cycle ahead into a flop without a reset (``access_go``), and only for a cycle that can hold no
lookup.

``memory_pins`` (forcing bench) streams 128 x 64 frames on all four cameras and writes one word
again and again until the forcing bench sees the write wait in ``S_MEMORY`` behind a lookup. In
that cycle ``rst_chk_n`` falls, or the forcing bench holds ``u_pll.LOCK`` low for 500 ns, 3 ns
after the clk_chk edge. The four trials are ``u_lut_mem3`` entry 0x155 (inactive bank) and
``u_tol_mem`` word 0xC8, each under both resets. A monitor on all five bridged memories fails any
change of enable, write, address or write data away from a clock edge with a write on the pins
before or after it. The run was written against release 1.4 (d653293) by an engineer who did not
write the mend. There it fails once in each trial::

    [53484.9 ns] ERROR pins of u_lut_mem3 turned from read 090 to write 155 (data 5b87) 3.00 ns after the clk_chk edge
    [135404.7 ns] ERROR pins of u_lut_mem3 turned from read 090 to write 155 (data 5b87) 3.00 ns after the clk_chk edge
    [217216.8 ns] ERROR pins of u_tol_mem turned from read c3 to write c8 (data 1e3c5a96) 3.00 ns after the clk_chk edge
    [299136.6 ns] ERROR pins of u_tol_mem turned from read c3 to write c8 (data e1c3a569) 3.00 ns after the clk_chk edge
    memory pin monitor: 62 writes put on the pins, 4 errors

With the mend (13c28e1) every trial still finds its write waiting behind a lookup, and the write
is made on the next edge and answered ERROR::

    [59.2 us] memory_pins a: rst_chk_n fell 3.00 ns after the clk_chk edge at 54297.235 ns, with write 1 of 5a96 to u_lut_mem3 word 155 waiting behind a lookup: ERROR, made, pin monitor errors in the trial 0
    memory pin monitor: 60 writes put on the pins, 0 errors

.. list-table:: Forcing bench runs
   :header-rows: 1

   * - Run
     - Release 1.4 (d653293)
     - After the mend (13c28e1)
   * - ``memory_pins``
     - fails, 4 monitor errors in 62 writes
     - passes, 0 errors in 60 writes, 3.6 s
   * - ``memory_reset``
     - passes, 0 errors in 104 writes
     - passes, 1.1 s
   * - ``reset_skew``
     - passes, no writes
     - passes, 0.06 s

The same cause is checked on the netlist by ``make memory-writes``, which follows the fan-in of
each bridged memory's write enable, read enable and write data and fails on any register with an
asynchronous reset. On the routed top of release 1.4 it fails all five memories::

    FAIL u_lut_mem3: 10 of the start points behind A_WEN A_REN A_DIN* can change between clock edges
        g_camera[3].u_cam_ctrl.bank$_DFF_PP0_ (RESET_B from sg13g2_buf_1)
        g_camera[3].u_link_rx.full$_DFF_PP0_ (RESET_B from sg13g2_buf_1)
        g_camera[3].u_predictor.front[0]$_DFFE_PP0P_ (RESET_B from sg13g2_buf_1)
    FAIL u_tol_mem: 6 of the start points behind A_WEN A_REN A_DIN* can change between clock edges
        g_camera[0].u_predictor.tol_request$_DFFE_PP0P_ (RESET_B from sg13g2_buf_1)
        u_tol_arbiter.slot[0]$_DFF_PP0_ (RESET_B from sg13g2_buf_1)

and on the routed top of the mend it ends ``memory write pins: all 5 memories passed`` (18
registers behind each tone-curve memory's pins, 34 behind the tolerance memory's).

Run time
--------

The twelve entries of the sign-off list, run one after another on four cores under a load average
of 4 to 7 from other jobs, alternating between release 1.3 with the bench as it was and the merged
tree with the new bench:

.. list-table::
   :header-rows: 1

   * - Tree
     - Round 1
     - Round 2
     - Result
   * - 41949a3, bench of release 1.3
     - 65.2 s
     - 48.3 s
     - 12 of 12 pass
   * - f5beb61, new bench
     - 44.9 s
     - 50.8 s
     - 12 of 12 pass

The load moves the times more than the new runs do. The simulated time of ``reset_alone`` rises
from 390.2 us to 437.2 us and that of ``reset_sweep`` from 448.3 us to 524.3 us. With the new bench
on release 1.3, 11 of 12 entries pass and ``reset_alone`` fails as above. ``reset_skew`` takes
0.05 s and ``memory_reset`` about 1.1 s in the forcing bench.

Not checked
-----------

The forcing bench runs outside sign-off, in CI and ``make signoff``. The read-back window holds nine words of each
memory, so a wrong word elsewhere would not be seen. ``bus_reset`` does not cover a
``LOG_OVERFLOW`` clear or a ``LOG_RPTR`` write as the last access.

The pin monitor judges when a pin changes in a zero-delay simulation, not against the macro's
setup window, and it does not look before the first clk_chk edge or while clk_chk is stopped. Each
``memory_pins`` trial drops its reset at one point, 3 ns after the edge, and the LOCK trials keep
clk_chk running. ``u_log_mem``, which no bridged write reaches, and the partitions' record
memories are not watched. ``make memory-writes`` sees the write enable, read enable and write data
alone. The address and enable are also read by the lookups, so their choice by ``access_go`` is
seen only by the monitor. Both checks hold at the logic's level and assume cells that keep an
output steady while the input that does not select it changes, as a multiplexer or an AND-OR
gate does.
