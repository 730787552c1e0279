===================================================================================
full-21: a frame start at a line edge repaired, and the loop clusters on free sites
===================================================================================

Run full-21 lays out the RTL of 4b8eaf2, in which a frame start at a line edge no longer sends the old frame's last matte pixels of a row, with the spare stage of 0bcbd35.
It was one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of 0bcbd35, with an empty build folder, an empty home and the lock beside the clone, started at 02:11.
Every check ahead of the sign-off passed (model self-test, the loop, snap and clock-gate reset proofs, the four-state check and its negative case, the scan shift at both clock ratios and its negative case, and the pool check), and the base reached its final report at 04:56 (165 minutes).

The run's first start, a fresh clone of 4b8eaf2 at 00:59, was stopped in its base's detailed routing at 02:06, after CI on df9449d (the same RTL and flow, with the new bench case) had failed the pool check on that placement.

Causes and fixes
----------------

The repair itself is in the windows (4b8eaf2). Each 3x3 window emits a row's last centre on the position after the row's last column.
With a frame start in place of the next line's first pixel, or one cycle later, after the fourth or a later line, the moment unit's last centre travelled on the start position. The apply unit took it there as a last column and emitted its own last centre on the next position, and the shrink/grow unit on the one after.
The output stage drops positions up to the start's own position only, so those two positions were sent, 29 and 30 cycles after the start.
A position with the start mark no longer leaves a last centre for the next position. Past the moment unit such a position only carries centres of the frame before, and at the moment unit it is the new frame's first pixel, whose row has no centre.
The bench case for it is in ``frame_errors`` (df9449d): twelve placements of a start at a line edge of a 12x6 frame, each followed by a frame in full and a blended frame. On the RTL of 5711c5c it fails at its first placement:

.. code-block:: text

   frame_errors     0.31 s  BENCH FAIL matte transfer in cycle 5953 (data 105 user 0 last 0), where the next is entry 7968 (data 981 user 1 last 0) in cycle 5991

The starts one cycle later and in place of the first pixel fail after each of the three rows when run alone; the starts two and three cycles later pass on the old RTL as well, as expected.

The new netlist placed the blur loop a little differently, and the pool check then failed on the first start's placement:

.. code-block:: text

   FAIL pool_groups_compact          every spare within 150.0 um of its island's centre and 40.0 um of its cluster's; not: loop_1_5
   cluster loop_1_5  at  3154.3  1160.5 um, 26 spares within 42.7 um, nearest to  8 loop cells at 13.8 um mean, 16.5 um at most
   cluster state     at  3158.6  1168.0 um, 26 spares within 29.4 um, nearest to  8 loop cells at 11.7 um mean, 20.0 um at most

The centre of ``loop_1_5`` lies 8.6 um from the state cluster's. Legalised together in one pass, the state cluster took the free sites nearest both, and two cells of ``loop_1_5`` went 24 and 32 um up.
On that scan database we tried four ways of keeping the legaliser: cells started one or two sites apart (40.2 and 42.6 um), and the state cluster legalised before the rest (44.9 um) or after it (``loop_1_5`` at 26.3 um, but the state cluster 23 um off its registers, past the 20 um allowed).
The spare stage now puts the 390 loop and state spares straight onto free sites (0bcbd35). The clusters take turns, and each takes the free site nearest its own centre for its next cell, widest first. The legaliser then takes only the unit islands and the ties.
On the same database every pool check passes, with the widest loop cluster at 23.4 um and the state cluster at 30.0 um, and full-21 gives the same figures.

Verdicts
--------

The last line of each sign-off run, the one with ``--release`` marked:

.. code-block:: text

   SIGNOFF PASS kmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kmr: 30 passed; not applicable: frozen, rebuilt, levels, faults                (--release)
   SIGNOFF PASS kmr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kmr_meco: 30 passed; not applicable: rebuilt, levels, faults, record

The base's ``--release`` run was started by hand in the clone as soon as its ``--record`` run had ended. The make run ended at 08:16 with status 0. No ``--release`` run was made of the two revisions, since the metal-only revision's ``--record`` run ended only then.
Sign-off's figures for the base: setup +0.0749 ns at ss, hold +0.0528 ns at ff, 32,933 cells (``size``, buffers and ties aside; 33,916 synthesized), clock power 9.02 mW of 111.61 mW, IR drop 8.70 mV, clock slew 129.2 ps at tt, and the port register furthest from the mean 0.211 ns (``u_stream_in.guide_data_q[6]``, func at ss).
``mutants`` passes at both levels with the two equivalent line-buffer survivors (``runs/mutants.rst``).

Base
----

From the base's final report (``build/flow/reports/final_summary.rpt``, func mode) and sign-off, against full-20:

==========================================  ==========================  ==========================
Figure                                      full-20 (f05d04d)           full-21 (0bcbd35)
==========================================  ==========================  ==========================
setup at ss (final report)                  +0.461 ns                   +0.075 ns
hold at ff (final report)                   +0.050 ns                   +0.053 ns
blur loop at ss                             +1.935 ns                   +1.211 ns
state registers at ss                       +0.904 ns                   +0.835 ns
``clk`` insertion at ss                     3.124 to 4.230 ns           3.196 to 4.210 ns
``clk`` skew at ss                          1.106 ns                    1.015 ns
tree cells                                  532                         535
pool                                        1,091 cells, 8,404 um2      1,062 cells, 8,178 um2
widest loop cluster                         37.1 um (``loop_1_5``)      23.4 um (``loop_3_5``)
utilization without and with the pool       45.73%, 45.84%              45.74%, 45.85%
standard cells                              356,765 um2                 357,380 um2
==========================================  ==========================  ==========================

The loop's box now has 14 tiles with loop cells (15 in full-20), so the pool is one cluster smaller.
The worst setup path at ss is ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][6]`` (+0.075 ns, launch 3.881 ns, capture 3.401 ns), the same start point as in full-20, whose launch leaf is 0.480 ns late.
The blur loop's worst path runs from ``state_q[1]`` to ``state_q[5]`` with 38 cells, ten of them buffers of the repair, and a launch 0.352 ns after the capture.

Routing took longer than in full-20. The first repair round after detailed routing mended 121 slew and capacitance violations with 600 cells new, resized or moved and routed 1,878 nets again in 50 minutes (full-20: 109 violations, 27 minutes). It left 12 violations, so the second round mended them and routed 236 nets in 41 minutes, where full-20's second round had nothing to repair. The third round found nothing.
The flow's own setup figure after these rounds is -0.197 ns, on ``u_lb_key.saved_b_q[8]/SCD``: a scan shift path that the flow mode times at the functional period, which sign-off's modes do not (func holds ``scan_en`` low, shift runs at 40 ns).

Cell revision
-------------

The cell ECO stage (``build/eco/reports/eco_summary.rpt``): 218 cells added, 21 moved, 36 resized and 1,094 removed (the pool), 375 nets rerouted, no routing or antenna violation, stage time 3,483 s at four threads (1,941 s in full-20, when it did not share the machine with the base's sign-off as long).
Sign-off (``--record``) counts 238 cells added or moved (at most 250), with setup +0.0725 ns at ss, hold +0.0472 ns at ff, no slew, capacitance, fan-out or antenna violation, clock power 8.90 mW of 111.42 mW and IR drop 8.69 mV.
In func mode its final report reads +0.073 ns on the base's worst path, with the loop at +0.724 ns and the state registers at +0.205 ns (``u_blur.retain_q[3]`` to ``u_blur.state_q[6]``, 14 cells and 730.7 um of routed wire after the final adder, ``make loop-chain``), against +0.0023 ns on those registers in full-20.
The flow mode's own -0.136 ns is a scan shift path timed at the functional period, as in the base.

Metal-only revision
-------------------

The metal-only stage (``build/meco/eco.log``) bound 220 spares, upsized 4, used 32 spare buffers, 1 port buffer and 2 spare diodes, retired 35 cells and emptied 1 tie net, changed no cell and rerouted 425 nets, in 7,028 s at four threads (3,719 s in full-20). Its fourth routed round found no changed net over the slew or capacitance limit.
Its final report in func mode reads setup +0.075 ns at ss on the base's worst path, hold +0.053 ns at ff, the loop at +0.946 ns and the state registers at +0.589 ns. The loop's chain after the final adder is four cells on 220.0 um of routed wire (``make loop-chain``), against 14 cells on 730.7 um in the cell form and four on 158.0 um in the base.
The flow mode's own -0.356 ns is again a path that sign-off's modes do not time at the functional period.
Sign-off (``--record``): setup +0.0747 ns at ss, hold +0.0526 ns at ff, 33,115 cells, 0 cells changed (``goals``), ``frozen`` passing with the outline, pins and clock tree unchanged, no slew, capacitance or fan-out violation, clock power 9.02 mW of 111.66 mW and IR drop 8.71 mV.
Its scan shift simulation passed at both clock ratios (``make eco-metal-scan-sim``, in the recipe).

Clock pins and views
--------------------

``clock_pins.tcl`` and ``loop_chain.tcl``, the scripts of ``make clock-pins`` and ``make loop-chain``, were run by hand on each revision's build folder in the clone as its stage ended:

.. code-block:: text

   base kmr             ctl_clk pin later than clk pin by up to 0.093 ns, earlier by up to 0.378 ns
   cell revision        ctl_clk pin later than clk pin by up to 0.089 ns, earlier by up to 0.303 ns
   metal-only revision  ctl_clk pin later than clk pin by up to 0.095 ns, earlier by up to 0.376 ns

The integration notes now give the smallest: ``ctl_clk`` at most 0.089 ns later than ``clk`` and at most 0.303 ns earlier (full-20: 0.132 and 0.248 ns).
``make views-kmr``, ``make views-kmr_eco`` and ``make views-kmr_meco`` wrote and read back the views of the three revisions (15 readback lines each), each Liberty model in a session of its own corner.
``make eco-repeat`` and ``make eco-metal-repeat`` were not run on this layout.
