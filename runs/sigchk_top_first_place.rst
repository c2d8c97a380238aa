First top placement
===================

Run top-place-1 placed the whole checker top in the planned 3720 x 1860 um outline, with the four
partitions as the placed partition's abstract (LEF and slow timing view written from
cam-place-5, ideal clocks). Figures that involve paths into or out of the partitions rest on that
view and are estimates.

Size
----

Synthesis of the top alone gives 66,491 cells, 9,498 of them flops, against the plan's 30,000
cells. The four per-camera blocks (predictor, link receiver and camera control) hold 56,200 of
them, about 14,000 each. After scan and repair the top has 77,245 cells and 1,228,700 um2 of cell
area, which fills 93.8% of the rows left in the south strip, the channels and the north margin::

    cells 77245
    cell_area_um2 1228692
    utilization_pct 93.8

The outline cannot grow past 7.0 mm2 (3720 x 1881 um at this width), so the south strip cannot
take this logic at a routable density. The top's RTL must shrink by about half, for example by
sharing one predictor between the four cameras, which the 140-cycle pair budget may allow.

Timing
------

clk_chk misses by 5.97 ns with 2,620 failing endpoints (TNS -5,472 ns). hclk and clk_pix meet.
The failing ends are all in the predictors and the frozen-frame detector:

.. list-table::
   :header-rows: 1

   * - Endpoint registers
     - Failing bits
   * - ``u_predictor.g_predicted[].predicted_count``
     - 765
   * - ``u_predictor.g_sums[].square_value``
     - 198
   * - ``u_predictor.g_totals[].out_total``
     - 170
   * - ``u_predictor.hist_largest``
     - 151
   * - ``u_predictor.g_sums[].sum_value``
     - 122
   * - ``u_predictor.square_difference`` and ``sum_difference``
     - 224
   * - ``u_frozen.raw_running``
     - 90

The worst path runs from ``g_camera[3].u_predictor.lut_q[9]`` (the tone curve read) to
``g_camera[3].u_predictor.g_predicted[12].predicted_count[16]``: 46 cells in one cycle, which
decode the curve value into an output bin, add the raw count and enable one of 16 bins. Synthesis
alone already missed this path by 1.3 to 2.2 ns, so the RTL must pipeline it (register the
output bin and its decoded enable before the add). The crowded placement adds the rest.

After the shared adders
-----------------------

Run top-place-2 repeated the placement on the RTL of commit 2ec4ac5, in which each predictor
shares its per-color adders and its predicted-bin read port. Synthesis now gives 58,330 cells
(9,526 flops), and the placed top 73,961 cells at 91.6% of its rows. clk_chk misses by 0.85 ns at
155 endpoints, against about 0.38 ns that would be 5% of the period:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Cells after synthesis
     - 66,491
     - 58,330
   * - Placed cells
     - 77,245
     - 73,961
   * - Utilization
     - 93.8%
     - 91.6%
   * - clk_chk WNS (ns)
     - -5.97
     - -0.85
   * - clk_chk TNS (ns)
     - -5,472.6
     - -35.5

The worst path now runs from ``g_camera[3].u_predictor.op_b[4]`` to
``g_camera[3].u_predictor.product_b[38]``, a whole multiplication in one cycle, which a second
stage in the multiplier would cure. The other failing ends are the search for the largest
histogram difference (``hist_largest``, 40 bits), the differences ``sum_difference`` and
``square_difference``, and ``u_log_writer.read_data``. The size is still about twice the plan's,
so the density problem stands.

Floorplan
---------

The east memories (``u_tol_mem`` and ``u_log_mem``, 416.64 um each) and ``u_lut_mem3`` (236.8 um)
need 1,070 um of the south edge, and partition 3 is 897.6 um wide. ``u_lut_mem3`` is therefore
moved west until it clears ``u_tol_mem`` and sits under the channel between partitions 2 and 3,
and the check reports it::

    FAIL: u_lut_mem3 at (2550.24 0.00) (2787.04 191.34) lies under u_cam3

Other checks
------------

The top's five clk_chk chains hold 1,876 flops each. About 1,000 per chain needs nine. One
endpoint is unconstrained: ``u_clock_reset.u_lock_bus.stage1`` takes the PLL's LOCK pin, which
the SDC bounds with ``set_max_delay -from [get_pins u_pll/LOCK]``. OpenROAD's timer, read on
``placed.def``, rejects that pin as a start point, since the PLL's Liberty gives LOCK no arc, and
also lists the synchronizer's input as unconstrained. The SDC needs an input delay on LOCK, or
the PLL view an arc to it. The PLL keep-out holds no cell, the
blockages cover it, VDDA and VSSA reach only the PLL's pins, and every tap pin lies over its
partition. The early sign-off run on ``placed.def`` passes lock, sdc, constrained and exceptions (SIGNOFF
PARTIAL). Routing, the clock tree and the grid's IR drop were not run.
