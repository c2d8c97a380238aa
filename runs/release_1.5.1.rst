Release 1.5.1
=============

Release 1.5.1 is commit 82e9f55. It corrects the partition's shift-mode constraints and changes
nothing else: the RTL, the flow and both layouts are those of release 1.5.

The constraint
--------------

The partition's shift constraints give the first stages of the tap FIFOs' synchronizers (the 16
pointer synchronizers and the 2 overflow synchronizers of ``u_raw_fifo`` and ``u_out_fifo``, 18
clock pins) more uncertainty than clk_test, for the skew between the two trees through which the
top brings clk_test to the partition's two clock ports. Release 1.5 gave these pins
``set_clock_uncertainty -hold 0.4`` alone. The kit's rule is that an uncertainty gives both checks,
and which setup uncertainty a pin with a hold value alone takes is up to the timing tool. Release
1.5.1 gives ``-setup 1.55`` and ``-hold 0.4``, each 0.35 ns above clk_test's own 1.2 and 0.05 ns,
since the skew can fall on either side of a crossing (``u_read_to_pix`` runs from the checker tree
into the pixel tree, ``u_write_to_chk`` the other way).

Static timing of the routed partition in shift mode (``eco.odb`` with the slow SPEF, the
constraints of release 1.5 and of release 1.5.1 read in turn, one session each, report of the 18
first-stage data pins):

.. list-table::
   :header-rows: 1

   * - Check at the 18 pins
     - Release 1.5 constraints
     - Release 1.5.1 constraints
   * - Setup uncertainty
     - 1.20 ns (the flow's timer fell back to clk_test's)
     - 1.55 ns
   * - Worst setup slack
     - 36.348 ns
     - 35.998 ns (``u_raw_fifo.g_pointer_sync[3].u_write_to_chk.stage1``)
   * - Hold uncertainty
     - 0.40 ns
     - 0.40 ns
   * - Worst hold slack
     - 0.398 ns
     - 0.398 ns (``u_out_fifo.g_pointer_sync[1].u_read_to_pix.stage1``)

The plain SDC that ``make handoff`` writes for the partition in shift mode now carries both lines
for each of the 18 pins, and ``make handoff-check`` passed on it (118 port checks in each corner,
worst difference 0.0 ps).

Layout
------

The shift constraints are read by the partition's repair on the routed design. It made the same
changes as before, and the flow rebuilt both levels to release 1.5's ``final.def`` and ``fill.gds``
byte for byte (partition 5ded2e37896c50f3 and 34b1de59e62d553e, top eb06816b439d1b23 and
31acafe6a731bcbd). The pictures of release 1.5 stand.

Sign-off
--------

The partition's normal and ``--release`` runs in the main checkout on 82e9f55, side by side with
7 threads each, both compared with the committed record (``record 16 of 16 items passed``)::

    PASS  slack        39 of 39 items passed
    PASS  sdc          21 of 21 items passed
    PASS  clocks       13 of 13 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS sigchk_cam: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures, the same as release 1.5's: setup +0.388 ns (functional, slow, ``u_out_mem`` read data),
hold +0.068 ns (shift, fast, a scan path into a pointer synchronizer's first stage), 34.43 mW. In shift mode sign-off
read setup +16.477 ns and hold +0.212, +0.126 and +0.068 ns at the slow, typical and fast corners.
Sign-off's ``sdc uncertainty/shift`` item passed on release 1.5 as well; the missing setup value
was found outside the sign-off command.

The top's sources, constraints and layout did not change, and its views of the partition are
written in the functional mode alone, so its sign-off figures are release 1.5's
(``runs/release_1.5.rst``).

Fresh clones
------------

A fresh clone of 82e9f55, run with an empty ``HOME`` through ``make signoff``, built both levels
to the same ``final.def`` and ``fill.gds`` as the main checkout and release 1.5, byte for byte,
passed every own check and ended ``14 passed, 0 failed`` in 78 minutes. Its four sign-off runs,
each compared with the committed record (partition 16 of 16 items, top 18 of 18)::

    SIGNOFF PASS sigchk_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sigchk_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sigchk_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS sigchk_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone has no locked limits beside it, so the lock check was not applicable there; the main
checkout's partition runs above compared the lock. ``.ci/run`` from a fresh clone of 90f475f (this
release's documents), with an empty ``HOME`` and beside the run above, passed all 13 steps in 18.3
minutes.
