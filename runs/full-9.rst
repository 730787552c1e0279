==============================================
full-9: clean-checkout make signoff of 1332a03
==============================================

Run full-9 was one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of 1332a03 with an empty build folder and an empty home, 95 minutes in all.
It rebuilt the base from synthesis to GDS with the two post-route repair rounds and the clock stage of 2db628b, ran the project's own checks and ran ``signoff`` whole.
Every project check passed: the model self-test, the loop proofs of both revisions and their negative copies, the clock-gate reset proof (26 proved, 50 exempt) and its negative copies, the four-state check and its negative case, and the scan shift through all eight chains with ``ctl_clk`` equal to ``clk`` and at half rate, with its broken-chain case.

Sign-off passed every check it ran, but its verdict was SIGNOFF FAIL on two items of the pending list, which no longer failed::

  FAIL  electrical   19 of 20 items passed, 155 s
          fail pending/slew/*: nothing fails under the pending row kmr:electrical:slew/*: remove the row
  FAIL  clocks       16 of 17 items passed, 207 s
          fail pending/slew/*: nothing fails under the pending row kmr:clocks:slew/*: remove the row
  PASS  drc          3 of 3 items passed, 1108 s
  SIGNOFF FAIL kmr (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The two rows were removed from ``signoff/pending``, and ``signoff run signoff/kmr.toml`` was run again on the same build folder, with nothing rebuilt::

  PASS  electrical   19 of 19 items passed, 157 s
  PASS  clocks       16 of 16 items passed, 209 s
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS kmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` comes from the first run (``--record``); the second found its figures within 2% of it.

Before and after
----------------

Both misses of full-8 were closed by 2db628b, which this was the first clean run to include.

=====================================  ====================================  ====================================
Figure                                 full-8 (eb76877)                      full-9 (1332a03)
=====================================  ====================================  ====================================
data slew at ss                        16 pins over 0.5 ns, worst 0.606 ns   none over, worst 0.388 ns (SRAM address)
clock slew at tt                       15 pins over 150 ps, worst 192.9 ps   none over, worst 134.1 ps
setup at ss (sign-off)                 +0.490 ns                             +0.550 ns
hold at ff (sign-off)                  +0.045 ns                             +0.050 ns
blur loop at ss (flow report)          +1.864 ns                             +1.963 ns
``clk`` insertion at ss                4.104 to 4.857 ns (0.753 ns)          4.210 to 4.739 ns (0.530 ns)
``clk`` insertion at ff                1.558 to 1.814 ns                     1.567 to 1.763 ns (0.196 ns)
clock cells                            789 clkbuf_16, 124 delay cells        764 clkbuf_16, 157 delay cells
cells after routing                    363,701 um2                           364,186 um2, 45.9% utilization
power (workload)                       118.3 mW                              118.2 mW
IR drop                                9.10 mV (0.51%)                       9.09 mV (0.51%) on VSS
DRC, LVS                               clean                                 clean
=====================================  ====================================  ====================================

The second repair round took the coefficient unit's reciprocal-table nets, which the first round had rerouted long, under the limit.
The 0.18 ns bound for extra leaf buffers split the sink groups whose spread had read 0.25 ns at ss on the placement estimate.
With the ten blur state registers on one leaf net, the loop gained 0.10 ns, but it still misses the plan's 2.0 ns reserve by 37 ps.

Worst paths at sign-off
-----------------------

=============  ===========================================================================  =========
Check          Path                                                                         Slack
=============  ===========================================================================  =========
setup, ss      ``u_shadow.w_base_q[6]`` to ``u_blur.offset_q[14]`` (blur weight stage)      +0.550 ns
setup, ss      ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][4]`` (shrink/grow window)  +0.567 ns
setup, ss      ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][3]``                       +0.575 ns
hold, ff       ``u_lb_guide.u_ram_a.hold_q[11]`` to ``write_data_q[31]`` (line buffer)      +0.050 ns
blur loop, ss  ``u_blur.state_q`` to ``u_blur.state_q`` (flow report)                       +1.963 ns
=============  ===========================================================================  =========

What stays open
---------------

The loop's 2.0 ns reserve is missed by 37 ps.
The synthesized netlist's internal names change from run to run (see below), so this run's layout is one of many that the same commit can give; the next clean run will differ in placement, tree and routing.

Two syntheses of the same script in one folder give netlists of the same structure whose internal net and cell numbers differ in four units.
``splitnets`` leaves the new one-bit wires in an order that changes from run to run, and ``rename -enumerate`` numbers them in that order.
A ``sort`` ahead of the renumbering made three runs byte-identical without changing the structure, but it changes every name and so every layout, and it is not in the flow yet, because the base signed off here was built without it.
