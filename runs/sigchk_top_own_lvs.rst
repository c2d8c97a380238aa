Own LVS of the top
==================

This record is superseded and kept as history. The own LVS of the top was removed, with its
script and make target, because the sign-off command's ``lvs`` of the top runs and passes
now and the project writes no second check of what sign-off checks. The figures below
belong to the commits that they name.

The sign-off command's lvs of the top did not finish until 24c74fb. Its first step, which holds
the GDS to the database, ran for hours, because the top's GDS held the kit's cells many times
over (see the routing record's section on DRC and LVS). From 8ad6261 the kit's cells are in the
GDS once, and the sign-off ``lvs`` of the top passes (14 of 14 items, 17 min). This check was
written while it could not run, and stays as a second comparison of the top's wiring.
``scripts/own_lvs.sh`` (``make own-lvs``) runs the kit's own KLayout deck,
``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/lvs/run_lvs.py`` in deep mode. The runs below
read ``build/sigchk_top/final.gds``, ``final.v`` and ``build/sigchk_cam/final.v`` and
``sigchk_cam.lef`` of the build of commit 568f2b8, whose GDS is identical to that of 9c9b730
(SHA-256 ``7e704fef...``). The script copies the GDS into its output folder before it changes it.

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

A stub must not touch any wire or via of the levels above its macro. Where it does, the deck's
hierarchical extraction forms that resistor in the parent circuit, and the black box loses the
pin. The script therefore collects the parent shapes over every placement of the macro on the
stub's metal layer and the via layers next to it. It tries the pin's sides in turn and slides the
stub along each from its middle until the stub keeps 0.05 um from those shapes. Only where that
leaves no room is 0.01 um accepted.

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
The memory layouts counted 8.9 billion active-area shapes when flattened, in the GDS of that time with the kit's cells repeated; with them once (8ad6261) the whole top holds 8.4 million, and a run with the memories drawn was not tried again. The kit's 512x16 memory
alone also fails the deck against its own CDL (24 s), on the cell ``RSC_IHPSG13_CDLYX1_DUMMY``:

.. code-block:: text

   circuit RSC_IHPSG13_CDLYX1_DUMMY / RSC_IHPSG13_CDLYX1_DUMMY: NoMatch
     pin A / -: Mismatch
     device $3 / -: Mismatch

Missing memory pins
-------------------

The first runs with via and fill cells flattened failed in the 512x16 and 512x32 black boxes.
From the 145th stub on (``VSS!_1`` of the 512x16 memory, l = 0.888 um), every ``VSS!`` stripe had
no resistor in the extracted black box, and the comparer then skipped the top:

.. code-block:: text

   circuit RM_IHPSG13_1P_512x16_c2_bm_bist / RM_IHPSG13_1P_512X16_C2_BM_BIST: NoMatch
     net - / STUB145: Mismatch
     pin - / VSS!_1: Mismatch
     device - / 145: Mismatch
   circuit sigchk_top / SIGCHK_TOP: Skipped

The 116 missing resistors were in the extracted top circuit instead, with one terminal on VSS.
Every ``VSS!`` stripe of these memories runs the full macro height, so its stub left the stripe
sideways at mid-height (y = 95.67 um). The top's Metal5 VSS stripe crosses the memories at exactly
that height, and the Metal4 pads of its Via4 stacks on each ``VSS!`` stripe ended at the stub's
root. The 256x32 memory is shorter, its mid-height misses the Metal5 stripes, and it matched.

A probe reproduced this in 23 s, on a clip of the routed top around one memory (10 um margin) with
the deck in net-only mode. The fix described above keeps every stub in its black box:

.. list-table::
   :header-rows: 1

   * - Probe (one macro, clipped)
     - Stubs drawn
     - Extracted in the black box before
     - Extracted in the black box after
   * - 512x16 in the top
     - 164
     - 144 (20 in the parent)
     - 164
   * - 512x32 in the top
     - 292
     - 256 (36 in the parent)
     - 292
   * - 256x32 in the top
     - 290
     - 290
     - 290
   * - PLL in the top
     - 15
     - 15
     - 15
   * - 512x64 in the partition
     - 548
     - 480 (68 in the parent)
     - 548

Runs
----

Every run below used the stand-in mode (partition as a black box) and the script of commit
54973a9, on one thread each, with the three runs side by side on a machine that also carried
other jobs. Times and peak memory are those of ``/usr/bin/time`` around the deck. Preparation
added about 90 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
     - Deck wall time
     - Peak memory
   * - ``real``
     - real netlists and GDS
     - PASS, ``Congratulations! Netlists match.``
     - 22 min 17 s
     - 2.18 GB
   * - ``bad_swap``
     - top netlist with ``out_data[59]`` and ``out_data[58]`` of ``u_cam0`` swapped
     - FAIL
     - 22 min 2 s
     - 2.16 GB
   * - ``bad_open``
     - GDS copy without the Via2 at (1766.88, 372.96) um
     - FAIL
     - 21 min 18 s
     - 2.31 GB

Earlier runs on the same GDS, before the fix, failed on the two memory black boxes in 18 min 50 s
at 2.2 GB (real input and the swapped pins alike), and two runs with the via or fill cells still
as cells were stopped in the deck's purge after 69 min and 2 h 40 min.

In the passing run the deck compared 63 circuits: the top, the five black boxes (the three
memory types, the PLL and the partition) and the 57 standard cell types that the top uses. The
top circuit matched with these figures:

.. code-block:: text

   own lvs: top sigchk_top: Match, matched 56673 nets, 531 pins, 0 devices, 56587 subcircuits
   own lvs: 63 circuit pairs, 0 not matched, matched in all 59136 nets, 1827 pins, 1438 devices, 56587 subcircuits
   own lvs: PASS

The 56,587 subcircuits are every instance of the top except its fill cells. The 1,438 devices are
counted once per circuit: 994 stub resistors of the black boxes and 444 transistors of the cell
types.

The open (``bad_open``) cuts the pin at (1766.88, 372.54) um off the net
``g_camera[2].u_predictor.hist_largest[22]``, and the report names it:

.. code-block:: text

   own lvs: top sigchk_top: NoMatch, matched 56672 nets, 531 pins, 0 devices, 56584 subcircuits
   circuit sigchk_top / SIGCHK_TOP: NoMatch
     net $76607 / -: Mismatch
     net $78407 / G_CAMERA[2].U_PREDICTOR.HIST_LARGEST[22]: Mismatch
     subcircuit - / REBUFFER13665: Mismatch
     subcircuit - / G_CAMERA_2_.U_PREDICTOR.HIST_LARGEST_22___DFF_P_: Mismatch
   own lvs: FAIL

The swap (``bad_swap``) is different. Each of the two nets runs from a top port through one
buffer to its partition pin, so the swapped netlist has the same graph as the layout, and the
comparer matched every circuit by pairing the two ports crosswise. The run fails because the
deck then holds the top's port names in its strict port mode
(``ERROR : Netlists don't match``). The report lists the pair:

.. code-block:: text

   own lvs: top sigchk_top: Match, matched 56673 nets, 531 pins, 0 devices, 56587 subcircuits
     pin cam0_out_data[58] / CAM0_OUT_DATA[59]: paired under another name
     pin cam0_out_data[59] / CAM0_OUT_DATA[58]: paired under another name
   own lvs: FAIL

The report lines above were read again from the runs' databases with the report of commit
5c657f5.

Partition compare mode
----------------------

One run (``compare``, commit 6aca305) took the partition as its own subcircuit, with its three
512x64 memories as black boxes. Preparation flattened 798,055 via and fill cells into the top and
the partition. The deck then reached its ESD device extraction after 19 minutes and was still in
the first step there (``Extracting diodevdd_2kv ESD device``) 40 minutes later, at about 2.5 GB,
when the one-hour time-out ended it:

.. code-block:: text

   own lvs: deck exit status 124 after 3600 s
   own lvs: FAIL (deck exit status 124)

The partition's inside is therefore not compared by this check. Why that step stalls on the
partition's layout was not looked into. KLayout itself ignored the time-out's TERM and went on
after the deck's wrapper had exited, until it was killed by hand. The script now sends KILL at
the time-out, and a run with ``--timeout 60`` failed with status 137 and left no process behind.

After the PLL's cell in the GDS gained its LEF pins (bb8185c), the check was run again on the
new GDS of the top, alone on one thread, with the script of bb8185c. It passed in 25 min 21 s
at 2.26 GB with the same figures::

    own lvs: top sigchk_top: Match, matched 56673 nets, 531 pins, 0 devices, 56587 subcircuits
    own lvs: 63 circuit pairs, 0 not matched, matched in all 59136 nets, 1827 pins, 1438 devices, 56587 subcircuits
    own lvs: PASS

On the GDS of be9316f, with the kit's cells once (SHA-256 ``4d6f0075f50d41d5``), the check passed
again with the same figures. The deck took 19 min 5 s at 1.91 GB on one thread, beside the
sign-off run of the top's ``drc`` and ``lvs``.

What the check leaves out
-------------------------

- With the partition as a black box, nothing inside the partition is compared. Its own sign-off
  lvs passed on 9c9b730. The top's wiring to each of its 197 signal pins and 36 supply stripes is
  compared.
- The inside of the memories and of the PLL, which has no layout here.
- Whether the pin shapes of the memory and partition GDS lie where their LEF puts them. The
  black boxes are drawn from the LEF, which the router used, not from the GDS.
- A swap of two nets that ends in the same graph is caught only where named top ports anchor it,
  as in ``bad_swap``. Between two unnamed nets of identical surroundings no comparer can see it.
- DRC, antenna rules and soft connections through wells or substrate beyond what the kit's deck
  extracts.
- The fill cells, which hold no devices.
- The stubs are placed from the wiring of the layout being checked, so a stub sits wherever the
  parent levels leave room. A later layout can need other places, and a pin with no room at all
  stops the preparation, which fails the check.
