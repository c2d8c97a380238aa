Release 1.1
===========

Release 1.1 is commit f244032. It fills both levels to the kit's density rules and signs the top
off with them. The RTL, the constraints, the netlists, the placement and the signal wires are
those of release 1.0.1: a fresh clone of f244032 rebuilt ``final.v``, ``final.def``,
``final.gds`` and the three SPEF files of both levels byte for byte as release 1.0.1 built them,
and the fill stage then wrote ``fill.gds``, which sign-off and the hand-off take.

Neither level is signed off on this release. The partition's bench has a new run, ``overwrite``,
that holds the record link off past the point where a record must be overwritten, and the
partition breaks the interface specification's rule there. The run stays in as a listed miss
(``runs/bench_partition.rst``), so the partition's sign-off is SIGNOFF OPEN, and its
``--release`` run fails. The top's ``levels`` check needs the partition's run to say PASS, so the
top is open through it and fails at the release bars on that check alone. Every other check of
both levels passed, density and drc with the fill included.

What changed since 1.0.1
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``make fill`` fills each level's own GDS cell after the final stage (``scripts/fill.py``,
       ``flow/fill.toml``), prints each layer's global and worst-window density and fails below
       the plan's aims. ``make signoff``, ``make handoff`` and CI's flow run it.
     - A chip team takes the block as a finished cell, so the block must bring its density.
       The plan's Fill section gives the shapes, spacings, keep-outs and aims.
   * - The top's limits carry the kit's density rules (``[decks] density = true``).
     - The specification's limits for the top now include them.
   * - Sign-off, the hand-off manifest and the top's copy of the partition take ``fill.gds``.
     - The delivered GDS is the filled one.
   * - ``make check-pll`` also holds that no fill shape lies in the PLL body or its 15 um
       keep-out, on any layer (``scripts/check_fill_keepout.py``).
     - The PLL's own layout will carry its density.
   * - ``make fill-timing`` times both levels and flat timing with the fill as grounded metal.
     - Sign-off's extraction reads the database, which holds no fill (``runs/fill.rst``).
   * - The interface specification states what the partition does when ``rec_ready`` stays low
     past an overwrite, and the partition's bench checks it in the ``overwrite`` run.
     - The bench never held the link off that long. The partition breaks the rule, which is an
       RTL change of its own, not of this release.

Steps and verdicts
------------------

The clone was made on 2026-12-24 at 19:56 UTC and run with only ``PATH``, ``PDK_ROOT``,
``PYTHON_EXE``, ``FLOW_HOME`` and ``LANG`` set and an empty ``HOME``::

    make signoff

.. list-table:: Steps of ``make signoff`` on f244032
   :header-rows: 1

   * - Step
     - Result
   * - Flow of both levels to GDS and fill, with the floorplan, layout and PLL checks
     - passed, fill checked against the keep-out
   * - Flat timing, fill timing estimate, scan shift, netlist four-state check, equivalence of
       both levels (six steps)
     - passed
   * - Sign-off run of ``sigchk_cam``
     - SIGNOFF OPEN, 25 passed, open: bench, coverage, mutants, gatesim
   * - ``--release`` run of ``sigchk_cam``
     - SIGNOFF FAIL, 25 passed, failed: bench, coverage, mutants, gatesim
   * - Sign-off run of ``sigchk_top``
     - SIGNOFF OPEN, 29 passed, open: levels
   * - ``--release`` run of ``sigchk_top``
     - SIGNOFF FAIL, 29 passed, failed: levels

The partition's open checks all come from the ``overwrite`` run: it fails in the bench and at
gate level on both netlists, and coverage and mutants cannot run while any run fails::

    OPEN  bench        12 of 13 items passed
            fail run/test=overwrite: BENCH FAIL, after: [192536.9 ns] ERROR pair of frame 0 row 0 tile 0: late mark 0 in the last word, expected 1
    OPEN  coverage     1 of 2 items passed
            error run: run test=overwrite of sigchk_cam_tb does not pass
    OPEN  mutants      0 of 1 items passed
            error run: with no mutant on, run test=overwrite of sigchk_cam_tb does not pass on the RTL as Yosys reads it

The run ended after 92.2 minutes (5,530 s) with::

    signoff: failed: sigchk_cam sign-off sigchk_cam release sign-off sigchk_top sign-off sigchk_top release sign-off
    7 passed, 4 failed

The top's normal run took 3,665 s in ``drc`` with the kit's extra rules and the density deck,
and its verdict was::

    SIGNOFF OPEN sigchk_top (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults

The top's release run::

    PASS  drc          3 of 3 items passed, 1891 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  levels       0 of 1 items passed, 0 s
            fail sigchk_cam: build/signoff/sigchk_cam/report.json says OPEN [open: listed at the block's level]
    SIGNOFF FAIL sigchk_top (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

The top's bench, coverage (99.121% of lines, 98.481% of branches), mutants (29 of 30, 16 of 20),
gate-level simulation, lvs, drc with density, timing and both goals passed in both runs.

Density
-------

Sign-off's drc ran the kit's density deck on the filled top (``ran 590 KLayout rules,
density``) with no marker. Its density log (``build/signoff_release/sigchk_top/drc/density.log``)::

    Activ      Density % = 37.70%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 19.39%  [Min = 15.00%]
    Metal1     Density % = 43.01%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 36.18%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 39.90%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 38.58%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 41.86%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 40.26%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 43.45%  [Min = 25.00%,  Max = 70.00%]

The deck logs only global figures and marks only failing windows. The windows below are the fill
stage's own measurement of the same 36 windows (``build/sigchk_top/fill.rpt``), whose global
figures equal the deck's to the hundredth.

.. list-table:: Top density against the plan's aims
   :header-rows: 1

   * - Layer
     - Global
     - Aim
     - Windows, lowest to highest
     - Aim
   * - Activ
     - 37.70%
     - 36 to 52%
     - 35.85 to 39.36%
     - 28 to 62%
   * - GatPoly
     - 19.39%
     - at least 16.5%
     - 17.73 to 21.67%
     -
   * - Metal1
     - 43.01%
     - 37 to 57%
     - 39.43 to 45.90%
     - 28 to 72%
   * - Metal2
     - 36.18%
     - 36 to 57%
     - 31.74 to 39.26%
     - 28 to 72%
   * - Metal3
     - 39.90%
     - 37 to 57%
     - 33.84 to 43.15%
     - 28 to 72%
   * - Metal4
     - 38.58%
     - 37 to 57%
     - 32.43 to 44.86%
     - 28 to 72%
   * - Metal5
     - 41.86%
     - 37 to 57%
     - 35.08 to 52.30%
     - 28 to 72%
   * - TopMetal1
     - 40.26%
     - 28 to 65%
     - 34.60 to 45.73%
     -
   * - TopMetal2
     - 43.45%
     - 28 to 65%
     - 42.07 to 44.28%
     -

The partition's fill stage gives Activ 37.23%, Metal1 43.21%, Metal2 36.22%, Metal3 40.71%,
Metal4 40.75% and Metal5 45.63% over its own outline. Its drc passed with the fill shapes (3 of 3
items, the extra rules included in the normal run). The partition's limits carry no density rule.

Timing with the fill
--------------------

Sign-off's timing is that of release 1.0.1, because its extraction reads the database, which
holds no fill: the partition's slow SPEF from sign-off equals release 1.0.1's on every net. The
estimate with every fill shape as grounded metal (``make fill-timing`` in this run, and sign-off's
timing groups on the grounded copies, ``runs/fill.rst``):

.. list-table:: Before and after, ns (grounded figures are estimates)
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Grounded fill
   * - Partition setup, hold (sign-off's timing)
     - +0.581, +0.076
     - +0.580, +0.091
   * - Top setup, hold (sign-off's timing)
     - +0.278, +0.099
     - +0.209, +0.107
   * - Flat setup, hold (flat timing)
     - +0.199, +0.080
     - +0.120, +0.096
   * - Fault outputs from the PLL edge, setup
     - +0.186
     - +0.123
   * - clk_chk insertion, largest
     - 3.515
     - 3.528

Every slack stays positive in both modes at the slow and fast corners, and the insertion stays
under 5.1 ns. The grounded copies made in this clone equal those that sign-off timed
(``ground.def`` SHA-256 0c87a853... and 7e23d55f...).

Same netlists and layout as release 1.0.1
-----------------------------------------

.. list-table:: SHA-256 on f244032, first 16 digits
   :header-rows: 1

   * - File
     - ``sigchk_cam``
     - ``sigchk_top``
   * - ``final.v``
     - eda7a6be50cc7fc6
     - 5a706f2470e4cb45
   * - ``final.def``
     - 8ef6402eb172a733
     - 89eab94cf8ca6dbb
   * - ``final.gds``
     - 7135f11d7a539741
     - be4b4033401135e4
   * - ``final_slow.spef``, typical, fast
     - 1cff6bb4979d10bc, ea230378f50785e8, 59052732fc9384a0
     - 474ee9dfa1255152, 3cb55d97bf2e2d06, 79ba46ece0837b44
   * - ``fill.gds``
     - beb9ba25438cf0fa
     - fb10c94ab3099af7

Every final file equals release 1.0.1's. ``fill.gds`` of both levels equals the one that the
main checkout built from the same commit, so the fill stage repeats byte for byte.

Hand-off
--------

``make handoff`` (29 s) and ``make handoff-check`` (28 s) then ran in the same clone and both
ended with exit status 0. The manifest names commit f2440329c9e6 (clean) and holds the 35 views
of 1.0.1 (617 MB), with the filled GDS of both levels (``sigchk_top.gds`` fb10c94ab3099af7,
``sigchk_cam.gds`` beb9ba25438cf0fa, from ``build/LEVEL/fill.gds`` and the ``fill`` stage log).
The other views equal those of release 1.0.1. The read-back passed every check: the GDS of each
level against its LEF, the top's Liberty at three corners, and each level, mode and corner read
twice, with 954, 542, 384 and 118 port checks per corner and 0.0 ps between the plain SDC and
the committed constraints.

Open items
----------

- The partition breaks the interface rule for a link held off past an overwrite: the pair being
  sent loses its late mark when the next pair is due, so it goes out unmarked with raw words of a
  later row, and ``sts_overrun`` pulses for each overwrite rather than once for each marked or
  dropped pair (``runs/bench_partition.rst``). The fix is an RTL change of its own. Until then
  the partition is SIGNOFF OPEN, its coverage and mutants cannot be measured (98.86% of lines,
  98.31% of branches, 27 of 30 and 16 of 20 on 8370394), and the top is open through ``levels``.
- Mutants that survive at the top, above both bars: 0, and 97, 100, 101 and 108 in control logic
  (``runs/bench_coverage.rst``). The top's bench took 76 s in the release run, above the 40 s
  after which the command notes that gate-level simulation and mutants slow down.
- The PLL body and its keep-out hold no fill, and the PLL's cell holds only its pins, so the
  south-west windows must be measured again with the PLL's layout. The top's ``drc`` and
  ``lvs`` take the partitions, memories and PLL as black boxes.
- Activ fill is left out of the grounded estimate, and floating fill was not extracted.
- CI takes 30.4 minutes with the fill in its flow step, 0.4 minutes over its aim: ``.ci/run``
  from a fresh clone of 35a3187 (this record's commit, with the sources and flow of f244032) and
  an empty ``HOME`` passed all ten steps in 1,821 s on eight threads, against 28.3 minutes on
  8beacf8 before the fill.
