Partition routing
=================

The first clock tree and the first global routes of the partition failed, and the fixes changed
the clock-tree stage and the floorplan of the channel. Every run below is at the slow corner with
5% OCV unless it says otherwise.

Clock tree
----------

The first tree (cam-cts-1 before its fix) missed setup by 1.49 ns on the raw memories' read
path. The tree builder had balanced the memories' clock pins with the registers and left them
0.6 ns late, with a 0.56 ns slew at ``A_CLK`` that stretched the read to 8.06 ns::

    1.86    u_raw_mem1.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
    8.06    u_raw_mem1.u_macro/A_DOUT[63]
   -1.49    slack (VIOLATED)

The leaf buffers of the registers fenced between the raw memories also stood outside the fence,
up to 450 um away, so the channel's registers saw 1.1 ns slews and 2.7 ns of latency. The
recovery paths of the checker reset ran through a chain of 50 buffers that repair had strung
along the net, and missed by 1.06 ns.

The memories' clock pins now leave the tree while it is built, and each then takes a buffer of
its own fed from the tree net that puts it about 0.3 ns ahead of its capture registers. The
fences are removed before the tree, since their registers are placed by then, and the resets and
``scan_en`` get trees of buffers by location. The tree then came to 1.42 to 1.51 ns with 88 ps of
skew and slews under 90 ps, and setup to +0.48 ns.

Global routing
--------------

Global routing then overflowed (GRT-1285)::

    445 nets must cross the edge of the area from (0.0, 0.0) to (897.6, 345.6) um, but at these
    settings the router counts 340 tracks across it, so the route can't finish.

The memories block Metal1 to Metal4 and Metal5 runs east-west, so every net between the channel
and the logic north of the stack must pass the 113 um column. Traced through the logic, most of
the crossing nets joined the raw memories' read and write registers, which are fenced in the
channel, through adders that placement had put beside the raw statistics engine. Both 64-bit
memory buses thus went up the column and back. Three changes followed, judged at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Crossing nets
     - Result
   * - Routability-driven placement, layer adjustments 0.3 and 0.1
     - 462
     - overflow
   * - Raw record update and pairing fenced in the 70 um channel
     - placement failed, the fence at 142%
     -
   * - Channel at 150 um, the column beside the upper memories free of cells
     - 465
     - overflow
   * - The logic cones ahead of the fenced registers fenced too
     - under the capacity
     - no overflow; 396 gcell edges over the adjusted capacity, all within the real one

Detailed routing then closed with no violation in under 4 s on 8 threads.

Routed results
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup (ns)
     - Hold, slow / fast (ns)
     - Utilization
   * - cam-final-1
     - 1c0c895
     - +0.55
     - +0.20 / +0.09
     - 59.7%
   * - cam-final-2
     - 827b62f
     - +0.50
     - +0.22 / +0.08
     - 59.7%

The final report of cam-final-1 first read hold misses of 20 ps, because it timed without the
extracted wires. It now extracts for timing. The whole sign-off run on cam-final-2 passed every
check except mutants (25 of 30 caught, 26 needed), with sign-off's own slack of +0.289 ns setup
and +0.084 ns hold over both modes and all corners::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

In that run's first version, shift-mode hold missed by 43 ps at the fast corner on the FIFO
pointer synchronizers, where the pixel tree (0.93 ns) feeds the checker tree (1.45 ns) once both
carry the test clock. A second hold repair in shift mode now follows the functional one.

Not run here: the strict antenna deck, and flat timing with the top, which needs the top's
extracted layout.
