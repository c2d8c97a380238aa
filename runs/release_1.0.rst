Release 1.0
===========

Release 1.0 is commit a864599. On that commit one ``make signoff`` rebuilt both levels from their
sources in a fresh clone with an empty build folder, passed every project check of the routed
layout and ended SIGNOFF PASS at the partition and at the top. ``make handoff`` and ``make
handoff-check`` then ran in the same clone. The layout of a864599 is the one built and recorded
on abe2a09 (runs cam-final-11 and top-final-11); the commits between them change only documents,
records, test makers and pictures.

What was rebuilt
----------------

The clone was made on 2026-12-24 at 07:21 UTC and run with only ``PATH``, ``PDK_ROOT``,
``PYTHON_EXE``, ``FLOW_HOME`` and ``LANG`` set and an empty ``HOME``::

    make signoff NUM_CORES=8 SIGNOFF_CORES=8

It synthesized, floorplanned, scan-stitched, placed, routed and finished both levels, wrote the
partition's abstract, ran the floorplan, layout and PLL checks, then flat timing, the scan shift,
the netlist four-state check and the equivalence of both levels, and last the sign-off run of the
partition and of the top. The CI run of the same commit ran beside it for its first 32 minutes.

.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - Step
     - Ended after
     - Result
   * - Flow of both levels to GDS, with the floorplan, layout and PLL checks
     - 3.6 min
     - passed
   * - Flat timing, scan shift, netlist four-state check, equivalence of both levels
     - 5.4 min
     - passed
   * - Sign-off run of ``sigchk_cam``
     - 20.4 min
     - SIGNOFF PASS, 28 checks passed
   * - Sign-off run of ``sigchk_top``
     - 59.8 min
     - SIGNOFF PASS, 30 checks passed

The run ended with::

    8 passed, 0 failed
    real    59m48.336s

Same layout as before
---------------------

The clone built byte for byte the GDS, DEF and netlist whose checksums were recorded for
abe2a09 (``runs/check_layout_bad_input.rst`` gives those of the top), and the CI run of a864599,
in a second fresh clone on six threads, built every file below the same again.

.. list-table:: SHA-256 of the final stage's outputs, first 16 digits
   :header-rows: 1

   * - File
     - ``sigchk_cam``
     - ``sigchk_top``
   * - ``final.gds``
     - 7135f11d7a539741
     - be4b4033401135e4
   * - ``final.v``
     - eda7a6be50cc7fc6
     - 5a706f2470e4cb45
   * - ``final.def``
     - 8ef6402eb172a733
     - 89eab94cf8ca6dbb
   * - ``final_slow.spef``
     - 1cff6bb4979d10bc
     - 474ee9dfa1255152
   * - ``final_typ.spef``
     - ea230378f50785e8
     - 3cb55d97bf2e2d06
   * - ``final_fast.spef``
     - 59052732fc9384a0
     - 79ba46ece0837b44

The sign-off figures equal those of ``runs/signoff.csv``, which were recorded on the abe2a09
build, and the ``record`` check of both runs passed on all 18 figures.

Sign-off of the partition
-------------------------

Report of the run, without its notes::

    signoff 1.6d: sigchk_cam (block, ihp-sg13g2); logs in build/signoff/sigchk_cam
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 13 s
    PASS  antenna      1 of 1 items passed, 29 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  crossings    6 of 6 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  bench        16 of 16 items passed, 155 s
    PASS  parasitics   3 of 3 items passed, 159 s
    PASS  macros       7 of 7 items passed, 163 s
    PASS  corners      12 of 12 items passed, 164 s
    PASS  electrical   19 of 19 items passed, 164 s
    PASS  slack        39 of 39 items passed, 165 s
    PASS  clocks       13 of 13 items passed, 204 s
    PASS  constrained  19 of 19 items passed, 204 s
    PASS  exceptions   3 of 3 items passed, 204 s
    PASS  sdc          21 of 21 items passed, 205 s
    PASS  routing      6 of 6 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  rtl          7 of 7 items passed, 280 s
    PASS  lvs          10 of 10 items passed, 334 s
    PASS  power        4 of 4 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 538 s
    PASS  ir           2 of 2 items passed, 544 s
    PASS  drc          3 of 3 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 899 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sigchk_cam: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

Sign-off of the top
-------------------

::

    signoff 1.6d: sigchk_top (block, ihp-sg13g2); logs in build/signoff/sigchk_top
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  antenna      1 of 1 items passed, 75 s
    PASS  bench        18 of 18 items passed, 94 s
    PASS  grid         11 of 11 items passed, 97 s
    PASS  crossings    11 of 11 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  electrical   19 of 19 items passed, 125 s
    PASS  corners      12 of 12 items passed, 129 s
    PASS  slack        45 of 45 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  clocks       10 of 10 items passed, 292 s
    PASS  constrained  19 of 19 items passed, 292 s
    PASS  exceptions   3 of 3 items passed, 293 s
    PASS  sdc          23 of 23 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 302 s
    PASS  routing      6 of 6 items passed, 455 s
    PASS  macros       23 of 23 items passed, 510 s
    PASS  power        6 of 6 items passed, 513 s
    PASS  gatesim      24 of 24 items passed, 570 s
    PASS  ir           4 of 4 items passed, 610 s
    PASS  lvs          14 of 14 items passed, 648 s
    PASS  rtl          7 of 7 items passed, 655 s
    PASS  mutants      2 of 2 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 2350 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sigchk_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

    die_area_um2: 6.9936e+06 (at most 6.994e+06)

The ``lock`` check is not applicable in a clone, which has no locked limits beside it. In the
working copy ``signoff lock`` gave ``LOCK PASS`` (0 of 2 locked files missing or changed), so the
limits that both runs read are the locked ones.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``sigchk_cam``
     - ``sigchk_top``
   * - Setup slack, worst mode and corner
     - +0.581 ns (func, slow, memory read into ``raw1_read_q``)
     - +0.278 ns (func, slow, configuration reset into camera 0's pairing clock gate)
   * - Hold slack, worst mode and corner
     - +0.076 ns (fast, into ``u_raw_mem0`` data)
     - +0.099 ns (fast, into ``u_tol_mem`` data)
   * - Static IR drop
     - VDD 0.045%, VSS 0.043% (at most 1%)
     - VDD 0.037%, VSS 0.043%, VDDA and VSSA 0.092% (at most 2%)
   * - DRC
     - 862 rules, no marker
     - 862 rules, no marker, the partition and memories as black boxes
   * - LVS
     - 57,228 instances, 199 ports, match
     - 92,307 instances, 532 ports, match
   * - Coverage, lines and branches
     - 98.86%, 98.65%
     - 99.12%, 98.48%
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 29 of 30, 16 of 20
   * - Cell area, power (typical corner, workload)
     - 503,002 um2, 33.18 mW
     - 955,801 um2, 161.4 mW with each partition's own power

Flat timing
-----------

``make flat-timing`` reads both routed netlists with the SPEF of every partition copy and times
both modes at the three corners (``build/flat_timing/summary.txt``, 381 lines, PASS).

.. list-table:: Flat timing, worst slack in ns
   :header-rows: 1

   * - Mode and check
     - Slow
     - Typical
     - Fast
   * - func setup (clk_chk, clk_pix, hclk)
     - +0.199, +0.950, +2.887
     - +2.771, +1.798, +3.790
     - +3.651, +2.277, +4.290
   * - func hold (clk_chk, clk_pix, hclk)
     - +0.231, +0.403, +0.373
     - +0.140, +0.222, +0.202
     - +0.080, +0.126, +0.114
   * - shift setup, hold (clk_test)
     - +12.806, +0.231
     - +15.641, +0.140
     - +17.226, +0.080
   * - Fault outputs from ``u_pll/CLK``, setup, hold
     - +0.186, +3.603
     - +1.704, +2.252
     - +2.564, +1.497
   * - clk_chk insertion, largest of 21,420 sinks
     - 3.515
     - 2.238
     - 1.510

No clk_chk sink of either level is above the 5.1 ns limit at any corner, and no driver is left
without parasitics.

PLL check
---------

``flow/check_pll.tcl`` with ``flow/check_vdda.tcl`` ran on the routed top in the flow step::

    pass: PLL keep-out holds no cell (0 found)
    pass: no route crosses the PLL body or keep-out below TopMetal2 (0 shapes)
    pass: VDDA reaches u_pll/VDDA and 0 other pins
    pass: VDDA's 56 shapes touch no other net, pin or obstruction (38 shapes near, 0 touching)
    pass: VSSA reaches u_pll/VSSA and 0 other pins
    pass: VSSA's 56 shapes touch no other net, pin or obstruction (38 shapes near, 0 touching)
    pass: VDDA and VSSA drop 2.34 mV together, 0.195% of 1.2 V (at most 2.0%, 24.0 mV)
    PASS: sigchk_top keeps its PLL clear and its analog supplies apart

Its bad inputs, one for each clause, are in ``runs/check_layout_bad_input.rst``.

Hand-off views
--------------

``make handoff`` took 10 s and ``make handoff-check`` 11 s in the same clone. Every read-back
passed (``runs/handoff_views.rst``). The manifest, ``build/handoff/manifest.txt``, names commit
a8645999cd4f (clean):

.. list-table:: Hand-off manifest, SHA-256 first 16 digits
   :header-rows: 1

   * - File
     - SHA-256
     - Source
   * - ``sigchk_top.gds``
     - be4b4033401135e4
     - final stage
   * - ``sigchk_top.v``
     - 5a706f2470e4cb45
     - final stage
   * - ``sigchk_top.lef``
     - d126ca5f12ef427b
     - abstract, slow session
   * - ``sigchk_top_slow.lib``, ``_typ``, ``_fast``
     - 0996c41579fabf4b, 06e6516946bbd063, c684e50e3c172a79
     - abstract, one session each
   * - ``sigchk_top_slow.spef``, ``_typ``, ``_fast``
     - 474ee9dfa1255152, 3cb55d97bf2e2d06, 79ba46ece0837b44
     - final stage
   * - ``sigchk_top.func.sdc``, ``.shift.sdc``
     - b590b0f38ec524fb, e6680f07dd21b8ce
     - committed
   * - ``sigchk_cam.gds``
     - 7135f11d7a539741
     - final stage
   * - ``sigchk_cam.v``
     - eda7a6be50cc7fc6
     - final stage
   * - ``sigchk_cam.lef``
     - 92b93c25d673d033
     - abstract, slow session
   * - ``sigchk_cam_slow.lib``, ``_typ``, ``_fast``
     - ec4cf94bed4382f4, ae6fcd66c1eb4509, d8e59d6a66285a09
     - abstract, one session each
   * - ``sigchk_cam_slow.spef``, ``_typ``, ``_fast``
     - 1cff6bb4979d10bc, ea230378f50785e8, 59052732fc9384a0
     - final stage
   * - ``sigchk_cam.func.sdc``, ``.shift.sdc``
     - 108457698704b681, fe1f577f7122fa2e
     - committed
   * - ``pll130.lef``, ``pll130.v``
     - 8c0a0818234e53ed, 4a325e29fd2d7efd
     - committed
   * - ``pll130_slow.lib``, ``_typ``, ``_fast``
     - 61706f453b728b4e, 326ef4073f5a9ab9, 51d557acfad39bec
     - committed

Each level's timing view is written in a session that loads only its own corner, so the fast
view carries fast delays: the partition's ``rec_valid`` output rises 2.34 ns after its clock in
the slow view, 1.47 ns in the typical view and 0.97 ns in the fast one, at the smallest load.

Release bars
------------

``signoff run ... --release`` then ran on both levels in the same clone (``-j 6``, each with its
own ``--out``). At a release an extra bench does not count, so the partition is judged by the
top's bench alone, and the drc leaves out the kit's extra rules. The top passed all 30 checks.
The partition failed on mutants alone::

    FAIL  mutants      1 of 2 items passed, 978 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    SIGNOFF FAIL sigchk_cam (not signed off): 27 passed; failed: mutants; ...

    SIGNOFF PASS sigchk_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Besides the four survivors of the normal run, mutant 23 (bit 28 of a raw square sum stuck at 0)
survives, and in the control draw mutant 106 (``rec_last`` stuck at 0), which leaves that draw at
16 of 20, above its bar. Only the partition's own bench catches these two. The top's predictor
takes the raw sum and square words of each record and discards them (the ``F_RSUM`` step), and
the top leaves ``rec_last`` open, so no output of the top can show either mutant. The release bar
of the partition can therefore be met only by a bench of the partition that is its design bench,
which the project does not have.

Open items
----------

- Mutants that survive and that no output can show: ``sigchk_top`` 0, 97, 100, 101 and 108,
  ``sigchk_cam`` 4, 11, 20 and 26, each with its argument in ``runs/bench_coverage.rst``. Both
  levels are above their bars.
- The partition fails the ``--release`` bar of mutants, 25 of 30 against 26, because its design
  bench is the top's, which cannot show mutants 23 and 106 (see Release bars). The top passes
  ``--release``.
- The bench's runs took 49 s at the partition and 51 s at the top, over the 40 s after which the
  command notes that gate-level simulation and mutants slow down.
- The GDS holds no fill, and density was not checked by sign-off or by the project. The
  integration notes say what the chip must do.
- The PLL's cell in the GDS holds only its pins. Its power and its share of IR drop are estimates
  from its Liberty, and the top's ``lvs`` takes it as a black box.
- The top's ``drc`` and ``lvs`` take the partitions and the memories as black boxes. The
  partition's own run checks it, and the memories are the kit's.
- CI took 31.6 minutes on a864599, against an aim of 30.
