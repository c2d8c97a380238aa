Release 1.0.1
=============

Release 1.0.1 is commit c03186a. Its layout is that of release 1.0: the RTL, the constraints and
the flow did not change, and a fresh clone of c03186a rebuilt the GDS, netlist, DEF and SPEF of
both levels byte for byte as release 1.0 built them. The release changes how the block is judged
and what is handed over.

What changed since 1.0
----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The partition is signed off on its own bench (``tb/sigchk_cam_tb.sv``), now its design
       bench, with eight runs from the interface specification and a goal of 2.0 pixels per
       clock (``runs/bench_partition.rst``)
     - At a release only a level's design bench counts. The partition's was the top's bench,
       which cannot show the raw sum and square words or ``rec_last``, so release 1.0 failed the
       partition's mutant bar at a release (25 of 30 against 26).
   * - ``runs/signoff.csv`` renewed
     - The partition's power now comes from its own 1920 x 1280 workload, 33.183 -> 33.863 mW, and
       the top's power, which counts each partition with its own run's power, went from 161.433
       to 164.155 mW (partition run of 29038cd's tree and ``signoff run
       signoff/sigchk_top.toml --only power --record``). The partition's bench prints no stream
       start and end figures, so those rows went.
   * - ``make signoff`` passes a sign-off step on SIGNOFF PASS alone, and runs each level's
       ``--release`` run beside its normal run, each into its own folder
     - SIGNOFF OPEN used to count as passed. The release bars are now part of every whole
       sign-off.
   * - The hand-off SDC is plain SDC, one file for each level, mode and corner, written from the
       committed constraints on the final netlist and SPEF (``runs/handoff_views.rst``, Plain SDC)
     - The hand-off SDC of 1.0 sourced the sign-off command's ``sdc.tcl``, which an integrator's
       timing tool does not have.
   * - The interface specification gives the top's use of every record word, the frozen-frame
       detector and log as the RTL runs them, and the tap FIFOs' behaviour under a held-off link
     - It said that the raw sums serve the frozen-frame detector and the log. The predictor
       drops them, and only the CRC words reach the detector.

Steps and verdicts
------------------

The clone was made on 2026-12-24 at 14:49 UTC and run with only ``PATH``, ``PDK_ROOT``,
``PYTHON_EXE``, ``FLOW_HOME`` and ``LANG`` set and an empty ``HOME``::

    make signoff NUM_CORES=8 SIGNOFF_CORES=8 RELEASE_CORES=7

Each level's normal and ``--release`` runs went side by side, into ``build/signoff`` and
``build/signoff_release``, the partition's pair first because the top's ``levels`` check reads
the partition's normal run.

.. list-table:: Steps of ``make signoff`` on c03186a
   :header-rows: 1

   * - Step
     - Ended after
     - Result
   * - Flow of both levels to GDS, with the floorplan, layout and PLL checks
     - 4.8 min
     - passed
   * - Flat timing, scan shift, netlist four-state check, equivalence of both levels (five steps)
     - 7.0 min
     - passed
   * - Sign-off run of ``sigchk_cam``, and its ``--release`` run beside it
     - 22.7 min
     - SIGNOFF PASS and SIGNOFF PASS, 29 checks passed in each
   * - Sign-off run of ``sigchk_top``, and its ``--release`` run beside it
     - 71.4 min (the release run at 45.1 min)
     - SIGNOFF PASS and SIGNOFF PASS, 30 checks passed in each

The run ended with::

    signoff: sigchk_cam sign-off passed
    signoff: sigchk_cam release sign-off passed
    signoff: sigchk_top sign-off passed
    signoff: sigchk_top release sign-off passed
    10 passed, 0 failed
    real    71m32.218s

The top's normal run took longest, 2,916 s of it in ``drc`` while the release run shared the
machine. The verdict lines::

    SIGNOFF PASS sigchk_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sigchk_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Each of the four runs ended with the same line for its level. ``lock`` is not applicable in a
clone, which has no locked limits beside it. In the main checkout ``signoff lock`` gave LOCK
PASS on c03186a.

The step's verdict function of ``scripts/signoff.sh`` was run once alone on stand-in commands
that print a verdict line and exit. ``SIGNOFF PASS sigchk_cam: 28 passed`` with exit 0 passed
the step. ``SIGNOFF OPEN ...`` and ``SIGNOFF PARTIAL ...`` with exit 0, a line ``SIGNOFF PASSED``,
and ``SIGNOFF PASS x`` with exit 1 each failed it.

Release bars
~~~~~~~~~~~~

The partition now passes ``--release``. Its design bench is its own, so the release counts the
runs that the normal run counts, and the figures of both runs are equal::

    PASS  coverage     3 of 3 items passed
            lines 96.571 % (at least 90), 676 of 700 covered
            branches 97.973 % (at least 90), 290 of 296 covered
    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
            control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)
    PASS  goals        1 of 1 items passed
            bench_pixels_per_clock 2 (at least 2)

The top's ``--release`` run passed as in 1.0 (29 of 30 and 16 of 20 mutants, 99.121% of lines
and 98.481% of branches, both goals met).

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sigchk_cam`` 1.0
     - ``sigchk_cam`` 1.0.1
     - ``sigchk_top`` 1.0
     - ``sigchk_top`` 1.0.1
   * - Setup slack
     - +0.581 ns
     - +0.581 ns
     - +0.278 ns
     - +0.278 ns
   * - Hold slack
     - +0.076 ns
     - +0.076 ns
     - +0.099 ns
     - +0.099 ns
   * - Power on the workload
     - 33.183 mW (top's bench)
     - 33.863 mW (own bench)
     - 161.433 mW
     - 164.155 mW
   * - Worst static IR drop
     - 0.045%
     - 0.045%
     - 0.092% (VDDA)
     - 0.092% (VDDA)
   * - Bench, seconds of simulation
     - 49 (top's bench)
     - 14.8 normal, 10.8 release
     - 51
     - 59.1 normal, 55.8 release

The partition's power rose by 2.0% with its own workload, one 1920 x 1280 frame with no blanking
at two pixels per cycle on both taps. The top counts each of its four partitions with that run's
power. Bench times are those that sign-off measured while the other run of the pair shared the
machine.

Same layout as release 1.0
--------------------------

.. list-table:: SHA-256 of the final stage's outputs on c03186a, first 16 digits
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

Every one equals its checksum in the record of release 1.0. Flat timing gave the figures of 1.0
again (clk_chk setup +0.199 ns at the slow corner, clk_chk insertion 2.457 to 3.515 ns over
21,420 sinks), and the PLL check passed with 0.195% of drop on VDDA and VSSA together.

Hand-off
--------

``make handoff`` (17 s) and ``make handoff-check`` (18 s) then ran in the same clone and both
ended with exit status 0. The manifest names commit c03186a30bda (clean) and holds 35 views
(593 MB): the 27 of 1.0 with the four SDC files of 1.0 replaced by twelve plain ones.

.. list-table:: Manifest on c03186a, SHA-256, first 16 digits
   :header-rows: 1

   * - View
     - ``sigchk_cam``
     - ``sigchk_top``
   * - GDS
     - 7135f11d7a539741
     - be4b4033401135e4
   * - Netlist
     - eda7a6be50cc7fc6
     - 5a706f2470e4cb45
   * - LEF
     - 92b93c25d673d033
     - d126ca5f12ef427b
   * - Liberty slow, typical, fast
     - ec4cf94bed4382f4, ae6fcd66c1eb4509, d8e59d6a66285a09
     - 0996c41579fabf4b, 06e6516946bbd063, c684e50e3c172a79
   * - SPEF slow, typical, fast
     - 1cff6bb4979d10bc, ea230378f50785e8, 59052732fc9384a0
     - 474ee9dfa1255152, 3cb55d97bf2e2d06, 79ba46ece0837b44
   * - SDC func slow, typical, fast
     - 830812d12ac0531e, efe49179a4d27a8b, a9e5aff262044d09
     - b609ad1ee986fc67, fdde49d295012eef, 67bae404ffe11bbf
   * - SDC shift slow, typical, fast
     - 9c94a3ec069a13ae, c92e0e86532917e6, 2e91ce1b816be032
     - 2122840fb43b6e65, 46367380ca800ced, b5ac9a91c6313581

The PLL views are committed files and did not change (``pll130_slow.lib`` 61706f453b728b4e).
The read-back passed every check: GDS against LEF at both levels, the top's Liberty under a
wrapper at three corners, and each level, mode and corner read twice. Every port's setup and
hold slack with the plain SDC, read where the sign-off command's folder was hidden, equalled that
with the committed constraints::

    handoff budgets: sigchk_top func slow PASS, 954 port checks, worst difference 0.0 ps, 0 faults
    handoff budgets: sigchk_top shift slow PASS, 542 port checks, worst difference 0.0 ps, 0 faults
    handoff budgets: sigchk_cam func slow PASS, 384 port checks, worst difference 0.0 ps, 0 faults
    handoff budgets: sigchk_cam shift slow PASS, 118 port checks, worst difference 0.0 ps, 0 faults

The typical and fast corners gave the same counts and 0.0 ps.

Open items
----------

- Mutants that survive, above both bars. At the partition, on its own bench: 4, 20 and 26, and
  94, 95, 100 and 109 in control logic, with no better test in this release
  (``runs/bench_partition.rst``). At the top: 0, and 97, 100, 101 and 108 in control logic, which
  no output of the top can show (``runs/bench_coverage.rst``).
- The top's bench runs take 56 s to 59 s under load, over the 40 s after which the command notes
  that gate-level simulation and mutants slow down. The partition's take 11 s to 15 s.
- The partition's bench does not hold the link off long enough to overwrite records, since the
  reference model does not follow the link's timing, and it does not time ``sts_format`` (the
  specification gives no latency for it at the partition).
- CI was not timed on c03186a itself. On 8beacf8, whose bench differs only in the ``stall``
  run's longer hold-off, ``.ci/run`` from a fresh clone with an empty ``HOME`` passed all ten
  steps in 28.3 minutes on eight threads, within the aim of 30 (31.6 minutes on a864599).
- The GDS holds no fill, and density was not checked. The PLL's cell holds only its pins, so its
  power and drop are estimates. The top's ``drc`` and ``lvs`` take the partitions, memories and
  PLL as black boxes.
