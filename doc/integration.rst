Integration notes
=================

The checker is delivered as one hard block, ``sigchk_top``, of 3720 x 1880 um (6.99 mm2). It contains the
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
     - The top's GDS holds the partitions, the SRAMs, the kit's cells and the fill of both
       levels (see Fill and density). ``u_pll`` is an instance of cell ``pll130``, which holds
       only the PLL's pins from its LEF, so you must replace that cell with the analog team's
       layout.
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
     - Extracted by the final stage for each corner from the kit's rules, with the wire
       capacitance scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast) as sign-off scales it
   * - SDC
     - ``sigchk_top.{func,shift}.{slow,typ,fast}.sdc``, ``sigchk_cam...``
     - Plain SDC, one file for each mode and corner, with every object and reference pin
       resolved. The partition's SDC is its budget within the top.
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

Release 1.4
-----------

Release 1.4 lays both levels out again from the sources, so every view of the partition and of
the top changes again. The ports, their names, sides and order, the outlines and the supply pins
are those of release 1.3. What you see at the ports changes as follows:

- At ``BINS = 32`` an output row takes the other half of ``u_out_mem`` after a row of the two-row
  layout and the same half after a one-row row, so a change of layout no longer overruns pairs
  with ``rec_ready`` high. At ``BINS = 8`` the placement is that of release 1.3.
- Bit 16 of a pair's last word is the late overwrite mark alone.
- ``hresetn`` no longer reaches the clk_chk half of the bridge. After ``hresetn`` the first access
  into clk_chk space waits until clk_chk runs and the clk_chk half has answered the bus reset, or
  ends with ERROR while the checker is down. The last bridged write is no longer repeated.
- The clk_chk half of the bridge enters reset two to three clk_chk cycles after ``rst_chk_n``
  falls, and answers a waiting access with ERROR.

Release 1.3
-----------

Release 1.3 laid both levels out again from the sources. Its changes at the ports, against release
1.2, were these:

- An output ``sof`` that comes before raw line 0 has ended breaks the lag rule and raises
  ``sts_format`` once, where the frame was dropped silently before.
- A pair is marked only when one of its records was overwritten: a raw record by a later row of
  the same raw memory at its own tile, an output record by a later row whose words overlap it,
  which at ``BINS = 32`` includes a row of the other output layout. Narrower rows after a held
  pair no longer mark it.
- A short last tile row is queued when its last line begins, so its pairs no longer wait for the
  end of the frame.
- The checker-down status, and with it ``RESET_STATUS`` and the ERROR answer to clk_chk space,
  follows ``rst_chk_n`` two to three hclk cycles late, since hclk takes it through a synchronizer.

Take every view from ``make handoff``, whose manifest says which files changed since release 1.1.
The release 1.2 ECO's scripts (``eco/sigchk_cam.patch``, ``flow/eco_overwrite.tcl``,
``flow/frozen_start.tcl``, ``signoff/*_eco.toml``, ``designs/*_eco.json``) stay in the repository
but are not used by the build. They run at commit 175a806 (``make eco-flow``).

Timing model
------------

The Liberty model of the top gives setup and hold arcs from ``clk_pix`` to the tap ports and
from ``hclk`` to the AHB inputs and ``hresetn``, and clock-to-output arcs from ``hclk`` to the
AHB outputs. Every arc counts from the block's clock pin and contains the block's clock
insertion. The model also states that insertion as the clock-tree arcs of ``clk_pix`` and
``hclk``, which a chip-level tree can use as the pins' insertion delay.

.. list-table:: Insertion from each clock port to the block's registers, rising edge at zero input slew
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Source
   * - ``clk_pix``, to the partitions' registers
     - 1.69 to 1.77 ns
     - 1.08 to 1.14 ns
     - 0.75 to 0.78 ns
     - Clock-tree arcs of the top's Liberty
   * - ``hclk``, through the delay cells at its root
     - 3.63 to 3.64 ns
     - 2.29 to 2.30 ns
     - 1.57 ns
     - Clock-tree arcs of the top's Liberty
   * - ``clk_ref``, to the PLL's ``REF`` pin only
     - 0.09 ns
     - 0.06 ns
     - 0.04 ns
     - Clock-tree arcs of the top's Liberty
   * - clk_chk from ``u_pll/CLK``, every sink of both levels
     - 2.66 to 3.67 ns
     - 1.69 to 2.36 ns
     - 1.13 to 1.59 ns
     - ``make flat-timing``
   * - ``clk_test``, shift mode
     - mean arrival 2.71 ns at the top's registers and 1.30 ns inside a partition from its pin
     -
     -
     - Sign-off of each level, slow corner, on release 1.3's layout (not measured since)

The arcs grow with the slew at the port, as the Liberty tables give. The figures come from the
release 1.5 views (``make handoff``) and flat timing (``runs/release_1.5.rst``). The hclk tree takes
5 delay cells at its root, which bring its mean latency to that of clk_chk at the tree stage. No timed path depends on that match in functional mode, and shift mode meets hold
with it.

Every port budget counts from the mean clock arrival at the block's registers, so the block
expects your launching and capturing registers to be clocked at the same time as its own.
Balance your ``clk_pix`` and ``hclk`` trees to the block's clock pins with the insertion above.
A 4.5 ns AHB input budget, for example, means that the input must arrive by 4.5 ns after the
``hclk`` edge at the block's registers, which is about 3.64 + 4.5 = 8.14 ns after the edge at the
``hclk`` pin at the slow corner. If you clock the block's pins at the same time as your own
registers instead, the block's registers are clocked about 3.64 ns after yours at the slow corner,
so your inputs to the block need that much more hold and its outputs reach you that much later.

The model cannot represent ``clk_chk``, because that clock is made by the PLL inside the block
and has no clock pin. The fault outputs therefore have no arc, and neither has the path from
``clk_ref`` through the PLL. ``ahb_htrans[0]`` also has no arc, because the subordinate reads
only ``ahb_htrans[1]``.

Fault outputs
~~~~~~~~~~~~~

The fault outputs are timed from the clk_chk edge at the PLL's output pin ``u_pll/CLK``, the only
edge of clk_chk that exists outside the block's trees. Their data reaches the ports by
7.692 - 0.231 - 3.1 = 4.36 ns after that edge, so a receiver clocked from the same edge has 3.1 ns
less its own insertion. Their flops sit on an early branch of the clk_chk tree (see the Plan,
Fault outputs). Flat timing of release 1.4 meets the 4.36 ns by 0.169 ns at the slow corner and
holds by 1.483 ns at the fast corner. Because clk_chk does not leave the block, a receiver on
any of your clocks must treat the outputs as asynchronous levels and synchronize them.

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
     - 1.2 V core supply. The block itself may drop 3% (1.0% in a partition and 2.0% in the
       top), so the chip grid must keep its own drop within the rest of the chip's budget.
   * - ``VDDA``, ``VSSA``
     - TopMetal2, 30 x 30 um each at the south edge under the PLL
     - 1.2 V, 6 mA for the PLL. Keep them apart from ``VDD`` and ``VSS`` up to the pad.

The core stripes run east-west, 5 um wide, with a VDD stripe every 40 um (the first at
y = 111.28 um in the south strip) and a VSS stripe 20 um above each. They reach from the west
edge, or from x = 217.96 um above the PLL, to 0.96 um short of the east edge. Because VDD and
VSS share TopMetal2, a chip-level strap on TopMetal2 must not cross the block. Join the stripes
at the block's west and east edges instead, by continuing the chip's TopMetal2 stripes in line
with them or by dropping to TopMetal1 rails outside the block, or place the chip's bumps or pads
on the stripes themselves. The block's IR-drop figures were taken with the supply applied along
the stripes, so a grid that feeds them only at one edge must be analysed at chip level.

``VDDA`` lies at x = 40.96 to 70.96 um and ``VSSA`` at x = 130.96 to 160.96 um, both from the
south edge to y = 30 um. Inside the block each runs on its own TopMetal2 strap to the PLL's pins,
and neither touches the core grid, which ``make check-pll`` checks on the routed layout. Bring
each from its own pad to its pin from the south, outside the block.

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
value). The fault outputs are levels that change at most once per clk_chk cycle. They read 1
while the PLL is unlocked or ``rst_chk_n`` is asserted, so from power-up until the PLL has locked
and ``rst_chk_n`` has been released, and after a loss of lock they stay 1 until software clears
the lock-lost flag.

Port budgets
------------

Each level's SDC sets the budgets of its ports, and the partition's SDC is the top's budget for
each of its four copies. The committed constraints compute the reference pin of each budget when
they are read, so the hand-off SDC is written from them for each mode and corner, in a session
that has read the final netlist and that corner's SPEF. Each file names the register clock pin
that the committed constraints chose at its corner, and the pin can differ between corners, so
read the file of the corner that you time. An input budget is the latest (maximum) and earliest (minimum) arrival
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
     - Mean arrival of clk_chk at the top's registers in the sign-off constraints. The flow and
       flat timing also count it from the edge at ``u_pll/CLK``, as the chip sees it.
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

.. list-table:: Chains of the routed netlists (cam-final-11, top-final-11)
   :header-rows: 1

   * - Chains
     - Clock domain in functional mode
     - Length (flops)
   * - 5N (N = 0 to 3)
     - clk_pix of partition N
     - 848
   * - 5N + 1 to 5N + 4
     - clk_chk of partition N
     - 889 each
   * - 20
     - hclk
     - 119
   * - 21 to 23, 25 to 27
     - clk_chk of the top
     - 897 each
   * - 24 and 28
     - clk_chk of the top
     - 898 each

In shift, hold ``scan_mode`` and ``scan_en`` at 1 and clock ``clk_test`` at 25 MHz at most. The
shift budgets are 16 ns in and out at the top's ports, counted from the mean arrival of
``clk_test`` at the block's registers (insertion in the table under Timing model). Each chain
stays in one clock domain, and chain 28 ends on the early-clocked fault output flops, so that
they drive a ``scan_out`` pin rather than a flop on the balanced tree. ``make scan-shift`` shifts a walking one
and a 0011 pattern through every chain of both routed netlists in four-state simulation. Capture
is not a timed mode, so capture at speed and ATPG patterns are the chip's to generate and time.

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
#. Poll ``PLL_STATUS`` until the lock bit reads 1. The PLL's behavioral model locks 64 reference
   cycles (2.56 us) after the enable. Take the lock time of the real PLL from its data sheet, and
   give the poll a time-out.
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

Fill and density
----------------

The block's GDS is filled and passes the kit's density rules as a finished cell. Take it as
such: keep your fill tool out of the block's outline, and fill only around it. The fill is drawn
on each layer's filler datatype (22) in the block's own cells, the partition's in
``sigchk_cam`` and the top's in ``sigchk_top``, and the DEF, netlist and SPEF hold none.

.. list-table:: What each cell fills
   :header-rows: 1

   * - Cell
     - Layers
     - Where
   * - ``sigchk_cam``
     - Activ, Metal1 to Metal5
     - Its whole outline but a 2 um margin, outside its cells on Activ and outside its memories
       on Activ and Metal1 to Metal4
   * - ``sigchk_top``
     - Activ, Metal1 to Metal5
     - The south strip, outside the partitions, its cells and its memories
   * - ``sigchk_top``
     - TopMetal1, TopMetal2
     - The whole die, over the partitions too, 3 um from any TopMetal wire

The PLL body and its 15 um keep-out hold no fill on any layer. The PLL's own layout must bring
its density when it replaces the pin cell, and you should run the density rules again then,
because the 200 x 160 um body lies inside the south-west windows.

.. list-table:: Density of the filled block (kit's density deck, release 1.1)
   :header-rows: 1

   * - Layer
     - Global
     - Lowest 800 um window
     - Highest 800 um window
     - Limits (global, window)
   * - Activ
     - 37.70%
     - 35.85%
     - 39.36%
     - 35 to 55%, 25 to 65%
   * - GatPoly
     - 19.39%
     -
     -
     - at least 15%
   * - Metal1
     - 43.01%
     - 39.43%
     - 45.90%
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 36.18%
     - 31.74%
     - 39.26%
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 39.90%
     - 33.84%
     - 43.15%
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 38.58%
     - 32.43%
     - 44.86%
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 41.86%
     - 35.08%
     - 52.30%
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 40.26%
     -
     -
     - 25 to 70%
   * - TopMetal2
     - 43.45%
     -
     -
     - 25 to 70%

Global figures are the kit's density deck on the filled top, and window figures the fill stage's
own measurement over the same windows. Metal2 has the least room, 1.18 points above its limit.
A chip window that reaches over the block's edge takes the block's density in its part, so fill
the surroundings to at least the block's figures.

Fill adds capacitance to the wires beside it. Sign-off's extraction reads the database, so the
delivered SPEF and the sign-off timing leave the fill out. Timed with every fill shape as
grounded metal, which bounds floating fill from above, the block keeps all its slack positive:

.. list-table:: Timing with the fill as grounded metal (estimates, slow corner for setup, fast for hold)
   :header-rows: 1

   * - Figure
     - Without fill
     - Grounded fill
   * - Flat clk_chk setup
     - +0.199 ns
     - +0.120 ns
   * - Flat hold
     - +0.080 ns
     - +0.096 ns
   * - Fault outputs from the PLL edge
     - +0.186 ns
     - +0.123 ns
   * - clk_chk insertion (largest)
     - 3.515 ns
     - 3.528 ns

If you extract the block with its fill, extract the fill as floating metal. A grounded extraction
needs no more than the margins above, and the 5.1 ns insertion limit holds either way.

What was not checked
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - The PLL's layout
     - The block holds only the PLL's pin cell. DRC, LVS and antennas across the PLL's edge,
       and the PLL's own power and drop, must be checked once its layout replaces that cell.
   * - Timing through the PLL
     - Its Liberty views are written from its data sheet, so the path from ``clk_ref`` to clk_chk
       and the PLL's output jitter are not timed. The 5.1 ns insertion limit stands for the jitter
       budget.
   * - Density in the PLL's windows
     - The PLL body and its keep-out hold no fill, so the density of the south-west windows
       depends on the PLL's own layout (see Fill and density).
   * - The chip's supply grid
     - The block's IR drop was analysed with the supply applied along its TopMetal2 stripes.
   * - Capture in scan mode
     - Only shift is a timed mode, and no ATPG patterns were generated.
   * - Signal integrity
     - No crosstalk or noise analysis was run.
   * - Current density
     - Sign-off judges static drop, not current density. ``make check-pll`` holds the ``VDDA``
       and ``VSSA`` straps to the technology LEF's DC current density, and the core grid and the
       signal nets were not checked against it.
