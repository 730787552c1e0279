====
Runs
====

Each row is one run of the flow on the full design.
Slack is at ss_100C_1v60 with 0.4 ns setup uncertainty and 5% derates (10% on the SRAMs), hold at ff_n40C_1v95; clocks are ideal before the tree and wires are estimated from placement, and the SRAMs have a typical view only, so every figure here is an estimate.
The loop column is the worst setup slack from the blur state register back to itself.
Up to full-6 the flow extracted routed parasitics with the platform's nominal rules; from full-7 on it uses the kit's maximum-RC rules at ss, as sign-off does, and full-6's database read that way gives +2.369 ns on the loop (against +2.479 ns).
Area is standard cells without taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells (um2)
     - Loop (ns)
   * - place-1
     - d1acee6
     - detailed placement
     - -4.797
     - -79.05
     - +0.108
     - not routed
     - not routed
     - 298,145
     - +0.935
   * - place-2
     - f4a9720
     - detailed placement
     - -0.201
     - -1.56
     - +0.108
     - not routed
     - not routed
     - 315,352
     - +2.605
   * - place-3
     - e031e57 with the moment and apply restructuring of a37cab5 in progress
     - detailed placement
     - -0.258
     - -0.56
     - +0.105
     - not routed
     - not routed
     - 313,996
     - +2.498
   * - place-4
     - 80385c2 with a draft coefficient unit that was not kept
     - detailed placement
     - +0.106
     - 0
     - +0.086
     - not routed
     - not routed
     - 323,029
     - +2.378
   * - place-5
     - 78bc540
     - detailed placement
     - +0.367
     - 0
     - +0.108
     - not routed
     - not routed
     - 325,420
     - +2.310

   * - place-6
     - 29dd9cf
     - global placement, free, density 0.5
     - +0.171
     - 0
     - not measured
     - not routed
     - not routed
     - not measured
     - not measured
   * - place-7
     - 29dd9cf
     - global placement, plan fences
     - -10.608
     - -526.6
     - not measured
     - not routed
     - not routed
     - not measured
     - not measured
   * - place-8
     - 29dd9cf
     - global placement, east fence
     - -0.712
     - -8.4
     - not measured
     - not routed
     - not routed
     - not measured
     - not measured
   * - place-9
     - 29dd9cf
     - global placement, free, density 0.35
     - -0.004
     - 0
     - not measured
     - not routed
     - not routed
     - not measured
     - not measured
   * - full-1
     - 78bc540 placement, back end of the working tree
     - routed, GDS, sign-off
     - +0.540 (sign-off)
     - 0
     - +0.021
     - 0
     - 0
     - 365,011
     - +2.217
   * - full-2
     - 78bc540 placement, back end of 4c958f3
     - routed, GDS, sign-off
     - +0.256 (flow), sign-off slack passes
     - 0
     - +0.037
     - 0
     - 0
     - about 365,000
     - +2.220
   * - full-3
     - 6b8e9ca, clean checkout, derived outline
     - routed, GDS, sign-off
     - +0.490 (sign-off)
     - 0
     - +0.025
     - 0
     - 0
     - 369,270
     - +2.049
   * - full-4
     - ab7822b, post-route repair at a 30% margin
     - routed, GDS, sign-off without drc and lvs
     - -2.086 (sign-off)
     - -27.87
     - -0.020
     - 0
     - 0
     - 393,756
     - +1.875
   * - full-5
     - ab7822b, no post-route repair
     - routed, GDS, sign-off
     - +0.190 (sign-off)
     - 0
     - +0.024
     - 0
     - 0
     - 381,190
     - +2.479
   * - full-6
     - ab7822b, post-route repair of d43a12c
     - routed, GDS, sign-off
     - +0.199 (sign-off)
     - 0
     - +0.043
     - 0
     - 0
     - 383,860
     - +2.479

   * - full-7
     - 29dd9cf, flow of 560b67a
     - routed, GDS, sign-off
     - +0.329 (sign-off)
     - 0
     - +0.050
     - 0
     - 0
     - 366,774
     - +2.014
   * - full-8
     - eb76877, clean checkout
     - routed, GDS, sign-off
     - +0.490 (sign-off)
     - 0
     - +0.045
     - 0
     - 0
     - 363,701
     - +1.864
   * - full-9
     - 1332a03, clean checkout
     - routed, GDS, sign-off
     - +0.550 (sign-off)
     - 0
     - +0.050
     - 0
     - 0
     - 364,186
     - +1.963
   * - full-10
     - 29dd9cf, clean checkout of 26ebd38
     - routed, GDS, sign-off
     - +0.505 (sign-off)
     - 0
     - +0.041
     - 0
     - 0
     - 365,407
     - +1.693
   * - full-11
     - 29dd9cf, clean checkout of f764a77 (release 1.0)
     - routed, GDS, sign-off, release
     - +0.504 (sign-off)
     - 0
     - +0.040
     - 0
     - 0
     - 365,528
     - +1.693
   * - full-12
     - 29dd9cf, checkout of f746771 in an empty build folder on a new machine (base only)
     - routed, GDS, sign-off
     - +0.504 (sign-off)
     - 0
     - +0.040
     - 0
     - 0
     - 365,528
     - +1.693
   * - full-13
     - 29dd9cf, clean checkout of d23f740 (release 1.1)
     - routed, GDS, sign-off, release
     - +0.504 (sign-off)
     - 0
     - +0.040
     - 0
     - 0
     - 365,528
     - +1.693
   * - full-14
     - 29dd9cf, clean checkout of ae29638 (release 1.2, tree of levels)
     - routed, GDS, sign-off, release
     - +0.158 (sign-off)
     - 0
     - +0.044
     - 0
     - 0
     - 347,189
     - +1.675
   * - pool-1
     - 29dd9cf, flow of af26117 with the spare pool, development build
     - routed, GDS, sign-off
     - +0.391 (sign-off)
     - 0
     - +0.053
     - 0
     - 0
     - 354,920
     - +1.597
   * - full-15
     - 29dd9cf, clean checkout of d284f2c (release 1.3, spare pool)
     - routed, GDS, sign-off, release
     - +0.391 (sign-off)
     - 0
     - +0.053
     - 0
     - 0
     - 354,923
     - +1.597
   * - full-16
     - 29dd9cf, clean checkout of 350ef54 (release 1.3, spare pool)
     - routed, GDS, sign-off
     - +0.391 (sign-off)
     - 0
     - +0.053
     - 0
     - 0
     - 354,923
     - +1.597
   * - full-17
     - 29dd9cf, clean checkout of dcc39fe (release 1.3, spare pool)
     - routed, GDS, sign-off, release
     - +0.391 (sign-off)
     - 0
     - +0.053
     - 0
     - 0
     - 354,923
     - +1.597
   * - pool-2
     - 29dd9cf, flow of b4b1a89 (loop clusters), development build
     - routed, GDS
     - +0.149
     - 0
     - +0.050
     - 0
     - 0
     - 356,036
     - +1.274
   * - pool-3
     - 29dd9cf, pool-2 with the routed stages' repair rules, development build
     - routed, GDS
     - +0.583
     - 0
     - +0.051
     - 0
     - 0
     - 356,937
     - +1.588
   * - pool-4
     - 29dd9cf, pool-3 with the read-back island and buf_8, development build
     - routed, GDS
     - +0.518
     - 0
     - +0.051
     - 0
     - 0
     - 357,186
     - +1.667
   * - full-18
     - 29dd9cf, clean checkout of 73afbb7 (second pool plan)
     - routed, GDS, sign-off, release
     - +0.518 (sign-off)
     - 0
     - +0.051
     - 0
     - 0
     - 357,186
     - +1.667
   * - full-19
     - clean checkout of 212c5ad (repaired RTL)
     - routed, GDS, sign-off (make run stopped at the pool check)
     - +0.586 (sign-off)
     - 0
     - +0.049
     - 0
     - 0
     - 354,372
     - +1.623
   * - pool-5
     - 212c5ad with the pool and tree changes of d4c67e1, from full-19's scan database
     - routed, GDS (development, no sign-off)
     - +0.503
     - 0
     - +0.052
     - not read
     - not read
     - 355,913
     - +1.998
   * - full-20
     - clean checkout of f05d04d (repaired RTL, tree leaves held by slew and port arrival)
     - routed, GDS, sign-off, release
     - +0.461 (sign-off)
     - 0
     - +0.050
     - 0
     - 0
     - 356,765
     - +1.935
   * - full-21, first start
     - clean checkout of 4b8eaf2 (windows repaired)
     - detailed routing, stopped: the pool check failed on its placement
     - -0.098 (global route, after repair, flow mode)
     - -0.569
     - +0.053
     - not read
     - not routed
     - not read
     - not read
   * - full-21
     - clean checkout of 0bcbd35 (windows repaired, loop clusters on free sites)
     - routed, GDS, sign-off
     - +0.075 (sign-off)
     - 0
     - +0.053
     - 0
     - 0
     - 357,380
     - +1.211

place-5 is the reference placement of the committed RTL and flow (``make place``, four threads).
Its worst paths are the shrink/grow window columns (+0.37 ns) and the blur weight stage (+0.51 ns), and its utilization is 44.6% of the core, with 0.33 mm2 of cells, 0.07 mm2 of taps and 2.85 mm2 of SRAM.

From full-10 on, synthesis numbers its cells and nets in a fixed order; full-10 and full-11 gave byte-identical databases up to detailed routing, and full-11 differs only by its third repair round after routing.
The loop's fall from +1.963 ns (full-9) to +1.693 ns is that of another layout of the same structure, since full-9's netlist carried other internal names.
full-12 rebuilt the base of release 1.0 (``make backend route-png FLOW_THREADS=8``, 100 minutes) for the clip-snap work of release 1.1; every figure of its final report equals full-11's, and ``signoff run signoff/kmr.toml`` on it gave SIGNOFF PASS with 30 checks, the record among them.
full-13 is the release 1.1 run (``runs/full-13.rst``). Its base databases equal full-12's byte for byte, apart from the global route's database, whose bytes differ while its log and every later database are equal.
full-14 is the release 1.2 run (``runs/full-14.rst``), the first with the tree of levels. Its databases up to the scan stage equal full-13's byte for byte, and its tree stage equals trial tree-14 of ``runs/tree.rst``.
pool-1 is the first base with the spare pool (``runs/pool.rst``), built from full-14's scan database; its cell area includes the pool's 6,884 um2.
full-15 is the release 1.3 run (``runs/full-15.rst``); every database of its base equals pool-1's byte for byte.
full-16 was a second release run of the same base and cell revision, a clean checkout of 350ef54 (``make signoff``, eight threads, 240 minutes), whose make run ended with status 0: SIGNOFF PASS on ``kmr`` (29 checks) and ``kmr_eco`` (30 checks), SIGNOFF OPEN on ``kmr_meco`` (27 checks passed). Its final database equalled pool-1's byte for byte. The machine that held its build was replaced before its records were written, so only the figures above, noted from its reports during the run, remain.
full-17 is the release run of the metal-only stage of 678941e (``runs/full-17.rst``).
pool-2 to pool-4 are the development bases of the plan's second pool, built from full-17's scan database (``runs/pool.rst``); pool-3 and pool-4 have the repair rules of ``flow/repair_rules.tcl``. Their figures are the flow's final reports, and no sign-off was run on them.
full-18 is the run of the second pool plan at 73afbb7 (``runs/full-18.rst``); its base databases equal pool-4's byte for byte.
full-19 is the layout of the repaired RTL at 212c5ad (``runs/full-19.rst``); its make run stopped at the pool check, and the rest of its recipe was run by hand on the same build.
pool-5 is the development base of the pool and tree changes after full-19, built from full-19's scan database at six threads; its figures are the flow's final report.
full-20 is the run of f05d04d (``runs/full-20.rst``). Its make run ended at the sign-off commands, which refuse ``--record`` and ``--release`` together, and each level was then signed off by hand in the same clone, with ``--record`` and then ``--release``.
full-21 is the run of 0bcbd35 (``runs/full-21.rst``). Its first start, a clean checkout of 4b8eaf2, was stopped in detailed routing once CI had shown that its placement failed the pool check.

Clip-snap revision
==================

The revision's loop slack, from the state register back to itself at ss, in each ECO run (flow's final report with sign-off's extraction rules); ``runs/eco.rst`` has the rest of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Loop (ns)
     - Sign-off
   * - eco-1
     - full-7
     - -0.184
     - not run
   * - eco-3
     - full-8
     - +1.197
     - not run
   * - eco-4
     - full-9
     - +1.166
     - failed slack, electrical, goals
   * - eco-6
     - full-9
     - +1.285
     - failed electrical
   * - eco-7
     - full-9
     - +1.379
     - failed electrical (timing, electrical, frozen and goals judged)
   * - eco-8
     - full-9
     - +0.637
     - not run
   * - eco-9
     - full-9
     - +1.049
     - failed slack, electrical, goals (those four judged)
   * - full-11
     - full-11
     - +1.109
     - SIGNOFF OPEN: electrical (31 slew pins) open, 29 checks passed
   * - eco-11
     - full-12
     - +1.035
     - not run
   * - eco-14
     - full-12
     - +1.114
     - failed slack (-0.132 ns), electrical open on 8 pins (frozen, slack, electrical judged)
   * - eco-15
     - full-12
     - +1.084
     - 29 checks passed, slack +0.062 ns; electrical open on 2 pins (0.556 ns); record failed against release 1.0's cell count
   * - eco-16
     - full-12
     - +1.080
     - 30 checks passed, slack +0.060 ns, no slew miss; record failed against release 1.0's cell count (figures not recorded)
   * - full-13
     - full-13
     - +1.080
     - SIGNOFF PASS, 29 checks; ``--release`` SIGNOFF PASS, 31 checks
   * - full-14
     - full-14
     - +0.996
     - SIGNOFF PASS, 29 checks, slack +0.0815 ns, 232 cells changed; ``--release`` SIGNOFF PASS, 31 checks
   * - eco-17
     - pool-1
     - +0.577
     - the pool left in place; setup -0.679 ns at ss (final report), 244 cells added or moved
   * - eco-18
     - pool-1
     - +1.117
     - the pool removed by the stage; setup +0.032 ns at ss (final report), 237 cells added or moved; sign-off failed only ``frozen`` (three clock leaves) and ``record``, slack +0.0317 ns
   * - eco-19
     - pool-1
     - +1.109
     - the pool and its three spare-flop leaves removed by the stage; sign-off failed only ``slack`` (by 0.0312 ns) and ``record``, 236 cells added or moved by its count
   * - meco pool-1
     - pool-1
     - -3.016
     - metal-only, cell by cell; setup -4.089 ns at ss (final report), no cell changed, 464 nets rerouted; sign-off failed ``slack``, ``electrical``, ``antenna``, ``goals`` and ``record``
   * - eco-24
     - pool-1
     - +1.075
     - setup sizing on extracted parasitics, register paths only; setup +0.195 ns at ss (final report), 240 cells added or moved by the stage's count
   * - full-15
     - full-15
     - +1.075
     - the same revision as eco-24; SIGNOFF PASS, 30 checks, slack +0.1952 ns, 238 cells changed, once the stale pending rows were removed (the make run's own sign-off failed only on them); ``--release`` SIGNOFF PASS, 31 checks
   * - meco full-15
     - full-15
     - -2.849
     - metal-only, cell by cell, emptied ties kept; setup -3.910 ns at ss, no cell changed; 533 nets rerouted by sign-off's count; SIGNOFF OPEN, 27 checks passed, ``slack``, ``electrical`` and ``antenna`` open, ``goals`` and ``frozen`` passed
   * - full-16
     - full-16
     - +1.075
     - the same revision as eco-24; SIGNOFF PASS, 30 checks, slack +0.1952 ns
   * - meco full-16
     - full-16
     - -2.849
     - the stage of full-15 again; setup -3.910 ns at ss, no cell changed, 533 nets rerouted; SIGNOFF OPEN, 27 checks passed, ``slack``, ``electrical`` and ``antenna`` open
   * - meco-9
     - pool-1
     - -1.158
     - metal-only, mending buffers beside the driver, upsized spares keep their input nets, a spare buffer behind the unread port (the stage of 678941e); setup -2.268 ns at ss (final report), 480 nets rerouted, 2 antenna violations (``runs/pool.rst``)
   * - meco-10
     - pool-1
     - -0.502
     - as meco-9 with by-unit mapping; setup -1.646 ns at ss (final report), no antenna violation, but more of the blur island's spares than the plan's rule of twice the need leaves (``runs/pool.rst``)
   * - full-17
     - full-17
     - +1.075
     - the same revision as eco-24; SIGNOFF PASS, 30 checks, slack +0.1952 ns, 238 cells changed; ``--release`` SIGNOFF PASS, 31 checks; ``make eco-repeat`` passes
   * - meco full-17
     - full-17
     - -1.158
     - the stage of 678941e (as meco-9); setup -2.2681 ns at ss, hold +0.0533 ns at ff, no cell changed, 533 nets rerouted by sign-off's count; SIGNOFF OPEN, 27 checks passed, ``slack``, ``electrical`` (251 slew pins at ss, 1 over capacitance) and ``antenna`` (2 nets) open; ``--release`` fails on those three; ``make eco-metal-repeat`` passes
   * - meco-12
     - pool-2
     - +0.212
     - metal-only with the loop's snap netlist of spare kinds (b4b1a89); setup -1.019 ns at ss (final report), 413 nets rerouted, no cell changed (``runs/pool.rst``)
   * - meco-13
     - pool-2
     - +0.761
     - taps at their drivers, the field out of the pull; setup -0.317 ns
   * - meco-14
     - pool-3
     - +0.418
     - as meco-13 with the strongest buffer for far loads; setup -0.239 ns
   * - meco-15
     - pool-2
     - -0.242
     - mux2_4 for ``nsl``, mending buffers on the way; setup -1.295 ns after the second mending round
   * - meco-16
     - pool-4
     - +0.956
     - the stage of 2871fb3; setup +0.156 ns at ss (final report), hold +0.051 ns at ff, 68 slew pins at ss, no antenna, no cell changed, 414 nets rerouted; no sign-off run
   * - full-18
     - full-18
     - +1.049
     - the cell revision of 73afbb7; SIGNOFF PASS, 30 checks, slack +0.2966 ns, 231 cells added or moved
   * - meco full-18
     - full-18
     - +0.956
     - the stage of 73afbb7 (as meco-16, the same DEF); setup +0.1556 ns at ss, hold +0.0512 ns at ff, no cell changed, 453 nets rerouted by sign-off's count; SIGNOFF FAIL, 28 checks passed: ``slack`` fails since nothing fails under its pending row, ``electrical`` open (68 slew pins at ss)
   * - meco-19
     - pool-4
     - +1.188
     - new flops at their island, new pins join a buffer tree at its nearest branch, weak base drivers relocated, tap takes its base loads; setup +0.201 ns (final report), 21 slew pins at ss (``runs/pool.rst``)
   * - meco-20
     - pool-4
     - +1.542
     - as meco-19, the field's gates at its register's island, upstream nets mended first; setup +0.517 ns, 16 slew pins at ss (0.50 to 0.51 ns)
   * - meco-21
     - pool-4
     - +1.557
     - as meco-20, routed mending in up to three rounds; setup +0.517 ns, 11 slew pins on one net (0.507 ns); development sign-off: 28 checks pass, ``electrical`` open on that net, ``slack`` fails on its pending row, ``record`` fails against full-17's figures
   * - meco-22
     - pool-4
     - +1.558
     - as meco-21, a free mux2 or or2 as a buffer where no spare buffer is free (the stage of 1931277); setup +0.517 ns (final report), no slew, capacitance or antenna violation, no cell changed, 432 nets rerouted; development sign-off with this commit's pending rows: 30 checks pass, only ``record`` fails (against full-17's figures); ``make eco-metal-scan-sim`` passes
   * - full-19
     - full-19
     - +1.132
     - the cell revision of 212c5ad (repaired RTL); setup +0.1839 ns at ss, 240 cells added or moved; SIGNOFF FAIL, 29 checks passed, ``clocks`` fails on the clock slew at tt (153.8 ps), ``record`` on a run without ``--record``
   * - meco full-19
     - full-19
     - not read
     - the metal-only stage of 212c5ad on full-19's base; setup -1.260 ns at global route, -0.508 and -1.116 ns after the first two routed mending rounds; the stage had not ended when this row was written, and no sign-off ran
   * - full-20
     - full-20
     - +1.158
     - the cell revision of f05d04d; SIGNOFF PASS with ``--record`` (30 checks) and with ``--release`` (31 checks); setup +0.0023 ns at ss, hold +0.0293 ns at ff, 238 cells added or moved
   * - meco full-20
     - full-20
     - +1.314
     - the metal-only stage of f05d04d; SIGNOFF PASS with ``--record`` (30 checks) and with ``--release`` (31 checks); setup +0.3383 ns at ss, hold +0.0500 ns at ff, no cell changed, 429 nets rerouted by the stage
   * - full-21
     - full-21
     - +0.724
     - the cell revision of 0bcbd35 (windows repaired); SIGNOFF PASS with ``--record`` (30 checks), no ``--release`` run; setup +0.0725 ns at ss, hold +0.0472 ns at ff, 238 cells added or moved, state registers +0.205 ns
   * - meco full-21
     - full-21
     - +0.946
     - the metal-only stage of 0bcbd35; SIGNOFF PASS with ``--record`` (30 checks), no ``--release`` run; setup +0.0747 ns at ss, hold +0.0526 ns at ff, no cell changed, 425 nets rerouted by the stage
