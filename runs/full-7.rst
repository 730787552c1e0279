================================================
full-7: clock tree, extraction rules and slew
================================================

Run full-7 built the RTL of 29dd9cf (the blur loop's final adder and clamp kept as modules of their own) with the flow of 560b67a, from synthesis to GDS on eight threads, and ran ``signoff`` whole.
Its verdict was SIGNOFF FAIL with 27 checks passing, drc and lvs among them.
electrical and clocks failed only on their pending rows, since nothing failed under them any more, and record failed because the figures moved; the rows were removed in eb76877.

Clock tree
----------

In run full-6 the tree builder clustered the sinks and built a three-level H-tree over the clusters.
Its last level left one ``clkbuf_16`` driving up to twelve leaf buffers across about 1,000 x 900 um, 0.95 ns at ss on the placement estimate and 0.69 ns routed, and the levelling strung up to 16 ``clkbuf_16`` behind each early leaf, most of them on the small ``ctl_clk`` tree, which arrived over 3 ns before ``clk``.
We tried the builder's own options on full-6's scan database first, judging each by the worst tree input slew at ss and the skew after levelling: a buffer distance of 300 um, five static H-tree levels, three clustering levels and smaller clusters (8 sinks, 40 um) all left the 0.95 ns nets in place, and cloning the drivers of slow tree nets moved the load one level up (1.28 ns at the root).
Gate cloning, with each gate copy placed among at most 10 or 20 of its registers, left 0.5 ns on the gate outputs and 1.2 to 2.4 ns of skew.
The tree that the flow now builds has no sink clustering, a buffer half way along the wire from the port buffer to the root, a ``clkbuf_8`` for each group of far sinks that still see more than 0.28 ns at ss, four ``clkdlybuf4s50_2`` at the ``ctl_clk`` root, and delay cells in front of each early leaf's own driver.

=========================================  =============================  =============================
Figure                                     full-6                         full-7
=========================================  =============================  =============================
``clk`` insertion at ss (flow report)      3.503 to 4.187 ns (0.684)      4.135 to 4.849 ns (0.713)
``clk`` insertion at ff                    1.414 to 1.662 ns (0.248)      1.558 to 1.809 ns (0.251)
``ctl_clk`` insertion at ss                4.183 to 4.267 ns              4.886 to 4.981 ns
tree buffers                               1,639 clkbuf_16, 87 clkbuf_2,  806 clkbuf_16, 334 clkbuf_4,
                                           28 clkbuf_4, 19 clkbuf_8,      78 clkbuf_2, 33 clkbuf_8,
                                           5 clkbuf_1                     8 clkbuf_1
delay cells                                5 clkdlybuf4s18_1              80 clkdlybuf4s50_2,
                                                                          58 clkdlybuf4s25_2,
                                                                          6 clkdlybuf4s18_1
clock gates                                76 sdlclkp_4                   76 sdlclkp_4
clock power, workload activity (sign-off)  22.28 of 124.64 mW             16.27 of 118.69 mW
worst tree pin slew at ss (sign-off)       0.691 ns, 46 pins over 0.5     0.352 ns (an SRAM address
                                                                          pin), 0 pins over
clock pin slew at tt (sign-off)            160.1 ps, 7 pins over 150      138.5 ps, 0 pins over
port skew, ``clk`` at ss (sign-off)        0.102 ns                       0.145 ns
=========================================  =============================  =============================

Insertion grew by about 0.6 ns, since the tree without clusters is one level deeper, and the skew over every register and SRAM clock pin stayed at about 0.7 ns at ss.
The clock network's share of the logic's power fell from 51% to 43%.

Data slew
---------

The 14 slew misses of full-6 in the coefficient unit were nets of the reciprocal table, for example ``u_coef._1836_`` (a ``nand2_1`` with three loads over 62 um of half perimeter and 40 fF of routed wire, three times its estimate), which detour around the densest part of the unit.
The post-route repair extracted them with the platform's single nominal rule set, which read about 7% less slew at ss than sign-off's maximum-RC rules, so they sat under its 20% margin.
Read with the kit's maximum and minimum rules, full-6's database gave exactly sign-off's misses, and the repair, the final parasitics and the final report now use those rules (6555065).
In full-7 the routed database had 186 slew and capacitance misses before the repair stage and none after it; sign-off found none.
The three antenna diodes of full-6 sat on the slow tree nets and went with them.

Worst paths at sign-off
-----------------------

From sign-off's ``setup.rpt`` and ``hold.rpt`` in ``func``:

====================  =========================================================================================  ========
Check                 Path                                                                                       Slack
====================  =========================================================================================  ========
setup, ss             ``u_stream_in.period_count_q[15]`` to ``u_lb_guide.u_ram_b.u_request_gate`` (gate enable)  +0.329
setup, ss             ``u_shadow.w_base_q[7]`` to ``u_blur.offset_q[18]``                                        +0.389
setup, ss             ``u_stream_in.period_count_q[15]`` to ``u_moment.guide_1_q[0][2]``                         +0.397
hold, ff              ``u_apply.older_offset_q[2][0]`` to ``u_apply.u_window.row_current_q[5]``                  +0.050
blur loop, ss         ``u_blur.state_q[9]`` to ``u_blur.state_q[5]`` (flow report, sign-off's rules)             +2.014
====================  =========================================================================================  ========

The blur loop lost 0.355 ns against full-6's database read with the same rules (+2.369 ns).
Its data path grew from 9.986 to 10.465 ns, of which the kept module boundaries around the final adder and the clamp are the only change to its logic (placement changed too), and the capture register's clock arrives 0.44 ns before the launch register's (0.40 ns in full-6).

Not checked
-----------

The SRAM timing is typical-only at every corner.
The flow's own final report times the scan paths at the core clock, where the worst is -0.174 ns on a shift path into ``u_lb_offset.u_ram_b.select_n_q``; sign-off times them in ``shift`` at 25 MHz, where they pass.
