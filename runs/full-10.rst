===============================================
full-10: clean-checkout make signoff of 26ebd38
===============================================

Run full-10 was one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of 26ebd38 with an empty build folder and an empty home.
26ebd38 is the first commit whose synthesis numbers its cells and nets in a fixed order (a ``sort`` ahead of ``renames -enumerate``): its netlist was byte-identical to the three trial syntheses of that script, so from this commit on a clean run of one commit gives one layout at a fixed thread count.
Its layout is therefore not full-9's: same structure, other names, and so another placement, tree and routing.

Every project check passed: the model self-test, both loop proofs and their negative copies, the clock-gate reset proof and its negative copies, the four-state check and its negative case, and the scan shift through all eight chains with its broken-chain case.
The base's sign-off failed one check::

  FAIL  electrical   17 of 19 items passed, 206 s
          fail slew/func/ss_100C_1v60: 4 pins over; worst place18316/A 0.6409 ns (at most 0.5), u_coef._19020_/A 0.6409 ns (at most 0.5)
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed, 1279 s
  PASS  lvs          10 of 10 items passed, 759 s
  SIGNOFF FAIL kmr (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup was +0.505 ns at ss and hold +0.041 ns at ff at sign-off; the flow's final report gave the blur loop +1.693 ns and ``clk`` insertion 4.068 to 4.851 ns at ss (0.783 ns over 3,663 clock pins), against +1.963 ns and 0.530 ns in full-9.
The run was stopped once the base's verdict was in; its ECO stage was not judged.

Cause and change
----------------

The four pins are the loads of one net, driven by a buffer (``load_slew21942``) that the second repair round after routing had inserted on the placement estimate; rerouted, the net came out at 0.64 ns.
The first round had left 9 slew and capacitance misses and the second 4, so each round repairs most of what the one before rerouted, and what it reroutes itself is judged only by the next.
6afb1a6 adds a third round (``route_clean``), which copies its input when there is nothing to repair.
Run on a copy of this run's second-round database, the third round found the 4 misses, repaired them and ended with none (20 minutes on eight threads); the final report of that copy shows no slew or capacitance miss, the flow's setup and hold figures within 3 ps of this run's and the loop at +1.693 ns.
