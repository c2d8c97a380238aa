Partition at BINS = 8
=====================

Run cam-place-6 rebuilt the camera partition from synthesis through placement and abstract on
the RTL of commit 43f7277, which sets ``BINS = 8`` and five scan ports. It is the evidence for the
bin count: at ``BINS = 16`` (cam-place-5) the placed partition filled 66.6% of its rows before the
clock tree and repair buffers, which no flow setting brings under the plan's 62%.

Utilization is the standard-cell area (repair buffers and tie cells included, fill excluded)
over the rows left once the memories and their halos are cut out (822,760 um2). Both runs use the
same floorplan, the slow corner, 5% OCV, ideal clocks and placement parasitics, with 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - BINS = 16 (cam-place-5)
     - BINS = 8 (cam-place-6)
   * - Cells after synthesis
     - 24,797
     - 20,693
   * - Flops (clk_chk + clk_pix)
     - 5,159 (4,311 + 848)
     - 4,391 (3,543 + 848)
   * - Standard-cell area after synthesis (um2)
     - 441,800
     - 373,700
   * - Placed cells (without buffers)
     - 28,936 (25,353)
     - 24,520 (21,226)
   * - Placed cell area (um2)
     - 547,689
     - 466,165
   * - Utilization at placement
     - 66.6%
     - 56.7%
   * - clk_chk setup WNS / TNS (ns)
     - +0.30 / 0
     - +0.32 / 0
   * - clk_pix setup WNS / TNS (ns)
     - +2.36 / 0
     - +2.33 / 0
   * - clk_chk hold WNS (ns), ideal clocks
     - -0.67
     - -0.69
   * - Scan chains (flops)
     - 848, 1,437, 1,437, 1,437
     - 848, 885, 886, 886, 886

At 8 bins the statistics engines lose the 768 flops of the dropped bins' counters, and the
partition comes to 56.7% with
5.3 points left for the clock tree and hold buffers. A tree of about 4,400 sinks at a fanout of
8 and buffers on the 141 memory inputs that miss hold should add about 1.5 points, so about 58%
is expected once the tree is built. That figure is an estimate. Nothing after placement was run.

The placement summary of the run::

    cells 24520
    cells_without_buffers 21226
    cell_area_um2 466165
    utilization_pct 56.7
    setup clk_chk worst 0.320 tns 0.000 failing 0
    setup clk_pix worst 2.330 tns 0.000 failing 0
    hold clk_chk worst -0.690 tns -62.110 failing 141
    hold clk_pix worst 0.280 tns 0.000 failing 0

The worst clk_chk path is the read of ``u_raw_mem0`` into its capture flop ``raw0_read_q[33]``
(6.80 ns from ``A_CLK`` to ``A_DOUT`` with the 5% derate), with 0.32 ns to spare before the tree
may advance the memory clock. The hold misses are all memory
inputs (``A_DIN`` of the three memories and ``A_ADDR`` of ``u_out_mem``) with ideal clocks, which
hold repair after the tree will take. The floorplan check now also judges slack, so these stand
in the pending list as ``floorplan/sigchk_cam/hold``.

Scan and checks
---------------

The settings and the check now ask for one clk_pix chain and four clk_chk chains. The check
passes on every chain (each runs from its scan input to its own scan output, holds one domain,
has at most 1,100 flops and ends on no synchronizer's first stage), on the utilization of 56.7%,
the memory stack, the column, the pins and the supplies. OpenSTA's ``check_setup`` is clean on
``placed.def`` in both modes, and the early sign-off run passes (SIGNOFF PARTIAL).

The placed netlist with its chains stitched is proved equal to the RTL (``make equiv``), with
``scan_en`` held at 0 and the scan outputs taken off both, in 5 s.

Run cam-place-7 repeated the partition on the RTL of commit 52399c7, which changes the pairing
only: 20,773 cells after synthesis, 24,741 placed (467,647 um2, 56.9%), clk_chk +0.30 ns, clk_pix
+2.34 ns and hold -0.70 ns at 139 memory inputs. The layout picture, ``sigchk_cam_placed.png``,
is of that run.
