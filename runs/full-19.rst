===========================================================================
full-19: the repaired RTL of 212c5ad, laid out again with all three levels
===========================================================================

Run full-19 is the new layout for three RTL repairs: an abandoned frame whose matte left after two more frame starts, the stale load of a blended start cut off within three cycles, and ``KEY_MISMATCH`` set by the sideband of idle cycles.
It was one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of 212c5ad, with an empty build folder, an empty home and the lock beside the clone, started at 12:08.
The base reached its final report at 14:24 (136 minutes).

The make run stopped at 14:39 with status 2 in ``make spare-check``, the pool check that ``make signoff`` runs before the sign-off:

.. code-block:: text

   FAIL pool_groups_compact          every spare within 150.0 um of its island's centre and 40.0 um of its cluster's; not: loop_1_5
   cluster loop_1_5  at  3152.6  1171.0 um, 26 spares within 42.9 um, nearest to 15 loop cells at 12.2 um mean, 21.5 um at most
   cluster state     at  3150.1  1156.5 um, 26 spares within 37.1 um, nearest to  8 loop cells at  8.8 um mean, 13.9 um at most

Every check before it had passed (model self-test, the loop, snap and clock-gate reset proofs, the four-state check and its negative case, the scan shift at both clock ratios and its negative case).
So that the repaired design is measured at every level all the same, the rest of the ``signoff`` recipe was then run by hand on the same build, with the steps that had passed marked as made:
``make signoff -o model-test -o proof -o xcheck -o xcheck-bad -o scan-sim -o scan-sim-bad -o spare-check FLOW_THREADS=8 SIGNOFF_FLAGS=--record``.
Its verdicts are below; the pool of this layout breaks the plan's 40 um cluster reach by 2.9 um, and no verdict here is a release.

Causes and fixes
----------------

The RTL repairs of 212c5ad are in its commit message. The tests that show each fault are in the bench (``frame_errors``, ``size_change``, ``key_mismatch``, and ``core_reset`` for a collided frame cut by a reset), and each fails on the RTL before 212c5ad.

Pool: cluster ``loop_1_5`` lies 15 um from the state cluster at the east end of the loop's box. Both started as squares of cells six sites apart, which overlapped, and the legaliser pushed their last cells west past the neighbouring clusters. Started three sites apart (commit 554392c, ``flow/spares.tcl``), each cluster takes the free sites nearest its centre on every side. On this run's scan database the worst cluster then spreads 37.1 um and the state cluster 20.4 um, and every pool check passes.

Tree: sign-off's clock slew at tt failed on 28 pins, up to 157.72 ps at ``u_morph.en_3_q`` (limit 150 ps). The 28 pins are the sinks of leaf ``clk_leaf20024``, a clkbuf_16 whose free registers span 315 by 71 um. Free registers' leaves were allowed 400 um, the gated ones 250 um; commit d4c67e1 gives the free registers 250 um as well (``flow/cts_levels.tcl``).

Verdicts
--------

- ``kmr``: SIGNOFF FAIL, 28 checks passed; ``clocks`` failed on the clock slew at tt in both modes (157.72 ps against 150 ps, 28 of 3,816 pins); ``record`` wrote 19 figures. Size (33,916 synthesized cells against the limit of 1.5 times the planned 37,000), bench, equivalence, slack, electrical, power, IR drop, DRC and LVS pass.
- ``kmr_eco``: the recipe runs its sign-off only once the metal-only stage has ended, which was after this record was written, so the same command without ``--record`` was run beside it into a folder of its own (``signoff run signoff/kmr_eco.toml -j 5 --out build/signoff-early/kmr_eco``): SIGNOFF FAIL, 29 checks passed; ``clocks`` failed on the clock slew at tt (153.8 ps, 21 of 3,773 pins, the same leaf), and ``record`` compared with full-18's recorded figures (240 cells changed against 231). Size (34,103 cells), frozen, goals (240 cells added or moved, at most 250), equivalence, bench, slack (+0.1839 ns at ss, hold +0.0461 ns at ff), electrical, DRC and LVS pass.

Base
----

From the base's final report (``build/flow/reports/final_summary.rpt``, func mode) against full-18:

==========================================  ==========================  ==========================
Figure                                      full-18 (73afbb7)           full-19 (212c5ad)
==========================================  ==========================  ==========================
synthesized cells                           33,744                      33,916
setup at ss                                 +0.518 ns                   +0.586 ns
hold at ff                                  +0.051 ns                   +0.049 ns
blur loop at ss                             +1.667 ns                   +1.623 ns
state registers at ss                       +0.824 ns                   +0.769 ns
``clk`` insertion at ss                     3.145 to 3.904 ns           3.119 to 4.072 ns
``clk`` skew at ss                          0.759 ns                    0.953 ns
tree cells                                  497                         507
clock power (sign-off)                      8.82 mW of 111.46 mW        8.85 mW of 111.30 mW
clock slew at tt (sign-off)                 136.6 ps                    157.7 ps
pool                                        1,062 cells, 8,177.8 um2    1,091 cells, 8,404.3 um2
utilization without and with the pool       45.73%, 45.85%              45.69%, 45.81%
==========================================  ==========================  ==========================

The pool grew by one loop cluster (29 cells): the loop's box of 177 cells now cuts into 15 tiles that hold loop cells, against 14.
The three worst setup paths at ss are ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][2]`` (+0.586 ns, launch 3.678 ns, capture 3.320 ns), the same to ``u_morph.column_q[0][7]`` (+0.624 ns) and ``u_shadow.w_base_q[2]`` to ``u_blur.offset_q[16]`` (+0.665 ns); the worst hold at ff is ``s_axil_wdata[18]`` to ``u_csr.w_gain[2]`` (+0.049 ns).
The loop's chain after the final adder (``flow/loop_chain.tcl``) is five cells on 140.1 um of routed wire: the adder's xor2_4, a buf_4 and a buf_2 of the repair, the clamp's or2_2, the data gate's inv_1 and nor2_1.

Cell revision
-------------

The cell ECO stage (``build/eco/reports/eco_summary.rpt``): 216 cells added, 26 moved, 39 resized and 1,120 removed (the pool), 365 nets rerouted, no routing or antenna violation, stage time 2,576 s at four threads beside the base's sign-off.
Its final report: setup +0.184 ns at ss, hold +0.046 ns at ff, blur loop +1.132 ns; the three worst setup paths are ``u_blur.retain_q[3]`` to ``u_blur.state_q[4]``, ``[2]`` and ``[9]`` (+0.184, +0.191 and +0.206 ns, launch 3.600 ns, capture 3.309 ns), through 15 cells of the snap and the clamp after the final adder on 705.7 um of routed wire.

Clock pins
----------

``flow/clock_pins.tcl`` (``make clock-pins``, a later commit's report, run on this run's databases) reads the register paths between the two clocks in func mode with propagated clocks and the constraints' uncertainty:

.. code-block:: text

   base kmr
   clk -> ctl_clk     setup  ss       10.3473         7  u_shadow.status[1]/Q     u_csr.s_axil_rdata[1]/D
   clk -> ctl_clk     hold   ff        0.0690         7  u_shadow.status[3]/Q     u_csr.s_axil_rdata[3]/D
   ctl_clk -> clk     setup  ss        1.6841       597  u_csr.enable/Q           u_moment.guide_1_q[0][8]/D
   ctl_clk -> clk     hold   ff        0.3561       597  u_csr.clear_mask[4]/Q    u_shadow.status[4]/D
   ctl_clk pin later than clk pin by up to 0.069 ns (clk -> ctl_clk hold, ctl_clk -> clk setup)
   ctl_clk pin earlier than clk pin by up to 0.356 ns (ctl_clk -> clk hold, clk -> ctl_clk setup)

   cell revision kmr_eco
   clk -> ctl_clk     hold   ff        0.0691         7  u_shadow.status[3]/Q     u_csr.s_axil_rdata[3]/D
   ctl_clk -> clk     setup  ss        1.3530       601  u_csr.enable/Q           u_moment.guide_1_q[0][8]/D
   ctl_clk -> clk     hold   ff        0.3499       601  u_csr.snap[2]/Q          u_shadow.snap_q[2]/D

A ``ctl_clk`` pin later than ``clk`` by ``d`` takes ``d`` from the hold slack of ``STATUS`` into the read data, so the block tolerates ``ctl_clk`` at most 0.069 ns late and 0.350 ns early (the cell revision's new field into its shadow), with the 0.05 ns hold uncertainty kept.

Metal-only revision
-------------------

The metal-only stage (``build/meco/eco.log``) bound 220 spares to the patch's cells, moved 4 endpoints and 1 port, drove 10 nets anew, retired 34 cells and emptied 4 tie nets, all by metal, and changed no cell.
Its setup at ss went from +0.025 ns on the placement estimate to -1.260 ns at global route, then -0.508 ns after the first routed mending round and -1.116 ns after the second; hold stayed at +0.049 ns at ff.
On full-18's base the same stage (trial meco-22) ended at +0.517 ns, so the metal-only snap's routing cost depends on the base far more than the plan's 0.3 ns reserve on the state registers allows (+0.769 ns here).
The stage had not ended, and its sign-off had not run, when this record was written.

The cell revision's scan shift simulation (``make eco-scan-sim``, in the recipe) passed at both clock ratios. Not run on this layout: ``--release`` on any level, ``make eco-repeat``, ``make eco-metal-repeat``, the metal-only revision's scan shift and ``make views``.

Development run pool-5
----------------------

pool-5 lays the base out again from this run's scan database with the pool change (554392c) and the tree change (d4c67e1), at six threads beside this run's revisions (``make spare-check backend route-png``).
Every pool check passes. The tree has 320 leaves against 298, and its leaves reach their sinks at 3.546 to 4.583 ns at ss on the placement estimate (full-19: 3.494 to 4.513 ns).
Its final report (func mode): setup +0.503 ns at ss, hold +0.052 ns at ff, blur loop +1.998 ns, state registers +0.952 ns, ``clk`` at 3.093 to 4.190 ns at ss with 1.097 ns of skew, 530 tree cells, utilization 45.71% without the pool and 45.83% with it. The worst setup paths are ``u_shadow.w_base_q[2]`` to ``u_blur.offset_q[18]`` and ``[17]`` (+0.503 and +0.506 ns, launch 3.903 ns, capture 3.350 ns) and ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][2]`` (+0.540 ns).
Sign-off's ``clocks``, ``slack`` and ``electrical`` groups alone on it (``signoff run signoff/kmr.toml -j 6 --only clocks,slack,electrical``): slack and electrical pass (setup +0.5032 ns, hold +0.0521 ns), and ``clocks`` fails on two items:

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/clk: 0.50082 ns (at most 0.5), u_stream_in.key_last_q$_SDFF_PN0_/CLK at 4.058, mean 3.557; 1 of 57 port registers over
   fail slew/func/tt_025C_1v80: 153.97 ps (at most 150), u_coef.enable_q[3]$_SDFF_PN0_/CLK; 2 of 3816 pins over

The 250 um leaves took the 28 pins of full-19's worst leaf under the limit, but two pins of another leaf remain over it, and the later tree put one port register 0.5008 ns from the mean arrival. The tree change is therefore not enough: the leaves need a limit read from their load or from the tt slew itself, not their span alone.
