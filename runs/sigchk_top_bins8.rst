Top placements at BINS = 8
==========================

Runs top-place-3 to top-place-5 placed the checker top in the 3720 x 1860 um outline with the
settled south edge (``sigchk_top_south_edge.rst``), the partition's abstract of the same commit
and 8 threads. Timing is at the slow corner with 5% OCV, ideal clocks and placement parasitics.
Paths into and out of the partitions rest on its abstract and are estimates. Utilization is the
cell area over the rows left in the south strip, the channels and the north margin.

top-place-3 is the baseline on the top RTL of commit 43f7277. top-place-4 is the first narrowed
predictor (commit 29fa5dc), with two registered 20 x 14 multipliers. top-place-5 is the RTL of
commit c9541f8, which gains the bin centres by a small product.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2 (16 bins)
     - top-place-3
     - top-place-4
     - top-place-5
   * - Cells after synthesis
     - 58,330
     - 54,828
     - 40,482
     - 37,582
   * - Flops (clk_chk + hclk)
     - 9,526
     - 8,211
     - 6,666
     - 6,354
   * - Placed cells
     - 73,961
     - 67,902
     - 51,195
     - 47,181
   * - Placed cell area (um2)
     - 1,199,585
     - 1,076,043
     - 838,826
     - 782,801
   * - Utilization
     - 91.6%
     - 82.2%
     - 64.1%
     - 59.8%
   * - Largest legalizer move (um)
     -
     - 959
     - 480
     - 389
   * - clk_chk setup WNS / TNS (ns)
     - -0.85 / -35.5
     - -5.82 / -148.8
     - -0.93 / -10.9
     - -0.17 / -0.83
   * - clk_chk ends failing setup
     - 155
     - 214
     - 56
     - 6
   * - clk_pix, hclk setup WNS (ns)
     - +1.86, +3.26
     - +2.20, +3.04
     - +2.44, +3.31
     - +2.45, +2.99
   * - clk_chk hold WNS (ns), ideal clocks
     - -0.43
     - -0.52
     - -0.49
     - -0.48

The CI run on commit 99e06a2 (top RTL of commit 129bcbb, whose predictor offers the first
color's histogram entry from the largest difference) placed the top as top-place-6: 37,425 cells
after synthesis, 47,015 placed (772,230 um2, 59.0%), clk_chk -0.16 ns at two ends, the same
``lut_q`` reads of camera 0, and hold -0.53 ns.

In top-place-3 the first setup repair reached -0.11 ns before legalizing, and legalizing then
moved cells of predictor 2's multiplier up to 959 um, into the north margin and the strip east of
partition 3. The repair after legalizing ended worse (WNS -5.89 ns, TNS -207.2 ns) and the
placement tool took it back.

The worst path then ran from ``g_camera[2].u_predictor.op_b_scale[2]`` to ``product_b[22]``, a
whole multiplication in one cycle with 1.2 to 1.8 ns gates on the long wires. The narrowed
predictor removes both causes: the multiplications are registered and the strip has room.

In top-place-5 the six failing ends are the tone curve reads of camera 0 into
``g_camera[0].u_predictor.lut_q[10]`` to ``lut_q[15]``::

    6.61 ns  u_lut_mem0.u_macro/A_CLK to A_DOUT[11]
    0.62 ns  three sg13g2_buf_16 to the capture flop
    -0.17 ns slack

The capture flops are not placed at the memory pins. The partition fences its raw read captures
into the channel at its memory pins for this reason. The next step is to do the same for each
``lut_q`` at its ``u_lut_memN``, and the plan's 0.3 ns advance of the memory clock at the tree
remains in hand. The hold misses are memory inputs (17 ``A_DIN`` of ``u_tol_mem`` and one
``A_ADDR`` of a tone curve memory) with ideal clocks, which hold repair after the tree will take. Both stand in the
pending list with these figures.

Scan and checks
---------------

Chain 20 holds the 119 hclk flops and chains 21 to 28 hold 779 or 780 clk_chk flops each. The
floorplan check passes on the placed top, with the slack items pending. Every partition scan
input reaches its partition's own pin (``scan_in[5N + k]`` to ``u_camN/scan_in[k]``).

The hclk chain will not meet the shift rule on port registers as placed. Its flops sit on the
short hclk tree, about 3 ns ahead of the mean clk_test arrival, which the clk_chk registers set,
against 1.2 ns. The clock tree stage will balance the hclk tree to the clk_chk sinks with a
delay at the root of the hclk branch after its clock multiplexer. That costs nothing in
functional mode, since the AHB budgets count from the mean hclk arrival and the hclk crossings
are bounded without clock latency. ``[[timing.offset]]`` on the chain's two end flops remains the
fallback if the balance costs more than its buffers.

PLL lock
--------

The PLL's Liberty gives LOCK a rising-edge arc from REF (1.1, 0.8 and 0.6 ns at 5 fF at the slow,
typical and fast corners). The functional SDC bounds clk_ref into clk_chk (one checker period),
hclk and clk_pix (one period each) with ``set_max_delay -ignore_clock_latency`` and drops the
hold checks. The clk_pix bound covers the partitions' pixel-side reset synchronizers, which
their checker reset also asserts. The arc made REF the clock pin of a register in the shift mode
too, where OpenSTA and the early sign-off run found it unclocked, so the shift SDC now also
defines clk_ref. OpenROAD's ``check_setup`` is clean on the placed top in both modes, and the early
sign-off run passes on ``placed.def`` (SIGNOFF PARTIAL).

OpenSTA also warns that the bound on the PLL's EN, NDIV and MDIV pins names pins that end no
path (STA-1551), because the PLL's view has no check on them. They stay untimed, with the written
reason in the SDC.

Equivalence
-----------

The placed top is proved equal to its RTL in two steps of 7 and 3 s, with the partitions as
boxes (``make equiv LEVEL=sigchk_top``). The direct proof of the placed netlist against the RTL
ended without an answer after 7 to 9 minutes on the commits 29fa5dc and c9541f8. On 29fa5dc
synthesis had dropped the nine constant low bits of each predictor's unreset
``gain_accumulator``, which left 36 registers of the reference without a partner. On c9541f8
the reference holds x from reads past the end of three-entry arrays in ``sigchk_predictor.v``
(``p_ready``, ``m_ready``, ``hist_known``, ``hist_fail``, ``sum_known``, ``square_known``). With
those x free to take any value, 194 points with large cones (up to 5,359 gates), rebuilt by
placement repair, stayed undecided after 7 minutes. Through the synthesized netlist, whose
synthesis stages guide the first step, each step takes seconds.

Nothing after placement was run: no clock tree, routing or extraction.
