Own LVS of the top
==================

The sign-off command's lvs of the top does not finish. Its first step, which holds the GDS to the
database, ran for hours in two whole runs (``sigchk_top:lvs`` in ``signoff/pending``).
``scripts/own_lvs.sh`` (``make own-lvs``) stands in for it with the kit's own KLayout deck,
``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/lvs/run_lvs.py`` in deep mode. It was run on
``build/sigchk_top/final.gds`` of the build of commit 9c9b730 (SHA-256 ``7e704fef...``), copied to a
scratch folder first, against the routed netlists ``final.v`` of the top and the partition from the
same build.

How the check works
-------------------

``scripts/own_lvs.py prepare`` writes a SPICE netlist and a black-boxed copy of the GDS. The
netlist includes the kit's standard-cell CDL and holds the top, with the partition either as a
black box (the default) or as its own subcircuit from its routed netlist (``--partition compare``).
Every cell pin takes its net by the CDL's pin order, bus bits by their index. VDD and VSS of the
cells, VDD!, VDDARRAY! and VSS! of the memories and the partition's supply stripes go to the top's
VDD and VSS, and the PLL's VDDA and VSSA to the top's VDDA and VSSA. These four are ports of the
top, as the TopMetal2 labels of the layout give them.

The memories, the PLL (an empty cell in the GDS) and, by default, the partition are black boxes.
Their cells in the copy are cleared and redrawn from their LEF: the kit's memory LEF, the PLL's
``views/pll130.lef`` and the partition's abstract ``build/sigchk_cam/sigchk_cam.lef``. The pin
names are held to the memory CDL, the LEF and the partition's port list. Every port shape gets its
label and a short metal resistor stub (the kit's ``res_metal*`` marker, datatype 29) of a length
of its own, from 0.600 um in steps of 2 nm, and the netlist's black box carries the same
resistors. You need the stubs because the deck purges every circuit without devices, and with a
bare black box it would drop the pins and every net to them from both sides unseen. The distinct
lengths keep the comparer from taking two pins of a black box as swappable. Each supply stripe of
a black box is a pin of its own (VDD_1 to VDD_18 of the partition), so every stripe must be
strapped to its net.

The router's via cells and the fill cells are flattened into the top in the copy, and the fill
cells are left out of the netlist. As cells they become about 535,000 subcircuits without devices,
and the deck's purge of those ran for hours after a 4-minute extraction (see below).

The deck runs on one thread, since it sets no thread count and KLayout then takes one, under an
address-space limit of 16 GB and a time-out of one hour. The script passes only on the deck's
"Netlists match" line with no mismatch line beside it. A missing input, a crash, a time-out, a
killed deck or a missing log fails it. Note that the deck's own summary table says ``Status PASS``
even after a crash, so the script never reads it.

Why black boxes
---------------

The whole top with the kit's memory layouts did not get through the deck's layer derivations: an
extraction-only run stayed 28 minutes in its general derivations at 4.5 GB before it was stopped.
The memory layouts count 8.9 billion active-area shapes when flattened. The kit's 512x16 memory
alone also fails the deck against its own CDL (24 s), on the cell ``RSC_IHPSG13_CDLYX1_DUMMY``:

.. code-block:: text

   circuit RSC_IHPSG13_CDLYX1_DUMMY / RSC_IHPSG13_CDLYX1_DUMMY: NoMatch
     pin A / -: Mismatch
     device $3 / -: Mismatch

Runs
----

Every run below used the stand-in mode (partition as a black box) on one thread. Times and peak
memory are those of ``/usr/bin/time`` around the deck.

.. list-table::
   :header-rows: 1

   * - Input
     - Copy of the GDS
     - Result
     - Wall time
     - Peak memory
   * - Real netlists, via cells kept as cells
     - memories, PLL and partition black-boxed
     - stopped after 51 min in the deck's purge (PLL bus bits still reversed by the writer)
     - 69 min
     - 2.0 GB
   * - Real netlists, via cells flattened
     - as above, 499,000 vias flattened
     - stopped after 2 h 20 min in the deck's purge
     - 2 h 40 min
     - 1.7 GB
   * - Real netlists, via and fill cells flattened
     - as above, 534,629 cells flattened
     - FAIL, two memory black boxes do not match
     - 18 min 50 s
     - 2.2 GB
   * - Top netlist with ``out_data[59]`` and ``out_data[58]`` of ``u_cam0`` swapped
     - as above
     - FAIL, with the same lines
     - 19 min 9 s
     - 2.4 GB

The deck also failed, as it must, on a netlist whose include path it could not open (6 s) and on a
run whose deck was killed (4 min). The report of the last two runs ends:

.. code-block:: text

   circuit RM_IHPSG13_1P_512x16_c2_bm_bist / RM_IHPSG13_1P_512X16_C2_BM_BIST: NoMatch
     net - / STUB145: Mismatch
     pin - / VSS!_1: Mismatch
     device - / 145: Mismatch
     ... 28 more device mismatches
   circuit RM_IHPSG13_1P_512x32_c2_bm_bist / RM_IHPSG13_1P_512X32_C2_BM_BIST: NoMatch
   circuit sigchk_top / SIGCHK_TOP: Skipped
   own lvs: 63 circuit pairs, 3 not matched
   own lvs: FAIL

The black boxes of the 256x32 memory, the PLL and the partition match. In the 512x16 and 512x32
black boxes the extracted layout has no stub from the 145th pin on (``A_DIN[5]`` of the 512x16
memory, l = 0.888 um, and every VSS! stripe after it), while the netlist has them. This is a
fault of the black boxes that the script draws, not a finding on the design, and its cause is not
yet found. Because the comparer skips the top while two of its subcircuits do not match, the top's
own wiring has not been compared yet, and the swapped-pin run fails for the same reason as the real
one. It therefore does not yet show that the check catches a swap. The check stands as a listed
miss until the two memory black boxes match and the real input passes, after which the swapped
pins and a GDS copy with one Via2 removed at (1766.88, 372.96) um are to be run again.

What the check leaves out
-------------------------

- With the partition as a black box, nothing inside the partition is compared. Its own sign-off
  lvs passed on 9c9b730. The top's wiring to each of its 197 signal pins and 36 supply stripes is
  compared.
- The inside of the memories and of the PLL, which has no layout here.
- Whether the pin shapes of the memory and partition GDS lie where their LEF puts them. The
  black boxes are drawn from the LEF, which the router used, not from the GDS.
- DRC, antenna rules and soft connections through wells or substrate beyond what the kit's deck
  extracts.
- The fill cells, which hold no devices.
