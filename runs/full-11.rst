============================================================
full-11: release 1.0, clean-checkout make signoff of f764a77
============================================================

Run full-11 was one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of f764a77 with an empty build folder and an empty home, 182 minutes in all.
It built the base from synthesis to GDS with three repair rounds after routing, ran the ECO stage of the clip-snap revision on the base's final database beside the base's sign-off, and ran ``signoff`` on both levels; ``runs/signoff.csv`` holds the figures it recorded for both.
Then ``signoff run signoff/kmr.toml --release`` and ``signoff run signoff/kmr_eco.toml --release`` were run on the same build, each in a folder of its own, and ``make views`` wrote and read back the hand-off views of both revisions from it.

Every project check passed: the model self-test, both loop proofs and their negative copies, the clock-gate reset proof and its negative copies, the four-state check and its negative case, the scan shift through all eight chains of the base with its broken-chain case, and the scan shift of the revision's netlist.

Synthesis and every stage up to detailed routing gave byte-identical files to run full-10 (the netlist, the clock tree and the routed database), so the layout is one that the commit gives every time at eight threads.

Base, level ``kmr``
-------------------

The base's sign-off passed every check::

  PASS  electrical   19 of 19 items passed, 226 s
  PASS  slack        36 of 36 items passed, 226 s
  PASS  clocks       16 of 16 items passed, 379 s
  PASS  ir           2 of 2 items passed, 515 s
  PASS  lvs          10 of 10 items passed, 889 s
  PASS  drc          3 of 3 items passed, 1620 s
  SIGNOFF PASS kmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/kmr.toml --release`` on the same build, after the run had recorded its figures, passed every check and the record with them::

  SIGNOFF PASS kmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

=====================================  ====================================  ====================================
Figure                                 full-9 (1332a03)                      full-11 (f764a77)
=====================================  ====================================  ====================================
setup at ss (sign-off)                 +0.550 ns                             +0.504 ns, ``retain_q[1]`` to ``state_q[7]``
hold at ff (sign-off)                  +0.050 ns                             +0.040 ns, ``s_axil_awaddr[2]`` to ``u_csr.w_base[8]``
data slew at ss                        none over, worst 0.388 ns             none over, worst 0.370 ns (SRAM address)
clock slew at tt                       134.1 ps                              138.0 ps
port skew, ``func`` and ``shift``      0.118 and 0.249 ns                    0.174 and 0.265 ns
blur loop at ss (flow report)          +1.963 ns                             +1.693 ns
``clk`` insertion at ss                4.210 to 4.739 ns (0.530 ns)          4.068 to 4.851 ns (0.784 ns)
``clk`` insertion at ff                1.567 to 1.763 ns                     1.549 to 1.816 ns (0.266 ns)
clock cells                            764 clkbuf_16, 157 delay cells        780 clkbuf_16, 135 delay cells
cells after routing                    364,186 um2, 45.9%                    365,528 um2, 46.0%
power (workload)                       118.2 mW                              118.6 mW (clock 16.1 mW)
IR drop                                9.09 mV (0.51%)                       9.11 mV (0.51%) on VSS
DRC, LVS                               clean                                 clean
=====================================  ====================================  ====================================

The two runs carry the same netlist structure under other internal names, so they differ in placement, tree and routing; the loop lost 0.27 ns and the ``clk`` spread at ss grew by 0.25 ns, and every limit still holds.


Clip-snap revision, level ``kmr_eco``
-------------------------------------

The ECO stage (eco-7's code, four threads, 21 minutes) added 221 cells and moved 19 by its own count; sign-off counted 218 added and 19 moved (237 against the limit of 250), 32 resized and 20 removed.
The revision's sign-off passed 29 checks and left one open, on the pending list::

  OPEN  electrical   17 of 19 items passed, 183 s
          fail slew/func/ss_100C_1v60: 31 pins over; worst u_csr.eco_49/B1 0.6306 ns (at most 0.5), u_csr._673_/Y 0.6306 ns (at most 0.5)
  PASS  slack        36 of 36 items passed, 185 s
  PASS  frozen       7 of 7 items passed, 225 s
  PASS  lvs          10 of 10 items passed, 931 s
  PASS  drc          3 of 3 items passed, 1738 s
  PASS  goals        7 of 7 items passed
  SIGNOFF OPEN kmr_eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Setup was +0.111 ns at ss (``retain_q[1]`` to ``state_q[2]``), hold +0.038 ns at ff, clock slew at tt 138.7 ps, IR drop 9.11 mV (0.51%), and the blur loop +1.109 ns in the flow's final report, 0.58 ns below the base's.
The scan shift of the revision's routed netlist passed through all eight chains (chain 5 with 526 flops, chain 7 with 117) at equal clocks and at half rate.

``signoff run signoff/kmr_eco.toml --release`` on the same build failed on that item alone, as the release bars take no open item::

  FAIL  electrical   17 of 19 items passed, 232 s
          fail slew/func/ss_100C_1v60: 31 pins over; worst u_csr.eco_49/B1 0.6306 ns (at most 0.5)
  PASS  record       22 of 22 items passed
  SIGNOFF FAIL kmr_eco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

Hand-off views
--------------

``make views`` on this run's build wrote every view of both revisions and read each back in the tool that consumes it (the lines below are from its log)::

  kmr      kmr_top.gds: read, top cell kmr_top, 4240.28 x 1697.28 um, 358 cells, 51 layers
  kmr      kmr_top.lef: read, BLOCK kmr_top, 4240.28 x 1697.28 um, 171 pins, supplies VSS VDD
  kmr      kmr_top.v: read, 44226 instances, 169 ports; kmr_top.pg.v: read, 573699 instances, 171 ports
  kmr      SPEF at ss, tt and ff: read, 43699 nets, every driver with a load annotated
  kmr      kmr_top.func.sdc and kmr_top.shift.sdc: read, clk 13.333 and 40 ns, ctl_clk 26.666 and 40 ns
  kmr      Liberty at ss, tt and ff: read, 230 arcs, 145 of 169 ports timed
  kmr_eco  kmr_top.gds: read, 360 cells; kmr_top.v: read, 44427 instances, 169 ports
  kmr_eco  SPEF at ss, tt and ff: read, 43898 nets, every driver with a load annotated
  kmr_eco  Liberty at ss, tt and ff: read, 232 arcs, 146 of 169 ports timed

Each Liberty model was written in a session with only its own corner loaded.
Paths through the SRAMs rest on their typical-only timing view, so those arcs are estimates, as in sign-off.

