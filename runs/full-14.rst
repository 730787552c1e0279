=============================================================================
full-14: release 1.2, clean-checkout make signoff of ae29638 (tree of levels)
=============================================================================

Run full-14 was one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of ae29638 with an empty build folder and an empty home, 145 minutes in all, exit status 0.
It is the first run with the tree of levels (``flow/cts_levels.tcl``, trial tree-14 of ``runs/tree.rst``).
Everything before the tree is unchanged: the scan-stitched database equals full-13's byte for byte, and the tree stage's database equals trial tree-14's.
Both levels gave SIGNOFF PASS.
As in full-13, the clone had no lock folder beside it, so ``lock`` was not applicable there, and the release runs below compared it.

Targets of the tree
-------------------

Insertion, skew and cells are from the flow's final report of the base, power from sign-off's power check with the workload's activity, and the slacks from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-13 (release 1.1)
     - full-14
     - Target
   * - ``clk`` insertion at ss, every register and SRAM clock pin
     - 4.068 to 4.851 ns
     - 2.985 to 3.920 ns
     - at most 3.5 ns (missed)
   * - ``clk`` skew at ss
     - 0.784 ns
     - 0.935 ns
     - at most 0.40 ns (missed)
   * - ``ctl_clk`` at ss
     - 4.778 to 5.002 ns
     - 3.803 to 3.834 ns, inside the ``clk`` window
     - inside the window (met)
   * - Tree cells, both clocks, gates excluded
     - 1,406 counted from the ports down (780 clkbuf_16 and 135 delay cells among them)
     - 484
     - at most 460 (missed)
   * - Clock network power
     - 16.14 mW
     - 8.62 mW
     - at most 11.3 mW (met)
   * - Total power
     - 118.56 mW
     - 111.03 mW
     - below 118.56 mW (met)
   * - Launch minus capture clock, three worst setup paths at ss
     - +0.416, +0.416, +0.417 ns
     - +0.383, +0.362, +0.431 ns
     - at most +0.15 ns (missed)

The missed targets stand in ``signoff/pending`` with these figures.
The tree has a third of release 1.1's cells, about half of its clock power and a latest pin 0.93 ns earlier, but its skew is 0.15 ns wider.
Routing took 0.12 ns off the latest pin and 0.25 ns off the earliest, against the tree stage's estimate (3.230 to 4.036 ns), so the skew grew from 0.806 ns on the estimate to 0.935 ns routed.

Base, level ``kmr``
-------------------

::

  PASS  electrical   19 of 19 items passed, 271 s
  PASS  slack        36 of 36 items passed, 271 s
  PASS  power        4 of 4 items passed, 274 s
  PASS  clocks       16 of 16 items passed, 323 s
  PASS  ir           2 of 2 items passed, 582 s
  PASS  lvs          10 of 10 items passed, 902 s
  PASS  drc          3 of 3 items passed, 1622 s
  SIGNOFF PASS kmr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Sign-off figures: setup +0.1576 ns at ss, hold +0.0437 ns at ff, clock slew 136.4 ps at tt, IR drop 8.65 mV, power 111.03 mW of which the clock network 8.62 mW.

The three worst setup paths at ss, in the flow's final report and in sign-off:

.. list-table::
   :header-rows: 1

   * - Path
     - Flow (ns)
     - Sign-off (ns)
     - Launch clock (ns)
     - Capture clock (ns)
   * - ``u_stream_in.period_count_q[3]`` to ``u_lb_guide.u_ram_b.address_q[8]``
     - +0.158
     - +0.1576
     - 3.759
     - 3.375
   * - ``u_stream_in.period_count_q[3]`` to ``u_lb_guide.u_ram_a.address_q[8]``
     - +0.187
     - +0.1871
     - 3.759
     - 3.396
   * - ``u_stream_in.period_count_q[15]`` to ``u_moment.key_1_q[0][3]``
     - +0.221
     - +0.2207
     - 3.741
     - 3.310

The flow's report names sign-off's three paths within 1 ps.
The worst hold path at ff is ``s_axil_wdata[17]`` to ``u_csr.w_gain[1]`` at +0.0437 ns.
The blur loop reads +1.675 ns (flow's final report), against the plan's reserve of 1.0 ns.

Release 1.1's worst path, ``u_blur.retain_q[1]`` to ``state_q``, is no longer among the base's worst; its launch clock was 0.42 ns late there.
The new worst paths run from the input stream's position counter to the guide line buffer's address registers, between leaves 0.38 ns apart.

Clip-snap revision, level ``kmr_eco``
-------------------------------------

The ECO stage ran on this base with its code unchanged: 211 cells added and 21 moved (232 of the 250 allowed), 33 resized and 20 removed, and no driver of a changed net over a limit after its second routed round (stage time 1,193 s).

::

  SIGNOFF PASS kmr_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Sign-off figures: setup +0.0815 ns at ss (the revision's limit is +0.060 ns), hold +0.0418 ns at ff, power 111.10 mW.

.. list-table::
   :header-rows: 1

   * - Path
     - Flow (ns)
     - Sign-off (ns)
     - Launch clock (ns)
     - Capture clock (ns)
   * - ``u_blur.retain_q[1]`` to ``u_blur.state_q[2]``
     - +0.082
     - +0.0815
     - 3.745
     - 3.368
   * - ``u_blur.retain_q[1]`` to ``u_blur.state_q[4]``
     - +0.104
     - +0.1043
     - 3.745
     - 3.368
   * - ``u_blur.retain_q[1]`` to ``u_blur.state_q[6]``
     - +0.105
     - +0.1047
     - 3.745
     - 3.367

The worst hold path at ff is ``s_axil_wdata[17]`` to ``u_csr.w_gain[1]`` at +0.0418 ns.
The blur loop reads +0.996 ns in the revision (flow's final report), 0.68 ns below the base.

Release runs, repeat and views
------------------------------

``signoff run signoff/kmr.toml --release`` on the same build, with the lock beside the clone, passed every check, the lock and the record among them::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  clocks       16 of 16 items passed, 368 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/kmr_eco.toml --release`` did the same for the revision::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  clocks       16 of 16 items passed, 404 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS kmr_eco: 31 passed; not applicable: rebuilt, levels, faults

The revision's release run read 8.62 mW of clock network power of 111.10 mW, 136.4 ps of clock slew at tt and 8.66 mV of IR drop.

``make eco-repeat`` ran a second ECO stage on the base in a folder of its own::

  cmp build/eco/final.def build/eco-repeat/final.def
  ECO REPEAT PASS: build/eco-repeat equals build/eco

``make views`` wrote every view of both revisions and read each back (first lines of each revision)::

  view kmr_top.gds: read, top cell kmr_top, 4240.28 x 1697.28 um, 353 cells, 51 layers
  view kmr_top.v: read, 43395 instances, 169 ports
  view kmr_top.ss_100C_1v60.lib: read, 230 arcs, 145 of 169 ports timed, clk and ctl_clk with insertion delay
  view kmr_top.gds: read, top cell kmr_top, 4240.28 x 1697.28 um, 356 cells, 51 layers
  view kmr_top.v: read, 43586 instances, 169 ports
  view kmr_top.ss_100C_1v60.lib: read, 232 arcs, 146 of 169 ports timed, clk and ctl_clk with insertion delay

``runs/signoff.csv`` held the figures that this run recorded until release 1.3, and ``runs/full-14.png`` is the layout picture that it drew.

Not run or not judged here: clock power was not estimated at the tree stage or at global route, only read at sign-off; the tree was judged at global route only by the flow's slack lines (after repair -0.118 ns in the flow's own mode, against full-13's -0.226 ns), not by a tree report on global-route parasitics.
