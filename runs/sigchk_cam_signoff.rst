Partition sign-off
==================

The whole sign-off run of the partition passed on commit 9c9b730 (run cam-final-9), from a fresh
clone with an empty build folder, on four threads beside other jobs, in 51 minutes, with
``--record``. Its figures equal those of the run on 8d7f58f, since the partition's layout did not
change between them, so ``runs/signoff.csv`` kept its rows. Coverage was 98.86% of lines and 98.65% of branches, and the
mutants caught 26 of 30 in all and 17 of 20 in control logic.

The whole run passed again on be9316f (run cam-final-10), from a fresh clone with an empty build
folder, on four threads beside the CI run and the top's checks, in 51 minutes, with all 29 checks
passed and the same figures, coverage and mutants. Its ``drc`` and ``lvs`` on that GDS (whose
SHA-256 starts ``e42d2f70``, the same as on 9c9b730, since the kit-cell step of 8ad6261 left it
as it was) are the ones that the top's sign-off reads for the partition. The partition's GDS
holds each kit cell once, since its inputs share no cell.

Report of the run on 9c9b730, without its notes::

    signoff 1.6d: sigchk_cam (block, ihp-sg13g2); logs in build/signoff/sigchk_cam
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  placement    3 of 3 items passed, 200 s
    PASS  antenna      1 of 1 items passed, 274 s
    PASS  macros       7 of 7 items passed, 364 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  crossings    6 of 6 items passed, 420 s
    PASS  routing      6 of 6 items passed, 559 s
    PASS  parasitics   3 of 3 items passed, 894 s
    PASS  electrical   19 of 19 items passed, 895 s
    PASS  corners      12 of 12 items passed, 896 s
    PASS  slack        39 of 39 items passed, 896 s
    PASS  lvs          10 of 10 items passed, 1078 s
    PASS  clocks       13 of 13 items passed, 1438 s
    PASS  constrained  19 of 19 items passed, 1438 s
    PASS  exceptions   3 of 3 items passed, 1438 s
    PASS  sdc          21 of 21 items passed, 1438 s
    PASS  coverage     3 of 3 items passed, 1623 s
    PASS  power        4 of 4 items passed, 1657 s
    PASS  rtl          7 of 7 items passed, 1775 s
    PASS  bench        16 of 16 items passed, 1843 s
    PASS  ir           2 of 2 items passed, 1848 s
    PASS  drc          3 of 3 items passed, 1891 s
    PASS  gatesim      24 of 24 items passed, 2118 s
    PASS  mutants      2 of 2 items passed, 3054 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_clock=2 bench_stream_start_ns=17317 bench_stream_end_ns=3.7806e+06 synth_cells=20805 die_area_um2=1.2925e+06 core_area_um2=1.2832e+06 cell_area_um2=4.923e+05 wire_length_um=1.5284e+06 power_mw=32.94 period_ns=10 setup_slack_ns=0.47114 hold_slack_ns=0.066632 timed_endpoints=26452 exceptions=13 excepted_endpoints=9039 max_delays_ns=27.692
    SIGNOFF PASS sigchk_cam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The earlier runs follow.

The whole sign-off run of the partition passed on commit 8d7f58f (run cam-final-8), from a
fresh clone with an empty build folder, on six threads, in about 21 minutes, with ``--record``,
which wrote ``runs/signoff.csv``. An earlier layout (cam-final-5, 48ba0c6) had passed too, at
b803561. The layout changed after it for the top's sake (cut resistances of the technology LEF,
tie cells split by location, scan_en timed in the flow, 20% slew margin in repair), and
cam-final-7 then failed electrical on two pins at 1.04 and 1.05 ns, which the margin cleared.

.. list-table:: Figures of the run on 8d7f58f
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, every mode and corner
     - +0.471 ns
   * - Hold slack, every mode and corner
     - +0.067 ns
   * - Power on the workload
     - 32.9 mW
   * - Cell area
     - 492,300 um2
   * - Cells, synthesized
     - 20,805

The figures of the run on b803561 follow, with its report.

The run on b803561 built its layout from the files of 48ba0c6 (run cam-final-5). It was made from
a fresh clone with an empty build folder, on six threads, and took 19 minutes. The run before it, with ``--record``, wrote
``runs/signoff.csv`` and failed only on the pending row for ``record``, which then named the
partition too.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, every mode and corner
     - +0.470 ns
   * - Hold slack, every mode and corner
     - +0.067 ns
   * - clk_chk latency and skew
     - 1.55 ns, 0.77 ns over both clocks' registers
   * - Clock slew at the registers
     - 82 ps
   * - Static IR drop
     - 0.056% (0.67 mV), against 1%
   * - Power on the workload
     - 32.7 mW
   * - Mutants
     - 86.7% of all, 75% of control logic
   * - Cells, synthesized
     - 20,805

Sign-off's ``utilisation_pct`` of 73.3% is taken over another area than the plan's figure. The
plan's figure, the cell area over the core less the haloed memories, is 59.7% for the same
layout, and the floorplan check judges that one against 62%.

Report, without its notes::

    signoff 1.6d: sigchk_cam (block, ihp-sg13g2); logs in build/signoff/sigchk_cam
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  crossings    6 of 6 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 43 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  placement    3 of 3 items passed, 99 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  bench        16 of 16 items passed, 169 s
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  corners      12 of 12 items passed, 177 s
    PASS  electrical   19 of 19 items passed, 185 s
    PASS  slack        39 of 39 items passed, 187 s
    PASS  routing      6 of 6 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  clocks       13 of 13 items passed, 278 s
    PASS  constrained  19 of 19 items passed, 278 s
    PASS  exceptions   3 of 3 items passed, 278 s
    PASS  sdc          21 of 21 items passed, 278 s
    PASS  macros       7 of 7 items passed, 342 s
    PASS  lvs          10 of 10 items passed, 344 s
    PASS  rtl          7 of 7 items passed, 379 s
    PASS  power        4 of 4 items passed, 557 s
    PASS  ir           2 of 2 items passed, 583 s
    PASS  gatesim      24 of 24 items passed, 678 s
    PASS  drc          3 of 3 items passed, 829 s
    PASS  mutants      2 of 2 items passed, 1115 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_pixels_per_clock=2 bench_stream_start_ns=17317 bench_stream_end_ns=3.7806e+06 synth_cells=20805 die_area_um2=1.2925e+06 core_area_um2=1.2832e+06 cell_area_um2=4.8964e+05 wire_length_um=1.5774e+06 power_mw=32.708 period_ns=10 setup_slack_ns=0.47041 hold_slack_ns=0.067483 timed_endpoints=26452 exceptions=13 excepted_endpoints=9039 max_delays_ns=27.692
    SIGNOFF PASS sigchk_cam: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Report of the run on 8d7f58f, without its notes::

    signoff 1.6d: sigchk_cam (block, ihp-sg13g2); logs in build/signoff/sigchk_cam
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 13 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  crossings    6 of 6 items passed, 51 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  corners      12 of 12 items passed, 124 s
    PASS  electrical   19 of 19 items passed, 124 s
    PASS  slack        39 of 39 items passed, 130 s
    PASS  macros       7 of 7 items passed, 194 s
    PASS  constrained  19 of 19 items passed, 267 s
    PASS  clocks       13 of 13 items passed, 268 s
    PASS  sdc          21 of 21 items passed, 268 s
    PASS  exceptions   3 of 3 items passed, 268 s
    PASS  lvs          10 of 10 items passed, 385 s
    PASS  rtl          7 of 7 items passed, 386 s
    PASS  routing      6 of 6 items passed, 390 s
    PASS  bench        16 of 16 items passed, 436 s
    PASS  coverage     3 of 3 items passed, 437 s
    PASS  power        4 of 4 items passed, 701 s
    PASS  gatesim      24 of 24 items passed, 773 s
    PASS  ir           2 of 2 items passed, 788 s
    PASS  drc          3 of 3 items passed, 871 s
    PASS  mutants      2 of 2 items passed, 1179 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_clock=2 bench_stream_start_ns=17317 bench_stream_end_ns=3.7806e+06 synth_cells=20805 die_area_um2=1.2925e+06 core_area_um2=1.2832e+06 cell_area_um2=4.923e+05 wire_length_um=1.5284e+06 power_mw=32.94 period_ns=10 setup_slack_ns=0.47114 hold_slack_ns=0.066632 timed_endpoints=26452 exceptions=13 excepted_endpoints=9039 max_delays_ns=27.692
    SIGNOFF PASS sigchk_cam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
