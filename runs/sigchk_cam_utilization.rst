Partition utilization at BINS = 16
==================================

The placed partition (cam-place-5) fills 66.6% of its rows, against the plan's 62%. Utilization
is the cell area, buffers included and fill excluded, over the rows that remain once the
memories and their halos are cut out (822,760 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - BINS = 16 (built)
     - BINS = 8 (synthesis only)
   * - Cells after synthesis
     - 24,797
     - 20,672
   * - Flops
     - 5,159
     - 4,357
   * - Cell area after synthesis (um2)
     - 441,800
     - 371,800
   * - Scan flops added (um2, 14.5 each)
     - 74,800
     - 63,200
   * - Cell area before repair (um2)
     - 516,600
     - 435,000
   * - Utilization before repair
     - 62.8%
     - 52.9%
   * - Placed cell area (um2)
     - 547,689
     - not placed
   * - Placed utilization
     - 66.6%
     - about 56% (estimate)

Scan flops take about 327,000 um2, 60% of the placed cell area. At BINS = 16 the partition misses
62% before any repair buffer is added, so no flow setting brings it under. The plan's rule lowers
BINS to the largest value that fits, which is 8 on these figures. The BINS = 8 column is from
synthesis alone, with the placed repair share of BINS = 16 (about 6%) added for the estimate.

The check (``make check LEVEL=sigchk_cam``) fails on this until the RTL or the plan changes::

    FAIL: utilization 66.6% (at most 62.0%)

The same check fails on the scan chains: the RTL has four partition scan ports, so clk_chk gets
three chains of 1,437 flops against the plan's 1,000 or so. Four clk_chk chains (five ports,
``P = 5``) would hold about 1,080 each::

    FAIL: chain 1 holds 1437 flops (at most 1100)
