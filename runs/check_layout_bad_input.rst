Layout checks on bad databases
==============================

Two scripts hold a layout to the floorplan and PLL targets that the sign-off command does not
measure. ``flow/check_floorplan.tcl`` covers partition utilization, the channels between
partitions, pin sides and the cells in the PLL keep-out. ``flow/check_pll.tcl`` runs on the top
and covers the keep-out, every route below TopMetal2 over the PLL body or keep-out, the Metal2
lanes to the PLL's signal pins, and VDDA and VSSA (``flow/check_vdda.tcl``). Both read the
layout that ``CHECK_DB`` names, either a stage (``placed``, ``cts``, ``route``, ``final``) or a
path to an ``.odb`` or ``.def`` file. A stage is read from its database, or from its DEF where it
has none, as for ``final``. Without ``CHECK_DB`` they read ``placed``.

PLL check on the routed top
---------------------------

``make check-pll`` runs ``flow/check_pll.tcl`` on the routed top (``CHECK_DB=final``, which reads
``build/sigchk_top/final.def``). It was run on the routed top of top-final-11, built from abe2a09
(SHA-256 of ``final.def`` starts ``89eab94c``, and of ``final.gds`` ``be4b4033``), and then on one
bad copy per clause of the specification's PLL rules. ``tests/cases/pll/run_bad_inputs.sh`` makes
each copy with its own script in ``tests/cases/pll/``, which reads ``final.def``, changes one thing
through the database and writes the copy as an ``.odb`` under ``build/check_pll_bad``, then runs
the check on it and expects the check to exit with a failure and print the clause's FAIL line. A
copy written with no change must pass, so that the round trip through the database adds no fault
of its own.

.. list-table::
   :header-rows: 1

   * - Script
     - Fault in the copy
     - Check's verdict
   * - ``unchanged.tcl``
     - none
     - PASS
   * - ``keepout_cell.tcl``
     - The cell nearest the keep-out (``clkbuf_0_clk_ref``, from (216.00, 22.68) um) moved to
       (198.96, 166.22) um, inside the keep-out's north-east corner
     - FAIL, keep-out holds 1 cell
   * - ``route_across.tcl``
     - A Metal3 wire appended to the routed net ``scan_mode`` from x = 5.96 to 240.96 um at
       y = 80 um, across the body and the east keep-out
     - FAIL, 1 shape crosses below TopMetal2
   * - ``supply_pin.tcl``, VDDA
     - The VDD pin of ``g_camera[0].u_predictor._08630_`` (``sg13g2_nand2_1``), the standard cell
       nearest the PLL's signal pins, moved from VDD to VDDA
     - FAIL, VDDA reaches 1 other pin
   * - ``supply_grid.tcl``, VDDA
     - The VDDA strap drawn on north on TopMetal2 from y = 154 um into the VDD stripe at
       y = 191.28 um
     - FAIL, VDDA touches VDD, and its strap path and the drop are not judged
   * - ``supply_pin.tcl``, VSSA
     - The VSS pin of the same cell moved from VSS to VSSA
     - FAIL, VSSA reaches 1 other pin
   * - ``supply_grid.tcl``, VSSA
     - A VSSA piece on TopMetal2 from the strap's east edge into the VSS stripe at y = 131.28 um
     - FAIL, VSSA touches VSS, and its strap path and the drop are not judged

The routed top passes every line::

    CHECK_DB=final make script LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl NUM_CORES=4

    pass: PLL keep-out holds no cell (0 found)
    pass: 59283 of 59283 signal nets are routed
    pass: Metal2 obstructions leave 13 lanes across the north keep-out for 13 PLL signal pins, 2.00 to 2.00 um wide (at most 2.0 um)
    pass: no route crosses the PLL body or keep-out below TopMetal2 (0 shapes)
    pass: VDDA reaches u_pll/VDDA and 0 other pins
    pass: VDDA's 56 shapes touch no other net, pin or obstruction (38 shapes near, 0 touching)
    pass: VDDA runs on one TopMetal2 (40.96 0.00) (70.96 154.00) strap from its port to 18 TopVia2 cuts on u_pll/VDDA
    pass: VDDA strap carries 0.200 mA/um (TopMetal2 allows 16.0 mA/um)
    pass: VSSA reaches u_pll/VSSA and 0 other pins
    pass: VSSA's 56 shapes touch no other net, pin or obstruction (38 shapes near, 0 touching)
    pass: VDDA and VSSA drop 2.34 mV together, 0.195% of 1.2 V (at most 2.0%, 24.0 mV)
    PASS: sigchk_top keeps its PLL clear and its analog supplies apart

The bad copies, from ``NUM_CORES=2 tests/cases/pll/run_bad_inputs.sh`` on the same layout::

    FAIL: PLL keep-out holds no cell (1 found: clkbuf_0_clk_ref)
    FAIL: no route crosses the PLL body or keep-out below TopMetal2 (1 shapes: {scan_mode Metal3 (5.86 79.90) (241.06 80.10)})
    FAIL: VDDA reaches u_pll/VDDA and 1 other pins: {g_camera\[0\].u_predictor._08630_/VDD}
    FAIL: VDDA's 57 shapes touch no other net, pin or obstruction (263 shapes near, 2 touching: {VDD (pin) on TopMetal2 (0.96 191.28) (3719.04 196.28)} {VDD (wire) on TopMetal2 (0.96 191.28) (3719.04 196.28)})
    FAIL: VSSA reaches u_pll/VSSA and 1 other pins: {g_camera\[0\].u_predictor._08630_/VSS}
    FAIL: VSSA's 57 shapes touch no other net, pin or obstruction (2286 shapes near, 2 touching: {VSS (pin) on TopMetal2 (217.96 131.28) (3719.04 136.28)} {VSS (wire) on TopMetal2 (217.96 131.28) (3719.04 136.28)})
    7 passed, 0 failed

Each supply fails alone: the VDDA piece runs north between the straps and the VSSA piece east,
so neither touches the other analog supply. The moved cell keeps its routes where they were,
outside the keep-out, so only the keep-out line fails for it. The lanes, the strap density and
the via density were not given bad copies of the routed top; their bad inputs are the ones on
the placed database below.

Placed database
---------------

Each check was run once on a scratch copy of a placed database with one fault, made by an odb
script in the build folder. The copies were then deleted. Every run below exited with status 2
from make. The same checks pass on the unchanged placed databases, but for the routing checks,
which fail there because nothing is routed yet.

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Check
     - Bad copy
     - Placed database
   * - Cell that drives the PLL's EN moved to (205.92, 98.28) um
     - keep-out holds no cell
     - FAIL, 1 cell
     - pass, 0 cells
   * - Metal3 wire of ``clk_ref`` from x = 5 to 240 um at y = 100 um
     - no route crosses below TopMetal2
     - FAIL, 1 shape
     - FAIL, no routing exists
   * - TopMetal1 to TopMetal2 via array of the grid dropped on ``clk_ref`` at (208, 120) um
     - no route crosses below TopMetal2
     - FAIL, 3 shapes
     - FAIL, no routing exists
   * - Metal2 wire of EN turned 3 um east along the pin row
     - no route crosses below TopMetal2
     - FAIL, 1 shape
     - FAIL, no routing exists
   * - Metal2 obstruction between the NDIV[0] and NDIV[1] lanes removed
     - lanes at most 2 um and on a pin
     - FAIL, 12 lanes, one 6.80 um
     - pass, 13 lanes of 2.00 um
   * - VDD pin of cell ``_4112_`` joined to VDDA
     - VDDA reaches only ``u_pll/VDDA``
     - FAIL, 1 other pin
     - pass
   * - VDD TopMetal2 box from the VDDA strap to the first VDD stripe
     - VDDA and VSSA touch no other net
     - FAIL on both
     - pass
   * - VDDA strap narrowed from 30 to 0.3 um
     - strap density, strap path, drop
     - FAIL, 20.0 mA/um and 45.45 mV
     - pass, 0.200 mA/um and 2.34 mV
   * - Supply current stated as 200 mA
     - via stack density, drop
     - FAIL, 11.1 mA per cut and 77.92 mV
     - pass, 0.333 mA per cut
   * - Utilization target lowered from 62% to 50% in a copy of the script
     - partition utilization
     - FAIL, 57.4%
     - pass, 57.4%
   * - ``u_cam1`` moved 5 um east
     - channels at most 30 um
     - FAIL, 35.0 um
     - pass, 30.0 um
   * - ``fault_any`` moved from the east edge to the north edge
     - pin sides
     - FAIL, north, not east
     - pass

Runs on the placed database
---------------------------

The keep-out with one cell moved into it::

    CHECK_DB=build/check_d/top_cell_in_keepout.odb make script LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl

    FAIL: PLL keep-out holds no cell (1 found: rebuffer10659)

A Metal3 wire across the PLL, and a generated via array inside the east keep-out::

    CHECK_DB=build/check_d/top_metal3_across.odb make script LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl

    FAIL: no route crosses the PLL body or keep-out below TopMetal2 (1 shapes: {clk_ref Metal3 (4.90 99.90) (240.10 100.10)})

    CHECK_DB=build/check_d/top_block_via.odb make script LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl

    FAIL: no route crosses the PLL body or keep-out below TopMetal2 (3 shapes: {clk_ref TopMetal1 (206.50 118.07) (209.50 121.93)} {clk_ref TopVia2 (207.55 120.53) (208.45 121.43)} {clk_ref TopVia2 (207.55 118.57) (208.45 119.47)})

The TopMetal2 part of that via array is not reported, because TopMetal2 may cross the PLL.

Lane wires were drawn on Metal2 for all 13 PLL signal nets, from 20 um above the body down to
each pin. They are reported apart and do not fail. In a second copy the EN wire turns 3 um east
at its pin, out of its lane::

    CHECK_DB=build/check_d/top_lanes.odb make script LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl

    allowed: 13 Metal2 lanes of 2.0 um carry the PLL's own nets across the north keep-out, widest wire 0.20 um (CLK LOCK REF ...)

    CHECK_DB=build/check_d/top_lane_escape.odb make script LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl

    FAIL: no route crosses the PLL body or keep-out below TopMetal2 (1 shapes: {net10429 Metal2 (120.86 159.40) (124.06 159.60)})

    CHECK_DB=build/check_d/top_lane_wide.odb make script LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl

    FAIL: Metal2 obstructions leave 12 lanes across the north keep-out for 13 PLL signal pins, 2.00 to 6.80 um wide (at most 2.0 um), off a pin or too wide: {124.76 to 131.56 um}

VDDA joined to the core supply, once by a pin and once by a shape::

    CHECK_DB=build/check_d/top_vdd_pin_on_vdda.odb make script LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl

    FAIL: VDDA reaches u_pll/VDDA and 1 other pins: _4112_/VDD

    CHECK_DB=build/check_d/top_vdd_shape_on_vdda.odb make script LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl

    FAIL: VDDA's 56 shapes touch no other net, pin or obstruction (39 shapes near, 1 touching: {VDD (wire) on TopMetal2 (60.00 151.28) (220.00 156.28)})
    FAIL: VSSA's 56 shapes touch no other net, pin or obstruction (39 shapes near, 1 touching: {VDD (wire) on TopMetal2 (60.00 151.28) (220.00 156.28)})

The box also crosses the VSSA strap, so both supplies fail.

Drop and current density. The narrowed strap no longer holds its 30 um port or its cuts, so the
path check fails as well::

    CHECK_DB=build/check_d/top_narrow_strap.odb make script LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl

    FAIL: VDDA runs on one TopMetal2 (55.81 0.00) (56.11 154.00) strap from its port to 18 TopVia2 cuts on u_pll/VDDA
    FAIL: VDDA strap carries 20.000 mA/um (TopMetal2 allows 16.0 mA/um)
    FAIL: VDDA and VSSA drop 45.45 mV together, 3.788% of 1.2 V (at most 2.0%, 24.0 mV)

    make script PLL_SUPPLY_MA=200 LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl

    FAIL: VDDA via stack carries 11.111 mA per cut (TopVia2 allows 10.0 mA/um2, 8.10 mA per 0.81 um2 cut)
    FAIL: VSSA via stack carries 11.111 mA per cut (TopVia2 allows 10.0 mA/um2, 8.10 mA per 0.81 um2 cut)
    FAIL: VDDA and VSSA drop 77.92 mV together, 6.493% of 1.2 V (at most 2.0%, 24.0 mV)

Floorplan targets::

    make script LEVEL=sigchk_cam SCRIPT=build/check_d/check_floorplan_low.tcl

    FAIL: utilization 57.4% (57.4% of 0.8224 mm2 of rows, 57.1% of 0.8273 mm2 of core less haloed memories, at most 50.0%)

    CHECK_DB=build/check_d/top_channel_wide.odb make script LEVEL=sigchk_top SCRIPT=flow/check_floorplan.tcl

    FAIL: every cell is placed legally
    FAIL: grid of VDD is connected
    FAIL: grid of VSS is connected
    FAIL: u_cam1 is abreast with a channel of 35.0 um

    CHECK_DB=build/check_d/top_pin_wrong_side.odb make script LEVEL=sigchk_top SCRIPT=flow/check_floorplan.tcl

    FAIL: every port sits on its edge: {fault_any (north, not east)}

Moving the partition also put it over placed cells and off the grid's joins, which the other
three lines report. On a copy of the partition with 35,087 fill cells in its rows, utilization
stays at 57.4%, since fill is left out.

Checks that cannot run
----------------------

A missing database, a run of the PLL check on the partition, and a technology LEF whose
TopMetal2 density is a width table or whose TopVia2 has no density figure each end in a failure::

    CHECK_DB=final make script LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl
    FAIL: database build/sigchk_top/final.odb does not exist, so nothing is checked

    make script LEVEL=sigchk_cam SCRIPT=flow/check_pll.tcl
    FAIL: the check stopped: sigchk_cam holds no PLL

    make script TECH_LEF=build/check_d/tech_table.lef LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl
    FAIL: the check stopped: unparsed current density of TopMetal2: DCCURRENTDENSITY AVERAGE

    make script TECH_LEF=build/check_d/tech_no_via_density.lef LEVEL=sigchk_top SCRIPT=flow/check_pll.tcl
    FAIL: the check stopped: the technology LEF gives no density for TopVia2

On both placed databases the routing checks fail as they must::

    FAIL: no routing exists: none of the 47951 signal nets has wires
    FAIL: no route over the PLL can be judged, because no routing exists (0 other shapes cross)

Scratch routes
--------------

No routed database of the flow exists yet. To see the checks on real routes, each placed level
was copied, filled, globally routed and given four rounds of detailed routing, with no clock tree
and no repair. The top's copy kept 60 router violations and the partition's far more, so neither
stands for the flow's result. On the top's copy every check of ``flow/check_pll.tcl`` passes::

    pass: 47951 of 47951 signal nets are routed
    pass: no route crosses the PLL body or keep-out below TopMetal2 (0 shapes)
    allowed: 13 Metal2 lanes of 2.0 um carry the PLL's own nets across the north keep-out, widest wire 0.20 um
    pass: VDDA and VSSA drop 2.34 mV together, 0.195% of 1.2 V (at most 2.0%, 24.0 mV)

With the route of ``clk_ref`` replaced by the Metal3 wire above, or with the VDD box above added,
the same lines fail as on the placed copies. The floorplan check passes on both routed copies,
with the partition, placed again since, at 58.1% among its 33,040 fill cells.

Not yet checked
---------------

The crossing check has been seen failing on drawn wires only, on the placed database, the
scratch route and the routed top, and the lane check only on the placed database. The drop
is a bound: the whole current is charged from the strap's end at the port to the far edge of the
farthest cut, plus the cuts in parallel. The PLL's own TopMetal1 pin is not counted. The LEF
gives a cut layer's density per um2 of cut area, which for a 0.9 um TopVia2 cut is stricter than
reading 10 mA per cut.

The power-grid settings draw both straps 30 um wide, while the PLL macro section of the plan derives 10 um.
The check measures what is drawn: 1.17 mV on each strap with its 18 cuts, 0.195% of 1.2 V for the
pair.
