Hand-off views
==============

``make handoff`` copies every view of both levels and the PLL into ``build/handoff/`` and writes
``build/handoff/manifest.txt``. ``make handoff-check`` reads the views back in fresh sessions.
Both were first run in the fresh clone of a864599 in which ``make signoff`` had just rebuilt both
levels and signed them off (``runs/release_1.0.rst``), so the views are those of the signed-off
layout (top GDS SHA-256 be4b4033..., netlist 5a706f24..., slow SPEF 474ee9df...). The manifest
named commit a8645999cd4f as clean. For release 1.0.1 both ran again in the fresh clone of
c03186a (``runs/release_1.0.1.rst``), on the same layout, with the plain SDC described below.
The manifest names commit c03186a30bda as clean and holds 35 views. For release 1.1 both ran
in the fresh clone of f244032 (``runs/release_1.1.rst``) and the GDS views are the filled ones;
the manifest names commit f2440329c9e6 as clean.

Building the views
------------------

The partition's abstract was already written by the flow. The top's abstract is written by the
same script, ``flow/abstract.tcl``, one corner per session. With the layouts in place,
``make handoff`` took 10 s, the top's three abstract sessions included, and ``make
handoff-check`` 11 s on eight threads. With the twelve SDC sessions and the second read of each
level, mode and corner, they took 17 s and 18 s on c03186a.

.. list-table:: ``build/handoff`` (591 MB)
   :header-rows: 1

   * - Files
     - Source
     - Stage log
   * - ``sigchk_top.gds``, ``sigchk_cam.gds``
     - ``build/LEVEL/fill.gds``, the final layout with its fill (from release 1.1)
     - ``fill``
   * - ``sigchk_top.v``, ``sigchk_cam.v``
     - ``build/LEVEL/final.v``
     - ``final``
   * - ``sigchk_top.lef``, ``sigchk_cam.lef``
     - ``build/LEVEL/LEVEL.lef``
     - ``abstract_slow``
   * - ``LEVEL_{slow,typ,fast}.lib``
     - ``build/LEVEL/``
     - ``abstract_CORNER``
   * - ``LEVEL_{slow,typ,fast}.spef``
     - ``build/LEVEL/final_CORNER.spef``
     - ``final``
   * - ``LEVEL.{func,shift}.{slow,typ,fast}.sdc``
     - ``build/LEVEL/sdc/``, written from ``constraints/`` by ``flow/handoff_sdc.tcl``
     - ``sdc/MODE_CORNER``
   * - ``pll130.lef``, ``pll130_{slow,typ,fast}.lib``, ``pll130.v``
     - ``views/``
     - committed

The top's abstract was first written with the partition's rule for its LEF, which removed the
TopMetal1 blockage. The script now treats every layer above a level's routing in the same way
and blocks it only where supply wires run outside the pins. The partition's LEF and its three
Liberty files came out the same byte for byte.

.. list-table:: Top LEF obstructions
   :header-rows: 1

   * - Layer
     - Partition's rule applied to the top
     - Now
   * - Metal1 to Metal5
     - whole block
     - whole block
   * - TopMetal1 (top signal routes)
     - none
     - whole block
   * - TopMetal2 (VDD and VSS pins)
     - whole block, over the pins
     - the VDDA and VSSA straps above their pins, 40.96 to 70.96 and 130.96 to 160.96 um,
       y = 30 to 154 um

GDS against LEF
---------------

``scripts/handoff_gds_pins.py`` compares the outline (layer 189/4) and every pin shape (pin
datatype, named by its property) with the LEF, by layer, centre and size::

    handoff pins: outline 3720.000 x 1880.000 um in the GDS, 3720.000 x 1880.000 um in the LEF
    handoff pins: 532 pins with 625 shapes in the LEF, 532 pins with 625 shapes in the GDS
    handoff pins: PASS, sigchk_top outline and pins agree
    handoff pins: outline 897.600 x 1436.220 um in the GDS, 897.600 x 1436.220 um in the LEF
    handoff pins: 199 pins with 233 shapes in the LEF, 199 pins with 233 shapes in the GDS
    handoff pins: PASS, sigchk_cam outline and pins agree

The 532 pins of the top include ``VDD`` (47 TopMetal2 shapes), ``VSS`` (48), ``VDDA`` and
``VSSA``.

Top timing model under a wrapper
--------------------------------

``flow/handoff_timing.tcl`` reads the top's LEF and the Liberty of one corner, writes a wrapper
with one instance of ``sigchk_top``, and checks that the LEF and the Liberty have the same 528
signal pins. It then reads the top's functional SDC. ``clk_chk`` becomes a virtual clock, since
its source pin lies inside the model, the taps count from the ``clk_pix`` port, and the bound
into the PLL's control pins is left out. Every port of each group is timed for setup and hold.

The budgets are judged with ideal clocks. The timer then takes the model's clock-tree arcs off
each clock pin, so the port delays count from the block's registers as the SDC counts them. The
same groups are then timed with propagated clocks, where every arc keeps the insertion, to show
what a chip that does not balance to the block would see. That second set is reported, not
judged.

.. list-table:: Worst slack of each group, budgets (ideal clocks), ns
   :header-rows: 1

   * - Group
     - Ports timed
     - Slow setup, hold
     - Typical setup, hold
     - Fast setup, hold
   * - Taps (clk_pix)
     - 368 of 368
     - 1.106, 1.335
     - 1.901, 0.825
     - 2.343, 0.545
   * - AHB inputs (hclk)
     - 53 of 54
     - 3.049, 0.531
     - 3.891, 0.304
     - 4.358, 0.184
   * - ``hresetn``
     - 1 of 1
     - 3.358, 0.554
     - 4.062, 0.319
     - 4.455, 0.194
   * - AHB outputs (hclk)
     - 34 of 34
     - 4.291, 0.319
     - 4.643, 0.175
     - 4.840, 0.093
   * - Fault outputs (clk_chk)
     - 0 of 5
     -
     -
     -

.. list-table:: The same at the pins (propagated clocks), ns
   :header-rows: 1

   * - Group
     - Slow setup, hold
     - Typical setup, hold
     - Fast setup, hold
   * - Taps
     - 2.837, -0.486
     - 3.004, -0.342
     - 3.101, -0.255
   * - AHB inputs
     - 6.120, -2.554
     - 5.831, -1.647
     - 5.680, -1.146
   * - AHB outputs
     - 1.206, 3.390
     - 2.692, 2.115
     - 3.510, 1.415

The AHB clock-to-output arcs run from 0.73 to 0.91 ns after the registers' clock at the slow
corner, and from 3.82 to 3.99 ns after the ``hclk`` pin. The difference, about 3.1 ns, is the
hclk insertion with its delay cells. At the pins the AHB outputs keep 1.21 ns of their 4.5 ns
budget, and the inputs need 2.55 ns of hold, so the integration notes ask for the chip's trees to
be balanced to the block's clock pins. The untimed ports are the five fault outputs, whose clock
comes from the PLL inside the model, and ``ahb_htrans[0]``, which reaches no register. Each is
listed in the check with that reason. Flat timing times the fault outputs from ``u_pll/CLK``.

Netlist, SPEF and SDC
---------------------

``flow/handoff_read.tcl`` loads the LEFs of the kit, the memories, the PLL and the partition,
links each level's netlist with the blocks as their Liberty cells, reads the SPEF of one corner
and then an SDC of one mode with propagated clocks, and times every path group. Twelve sessions
ran, one for each level, mode and corner. Every one linked (92,307 instances at the top with one
``pll130`` and four ``sigchk_cam``, 57,228 in the partition), read its SDC without an error, and
left no loaded driver without parasitics. The top's four unannotated drivers are the partitions'
``rec_last`` outputs, which the top leaves open.

.. list-table:: Worst slack, setup and hold, ns
   :header-rows: 1

   * - Level and mode
     - Slow
     - Typical
     - Fast
   * - top, func
     - 0.198, 0.364
     - 2.394, 0.196
     - 2.682, 0.108
   * - top, shift
     - 12.806, 0.364
     - 15.641, 0.196
     - 17.226, 0.108
   * - partition, func
     - 0.579, 0.231
     - 1.847, 0.140
     - 2.512, 0.080
   * - partition, shift
     - 14.546, 0.231
     - 16.643, 0.140
     - 17.848, 0.080

Each corner reads its own SPEF, extracted with sign-off's capacitance for that corner. The top's
slow setup of 0.198 ns is the checker path into ``u_lut_mem0``'s address. Flat timing, which reads
the partitions as netlists, gives that path +0.208 ns and its worst, the configuration reset into
camera 0's pairing clock gate, +0.199 ns. Sign-off gives the clock-gate path +0.278 ns.

The table comes from the committed constraints, read after the SPEF, in the main checkout's
rebuild of the release 1.0 layout (same GDS, netlist and SPEF checksums), and the run on
c03186a gave the same figures. Reading the SPEF first
moved the partition's typical and fast setup from 1.823 and 2.490 ns to 1.847 and 2.512 ns,
because the reference pins are then chosen on the extracted tree. No other figure moved.

Plain SDC
---------

The committed constraints source the sign-off command's ``sdc.tcl``, whose ``at_mean_arrival``
picks, for each clock, the register clock pin nearest the mean arrival, and count the budgets
from it. An integrator's tool does not have that file. ``make handoff`` therefore runs
``flow/handoff_sdc.tcl`` once for each level, mode and corner: it reads the final netlist, the
blocks' views of that corner and the SPEF, then the committed constraints behind the built tree,
and writes them with ``write_sdc``. The files hold ``set_propagated_clock`` for every clock and
``-reference_pin`` on every budget, and the script fails on a file that still has a ``source``
line or holds no port delay. The chosen pins differ between corners (at the partition in func,
``u_out_stats.crc0[7]`` at slow and ``u_out_fifo.g_entry[3]...`` at typical and fast), so one
file per corner is written. Writing all twelve takes about 1 s each.

``make handoff-check`` reads each level, mode and corner twice. The first session reads the
committed constraints. The second reads the plain SDC inside a mount namespace (``unshare
--map-root-user --mount``) in which the sign-off command's folder is an empty folder, and it fails
if ``sdc.tcl`` can still be seen. Each session writes the worst setup and hold slack through
every port that is not a clock source, and ``scripts/handoff_budgets.py`` compares the two tables.
It fails on a slack that differs by more than 1 ps, on a port that is timed in one session and
not in the other, and on a table that is missing, empty or holds a line that it cannot read.

.. list-table:: Plain SDC against the committed constraints, every port, setup and hold
   :header-rows: 1

   * - Level and mode
     - Port checks timed at each corner
     - Worst difference, slow, typical, fast
   * - top, func
     - 954
     - 0.0, 0.0, 0.0 ps
   * - top, shift
     - 542
     - 0.0, 0.0, 0.0 ps
   * - partition, func
     - 384
     - 0.0, 0.0, 0.0 ps
   * - partition, shift
     - 118
     - 0.0, 0.0, 0.0 ps

A port check is one port and one of setup or hold. Ports without a budget in a mode (the taps in
shift, for example) are untimed in both sessions and are not counted. The check of the top's
Liberty under a wrapper still reads the committed constraints, because the plain SDC counts the
taps from pins inside the partitions, which the model hides.

Bad inputs
----------

Each check was run once, on the views of f187d93, on a copy of ``build/handoff`` with one file
changed by a maker in ``tests/cases/``, and failed on that file alone (make exit status 2, the other 15 or 16 checks
passing).

A LEF with ``fault_cam[2]`` moved up by one track (``handoff_moved_pin.py --dy 0.42``)::

    FAIL pin fault_cam[2]: LEF shape Metal3 centre (3719.640, 43.260) 0.720 x 0.200 has no equal in the GDS
    FAIL pin fault_cam[2]: GDS shape Metal3 centre (3719.640, 42.840) 0.720 x 0.200 has no equal in the LEF
    handoff pins: FAIL, 2 differences between build/handoff_bad/sigchk_top.gds and build/handoff_bad/sigchk_top.lef

The slow Liberty with the two timing groups of ``ahb_hsel`` taken out
(``handoff_drop_arcs.py``)::

    FAIL budget ahb_inputs port ahb_hsel has no arc in the model
    FAIL pin ahb_inputs port ahb_hsel has no arc in the model
    handoff timing: slow FAIL, 2 faults

The top's slow SPEF without net ``_0001_`` (``handoff_drop_net.py``), in both modes::

    FAIL driver u_regfile.acknowledge_data\[0\]$_DFFE_PP0P_/Q has loads and no parasitics
    handoff read: sigchk_top func slow FAIL, 1 faults

The plain SDC checks were run once on the views of the main checkout's rebuild of release 1.0,
on a copy of ``build/handoff`` changed by ``tests/cases/handoff_sdc_edit.py``. The partition's
slow func SDC with ``source /opt/signoff/sdc.tcl`` put back at its head (``--source``) stops the
session in which the sign-off command's folder is hidden::

    Error: sigchk_cam.func.slow.sdc, 1 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory
    handoff budgets: sigchk_cam func slow FAIL, cannot read build/handoff_check_bad/budgets_plain_sigchk_cam_func_slow.txt: [Errno 2] No such file or directory: 'build/handoff_check_bad/budgets_plain_sigchk_cam_func_slow.txt'

The top's fast func SDC without the two budget lines of ``ahb_hwdata[5]`` (``--drop-port``)::

    FAIL sigchk_top func fast ahb_hwdata[5] max: 4.6777 with the committed constraints, none with the plain SDC
    FAIL sigchk_top func fast ahb_hwdata[5] min: 0.1281 with the committed constraints, none with the plain SDC
    handoff budgets: sigchk_top func fast FAIL, 952 port checks, worst difference 0.0 ps, 2 faults

Both runs ended with make exit status 2, and every other comparison passed.

Open and unchecked
------------------

- The Liberty models are written in functional mode only. Shift timing at the chip rests on the
  netlist, SPEF and shift SDC.
- The partition's Liberty is read back only as a cell of the top's netlist, and its ports are not
  timed under a wrapper of their own.
- ``pll130.v`` is not read by these checks. The bench and both sign-off configurations read it.
- The ``pll130`` cell of the top's GDS holds only its pins.
