Floorplan check on a bad database
=================================

The floorplan and scan check was run once on a copy of the placed partition (cam-place-5) in
which ``u_raw_mem1`` was turned from R0 to MX, to see it fail. Turning the macro about its origin
also moved it down onto ``u_raw_mem0``. The check was run with ``CHECK_DB`` pointing at the copy::

    CHECK_DB=/tmp/placed_flipped.odb make script LEVEL=sigchk_cam SCRIPT=flow/check_floorplan.tcl

It exited with an error and reported the fault from every side that sees it::

    FAIL: macros u_raw_mem0.u_macro and u_raw_mem1.u_macro overlap
    FAIL: u_raw_mem1 is in MX (target R0)
    FAIL: every cell is placed legally
    FAIL: u_out_mem sits back to back on u_raw_mem1
    FAIL: channel between the raw memories is -121.34 um
    FAIL: halo east of the stack holds no cell (8)

On the unchanged database the same checks pass. The remaining failures of both runs are the
partition's utilization and chain lengths, which ``sigchk_cam_utilization.rst`` records.

The log check was seen to fail the same way, on a copy of the partition's SDC with one
``set_false_path`` added that names a port the design lacks: it printed the timer's two warnings
for that line and exited with an error.
