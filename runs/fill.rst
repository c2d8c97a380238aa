Fill and density
================

Both levels are filled by ``make fill`` (``scripts/fill.py`` with ``flow/fill.toml``) after the
final stage, as the plan gives under Fill. This record covers the runs that chose the spacings,
the sign-off runs on the first fills, the question whether sign-off's extraction sees the fill,
and the timing estimate with the fill as grounded metal. The layouts are those of release 1.0.1
(``final.def``, ``final.v`` and ``final.gds`` of both levels unchanged), and the runs were made
in the main checkout on commit 4156604 and the working changes that followed it.

Density before fill
-------------------

The kit's density deck (``density.drc``, four threads) on the release 1.0.1 GDS:

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
     - Limit
   * - Activ
     - 34.82%
     - 34.25%
     - 35 to 55%
   * - GatPoly
     - 20.44%
     - 19.39%
     - at least 15%
   * - Metal1
     - 32.48%
     - 32.05%
     - 35 to 60%
   * - Metal2
     - 20.20%
     - 18.42%
     - 35 to 60%
   * - Metal3
     - 22.91%
     - 22.12%
     - 35 to 60%
   * - Metal4
     - 23.03%
     - 20.83%
     - 35 to 60%
   * - Metal5
     - 14.19%
     - 15.18%
     - 35 to 60%
   * - TopMetal1
     - 11.98%
     - 12.73%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 25.11%
     - 25 to 70%

The fill stage's own measurement of the unfilled partition gives the same global figures to the
hundredth, and fails it on six layers (``--measure-only`` on ``build/sigchk_cam/final.gds``)::

    Activ          34.82   36.0-52.0           33.07         36.86         28-62 FAIL
    Metal2         20.20   36.0-57.0           12.14         30.21         28-72 FAIL
    Metal5         14.19   37.0-57.0            7.43         24.17         28-72 FAIL
    FAIL: 6 layers miss their density aim

Spacing beside signal and clock wires
-------------------------------------

Metal2 decides the spacing. The partition was filled four times with different distances to
signal and clock wires (supply 0.42 um throughout):

.. list-table:: Partition Metal2 to Metal5 after fill, global density
   :header-rows: 1

   * - Signal (um)
     - Clock (um)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - 1.0 everywhere
     - 1.0
     - 28.69%
     - 33.53%
     - 42.63%
     - 44.23%
   * - 0.42, 1.0 on Metal4 and Metal5
     - 2.0
     - 33.80%
     - 39.19%
     - 40.76%
     - 46.49%
   * - 0.42, 1.0 on Metal4 and Metal5
     - 1.0, 2.0 on Metal4 and Metal5
     - 36.57%
     - 40.87%
     - 40.76%
     - 46.49%
   * - 0.42 everywhere
     - 0.42
     - 38.05%
     - 41.79%
     - 50.89%
     - 51.69%

The third row is the plan. The fourth gains 1.5 points on Metal2 at the cost of fill at the least
distance beside every clock wire.

First sign-off runs
-------------------

The first partition fill failed drc (``build/signoff/cam_fill``, ``--only drc,lvs,routing,
parasitics,slack``) on the fill's own rules while lvs, routing and slack passed::

    FAIL  drc          3 of 13 items passed, 823 s
            fail rule/M2Fil.a1: 628 of 'Min. Metal2:filler width = 1.00' ...
            fail rule/M2Fil.b: 84 of 'Min. Metal2:filler space = 0.42' ...
            fail rule/M2Fil.c: 5 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um' at (1.98, 1147.60) ...

Two causes. Removing slivers after the cut by the tile grid left pieces that touch at a corner or
stand closer than the space rule where a sliver had joined them, and the search for via metal
started 2 um inside the outline, so a via pad at x = 1.755 um was missed while its wire was seen.
The stage now drops every piece that still breaks its layer's width or space after the sliver
removal, and searches the whole outline. Metal2 lost 0.35 points (36.57 to 36.22%). The second
fill passed drc and lvs (``build/signoff/cam_fill2``)::

    PASS  lvs          10 of 10 items passed, 285 s
    PASS  drc          3 of 3 items passed, 718 s

Extraction with the fill
------------------------

Sign-off's extraction reads the database that it builds from the DEF (its
``parasitics/slow_1p08V_125C.tcl`` reads ``layout/final.odb`` and runs ``extract_parasitics``
with the kit's rules), so fill in the GDS alone cannot reach it. Its slow SPEF on the filled
partition equals the one of release 1.0.1 on every net (27,479 nets, total capacitance 265.8 pF
in both). With the fill drawn as VSS wires in a copy of the database (``make fill-timing``
writes it as ``build/fill_timing/LEVEL/ground.def``), the same extraction, run by sign-off with
``-D routed=build/fill_timing/sigchk_cam/ground.def``, gives 285.9 pF (+7.5%), with a median net
+7.6% and a 90th percentile +24.4%. One net as an example:

.. list-table:: ``u_raw_tracker.column[7]``, slow corner
   :header-rows: 1

   * - Layout
     - Extracted capacitance (fF)
   * - release 1.0.1
     - 9.687
   * - fill in the GDS
     - 9.687
   * - fill as grounded metal
     - 9.988

The flow's own extraction rules give +7.9% in total on the grounded copy.

Timing with the fill as grounded metal
--------------------------------------

The first estimate (``make fill-timing``, fill as in the plan but without the clock shadow at the
top) kept every slack positive, but the top lost 0.150 ns of setup:

.. list-table:: Top alone, func mode, slow corner (flow's extraction)
   :header-rows: 1

   * - Extraction
     - Worst setup (ns)
     - Path
   * - final, no fill
     - +0.198
     - ``u_lut_mem0`` address from ``g_camera[0].u_predictor.front_color[1]``
   * - grounded fill
     - +0.048
     - ``u_config_reset.stage2`` to ``g_camera[0].u_cam_ctrl.u_pairs_gate``
   * - grounded fill, clock shadow
     - +0.120
     - the same

On that path the launch clock reached ``u_config_reset.stage2`` 0.108 ns later (3.272 to 3.380
ns), while the capture clock moved less. The clk_chk tree of the top runs its trunk on Metal5 and
TopMetal1 over the south strip, and the nets of its upper levels grew by up to 8% (for example
``clknet_5_0_0__3483_`` 0.331 to 0.357 pF), mostly from fill under and over them. Fill at the top
now also stays off the clock wires of the layers directly above and below each filled layer (by
the clock distance). The partition lost 0.005 ns of setup with grounded fill and did not need
it. The top's TopMetal1 fell from 42.07% to 40.26% with the shadow, and its Metal2, with the
shadow and the partition's second fill, from 36.78% to 36.18%, both inside their aims. A clock distance of 3 um on Metal1 to Metal5 at the top, tried
first, left Metal2 at 35.44% and its worst window at 28.84%, below the aims.

.. list-table:: Own scripts, final extraction against grounded fill (plan as committed)
   :header-rows: 1

   * - Figure
     - No fill
     - Grounded fill
   * - Partition setup, func slow
     - +0.579
     - +0.574
   * - Partition hold, func fast
     - +0.080
     - +0.096
   * - Top setup, func slow
     - +0.198
     - +0.120
   * - Top hold, func fast
     - +0.108
     - +0.115
   * - Flat clk_chk setup, slow
     - +0.199
     - +0.120
   * - Flat hold, fast (both modes)
     - +0.080
     - +0.096
   * - Fault outputs from the PLL edge, slow
     - +0.186
     - +0.123
   * - clk_chk insertion, slow (min to max)
     - 2.457 to 3.515
     - 2.510 to 3.528

Sign-off's timing groups on the grounded copies (``--only parasitics,slack,clocks`` with
``-D routed=build/fill_timing/LEVEL/ground.def``, ``build/so_cam_ground`` and
``build/so_top_ground``) all passed:

.. list-table:: Sign-off's timing, release 1.0.1 against grounded fill
   :header-rows: 1

   * - Level
     - Setup, 1.0.1
     - Setup, grounded
     - Hold, 1.0.1
     - Hold, grounded
   * - Partition
     - +0.581
     - +0.580
     - +0.076
     - +0.091
   * - Top
     - +0.278
     - +0.209
     - +0.099
     - +0.107

Shift mode loses at most 0.205 ns of its 12.8 to 17.8 ns of setup margin and keeps its hold
figures. Hold improves with fill because the added capacitance delays data more than the
balanced clock. The release record gives the figures of the release run, with sign-off's
timing on the grounded copies.

Not checked
-----------

- Activ fill is not in the grounded copy, because the extraction has no layer for it.
- The grounded copy keeps each level's own fill. The top's Liberty view of the partition is that
  of the unfilled partition, so the top alone sees the partition's fill only through flat timing.
- Floating fill was not extracted. The grounded figures bound it from above.
