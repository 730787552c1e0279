======================================================
Clip-snap ECO: eco-1 to eco-16, releases 1.0 and 1.1
======================================================

The clip-snap revision is made by ``make eco`` on the base's final routed database: the patched RTL is synthesized, ``eco/netlist_diff.py`` builds the functional patch, and ``flow/eco.tcl`` places, stitches, repairs and routes it.
Its limits are at most 250 cells added or moved and every timing and electrical check of the base, and ``signoff run signoff/kmr_eco.toml`` judges it.
The runs below were made on copies of the base databases of runs full-7, full-8 and full-9, four threads each, about 22 minutes a run.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Change from the run before
     - Added + moved
     - Setup at ss
     - Loop at ss
     - Slew
   * - eco-1
     - full-7
     - first ECO: 19-bit comparisons on the carry-save pair, mapped at the flow's 6 ns target
     - 258 + 0
     - -1.177 ns (flow report)
     - -0.184 ns
     - 56 pins over (flow report)
   * - eco-2
     - full-8
     - 11-bit sign tests with the low byte's carry last, mapped at 2.5 ns
     - 264 + 0 (stage stopped at the limit)
     - -2.110 ns before repair
     - not routed
     - 93 pins over before repair
   * - eco-3
     - full-8
     - changed named nets driven anew, net-weighted placement, registers placed in two rounds, setup sizing on the estimate and again after routing
     - 230 + 19 = 249
     - +0.046 ns (flow report)
     - +1.197 ns
     - not judged
   * - eco-3a
     - full-8
     - each new module drawn to a quarter of its spread
     - 232 + 21 = 253 (stage stopped)
     - -0.286 ns before repair, against -1.080 ns
     - not routed
     - 34 repair buffers, against 30
   * - eco-4
     - full-9
     - the code of eco-3 on the signed-off base
     - 233 + 21 = 254
     - -0.0006 ns (sign-off)
     - +1.166 ns (flow report)
     - 52 pins over, worst 0.650 ns (sign-off)
   * - eco-5
     - full-9
     - setup sizing with ``scan_en`` and ``test_mode`` held at 0
     - 235 + 24 = 259
     - -0.037 ns (flow report)
     - +1.188 ns (flow report)
     - not judged
   * - eco-6
     - full-9
     - new cells that drive a slew or capacitance miss upsized before the repair; base cells held in the sizing after routing
     - 222 + 19 = 241
     - +0.039 ns (sign-off), -0.040 ns (flow report)
     - +1.285 ns (flow report)
     - 105 pins over, worst 0.664 ns (sign-off)
   * - eco-7
     - full-9
     - new drivers of slew misses also upsized after routing
     - 222 + 19 = 241 (stage count)
     - -0.040 ns (flow report)
     - +1.379 ns (flow report)
     - 55 pins over, worst 0.631 ns (sign-off)
   * - eco-8
     - full-9
     - slew repair with a 20% margin before routing; base cells resized only where the larger size fits in place, else set back; base drivers of slew misses upsized in place after routing, then buffers on the nets that the patch changed
     - 244 + 0 (stage count)
     - -0.385 ns (flow report)
     - +0.637 ns (flow report)
     - 27 pins over, worst 0.99 ns (flow report)
   * - eco-9
     - full-9
     - 10% margin; base cells that slew repair resized may move, those that setup sizing resized only in place
     - 234 + 19 = 253 (stage count)
     - -0.021 ns (sign-off)
     - +1.049 ns (flow report)
     - 11 pins over, worst 0.510 ns (sign-off)
   * - eco-10
     - full-9
     - eco-9 without the margin before routing; drivers sized after routing against 0.45 ns
     - 228 + 19 = 247 (stage count)
     - not reached
     - not reached
     - stage stopped: after filling, a base buffer overlapped a base cell that had grown in place
   * - full-11
     - full-11
     - eco-7's code on the release base, inside the release run's ``make signoff``
     - 221 + 19 = 240 (stage count), 237 at sign-off
     - +0.111 ns (sign-off)
     - +1.109 ns (flow report)
     - 31 pins over, worst 0.631 ns (sign-off); the only open check
   * - eco-11
     - full-12
     - snap mapped without weak cell kinds; slew sizing at three points, base cells grown in place only; repeatable order
     - 215 + 0 (stage count)
     - -0.315 ns (flow report)
     - +1.035 ns (flow report)
     - 35 pins over, worst 1.08 ns (flow report)
   * - eco-12
     - full-12
     - the adder's inner nets closed to new logic
     - 265 + 0 (stage count, over)
     - -0.319 ns (flow report)
     - not judged
     - not judged
   * - eco-13
     - full-12
     - eco-12 with registers placed by their D logic and no long-wire buffers
     - 257 + 0 (stage count, over)
     - -0.534 ns (flow report after routing)
     - not judged
     - not judged
   * - eco-14
     - full-12
     - eco-11 with base drivers that lack room grown and released to move
     - 206 + 18 = 224 (stage count), 223 at sign-off
     - -0.132 ns (sign-off)
     - +1.114 ns (flow report)
     - 8 pins over, worst 0.537 ns (sign-off)
   * - eco-15
     - full-12
     - eco-14 with sizing 50 ps under the limit after routing, only on nets that the change touches, and buffers behind drivers at their largest size
     - 210 + 23 = 233 (stage count), 232 at sign-off
     - +0.062 ns (sign-off)
     - +1.084 ns (flow report)
     - 2 pins over on one new net, worst 0.556 ns (sign-off)
   * - eco-16
     - full-12
     - eco-15 with a second sizing round after routing, where a changed net is still over the limit
     - 210 + 23 = 233 (stage count), 232 at sign-off
     - +0.060 ns (sign-off)
     - +1.080 ns (flow report)
     - none over (sign-off)

The loop column is the revision's part of the loop slack history; the base's is in ``runs/runs.rst``.

eco-1 to eco-3
--------------

In eco-1 ABC had mapped the comparisons for area into a chain that reached the clamp 3.5 ns after the carry-save pair, and the clamp's select came 2.2 ns after the final adder's result.
The 11-bit sign tests, mapped against their own 2.5 ns target, gave the flags 1.1 ns ahead of the adder's top bit in a trial synthesis without wires.
In eco-2 the patch had 217 cells, but 20 of them were the state registers' reset gates, rebuilt only because their input net (``state_d``) had changed function.
From eco-3 on, such a net keeps its base loads and only its driver is new, which took the patch to 197 cells.

eco-3a drew the cells of each new module together before legalisation.
The patched slack improved, but the repair then added more buffers and moved more resized base cells, so the change was dropped.

eco-4 on the signed-off base
----------------------------

The first sign-off of the revision, on the base of run full-9, passed frozen (outline, pins, pin order, placement and clock tree kept, met5 unchanged, with the new flops and removed cells that the ECO stage lists), equiv, rtl, gatesim, drc-free routing, antenna, crossings, clocks and ir, and failed three checks::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 52 pins over; worst u_blur.u_snap.eco_282/B2 0.6499 ns (at most 0.5)
  FAIL  slack        35 of 36 items passed
          fail setup/func/ss_100C_1v60: -0.000563 ns (at least 0), u_blur.retain_q[2]$_SDFF_PN0_/Q to u_blur.state_q[9]$_SDFF_PN0_/D
  FAIL  goals        6 of 7 items passed
          fail eco_cells_changed: 251 (at most 250)
  SIGNOFF FAIL kmr_eco (not signed off): 27 passed; failed: slack, electrical, goals

The worst path starts at the weight stage's ``retain_q``, whose Booth recoding sits in front of the partial products.
On the base that path has 0.98 ns of slack against 1.88 ns for the state register's own loop, and its launch clock arrives 0.45 ns after the state registers' capture clock, so it, and not the loop, takes the snap's cost.
The slew misses are nets inside the snap that routed longer than the placement estimate on which the stage repaired them, and the limit leaves no room for the buffers that a repair after routing would add.

The flow's own timing in the ECO stage also reported shift-mode paths, which its constraints time at the core clock, so the sizing after routing stopped on a scan path after resizing 18 cells; eco-5 holds ``scan_en`` and ``test_mode`` at 0 for the sizing.

Scan shift on the revision's netlist
------------------------------------

``make eco-scan-sim`` writes the routed netlist of the revision and shifts every chain.
With the clock tree in the netlist the zero-delay simulation failed in the seven ``clk`` chains (26 to 42 of about 69 bits wrong), because each tree buffer delays a register's clock by a simulation step.
The writer now takes the tree's buffers and delay cells out behind both clock ports (1,266 and 30 cells), as before the tree was built, and keeps the clock gates; then all eight chains shifted without error at equal clocks and with ``ctl_clk`` at half rate, chain 5 now 526 long with the four shadow flops and chain 7 117 long with the five new control flops.

eco-6: the best sign-off
------------------------

On run full-9's base, eco-6 passed 29 checks of ``signoff run signoff/kmr_eco.toml``, slack, frozen, goals, equiv, rtl, gatesim, drc and lvs among them, and failed one::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 105 pins over; worst u_blur.u_snap.eco_282/B2 0.6638 ns (at most 0.5)
  PASS  slack        36 of 36 items passed
  PASS  goals        7 of 7 items passed
  SIGNOFF FAIL kmr_eco (not signed off): 29 passed; failed: electrical

Setup was +0.039 ns at ss, hold +0.050 ns at ff, and ``cells_added + cells_moved`` 238 at sign-off (the stage's own count, 241, errs on the safe side, as it did in eco-4 with 254 against 251).
The slew misses are nets of the new logic that routed longer than the placement estimate on which the stage repaired them.
The miss stands in ``signoff/pending``.
eco-7 upsized the new drivers of such nets again after routing (20 cells), which took the count from 105 to 55 pins (worst 0.631 ns) and the loop to +1.379 ns, with no change to the cell count. Its sign-off (timing, electrical and the goal judged) gave setup +0.030 ns, hold +0.050 ns and 238 cells, and failed electrical on those 55 pins.
The scan shift through all eight chains of eco-6's routed netlist passed at equal clocks and at half rate, and ``make views`` wrote and read back every view of the revision from eco-6's database (the three Liberty models: 232 arcs, 146 of 169 ports timed).

eco-8 and eco-9: slew margin and base cells in place
----------------------------------------------------

In eco-7 the remaining misses sat on two kinds of net: nets of the new snap whose drivers were already the largest of their kind (a311oi_4, o311ai_4, xor2_4), driven by base adder nets whose own slews were near 0.5 ns, and base nets that the patch loaded (an inverter of the adder, the control reset mux, a register-field decode), whose base drivers the stage held.
eco-8 repaired slew with a 20% margin before routing and kept every resized base cell in place: a base cell took a larger size only where it fitted from its own origin, clear of its neighbours, macro halos and blockages, and was set back otherwise.
That left no cell moved, but 28 base cells went back to their own size, among them the drivers of the adder nets that the snap loads, and those nets came out at 0.99 ns after routing; the loop fell to +0.637 ns.
eco-9 let base cells that the slew repair resized move as before and held only setup sizing to in-place sizes (4 cells set back), with a 10% margin; after routing, drivers were sized and the nets that the patch changed were buffered with a 10% margin.
Its sign-off (timing, electrical, frozen and the goal judged) left 11 pins over by 10 ps, all on one new net into the clamp's ten muxes, but setup missed by 21 ps on the ``retain_q`` path and the goal by one cell (251), the 32 buffers of the margin costing more than the round after routing saved.

eco-10 dropped the margin before routing and sized drivers after routing against 0.45 ns, but the stage stopped at its last placement check on an overlap between two base cells, one grown in place and its neighbour; the in-place test reads each cell against its neighbours' current sizes, and the case was not found in the time left.
The code of eco-8 to eco-10 is kept in commit 72382c8; the stage went back to eco-7's code, which gave the best sign-off (one failed check) of the four, and that is the code of the release run.

Release 1.1 work: eco-11 to eco-16
----------------------------------

These runs were made on a base rebuilt from commit f746771 in an empty build folder (run full-12 in ``runs/runs.rst``), four threads each, about 21 minutes a run.
The base came out equal to full-11's in every figure of the flow's final report (setup, hold, loop +1.693 ns, insertion, cell area 365,528 um2), and its sign-off passed with the figures that ``runs/signoff.csv`` records.

Two ECO stages of full-11's code on one base had given 31 and 26 slew pins and +0.111 and +0.165 ns of setup.
The sweep of unloaded cells walked the nets that the patch touched in the order of ``lsort -unique`` on their Tcl handles, which are memory addresses, and odb reuses the ids of destroyed objects for the ones created next, so every later step saw the cells in another order.
The sweep now keeps the order in which the nets were collected.
Two stages of eco-11's code on the rebuilt base, run side by side in two folders, gave byte-identical DEF files and stage summaries, and ``make eco-repeat`` on eco-16's code (be4c091) ran a second stage beside the first and printed ``ECO REPEAT PASS``.
``make eco-repeat`` runs that comparison.

The file named ``_<address>_p_odb__dbInst`` in the project's root came from the router.
``GlobalRouter::setCongestionReportFile`` stores the pointer that it is given (its code is a single ``mov`` of the argument into the object), and the ``global_route`` command hands it the Tcl string of ``-congestion_report_file``, which is freed when the command returns.
When a later routing step of the same session (an incremental route after antenna repair) wrote a congestion report, it opened whatever string then lay in that memory, a Tcl handle of an instance.
The report is written only when that later route finds congestion, so the file came and went between runs.
The ECO stage no longer passes ``-congestion_report_file``, which nothing read, and no such file was found after eco-11 to eco-15. The base's frozen scripts still pass it; no such file has come from them.

The slew misses of full-11 had three causes, and the runs took them one at a time:

- The patch reused base nets wherever a SAT proof found one equal to a new net, and thirty of them were inner nets of the loop's final adder (its bit terms and the low byte's carry). The snap's loads on them put slews of up to 0.98 ns on the adder's first level, right on the loop's critical path, where the drivers had no room to grow.
- The snap was mapped with cells of three or four transistors in series (nor4_4, a311oi_4, o311ai_4), which miss the limit into the clamp's ten selects at their largest size. Not every new driver was at its largest size, though: ``u_blur.u_snap.eco_156``, a nor2_1 into a nor4_4, was not.
- Base drivers of the nets that the snap taps (the carry-save pair and the adder terms) were held at their size.

eco-11 mapped the snap without the cell kinds whose largest size misses 0.5 ns into 0.03 pF at ss from a 0.3 ns input (``eco/drive_cells.py`` lists them from the kit's Liberty: nor3, nor4, a211oi, a221oi, a311oi, a2111oi, o221ai, o311ai, o31ai, o32ai, o41ai and their b variants, 50 cells), against a 0.03 pF output load for the snap's two selects (``eco/synth.tcl``, which leaves every other module's mapping as the base's).
It sized every driver over a limit on the placement estimate, at global route and on the extracted parasitics, growing base cells in place where the larger cell fitted and setting back any base cell that the repair had resized beyond its room.
No base cell moved (215 added, 0 moved), but the adder terms still carried the snap's loads: 35 pins over after routing (worst 1.08 ns) and setup at -0.315 ns on the ``retain_q`` path through ``u_blur.u_adder._124_`` (0.985 ns slew).

eco-12 kept the adder's inner nets closed to new logic, so the snap rebuilt its own terms and byte carry from the carry-save pair (a ``--private`` option of the patch builder, kept in commit ccff966 and taken out after).
The patch grew from 196 to 235 cells, the repair added 26 buffers and the count reached 265; setup stayed at -0.319 ns, now on the snap's own twelve-gate chain.
eco-13 placed each new register by the logic on its D input and left long-wire buffering out of the repair, which took the count to 257, still over, with setup at -0.534 ns after routing.
The adder's closure cost more cells than the limit allows and did not help setup, so it was dropped.

eco-14 went back to the shared adder terms and let a base driver that has no room grow all the same and move, one cell against the limit like a buffer, but with no stage added and a stronger driver where the loop needs it.
It moved 18 base cells, added 206 (223 at sign-off, where the stage counts 224), and left 8 pins over 0.5 ns on two nets (worst 0.537 ns, against 31 pins and 0.631 ns in full-11); its sign-off of frozen, slack and electrical gave::

  PASS  frozen       7 of 7 items passed
  FAIL  slack        35 of 36 items passed
          fail setup/func/ss_100C_1v60: -0.13228 ns (at least 0), u_blur.retain_q[1]$_SDFF_PN0_/Q to u_blur.state_q[0]$_SDFF_PN0_/D; 10 of 8024 endpoints miss, by 0.8932 ns in all
  OPEN  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 8 pins over; worst u_blur.u_snap.eco_132/A2 0.537 ns (at most 0.5)

The worst path now runs from ``retain_q[1]`` through the compressor's ``loop_carry[10]``, the adder's first level and eight gates of the snap to the clamp's select (``u_blur.u_clamp.eco_63``, a nor2_4 into ten gates).
The loop itself, from the state register back to itself, is at +1.114 ns.

eco-15 sized once more after routing, on the extracted parasitics, aiming 50 ps under the limit so that the nets of moved cells keep a margin when they route again, and only on nets that the change touches (a base net reads over the limit on an estimate where the base's sign-off passed it).
A driver at its largest size keeps its base loads and its new loads move behind a buf_4 that starts beside it (four such buffers).
Its full sign-off gave, in part::

  PASS  frozen       7 of 7 items passed, 235 s
  OPEN  electrical   17 of 19 items passed, 256 s
          fail slew/func/ss_100C_1v60: 2 pins over; worst u_blur.u_snap.eco_198/A2 0.556 ns (at most 0.5), u_blur.u_snap.eco_200/Y 0.556 ns (at most 0.5)
  PASS  slack        36 of 36 items passed, 258 s
  PASS  lvs          10 of 10 items passed, 966 s
  PASS  drc          3 of 3 items passed, 1694 s
  PASS  goals        7 of 7 items passed, 0 s
  FAIL  record       21 of 22 items passed, 0 s
          fail eco_cells_changed: 232, recorded as 237 (within 4.74)
  SIGNOFF FAIL kmr_eco (not signed off): 29 passed; failed: record; open: electrical; not applicable: rebuilt, levels, faults

Setup passes at +0.062 ns (``retain_q[1]`` to ``state_q[0]``, ``state_q[2]`` and ``state_q[7]`` of ``u_blur``, +0.062, +0.065 and +0.076 ns), and the worst hold path at ff is ``s_axil_awaddr[2]`` to ``u_csr.w_base[8]`` (+0.044 ns), as in the base.
The loop is at +1.084 ns in the flow's report.
The two pins left over are one new net inside the snap, ``u_blur.u_snap.eco_200`` to ``eco_198``, at 0.556 ns: its route grew after the last sizing round, when cells beside it moved.

A setup repair after routing was tried between eco-14 and eco-15 and left out: ``repair_timing`` stops on the mixed state of extracted and estimated parasitics (EST-0104), and on the placement estimate alone it found no snap path to repair, while reading back the extracted parasitics after it crashed the session.
``make eco-scan-sim`` was not run on eco-11 to eco-15; the stitching code is that of full-11, whose revision shifted every chain.

The record check fails because ``runs/signoff.csv`` holds release 1.0's figures, among them 237 changed cells; eco-15 has 232.
Its 29 passed checks and the open slew item are what a release run of this code is expected to repeat, but that run (a clean-checkout ``make signoff`` with ``--record``) was not made.

eco-16: no slew miss left
-------------------------

eco-16 added a second round after routing: the stage extracts again and sizes once more only if a net that the change touches is still over the limit.
In eco-16 the second round found one driver of a changed net over the limit and upsized two new cells, and the stage counted 210 added and 23 moved cells, as in eco-15.
Its sign-off, on the same base full-12, gave::

  PASS  electrical   19 of 19 items passed, 187 s
  PASS  slack        36 of 36 items passed, 191 s
  PASS  frozen       7 of 7 items passed, 195 s
  PASS  lvs          10 of 10 items passed, 868 s
  PASS  drc          3 of 3 items passed, 1560 s
  PASS  goals        7 of 7 items passed, 0 s
  FAIL  record       21 of 22 items passed, 0 s
          fail eco_cells_changed: 232, recorded as 237 (within 4.74)
  SIGNOFF FAIL kmr_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but the record passes: setup +0.060 ns at ss and hold +0.043 ns, no slew, capacitance or fanout miss, frozen, the 250-cell goal at 232 (209 added, 23 moved), equiv, gatesim, rtl, ir, drc and lvs.
The record fails only because ``runs/signoff.csv`` holds release 1.0's figures (237 changed cells); this build is not a clean-checkout run, so its figures were not recorded, and the revision is signed off only once a release run of this code records them and passes.

Release 1.1
-----------

Run full-13, a clean-checkout ``make signoff`` of d23f740 (eco-16's code), built the base again and ran the ECO stage on it.
The revision's ``final.def`` and stage summary came out byte for byte those of eco-16, and its sign-off gave SIGNOFF PASS with the figures above (``runs/full-13.rst``, which also gives the slew of each net that missed in release 1.0).
