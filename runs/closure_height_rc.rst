Partition height and the flow's wire capacitance
================================================

The partition was sized for BINS = 16, and BINS = 8 was then built in the same outline, so the
routed partition filled 60.1% of its rows (cam-final-10) against the specification's 62%. The
flow also extracted wires with the kit's nominal rules, while sign-off times setup with 1.12
times their capacitance at the slow corner and hold with 0.88 times at the fast corner. On the
top's worst path the flow read +0.110 ns and sign-off +0.011 ns (top-final-9).

Flow timed at sign-off's capacitance
------------------------------------

Every stage from the clock tree on now times setup at the slow corner and hold at the fast
corner with sign-off's scaled capacitance. ``flow/common.tcl`` sets each corner's layer and wire
values from the platform's figures scaled by that corner's factor
(``CORNER_CAPACITANCE`` in ``flow/settings/kit.tcl``), and writes a copy of the extraction rules
with the capacitance columns scaled the same way. The ECO stage extracts with the slow copy, and
the final stage writes one SPEF for each corner from its own copy. The routed repair aims
0.2 ns above sign-off's setup and 0.1 ns above its hold.

.. list-table:: Flow against sign-off, worst slack on the same build (abe2a09)
   :header-rows: 1

   * - Level
     - Flow setup, slow
     - Sign-off setup
     - Flow hold, fast
     - Sign-off hold
   * - ``sigchk_cam``
     - +0.58 ns
     - +0.581 ns
     - +0.08 ns
     - +0.076 ns
   * - ``sigchk_top``
     - +0.18 ns
     - +0.278 ns
     - +0.11 ns
     - +0.099 ns

The flow's worst setup path at the top is ``fault_cam[1]``, which the flow times from the PLL's
edge and sign-off from the registers' mean arrival. The sign-off figures come from ``signoff run ... --only
bench,size,placement,routing,power,slack,constrained,exceptions --record`` on this build, and
the flow's from ``build/LEVEL/final_summary.rpt``.

The register decode from the bridge's address register into ``LOG_OVERFLOW`` was the top's worst
class at +0.011 ns. Once repair saw sign-off's capacitance it met with margin, and it is no
longer among the five worst clk_chk paths of sign-off's report, all of which pass by more than
0.383 ns. The logic depth was therefore not the cause, and no register stage was added. The
worst path is now the configuration reset's release into camera 0's pairing clock gate, which
crosses the strip from ``u_clock_reset`` to the west end through 20 buffers::

    Startpoint: u_clock_reset.u_config_reset.stage2$_DFF_PN0_
    Endpoint: g_camera[0].u_cam_ctrl.u_pairs_gate.u_cell
        9.6089   data arrival time
        0.2776   slack (MET)

Both levels now keep at least the 0.15 ns (2% of the period) of setup slack that was aimed for,
in every mode and corner.

Partition height from its cell area
-----------------------------------

With the flow timed at sign-off's capacitance the routed partition at its old height of 1440 um
held 503,159 um2 of cells, 61.4% of its 379 rows, below the 61.5% to 62.0% asked for. Each row
north of the memory stack holds 895.68 x 3.78 = 3,386 um2. Taking one row off leaves
0.816 mm2 of rows, which gives 61.7% at the same cell area, and taking two off gives 61.9%,
too close to 62.0% for the repair cells that a tighter placement adds. The partition therefore
has 378 rows, 1436.22 um. The 3.78 um freed went to the south strip and its channel, since the
partitions stay under the 25 um north margin. The 30 um channels, the tap pins on each
partition's north edge and the order of the south strip did not change.

The floorplan check now holds the routed partition to at least 61.5% of its rows, besides the
placed one to at most 62.0%::

    pass: utilization 61.6% (61.6% of 0.8160 mm2 of rows, 61.0% of 0.8239 mm2 of core less haloed memories, at most 62.0%)
    pass: routed utilization 61.6% (at least 61.5%)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - cam-final-10, top-final-10 (be9316f, d9b573b)
     - cam-final-11, top-final-11 (abe2a09)
   * - Partition height, rows
     - 1440 um, 379
     - 1436.22 um, 378
   * - Routed partition cell area (flow)
     - 492,298 um2
     - 502,514 um2
   * - Routed partition utilization
     - 60.1%
     - 61.6%
   * - Partition sign-off setup, hold
     - +0.471, +0.067 ns
     - +0.581, +0.076 ns
   * - South strip fill (routed top)
     - 67.1%, 926,115 um2
     - 68.3%, 951,490 um2
   * - Top sign-off setup, hold
     - +0.011, +0.079 ns
     - +0.278, +0.099 ns
   * - Flat timing, worst setup at slow, worst hold at fast
     - +0.111, +0.096 ns
     - +0.199, +0.080 ns

The strip's cell area rose by 25,000 um2, most of it in repair buffers that now see the larger
capacitance. The strip gained only 3.78 um of height, so its fill rose to 68.3%. Global routing of
the top leaves 274 gcell edges over their adjusted capacity, each with free tracks left, and
detailed routing ends with no violation.

The figures of the new layout were confirmed by the whole sign-off runs of the release
(``runs/release_1.0.rst``). The layout pictures are ``runs/sigchk_cam_final.png`` and
``runs/sigchk_top_final.png``.
