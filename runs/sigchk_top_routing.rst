Top routing and flat timing
===========================

The first routes of the top failed, and the fixes changed the floorplan, the tap constraints,
the bus clock tree and one bound of the lock crossing. Every figure is at the slow corner with
5% OCV unless it says otherwise.

Global routing
--------------

top-final-1 overflowed at the partitions' edges (GRT-1285)::

    493 nets must cross the edge of the area from (2764.8, 396.0) to (3720.0, 1860.0) um, but at
    these settings the router counts 334 tracks across it, so the route can't finish.

Placement had put 3,707 top cells (55,000 um2) into the 30 um channels between the partitions
and the side margins, because the south strip was 72.7% full. Their nets can only leave along
the channel. Taking 776 diodes off the partitions' edges changed nothing (the same overflow
within 1 net), so the diodes stayed. The channels and side margins now hold a placement blockage,
the outline grew from 3720 x 1860 to 3720 x 1880 um, the most that 7.0 mm2 allows, and the tie
cells of registers without a reset went from one a pin (4,887 cells) to buffer trees. The north
margin briefly shrank to 15 um too, but then the tap input buffers could not all stand there,
and a tap path ran down a channel and back, so it returned to 25 um.

Timing
------

With the strip routed, two misses remained in top-final-2's first version:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - Taps -2.80 ns
     - clk_pix has no register at the top, so its mean arrival was an ideal clock's, and hold
       repair delayed every tap by the partitions' internal latency (1.63 ns delay cells)
     - Each camera's taps count from its partition's clk_pix pin, whose view carries the
       internal latency
   * - clk_chk -1.69 ns
     - In shift mode the bus tree (0.6 ns) fed the checker tree (1.3 ns) through the register
       bridge, and the shift hold repair put four delay cells (2.6 ns) on a register that a
       functional path also reaches
     - The bus tree takes four delay cells at its root to arrive with the checker tree

Flat timing of both routed levels then found two bounds that the views hide:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Fix
   * - ``hresetn`` into the bridge's checker reset synchronizer
     - -1.54 ns
     - Bounded to one bus period from its pin: the AHB input delay now counts from a bus tree
       3.5 ns late
   * - PLL ``LOCK`` into the fourth partition's reset synchronizers
     - -0.54 ns
     - Bounded to two checker periods: the net runs 3.6 mm, and each destination releases on its
       own edges and waits for its own start

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup (ns)
     - Hold, slow / fast (ns)
     - Utilization
   * - top-final-2
     - 329c02d
     - +0.55
     - +0.28 / +0.09
     - 62.6%
   * - top-final-3
     - 6b6b9c3
     - +0.08
     - +0.32 / +0.11
     - 62.0%
   * - top-final-4
     - de919bc
     - +0.50
     - +0.29 / +0.10
     - 62.3%

Flat timing (``make flat-timing``) on top-final-4 and cam-final-4 (both at de919bc), with the flow's extraction of
both levels, passes every functional check and misses shift-mode hold by 0.07 ns::

    func slow insertion clk_chk min 2.341
    func slow insertion clk_chk max 3.140
    func slow insertion clk_chk above_5.1 0 ok
    shift fast hold clock clk_test -0.070 FAIL

The shift miss lies inside the partitions, on the FIFO read-pointer synchronizers into clk_pix.
In shift both partition clock pins carry the test clock, and at the top the pixel tree reaches
them about 0.3 ns after the checker tree, which the partition's own shift repair, timed with both
pins together, does not see. top-final-3 passed this check by its placement alone.

The partition's shift-mode constraints then gave the first stages of its FIFO synchronizers
0.4 ns of hold uncertainty, so that its own repair pads them for the skew between its two clock
pins at the top. On the rebuilt levels (cam-final-5, top-final-5, commit 48ba0c6) flat timing
passes in both modes at every corner::

    func slow insertion clk_chk min 2.836
    func slow insertion clk_chk max 3.645
    shift fast hold clock clk_test 0.020 ok
    PASS (348 lines)

The scan shift (29 of 29 chains), the netlist four-state check and the equivalence of the routed
netlist with the RTL pass on top-final-4. The floorplan and PLL checks pass on the routed
database, with the 13 Metal2 lanes to the PLL's pins reported as the allowed exception.
