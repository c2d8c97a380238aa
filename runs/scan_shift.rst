Scan shift and control outputs of the netlists
==============================================

Every flop of both levels is a scan flop, stitched by location after the first global placement,
one clock domain per chain. The partition has 5 chains and the top 29, of which chains 0 to 19
pass through the four partitions (``scan_in[5N + k]`` is chain ``k`` of ``u_camN``). The runs
below show that each chain of the netlists has the length that the stitching reported and passes
a pattern unchanged in shift mode, and that no control output is unknown after reset.

How the check works
-------------------

``scripts/scan_shift.sh LEVEL NETLIST...`` takes the level's netlist, and at the top also the
partition's. It finds the expected length of each chain in the stitching report of the
placement stage, the ``chain N on CLOCK: M flops`` lines of the ``place.log`` that lies beside
each netlist. It then traces every chain backwards from its ``scan_out`` port through buffers and
the flops' ``SCD`` pins to a ``scan_in`` port, descending into each partition instance, and
counts the flops. The trace must reach ``scan_in`` of the same index, agree with the report and
hold every scan flop of each module exactly once.

The testbench then runs shift mode as the shift constraints define it: ``scan_mode`` and
``scan_en`` are 1 from time 0, clk_test runs at 25 MHz, the resets are held high and every other
input is 0. At the partition clk_chk and clk_pix both carry clk_test. At the top clk_pix and hclk
stay low and clk_ref runs at 25 MHz, so that the stopped PLL is seen with its reference present.
Each chain is flushed with zeros, gets a walking one, more zeros and then the pattern 0011
repeated, for 3644 cycles at the partition and 3740 at the top (four times the longest chain
plus margin). The one and the pattern's phase are offset by the chain index, so two chains that
are crossed at equal lengths still fail. A chain passes when the one arrives after exactly the
reported number of cycles and every later output bit equals the input delayed by that length.
An unknown output bit counts as a mismatch.

At the top the testbench also checks design-review item R10 on every test clock cycle and on
every change: ``u_pll`` EN, LOCK and CLK must stay 0, and the ``rst_chk_n`` pin of each partition
must stay high although LOCK is 0, which shows that the lock term of the datapath reset is
bypassed.

The simulation is four-state and zero-delay. Cell models come from the functions in the kit's
typical Liberty, whose flops update with nonblocking assignments, so a clock tree cannot race
the data. The clock gate has no function there and takes its model from ``tb/cells``. The
memories use the kit's models and the PLL ``views/pll130.v``. ``NETLIST_SIM=two-state`` runs the
same testbench in the two-state simulator from a random start. Both simulators and the cell
model step are called through ``tools/scan_sim.mk``.

You run the checks as follows:

.. code-block:: sh

   scripts/scan_shift.sh sigchk_cam build/sigchk_cam/placed.v
   scripts/scan_shift.sh sigchk_top build/sigchk_top/placed.v build/sigchk_cam/placed.v
   scripts/xcheck_netlist.sh sigchk_top build/sigchk_top/placed.v build/sigchk_cam/placed.v

Only a final ``PASS`` line with exit status 0 is a pass. A missing netlist or report, a
disagreement of trace and report, a compile error, a time-out (``SCAN_TIMEOUT``, 1800 s by
default), a result line that does not parse, or a chain without a result ends in a ``FAIL`` line
and exit status 1.

Netlists
--------

The flow's files changed while these runs were prepared, so each was copied with its
``place.log`` into ``build/scan_c/snapshot`` before the runs.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Written
     - sha256 (first 12)
   * - Partition, placed (``build/sigchk_cam/placed.v``)
     - 2026-12-22 23:56
     - ``9a2191f5aa46``
   * - Top, placed (``build/sigchk_top/placed.v``)
     - 2026-12-22 23:21
     - ``76c36aa3bc91``
   * - Partition, routed with its clock tree (``build/sigchk_cam/final.v``)
     - 2026-12-23 00:03
     - ``a9fa742a7602``

The routed partition has 668 distinct flop clock nets against 26 in the placed one. No routed
top netlist existed yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Result
     - Wall time
   * - Partition placed, four-state
     - 5
     - pass
     - 3 s
   * - Top placed with the placed partition, four-state
     - 29
     - pass, R10 pass
     - 10 s
   * - Partition routed, four-state
     - 5
     - pass
     - 4 s
   * - Top placed with the routed partition, four-state
     - 29
     - pass, R10 pass
     - 11 s
   * - Partition placed, two-state
     - 5
     - pass
     - 82 s (79 s to build)
   * - Top placed with the placed partition, two-state
     - 29
     - pass, R10 pass
     - 324 s (317 s to build)

Every run used 2 threads. Report, trace and simulation gave the same length for every chain.

.. list-table:: Partition chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Result
   * - 0
     - clk_pix
     - 848
     - pass
   * - 1 to 4
     - clk_chk
     - 886 each
     - pass

The trace found 4392 scan flops in the partition, each on exactly one chain.

.. list-table:: Top chains
   :header-rows: 1

   * - Chain
     - Path
     - Clock
     - Flops
     - Result
   * - 0, 5, 10, 15
     - chain 0 of ``u_cam0`` to ``u_cam3``
     - clk_pix
     - 848 each
     - pass
   * - 1 to 4, 6 to 9, 11 to 14, 16 to 19
     - chains 1 to 4 of ``u_cam0`` to ``u_cam3``
     - clk_chk
     - 886 each
     - pass
   * - 20
     - top
     - hclk
     - 119
     - pass
   * - 21
     - top
     - clk_chk
     - 759
     - pass
   * - 22 to 28
     - top
     - clk_chk
     - 760 each
     - pass

The trace found 6198 scan flops in the top, each on exactly one of chains 20 to 28. The PLL line
of the top's placed run reads:

.. code-block:: text

   pll quiet PASS: EN, LOCK and CLK held at 0 in 3739 checks with REF running, NDIV and MDIV
   changed 999 times, partition checker resets held high

The divider pins move in shift because their register is on chain 20. The PLL ignores them while
EN is 0, which is the reason given in the plan for leaving them untimed.

Control outputs after reset
---------------------------

``scripts/xcheck_netlist.sh LEVEL NETLIST...`` runs a short four-state simulation from an
unknown start. At the partition it asserts both resets for 200 ns, releases them, and then
pulses ``rst_chk_n`` and ``rst_pix_n`` alone for 100 ns each. At the top it follows the
power-up order of the RTL check (``hresetn``, the PLL enabled at 130 MHz over the bus, the
checker resets after lock, a camera enabled) and then pulses ``rst_chk_n``, ``rst_pix_n`` and
``hresetn`` alone. From 20 ns after the resets are asserted, the outputs are sampled on every
falling clock edge and on every change.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Outputs judged
     - Samples
     - Result
     - Wall time
   * - Partition placed
     - ``rec_valid``, ``rec_last``, ``sts_overflow``, ``sts_format``, ``sts_overrun``
     - 443
     - pass
     - 0.4 s
   * - Partition routed
     - the same
     - 443
     - pass
     - 0.6 s
   * - Top placed with the placed partition
     - ``ahb_hreadyout``, ``ahb_hresp``, ``fault_cam[3:0]``, ``fault_any``, and ``rec_valid``,
       ``rec_ready`` and ``rec_last`` at each of the four partitions
     - 811
     - pass
     - 2.5 s
   * - Top placed with the routed partition
     - the same
     - 811
     - pass
     - 3.0 s

At the end of the top's run the fault outputs read 1, because the ``hresetn`` pulse clears the
PLL enable and the lost lock sets them, as the interface specifies.

Not checked
-----------

The routed top netlist does not exist yet, so the top was run only as placed. The simulation is
zero-delay, so hold on the scan paths is left to the shift-mode timing. Because every clock is
clk_test in shift, the simulation cannot tell which functional domain a chain's flops belong
to. The stitching picks them by clock. Capture cycles and test patterns were not simulated. The
kit's own Verilog cell models were not tried, since other simulators on this machine have lost
bits behind a clock tree with them.
