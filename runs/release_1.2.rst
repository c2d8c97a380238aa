Release 1.2
===========

Release 1.2 is commit 7ca869e. It fixes the partition's handling of a record link held off past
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

The clone was made on 2026-12-25 at 02:45 UTC from 7ca869e and run with only ``PATH``,
``PDK_ROOT``, ``PYTHON_EXE``, ``FLOW_HOME`` and ``LANG`` set and an empty ``HOME``::

    make signoff

.. list-table:: Steps of ``make signoff`` on 7ca869e
   :header-rows: 1

   * - Step
     - Result
   * - Flow of both frozen levels to GDS and fill, with the floorplan, layout and PLL checks
     - passed
   * - Frozen files against release 1.1 (``make check-frozen``)
     - passed: ``final.v``, ``final.def`` and ``fill.gds`` of both levels equal release 1.1's
       (``sigchk_cam`` final.v eda7a6be50cc7fc6, final.def 8ef6402eb172a733, fill.gds
       beb9ba25438cf0fa)
   * - ECO flow: patched sources, patched synthesis, ECO stage, final, fill, abstract and checks
       of the partition; final, fill, floorplan and PLL checks of the top around it
     - passed
   * - Flat timing, fill timing estimate, scan shift, netlist four-state check on the ECO'd levels
     - passed
   * - Equivalence of the frozen partition and top with their RTL, and of the ECO'd partition
       with the patched RTL
     - passed
   * - Sign-off run of ``sigchk_cam_eco``
     - SIGNOFF PASS, 30 passed
   * - ``--release`` run of ``sigchk_cam_eco``
     - SIGNOFF PASS, 30 passed
   * - Sign-off run of ``sigchk_top_eco``
     - SIGNOFF PASS, 31 passed (drc with the kit's extra rules and density, 2,998 s)
   * - ``--release`` run of ``sigchk_top_eco``
     - SIGNOFF PASS, 31 passed

The verdict lines::

    SIGNOFF PASS sigchk_cam_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS sigchk_cam_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS sigchk_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS sigchk_top_eco: 31 passed; not applicable: lock, rebuilt, faults

``lock`` is not applicable in a clone outside the project's folder, where the locked limits are
not at hand; the main checkout's ``signoff lock`` compares them. Some lines of the partition's
runs::

    PASS  frozen       7 of 7 items passed, 172 s
            note: placement: frozen.except allows 11 changes
            note: clock_tree: frozen.except allows 10 changes
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed

and of the top's::

    PASS  frozen       19 of 19 items passed, 403 s
    PASS  levels       1 of 1 items passed, 0 s
            sigchk_cam: build/signoff/sigchk_cam_eco/report.json says PASS
    PASS  record       18 of 18 items passed

The partition's bench passed its 12 runs on the RTL and at gate level on the synthesized and the
final netlist. Its coverage is 100% of lines (711 of 711) and branches (305 of 305), and the
mutant draw caught 28 of 30 and 19 of 20. The top's bench passed its 12 runs with the patched
partition, with 99.25% of lines, 98.50% of branches, 29 of 30 and 16 of 20. The ECO goals hold
(0 cells moved, 164 added of at most 180). Static drop is 0.047% at the partition and 0.043%,
with VDDA 0.092%, at the top.

The run ended after 84.6 minutes with::

    14 passed, 0 failed

The top's normal run ran the kit's density deck on the filled top with the ECO'd partitions in
it, with no marker::

    Activ      Density % = 37.73%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 19.36%  [Min = 15.00%]
    Metal1     Density % = 42.99%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 36.10%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 39.92%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 38.48%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 41.85%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 40.26%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 43.45%  [Min = 25.00%,  Max = 70.00%]

The ECO'd files of this clone equal those that the main checkout built from the same sources
(partition ``final.v`` b3cf3da6279437b1, ``final.def`` 6426b989aef67028, ``fill.gds``
678f8682885b55ef; top ``fill.gds`` b154ec188db9c0c4), so the ECO stage repeats byte for byte.

The frozen top's own DEF is unchanged byte for byte, and sign-off's frozen check refuses a start
whose bytes equal the final layout's (``frozen.start is the final layout itself``, seen in a first
run of this release). Its start is therefore release 1.1's top layout written as a database from
that DEF (``build/sigchk_top_eco/frozen_start.odb``), and the check then compares all 19 kinds of
the table with it.

Before and after
----------------

Sign-off's timing of the ECO'd partition, and flat timing and the grounded-fill estimate with the
ECO'd partition in all four places, against release 1.1 (``runs/release_1.1.rst``). The top's
own layout and netlist did not change, and neither did its sign-off figures.

.. list-table:: Before and after, ns (grounded figures are estimates)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Partition setup, hold (sign-off, worst mode and corner)
     - +0.581, +0.076
     - +0.530, +0.075
   * - Top setup, hold (sign-off)
     - +0.278, +0.099
     - +0.278, +0.099
   * - Flat setup, slow; hold, fast (both modes, ``make flat-timing``)
     - +0.199, +0.080
     - +0.199, +0.080
   * - Fault outputs from the PLL edge: setup slow, hold fast
     - +0.186, +1.497
     - +0.186, +1.497
   * - clk_chk insertion, slow, over all sinks
     - 2.457 to 3.515 over 21,420 sinks
     - 2.458 to 3.515 over 21,460 sinks
   * - Flat with the fill grounded: setup, hold
     - +0.120, +0.096
     - +0.120, +0.095
   * - Fault outputs with the fill grounded, setup
     - +0.123
     - +0.123
   * - clk_chk insertion with the fill grounded
     - 3.528
     - 3.528
   * - Partition in the flow's timer (``make fill-timing``): setup, hold, final and grounded
     - +0.579, +0.080; +0.574, +0.096
     - +0.503, +0.075; +0.468, +0.083
   * - Partition power on its own workload
     - 33.863 mW
     - 33.961 mW
   * - Top power on its workload
     - 164.155 mW
     - 164.546 mW

Every slack stays positive in both modes at the slow, typical and fast corners, and the insertion
stays under 5.1 ns. The partition's worst setup slack fell by 0.051 ns; which path sets it was
not examined. The paths through the new logic keep +0.44 ns of setup and +0.35 ns of
hold in the flow's timer (``build/sigchk_cam_eco/eco_paths.rpt``). The 40 new sinks (ten in each partition) are the only change in the clk_chk
tree.

Hand-off
--------

``make handoff`` (24 s) and ``make handoff-check`` (18 s) then ran in the same clone, and both
ended with exit status 0. The manifest names commit 7ca869e8bafb (clean), holds the 35 views and
compares each with release 1.1's (``runs/release_1.1_views.sha256``)::

    since      release 1.1: 19 views the same, 16 changed, 0 new

.. list-table:: Views against release 1.1
   :header-rows: 1

   * - Changed
     - The same, byte for byte
   * - ``sigchk_cam.gds``, ``sigchk_cam.v``, ``sigchk_cam_{slow,typ,fast}.lib``,
       ``sigchk_cam_{slow,typ,fast}.spef``; ``sigchk_top.gds``; ``sigchk_top_{slow,typ,fast}.lib``;
       the partition's plain SDC at the typical and fast corners in both modes
     - ``sigchk_cam.lef``; ``sigchk_top.v``, ``sigchk_top.lef``, ``sigchk_top_{slow,typ,fast}.spef``,
       ``sigchk_top.{func,shift}.{slow,typ,fast}.sdc``; the partition's plain SDC at the slow corner
       in both modes; the PLL's five views

The partition's DEF is not a hand-off view; it changed with the ECO, and the top's DEF did not
(sign-off's frozen check). The views differ from the list that the change predicted in two ways.
The top's Liberty is written again with the partition's new timing views, so it changes with them. The
partition's plain SDC at the typical and fast corners names another port register as the
reference pin of its port budgets, chosen from the clock arrivals at the port registers, which
the new sinks on the clock leaves moved. The budgets' values are unchanged (the diff against
release 1.1's file shows only the reference pins). ``make handoff-check`` passed every check: the GDS
of each level against its LEF, the top's Liberty at three corners, and each level, mode and corner
read on the committed constraints and on the plain SDC with 954, 542, 384 and 118 port checks and
0.0 ps between them.

Open items
----------

- The frozen configurations stay open on their rows in ``signoff/pending``, because the frozen
  RTL still breaks the overwrite rule. They were not run in this release's ``make signoff``; their
  last runs are those of release 1.1.
- Review row P4 (a cancel in the cycle in which a row of the same frame is queued is lost) is
  outside the overwrite rule and waits for an RTL change of its own. It was shown at unit level
  only. Rows P5, P6, P11 and P13 are gaps of the interface and the bench's model, listed and not
  changed here. No run reaches a drop in the cycle of a pair's start or a raw overwrite in the
  cycle of a row's queueing, whose fixes rest on the review and the proof of equivalence.
- ``overwrite_at_start`` hits the start cycle through one delay of its sweep and one clock
  phase, so a change of the pairing's latency could move it off the window.
- Survivors of the mutant draws: 20 and 26 of the whole draw and 100 of the control draw at the
  partition, 0 of the whole draw and 98, 101, 102 and 108 of the control draw at the top (the
  frozen top's 0, 97, 100, 101 and 108). All but 98 are argued from the RTL to change no output;
  98 acts only while the link is more than two output rows behind, which no top run reaches.
- The top's bench takes about 50 s, above the 40 s after which gate-level simulation and mutants
  slow down; the shorter workload that would have brought it near 38 s was not kept.
- The PLL's cell holds only its pins, the top's drc and lvs take the partitions, memories and
  PLL as black boxes, and the grounded-fill figures are estimates (sign-off's extraction does not
  see the fill).
