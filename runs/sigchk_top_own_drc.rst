Own DRC of the top
==================

This record is superseded and kept as history. The own DRC of the top was removed, with its
script and make target, because the sign-off command's ``drc`` of the top runs and passes
now and the project writes no second check of what sign-off checks. The figures below
belong to the commits that they name.

``make own-drc`` (``scripts/own_drc.py``) runs the kit's main DRC rules on the top's GDS in
windows. It was written while the sign-off command's ``drc`` of the top could not end, and the
kit's deck run whole on the top's GDS stalled in its nwell table at 40 GB. Both came from the
top's GDS of that time, whose kit cells held their sub-cells many times over (the layout
writer's merge, see the routing record's section on DRC and LVS): flattened, the memories came to
4.8e9 GatPoly and 1.0e10 Cont shapes. From 8ad6261 the kit's cells are in the GDS once, and the
sign-off ``drc`` of the top passes (main and extra rules, 88.5 min). The own check stays as a
second run of the main rules with the memories drawn, where sign-off takes them as black boxes.
You give it the GDS with ``OWN_DRC_GDS`` and its folder with ``OWN_DRC_OUT``.

How it runs
-----------

The die (3720 x 1880 um) is cut into 8 x 4 windows of 465 x 470 um. Each window is clipped with
a 50 um halo by KLayout's ``clip``, which keeps the hierarchy. The halo is above every distance
of the main rules that apply to this die (the latch-up rules reach 20 um). Each window is run
through the kit's ``run_drc.py`` with its main rules, in deep mode, with one thread and no
density. Four windows run at once, each pinned to its own CPU, with a memory limit of 4 GB
and a time-out of 60 minutes per window.

Before clipping, the four bitcell matrix cells of the memories (``RM_IHPSG13_1P_MATRIX_*``)
are replaced by copies that keep Metal4 and above and the boundary, and every layer in a frame
of 3 um along the matrix's outline (from 2f39fa5). That keeps the landing of the top's Via4 on
the memories' Metal4 and the spacing of the design's shapes next to a matrix in the check, and
drops the inner layers that made the deck stall on the GDS of that time. The frame's cut inner
edge gives markers of its own, which lie inside a memory and are not counted. A window's markers are placed in the top's coordinates through the window's hierarchy,
or through the report's references for the cell variants that the deck makes. A marker is kept
when it touches the window's core, so the markers that the clip makes at the halo's edge are
dropped. A marker wholly inside a kit memory is listed but not counted, because sign-off takes
the kit's memories as black boxes.

The check fails on a kept marker, a window that did not end (time-out, memory, deck error, no
report), a marker that cannot be placed, a design shape on a dropped layer over a matrix, and
a missing GDS or deck. A window whose clip and deck command are unchanged keeps its earlier
result, so a change reruns only the windows that it reaches.

Window size
-----------

One window of 565 x 570 um (x 510 to 1075 um, y 150 to 720 um) holds a tone curve memory's east
edge, top logic, the south-east corner of partition 0 with its ``u_raw_mem0`` and the south-west
corner of partition 1. It was run first, on one CPU each:

.. list-table::
   :header-rows: 1

   * - Run on the test window
     - Time
     - Peak memory
   * - Main rules, matrices whole
     - 40.1 min
     - 9.5 GB
   * - Main rules, matrices cut to Metal4 and above
     - 10.8 min
     - 1.1 GB
   * - Extra rules, matrices cut to Metal4 and above
     - 41.5 min
     - 0.85 GB

With the matrices cut, four windows fit the four CPUs in under 5 GB together, so the windows
were sized for about 30 runs of about 10 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Windows
     - Kept markers
     - Listed inside kit memories
     - Verdict
   * - ``build/sigchk_top/final.gds`` of 568f2b8
     - 32 of 32 ended
     - 114 (TM1.b)
     - 14,336 (metal1_pin_Offgrid)
     - FAIL
   * - The same GDS with two Metal2 rectangles added 0.1 um from top-level Metal2 wires,
       windows r0c2 and r0c3
     - 2 of 2 ended
     - 2 (M2.b)
     - 256 (metal1_pin_Offgrid)
     - FAIL
   * - A GDS path that does not exist
     - none
     - none
     - none
     - FAIL
   * - ``build/sigchk_top/final.gds`` of be9316f (kit cells once), with the 3 um frame
     - 32 of 32 ended
     - 0
     - 203,052 (frame edges and metal1_pin_Offgrid)
     - PASS
   * - That GDS with a Metal1 rectangle 0.1 um outside a matrix's Metal1
       (``tests/drc/matrix_edge_gds.py``), window r0c0, with the frame
     - 1 of 1 ended
     - 1 (M1.b)
     - (not read)
     - FAIL
   * - The same, without the frame (the script of 24c74fb)
     - 1 of 1 ended
     - 0
     - (not read)
     - PASS, the gap that the frame closes

The 32 windows of the real GDS took 6.0 to 19.8 minutes each (the two longest shared their CPU
with another run for most of their time), 78 minutes for the whole die on four CPUs, and at most
1.22 GB each. Placing and sorting the markers took 3 minutes.

All 114 kept markers lie in window r0c0, at x 42.87 to 157.65 um and y 145.91 to 150.67 um.
They sit on the two TopVia2 arrays where the VDDA and VSSA TopMetal2 straps (x 40.96 to 70.96 um
and 130.96 to 160.96 um) end over the PLL. The via cells' TopMetal1 pads stand 0.96 um apart
against the 1.64 um of TM1.b. The cause was that the GDS held an empty PLL cell, so the
TopMetal1 pins that join the pads were not in it (fixed below). Lines from the report::

    kept markers: 114
      TM1.b                    114
      TM1.b                    (42.870, 147.810) (44.770, 148.770)  r0c0 sigchk_top_r0c0
      TM1.b                    (44.770, 145.910) (45.730, 147.810)  r0c0 sigchk_top_r0c0
      TM1.b                    (155.750, 147.810) (157.650, 148.770)  r0c0 sigchk_top_r0c0
    design shapes on dropped layers over a matrix: 0
    markers in cells that could not be placed: 0
    own DRC FAIL: 114 kept markers, 0 windows unfinished, 0 unplaced, 0 over matrices, 3.0 min

The metal1_pin_Offgrid markers are one per placement of the kit's bit-line driver
(``RM_IHPSG13_1P_BLDRV``), whose Metal1 pin is off the grid in the kit's own layout.

On the GDS with the two added rectangles, each gives one M2.b marker. The one at x = 1394.5 um,
0.4 um from the line between r0c2 and r0c3, is kept once from r0c2 and dropped from the halo of
r0c3::

    kept markers: 2
      M2.b                     2
      M2.b                     (1130.980, 297.515) (1131.080, 298.885)  r0c2 sigchk_top_r0c2
      M2.b                     (1394.500, 308.225) (1394.600, 309.595)  r0c2 sigchk_top_r0c2
    own DRC FAIL: 2 kept markers, 0 windows unfinished, 0 unplaced, 0 over matrices, 10.0 min

On the real GDS the same two windows kept no marker.

PLL pins in the GDS
-------------------

From bb8185c the flow streams the PLL's cell from ``scripts/pll_pins_gds.py``, which draws the
pin shapes of ``views/pll130.lef`` and nothing else (the macro's own layout replaces it at
tape-out). The top's DEF, netlist and SPEF stayed the same byte for byte, and only the PLL cell
of the GDS changed. The check was run again on that GDS from the same folder, so only r0c0, the
one window that the PLL reaches, was run again (6.8 min, 0.93 GB), and the other 31 kept their
results::

    markers in halos only, dropped: 80791
    markers inside kit memories, not counted: 14336
      metal1_pin_Offgrid       14336
    kept markers: 0
    design shapes on dropped layers over a matrix: 0
    markers in cells that could not be placed: 0
    own DRC PASS: 0 kept markers, 0 windows unfinished, 0 unplaced, 0 over matrices, 10.4 min


Run with the frame, on the GDS with the kit's cells once
--------------------------------------------------------

On the GDS of be9316f (SHA-256 ``4d6f0075f50d41d5``), four windows at a time on CPUs 8 to 11,
the 32 windows took 4.4 to 7.1 minutes each and at most 1.22 GB, 53 minutes in all. The frames
keep 40,026 shapes for the 128x128 matrix, 25,210 for 128x64, 17,802 for 128x32 and 19,898 for
64x64. The 383 design shapes within 2 um of a matrix are now checked against them::

    markers in halos only, dropped: 162365
    markers inside kit memories, not counted: 203052
      CntB.h1                  42720
      V1.c                     31080
      metal1_pin_Offgrid       14336
    kept markers: 0
    design shapes on dropped layers within 2.0 um of a matrix, checked against its 3.0 um frame: 383
    design shapes on dropped layers over a matrix: 0
    own DRC PASS: 0 kept markers, 0 windows unfinished, 0 unplaced, 0 over matrices, 53.0 min

The bad input adds a Metal1 rectangle of 0.5 x 0.21 um at x 349.86 to 350.36 um, 0.1 um west of
a Metal1 shape of the 512x16 memory's west matrix (M1.b asks for 0.18 um). With the frame,
window r0c0 keeps ``M1.b (350.360, 5.465) (350.460, 5.675)`` and fails (4.2 min); the script
of 24c74fb passes the same GDS (4.5 min).

What it leaves out
------------------

- The extra rules (``sg13g2_maximal.drc``), which sign-off runs on the top. They took 41.5 min
  on the test window, about 5.5 hours for the die on four CPUs. ``--extra-rules`` adds them.
- Density. Sign-off's configuration of the top runs no density rules, and the GDS holds no fill,
  so the minimum densities would fail by construction.
- Antenna rules, which sign-off's ``antenna`` check judges (it passed in the top's run of f940057).
- Rules that reach beyond the 50 um halo. Of the main rules only the pad, MIM, seal ring and
  LBE rules do, and the die has none of those layers.
- Inside the bitcell matrices, every layer below Metal4 farther than 3 um from the matrix's
  outline. Nothing of the design lies over a matrix on those layers (checked), and the sign-off
  ``drc`` takes the kit's memories as black boxes in any case. On the GDS with the kit's cells
  once the matrices would likely no longer need the cut; that was not tried.
- The PLL, whose cell holds only its pins.
- Markers inside the kit's memories, which are listed and not counted.
- Markers in the deck's cell variants are placed through the references in its report. A cell
  with no reference would be counted as unplaced, which fails the check.
