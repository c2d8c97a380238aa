South edge of the top: memory order
===================================

The first top placements put ``u_tol_mem`` and ``u_log_mem`` at the east end of the south edge
and centred each tone curve memory under its partition. The three memories that fall under
partition 3 need 1,070 um of the south edge (416.64 + 416.64 + 236.8 um, without gaps), and
partition 3 is 897.6 um wide, with 19.6 um of outline east of it. ``u_lut_mem3`` was therefore
pushed west under partition 2, and the floorplan check failed on it.

No order in one row puts all three under partition 3 and the strip east of it. With the shared
memories east of ``u_lut_mem3``, its centre can come no further east than x = 2,787 um, which is
under partition 2 (partition 3 starts at 2,802.8 um).

Settled floorplan
-----------------

All six memories stand on the south edge in MX, pins north, in this order from the west:

.. list-table::
   :header-rows: 1

   * - Memory
     - Lower-left x (um)
     - Under
   * - ``u_lut_mem0``
     - 350.40
     - partition 0, centred
   * - ``u_lut_mem1``
     - 1,278.24
     - partition 1, centred
   * - ``u_lut_mem2``
     - 2,205.60
     - partition 2, centred
   * - ``u_tol_mem``
     - 2,550.24
     - partitions 2 and 3 and the channel between them
   * - ``u_log_mem``
     - 2,996.64
     - partition 3
   * - ``u_lut_mem3``
     - 3,443.04
     - partition 3's link pins, 40 um from the east edge

Each partition's link pins leave its south edge at the east end, in the column beside its memory
stack (x = 3,597 to 3,699 um for partition 3). With ``u_lut_mem3`` at the east end, link receiver 3,
predictor 3 and the tone curve that it reads lie together under those pins, as for the other
cameras. The tolerance and log memories serve all four predictors and the log writer. Between
partitions 2 and 3 they lie about 2.3 mm from predictor 0, against 2.6 mm at the east end, and the
log memory stays nearer the AHB block, whose pins are on the east edge. The test clock, the two
mode ports and the top's own chain ends (``scan_in[20]`` to ``scan_in[28]`` and their outputs) are
placed in the 108 um gap between ``u_lut_mem2`` and ``u_tol_mem``. The scan ports of partitions 2
and 3 fall on ``u_tol_mem`` and ``u_lut_mem3`` and are moved by the pin placer into the nearest
free edge, beside the test pins (x = 2,545 to 2,550 um) and east of ``u_lut_mem3`` (x = 3,680 to
3,685 um).

The plan's Floorplan section places the shared memories at the east end, near the east-edge pins.
It needs this order instead.

Check
-----

The floorplan check holds the top to this order. It requires every tone curve memory centred
under its own partition, the six memories on the south edge in the order above with at least
10 um (two halos) between neighbours, all six in MX, and ``u_lut_mem3`` ending at most 40.5 um
from the east edge. On the placed top of commit 5b1f676 it passes. On a copy of that database
with the three memories moved back to their first-pass places, it fails::

    FAIL: every cell is placed legally
    FAIL: u_lut_mem3 at (2550.24 0.00) (2787.04 191.34) lies under u_cam3
    FAIL: u_lut_mem3 lies -1129.92 um east of the memory before it
    FAIL: u_lut_mem3 ends 932.96 um from the east edge
