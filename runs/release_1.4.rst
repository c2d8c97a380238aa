Release 1.4
===========

Release 1.4 is commit f5effa7. It lays both levels out again from the sources, which hold the mends
of five faults that a check of release 1.3 against the Interface and the requirements found: two in
the partition's output records at 32 bins and three in the resets of the top's register bridge.
Sign-off, flat timing and the project's own checks were run again at both levels.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause in release 1.3
     - Mend
     - Run or check that fails on 1.3 and passes now
   * - At 32 bins a pair with the overrun bit could also carry the late mark (bit 16 of its last
       word)
     - Bit 16 of the last word was the late mark ORed with bit 16 of the word read from
       ``u_out_mem``, which across layouts can be a histogram count of the overwriting row
     - Bit 16 of the last word is the late mark alone
     - ``held_width_change`` and ``wide_then_narrow`` (32 bins, ``make bench-bins32``)
   * - At 32 bins, with ``rec_ready`` high, a change between the one-row and two-row output
       layouts overran pairs of the held row
     - The first row of a two-row frame took words 256 onward when the row count was odd, so its
       tile 0 overwrote tiles 9 and 10 of the held one-row row about 83.2 cycles into the row
     - A row takes the other half after a row of the two-row layout and the same half after a
       one-row row, with its records wrapping at word 512, so no layout change overwrites a held
       record sooner than a one-row row would
     - ``wide_then_narrow``, ``alternate_widths``, ``narrow_then_wide_lower``,
       ``narrow_then_wide_upper`` and the updated ``layout_change`` (32 bins)
   * - ``hresetn`` alone made the bridge repeat its last write once the PLL ran again
     - ``hresetn`` clears ``PLL_CTRL.EN``, which stopped clk_chk before the synchronizer that
       reset the bridge's clk_chk half could see it, while the hclk half's toggle was cleared
     - ``hresetn`` no longer reaches clk_chk. The hclk half raises a bus reset request and sends
       nothing until the clk_chk half, with clk_chk running, has taken up the cleared toggle and
       answered
     - ``bus_reset``, at the end of ``reset_alone`` (top sign-off bench)
   * - ``rst_chk_n`` could end a waiting access OKAY with the previous access's answer
     - ``rst_chk_n`` cleared the clk_chk half's acknowledge toggle at once, and hclk saw that
       toggle and the checker reset through two separate synchronizers
     - The clk_chk half never clears its toggles. In reset it takes up the hclk half's toggle and
       answers with an error bit, which the hclk half turns into ERROR
     - ``reset_skew`` (forcing bench, ``make bench-forced``)
   * - ``rst_chk_n`` cleared the clk_chk half asynchronously while its decodes drove a write into
       ``u_tol_mem`` or a tone-curve memory
     - The clk_chk half's reset was a synchronizer output that ``rst_chk_n`` cleared at once
     - The clk_chk half takes ``rst_chk_n`` through a data synchronizer with no reset, and enters
       reset only on its own clock edges
     - Sign-off's ``crossings`` with the entries of ``rst_chk_n`` corrected

The partition runs were written from the fault report by an engineer who did not write the mends,
against release 1.3 first (``runs/bench_partition.rst``, section Layout changes at 32 bins). Their
first lines on release 1.3 (41949a3)::

    [1099354.5 ns] ERROR pair of frame 1 row 0 tile 9: overrun bit 1 and late mark 0, expected neither
    [1099992.9 ns] ERROR pair of frame 1 row 0 tile 10: both the overrun bit and the late mark
    [122870.5 ns] ERROR pair of frame 1 row 0 tile 0: overrun bit 0 and late mark 1, expected neither
    [427096.8 ns] ERROR pair of frame 0 row 0 tile 2: both the overrun bit and the late mark

The bridge runs were written the same way (``runs/bench_bridge_resets.rst``)::

    ERROR hresetn after a FAULT_FLAGS clear, odd count: FAULT_FLAGS after the restart: read 00000000 from 0290, expected 00000008
    ERROR hresetn after a commit: CAM_CTRL after the restart: read 0000001b from 0280, expected 00000013
    ERROR reset_skew: read of GAIN_R ended OKAY with 000001c0, expected ERROR or 000002a0 (000001c0 being the previous answer)

With the corrected entries, sign-off's ``crossings`` check on release 1.3's top netlist ended::

    fail unlisted/func: 3 crossings with no [[crossing]] entry: hresetn (hclk) to
    u_clock_reset.u_bridge_chk_reset.stage1 (clk_chk), rst_chk_n (asynchronous) to
    u_clock_reset.u_bridge_chk_reset.stage2 (clk_chk)

and on the mended top ``PASS  crossings    12 of 12 items passed``. ``memory_reset``, which drops
``rst_chk_n`` at steps of 0.7 ns into bridged writes of ``u_tol_mem`` and ``u_lut_mem3``, passes on
both releases, because a zero-delay simulation cannot show a pin that changes inside the macro's
capture window. The crossing entry is the check that fails on release 1.3 for that fault.

The mends changed the bridge beyond the report's cases, and the runs above found two more faults
in the first versions, both mended before the layout:

- The checker half's answer flop has no reset, so before the PLL ran the bus half could take its
  power-up value for the answer to the bus reset. The four-state simulation of the routed top
  (``make xcheck-netlist``) found the answer, and with it the fault outputs, unknown after the
  checker reset, and the first bridged write never ended. The bus half now takes the answer only
  with the PLL locked.
- A version that answered a bridged access one hclk cycle after its acknowledge made the
  ``faults`` entry's log burst drop a log entry (camera 2 logged 5 of 6 format entries). It was
  not kept. The read data are loaded whatever the answer instead, so that the error bit reaches
  only the transfer state and the response.

Layout
------

Both levels were laid out again from the sources. The runs showed the following, and each fix
went into the flow:

- The partition came to 62.0 to 62.3% of its rows over several runs, against its 62%. The repair
  on the routed design added 360 to 1,190 delay cells at both levels to reach a hold margin of
  0.1 ns, although its hold reading on the slow corner's wires came within 1 to 3 ps of the final
  stage's own fast-corner extraction (0.091 against 0.090 ns at the top, 0.133 against 0.130 ns
  at the partition). The margin is now 0.05 ns at both levels. A repair of the legal placement on
  its failing paths alone also met the 62%, but left the placed estimate at -1.26 ns, which the
  floorplan check on the placed partition fails, and was taken back.
- The flow frees scan_en and scan_mode from their case analysis to keep their trees to the slew
  limit. It no longer checks hold from them, which sign-off never does, and no longer times
  hresetn's way through the bus reset synchronizer's scan bypass, which scan_mode opens. That way
  reached the AHB read data, whose hold repair against hresetn's zero minimum input delay added
  2.5 ns of delay cells.
- The shift-mode repair on the routed design holds scan_en and scan_mode at 1, as the shift
  constraints and sign-off do.
- The clock tree stage matched the bus tree to the checker tree before its slew repair, where it
  read the checker clock's registers at 10.2 ns against 3.4 ns after the repair, and gave the bus
  tree 13 delay cells. The bus registers' paths then missed setup by 1.35 ns. The match now comes
  after the slew repair and takes 5 delay cells.
- Flat timing found removal from hresetn at ``u_ahb.address`` missed by 0.206 ns at the slow
  corner, because the bus registers were clocked up to 0.37 ns after the mean that the input
  counts from, which in the flow takes in the top's registers alone. The flow's hold repair does
  not repair removal, and an earlier arrival for hresetn in the flow changed nothing. The clock
  tree stage now puts one delay cell, kept from the setup repair, at the hresetn port.
- The shift-mode repair on the routed top ran last, and its slew buffers and delay cells broke
  the functional setup that the repair before it had met (-0.46 ns into ``u_lut_mem0``). At the
  top it now runs first. The partition keeps its order.
- The checker half's enable of the bridge words, behind the fanout to 45 registers and the
  shift-mode hold cells at their inputs, came within 0.012 ns in flat timing. The words are now
  loaded whenever a new request toggle arrives, which shortens the enable to the toggle's
  comparison.

.. image:: sigchk_cam_final.png
   :width: 300
   :alt: The routed partition

.. image:: sigchk_top_final.png
   :width: 600
   :alt: The routed top

Before and after
----------------

.. list-table:: Release 1.3 against release 1.4 (sign-off, flat timing and own checks)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Partition setup, hold (sign-off, worst mode and corner)
     - +0.490, +0.108 ns
     - +0.388, +0.068 ns
   * - Top setup, hold (sign-off)
     - +0.363, +0.096 ns
     - +0.491, +0.079 ns
   * - Flat setup, hold
     - +0.216, +0.100 ns
     - +0.169 (fault outputs), +0.084 ns
   * - Fault outputs, setup and hold (flat)
     - +0.216, +1.469 ns
     - +0.169, +1.483 ns
   * - clk_chk insertion, slow corner
     - 2.401 to 3.447 ns over 21,648 sinks
     - 2.854 to 3.683 ns over 21,657 sinks
   * - Grounded fill: flat setup, hold, fault outputs
     - +0.203, +0.102, +0.174 ns
     - +0.372, +0.087, +0.139 ns
   * - Partition utilization (rows)
     - 61.9%
     - 61.9%
   * - Partition synthesized cells
     - 21,137
     - 21,152
   * - Partition workload power
     - 34.62 mW
     - 34.43 mW
   * - Top workload power
     - 166.86 mW
     - 165.98 mW
   * - Partition coverage, mutants
     - 100% lines, 99.41% branches, 28 of 30, 19 of 20
     - 100% lines (733), 99.41% branches (338 of 340), 28 of 30, 19 of 20
   * - Top coverage, mutants
     - 99.26%, 98.46%, 29 of 30, 17 of 20
     - 99.08%, 98.35%, 29 of 30, 16 of 20

Steps and verdicts
------------------

The sign-off runs were made in the main checkout, each into its own folder, on the layout that
a0cdd0a builds. The partition's normal run wrote its record (``--record``) and its ``--release``
run then compared with it. The top's normal run wrote its record, and its ``--release`` run was
started 25 minutes later beside it::

    SIGNOFF PASS sigchk_cam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sigchk_cam: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sigchk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS sigchk_top: 31 passed; not applicable: frozen, rebuilt, faults

Some lines of the top's run::

    PASS  crossings    12 of 12 items passed, 133 s
    PASS  slack        45 of 45 items passed, 163 s
    PASS  mutants      2 of 2 items passed, 1758 s
            note: survivor 108 (control): rtl/top/sigchk_ahb.v:244: u_ahb.send inverted as the condition of 'if (send) begin', in the logic of u_ahb.request_data
    PASS  drc          3 of 3 items passed, 3101 s
    PASS  levels       1 of 1 items passed, 0 s

and of the ``--release`` run ``PASS  record       18 of 18 items passed``. The top's removal from
hresetn at ``u_ahb.address[4]`` has +0.489 ns at the slow corner. The kit's density deck on the
filled top gave no marker::

    Activ      Density % = 37.71%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 36.94%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 43.41%  [Min = 25.00%,  Max = 70.00%]

A fresh clone of 6db67e7, run with an empty ``HOME`` through ``make ci-flow NUM_CORES=8``, built
both levels in 461 s to the same ``final.def`` and ``fill.gds`` as the main checkout, byte for
byte (partition ``final.def`` 027fdc5a72006ebf, ``fill.gds`` e1014a7ed4de9ce8; top ``final.def``
b62b1b5b52249581, ``fill.gds`` 6a5708ca182d0219), so the signed-off layout rebuilds from the
committed files.

The project's own checks on the same layout, run with ``make``: ``flat-timing`` and
``fill-timing`` (381 and 254 lines, none failing), ``scan-shift``, ``xcheck-netlist``, ``equiv``
of both levels, ``bench-bins32`` (7 runs), ``bench-forced`` (2 runs) and ``xcheck`` passed. A
fresh clone was not run through ``make signoff`` for this release. CI from a fresh clone of
9829fe9, which differs from the layout's sources only in the partition's sign-off record, with an
empty ``HOME``: ``.ci/run`` passed all 12 steps in 15.1 minutes, beside the top's sign-off run.
``make handoff`` (which wrote the top's timing views again and no other stage) and ``make
handoff-check`` passed in the main checkout on the same layout after the record. The manifest
gives 30 views changed since release 1.1 and 5 the same, the PLL's. The top's ``hclk`` insertion
in its views is now 3.94 to 3.95 ns at the slow corner (1.94 to 1.95 ns in release 1.3), from the
5 delay cells at the tree's root.

Not checked or still open
-------------------------

- ``rst_chk_n`` and a loss of lock still clear the predictors and the tolerance memory's
  arbiter at once, and their grant terms can switch a memory's pins from a lookup's read to a
  waiting bridged write inside the capture window. No run reaches it.
- A write cut by ``rst_chk_n`` is mostly made but answered ERROR, which the Interface allows.
  ``bus_reset`` does not end on a ``LOG_OVERFLOW`` clear or a ``LOG_RPTR`` write, the forcing bench
  runs outside sign-off's bench, and ``memory_reset`` checks nine words of each memory.
- Only ``held_width_change`` guards the late mark's new form, ``wide_then_narrow`` shows both marks
  on release 1.3 with 3 of 31 seeds tried, and no 32-bin run sends a narrow frame of 2 to 4 tiles
  before a wide one at full rate. The 32-bin runs are not seen by coverage, mutants or gate-level
  simulation.
- The flow's final report judges clock groups alone, so a functional bound between clocks
  (``set_max_delay``) is seen only by flat timing and sign-off. One top of this release missed
  such a bound by 1.53 ns in flat timing while the flow's final report passed.
- The survivors, the model's gaps, review rows P4 to P13, the PLL layout, the top's black boxes
  and the top bench time stay open as in the README.
