Scan shift and control-output checks on bad inputs
==================================================

The scan shift check (``scripts/scan_shift.sh``) and the control-output check
(``scripts/xcheck_netlist.sh``) were each run on copies of the placed netlists with one fault
put in by hand, and on inputs that cannot be judged. Every copy lies in ``build/scan_c/bad`` with
a copy of the stitching report beside it, taken from the same netlists as the passing runs in
the record of the scan shift (partition ``9a2191f5aa46``, top ``76c36aa3bc91``). Each run ended
with a ``FAIL`` line and exit status 1.

Two scan flops swapped
----------------------

In chain 2 of the partition, the ``SCD`` pins of the 100th flop from ``scan_in``
(``u_out_stats.u_bank1.g_color[2].g_two.g_bin[2].counter[7]``) and of the 400th
(``u_out_stats.u_bank1.g_color[2].square_sum[15]``) were exchanged. The chain then runs from
flop 99 straight to flop 400 and is 586 flops long, while flops 100 to 399 form a closed ring.
Both the trace and the simulation caught it:

.. code-block:: text

   coverage sigchk_cam: 4392 scan flops, 300 on no chain, 0 on two chains: FAIL
       2 clk_chk     886    586   0  trace differs from report
   chain  2 clk_chk expected  886 measured  586 walk errors  152 pattern errors  150 first error  1495 FAIL
   FAIL scan shift sigchk_cam: see .../scan_c_bad_swap_placed/result.log and .../sim.log (3 s)

Two chains crossed at equal lengths
-----------------------------------

The ``SCD`` pins of the 200th flop of chains 3 and 4 (``u_raw_stats.drain_word[49]`` and
``u_pairing.rec_valid``) were exchanged. Both chains keep 886 flops, so a length count alone
would pass. The trace finds that each chain starts at the other's ``scan_in``, and the
simulation sees the other chain's walking one, which is injected one cycle apart:

.. code-block:: text

       3 clk_chk     886      -   0  chain starts at scan_in[4]
       4 clk_chk     886      -   0  chain starts at scan_in[3]
   chain  3 clk_chk expected  886 measured  887 walk errors    2 pattern errors  454 first error  1796 FAIL
   chain  4 clk_chk expected  886 measured  885 walk errors    2 pattern errors  454 first error  1796 FAIL

PLL enable not forced low
-------------------------

In a copy of the top, the ``EN`` pin of ``u_pll`` was connected to the Q output of the enable
register (``u_ahb.enable``) instead of the gate that clears it in scan mode. Every chain still
passed, and the R10 check failed:

.. code-block:: text

   pll quiet FAIL: 740 PLL faults (EN high 700, LOCK high 0, CLK changes 0) and 0 reset faults in 4208 checks
   FAIL scan shift sigchk_top: see .../scan_c_bad_pll_placed/result.log and .../sim.log (11 s)

LOCK and CLK stayed low because the shifted enable never held for the model's 64 reference
cycles.

Lock term not bypassed
----------------------

In another copy of the top, the ``scan_mode`` input of the gate that forms the partitions'
checker reset from ``rst_chk_n`` and LOCK was tied low. The stopped PLL then holds every
partition and the top's datapath in reset. The partitions' ``rst_chk_n`` pins read 0 from the
first cycle, and every chain except chain 20 (hclk) failed:

.. code-block:: text

   [40.0 ns] partition checker reset asserted in shift: 0000
   chain 21 clk_chk expected  759 measured   -1 walk errors    1 pattern errors  466 first error  1711 FAIL
   pll quiet FAIL: 0 PLL faults (EN high 0, LOCK high 0, CLK changes 0) and 3739 reset faults in 3739 checks
   SCAN SHIFT FAIL: 29 findings

Control flop without reset
--------------------------

In a copy of the partition, the flop behind ``rec_valid`` (``u_pairing.rec_valid``) had its
``RESET_B`` tied high and its D input fed from its own Q, so it keeps its unknown start value.
The control-output check failed on every sample:

.. code-block:: text

   [23.1 ns] unknown at a clock edge: x0000 (rec_valid rec_last sts_overflow sts_format sts_overrun)
   XCHECK FAIL: 443 of 443 samples had an unknown control output
   FAIL netlist xcheck sigchk_cam: simulation exit status 2, see .../xcheck/sim.log (0 s)

Inputs that cannot be judged
----------------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Last line
   * - A netlist path that does not exist
     - ``FAIL scan shift sigchk_cam: missing file build/scan_c/bad/none/placed.v``
   * - A netlist without ``place.log`` beside it
     - ``FAIL scan shift sigchk_cam: missing file build/scan_c/bad/noreport/place.log``
   * - The top without the partition's netlist
     - ``FAIL scan shift sigchk_top: sigchk_top takes the top's netlist and the partition's, got 1``
   * - A netlist with one instance of a cell that does not exist (``sg13g2_a21oi_9``), which the
       simulator refuses to elaborate
     - ``no verdict from the testbench (compile or run error)``, then ``FAIL scan shift sigchk_cam``
   * - The top with ``SCAN_TIMEOUT=3``
     - ``FAIL scan shift sigchk_top: time-out after 3 s``
   * - The partition's passing log with one measured length changed to ``88b``, judged by
       ``tests/scan/scan_result.py``
     - ``unparsed result line: chain  3 ...``, ``chain 3 has no result``, exit status 1

A copy of the partition's netlist cut off after 2 MB stopped at the trace, before any
simulation, with ``FAIL trace: unparsed statement in sigchk_cam`` and exit status 1.
