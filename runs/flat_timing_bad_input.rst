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
