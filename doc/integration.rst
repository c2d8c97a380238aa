Integration notes
=================

The checker is delivered as one hard block, ``sigchk_top``, of 3720 x 1860 um. It contains the
four camera partitions (``sigchk_cam``, placed as ``u_cam0`` to ``u_cam3``), 18 SRAMs and its own
PLL (``u_pll``, cell ``pll130``), which makes the 130 MHz checker clock from a 25 MHz reference.
You connect its tap ports to the four ISP pipes, its AHB-Lite port to the fabric and its fault
outputs to the safety controller. The Interface gives the ports, registers and formats, and the
Plan gives the floorplan and the budgets behind the figures below.

Hand-off views
--------------

Run ``make handoff`` once the flow has built both levels. It copies every view into
``build/handoff/`` and writes ``build/handoff/manifest.txt``, which gives each file's SHA-256,
the commit it was built from and whether the checkout was clean, and the stage log that wrote the
file (copied to ``build/handoff/logs/``). Files taken unchanged from the repository are marked
as committed. ``make handoff-check`` then reads the views back, as ``runs/handoff_views.rst``
describes.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Note
   * - GDS
     - ``sigchk_top.gds``, ``sigchk_cam.gds``
     - The top's GDS holds the partitions, the SRAMs and the kit's cells. ``u_pll`` is an
       instance of cell ``pll130``, which holds only the PLL's pins from its LEF, so you must
       replace that cell with the analog team's layout.
   * - Abstract LEF
     - ``sigchk_top.lef``, ``sigchk_cam.lef``
     - Signal pins, supply pins and obstructions, as described below
   * - Liberty
     - ``sigchk_top_{slow,typ,fast}.lib``, ``sigchk_cam_{slow,typ,fast}.lib``
     - Port timing of the routed block in functional mode at 1.08 V and 125 C, 1.2 V and 25 C,
       and 1.32 V and -40 C, each written in a session that loaded that corner alone
   * - Netlist
     - ``sigchk_top.v``, ``sigchk_cam.v``
     - Verilog after routing, with the scan chains stitched. The top instantiates the
       partitions, the PLL and the SRAMs as cells.
   * - SPEF
     - ``sigchk_top_{slow,typ,fast}.spef``, ``sigchk_cam_...``
     - The flow extracts with one model, so the three files are the same until the final stage
       writes one for each corner. The manifest shows this by their equal SHA-256.
   * - SDC
     - ``sigchk_top.{func,shift}.sdc``, ``sigchk_cam.{func,shift}.sdc``
     - The partition's SDC is its budget within the top. Each file sources the sign-off
       command's ``sdc.tcl`` for ``at_mean_arrival``.
   * - PLL views
     - ``pll130.lef``, ``pll130_{slow,typ,fast}.lib``, ``pll130.v``
     - Written by the project from the PLL's data sheet. Timing that passes through the PLL rests
       on these views and is an estimate until the analog team confirms them.

The top's LEF blocks Metal1 to TopMetal1 over the whole block. TopMetal2 holds the supply pins,
so it is blocked only where the ``VDDA`` and ``VSSA`` straps run over the PLL beyond their pins.

.. list-table:: Supply pins of the top's LEF
   :header-rows: 1

   * - Pin
     - Layer
     - Shapes
   * - ``VDD``
     - TopMetal2
     - 47 stripes east-west over the block, 5 um wide
   * - ``VSS``
     - TopMetal2
     - 48 stripes east-west over the block, 5 um wide but for one of 2.5 um at the north edge
   * - ``VDDA``
     - TopMetal2
     - 30 x 30 um at the south edge, x = 40.96 to 70.96 um
   * - ``VSSA``
     - TopMetal2
     - 30 x 30 um at the south edge, x = 130.96 to 160.96 um

Timing model
------------

The Liberty model of the top gives setup and hold arcs from ``clk_pix`` to the tap ports and
from ``hclk`` to the AHB inputs and ``hresetn``, and clock-to-output arcs from ``hclk`` to the
AHB outputs. Every arc counts from the block's clock pin and contains the block's clock
insertion. The model also states that insertion as the clock-tree arcs of ``clk_pix`` and
``hclk``, which a chip-level tree can use as the pins' insertion delay.

.. list-table:: Insertion from the clock pins (clock-tree arcs of the model)
   :header-rows: 1

   * - Clock pin
     - Slow
     - Typical
     - Fast
   * - ``clk_pix`` (to the partitions' registers)
     - 1.58 to 1.98 ns
     - 1.04 to 1.34 ns
     - 0.74 to 0.93 ns
   * - ``hclk``
     - 2.76 to 3.20 ns
     - 1.77 to 2.08 ns
     - 1.22 to 1.42 ns
   * - ``clk_ref`` (to the PLL's ``REF`` pin only)
     - 0.09 to 0.36 ns
     - 0.06 to 0.26 ns
     - 0.04 to 0.19 ns

The port budgets below count from the mean clock arrival at the block's registers, so the block
expects your launching and capturing registers to be clocked at the same time as its own. Balance
your ``clk_pix`` and ``hclk`` trees to the block's clock pins with the insertion above. If you
clock the block's pins at the same time as your own registers instead, the AHB inputs need up
to 2.33 ns of hold at the slow corner and the AHB outputs arrive up to 5.07 ns after the edge.

The model cannot represent ``clk_chk``, because that clock is made by the PLL inside the block
and has no clock pin. The fault outputs therefore have no arc, and neither has the path from
``clk_ref`` through the PLL. The block meets the 3.1 ns output budget of the fault outputs
against its own clk_chk tree, which its sign-off checks. For you they are asynchronous levels,
and a receiver on any clock must synchronize them. ``ahb_htrans[0]`` also has no arc, because
the subordinate reads only ``ahb_htrans[1]``.

The model is written in functional mode. In scan shift, time the scan ports from the netlist,
the SPEF and the shift SDC.

Pins and sides
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - North
     - ``camN_raw_*`` and ``camN_out_*`` of camera N above partition N (92 each), ``clk_pix`` and
       ``rst_pix_n`` at the middle
     - 370
   * - East
     - ``hclk``, ``hresetn``, ``ahb_*``, ``fault_cam[3:0]``, ``fault_any``, ``rst_chk_n``
     - 96
   * - South
     - ``VDDA`` and ``VSSA`` under the PLL in the south-west corner, ``clk_ref`` east of it, the
       ten scan pins of each partition's chains under that partition's east side, and
       ``clk_test``, ``scan_mode``, ``scan_en`` with chains 20 to 28 between x = 2452 and 2540 um
     - 62 and 2 supply

The exact pin positions and layers are in the LEF. The block routes on every layer up to
TopMetal1 over its whole area and carries its supply stripes on TopMetal2, so route no
chip-level signal across it. The LEF leaves TopMetal2 open between the stripes only so that your
grid can reach them.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pins
     - Requirement
   * - ``VDD``, ``VSS``
     - TopMetal2 stripes over the whole block
     - 1.2 V core supply. Connect the chip grid to the stripes. The block itself drops up to 3%
       (1.0% in a partition and 2.0% in the top), so the chip grid must keep its own drop within
       the rest of the chip's budget.
   * - ``VDDA``, ``VSSA``
     - South edge, under the PLL
     - 1.2 V, 6 mA for the PLL. Keep them apart from ``VDD`` and ``VSS`` up to the pad. The block's
       straps drop less than 2%.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement
   * - ``clk_pix``
     - 100 MHz
     - The ISP's pixel clock, the clock of the tap ports
   * - ``hclk``
     - 100 MHz
     - The fabric clock, the clock of the AHB-Lite ports
   * - ``clk_ref``
     - 25 MHz
     - The PLL reference. It must run before the PLL is enabled.
   * - ``clk_test``
     - 25 MHz
     - Used only while ``scan_mode`` is 1
   * - ``rst_pix_n``, ``rst_chk_n``, ``hresetn``
     -
     - Asynchronous, asserted low, at least 100 ns long, with every clock the reset reaches
       running at its release. ``rst_pix_n`` and ``rst_chk_n`` must stay low until the PLL has
       locked, because both reach clk_chk, which comes from the PLL.

The three functional clocks are mutually asynchronous. The block assumes a setup uncertainty of
3% of each period at its clock ports.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver and load assumed
   * - ``camN_*``
     - clk_pix
     - 0 to 6.5 ns
     -
     - ``sg13g2_buf_2``, 10 fF
   * - ``ahb_*``
     - hclk
     - 0 to 4.5 ns
     - 0 to 4.5 ns
     - ``sg13g2_buf_4``, 10 fF
   * - ``fault_cam[3:0]``, ``fault_any``
     - clk_chk
     -
     - 0 to 3.1 ns
     - 20 fF
   * - ``scan_in*``, ``scan_out*`` (shift only)
     - clk_test
     - 0 to 16 ns
     - 0 to 16 ns
     - ``sg13g2_buf_4``, 10 fF

The tap inputs go to flops with no logic ahead of them, and every output of the table comes
from a flop (the fault outputs through one inverter, because their flops hold the inverted
value). The fault outputs are timed from the mean arrival of clk_chk at the top's registers,
which is the PLL's output edge plus the tree's insertion (2.76 to 3.41 ns at the slow corner).
They are levels that change at most once per clk_chk cycle, and a receiver on any other clock
must synchronize them. They read 1 while the PLL is unlocked or ``rst_chk_n`` is asserted, so from power-up until
the PLL has locked and ``rst_chk_n`` has been released, and after a loss of lock they stay 1 until
software clears the lock-lost flag.

Port budgets
------------

Each level's SDC sets the budgets of its ports, and the partition's SDC is the top's budget for
each of its four copies. An input budget is the latest (maximum) and earliest (minimum) arrival
outside the block, and an output budget is the time that the receiver needs before (maximum) or
after (minimum) the next edge. Most count from the mean arrival of their clock at the level's
own registers, so the level's clock insertion cancels. Asynchronous inputs are bounded from the
pin with the clock latency ignored, and have no hold check.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Mode
     - Clock
     - Input (max, min)
     - Output (max, min)
     - Counted from
   * - top
     - ``camN_*``
     - func
     - clk_pix
     - 6.5, 0 ns
     -
     - The ``clk_pix`` pin of partition N, when the partition is timed by its views. In flat
       timing, the mean arrival of the partition's clk_pix registers.
   * - top
     - ``ahb_*`` inputs, ``hresetn``
     - func
     - hclk
     - 4.5, 0 ns
     -
     - Mean arrival of hclk at the top's registers
   * - top
     - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - func
     - hclk
     -
     - 4.5, 0 ns
     - Mean arrival of hclk at the top's registers
   * - top
     - ``fault_cam[3:0]``, ``fault_any``
     - func
     - clk_chk
     -
     - 3.1, 0 ns
     - Mean arrival of clk_chk at the top's registers (the PLL edge plus insertion)
   * - top
     - ``rst_pix_n``, ``rst_chk_n``
     - func
     -
     - at most 7.692 ns
     -
     - The pin, as an asynchronous input
   * - top
     - ``scan_in*``, ``clk_test``
     - func
     -
     - at most 7.692 ns
     -
     - The pin, as an asynchronous input. ``scan_out*`` is not timed.
   * - top
     - ``scan_in*``, ``scan_out*``
     - shift
     - clk_test
     - 16, 0 ns
     - 16, 0 ns
     - Mean arrival of clk_test at every register
   * - top
     - every other input
     - shift
     -
     - at most 20 ns
     -
     - The pin, as an asynchronous input. The AHB and fault outputs are not timed.
   * - partition
     - ``raw_*``, ``out_*``
     - func
     - clk_pix
     - 6.8, 0 ns
     -
     - Mean arrival of clk_pix at the partition's registers
   * - partition
     - ``rec_ready``, ``cfg_enable``, ``cfg_bayer``
     - func
     - clk_chk
     - 3.846, 0.1 ns
     -
     - Mean arrival of clk_chk at the partition's registers
   * - partition
     - ``rec_valid``, ``rec_last``, ``rec_data``, ``sts_*``
     - func
     - clk_chk
     -
     - 3.846, 0 ns
     - Mean arrival of clk_chk at the partition's registers
   * - partition
     - ``scan_in[0]``, ``scan_out[0]``
     - func
     - clk_pix
     - 3.846, 0 ns
     - 3.846, 0 ns
     - Mean arrival of clk_pix at the partition's registers
   * - partition
     - ``scan_in[4:1]``, ``scan_out[4:1]``
     - func
     - clk_chk
     - 3.846, 0 ns
     - 3.846, 0 ns
     - Mean arrival of clk_chk at the partition's registers
   * - partition
     - ``rst_pix_n``, ``rst_chk_n``
     - func
     -
     - at most 7.692 ns
     -
     - The pin, as an asynchronous input
   * - partition
     - ``scan_in*``, ``scan_out*``
     - shift
     - clk_test
     - 18, 0 ns
     - 18, 0 ns
     - Mean arrival of clk_test at the partition's registers
   * - partition
     - every other input
     - shift
     -
     - at most 20 ns
     -
     - The pin, as an asynchronous input. The link and status outputs are not timed.

Scan access
-----------

The block has full scan with 29 chains, shifted by ``clk_test`` with ``scan_mode`` and
``scan_en`` both at 1. ``scan_in[5N + k]`` and ``scan_out[5N + k]`` are chain k of partition N,
chain 20 holds the hclk flops and chains 21 to 28 the top's clk_chk flops. The SRAMs are not
scanned. In scan mode the PLL is held disabled and every reset synchronizer is bypassed, so the
resets are controlled from their ports. Only shift is a timed mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock domain
     - Length (flops)
   * - 5N (N = 0 to 3)
     - clk_pix of partition N
     - 848 (run cam-place-6)
   * - 5N + 1
     - clk_chk of partition N
     - 885 (run cam-place-6)
   * - 5N + 2 to 5N + 4
     - clk_chk of partition N
     - 886 (run cam-place-6)
   * - 20
     - hclk
     - measured at the next top placement
   * - 21 to 28
     - clk_chk of the top
     - measured at the next top placement

Software bring-up
-----------------

The registers named below are in the Interface. Bring the block up in this order.

#. Hold ``hresetn``, ``rst_pix_n`` and ``rst_chk_n`` low for at least 100 ns with ``hclk``,
   ``clk_pix`` and ``clk_ref`` running. Release ``hresetn`` and keep the other two low. The hclk
   registers answer from then on, and an access into clk_chk space ends with ERROR until the
   checker is up.
#. Write the dividers into ``PLL_CTRL`` with ``EN`` at 0. Their reset values (``NDIV`` 26,
   ``MDIV`` 5) give 130 MHz from 25 MHz.
#. Set ``PLL_CTRL.EN``.
#. Poll ``PLL_STATUS`` until the lock bit reads 1.
#. Keep ``rst_pix_n`` and ``rst_chk_n`` low for 100 ns more, so that the checker's synchronizers
   see the reset on a running clk_chk, then release both. Poll ``RESET_STATUS`` until the
   checker-down bit reads 0.
#. Write into the tolerance memory the class of every tile, and the limits and check enables of
   the 16 classes.
#. Write the tone curves of each camera into its ``u_lut_memN``. While a camera is disabled both
   banks can be written.
#. Write ``GAIN_R``, ``GAIN_G`` and ``GAIN_B`` of each camera.
#. Write 1 to ``CAM_CTRL.commit``. With the camera disabled the commit takes effect at once, which
   ``ACTIVE_GAIN_R``, ``ACTIVE_GAIN_G`` and ``ACTIVE_GAIN_B`` show.
#. Set ``FAULT_MASK`` and clear ``FAULT_FLAGS``.
#. Enable each camera by writing ``CAM_CTRL`` with the enable, the Bayer phase and the frozen
   limit. The camera starts at its next raw start of frame.

Later updates go to the shadow gains and the inactive tone-curve bank, followed by a commit. The
switch then happens at the first pair of the camera's next frame. Because ``CAM_CTRL`` holds the
enable with the commit bit, read it first and write it back with the commit bit set. A write into
the active bank of an enabled camera is refused and sets the camera's configuration flag.

Not yet measured
----------------

The figures below are still open, and the README's table of results will carry them once they
exist. BINS and the partition's size are settled in the Plan (Histogram size).

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
   * - Cell count and utilization of the top
     - The next top placement
   * - Clock insertion and skew, the fault-output branch included
     - The clock tree of each level
   * - Setup and hold slack in each mode and corner, flat across both levels
     - The routed database with extracted parasitics
   * - Static IR drop on the core rails and on ``VDDA``
     - The power analysis with the sustained workload's activity
   * - Power
     - The sustained workload's activity
   * - Sustained throughput (pixels per clock per stream)
     - The sustained workload run
   * - Lengths of the top's scan chains
     - The next top placement
   * - AHB wait states through the bridge (about 10 hclk cycles)
     - RTL simulation
   * - PLL lock time
     - The PLL's data sheet. The model locks after a fixed count of reference cycles.
