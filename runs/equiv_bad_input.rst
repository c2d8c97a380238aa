Equivalence check on a bad netlist
==================================

The equivalence check (``make equiv``) was run once on a copy of the placed partition of
cam-place-7 in which one inverter, ``_2205_``, was replaced by a buffer on the same nets. The
first step, the synthesized netlist against the RTL, passed. The second found the change, named
``_2205_`` as the one cell whose change explains every differing point, and the target failed::

    equiv: proving layout: in/placed.v against in/synth.v, clocks clk_chk clk_pix, at most 600 s
    equiv: FAIL: sigchk_cam layout: NOT equivalent (exit 1) after 18 s

The one-step form of the check had failed the same way on the same kind of change in
cam-place-6 (inverter ``_2200_``), in
34 s. On the unchanged netlists both levels pass.

The slack items of the floorplan check were seen to fail before their pending rows were added,
on cam-place-6 and top-place-3::

    FAIL: hold of clk_chk: worst -0.690 ns, 141 ends failing
    FAIL: setup of clk_chk: worst -5.820 ns, 214 ends failing
