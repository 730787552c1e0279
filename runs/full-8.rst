==============================================
full-8: clean-checkout make signoff of eb76877
==============================================

Run full-8 was one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of eb76877 with an empty build folder and an empty home, 98 minutes in all (5,870 s, of which the proofs about 8 minutes, the flow about 62 and sign-off about 28).
It rebuilt the base from synthesis to GDS, ran the project's own checks (model self-test, both loop proofs, the clock-gate reset proof, the four-state check and its negative case, the scan shift simulation through all eight chains with ``ctl_clk`` equal to ``clk`` and at half rate, and its broken-chain case) and ran ``signoff`` whole.
Every project check passed.
The verdict was SIGNOFF FAIL with 27 checks passing, drc and lvs among them; electrical and clocks failed, and ``runs/signoff.csv`` was written from this run.

::

  FAIL  electrical   17 of 19 items passed, 185 s
          fail slew/func/ss_100C_1v60: 16 pins over; worst u_coef._19759_/B1 0.6058 ns (at most 0.5), u_coef._19478_/A2 0.6058 ns (at most 0.5)
  FAIL  clocks       14 of 16 items passed, 332 s
          fail slew/func/tt_025C_1v80: 192.86 ps (at most 150), u_moment.flags_1_q[6]$_SDFF_PN0_/CLK; 15 of 3765 pins over
  PASS  drc          3 of 3 items passed, 1581 s
  SIGNOFF FAIL kmr (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Run full-7 had passed both checks from the same flow, built in another folder.
The synthesized netlists of the two builds differ in the coefficient unit (same tools, script and RTL; we have not found why), so placement, the clock tree and routing differ as well, and both misses sat close to their limits.

Causes and fixes
----------------

The 16 slew misses are nets of the coefficient unit's reciprocal table.
The post-route repair found 180 misses on the routed database, repaired them and rerouted 1,925 nets, and 16 of the rerouted pins came out over the limit again.
A second round of the same stage on its own result (``route_fix``, 2db628b) rerouted 306 nets and left none; on that database sign-off's electrical, slack, antenna and routing checks passed, and setup was +0.117 ns and hold +0.054 ns at the flow's extraction.

The 15 clock pins are leaves of the ``u_moment.clk_1`` branch whose sinks lie apart.
The worst one read 0.250 ns at ss on the clock stage's placement estimate, under its 0.28 ns bound for extra leaf buffers, and 192.9 ps at tt routed, 0.77 times the estimate.
The bound is now 0.18 ns (2db628b), which adds 64 buffers on 36 leaf nets of full-8's scan database; no routed run has included it yet.

The blur loop read +1.864 ns at ss in the flow's final report, under the plan's 2.0 ns reserve (+2.014 ns in full-7).
Its launch and capture registers sit on different leaf nets of the state gate's branch, so the 5% derate applies to about 0.4 ns of their clock paths that the pessimism removal cannot credit back; the ten state registers now share one leaf net (2db628b), also not yet through a routed run.

Figures
-------

=====================================  ===================================
Figure                                 full-8
=====================================  ===================================
setup at ss (sign-off)                 +0.490 ns, ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][2]``
next two setup paths at ss             +0.524 ns into ``u_lb_guide.u_ram_a.address_q[8]``, +0.546 ns ``u_shadow.w_base_q[7]`` to ``u_blur.offset_q[17]``
hold at ff (sign-off)                  +0.045 ns, ``s_axil_wdata[3]`` to ``u_csr.w_base[3]``
blur loop at ss (flow report)          +1.864 ns, ``u_blur.state_q[2]`` to ``u_blur.state_q[9]``
``clk`` insertion, skew at ss          4.104 to 4.857 ns, 0.753 ns
``clk`` insertion, skew at ff          1.558 to 1.814 ns, 0.256 ns
clock cells                            789 clkbuf_16, 293 clkbuf_4, 90 clkbuf_2, 28 clkbuf_8, 11 clkbuf_1, 124 delay cells, 76 gates
clock power (workload)                 16.00 of 118.27 mW
IR drop                                9.10 mV (0.51%)
cells after routing                    363,701 um2, 45.9% utilization
DRC, LVS                               clean
=====================================  ===================================

The SRAM timing is typical-only at every corner.

After the run, ``make views FLOW_THREADS=4`` in the same clone wrote the base's hand-off views from this database, and each was read back: the GDS (357 cells), the LEF abstract (171 pins, supplies VDD and VSS), the netlists (44,255 instances, and 573,871 with fill and taps), SPEF at ss, tt and ff (43,656 nets, every driver with a load annotated), both SDCs and the three Liberty models (230 arcs, 145 of 169 ports timed).
