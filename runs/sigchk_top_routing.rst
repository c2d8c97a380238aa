Top routing and flat timing
===========================

The first routes of the top failed, and the fixes changed the floorplan, the tap constraints,
the bus clock tree and one bound of the lock crossing. Every figure is at the slow corner with
5% OCV unless it says otherwise.

Global routing
--------------

top-final-1 overflowed at the partitions' edges (GRT-1285)::

    493 nets must cross the edge of the area from (2764.8, 396.0) to (3720.0, 1860.0) um, but at
    these settings the router counts 334 tracks across it, so the route can't finish.

Placement had put 3,707 top cells (55,000 um2) into the 30 um channels between the partitions
and the side margins, because the south strip was 72.7% full. Their nets can only leave along
the channel. Taking 776 diodes off the partitions' edges changed nothing (the same overflow
within 1 net), so the diodes stayed. The channels and side margins now hold a placement blockage,
the outline grew from 3720 x 1860 to 3720 x 1880 um, the most that 7.0 mm2 allows, and the tie
cells of registers without a reset went from one a pin (4,887 cells) to buffer trees. The north
margin briefly shrank to 15 um too, but then the tap input buffers could not all stand there,
and a tap path ran down a channel and back, so it returned to 25 um.

Timing
------

With the strip routed, two misses remained in top-final-2's first version:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - Taps -2.80 ns
     - clk_pix has no register at the top, so its mean arrival was an ideal clock's, and hold
       repair delayed every tap by the partitions' internal latency (1.63 ns delay cells)
     - Each camera's taps count from its partition's clk_pix pin, whose view carries the
       internal latency
   * - clk_chk -1.69 ns
     - In shift mode the bus tree (0.6 ns) fed the checker tree (1.3 ns) through the register
       bridge, and the shift hold repair put four delay cells (2.6 ns) on a register that a
       functional path also reaches
     - The bus tree takes four delay cells at its root to arrive with the checker tree

Flat timing of both routed levels then found two bounds that the views hide:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Fix
   * - ``hresetn`` into the bridge's checker reset synchronizer
     - -1.54 ns
     - Bounded to one bus period from its pin: the AHB input delay now counts from a bus tree
       3.5 ns late
   * - PLL ``LOCK`` into the fourth partition's reset synchronizers
     - -0.54 ns
     - Bounded to two checker periods: the net runs 3.6 mm, and each destination releases on its
       own edges and waits for its own start

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup (ns)
     - Hold, slow / fast (ns)
     - Utilization
   * - top-final-2
     - 329c02d
     - +0.55
     - +0.28 / +0.09
     - 62.6%
   * - top-final-3
     - 6b6b9c3
     - +0.08
     - +0.32 / +0.11
     - 62.0%
   * - top-final-4
     - de919bc
     - +0.50
     - +0.29 / +0.10
     - 62.3%

Flat timing (``make flat-timing``) on top-final-4 and cam-final-4 (both at de919bc), with the flow's extraction of
both levels, passes every functional check and misses shift-mode hold by 0.07 ns::

    func slow insertion clk_chk min 2.341
    func slow insertion clk_chk max 3.140
    func slow insertion clk_chk above_5.1 0 ok
    shift fast hold clock clk_test -0.070 FAIL

The shift miss lies inside the partitions, on the FIFO read-pointer synchronizers into clk_pix.
In shift both partition clock pins carry the test clock, and at the top the pixel tree reaches
them about 0.3 ns after the checker tree, which the partition's own shift repair, timed with both
pins together, does not see. top-final-3 passed this check by its placement alone.

The partition's shift-mode constraints then gave the first stages of its FIFO synchronizers
0.4 ns of hold uncertainty, so that its own repair pads them for the skew between its two clock
pins at the top. On the rebuilt levels (cam-final-5, top-final-5, commit 48ba0c6) flat timing
passes in both modes at every corner::

    func slow insertion clk_chk min 2.836
    func slow insertion clk_chk max 3.645
    shift fast hold clock clk_test 0.020 ok
    PASS (348 lines)

The scan shift (29 of 29 chains), the netlist four-state check and the equivalence of the routed
netlist with the RTL pass on top-final-4. The floorplan and PLL checks pass on the routed
database, with the 13 Metal2 lanes to the PLL's pins reported as the allowed exception.

Sign-off timing of the top
--------------------------

The whole sign-off run of the top spends over an hour in its check that the GDS is the
database's, which holds the rest of the run back, so the top's checks were run in two parts:
everything but ``drc`` and ``lvs`` together, and the timing group alone while the layout changed.
Its first timing run (top-final-5 and 6) found what the flow had not:

.. list-table::
   :header-rows: 1

   * - Run
     - Finding
     - Cause and fix
   * - top-final-5
     - 152 pins over the 1.0 ns slew limit, up to 2.19 ns; setup -0.129 ns
     - The flow took 2 ohm a cut where the technology LEF and sign-off take 20; the flow now
       sets the LEF's cut resistances before estimates and extraction
   * - top-final-6
     - 112 pins still over, up to 2.6 ns, on the reset pins of registers without a reset and on
       scan_en
     - The timer gives a tie net or a net under case analysis no edge, so repair left them.
       Tie nets are now split among tie cells by location, and the flow times scan_en under a
       loose bound instead of its case analysis
   * - top-final-7
     - setup -0.060 ns on the register bridge at the slow corner
     - Sign-off reads that corner with the largest wire capacitance; the top's routed repair
       now keeps 0.5 ns in hand
   * - top-final-7
     - one net into ``u_pll/NDIV[3]`` with an antenna ratio of 748 against 200
     - A diode now stands beside each PLL input

The timing group then passed on the top (8395f85 with the repair margin, setup +0.342 ns, hold
+0.079 ns over both modes and all corners).

Flat timing on top-final-8 and cam-final-8 (8d7f58f) passes in functional mode at every corner,
with 2.89 to 3.53 ns of clk_chk insertion at the slow corner, and misses shift-mode hold by
0.129 ns on the partitions' read-pointer synchronizers. In shift the test clock reaches the
partitions' clk_pix pins about 1.5 ns after their clk_chk pins in this layout, more than the
0.4 ns that the partition's shift constraints cover. It is open in ``signoff/pending``: the test
clock's two branches must be matched at the partition pins.

The top's run on 8d7f58f, without drc and lvs, passed every check on its own merit; the failures it
prints are pending rows that no longer fail, which were then removed. Its report, without notes::

    signoff 1.6d: sigchk_top (block, ihp-sg13g2); logs in build/signoff/top_most3
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 63 s
    FAIL  crossings    11 of 12 items passed, 64 s
            fail pending/*: nothing fails under the pending row sigchk_top:crossings: remove the row
    PASS  bench        18 of 18 items passed, 187 s
    FAIL  routing      6 of 7 items passed, 270 s
            fail pending/*: nothing fails under the pending row sigchk_top:routing: remove the row
    FAIL  equiv        6 of 7 items passed, 286 s
            fail pending/*: nothing fails under the pending row sigchk_top:equiv: remove the row
    PASS  parasitics   3 of 3 items passed, 317 s
    PASS  electrical   19 of 19 items passed, 317 s
    PASS  corners      12 of 12 items passed, 318 s
    PASS  slack        45 of 45 items passed, 318 s
    PASS  coverage     3 of 3 items passed, 346 s
    FAIL  grid         11 of 12 items passed, 406 s
            fail pending/*: nothing fails under the pending row sigchk_top:grid: remove the row
    FAIL  power        6 of 7 items passed, 448 s
            fail pending/*: nothing fails under the pending row sigchk_top:power: remove the row
    FAIL  rtl          7 of 8 items passed, 484 s
            fail pending/*: nothing fails under the pending row sigchk_top:rtl: remove the row
    FAIL  macros       23 of 24 items passed, 496 s
            fail pending/*: nothing fails under the pending row sigchk_top:macros: remove the row
    FAIL  gatesim      24 of 25 items passed, 518 s
            fail pending/*: nothing fails under the pending row sigchk_top:gatesim: remove the row
    PASS  clocks       10 of 10 items passed, 519 s
    PASS  exceptions   3 of 3 items passed, 519 s
    PASS  constrained  19 of 19 items passed, 519 s
    PASS  sdc          23 of 23 items passed, 520 s
    FAIL  ir           4 of 5 items passed, 536 s
            fail pending/*: nothing fails under the pending row sigchk_top:ir: remove the row
    PASS  mutants      2 of 2 items passed, 1027 s
    figures: bench_pixels_per_clock=2 bench_stream_start_ns=17317 bench_stream_end_ns=3.7806e+06 synth_cells=39461 die_area_um2=6.9936e+06 core_area_um2=6.9569e+06 cell_area_um2=8.8758e+05 wire_length_um=3.2239e+06 power_mw=24.902 period_ns=10 setup_slack_ns=0.43301 hold_slack_ns=0.086658 timed_endpoints=33713 exceptions=25 excepted_endpoints=6326 max_delays_ns=53.076
    SIGNOFF FAIL sigchk_top (not signed off): 17 passed; failed: gatesim, equiv, rtl, crossings, macros, grid, routing, power, ir; not run: frozen, drc, lvs, rebuilt, levels, goals, faults, record

Test clock at the clock multiplexers
------------------------------------

The shift-mode hold miss on 8d7f58f came from the test clock's path to the three clock
multiplexers of the clock and reset unit. Their test inputs (``A1``) carried no bound in the
flow, so the tree builder and repair left the pixel multiplexer's input about 1.5 ns later than
the checker multiplexer's, and in shift the partitions' clk_pix pins then trailed their clk_chk
pins by that much. a08c27d bounded the test clock's way to the pixel multiplexer alone at
0.6 ns, in the flow's constraints only. Its sign-off timing run found two new misses:

.. list-table::
   :header-rows: 1

   * - Commit
     - Finding
     - Cause and fix
   * - a08c27d
     - Slew of 1.025 ns on the pixel multiplexer's select pin
     - scan_mode stood under case analysis in the flow, so repair saw no edge on its net. The
       top's flow now frees scan_mode like scan_en, with an input delay and a loose bound
   * - a08c27d
     - Port skew in shift of 1.48 ns against 1.2 ns at the bus clock's registers
     - The bus multiplexer's test input was still unbounded and came late. Every multiplexer's
       test input now has the same 0.6 ns bound in the flow

These bounds are flow settings, not constraints of sign-off, so they need no exception there.
On 9da8ac3 the test clock reached the three multiplexers' inputs at 0.71 (pixel), 0.29 (checker)
and 0.51 ns (bus), the partitions' clock pins lay within 0.27 ns of each other in shift, and the
top's sign-off timing passed (setup +0.142 ns, hold +0.094 ns).

Log writer queue
----------------

The log writer's event queue (903966a, the one RTL change after the freeze) added 1,809
synthesized cells to the top. On 9c9b730 the rebuilt top (top-final-9, beside cam-final-9, whose
sign-off figures equal cam-final-8's) routes with no violation, and a rebuild from a fresh clone gave the same GDS of
both levels byte for byte.

.. list-table:: Before and after, slow corner
   :header-rows: 1

   * - Figure
     - top-final-8 (8d7f58f)
     - top-final-9 (9c9b730)
   * - Routed cells, cell area
     - (not recorded), 883,045 um2
     - 55,724, 926,115 um2
   * - Utilization of the plan's area
     - 64.0%
     - 67.1%
   * - Sign-off setup, every mode and corner
     - +0.433 ns
     - +0.011 ns
   * - Sign-off hold, every mode and corner
     - +0.087 ns
     - +0.079 ns
   * - Flat timing, shift hold (slow, typical, fast)
     - -0.129 ns (slow)
     - +0.240, +0.103, +0.098 ns

The worst setup path now runs from the register bridge's address register through the register
decode into ``LOG_OVERFLOW``, whose next value adds the lost events of the cycle and saturates
(6.5 ns of logic at the slow corner with maximum RC). It meets by 11 ps. The flow's worst slack at that corner was
+0.110 ns, because the flow extracts with nominal RC where sign-off takes 1.12 times the
capacitance.

Flat timing of top-final-9 with cam-final-9 (``make flat-timing``) passes in both modes at every
corner, with 2.76 to 3.41 ns of clk_chk insertion at the slow corner against 5.1 ns::

    func slow setup clock clk_chk 0.111 ok
    func slow hold clock clk_chk 0.240 ok
    func fast hold clock hclk 0.096 ok
    func slow insertion clk_chk min 2.764
    func slow insertion clk_chk max 3.409
    shift slow hold clock clk_test 0.240 ok
    shift typ hold clock clk_test 0.103 ok
    shift fast hold clock clk_test 0.098 ok

DRC and LVS of the top
----------------------

Until 24c74fb the sign-off command's ``drc`` and ``lvs`` of the top never ended. Both first hold
the GDS to the database, and that step ran for over five hours in each of four attempts (on the
builds of 903966a and 568f2b8, four and eight threads), while the partition's run spends under
three minutes on it. The kit's KLayout deck run whole on the top's GDS also stalled: its nwell
table was stopped by the system at 40 GB. The items were listed as open with reasons that named
the sign-off command as the cause, and two own checks stood in (``runs/sigchk_top_own_drc.rst``
and ``runs/sigchk_top_own_lvs.rst``).

The cause was in the top's GDS, not in the command. The layout writer copies the cells of every
GDS file that it is given, and where two files hold a cell of the same name it appends the second
copy to the first. The kit's three SRAM files of the top and the partition's GDS (with its own
SRAM) share the memories' bit-cell and periphery cells, and the partition's GDS holds the standard
cells again. In the top's GDS of 24c74fb a column of 128 bit cells therefore placed its 16 x 2
blocks six times where the kit places them twice, each block placed its cells four times over,
and so on down the hierarchy. Flattened, the top held 8.9e9 Activ, 4.8e9 GatPoly and 1.0e10 Cont
shapes. The copies lie on one another, so no check saw a wrong shape, only the count.

From 8ad6261 the final stage runs ``scripts/gds_kit_cells.py`` after the writer. It reads the
kit's GDS files again in place of the cells of the same names, drops the kit cells that nothing
uses, and checks that each kit cell then holds what one of the kit's files holds. The kit's files
themselves differ in 24 shared cells: 21 only in the names of their via sub-cells, and three
(``RM_IHPSG13_1P_COLCTRL2``, ``RM_IHPSG13_1P_DLY_MUX`` and ``RSC_IHPSG13_CDLYX1``) in a marker
on layer 189/4 that the 512x32 file draws on 235/4. No deck reads either layer. Where the files
differ, the last one read (the 512x64 file) gives the cell. The partition's GDS held no such
copies and is left byte for byte. The top's DEF, netlist and SPEF did not change. After the fix
the top holds 8.4e6 Activ, 6.6e6 GatPoly and 1.9e7 Cont shapes flattened, about a
thousandth of before. A fresh clone of be9316f built both levels to the same GDS, DEF, netlist
and SPEF byte for byte (SHA-256 of the top's GDS starts ``4d6f0075``).

The router's own via cells (``VIA_Via*``) have the same names in the partition's GDS and the
top's, and are still appended: in 48 layers of those cells every shape is there twice, always as
an exact copy (counted on the GDS of be9316f). No check reads more than a doubled shape there,
and the step leaves them, since they are not the kit's; mending them too is open.

The step was run on bad inputs by hand. A copy of the partition's GDS with one Metal1 box added
to ``RM_IHPSG13_1P_BITKIT_CELL_SUB`` was found (1 of 197 kit cells differ) and mended, and a
second pass left it as it was. A kit file name that does not exist fails it, and so does a kit
file that holds the design's own top cell (which crashed it before d863884).

The sign-off command's ``drc`` and ``lvs`` of the top were then run on their own (``--only
drc,lvs``, eight threads, build of be9316f, with the partition's run of ``drc`` and ``lvs`` on
the same partition GDS). The GDS check took 4 minutes. Report, without the notes that name the
black boxes::

    signoff 1.6d: sigchk_top (block, ihp-sg13g2); logs in build/signoff/top_decks
    PASS  lvs          14 of 14 items passed, 1014 s
    PASS  drc          3 of 3 items passed, 5312 s
            note: density was not checked
    SIGNOFF PARTIAL sigchk_top (not signed off): 2 passed; not run: ...

``drc`` ran the kit's main and extra rules. The extra rules' first part took 79 minutes on one
thread, most of the check's 88.5 minutes. Its extra rules reported one ``M3.d`` (Metal3 area)
marker at x 3503.455 to 3503.745 um, y 1854.24 to 1854.44 um. That is the Metal3 pad of a Via2
of partition 3, 0.56 um inside its north edge. In the whole layout the pad is part of a Metal3
wire of the partition's own 5.8 um long. The layout that the check writes for its decks
(``drc/checked.gds``) holds only the pad of the black-boxed partition there, and the check did
not count the marker, which lies inside the partition and touches no Metal3 of the top. The
partition's own ``drc`` passes with that wire whole.

Sign-off run of the top
-----------------------

The top's whole sign-off run (run top-final-10) passed on d9b573b, from a fresh clone of be9316f
brought to d9b573b, after the partition's whole run in the same clone, on four threads beside the
CI run and the own checks, in 106 minutes, with ``--record``. The figures that it wrote to
``runs/signoff.csv`` equal those of the run on f940057, so the file did not change. Coverage was
99.12% of lines and 98.48% of branches, and the mutants caught 29 of 30 in all and 15 of 20 in
control logic, with the same survivors as before (``runs/bench_coverage.rst``). ``drc``, which ran 862
of the kit's rules, main and extra, ended last, at 6352 s; the bench's runs took 84 s
together. Report, without its notes::

    signoff 1.6d: sigchk_top (block, ihp-sg13g2); logs in build/signoff/sigchk_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 8 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 125 s
    PASS  crossings    11 of 11 items passed, 263 s
    PASS  antenna      1 of 1 items passed, 508 s
    PASS  equiv        6 of 6 items passed, 519 s
    PASS  placement    3 of 3 items passed, 794 s
    PASS  grid         11 of 11 items passed, 918 s
    PASS  parasitics   3 of 3 items passed, 1074 s
    PASS  electrical   19 of 19 items passed, 1084 s
    PASS  corners      12 of 12 items passed, 1107 s
    PASS  slack        45 of 45 items passed, 1108 s
    PASS  rtl          7 of 7 items passed, 1303 s
    PASS  routing      6 of 6 items passed, 1317 s
    PASS  lvs          14 of 14 items passed, 1725 s
    PASS  bench        18 of 18 items passed, 1789 s
    PASS  exceptions   3 of 3 items passed, 2170 s
    PASS  constrained  19 of 19 items passed, 2170 s
    PASS  clocks       10 of 10 items passed, 2170 s
    PASS  sdc          23 of 23 items passed, 2171 s
    PASS  coverage     3 of 3 items passed, 3164 s
    PASS  power        6 of 6 items passed, 4471 s
    PASS  macros       23 of 23 items passed, 4487 s
    PASS  ir           4 of 4 items passed, 4725 s
    PASS  gatesim      24 of 24 items passed, 5000 s
    PASS  mutants      2 of 2 items passed, 6174 s
    PASS  drc          3 of 3 items passed, 6352 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sigchk_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its notes name the black boxes (the partition, passed in its own run; the kit's memories; the
PLL, with no transistors drawn), say that density was not checked, and that the PLL's power and
IR drop are estimates from its Liberty. The pending list of that run held only the project's own
floorplan rows, which the sign-off command does not read::

    floorplan/sigchk_cam/hold   -0.69 ns at memory inputs on the placed layout, ...
    floorplan/sigchk_top/hold   -0.32 ns at memory inputs on the placed layout, ...

The layout pictures ``runs/sigchk_top_final.png`` and ``runs/sigchk_cam_final.png`` show this
layout: its DEF is the one they were drawn from.

The earlier run of every check but ``drc`` and ``lvs`` was made on f940057 from a fresh clone,
on four threads beside other jobs, in 44 minutes, with ``--record``, beside the partition's whole
run of 9c9b730 (same RTL and GDS but for the PLL's pin cell and the kit cells). An earlier run of
the same layout with the bench of 9c9b730 had caught 13 of 20 mutants in control logic, and the
bench's faults and events runs then gained checks of the frame number kept in a camera's
configuration and tap FIFO overflow slots. Report, without its notes::

    signoff 1.6d: sigchk_top (block, ihp-sg13g2); logs in build/signoff/top_rest
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  antenna      1 of 1 items passed, 142 s
    PASS  crossings    11 of 11 items passed, 254 s
    PASS  grid         11 of 11 items passed, 511 s
    PASS  equiv        6 of 6 items passed, 530 s
    PASS  routing      6 of 6 items passed, 696 s
    PASS  coverage     3 of 3 items passed, 710 s
    PASS  bench        18 of 18 items passed, 939 s
    PASS  rtl          7 of 7 items passed, 1021 s
    PASS  power        6 of 6 items passed, 1083 s
    PASS  parasitics   3 of 3 items passed, 1100 s
    PASS  electrical   19 of 19 items passed, 1101 s
    PASS  slack        45 of 45 items passed, 1103 s
    PASS  corners      12 of 12 items passed, 1103 s
    PASS  macros       23 of 23 items passed, 1108 s
    PASS  clocks       10 of 10 items passed, 1428 s
    PASS  constrained  19 of 19 items passed, 1428 s
    PASS  exceptions   3 of 3 items passed, 1428 s
    PASS  sdc          23 of 23 items passed, 1429 s
    PASS  ir           4 of 4 items passed, 1458 s
    PASS  gatesim      24 of 24 items passed, 1460 s
    PASS  mutants      2 of 2 items passed, 2602 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row sigchk_top:record: remove the row
    figures: bench_pixels_per_clock=2 bench_stream_start_ns=17317 bench_stream_end_ns=3.7806e+06 synth_cells=41259 die_area_um2=6.9936e+06 core_area_um2=6.9569e+06 cell_area_um2=9.3056e+05 wire_length_um=3.3505e+06 power_mw=160.39 period_ns=10 setup_slack_ns=0.010878 hold_slack_ns=0.078527 timed_endpoints=35402 exceptions=25 excepted_endpoints=6418 max_delays_ns=53.076
    SIGNOFF FAIL sigchk_top (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, faults; not run: drc, lvs

The ``record`` failure is the pending row that this run's ``--record`` made obsolete. It was
removed with the top's rows of ``runs/signoff.csv``.
