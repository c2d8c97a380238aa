Release 1.2
===========

Release 1.2 is commit 0c51f04. It fixes the partition's handling of a record link held off past
an overwrite by a functional ECO on the routed partition of release 1.1, and signs both levels off
again. The frozen design of release 1.1 still builds from the repository byte for byte, and the
ECO changes it: ``make eco-src`` applies the RTL and bench patch in ``eco/sigchk_cam.patch`` to a
copy of the sources, and ``make eco-flow`` runs the ECO stage (``flow/eco_overwrite.tcl``) on the
frozen partition's database and builds the top's GDS and views around the changed partition. The
delivered design is the ECO's, signed off by ``signoff/sigchk_cam_eco.toml`` and
``signoff/sigchk_top_eco.toml``.

Cause
-----

Release 1.1's ``overwrite`` run showed that the partition breaks the interface rule (Interface,
Record pair on the link): a pair lost its late mark when the next pair started before its last
word was buffered, a buffered last word could take the mark of the next pair, a pair whose header
had the overrun bit could get the late mark as well, and ``sts_overrun`` pulsed once for each
overwrite seen and once for each dropped row. A review of the first fix found three more misses,
present since release 1.0 (Design review, Review of the overwrite handling in the pairing unit):
an overwrite in the cycle in which a pair starts was lost (P1, serious, shown to send a pair
unmarked with overwritten words), a raw overwrite in the cycle in which a row is queued was lost
(P3), and a pair that starts in the cycle in which its row is dropped was counted twice (P2).

Change
------

The pairing unit alone changes (Plan, Overwrite ECO). The header's overrun bit marks the pair,
``header_out`` follows the header to the link register, the late mark is kept in ``pair_hit``
until the pair's last word is buffered, a pair is judged at its start with the overwrites of that
cycle, a queued row takes the latest raw overwrite with that cycle's included, and a five-bit
count owes one pulse for each marked pair and each dropped pair, with a dropped row's count added
from ``dropped_pairs`` a cycle later. The bench gains the ``overwrite_again``, ``drop`` and
``overwrite_at_start`` runs and a 256 x 1281 frame in ``limits`` (``runs/bench_partition.rst``).

.. image:: sigchk_cam_eco.png
   :width: 300
   :alt: The ECO'd partition, new gates in red, new flops in yellow, buffered copies in cyan

.. image:: sigchk_cam_eco_pairing.png
   :width: 600
   :alt: The strip between the memories where the pairing unit and most new cells stand

Size of the ECO
---------------

The ECO stage lists every added, removed and reconnected cell with a comment on each group, and
checks each frozen cell and pin that it edits against what it expects. Figures from sign-off's
``frozen`` check and the stage's report (``build/sigchk_cam_eco/eco_size.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Cells added
     - 164: 135 gates, 19 buffered copies of signals and 10 scan flops
     - at most 180
   * - Cells removed
     - 11 (the gates that marked buffered last words, the old next-state gates of ``pair_hit``
       and ``overrun_event``, and four gates that fed only those)
     -
   * - Cells resized
     - 0
     -
   * - Cells moved
     - 0 (the stage checks every frozen cell's place and orientation, and sign-off's ``frozen``
       check agrees)
     - 0
   * - Nets rerouted
     - 113 nets lose their wires and are routed again by the stage, 557 by sign-off's count,
       which also counts the neighbours that the router touched
     -
   * - Fillers
     - 246 removed where new cells went, 79 added in the gaps left
     -
   * - Utilization of the rows
     - 61.6% before, 61.95% after
     - at most 62%

The new flops sit on existing leaves of the ungated checker clock, each on a leaf with room under
the fanout limit of 8, beside that leaf's sinks, and are stitched into chain 1 behind
``pair_hit`` (899 flops, 889 before). Most leaves in the pairing strip were full, so the flops
stand 180 to 340 um from the logic that they feed. A first placement beside the logic put them
on far leaves, and sign-off's clock check failed on the leaf slew (379 ps at the typical corner,
limit 150 ps); a flop once took its reset from a link-buffer flop whose reset pin is tied high,
which the equivalence check found. Both were fixed in the stage.

Steps and verdicts
------------------

The clone was made on 2026-12-25 at 01:56 UTC from 0c51f04 and run with only ``PATH``,
``PDK_ROOT``, ``PYTHON_EXE``, ``FLOW_HOME`` and ``LANG`` set and an empty ``HOME``::

    make signoff

STEPS

Before and after
----------------

RELEASE_TIMING

Hand-off
--------

HANDOFF

Open items
----------

OPEN
