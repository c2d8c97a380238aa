Flat timing on bad inputs
=========================

The flat timing of both levels (``scripts/flat_timing.sh``, which runs ``flow/flat_timing.tcl``
once per mode and corner) links ``sigchk_top`` with the netlist of ``sigchk_cam`` in place of its
timing views, reads the top's SPEF and one partition SPEF for each copy, and fails when a slack is
negative, a clk_chk sink lies above 5.1 ns, a file is missing, a SPEF leaves nets without
parasitics or a figure cannot be read. It was run on copies of ``build/sigchk_top/placed.v`` and
``build/sigchk_cam/placed.v`` as the build held them after commit 99e06a2 (both placed at 23:20 on
2026-12-22), and then on four bad inputs, each of which it failed for its own reason.

The placed netlists have no clock tree and no extracted parasitics. Every run on them fails on
``parasitics none``, on ``insertion clk_chk not measured, ideal clock`` and on the hold of
clk_chk at the memory inputs inside the partitions (-0.746 ns at slow, -0.310 ns at fast, with
ideal clocks), so each bad input below is judged by the lines that it changes.

Delay cells in a link
---------------------

A copy of the top's netlist had twelve ``sg13g2_dlygate4sd3_1`` cells put in series between the
rec_ready flop of ``g_camera[3].u_link_rx`` and the ``rec_ready`` pin of ``u_cam3``. Run with
``--top-netlist`` on that copy, func mode, slow corner::

    func slow setup clock clk_chk -2.343 FAIL
    func slow setup group clk_chk -2.343 FAIL
    func slow setup link into u_cam3 -2.343 FAIL
    FAIL (7 of 58 lines fail)

The link report names the path, from ``g_camera[3].u_link_rx.rec_ready$_DFF_PP0_/Q`` through
``link_delay_cell1`` to ``link_delay_cell12`` (7.88 ns) into
``u_cam3/u_pairing.rec_data[53]$_DFFE_PP0P_/D``. The views of the partition would have shown
this only up to its pin.

.. list-table::
   :header-rows: 1

   * - Line (func, slow)
     - Placed netlist
     - With the delay cells
   * - setup clock clk_chk
     - 0.214 ok
     - -2.343 FAIL
   * - setup link into u_cam3
     - 3.212 ok
     - -2.343 FAIL
   * - hold link into u_cam3
     - 0.850 ok
     - 0.926 ok

Wrong instance for a partition SPEF
-----------------------------------

With ``--instances "u_cam0 u_cam1 u_cam2 u_cam4"`` the timer stopped at the fourth partition
SPEF, because the design has no instance ``u_cam4``, and the runner failed the session::

    func fast timer stopped with exit 1, see build/flat_e/bad_path/func/fast/flat_timing.log FAIL

With ``--instances "u_cam0 u_cam1 u_cam2"`` the fourth copy took no SPEF, and the annotation
count rose from 12,702 to 35,869 drivers without parasitics (24,844 of the listed drivers are in
``u_cam3``).

Missing SPEF
------------

A partition SPEF folder that held only the slow corner's file gave::

    func typ missing build/flat_e/slow_only/sigchk_cam/parasitics/typ.spef FAIL
    func fast missing build/flat_e/slow_only/sigchk_cam/parasitics/fast.spef FAIL

and the typical and fast sessions were not started.

What the SPEF runs rest on
--------------------------

No level is routed yet, so the SPEF runs used parasitics estimated from the placement and
written to SPEF at the slow corner, the same file for every corner. The estimate leaves out the
clock nets and the tie cells' nets, so 12,702 drivers stay without parasitics and every such run
fails the annotation check, as it should. Insertion was checked only on the mechanics, by a copy
of the script that took the unbuilt clk_chk network as a tree: it read 20,273 sinks and failed
every one of them above 5.1 ns. Insertion on a real tree, and the SPEF of the sign-off
extraction, are not checked yet.

Fault outputs from the PLL edge
-------------------------------

The sign-off constraints count the 3.1 ns output delay of ``fault_cam[3:0]`` and ``fault_any``
from the mean clk_chk arrival at the port registers, so the tree's insertion cancels there. Flat
timing now also times these five ports from the clk_chk edge at ``u_pll/CLK`` in func mode at
every corner. It sets their output delay again with no reference pin, so that the capture edge
is the ideal one at the clock's source, and the port must settle by 7.692 - 0.231 - 3.1 =
4.361 ns after the PLL edge (Plan, Fault outputs). Launch is the propagated clock with the late
derate. The figures are ``setup outputs_from_source clk_chk`` and ``hold outputs_from_source
clk_chk`` with ``timed_ports``, which fails unless all five ports have a path. The budget is
3.1 ns unless ``--fault-output-delay`` or ``FLAT_FAULT_OUTPUT_DELAY`` gives another.

All runs below are ``scripts/flat_timing.sh`` with four threads on the routed build of both
levels that the sign-off runs top-final-10 and cam-final-10 used, with the flow's
``final.spef`` of each level for every corner (SHA-256 of the top's ``final.v`` and
``final.spef`` start ``4a0b2f6f`` and ``18d74620``, the partition's ``5536a435`` and
``0ff35dfa``, and the top's GDS ``4d6f0075``, as recorded for be9316f). Every other line of the summary is the same as in the passing summary (348
lines) that ``make flat-timing`` had left in the build folder.

Routed layout
~~~~~~~~~~~~~

The routed layout misses. Every fault output misses setup at the slow corner::

    func slow setup outputs_from_source clk_chk -0.625 FAIL
    func slow hold outputs_from_source clk_chk 4.274 ok
    func fast setup outputs_from_source clk_chk 2.142 ok
    func fast hold outputs_from_source clk_chk 1.883 ok
    FAIL (1 of 369 lines fail)

.. list-table:: Setup slack at the slow corner, budget 3.1 ns
   :header-rows: 1

   * - Port
     - Startpoint
     - Slack (ns)
   * - ``fault_cam[3]``
     - ``u_fault_out.camera_healthy[3]``
     - -0.625
   * - ``fault_cam[0]``
     - ``u_fault_out.camera_healthy[0]``
     - -0.571
   * - ``fault_cam[2]``
     - ``u_fault_out.camera_healthy[2]``
     - -0.553
   * - ``fault_cam[1]``
     - ``u_fault_out.camera_healthy[1]``
     - -0.521
   * - ``fault_any``
     - ``u_fault_out.all_healthy``
     - -0.486

The worst path, from ``source_outputs.rpt`` of func slow::

    3.276 ^ u_fault_out.camera_healthy[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    3.967 ^ u_fault_out.camera_healthy[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    4.470 ^ rebuffer1765/X (sg13g2_buf_2)
    4.717 v _4529_/Y (sg13g2_inv_4)
    4.986 v output7158/X (sg13g2_buf_1)
    4.986   data arrival time
    4.361   data required time
   -0.625   slack (VIOLATED)

The clock reaches the five flops at 3.28 ns, inside the 3.4 ns that the plan gives the early
branch but later than the plan's 2.5 ns for the balanced tree. The data path takes 1.71 ns
against the plan's estimate of 0.65 ns, because the flops were not placed at the east edge. They
sit at x = 2124 um and the ports at x = 3720 um, so each output crosses 1.6 mm through a
rebuffer (0.50 ns), the inverter at x = 2973 um and the port buffer (a ``sg13g2_buf_1``, not the
``sg13g2_buf_4`` of the estimate). The clock-to-output of 0.69 ns also drives about 80 fF, as
each Q also feeds a scan input and a second rebuffer. With the plan's 0.65 ns the same clock
would pass by about 0.4 ns. Neither the early branch nor a placement of ``u_fault_out`` at the
east edge was built here.

Bad inputs
~~~~~~~~~~

The budget was lowered to 2.4 ns so that the routed layout passes, which shows the figure can
pass and that the slack moves by exactly the change of budget (fault_cam[3] -0.625 to +0.075).
A copy of the top's netlist then had one ``sg13g2_dlygate4sd3_1`` put in front of the port
buffer of ``fault_any`` by ``tests/cases/delay_output_port.py``::

    tests/cases/delay_output_port.py build/sigchk_top/final.v build/flat_edge/bad/sigchk_top_delayed.v --port fault_any --cells 1
    scripts/flat_timing.sh --fault-output-delay 2.4 --top-netlist build/flat_edge/bad/sigchk_top_delayed.v ... --modes func

which failed on that port alone::

    func slow unannotated_drivers 1 FAIL
    func slow setup outputs_from_source clk_chk -0.405 FAIL
    FAIL (3 of 148 lines fail)

    0.702    5.282 v port_delay_cell1/X (sg13g2_dlygate4sd3_1)
    0.183    5.465 v output7154/X (sg13g2_buf_1)

The delay cell's own net has no parasitics, hence the annotation line at both corners.

.. list-table:: func mode, setup at slow and hold at fast (ns)
   :header-rows: 1

   * - Run
     - Budget
     - Setup, worst
     - ``fault_any`` setup
     - Hold, worst
     - Verdict
   * - Routed layout
     - 3.1
     - -0.625
     - -0.486
     - 1.883
     - FAIL
   * - Routed layout
     - 2.4
     - 0.075
     - 0.214
     - 1.883
     - PASS
   * - Delay cell before the ``fault_any`` buffer
     - 2.4
     - -0.405
     - -0.405
     - 1.892
     - FAIL

Not checked: the per-corner SPEF with the sign-off extraction's scaling, since every corner read
the flow's one ``final.spef``, and shift mode, where clk_chk does not exist and the figure reads
``no such clock in this mode``.
