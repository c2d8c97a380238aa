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

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Variants
     - Note
   * - GDS
     - ``sigchk_top``
     - one
     - Partitions and SRAMs merged. ``u_pll`` stays an instance of ``pll130``, to be filled with
       the analog team's layout.
   * - Abstract LEF
     - ``sigchk_top``, ``sigchk_cam``
     - one
     - Pins, obstructions and supply pins
   * - Liberty
     - ``sigchk_top``, ``sigchk_cam``
     - slow (1.08 V, 125 C), typical, fast
     - Port timing of the routed block
   * - Netlist
     - both levels
     - one
     - Verilog after routing, with the scan chains stitched
   * - SPEF
     - both levels
     - slow with maximum RC, fast with minimum RC, typical
     -
   * - SDC
     - both levels
     - func, shift
     - The partition's SDC is its budget within the top.
   * - PLL views
     - ``pll130``
     - LEF, Liberty for the three corners, behavioral model
     - Written by the project from the PLL's data sheet. Timing that passes through the PLL rests
       on these views and is an estimate until the analog team confirms them.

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

The exact pin positions and layers are in the LEF. The block uses every layer up to TopMetal2,
so no chip-level route may cross it.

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
value). The fault outputs are timed from the clk_chk edge at the PLL output. They are levels
that change at most once per clk_chk cycle, and a receiver on any other clock must synchronize
them. They read 1 while the PLL is unlocked or ``rst_chk_n`` is asserted, so from power-up until
the PLL has locked and ``rst_chk_n`` has been released, and after a loss of lock they stay 1 until
software clears the lock-lost flag.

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
