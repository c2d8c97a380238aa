Partition placement: the raw update across the memory stack
============================================================

Runs cam-place-1 to cam-place-5 of ``runs.csv`` placed the full camera partition (BINS = 16)
in its 897.6 x 1440 um outline at the slow corner (1.08 V, 125 C) with the functional SDC, 5%
OCV and the setup uncertainty, with ideal clocks and placement parasitics. WNS and TNS in the
table are those of clk_chk, the only clock that failed. Hold is with ideal clocks and only shows
the SRAMs' input hold before the clock tree. Overflow is the global placer's, since nothing is
routed yet.

First placement
---------------

The first run missed clk_chk by 1.65 ns. Every failing endpoint was a bit of
``raw0_write_data`` or ``raw1_write_data``::

    raw0_write_data[44]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.10    8.75   -1.65 (VIOLATED)

The path starts at the raw update's registers in the channel between ``u_raw_mem0`` and
``u_raw_mem1``, runs to the raw statistics engine's drain multiplexer north of the memory
stack, through the update's adder and back down to the memory pin registers in the channel. The
stack is closed to vertical routes on Metal1 to Metal4, so both crossings go round it through the
column, about 1 mm of wire in one cycle. The drain word reaches the update unregistered
(``drain_index`` out, ``drain_word`` back in the same cycle).

Fence trials
------------

Fencing the raw update, the pairing and the pin registers into the channel and the column made
things worse (-6.2 to -7.5 ns). The pairing alone holds about 56,000 um2 of cells, the channel
and column together about 120,000 um2 of rows, and the adder still sat beside the drain
multiplexer. The scan swap also dropped the swapped flops from the fence, and the legalizer
moved repair cells that belonged to no group out of the fence, up to 640 um, until
``join_fences`` added them.

The flow's platform copy of the 512x64 SRAM Liberty limits ``A_DOUT`` to 6.4e-14 pF, where the
kit's gives 0.064 pF, so every read pin showed a capacitance violation and got a buffer. The flow
now takes the SRAM views from the kit.

What stayed
-----------

Only the raw read captures (``raw0_read_q``, ``raw1_read_q``) and the raw memories' tie cells are
fenced into the channel, so that each read is captured at the macro pins. The write data and
address registers are left free, and the placer puts them near the update logic, a full cycle
from the memory pins. Timing is repaired once before and once after legalizing, since the first
repair alone was taken back by the tool in two runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_chk WNS (ns)
     - TNS (ns)
   * - cam-place-1
     - no fence
     - -1.65
     - -58.0
   * - cam-place-2
     - update, pairing and pin registers fenced
     - -7.50
     - -389.5
   * - cam-place-3
     - kit SRAM views, pin registers fenced with the column
     - -0.69
     - -15.5
   * - cam-place-4
     - read captures fenced, repair before and after legalizing
     - +0.22
     - 0
   * - cam-place-5
     - same flow on the RTL of commit 243e360
     - +0.30
     - 0

clk_pix meets in every run (worst +2.28 to +2.42 ns).

Open
----

The round trip through the drain multiplexer remains in the RTL. It meets at placement now, but
with 0.3 ns to spare before the clock tree, and it is the first path to watch after the tree. A
register on ``drain_word`` at the statistics engine's output would remove one crossing.
The early sign-off run on ``placed.def`` of cam-place-5 passes lock, sdc, constrained and
exceptions (SIGNOFF PARTIAL). Routing, the clock tree and extraction were not run.
