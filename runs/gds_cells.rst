One definition of each cell in the GDS
======================================

The layout writer copies every cell of every GDS file that it is given, and where two files hold
a cell of the same name it appends the second copy to the first. The final stage already read the
kit's cells again in place of their appended copies (``runs/sigchk_top_routing.rst``). The
router's via cells were left. Their names (``VIA_Via1_YY``, ``VIA_via4_5_3000_440_1_7_410_410``
and the like) are the same in the partition's GDS and in the top's own layout, so in the top's GDS
every shape of 16 via cells was there twice, an exact copy in each case.

From this record on, the final stage runs ``scripts/gds_cells.py`` twice. The first pass reads the
kit's files again in place of the kit's cells, as before, and cuts every other cell that holds a
whole number of copies of a source file's content (here the partition's GDS) back to one copy. The
second pass, with ``--check``, changes nothing. It counts the structure records of the written
file and fails on a cell name defined twice, and it fails on any cell whose content is none of
its sources'. Either failure stops the final stage.

Results
-------

The figures come from ``make ci-flow NUM_CORES=8`` from an empty build folder on ee58048 with this
change.

.. list-table::
   :header-rows: 1

   * - Level
     - Before the first pass
     - Written
     - ``--check``
   * - ``sigchk_cam``
     - 199 source cells hold their sources' content once
     - left byte for byte
     - PASS, 217 cells defined once
   * - ``sigchk_top``
     - 207 of 337 source cells hold more, the kit's memory cells and 16 via cells
     - 16 via cells cut from 2 copies to 1, kit cells read again
     - PASS, 247 cells defined once, 240 source cells as their sources

::

    gds_cells: VIA_Via1_YY held 2 copies of its content in build/sigchk_cam/final.gds; one is kept
    gds_cells: 240 cells now hold their sources' content once; build/sigchk_top/final.gds written
    gds_cells: PASS build/sigchk_top/final.gds defines each of its 247 cells once, and its 240 source cells as their sources do

The DEF, netlist and SPEF of both levels do not depend on the step. The sign-off ``drc`` and
``lvs`` of the top read the new GDS in the release runs (``runs/release_1.0.rst``).

Bad inputs
----------

``tests/cases/gds_bad_copies.py`` writes two bad copies of the top's final GDS and runs the check on each
with the final stage's arguments::

    $PYTHON_EXE tests/cases/gds_bad_copies.py build/sigchk_top/final.gds --out DIR --via VIA_Via1_YY -- \
        --top sigchk_top --kit KIT_GDS... --block build/sigchk_cam/final.gds build/sigchk_top/pll130_pins.gds

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - One Metal1 box added to ``VIA_Via1_YY``
     - ``FAIL 1 of 240 cells ... differ from their sources, such as VIA_Via1_YY``
   * - The structure of ``VIA_Via1_YY`` written a second time before the end of the library
     - ``FAIL ... defines 1 cell names more than once, such as VIA_Via1_YY``

A first run of the second case without ``--check`` mended the bad copy and passed it. A second
run with ``--check`` handed the file to KLayout's reader first, which refuses a name defined twice
with an exception, so the check ended with a crash in place of its own failure. The structure
count now comes before the reader. Both cases took 55 s together.

A second ``make ci-flow`` after the layout scripts' calls of the router's own commands moved into
``tools/pnr_hooks.tcl`` reran routing, repair, the final stage and the abstracts of both levels,
and gave the same GDS, DEF, netlist, SPEF, LEF and Liberty of both levels byte for byte.
