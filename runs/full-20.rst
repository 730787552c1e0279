=======================================================================
full-20: the repaired RTL laid out again with the tree's new leaf rules
=======================================================================

Run full-20 lays out the RTL of 212c5ad again, with the tree change of 3f48f36 and the pool and tree changes of full-19's records.
It was one ``make signoff FLOW_THREADS=8`` on a fresh clone of f05d04d, with an empty build folder, an empty home and the lock beside the clone, started at 18:40.
Every check ahead of the sign-off passed (model self-test, the loop, snap and clock-gate reset proofs, the four-state check and its negative case, the scan shift at both clock ratios and its negative case, and the pool check), and the base reached its final report at 20:12 (92 minutes).

The run was given ``SIGNOFF_FLAGS="--record --release"``. Sign-off refuses the pair (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the recipe's three sign-off commands stopped at once and the make run ended with status 2 once both ECO stages and their scan shift checks had passed.
Each level's sign-off was then run by hand in the clone, first with ``--record`` and then with ``--release`` into ``build/signoff-release``, in the order kmr, kmr_eco, kmr_meco.

Causes and fixes
----------------

Development run pool-5 failed sign-off's ``clocks`` group on two items, both from the levelling of the tree's leaves (``runs/full-19.rst``).
The first was a leaf of two free registers 212 um apart that the levelling had weakened to clkbuf_4. Its slew on the estimate was 0.210 ns at ss, just under the 0.21 ns bound, and 154 ps at tt once routed.
The bound is now 0.19 ns on the estimate (3f48f36, ``flow/cts_levels.tcl``).
The second was ``u_stream_in.key_last_q``, a port register alone on a leaf levelled to the latest sink, which sign-off read 0.501 ns after the mean arrival (limit 0.5 ns).
Leaves that drive a port register now step back towards the mean until their port registers are within 0.3 ns of it on the estimate. The step finds the same 57 port registers of ``clk`` that sign-off counts, on 14 leaves, and holds them within 0.295 ns.

The ECO stages now run side by side after the cell patch is made (f05d04d), since both are pinned to four threads. The base took 92 minutes and the metal-only stage, the longer of the two, ended 75 minutes later; in full-19 the stages ran one after the other and the metal-only stage had not ended after three hours.

Verdicts
--------

The last line of each of the six sign-off runs, those with ``--release`` marked:

.. code-block:: text

   SIGNOFF PASS kmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kmr: 30 passed; not applicable: frozen, rebuilt, levels, faults                (--release)
   SIGNOFF PASS kmr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kmr_meco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kmr_eco: 31 passed; not applicable: rebuilt, levels, faults                    (--release)
   SIGNOFF PASS kmr_meco: 31 passed; not applicable: rebuilt, levels, faults                   (--release)

``size`` passed at every level: 32,933 cells in the base, 33,115 in the cell revision and 33,115 in the metal-only revision, buffers and ties aside, against 55,500 (1.5 times the planned 37,000).
The synthesized netlists hold 33,916 and 34,103 cells.

Base
----

From the base's final report (``build/flow/reports/final_summary.rpt``, func mode) and sign-off, against full-19:

==========================================  ==========================  ==========================
Figure                                      full-19 (212c5ad)           full-20 (f05d04d)
==========================================  ==========================  ==========================
setup at ss (sign-off)                      +0.586 ns                   +0.461 ns
hold at ff (sign-off)                       +0.049 ns                   +0.050 ns
blur loop at ss                             +1.623 ns                   +1.935 ns
state registers at ss                       +0.769 ns                   +0.904 ns
``clk`` insertion at ss                     3.119 to 4.072 ns           3.124 to 4.230 ns
``clk`` skew at ss                          0.953 ns                    1.106 ns
tree cells                                  507                         532
clock slew at tt (sign-off)                 157.7 ps                    134.0 ps
port register furthest from the mean (ss)   not read                    0.262 ns (``mout_tdata[3]``)
clock power (sign-off)                      8.85 mW of 111.30 mW        9.21 mW of 111.67 mW
IR drop (sign-off, VSS)                     8.68 mV                     8.71 mV
pool                                        1,091 cells, 8,404.3 um2    1,091 cells, 8,404 um2
utilization without and with the pool       45.69%, 45.81%              45.73%, 45.84%
==========================================  ==========================  ==========================

Every pool check passed, with the worst loop cluster at 37.1 um (``loop_1_5``) and the state cluster at 20.4 um.
The tree has 320 leaves. Its leaves reach their sinks at 3.546 to 4.583 ns at ss on the placement estimate, and after the tree's repair setup is +0.015 ns and hold +0.045 ns at ff on that estimate.
The three worst setup paths at ss are ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][2]`` (+0.461 ns, launch 4.177 ns, capture 3.389 ns), ``u_stream_in.period_count_q[15]`` to ``u_moment.guide_1_q[0][8]`` (+0.654 ns) and ``u_shadow.w_base_q[5]`` to ``u_blur.offset_q[18]`` (+0.688 ns). The worst hold at ff is ``u_lb_key.u_ram_b.select_n_q`` to ``hold_load_q`` (+0.050 ns).
The slowest leaf of the first path (launch 4.177 ns) puts it 0.787 ns behind its capture, so launch minus capture is worse than in full-19. It stays a pending tree target.

Cell revision
-------------

The cell ECO stage (``build/eco/reports/eco_summary.rpt``): 219 cells added, 24 moved, 39 resized and 1,121 removed (the pool), 370 nets rerouted, no routing or antenna violation, stage time 1,941 s at four threads.
Sign-off counts 238 cells added or moved (at most 250). Setup is +0.0023 ns at ss, on ``u_blur.retain_q[1]`` to ``u_blur.state_q[8]`` through the snap and the clamp, hold +0.0293 ns at ff. The blur loop is at +1.158 ns.
The cell revision's state registers keep almost no margin, since the tree puts ``retain_q[1]`` 0.299 ns after its capture.
``make eco-repeat`` passed (``ECO REPEAT PASS: build/eco-repeat equals build/eco``).

Metal-only revision
-------------------

The metal-only stage (``build/meco/eco.log``) bound 220 spares, upsized 5, used 34 spare buffers, 1 port buffer and 2 spare diodes, retired 34 cells and emptied 4 tie nets, changed no cell and rerouted 429 nets, in 3,719 s at four threads.
Its own closing line reads setup -0.007 ns at ss. That is the flow's own mode, which leaves ``scan_en`` free and so times ``scan_in[0]`` into its chain's first flop at the functional period. In func mode the final report reads +0.338 ns (``u_blur.retain_q[1]`` to ``u_blur.state_q[4]``), with the loop at +1.314 ns, and in shift mode +14.629 ns.
In full-19 the same stage was at -1.260 ns on the loop at global route, on a base whose pool had overlapping loop clusters. Here it reads -0.668 ns at global route (flow mode) and the loop's snap takes 220 spares with 5 upsized. The difference between the two bases' metal-only results was not analysed further.
Sign-off (``--record``): setup +0.3383 ns at ss, hold +0.0500 ns at ff, no slew, capacitance, fan-out or antenna violation, 0 cells changed (``goals``), and ``frozen`` passes with the base layers and met5 unchanged.
The loop's chain after the final adder (``make loop-chain``) is four cells on 251.4 um of routed wire in the metal-only form, against 15 cells on 708.6 um in the cell form and four cells on 110.4 um in the base.

The metal-only revision's scan shift simulation passed at both clock ratios (``make eco-metal-scan-sim``, in the recipe).

Clock pins
----------

``make clock-pins`` on the three databases:

.. code-block:: text

   base kmr
   clk -> ctl_clk     hold   ff        0.1337         7  u_shadow.status[3]/Q     u_csr.s_axil_rdata[3]/D
   ctl_clk -> clk     hold   ff        0.2482       597  u_csr.wt[6]/Q            u_shadow.wt_q[6]/D
   ctl_clk pin later than clk pin by up to 0.134 ns (clk -> ctl_clk hold, ctl_clk -> clk setup)
   ctl_clk pin earlier than clk pin by up to 0.248 ns (ctl_clk -> clk hold, clk -> ctl_clk setup)

   cell revision kmr_eco
   clk -> ctl_clk     hold   ff        0.1346         7  u_shadow.status[3]/Q     u_csr.s_axil_rdata[3]/D
   ctl_clk -> clk     hold   ff        0.2486       601  u_csr.wt[6]/Q            u_shadow.wt_q[6]/D

   metal-only revision kmr_meco
   clk -> ctl_clk     hold   ff        0.1322         7  u_shadow.status[3]/Q     u_csr.s_axil_rdata[3]/D
   ctl_clk -> clk     hold   ff        0.2489       601  u_csr.wt[6]/Q            u_shadow.wt_q[6]/D

The setup slacks leave far more room (clk to ctl_clk +10.25 ns at ss, ctl_clk to clk +1.41 ns at ss in the cell revision).
The integration notes now give the smallest of the three: ``ctl_clk`` at most 0.132 ns later than ``clk`` and at most 0.248 ns earlier.

Hand-off and repeats
--------------------

``make views`` wrote and read back the views of all three revisions (``views-kmr``, ``views-kmr_eco``, ``views-kmr_meco``). Each Liberty model was written in a session that loaded only its own corner.
``make eco-repeat`` passed (``ECO REPEAT PASS: build/eco-repeat equals build/eco``).
``make eco-metal-repeat ECO_BUILD=build/eco-repeat`` passed (``ECO METAL REPEAT PASS: build/meco-repeat equals build/meco``). It took its cell patch from the repeat's own folder, whose patched sources equal those of ``build/eco`` file for file and whose metal-only patch equals ``build/meco/patch.tcl`` byte for byte, so that it did not rewrite ``build/eco`` while that revision's sign-off ran.
A first start of the same target without that setting rewrote ``build/eco/src`` while the cell revision's ``--record`` run was in its DRC. It was stopped, ``make eco-src`` wrote the folder again, and it then equalled the repeat's copy file for file. Every check of that run that reads the sources had ended before, and the two ``--release`` runs of the revisions started after it.
